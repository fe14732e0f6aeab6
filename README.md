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

The routed top of the release 1.2 candidate (552.6 x 220.9 um) by unit: six slices in a row,
the crossbar along the north edge (green), ingress and tile buffer (blue) and dispatch and load
bus (orange) along the south edge, with the load bus's source registers held at the middle of the
row, and the AHB slave and crossings in the west column (red). doc/images/ also holds the slice
by lane, both clock trees and both global-route congestion maps (`make pictures`, from the build
of commit bf03b83 described under Releases), and doc/images/outline/ the slice outline trials of
releases 1.1 and 1.2.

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

**Release 1.2 is in progress; it is not released.** The main branch builds a new slice at the
56% utilization target and a top laid out again on it; the RTL and the testbench are those of
1.0. The slice is the third of three outline attempts (runs/slice_attempts.rst): 76.7 x 153.6 um
(11,789 um2), with the tile storage held in a region under the middle SRAM column, its placed
cells at 63.1% of the free core. The top holds the load bus's source registers at the middle of
the row, buffers the crossbar's broadcast selects by word group, and keeps 12 ps of setup in its
routed repairs (runs/top_load_path.rst). These runs stand for it, THREADS=8, the locked
specification beside each clone:

- `make signoff-all` on a clean clone of commit 124685e: SIGNOFF PASS at the slice (recorded),
  and the slice's own scripts passed; the top's sign-off then failed hold at FF by 0.24 ps on one
  endpoint, and the run was stopped there.
- Commit bf03b83 mends that: the top's repair on sign-off's parasitics keeps 2 ps of hold. On a
  clean clone of bf03b83 with 124685e's build copied in, the top's stages from that repair on were
  run again (the earlier stages and the slice are unchanged by the commit), then the top's whole
  sign-off with `--record`, its own scripts, both ECO revisions by their scripts with their counts
  and proofs, and the whole sign-off with `--record` and the own scripts of the ECO 1 slice and
  of the ECO 2 top. The ECO 1 slice passed. The top passed 28 of 29 checks and the ECO 2 top 29
  of 30; the check that each missed passed in a run of its own (below). The top's power and IR
  drop come from a run of levels, power and ir that found the slice's run. Their results are in
  the table below as "1.2".

Not yet run for 1.2: `make signoff-all` in one piece and `make release` on one clean clone, and
`make handoff`. Until they pass, 1.1 is the released block, and doc/integration.rst describes 1.1.

## Targets and results

The 1.1 figures come from the one-piece `make signoff-all` at the release commit 3b71179
(runs/release_1_1.rst), whose sign-off runs wrote runs/signoff.csv and whose own scripts
measured the rest. The 1.2 figures are those of the release candidate's runs described under
Releases: the slice's from the one-piece run at commit 124685e (its sign-off with `--record`
and its own scripts), the top's and the ECO revision's from the build of commit bf03b83 (their
sign-offs with `--record`, own scripts and ECO scripts). The 1.0 figures are in
runs/release_1_0.rst.

