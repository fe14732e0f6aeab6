Top IR drop, deck markers, clock balance and the ECO 2 stage on the 1.1 base
=============================================================================

The 1.1 layouts of 053325d failed sign-off at the top on two items, and the ECO 2 top on a
third; the top's own clock report failed a fourth:

- the static IR drop was 2.60% on VDD and 2.55% on VSS against the top's 2.5% share;
- the deck found ten M4 spacing markers (M4.S.2) inside slice 4;
- the ECO 2 top broke the slew limit on a new scan net and left ``wb_valid`` without a port
  buffer;
- the clock report put the top's own registers 30.7 ps after the slices' registers at SS,
  against 30.

IR drop
-------

The sign-off solver feeds each slice's current into every one of its M6 supply pins at the
slice's middle. The voltage and current files of the failing run show it: the worst node of
each slice lies at its centre (``u_slice0`` at x = 71.85 um, y = 113.49 um, 0.6818 V), and the
largest M6 currents, about 2 mA a pin, run from the nearest M7 strap to that point. With the M7
straps 5 um from the middle, the M6 pins carried about 13 of the 18 mV.

``flow/grid_trial.tcl`` redraws the top's grid on the routed top, puts sign-off's slice power
(55.55 mW) on each slice, writes the bump points of the new M9 straps with
``flow/bump_sources.py`` and solves both rails. On the grid of 053325d it gives 2.59% and 2.56%,
against sign-off's 2.60% and 2.55%, so it models the same thing.

=====================================================  ===========  ===========
top grid (trial, VDD)                                  drop         kept
=====================================================  ===========  ===========
053325d: M9 1.6 um every 10 um, M7 pairs every 10.8    2.59%
M7 pair over each slice's middle                       1.81%        no
M7 pairs every 5.4 um                                  1.70%        no
M9 3.2 um wide                                         2.36%        no, deck
M9 2.0 um wide (the deck's maximum)                    2.52%        no
M9 1.6 um every 5.4 um                                 2.34%        yes
=====================================================  ===========  ===========

The M7 trials changed the top's placement, because M7 is a routing layer over the slices, and
the top's closure with it. With the M7 pair over each slice's middle the top's placed and
routed flow ended at -94.4 ps at SS (global route -170.2 ps, against -50.9 ps before), with
the load bus into slice 0 late by a changed clock tree. M9 is above the routing layers, so the
5.4 um pitch leaves placement, clock tree and routes as they were: the top again ends at
+2.4 ps at SS in the flow. Each bump pad now covers three M9 straps of its rail (720 points a
rail against 360).

Deck markers
------------

The slice's M5 straps (1.35 um pitch, offset 0.3 um) put a VSS strap at x = 48.57 to 48.69 um,
across the east end of the M4 supply stripes of the middle column's SRAMs (48.64 um). Its vias
onto those stripes sit in the 70 nm of overlap and break the M4 spacing rule. The first fix
moved the straps to an offset of 0.66 um, 128 nm clear of every stripe end, but the changed
slice views moved the top's closure to -58 ps at SS, and it was dropped.

The floorplan now removes every via where a strap does not span its stripe's width (165 in the
slice, three SRAMs of 55 stripes). The slice's signal routes and views are unchanged (the NETS
section of its DEF and its Liberty and LEF files are identical to 053325d's), and so is the top.
The kit's deck, run on a 9 x 55 um window of the slice's GDS around that edge, lists no M4.S.2
marker after the change and 22 before.

ECO 2 stage
-----------

Two faults of the ECO stage, both in ``flow/eco_apply.tcl`` and the repair hook:

- The new hclk flop ``u_cdc_status.hold_q[2]`` joins its chain ahead of ``u_ingress.free_q[0]``,
  far from the flop before it, and the repair ran only timing repair. The stage now repairs
  slew and capacitance on the changed nets first.
- The edits remove ``wb_valid``'s only load, a hold buffer, and join a new gate to the port. An
  input port whose buffer the edits removed now gets a new buffer
  (``eco_port_buffer_wb_valid``), and a new input never stays on a port net with a buffered copy.

Figures of the ECO 2 top before and after, from its ECO stage and the sign-off runs:

=====================================  ================  ================
ECO 2 top                              053325d           ba8b04a
=====================================  ================  ================
cells added / moved / removed          56 / 0 / 26       64 / 0 / 26
cells added by the repair              11                16
electrical check at SS                 failed (slew)     passed, 13 of 13
port buffers                           ``wb_valid``      all ports
                                       without one
