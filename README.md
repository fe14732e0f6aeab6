# eosphorite-wdec

A trellis-coded weight decoder for one matrix engine of an LLM accelerator, in ASAP7 at
1.47 GHz (680 ps). Weight tiles of 16 x 16 arrive as 512-bit code words with sixteen BF16 row
scales. Six decoder slices hash each 16-bit trellis state into a codebook index, read two BF16
weights per lane and cycle from the lane's own SRAM, scale them by the row scale, and hand rows
of sixteen weights to an output crossbar that puts them onto the engine's six row ports in tile
order. An AHB-Lite slave on a 500 MHz fabric clock holds the configuration and loads the
codebook into all 48 SRAMs at once.

The design has two sign-off levels: the top `wdec` and the partition `wdec_slice`, placed six
times, with eight lanes and eight `fakeram_256x64` a slice.

![top layout](doc/images/wdec.png)

The routed top (600.2 x 239.8 um): six slices in a row, the crossbar strip along the north
edge, ingress and dispatch along the south edge and the AHB slave in the west column. The
routed slice alone is in doc/images/wdec_slice.png. Both pictures are made by `make pictures`.

## Targets and results

Figures name the run that made them; runs/ has the records, runs/runs.csv the table of runs and
runs/signoff.csv the recorded sign-off figures. The slice is signed off. The top is not: its
whole sign-off run leaves setup at SS open by 12.2 ps (listed in signoff/pending with the
others below).

| target | limit | slice | top | run |
|---|---|---|---|---|
| throughput | 2 weights per lane and cycle | | 2.000 (96 weights per cycle) | sign-off bench check |
| throughput with the ECO 2 ready threshold | same | | 2.000 | `make eco2-threshold` |
| first-row latency | at most 16 cycles | | 14 | sign-off bench check |
| setup at SS, func | no negative slack | +14.4 ps | -12.2 ps, 50 endpoints (open) | whole sign-off of each level |
| setup at SS, shift | no negative slack | +4.6 ns | +277 ps | same |
| hold at FF, both modes | no negative slack | +5.9 ps | +4.4 ps | same |
| flat setup at SS, func | no negative slack | | -7.5 ps (open) | own script `make flat-timing` |
| static IR drop | 0.5% slice, 2.5% top | 0.20% | 2.35% on VDD | whole sign-off |
| power at TT, workload | | 56.2 mW (49.9 in SRAMs) | 381.5 mW with the six slices (23.4 mW own logic) | whole sign-off |
| DRC (router; deck, beyond a stock block's classes) | none | 0; 0 | 0; 0 | whole sign-off |
| global-route overflow | none | 0 | 0 | flow |
| SLVT share | at most 32% | 26.4% | 18.8% | own script `make slvt-share` |
| port-register skew | 30 ps of the mean | 8.5 ps | 18.5 ps at SS | own script `make clock-report` |
| clock insertion at SS | | 228 ps | 429 ps mean, 29.4 ps skew | same |
| scan shift, every chain | passes | 5 chains | 39 chains | own script `make scan-shift` |
| four-state reset | no control output unknown | passes | passes (RTL, synthesized, routed) | own script `make reset-x` |
| equivalence, routed netlist to RTL | proved | proved | proved (in two steps) | `make equivalence` |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% (one exclusion) | sign-off coverage check |
| standard-cell utilization | 56% | about 26% (open) | | floorplan; the SRAM columns set the outline |
| cells | estimate 40,000 and 30,000 | 13,648 synthesized | 18,324 own synthesized; 49,369 placed | doc/plan.rst, section Size |
| sign-off verdict | SIGNOFF PASS | PASS | FAIL (the pending list that the run read still held rows of items that it found closed); open: setup, levels, record | whole runs as above |

The slice figures come from the whole sign-off run (SIGNOFF PASS) on commit f0389c6, with the
slice layout built at commit a77c92d, which is bit-identical to that of the later commits. The top figures come from the
whole sign-off run on the build of commit cddfb55, and the own scripts on the same build.

RTL freeze is not declared yet: the top's remaining setup misses may still call for a
register stage on the load bus or the crossbar selects. `make signoff-all` has not yet been
run in one piece from a clean checkout; its steps were run one at a time on one build.

## Documents

- doc/plan.rst: the specification, floorplan, clocking and sizes
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/design_review.rst: the review findings and the runs that cover them
- runs/: the run table (runs.csv), the sign-off figures (signoff.csv) and run records
- tools/README.rst: the tools behind each step and their versions

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's unit tests, the sign-off's design and testbench checks at both levels, the
crossing assertions over every testbench run and the workload with the ECO 2 ready threshold,
the mutants at both levels, the flow through detailed routing and the routed repairs at both
levels (the slice's routed views for the top), the sign-off's early checks on each placed
design, the floorplan and scan check with its deliberate bad case, the slack and router-marker
check against signoff/pending, and the equivalence of each level's routed netlist to its RTL.

`make signoff LEVEL=wdec_slice`, then `make signoff LEVEL=wdec`, rebuilds a level to GDS and
runs the whole sign-off. The project's own scripts run on a built level: `clock-report`,
`slvt-share`, `flat-timing`, `scan-shift`, `reset-x` and `equivalence`, each with a `-bad`
twin (`scan-shift-bad`, `reset-x-bad`, `clock-report-bad`, `slvt-share-bad`,
`flat-timing-bad`, `check-floorplan-bad`) that must see its check fail on a broken input.

Other targets, each for `LEVEL=wdec_slice` (first) or `LEVEL=wdec`: `synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `final`, `gds`, `abstract`, `early`, `check-floorplan`,
`clock-report`, `slvt-share`, `flat-timing`, `ci-coverage`, and `make pictures` for the layout pictures.

## Tools needed

The installed sign-off command `signoff`, which judges every level; the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst; Verilator;
OpenROAD for the pictures; KLayout's Python module for the GDS merge; Python 3 with pytest.
