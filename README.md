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

The routed top of release 1.1 (571.8 x 228.7 um) by unit: six slices in a row, the crossbar
along the north edge (green), ingress and tile buffer (blue) and dispatch and load bus (orange)
along the south edge, and the AHB slave and crossings in the west column (red). doc/images/ also
holds the slice by lane, both clock trees and both global-route congestion maps (`make
pictures`, from the build of ba8b04a, whose four GDS files are bit-identical to the release
build of 3b71179), and doc/images/outline/ the three slice outline trials.

## Releases

**Release 1.0 is commit 546a8ad.** It is signed off at both levels in both revisions
(runs/release_1_0.rst). It is rebuilt from its commit: `git checkout 546a8ad`, then
`make signoff-all` and `make release` on an empty build folder, as runs/release_1_0.rst
describes.

**Release 1.1 is commit 3b71179.** It is signed off at both levels in both revisions
(runs/release_1_1.rst). Its layouts are a smaller slice with three SRAM columns
(runs/slice_outline.rst) and a top laid out again on it, with the hold padding removed at its
causes (runs/area_recovery.rst). The RTL and the testbench are those of 1.0.

On one clean clone of 3b71179, with an empty build folder, THREADS=8 and the locked
specification beside it, these ran one after the other:

- `make signoff-all`, in one piece: 153 min, exit 0. SIGNOFF PASS at the slice, the top, the
  ECO 1 slice and the ECO 2 top, and every own script passed. The record it wrote is the
  committed runs/signoff.csv, byte for byte.
- `make release`: 130 min, SIGNOFF PASS with the release bars at all four configurations.
- `make handoff`: both revisions written and checked (22 and 30 files, with checksum
  manifests).

Excerpts of the four release reports are in runs/excerpts/ (`make excerpts`). Release 1.1 is
rebuilt from its commit as 1.0 is: `git checkout 3b71179`, then `make signoff-all` and
`make release` on an empty build folder.

**Release 1.2 is in progress; it is not signed off.** The main branch now
builds a new slice at the 56% utilization target and a top laid out again on it. The slice is
the third of three outline attempts (runs/slice_attempts.rst): 76.7 x 153.6 um (11,789 um2),
with the tile storage held in a region under the middle SRAM column, its placed cells at 63.1%
of the free core and its synthesized cells at 50.0%. Built alone at THREADS=4 it passed every
sign-off check but the comparison with 1.1's recorded figures, which a new layout records again.
The top holds the load bus's source registers at the middle of the row and keeps 12 ps of setup
in its routed repairs (runs/top_load_path.rst). Until `make signoff-all` and `make release` pass
on the new layouts, the figures below remain those of release 1.1.

## Targets and results

The 1.1 figures come from the one-piece `make signoff-all` at the release commit 3b71179
(runs/release_1_1.rst), whose sign-off runs wrote runs/signoff.csv and whose own scripts
measured the rest; the release runs that followed read the same figures. The 1.0 figures are
the release runs of 546a8ad.

| target | limit | slice 1.0 | slice 1.1 | top 1.0 | top 1.1 | run (1.1) |
|---|---|---|---|---|---|---|
| throughput | 2 weights per lane and cycle | 2.000 | 2.000 | 2.000 | 2.000 | sign-off bench check |
| first-row latency | at most 16 cycles | 14 | 14 | 14 | 14 | sign-off bench check |
| setup at SS, func: WNS / TNS | no negative slack | +14.4 ps / 0 | +22.6 ps / 0 | +5.3 ps / 0 | +2.5 ps / 0 | sign-off |
| setup at SS, shift | no negative slack | +4.617 ns | +4.601 ns | +274.1 ps | +117.5 ps | sign-off |
| hold at FF, func and shift | no negative slack | +5.9 ps | +6.0 ps | +4.2 ps | +5.4 ps | sign-off |
| flat timing: func setup at SS, hold at FF | no negative slack | | | +5.4 ps, +4.2 ps | +2.2 ps, +5.4 ps | own script `make flat-timing` |
| static IR drop | 0.5% slice, 2.5% top | 0.20% | 0.21% VDD, 0.15% VSS | 2.21% VDD, 2.07% VSS | 2.36% VDD, 2.30% VSS | sign-off |
| power at TT, workload | lower than 1.0 | 56.19 mW | 55.55 mW | 361.38 mW | 355.02 mW | sign-off |
| DRC: router; deck beyond stock classes | none | 0; 0 | 0; 0 | 0; 0 | 0; 0 | sign-off (deck on sampled windows) |
| SLVT share | at most 32% | 26.4% | 26.6% | 27.7% | 18.3% | own script `make slvt-share` |
| clock skew at SS | reported | 14.3 ps | 17.1 ps | 30.8 ps | 25.6 ps | own script `make clock-report` |
| port registers from the mean at SS | at most 30 ps | 8.5 ps | 8.0 ps | 19.4 ps | 16.2 ps | own script `make clock-report` |
| own registers against the slices' at SS | at most 30 ps | | | passed (view estimate) | +9.8 ps, measured | own script `make clock-report` |
| scan shift, every chain | passes | 5 chains | 5 chains | 39 chains | 39 chains | own script `make scan-shift` |
| four-state reset, every order | no control output unknown | passes | passes | passes | passes | own script `make reset-x` |
| equivalence | proved | proved | proved | proved | proved | `make equivalence` |
| ECO cells added / moved / removed | at most 150 added or moved a level | 33 / 0 / 0 | 34 / 0 / 0 | 57 / 0 / 25 | 64 / 0 / 26 | `make eco-count` (ECO 1 slice, ECO 2 top) |
| ECO equivalence, to the ECO RTL and to the base outside the change | proved | proved | proved | proved | proved | `make eco-equivalence eco-base-equivalence` |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |
| mutants, general and control (own bench) | 85%, 70% | 100%, 90% | 100%, 90% in the release run; 100%, 85% in the recording run | 93.3%, 95% | 93.3%, 95% | sign-off |
| utilization, synthesized / placed (core less SRAMs and halos) | 56% | 28.7% / 39.0% | 40.1% / 50.2% (open) | | | `make check-floorplan` |
| placed cells | | 18,741 | 16,293 | 50,364 | 44,881 | sign-off |
| hold buffers | | 3,145 | 139 | 7,119 | 2,603 | `flow/cell_breakdown.py` |
| repeaters | | 675 | 1,248 | 22,703 | 21,060 | `flow/cell_breakdown.py` |
| die area | 14,950 and 146,000 um2 | 14,888 um2 | 13,017 um2 | 143,893 um2 | 130,754 um2 | sign-off goals |
| sign-off verdict | SIGNOFF PASS | PASS (release) | PASS (release) | PASS (release) | PASS (release) | sign-off with `--record`, then `--release` |
| ECO revision verdict | SIGNOFF PASS | PASS (release) | ECO 1 slice PASS (release) | PASS (release) | ECO 2 top PASS (release) | sign-off with `--record`, then `--release` |