=====================================  ================  ================

Clock balance
-------------

The clock report judged the top's own registers against each slice's registers, and took these
as the slice's clock-pin arrival plus the midpoint of the view's earliest and latest tree
latency (151 and 229 ps at SS). The earliest is the SRAMs' clock, which leads the slice's
registers by 46 to 59 ps on purpose, and the top's own mean leaves SRAMs out. The estimate
therefore put the slices' registers too early.

The report now reads, at the top, the slices' routed netlists and sign-off's parasitics in place
of their views (as the flat timing does), and measures the mean clock arrival of each slice's
4,285 registers. On the top of ba8b04a:

=======  ====================  ============================  ====================
corner   own registers, mean   slices' registers, mean       own against slices
=======  ====================  ============================  ====================
SS       447.4 ps              433.5 to 446.1 ps             +9.8 ps (estimate +30.5)
TT       346.4 ps              333.5 to 342.5 ps             +9.8 ps (estimate +27.6)
FF       288.6 ps              276.6 to 283.5 ps             +9.6 ps (estimate +25.7)
=======  ====================  ============================  ====================

The ECO 2 top reads the same (+9.8, +9.8 and +9.6 ps with the ECO 1 slices). The own
registers, the port registers and their figures are those of the view-based report. With a
balance bound of 1 ps, the report fails, as it must (``make clock-report-bad`` at the top).

Sign-off
--------

``make signoff-all THREADS=8`` ran in one piece on a clean clone of ba8b04a, from an empty build
folder, in 159 min, and recorded its figures (runs/signoff.csv):

=====================================  ==============  ==============  ==============  ==============
figure                                 slice           top             ECO 1 slice     ECO 2 top
=====================================  ==============  ==============  ==============  ==============
verdict                                SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
setup at SS, func                      +22.6 ps        +2.5 ps         +22.4 ps        +2.5 ps
setup at SS, shift                     +4.601 ns       +117.5 ps       +4.601 ns       +118.5 ps
hold at FF                             +6.0 ps         +5.4 ps         +6.0 ps         +5.4 ps
static IR drop, VDD / VSS              0.21% / 0.15%   2.36% / 2.30%   0.22% / 0.16%   2.37% / 2.30%
deck beyond the stock classes          0               0               0               0
power at TT, workload                  55.55 mW        355.02 mW       55.57 mW        355.32 mW
placed cells                           16,293          44,881          16,327          44,919
=====================================  ==============  ==============  ==============  ==============

The slice's recorded figures are those of 053325d; its GDS lost the 165 vias. The top's layout
is not 053325d's: it has 44,881 placed cells against 44,619 (21,060 repeaters against 20,814,
2,603 hold buffers against 2,587), its flow ends at +2.4 ps setup at SS and +5.4 ps hold at FF
against +2.4 and +4.9 ps, and sign-off reads +2.5 ps against +2.9 ps. Which of the changes since
053325d moved it was not traced.

Every own check passed in that run except the top's clock report at SS, in the base and the
ECO 2 top, on the view-based estimate (+30.5 ps against 30). The measured report above replaced
it at 752d52b. ``make clock-report`` then ran at be5451c on the same builds, for the top and
the ECO 2 top, and passed at SS, TT and FF; ``make clock-report-bad`` refused both of its bad
bounds there. That was not inside a one-piece run. The run therefore
exited with an error, and the one-piece run at the release commit is still to be made.

Release bars
------------

``make release THREADS=8`` ran at be5451c on the builds of that run (the clone was moved on from
ba8b04a; no stage's inputs differ), in the order slice, top, ECO 1 slice, ECO 2 top, in 136 min.
Verdicts, as printed::

    SIGNOFF PASS wdec_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS wdec_slice_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

Each report says release true and nothing not run (runs/excerpts/release_bars_be5451c/, written
by flow/signoff_excerpt.py). The lock check is N/A in these runs and in the one-piece run: their
clone had no copy of the locked specification beside it, so nothing was compared. The excerpts
leave out that check's note, which names a folder outside the project. ``make handoff`` wrote both revisions from the same builds, and its
checks passed. The slice's mutant figures in that run are 100% and 90% (control).

The one-piece run, the release runs and the hand-off were then made again at the release
commit 3b71179, in one clone with the lock check comparing (runs/release_1_1.rst).
