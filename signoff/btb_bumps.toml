# POWER
# Bumps of A0's L, which every revision up to D1 keeps. They are 16 um pads
# on a 25 um checkerboard, so that each rail's bumps stand 50 um apart. Each
# feeds its rail's M9 straps under it at three points 6 um apart
# (scripts/bump_plan.py --die 162.432 162 91.152 75.6 gives the same points).
[power]
sources.VDD = [
  ["M9", 15.66, 11.0], ["M9", 15.66, 17.0], ["M9", 15.66, 23.0], ["M9", 22.86, 11.0],
  ["M9", 22.86, 17.0], ["M9", 22.86, 23.0], ["M9", 15.66, 61.0], ["M9", 15.66, 67.0],
  ["M9", 15.66, 73.0], ["M9", 22.86, 61.0], ["M9", 22.86, 67.0], ["M9", 22.86, 73.0],
  ["M9", 15.66, 111.0], ["M9", 15.66, 117.0], ["M9", 15.66, 123.0], ["M9", 22.86, 111.0],
  ["M9", 22.86, 117.0], ["M9", 22.86, 123.0], ["M9", 37.26, 36.0], ["M9", 37.26, 42.0],
  ["M9", 37.26, 48.0], ["M9", 44.46, 36.0], ["M9", 44.46, 42.0], ["M9", 44.46, 48.0],
  ["M9", 37.26, 86.0], ["M9", 37.26, 92.0], ["M9", 37.26, 98.0], ["M9", 44.46, 86.0],
  ["M9", 44.46, 92.0], ["M9", 44.46, 98.0], ["M9", 37.26, 136.0], ["M9", 37.26, 142.0],
  ["M9", 37.26, 148.0], ["M9", 44.46, 136.0], ["M9", 44.46, 142.0], ["M9", 44.46, 148.0],
  ["M9", 66.06, 11.0], ["M9", 66.06, 17.0], ["M9", 66.06, 23.0], ["M9", 73.26, 11.0],
  ["M9", 73.26, 17.0], ["M9", 73.26, 23.0], ["M9", 66.06, 61.0], ["M9", 66.06, 67.0],
  ["M9", 66.06, 73.0], ["M9", 73.26, 61.0], ["M9", 73.26, 67.0], ["M9", 73.26, 73.0],
  ["M9", 66.06, 111.0], ["M9", 66.06, 117.0], ["M9", 66.06, 123.0], ["M9", 73.26, 111.0],
  ["M9", 73.26, 117.0], ["M9", 73.26, 123.0], ["M9", 87.66, 36.0], ["M9", 87.66, 42.0],
  ["M9", 87.66, 48.0], ["M9", 94.86, 36.0], ["M9", 94.86, 42.0], ["M9", 94.86, 48.0],
  ["M9", 109.26, 11.0], ["M9", 109.26, 17.0], ["M9", 109.26, 23.0], ["M9", 116.46, 11.0],
  ["M9", 116.46, 17.0], ["M9", 116.46, 23.0], ["M9", 123.66, 11.0], ["M9", 123.66, 17.0],
  ["M9", 123.66, 23.0], ["M9", 109.26, 61.0], ["M9", 109.26, 67.0], ["M9", 109.26, 73.0],
  ["M9", 116.46, 61.0], ["M9", 116.46, 67.0], ["M9", 116.46, 73.0], ["M9", 123.66, 61.0],
  ["M9", 123.66, 67.0], ["M9", 123.66, 73.0], ["M9", 138.06, 36.0], ["M9", 138.06, 42.0],
  ["M9", 138.06, 48.0], ["M9", 145.26, 36.0], ["M9", 145.26, 42.0], ["M9", 145.26, 48.0],
]
sources.VSS = [
  ["M9", 12.06, 36.0], ["M9", 12.06, 42.0], ["M9", 12.06, 48.0], ["M9", 19.26, 36.0],
  ["M9", 19.26, 42.0], ["M9", 19.26, 48.0], ["M9", 12.06, 86.0], ["M9", 12.06, 92.0],
  ["M9", 12.06, 98.0], ["M9", 19.26, 86.0], ["M9", 19.26, 92.0], ["M9", 19.26, 98.0],
  ["M9", 12.06, 136.0], ["M9", 12.06, 142.0], ["M9", 12.06, 148.0], ["M9", 19.26, 136.0],
  ["M9", 19.26, 142.0], ["M9", 19.26, 148.0], ["M9", 40.86, 11.0], ["M9", 40.86, 17.0],
  ["M9", 40.86, 23.0], ["M9", 48.06, 11.0], ["M9", 48.06, 17.0], ["M9", 48.06, 23.0],
  ["M9", 40.86, 61.0], ["M9", 40.86, 67.0], ["M9", 40.86, 73.0], ["M9", 48.06, 61.0],
  ["M9", 48.06, 67.0], ["M9", 48.06, 73.0], ["M9", 40.86, 111.0], ["M9", 40.86, 117.0],
  ["M9", 40.86, 123.0], ["M9", 48.06, 111.0], ["M9", 48.06, 117.0], ["M9", 48.06, 123.0],
  ["M9", 62.46, 36.0], ["M9", 62.46, 42.0], ["M9", 62.46, 48.0], ["M9", 69.66, 36.0],
  ["M9", 69.66, 42.0], ["M9", 69.66, 48.0], ["M9", 62.46, 86.0], ["M9", 62.46, 92.0],
  ["M9", 62.46, 98.0], ["M9", 69.66, 86.0], ["M9", 69.66, 92.0], ["M9", 69.66, 98.0],
  ["M9", 62.46, 136.0], ["M9", 62.46, 142.0], ["M9", 62.46, 148.0], ["M9", 69.66, 136.0],
  ["M9", 69.66, 142.0], ["M9", 69.66, 148.0], ["M9", 84.06, 11.0], ["M9", 84.06, 17.0],
  ["M9", 84.06, 23.0], ["M9", 91.26, 11.0], ["M9", 91.26, 17.0], ["M9", 91.26, 23.0],
  ["M9", 98.46, 11.0], ["M9", 98.46, 17.0], ["M9", 98.46, 23.0], ["M9", 84.06, 61.0],
  ["M9", 84.06, 67.0], ["M9", 84.06, 73.0], ["M9", 91.26, 61.0], ["M9", 91.26, 67.0],
  ["M9", 91.26, 73.0], ["M9", 98.46, 61.0], ["M9", 98.46, 67.0], ["M9", 98.46, 73.0],
  ["M9", 112.86, 36.0], ["M9", 112.86, 42.0], ["M9", 112.86, 48.0], ["M9", 120.06, 36.0],
  ["M9", 120.06, 42.0], ["M9", 120.06, 48.0], ["M9", 134.46, 11.0], ["M9", 134.46, 17.0],
  ["M9", 134.46, 23.0], ["M9", 141.66, 11.0], ["M9", 141.66, 17.0], ["M9", 141.66, 23.0],
  ["M9", 148.86, 11.0], ["M9", 148.86, 17.0], ["M9", 148.86, 23.0], ["M9", 134.46, 61.0],
  ["M9", 134.46, 67.0], ["M9", 134.46, 73.0], ["M9", 141.66, 61.0], ["M9", 141.66, 67.0],
  ["M9", 141.66, 73.0], ["M9", 148.86, 61.0], ["M9", 148.86, 67.0], ["M9", 148.86, 73.0],
]
