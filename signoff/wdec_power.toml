# written by flow/bump_sources.py from the top's layout; do not edit
# 45 VDD and 45 VSS bumps on a 35 um checkerboard, 16 um pads, points every 4 um on the M9 straps under each pad
[power]
sources.VDD = [["M9", 34.680, 14.930], ["M9", 34.680, 18.930], ["M9", 34.680, 22.930], ["M9", 34.680, 26.930], ["M9", 34.680, 30.930], ["M9", 29.280, 14.930], ["M9", 29.280, 18.930], ["M9", 29.280, 22.930], ["M9", 29.280, 26.930], ["M9", 29.280, 30.930], ["M9", 23.880, 14.930], ["M9", 23.880, 18.930], ["M9", 23.880, 22.930], ["M9", 23.880, 26.930], ["M9", 23.880, 30.930], ["M9", 34.680, 84.930], ["M9", 34.680, 88.930], ["M9", 34.680, 92.930], ["M9", 34.680, 96.930], ["M9", 34.680, 100.930], ["M9", 29.280, 84.930], ["M9", 29.280, 88.930], ["M9", 29.280, 92.930], ["M9", 29.280, 96.930], ["M9", 29.280, 100.930], ["M9", 23.880, 84.930], ["M9", 23.880, 88.930], ["M9", 23.880, 92.930], ["M9", 23.880, 96.930], ["M9", 23.880, 100.930], ["M9", 34.680, 154.930], ["M9", 34.680, 158.930], ["M9", 34.680, 162.930], ["M9", 34.680, 166.930], ["M9", 34.680, 170.930], ["M9", 29.280, 154.930], ["M9", 29.280, 158.930], ["M9", 29.280, 162.930], ["M9", 29.280, 166.930], ["M9", 29.280, 170.930], ["M9", 23.880, 154.930], ["M9", 23.880, 158.930], ["M9", 23.880, 162.930], ["M9", 23.880, 166.930], ["M9", 23.880, 170.930], ["M9", 72.480, 49.930], ["M9", 72.480, 53.930], ["M9", 72.480, 57.930], ["M9", 72.480, 61.930], ["M9", 72.480, 65.930], ["M9", 67.080, 49.930], ["M9", 67.080, 53.930], ["M9", 67.080, 57.930], ["M9", 67.080, 61.930], ["M9", 67.080, 65.930], ["M9", 61.680, 49.930], ["M9", 61.680, 53.930], ["M9", 61.680, 57.930], ["M9", 61.680, 61.930], ["M9", 61.680, 65.930], ["M9", 72.480, 119.930], ["M9", 72.480, 123.930], ["M9", 72.480, 127.930], ["M9", 72.480, 131.930], ["M9", 72.480, 135.930], ["M9", 67.080, 119.930], ["M9", 67.080, 123.930], ["M9", 67.080, 127.930], ["M9", 67.080, 131.930], ["M9", 67.080, 135.930], ["M9", 61.680, 119.930], ["M9", 61.680, 123.930], ["M9", 61.680, 127.930], ["M9", 61.680, 131.930], ["M9", 61.680, 135.930], ["M9", 72.480, 189.930], ["M9", 72.480, 193.930], ["M9", 72.480, 197.930], ["M9", 72.480, 201.930], ["M9", 72.480, 205.930], ["M9", 67.080, 189.930], ["M9", 67.080, 193.930], ["M9", 67.080, 197.930], ["M9", 67.080, 201.930], ["M9", 67.080, 205.930], ["M9", 61.680, 189.930], ["M9", 61.680, 193.930], ["M9", 61.680, 197.930], ["M9", 61.680, 201.930], ["M9", 61.680, 205.930], ["M9", 104.880, 14.930], ["M9", 104.880, 18.930], ["M9", 104.880, 22.930], ["M9", 104.880, 26.930], ["M9", 104.880, 30.930], ["M9", 99.480, 14.930], ["M9", 99.480, 18.930], ["M9", 99.480, 22.930], ["M9", 99.480, 26.930], ["M9", 99.480, 30.930], ["M9", 94.080, 14.930], ["M9", 94.080, 18.930], ["M9", 94.080, 22.930], ["M9", 94.080, 26.930], ["M9", 94.080, 30.930], ["M9", 104.880, 84.930], ["M9", 104.880, 88.930], ["M9", 104.880, 92.930], ["M9", 104.880, 96.930], ["M9", 104.880, 100.930], ["M9", 99.480, 84.930], ["M9", 99.480, 88.930], ["M9", 99.480, 92.930], ["M9", 99.480, 96.930], ["M9", 99.480, 100.930], ["M9", 94.080, 84.930], ["M9", 94.080, 88.930], ["M9", 94.080, 92.930], ["M9", 94.080, 96.930], ["M9", 94.080, 100.930], ["M9", 104.880, 154.930], ["M9", 104.880, 158.930], ["M9", 104.880, 162.930], ["M9", 104.880, 166.930], ["M9", 104.880, 170.930], ["M9", 99.480, 154.930], ["M9", 99.480, 158.930], ["M9", 99.480, 162.930], ["M9", 99.480, 166.930], ["M9", 99.480, 170.930], ["M9", 94.080, 154.930], ["M9", 94.080, 158.930], ["M9", 94.080, 162.930], ["M9", 94.080, 166.930], ["M9", 94.080, 170.930], ["M9", 142.680, 49.930], ["M9", 142.680, 53.930], ["M9", 142.680, 57.930], ["M9", 142.680, 61.930], ["M9", 142.680, 65.930], ["M9", 137.280, 49.930], ["M9", 137.280, 53.930], ["M9", 137.280, 57.930], ["M9", 137.280, 61.930], ["M9", 137.280, 65.930], ["M9", 131.880, 49.930], ["M9", 131.880, 53.930], ["M9", 131.880, 57.930], ["M9", 131.880, 61.930], ["M9", 131.880, 65.930], ["M9", 142.680, 119.930], ["M9", 142.680, 123.930], ["M9", 142.680, 127.930], ["M9", 142.680, 131.930], ["M9", 142.680, 135.930], ["M9", 137.280, 119.930], ["M9", 137.280, 123.930], ["M9", 137.280, 127.930], ["M9", 137.280, 131.930], ["M9", 137.280, 135.930], ["M9", 131.880, 119.930], ["M9", 131.880, 123.930], ["M9", 131.880, 127.930], ["M9", 131.880, 131.930], ["M9", 131.880, 135.930], ["M9", 142.680, 189.930], ["M9", 142.680, 193.930], ["M9", 142.680, 197.930], ["M9", 142.680, 201.930], ["M9", 142.680, 205.930], ["M9", 137.280, 189.930], ["M9", 137.280, 193.930], ["M9", 137.280, 197.930], ["M9", 137.280, 201.930], ["M9", 137.280, 205.930], ["M9", 131.880, 189.930], ["M9", 131.880, 193.930], ["M9", 131.880, 197.930], ["M9", 131.880, 201.930], ["M9", 131.880, 205.930], ["M9", 175.080, 14.930], ["M9", 175.080, 18.930], ["M9", 175.080, 22.930], ["M9", 175.080, 26.930], ["M9", 175.080, 30.930], ["M9", 169.680, 14.930], ["M9", 169.680, 18.930], ["M9", 169.680, 22.930], ["M9", 169.680, 26.930], ["M9", 169.680, 30.930], ["M9", 164.280, 14.930], ["M9", 164.280, 18.930], ["M9", 164.280, 22.930], ["M9", 164.280, 26.930], ["M9", 164.280, 30.930], ["M9", 175.080, 84.930], ["M9", 175.080, 88.930], ["M9", 175.080, 92.930], ["M9", 175.080, 96.930], ["M9", 175.080, 100.930], ["M9", 169.680, 84.930], ["M9", 169.680, 88.930], ["M9", 169.680, 92.930], ["M9", 169.680, 96.930], ["M9", 169.680, 100.930], ["M9", 164.280, 84.930], ["M9", 164.280, 88.930], ["M9", 164.280, 92.930], ["M9", 164.280, 96.930], ["M9", 164.280, 100.930], ["M9", 175.080, 154.930], ["M9", 175.080, 158.930], ["M9", 175.080, 162.930], ["M9", 175.080, 166.930], ["M9", 175.080, 170.930], ["M9", 169.680, 154.930], ["M9", 169.680, 158.930], ["M9", 169.680, 162.930], ["M9", 169.680, 166.930], ["M9", 169.680, 170.930], ["M9", 164.280, 154.930], ["M9", 164.280, 158.930], ["M9", 164.280, 162.930], ["M9", 164.280, 166.930], ["M9", 164.280, 170.930], ["M9", 212.880, 49.930], ["M9", 212.880, 53.930], ["M9", 212.880, 57.930], ["M9", 212.880, 61.930], ["M9", 212.880, 65.930], ["M9", 207.480, 49.930], ["M9", 207.480, 53.930], ["M9", 207.480, 57.930], ["M9", 207.480, 61.930], ["M9", 207.480, 65.930], ["M9", 202.080, 49.930], ["M9", 202.080, 53.930], ["M9", 202.080, 57.930], ["M9", 202.080, 61.930], ["M9", 202.080, 65.930], ["M9", 212.880, 119.930], ["M9", 212.880, 123.930], ["M9", 212.880, 127.930], ["M9", 212.880, 131.930], ["M9", 212.880, 135.930], ["M9", 207.480, 119.930], ["M9", 207.480, 123.930], ["M9", 207.480, 127.930], ["M9", 207.480, 131.930], ["M9", 207.480, 135.930], ["M9", 202.080, 119.930], ["M9", 202.080, 123.930], ["M9", 202.080, 127.930], ["M9", 202.080, 131.930], ["M9", 202.080, 135.930], ["M9", 212.880, 189.930], ["M9", 212.880, 193.930], ["M9", 212.880, 197.930], ["M9", 212.880, 201.930], ["M9", 212.880, 205.930], ["M9", 207.480, 189.930], ["M9", 207.480, 193.930], ["M9", 207.480, 197.930], ["M9", 207.480, 201.930], ["M9", 207.480, 205.930], ["M9", 202.080, 189.930], ["M9", 202.080, 193.930], ["M9", 202.080, 197.930], ["M9", 202.080, 201.930], ["M9", 202.080, 205.930], ["M9", 245.280, 14.930], ["M9", 245.280, 18.930], ["M9", 245.280, 22.930], ["M9", 245.280, 26.930], ["M9", 245.280, 30.930], ["M9", 239.880, 14.930], ["M9", 239.880, 18.930], ["M9", 239.880, 22.930], ["M9", 239.880, 26.930], ["M9", 239.880, 30.930], ["M9", 234.480, 14.930], ["M9", 234.480, 18.930], ["M9", 234.480, 22.930], ["M9", 234.480, 26.930], ["M9", 234.480, 30.930], ["M9", 245.280, 84.930], ["M9", 245.280, 88.930], ["M9", 245.280, 92.930], ["M9", 245.280, 96.930], ["M9", 245.280, 100.930], ["M9", 239.880, 84.930], ["M9", 239.880, 88.930], ["M9", 239.880, 92.930], ["M9", 239.880, 96.930], ["M9", 239.880, 100.930], ["M9", 234.480, 84.930], ["M9", 234.480, 88.930], ["M9", 234.480, 92.930], ["M9", 234.480, 96.930], ["M9", 234.480, 100.930], ["M9", 245.280, 154.930], ["M9", 245.280, 158.930], ["M9", 245.280, 162.930], ["M9", 245.280, 166.930], ["M9", 245.280, 170.930], ["M9", 239.880, 154.930], ["M9", 239.880, 158.930], ["M9", 239.880, 162.930], ["M9", 239.880, 166.930], ["M9", 239.880, 170.930], ["M9", 234.480, 154.930], ["M9", 234.480, 158.930], ["M9", 234.480, 162.930], ["M9", 234.480, 166.930], ["M9", 234.480, 170.930], ["M9", 283.080, 49.930], ["M9", 283.080, 53.930], ["M9", 283.080, 57.930], ["M9", 283.080, 61.930], ["M9", 283.080, 65.930], ["M9", 277.680, 49.930], ["M9", 277.680, 53.930], ["M9", 277.680, 57.930], ["M9", 277.680, 61.930], ["M9", 277.680, 65.930], ["M9", 272.280, 49.930], ["M9", 272.280, 53.930], ["M9", 272.280, 57.930], ["M9", 272.280, 61.930], ["M9", 272.280, 65.930], ["M9", 283.080, 119.930], ["M9", 283.080, 123.930], ["M9", 283.080, 127.930], ["M9", 283.080, 131.930], ["M9", 283.080, 135.930], ["M9", 277.680, 119.930], ["M9", 277.680, 123.930], ["M9", 277.680, 127.930], ["M9", 277.680, 131.930], ["M9", 277.680, 135.930], ["M9", 272.280, 119.930], ["M9", 272.280, 123.930], ["M9", 272.280, 127.930], ["M9", 272.280, 131.930], ["M9", 272.280, 135.930], ["M9", 283.080, 189.930], ["M9", 283.080, 193.930], ["M9", 283.080, 197.930], ["M9", 283.080, 201.930], ["M9", 283.080, 205.930], ["M9", 277.680, 189.930], ["M9", 277.680, 193.930], ["M9", 277.680, 197.930], ["M9", 277.680, 201.930], ["M9", 277.680, 205.930], ["M9", 272.280, 189.930], ["M9", 272.280, 193.930], ["M9", 272.280, 197.930], ["M9", 272.280, 201.930], ["M9", 272.280, 205.930], ["M9", 315.480, 14.930], ["M9", 315.480, 18.930], ["M9", 315.480, 22.930], ["M9", 315.480, 26.930], ["M9", 315.480, 30.930], ["M9", 310.080, 14.930], ["M9", 310.080, 18.930], ["M9", 310.080, 22.930], ["M9", 310.080, 26.930], ["M9", 310.080, 30.930], ["M9", 304.680, 14.930], ["M9", 304.680, 18.930], ["M9", 304.680, 22.930], ["M9", 304.680, 26.930], ["M9", 304.680, 30.930], ["M9", 315.480, 84.930], ["M9", 315.480, 88.930], ["M9", 315.480, 92.930], ["M9", 315.480, 96.930], ["M9", 315.480, 100.930], ["M9", 310.080, 84.930], ["M9", 310.080, 88.930], ["M9", 310.080, 92.930], ["M9", 310.080, 96.930], ["M9", 310.080, 100.930], ["M9", 304.680, 84.930], ["M9", 304.680, 88.930], ["M9", 304.680, 92.930], ["M9", 304.680, 96.930], ["M9", 304.680, 100.930], ["M9", 315.480, 154.930], ["M9", 315.480, 158.930], ["M9", 315.480, 162.930], ["M9", 315.480, 166.930], ["M9", 315.480, 170.930], ["M9", 310.080, 154.930], ["M9", 310.080, 158.930], ["M9", 310.080, 162.930], ["M9", 310.080, 166.930], ["M9", 310.080, 170.930], ["M9", 304.680, 154.930], ["M9", 304.680, 158.930], ["M9", 304.680, 162.930], ["M9", 304.680, 166.930], ["M9", 304.680, 170.930], ["M9", 353.280, 49.930], ["M9", 353.280, 53.930], ["M9", 353.280, 57.930], ["M9", 353.280, 61.930], ["M9", 353.280, 65.930], ["M9", 347.880, 49.930], ["M9", 347.880, 53.930], ["M9", 347.880, 57.930], ["M9", 347.880, 61.930], ["M9", 347.880, 65.930], ["M9", 342.480, 49.930], ["M9", 342.480, 53.930], ["M9", 342.480, 57.930], ["M9", 342.480, 61.930], ["M9", 342.480, 65.930], ["M9", 353.280, 119.930], ["M9", 353.280, 123.930], ["M9", 353.280, 127.930], ["M9", 353.280, 131.930], ["M9", 353.280, 135.930], ["M9", 347.880, 119.930], ["M9", 347.880, 123.930], ["M9", 347.880, 127.930], ["M9", 347.880, 131.930], ["M9", 347.880, 135.930], ["M9", 342.480, 119.930], ["M9", 342.480, 123.930], ["M9", 342.480, 127.930], ["M9", 342.480, 131.930], ["M9", 342.480, 135.930], ["M9", 353.280, 189.930], ["M9", 353.280, 193.930], ["M9", 353.280, 197.930], ["M9", 353.280, 201.930], ["M9", 353.280, 205.930], ["M9", 347.880, 189.930], ["M9", 347.880, 193.930], ["M9", 347.880, 197.930], ["M9", 347.880, 201.930], ["M9", 347.880, 205.930], ["M9", 342.480, 189.930], ["M9", 342.480, 193.930], ["M9", 342.480, 197.930], ["M9", 342.480, 201.930], ["M9", 342.480, 205.930], ["M9", 385.680, 14.930], ["M9", 385.680, 18.930], ["M9", 385.680, 22.930], ["M9", 385.680, 26.930], ["M9", 385.680, 30.930], ["M9", 380.280, 14.930], ["M9", 380.280, 18.930], ["M9", 380.280, 22.930], ["M9", 380.280, 26.930], ["M9", 380.280, 30.930], ["M9", 374.880, 14.930], ["M9", 374.880, 18.930], ["M9", 374.880, 22.930], ["M9", 374.880, 26.930], ["M9", 374.880, 30.930], ["M9", 385.680, 84.930], ["M9", 385.680, 88.930], ["M9", 385.680, 92.930], ["M9", 385.680, 96.930], ["M9", 385.680, 100.930], ["M9", 380.280, 84.930], ["M9", 380.280, 88.930], ["M9", 380.280, 92.930], ["M9", 380.280, 96.930], ["M9", 380.280, 100.930], ["M9", 374.880, 84.930], ["M9", 374.880, 88.930], ["M9", 374.880, 92.930], ["M9", 374.880, 96.930], ["M9", 374.880, 100.930], ["M9", 385.680, 154.930], ["M9", 385.680, 158.930], ["M9", 385.680, 162.930], ["M9", 385.680, 166.930], ["M9", 385.680, 170.930], ["M9", 380.280, 154.930], ["M9", 380.280, 158.930], ["M9", 380.280, 162.930], ["M9", 380.280, 166.930], ["M9", 380.280, 170.930], ["M9", 374.880, 154.930], ["M9", 374.880, 158.930], ["M9", 374.880, 162.930], ["M9", 374.880, 166.930], ["M9", 374.880, 170.930], ["M9", 423.480, 49.930], ["M9", 423.480, 53.930], ["M9", 423.480, 57.930], ["M9", 423.480, 61.930], ["M9", 423.480, 65.930], ["M9", 418.080, 49.930], ["M9", 418.080, 53.930], ["M9", 418.080, 57.930], ["M9", 418.080, 61.930], ["M9", 418.080, 65.930], ["M9", 412.680, 49.930], ["M9", 412.680, 53.930], ["M9", 412.680, 57.930], ["M9", 412.680, 61.930], ["M9", 412.680, 65.930], ["M9", 423.480, 119.930], ["M9", 423.480, 123.930], ["M9", 423.480, 127.930], ["M9", 423.480, 131.930], ["M9", 423.480, 135.930], ["M9", 418.080, 119.930], ["M9", 418.080, 123.930], ["M9", 418.080, 127.930], ["M9", 418.080, 131.930], ["M9", 418.080, 135.930], ["M9", 412.680, 119.930], ["M9", 412.680, 123.930], ["M9", 412.680, 127.930], ["M9", 412.680, 131.930], ["M9", 412.680, 135.930], ["M9", 423.480, 189.930], ["M9", 423.480, 193.930], ["M9", 423.480, 197.930], ["M9", 423.480, 201.930], ["M9", 423.480, 205.930], ["M9", 418.080, 189.930], ["M9", 418.080, 193.930], ["M9", 418.080, 197.930], ["M9", 418.080, 201.930], ["M9", 418.080, 205.930], ["M9", 412.680, 189.930], ["M9", 412.680, 193.930], ["M9", 412.680, 197.930], ["M9", 412.680, 201.930], ["M9", 412.680, 205.930], ["M9", 455.880, 14.930], ["M9", 455.880, 18.930], ["M9", 455.880, 22.930], ["M9", 455.880, 26.930], ["M9", 455.880, 30.930], ["M9", 450.480, 14.930], ["M9", 450.480, 18.930], ["M9", 450.480, 22.930], ["M9", 450.480, 26.930], ["M9", 450.480, 30.930], ["M9", 445.080, 14.930], ["M9", 445.080, 18.930], ["M9", 445.080, 22.930], ["M9", 445.080, 26.930], ["M9", 445.080, 30.930], ["M9", 455.880, 84.930], ["M9", 455.880, 88.930], ["M9", 455.880, 92.930], ["M9", 455.880, 96.930], ["M9", 455.880, 100.930], ["M9", 450.480, 84.930], ["M9", 450.480, 88.930], ["M9", 450.480, 92.930], ["M9", 450.480, 96.930], ["M9", 450.480, 100.930], ["M9", 445.080, 84.930], ["M9", 445.080, 88.930], ["M9", 445.080, 92.930], ["M9", 445.080, 96.930], ["M9", 445.080, 100.930], ["M9", 455.880, 154.930], ["M9", 455.880, 158.930], ["M9", 455.880, 162.930], ["M9", 455.880, 166.930], ["M9", 455.880, 170.930], ["M9", 450.480, 154.930], ["M9", 450.480, 158.930], ["M9", 450.480, 162.930], ["M9", 450.480, 166.930], ["M9", 450.480, 170.930], ["M9", 445.080, 154.930], ["M9", 445.080, 158.930], ["M9", 445.080, 162.930], ["M9", 445.080, 166.930], ["M9", 445.080, 170.930], ["M9", 493.680, 49.930], ["M9", 493.680, 53.930], ["M9", 493.680, 57.930], ["M9", 493.680, 61.930], ["M9", 493.680, 65.930], ["M9", 488.280, 49.930], ["M9", 488.280, 53.930], ["M9", 488.280, 57.930], ["M9", 488.280, 61.930], ["M9", 488.280, 65.930], ["M9", 482.880, 49.930], ["M9", 482.880, 53.930], ["M9", 482.880, 57.930], ["M9", 482.880, 61.930], ["M9", 482.880, 65.930], ["M9", 493.680, 119.930], ["M9", 493.680, 123.930], ["M9", 493.680, 127.930], ["M9", 493.680, 131.930], ["M9", 493.680, 135.930], ["M9", 488.280, 119.930], ["M9", 488.280, 123.930], ["M9", 488.280, 127.930], ["M9", 488.280, 131.930], ["M9", 488.280, 135.930], ["M9", 482.880, 119.930], ["M9", 482.880, 123.930], ["M9", 482.880, 127.930], ["M9", 482.880, 131.930], ["M9", 482.880, 135.930], ["M9", 493.680, 189.930], ["M9", 493.680, 193.930], ["M9", 493.680, 197.930], ["M9", 493.680, 201.930], ["M9", 493.680, 205.930], ["M9", 488.280, 189.930], ["M9", 488.280, 193.930], ["M9", 488.280, 197.930], ["M9", 488.280, 201.930], ["M9", 488.280, 205.930], ["M9", 482.880, 189.930], ["M9", 482.880, 193.930], ["M9", 482.880, 197.930], ["M9", 482.880, 201.930], ["M9", 482.880, 205.930], ["M9", 526.080, 14.930], ["M9", 526.080, 18.930], ["M9", 526.080, 22.930], ["M9", 526.080, 26.930], ["M9", 526.080, 30.930], ["M9", 520.680, 14.930], ["M9", 520.680, 18.930], ["M9", 520.680, 22.930], ["M9", 520.680, 26.930], ["M9", 520.680, 30.930], ["M9", 515.280, 14.930], ["M9", 515.280, 18.930], ["M9", 515.280, 22.930], ["M9", 515.280, 26.930], ["M9", 515.280, 30.930], ["M9", 526.080, 84.930], ["M9", 526.080, 88.930], ["M9", 526.080, 92.930], ["M9", 526.080, 96.930], ["M9", 526.080, 100.930], ["M9", 520.680, 84.930], ["M9", 520.680, 88.930], ["M9", 520.680, 92.930], ["M9", 520.680, 96.930], ["M9", 520.680, 100.930], ["M9", 515.280, 84.930], ["M9", 515.280, 88.930], ["M9", 515.280, 92.930], ["M9", 515.280, 96.930], ["M9", 515.280, 100.930], ["M9", 526.080, 154.930], ["M9", 526.080, 158.930], ["M9", 526.080, 162.930], ["M9", 526.080, 166.930], ["M9", 526.080, 170.930], ["M9", 520.680, 154.930], ["M9", 520.680, 158.930], ["M9", 520.680, 162.930], ["M9", 520.680, 166.930], ["M9", 520.680, 170.930], ["M9", 515.280, 154.930], ["M9", 515.280, 158.930], ["M9", 515.280, 162.930], ["M9", 515.280, 166.930], ["M9", 515.280, 170.930]]
sources.VSS = [["M9", 37.480, 49.930], ["M9", 37.480, 53.930], ["M9", 37.480, 57.930], ["M9", 37.480, 61.930], ["M9", 37.480, 65.930], ["M9", 32.080, 49.930], ["M9", 32.080, 53.930], ["M9", 32.080, 57.930], ["M9", 32.080, 61.930], ["M9", 32.080, 65.930], ["M9", 26.680, 49.930], ["M9", 26.680, 53.930], ["M9", 26.680, 57.930], ["M9", 26.680, 61.930], ["M9", 26.680, 65.930], ["M9", 37.480, 119.930], ["M9", 37.480, 123.930], ["M9", 37.480, 127.930], ["M9", 37.480, 131.930], ["M9", 37.480, 135.930], ["M9", 32.080, 119.930], ["M9", 32.080, 123.930], ["M9", 32.080, 127.930], ["M9", 32.080, 131.930], ["M9", 32.080, 135.930], ["M9", 26.680, 119.930], ["M9", 26.680, 123.930], ["M9", 26.680, 127.930], ["M9", 26.680, 131.930], ["M9", 26.680, 135.930], ["M9", 37.480, 189.930], ["M9", 37.480, 193.930], ["M9", 37.480, 197.930], ["M9", 37.480, 201.930], ["M9", 37.480, 205.930], ["M9", 32.080, 189.930], ["M9", 32.080, 193.930], ["M9", 32.080, 197.930], ["M9", 32.080, 201.930], ["M9", 32.080, 205.930], ["M9", 26.680, 189.930], ["M9", 26.680, 193.930], ["M9", 26.680, 197.930], ["M9", 26.680, 201.930], ["M9", 26.680, 205.930], ["M9", 69.880, 14.930], ["M9", 69.880, 18.930], ["M9", 69.880, 22.930], ["M9", 69.880, 26.930], ["M9", 69.880, 30.930], ["M9", 64.480, 14.930], ["M9", 64.480, 18.930], ["M9", 64.480, 22.930], ["M9", 64.480, 26.930], ["M9", 64.480, 30.930], ["M9", 59.080, 14.930], ["M9", 59.080, 18.930], ["M9", 59.080, 22.930], ["M9", 59.080, 26.930], ["M9", 59.080, 30.930], ["M9", 69.880, 84.930], ["M9", 69.880, 88.930], ["M9", 69.880, 92.930], ["M9", 69.880, 96.930], ["M9", 69.880, 100.930], ["M9", 64.480, 84.930], ["M9", 64.480, 88.930], ["M9", 64.480, 92.930], ["M9", 64.480, 96.930], ["M9", 64.480, 100.930], ["M9", 59.080, 84.930], ["M9", 59.080, 88.930], ["M9", 59.080, 92.930], ["M9", 59.080, 96.930], ["M9", 59.080, 100.930], ["M9", 69.880, 154.930], ["M9", 69.880, 158.930], ["M9", 69.880, 162.930], ["M9", 69.880, 166.930], ["M9", 69.880, 170.930], ["M9", 64.480, 154.930], ["M9", 64.480, 158.930], ["M9", 64.480, 162.930], ["M9", 64.480, 166.930], ["M9", 64.480, 170.930], ["M9", 59.080, 154.930], ["M9", 59.080, 158.930], ["M9", 59.080, 162.930], ["M9", 59.080, 166.930], ["M9", 59.080, 170.930], ["M9", 107.680, 49.930], ["M9", 107.680, 53.930], ["M9", 107.680, 57.930], ["M9", 107.680, 61.930], ["M9", 107.680, 65.930], ["M9", 102.280, 49.930], ["M9", 102.280, 53.930], ["M9", 102.280, 57.930], ["M9", 102.280, 61.930], ["M9", 102.280, 65.930], ["M9", 96.880, 49.930], ["M9", 96.880, 53.930], ["M9", 96.880, 57.930], ["M9", 96.880, 61.930], ["M9", 96.880, 65.930], ["M9", 107.680, 119.930], ["M9", 107.680, 123.930], ["M9", 107.680, 127.930], ["M9", 107.680, 131.930], ["M9", 107.680, 135.930], ["M9", 102.280, 119.930], ["M9", 102.280, 123.930], ["M9", 102.280, 127.930], ["M9", 102.280, 131.930], ["M9", 102.280, 135.930], ["M9", 96.880, 119.930], ["M9", 96.880, 123.930], ["M9", 96.880, 127.930], ["M9", 96.880, 131.930], ["M9", 96.880, 135.930], ["M9", 107.680, 189.930], ["M9", 107.680, 193.930], ["M9", 107.680, 197.930], ["M9", 107.680, 201.930], ["M9", 107.680, 205.930], ["M9", 102.280, 189.930], ["M9", 102.280, 193.930], ["M9", 102.280, 197.930], ["M9", 102.280, 201.930], ["M9", 102.280, 205.930], ["M9", 96.880, 189.930], ["M9", 96.880, 193.930], ["M9", 96.880, 197.930], ["M9", 96.880, 201.930], ["M9", 96.880, 205.930], ["M9", 140.080, 14.930], ["M9", 140.080, 18.930], ["M9", 140.080, 22.930], ["M9", 140.080, 26.930], ["M9", 140.080, 30.930], ["M9", 134.680, 14.930], ["M9", 134.680, 18.930], ["M9", 134.680, 22.930], ["M9", 134.680, 26.930], ["M9", 134.680, 30.930], ["M9", 129.280, 14.930], ["M9", 129.280, 18.930], ["M9", 129.280, 22.930], ["M9", 129.280, 26.930], ["M9", 129.280, 30.930], ["M9", 140.080, 84.930], ["M9", 140.080, 88.930], ["M9", 140.080, 92.930], ["M9", 140.080, 96.930], ["M9", 140.080, 100.930], ["M9", 134.680, 84.930], ["M9", 134.680, 88.930], ["M9", 134.680, 92.930], ["M9", 134.680, 96.930], ["M9", 134.680, 100.930], ["M9", 129.280, 84.930], ["M9", 129.280, 88.930], ["M9", 129.280, 92.930], ["M9", 129.280, 96.930], ["M9", 129.280, 100.930], ["M9", 140.080, 154.930], ["M9", 140.080, 158.930], ["M9", 140.080, 162.930], ["M9", 140.080, 166.930], ["M9", 140.080, 170.930], ["M9", 134.680, 154.930], ["M9", 134.680, 158.930], ["M9", 134.680, 162.930], ["M9", 134.680, 166.930], ["M9", 134.680, 170.930], ["M9", 129.280, 154.930], ["M9", 129.280, 158.930], ["M9", 129.280, 162.930], ["M9", 129.280, 166.930], ["M9", 129.280, 170.930], ["M9", 177.880, 49.930], ["M9", 177.880, 53.930], ["M9", 177.880, 57.930], ["M9", 177.880, 61.930], ["M9", 177.880, 65.930], ["M9", 172.480, 49.930], ["M9", 172.480, 53.930], ["M9", 172.480, 57.930], ["M9", 172.480, 61.930], ["M9", 172.480, 65.930], ["M9", 167.080, 49.930], ["M9", 167.080, 53.930], ["M9", 167.080, 57.930], ["M9", 167.080, 61.930], ["M9", 167.080, 65.930], ["M9", 177.880, 119.930], ["M9", 177.880, 123.930], ["M9", 177.880, 127.930], ["M9", 177.880, 131.930], ["M9", 177.880, 135.930], ["M9", 172.480, 119.930], ["M9", 172.480, 123.930], ["M9", 172.480, 127.930], ["M9", 172.480, 131.930], ["M9", 172.480, 135.930], ["M9", 167.080, 119.930], ["M9", 167.080, 123.930], ["M9", 167.080, 127.930], ["M9", 167.080, 131.930], ["M9", 167.080, 135.930], ["M9", 177.880, 189.930], ["M9", 177.880, 193.930], ["M9", 177.880, 197.930], ["M9", 177.880, 201.930], ["M9", 177.880, 205.930], ["M9", 172.480, 189.930], ["M9", 172.480, 193.930], ["M9", 172.480, 197.930], ["M9", 172.480, 201.930], ["M9", 172.480, 205.930], ["M9", 167.080, 189.930], ["M9", 167.080, 193.930], ["M9", 167.080, 197.930], ["M9", 167.080, 201.930], ["M9", 167.080, 205.930], ["M9", 210.280, 14.930], ["M9", 210.280, 18.930], ["M9", 210.280, 22.930], ["M9", 210.280, 26.930], ["M9", 210.280, 30.930], ["M9", 204.880, 14.930], ["M9", 204.880, 18.930], ["M9", 204.880, 22.930], ["M9", 204.880, 26.930], ["M9", 204.880, 30.930], ["M9", 199.480, 14.930], ["M9", 199.480, 18.930], ["M9", 199.480, 22.930], ["M9", 199.480, 26.930], ["M9", 199.480, 30.930], ["M9", 210.280, 84.930], ["M9", 210.280, 88.930], ["M9", 210.280, 92.930], ["M9", 210.280, 96.930], ["M9", 210.280, 100.930], ["M9", 204.880, 84.930], ["M9", 204.880, 88.930], ["M9", 204.880, 92.930], ["M9", 204.880, 96.930], ["M9", 204.880, 100.930], ["M9", 199.480, 84.930], ["M9", 199.480, 88.930], ["M9", 199.480, 92.930], ["M9", 199.480, 96.930], ["M9", 199.480, 100.930], ["M9", 210.280, 154.930], ["M9", 210.280, 158.930], ["M9", 210.280, 162.930], ["M9", 210.280, 166.930], ["M9", 210.280, 170.930], ["M9", 204.880, 154.930], ["M9", 204.880, 158.930], ["M9", 204.880, 162.930], ["M9", 204.880, 166.930], ["M9", 204.880, 170.930], ["M9", 199.480, 154.930], ["M9", 199.480, 158.930], ["M9", 199.480, 162.930], ["M9", 199.480, 166.930], ["M9", 199.480, 170.930], ["M9", 248.080, 49.930], ["M9", 248.080, 53.930], ["M9", 248.080, 57.930], ["M9", 248.080, 61.930], ["M9", 248.080, 65.930], ["M9", 242.680, 49.930], ["M9", 242.680, 53.930], ["M9", 242.680, 57.930], ["M9", 242.680, 61.930], ["M9", 242.680, 65.930], ["M9", 237.280, 49.930], ["M9", 237.280, 53.930], ["M9", 237.280, 57.930], ["M9", 237.280, 61.930], ["M9", 237.280, 65.930], ["M9", 248.080, 119.930], ["M9", 248.080, 123.930], ["M9", 248.080, 127.930], ["M9", 248.080, 131.930], ["M9", 248.080, 135.930], ["M9", 242.680, 119.930], ["M9", 242.680, 123.930], ["M9", 242.680, 127.930], ["M9", 242.680, 131.930], ["M9", 242.680, 135.930], ["M9", 237.280, 119.930], ["M9", 237.280, 123.930], ["M9", 237.280, 127.930], ["M9", 237.280, 131.930], ["M9", 237.280, 135.930], ["M9", 248.080, 189.930], ["M9", 248.080, 193.930], ["M9", 248.080, 197.930], ["M9", 248.080, 201.930], ["M9", 248.080, 205.930], ["M9", 242.680, 189.930], ["M9", 242.680, 193.930], ["M9", 242.680, 197.930], ["M9", 242.680, 201.930], ["M9", 242.680, 205.930], ["M9", 237.280, 189.930], ["M9", 237.280, 193.930], ["M9", 237.280, 197.930], ["M9", 237.280, 201.930], ["M9", 237.280, 205.930], ["M9", 280.480, 14.930], ["M9", 280.480, 18.930], ["M9", 280.480, 22.930], ["M9", 280.480, 26.930], ["M9", 280.480, 30.930], ["M9", 275.080, 14.930], ["M9", 275.080, 18.930], ["M9", 275.080, 22.930], ["M9", 275.080, 26.930], ["M9", 275.080, 30.930], ["M9", 269.680, 14.930], ["M9", 269.680, 18.930], ["M9", 269.680, 22.930], ["M9", 269.680, 26.930], ["M9", 269.680, 30.930], ["M9", 280.480, 84.930], ["M9", 280.480, 88.930], ["M9", 280.480, 92.930], ["M9", 280.480, 96.930], ["M9", 280.480, 100.930], ["M9", 275.080, 84.930], ["M9", 275.080, 88.930], ["M9", 275.080, 92.930], ["M9", 275.080, 96.930], ["M9", 275.080, 100.930], ["M9", 269.680, 84.930], ["M9", 269.680, 88.930], ["M9", 269.680, 92.930], ["M9", 269.680, 96.930], ["M9", 269.680, 100.930], ["M9", 280.480, 154.930], ["M9", 280.480, 158.930], ["M9", 280.480, 162.930], ["M9", 280.480, 166.930], ["M9", 280.480, 170.930], ["M9", 275.080, 154.930], ["M9", 275.080, 158.930], ["M9", 275.080, 162.930], ["M9", 275.080, 166.930], ["M9", 275.080, 170.930], ["M9", 269.680, 154.930], ["M9", 269.680, 158.930], ["M9", 269.680, 162.930], ["M9", 269.680, 166.930], ["M9", 269.680, 170.930], ["M9", 318.280, 49.930], ["M9", 318.280, 53.930], ["M9", 318.280, 57.930], ["M9", 318.280, 61.930], ["M9", 318.280, 65.930], ["M9", 312.880, 49.930], ["M9", 312.880, 53.930], ["M9", 312.880, 57.930], ["M9", 312.880, 61.930], ["M9", 312.880, 65.930], ["M9", 307.480, 49.930], ["M9", 307.480, 53.930], ["M9", 307.480, 57.930], ["M9", 307.480, 61.930], ["M9", 307.480, 65.930], ["M9", 318.280, 119.930], ["M9", 318.280, 123.930], ["M9", 318.280, 127.930], ["M9", 318.280, 131.930], ["M9", 318.280, 135.930], ["M9", 312.880, 119.930], ["M9", 312.880, 123.930], ["M9", 312.880, 127.930], ["M9", 312.880, 131.930], ["M9", 312.880, 135.930], ["M9", 307.480, 119.930], ["M9", 307.480, 123.930], ["M9", 307.480, 127.930], ["M9", 307.480, 131.930], ["M9", 307.480, 135.930], ["M9", 318.280, 189.930], ["M9", 318.280, 193.930], ["M9", 318.280, 197.930], ["M9", 318.280, 201.930], ["M9", 318.280, 205.930], ["M9", 312.880, 189.930], ["M9", 312.880, 193.930], ["M9", 312.880, 197.930], ["M9", 312.880, 201.930], ["M9", 312.880, 205.930], ["M9", 307.480, 189.930], ["M9", 307.480, 193.930], ["M9", 307.480, 197.930], ["M9", 307.480, 201.930], ["M9", 307.480, 205.930], ["M9", 350.680, 14.930], ["M9", 350.680, 18.930], ["M9", 350.680, 22.930], ["M9", 350.680, 26.930], ["M9", 350.680, 30.930], ["M9", 345.280, 14.930], ["M9", 345.280, 18.930], ["M9", 345.280, 22.930], ["M9", 345.280, 26.930], ["M9", 345.280, 30.930], ["M9", 339.880, 14.930], ["M9", 339.880, 18.930], ["M9", 339.880, 22.930], ["M9", 339.880, 26.930], ["M9", 339.880, 30.930], ["M9", 350.680, 84.930], ["M9", 350.680, 88.930], ["M9", 350.680, 92.930], ["M9", 350.680, 96.930], ["M9", 350.680, 100.930], ["M9", 345.280, 84.930], ["M9", 345.280, 88.930], ["M9", 345.280, 92.930], ["M9", 345.280, 96.930], ["M9", 345.280, 100.930], ["M9", 339.880, 84.930], ["M9", 339.880, 88.930], ["M9", 339.880, 92.930], ["M9", 339.880, 96.930], ["M9", 339.880, 100.930], ["M9", 350.680, 154.930], ["M9", 350.680, 158.930], ["M9", 350.680, 162.930], ["M9", 350.680, 166.930], ["M9", 350.680, 170.930], ["M9", 345.280, 154.930], ["M9", 345.280, 158.930], ["M9", 345.280, 162.930], ["M9", 345.280, 166.930], ["M9", 345.280, 170.930], ["M9", 339.880, 154.930], ["M9", 339.880, 158.930], ["M9", 339.880, 162.930], ["M9", 339.880, 166.930], ["M9", 339.880, 170.930], ["M9", 388.480, 49.930], ["M9", 388.480, 53.930], ["M9", 388.480, 57.930], ["M9", 388.480, 61.930], ["M9", 388.480, 65.930], ["M9", 383.080, 49.930], ["M9", 383.080, 53.930], ["M9", 383.080, 57.930], ["M9", 383.080, 61.930], ["M9", 383.080, 65.930], ["M9", 377.680, 49.930], ["M9", 377.680, 53.930], ["M9", 377.680, 57.930], ["M9", 377.680, 61.930], ["M9", 377.680, 65.930], ["M9", 388.480, 119.930], ["M9", 388.480, 123.930], ["M9", 388.480, 127.930], ["M9", 388.480, 131.930], ["M9", 388.480, 135.930], ["M9", 383.080, 119.930], ["M9", 383.080, 123.930], ["M9", 383.080, 127.930], ["M9", 383.080, 131.930], ["M9", 383.080, 135.930], ["M9", 377.680, 119.930], ["M9", 377.680, 123.930], ["M9", 377.680, 127.930], ["M9", 377.680, 131.930], ["M9", 377.680, 135.930], ["M9", 388.480, 189.930], ["M9", 388.480, 193.930], ["M9", 388.480, 197.930], ["M9", 388.480, 201.930], ["M9", 388.480, 205.930], ["M9", 383.080, 189.930], ["M9", 383.080, 193.930], ["M9", 383.080, 197.930], ["M9", 383.080, 201.930], ["M9", 383.080, 205.930], ["M9", 377.680, 189.930], ["M9", 377.680, 193.930], ["M9", 377.680, 197.930], ["M9", 377.680, 201.930], ["M9", 377.680, 205.930], ["M9", 420.880, 14.930], ["M9", 420.880, 18.930], ["M9", 420.880, 22.930], ["M9", 420.880, 26.930], ["M9", 420.880, 30.930], ["M9", 415.480, 14.930], ["M9", 415.480, 18.930], ["M9", 415.480, 22.930], ["M9", 415.480, 26.930], ["M9", 415.480, 30.930], ["M9", 410.080, 14.930], ["M9", 410.080, 18.930], ["M9", 410.080, 22.930], ["M9", 410.080, 26.930], ["M9", 410.080, 30.930], ["M9", 420.880, 84.930], ["M9", 420.880, 88.930], ["M9", 420.880, 92.930], ["M9", 420.880, 96.930], ["M9", 420.880, 100.930], ["M9", 415.480, 84.930], ["M9", 415.480, 88.930], ["M9", 415.480, 92.930], ["M9", 415.480, 96.930], ["M9", 415.480, 100.930], ["M9", 410.080, 84.930], ["M9", 410.080, 88.930], ["M9", 410.080, 92.930], ["M9", 410.080, 96.930], ["M9", 410.080, 100.930], ["M9", 420.880, 154.930], ["M9", 420.880, 158.930], ["M9", 420.880, 162.930], ["M9", 420.880, 166.930], ["M9", 420.880, 170.930], ["M9", 415.480, 154.930], ["M9", 415.480, 158.930], ["M9", 415.480, 162.930], ["M9", 415.480, 166.930], ["M9", 415.480, 170.930], ["M9", 410.080, 154.930], ["M9", 410.080, 158.930], ["M9", 410.080, 162.930], ["M9", 410.080, 166.930], ["M9", 410.080, 170.930], ["M9", 458.680, 49.930], ["M9", 458.680, 53.930], ["M9", 458.680, 57.930], ["M9", 458.680, 61.930], ["M9", 458.680, 65.930], ["M9", 453.280, 49.930], ["M9", 453.280, 53.930], ["M9", 453.280, 57.930], ["M9", 453.280, 61.930], ["M9", 453.280, 65.930], ["M9", 447.880, 49.930], ["M9", 447.880, 53.930], ["M9", 447.880, 57.930], ["M9", 447.880, 61.930], ["M9", 447.880, 65.930], ["M9", 458.680, 119.930], ["M9", 458.680, 123.930], ["M9", 458.680, 127.930], ["M9", 458.680, 131.930], ["M9", 458.680, 135.930], ["M9", 453.280, 119.930], ["M9", 453.280, 123.930], ["M9", 453.280, 127.930], ["M9", 453.280, 131.930], ["M9", 453.280, 135.930], ["M9", 447.880, 119.930], ["M9", 447.880, 123.930], ["M9", 447.880, 127.930], ["M9", 447.880, 131.930], ["M9", 447.880, 135.930], ["M9", 458.680, 189.930], ["M9", 458.680, 193.930], ["M9", 458.680, 197.930], ["M9", 458.680, 201.930], ["M9", 458.680, 205.930], ["M9", 453.280, 189.930], ["M9", 453.280, 193.930], ["M9", 453.280, 197.930], ["M9", 453.280, 201.930], ["M9", 453.280, 205.930], ["M9", 447.880, 189.930], ["M9", 447.880, 193.930], ["M9", 447.880, 197.930], ["M9", 447.880, 201.930], ["M9", 447.880, 205.930], ["M9", 491.080, 14.930], ["M9", 491.080, 18.930], ["M9", 491.080, 22.930], ["M9", 491.080, 26.930], ["M9", 491.080, 30.930], ["M9", 485.680, 14.930], ["M9", 485.680, 18.930], ["M9", 485.680, 22.930], ["M9", 485.680, 26.930], ["M9", 485.680, 30.930], ["M9", 480.280, 14.930], ["M9", 480.280, 18.930], ["M9", 480.280, 22.930], ["M9", 480.280, 26.930], ["M9", 480.280, 30.930], ["M9", 491.080, 84.930], ["M9", 491.080, 88.930], ["M9", 491.080, 92.930], ["M9", 491.080, 96.930], ["M9", 491.080, 100.930], ["M9", 485.680, 84.930], ["M9", 485.680, 88.930], ["M9", 485.680, 92.930], ["M9", 485.680, 96.930], ["M9", 485.680, 100.930], ["M9", 480.280, 84.930], ["M9", 480.280, 88.930], ["M9", 480.280, 92.930], ["M9", 480.280, 96.930], ["M9", 480.280, 100.930], ["M9", 491.080, 154.930], ["M9", 491.080, 158.930], ["M9", 491.080, 162.930], ["M9", 491.080, 166.930], ["M9", 491.080, 170.930], ["M9", 485.680, 154.930], ["M9", 485.680, 158.930], ["M9", 485.680, 162.930], ["M9", 485.680, 166.930], ["M9", 485.680, 170.930], ["M9", 480.280, 154.930], ["M9", 480.280, 158.930], ["M9", 480.280, 162.930], ["M9", 480.280, 166.930], ["M9", 480.280, 170.930], ["M9", 528.880, 49.930], ["M9", 528.880, 53.930], ["M9", 528.880, 57.930], ["M9", 528.880, 61.930], ["M9", 528.880, 65.930], ["M9", 523.480, 49.930], ["M9", 523.480, 53.930], ["M9", 523.480, 57.930], ["M9", 523.480, 61.930], ["M9", 523.480, 65.930], ["M9", 518.080, 49.930], ["M9", 518.080, 53.930], ["M9", 518.080, 57.930], ["M9", 518.080, 61.930], ["M9", 518.080, 65.930], ["M9", 528.880, 119.930], ["M9", 528.880, 123.930], ["M9", 528.880, 127.930], ["M9", 528.880, 131.930], ["M9", 528.880, 135.930], ["M9", 523.480, 119.930], ["M9", 523.480, 123.930], ["M9", 523.480, 127.930], ["M9", 523.480, 131.930], ["M9", 523.480, 135.930], ["M9", 518.080, 119.930], ["M9", 518.080, 123.930], ["M9", 518.080, 127.930], ["M9", 518.080, 131.930], ["M9", 518.080, 135.930], ["M9", 528.880, 189.930], ["M9", 528.880, 193.930], ["M9", 528.880, 197.930], ["M9", 528.880, 201.930], ["M9", 528.880, 205.930], ["M9", 523.480, 189.930], ["M9", 523.480, 193.930], ["M9", 523.480, 197.930], ["M9", 523.480, 201.930], ["M9", 523.480, 205.930], ["M9", 518.080, 189.930], ["M9", 518.080, 193.930], ["M9", 518.080, 197.930], ["M9", 518.080, 201.930], ["M9", 518.080, 205.930]]
