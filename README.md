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

The routed top on the main branch (552.6 x 220.9 um) by unit: six slices in a row,
the crossbar along the north edge (green), ingress and tile buffer (blue) and dispatch and load
bus (orange) along the south edge, with the load bus's source registers held at the middle of the
row, and the AHB slave and crossings in the west column (red). doc/images/ also holds the slice
by lane, both clock trees and both global-route congestion maps (`make pictures`, from the build
of commit 90377d4 described under Releases), and doc/images/outline/ the slice outline trials of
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
56% utilization target and a top laid out again on it. The slice is the third of three outline
attempts (runs/slice_attempts.rst): 76.7 x 153.6 um (11,789 um2), with the tile storage held in
a region under the middle SRAM column, its placed cells at 62.5% of the free core. The top holds
the load bus's source registers at the middle of the row, buffers the crossbar's broadcast
selects by word group, and keeps 12 ps of setup in its routed repairs (runs/top_load_path.rst).

Both levels were then laid out again for three mends (runs/reset_mends_layout.rst): the AHB
slave ignores a data phase that meets the first edge of `hresetn` (an RTL change, below), ECO 2's
ingress takes no beat while its registers are in reset, and the codebook SRAM's own setup and
hold checks take the typical-only derate (55 ps of hold). Four flow faults found on the way were
mended first: the scan reorder's chain start, the slice's views missing from the stamps, level
settings leaking from the slice's make into the top's in `make signoff-all` and CI, and port
budgets read before the parasitics in the repairs on sign-off's parasitics.

These runs stand for the main branch, THREADS=8, with the locked specification beside the clone:

- `make signoff-all` in one piece on a clean clone of commit 90377d4, with empty build and home
  folders: SIGNOFF PASS at the slice, the top and the ECO 1 slice, each with `--record`, and
  every own script, ECO count and proof passed. The ECO 2 top failed one item of frozen, an
  except name that the new base's ECO no longer matches.
- Commit 82500e4 removes that name (no build reads the list). The ECO 2 top's whole sign-off
  with `--record`, run again on the same build with the clone at commit c1b9c81: SIGNOFF PASS,
  30 checks.

Not yet run for 1.2: `make release` and `make handoff`, and `make signoff-all` at the commit
that removes the name. Until they pass, 1.1 is the released block, and doc/integration.rst
describes 1.1.

## Targets and results

The 1.1 figures come from the one-piece `make signoff-all` at the release commit 3b71179
(runs/release_1_1.rst), whose sign-off runs wrote runs/signoff.csv and whose own scripts
measured the rest. The main branch's figures come from the one-piece `make signoff-all` on a
clean clone of commit 90377d4 (runs/reset_mends_layout.rst), whose sign-off runs wrote the
committed runs/signoff.csv, and the ECO 2 top's from its whole sign-off run again at commit
c1b9c81 on that build. The 1.0 figures are in runs/release_1_0.rst, and the 1.2 candidate's
before the mends (commits 124685e and bf03b83) in runs/slice_attempts.rst and
runs/top_load_path.rst.

