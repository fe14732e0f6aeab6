Area and power recovery
=======================

Release 1.1 keeps the RTL, the testbench and every target of release 1.0, and lays both levels
out again: a smaller slice with three SRAM columns (runs/slice_outline.rst), a top outline that
follows it, and hold padding removed at its causes. The figures below are from the build of
commit 053325d (THREADS=8, build folder started empty at the slice's floorplan). The 1.0
figures are from that release built again at commit c49bd54, whose cell counts match the
release build's exactly. Setup and hold here are the flow's own final timing; the sign-off
figures are in the README and runs/signoff.csv.

Where the hold buffers came from
--------------------------------

``flow/hold_groups.py`` traces each hold buffer back through its chain to the first driver
that is not a hold buffer, and names the pin that the chain ends on. In 1.0 every
register-to-register chain of the tile buffer, the window, the lanes and ``u_ingress`` ended on
a scan input. The scan stitch ordered each chain by placement before any clock tree existed, so
neighbours in a chain often hung on different clock gates. Such a shift path has no logic, and
at FF the variation on the parts of the tree that the two flops do not share costs more than
its clock-to-output delay leaves, so hold repair padded nearly every one.

The rest stood at the boundaries. The slice's ``load_data`` and ``cb_*`` inputs took 1,444 a
slice, because their minimum input delay of 0 ps counts from the slice registers' mean clock
and the tile buffer's later leaves need about 37 ps more at FF. The top's ``wb_data`` inputs
took 2,513, because their minimum input delay of 0 ps is the locked budget and the input
registers' clock arrives about 280 ps after the pins.

Fixes
-----

**Scan chains on the tree.** After the clock tree is built, each chain is ordered again
(``flow/scan_reorder.tcl``, both levels): the flops between its two ends go branch by branch
down the tree, the latest branch first near the root and the nearest one first below, so that
neighbours share a leaf. A flop whose data feeds only the next one keeps its place just ahead
of it, which keeps each synchronizer's two stages together. The chains keep their flops, ends
and lengths, so the chain lists stay valid. Ordering by clock gate at the stitch instead was
tried and dropped: it either made the top's scan outputs late by 178 ps or left the tree too
shallow for the SRAM clock lead.

**The slice's input budget.** The load bus and the codebook word cross up to 530 um of the top
through repeaters, whose delay at FF already exceeds what the slice's registers need. The slice
now takes ``load_data*`` and ``cb_*``
at a minimum of 40 ps, and gives up 70 ps of its share at SS for it (maximum 410 ps against
340 ps), the cost that padding before the six-way fan-out would have had. The top's hold repair
then puts no buffer on any slice input at all, so the padding that 1.0 carried six times over is
gone, and flat timing at FF proves the boundary (README, own checks). The control
inputs ``load_valid`` and ``load_beat`` keep 0 and 340 ps.

**The top's link inputs.** An earlier clock branch for the link's input registers, 17 to
23 ps ahead of the mean, was tried: the ``wb_data`` padding fell from 2,053 to 1,884 at the
clock tree stage, but the input registers' own fan-out rose from 608 to 931, so the total did
not change and the branch was not kept. The minimum input delay at the top's pins stays 0.

**Routed repair on sign-off's parasitics.** The top's last repair now removes hold buffers on
paths that miss setup on sign-off's extraction before it repairs setup, and puts back only the
hold padding that extraction needs. On the first build it removed 287 such buffers from the
engine's row outputs and took the top from -1.9 to +2.0 ps.

The slice's supply straps on M5 now stand at 1.35 um, because at 2.7 um a rail end beside the
middle column's halo, 1.7 um from its strap and under the clock tree's first buffers, dropped
0.62% against 0.5% in the first sign-off run of the new slice. The slice also takes the top's
routed repair stage (SLVT back to LVT where setup has room), after one build reached 32.7% SLVT.

Hold buffers by cause
---------------------

==============================================  ==========  ==========  ==========  ==========
driver                                          slice 1.0   slice 1.1   top 1.0     top 1.1
==============================================  ==========  ==========  ==========  ==========
registers (scan and data paths)                 1,619       112         3,990       203
logic between registers                         82          26          616         254
inputs ``load_data``, ``cb_*`` (slice)          1,444       1           (none)      (none)
inputs ``wb_data`` and others (top)             (none)      (none)      2,513       2,086
slice outputs into the crossbar                 (none)      (none)      0           44
all                                             3,145       139         7,119       2,587
==============================================  ==========  ==========  ==========  ==========

The register-to-register groups fall to 6.9% of 1.0's in the slice and to 5.1% at the top,
inside the quarter that the plan set. The block's total, six slices counted, falls from 25,989
to 3,421.

Both levels
-----------

=================================  ==================  ==================  ==================  ==================
figure                             slice 1.0           slice 1.1           top 1.0             top 1.1
=================================  ==================  ==================  ==================  ==================
die                                86.29 x 172.53 um   80.62 x 161.46 um   600.16 x 239.76 um  571.75 x 228.69 um
die area                           14,888 um2          13,017 um2          143,893 um2         130,752 um2
placed cells                       18,741              16,293              50,364              44,619
hold buffers                       3,145               139                 7,119               2,587
repeaters                          675                 1,248               22,703              20,814
SLVT share                         26.4%               26.6%               27.7%               18.4%
flow's final setup at SS           +13.2 ps            +21.5 ps            +5.3 ps             +2.4 ps
flow's final hold at FF            +5.3 ps             +6.0 ps             +1.6 ps             +4.9 ps
=================================  ==================  ==================  ==================  ==================

The block's placed cells fall from 162,810 to 142,377. The slice has more repeaters than in
1.0: its tile storage and window now fill a south strip 79 um wide, and the lanes' paths to the
row register in the north strip are longer.

Top outline
-----------

The top follows the slice. Six slices of 80.6 um at a pitch of 90.7 um (channels of 10.1 um),
with strips of 32 um (south) and 33 um (north), a west column of 25 um and the slice's
161.5 um, would give 2.48:1.
The north strip keeps its height, because the 768 crossbar wires across the middle do not
depend on the slices' width, and global routing of the new top shows no overflow, the north
strip included. The west column widens from 25 to 30.3 um to reach 2.5:1, giving 571.8 x
228.7 um. The tile buffer stays in the south strip, whose height is set by the load bus and
the link's data wires rather than by its cells: at 1.0 its cells filled 25% of it. The
row of slices, and with it the crossbar and the load bus, is 34 um shorter, and the top's
repeaters fall by 1,889.

Not done
--------

- The top's closure stays sensitive to small changes in the slice's views: the same flow gave
  -1.9 and +3.4 ps on views that differed only in the order of the slice's scan chains.
- Output port registers with a delay on their gates' clock inputs, aimed 15 ps after the mean,
  cut the crossbar's hold padding in one trial and not in another, and were not kept.
