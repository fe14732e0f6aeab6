Top load path and the top on the 1.2 slice
==========================================

Release 1.1's top signs off at +2.5 ps at SS in func mode, and flat timing reads +2.2 ps. Its
worst path is the load bus from the dispatch's registers to the farthest slice. The top is timed
through the slice's extracted model, which carries the slice's delay from each pin to its
registers, so this is the margin of the whole path, and moving budget between the levels does
not change it. This record says where the path's delay goes, what was changed, and how the top
was laid out again on the 1.2 slice (runs/slice_attempts.rst, attempt 3).

Where 1.1's load path spends its delay
--------------------------------------

Flat timing of release 1.1's build (commit 3b71179) at SS, from ``u_dispatch.load_data_q[0]``
to ``u_slice5/u_window.code_q[384]``, slack +2.2 ps:

=====================================================  =========  ===========================
stage                                                  ps         note
=====================================================  =========  ===========================
clock at the source register                           481.0      13 tree levels
clock to output and the inverter on QN                 108.1      SDFHx2
8 repeaters, x 95 to 485 um                            350.3      40 to 53 um apart
slice 5's input buffer                                 59.8       BUFx2
slice 5's multiplexer into the register                39.5       AO221x1
setup                                                  23.3
clock at the slice's register (less uncertainty and    1077.7     83.3 ps before the
pessimism, 13.4)                                                  source register's edge
=====================================================  =========  ===========================

The 384 load registers drive a 384-bit bus that every slice reads, so each register's net has
six sinks spread along the row. Its length is the same wherever the register stands between
the first and last slice, and global placement, which weighs wire length, spread the registers
from x = 93.9 to 496.5 um. The register of bit 0 stood at x = 95.5 um, about 430 um from slice
5's load pins. The routes of its eight repeaters ran on M4 and M6 in about equal parts, with jogs
on M5 and M7. The codebook word from ``u_cdc_codebook.data_q`` in the west column to slice 5
was the second-worst path (+2.9 ps) for the same reason.

The slice's part, its input buffer and the multiplexer into the window's register, is 99.3 ps
of the path. In the slice alone at SS with its budgets, the worst ``load_data`` input has
+89.1 ps and 88.7 ps from the pin to the register in 1.1, and +84.3 ps and 101.3 ps in the 1.2
slice (runs/slice_attempts.rst), whose hold padding on the load inputs adds to it.

Changes
-------

- **Source registers at the middle of the row.** The floorplan draws a region for the 384 load
  registers and the 72 codebook-word registers (``SOURCE_REGISTERS`` in flow/wdec.mk), sized
  for their synthesized area (133.0 um2) at a density of 0.5 in a band 8 um high just south of
  the slices, centred on the row: 33.2 x 8.0 um. It holds them during global placement only
  (flow/place_regions.tcl). The farthest load pin is then half the row away.
- **Channels of 11.8 um.** The 1.2 slice is 3.9 um narrower, so at 1.1's 10 um channels the row
  is 20 um shorter and the strips, which keep 1.1's heights, carry the same wiring in less
  length. Channels near the plan's 12 um limit give about half of that length back. The trials
  below show that the channel width does not decide the top's closure.
- **Setup margin of 12 ps** in both routed repair stages (``SETUP_MARGIN`` and ``RC_MARGIN``),
  where 1.1 kept 0 and 2 ps: the aim is 10 ps at SS, and the repair on sign-off's parasitics
  stops once its margin is met.
- **A buffer for each crossbar word group on the broadcast selects.** Each slice's six
  ``row_valid`` outputs select the words of their port in all 16 word groups: 36 nets of 258
  loads each, spread over the whole north strip. The repairs buffered them as chains, so that a
  group next to the source could sit at the end of 20 buffers. ``flow/broadcast_buffers.tcl``
  gives each such net (loads in 8 groups or more) a BUFx6f for each group before global
  placement, which places it among its group; the repairs then buffer only the trunk to the 16
  group buffers. It added 631 buffers on 43 nets.

Not done: the load bus was not bound to the upper horizontal layers with a planned repeater
spacing; its repeaters still come from the flow's slew and length repair, 22 to 45 um apart,
and some of their wires run on M2 and M3 (build C below). The slice's load registers were not
moved nearer the load pins beyond what the 1.2 slice's T of tile storage gives. The RTL is
unchanged; no copy of the load register was needed.

Trials
------

Each trial is the top built from its sources on the routed 1.2 slice (attempt 3), at the
thread count given; the same sources and thread count give the same layout, but another thread
count gives another draw. Setup and hold are the flow's own figures on sign-off's extraction
after the last repair; flat timing is ``make flat-timing`` (both levels' routed netlists and
parasitics).

=================================  =======  =============  ==============  ============  ===========  ===========
build                              threads  global route   routed, final   flat, SS      flat, hold   load path,
                                            WNS / TNS, ps  setup at SS     func setup    at FF        flat SS