| target | limit | slice 1.1 | slice main | top 1.1 | top main | run (main) |
|---|---|---|---|---|---|---|
| throughput | 2 weights per lane and cycle | 2.000 | 2.000 | 2.000 | 2.000 | sign-off bench check |
| first-row latency | at most 16 cycles | 14 | 14 | 14 | 14 | sign-off bench check |
| setup at SS, func: WNS / TNS | no negative slack | +22.6 ps / 0 | +16.3 ps / 0 | +2.5 ps / 0 | +12.7 ps / 0 | sign-off |
| setup at SS, shift | no negative slack | +4.601 ns | +4.554 ns | +117.5 ps | +281.2 ps | sign-off |
| hold at FF, func and shift | no negative slack | +6.0 ps | +6.3 ps | +5.4 ps | +4.9 ps | sign-off |
| flat timing: func setup at SS, hold at FF | no negative slack; load path +10 ps (aim) |  |  | +2.2 ps, +5.4 ps; load path +2.2 ps | +14.3 ps, +4.9 ps; load path not traced, window registers +18.9 ps | own script `make flat-timing` |
| static IR drop | 0.5% slice, 2.5% top | 0.21% VDD, 0.15% VSS | 0.23% VDD, 0.25% VSS | 2.36% VDD, 2.30% VSS | 2.30% VDD, 2.47% VSS | sign-off |
| power at TT, workload | lower than 1.0 | 55.55 mW | 55.47 mW | 355.02 mW | 355.94 mW | sign-off |
| DRC: router; deck beyond stock classes | none | 0; 0 | 0; 0 | 0; 0 | 0; 0 | sign-off (deck on sampled windows) |
| SLVT share | at most 32% | 26.6% | 19.4% | 18.3% | 17.7% | own script `make slvt-share` |
| clock skew at SS | reported | 17.1 ps | 11.3 ps | 25.6 ps | 33.5 ps | own script `make clock-report` |
| port registers from the mean at SS | at most 30 ps | 8.0 ps | 5.9 ps | 16.2 ps | 19.2 ps | own script `make clock-report` |
| own registers against the slices' at SS | at most 30 ps |  |  | +9.8 ps | +6.3 ps | own script `make clock-report` |
| scan shift, every chain | passes | 5 chains | 5 chains | 39 chains | 39 chains | own script `make scan-shift` |
| four-state reset, every order | no control output unknown | passes | passes | passes | passes | own script `make reset-x` |
| equivalence | proved | proved | proved | proved | proved | `make equivalence` |
| ECO cells added / moved / removed | at most 150 added or moved a level | 34 / 0 / 0 | 29 / 0 / 0 | 64 / 0 / 26 | 65 / 0 / 34 | `make eco-count` (ECO 1 slice, ECO 2 top) |
| ECO equivalence, to the ECO RTL and to the base outside the change | proved | proved | proved | proved | proved | `make eco-equivalence eco-base-equivalence` |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |
| mutants, general and control (own bench) | 85%, 70% | 100%, 90% in the release run; 100%, 85% in the recording run | 100%, 95% | 93.3%, 95% | 96.7%, 95% | sign-off |
| utilization, synthesized / placed (core less SRAMs and halos) | 56% | 40.1% / 50.2% (open) | 50.0% (open) / 62.5% |  |  | `make check-floorplan` |
| placed cells |  | 16,293 | 16,014 | 44,881 | 45,529 | sign-off |
| hold buffers |  | 139 | 226 | 2,603 | 2,713 | `flow/cell_breakdown.py` |
| repeaters |  | 1,248 | 881 | 21,060 | 21,746 | `flow/cell_breakdown.py` |
| die area | 13,050 and 146,000 um2 | 13,017 um2 | 11,789 um2 | 130,754 um2 | 122,055 um2 | sign-off goals |
| sign-off verdict | SIGNOFF PASS | PASS (release) | PASS (one-piece run) | PASS (release) | PASS (one-piece run) | sign-off with `--record` |
| ECO revision verdict | SIGNOFF PASS | ECO 1 slice PASS (release) | ECO 1 slice PASS (one-piece run) | ECO 2 top PASS (release) | ECO 2 top PASS (run of its own at c1b9c81) | sign-off with `--record` |

In the ECO revision, the ECO 1 slice keeps +18.4 ps of setup at SS and +6.3 ps of hold at FF,
with an IR drop of 0.23% VDD and 0.25% VSS and 55.48 mW at TT; the ECO 2 top keeps +3.0 ps and +4.9 ps, with 2.30% VDD and 2.47% VSS and
356.29 mW, and flat timing with the ECO 1 slices reads +2.6 ps at SS and +4.9 ps of hold at FF.

