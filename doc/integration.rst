==============================
eosphorite-wdec integration
==============================

The chip sees the decoder as one hard block, ``wdec``, of 571.752 x 228.690 um in ASAP7
(600.156 x 239.760 um in release 1.0). It takes weight tiles on a 384-bit link at its south
edge, delivers rows of BF16 weights on six 256-bit engine ports at its north edge, and is
configured through an AHB-Lite slave at its west edge. Inside it six instances of the hardened partition ``wdec_slice`` stand in one row,
each with eight codebook SRAMs (``fakeram_256x64``), 48 in all. The block has one supply pair,
VDD and VSS, fed from bumps over it. Its function, ports and registers are given in the design
specification (doc/plan.rst) and the interface document (doc/interface.rst).

This document describes release 1.1, commit 3b71179: both revisions passed sign-off with the
release bars at both levels (runs/release_1_1.rst). Its figures come from the one-piece
``make signoff-all`` at that commit and the README's table of targets, unless another run is
named. Release 1.0 is commit 546a8ad (runs/release_1_0.rst); its outline, pins and figures are
in this document at that commit.

Outline and pins
================

Signal pins lie on three edges. Positions are those of the routed layout, in um from the
block's lower-left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span along the edge
   * - south
     - M5
     - ``wb_valid``, ``wb_last``, ``wb_ready``, ``rst_n``, then ``wb_data[383:0]``
     - x = 32.2 to 565.1
   * - south
     - M5
     - ``clk``, ``scan_en``
     - x = 300.7 and 302.1
   * - south
     - M7
     - ``scan_in[38:0]``, ``scan_out[38:0]``
     - x = 8.7 to 562.4
   * - north
     - M5
     - ``eng_row[1535:0]`` in 16 word groups, ``eng_valid[5:0]`` and ``eng_stall`` at the middle
     - x = 31.7 to 565.6
   * - west
     - M4
     - ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hready``,
       ``hwdata`` from the south, then ``hreadyout``, ``hresp``, ``hrdata``
     - y = 2.4 to 226.3

The east edge has no pins. The north word groups follow the specification (section Crossbar and
port registers): group w holds word w of all six ports.

Signals inside the block use M1 to M7, and M8 and M9 carry the power mesh. The LEF abstract
blocks every layer from M1 to M9 over the whole outline, so chip wiring passes around the
block, and only the pins and the supply straps are open to it.

Clocks and port budgets
=======================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - main
     - ``clk``
     - 680 ps (1.47 GHz)
     - 10 ns
   * - fabric
     - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - 10 ns, no fixed phase to ``clk``

Both modes carry 20 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. Setup is
timed at SS (0.63 V, 100 C), hold at SS and FF.

Every port budget is the share of the period that lies outside the block. It counts from the
mean arrival of the clock at the block's own registers, not from the clock pin, so the chip's
registers at the other end must be clocked in step with the block's. The block's insertion is
447.4 ps at SS in release 1.1 (mean, with 25.6 ps of skew, ``make clock-report``;
430.7 ps in 1.0), and the Liberty gives it as the clock pin's clock-tree path. The block's port
registers stand within 16.2 ps of that mean.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``wb_valid``, ``wb_data``, ``wb_last`` in, ``wb_ready`` out
     - ``clk``
     - 306 ps (45%)
     - 5.0 ns
   * - ``eng_stall`` in, ``eng_valid``, ``eng_row`` out
     - ``clk``
     - 442 ps (65%)
     - 5.0 ns
   * - AHB inputs, ``hresetn`` included, and outputs
     - ``hclk``
     - 1.0 ns
     - 5.0 ns
   * - ``scan_in[37:0]`` in, ``scan_out[37:0]`` out
     - ``clk``
     - 340 ps
     - 5.0 ns
   * - ``scan_in[38]`` in, ``scan_out[38]`` out
     - ``hclk``
     - 1.0 ns
     - 5.0 ns
   * - ``rst_n``
     - none
     - reaches the reset synchronizers within 680 ps, no hold check
     - same
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

Every input is timed behind a ``BUFx4_ASAP7_75t_L`` driver, and every output with a load of
10 fF, ``eng_valid`` and ``eng_row`` with 20 fF. The engine samples its ports after its own wire
and multiplexer with no retiming flop, so the 442 ps must cover the whole way to that flop.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - polarity
     - assertion and release
     - minimum length
   * - ``rst_n``
     - low
     - asynchronous both ways; synchronized inside on ``clk``
     - 12.0 ns
   * - ``hresetn``
     - low
     - released synchronously to ``hclk``, as AHB does
     - 6 ``hclk`` cycles

Either reset may come alone or with the other, in any overlap. ``wb_ready`` and ``eng_valid``
fall as soon as ``rst_n`` falls and stay low until two or three ``clk`` edges after it rises. The
codebook in the SRAMs survives both resets. The minimum lengths and each reset's effect are
derived in the interface document (section Resets).

Scan
====