=================================  =======  =============  ==============  ============  ===========  ===========
1.1 (3b71179, 1.1's slice)         8        -50.9 / -938   +2.4            +2.2          +5.4         +2.2
A: 1.1's settings                  6        -141.0 / -88k  -80.9
B: A, source region                5        -100.3 / -5.8k +2.0
C: B, channels 12.26 um            5        -1.3 / -3.0    +2.2            +6.3          +1.5         +14.0
D: C, setup margin 12, RC 2        5        -1.3 / -3.0    +6.7            +15.7         +2.3
E: C, setup margin 12, RC 12       5        -1.3 / -3.0    +12.6           +17.5         +2.3         +22.4
F: E, channels 11.83 um            5        -111.3 / -20k  -47.2
G: F                               8        -139.3 / -66k  (stopped)
H: F, group buffers                7        -11.1 / -35    +16.3           +19.2         +2.4         +25.5
I: H (commit 124685e)              8        -6.0 / -14.8   +12.5
J: I, hold margin 2 (bf03b83)      8        -6.0 / -14.8   +10.2           +13.2         +3.8         +13.2
=================================  =======  =============  ==============  ============  ===========  ===========

A's worst paths ran from the slices' ``row_valid`` outputs into the crossbar's registers of the
far word groups: 24 repeaters across the north strip, 538 ps against 408 ps on the same path in
1.1, with the strip at 90% of its tracks or more over most of its length at global route. With
the region (B) the load registers stood at x = 270.5 to 312.9 um after legalization and the load
bus left the worst paths. C's wider channels took global route to -1.3 ps, but F, with channels
0.43 um narrower, fell back to -111.3 ps and ended at -47.2 ps, and G, F at eight threads, read
-139.3 ps: in all of them the worst paths were ``row_valid`` selects chained through 20 to 24
buffers, reaching a word group near the source last. C's result was a lucky draw, not the
channel. (The comment on ``BROADCAST_GROUP`` in flow/wdec.mk quotes 47 to 139 ps: F's routed
result and G's global route.) With a buffer for each word group (H) global route reads -11.1 ps, with the load bus
into slice 5 as its worst path, and the top ends at +16.3 ps.

In C the worst load path, from ``u_dispatch.load_data_q[368]`` at x = 289.9 um to slice 5,
took 414 ps from the register's output to the pin over seven repeaters, where 1.1 took 384 ps
over twice the distance: the repeaters are closer and parts of their wires lie on M2 and M3. In
H the flat worst path is a crossbar word register (+19.2 ps), the load paths into the slices
begin at +25.5 ps, and hold at FF (+2.4 ps) is on the stall input's register ``u_stall.pin_q``, a
path of the top alone. I is the first one-piece ``make signoff-all`` of the new layouts (clean clone of commit 124685e, eight
threads): the slice signed off, and the top's sign-off failed hold at FF by 0.24 ps in both modes
on one endpoint, the stall input's register ``u_stall.pin_q``, where the flow's own reading on
sign-off's parasitics was +0.6 ps. That path has under 12 ps of setup, so the repair on sign-off's
parasitics, aiming at its 12 ps margin, took its hold buffer off and put back only enough for
0 ps of hold. The repair now keeps 2 ps of hold (``RC_HOLD_MARGIN``, commit bf03b83). J is I's
build with only that stage and the ones after it run again; its flat worst path is the load bus
into slice 5's rotating register, +13.2 ps.

C's channels were 12.26 um between the slices, because the floorplan
rounds the pitch up to the 0.432 um grid; above the plan's 12 um, so the setting is 11.8 (11.83
um between the slices).

Cells of the routed top, from ``flow/cell_breakdown.py``:

==================  ===========  ===========  ===========
kind                1.1          E            H
==================  ===========  ===========  ===========
repeaters           21,060       22,151       22,343
hold buffers        2,603        3,015        2,059
clock tree          399          583          411
placed cells        44,881       46,360       46,005
==================  ===========  ===========  ===========

The script counts H's 631 group buffers as logic, not as repeaters.

Supply grid
-----------

Denser slices raise the top's power density, and the plan put the top's static drop near 2.48%
against its 2.5% share. ``flow/grid_trial.tcl`` was run on build C at global route, before
detailed routing, in OpenROAD from its DEF, as for 1.1 (the place-and-route tool's own solver
read 0.60% on 1.1's routed top, where sign-off reads 2.36%, and is not used). Each slice takes
sign-off's 55.82 mW of the 1.2 slice:

==================================  ==========  ==========
grid trial                          VDD         VSS
==================================  ==========  ==========
1.1's routed top (3b71179)          2.34%       2.30%
build C, global route               2.35%       2.48%
==================================  ==========  ==========

The worst node is at the middle of a slice (``u_slice1`` for VSS), as in 1.1. VSS comes within
0.02 points of the share; the grid was not changed, and sign-off's figure decides.