The slice's placed cells fill 62.5% of its free core, against 56%; its synthesized cells fill
50.0%, which no 1:2 outline can bring to 56% (signoff/pending). The codebook SRAMs' inputs keep
+22.2 ps of hold at FF against the derated 55 ps (`make sram-pin-timing`, on
sign-off's extraction). The top's static drop at TT reads 2.30% VDD and 2.47% VSS against
its 2.5% share. The top's power at TT is 355.94 mW, against 361.38 mW in 1.0.

What stays open or unchecked:

- **Release runs.** `make release` and `make handoff` have not run on these layouts, and the
  one-piece `make signoff-all` ran at commit 90377d4, one commit before the ECO 2 frozen list
  lost its stale name; the ECO 2 top was signed off in a run of its own.
- **Thin margins.** The top keeps +4.9 ps of hold at FF, on an ingress data register
  (`u_ingress.g_entry[4].g_beat[0].data_q[9]`), and its VSS drop is 2.47% against the 2.5%
  share. The ECO 2 top keeps +3.0 ps of setup at SS, on the new transfer condition's path from
  `wb_valid` into the ingress, which the ECO's repair mended from -114.4 ps.
- **Load path.** The load path was not traced on its own in this run; the flat worst path is a
  crossbar word register (+14.3 ps) and the slices' window registers read +18.9 ps and more.
  The load bus was not bound to the upper horizontal layers with a planned repeater spacing
  (runs/top_load_path.rst).
- **Hold padding.** The slice pads 226 ends for hold (1.1: 139) and the top 2,713 (1.1: 2,603),
  4,069 for the block with six slices, against 3,437 in 1.1.
- **Clock skew.** The top's register skew at SS reads 33.5 ps, against 17.9 ps for the 1.2
  candidate; its port registers stay within 19.2 ps of the mean and its own registers within
  6.3 ps of the slices'.
- **Outline goal.** The specification's die-area goal for the slice is still 1.1's outline (13,050
  um2); the kept outline is 11,789 um2.
- **Carried from 1.1:** the deck reads sampled windows; the SRAM has typical views only, so paths
  through it and its power are estimates; mutant survivors are listed in runs/mutants.rst; which
  change between 053325d and 1.1 moved the top was not traced (runs/top_ir_and_deck.rst).

The synthesized-utilization item stands in signoff/pending with its figures.

## RTL freeze and ECOs

The RTL was frozen at commit 6adb5e0. It has changed once since, at commit ae9ae24: the AHB
slave completes a data phase only at an edge that samples `hresetn` high, so that a write caught
by the first edge of a fabric reset no longer loads a codebook word built from the reset-time
`hwdata`, nor clears a sticky STATUS bit from it (interface document, section Resets). The same
commit changed ECO 2's patch: its ingress takes a beat only once the main reset that holds its
registers is released too, since the port's own reset copy can release an edge earlier. The
testbench runs that show both faults on the earlier RTL are in runs/reset_cases.rst. Both levels
were laid out again from these sources, rather than patched on the routed databases, so no
metal-change script was written for them. The RTL-to-netlist proofs of both levels and the proofs
of both ECOs passed on the new layouts (Targets and results).

The ECOs are patches of the RTL (eco/eco1.patch, eco/eco2.patch) that make applies to a copy
under the build folder, and scripted stages on the base's routed databases (`make eco1`, `make
eco2`; flow/eco.mk). The specification of both is in doc/plan.rst (section ECO revisions) and
doc/interface.rst.

## Documents

- doc/plan.rst: the specification, floorplan, clocking, sizes and the ECO revisions
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/integration.rst: the block as the chip sees it, both revisions, and the hand-off views
- doc/design_review.rst: the review findings and the runs that cover them
- runs/: the run table (runs.csv), the sign-off figures (signoff.csv, recorded by the sign-off
  runs of runs/reset_mends_layout.rst; release 1.1's are at its commit), run records, and
  excerpts of the release 1.1 sign-off reports (runs/excerpts/, written by `make excerpts`;
  release 1.0's are at its commit)
- tools/README.rst: the tools behind each step and their versions

## Building and testing

The test command, which CI runs, is

    make ci

On a clean clone of the 1.1 layouts it took 20.4 min (commit df07787), 25.9 min (commit
ef86de6, beside a sign-off run), 37 min (commit ba8b04a, beside `make signoff-all`) and
40.4 min when it checked the release commit 3b71179; on the 1.2 candidate's layouts it took
35.4 min (commit 8c011a3, clean clone, empty home folder), and on the relaid layouts 28.6 min
(commit c1b9c81, clean clone, empty home folder, beside the ECO 2 top's sign-off run) and
24.7 min (commit 76b3443, clean clone, empty home folder), against an aim of 30 and a bound of
45.

It runs the model's unit tests, the sign-off's design and testbench checks at both levels, the
crossing assertions over every testbench run, each ECO revision's testbench on its RTL, the
extra testbenches, the reset cases of runs/reset_cases.rst on the base and ECO 2 RTL, the mutants and line and branch coverage at both levels, the flow through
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
`regions` (placed utilization of each strip, channel and slot of a stage, `REGION_STAGE`),
`sram-pin-timing` (setup and hold at the SRAMs' inputs, on the level's sign-off parasitics) and
`stage-pictures` (placement and congestion of a stage, `PICTURE_STAGE`), and `make pictures` for
the layout pictures. `SRAM_COLUMNS`, `STORAGE_DENSITY` and `OTHER_DENSITY` choose the slice's
SRAM arrangement and region plan (flow/wdec_slice.mk), and `make outline-attempt ATTEMPT=N`
builds one of the outline attempts of runs/slice_attempts.rst to global route.

## Tools needed

The installed sign-off command `signoff`, which judges every level; the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst; Verilator;
OpenROAD for the sign-off-equivalent extraction and the pictures' congestion maps; KLayout's
Python module for the GDS merge and the pictures; Python 3 with pytest.
