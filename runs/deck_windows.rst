The slice's DRC deck over seeded window draws
=============================================

Sign-off's drc check on ASAP7 runs the flow's KLayout deck on 36 of the slice's 162 windows in
a run, and ``--seed N`` draws others. The slice's final layout (GDS sha256 61e4b0d5..., the
same file as the released build) was checked in eight further draws, one at a time and on
three threads::

    signoff run signoff/wdec_slice.toml --only drc --seed N -j 3 -D build=BUILD --out OUT

The default draw is the one that the whole sign-off of the release made. A later whole
sign-off on the same GDS drew the same 36 windows (the script places its clips on the same
cells) and counted the same 21,402 stock markers. flow/deck_windows.py places the windows of
each run and adds them up::

    python3 flow/deck_windows.py --gds GDS [LABEL=]OUT/drc ...

Placing a window
----------------

A run leaves one clip a window (``OUT/drc/windowK.gds``), flattened into the top cell. The
clip keeps whole every shape that touches the window, so it does not show the window's edges
directly. Every via keeps its drawn size (V1 is 18 x 18 nm in all 15,254 of window 0), the M5
straps run the whole height of the die and the M6 straps its whole width, and V0 and the cell
layers follow whole rows of cells. The centers of the V1 to V5 shapes (GDS layers 21, 25, 35,
45 and 55) are the reliable part, and they lie within 0.70 um of exactly one cell of this
grid:

==================  =========================================================
Grid property       Value
==================  =========================================================
extent              the GDS top cell's box, x 1.080 to 85.212 um, y 0 to 172.530 um
cells               9 columns (west to east) by 18 rows (south to north)
cell size           9.348 x 9.585 um (the extent in equal steps of at most 10 um)
margin              1.0 um, against 0.702 um seen at most
==================  =========================================================

The extent is not the DEF die (x 0 to 86.292 um). The GDS has no shape west of 1.08 um or east
of 85.212 um, where the power straps end. On a 10 um grid from the die's origin the clips do
not fit, and the clip at x 65.9 to 74.5 um of seed 1 would lie across two cells. The rule was
checked in three ways. The deck's own stock markers in each window's marker database of the
release run lie in the same cell as its vias, to within 0.09 of a cell. No run has two clips
in one cell. The report's note of 162 windows matches the grid's 9 x 18. Since a run with
``--only drc`` records no GDS hash in its report, the script also holds every via of every
clip to the GDS given and stops on one that the layout lacks.

A check of this kind must be seen to fail. On the release run's folder alone the script
reported the windows left over and exited 1::

    read 36 of 162 windows in 1 runs
    FAIL: 126 windows unread: 0,0 0,1 0,2 0,3 0,4 0,5 0,6 0,7 0,8 0,9 0,10 ...

Given the top's GDS instead of the slice's, it stopped on the release report's GDS hash
(exit 1). A folder whose run had not finished was refused for its missing report.

Runs
----

Every run passed its drc check with no marker beyond the stock classes. The stock markers
(in 11 rules that stock blocks break too) change with the windows drawn.

=======  =====  =======  ===========  =============  =============  =========  ========
Mark     Seed   Windows  New windows  Beyond stock   Stock markers  drc check  Wall time
=======  =====  =======  ===========  =============  =============  =========  ========
0        none   36       36           0              21,402         864 s      (release)
1        1      36       20           0              20,578         1,026 s    17.1 min
2        2      36       11           0              20,829         812 s      13.6 min
3        3      36       11           0              20,687         826 s      13.8 min
4        4      36       3            0              22,000         962 s      16.1 min
5        5      36       2            0              22,618         909 s      15.2 min
6        6      36       4            0              21,905         860 s      14.4 min
7        7      36       4            0              21,294         937 s      15.6 min
8        8      36       4            0              21,213         950 s      15.9 min
=======  =====  =======  ===========  =============  =============  =========  ========

Together the nine runs read 95 of the 162 windows. In this map from the script each window
shows the mark of the first run that read it (a dot is unread), west on the left and row 17
(the north edge) at the top::

     row 17  70.0220..
     row 16  ..0.4.0..
     row 15  .101.21..
     row 14  ..03.52..
     row 13  .7....3..
     row 12  ..13..0..
     row 11  .3008801.
     row 10  ..2..6...
     row  9  .211011.1
     row  8  ..066108.
     row  7  .304014..
     row  6  ..10320..
     row  5  .000012..
     row  4  .611331..
     row  3  .3300002.
     row  2  .7110507.
     row  1  ..10002.8
     row  0  .2000003.

The draws are not uniform, so further seeds add little. After seed 3 each draw found only 2
to 4 new windows. The draws return to the same windows of the standard-cell columns (2 to 6,
between the two SRAM columns): 23 windows were read in six to eight of the nine runs, while 29
were read once. A window over the SRAMs is rarely taken, and column 0 (x 1.08 to 10.43 um) was
drawn once, in seed 7.

The 67 windows left unread, by column (rows 0 to 17 from the south):

======  ==========================================  ======
Column  Rows unread                                 Count
======  ==========================================  ======
0       0 to 16                                     17
1       1, 6, 8, 10, 12, 14, 16                     7
2       13, 17                                      2
3       10, 13, 16                                  3
4       10, 12, 13, 14, 15                          5
5       12, 13, 16                                  3
6       10                                          1
7       1, 4 to 7, 9, 10, 12 to 17                  13
8       0, 2 to 8, 10 to 17                         16
======  ==========================================  ======

The standard-cell columns have 76 of their 90 windows read and the SRAM columns 19 of 72.

Cost of the top
---------------

The top's whole sign-off ran the deck on 288 of its 1,440 windows in 3,530 s on eight threads,
about 98 s of one thread a window (70 to 85 s on the slice's seeded runs). Reading each of
the 1,440 windows once would take five such runs, 4.9 hours on eight threads or about 13 hours
on three, but only if no window were drawn twice. Seeds repeat windows: on the slice, nine
draws of 22% of the die each read 59% of it. A top draw takes 20% of the die and about an hour
on eight threads, so nine draws (8.8 hours) would leave some 40% of the top unread if its
draws favor dense windows as the slice's do, with the windows over the 48 SRAMs the last to
come. The top was not run.

Open
----

- 67 windows of the slice are unread, listed above, 53 of them over the SRAMs (black boxes that
  sign-off takes as their LEF pins). No seed beyond 8 was run.
- No marker beyond the stock classes appeared in any window read, so no cause was traced.
- The stock markers themselves were not judged, as sign-off does not judge them.
