# written by flow/bump_sources.py from the top's layout; do not edit
# 48 VDD and 48 VSS bumps on a 35 um checkerboard, 16 um pads, points every 4 um on the M9 straps under each pad
[power]
sources.VDD = [["M9", 27.680, 18.845], ["M9", 27.680, 22.845], ["M9", 27.680, 26.845], ["M9", 27.680, 30.845], ["M9", 27.680, 34.845], ["M9", 17.680, 18.845], ["M9", 17.680, 22.845], ["M9", 17.680, 26.845], ["M9", 17.680, 30.845], ["M9", 17.680, 34.845], ["M9", 27.680, 88.845], ["M9", 27.680, 92.845], ["M9", 27.680, 96.845], ["M9", 27.680, 100.845], ["M9", 27.680, 104.845], ["M9", 17.680, 88.845], ["M9", 17.680, 92.845], ["M9", 17.680, 96.845], ["M9", 17.680, 100.845], ["M9", 17.680, 104.845], ["M9", 27.680, 158.845], ["M9", 27.680, 162.845], ["M9", 27.680, 166.845], ["M9", 27.680, 170.845], ["M9", 27.680, 174.845], ["M9", 17.680, 158.845], ["M9", 17.680, 162.845], ["M9", 17.680, 166.845], ["M9", 17.680, 170.845], ["M9", 17.680, 174.845], ["M9", 57.680, 53.845], ["M9", 57.680, 57.845], ["M9", 57.680, 61.845], ["M9", 57.680, 65.845], ["M9", 57.680, 69.845], ["M9", 57.680, 123.845], ["M9", 57.680, 127.845], ["M9", 57.680, 131.845], ["M9", 57.680, 135.845], ["M9", 57.680, 139.845], ["M9", 57.680, 193.845], ["M9", 57.680, 197.845], ["M9", 57.680, 201.845], ["M9", 57.680, 205.845], ["M9", 57.680, 209.845], ["M9", 97.680, 18.845], ["M9", 97.680, 22.845], ["M9", 97.680, 26.845], ["M9", 97.680, 30.845], ["M9", 97.680, 34.845], ["M9", 87.680, 18.845], ["M9", 87.680, 22.845], ["M9", 87.680, 26.845], ["M9", 87.680, 30.845], ["M9", 87.680, 34.845], ["M9", 97.680, 88.845], ["M9", 97.680, 92.845], ["M9", 97.680, 96.845], ["M9", 97.680, 100.845], ["M9", 97.680, 104.845], ["M9", 87.680, 88.845], ["M9", 87.680, 92.845], ["M9", 87.680, 96.845], ["M9", 87.680, 100.845], ["M9", 87.680, 104.845], ["M9", 97.680, 158.845], ["M9", 97.680, 162.845], ["M9", 97.680, 166.845], ["M9", 97.680, 170.845], ["M9", 97.680, 174.845], ["M9", 87.680, 158.845], ["M9", 87.680, 162.845], ["M9", 87.680, 166.845], ["M9", 87.680, 170.845], ["M9", 87.680, 174.845], ["M9", 127.680, 53.845], ["M9", 127.680, 57.845], ["M9", 127.680, 61.845], ["M9", 127.680, 65.845], ["M9", 127.680, 69.845], ["M9", 127.680, 123.845], ["M9", 127.680, 127.845], ["M9", 127.680, 131.845], ["M9", 127.680, 135.845], ["M9", 127.680, 139.845], ["M9", 127.680, 193.845], ["M9", 127.680, 197.845], ["M9", 127.680, 201.845], ["M9", 127.680, 205.845], ["M9", 127.680, 209.845], ["M9", 167.680, 18.845], ["M9", 167.680, 22.845], ["M9", 167.680, 26.845], ["M9", 167.680, 30.845], ["M9", 167.680, 34.845], ["M9", 157.680, 18.845], ["M9", 157.680, 22.845], ["M9", 157.680, 26.845], ["M9", 157.680, 30.845], ["M9", 157.680, 34.845], ["M9", 167.680, 88.845], ["M9", 167.680, 92.845], ["M9", 167.680, 96.845], ["M9", 167.680, 100.845], ["M9", 167.680, 104.845], ["M9", 157.680, 88.845], ["M9", 157.680, 92.845], ["M9", 157.680, 96.845], ["M9", 157.680, 100.845], ["M9", 157.680, 104.845], ["M9", 167.680, 158.845], ["M9", 167.680, 162.845], ["M9", 167.680, 166.845], ["M9", 167.680, 170.845], ["M9", 167.680, 174.845], ["M9", 157.680, 158.845], ["M9", 157.680, 162.845], ["M9", 157.680, 166.845], ["M9", 157.680, 170.845], ["M9", 157.680, 174.845], ["M9", 197.680, 53.845], ["M9", 197.680, 57.845], ["M9", 197.680, 61.845], ["M9", 197.680, 65.845], ["M9", 197.680, 69.845], ["M9", 197.680, 123.845], ["M9", 197.680, 127.845], ["M9", 197.680, 131.845], ["M9", 197.680, 135.845], ["M9", 197.680, 139.845], ["M9", 197.680, 193.845], ["M9", 197.680, 197.845], ["M9", 197.680, 201.845], ["M9", 197.680, 205.845], ["M9", 197.680, 209.845], ["M9", 237.680, 18.845], ["M9", 237.680, 22.845], ["M9", 237.680, 26.845], ["M9", 237.680, 30.845], ["M9", 237.680, 34.845], ["M9", 227.680, 18.845], ["M9", 227.680, 22.845], ["M9", 227.680, 26.845], ["M9", 227.680, 30.845], ["M9", 227.680, 34.845], ["M9", 237.680, 88.845], ["M9", 237.680, 92.845], ["M9", 237.680, 96.845], ["M9", 237.680, 100.845], ["M9", 237.680, 104.845], ["M9", 227.680, 88.845], ["M9", 227.680, 92.845], ["M9", 227.680, 96.845], ["M9", 227.680, 100.845], ["M9", 227.680, 104.845], ["M9", 237.680, 158.845], ["M9", 237.680, 162.845], ["M9", 237.680, 166.845], ["M9", 237.680, 170.845], ["M9", 237.680, 174.845], ["M9", 227.680, 158.845], ["M9", 227.680, 162.845], ["M9", 227.680, 166.845], ["M9", 227.680, 170.845], ["M9", 227.680, 174.845], ["M9", 267.680, 53.845], ["M9", 267.680, 57.845], ["M9", 267.680, 61.845], ["M9", 267.680, 65.845], ["M9", 267.680, 69.845], ["M9", 267.680, 123.845], ["M9", 267.680, 127.845], ["M9", 267.680, 131.845], ["M9", 267.680, 135.845], ["M9", 267.680, 139.845], ["M9", 267.680, 193.845], ["M9", 267.680, 197.845], ["M9", 267.680, 201.845], ["M9", 267.680, 205.845], ["M9", 267.680, 209.845], ["M9", 307.680, 18.845], ["M9", 307.680, 22.845], ["M9", 307.680, 26.845], ["M9", 307.680, 30.845], ["M9", 307.680, 34.845], ["M9", 297.680, 18.845], ["M9", 297.680, 22.845], ["M9", 297.680, 26.845], ["M9", 297.680, 30.845], ["M9", 297.680, 34.845], ["M9", 307.680, 88.845], ["M9", 307.680, 92.845], ["M9", 307.680, 96.845], ["M9", 307.680, 100.845], ["M9", 307.680, 104.845], ["M9", 297.680, 88.845], ["M9", 297.680, 92.845], ["M9", 297.680, 96.845], ["M9", 297.680, 100.845], ["M9", 297.680, 104.845], ["M9", 307.680, 158.845], ["M9", 307.680, 162.845], ["M9", 307.680, 166.845], ["M9", 307.680, 170.845], ["M9", 307.680, 174.845], ["M9", 297.680, 158.845], ["M9", 297.680, 162.845], ["M9", 297.680, 166.845], ["M9", 297.680, 170.845], ["M9", 297.680, 174.845], ["M9", 337.680, 53.845], ["M9", 337.680, 57.845], ["M9", 337.680, 61.845], ["M9", 337.680, 65.845], ["M9", 337.680, 69.845], ["M9", 337.680, 123.845], ["M9", 337.680, 127.845], ["M9", 337.680, 131.845], ["M9", 337.680, 135.845], ["M9", 337.680, 139.845], ["M9", 337.680, 193.845], ["M9", 337.680, 197.845], ["M9", 337.680, 201.845], ["M9", 337.680, 205.845], ["M9", 337.680, 209.845], ["M9", 377.680, 18.845], ["M9", 377.680, 22.845], ["M9", 377.680, 26.845], ["M9", 377.680, 30.845], ["M9", 377.680, 34.845], ["M9", 367.680, 18.845], ["M9", 367.680, 22.845], ["M9", 367.680, 26.845], ["M9", 367.680, 30.845], ["M9", 367.680, 34.845], ["M9", 377.680, 88.845], ["M9", 377.680, 92.845], ["M9", 377.680, 96.845], ["M9", 377.680, 100.845], ["M9", 377.680, 104.845], ["M9", 367.680, 88.845], ["M9", 367.680, 92.845], ["M9", 367.680, 96.845], ["M9", 367.680, 100.845], ["M9", 367.680, 104.845], ["M9", 377.680, 158.845], ["M9", 377.680, 162.845], ["M9", 377.680, 166.845], ["M9", 377.680, 170.845], ["M9", 377.680, 174.845], ["M9", 367.680, 158.845], ["M9", 367.680, 162.845], ["M9", 367.680, 166.845], ["M9", 367.680, 170.845], ["M9", 367.680, 174.845], ["M9", 407.680, 53.845], ["M9", 407.680, 57.845], ["M9", 407.680, 61.845], ["M9", 407.680, 65.845], ["M9", 407.680, 69.845], ["M9", 407.680, 123.845], ["M9", 407.680, 127.845], ["M9", 407.680, 131.845], ["M9", 407.680, 135.845], ["M9", 407.680, 139.845], ["M9", 407.680, 193.845], ["M9", 407.680, 197.845], ["M9", 407.680, 201.845], ["M9", 407.680, 205.845], ["M9", 407.680, 209.845], ["M9", 447.680, 18.845], ["M9", 447.680, 22.845], ["M9", 447.680, 26.845], ["M9", 447.680, 30.845], ["M9", 447.680, 34.845], ["M9", 437.680, 18.845], ["M9", 437.680, 22.845], ["M9", 437.680, 26.845], ["M9", 437.680, 30.845], ["M9", 437.680, 34.845], ["M9", 447.680, 88.845], ["M9", 447.680, 92.845], ["M9", 447.680, 96.845], ["M9", 447.680, 100.845], ["M9", 447.680, 104.845], ["M9", 437.680, 88.845], ["M9", 437.680, 92.845], ["M9", 437.680, 96.845], ["M9", 437.680, 100.845], ["M9", 437.680, 104.845], ["M9", 447.680, 158.845], ["M9", 447.680, 162.845], ["M9", 447.680, 166.845], ["M9", 447.680, 170.845], ["M9", 447.680, 174.845], ["M9", 437.680, 158.845], ["M9", 437.680, 162.845], ["M9", 437.680, 166.845], ["M9", 437.680, 170.845], ["M9", 437.680, 174.845], ["M9", 477.680, 53.845], ["M9", 477.680, 57.845], ["M9", 477.680, 61.845], ["M9", 477.680, 65.845], ["M9", 477.680, 69.845], ["M9", 477.680, 123.845], ["M9", 477.680, 127.845], ["M9", 477.680, 131.845], ["M9", 477.680, 135.845], ["M9", 477.680, 139.845], ["M9", 477.680, 193.845], ["M9", 477.680, 197.845], ["M9", 477.680, 201.845], ["M9", 477.680, 205.845], ["M9", 477.680, 209.845], ["M9", 517.680, 18.845], ["M9", 517.680, 22.845], ["M9", 517.680, 26.845], ["M9", 517.680, 30.845], ["M9", 517.680, 34.845], ["M9", 507.680, 18.845], ["M9", 507.680, 22.845], ["M9", 507.680, 26.845], ["M9", 507.680, 30.845], ["M9", 507.680, 34.845], ["M9", 517.680, 88.845], ["M9", 517.680, 92.845], ["M9", 517.680, 96.845], ["M9", 517.680, 100.845], ["M9", 517.680, 104.845], ["M9", 507.680, 88.845], ["M9", 507.680, 92.845], ["M9", 507.680, 96.845], ["M9", 507.680, 100.845], ["M9", 507.680, 104.845], ["M9", 517.680, 158.845], ["M9", 517.680, 162.845], ["M9", 517.680, 166.845], ["M9", 517.680, 170.845], ["M9", 517.680, 174.845], ["M9", 507.680, 158.845], ["M9", 507.680, 162.845], ["M9", 507.680, 166.845], ["M9", 507.680, 170.845], ["M9", 507.680, 174.845], ["M9", 547.680, 53.845], ["M9", 547.680, 57.845], ["M9", 547.680, 61.845], ["M9", 547.680, 65.845], ["M9", 547.680, 69.845], ["M9", 547.680, 123.845], ["M9", 547.680, 127.845], ["M9", 547.680, 131.845], ["M9", 547.680, 135.845], ["M9", 547.680, 139.845], ["M9", 547.680, 193.845], ["M9", 547.680, 197.845], ["M9", 547.680, 201.845], ["M9", 547.680, 205.845], ["M9", 547.680, 209.845]]
sources.VSS = [["M9", 25.080, 53.845], ["M9", 25.080, 57.845], ["M9", 25.080, 61.845], ["M9", 25.080, 65.845], ["M9", 25.080, 69.845], ["M9", 25.080, 123.845], ["M9", 25.080, 127.845], ["M9", 25.080, 131.845], ["M9", 25.080, 135.845], ["M9", 25.080, 139.845], ["M9", 25.080, 193.845], ["M9", 25.080, 197.845], ["M9", 25.080, 201.845], ["M9", 25.080, 205.845], ["M9", 25.080, 209.845], ["M9", 65.080, 18.845], ["M9", 65.080, 22.845], ["M9", 65.080, 26.845], ["M9", 65.080, 30.845], ["M9", 65.080, 34.845], ["M9", 55.080, 18.845], ["M9", 55.080, 22.845], ["M9", 55.080, 26.845], ["M9", 55.080, 30.845], ["M9", 55.080, 34.845], ["M9", 65.080, 88.845], ["M9", 65.080, 92.845], ["M9", 65.080, 96.845], ["M9", 65.080, 100.845], ["M9", 65.080, 104.845], ["M9", 55.080, 88.845], ["M9", 55.080, 92.845], ["M9", 55.080, 96.845], ["M9", 55.080, 100.845], ["M9", 55.080, 104.845], ["M9", 65.080, 158.845], ["M9", 65.080, 162.845], ["M9", 65.080, 166.845], ["M9", 65.080, 170.845], ["M9", 65.080, 174.845], ["M9", 55.080, 158.845], ["M9", 55.080, 162.845], ["M9", 55.080, 166.845], ["M9", 55.080, 170.845], ["M9", 55.080, 174.845], ["M9", 95.080, 53.845], ["M9", 95.080, 57.845], ["M9", 95.080, 61.845], ["M9", 95.080, 65.845], ["M9", 95.080, 69.845], ["M9", 95.080, 123.845], ["M9", 95.080, 127.845], ["M9", 95.080, 131.845], ["M9", 95.080, 135.845], ["M9", 95.080, 139.845], ["M9", 95.080, 193.845], ["M9", 95.080, 197.845], ["M9", 95.080, 201.845], ["M9", 95.080, 205.845], ["M9", 95.080, 209.845], ["M9", 135.080, 18.845], ["M9", 135.080, 22.845], ["M9", 135.080, 26.845], ["M9", 135.080, 30.845], ["M9", 135.080, 34.845], ["M9", 125.080, 18.845], ["M9", 125.080, 22.845], ["M9", 125.080, 26.845], ["M9", 125.080, 30.845], ["M9", 125.080, 34.845], ["M9", 135.080, 88.845], ["M9", 135.080, 92.845], ["M9", 135.080, 96.845], ["M9", 135.080, 100.845], ["M9", 135.080, 104.845], ["M9", 125.080, 88.845], ["M9", 125.080, 92.845], ["M9", 125.080, 96.845], ["M9", 125.080, 100.845], ["M9", 125.080, 104.845], ["M9", 135.080, 158.845], ["M9", 135.080, 162.845], ["M9", 135.080, 166.845], ["M9", 135.080, 170.845], ["M9", 135.080, 174.845], ["M9", 125.080, 158.845], ["M9", 125.080, 162.845], ["M9", 125.080, 166.845], ["M9", 125.080, 170.845], ["M9", 125.080, 174.845], ["M9", 165.080, 53.845], ["M9", 165.080, 57.845], ["M9", 165.080, 61.845], ["M9", 165.080, 65.845], ["M9", 165.080, 69.845], ["M9", 165.080, 123.845], ["M9", 165.080, 127.845], ["M9", 165.080, 131.845], ["M9", 165.080, 135.845], ["M9", 165.080, 139.845], ["M9", 165.080, 193.845], ["M9", 165.080, 197.845], ["M9", 165.080, 201.845], ["M9", 165.080, 205.845], ["M9", 165.080, 209.845], ["M9", 205.080, 18.845], ["M9", 205.080, 22.845], ["M9", 205.080, 26.845], ["M9", 205.080, 30.845], ["M9", 205.080, 34.845], ["M9", 195.080, 18.845], ["M9", 195.080, 22.845], ["M9", 195.080, 26.845], ["M9", 195.080, 30.845], ["M9", 195.080, 34.845], ["M9", 205.080, 88.845], ["M9", 205.080, 92.845], ["M9", 205.080, 96.845], ["M9", 205.080, 100.845], ["M9", 205.080, 104.845], ["M9", 195.080, 88.845], ["M9", 195.080, 92.845], ["M9", 195.080, 96.845], ["M9", 195.080, 100.845], ["M9", 195.080, 104.845], ["M9", 205.080, 158.845], ["M9", 205.080, 162.845], ["M9", 205.080, 166.845], ["M9", 205.080, 170.845], ["M9", 205.080, 174.845], ["M9", 195.080, 158.845], ["M9", 195.080, 162.845], ["M9", 195.080, 166.845], ["M9", 195.080, 170.845], ["M9", 195.080, 174.845], ["M9", 235.080, 53.845], ["M9", 235.080, 57.845], ["M9", 235.080, 61.845], ["M9", 235.080, 65.845], ["M9", 235.080, 69.845], ["M9", 235.080, 123.845], ["M9", 235.080, 127.845], ["M9", 235.080, 131.845], ["M9", 235.080, 135.845], ["M9", 235.080, 139.845], ["M9", 235.080, 193.845], ["M9", 235.080, 197.845], ["M9", 235.080, 201.845], ["M9", 235.080, 205.845], ["M9", 235.080, 209.845], ["M9", 275.080, 18.845], ["M9", 275.080, 22.845], ["M9", 275.080, 26.845], ["M9", 275.080, 30.845], ["M9", 275.080, 34.845], ["M9", 265.080, 18.845], ["M9", 265.080, 22.845], ["M9", 265.080, 26.845], ["M9", 265.080, 30.845], ["M9", 265.080, 34.845], ["M9", 275.080, 88.845], ["M9", 275.080, 92.845], ["M9", 275.080, 96.845], ["M9", 275.080, 100.845], ["M9", 275.080, 104.845], ["M9", 265.080, 88.845], ["M9", 265.080, 92.845], ["M9", 265.080, 96.845], ["M9", 265.080, 100.845], ["M9", 265.080, 104.845], ["M9", 275.080, 158.845], ["M9", 275.080, 162.845], ["M9", 275.080, 166.845], ["M9", 275.080, 170.845], ["M9", 275.080, 174.845], ["M9", 265.080, 158.845], ["M9", 265.080, 162.845], ["M9", 265.080, 166.845], ["M9", 265.080, 170.845], ["M9", 265.080, 174.845], ["M9", 305.080, 53.845], ["M9", 305.080, 57.845], ["M9", 305.080, 61.845], ["M9", 305.080, 65.845], ["M9", 305.080, 69.845], ["M9", 305.080, 123.845], ["M9", 305.080, 127.845], ["M9", 305.080, 131.845], ["M9", 305.080, 135.845], ["M9", 305.080, 139.845], ["M9", 305.080, 193.845], ["M9", 305.080, 197.845], ["M9", 305.080, 201.845], ["M9", 305.080, 205.845], ["M9", 305.080, 209.845], ["M9", 345.080, 18.845], ["M9", 345.080, 22.845], ["M9", 345.080, 26.845], ["M9", 345.080, 30.845], ["M9", 345.080, 34.845], ["M9", 335.080, 18.845], ["M9", 335.080, 22.845], ["M9", 335.080, 26.845], ["M9", 335.080, 30.845], ["M9", 335.080, 34.845], ["M9", 345.080, 88.845], ["M9", 345.080, 92.845], ["M9", 345.080, 96.845], ["M9", 345.080, 100.845], ["M9", 345.080, 104.845], ["M9", 335.080, 88.845], ["M9", 335.080, 92.845], ["M9", 335.080, 96.845], ["M9", 335.080, 100.845], ["M9", 335.080, 104.845], ["M9", 345.080, 158.845], ["M9", 345.080, 162.845], ["M9", 345.080, 166.845], ["M9", 345.080, 170.845], ["M9", 345.080, 174.845], ["M9", 335.080, 158.845], ["M9", 335.080, 162.845], ["M9", 335.080, 166.845], ["M9", 335.080, 170.845], ["M9", 335.080, 174.845], ["M9", 375.080, 53.845], ["M9", 375.080, 57.845], ["M9", 375.080, 61.845], ["M9", 375.080, 65.845], ["M9", 375.080, 69.845], ["M9", 375.080, 123.845], ["M9", 375.080, 127.845], ["M9", 375.080, 131.845], ["M9", 375.080, 135.845], ["M9", 375.080, 139.845], ["M9", 375.080, 193.845], ["M9", 375.080, 197.845], ["M9", 375.080, 201.845], ["M9", 375.080, 205.845], ["M9", 375.080, 209.845], ["M9", 415.080, 18.845], ["M9", 415.080, 22.845], ["M9", 415.080, 26.845], ["M9", 415.080, 30.845], ["M9", 415.080, 34.845], ["M9", 405.080, 18.845], ["M9", 405.080, 22.845], ["M9", 405.080, 26.845], ["M9", 405.080, 30.845], ["M9", 405.080, 34.845], ["M9", 415.080, 88.845], ["M9", 415.080, 92.845], ["M9", 415.080, 96.845], ["M9", 415.080, 100.845], ["M9", 415.080, 104.845], ["M9", 405.080, 88.845], ["M9", 405.080, 92.845], ["M9", 405.080, 96.845], ["M9", 405.080, 100.845], ["M9", 405.080, 104.845], ["M9", 415.080, 158.845], ["M9", 415.080, 162.845], ["M9", 415.080, 166.845], ["M9", 415.080, 170.845], ["M9", 415.080, 174.845], ["M9", 405.080, 158.845], ["M9", 405.080, 162.845], ["M9", 405.080, 166.845], ["M9", 405.080, 170.845], ["M9", 405.080, 174.845], ["M9", 445.080, 53.845], ["M9", 445.080, 57.845], ["M9", 445.080, 61.845], ["M9", 445.080, 65.845], ["M9", 445.080, 69.845], ["M9", 445.080, 123.845], ["M9", 445.080, 127.845], ["M9", 445.080, 131.845], ["M9", 445.080, 135.845], ["M9", 445.080, 139.845], ["M9", 445.080, 193.845], ["M9", 445.080, 197.845], ["M9", 445.080, 201.845], ["M9", 445.080, 205.845], ["M9", 445.080, 209.845], ["M9", 485.080, 18.845], ["M9", 485.080, 22.845], ["M9", 485.080, 26.845], ["M9", 485.080, 30.845], ["M9", 485.080, 34.845], ["M9", 475.080, 18.845], ["M9", 475.080, 22.845], ["M9", 475.080, 26.845], ["M9", 475.080, 30.845], ["M9", 475.080, 34.845], ["M9", 485.080, 88.845], ["M9", 485.080, 92.845], ["M9", 485.080, 96.845], ["M9", 485.080, 100.845], ["M9", 485.080, 104.845], ["M9", 475.080, 88.845], ["M9", 475.080, 92.845], ["M9", 475.080, 96.845], ["M9", 475.080, 100.845], ["M9", 475.080, 104.845], ["M9", 485.080, 158.845], ["M9", 485.080, 162.845], ["M9", 485.080, 166.845], ["M9", 485.080, 170.845], ["M9", 485.080, 174.845], ["M9", 475.080, 158.845], ["M9", 475.080, 162.845], ["M9", 475.080, 166.845], ["M9", 475.080, 170.845], ["M9", 475.080, 174.845], ["M9", 515.080, 53.845], ["M9", 515.080, 57.845], ["M9", 515.080, 61.845], ["M9", 515.080, 65.845], ["M9", 515.080, 69.845], ["M9", 515.080, 123.845], ["M9", 515.080, 127.845], ["M9", 515.080, 131.845], ["M9", 515.080, 135.845], ["M9", 515.080, 139.845], ["M9", 515.080, 193.845], ["M9", 515.080, 197.845], ["M9", 515.080, 201.845], ["M9", 515.080, 205.845], ["M9", 515.080, 209.845], ["M9", 555.080, 18.845], ["M9", 555.080, 22.845], ["M9", 555.080, 26.845], ["M9", 555.080, 30.845], ["M9", 555.080, 34.845], ["M9", 545.080, 18.845], ["M9", 545.080, 22.845], ["M9", 545.080, 26.845], ["M9", 545.080, 30.845], ["M9", 545.080, 34.845], ["M9", 555.080, 88.845], ["M9", 555.080, 92.845], ["M9", 555.080, 96.845], ["M9", 555.080, 100.845], ["M9", 555.080, 104.845], ["M9", 545.080, 88.845], ["M9", 545.080, 92.845], ["M9", 545.080, 96.845], ["M9", 545.080, 100.845], ["M9", 545.080, 104.845], ["M9", 555.080, 158.845], ["M9", 555.080, 162.845], ["M9", 555.080, 166.845], ["M9", 555.080, 170.845], ["M9", 555.080, 174.845], ["M9", 545.080, 158.845], ["M9", 545.080, 162.845], ["M9", 545.080, 166.845], ["M9", 545.080, 170.845], ["M9", 545.080, 174.845]]