| target | limit | slice 1.1 | slice 1.2 | top 1.1 | top 1.2 | run (1.2) |
|---|---|---|---|---|---|---|
| throughput | 2 weights per lane and cycle | 2.000 | 2.000 | 2.000 | 2.000 | sign-off bench check |
| first-row latency | at most 16 cycles | 14 | 14 | 14 | 14 | sign-off bench check |
| setup at SS, func: WNS / TNS | no negative slack | +22.6 ps / 0 | +19.4 ps / 0 | +2.5 ps / 0 | +13.0 ps / 0 | sign-off |
| setup at SS, shift | no negative slack | +4.601 ns | +4.619 ns | +117.5 ps | +136.9 ps | sign-off |
| hold at FF, func and shift | no negative slack | +6.0 ps | +7.4 ps | +5.4 ps | +3.8 ps | sign-off |
| flat timing: func setup at SS, hold at FF | no negative slack; load path +10 ps (aim) |  |  | +2.2 ps, +5.4 ps; load path +2.2 ps | +13.2 ps, +3.8 ps; load path +13.2 ps | own script `make flat-timing` |
| static IR drop | 0.5% slice, 2.5% top | 0.21% VDD, 0.15% VSS | 0.25% VDD, 0.24% VSS | 2.36% VDD, 2.30% VSS | 2.31% VDD, 2.49% VSS | sign-off |
| power at TT, workload | lower than 1.0 | 55.55 mW | 55.82 mW | 355.02 mW | 357.23 mW | sign-off |
| DRC: router; deck beyond stock classes | none | 0; 0 | 0; 0 | 0; 0 | 0; 0 | sign-off (deck on sampled windows) |
| SLVT share | at most 32% | 26.6% | 24.4% | 18.3% | 21.5% | own script `make slvt-share` |
| clock skew at SS | reported | 17.1 ps | 11.4 ps | 25.6 ps | 17.9 ps | own script `make clock-report` |
| port registers from the mean at SS | at most 30 ps | 8.0 ps | 5.5 ps | 16.2 ps | 8.6 ps | own script `make clock-report` |
| own registers against the slices' at SS | at most 30 ps |  |  | +9.8 ps | +1.7 ps | own script `make clock-report` |
| scan shift, every chain | passes | 5 chains | 5 chains | 39 chains | 39 chains | own script `make scan-shift` |
| four-state reset, every order | no control output unknown | passes | passes | passes | passes | own script `make reset-x` |
| equivalence | proved | proved | proved | proved | proved | `make equivalence` |
| ECO cells added / moved / removed | at most 150 added or moved a level | 34 / 0 / 0 | 28 / 0 / 0 | 64 / 0 / 26 | 71 / 0 / 32 | `make eco-count` (ECO 1 slice, ECO 2 top) |
| ECO equivalence, to the ECO RTL and to the base outside the change | proved | proved | proved | proved | proved | `make eco-equivalence eco-base-equivalence` |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |
| mutants, general and control (own bench) | 85%, 70% | 100%, 90% in the release run; 100%, 85% in the recording run | 100%, 95% | 93.3%, 95% | 96.7%, 95% | sign-off |
| utilization, synthesized / placed (core less SRAMs and halos) | 56% | 40.1% / 50.2% (open) | 50.0% (open) / 63.1% |  |  | `make check-floorplan` |
| placed cells |  | 16,293 | 16,261 | 44,881 | 43,960 | sign-off |
| hold buffers |  | 139 | 545 | 2,603 | 3,554 | `flow/cell_breakdown.py` |
| repeaters |  | 1,248 | 709 | 21,060 | 20,088 | `flow/cell_breakdown.py` |
| die area | 13,050 and 146,000 um2 | 13,017 um2 | 11,789 um2 | 130,754 um2 | 122,055 um2 | sign-off goals |
| sign-off verdict | SIGNOFF PASS | PASS (release) | PASS (recording run) | PASS (release) | 28 of 29 checks; levels in a run of its own | sign-off with `--record` |
| ECO revision verdict | SIGNOFF PASS | ECO 1 slice PASS (release) | ECO 1 slice PASS (recording run) | ECO 2 top PASS (release) | 29 of 30 checks; frozen in a run of its own | sign-off with `--record` |

In the 1.2 ECO revision, the ECO 1 slice keeps +19.7 ps of setup at SS and +7.4 ps of hold at
FF, with an IR drop of 0.25% VDD and 0.24% VSS and 55.83 mW at TT; the ECO 2 top keeps
+11.0 ps and +3.8 ps, with 2.31% VDD and 2.49% VSS and 357.56 mW, and flat timing with the ECO 1 slices reads +9.9 ps at SS
(an ingress register that the ECO changes), +13.7 ps on the load path and +3.8 ps of hold at FF.
The ECO 2 top's recording run passed 29 of its 30 checks: frozen failed on release 1.1's except
list, which named cells of the old base, and passed in a run of its own once the list was drawn
anew for the 1.2 base by flow/frozen_except.py (commit 2519bae).

