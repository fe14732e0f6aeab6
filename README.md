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
slice by lane, both clock trees and both global-route congestion maps (`make pictures`). The
pictures come from the base build of 94a31e7, whose layouts are the released base revision (no
flow input has changed since). The ECO revision moves no cell and adds 33 cells a slice and 57
at the top, too few to show at this scale.

## Targets and results

**Release 1.0 is commit 546a8ad.**

- At that commit, `make release` ran the four sign-off configurations with `--release`: the
  slice and the top in the base revision, and the ECO 1 slice and the ECO 2 top in the ECO
  revision. All four gave SIGNOFF PASS, with nothing open under the release bars (21:49 to 00:12 UTC, one run at a time).
- All of them ran on one clean clone: a build folder that started empty, THREADS=8.
- runs/release_1_0.rst says which run made each figure. runs/signoff.csv holds the recorded
  figures; the release runs compare against them.
- runs/runs.csv is the table of runs.

| target | limit | slice | top | ECO 1 slice | ECO 2 top | run |
|---|---|---|---|---|---|---|
| throughput | 2 weights per lane and cycle | 2.000 | 2.000 | 2.000 | 2.000 | sign-off bench check |
| first-row latency | at most 16 cycles | 14 | 14 | 14 | 14 | sign-off bench check |
| setup at SS, func: WNS / TNS | no negative slack | +14.4 ps / 0 | +5.3 ps / 0 | +13.2 ps / 0 | +4.9 ps / 0 | release runs |
| setup at SS, shift | no negative slack | +4.617 ns | +274.1 ps | +4.615 ns | +269.0 ps | release runs |
| hold at FF, func and shift | no negative slack | +5.9 ps | +4.2 ps | +5.9 ps | +4.2 ps | release runs |
| flat timing: func setup at SS, hold at FF | no negative slack | | +5.4 ps, +4.2 ps | | +4.9 ps, +4.2 ps | own script `make flat-timing`, `eco2-checks` |
| static IR drop | 0.5% slice, 2.5% top | 0.20% | 2.21% VDD, 2.07% VSS | 0.20% | 2.21% VDD, 2.07% VSS | release runs |
| power at TT, workload | | 56.2 mW | 361.4 mW with six slices | 56.2 mW | 361.7 mW with six ECO 1 slices | release runs |
| DRC: router; deck beyond stock classes | none | 0; 0 | 0; 0 | 0; 0 | 0; 0 | release runs (deck on sampled windows) |
| SLVT share | at most 32% | 26.4% | 27.7% | 26.3% | 27.6% | own script `make slvt-share` |
| clock skew at SS; port registers from the mean | 30 ps | 14.3 ps; 8.5 ps | 30.8 ps; 19.4 ps | 14.4 ps; 8.2 ps | 31.0 ps; 19.4 ps | own script `make clock-report`; release runs |
| scan shift, every chain | passes | 5 chains | 39 chains | 5 chains | 39 chains | own script `make scan-shift` |
| four-state reset, every order | no control output unknown | passes | passes | passes | passes | own script `make reset-x` |
| equivalence | proved | proved | proved | to ECO RTL, and to the base outside the change | same | `make equivalence`, `eco-equivalence`, `eco-base-equivalence` |
| ECO cells added / moved / removed | at most 150 added or moved a level | | | 33 / 0 / 0 | 57 / 0 / 25 | `make eco-count`; sign-off frozen check |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | release runs |
| mutants, general and control | 85%, 70% | 100%, 90% | 93.3%, 95% | 100%, 90% | 93.3%, 95% | release runs |
| standard-cell utilization | 56% | 26% synthesized, 39% placed (open) | | same | | floorplan; doc/plan.rst, section Placed cells |
| cells | planned 14,000 and 18,000 | 13,648 synthesized, 18,741 placed | 18,324 own synthesized, 50,364 placed | 13,611, 18,774 | 18,343, 50,396 | doc/plan.rst, section Size |
| die area | 14,950 and 146,000 um2 | 14,888 um2 | 143,893 um2 | same | same | sign-off goals |
| sign-off verdict, with --release | SIGNOFF PASS | PASS | PASS | PASS | PASS | runs/release_1_0.rst |

