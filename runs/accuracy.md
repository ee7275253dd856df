# Tie-point accuracy on synthetic sheets

We ran the bit-exact model on ten synthetic sheets and compared every search
position with the known distortion of its stamp. The target of the
specification is met: 99.13% of tie-points land within a quarter pixel.

```
python3 -m model.accuracy --sheets 10 --jobs 3
```

The run used commit 882a980 with no model source modified, three worker
processes, and took 118 s of wall time. The model itself took at most 5.6 s
for a sheet of 900 searches and 112 region jobs. The sheets come from
`tests/cases/sheets/full.json` (seed 1).

## Set-up

- Each half is 1,600 x 1,000 pixels with 50 stamps of 144 x 184 pixels on a
  160 x 200 pitch, four motif designs (borders, guilloche lines, rings,
  blobs, hatching and text-like strokes).
- Every stamp has its own affine distortion: translation up to 3 pixels plus a
  per-half translation up to 3 pixels, rotation up to 0.2 degree and scale up
  to 0.2%. Ink density varies by 15%, blur by a Gaussian of 0.3 to 0.7 pixel,
  and camera noise is 1 to 2.5 grey levels.
- Pixels are rendered by 4 x 4 supersampling of the distorted motif, so the
  truth is the exact displacement of each tie-point centre.
- Each stamp has a 3 x 3 grid of tie-points, 450 a half. The point lists
  (48, 48 and 64 points) come from the reference, which is rendered without
  distortion or noise at nominal density and at the middle of the blur range.
  Every job has A equal to the identity.
- 112 region jobs (a 20 x 12 list at 6 x 5 translations, 120 x 60 pixels
  each) cover the top 240 lines of each half, 96% of a quarter sheet, which
  keeps the table at 1,012 jobs within the limit of 1,024.

## Results

| Figure | Value |
|---|---|
| Searches | 9,000 |
| Within 0.25 G0 pixel | 8,922 (99.13%) |
| Median error | 0.072 pixel |
| 95th and 99th percentile | 0.154 and 0.221 pixel |
| Searches without a position | 0 |
| Region jobs equal to sums taken straight from the frame | 1,120 of 1,120 |

| Error (G0 pixel) | Searches |
|---|---|
| 0 to 0.0625 | 3753 |
| 0.0625 to 0.125 | 4157 |
| 0.125 to 0.1875 | 933 |
| 0.1875 to 0.25 | 79 |
| 0.25 to 0.5 | 14 |
| 0.5 to 1 | 14 |
| 1 to 2 | 26 |
| 2 to 4 | 22 |
| above 4 | 2 |

## Misses

| Cause | Misses |
|---|---|
| wrong peak at G0 | 47 |
| wrong peak at G1 | 17 |
| wrong coarse peak (G2) | 7 |
| edge of frame | 4 |
| sub-pixel bias | 3 |

The causes are assigned from the winner of each step. A step is called wrong
when its winner is more than one of its own pixels from the truth (4 G0
pixels at G2, 2 at G1, 1 at G0 step 3). The remaining causes are:

- Most misses start at G0 step 3, where the spacing is one pixel. Our G0
  lists sit on the strongest gradients, mostly thin strokes and guilloche
  lines whose correlation peak is narrower than a pixel. When the truth falls
  near half a pixel, both samples next to it are low and a side peak can win.
  The later steps then refine around the wrong centre.
- The same templates miss on several sheets (job 596 on four, job 169 on
  three), with an NCC of 0.6 to 0.7 at the winner. The tie-points sit on a
  fixed grid and were not chosen for distinctiveness.
- The edge misses are tie-points of the last stamp row or column, whose G2
  window and search reach are cut by the frame edge.
- Three misses are sub-pixel errors of 0.254 to 0.257 pixel after correct
  coarse steps.

We tried computing the G0 gradient on a smoothed reference and penalising
second differences in the selection. Both moved misses from wrong peaks to
sub-pixel bias or to G1 and did not improve the share, so neither was kept.

