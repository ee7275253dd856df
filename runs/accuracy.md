# Tie-point accuracy on synthetic sheets

We ran the bit-exact model on ten synthetic sheets and compared every search
position with the known distortion of its stamp. The target of the
specification is met on flat sheets (99.13% of tie-points within a quarter
pixel) and, with the curvature term, on sheets whose labels are bent
(98.26%). Without the term the bent sheets give 59.47%.

| Sheets | Job tables | Within 0.25 G0 pixel | Run |
|---|---|---|---|
| flat | A identity, K = 0 | 8,922 of 9,000 (99.13%) | 882a980, repeated on 613f99b |
| curved | with the term | 8,843 of 9,000 (98.26%) | 613f99b |
| curved | affine only, K = 0 | 5,352 of 9,000 (59.47%) | 613f99b |
| curved | with the term, word 11 ignored (1.0 image) | 54 of 9,000 (0.60%) | 613f99b |

## Flat sheets

```
python3 -m model.accuracy --sheets 10 --jobs 3
```

The run used commit 882a980 with no model source modified, three worker
processes, and took 118 s of wall time. The model itself took at most 5.6 s
for a sheet of 900 searches and 112 region jobs. The sheets come from
`tests/cases/sheets/full.json` (seed 1).

### Set-up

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

### Results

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

### Misses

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


### Earlier run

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

### Not covered

- The frames enter the model as good pixel FIFO records. The link encoder and
  the reference receiver are not in this run.
- A is the identity in every job of the flat sheets. The curved sheets below
  use A10.
- The run used three processes. The bound of about 20 minutes on 12 cores was
  not measured there, but ten sheets took 118 s on three.

### Repeat on 613f99b

`make accuracy MODEL_JOBS=3` on commit 613f99b, which reads the flat settings
through the new curved code paths, gave 8,922 of 9,000 (99.13%) again, with
the same histogram and the same list of 78 misses as above (compared line by
line), in 37 s of wall time on three processes.

## Curved sheets

```
python3 -m model.accuracy --settings tests/cases/sheets/curved.json --sheets 10 --jobs 3
```

This is the second run of `make accuracy MODEL_JOBS=3` on commit 613f99b,
with no model source modified. It took 65 s of wall time on three worker
processes, and the model took at most 2.3 s per sheet and job table. Both
runs of the target together took 1 min 43 s. The bound of a few minutes on
12 processes was not measured, because this machine was shared. A repeat of
the target on 0089477, whose model changes are comments only, gave the same
figures for both runs in 1 min 36 s.

### Set-up

- The sheets of `tests/cases/sheets/curved.json` are those of `full.json`
  (seed 1, the same stamps, affine distortions, blur and noise), and every
  label is bent in y by c (x - x_c)^2 after its affine distortion, with x_c
  the nominal centre column of the label. The bow of a label over 60 G0
  pixels of x is drawn from 1 to 2 pixels with a random sign. It is the same
  on every sheet, and the host knows it.
- The G2 list covers tx 0 to 15, at most 60 G0 pixels, so every level's list
  stays within the specification's bound of 2 G0 pixels. The run checks every
  template against the bound and stops if one exceeds it. Over the 900
  templates the largest bow of a template's lists has a median of 1.45 and a
  maximum of 1.993 G0 pixels. The G0 lists span at most 40 G0 pixels, so
  their own bow stays below 0.9 pixel.
- The templates are those of the flat run, taken from the flat reference.
  Each sheet is searched with three job tables:

| Job tables | Word 11 | A10 and Oy | Boxes |
|---|---|---|---|
| with the term | K = c at 24 fraction bits | the term's shift and shear of the label's bend | A t and the term, per level |
| affine only | 0 | least-squares line of the bend over the G0 list | A t |
| 1.0 image | cleared in the tables with the term | as with the term | as with the term |

- A position is the displacement of the template centre that the job's
  transform predicts plus the search result, and it is compared with the
  truth of the tie-point.
- The run fails when the share with the term is below 98%, when the
  affine-only share is above 90%, when a region job differs from the sums
  taken from the frame, when an OK record with the term lacks CURVED or when a
  record with K = 0 has it. We call the affine-only result a clear miss at
  90% or less, at least 10% of tie-points outside a quarter pixel, which is
  five times what the target allows.

The first bows we chose, 1 to 2 pixels on the 1.0 lists, already made the
affine-only result miss clearly, so the bows and lists were not changed.

### Results

