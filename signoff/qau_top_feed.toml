# Feed points of the top, where the SoC's M8 straps cross its M7 straps
# Written by signoff/feed_points.py from the final DEFs; do not edit.
[power.sources]
VDD = [
  ["M7", 211.024, 46.716],
  ["M7", 211.024, 76.716],
  ["M7", 211.024, 106.716],
  ["M7", 211.024, 136.716],
  ["M7", 211.024, 166.716],
  ["M7", 211.024, 196.716],
  ["M7", 211.024, 226.716],
  ["M7", 211.024, 256.716],
  ["M7", 211.024, 286.716],
  ["M7", 211.024, 316.716],
  ["M7", 211.024, 346.716],
  ["M7", 211.024, 376.716],
  ["M7", 211.024, 406.716],
  ["M7", 211.024, 436.716],
  ["M7", 211.024, 466.716],
  ["M7", 211.024, 496.716],
  ["M7", 211.024, 526.716],
  ["M7", 211.024, 556.716],
  ["M7", 211.024, 586.716],
  ["M7", 211.024, 616.716],
  ["M7", 211.024, 646.716],
  ["M7", 211.024, 676.716],
  ["M7", 211.024, 706.716],
  ["M7", 211.024, 736.716],
  ["M7", 211.024, 766.716],
  ["M7", 211.024, 796.716],
  ["M7", 211.024, 826.716],
  ["M7", 211.024, 856.716],
  ["M7", 211.024, 886.716],
  ["M7", 211.024, 916.716],
  ["M7", 2.576, 46.716],
  ["M7", 2.576, 76.716],
  ["M7", 2.576, 106.716],
  ["M7", 2.576, 136.716],
  ["M7", 2.576, 166.716],
  ["M7", 2.576, 196.716],
  ["M7", 2.576, 226.716],
  ["M7", 2.576, 256.716],
  ["M7", 2.576, 286.716],
  ["M7", 2.576, 316.716],
  ["M7", 2.576, 346.716],
  ["M7", 2.576, 376.716],
  ["M7", 2.576, 406.716],
  ["M7", 2.576, 436.716],
  ["M7", 2.576, 466.716],
  ["M7", 2.576, 496.716],
  ["M7", 2.576, 526.716],
  ["M7", 2.576, 556.716],
  ["M7", 2.576, 586.716],
  ["M7", 2.576, 616.716],
  ["M7", 2.576, 646.716],
  ["M7", 2.576, 676.716],
  ["M7", 2.576, 706.716],
  ["M7", 2.576, 736.716],
  ["M7", 2.576, 766.716],
  ["M7", 2.576, 796.716],
  ["M7", 2.576, 826.716],
  ["M7", 2.576, 856.716],
  ["M7", 2.576, 886.716],
  ["M7", 2.576, 916.716],
  ["M7", 202.600, 17.151],
  ["M7", 202.600, 47.151],
  ["M7", 202.600, 77.151],
  ["M7", 202.600, 107.151],
  ["M7", 202.600, 137.151],
  ["M7", 202.600, 167.151],
  ["M7", 202.600, 197.151],
  ["M7", 202.600, 227.151],
  ["M7", 202.600, 257.151],
  ["M7", 202.600, 287.151],
  ["M7", 202.600, 317.151],
  ["M7", 202.600, 347.151],
  ["M7", 202.600, 377.151],
  ["M7", 202.600, 407.151],
  ["M7", 202.600, 437.151],
  ["M7", 202.600, 467.151],
  ["M7", 202.600, 497.151],
  ["M7", 202.600, 527.151],
  ["M7", 202.600, 557.151],
  ["M7", 202.600, 587.151],
  ["M7", 202.600, 617.151],
  ["M7", 202.600, 647.151],
  ["M7", 202.600, 677.151],
  ["M7", 202.600, 707.151],
  ["M7", 202.600, 737.151],
  ["M7", 202.600, 767.151],
  ["M7", 202.600, 797.151],
  ["M7", 202.600, 827.151],
  ["M7", 202.600, 857.151],
  ["M7", 202.600, 887.151],
  ["M7", 202.600, 917.151],
  ["M7", 191.800, 17.151],
  ["M7", 191.800, 47.151],
  ["M7", 191.800, 77.151],
  ["M7", 191.800, 107.151],
  ["M7", 191.800, 137.151],
  ["M7", 191.800, 167.151],
  ["M7", 191.800, 197.151],
  ["M7", 191.800, 227.151],
  ["M7", 191.800, 257.151],
  ["M7", 191.800, 287.151],
  ["M7", 191.800, 317.151],
  ["M7", 191.800, 347.151],
  ["M7", 191.800, 377.151],
  ["M7", 191.800, 407.151],
  ["M7", 191.800, 437.151],
  ["M7", 191.800, 467.151],
  ["M7", 191.800, 497.151],
  ["M7", 191.800, 527.151],
  ["M7", 191.800, 557.151],
  ["M7", 191.800, 587.151],
  ["M7", 191.800, 617.151],
  ["M7", 191.800, 647.151],
  ["M7", 191.800, 677.151],
  ["M7", 191.800, 707.151],
  ["M7", 191.800, 737.151],
  ["M7", 191.800, 767.151],
  ["M7", 191.800, 797.151],
  ["M7", 191.800, 827.151],
  ["M7", 191.800, 857.151],
  ["M7", 191.800, 887.151],
  ["M7", 191.800, 917.151],
  ["M7", 181.000, 17.151],
  ["M7", 181.000, 47.151],
  ["M7", 181.000, 77.151],
  ["M7", 181.000, 107.151],
  ["M7", 181.000, 137.151],
  ["M7", 181.000, 167.151],
  ["M7", 181.000, 197.151],
  ["M7", 181.000, 227.151],
  ["M7", 181.000, 257.151],
  ["M7", 181.000, 287.151],
  ["M7", 181.000, 317.151],
  ["M7", 181.000, 347.151],
  ["M7", 181.000, 377.151],
  ["M7", 181.000, 407.151],
  ["M7", 181.000, 437.151],
  ["M7", 181.000, 467.151],
  ["M7", 181.000, 497.151],
  ["M7", 181.000, 527.151],
  ["M7", 181.000, 557.151],
  ["M7", 181.000, 587.151],
  ["M7", 181.000, 617.151],
  ["M7", 181.000, 647.151],
  ["M7", 181.000, 677.151],
  ["M7", 181.000, 707.151],
  ["M7", 181.000, 737.151],
  ["M7", 181.000, 767.151],
  ["M7", 181.000, 797.151],
  ["M7", 181.000, 827.151],
  ["M7", 181.000, 857.151],
  ["M7", 181.000, 887.151],
  ["M7", 181.000, 917.151],
  ["M7", 170.200, 17.151],
  ["M7", 170.200, 47.151],
  ["M7", 170.200, 77.151],
  ["M7", 170.200, 107.151],
  ["M7", 170.200, 137.151],
  ["M7", 170.200, 167.151],
  ["M7", 170.200, 197.151],
  ["M7", 170.200, 227.151],
  ["M7", 170.200, 257.151],
  ["M7", 170.200, 287.151],
  ["M7", 170.200, 317.151],
  ["M7", 170.200, 347.151],
  ["M7", 170.200, 377.151],
  ["M7", 170.200, 407.151],
  ["M7", 170.200, 437.151],
  ["M7", 170.200, 467.151],
  ["M7", 170.200, 497.151],
  ["M7", 170.200, 527.151],
  ["M7", 170.200, 557.151],
  ["M7", 170.200, 587.151],
  ["M7", 170.200, 617.151],
  ["M7", 170.200, 647.151],
  ["M7", 170.200, 677.151],
  ["M7", 170.200, 707.151],
  ["M7", 170.200, 737.151],
  ["M7", 170.200, 767.151],
  ["M7", 170.200, 797.151],
  ["M7", 170.200, 827.151],
  ["M7", 170.200, 857.151],
  ["M7", 170.200, 887.151],
  ["M7", 170.200, 917.151],
  ["M7", 159.400, 17.151],
  ["M7", 159.400, 47.151],
  ["M7", 159.400, 77.151],
  ["M7", 159.400, 107.151],
  ["M7", 159.400, 137.151],
  ["M7", 159.400, 167.151],
  ["M7", 159.400, 197.151],
  ["M7", 159.400, 227.151],
  ["M7", 159.400, 257.151],
  ["M7", 159.400, 287.151],
  ["M7", 159.400, 317.151],
  ["M7", 159.400, 347.151],
  ["M7", 159.400, 377.151],
  ["M7", 159.400, 407.151],
  ["M7", 159.400, 437.151],
  ["M7", 159.400, 467.151],
  ["M7", 159.400, 497.151],
  ["M7", 159.400, 527.151],
  ["M7", 159.400, 557.151],
  ["M7", 159.400, 587.151],
  ["M7", 159.400, 617.151],
  ["M7", 159.400, 647.151],
  ["M7", 159.400, 677.151],
  ["M7", 159.400, 707.151],
  ["M7", 159.400, 737.151],
  ["M7", 159.400, 767.151],
  ["M7", 159.400, 797.151],
  ["M7", 159.400, 827.151],
  ["M7", 159.400, 857.151],
  ["M7", 159.400, 887.151],
  ["M7", 159.400, 917.151],
  ["M7", 148.600, 17.151],
  ["M7", 148.600, 47.151],
  ["M7", 148.600, 77.151],
  ["M7", 148.600, 107.151],
  ["M7", 148.600, 137.151],
  ["M7", 148.600, 167.151],
  ["M7", 148.600, 197.151],
  ["M7", 148.600, 227.151],
  ["M7", 148.600, 257.151],
  ["M7", 148.600, 287.151],
  ["M7", 148.600, 317.151],
  ["M7", 148.600, 347.151],
  ["M7", 148.600, 377.151],
  ["M7", 148.600, 407.151],
  ["M7", 148.600, 437.151],
  ["M7", 148.600, 467.151],
  ["M7", 148.600, 497.151],
  ["M7", 148.600, 527.151],
  ["M7", 148.600, 557.151],
  ["M7", 148.600, 587.151],
  ["M7", 148.600, 617.151],
  ["M7", 148.600, 647.151],
  ["M7", 148.600, 677.151],
  ["M7", 148.600, 707.151],
  ["M7", 148.600, 737.151],
  ["M7", 148.600, 767.151],
  ["M7", 148.600, 797.151],
  ["M7", 148.600, 827.151],
  ["M7", 148.600, 857.151],
  ["M7", 148.600, 887.151],
  ["M7", 148.600, 917.151],
  ["M7", 137.800, 17.151],
  ["M7", 137.800, 47.151],
  ["M7", 137.800, 77.151],
  ["M7", 137.800, 107.151],
  ["M7", 137.800, 137.151],
  ["M7", 137.800, 167.151],
  ["M7", 137.800, 197.151],
  ["M7", 137.800, 227.151],
  ["M7", 137.800, 257.151],
  ["M7", 137.800, 287.151],
  ["M7", 137.800, 317.151],
  ["M7", 137.800, 347.151],
  ["M7", 137.800, 377.151],
  ["M7", 137.800, 407.151],
  ["M7", 137.800, 437.151],
  ["M7", 137.800, 467.151],
  ["M7", 137.800, 497.151],
  ["M7", 137.800, 527.151],
  ["M7", 137.800, 557.151],
  ["M7", 137.800, 587.151],
  ["M7", 137.800, 617.151],
  ["M7", 137.800, 647.151],
  ["M7", 137.800, 677.151],
  ["M7", 137.800, 707.151],
  ["M7", 137.800, 737.151],
  ["M7", 137.800, 767.151],
  ["M7", 137.800, 797.151],
  ["M7", 137.800, 827.151],
  ["M7", 137.800, 857.151],
  ["M7", 137.800, 887.151],
  ["M7", 137.800, 917.151],
  ["M7", 127.000, 17.151],
  ["M7", 127.000, 47.151],
  ["M7", 127.000, 77.151],
  ["M7", 127.000, 107.151],
  ["M7", 127.000, 137.151],
  ["M7", 127.000, 167.151],
  ["M7", 127.000, 197.151],
  ["M7", 127.000, 227.151],
  ["M7", 127.000, 257.151],
  ["M7", 127.000, 287.151],
  ["M7", 127.000, 317.151],
  ["M7", 127.000, 347.151],
  ["M7", 127.000, 377.151],
  ["M7", 127.000, 407.151],
  ["M7", 127.000, 437.151],
  ["M7", 127.000, 467.151],
  ["M7", 127.000, 497.151],
  ["M7", 127.000, 527.151],
  ["M7", 127.000, 557.151],
  ["M7", 127.000, 587.151],
  ["M7", 127.000, 617.151],
  ["M7", 127.000, 647.151],
  ["M7", 127.000, 677.151],
  ["M7", 127.000, 707.151],
  ["M7", 127.000, 737.151],
  ["M7", 127.000, 767.151],
  ["M7", 127.000, 797.151],
  ["M7", 127.000, 827.151],
  ["M7", 127.000, 857.151],
  ["M7", 127.000, 887.151],
  ["M7", 127.000, 917.151],
  ["M7", 116.200, 17.151],
  ["M7", 116.200, 47.151],
  ["M7", 116.200, 77.151],
  ["M7", 116.200, 107.151],
  ["M7", 116.200, 137.151],
  ["M7", 116.200, 167.151],
  ["M7", 116.200, 197.151],
  ["M7", 116.200, 227.151],
  ["M7", 116.200, 257.151],
  ["M7", 116.200, 287.151],
  ["M7", 116.200, 317.151],
  ["M7", 116.200, 347.151],
  ["M7", 116.200, 377.151],
  ["M7", 116.200, 407.151],
  ["M7", 116.200, 437.151],
  ["M7", 116.200, 467.151],
  ["M7", 116.200, 497.151],
  ["M7", 116.200, 527.151],
  ["M7", 116.200, 557.151],
  ["M7", 116.200, 587.151],
  ["M7", 116.200, 617.151],
  ["M7", 116.200, 647.151],
  ["M7", 116.200, 677.151],
  ["M7", 116.200, 707.151],
  ["M7", 116.200, 737.151],
  ["M7", 116.200, 767.151],
  ["M7", 116.200, 797.151],
  ["M7", 116.200, 827.151],
  ["M7", 116.200, 857.151],
  ["M7", 116.200, 887.151],
  ["M7", 116.200, 917.151],
  ["M7", 105.400, 17.151],
  ["M7", 105.400, 47.151],
  ["M7", 105.400, 77.151],
  ["M7", 105.400, 107.151],
  ["M7", 105.400, 137.151],
  ["M7", 105.400, 167.151],
  ["M7", 105.400, 197.151],
  ["M7", 105.400, 227.151],
  ["M7", 105.400, 257.151],
  ["M7", 105.400, 287.151],
  ["M7", 105.400, 317.151],
  ["M7", 105.400, 347.151],
  ["M7", 105.400, 377.151],
  ["M7", 105.400, 407.151],
  ["M7", 105.400, 437.151],
  ["M7", 105.400, 467.151],
  ["M7", 105.400, 497.151],
  ["M7", 105.400, 527.151],
  ["M7", 105.400, 557.151],
  ["M7", 105.400, 587.151],
  ["M7", 105.400, 617.151],
  ["M7", 105.400, 647.151],
  ["M7", 105.400, 677.151],
  ["M7", 105.400, 707.151],
  ["M7", 105.400, 737.151],
  ["M7", 105.400, 767.151],
  ["M7", 105.400, 797.151],
  ["M7", 105.400, 827.151],
  ["M7", 105.400, 857.151],
  ["M7", 105.400, 887.151],
  ["M7", 105.400, 917.151],
  ["M7", 94.600, 17.151],
  ["M7", 94.600, 47.151],
  ["M7", 94.600, 77.151],
  ["M7", 94.600, 107.151],
  ["M7", 94.600, 137.151],
  ["M7", 94.600, 167.151],
  ["M7", 94.600, 197.151],
  ["M7", 94.600, 227.151],
  ["M7", 94.600, 257.151],
  ["M7", 94.600, 287.151],
  ["M7", 94.600, 317.151],
  ["M7", 94.600, 347.151],
  ["M7", 94.600, 377.151],
  ["M7", 94.600, 407.151],
  ["M7", 94.600, 437.151],
  ["M7", 94.600, 467.151],
  ["M7", 94.600, 497.151],
  ["M7", 94.600, 527.151],
  ["M7", 94.600, 557.151],
  ["M7", 94.600, 587.151],
  ["M7", 94.600, 617.151],
  ["M7", 94.600, 647.151],
  ["M7", 94.600, 677.151],
  ["M7", 94.600, 707.151],
  ["M7", 94.600, 737.151],
  ["M7", 94.600, 767.151],
  ["M7", 94.600, 797.151],
  ["M7", 94.600, 827.151],
  ["M7", 94.600, 857.151],
  ["M7", 94.600, 887.151],
  ["M7", 94.600, 917.151],
  ["M7", 83.800, 17.151],
  ["M7", 83.800, 47.151],
  ["M7", 83.800, 77.151],
  ["M7", 83.800, 107.151],
  ["M7", 83.800, 137.151],
  ["M7", 83.800, 167.151],
  ["M7", 83.800, 197.151],
  ["M7", 83.800, 227.151],
  ["M7", 83.800, 257.151],
  ["M7", 83.800, 287.151],
  ["M7", 83.800, 317.151],
  ["M7", 83.800, 347.151],
  ["M7", 83.800, 377.151],
  ["M7", 83.800, 407.151],
  ["M7", 83.800, 437.151],
  ["M7", 83.800, 467.151],
  ["M7", 83.800, 497.151],
  ["M7", 83.800, 527.151],
  ["M7", 83.800, 557.151],
  ["M7", 83.800, 587.151],
  ["M7", 83.800, 617.151],
  ["M7", 83.800, 647.151],
  ["M7", 83.800, 677.151],
  ["M7", 83.800, 707.151],
  ["M7", 83.800, 737.151],
  ["M7", 83.800, 767.151],
  ["M7", 83.800, 797.151],
  ["M7", 83.800, 827.151],
  ["M7", 83.800, 857.151],
  ["M7", 83.800, 887.151],
  ["M7", 83.800, 917.151],
  ["M7", 73.000, 17.151],
  ["M7", 73.000, 47.151],
  ["M7", 73.000, 77.151],
  ["M7", 73.000, 107.151],
  ["M7", 73.000, 137.151],
  ["M7", 73.000, 167.151],
  ["M7", 73.000, 197.151],
  ["M7", 73.000, 227.151],
  ["M7", 73.000, 257.151],
  ["M7", 73.000, 287.151],
  ["M7", 73.000, 317.151],
  ["M7", 73.000, 347.151],
  ["M7", 73.000, 377.151],
  ["M7", 73.000, 407.151],
  ["M7", 73.000, 437.151],
  ["M7", 73.000, 467.151],
  ["M7", 73.000, 497.151],
  ["M7", 73.000, 527.151],
  ["M7", 73.000, 557.151],
  ["M7", 73.000, 587.151],
  ["M7", 73.000, 617.151],
  ["M7", 73.000, 647.151],
  ["M7", 73.000, 677.151],
  ["M7", 73.000, 707.151],
  ["M7", 73.000, 737.151],
  ["M7", 73.000, 767.151],
  ["M7", 73.000, 797.151],
  ["M7", 73.000, 827.151],
  ["M7", 73.000, 857.151],
  ["M7", 73.000, 887.151],
  ["M7", 73.000, 917.151],
  ["M7", 62.200, 17.151],
  ["M7", 62.200, 47.151],
  ["M7", 62.200, 77.151],
  ["M7", 62.200, 107.151],
  ["M7", 62.200, 137.151],
  ["M7", 62.200, 167.151],
  ["M7", 62.200, 197.151],
  ["M7", 62.200, 227.151],
  ["M7", 62.200, 257.151],
  ["M7", 62.200, 287.151],
  ["M7", 62.200, 317.151],
  ["M7", 62.200, 347.151],
  ["M7", 62.200, 377.151],
  ["M7", 62.200, 407.151],
  ["M7", 62.200, 437.151],
  ["M7", 62.200, 467.151],
  ["M7", 62.200, 497.151],
  ["M7", 62.200, 527.151],
  ["M7", 62.200, 557.151],
  ["M7", 62.200, 587.151],
  ["M7", 62.200, 617.151],
  ["M7", 62.200, 647.151],
  ["M7", 62.200, 677.151],
  ["M7", 62.200, 707.151],
  ["M7", 62.200, 737.151],
  ["M7", 62.200, 767.151],
  ["M7", 62.200, 797.151],
  ["M7", 62.200, 827.151],
  ["M7", 62.200, 857.151],
  ["M7", 62.200, 887.151],
  ["M7", 62.200, 917.151],
  ["M7", 51.400, 17.151],
  ["M7", 51.400, 47.151],
  ["M7", 51.400, 77.151],
  ["M7", 51.400, 107.151],
  ["M7", 51.400, 137.151],
  ["M7", 51.400, 167.151],
  ["M7", 51.400, 197.151],
  ["M7", 51.400, 227.151],
  ["M7", 51.400, 257.151],
  ["M7", 51.400, 287.151],
  ["M7", 51.400, 317.151],
  ["M7", 51.400, 347.151],
  ["M7", 51.400, 377.151],
  ["M7", 51.400, 407.151],
  ["M7", 51.400, 437.151],
  ["M7", 51.400, 467.151],
  ["M7", 51.400, 497.151],
  ["M7", 51.400, 527.151],
  ["M7", 51.400, 557.151],
  ["M7", 51.400, 587.151],
  ["M7", 51.400, 617.151],
  ["M7", 51.400, 647.151],
  ["M7", 51.400, 677.151],
  ["M7", 51.400, 707.151],
  ["M7", 51.400, 737.151],
  ["M7", 51.400, 767.151],
  ["M7", 51.400, 797.151],
  ["M7", 51.400, 827.151],
  ["M7", 51.400, 857.151],
  ["M7", 51.400, 887.151],
  ["M7", 51.400, 917.151],
  ["M7", 40.600, 17.151],
  ["M7", 40.600, 47.151],
  ["M7", 40.600, 77.151],
  ["M7", 40.600, 107.151],
  ["M7", 40.600, 137.151],
  ["M7", 40.600, 167.151],
  ["M7", 40.600, 197.151],
  ["M7", 40.600, 227.151],
  ["M7", 40.600, 257.151],
  ["M7", 40.600, 287.151],
  ["M7", 40.600, 317.151],
  ["M7", 40.600, 347.151],
  ["M7", 40.600, 377.151],
  ["M7", 40.600, 407.151],
  ["M7", 40.600, 437.151],
  ["M7", 40.600, 467.151],
  ["M7", 40.600, 497.151],
  ["M7", 40.600, 527.151],
  ["M7", 40.600, 557.151],
  ["M7", 40.600, 587.151],
  ["M7", 40.600, 617.151],
  ["M7", 40.600, 647.151],
  ["M7", 40.600, 677.151],
  ["M7", 40.600, 707.151],
  ["M7", 40.600, 737.151],
  ["M7", 40.600, 767.151],
  ["M7", 40.600, 797.151],
  ["M7", 40.600, 827.151],
  ["M7", 40.600, 857.151],
  ["M7", 40.600, 887.151],
  ["M7", 40.600, 917.151],
  ["M7", 29.800, 17.151],
  ["M7", 29.800, 47.151],
  ["M7", 29.800, 77.151],
  ["M7", 29.800, 107.151],
  ["M7", 29.800, 137.151],
  ["M7", 29.800, 167.151],
  ["M7", 29.800, 197.151],
  ["M7", 29.800, 227.151],
  ["M7", 29.800, 257.151],
  ["M7", 29.800, 287.151],
  ["M7", 29.800, 317.151],
  ["M7", 29.800, 347.151],
  ["M7", 29.800, 377.151],
  ["M7", 29.800, 407.151],
  ["M7", 29.800, 437.151],
  ["M7", 29.800, 467.151],
  ["M7", 29.800, 497.151],
  ["M7", 29.800, 527.151],
  ["M7", 29.800, 557.151],
  ["M7", 29.800, 587.151],
  ["M7", 29.800, 617.151],
  ["M7", 29.800, 647.151],
  ["M7", 29.800, 677.151],
  ["M7", 29.800, 707.151],
  ["M7", 29.800, 737.151],
  ["M7", 29.800, 767.151],
  ["M7", 29.800, 797.151],
  ["M7", 29.800, 827.151],
  ["M7", 29.800, 857.151],
  ["M7", 29.800, 887.151],
  ["M7", 29.800, 917.151],
  ["M7", 19.000, 17.151],
  ["M7", 19.000, 47.151],
  ["M7", 19.000, 77.151],
  ["M7", 19.000, 107.151],
  ["M7", 19.000, 137.151],
  ["M7", 19.000, 167.151],
  ["M7", 19.000, 197.151],
  ["M7", 19.000, 227.151],
  ["M7", 19.000, 257.151],
  ["M7", 19.000, 287.151],
  ["M7", 19.000, 317.151],
  ["M7", 19.000, 347.151],
  ["M7", 19.000, 377.151],
  ["M7", 19.000, 407.151],
  ["M7", 19.000, 437.151],
  ["M7", 19.000, 467.151],
  ["M7", 19.000, 497.151],
  ["M7", 19.000, 527.151],
  ["M7", 19.000, 557.151],
  ["M7", 19.000, 587.151],
  ["M7", 19.000, 617.151],
  ["M7", 19.000, 647.151],
  ["M7", 19.000, 677.151],
  ["M7", 19.000, 707.151],
  ["M7", 19.000, 737.151],
  ["M7", 19.000, 767.151],
  ["M7", 19.000, 797.151],
  ["M7", 19.000, 827.151],
  ["M7", 19.000, 857.151],
  ["M7", 19.000, 887.151],
  ["M7", 19.000, 917.151],
  ["M7", 8.200, 17.151],
  ["M7", 8.200, 47.151],
  ["M7", 8.200, 77.151],
  ["M7", 8.200, 107.151],
  ["M7", 8.200, 137.151],
  ["M7", 8.200, 167.151],
  ["M7", 8.200, 197.151],
  ["M7", 8.200, 227.151],
  ["M7", 8.200, 257.151],
  ["M7", 8.200, 287.151],
  ["M7", 8.200, 317.151],
  ["M7", 8.200, 347.151],
  ["M7", 8.200, 377.151],
  ["M7", 8.200, 407.151],
  ["M7", 8.200, 437.151],
  ["M7", 8.200, 467.151],
  ["M7", 8.200, 497.151],
  ["M7", 8.200, 527.151],
  ["M7", 8.200, 557.151],
  ["M7", 8.200, 587.151],
  ["M7", 8.200, 617.151],
  ["M7", 8.200, 647.151],
  ["M7", 8.200, 677.151],
  ["M7", 8.200, 707.151],
  ["M7", 8.200, 737.151],
  ["M7", 8.200, 767.151],
  ["M7", 8.200, 797.151],
  ["M7", 8.200, 827.151],
  ["M7", 8.200, 857.151],
  ["M7", 8.200, 887.151],
  ["M7", 8.200, 917.151],
]
VSS = [
  ["M7", 211.280, 46.716],
  ["M7", 211.280, 76.716],
  ["M7", 211.280, 106.716],
  ["M7", 211.280, 136.716],
  ["M7", 211.280, 166.716],
  ["M7", 211.280, 196.716],
  ["M7", 211.280, 226.716],
  ["M7", 211.280, 256.716],
  ["M7", 211.280, 286.716],
  ["M7", 211.280, 316.716],
  ["M7", 211.280, 346.716],
  ["M7", 211.280, 376.716],
  ["M7", 211.280, 406.716],
  ["M7", 211.280, 436.716],
  ["M7", 211.280, 466.716],
  ["M7", 211.280, 496.716],
  ["M7", 211.280, 526.716],
  ["M7", 211.280, 556.716],
  ["M7", 211.280, 586.716],
  ["M7", 211.280, 616.716],
  ["M7", 211.280, 646.716],
  ["M7", 211.280, 676.716],
  ["M7", 211.280, 706.716],
  ["M7", 211.280, 736.716],
  ["M7", 211.280, 766.716],
  ["M7", 211.280, 796.716],
  ["M7", 211.280, 826.716],
  ["M7", 211.280, 856.716],
  ["M7", 211.280, 886.716],
  ["M7", 211.280, 916.716],
  ["M7", 2.832, 46.716],
  ["M7", 2.832, 76.716],
  ["M7", 2.832, 106.716],
  ["M7", 2.832, 136.716],
  ["M7", 2.832, 166.716],
  ["M7", 2.832, 196.716],
  ["M7", 2.832, 226.716],
  ["M7", 2.832, 256.716],
  ["M7", 2.832, 286.716],
  ["M7", 2.832, 316.716],
  ["M7", 2.832, 346.716],
  ["M7", 2.832, 376.716],
  ["M7", 2.832, 406.716],
  ["M7", 2.832, 436.716],
  ["M7", 2.832, 466.716],
  ["M7", 2.832, 496.716],
  ["M7", 2.832, 526.716],
  ["M7", 2.832, 556.716],
  ["M7", 2.832, 586.716],
  ["M7", 2.832, 616.716],
  ["M7", 2.832, 646.716],
  ["M7", 2.832, 676.716],
  ["M7", 2.832, 706.716],
  ["M7", 2.832, 736.716],
  ["M7", 2.832, 766.716],
  ["M7", 2.832, 796.716],
  ["M7", 2.832, 826.716],
  ["M7", 2.832, 856.716],
  ["M7", 2.832, 886.716],
  ["M7", 2.832, 916.716],
  ["M7", 201.960, 17.151],
  ["M7", 201.960, 47.151],
  ["M7", 201.960, 77.151],
  ["M7", 201.960, 107.151],
  ["M7", 201.960, 137.151],
  ["M7", 201.960, 167.151],
  ["M7", 201.960, 197.151],
  ["M7", 201.960, 227.151],
  ["M7", 201.960, 257.151],
  ["M7", 201.960, 287.151],
  ["M7", 201.960, 317.151],
  ["M7", 201.960, 347.151],
  ["M7", 201.960, 377.151],
  ["M7", 201.960, 407.151],
  ["M7", 201.960, 437.151],
  ["M7", 201.960, 467.151],
  ["M7", 201.960, 497.151],
  ["M7", 201.960, 527.151],
  ["M7", 201.960, 557.151],
  ["M7", 201.960, 587.151],
  ["M7", 201.960, 617.151],
  ["M7", 201.960, 647.151],
  ["M7", 201.960, 677.151],
  ["M7", 201.960, 707.151],
  ["M7", 201.960, 737.151],
  ["M7", 201.960, 767.151],
  ["M7", 201.960, 797.151],
  ["M7", 201.960, 827.151],
  ["M7", 201.960, 857.151],
  ["M7", 201.960, 887.151],
  ["M7", 201.960, 917.151],
  ["M7", 191.160, 17.151],
  ["M7", 191.160, 47.151],
  ["M7", 191.160, 77.151],
  ["M7", 191.160, 107.151],
  ["M7", 191.160, 137.151],
  ["M7", 191.160, 167.151],
  ["M7", 191.160, 197.151],
  ["M7", 191.160, 227.151],
  ["M7", 191.160, 257.151],
  ["M7", 191.160, 287.151],
  ["M7", 191.160, 317.151],
  ["M7", 191.160, 347.151],
  ["M7", 191.160, 377.151],
  ["M7", 191.160, 407.151],
  ["M7", 191.160, 437.151],
  ["M7", 191.160, 467.151],
  ["M7", 191.160, 497.151],
  ["M7", 191.160, 527.151],
  ["M7", 191.160, 557.151],
  ["M7", 191.160, 587.151],
  ["M7", 191.160, 617.151],
  ["M7", 191.160, 647.151],
  ["M7", 191.160, 677.151],
  ["M7", 191.160, 707.151],
  ["M7", 191.160, 737.151],
  ["M7", 191.160, 767.151],
  ["M7", 191.160, 797.151],
  ["M7", 191.160, 827.151],
  ["M7", 191.160, 857.151],
  ["M7", 191.160, 887.151],
  ["M7", 191.160, 917.151],
  ["M7", 180.360, 17.151],
  ["M7", 180.360, 47.151],
  ["M7", 180.360, 77.151],
  ["M7", 180.360, 107.151],
  ["M7", 180.360, 137.151],
  ["M7", 180.360, 167.151],
  ["M7", 180.360, 197.151],
  ["M7", 180.360, 227.151],
  ["M7", 180.360, 257.151],
  ["M7", 180.360, 287.151],
  ["M7", 180.360, 317.151],
  ["M7", 180.360, 347.151],
  ["M7", 180.360, 377.151],
  ["M7", 180.360, 407.151],
  ["M7", 180.360, 437.151],
  ["M7", 180.360, 467.151],
  ["M7", 180.360, 497.151],
  ["M7", 180.360, 527.151],
  ["M7", 180.360, 557.151],
  ["M7", 180.360, 587.151],
  ["M7", 180.360, 617.151],
  ["M7", 180.360, 647.151],
  ["M7", 180.360, 677.151],
  ["M7", 180.360, 707.151],
  ["M7", 180.360, 737.151],
  ["M7", 180.360, 767.151],
  ["M7", 180.360, 797.151],
  ["M7", 180.360, 827.151],
  ["M7", 180.360, 857.151],
  ["M7", 180.360, 887.151],
  ["M7", 180.360, 917.151],
  ["M7", 169.560, 17.151],
  ["M7", 169.560, 47.151],
  ["M7", 169.560, 77.151],
  ["M7", 169.560, 107.151],
  ["M7", 169.560, 137.151],
  ["M7", 169.560, 167.151],
  ["M7", 169.560, 197.151],
  ["M7", 169.560, 227.151],
  ["M7", 169.560, 257.151],
  ["M7", 169.560, 287.151],
  ["M7", 169.560, 317.151],
  ["M7", 169.560, 347.151],
  ["M7", 169.560, 377.151],
  ["M7", 169.560, 407.151],
  ["M7", 169.560, 437.151],
  ["M7", 169.560, 467.151],
  ["M7", 169.560, 497.151],
  ["M7", 169.560, 527.151],
  ["M7", 169.560, 557.151],
  ["M7", 169.560, 587.151],
  ["M7", 169.560, 617.151],
  ["M7", 169.560, 647.151],
  ["M7", 169.560, 677.151],
  ["M7", 169.560, 707.151],
  ["M7", 169.560, 737.151],
  ["M7", 169.560, 767.151],
  ["M7", 169.560, 797.151],
  ["M7", 169.560, 827.151],
  ["M7", 169.560, 857.151],
  ["M7", 169.560, 887.151],
  ["M7", 169.560, 917.151],
  ["M7", 158.760, 17.151],
  ["M7", 158.760, 47.151],
  ["M7", 158.760, 77.151],
  ["M7", 158.760, 107.151],
  ["M7", 158.760, 137.151],
  ["M7", 158.760, 167.151],
  ["M7", 158.760, 197.151],
  ["M7", 158.760, 227.151],
  ["M7", 158.760, 257.151],
  ["M7", 158.760, 287.151],
  ["M7", 158.760, 317.151],
  ["M7", 158.760, 347.151],
  ["M7", 158.760, 377.151],
  ["M7", 158.760, 407.151],
  ["M7", 158.760, 437.151],
  ["M7", 158.760, 467.151],
  ["M7", 158.760, 497.151],
  ["M7", 158.760, 527.151],
  ["M7", 158.760, 557.151],
  ["M7", 158.760, 587.151],
  ["M7", 158.760, 617.151],
  ["M7", 158.760, 647.151],
  ["M7", 158.760, 677.151],
  ["M7", 158.760, 707.151],
  ["M7", 158.760, 737.151],
  ["M7", 158.760, 767.151],
  ["M7", 158.760, 797.151],
  ["M7", 158.760, 827.151],
  ["M7", 158.760, 857.151],
  ["M7", 158.760, 887.151],
  ["M7", 158.760, 917.151],
  ["M7", 147.960, 17.151],
  ["M7", 147.960, 47.151],
  ["M7", 147.960, 77.151],
  ["M7", 147.960, 107.151],
  ["M7", 147.960, 137.151],
  ["M7", 147.960, 167.151],
  ["M7", 147.960, 197.151],
  ["M7", 147.960, 227.151],
  ["M7", 147.960, 257.151],
  ["M7", 147.960, 287.151],
  ["M7", 147.960, 317.151],
  ["M7", 147.960, 347.151],
  ["M7", 147.960, 377.151],
  ["M7", 147.960, 407.151],
  ["M7", 147.960, 437.151],
  ["M7", 147.960, 467.151],
  ["M7", 147.960, 497.151],
  ["M7", 147.960, 527.151],
  ["M7", 147.960, 557.151],
  ["M7", 147.960, 587.151],
  ["M7", 147.960, 617.151],
  ["M7", 147.960, 647.151],
  ["M7", 147.960, 677.151],
  ["M7", 147.960, 707.151],
  ["M7", 147.960, 737.151],
  ["M7", 147.960, 767.151],
  ["M7", 147.960, 797.151],
  ["M7", 147.960, 827.151],
  ["M7", 147.960, 857.151],
  ["M7", 147.960, 887.151],
  ["M7", 147.960, 917.151],
  ["M7", 137.160, 17.151],
  ["M7", 137.160, 47.151],
  ["M7", 137.160, 77.151],
  ["M7", 137.160, 107.151],
  ["M7", 137.160, 137.151],
  ["M7", 137.160, 167.151],
  ["M7", 137.160, 197.151],
  ["M7", 137.160, 227.151],
  ["M7", 137.160, 257.151],
  ["M7", 137.160, 287.151],
  ["M7", 137.160, 317.151],
  ["M7", 137.160, 347.151],
  ["M7", 137.160, 377.151],
  ["M7", 137.160, 407.151],
  ["M7", 137.160, 437.151],
  ["M7", 137.160, 467.151],
  ["M7", 137.160, 497.151],
  ["M7", 137.160, 527.151],
  ["M7", 137.160, 557.151],
  ["M7", 137.160, 587.151],
  ["M7", 137.160, 617.151],
  ["M7", 137.160, 647.151],
  ["M7", 137.160, 677.151],
  ["M7", 137.160, 707.151],
  ["M7", 137.160, 737.151],
  ["M7", 137.160, 767.151],
  ["M7", 137.160, 797.151],
  ["M7", 137.160, 827.151],
  ["M7", 137.160, 857.151],
  ["M7", 137.160, 887.151],
  ["M7", 137.160, 917.151],
  ["M7", 126.360, 17.151],
  ["M7", 126.360, 47.151],
  ["M7", 126.360, 77.151],
  ["M7", 126.360, 107.151],
  ["M7", 126.360, 137.151],
  ["M7", 126.360, 167.151],
  ["M7", 126.360, 197.151],
  ["M7", 126.360, 227.151],
  ["M7", 126.360, 257.151],
  ["M7", 126.360, 287.151],
  ["M7", 126.360, 317.151],
  ["M7", 126.360, 347.151],
  ["M7", 126.360, 377.151],
  ["M7", 126.360, 407.151],
  ["M7", 126.360, 437.151],
  ["M7", 126.360, 467.151],
  ["M7", 126.360, 497.151],
  ["M7", 126.360, 527.151],
  ["M7", 126.360, 557.151],
  ["M7", 126.360, 587.151],
  ["M7", 126.360, 617.151],
  ["M7", 126.360, 647.151],
  ["M7", 126.360, 677.151],
  ["M7", 126.360, 707.151],
  ["M7", 126.360, 737.151],
  ["M7", 126.360, 767.151],
  ["M7", 126.360, 797.151],
  ["M7", 126.360, 827.151],
  ["M7", 126.360, 857.151],
  ["M7", 126.360, 887.151],
  ["M7", 126.360, 917.151],
  ["M7", 115.560, 17.151],
  ["M7", 115.560, 47.151],
  ["M7", 115.560, 77.151],
  ["M7", 115.560, 107.151],
  ["M7", 115.560, 137.151],
  ["M7", 115.560, 167.151],
  ["M7", 115.560, 197.151],
  ["M7", 115.560, 227.151],
  ["M7", 115.560, 257.151],
  ["M7", 115.560, 287.151],
  ["M7", 115.560, 317.151],
  ["M7", 115.560, 347.151],
  ["M7", 115.560, 377.151],
  ["M7", 115.560, 407.151],
  ["M7", 115.560, 437.151],
  ["M7", 115.560, 467.151],
  ["M7", 115.560, 497.151],
  ["M7", 115.560, 527.151],
  ["M7", 115.560, 557.151],
  ["M7", 115.560, 587.151],
  ["M7", 115.560, 617.151],
  ["M7", 115.560, 647.151],
  ["M7", 115.560, 677.151],
  ["M7", 115.560, 707.151],
  ["M7", 115.560, 737.151],
  ["M7", 115.560, 767.151],
  ["M7", 115.560, 797.151],
  ["M7", 115.560, 827.151],
  ["M7", 115.560, 857.151],
  ["M7", 115.560, 887.151],
  ["M7", 115.560, 917.151],
  ["M7", 104.760, 17.151],
  ["M7", 104.760, 47.151],
  ["M7", 104.760, 77.151],
  ["M7", 104.760, 107.151],
  ["M7", 104.760, 137.151],
  ["M7", 104.760, 167.151],
  ["M7", 104.760, 197.151],
  ["M7", 104.760, 227.151],
  ["M7", 104.760, 257.151],
  ["M7", 104.760, 287.151],
  ["M7", 104.760, 317.151],
  ["M7", 104.760, 347.151],
  ["M7", 104.760, 377.151],
  ["M7", 104.760, 407.151],
  ["M7", 104.760, 437.151],
  ["M7", 104.760, 467.151],
  ["M7", 104.760, 497.151],
  ["M7", 104.760, 527.151],
  ["M7", 104.760, 557.151],
  ["M7", 104.760, 587.151],
  ["M7", 104.760, 617.151],
  ["M7", 104.760, 647.151],
  ["M7", 104.760, 677.151],
  ["M7", 104.760, 707.151],
  ["M7", 104.760, 737.151],
  ["M7", 104.760, 767.151],
  ["M7", 104.760, 797.151],
  ["M7", 104.760, 827.151],
  ["M7", 104.760, 857.151],
  ["M7", 104.760, 887.151],
  ["M7", 104.760, 917.151],
  ["M7", 93.960, 17.151],
  ["M7", 93.960, 47.151],
  ["M7", 93.960, 77.151],
  ["M7", 93.960, 107.151],
  ["M7", 93.960, 137.151],
  ["M7", 93.960, 167.151],
  ["M7", 93.960, 197.151],
  ["M7", 93.960, 227.151],
  ["M7", 93.960, 257.151],
  ["M7", 93.960, 287.151],
  ["M7", 93.960, 317.151],
  ["M7", 93.960, 347.151],
  ["M7", 93.960, 377.151],
  ["M7", 93.960, 407.151],
  ["M7", 93.960, 437.151],
  ["M7", 93.960, 467.151],
  ["M7", 93.960, 497.151],
  ["M7", 93.960, 527.151],
  ["M7", 93.960, 557.151],
  ["M7", 93.960, 587.151],
  ["M7", 93.960, 617.151],
  ["M7", 93.960, 647.151],
  ["M7", 93.960, 677.151],
  ["M7", 93.960, 707.151],
  ["M7", 93.960, 737.151],
  ["M7", 93.960, 767.151],
  ["M7", 93.960, 797.151],
  ["M7", 93.960, 827.151],
  ["M7", 93.960, 857.151],
  ["M7", 93.960, 887.151],
  ["M7", 93.960, 917.151],
  ["M7", 83.160, 17.151],
  ["M7", 83.160, 47.151],
  ["M7", 83.160, 77.151],
  ["M7", 83.160, 107.151],
  ["M7", 83.160, 137.151],
  ["M7", 83.160, 167.151],
  ["M7", 83.160, 197.151],
  ["M7", 83.160, 227.151],
  ["M7", 83.160, 257.151],
  ["M7", 83.160, 287.151],
  ["M7", 83.160, 317.151],
  ["M7", 83.160, 347.151],
  ["M7", 83.160, 377.151],
  ["M7", 83.160, 407.151],
  ["M7", 83.160, 437.151],
  ["M7", 83.160, 467.151],
  ["M7", 83.160, 497.151],
  ["M7", 83.160, 527.151],
  ["M7", 83.160, 557.151],
  ["M7", 83.160, 587.151],
  ["M7", 83.160, 617.151],
  ["M7", 83.160, 647.151],
  ["M7", 83.160, 677.151],
  ["M7", 83.160, 707.151],
  ["M7", 83.160, 737.151],
  ["M7", 83.160, 767.151],
  ["M7", 83.160, 797.151],
  ["M7", 83.160, 827.151],
  ["M7", 83.160, 857.151],
  ["M7", 83.160, 887.151],
  ["M7", 83.160, 917.151],
  ["M7", 72.360, 17.151],
  ["M7", 72.360, 47.151],
  ["M7", 72.360, 77.151],
  ["M7", 72.360, 107.151],
  ["M7", 72.360, 137.151],
  ["M7", 72.360, 167.151],
  ["M7", 72.360, 197.151],
  ["M7", 72.360, 227.151],
  ["M7", 72.360, 257.151],
  ["M7", 72.360, 287.151],
  ["M7", 72.360, 317.151],
  ["M7", 72.360, 347.151],
  ["M7", 72.360, 377.151],
  ["M7", 72.360, 407.151],
  ["M7", 72.360, 437.151],
  ["M7", 72.360, 467.151],
  ["M7", 72.360, 497.151],
  ["M7", 72.360, 527.151],
  ["M7", 72.360, 557.151],
  ["M7", 72.360, 587.151],
  ["M7", 72.360, 617.151],
  ["M7", 72.360, 647.151],
  ["M7", 72.360, 677.151],
  ["M7", 72.360, 707.151],
  ["M7", 72.360, 737.151],
  ["M7", 72.360, 767.151],
  ["M7", 72.360, 797.151],
  ["M7", 72.360, 827.151],
  ["M7", 72.360, 857.151],
  ["M7", 72.360, 887.151],
  ["M7", 72.360, 917.151],
  ["M7", 61.560, 17.151],
  ["M7", 61.560, 47.151],
  ["M7", 61.560, 77.151],
  ["M7", 61.560, 107.151],
  ["M7", 61.560, 137.151],
  ["M7", 61.560, 167.151],
  ["M7", 61.560, 197.151],
  ["M7", 61.560, 227.151],
  ["M7", 61.560, 257.151],
  ["M7", 61.560, 287.151],
  ["M7", 61.560, 317.151],
  ["M7", 61.560, 347.151],
  ["M7", 61.560, 377.151],
  ["M7", 61.560, 407.151],
  ["M7", 61.560, 437.151],
  ["M7", 61.560, 467.151],
  ["M7", 61.560, 497.151],
  ["M7", 61.560, 527.151],
  ["M7", 61.560, 557.151],
  ["M7", 61.560, 587.151],
  ["M7", 61.560, 617.151],
  ["M7", 61.560, 647.151],
  ["M7", 61.560, 677.151],
  ["M7", 61.560, 707.151],
  ["M7", 61.560, 737.151],
  ["M7", 61.560, 767.151],
  ["M7", 61.560, 797.151],
  ["M7", 61.560, 827.151],
  ["M7", 61.560, 857.151],
  ["M7", 61.560, 887.151],
  ["M7", 61.560, 917.151],
  ["M7", 50.760, 17.151],
  ["M7", 50.760, 47.151],
  ["M7", 50.760, 77.151],
  ["M7", 50.760, 107.151],
  ["M7", 50.760, 137.151],
  ["M7", 50.760, 167.151],
  ["M7", 50.760, 197.151],
  ["M7", 50.760, 227.151],
  ["M7", 50.760, 257.151],
  ["M7", 50.760, 287.151],
  ["M7", 50.760, 317.151],
  ["M7", 50.760, 347.151],
  ["M7", 50.760, 377.151],
  ["M7", 50.760, 407.151],
  ["M7", 50.760, 437.151],
  ["M7", 50.760, 467.151],
  ["M7", 50.760, 497.151],
  ["M7", 50.760, 527.151],
  ["M7", 50.760, 557.151],
  ["M7", 50.760, 587.151],
  ["M7", 50.760, 617.151],
  ["M7", 50.760, 647.151],
  ["M7", 50.760, 677.151],
  ["M7", 50.760, 707.151],
  ["M7", 50.760, 737.151],
  ["M7", 50.760, 767.151],
  ["M7", 50.760, 797.151],
  ["M7", 50.760, 827.151],
  ["M7", 50.760, 857.151],
  ["M7", 50.760, 887.151],
  ["M7", 50.760, 917.151],
  ["M7", 39.960, 17.151],
  ["M7", 39.960, 47.151],
  ["M7", 39.960, 77.151],
  ["M7", 39.960, 107.151],
  ["M7", 39.960, 137.151],
  ["M7", 39.960, 167.151],
  ["M7", 39.960, 197.151],
  ["M7", 39.960, 227.151],
  ["M7", 39.960, 257.151],
  ["M7", 39.960, 287.151],
  ["M7", 39.960, 317.151],
  ["M7", 39.960, 347.151],
  ["M7", 39.960, 377.151],
  ["M7", 39.960, 407.151],
  ["M7", 39.960, 437.151],
  ["M7", 39.960, 467.151],
  ["M7", 39.960, 497.151],
  ["M7", 39.960, 527.151],
  ["M7", 39.960, 557.151],
  ["M7", 39.960, 587.151],
  ["M7", 39.960, 617.151],
  ["M7", 39.960, 647.151],
  ["M7", 39.960, 677.151],
  ["M7", 39.960, 707.151],
  ["M7", 39.960, 737.151],
  ["M7", 39.960, 767.151],
  ["M7", 39.960, 797.151],
  ["M7", 39.960, 827.151],
  ["M7", 39.960, 857.151],
  ["M7", 39.960, 887.151],
  ["M7", 39.960, 917.151],
  ["M7", 29.160, 17.151],
  ["M7", 29.160, 47.151],
  ["M7", 29.160, 77.151],
  ["M7", 29.160, 107.151],
  ["M7", 29.160, 137.151],
  ["M7", 29.160, 167.151],
  ["M7", 29.160, 197.151],
  ["M7", 29.160, 227.151],
  ["M7", 29.160, 257.151],
  ["M7", 29.160, 287.151],
  ["M7", 29.160, 317.151],
  ["M7", 29.160, 347.151],
  ["M7", 29.160, 377.151],
  ["M7", 29.160, 407.151],
  ["M7", 29.160, 437.151],
  ["M7", 29.160, 467.151],
  ["M7", 29.160, 497.151],
  ["M7", 29.160, 527.151],
  ["M7", 29.160, 557.151],
  ["M7", 29.160, 587.151],
  ["M7", 29.160, 617.151],
  ["M7", 29.160, 647.151],
  ["M7", 29.160, 677.151],
  ["M7", 29.160, 707.151],
  ["M7", 29.160, 737.151],
  ["M7", 29.160, 767.151],
  ["M7", 29.160, 797.151],
  ["M7", 29.160, 827.151],
  ["M7", 29.160, 857.151],
  ["M7", 29.160, 887.151],
  ["M7", 29.160, 917.151],
  ["M7", 18.360, 17.151],
  ["M7", 18.360, 47.151],
  ["M7", 18.360, 77.151],
  ["M7", 18.360, 107.151],
  ["M7", 18.360, 137.151],
  ["M7", 18.360, 167.151],
  ["M7", 18.360, 197.151],
  ["M7", 18.360, 227.151],
  ["M7", 18.360, 257.151],
  ["M7", 18.360, 287.151],
  ["M7", 18.360, 317.151],
  ["M7", 18.360, 347.151],
  ["M7", 18.360, 377.151],
  ["M7", 18.360, 407.151],
  ["M7", 18.360, 437.151],
  ["M7", 18.360, 467.151],
  ["M7", 18.360, 497.151],
  ["M7", 18.360, 527.151],
  ["M7", 18.360, 557.151],
  ["M7", 18.360, 587.151],
  ["M7", 18.360, 617.151],
  ["M7", 18.360, 647.151],
  ["M7", 18.360, 677.151],
  ["M7", 18.360, 707.151],
  ["M7", 18.360, 737.151],
  ["M7", 18.360, 767.151],
  ["M7", 18.360, 797.151],
  ["M7", 18.360, 827.151],
  ["M7", 18.360, 857.151],
  ["M7", 18.360, 887.151],
  ["M7", 18.360, 917.151],
  ["M7", 7.560, 17.151],
  ["M7", 7.560, 47.151],
  ["M7", 7.560, 77.151],
  ["M7", 7.560, 107.151],
  ["M7", 7.560, 137.151],
  ["M7", 7.560, 167.151],
  ["M7", 7.560, 197.151],
  ["M7", 7.560, 227.151],
  ["M7", 7.560, 257.151],
  ["M7", 7.560, 287.151],
  ["M7", 7.560, 317.151],
  ["M7", 7.560, 347.151],
  ["M7", 7.560, 377.151],
  ["M7", 7.560, 407.151],
  ["M7", 7.560, 437.151],
  ["M7", 7.560, 467.151],
  ["M7", 7.560, 497.151],
  ["M7", 7.560, 527.151],
  ["M7", 7.560, 557.151],
  ["M7", 7.560, 587.151],
  ["M7", 7.560, 617.151],
  ["M7", 7.560, 647.151],
  ["M7", 7.560, 677.151],
  ["M7", 7.560, 707.151],
  ["M7", 7.560, 737.151],
  ["M7", 7.560, 767.151],
  ["M7", 7.560, 797.151],
  ["M7", 7.560, 827.151],
  ["M7", 7.560, 857.151],
  ["M7", 7.560, 887.151],
  ["M7", 7.560, 917.151],
]