The slice's placed cells fill 63.1% of its free core, against 56%; its synthesized cells fill
50.0%, which no 1:2 outline can bring to 56% (signoff/pending). The top's flat timing has
+13.2 ps on the load path, against 2.2 ps in 1.1 and the aim of 10 ps.
The top's static drop at TT reads 2.31% VDD and 2.49% VSS against its 2.5% share, with each
slice at the 55.82 mW of its own run; the grid-only trial before routing gave 2.35% and 2.48%
(runs/top_load_path.rst). The top's power at TT is 357.23 mW, against 361.38 mW in 1.0.

What stays open or unchecked for 1.2:

- **Release runs.** `make signoff-all` in one piece and `make release` on one clean clone of the
  release commit, and `make handoff`, have not run on the 1.2 layouts. The top's recording run
  passed 28 of its 29 checks; the 29th, levels, found no sign-off run of the slice in that build
  folder, whose slice stages were copied from the one-piece run at 124685e, and passed in a run
  of its own against that slice run (same GDS). The top's power and IR drop come from that second
  run, which counts each slice with its own run's power.
- **Hold padding.** The slice pads 545 ends for hold, against 139 in 1.1: the tile storage now
  stands next to the load pins, and 168 `load_data` and 36 `cb_*` inputs are padded against
  the slice's 40 ps input budget. The top pads 3,554 against 2,603. Six slices counted, the
  block has 6,824 hold buffers, against 3,437 in 1.1.
- **Thin margins.** The top keeps +3.8 ps of hold at FF, in sign-off and in flat timing, on the
  stall input's register, and its VSS drop is 2.49% against the 2.5% share.
- **Load bus layers.** The load bus was not bound to the upper horizontal layers with a planned
  repeater spacing; parts of its wires run on M2 and M3 (runs/top_load_path.rst).
- **Outline goal.** The specification's die-area goal for the slice is still 1.1's outline (13,050
  um2); the kept outline is 11,789 um2.
- **Carried from 1.1:** the deck reads sampled windows; the SRAM has typical views only, so paths
  through it and its power are estimates; mutant survivors are listed in runs/mutants.rst; which
  change between 053325d and 1.1 moved the top was not traced (runs/top_ir_and_deck.rst).

The synthesized-utilization item stands in signoff/pending with its figures.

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
- runs/: the run table (runs.csv), the sign-off figures (signoff.csv, release 1.1's until the one-piece run of 1.2 records its own), run records, and excerpts of the release 1.1 sign-off reports (runs/excerpts/, written by `make excerpts`; release 1.0's are at its commit)
- tools/README.rst: the tools behind each step and their versions

## Building and testing

The test command, which CI runs, is

    make ci

On a clean clone of the 1.1 layouts it took 20.4 min (commit df07787), 25.9 min (commit
ef86de6, beside a sign-off run), 37 min (commit ba8b04a, beside `make signoff-all`) and
40.4 min when it checked the release commit 3b71179; on the 1.2 candidate's layouts it took
35.4 min (commit 8c011a3, clean clone, empty home folder), against an aim of 30 and a bound of
45.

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
the layout pictures. `SRAM_COLUMNS`, `STORAGE_DENSITY` and `OTHER_DENSITY` choose the slice's
SRAM arrangement and region plan (flow/wdec_slice.mk), and `make outline-attempt ATTEMPT=N`
builds one of the outline attempts of runs/slice_attempts.rst to global route.

## Tools needed

The installed sign-off command `signoff`, which judges every level; the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst; Verilator;
OpenROAD for the sign-off-equivalent extraction and the pictures' congestion maps; KLayout's
Python module for the GDS merge and the pictures; Python 3 with pytest.