```
Label bows 1 to 2 G0 pixels over 60 pixels of x; largest bow over a template's lists: median 1.45, largest 1.993 G0 pixels (limit 2)
Tie-points within 0.25 G0 pixel of the truth: 8843 of 9000 (98.26%), target 98% met
Error median 0.076, 95th percentile 0.180, 99th percentile 0.360 G0 pixel, 0 searches without a position
Region jobs equal to sums taken straight from the frame: 1120 of 1120
Affine only must stay at or below 90% within 0.25 pixel: 59.47%, met
```

| Job tables | Within 0.25 G0 pixel | Median error | Without a position | CURVED records |
|---|---|---|---|---|
| with the term | 8,843 (98.26%) | 0.076 | 0 | 9,000 |
| affine only | 5,352 (59.47%) | 0.227 | 0 | 0 |
| 1.0 image | 54 (0.60%) | 1.930 | 1,480 | 0 |

| Error (G0 pixel) | Flat, with A identity | Curved, with the term |
|---|---|---|
| 0 to 0.0625 | 3753 | 3428 |
| 0.0625 to 0.125 | 4157 | 3922 |
| 0.125 to 0.1875 | 933 | 1252 |
| 0.1875 to 0.25 | 79 | 241 |
| 0.25 to 0.5 | 14 | 90 |
| 0.5 to 1 | 14 | 17 |
| 1 to 2 | 26 | 23 |
| 2 to 4 | 22 | 26 |
| above 4 | 2 | 1 |

| Cause | Flat | With the term | Affine only | 1.0 image |
|---|---|---|---|---|
| sub-pixel bias | 3 | 61 | 3,292 | 1,556 |
| wrong peak at G0 | 47 | 66 | 102 | 2,631 |
| wrong peak at G1 | 17 | 19 | 31 | 1,942 |
| wrong coarse peak (G2) | 7 | 2 | 12 | 808 |
| edge of frame | 4 | 9 | 211 | 529 |
| no candidate (blanked or flat) | 0 | 0 | 0 | 1,480 |
| all | 78 | 157 | 3,648 | 8,946 |

Without the term, the bow left over after the best line moves the
correlation peak by about a quarter pixel (median error 0.227), and most
tie-points miss by sub-pixel bias. The 1.0 image reads the tables with the
term's shift and shear in A10 and Oy but without the term, so its points sit
up to several pixels from the print, and 1,480 searches end NO_CANDIDATE.

### Misses with the term

The curved sheets miss 157 tie-points against 78 on the flat sheets. Most of
the increase is sub-pixel bias (61 against 3), errors of 0.253 to 0.627
pixel after correct coarse steps. We ran the same ten sheets with other
settings (none of them committed) to find where the loss comes from:

| Settings | With the term | Affine only | 1.0 image | Flat sheets | Commit |
|---|---|---|---|---|---|
| bows 1 to 2 pixels (curved.json) | 98.26% | 59.47% | 0.60% | 99.13% | 613f99b |
| bows 0.5 to 1 pixel | 99.02% | 95.61% | 2.56% | 99.13% | 46edfaf |
| bows 0.01 to 0.02 pixel | 99.16% | 99.12% | 99.18% | 99.13% | 5c8f1b1 |
| bows 1 to 2 pixels, no translation of stamps or halves | 99.92% | 47.66% | 0.18% | 99.90% | 46edfaf |

- At small bows the run with the term matches the flat sheets, so the
  host's transforms add no measurable error of their own.
- Without translations the curved sheets with the term do as well as the
  flat ones, although their lists still sample the print at fractions that
  vary along the bow. The extra loss of the curved sheets therefore comes
  with the labels' translation.
- The bend is fixed to the nominal centre column of each label, so a label
  printed s pixels off in x sees an extra slope 2 c s in y, up to 0.027
  (a quarter pixel over 10 pixels of x) with c = 1/450 and s = 6. Neither the
  term nor A10 can carry it, because the host does not know s. We take this
  to be the likely cause, but no run removed that slope alone.
- The misses are spread over the three tie-point columns of a label (33, 57
  and 67 at 36, 72 and 108 pixels from its left edge), which fits a slope
  that does not depend on the column. The sub-pixel errors are as large in x
  as in y (mean 0.22 and 0.18 pixel).

With bows of 0.5 to 1 pixel the affine-only result (95.61%) does not miss
clearly by our limit, and that run failed with exit status 1, as it should.