In the ECO revision, the ECO 1 slice keeps +22.4 ps setup at SS and +6.0 ps hold at FF, and the
ECO 2 top +2.5 ps and +5.4 ps, with an IR drop of 2.37% VDD and 2.30% VSS and 355.32 mW at TT.

The block's hold buffers, six slices counted, fall from 25,989 to 3,437, and its placed cells
from 162,810 to 142,639. Padding driven by registers falls to 6.9% of 1.0's in the slice and
5.2% at the top, and with the logic between registers to 8.1% and 10.3%, inside the plan's
quarter (flow/hold_groups.py on the release build, runs/release_1_1.rst). The 1.0 utilization is
restated on the basis above; 1.0's documents gave 26% on synthesized cells over the core less
the SRAMs alone.

The slice's 1.1 utilization stays below 56%: its south strip, which holds the tile storage and
the rotating register at the placement density, sets the die. Of three three-column outlines the
smallest put 60.2% into that strip and was not kept (runs/slice_outline.rst).

What stays open or unchecked for 1.1:

- **Utilization.** The slice's 40.1% synthesized and 50.2% placed stay below 56%, listed in
  signoff/pending with their cause.
- **Top closure.** The top's setup margin is 2.5 ps at SS, and the same flow gave between -1.9
  and +3.4 ps on slice views that differed only in scan order. Moving the top's M7 straps or the
  slice's M5 straps changed the top's placement and tree, and its flow ended at -94 and -58 ps.
- **Untraced change.** The released top is not the layout of 053325d: 44,881 placed cells
  against 44,619, and +2.5 ps at SS against +2.9 ps. Which change since then moved it was not
  traced (runs/top_ir_and_deck.rst).
- **Carried from 1.0:** the deck reads sampled windows; the SRAM has typical views only, so paths
  through it and its power are estimates; mutant survivors are listed in runs/mutants.rst.

The utilization items stand in signoff/pending with their figures.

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
- runs/: the run table (runs.csv), the sign-off figures (signoff.csv), run records, and excerpts of the release 1.1 sign-off reports (runs/excerpts/, written by `make excerpts`; release 1.0's are at its commit)
- tools/README.rst: the tools behind each step and their versions

## Building and testing

The test command, which CI runs, is

    make ci

On a clean clone of the 1.1 layouts it took 20.4 min (commit df07787), 25.9 min (commit
ef86de6, beside a sign-off run), 37 min (commit ba8b04a, beside `make signoff-all`) and
40.4 min when it last checked the main branch (commit 3b71179), against an aim of 30 and a
bound of 45.

It runs the model's unit tests, the sign-off's design and testbench checks at both levels, the
crossing assertions over every testbench run, each ECO revision's testbench on its RTL and the
extra testbenches, the mutants and line and branch coverage at both levels, the flow through
detailed routing and the routed repairs at both levels (the slice's views for the top), the
sign-off's early checks on each placed design, the floorplan and scan check on each routed
design with its deliberate bad cases (a turned macro, and at the slice a utilization miss that
the pending list does not name), the slack and router-marker check against signoff/pending, the equivalence of each
level's routed netlist to its RTL, and both ECOs on the routed bases with their cell counts and
equivalence proofs.

`make signoff-all` rebuilds both revisions from the sources, in this order:

1. the slice, then the top;
2. the ECO 1 slice, then the ECO 2 top, on the base's routed layouts.

It runs the whole sign-off of each level with `--record`, which writes its figures to
runs/signoff.csv. It also runs the project's own scripts on each level:

- base levels: `check-floorplan`, `clock-report`, `slvt-share`, `scan-shift`, `reset-x`,
  `equivalence`, and at the top `flat-timing`. At the top, `clock-report` reads the slices'
  routed netlists and sign-off's parasitics and measures the slices' registers beside the top's
  own;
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
`place`, `cts`, `grt`, `route`, `final`, `gds`, `abstract`, `early`, `check-floorplan`,
`regions` (placed utilization of each strip, channel and slot of a stage, `REGION_STAGE`) and
`stage-pictures` (placement and congestion of a stage, `PICTURE_STAGE`), and `make pictures` for
the layout pictures. `SRAM_COLUMNS` chooses the slice's SRAM arrangement
(flow/wdec_slice.mk).

## Tools needed

The installed sign-off command `signoff`, which judges every level; the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst; Verilator;
OpenROAD for the sign-off-equivalent extraction and the pictures' congestion maps; KLayout's
Python module for the GDS merge and the pictures; Python 3 with pytest.
