# written by flow/bump_sources.py from the top's layout; do not edit
# 51 VDD and 51 VSS bumps on a 35 um checkerboard, 16 um pads, points every 4 um on the M9 straps under each pad
[power]
sources.VDD = [["M9", 27.680, 24.380], ["M9", 27.680, 28.380], ["M9", 27.680, 32.380], ["M9", 27.680, 36.380], ["M9", 27.680, 40.380], ["M9", 17.680, 24.380], ["M9", 17.680, 28.380], ["M9", 17.680, 32.380], ["M9", 17.680, 36.380], ["M9", 17.680, 40.380], ["M9", 27.680, 94.380], ["M9", 27.680, 98.380], ["M9", 27.680, 102.380], ["M9", 27.680, 106.380], ["M9", 27.680, 110.380], ["M9", 17.680, 94.380], ["M9", 17.680, 98.380], ["M9", 17.680, 102.380], ["M9", 17.680, 106.380], ["M9", 17.680, 110.380], ["M9", 27.680, 164.380], ["M9", 27.680, 168.380], ["M9", 27.680, 172.380], ["M9", 27.680, 176.380], ["M9", 27.680, 180.380], ["M9", 17.680, 164.380], ["M9", 17.680, 168.380], ["M9", 17.680, 172.380], ["M9", 17.680, 176.380], ["M9", 17.680, 180.380], ["M9", 57.680, 59.380], ["M9", 57.680, 63.380], ["M9", 57.680, 67.380], ["M9", 57.680, 71.380], ["M9", 57.680, 75.380], ["M9", 47.680, 59.380], ["M9", 47.680, 63.380], ["M9", 47.680, 67.380], ["M9", 47.680, 71.380], ["M9", 47.680, 75.380], ["M9", 57.680, 129.380], ["M9", 57.680, 133.380], ["M9", 57.680, 137.380], ["M9", 57.680, 141.380], ["M9", 57.680, 145.380], ["M9", 47.680, 129.380], ["M9", 47.680, 133.380], ["M9", 47.680, 137.380], ["M9", 47.680, 141.380], ["M9", 47.680, 145.380], ["M9", 57.680, 199.380], ["M9", 57.680, 203.380], ["M9", 57.680, 207.380], ["M9", 57.680, 211.380], ["M9", 57.680, 215.380], ["M9", 47.680, 199.380], ["M9", 47.680, 203.380], ["M9", 47.680, 207.380], ["M9", 47.680, 211.380], ["M9", 47.680, 215.380], ["M9", 97.680, 24.380], ["M9", 97.680, 28.380], ["M9", 97.680, 32.380], ["M9", 97.680, 36.380], ["M9", 97.680, 40.380], ["M9", 87.680, 24.380], ["M9", 87.680, 28.380], ["M9", 87.680, 32.380], ["M9", 87.680, 36.380], ["M9", 87.680, 40.380], ["M9", 97.680, 94.380], ["M9", 97.680, 98.380], ["M9", 97.680, 102.380], ["M9", 97.680, 106.380], ["M9", 97.680, 110.380], ["M9", 87.680, 94.380], ["M9", 87.680, 98.380], ["M9", 87.680, 102.380], ["M9", 87.680, 106.380], ["M9", 87.680, 110.380], ["M9", 97.680, 164.380], ["M9", 97.680, 168.380], ["M9", 97.680, 172.380], ["M9", 97.680, 176.380], ["M9", 97.680, 180.380], ["M9", 87.680, 164.380], ["M9", 87.680, 168.380], ["M9", 87.680, 172.380], ["M9", 87.680, 176.380], ["M9", 87.680, 180.380], ["M9", 127.680, 59.380], ["M9", 127.680, 63.380], ["M9", 127.680, 67.380], ["M9", 127.680, 71.380], ["M9", 127.680, 75.380], ["M9", 117.680, 59.380], ["M9", 117.680, 63.380], ["M9", 117.680, 67.380], ["M9", 117.680, 71.380], ["M9", 117.680, 75.380], ["M9", 127.680, 129.380], ["M9", 127.680, 133.380], ["M9", 127.680, 137.380], ["M9", 127.680, 141.380], ["M9", 127.680, 145.380], ["M9", 117.680, 129.380], ["M9", 117.680, 133.380], ["M9", 117.680, 137.380], ["M9", 117.680, 141.380], ["M9", 117.680, 145.380], ["M9", 127.680, 199.380], ["M9", 127.680, 203.380], ["M9", 127.680, 207.380], ["M9", 127.680, 211.380], ["M9", 127.680, 215.380], ["M9", 117.680, 199.380], ["M9", 117.680, 203.380], ["M9", 117.680, 207.380], ["M9", 117.680, 211.380], ["M9", 117.680, 215.380], ["M9", 167.680, 24.380], ["M9", 167.680, 28.380], ["M9", 167.680, 32.380], ["M9", 167.680, 36.380], ["M9", 167.680, 40.380], ["M9", 157.680, 24.380], ["M9", 157.680, 28.380], ["M9", 157.680, 32.380], ["M9", 157.680, 36.380], ["M9", 157.680, 40.380], ["M9", 167.680, 94.380], ["M9", 167.680, 98.380], ["M9", 167.680, 102.380], ["M9", 167.680, 106.380], ["M9", 167.680, 110.380], ["M9", 157.680, 94.380], ["M9", 157.680, 98.380], ["M9", 157.680, 102.380], ["M9", 157.680, 106.380], ["M9", 157.680, 110.380], ["M9", 167.680, 164.380], ["M9", 167.680, 168.380], ["M9", 167.680, 172.380], ["M9", 167.680, 176.380], ["M9", 167.680, 180.380], ["M9", 157.680, 164.380], ["M9", 157.680, 168.380], ["M9", 157.680, 172.380], ["M9", 157.680, 176.380], ["M9", 157.680, 180.380], ["M9", 197.680, 59.380], ["M9", 197.680, 63.380], ["M9", 197.680, 67.380], ["M9", 197.680, 71.380], ["M9", 197.680, 75.380], ["M9", 187.680, 59.380], ["M9", 187.680, 63.380], ["M9", 187.680, 67.380], ["M9", 187.680, 71.380], ["M9", 187.680, 75.380], ["M9", 197.680, 129.380], ["M9", 197.680, 133.380], ["M9", 197.680, 137.380], ["M9", 197.680, 141.380], ["M9", 197.680, 145.380], ["M9", 187.680, 129.380], ["M9", 187.680, 133.380], ["M9", 187.680, 137.380], ["M9", 187.680, 141.380], ["M9", 187.680, 145.380], ["M9", 197.680, 199.380], ["M9", 197.680, 203.380], ["M9", 197.680, 207.380], ["M9", 197.680, 211.380], ["M9", 197.680, 215.380], ["M9", 187.680, 199.380], ["M9", 187.680, 203.380], ["M9", 187.680, 207.380], ["M9", 187.680, 211.380], ["M9", 187.680, 215.380], ["M9", 237.680, 24.380], ["M9", 237.680, 28.380], ["M9", 237.680, 32.380], ["M9", 237.680, 36.380], ["M9", 237.680, 40.380], ["M9", 227.680, 24.380], ["M9", 227.680, 28.380], ["M9", 227.680, 32.380], ["M9", 227.680, 36.380], ["M9", 227.680, 40.380], ["M9", 237.680, 94.380], ["M9", 237.680, 98.380], ["M9", 237.680, 102.380], ["M9", 237.680, 106.380], ["M9", 237.680, 110.380], ["M9", 227.680, 94.380], ["M9", 227.680, 98.380], ["M9", 227.680, 102.380], ["M9", 227.680, 106.380], ["M9", 227.680, 110.380], ["M9", 237.680, 164.380], ["M9", 237.680, 168.380], ["M9", 237.680, 172.380], ["M9", 237.680, 176.380], ["M9", 237.680, 180.380], ["M9", 227.680, 164.380], ["M9", 227.680, 168.380], ["M9", 227.680, 172.380], ["M9", 227.680, 176.380], ["M9", 227.680, 180.380], ["M9", 267.680, 59.380], ["M9", 267.680, 63.380], ["M9", 267.680, 67.380], ["M9", 267.680, 71.380], ["M9", 267.680, 75.380], ["M9", 257.680, 59.380], ["M9", 257.680, 63.380], ["M9", 257.680, 67.380], ["M9", 257.680, 71.380], ["M9", 257.680, 75.380], ["M9", 267.680, 129.380], ["M9", 267.680, 133.380], ["M9", 267.680, 137.380], ["M9", 267.680, 141.380], ["M9", 267.680, 145.380], ["M9", 257.680, 129.380], ["M9", 257.680, 133.380], ["M9", 257.680, 137.380], ["M9", 257.680, 141.380], ["M9", 257.680, 145.380], ["M9", 267.680, 199.380], ["M9", 267.680, 203.380], ["M9", 267.680, 207.380], ["M9", 267.680, 211.380], ["M9", 267.680, 215.380], ["M9", 257.680, 199.380], ["M9", 257.680, 203.380], ["M9", 257.680, 207.380], ["M9", 257.680, 211.380], ["M9", 257.680, 215.380], ["M9", 307.680, 24.380], ["M9", 307.680, 28.380], ["M9", 307.680, 32.380], ["M9", 307.680, 36.380], ["M9", 307.680, 40.380], ["M9", 297.680, 24.380], ["M9", 297.680, 28.380], ["M9", 297.680, 32.380], ["M9", 297.680, 36.380], ["M9", 297.680, 40.380], ["M9", 307.680, 94.380], ["M9", 307.680, 98.380], ["M9", 307.680, 102.380], ["M9", 307.680, 106.380], ["M9", 307.680, 110.380], ["M9", 297.680, 94.380], ["M9", 297.680, 98.380], ["M9", 297.680, 102.380], ["M9", 297.680, 106.380], ["M9", 297.680, 110.380], ["M9", 307.680, 164.380], ["M9", 307.680, 168.380], ["M9", 307.680, 172.380], ["M9", 307.680, 176.380], ["M9", 307.680, 180.380], ["M9", 297.680, 164.380], ["M9", 297.680, 168.380], ["M9", 297.680, 172.380], ["M9", 297.680, 176.380], ["M9", 297.680, 180.380], ["M9", 337.680, 59.380], ["M9", 337.680, 63.380], ["M9", 337.680, 67.380], ["M9", 337.680, 71.380], ["M9", 337.680, 75.380], ["M9", 327.680, 59.380], ["M9", 327.680, 63.380], ["M9", 327.680, 67.380], ["M9", 327.680, 71.380], ["M9", 327.680, 75.380], ["M9", 337.680, 129.380], ["M9", 337.680, 133.380], ["M9", 337.680, 137.380], ["M9", 337.680, 141.380], ["M9", 337.680, 145.380], ["M9", 327.680, 129.380], ["M9", 327.680, 133.380], ["M9", 327.680, 137.380], ["M9", 327.680, 141.380], ["M9", 327.680, 145.380], ["M9", 337.680, 199.380], ["M9", 337.680, 203.380], ["M9", 337.680, 207.380], ["M9", 337.680, 211.380], ["M9", 337.680, 215.380], ["M9", 327.680, 199.380], ["M9", 327.680, 203.380], ["M9", 327.680, 207.380], ["M9", 327.680, 211.380], ["M9", 327.680, 215.380], ["M9", 377.680, 24.380], ["M9", 377.680, 28.380], ["M9", 377.680, 32.380], ["M9", 377.680, 36.380], ["M9", 377.680, 40.380], ["M9", 367.680, 24.380], ["M9", 367.680, 28.380], ["M9", 367.680, 32.380], ["M9", 367.680, 36.380], ["M9", 367.680, 40.380], ["M9", 377.680, 94.380], ["M9", 377.680, 98.380], ["M9", 377.680, 102.380], ["M9", 377.680, 106.380], ["M9", 377.680, 110.380], ["M9", 367.680, 94.380], ["M9", 367.680, 98.380], ["M9", 367.680, 102.380], ["M9", 367.680, 106.380], ["M9", 367.680, 110.380], ["M9", 377.680, 164.380], ["M9", 377.680, 168.380], ["M9", 377.680, 172.380], ["M9", 377.680, 176.380], ["M9", 377.680, 180.380], ["M9", 367.680, 164.380], ["M9", 367.680, 168.380], ["M9", 367.680, 172.380], ["M9", 367.680, 176.380], ["M9", 367.680, 180.380], ["M9", 407.680, 59.380], ["M9", 407.680, 63.380], ["M9", 407.680, 67.380], ["M9", 407.680, 71.380], ["M9", 407.680, 75.380], ["M9", 397.680, 59.380], ["M9", 397.680, 63.380], ["M9", 397.680, 67.380], ["M9", 397.680, 71.380], ["M9", 397.680, 75.380], ["M9", 407.680, 129.380], ["M9", 407.680, 133.380], ["M9", 407.680, 137.380], ["M9", 407.680, 141.380], ["M9", 407.680, 145.380], ["M9", 397.680, 129.380], ["M9", 397.680, 133.380], ["M9", 397.680, 137.380], ["M9", 397.680, 141.380], ["M9", 397.680, 145.380], ["M9", 407.680, 199.380], ["M9", 407.680, 203.380], ["M9", 407.680, 207.380], ["M9", 407.680, 211.380], ["M9", 407.680, 215.380], ["M9", 397.680, 199.380], ["M9", 397.680, 203.380], ["M9", 397.680, 207.380], ["M9", 397.680, 211.380], ["M9", 397.680, 215.380], ["M9", 447.680, 24.380], ["M9", 447.680, 28.380], ["M9", 447.680, 32.380], ["M9", 447.680, 36.380], ["M9", 447.680, 40.380], ["M9", 437.680, 24.380], ["M9", 437.680, 28.380], ["M9", 437.680, 32.380], ["M9", 437.680, 36.380], ["M9", 437.680, 40.380], ["M9", 447.680, 94.380], ["M9", 447.680, 98.380], ["M9", 447.680, 102.380], ["M9", 447.680, 106.380], ["M9", 447.680, 110.380], ["M9", 437.680, 94.380], ["M9", 437.680, 98.380], ["M9", 437.680, 102.380], ["M9", 437.680, 106.380], ["M9", 437.680, 110.380], ["M9", 447.680, 164.380], ["M9", 447.680, 168.380], ["M9", 447.680, 172.380], ["M9", 447.680, 176.380], ["M9", 447.680, 180.380], ["M9", 437.680, 164.380], ["M9", 437.680, 168.380], ["M9", 437.680, 172.380], ["M9", 437.680, 176.380], ["M9", 437.680, 180.380], ["M9", 477.680, 59.380], ["M9", 477.680, 63.380], ["M9", 477.680, 67.380], ["M9", 477.680, 71.380], ["M9", 477.680, 75.380], ["M9", 467.680, 59.380], ["M9", 467.680, 63.380], ["M9", 467.680, 67.380], ["M9", 467.680, 71.380], ["M9", 467.680, 75.380], ["M9", 477.680, 129.380], ["M9", 477.680, 133.380], ["M9", 477.680, 137.380], ["M9", 477.680, 141.380], ["M9", 477.680, 145.380], ["M9", 467.680, 129.380], ["M9", 467.680, 133.380], ["M9", 467.680, 137.380], ["M9", 467.680, 141.380], ["M9", 467.680, 145.380], ["M9", 477.680, 199.380], ["M9", 477.680, 203.380], ["M9", 477.680, 207.380], ["M9", 477.680, 211.380], ["M9", 477.680, 215.380], ["M9", 467.680, 199.380], ["M9", 467.680, 203.380], ["M9", 467.680, 207.380], ["M9", 467.680, 211.380], ["M9", 467.680, 215.380], ["M9", 517.680, 24.380], ["M9", 517.680, 28.380], ["M9", 517.680, 32.380], ["M9", 517.680, 36.380], ["M9", 517.680, 40.380], ["M9", 507.680, 24.380], ["M9", 507.680, 28.380], ["M9", 507.680, 32.380], ["M9", 507.680, 36.380], ["M9", 507.680, 40.380], ["M9", 517.680, 94.380], ["M9", 517.680, 98.380], ["M9", 517.680, 102.380], ["M9", 517.680, 106.380], ["M9", 517.680, 110.380], ["M9", 507.680, 94.380], ["M9", 507.680, 98.380], ["M9", 507.680, 102.380], ["M9", 507.680, 106.380], ["M9", 507.680, 110.380], ["M9", 517.680, 164.380], ["M9", 517.680, 168.380], ["M9", 517.680, 172.380], ["M9", 517.680, 176.380], ["M9", 517.680, 180.380], ["M9", 507.680, 164.380], ["M9", 507.680, 168.380], ["M9", 507.680, 172.380], ["M9", 507.680, 176.380], ["M9", 507.680, 180.380], ["M9", 547.680, 59.380], ["M9", 547.680, 63.380], ["M9", 547.680, 67.380], ["M9", 547.680, 71.380], ["M9", 547.680, 75.380], ["M9", 537.680, 59.380], ["M9", 537.680, 63.380], ["M9", 537.680, 67.380], ["M9", 537.680, 71.380], ["M9", 537.680, 75.380], ["M9", 547.680, 129.380], ["M9", 547.680, 133.380], ["M9", 547.680, 137.380], ["M9", 547.680, 141.380], ["M9", 547.680, 145.380], ["M9", 537.680, 129.380], ["M9", 537.680, 133.380], ["M9", 537.680, 137.380], ["M9", 537.680, 141.380], ["M9", 537.680, 145.380], ["M9", 547.680, 199.380], ["M9", 547.680, 203.380], ["M9", 547.680, 207.380], ["M9", 547.680, 211.380], ["M9", 547.680, 215.380], ["M9", 537.680, 199.380], ["M9", 537.680, 203.380], ["M9", 537.680, 207.380], ["M9", 537.680, 211.380], ["M9", 537.680, 215.380], ["M9", 587.680, 24.380], ["M9", 587.680, 28.380], ["M9", 587.680, 32.380], ["M9", 587.680, 36.380], ["M9", 587.680, 40.380], ["M9", 577.680, 24.380], ["M9", 577.680, 28.380], ["M9", 577.680, 32.380], ["M9", 577.680, 36.380], ["M9", 577.680, 40.380], ["M9", 587.680, 94.380], ["M9", 587.680, 98.380], ["M9", 587.680, 102.380], ["M9", 587.680, 106.380], ["M9", 587.680, 110.380], ["M9", 577.680, 94.380], ["M9", 577.680, 98.380], ["M9", 577.680, 102.380], ["M9", 577.680, 106.380], ["M9", 577.680, 110.380], ["M9", 587.680, 164.380], ["M9", 587.680, 168.380], ["M9", 587.680, 172.380], ["M9", 587.680, 176.380], ["M9", 587.680, 180.380], ["M9", 577.680, 164.380], ["M9", 577.680, 168.380], ["M9", 577.680, 172.380], ["M9", 577.680, 176.380], ["M9", 577.680, 180.380]]
sources.VSS = [["M9", 25.080, 59.380], ["M9", 25.080, 63.380], ["M9", 25.080, 67.380], ["M9", 25.080, 71.380], ["M9", 25.080, 75.380], ["M9", 15.080, 59.380], ["M9", 15.080, 63.380], ["M9", 15.080, 67.380], ["M9", 15.080, 71.380], ["M9", 15.080, 75.380], ["M9", 25.080, 129.380], ["M9", 25.080, 133.380], ["M9", 25.080, 137.380], ["M9", 25.080, 141.380], ["M9", 25.080, 145.380], ["M9", 15.080, 129.380], ["M9", 15.080, 133.380], ["M9", 15.080, 137.380], ["M9", 15.080, 141.380], ["M9", 15.080, 145.380], ["M9", 25.080, 199.380], ["M9", 25.080, 203.380], ["M9", 25.080, 207.380], ["M9", 25.080, 211.380], ["M9", 25.080, 215.380], ["M9", 15.080, 199.380], ["M9", 15.080, 203.380], ["M9", 15.080, 207.380], ["M9", 15.080, 211.380], ["M9", 15.080, 215.380], ["M9", 55.080, 24.380], ["M9", 55.080, 28.380], ["M9", 55.080, 32.380], ["M9", 55.080, 36.380], ["M9", 55.080, 40.380], ["M9", 55.080, 94.380], ["M9", 55.080, 98.380], ["M9", 55.080, 102.380], ["M9", 55.080, 106.380], ["M9", 55.080, 110.380], ["M9", 55.080, 164.380], ["M9", 55.080, 168.380], ["M9", 55.080, 172.380], ["M9", 55.080, 176.380], ["M9", 55.080, 180.380], ["M9", 95.080, 59.380], ["M9", 95.080, 63.380], ["M9", 95.080, 67.380], ["M9", 95.080, 71.380], ["M9", 95.080, 75.380], ["M9", 85.080, 59.380], ["M9", 85.080, 63.380], ["M9", 85.080, 67.380], ["M9", 85.080, 71.380], ["M9", 85.080, 75.380], ["M9", 95.080, 129.380], ["M9", 95.080, 133.380], ["M9", 95.080, 137.380], ["M9", 95.080, 141.380], ["M9", 95.080, 145.380], ["M9", 85.080, 129.380], ["M9", 85.080, 133.380], ["M9", 85.080, 137.380], ["M9", 85.080, 141.380], ["M9", 85.080, 145.380], ["M9", 95.080, 199.380], ["M9", 95.080, 203.380], ["M9", 95.080, 207.380], ["M9", 95.080, 211.380], ["M9", 95.080, 215.380], ["M9", 85.080, 199.380], ["M9", 85.080, 203.380], ["M9", 85.080, 207.380], ["M9", 85.080, 211.380], ["M9", 85.080, 215.380], ["M9", 125.080, 24.380], ["M9", 125.080, 28.380], ["M9", 125.080, 32.380], ["M9", 125.080, 36.380], ["M9", 125.080, 40.380], ["M9", 125.080, 94.380], ["M9", 125.080, 98.380], ["M9", 125.080, 102.380], ["M9", 125.080, 106.380], ["M9", 125.080, 110.380], ["M9", 125.080, 164.380], ["M9", 125.080, 168.380], ["M9", 125.080, 172.380], ["M9", 125.080, 176.380], ["M9", 125.080, 180.380], ["M9", 165.080, 59.380], ["M9", 165.080, 63.380], ["M9", 165.080, 67.380], ["M9", 165.080, 71.380], ["M9", 165.080, 75.380], ["M9", 155.080, 59.380], ["M9", 155.080, 63.380], ["M9", 155.080, 67.380], ["M9", 155.080, 71.380], ["M9", 155.080, 75.380], ["M9", 165.080, 129.380], ["M9", 165.080, 133.380], ["M9", 165.080, 137.380], ["M9", 165.080, 141.380], ["M9", 165.080, 145.380], ["M9", 155.080, 129.380], ["M9", 155.080, 133.380], ["M9", 155.080, 137.380], ["M9", 155.080, 141.380], ["M9", 155.080, 145.380], ["M9", 165.080, 199.380], ["M9", 165.080, 203.380], ["M9", 165.080, 207.380], ["M9", 165.080, 211.380], ["M9", 165.080, 215.380], ["M9", 155.080, 199.380], ["M9", 155.080, 203.380], ["M9", 155.080, 207.380], ["M9", 155.080, 211.380], ["M9", 155.080, 215.380], ["M9", 195.080, 24.380], ["M9", 195.080, 28.380], ["M9", 195.080, 32.380], ["M9", 195.080, 36.380], ["M9", 195.080, 40.380], ["M9", 195.080, 94.380], ["M9", 195.080, 98.380], ["M9", 195.080, 102.380], ["M9", 195.080, 106.380], ["M9", 195.080, 110.380], ["M9", 195.080, 164.380], ["M9", 195.080, 168.380], ["M9", 195.080, 172.380], ["M9", 195.080, 176.380], ["M9", 195.080, 180.380], ["M9", 235.080, 59.380], ["M9", 235.080, 63.380], ["M9", 235.080, 67.380], ["M9", 235.080, 71.380], ["M9", 235.080, 75.380], ["M9", 225.080, 59.380], ["M9", 225.080, 63.380], ["M9", 225.080, 67.380], ["M9", 225.080, 71.380], ["M9", 225.080, 75.380], ["M9", 235.080, 129.380], ["M9", 235.080, 133.380], ["M9", 235.080, 137.380], ["M9", 235.080, 141.380], ["M9", 235.080, 145.380], ["M9", 225.080, 129.380], ["M9", 225.080, 133.380], ["M9", 225.080, 137.380], ["M9", 225.080, 141.380], ["M9", 225.080, 145.380], ["M9", 235.080, 199.380], ["M9", 235.080, 203.380], ["M9", 235.080, 207.380], ["M9", 235.080, 211.380], ["M9", 235.080, 215.380], ["M9", 225.080, 199.380], ["M9", 225.080, 203.380], ["M9", 225.080, 207.380], ["M9", 225.080, 211.380], ["M9", 225.080, 215.380], ["M9", 265.080, 24.380], ["M9", 265.080, 28.380], ["M9", 265.080, 32.380], ["M9", 265.080, 36.380], ["M9", 265.080, 40.380], ["M9", 265.080, 94.380], ["M9", 265.080, 98.380], ["M9", 265.080, 102.380], ["M9", 265.080, 106.380], ["M9", 265.080, 110.380], ["M9", 265.080, 164.380], ["M9", 265.080, 168.380], ["M9", 265.080, 172.380], ["M9", 265.080, 176.380], ["M9", 265.080, 180.380], ["M9", 305.080, 59.380], ["M9", 305.080, 63.380], ["M9", 305.080, 67.380], ["M9", 305.080, 71.380], ["M9", 305.080, 75.380], ["M9", 295.080, 59.380], ["M9", 295.080, 63.380], ["M9", 295.080, 67.380], ["M9", 295.080, 71.380], ["M9", 295.080, 75.380], ["M9", 305.080, 129.380], ["M9", 305.080, 133.380], ["M9", 305.080, 137.380], ["M9", 305.080, 141.380], ["M9", 305.080, 145.380], ["M9", 295.080, 129.380], ["M9", 295.080, 133.380], ["M9", 295.080, 137.380], ["M9", 295.080, 141.380], ["M9", 295.080, 145.380], ["M9", 305.080, 199.380], ["M9", 305.080, 203.380], ["M9", 305.080, 207.380], ["M9", 305.080, 211.380], ["M9", 305.080, 215.380], ["M9", 295.080, 199.380], ["M9", 295.080, 203.380], ["M9", 295.080, 207.380], ["M9", 295.080, 211.380], ["M9", 295.080, 215.380], ["M9", 335.080, 24.380], ["M9", 335.080, 28.380], ["M9", 335.080, 32.380], ["M9", 335.080, 36.380], ["M9", 335.080, 40.380], ["M9", 335.080, 94.380], ["M9", 335.080, 98.380], ["M9", 335.080, 102.380], ["M9", 335.080, 106.380], ["M9", 335.080, 110.380], ["M9", 335.080, 164.380], ["M9", 335.080, 168.380], ["M9", 335.080, 172.380], ["M9", 335.080, 176.380], ["M9", 335.080, 180.380], ["M9", 375.080, 59.380], ["M9", 375.080, 63.380], ["M9", 375.080, 67.380], ["M9", 375.080, 71.380], ["M9", 375.080, 75.380], ["M9", 365.080, 59.380], ["M9", 365.080, 63.380], ["M9", 365.080, 67.380], ["M9", 365.080, 71.380], ["M9", 365.080, 75.380], ["M9", 375.080, 129.380], ["M9", 375.080, 133.380], ["M9", 375.080, 137.380], ["M9", 375.080, 141.380], ["M9", 375.080, 145.380], ["M9", 365.080, 129.380], ["M9", 365.080, 133.380], ["M9", 365.080, 137.380], ["M9", 365.080, 141.380], ["M9", 365.080, 145.380], ["M9", 375.080, 199.380], ["M9", 375.080, 203.380], ["M9", 375.080, 207.380], ["M9", 375.080, 211.380], ["M9", 375.080, 215.380], ["M9", 365.080, 199.380], ["M9", 365.080, 203.380], ["M9", 365.080, 207.380], ["M9", 365.080, 211.380], ["M9", 365.080, 215.380], ["M9", 405.080, 24.380], ["M9", 405.080, 28.380], ["M9", 405.080, 32.380], ["M9", 405.080, 36.380], ["M9", 405.080, 40.380], ["M9", 405.080, 94.380], ["M9", 405.080, 98.380], ["M9", 405.080, 102.380], ["M9", 405.080, 106.380], ["M9", 405.080, 110.380], ["M9", 405.080, 164.380], ["M9", 405.080, 168.380], ["M9", 405.080, 172.380], ["M9", 405.080, 176.380], ["M9", 405.080, 180.380], ["M9", 445.080, 59.380], ["M9", 445.080, 63.380], ["M9", 445.080, 67.380], ["M9", 445.080, 71.380], ["M9", 445.080, 75.380], ["M9", 435.080, 59.380], ["M9", 435.080, 63.380], ["M9", 435.080, 67.380], ["M9", 435.080, 71.380], ["M9", 435.080, 75.380], ["M9", 445.080, 129.380], ["M9", 445.080, 133.380], ["M9", 445.080, 137.380], ["M9", 445.080, 141.380], ["M9", 445.080, 145.380], ["M9", 435.080, 129.380], ["M9", 435.080, 133.380], ["M9", 435.080, 137.380], ["M9", 435.080, 141.380], ["M9", 435.080, 145.380], ["M9", 445.080, 199.380], ["M9", 445.080, 203.380], ["M9", 445.080, 207.380], ["M9", 445.080, 211.380], ["M9", 445.080, 215.380], ["M9", 435.080, 199.380], ["M9", 435.080, 203.380], ["M9", 435.080, 207.380], ["M9", 435.080, 211.380], ["M9", 435.080, 215.380], ["M9", 475.080, 24.380], ["M9", 475.080, 28.380], ["M9", 475.080, 32.380], ["M9", 475.080, 36.380], ["M9", 475.080, 40.380], ["M9", 475.080, 94.380], ["M9", 475.080, 98.380], ["M9", 475.080, 102.380], ["M9", 475.080, 106.380], ["M9", 475.080, 110.380], ["M9", 475.080, 164.380], ["M9", 475.080, 168.380], ["M9", 475.080, 172.380], ["M9", 475.080, 176.380], ["M9", 475.080, 180.380], ["M9", 515.080, 59.380], ["M9", 515.080, 63.380], ["M9", 515.080, 67.380], ["M9", 515.080, 71.380], ["M9", 515.080, 75.380], ["M9", 505.080, 59.380], ["M9", 505.080, 63.380], ["M9", 505.080, 67.380], ["M9", 505.080, 71.380], ["M9", 505.080, 75.380], ["M9", 515.080, 129.380], ["M9", 515.080, 133.380], ["M9", 515.080, 137.380], ["M9", 515.080, 141.380], ["M9", 515.080, 145.380], ["M9", 505.080, 129.380], ["M9", 505.080, 133.380], ["M9", 505.080, 137.380], ["M9", 505.080, 141.380], ["M9", 505.080, 145.380], ["M9", 515.080, 199.380], ["M9", 515.080, 203.380], ["M9", 515.080, 207.380], ["M9", 515.080, 211.380], ["M9", 515.080, 215.380], ["M9", 505.080, 199.380], ["M9", 505.080, 203.380], ["M9", 505.080, 207.380], ["M9", 505.080, 211.380], ["M9", 505.080, 215.380], ["M9", 545.080, 24.380], ["M9", 545.080, 28.380], ["M9", 545.080, 32.380], ["M9", 545.080, 36.380], ["M9", 545.080, 40.380], ["M9", 545.080, 94.380], ["M9", 545.080, 98.380], ["M9", 545.080, 102.380], ["M9", 545.080, 106.380], ["M9", 545.080, 110.380], ["M9", 545.080, 164.380], ["M9", 545.080, 168.380], ["M9", 545.080, 172.380], ["M9", 545.080, 176.380], ["M9", 545.080, 180.380], ["M9", 585.080, 59.380], ["M9", 585.080, 63.380], ["M9", 585.080, 67.380], ["M9", 585.080, 71.380], ["M9", 585.080, 75.380], ["M9", 575.080, 59.380], ["M9", 575.080, 63.380], ["M9", 575.080, 67.380], ["M9", 575.080, 71.380], ["M9", 575.080, 75.380], ["M9", 585.080, 129.380], ["M9", 585.080, 133.380], ["M9", 585.080, 137.380], ["M9", 585.080, 141.380], ["M9", 585.080, 145.380], ["M9", 575.080, 129.380], ["M9", 575.080, 133.380], ["M9", 575.080, 137.380], ["M9", 575.080, 141.380], ["M9", 575.080, 145.380], ["M9", 585.080, 199.380], ["M9", 585.080, 203.380], ["M9", 585.080, 207.380], ["M9", 585.080, 211.380], ["M9", 585.080, 215.380], ["M9", 575.080, 199.380], ["M9", 575.080, 203.380], ["M9", 575.080, 207.380], ["M9", 575.080, 211.380], ["M9", 575.080, 215.380]]