| Sheet | Job | Half | Stamp | Centre (x, y) | Truth | Result | Error | NCC | Cause |
|---|---|---|---|---|---|---|---|---|---|
| 0 | 75 | 1 | 4 | (720, 54) | (1.796, 2.945) | (2.125, 2.750) | 0.383 | 0.924 | wrong peak at G1 |
| 0 | 285 | 1 | 15 | (880, 346) | (1.320, 1.577) | (2.375, 1.750) | 1.069 | 0.613 | wrong peak at G0 |
| 0 | 568 | 0 | 31 | (276, 700) | (-2.524, -1.055) | (-2.500, 0.250) | 1.305 | 0.858 | wrong peak at G0 |
| 0 | 623 | 1 | 34 | (756, 700) | (-1.165, 0.531) | (-0.625, -2.125) | 2.710 | 0.843 | wrong peak at G1 |
| 0 | 838 | 0 | 46 | (1076, 900) | (0.534, 3.097) | (0.500, 4.125) | 1.029 | 0.925 | wrong peak at G0 |
| 1 | 97 | 1 | 5 | (844, 100) | (-0.624, -3.678) | (1.625, -5.500) | 2.894 | 0.824 | wrong peak at G0 |
| 1 | 119 | 1 | 6 | (1076, 100) | (-0.563, -1.155) | (-0.500, 0.375) | 1.532 | 0.832 | wrong peak at G0 |
| 1 | 244 | 0 | 13 | (596, 300) | (4.493, -0.367) | (4.500, 0.125) | 0.492 | 0.960 | wrong peak at G0 |
| 1 | 568 | 0 | 31 | (276, 700) | (2.338, -0.501) | (-0.500, 9.375) | 10.276 | 0.720 | wrong coarse peak (G2) |
| 1 | 596 | 0 | 33 | (560, 654) | (1.185, 0.371) | (2.500, 0.125) | 1.338 | 0.710 | wrong peak at G0 |
| 1 | 597 | 1 | 33 | (560, 654) | (0.018, -2.849) | (1.750, -3.250) | 1.778 | 0.692 | wrong peak at G0 |
| 1 | 624 | 0 | 34 | (684, 746) | (1.374, -0.224) | (1.500, 0.000) | 0.257 | 0.952 | sub-pixel bias |
| 1 | 641 | 1 | 35 | (916, 700) | (-1.524, -4.915) | (-1.500, -3.875) | 1.041 | 0.890 | wrong peak at G0 |
| 1 | 680 | 0 | 37 | (1200, 746) | (0.964, -0.649) | (2.625, -0.375) | 1.684 | 0.588 | wrong peak at G0 |
| 1 | 870 | 0 | 48 | (1324, 900) | (2.443, 2.929) | (2.500, 1.750) | 1.181 | 0.806 | wrong peak at G0 |
| 2 | 24 | 0 | 1 | (204, 100) | (3.242, 1.429) | (5.125, 0.375) | 2.158 | 0.830 | wrong peak at G0 |
| 2 | 222 | 0 | 12 | (364, 300) | (-0.772, -3.748) | (1.000, -5.625) | 2.581 | 0.842 | wrong peak at G0 |
| 2 | 393 | 1 | 21 | (240, 546) | (0.142, -2.455) | (-0.125, -2.500) | 0.271 | 0.948 | wrong peak at G0 |
| 2 | 399 | 1 | 22 | (400, 454) | (3.691, 1.105) | (4.125, 0.875) | 0.491 | 0.885 | wrong peak at G1 |
| 2 | 428 | 0 | 23 | (560, 546) | (1.065, -1.901) | (2.125, -1.875) | 1.060 | 0.796 | wrong coarse peak (G2) |
| 2 | 596 | 0 | 33 | (560, 654) | (3.190, -3.594) | (4.625, -3.750) | 1.444 | 0.680 | wrong peak at G0 |
| 2 | 597 | 1 | 33 | (560, 654) | (-0.281, -3.062) | (0.125, -3.250) | 0.447 | 0.890 | wrong peak at G1 |
| 3 | 151 | 1 | 8 | (1324, 100) | (1.434, -1.830) | (1.375, -2.125) | 0.300 | 0.946 | wrong peak at G0 |
| 3 | 169 | 1 | 9 | (1484, 100) | (1.290, -2.699) | (3.000, -3.750) | 2.007 | 0.829 | wrong peak at G0 |
| 3 | 184 | 0 | 10 | (116, 254) | (-4.413, 1.250) | (-5.500, 1.125) | 1.095 | 0.738 | wrong peak at G0 |
| 3 | 294 | 0 | 16 | (1004, 300) | (-0.906, 5.480) | (1.000, 4.250) | 2.269 | 0.836 | wrong peak at G0 |
| 3 | 295 | 1 | 16 | (1004, 300) | (3.136, 0.574) | (5.000, 3.625) | 3.575 | 0.788 | wrong peak at G0 |
| 3 | 442 | 0 | 24 | (756, 500) | (-4.448, 5.140) | (-4.500, 6.125) | 0.986 | 0.882 | wrong peak at G0 |
| 3 | 470 | 0 | 26 | (1040, 454) | (-4.529, 5.123) | (-3.875, 5.000) | 0.665 | 0.860 | wrong peak at G1 |
| 3 | 492 | 0 | 27 | (1164, 500) | (-4.644, 1.421) | (-3.625, 1.500) | 1.022 | 0.821 | wrong peak at G0 |
| 3 | 600 | 0 | 33 | (524, 700) | (-2.575, 0.858) | (-2.625, -0.125) | 0.985 | 0.849 | wrong peak at G0 |
| 3 | 668 | 0 | 37 | (1200, 654) | (-2.616, 1.132) | (-1.875, 0.875) | 0.784 | 0.767 | wrong peak at G1 |
| 3 | 859 | 1 | 47 | (1164, 946) | (4.937, -4.296) | (3.500, -5.750) | 2.044 | 0.609 | wrong peak at G0 |
| 3 | 892 | 0 | 49 | (1556, 900) | (-0.676, 1.538) | (-1.250, -2.250) | 3.831 | 0.810 | edge of frame |
| 4 | 3 | 1 | 0 | (80, 54) | (0.092, 3.078) | (1.625, 2.750) | 1.568 | 0.719 | wrong peak at G0 |
| 4 | 96 | 0 | 5 | (844, 100) | (-2.636, -1.403) | (-0.625, -2.625) | 2.353 | 0.827 | wrong peak at G0 |
| 4 | 272 | 0 | 15 | (880, 254) | (-0.234, -0.879) | (0.125, -1.000) | 0.379 | 0.902 | wrong peak at G1 |
| 4 | 357 | 1 | 19 | (1520, 346) | (1.310, -0.495) | (2.375, -0.375) | 1.071 | 0.633 | wrong peak at G0 |
| 4 | 371 | 1 | 20 | (116, 500) | (-2.658, 2.144) | (-3.375, 5.625) | 3.555 | 0.843 | wrong peak at G0 |
| 4 | 399 | 1 | 22 | (400, 454) | (-1.955, -1.120) | (-0.250, -1.500) | 1.747 | 0.685 | wrong peak at G0 |
| 4 | 713 | 1 | 39 | (1556, 700) | (0.537, 3.273) | (0.500, 4.125) | 0.853 | 0.899 | edge of frame |
| 4 | 723 | 1 | 40 | (80, 854) | (-1.070, 0.453) | (0.625, 0.250) | 1.707 | 0.692 | wrong peak at G0 |
| 5 | 151 | 1 | 8 | (1324, 100) | (1.405, -5.397) | (1.375, -6.125) | 0.728 | 0.863 | wrong peak at G0 |
| 5 | 335 | 1 | 18 | (1396, 300) | (2.681, -1.196) | (2.500, -1.375) | 0.255 | 0.975 | sub-pixel bias |
| 5 | 514 | 0 | 28 | (1396, 500) | (3.492, -1.157) | (3.500, 0.250) | 1.407 | 0.849 | wrong peak at G0 |
| 5 | 596 | 0 | 33 | (560, 654) | (1.828, -3.079) | (2.125, -3.250) | 0.343 | 0.930 | wrong peak at G1 |
| 5 | 748 | 0 | 41 | (276, 900) | (-0.829, -0.237) | (-0.500, -3.125) | 2.906 | 0.833 | wrong peak at G1 |
| 5 | 753 | 1 | 41 | (240, 946) | (-2.291, -1.719) | (-1.875, -1.750) | 0.417 | 0.946 | wrong coarse peak (G2) |
| 5 | 795 | 1 | 44 | (720, 854) | (-1.534, -5.351) | (-0.875, -5.500) | 0.675 | 0.772 | wrong peak at G0 |
| 5 | 816 | 0 | 45 | (844, 900) | (-0.733, -1.863) | (1.250, -3.625) | 2.653 | 0.836 | wrong peak at G0 |
| 5 | 892 | 0 | 49 | (1556, 900) | (-1.200, 0.597) | (-1.500, -2.500) | 3.111 | 0.809 | edge of frame |
| 6 | 96 | 0 | 5 | (844, 100) | (1.269, -0.333) | (3.125, -1.625) | 2.261 | 0.837 | wrong peak at G0 |
| 6 | 257 | 1 | 14 | (756, 254) | (3.474, -1.352) | (2.875, -1.500) | 0.617 | 0.742 | wrong peak at G0 |
| 6 | 276 | 0 | 15 | (844, 300) | (3.502, 0.589) | (3.500, -0.125) | 0.714 | 0.882 | wrong peak at G0 |
| 6 | 294 | 0 | 16 | (1004, 300) | (3.522, -1.355) | (5.875, -3.375) | 3.101 | 0.830 | wrong peak at G0 |
| 6 | 345 | 1 | 19 | (1520, 254) | (-0.644, 3.299) | (0.375, 3.125) | 1.033 | 0.724 | wrong peak at G1 |
| 6 | 353 | 1 | 19 | (1556, 300) | (-0.552, 3.092) | (0.250, 0.750) | 2.476 | 0.813 | edge of frame |
| 6 | 699 | 1 | 38 | (1360, 746) | (5.114, -2.080) | (6.125, -2.375) | 1.053 | 0.766 | wrong coarse peak (G2) |
| 6 | 723 | 1 | 40 | (80, 854) | (1.688, 3.003) | (2.125, 2.750) | 0.505 | 0.872 | wrong peak at G1 |
| 7 | 25 | 1 | 1 | (204, 100) | (1.291, 4.577) | (2.500, 4.500) | 1.212 | 0.821 | wrong peak at G0 |
| 7 | 169 | 1 | 9 | (1484, 100) | (3.385, 2.624) | (5.375, 1.250) | 2.418 | 0.831 | wrong peak at G0 |
| 7 | 313 | 1 | 17 | (1164, 300) | (-0.958, 2.367) | (0.750, -1.000) | 3.775 | 0.658 | wrong peak at G1 |
| 7 | 398 | 0 | 22 | (400, 454) | (-0.240, 1.142) | (0.125, 1.000) | 0.392 | 0.927 | wrong peak at G1 |
| 7 | 460 | 0 | 25 | (916, 500) | (1.646, -0.043) | (1.500, -0.250) | 0.254 | 0.983 | sub-pixel bias |
| 7 | 500 | 0 | 27 | (1200, 546) | (1.120, 1.974) | (2.125, 1.750) | 1.030 | 0.793 | wrong coarse peak (G2) |
| 7 | 514 | 0 | 28 | (1396, 500) | (2.510, -0.637) | (2.500, 0.125) | 0.762 | 0.920 | wrong peak at G0 |
| 7 | 698 | 0 | 38 | (1360, 746) | (1.303, 2.060) | (2.125, 2.000) | 0.824 | 0.861 | wrong coarse peak (G2) |
| 8 | 169 | 1 | 9 | (1484, 100) | (-2.635, -1.621) | (-0.375, -3.500) | 2.940 | 0.828 | wrong peak at G0 |
| 8 | 344 | 0 | 19 | (1520, 254) | (2.045, 1.190) | (3.625, 0.750) | 1.641 | 0.701 | wrong peak at G0 |
| 8 | 420 | 0 | 23 | (524, 500) | (-0.775, 0.596) | (1.125, -1.375) | 2.738 | 0.832 | wrong peak at G0 |
| 8 | 550 | 0 | 30 | (116, 700) | (-1.170, 0.784) | (-0.625, -2.125) | 2.959 | 0.839 | wrong peak at G1 |
| 8 | 780 | 0 | 43 | (524, 900) | (-1.162, 0.652) | (5.375, -0.250) | 6.599 | 0.497 | wrong peak at G1 |
| 9 | 101 | 1 | 5 | (916, 100) | (3.143, -2.210) | (3.625, -4.125) | 1.975 | 0.855 | wrong peak at G1 |
| 9 | 231 | 1 | 12 | (400, 346) | (0.745, 1.853) | (2.125, 1.750) | 1.384 | 0.691 | wrong coarse peak (G2) |
| 9 | 258 | 0 | 14 | (684, 300) | (3.493, -0.510) | (3.500, 0.125) | 0.635 | 0.819 | wrong peak at G0 |
| 9 | 596 | 0 | 33 | (560, 654) | (0.410, 4.456) | (1.500, 4.250) | 1.110 | 0.720 | wrong peak at G0 |
| 9 | 795 | 1 | 44 | (720, 854) | (3.696, 1.081) | (4.125, 0.875) | 0.476 | 0.893 | wrong peak at G1 |
| 9 | 839 | 1 | 46 | (1076, 900) | (0.553, -0.769) | (0.500, 0.125) | 0.895 | 0.889 | wrong peak at G0 |


## Earlier run

The first full run used a 21 x 12 region list, 126 pixels a job. It reported
the same search figures, but only 560 of 1,040 region jobs matched the sums
taken from the frame. Every job whose x origin was not a multiple of four
needed a tile of 132 pixels after rounding and ended TILE_TOO_LARGE. We
changed the list to 20 x 12 so that every origin is a multiple of four, and
made the run fail when any region job differs.

| Run | Region jobs | Equal to the frame sums |
|---|---|---|
| 21 x 12 list, 13 jobs a row | 1,040 | 560 |
| 20 x 12 list, 14 jobs a row | 1,120 | 1,120 |

The run exits with status 1 when the share is below 98% or a region job
differs. With a per-half translation of 30 pixels, beyond the search reach,
one sheet gave 84.56% and the run failed as it should
(`python3 -m model.accuracy --settings tests/cases/sheets/out_of_reach.json --sheets 1 --jobs 3`).

## Not covered

- The frames enter the model as good pixel FIFO records. The link encoder and
  the reference receiver are not in this run.
- A is the identity in every job, and no search uses a non-trivial A.
- The run used three processes. The bound of about 20 minutes on 12 cores was
  not measured there, but ten sheets took 118 s on three.
