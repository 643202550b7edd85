# Feed points of the slice, where the top's M7 straps cross its M6 straps
# Written by signoff/feed_points.py from the final DEFs; do not edit.
[power.sources]
VDD = [
  ["M6", 3.880, 101.364],
  ["M6", 14.680, 101.364],
  ["M6", 25.480, 101.364],
  ["M6", 36.280, 101.364],
  ["M6", 47.080, 101.364],
  ["M6", 57.880, 101.364],
  ["M6", 68.680, 101.364],
  ["M6", 79.480, 101.364],
  ["M6", 90.280, 101.364],
  ["M6", 101.080, 101.364],
  ["M6", 111.880, 101.364],
  ["M6", 122.680, 101.364],
  ["M6", 133.480, 101.364],
  ["M6", 144.280, 101.364],
  ["M6", 155.080, 101.364],
  ["M6", 165.880, 101.364],
  ["M6", 176.680, 101.364],
  ["M6", 187.480, 101.364],
  ["M6", 198.280, 101.364],
  ["M6", 3.880, 95.964],
  ["M6", 14.680, 95.964],
  ["M6", 25.480, 95.964],
  ["M6", 36.280, 95.964],
  ["M6", 47.080, 95.964],
  ["M6", 57.880, 95.964],
  ["M6", 68.680, 95.964],
  ["M6", 79.480, 95.964],
  ["M6", 90.280, 95.964],
  ["M6", 101.080, 95.964],
  ["M6", 111.880, 95.964],
  ["M6", 122.680, 95.964],
  ["M6", 133.480, 95.964],
  ["M6", 144.280, 95.964],
  ["M6", 155.080, 95.964],
  ["M6", 165.880, 95.964],
  ["M6", 176.680, 95.964],
  ["M6", 187.480, 95.964],
  ["M6", 198.280, 95.964],
  ["M6", 3.880, 90.564],
  ["M6", 14.680, 90.564],
  ["M6", 25.480, 90.564],
  ["M6", 36.280, 90.564],
  ["M6", 47.080, 90.564],
  ["M6", 57.880, 90.564],
  ["M6", 68.680, 90.564],
  ["M6", 79.480, 90.564],
  ["M6", 90.280, 90.564],
  ["M6", 101.080, 90.564],
  ["M6", 111.880, 90.564],
  ["M6", 122.680, 90.564],
  ["M6", 133.480, 90.564],
  ["M6", 144.280, 90.564],
  ["M6", 155.080, 90.564],
  ["M6", 165.880, 90.564],
  ["M6", 176.680, 90.564],
  ["M6", 187.480, 90.564],
  ["M6", 198.280, 90.564],
  ["M6", 3.880, 85.164],
  ["M6", 14.680, 85.164],
  ["M6", 25.480, 85.164],
  ["M6", 36.280, 85.164],
  ["M6", 47.080, 85.164],
  ["M6", 57.880, 85.164],
  ["M6", 68.680, 85.164],
  ["M6", 79.480, 85.164],
  ["M6", 90.280, 85.164],
  ["M6", 101.080, 85.164],
  ["M6", 111.880, 85.164],
  ["M6", 122.680, 85.164],
  ["M6", 133.480, 85.164],
  ["M6", 144.280, 85.164],
  ["M6", 155.080, 85.164],
  ["M6", 165.880, 85.164],
  ["M6", 176.680, 85.164],
  ["M6", 187.480, 85.164],
  ["M6", 198.280, 85.164],
  ["M6", 3.880, 79.764],
  ["M6", 14.680, 79.764],
  ["M6", 25.480, 79.764],
  ["M6", 36.280, 79.764],
  ["M6", 47.080, 79.764],
  ["M6", 57.880, 79.764],
  ["M6", 68.680, 79.764],
  ["M6", 79.480, 79.764],
  ["M6", 90.280, 79.764],
  ["M6", 101.080, 79.764],
  ["M6", 111.880, 79.764],
  ["M6", 122.680, 79.764],
  ["M6", 133.480, 79.764],
  ["M6", 144.280, 79.764],
  ["M6", 155.080, 79.764],
  ["M6", 165.880, 79.764],
  ["M6", 176.680, 79.764],
  ["M6", 187.480, 79.764],
  ["M6", 198.280, 79.764],
  ["M6", 3.880, 74.364],
  ["M6", 14.680, 74.364],
  ["M6", 25.480, 74.364],
  ["M6", 36.280, 74.364],
  ["M6", 47.080, 74.364],
  ["M6", 57.880, 74.364],
  ["M6", 68.680, 74.364],
  ["M6", 79.480, 74.364],
  ["M6", 90.280, 74.364],
  ["M6", 101.080, 74.364],
  ["M6", 111.880, 74.364],
  ["M6", 122.680, 74.364],
  ["M6", 133.480, 74.364],
  ["M6", 144.280, 74.364],
  ["M6", 155.080, 74.364],
  ["M6", 165.880, 74.364],
  ["M6", 176.680, 74.364],
  ["M6", 187.480, 74.364],
  ["M6", 198.280, 74.364],
  ["M6", 3.880, 68.964],
  ["M6", 14.680, 68.964],
  ["M6", 25.480, 68.964],
  ["M6", 36.280, 68.964],
  ["M6", 47.080, 68.964],
  ["M6", 57.880, 68.964],
  ["M6", 68.680, 68.964],
  ["M6", 79.480, 68.964],
  ["M6", 90.280, 68.964],
  ["M6", 101.080, 68.964],
  ["M6", 111.880, 68.964],
  ["M6", 122.680, 68.964],
  ["M6", 133.480, 68.964],
  ["M6", 144.280, 68.964],
  ["M6", 155.080, 68.964],
  ["M6", 165.880, 68.964],
  ["M6", 176.680, 68.964],
  ["M6", 187.480, 68.964],
  ["M6", 198.280, 68.964],
  ["M6", 3.880, 63.564],
  ["M6", 14.680, 63.564],
  ["M6", 25.480, 63.564],
  ["M6", 36.280, 63.564],
  ["M6", 47.080, 63.564],
  ["M6", 57.880, 63.564],
  ["M6", 68.680, 63.564],
  ["M6", 79.480, 63.564],
  ["M6", 90.280, 63.564],
  ["M6", 101.080, 63.564],
  ["M6", 111.880, 63.564],
  ["M6", 122.680, 63.564],
  ["M6", 133.480, 63.564],
  ["M6", 144.280, 63.564],
  ["M6", 155.080, 63.564],
  ["M6", 165.880, 63.564],
  ["M6", 176.680, 63.564],
  ["M6", 187.480, 63.564],
  ["M6", 198.280, 63.564],
  ["M6", 3.880, 58.164],
  ["M6", 14.680, 58.164],
  ["M6", 25.480, 58.164],
  ["M6", 36.280, 58.164],
  ["M6", 47.080, 58.164],
  ["M6", 57.880, 58.164],
  ["M6", 68.680, 58.164],
  ["M6", 79.480, 58.164],
  ["M6", 90.280, 58.164],
  ["M6", 101.080, 58.164],
  ["M6", 111.880, 58.164],
  ["M6", 122.680, 58.164],
  ["M6", 133.480, 58.164],
  ["M6", 144.280, 58.164],
  ["M6", 155.080, 58.164],
  ["M6", 165.880, 58.164],
  ["M6", 176.680, 58.164],
  ["M6", 187.480, 58.164],
  ["M6", 198.280, 58.164],
  ["M6", 3.880, 52.764],
  ["M6", 14.680, 52.764],
  ["M6", 25.480, 52.764],
  ["M6", 36.280, 52.764],
  ["M6", 47.080, 52.764],
  ["M6", 57.880, 52.764],
  ["M6", 68.680, 52.764],
  ["M6", 79.480, 52.764],
  ["M6", 90.280, 52.764],
  ["M6", 101.080, 52.764],
  ["M6", 111.880, 52.764],
  ["M6", 122.680, 52.764],
  ["M6", 133.480, 52.764],
  ["M6", 144.280, 52.764],
  ["M6", 155.080, 52.764],
  ["M6", 165.880, 52.764],
  ["M6", 176.680, 52.764],
  ["M6", 187.480, 52.764],
  ["M6", 198.280, 52.764],
  ["M6", 3.880, 47.364],
  ["M6", 14.680, 47.364],
  ["M6", 25.480, 47.364],
  ["M6", 36.280, 47.364],
  ["M6", 47.080, 47.364],
  ["M6", 57.880, 47.364],
  ["M6", 68.680, 47.364],
  ["M6", 79.480, 47.364],
  ["M6", 90.280, 47.364],
  ["M6", 101.080, 47.364],
  ["M6", 111.880, 47.364],
  ["M6", 122.680, 47.364],
  ["M6", 133.480, 47.364],
  ["M6", 144.280, 47.364],
  ["M6", 155.080, 47.364],
  ["M6", 165.880, 47.364],
  ["M6", 176.680, 47.364],
  ["M6", 187.480, 47.364],
  ["M6", 198.280, 47.364],
  ["M6", 3.880, 41.964],
  ["M6", 14.680, 41.964],
  ["M6", 25.480, 41.964],
  ["M6", 36.280, 41.964],
  ["M6", 47.080, 41.964],
  ["M6", 57.880, 41.964],
  ["M6", 68.680, 41.964],
  ["M6", 79.480, 41.964],
  ["M6", 90.280, 41.964],
  ["M6", 101.080, 41.964],
  ["M6", 111.880, 41.964],
  ["M6", 122.680, 41.964],
  ["M6", 133.480, 41.964],
  ["M6", 144.280, 41.964],
  ["M6", 155.080, 41.964],
  ["M6", 165.880, 41.964],
  ["M6", 176.680, 41.964],
  ["M6", 187.480, 41.964],
  ["M6", 198.280, 41.964],
  ["M6", 3.880, 36.564],
  ["M6", 14.680, 36.564],
  ["M6", 25.480, 36.564],
  ["M6", 36.280, 36.564],
  ["M6", 47.080, 36.564],
  ["M6", 57.880, 36.564],
  ["M6", 68.680, 36.564],
  ["M6", 79.480, 36.564],
  ["M6", 90.280, 36.564],
  ["M6", 101.080, 36.564],
  ["M6", 111.880, 36.564],
  ["M6", 122.680, 36.564],
  ["M6", 133.480, 36.564],
  ["M6", 144.280, 36.564],
  ["M6", 155.080, 36.564],
  ["M6", 165.880, 36.564],
  ["M6", 176.680, 36.564],
  ["M6", 187.480, 36.564],
  ["M6", 198.280, 36.564],
  ["M6", 3.880, 31.164],
  ["M6", 14.680, 31.164],
  ["M6", 25.480, 31.164],
  ["M6", 36.280, 31.164],
  ["M6", 47.080, 31.164],
  ["M6", 57.880, 31.164],
  ["M6", 68.680, 31.164],
  ["M6", 79.480, 31.164],
  ["M6", 90.280, 31.164],
  ["M6", 101.080, 31.164],
  ["M6", 111.880, 31.164],
  ["M6", 122.680, 31.164],
  ["M6", 133.480, 31.164],
  ["M6", 144.280, 31.164],
  ["M6", 155.080, 31.164],
  ["M6", 165.880, 31.164],
  ["M6", 176.680, 31.164],
  ["M6", 187.480, 31.164],
  ["M6", 198.280, 31.164],
  ["M6", 3.880, 25.764],
  ["M6", 14.680, 25.764],
  ["M6", 25.480, 25.764],
  ["M6", 36.280, 25.764],
  ["M6", 47.080, 25.764],
  ["M6", 57.880, 25.764],
  ["M6", 68.680, 25.764],
  ["M6", 79.480, 25.764],
  ["M6", 90.280, 25.764],
  ["M6", 101.080, 25.764],
  ["M6", 111.880, 25.764],
  ["M6", 122.680, 25.764],
  ["M6", 133.480, 25.764],
  ["M6", 144.280, 25.764],
  ["M6", 155.080, 25.764],
  ["M6", 165.880, 25.764],
  ["M6", 176.680, 25.764],
  ["M6", 187.480, 25.764],
  ["M6", 198.280, 25.764],
  ["M6", 3.880, 20.364],
  ["M6", 14.680, 20.364],
  ["M6", 25.480, 20.364],
  ["M6", 36.280, 20.364],
  ["M6", 47.080, 20.364],
  ["M6", 57.880, 20.364],
  ["M6", 68.680, 20.364],
  ["M6", 79.480, 20.364],
  ["M6", 90.280, 20.364],
  ["M6", 101.080, 20.364],
  ["M6", 111.880, 20.364],
  ["M6", 122.680, 20.364],
  ["M6", 133.480, 20.364],
  ["M6", 144.280, 20.364],
  ["M6", 155.080, 20.364],
  ["M6", 165.880, 20.364],
  ["M6", 176.680, 20.364],
  ["M6", 187.480, 20.364],
  ["M6", 198.280, 20.364],
  ["M6", 3.880, 14.964],
  ["M6", 14.680, 14.964],
  ["M6", 25.480, 14.964],
  ["M6", 36.280, 14.964],
  ["M6", 47.080, 14.964],
  ["M6", 57.880, 14.964],
  ["M6", 68.680, 14.964],
  ["M6", 79.480, 14.964],
  ["M6", 90.280, 14.964],
  ["M6", 101.080, 14.964],
  ["M6", 111.880, 14.964],
  ["M6", 122.680, 14.964],
  ["M6", 133.480, 14.964],
  ["M6", 144.280, 14.964],
  ["M6", 155.080, 14.964],
  ["M6", 165.880, 14.964],
  ["M6", 176.680, 14.964],
  ["M6", 187.480, 14.964],
  ["M6", 198.280, 14.964],
  ["M6", 3.880, 9.564],
  ["M6", 14.680, 9.564],
  ["M6", 25.480, 9.564],
  ["M6", 36.280, 9.564],
  ["M6", 47.080, 9.564],
  ["M6", 57.880, 9.564],
  ["M6", 68.680, 9.564],
  ["M6", 79.480, 9.564],
  ["M6", 90.280, 9.564],
  ["M6", 101.080, 9.564],
  ["M6", 111.880, 9.564],
  ["M6", 122.680, 9.564],
  ["M6", 133.480, 9.564],
  ["M6", 144.280, 9.564],
  ["M6", 155.080, 9.564],
  ["M6", 165.880, 9.564],
  ["M6", 176.680, 9.564],
  ["M6", 187.480, 9.564],
  ["M6", 198.280, 9.564],
  ["M6", 3.880, 4.164],
  ["M6", 14.680, 4.164],
  ["M6", 25.480, 4.164],
  ["M6", 36.280, 4.164],
  ["M6", 47.080, 4.164],
  ["M6", 57.880, 4.164],
  ["M6", 68.680, 4.164],
  ["M6", 79.480, 4.164],
  ["M6", 90.280, 4.164],
  ["M6", 101.080, 4.164],
  ["M6", 111.880, 4.164],
  ["M6", 122.680, 4.164],
  ["M6", 133.480, 4.164],
  ["M6", 144.280, 4.164],
  ["M6", 155.080, 4.164],
  ["M6", 165.880, 4.164],
  ["M6", 176.680, 4.164],
  ["M6", 187.480, 4.164],
  ["M6", 198.280, 4.164],
]
VSS = [
  ["M6", 3.240, 100.980],
  ["M6", 14.040, 100.980],
  ["M6", 24.840, 100.980],
  ["M6", 35.640, 100.980],
  ["M6", 46.440, 100.980],
  ["M6", 57.240, 100.980],
  ["M6", 68.040, 100.980],
  ["M6", 78.840, 100.980],
  ["M6", 89.640, 100.980],
  ["M6", 100.440, 100.980],
  ["M6", 111.240, 100.980],
  ["M6", 122.040, 100.980],
  ["M6", 132.840, 100.980],
  ["M6", 143.640, 100.980],
  ["M6", 154.440, 100.980],
  ["M6", 165.240, 100.980],
  ["M6", 176.040, 100.980],
  ["M6", 186.840, 100.980],
  ["M6", 197.640, 100.980],
  ["M6", 3.240, 95.580],
  ["M6", 14.040, 95.580],
  ["M6", 24.840, 95.580],
  ["M6", 35.640, 95.580],
  ["M6", 46.440, 95.580],
  ["M6", 57.240, 95.580],
  ["M6", 68.040, 95.580],
  ["M6", 78.840, 95.580],
  ["M6", 89.640, 95.580],
  ["M6", 100.440, 95.580],
  ["M6", 111.240, 95.580],
  ["M6", 122.040, 95.580],
  ["M6", 132.840, 95.580],
  ["M6", 143.640, 95.580],
  ["M6", 154.440, 95.580],
  ["M6", 165.240, 95.580],
  ["M6", 176.040, 95.580],
  ["M6", 186.840, 95.580],
  ["M6", 197.640, 95.580],
  ["M6", 3.240, 90.180],
  ["M6", 14.040, 90.180],
  ["M6", 24.840, 90.180],
  ["M6", 35.640, 90.180],
  ["M6", 46.440, 90.180],
  ["M6", 57.240, 90.180],
  ["M6", 68.040, 90.180],
  ["M6", 78.840, 90.180],
  ["M6", 89.640, 90.180],
  ["M6", 100.440, 90.180],
  ["M6", 111.240, 90.180],
  ["M6", 122.040, 90.180],
  ["M6", 132.840, 90.180],
  ["M6", 143.640, 90.180],
  ["M6", 154.440, 90.180],
  ["M6", 165.240, 90.180],
  ["M6", 176.040, 90.180],
  ["M6", 186.840, 90.180],
  ["M6", 197.640, 90.180],
  ["M6", 3.240, 84.780],
  ["M6", 14.040, 84.780],
  ["M6", 24.840, 84.780],
  ["M6", 35.640, 84.780],
  ["M6", 46.440, 84.780],
  ["M6", 57.240, 84.780],
  ["M6", 68.040, 84.780],
  ["M6", 78.840, 84.780],
  ["M6", 89.640, 84.780],
  ["M6", 100.440, 84.780],
  ["M6", 111.240, 84.780],
  ["M6", 122.040, 84.780],
  ["M6", 132.840, 84.780],
  ["M6", 143.640, 84.780],
  ["M6", 154.440, 84.780],
  ["M6", 165.240, 84.780],
  ["M6", 176.040, 84.780],
  ["M6", 186.840, 84.780],
  ["M6", 197.640, 84.780],
  ["M6", 3.240, 79.380],
  ["M6", 14.040, 79.380],
  ["M6", 24.840, 79.380],
  ["M6", 35.640, 79.380],
  ["M6", 46.440, 79.380],
  ["M6", 57.240, 79.380],
  ["M6", 68.040, 79.380],
  ["M6", 78.840, 79.380],
  ["M6", 89.640, 79.380],
  ["M6", 100.440, 79.380],
  ["M6", 111.240, 79.380],
  ["M6", 122.040, 79.380],
  ["M6", 132.840, 79.380],
  ["M6", 143.640, 79.380],
  ["M6", 154.440, 79.380],
  ["M6", 165.240, 79.380],
  ["M6", 176.040, 79.380],
  ["M6", 186.840, 79.380],
  ["M6", 197.640, 79.380],
  ["M6", 3.240, 73.980],
  ["M6", 14.040, 73.980],
  ["M6", 24.840, 73.980],
  ["M6", 35.640, 73.980],
  ["M6", 46.440, 73.980],
  ["M6", 57.240, 73.980],
  ["M6", 68.040, 73.980],
  ["M6", 78.840, 73.980],
  ["M6", 89.640, 73.980],
  ["M6", 100.440, 73.980],
  ["M6", 111.240, 73.980],
  ["M6", 122.040, 73.980],
  ["M6", 132.840, 73.980],
  ["M6", 143.640, 73.980],
  ["M6", 154.440, 73.980],
  ["M6", 165.240, 73.980],
  ["M6", 176.040, 73.980],
  ["M6", 186.840, 73.980],
  ["M6", 197.640, 73.980],
  ["M6", 3.240, 68.580],
  ["M6", 14.040, 68.580],
  ["M6", 24.840, 68.580],
  ["M6", 35.640, 68.580],
  ["M6", 46.440, 68.580],
  ["M6", 57.240, 68.580],
  ["M6", 68.040, 68.580],
  ["M6", 78.840, 68.580],
  ["M6", 89.640, 68.580],
  ["M6", 100.440, 68.580],
  ["M6", 111.240, 68.580],
  ["M6", 122.040, 68.580],
  ["M6", 132.840, 68.580],
  ["M6", 143.640, 68.580],
  ["M6", 154.440, 68.580],
  ["M6", 165.240, 68.580],
  ["M6", 176.040, 68.580],
  ["M6", 186.840, 68.580],
  ["M6", 197.640, 68.580],
  ["M6", 3.240, 63.180],
  ["M6", 14.040, 63.180],
  ["M6", 24.840, 63.180],
  ["M6", 35.640, 63.180],
  ["M6", 46.440, 63.180],
  ["M6", 57.240, 63.180],
  ["M6", 68.040, 63.180],
  ["M6", 78.840, 63.180],
  ["M6", 89.640, 63.180],
  ["M6", 100.440, 63.180],
  ["M6", 111.240, 63.180],
  ["M6", 122.040, 63.180],
  ["M6", 132.840, 63.180],
  ["M6", 143.640, 63.180],
  ["M6", 154.440, 63.180],
  ["M6", 165.240, 63.180],
  ["M6", 176.040, 63.180],
  ["M6", 186.840, 63.180],
  ["M6", 197.640, 63.180],
  ["M6", 3.240, 57.780],
  ["M6", 14.040, 57.780],
  ["M6", 24.840, 57.780],
  ["M6", 35.640, 57.780],
  ["M6", 46.440, 57.780],
  ["M6", 57.240, 57.780],
  ["M6", 68.040, 57.780],
  ["M6", 78.840, 57.780],
  ["M6", 89.640, 57.780],
  ["M6", 100.440, 57.780],
  ["M6", 111.240, 57.780],
  ["M6", 122.040, 57.780],
  ["M6", 132.840, 57.780],
  ["M6", 143.640, 57.780],
  ["M6", 154.440, 57.780],
  ["M6", 165.240, 57.780],
  ["M6", 176.040, 57.780],
  ["M6", 186.840, 57.780],
  ["M6", 197.640, 57.780],
  ["M6", 3.240, 52.380],
  ["M6", 14.040, 52.380],
  ["M6", 24.840, 52.380],
  ["M6", 35.640, 52.380],
  ["M6", 46.440, 52.380],
  ["M6", 57.240, 52.380],
  ["M6", 68.040, 52.380],
  ["M6", 78.840, 52.380],
  ["M6", 89.640, 52.380],
  ["M6", 100.440, 52.380],
  ["M6", 111.240, 52.380],
  ["M6", 122.040, 52.380],
  ["M6", 132.840, 52.380],
  ["M6", 143.640, 52.380],
  ["M6", 154.440, 52.380],
  ["M6", 165.240, 52.380],
  ["M6", 176.040, 52.380],
  ["M6", 186.840, 52.380],
  ["M6", 197.640, 52.380],
  ["M6", 3.240, 46.980],
  ["M6", 14.040, 46.980],
  ["M6", 24.840, 46.980],
  ["M6", 35.640, 46.980],
  ["M6", 46.440, 46.980],
  ["M6", 57.240, 46.980],
  ["M6", 68.040, 46.980],
  ["M6", 78.840, 46.980],
  ["M6", 89.640, 46.980],
  ["M6", 100.440, 46.980],
  ["M6", 111.240, 46.980],
  ["M6", 122.040, 46.980],
  ["M6", 132.840, 46.980],
  ["M6", 143.640, 46.980],
  ["M6", 154.440, 46.980],
  ["M6", 165.240, 46.980],
  ["M6", 176.040, 46.980],
  ["M6", 186.840, 46.980],
  ["M6", 197.640, 46.980],
  ["M6", 3.240, 41.580],
  ["M6", 14.040, 41.580],
  ["M6", 24.840, 41.580],
  ["M6", 35.640, 41.580],
  ["M6", 46.440, 41.580],
  ["M6", 57.240, 41.580],
  ["M6", 68.040, 41.580],
  ["M6", 78.840, 41.580],
  ["M6", 89.640, 41.580],
  ["M6", 100.440, 41.580],
  ["M6", 111.240, 41.580],
  ["M6", 122.040, 41.580],
  ["M6", 132.840, 41.580],
  ["M6", 143.640, 41.580],
  ["M6", 154.440, 41.580],
  ["M6", 165.240, 41.580],
  ["M6", 176.040, 41.580],
  ["M6", 186.840, 41.580],
  ["M6", 197.640, 41.580],
  ["M6", 3.240, 36.180],
  ["M6", 14.040, 36.180],
  ["M6", 24.840, 36.180],
  ["M6", 35.640, 36.180],
  ["M6", 46.440, 36.180],
  ["M6", 57.240, 36.180],
  ["M6", 68.040, 36.180],
  ["M6", 78.840, 36.180],
  ["M6", 89.640, 36.180],
  ["M6", 100.440, 36.180],
  ["M6", 111.240, 36.180],
  ["M6", 122.040, 36.180],
  ["M6", 132.840, 36.180],
  ["M6", 143.640, 36.180],
  ["M6", 154.440, 36.180],
  ["M6", 165.240, 36.180],
  ["M6", 176.040, 36.180],
  ["M6", 186.840, 36.180],
  ["M6", 197.640, 36.180],
  ["M6", 3.240, 30.780],
  ["M6", 14.040, 30.780],
  ["M6", 24.840, 30.780],
  ["M6", 35.640, 30.780],
  ["M6", 46.440, 30.780],
  ["M6", 57.240, 30.780],
  ["M6", 68.040, 30.780],
  ["M6", 78.840, 30.780],
  ["M6", 89.640, 30.780],
  ["M6", 100.440, 30.780],
  ["M6", 111.240, 30.780],
  ["M6", 122.040, 30.780],
  ["M6", 132.840, 30.780],
  ["M6", 143.640, 30.780],
  ["M6", 154.440, 30.780],
  ["M6", 165.240, 30.780],
  ["M6", 176.040, 30.780],
  ["M6", 186.840, 30.780],
  ["M6", 197.640, 30.780],
  ["M6", 3.240, 25.380],
  ["M6", 14.040, 25.380],
  ["M6", 24.840, 25.380],
  ["M6", 35.640, 25.380],
  ["M6", 46.440, 25.380],
  ["M6", 57.240, 25.380],
  ["M6", 68.040, 25.380],
  ["M6", 78.840, 25.380],
  ["M6", 89.640, 25.380],
  ["M6", 100.440, 25.380],
  ["M6", 111.240, 25.380],
  ["M6", 122.040, 25.380],
  ["M6", 132.840, 25.380],
  ["M6", 143.640, 25.380],
  ["M6", 154.440, 25.380],
  ["M6", 165.240, 25.380],
  ["M6", 176.040, 25.380],
  ["M6", 186.840, 25.380],
  ["M6", 197.640, 25.380],
  ["M6", 3.240, 19.980],
  ["M6", 14.040, 19.980],
  ["M6", 24.840, 19.980],
  ["M6", 35.640, 19.980],
  ["M6", 46.440, 19.980],
  ["M6", 57.240, 19.980],
  ["M6", 68.040, 19.980],
  ["M6", 78.840, 19.980],
  ["M6", 89.640, 19.980],
  ["M6", 100.440, 19.980],
  ["M6", 111.240, 19.980],
  ["M6", 122.040, 19.980],
  ["M6", 132.840, 19.980],
  ["M6", 143.640, 19.980],
  ["M6", 154.440, 19.980],
  ["M6", 165.240, 19.980],
  ["M6", 176.040, 19.980],
  ["M6", 186.840, 19.980],
  ["M6", 197.640, 19.980],
  ["M6", 3.240, 14.580],
  ["M6", 14.040, 14.580],
  ["M6", 24.840, 14.580],
  ["M6", 35.640, 14.580],
  ["M6", 46.440, 14.580],
  ["M6", 57.240, 14.580],
  ["M6", 68.040, 14.580],
  ["M6", 78.840, 14.580],
  ["M6", 89.640, 14.580],
  ["M6", 100.440, 14.580],
  ["M6", 111.240, 14.580],
  ["M6", 122.040, 14.580],
  ["M6", 132.840, 14.580],
  ["M6", 143.640, 14.580],
  ["M6", 154.440, 14.580],
  ["M6", 165.240, 14.580],
  ["M6", 176.040, 14.580],
  ["M6", 186.840, 14.580],
  ["M6", 197.640, 14.580],
  ["M6", 3.240, 9.180],
  ["M6", 14.040, 9.180],
  ["M6", 24.840, 9.180],
  ["M6", 35.640, 9.180],
  ["M6", 46.440, 9.180],
  ["M6", 57.240, 9.180],
  ["M6", 68.040, 9.180],
  ["M6", 78.840, 9.180],
  ["M6", 89.640, 9.180],
  ["M6", 100.440, 9.180],
  ["M6", 111.240, 9.180],
  ["M6", 122.040, 9.180],
  ["M6", 132.840, 9.180],
  ["M6", 143.640, 9.180],
  ["M6", 154.440, 9.180],
  ["M6", 165.240, 9.180],
  ["M6", 176.040, 9.180],
  ["M6", 186.840, 9.180],
  ["M6", 197.640, 9.180],
  ["M6", 3.240, 3.780],
  ["M6", 14.040, 3.780],
  ["M6", 24.840, 3.780],
  ["M6", 35.640, 3.780],
  ["M6", 46.440, 3.780],
  ["M6", 57.240, 3.780],
  ["M6", 68.040, 3.780],
  ["M6", 78.840, 3.780],
  ["M6", 89.640, 3.780],
  ["M6", 100.440, 3.780],
  ["M6", 111.240, 3.780],
  ["M6", 122.040, 3.780],
  ["M6", 132.840, 3.780],
  ["M6", 143.640, 3.780],
  ["M6", 154.440, 3.780],
  ["M6", 165.240, 3.780],
  ["M6", 176.040, 3.780],
  ["M6", 186.840, 3.780],
  ["M6", 197.640, 3.780],
]

