# eosphorite-wdec

A trellis-coded weight decoder for one matrix engine of an LLM accelerator, in ASAP7 at
1.47 GHz (680 ps). Weight tiles of 16 x 16 arrive as 512-bit code words with sixteen BF16 row
scales. Six decoder slices hash each 16-bit trellis state into a codebook index, read two BF16
weights per lane and cycle from the lane's own SRAM, scale them by the row scale, and hand rows
of sixteen weights to an output crossbar that puts them onto the engine's six row ports in tile
order. An AHB-Lite slave on a 500 MHz fabric clock holds the configuration and loads the
codebook into all 48 SRAMs at once.

The design has two sign-off levels: the top `wdec` and the partition `wdec_slice`, placed six
times, with eight lanes and eight `fakeram_256x64` a slice. It comes in two revisions: the base,
and the ECO revision, in which ECO 1 changes the slice's sign rule and ECO 2 the top's link
ready threshold and adds a sticky overrun flag. Both ECOs are scripts on the base's routed
layouts.

![top placement by unit](doc/images/wdec.png)

The routed top (600.2 x 239.8 um) by unit: six slices in a row, the crossbar along the north
edge (green), ingress and tile buffer (blue) and dispatch and load bus (orange) along the south
edge, and the AHB slave and crossings in the west column (red). doc/images/ also holds the
slice by lane, both clock trees and both global-route congestion maps (`make pictures`).

## Targets and results

Figures name the run that made them; runs/ has the records, runs/runs.csv the table of runs and
runs/signoff.csv the recorded sign-off figures. The base revision is signed off at both levels:
`make signoff-all` on a clean clone of commit bf035a0 ran the whole sign-off of each level with
SIGNOFF PASS (runs/whole_signoff_2.rst). Of the ECO revision, the ECO 1 slice is signed off
(SIGNOFF PASS on its build from the same clone); the ECO 2 top is built, counted and proved
equal, but its whole sign-off has not been run (open, below).

