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

Figures name the run that made them; runs/ has the records and runs/signoff.csv the slice's
recorded sign-off figures.

| target | limit | slice | top | run |
|---|---|---|---|---|
| throughput | 2 weights per lane and cycle | | 2.000 (96 weights per cycle) | sign-off bench check, commit 69cf984 |
| first-row latency | at most 16 cycles | | 14 | same |
| setup at SS, func | no negative slack | +14.4 ps | -67.8 ps, 668 endpoints (open) | whole sign-off of each level, flow of commit ce4d522 and its top fixes |
| setup at SS, shift | no negative slack | +4.6 ns | +135 ps | same |
| hold at FF, both modes | no negative slack | +5.9 ps | +3.5 ps | same |
| flat setup at SS, func | no negative slack | | -61.1 ps (open) | own script `make flat-timing` |
| static IR drop | 0.5% slice, 2.5% top | 0.21% | 2.85% on VDD (open) | whole sign-off |
| power at TT, workload | | 59.7 mW (52.1 in SRAMs) | 25.5 mW own logic | whole sign-off |
| router DRC | none | 0 | 0 router markers; deck: 11,668 via and width markers in the grid (open) | whole sign-off |
| SLVT share | at most 32% | 26.4% | 42.3% (open) | own script `make slvt-share` |
| port-register skew | 30 ps of the mean | 8.5 ps | 32.8 ps at SS (open) | own script `make clock-report` |
| placed WNS at SS | -34 ps or better | +24.2 ps | +10.0 ps | `make ci`, commit 0d69eb6 |
| routed WNS at SS (flow) | no negative slack | +12.6 ps | -51.1 ps (open) | same |
| standard-cell utilization | 56% | about 26% (open) | | floorplan; the SRAM columns set the outline |
| cells (synthesis) | estimate 40,000 and 30,000 | 13,648 | 15,919 own | doc/plan.rst, section Size |
| sign-off verdict | SIGNOFF PASS | PASS | FAIL | whole runs as above |

## Documents

- doc/plan.rst: the specification, floorplan, clocking and sizes
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/design_review.rst: the review findings and the runs that cover them
- runs/: the run table (runs.csv), the sign-off figures (signoff.csv) and run records
- tools/README.rst: the tools behind each step and their versions

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's unit tests, the sign-off's design and testbench checks and mutants at both
levels, the flow through placement at both levels (the slice's placed views for the top), the
sign-off's early checks on each placed design, the floorplan check with its deliberate bad
case, and the placed-slack check against signoff/pending.

Other targets, each for `LEVEL=wdec_slice` (first) or `LEVEL=wdec`: `synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `final`, `gds`, `abstract`, `early`, `check-floorplan`,
`clock-report`, `slvt-share`, `flat-timing`, and `make pictures` for the layout pictures.

## Tools needed

The installed sign-off command `signoff`, which judges every level; the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst; Verilator;
OpenROAD for the pictures; KLayout's Python module for the GDS merge; Python 3 with pytest.