The ECO revision was made by scripts on the base's routed layouts. Placement, clock trees,
pins and the netlist outside each change are unchanged, as sign-off's frozen check confirms at
both ECO levels. A new flop's scan enable joins the nearest branch of the enable tree. The ECO
stage first joined it to the branch of its neighbour in the chain, which broke the slew limit
at two ECO 2 flops (0.361 ns against 0.32); the change is in 8ef4535.

The top is repaired on the parasitics that sign-off reads: OpenROAD's extraction with the
kit's rules and via resistances (runs/top_rc_correlation.rst). Flat timing agrees with sign-off
within 8 ps for setup and 1 ps for hold (runs/flat_timing_correlation.rst). The slice's inputs
keep a minimum input delay of 0 ps, which is what the top's drivers give at FF
(runs/hold_budget.rst).

What the runs leave unchecked or open:

- **Slice utilization.** The slice's standard-cell utilization is 26% (39% as placed) against
  56%, in both revisions, because the two columns of four SRAMs set the 1:2 outline. It is
  listed in signoff/pending; that row is the project's own and no sign-off check judges it.
- **Deck windows.** The deck reads a sample of windows.
  - At the slice, eight further draws read 95 of its 162 windows, with no marker beyond the
    stock classes. 67 stay unread, 53 of them over the SRAMs.
  - The top's 1,440 windows were read only in the sign-off's own draws (runs/deck_windows.rst).
- **Closure sensitivity.** The top's closure is sensitive to small changes at its inputs.
  - Slice views that differed by under 2 ps sent its repair from -9 to -176 ps at global route.
  - A 10 ps input budget for the slice cost it 95 ps.
  - The slice's views therefore stay on the flow's own extraction.
- **Mutants.** Survivors are listed in runs/mutants.rst, and one more is caught only by
  `make crossing-checks`.
- **SRAM views.** The SRAM has typical timing views only, so paths through it and its power are
  estimates.
- **signoff-all.** `make signoff-all` was not run in one piece at the release commit. Its parts
  ran at 7286b7a and 546a8ad, and the base records at bf035a0 (runs/release_1_0.rst says which
  ran where).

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
- runs/: the run table (runs.csv), the sign-off figures (signoff.csv), run records, and excerpts of the release sign-off reports (runs/excerpts/, written by `make excerpts`)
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

`make signoff-all` rebuilds both revisions from the sources, in this order:

1. the slice, then the top;
2. the ECO 1 slice, then the ECO 2 top, on the base's routed layouts.

It runs the whole sign-off of each level with `--record`, which writes its figures to
runs/signoff.csv. It also runs the project's own scripts on each level:

- base levels: `check-floorplan`, `clock-report`, `slvt-share`, `scan-shift`, `reset-x`,
  `equivalence`, and at the top `flat-timing`;
- ECO levels (`make eco1-checks eco2-checks`): the same clock, SLVT, scan and reset checks, and
  the ECO 2 top's flat timing with the ECO 1 slices;
- the ECO counts and proofs: `eco-count`, `eco-count-bad`, `eco-equivalence` and
  `eco-base-equivalence`.

Each own check has a `-bad` twin that must see the check fail on a broken input.

`make release` then runs the four configurations with `--release` on those builds. Those runs
compare their figures with the record and cannot write it. `make signoff LEVEL=wdec_slice`,
then `make signoff LEVEL=wdec`, does one level's build and sign-off. `make handoff` writes the
hand-off views of both revisions, with a checksum manifest.

Other targets, each for `LEVEL=wdec_slice` (first) or `LEVEL=wdec`: `synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `final`, `gds`, `abstract`, `early`, `check-floorplan`, and
`make pictures` for the layout pictures.

## Tools needed

The installed sign-off command `signoff`, which judges every level; the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst; Verilator;
OpenROAD for the sign-off-equivalent extraction and the pictures' congestion maps; KLayout's
Python module for the GDS merge and the pictures; Python 3 with pytest.