Scan is full, with muxed scan flops and the block's clock gates taking ``scan_en`` as their test
enable. Shift runs both clocks at 10 ns with ``scan_en`` high. The 39 chains never cross a clock
domain, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Chains of the base revision
   :header-rows: 1

   * - chains
     - clock
     - flops
     - route
   * - ``5s + c`` (0 to 29)
     - ``clk``
     - 857 each
     - chain c of slice s (``u_slice<s>``)
   * - 30
     - ``clk``
     - 907
     - the top's main-domain flops, westmost strip
   * - 31 to 37
     - ``clk``
     - 902 each
     - the next strips from west to east
   * - 38
     - ``hclk``
     - 175
     - the AHB slave and the fabric side of the crossings

Each chain takes its share of the domain's flops in a strip from west to east. After global
placement it runs through the strip as a serpentine from south to north, or, with its scan
output on the south edge as here, up the strip's west half and down its east half. Once the
clock tree is built, the flops between a chain's two ends are ordered again by the tree,
branch by branch, so that neighbours share a branch and shift paths need no hold padding. The
first stage of a synchronizer is always followed by its second stage. The chain lists
(``scan_chains.tsv`` of each level's build) name every chain's first and last flop and its
length, which the reordering keeps.

The scan flops (``SDFHx1``) give only an inverted output, so each flop inverts the data.
A chain of odd length (chains 0 to 30 and 38) delivers the complement of what was shifted in,
and one of even length (31 to 37) delivers it true. The longest chain holds 907 flops.
``make scan-shift`` flushes every chain of the routed netlists, the slices' included, and
passes at the release commit in both revisions.

Power
=====

.. list-table::
   :header-rows: 1

   * - pin
     - use
     - layers in the LEF
   * - ``VDD``
     - power, one domain, no switch
     - M9 straps of 1.6 um, upright, one every 5.4 um, over M8 straps across every 10 um
   * - ``VSS``
     - ground
     - as ``VDD``, each M9 strap 2.6 um west of a ``VDD`` strap

The block is fed from flip-chip bumps over it, VDD and VSS alternating on a 35 um checkerboard
with 16 um pads. There are 16 columns of 6 bumps, centred on the die, 48 on each rail. The
first column stands at x = 23.38 um, the first row at y = 26.85 um, and the bump in column i and
row j (both from 0) is VDD where i + j is even. Each pad joins the three M9 straps of its own rail
that it covers, and the other rail's straps pass under it (flow/bump_sources.py, which writes
sign-off's power sources from the routed layout).

The 3% static IR-drop limit of each rail is shared as 0.5% inside a slice and 2.5% from the
bumps to the slice pins, both at TT with 5 mW for every codebook SRAM. In release 1.1
sign-off measured 0.21% (VDD) and 0.15% (VSS) in the slice and 2.36% and 2.30% at the
top (1.0: 0.20%, and 2.21% and 2.07%). The workload's power at TT is 355.0 mW, of which
333.3 mW is in the six slices and 21.7 mW in the top's own logic (1.0: 360.8 mW).

Slice placement rules
=====================

The slice abstract (``wdec_slice.lef``) is 80.622 x 161.460 um (86.292 x 172.530 um in
release 1.0). Every input pin is on its south edge and every output pin on its north edge,
all on M5. It uses M1 to M6 inside, and its supply pins are M6 straps. An instance may be
placed N or FN (mirrored about the vertical axis) and in no other orientation, because the
inputs must face the south strip and the rows the crossbar. The abstract states no SYMMETRY, so a placer must be allowed FN explicitly.

In ``wdec`` the six instances stand N in one row at a pitch of 90.7 um, with channels of 10.1 um
(at most 12 um) and halos of 2 um east and west and 3 um north and south. The top's M7 straps
join the slices' M6 pins to the M8 mesh.

Revisions
=========

The hand-off carries two revisions. The ECO revision is the ECO 2 top on the ECO 1 slice.

.. list-table::
   :header-rows: 1

   * - revision
     - slice
     - top
     - seen at the ports
   * - base
     - base
     - base
     - as in the interface document
   * - ECO
     - ECO 1: both weights of a step have their sign inverted when the state's top bit ``s[15]``
       is set, instead of the second weight by the hash's sign bit
     - ECO 2: every beat offered out of reset is taken, ``wb_ready`` falls while fewer than three
       of the six tile entries are free, and a lost tile sets the sticky STATUS.OVERRUN (bit 10)
     - the same weights differ in sign, and the link's ready is a warning with five cycles of
       latency (interface document, section ECO revisions)

The ECO revision adds no port, and its pins, outline, supply and clock trees are those of the
base. ECO 1 adds eight flops to each slice's scan chains, so chains 0 to 29 hold 48 more flops
in all in the ECO revision, and the chain lists of its builds give their lengths. No register
holds a revision number. Software tells the revisions apart by decoding a known tile (the golden
tiles of tests/cases/tiles.hex pass on the base only, those of tiles_eco1.hex on the ECO
revision only), or by filling the link so that ``wb_ready`` shows the threshold: with one or two
tile entries free the base holds it high and the ECO revision low.

Hand-off views
==============

``make handoff`` writes, for each revision, one folder ``$(BUILD)/handoff/base`` or
``$(BUILD)/handoff/eco`` with a subfolder for each level. It reads the routed builds of the
base (``$(BUILD)/wdec_slice`` and ``$(BUILD)/wdec``) and of the ECO revision
(``HANDOFF_SLICE_eco`` and ``HANDOFF_TOP_eco``, by default ``$(BUILD)/wdec_slice_eco1`` and
``$(BUILD)/wdec_eco2``), and fails if a build or any view is missing.
``HANDOFF_REVISIONS=base`` builds the base alone.

.. list-table:: Files of each level (``L`` is ``wdec_slice`` or ``wdec``)
   :header-rows: 1

   * - file
     - content
   * - ``L.gds``
     - layout, with the slices' layout inside the top's
   * - ``L.lef``
     - abstract: pins, supply straps and the blocked layers
   * - ``L_ss.lib``, ``L_tt.lib``, ``L_ff.lib``
     - timing model of the func mode at each corner
   * - ``L.v``
     - routed netlist
   * - ``L_ss.spef``, ``L_tt.spef``, ``L_ff.spef``
     - parasitics of the routed layout
   * - ``L.func.sdc``, ``L.shift.sdc``
     - constraints of each mode

Each revision folder also holds ``manifest.tsv``, which gives every file's size and SHA-256 and
what it contains, and the ECO folder holds ``eco_scripts/`` with copies of ``eco/`` and of the
flow's ECO scripts. ``make handoff-bad`` runs the folder check on a copy without one view, which
it must refuse.

Each Liberty file is written in a session that loads one corner alone, the cells and the
slice's view of that corner, so the fast view carries the fast clock-to-output. The top's
models are written from the func constraints without their driving cells, because the model
would count the clock port's driver into every arc, and the chip gives its own drivers. The
slice's views are those that the top was built against. Times are in ps and capacitances in
fF.

ASAP7 has one set of extraction rules, so each level has one extraction of its routed layout,
the flow's ``6_final.spef``, and its three SPEF files are copies of it. The manifest names the
program that wrote it: OpenROAD's extraction with the kit's rules and via resistances
(flow/extract_rc.tcl), which gives the same SPEF as sign-off's extraction of the same layout
(runs/top_rc_correlation.rst).

The SDC files are written from constraints/L.func.sdc and constraints/L.shift.sdc on the routed
layout, so they stand alone. Each port budget names a register clock pin near the mean clock
arrival as its reference, the clocks are propagated, and the driving cells and loads are
those of the constraints. They time the netlist with its SPEF, not the Liberty views.

What the views leave out
========================

- The SRAM has a typical timing view only. Every corner uses it with a derate of 10% each way,
  so paths through the SRAM are estimates, and so is its power, which is the view's own.
- The slice's Liberty is a view of the slice at its pins and leaves out its internal paths.
  The top's Liberty leaves out the paths inside the top and inside the slices in turn. Flat
  timing of the top with the slices' own netlists and parasitics (``make flat-timing``) gave
  +2.2 ps of setup at SS and +5.4 ps of hold at FF in func mode, in both revisions.
- The Liberty files model the func mode only. ``scan_en`` is held at 0 there and has no arcs,
  and the shift mode is given by the shift SDC alone. ``htrans[0]`` has no arcs, because the
  slave reads only ``htrans[1]``.
- Path exceptions with a ``-to`` list, which bound the clock crossings inside the block, are
  not carried into the models. Those paths lie inside the block and have no arcs at its pins.
- The GDS holds no layout of the SRAM, which the PDK has only as an abstract. Each
  ``fakeram_256x64`` is an empty cell of that name, to be filled by the chip's SRAM layout.

Open items
==========

These stand open at release 1.1 (commit 3b71179), in both revisions:

- **Slice utilization.** The slice's standard-cell utilization over the core less the SRAMs
  and their halos is 40.1% for the synthesized and 50.2% for the placed cells, against the 56%
  target. The south strip, which holds the tile storage and the rotating register at the
  placement density, sets the die (runs/slice_outline.rst, signoff/pending).
- **Deck windows.** The DRC deck ran on a sample of windows in each release run: 36 of the
  slice's 136 and 267 of the top's 1,334 (runs/deck_windows.rst for how the windows are drawn).
- **SRAM views.** The SRAM's typical-only views make every figure through it an estimate.
- **Crossing assertions.** They run only under ``make crossing-checks``, because sign-off's
  bench check allows no binds into the design.
- **Top closure.** The top's setup margin is 2.5 ps at SS, and its closure is sensitive to
  small changes in the slice's views and in the grid: a changed slice needs the top's
  sign-off again on its new views, as the ECO revision had.