| Sheet | Job | Half | Stamp | Centre (x, y) | Truth | Result | Error | NCC | Cause |
|---|---|---|---|---|---|---|---|---|---|
| 0 | 75 | 1 | 4 | (720, 54) | (1.796, 2.940) | (2.125, 2.875) | 0.335 | 0.918 | wrong peak at G1 |
| 0 | 267 | 1 | 14 | (720, 346) | (2.364, 1.243) | (2.625, 1.375) | 0.293 | 0.974 | sub-pixel bias |
| 0 | 285 | 1 | 15 | (880, 346) | (1.320, 1.575) | (2.375, 1.875) | 1.097 | 0.605 | wrong peak at G0 |
| 0 | 345 | 1 | 19 | (1520, 254) | (0.127, -0.907) | (1.500, -1.125) | 1.390 | 0.694 | wrong peak at G0 |
| 0 | 492 | 0 | 27 | (1164, 500) | (-0.607, -1.254) | (1.125, 0.837) | 2.715 | 0.783 | wrong peak at G0 |
| 0 | 533 | 1 | 29 | (1556, 500) | (2.144, 4.347) | (2.000, 4.118) | 0.271 | 0.986 | edge of frame |
| 0 | 537 | 1 | 29 | (1520, 546) | (1.994, 1.518) | (2.250, 1.625) | 0.278 | 0.973 | wrong peak at G0 |
| 0 | 568 | 0 | 31 | (276, 700) | (-2.524, -2.588) | (-2.500, -1.647) | 0.941 | 0.890 | wrong peak at G0 |
| 0 | 623 | 1 | 34 | (756, 700) | (-1.165, 2.068) | (-0.500, -0.483) | 2.636 | 0.842 | wrong peak at G1 |
| 0 | 824 | 0 | 45 | (880, 946) | (-2.191, 2.383) | (-1.875, 2.375) | 0.316 | 0.965 | wrong coarse peak (G2) |
| 1 | 97 | 1 | 5 | (844, 100) | (-0.624, -6.598) | (1.500, -7.821) | 2.451 | 0.824 | wrong peak at G0 |
| 1 | 119 | 1 | 6 | (1076, 100) | (-0.563, -3.604) | (-0.500, -2.402) | 1.204 | 0.847 | wrong peak at G0 |
| 1 | 331 | 1 | 18 | (1324, 300) | (0.769, 0.668) | (0.875, 3.978) | 3.312 | 0.760 | wrong peak at G0 |
| 1 | 491 | 1 | 27 | (1236, 454) | (-2.263, -5.249) | (-2.000, -5.320) | 0.272 | 0.943 | sub-pixel bias |
| 1 | 536 | 0 | 29 | (1520, 546) | (4.656, 0.173) | (5.250, 0.375) | 0.627 | 0.923 | sub-pixel bias |
| 1 | 597 | 1 | 33 | (560, 654) | (0.018, -2.849) | (1.625, -3.000) | 1.614 | 0.670 | wrong peak at G0 |
| 1 | 634 | 0 | 35 | (916, 654) | (4.149, 4.778) | (4.000, 4.548) | 0.274 | 0.956 | sub-pixel bias |
| 1 | 641 | 1 | 35 | (916, 700) | (-1.524, -3.316) | (-1.500, -2.132) | 1.185 | 0.884 | wrong peak at G0 |
| 1 | 695 | 1 | 38 | (1396, 700) | (3.232, -0.982) | (2.750, -4.681) | 3.730 | 0.821 | wrong peak at G1 |
| 1 | 870 | 0 | 48 | (1324, 900) | (2.443, 1.118) | (2.500, -0.210) | 1.329 | 0.822 | wrong peak at G0 |
| 2 | 24 | 0 | 1 | (204, 100) | (3.242, 0.074) | (5.250, -1.512) | 2.559 | 0.830 | wrong peak at G0 |
| 2 | 64 | 0 | 3 | (596, 100) | (3.413, -0.645) | (3.250, -0.872) | 0.279 | 0.963 | sub-pixel bias |
| 2 | 141 | 1 | 7 | (1200, 146) | (4.276, 0.393) | (4.625, 0.500) | 0.365 | 0.951 | sub-pixel bias |
| 2 | 185 | 1 | 10 | (116, 254) | (3.675, 2.512) | (2.375, 2.201) | 1.337 | 0.729 | wrong peak at G0 |
| 2 | 222 | 0 | 12 | (364, 300) | (-0.772, -5.842) | (1.000, -7.382) | 2.348 | 0.841 | wrong peak at G0 |
| 2 | 537 | 1 | 29 | (1520, 546) | (5.237, -0.378) | (5.500, -0.250) | 0.292 | 0.953 | sub-pixel bias |
| 2 | 587 | 1 | 32 | (436, 700) | (2.505, 1.903) | (2.375, 1.648) | 0.287 | 0.967 | wrong peak at G0 |
| 2 | 597 | 1 | 33 | (560, 654) | (-0.281, -3.062) | (0.125, -3.250) | 0.447 | 0.885 | wrong peak at G1 |
| 2 | 663 | 1 | 36 | (1040, 746) | (5.164, 1.617) | (4.875, 1.500) | 0.312 | 0.953 | sub-pixel bias |
| 2 | 673 | 1 | 37 | (1164, 700) | (4.467, 0.841) | (4.500, 0.294) | 0.548 | 0.915 | wrong peak at G0 |
| 2 | 760 | 0 | 42 | (436, 854) | (3.704, 2.354) | (3.500, 2.117) | 0.313 | 0.958 | sub-pixel bias |
| 2 | 817 | 1 | 45 | (844, 900) | (3.425, -3.354) | (5.500, -5.111) | 2.719 | 0.837 | wrong peak at G0 |
| 3 | 3 | 1 | 0 | (80, 54) | (-0.029, -1.245) | (1.750, -1.625) | 1.819 | 0.680 | wrong peak at G1 |
| 3 | 130 | 0 | 7 | (1236, 54) | (0.035, 7.000) | (-1.250, 6.799) | 1.301 | 0.747 | wrong peak at G1 |
| 3 | 137 | 1 | 7 | (1236, 100) | (4.282, -0.431) | (4.125, -0.666) | 0.283 | 0.957 | sub-pixel bias |
| 3 | 141 | 1 | 7 | (1200, 146) | (4.207, -3.659) | (4.625, -3.500) | 0.447 | 0.937 | sub-pixel bias |
| 3 | 143 | 1 | 7 | (1236, 146) | (4.146, -0.529) | (4.375, -0.791) | 0.348 | 0.916 | sub-pixel bias |
| 3 | 151 | 1 | 8 | (1324, 100) | (1.434, -3.161) | (1.375, -3.569) | 0.412 | 0.940 | wrong peak at G0 |
| 3 | 184 | 0 | 10 | (116, 254) | (-4.413, 3.238) | (-5.625, 3.208) | 1.213 | 0.716 | wrong peak at G0 |
| 3 | 185 | 1 | 10 | (116, 254) | (1.858, -1.864) | (0.625, -2.049) | 1.246 | 0.746 | wrong peak at G0 |
| 3 | 208 | 0 | 11 | (276, 300) | (-3.920, 4.872) | (-4.000, 5.114) | 0.254 | 0.974 | sub-pixel bias |
| 3 | 239 | 1 | 13 | (596, 254) | (3.449, 1.708) | (3.250, 1.474) | 0.307 | 0.954 | sub-pixel bias |
| 3 | 267 | 1 | 14 | (720, 346) | (2.351, -0.486) | (2.625, -0.375) | 0.295 | 0.971 | sub-pixel bias |
| 3 | 317 | 1 | 17 | (1236, 300) | (-0.576, -2.541) | (-0.500, -2.242) | 0.308 | 0.969 | wrong peak at G0 |
| 3 | 335 | 1 | 18 | (1396, 300) | (4.634, 0.475) | (4.500, 0.228) | 0.281 | 0.963 | sub-pixel bias |
| 3 | 339 | 1 | 18 | (1360, 346) | (4.670, -2.636) | (5.125, -2.500) | 0.475 | 0.941 | wrong peak at G0 |
| 3 | 443 | 1 | 24 | (756, 500) | (5.055, -6.872) | (5.125, -6.128) | 0.748 | 0.908 | wrong peak at G1 |
| 3 | 464 | 0 | 25 | (880, 546) | (-5.071, 3.141) | (-4.750, 3.250) | 0.339 | 0.974 | sub-pixel bias |
| 3 | 472 | 0 | 26 | (1076, 454) | (-4.501, 3.200) | (-4.750, 3.117) | 0.262 | 0.964 | sub-pixel bias |
| 3 | 590 | 0 | 32 | (400, 746) | (-3.126, 1.742) | (-3.375, 1.625) | 0.275 | 0.961 | sub-pixel bias |
| 3 | 713 | 1 | 39 | (1556, 700) | (0.503, -3.139) | (0.500, -2.002) | 1.137 | 0.889 | edge of frame |
| 3 | 788 | 0 | 43 | (560, 946) | (-5.102, 4.105) | (-5.375, 4.000) | 0.292 | 0.924 | sub-pixel bias |
| 3 | 832 | 0 | 46 | (1076, 854) | (-5.275, -1.011) | (-5.500, -1.291) | 0.360 | 0.940 | sub-pixel bias |
| 3 | 857 | 1 | 47 | (1236, 900) | (4.838, -1.945) | (4.625, -2.173) | 0.312 | 0.967 | sub-pixel bias |
| 3 | 861 | 1 | 47 | (1200, 946) | (4.865, -4.230) | (5.250, -4.125) | 0.399 | 0.948 | sub-pixel bias |
| 4 | 3 | 1 | 0 | (80, 54) | (0.092, 3.078) | (1.625, 2.750) | 1.568 | 0.729 | wrong peak at G0 |
| 4 | 272 | 0 | 15 | (880, 254) | (-0.234, -0.879) | (0.125, -1.000) | 0.379 | 0.903 | wrong peak at G1 |
| 4 | 357 | 1 | 19 | (1520, 346) | (1.310, -0.491) | (2.500, -0.250) | 1.214 | 0.678 | wrong peak at G0 |
| 4 | 399 | 1 | 22 | (400, 454) | (-1.955, -1.112) | (-0.250, -1.500) | 1.749 | 0.679 | wrong peak at G0 |
| 4 | 476 | 0 | 26 | (1040, 500) | (-3.938, 2.201) | (-3.750, 2.375) | 0.256 | 0.947 | sub-pixel bias |
| 4 | 514 | 0 | 28 | (1396, 500) | (-3.565, 0.084) | (-3.500, 0.854) | 0.772 | 0.934 | wrong peak at G0 |
| 4 | 590 | 0 | 32 | (400, 746) | (-4.070, 0.336) | (-4.375, 0.250) | 0.316 | 0.921 | sub-pixel bias |
| 4 | 662 | 0 | 36 | (1040, 746) | (-3.046, 3.222) | (-3.375, 3.125) | 0.343 | 0.952 | sub-pixel bias |
| 4 | 712 | 0 | 39 | (1556, 700) | (-2.928, -0.636) | (-2.875, -0.277) | 0.363 | 0.986 | edge of frame |
| 4 | 713 | 1 | 39 | (1556, 700) | (0.537, 1.082) | (0.500, 1.998) | 0.917 | 0.898 | edge of frame |
| 4 | 723 | 1 | 40 | (80, 854) | (-1.070, 0.451) | (0.750, -0.000) | 1.875 | 0.704 | wrong peak at G0 |
| 4 | 874 | 0 | 48 | (1396, 900) | (-2.528, 1.103) | (-2.500, 0.790) | 0.314 | 0.966 | wrong peak at G0 |
| 5 | 3 | 1 | 0 | (80, 54) | (3.362, -0.912) | (4.125, -1.125) | 0.792 | 0.836 | wrong peak at G1 |
| 5 | 25 | 1 | 1 | (204, 100) | (3.260, -2.648) | (5.000, -4.005) | 2.207 | 0.843 | wrong peak at G0 |
| 5 | 75 | 1 | 4 | (720, 54) | (-0.332, -1.082) | (0.125, -1.250) | 0.487 | 0.855 | wrong peak at G1 |
| 5 | 137 | 1 | 7 | (1236, 100) | (2.917, -0.975) | (2.750, -1.166) | 0.254 | 0.982 | sub-pixel bias |
| 5 | 141 | 1 | 7 | (1200, 146) | (2.806, -3.772) | (3.125, -3.625) | 0.351 | 0.963 | sub-pixel bias |
| 5 | 208 | 0 | 11 | (276, 300) | (3.012, 3.350) | (3.125, 3.114) | 0.262 | 0.990 | sub-pixel bias |
| 5 | 330 | 0 | 18 | (1324, 300) | (2.471, -5.214) | (2.625, -2.095) | 3.123 | 0.745 | wrong peak at G0 |
| 5 | 335 | 1 | 18 | (1396, 300) | (2.681, 1.666) | (2.500, 1.353) | 0.361 | 0.963 | wrong peak at G0 |
| 5 | 383 | 1 | 21 | (276, 454) | (3.638, -0.692) | (2.375, -1.086) | 1.323 | 0.740 | wrong peak at G0 |
| 5 | 393 | 1 | 21 | (240, 546) | (3.881, -3.345) | (4.125, -3.250) | 0.261 | 0.966 | sub-pixel bias |
| 5 | 514 | 0 | 28 | (1396, 500) | (3.492, 2.126) | (3.500, 2.854) | 0.727 | 0.917 | wrong peak at G0 |
| 5 | 713 | 1 | 39 | (1556, 700) | (3.475, -4.769) | (3.500, -4.502) | 0.269 | 0.981 | edge of frame |
| 5 | 781 | 1 | 43 | (524, 900) | (1.502, -7.572) | (1.625, -4.444) | 3.131 | 0.743 | wrong peak at G0 |
| 5 | 795 | 1 | 44 | (720, 854) | (-1.534, -5.354) | (-0.875, -5.500) | 0.675 | 0.762 | wrong peak at G0 |
| 5 | 799 | 1 | 44 | (684, 900) | (-1.561, -7.211) | (-1.500, -7.689) | 0.481 | 0.923 | wrong peak at G0 |
| 5 | 816 | 0 | 45 | (844, 900) | (-0.733, -3.366) | (1.250, -4.943) | 2.534 | 0.840 | wrong peak at G0 |
| 5 | 892 | 0 | 49 | (1556, 900) | (-1.200, 3.104) | (-1.500, 0.057) | 3.061 | 0.814 | edge of frame |
| 6 | 10 | 0 | 0 | (116, 100) | (2.250, 1.095) | (2.375, 0.835) | 0.288 | 0.989 | sub-pixel bias |
| 6 | 82 | 0 | 4 | (756, 100) | (4.349, -2.023) | (4.375, -1.770) | 0.254 | 0.956 | sub-pixel bias |
| 6 | 96 | 0 | 5 | (844, 100) | (1.269, 1.136) | (3.125, -0.171) | 2.270 | 0.831 | wrong peak at G0 |
| 6 | 97 | 1 | 5 | (844, 100) | (3.428, -2.538) | (5.375, -4.571) | 2.815 | 0.834 | wrong peak at G0 |
| 6 | 100 | 0 | 5 | (916, 100) | (1.144, 1.306) | (1.500, -0.922) | 2.256 | 0.828 | wrong peak at G1 |
| 6 | 137 | 1 | 7 | (1236, 100) | (2.614, 3.721) | (2.375, 3.334) | 0.455 | 0.960 | wrong peak at G0 |
| 6 | 190 | 0 | 10 | (116, 300) | (4.445, 4.962) | (4.375, 4.708) | 0.263 | 0.963 | sub-pixel bias |
| 6 | 194 | 0 | 10 | (80, 346) | (4.314, 1.724) | (4.625, 1.875) | 0.345 | 0.946 | sub-pixel bias |
| 6 | 208 | 0 | 11 | (276, 300) | (5.097, 4.894) | (5.250, 4.614) | 0.320 | 0.985 | sub-pixel bias |
| 6 | 238 | 0 | 13 | (596, 254) | (4.290, 5.433) | (4.125, 5.114) | 0.360 | 0.951 | sub-pixel bias |
| 6 | 245 | 1 | 13 | (596, 300) | (2.382, 0.992) | (2.375, 2.849) | 1.857 | 0.845 | wrong coarse peak (G2) |
| 6 | 263 | 1 | 14 | (756, 300) | (3.430, 2.117) | (3.375, 1.849) | 0.273 | 0.968 | sub-pixel bias |
| 6 | 272 | 0 | 15 | (880, 254) | (3.484, 0.487) | (4.375, 0.250) | 0.922 | 0.785 | wrong peak at G0 |
| 6 | 328 | 0 | 18 | (1396, 254) | (0.067, -3.154) | (-2.375, -3.095) | 2.443 | 0.735 | wrong peak at G1 |
| 6 | 339 | 1 | 18 | (1360, 346) | (4.331, -1.444) | (4.625, -1.375) | 0.302 | 0.953 | sub-pixel bias |
| 6 | 533 | 1 | 29 | (1556, 500) | (4.965, 6.759) | (4.750, 6.368) | 0.446 | 0.957 | edge of frame |
| 6 | 537 | 1 | 29 | (1520, 546) | (4.844, 3.448) | (5.375, 3.625) | 0.560 | 0.939 | wrong peak at G0 |
| 6 | 580 | 0 | 32 | (436, 654) | (5.110, 1.145) | (5.250, 0.913) | 0.271 | 0.900 | sub-pixel bias |
| 6 | 582 | 0 | 32 | (364, 700) | (5.008, -0.606) | (5.000, -0.337) | 0.269 | 0.954 | sub-pixel bias |
| 6 | 586 | 0 | 32 | (436, 700) | (4.966, 1.094) | (4.750, 0.788) | 0.374 | 0.964 | sub-pixel bias |
| 6 | 590 | 0 | 32 | (400, 746) | (4.843, -2.446) | (5.375, -2.250) | 0.567 | 0.939 | wrong peak at G0 |
| 6 | 598 | 0 | 33 | (596, 654) | (3.996, 5.891) | (3.750, 5.780) | 0.270 | 0.961 | sub-pixel bias |
| 6 | 662 | 0 | 36 | (1040, 746) | (4.009, 0.366) | (4.375, 0.500) | 0.389 | 0.958 | sub-pixel bias |
| 6 | 691 | 1 | 38 | (1324, 700) | (5.217, -1.065) | (7.000, -2.431) | 2.246 | 0.827 | wrong peak at G0 |
| 6 | 723 | 1 | 40 | (80, 854) | (1.688, 2.999) | (2.125, 2.875) | 0.454 | 0.872 | wrong peak at G1 |
| 6 | 734 | 0 | 40 | (80, 946) | (5.110, -0.564) | (6.625, -0.250) | 1.548 | 0.683 | wrong peak at G0 |
| 6 | 760 | 0 | 42 | (436, 854) | (5.833, 0.366) | (5.625, 0.117) | 0.325 | 0.935 | sub-pixel bias |
| 6 | 860 | 0 | 47 | (1200, 946) | (4.767, -1.662) | (4.500, -1.750) | 0.281 | 0.962 | sub-pixel bias |
| 6 | 888 | 0 | 49 | (1484, 900) | (5.200, 2.956) | (6.625, 4.933) | 2.436 | 0.806 | wrong peak at G0 |
| 6 | 898 | 0 | 49 | (1556, 946) | (5.127, 4.730) | (4.875, 4.807) | 0.263 | 0.887 | edge of frame |
| 7 | 25 | 1 | 1 | (204, 100) | (1.291, 7.245) | (3.250, 5.995) | 2.324 | 0.832 | wrong peak at G0 |
| 7 | 30 | 0 | 1 | (204, 146) | (-1.356, -2.164) | (-1.125, -2.012) | 0.277 | 0.967 | sub-pixel bias |
| 7 | 79 | 1 | 4 | (684, 100) | (3.434, 0.185) | (3.375, -0.428) | 0.616 | 0.909 | wrong peak at G0 |
| 7 | 141 | 1 | 7 | (1200, 146) | (3.884, -0.142) | (4.125, -0.000) | 0.279 | 0.954 | sub-pixel bias |
| 7 | 313 | 1 | 17 | (1164, 300) | (-0.958, -0.128) | (-1.125, -0.492) | 0.400 | 0.940 | wrong peak at G1 |
| 7 | 339 | 1 | 18 | (1360, 346) | (0.780, 3.410) | (1.125, 3.500) | 0.356 | 0.958 | wrong peak at G0 |
| 7 | 344 | 0 | 19 | (1520, 254) | (1.318, 3.084) | (2.250, 2.875) | 0.955 | 0.772 | wrong peak at G1 |
| 7 | 398 | 0 | 22 | (400, 454) | (-0.240, 1.142) | (0.125, 1.000) | 0.392 | 0.916 | wrong peak at G1 |
| 7 | 403 | 1 | 22 | (364, 500) | (2.466, 2.649) | (2.500, 2.317) | 0.334 | 0.938 | wrong peak at G0 |
| 7 | 438 | 0 | 24 | (684, 500) | (3.452, -0.814) | (3.375, -1.096) | 0.292 | 0.964 | sub-pixel bias |
| 7 | 514 | 0 | 28 | (1396, 500) | (2.510, 2.485) | (2.500, 2.854) | 0.368 | 0.963 | wrong peak at G0 |
| 7 | 536 | 0 | 29 | (1520, 546) | (-0.992, 1.206) | (-1.250, 1.125) | 0.270 | 0.954 | sub-pixel bias |
| 7 | 604 | 0 | 33 | (596, 700) | (3.095, 6.115) | (3.250, 5.905) | 0.261 | 0.979 | sub-pixel bias |
| 7 | 658 | 0 | 36 | (1076, 700) | (2.813, 7.133) | (2.625, 6.912) | 0.290 | 0.977 | sub-pixel bias |
| 7 | 731 | 1 | 40 | (116, 900) | (3.419, 0.528) | (3.500, 0.092) | 0.443 | 0.920 | wrong peak at G0 |
| 7 | 761 | 1 | 42 | (436, 854) | (4.503, 4.663) | (4.375, 4.433) | 0.263 | 0.953 | sub-pixel bias |
| 8 | 68 | 0 | 3 | (560, 146) | (3.077, 0.139) | (3.375, 0.250) | 0.317 | 0.961 | sub-pixel bias |
| 8 | 112 | 0 | 6 | (1076, 54) | (3.801, -0.891) | (3.625, -1.086) | 0.263 | 0.952 | sub-pixel bias |
| 8 | 169 | 1 | 9 | (1484, 100) | (-2.635, 0.892) | (-0.625, -1.444) | 3.082 | 0.832 | wrong peak at G0 |
| 8 | 276 | 0 | 15 | (844, 300) | (2.467, -4.515) | (2.500, -4.781) | 0.269 | 0.940 | wrong peak at G0 |
| 8 | 328 | 0 | 18 | (1396, 254) | (-0.601, -3.338) | (-2.500, -3.345) | 1.899 | 0.722 | wrong peak at G0 |
| 8 | 344 | 0 | 19 | (1520, 254) | (2.045, 1.182) | (3.625, 0.875) | 1.610 | 0.733 | wrong peak at G0 |
| 8 | 392 | 0 | 21 | (240, 546) | (4.283, -1.673) | (4.000, -1.750) | 0.294 | 0.957 | sub-pixel bias |
| 8 | 420 | 0 | 23 | (524, 500) | (-0.775, -1.706) | (1.375, -2.081) | 2.183 | 0.817 | wrong peak at G0 |
| 8 | 508 | 0 | 28 | (1396, 454) | (3.556, 3.989) | (3.375, 3.729) | 0.317 | 0.951 | sub-pixel bias |
| 8 | 514 | 0 | 28 | (1396, 500) | (3.480, 4.015) | (3.500, 4.854) | 0.839 | 0.928 | wrong peak at G0 |
| 8 | 537 | 1 | 29 | (1520, 546) | (-2.398, -5.014) | (-2.625, -5.125) | 0.253 | 0.954 | sub-pixel bias |
| 8 | 551 | 1 | 30 | (116, 700) | (-3.119, -5.955) | (-3.625, -9.111) | 3.196 | 0.807 | wrong peak at G1 |
| 8 | 586 | 0 | 32 | (436, 700) | (2.660, -0.126) | (2.500, -0.462) | 0.372 | 0.959 | wrong peak at G0 |
| 8 | 780 | 0 | 43 | (524, 900) | (-1.162, 3.634) | (5.375, 2.423) | 6.648 | 0.498 | wrong peak at G1 |
| 8 | 853 | 1 | 47 | (1164, 900) | (-0.472, -3.529) | (-0.375, -0.423) | 3.108 | 0.742 | wrong peak at G0 |
| 8 | 866 | 0 | 48 | (1360, 854) | (-1.775, -1.415) | (-0.500, -1.625) | 1.292 | 0.728 | wrong peak at G0 |
| 9 | 141 | 1 | 7 | (1200, 146) | (4.545, 2.099) | (4.875, 2.250) | 0.362 | 0.930 | sub-pixel bias |
| 9 | 273 | 1 | 15 | (880, 254) | (4.323, 0.863) | (5.500, 0.625) | 1.201 | 0.731 | wrong peak at G0 |
| 9 | 393 | 1 | 21 | (240, 546) | (1.877, 2.207) | (2.125, 2.375) | 0.300 | 0.961 | sub-pixel bias |
| 9 | 532 | 0 | 29 | (1556, 500) | (2.935, 5.306) | (2.750, 5.080) | 0.292 | 0.977 | edge of frame |
| 9 | 565 | 1 | 31 | (204, 700) | (2.874, -2.632) | (2.750, -2.891) | 0.287 | 0.971 | sub-pixel bias |
| 9 | 596 | 0 | 33 | (560, 654) | (0.410, 4.456) | (1.375, 4.250) | 0.987 | 0.720 | wrong peak at G0 |
| 9 | 618 | 0 | 34 | (684, 700) | (-0.983, -0.452) | (1.250, -0.493) | 2.233 | 0.810 | wrong peak at G0 |
| 9 | 761 | 1 | 42 | (436, 854) | (4.803, 2.800) | (4.625, 2.558) | 0.300 | 0.942 | sub-pixel bias |
| 9 | 795 | 1 | 44 | (720, 854) | (3.696, 1.065) | (4.125, 0.875) | 0.469 | 0.884 | wrong peak at G1 |
| 9 | 839 | 1 | 46 | (1076, 900) | (0.553, 1.422) | (0.500, 2.250) | 0.830 | 0.914 | wrong peak at G0 |
| 9 | 888 | 0 | 49 | (1484, 900) | (3.363, 1.316) | (5.000, 3.558) | 2.776 | 0.797 | wrong peak at G0 |

### Seen failing

- With bows of 0.5 to 1 pixel on ten sheets, the affine-only share was
  95.61%, and the run failed on the 90% limit with exit status 1.
- With bows of 0.01 to 0.02 pixel on two sheets, the affine-only share was
  99.06% and the run failed with "affine only 99.06% within 0.25 pixel,
  above 90%: the bows do not show the term" and exit status 1. On ten sheets
  it gave 99.12% and the same failure line.
- With the curved settings and a per-half translation of 30 pixels, one
  sheet gave 52.22% with the term and the run failed with exit status 1.
- The CURVED and region checks were not seen failing in this run. The model
  tests check CURVED against the specification's cases.

### Not covered

- The host knows every bend exactly. A label whose curvature differs from
  its K was not run.
- The bend is about the nominal centre column of the label and does not move
  with the print's translation.
- The G0 lists reach a bow of at most 0.9 pixel. Only the G2 lists come near
  the bound of 2 pixels.
- A00, A01 and A11 stay at 1.0 and 0, as on the flat sheets.
