# written by flow/bump_sources.py from the top's layout; do not edit
# 48 VDD and 48 VSS bumps on a 35 um checkerboard, 16 um pads, points every 4 um on the M9 straps under each pad
[power]
sources.VDD = [["M9", 29.280, 18.845], ["M9", 29.280, 22.845], ["M9", 29.280, 26.845], ["M9", 29.280, 30.845], ["M9", 29.280, 34.845], ["M9", 23.880, 18.845], ["M9", 23.880, 22.845], ["M9", 23.880, 26.845], ["M9", 23.880, 30.845], ["M9", 23.880, 34.845], ["M9", 18.480, 18.845], ["M9", 18.480, 22.845], ["M9", 18.480, 26.845], ["M9", 18.480, 30.845], ["M9", 18.480, 34.845], ["M9", 29.280, 88.845], ["M9", 29.280, 92.845], ["M9", 29.280, 96.845], ["M9", 29.280, 100.845], ["M9", 29.280, 104.845], ["M9", 23.880, 88.845], ["M9", 23.880, 92.845], ["M9", 23.880, 96.845], ["M9", 23.880, 100.845], ["M9", 23.880, 104.845], ["M9", 18.480, 88.845], ["M9", 18.480, 92.845], ["M9", 18.480, 96.845], ["M9", 18.480, 100.845], ["M9", 18.480, 104.845], ["M9", 29.280, 158.845], ["M9", 29.280, 162.845], ["M9", 29.280, 166.845], ["M9", 29.280, 170.845], ["M9", 29.280, 174.845], ["M9", 23.880, 158.845], ["M9", 23.880, 162.845], ["M9", 23.880, 166.845], ["M9", 23.880, 170.845], ["M9", 23.880, 174.845], ["M9", 18.480, 158.845], ["M9", 18.480, 162.845], ["M9", 18.480, 166.845], ["M9", 18.480, 170.845], ["M9", 18.480, 174.845], ["M9", 61.680, 53.845], ["M9", 61.680, 57.845], ["M9", 61.680, 61.845], ["M9", 61.680, 65.845], ["M9", 61.680, 69.845], ["M9", 56.280, 53.845], ["M9", 56.280, 57.845], ["M9", 56.280, 61.845], ["M9", 56.280, 65.845], ["M9", 56.280, 69.845], ["M9", 50.880, 53.845], ["M9", 50.880, 57.845], ["M9", 50.880, 61.845], ["M9", 50.880, 65.845], ["M9", 50.880, 69.845], ["M9", 61.680, 123.845], ["M9", 61.680, 127.845], ["M9", 61.680, 131.845], ["M9", 61.680, 135.845], ["M9", 61.680, 139.845], ["M9", 56.280, 123.845], ["M9", 56.280, 127.845], ["M9", 56.280, 131.845], ["M9", 56.280, 135.845], ["M9", 56.280, 139.845], ["M9", 50.880, 123.845], ["M9", 50.880, 127.845], ["M9", 50.880, 131.845], ["M9", 50.880, 135.845], ["M9", 50.880, 139.845], ["M9", 61.680, 193.845], ["M9", 61.680, 197.845], ["M9", 61.680, 201.845], ["M9", 61.680, 205.845], ["M9", 61.680, 209.845], ["M9", 56.280, 193.845], ["M9", 56.280, 197.845], ["M9", 56.280, 201.845], ["M9", 56.280, 205.845], ["M9", 56.280, 209.845], ["M9", 50.880, 193.845], ["M9", 50.880, 197.845], ["M9", 50.880, 201.845], ["M9", 50.880, 205.845], ["M9", 50.880, 209.845], ["M9", 99.480, 18.845], ["M9", 99.480, 22.845], ["M9", 99.480, 26.845], ["M9", 99.480, 30.845], ["M9", 99.480, 34.845], ["M9", 94.080, 18.845], ["M9", 94.080, 22.845], ["M9", 94.080, 26.845], ["M9", 94.080, 30.845], ["M9", 94.080, 34.845], ["M9", 88.680, 18.845], ["M9", 88.680, 22.845], ["M9", 88.680, 26.845], ["M9", 88.680, 30.845], ["M9", 88.680, 34.845], ["M9", 99.480, 88.845], ["M9", 99.480, 92.845], ["M9", 99.480, 96.845], ["M9", 99.480, 100.845], ["M9", 99.480, 104.845], ["M9", 94.080, 88.845], ["M9", 94.080, 92.845], ["M9", 94.080, 96.845], ["M9", 94.080, 100.845], ["M9", 94.080, 104.845], ["M9", 88.680, 88.845], ["M9", 88.680, 92.845], ["M9", 88.680, 96.845], ["M9", 88.680, 100.845], ["M9", 88.680, 104.845], ["M9", 99.480, 158.845], ["M9", 99.480, 162.845], ["M9", 99.480, 166.845], ["M9", 99.480, 170.845], ["M9", 99.480, 174.845], ["M9", 94.080, 158.845], ["M9", 94.080, 162.845], ["M9", 94.080, 166.845], ["M9", 94.080, 170.845], ["M9", 94.080, 174.845], ["M9", 88.680, 158.845], ["M9", 88.680, 162.845], ["M9", 88.680, 166.845], ["M9", 88.680, 170.845], ["M9", 88.680, 174.845], ["M9", 131.880, 53.845], ["M9", 131.880, 57.845], ["M9", 131.880, 61.845], ["M9", 131.880, 65.845], ["M9", 131.880, 69.845], ["M9", 126.480, 53.845], ["M9", 126.480, 57.845], ["M9", 126.480, 61.845], ["M9", 126.480, 65.845], ["M9", 126.480, 69.845], ["M9", 121.080, 53.845], ["M9", 121.080, 57.845], ["M9", 121.080, 61.845], ["M9", 121.080, 65.845], ["M9", 121.080, 69.845], ["M9", 131.880, 123.845], ["M9", 131.880, 127.845], ["M9", 131.880, 131.845], ["M9", 131.880, 135.845], ["M9", 131.880, 139.845], ["M9", 126.480, 123.845], ["M9", 126.480, 127.845], ["M9", 126.480, 131.845], ["M9", 126.480, 135.845], ["M9", 126.480, 139.845], ["M9", 121.080, 123.845], ["M9", 121.080, 127.845], ["M9", 121.080, 131.845], ["M9", 121.080, 135.845], ["M9", 121.080, 139.845], ["M9", 131.880, 193.845], ["M9", 131.880, 197.845], ["M9", 131.880, 201.845], ["M9", 131.880, 205.845], ["M9", 131.880, 209.845], ["M9", 126.480, 193.845], ["M9", 126.480, 197.845], ["M9", 126.480, 201.845], ["M9", 126.480, 205.845], ["M9", 126.480, 209.845], ["M9", 121.080, 193.845], ["M9", 121.080, 197.845], ["M9", 121.080, 201.845], ["M9", 121.080, 205.845], ["M9", 121.080, 209.845], ["M9", 169.680, 18.845], ["M9", 169.680, 22.845], ["M9", 169.680, 26.845], ["M9", 169.680, 30.845], ["M9", 169.680, 34.845], ["M9", 164.280, 18.845], ["M9", 164.280, 22.845], ["M9", 164.280, 26.845], ["M9", 164.280, 30.845], ["M9", 164.280, 34.845], ["M9", 158.880, 18.845], ["M9", 158.880, 22.845], ["M9", 158.880, 26.845], ["M9", 158.880, 30.845], ["M9", 158.880, 34.845], ["M9", 169.680, 88.845], ["M9", 169.680, 92.845], ["M9", 169.680, 96.845], ["M9", 169.680, 100.845], ["M9", 169.680, 104.845], ["M9", 164.280, 88.845], ["M9", 164.280, 92.845], ["M9", 164.280, 96.845], ["M9", 164.280, 100.845], ["M9", 164.280, 104.845], ["M9", 158.880, 88.845], ["M9", 158.880, 92.845], ["M9", 158.880, 96.845], ["M9", 158.880, 100.845], ["M9", 158.880, 104.845], ["M9", 169.680, 158.845], ["M9", 169.680, 162.845], ["M9", 169.680, 166.845], ["M9", 169.680, 170.845], ["M9", 169.680, 174.845], ["M9", 164.280, 158.845], ["M9", 164.280, 162.845], ["M9", 164.280, 166.845], ["M9", 164.280, 170.845], ["M9", 164.280, 174.845], ["M9", 158.880, 158.845], ["M9", 158.880, 162.845], ["M9", 158.880, 166.845], ["M9", 158.880, 170.845], ["M9", 158.880, 174.845], ["M9", 202.080, 53.845], ["M9", 202.080, 57.845], ["M9", 202.080, 61.845], ["M9", 202.080, 65.845], ["M9", 202.080, 69.845], ["M9", 196.680, 53.845], ["M9", 196.680, 57.845], ["M9", 196.680, 61.845], ["M9", 196.680, 65.845], ["M9", 196.680, 69.845], ["M9", 191.280, 53.845], ["M9", 191.280, 57.845], ["M9", 191.280, 61.845], ["M9", 191.280, 65.845], ["M9", 191.280, 69.845], ["M9", 202.080, 123.845], ["M9", 202.080, 127.845], ["M9", 202.080, 131.845], ["M9", 202.080, 135.845], ["M9", 202.080, 139.845], ["M9", 196.680, 123.845], ["M9", 196.680, 127.845], ["M9", 196.680, 131.845], ["M9", 196.680, 135.845], ["M9", 196.680, 139.845], ["M9", 191.280, 123.845], ["M9", 191.280, 127.845], ["M9", 191.280, 131.845], ["M9", 191.280, 135.845], ["M9", 191.280, 139.845], ["M9", 202.080, 193.845], ["M9", 202.080, 197.845], ["M9", 202.080, 201.845], ["M9", 202.080, 205.845], ["M9", 202.080, 209.845], ["M9", 196.680, 193.845], ["M9", 196.680, 197.845], ["M9", 196.680, 201.845], ["M9", 196.680, 205.845], ["M9", 196.680, 209.845], ["M9", 191.280, 193.845], ["M9", 191.280, 197.845], ["M9", 191.280, 201.845], ["M9", 191.280, 205.845], ["M9", 191.280, 209.845], ["M9", 239.880, 18.845], ["M9", 239.880, 22.845], ["M9", 239.880, 26.845], ["M9", 239.880, 30.845], ["M9", 239.880, 34.845], ["M9", 234.480, 18.845], ["M9", 234.480, 22.845], ["M9", 234.480, 26.845], ["M9", 234.480, 30.845], ["M9", 234.480, 34.845], ["M9", 229.080, 18.845], ["M9", 229.080, 22.845], ["M9", 229.080, 26.845], ["M9", 229.080, 30.845], ["M9", 229.080, 34.845], ["M9", 239.880, 88.845], ["M9", 239.880, 92.845], ["M9", 239.880, 96.845], ["M9", 239.880, 100.845], ["M9", 239.880, 104.845], ["M9", 234.480, 88.845], ["M9", 234.480, 92.845], ["M9", 234.480, 96.845], ["M9", 234.480, 100.845], ["M9", 234.480, 104.845], ["M9", 229.080, 88.845], ["M9", 229.080, 92.845], ["M9", 229.080, 96.845], ["M9", 229.080, 100.845], ["M9", 229.080, 104.845], ["M9", 239.880, 158.845], ["M9", 239.880, 162.845], ["M9", 239.880, 166.845], ["M9", 239.880, 170.845], ["M9", 239.880, 174.845], ["M9", 234.480, 158.845], ["M9", 234.480, 162.845], ["M9", 234.480, 166.845], ["M9", 234.480, 170.845], ["M9", 234.480, 174.845], ["M9", 229.080, 158.845], ["M9", 229.080, 162.845], ["M9", 229.080, 166.845], ["M9", 229.080, 170.845], ["M9", 229.080, 174.845], ["M9", 272.280, 53.845], ["M9", 272.280, 57.845], ["M9", 272.280, 61.845], ["M9", 272.280, 65.845], ["M9", 272.280, 69.845], ["M9", 266.880, 53.845], ["M9", 266.880, 57.845], ["M9", 266.880, 61.845], ["M9", 266.880, 65.845], ["M9", 266.880, 69.845], ["M9", 261.480, 53.845], ["M9", 261.480, 57.845], ["M9", 261.480, 61.845], ["M9", 261.480, 65.845], ["M9", 261.480, 69.845], ["M9", 272.280, 123.845], ["M9", 272.280, 127.845], ["M9", 272.280, 131.845], ["M9", 272.280, 135.845], ["M9", 272.280, 139.845], ["M9", 266.880, 123.845], ["M9", 266.880, 127.845], ["M9", 266.880, 131.845], ["M9", 266.880, 135.845], ["M9", 266.880, 139.845], ["M9", 261.480, 123.845], ["M9", 261.480, 127.845], ["M9", 261.480, 131.845], ["M9", 261.480, 135.845], ["M9", 261.480, 139.845], ["M9", 272.280, 193.845], ["M9", 272.280, 197.845], ["M9", 272.280, 201.845], ["M9", 272.280, 205.845], ["M9", 272.280, 209.845], ["M9", 266.880, 193.845], ["M9", 266.880, 197.845], ["M9", 266.880, 201.845], ["M9", 266.880, 205.845], ["M9", 266.880, 209.845], ["M9", 261.480, 193.845], ["M9", 261.480, 197.845], ["M9", 261.480, 201.845], ["M9", 261.480, 205.845], ["M9", 261.480, 209.845], ["M9", 310.080, 18.845], ["M9", 310.080, 22.845], ["M9", 310.080, 26.845], ["M9", 310.080, 30.845], ["M9", 310.080, 34.845], ["M9", 304.680, 18.845], ["M9", 304.680, 22.845], ["M9", 304.680, 26.845], ["M9", 304.680, 30.845], ["M9", 304.680, 34.845], ["M9", 299.280, 18.845], ["M9", 299.280, 22.845], ["M9", 299.280, 26.845], ["M9", 299.280, 30.845], ["M9", 299.280, 34.845], ["M9", 310.080, 88.845], ["M9", 310.080, 92.845], ["M9", 310.080, 96.845], ["M9", 310.080, 100.845], ["M9", 310.080, 104.845], ["M9", 304.680, 88.845], ["M9", 304.680, 92.845], ["M9", 304.680, 96.845], ["M9", 304.680, 100.845], ["M9", 304.680, 104.845], ["M9", 299.280, 88.845], ["M9", 299.280, 92.845], ["M9", 299.280, 96.845], ["M9", 299.280, 100.845], ["M9", 299.280, 104.845], ["M9", 310.080, 158.845], ["M9", 310.080, 162.845], ["M9", 310.080, 166.845], ["M9", 310.080, 170.845], ["M9", 310.080, 174.845], ["M9", 304.680, 158.845], ["M9", 304.680, 162.845], ["M9", 304.680, 166.845], ["M9", 304.680, 170.845], ["M9", 304.680, 174.845], ["M9", 299.280, 158.845], ["M9", 299.280, 162.845], ["M9", 299.280, 166.845], ["M9", 299.280, 170.845], ["M9", 299.280, 174.845], ["M9", 342.480, 53.845], ["M9", 342.480, 57.845], ["M9", 342.480, 61.845], ["M9", 342.480, 65.845], ["M9", 342.480, 69.845], ["M9", 337.080, 53.845], ["M9", 337.080, 57.845], ["M9", 337.080, 61.845], ["M9", 337.080, 65.845], ["M9", 337.080, 69.845], ["M9", 331.680, 53.845], ["M9", 331.680, 57.845], ["M9", 331.680, 61.845], ["M9", 331.680, 65.845], ["M9", 331.680, 69.845], ["M9", 342.480, 123.845], ["M9", 342.480, 127.845], ["M9", 342.480, 131.845], ["M9", 342.480, 135.845], ["M9", 342.480, 139.845], ["M9", 337.080, 123.845], ["M9", 337.080, 127.845], ["M9", 337.080, 131.845], ["M9", 337.080, 135.845], ["M9", 337.080, 139.845], ["M9", 331.680, 123.845], ["M9", 331.680, 127.845], ["M9", 331.680, 131.845], ["M9", 331.680, 135.845], ["M9", 331.680, 139.845], ["M9", 342.480, 193.845], ["M9", 342.480, 197.845], ["M9", 342.480, 201.845], ["M9", 342.480, 205.845], ["M9", 342.480, 209.845], ["M9", 337.080, 193.845], ["M9", 337.080, 197.845], ["M9", 337.080, 201.845], ["M9", 337.080, 205.845], ["M9", 337.080, 209.845], ["M9", 331.680, 193.845], ["M9", 331.680, 197.845], ["M9", 331.680, 201.845], ["M9", 331.680, 205.845], ["M9", 331.680, 209.845], ["M9", 380.280, 18.845], ["M9", 380.280, 22.845], ["M9", 380.280, 26.845], ["M9", 380.280, 30.845], ["M9", 380.280, 34.845], ["M9", 374.880, 18.845], ["M9", 374.880, 22.845], ["M9", 374.880, 26.845], ["M9", 374.880, 30.845], ["M9", 374.880, 34.845], ["M9", 369.480, 18.845], ["M9", 369.480, 22.845], ["M9", 369.480, 26.845], ["M9", 369.480, 30.845], ["M9", 369.480, 34.845], ["M9", 380.280, 88.845], ["M9", 380.280, 92.845], ["M9", 380.280, 96.845], ["M9", 380.280, 100.845], ["M9", 380.280, 104.845], ["M9", 374.880, 88.845], ["M9", 374.880, 92.845], ["M9", 374.880, 96.845], ["M9", 374.880, 100.845], ["M9", 374.880, 104.845], ["M9", 369.480, 88.845], ["M9", 369.480, 92.845], ["M9", 369.480, 96.845], ["M9", 369.480, 100.845], ["M9", 369.480, 104.845], ["M9", 380.280, 158.845], ["M9", 380.280, 162.845], ["M9", 380.280, 166.845], ["M9", 380.280, 170.845], ["M9", 380.280, 174.845], ["M9", 374.880, 158.845], ["M9", 374.880, 162.845], ["M9", 374.880, 166.845], ["M9", 374.880, 170.845], ["M9", 374.880, 174.845], ["M9", 369.480, 158.845], ["M9", 369.480, 162.845], ["M9", 369.480, 166.845], ["M9", 369.480, 170.845], ["M9", 369.480, 174.845], ["M9", 412.680, 53.845], ["M9", 412.680, 57.845], ["M9", 412.680, 61.845], ["M9", 412.680, 65.845], ["M9", 412.680, 69.845], ["M9", 407.280, 53.845], ["M9", 407.280, 57.845], ["M9", 407.280, 61.845], ["M9", 407.280, 65.845], ["M9", 407.280, 69.845], ["M9", 401.880, 53.845], ["M9", 401.880, 57.845], ["M9", 401.880, 61.845], ["M9", 401.880, 65.845], ["M9", 401.880, 69.845], ["M9", 412.680, 123.845], ["M9", 412.680, 127.845], ["M9", 412.680, 131.845], ["M9", 412.680, 135.845], ["M9", 412.680, 139.845], ["M9", 407.280, 123.845], ["M9", 407.280, 127.845], ["M9", 407.280, 131.845], ["M9", 407.280, 135.845], ["M9", 407.280, 139.845], ["M9", 401.880, 123.845], ["M9", 401.880, 127.845], ["M9", 401.880, 131.845], ["M9", 401.880, 135.845], ["M9", 401.880, 139.845], ["M9", 412.680, 193.845], ["M9", 412.680, 197.845], ["M9", 412.680, 201.845], ["M9", 412.680, 205.845], ["M9", 412.680, 209.845], ["M9", 407.280, 193.845], ["M9", 407.280, 197.845], ["M9", 407.280, 201.845], ["M9", 407.280, 205.845], ["M9", 407.280, 209.845], ["M9", 401.880, 193.845], ["M9", 401.880, 197.845], ["M9", 401.880, 201.845], ["M9", 401.880, 205.845], ["M9", 401.880, 209.845], ["M9", 450.480, 18.845], ["M9", 450.480, 22.845], ["M9", 450.480, 26.845], ["M9", 450.480, 30.845], ["M9", 450.480, 34.845], ["M9", 445.080, 18.845], ["M9", 445.080, 22.845], ["M9", 445.080, 26.845], ["M9", 445.080, 30.845], ["M9", 445.080, 34.845], ["M9", 439.680, 18.845], ["M9", 439.680, 22.845], ["M9", 439.680, 26.845], ["M9", 439.680, 30.845], ["M9", 439.680, 34.845], ["M9", 450.480, 88.845], ["M9", 450.480, 92.845], ["M9", 450.480, 96.845], ["M9", 450.480, 100.845], ["M9", 450.480, 104.845], ["M9", 445.080, 88.845], ["M9", 445.080, 92.845], ["M9", 445.080, 96.845], ["M9", 445.080, 100.845], ["M9", 445.080, 104.845], ["M9", 439.680, 88.845], ["M9", 439.680, 92.845], ["M9", 439.680, 96.845], ["M9", 439.680, 100.845], ["M9", 439.680, 104.845], ["M9", 450.480, 158.845], ["M9", 450.480, 162.845], ["M9", 450.480, 166.845], ["M9", 450.480, 170.845], ["M9", 450.480, 174.845], ["M9", 445.080, 158.845], ["M9", 445.080, 162.845], ["M9", 445.080, 166.845], ["M9", 445.080, 170.845], ["M9", 445.080, 174.845], ["M9", 439.680, 158.845], ["M9", 439.680, 162.845], ["M9", 439.680, 166.845], ["M9", 439.680, 170.845], ["M9", 439.680, 174.845], ["M9", 482.880, 53.845], ["M9", 482.880, 57.845], ["M9", 482.880, 61.845], ["M9", 482.880, 65.845], ["M9", 482.880, 69.845], ["M9", 477.480, 53.845], ["M9", 477.480, 57.845], ["M9", 477.480, 61.845], ["M9", 477.480, 65.845], ["M9", 477.480, 69.845], ["M9", 472.080, 53.845], ["M9", 472.080, 57.845], ["M9", 472.080, 61.845], ["M9", 472.080, 65.845], ["M9", 472.080, 69.845], ["M9", 482.880, 123.845], ["M9", 482.880, 127.845], ["M9", 482.880, 131.845], ["M9", 482.880, 135.845], ["M9", 482.880, 139.845], ["M9", 477.480, 123.845], ["M9", 477.480, 127.845], ["M9", 477.480, 131.845], ["M9", 477.480, 135.845], ["M9", 477.480, 139.845], ["M9", 472.080, 123.845], ["M9", 472.080, 127.845], ["M9", 472.080, 131.845], ["M9", 472.080, 135.845], ["M9", 472.080, 139.845], ["M9", 482.880, 193.845], ["M9", 482.880, 197.845], ["M9", 482.880, 201.845], ["M9", 482.880, 205.845], ["M9", 482.880, 209.845], ["M9", 477.480, 193.845], ["M9", 477.480, 197.845], ["M9", 477.480, 201.845], ["M9", 477.480, 205.845], ["M9", 477.480, 209.845], ["M9", 472.080, 193.845], ["M9", 472.080, 197.845], ["M9", 472.080, 201.845], ["M9", 472.080, 205.845], ["M9", 472.080, 209.845], ["M9", 520.680, 18.845], ["M9", 520.680, 22.845], ["M9", 520.680, 26.845], ["M9", 520.680, 30.845], ["M9", 520.680, 34.845], ["M9", 515.280, 18.845], ["M9", 515.280, 22.845], ["M9", 515.280, 26.845], ["M9", 515.280, 30.845], ["M9", 515.280, 34.845], ["M9", 509.880, 18.845], ["M9", 509.880, 22.845], ["M9", 509.880, 26.845], ["M9", 509.880, 30.845], ["M9", 509.880, 34.845], ["M9", 520.680, 88.845], ["M9", 520.680, 92.845], ["M9", 520.680, 96.845], ["M9", 520.680, 100.845], ["M9", 520.680, 104.845], ["M9", 515.280, 88.845], ["M9", 515.280, 92.845], ["M9", 515.280, 96.845], ["M9", 515.280, 100.845], ["M9", 515.280, 104.845], ["M9", 509.880, 88.845], ["M9", 509.880, 92.845], ["M9", 509.880, 96.845], ["M9", 509.880, 100.845], ["M9", 509.880, 104.845], ["M9", 520.680, 158.845], ["M9", 520.680, 162.845], ["M9", 520.680, 166.845], ["M9", 520.680, 170.845], ["M9", 520.680, 174.845], ["M9", 515.280, 158.845], ["M9", 515.280, 162.845], ["M9", 515.280, 166.845], ["M9", 515.280, 170.845], ["M9", 515.280, 174.845], ["M9", 509.880, 158.845], ["M9", 509.880, 162.845], ["M9", 509.880, 166.845], ["M9", 509.880, 170.845], ["M9", 509.880, 174.845], ["M9", 553.080, 53.845], ["M9", 553.080, 57.845], ["M9", 553.080, 61.845], ["M9", 553.080, 65.845], ["M9", 553.080, 69.845], ["M9", 547.680, 53.845], ["M9", 547.680, 57.845], ["M9", 547.680, 61.845], ["M9", 547.680, 65.845], ["M9", 547.680, 69.845], ["M9", 542.280, 53.845], ["M9", 542.280, 57.845], ["M9", 542.280, 61.845], ["M9", 542.280, 65.845], ["M9", 542.280, 69.845], ["M9", 553.080, 123.845], ["M9", 553.080, 127.845], ["M9", 553.080, 131.845], ["M9", 553.080, 135.845], ["M9", 553.080, 139.845], ["M9", 547.680, 123.845], ["M9", 547.680, 127.845], ["M9", 547.680, 131.845], ["M9", 547.680, 135.845], ["M9", 547.680, 139.845], ["M9", 542.280, 123.845], ["M9", 542.280, 127.845], ["M9", 542.280, 131.845], ["M9", 542.280, 135.845], ["M9", 542.280, 139.845], ["M9", 553.080, 193.845], ["M9", 553.080, 197.845], ["M9", 553.080, 201.845], ["M9", 553.080, 205.845], ["M9", 553.080, 209.845], ["M9", 547.680, 193.845], ["M9", 547.680, 197.845], ["M9", 547.680, 201.845], ["M9", 547.680, 205.845], ["M9", 547.680, 209.845], ["M9", 542.280, 193.845], ["M9", 542.280, 197.845], ["M9", 542.280, 201.845], ["M9", 542.280, 205.845], ["M9", 542.280, 209.845]]
sources.VSS = [["M9", 26.680, 53.845], ["M9", 26.680, 57.845], ["M9", 26.680, 61.845], ["M9", 26.680, 65.845], ["M9", 26.680, 69.845], ["M9", 21.280, 53.845], ["M9", 21.280, 57.845], ["M9", 21.280, 61.845], ["M9", 21.280, 65.845], ["M9", 21.280, 69.845], ["M9", 15.880, 53.845], ["M9", 15.880, 57.845], ["M9", 15.880, 61.845], ["M9", 15.880, 65.845], ["M9", 15.880, 69.845], ["M9", 26.680, 123.845], ["M9", 26.680, 127.845], ["M9", 26.680, 131.845], ["M9", 26.680, 135.845], ["M9", 26.680, 139.845], ["M9", 21.280, 123.845], ["M9", 21.280, 127.845], ["M9", 21.280, 131.845], ["M9", 21.280, 135.845], ["M9", 21.280, 139.845], ["M9", 15.880, 123.845], ["M9", 15.880, 127.845], ["M9", 15.880, 131.845], ["M9", 15.880, 135.845], ["M9", 15.880, 139.845], ["M9", 26.680, 193.845], ["M9", 26.680, 197.845], ["M9", 26.680, 201.845], ["M9", 26.680, 205.845], ["M9", 26.680, 209.845], ["M9", 21.280, 193.845], ["M9", 21.280, 197.845], ["M9", 21.280, 201.845], ["M9", 21.280, 205.845], ["M9", 21.280, 209.845], ["M9", 15.880, 193.845], ["M9", 15.880, 197.845], ["M9", 15.880, 201.845], ["M9", 15.880, 205.845], ["M9", 15.880, 209.845], ["M9", 64.480, 18.845], ["M9", 64.480, 22.845], ["M9", 64.480, 26.845], ["M9", 64.480, 30.845], ["M9", 64.480, 34.845], ["M9", 59.080, 18.845], ["M9", 59.080, 22.845], ["M9", 59.080, 26.845], ["M9", 59.080, 30.845], ["M9", 59.080, 34.845], ["M9", 53.680, 18.845], ["M9", 53.680, 22.845], ["M9", 53.680, 26.845], ["M9", 53.680, 30.845], ["M9", 53.680, 34.845], ["M9", 64.480, 88.845], ["M9", 64.480, 92.845], ["M9", 64.480, 96.845], ["M9", 64.480, 100.845], ["M9", 64.480, 104.845], ["M9", 59.080, 88.845], ["M9", 59.080, 92.845], ["M9", 59.080, 96.845], ["M9", 59.080, 100.845], ["M9", 59.080, 104.845], ["M9", 53.680, 88.845], ["M9", 53.680, 92.845], ["M9", 53.680, 96.845], ["M9", 53.680, 100.845], ["M9", 53.680, 104.845], ["M9", 64.480, 158.845], ["M9", 64.480, 162.845], ["M9", 64.480, 166.845], ["M9", 64.480, 170.845], ["M9", 64.480, 174.845], ["M9", 59.080, 158.845], ["M9", 59.080, 162.845], ["M9", 59.080, 166.845], ["M9", 59.080, 170.845], ["M9", 59.080, 174.845], ["M9", 53.680, 158.845], ["M9", 53.680, 162.845], ["M9", 53.680, 166.845], ["M9", 53.680, 170.845], ["M9", 53.680, 174.845], ["M9", 96.880, 53.845], ["M9", 96.880, 57.845], ["M9", 96.880, 61.845], ["M9", 96.880, 65.845], ["M9", 96.880, 69.845], ["M9", 91.480, 53.845], ["M9", 91.480, 57.845], ["M9", 91.480, 61.845], ["M9", 91.480, 65.845], ["M9", 91.480, 69.845], ["M9", 86.080, 53.845], ["M9", 86.080, 57.845], ["M9", 86.080, 61.845], ["M9", 86.080, 65.845], ["M9", 86.080, 69.845], ["M9", 96.880, 123.845], ["M9", 96.880, 127.845], ["M9", 96.880, 131.845], ["M9", 96.880, 135.845], ["M9", 96.880, 139.845], ["M9", 91.480, 123.845], ["M9", 91.480, 127.845], ["M9", 91.480, 131.845], ["M9", 91.480, 135.845], ["M9", 91.480, 139.845], ["M9", 86.080, 123.845], ["M9", 86.080, 127.845], ["M9", 86.080, 131.845], ["M9", 86.080, 135.845], ["M9", 86.080, 139.845], ["M9", 96.880, 193.845], ["M9", 96.880, 197.845], ["M9", 96.880, 201.845], ["M9", 96.880, 205.845], ["M9", 96.880, 209.845], ["M9", 91.480, 193.845], ["M9", 91.480, 197.845], ["M9", 91.480, 201.845], ["M9", 91.480, 205.845], ["M9", 91.480, 209.845], ["M9", 86.080, 193.845], ["M9", 86.080, 197.845], ["M9", 86.080, 201.845], ["M9", 86.080, 205.845], ["M9", 86.080, 209.845], ["M9", 134.680, 18.845], ["M9", 134.680, 22.845], ["M9", 134.680, 26.845], ["M9", 134.680, 30.845], ["M9", 134.680, 34.845], ["M9", 129.280, 18.845], ["M9", 129.280, 22.845], ["M9", 129.280, 26.845], ["M9", 129.280, 30.845], ["M9", 129.280, 34.845], ["M9", 123.880, 18.845], ["M9", 123.880, 22.845], ["M9", 123.880, 26.845], ["M9", 123.880, 30.845], ["M9", 123.880, 34.845], ["M9", 134.680, 88.845], ["M9", 134.680, 92.845], ["M9", 134.680, 96.845], ["M9", 134.680, 100.845], ["M9", 134.680, 104.845], ["M9", 129.280, 88.845], ["M9", 129.280, 92.845], ["M9", 129.280, 96.845], ["M9", 129.280, 100.845], ["M9", 129.280, 104.845], ["M9", 123.880, 88.845], ["M9", 123.880, 92.845], ["M9", 123.880, 96.845], ["M9", 123.880, 100.845], ["M9", 123.880, 104.845], ["M9", 134.680, 158.845], ["M9", 134.680, 162.845], ["M9", 134.680, 166.845], ["M9", 134.680, 170.845], ["M9", 134.680, 174.845], ["M9", 129.280, 158.845], ["M9", 129.280, 162.845], ["M9", 129.280, 166.845], ["M9", 129.280, 170.845], ["M9", 129.280, 174.845], ["M9", 123.880, 158.845], ["M9", 123.880, 162.845], ["M9", 123.880, 166.845], ["M9", 123.880, 170.845], ["M9", 123.880, 174.845], ["M9", 167.080, 53.845], ["M9", 167.080, 57.845], ["M9", 167.080, 61.845], ["M9", 167.080, 65.845], ["M9", 167.080, 69.845], ["M9", 161.680, 53.845], ["M9", 161.680, 57.845], ["M9", 161.680, 61.845], ["M9", 161.680, 65.845], ["M9", 161.680, 69.845], ["M9", 156.280, 53.845], ["M9", 156.280, 57.845], ["M9", 156.280, 61.845], ["M9", 156.280, 65.845], ["M9", 156.280, 69.845], ["M9", 167.080, 123.845], ["M9", 167.080, 127.845], ["M9", 167.080, 131.845], ["M9", 167.080, 135.845], ["M9", 167.080, 139.845], ["M9", 161.680, 123.845], ["M9", 161.680, 127.845], ["M9", 161.680, 131.845], ["M9", 161.680, 135.845], ["M9", 161.680, 139.845], ["M9", 156.280, 123.845], ["M9", 156.280, 127.845], ["M9", 156.280, 131.845], ["M9", 156.280, 135.845], ["M9", 156.280, 139.845], ["M9", 167.080, 193.845], ["M9", 167.080, 197.845], ["M9", 167.080, 201.845], ["M9", 167.080, 205.845], ["M9", 167.080, 209.845], ["M9", 161.680, 193.845], ["M9", 161.680, 197.845], ["M9", 161.680, 201.845], ["M9", 161.680, 205.845], ["M9", 161.680, 209.845], ["M9", 156.280, 193.845], ["M9", 156.280, 197.845], ["M9", 156.280, 201.845], ["M9", 156.280, 205.845], ["M9", 156.280, 209.845], ["M9", 204.880, 18.845], ["M9", 204.880, 22.845], ["M9", 204.880, 26.845], ["M9", 204.880, 30.845], ["M9", 204.880, 34.845], ["M9", 199.480, 18.845], ["M9", 199.480, 22.845], ["M9", 199.480, 26.845], ["M9", 199.480, 30.845], ["M9", 199.480, 34.845], ["M9", 194.080, 18.845], ["M9", 194.080, 22.845], ["M9", 194.080, 26.845], ["M9", 194.080, 30.845], ["M9", 194.080, 34.845], ["M9", 204.880, 88.845], ["M9", 204.880, 92.845], ["M9", 204.880, 96.845], ["M9", 204.880, 100.845], ["M9", 204.880, 104.845], ["M9", 199.480, 88.845], ["M9", 199.480, 92.845], ["M9", 199.480, 96.845], ["M9", 199.480, 100.845], ["M9", 199.480, 104.845], ["M9", 194.080, 88.845], ["M9", 194.080, 92.845], ["M9", 194.080, 96.845], ["M9", 194.080, 100.845], ["M9", 194.080, 104.845], ["M9", 204.880, 158.845], ["M9", 204.880, 162.845], ["M9", 204.880, 166.845], ["M9", 204.880, 170.845], ["M9", 204.880, 174.845], ["M9", 199.480, 158.845], ["M9", 199.480, 162.845], ["M9", 199.480, 166.845], ["M9", 199.480, 170.845], ["M9", 199.480, 174.845], ["M9", 194.080, 158.845], ["M9", 194.080, 162.845], ["M9", 194.080, 166.845], ["M9", 194.080, 170.845], ["M9", 194.080, 174.845], ["M9", 237.280, 53.845], ["M9", 237.280, 57.845], ["M9", 237.280, 61.845], ["M9", 237.280, 65.845], ["M9", 237.280, 69.845], ["M9", 231.880, 53.845], ["M9", 231.880, 57.845], ["M9", 231.880, 61.845], ["M9", 231.880, 65.845], ["M9", 231.880, 69.845], ["M9", 226.480, 53.845], ["M9", 226.480, 57.845], ["M9", 226.480, 61.845], ["M9", 226.480, 65.845], ["M9", 226.480, 69.845], ["M9", 237.280, 123.845], ["M9", 237.280, 127.845], ["M9", 237.280, 131.845], ["M9", 237.280, 135.845], ["M9", 237.280, 139.845], ["M9", 231.880, 123.845], ["M9", 231.880, 127.845], ["M9", 231.880, 131.845], ["M9", 231.880, 135.845], ["M9", 231.880, 139.845], ["M9", 226.480, 123.845], ["M9", 226.480, 127.845], ["M9", 226.480, 131.845], ["M9", 226.480, 135.845], ["M9", 226.480, 139.845], ["M9", 237.280, 193.845], ["M9", 237.280, 197.845], ["M9", 237.280, 201.845], ["M9", 237.280, 205.845], ["M9", 237.280, 209.845], ["M9", 231.880, 193.845], ["M9", 231.880, 197.845], ["M9", 231.880, 201.845], ["M9", 231.880, 205.845], ["M9", 231.880, 209.845], ["M9", 226.480, 193.845], ["M9", 226.480, 197.845], ["M9", 226.480, 201.845], ["M9", 226.480, 205.845], ["M9", 226.480, 209.845], ["M9", 275.080, 18.845], ["M9", 275.080, 22.845], ["M9", 275.080, 26.845], ["M9", 275.080, 30.845], ["M9", 275.080, 34.845], ["M9", 269.680, 18.845], ["M9", 269.680, 22.845], ["M9", 269.680, 26.845], ["M9", 269.680, 30.845], ["M9", 269.680, 34.845], ["M9", 264.280, 18.845], ["M9", 264.280, 22.845], ["M9", 264.280, 26.845], ["M9", 264.280, 30.845], ["M9", 264.280, 34.845], ["M9", 275.080, 88.845], ["M9", 275.080, 92.845], ["M9", 275.080, 96.845], ["M9", 275.080, 100.845], ["M9", 275.080, 104.845], ["M9", 269.680, 88.845], ["M9", 269.680, 92.845], ["M9", 269.680, 96.845], ["M9", 269.680, 100.845], ["M9", 269.680, 104.845], ["M9", 264.280, 88.845], ["M9", 264.280, 92.845], ["M9", 264.280, 96.845], ["M9", 264.280, 100.845], ["M9", 264.280, 104.845], ["M9", 275.080, 158.845], ["M9", 275.080, 162.845], ["M9", 275.080, 166.845], ["M9", 275.080, 170.845], ["M9", 275.080, 174.845], ["M9", 269.680, 158.845], ["M9", 269.680, 162.845], ["M9", 269.680, 166.845], ["M9", 269.680, 170.845], ["M9", 269.680, 174.845], ["M9", 264.280, 158.845], ["M9", 264.280, 162.845], ["M9", 264.280, 166.845], ["M9", 264.280, 170.845], ["M9", 264.280, 174.845], ["M9", 307.480, 53.845], ["M9", 307.480, 57.845], ["M9", 307.480, 61.845], ["M9", 307.480, 65.845], ["M9", 307.480, 69.845], ["M9", 302.080, 53.845], ["M9", 302.080, 57.845], ["M9", 302.080, 61.845], ["M9", 302.080, 65.845], ["M9", 302.080, 69.845], ["M9", 296.680, 53.845], ["M9", 296.680, 57.845], ["M9", 296.680, 61.845], ["M9", 296.680, 65.845], ["M9", 296.680, 69.845], ["M9", 307.480, 123.845], ["M9", 307.480, 127.845], ["M9", 307.480, 131.845], ["M9", 307.480, 135.845], ["M9", 307.480, 139.845], ["M9", 302.080, 123.845], ["M9", 302.080, 127.845], ["M9", 302.080, 131.845], ["M9", 302.080, 135.845], ["M9", 302.080, 139.845], ["M9", 296.680, 123.845], ["M9", 296.680, 127.845], ["M9", 296.680, 131.845], ["M9", 296.680, 135.845], ["M9", 296.680, 139.845], ["M9", 307.480, 193.845], ["M9", 307.480, 197.845], ["M9", 307.480, 201.845], ["M9", 307.480, 205.845], ["M9", 307.480, 209.845], ["M9", 302.080, 193.845], ["M9", 302.080, 197.845], ["M9", 302.080, 201.845], ["M9", 302.080, 205.845], ["M9", 302.080, 209.845], ["M9", 296.680, 193.845], ["M9", 296.680, 197.845], ["M9", 296.680, 201.845], ["M9", 296.680, 205.845], ["M9", 296.680, 209.845], ["M9", 345.280, 18.845], ["M9", 345.280, 22.845], ["M9", 345.280, 26.845], ["M9", 345.280, 30.845], ["M9", 345.280, 34.845], ["M9", 339.880, 18.845], ["M9", 339.880, 22.845], ["M9", 339.880, 26.845], ["M9", 339.880, 30.845], ["M9", 339.880, 34.845], ["M9", 334.480, 18.845], ["M9", 334.480, 22.845], ["M9", 334.480, 26.845], ["M9", 334.480, 30.845], ["M9", 334.480, 34.845], ["M9", 345.280, 88.845], ["M9", 345.280, 92.845], ["M9", 345.280, 96.845], ["M9", 345.280, 100.845], ["M9", 345.280, 104.845], ["M9", 339.880, 88.845], ["M9", 339.880, 92.845], ["M9", 339.880, 96.845], ["M9", 339.880, 100.845], ["M9", 339.880, 104.845], ["M9", 334.480, 88.845], ["M9", 334.480, 92.845], ["M9", 334.480, 96.845], ["M9", 334.480, 100.845], ["M9", 334.480, 104.845], ["M9", 345.280, 158.845], ["M9", 345.280, 162.845], ["M9", 345.280, 166.845], ["M9", 345.280, 170.845], ["M9", 345.280, 174.845], ["M9", 339.880, 158.845], ["M9", 339.880, 162.845], ["M9", 339.880, 166.845], ["M9", 339.880, 170.845], ["M9", 339.880, 174.845], ["M9", 334.480, 158.845], ["M9", 334.480, 162.845], ["M9", 334.480, 166.845], ["M9", 334.480, 170.845], ["M9", 334.480, 174.845], ["M9", 377.680, 53.845], ["M9", 377.680, 57.845], ["M9", 377.680, 61.845], ["M9", 377.680, 65.845], ["M9", 377.680, 69.845], ["M9", 372.280, 53.845], ["M9", 372.280, 57.845], ["M9", 372.280, 61.845], ["M9", 372.280, 65.845], ["M9", 372.280, 69.845], ["M9", 366.880, 53.845], ["M9", 366.880, 57.845], ["M9", 366.880, 61.845], ["M9", 366.880, 65.845], ["M9", 366.880, 69.845], ["M9", 377.680, 123.845], ["M9", 377.680, 127.845], ["M9", 377.680, 131.845], ["M9", 377.680, 135.845], ["M9", 377.680, 139.845], ["M9", 372.280, 123.845], ["M9", 372.280, 127.845], ["M9", 372.280, 131.845], ["M9", 372.280, 135.845], ["M9", 372.280, 139.845], ["M9", 366.880, 123.845], ["M9", 366.880, 127.845], ["M9", 366.880, 131.845], ["M9", 366.880, 135.845], ["M9", 366.880, 139.845], ["M9", 377.680, 193.845], ["M9", 377.680, 197.845], ["M9", 377.680, 201.845], ["M9", 377.680, 205.845], ["M9", 377.680, 209.845], ["M9", 372.280, 193.845], ["M9", 372.280, 197.845], ["M9", 372.280, 201.845], ["M9", 372.280, 205.845], ["M9", 372.280, 209.845], ["M9", 366.880, 193.845], ["M9", 366.880, 197.845], ["M9", 366.880, 201.845], ["M9", 366.880, 205.845], ["M9", 366.880, 209.845], ["M9", 415.480, 18.845], ["M9", 415.480, 22.845], ["M9", 415.480, 26.845], ["M9", 415.480, 30.845], ["M9", 415.480, 34.845], ["M9", 410.080, 18.845], ["M9", 410.080, 22.845], ["M9", 410.080, 26.845], ["M9", 410.080, 30.845], ["M9", 410.080, 34.845], ["M9", 404.680, 18.845], ["M9", 404.680, 22.845], ["M9", 404.680, 26.845], ["M9", 404.680, 30.845], ["M9", 404.680, 34.845], ["M9", 415.480, 88.845], ["M9", 415.480, 92.845], ["M9", 415.480, 96.845], ["M9", 415.480, 100.845], ["M9", 415.480, 104.845], ["M9", 410.080, 88.845], ["M9", 410.080, 92.845], ["M9", 410.080, 96.845], ["M9", 410.080, 100.845], ["M9", 410.080, 104.845], ["M9", 404.680, 88.845], ["M9", 404.680, 92.845], ["M9", 404.680, 96.845], ["M9", 404.680, 100.845], ["M9", 404.680, 104.845], ["M9", 415.480, 158.845], ["M9", 415.480, 162.845], ["M9", 415.480, 166.845], ["M9", 415.480, 170.845], ["M9", 415.480, 174.845], ["M9", 410.080, 158.845], ["M9", 410.080, 162.845], ["M9", 410.080, 166.845], ["M9", 410.080, 170.845], ["M9", 410.080, 174.845], ["M9", 404.680, 158.845], ["M9", 404.680, 162.845], ["M9", 404.680, 166.845], ["M9", 404.680, 170.845], ["M9", 404.680, 174.845], ["M9", 447.880, 53.845], ["M9", 447.880, 57.845], ["M9", 447.880, 61.845], ["M9", 447.880, 65.845], ["M9", 447.880, 69.845], ["M9", 442.480, 53.845], ["M9", 442.480, 57.845], ["M9", 442.480, 61.845], ["M9", 442.480, 65.845], ["M9", 442.480, 69.845], ["M9", 437.080, 53.845], ["M9", 437.080, 57.845], ["M9", 437.080, 61.845], ["M9", 437.080, 65.845], ["M9", 437.080, 69.845], ["M9", 447.880, 123.845], ["M9", 447.880, 127.845], ["M9", 447.880, 131.845], ["M9", 447.880, 135.845], ["M9", 447.880, 139.845], ["M9", 442.480, 123.845], ["M9", 442.480, 127.845], ["M9", 442.480, 131.845], ["M9", 442.480, 135.845], ["M9", 442.480, 139.845], ["M9", 437.080, 123.845], ["M9", 437.080, 127.845], ["M9", 437.080, 131.845], ["M9", 437.080, 135.845], ["M9", 437.080, 139.845], ["M9", 447.880, 193.845], ["M9", 447.880, 197.845], ["M9", 447.880, 201.845], ["M9", 447.880, 205.845], ["M9", 447.880, 209.845], ["M9", 442.480, 193.845], ["M9", 442.480, 197.845], ["M9", 442.480, 201.845], ["M9", 442.480, 205.845], ["M9", 442.480, 209.845], ["M9", 437.080, 193.845], ["M9", 437.080, 197.845], ["M9", 437.080, 201.845], ["M9", 437.080, 205.845], ["M9", 437.080, 209.845], ["M9", 485.680, 18.845], ["M9", 485.680, 22.845], ["M9", 485.680, 26.845], ["M9", 485.680, 30.845], ["M9", 485.680, 34.845], ["M9", 480.280, 18.845], ["M9", 480.280, 22.845], ["M9", 480.280, 26.845], ["M9", 480.280, 30.845], ["M9", 480.280, 34.845], ["M9", 474.880, 18.845], ["M9", 474.880, 22.845], ["M9", 474.880, 26.845], ["M9", 474.880, 30.845], ["M9", 474.880, 34.845], ["M9", 485.680, 88.845], ["M9", 485.680, 92.845], ["M9", 485.680, 96.845], ["M9", 485.680, 100.845], ["M9", 485.680, 104.845], ["M9", 480.280, 88.845], ["M9", 480.280, 92.845], ["M9", 480.280, 96.845], ["M9", 480.280, 100.845], ["M9", 480.280, 104.845], ["M9", 474.880, 88.845], ["M9", 474.880, 92.845], ["M9", 474.880, 96.845], ["M9", 474.880, 100.845], ["M9", 474.880, 104.845], ["M9", 485.680, 158.845], ["M9", 485.680, 162.845], ["M9", 485.680, 166.845], ["M9", 485.680, 170.845], ["M9", 485.680, 174.845], ["M9", 480.280, 158.845], ["M9", 480.280, 162.845], ["M9", 480.280, 166.845], ["M9", 480.280, 170.845], ["M9", 480.280, 174.845], ["M9", 474.880, 158.845], ["M9", 474.880, 162.845], ["M9", 474.880, 166.845], ["M9", 474.880, 170.845], ["M9", 474.880, 174.845], ["M9", 518.080, 53.845], ["M9", 518.080, 57.845], ["M9", 518.080, 61.845], ["M9", 518.080, 65.845], ["M9", 518.080, 69.845], ["M9", 512.680, 53.845], ["M9", 512.680, 57.845], ["M9", 512.680, 61.845], ["M9", 512.680, 65.845], ["M9", 512.680, 69.845], ["M9", 507.280, 53.845], ["M9", 507.280, 57.845], ["M9", 507.280, 61.845], ["M9", 507.280, 65.845], ["M9", 507.280, 69.845], ["M9", 518.080, 123.845], ["M9", 518.080, 127.845], ["M9", 518.080, 131.845], ["M9", 518.080, 135.845], ["M9", 518.080, 139.845], ["M9", 512.680, 123.845], ["M9", 512.680, 127.845], ["M9", 512.680, 131.845], ["M9", 512.680, 135.845], ["M9", 512.680, 139.845], ["M9", 507.280, 123.845], ["M9", 507.280, 127.845], ["M9", 507.280, 131.845], ["M9", 507.280, 135.845], ["M9", 507.280, 139.845], ["M9", 518.080, 193.845], ["M9", 518.080, 197.845], ["M9", 518.080, 201.845], ["M9", 518.080, 205.845], ["M9", 518.080, 209.845], ["M9", 512.680, 193.845], ["M9", 512.680, 197.845], ["M9", 512.680, 201.845], ["M9", 512.680, 205.845], ["M9", 512.680, 209.845], ["M9", 507.280, 193.845], ["M9", 507.280, 197.845], ["M9", 507.280, 201.845], ["M9", 507.280, 205.845], ["M9", 507.280, 209.845], ["M9", 555.880, 18.845], ["M9", 555.880, 22.845], ["M9", 555.880, 26.845], ["M9", 555.880, 30.845], ["M9", 555.880, 34.845], ["M9", 550.480, 18.845], ["M9", 550.480, 22.845], ["M9", 550.480, 26.845], ["M9", 550.480, 30.845], ["M9", 550.480, 34.845], ["M9", 545.080, 18.845], ["M9", 545.080, 22.845], ["M9", 545.080, 26.845], ["M9", 545.080, 30.845], ["M9", 545.080, 34.845], ["M9", 555.880, 88.845], ["M9", 555.880, 92.845], ["M9", 555.880, 96.845], ["M9", 555.880, 100.845], ["M9", 555.880, 104.845], ["M9", 550.480, 88.845], ["M9", 550.480, 92.845], ["M9", 550.480, 96.845], ["M9", 550.480, 100.845], ["M9", 550.480, 104.845], ["M9", 545.080, 88.845], ["M9", 545.080, 92.845], ["M9", 545.080, 96.845], ["M9", 545.080, 100.845], ["M9", 545.080, 104.845], ["M9", 555.880, 158.845], ["M9", 555.880, 162.845], ["M9", 555.880, 166.845], ["M9", 555.880, 170.845], ["M9", 555.880, 174.845], ["M9", 550.480, 158.845], ["M9", 550.480, 162.845], ["M9", 550.480, 166.845], ["M9", 550.480, 170.845], ["M9", 550.480, 174.845], ["M9", 545.080, 158.845], ["M9", 545.080, 162.845], ["M9", 545.080, 166.845], ["M9", 545.080, 170.845], ["M9", 545.080, 174.845]]