| target | limit | slice | top | ECO 1 slice | ECO 2 top | run |
|---|---|---|---|---|---|---|
| throughput | 2 weights per lane and cycle | | 2.000 | | 2.000 | sign-off bench check; `make bench-eco2` |
| first-row latency | at most 16 cycles | | 14 | | | sign-off bench check |
| setup at SS, func | no negative slack | +14.4 ps | +5.3 ps | +13.2 ps | +5.8 ps (flow, sign-off's parasitics) | whole sign-off; ECO stage |
| setup at SS, shift | no negative slack | +4.617 ns | +274.1 ps | +4.615 ns | | whole sign-off |
| hold at FF, both modes | no negative slack | +5.9 ps | +4.2 ps | +5.9 ps | +1.6 ps (flow) | same |
| flat timing, func: setup at SS, hold at FF | no negative slack | | +5.4 ps, +4.2 ps | | | own script `make flat-timing` |
| static IR drop | 0.5% slice, 2.5% top | 0.20% | 2.21% VDD, 2.07% VSS | 0.20% | | whole sign-off |
| power at TT, workload | | 56.2 mW | 361.4 mW with six slices (24.3 mW own) | 56.2 mW | | whole sign-off |
| DRC: router; deck beyond stock classes | none | 0; 0 | 0; 0 | 0; 0 | | whole sign-off (deck on sampled windows) |
| SLVT share | at most 32% | 26.4% | 27.7% | 26.3% | 27.6% | own script `make slvt-share` |
| port-register skew at SS | 30 ps of the mean | 8.5 ps | 19.4 ps | | | own script `make clock-report` |
| scan shift, every chain | passes | 5 chains | 39 chains | 5 chains | 39 chains | own script `make scan-shift` |
| four-state reset | no control output unknown | passes | passes | | | own script `make reset-x` (after the fix in 4ee2388) |
| equivalence | proved | proved | proved | to ECO RTL and to the base outside the change | same | `make equivalence`, `eco-equivalence`, `eco-base-equivalence` |
| ECO cells added or moved | at most 150 a level | | | 34 added, 0 moved | 54 added, 0 moved, 26 removed | `make eco-count` |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | | sign-off coverage |
| mutants, general and control | 85%, 70% | 100%, 90% | 93%, 95% | 100%, 95% | | sign-off mutants |
| standard-cell utilization | 56% | 26% synthesized, 39% placed (open) | | | | floorplan; doc/plan.rst, section Placed cells |
| cells | planned 14,000 and 18,000 | 13,648 synthesized, 18,741 placed | 18,324 own synthesized, 50,364 placed | 13,611, 18,775 | | doc/plan.rst, section Size |
| die area | 14,950 and 146,000 um2 | 14,888 um2 | 143,893 um2 | same | same | sign-off goals |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | not run (electrical fails) | whole runs as above |

An empty cell in an ECO column is a check not run at that revision: flat timing and the
four-state reset check of both ECO levels, and the IR drop, power, deck, coverage and mutants of
the ECO 2 top, which has no whole sign-off yet. The ECO 2 top's figures are the flow's own final
timing on sign-off's parasitics and the own scripts on the same clone's build.

The top is repaired on the parasitics that sign-off reads (OpenROAD's extraction with the kit's
rules and via resistances) in a stage after its routed repair, in place of the 20 ps margin
that it kept over the flow's own extraction (runs/top_rc_correlation.rst). Flat timing now
resolves its port references as sign-off does and agrees with it within 8 ps for setup and 1 ps
for hold on the worst endpoints (runs/flat_timing_correlation.rst). The slice's inputs keep a
minimum input delay of 0 ps, which is what the top's drivers give at FF (runs/hold_budget.rst).

What the runs leave unchecked or open:

- The ECO 2 top has no whole sign-off run yet, and no run of either revision with `--release`.
  A run of its logic, function and timing checks on the clean build passed frozen, equiv, rtl,
  bench, crossings, slack (42 of 42) and the rest, but failed electrical: the scan enable of two
  new flops (`u_cdc_status.hold_q[2]`, `u_status.overrun_sent_q`) has 0.361 ns of slew at SS
  against 0.32, because the ECO stage joins their SE pins to a scan-enable branch without
  buffering it again (signoff/pending). `make signoff-all` now runs both ECO levels after the
  base.
- The slice's standard-cell utilization is 26% (39% as placed) against 56%: the two columns of
  four SRAMs set the 1:2 outline (signoff/pending).
- The deck reads a sample of windows. At the slice, eight further draws read 95 of its 162
  windows with no marker beyond the stock classes, and 67 (53 over the SRAMs) stay unread; the
  top's 1,440 windows were read only in the sign-off's own draw (runs/deck_windows.rst).
- The top's closure is sensitive to small changes at its inputs: views of the slice that
  differed by under 2 ps sent its repair from -9 to -176 ps at global route, and a 10 ps input
  budget for the slice cost it 95 ps. The slice's views therefore stay on the flow's own
  extraction.
- The base runs above used the sign-off configurations before the extra testbenches were added
  for coverage and mutants; with them the counts are 29 of 30 and 19 of 20 at the top and 30 of
  30 and 19 of 20 at the slice (runs/mutants.rst). Two survivors remain listed there, and one
  more is caught only by `make crossing-checks`.
- The SRAM has typical timing views only, so paths through it and its power are estimates.

## RTL freeze and ECOs

The RTL is frozen at commit 6adb5e0 and has not changed since. The ECOs are patches of it
(eco/eco1.patch, eco/eco2.patch) that make applies to a copy under the build folder, and
scripted stages on the base's routed databases (`make eco1`, `make eco2`; flow/eco.mk). The
specification of both is in doc/plan.rst (section ECO revisions) and doc/interface.rst.

## Documents

- doc/plan.rst: the specification, floorplan, clocking, sizes and the ECO revisions
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/integration.rst: the block as the chip sees it, both revisions, and the hand-off views
- doc/design_review.rst: the review findings and the runs that cover them
- runs/: the run table (runs.csv), the sign-off figures (signoff.csv) and run records
- tools/README.rst: the tools behind each step and their versions

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's unit tests, the sign-off's design and testbench checks at both levels, the
crossing assertions over every testbench run, each ECO revision's testbench on its RTL and the
extra testbenches, the mutants and line and branch coverage at both levels, the flow through
detailed routing and the routed repairs at both levels (the slice's views for the top), the
sign-off's early checks on each placed design, the floorplan and scan check with its deliberate
bad case, the slack and router-marker check against signoff/pending, the equivalence of each
level's routed netlist to its RTL, and both ECOs on the routed bases with their cell counts and
equivalence proofs.

`make signoff-all` rebuilds both levels from the sources, the slice first, and runs the whole
sign-off of each (recording its figures in runs/signoff.csv) and the project's own scripts;
`make signoff LEVEL=wdec_slice`, then `make signoff LEVEL=wdec`, does one level's build and
sign-off. The ECO revisions are signed off with `signoff run signoff/wdec_slice_eco1.toml` and
`signoff run signoff/wdec_eco2.toml` after `make eco2`. The project's own scripts run on a built
level: `clock-report`, `slvt-share`, `flat-timing`, `scan-shift`, `reset-x` and `equivalence`,
each with a `-bad` twin that must see its check fail on a broken input, and for the ECOs
`eco-count`, `eco-equivalence` and `eco-base-equivalence` (with `eco-count-bad` and
`eco-base-equivalence-bad`). `make handoff` writes the hand-off views of both revisions with a
checksum manifest.

Other targets, each for `LEVEL=wdec_slice` (first) or `LEVEL=wdec`: `synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `final`, `gds`, `abstract`, `early`, `check-floorplan`, and
`make pictures` for the layout pictures.

## Tools needed

The installed sign-off command `signoff`, which judges every level; the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst; Verilator;
OpenROAD for the sign-off-equivalent extraction and the pictures' congestion maps; KLayout's
Python module for the GDS merge and the pictures; Python 3 with pytest.
