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
runs/signoff.csv the recorded sign-off figures. Both levels are signed off: `make signoff-all`
on a clean checkout of commit b61b9bd built each level from its sources to GDS and ran the whole
sign-off and the project's own scripts, in one run of 86 minutes, with SIGNOFF PASS at both
levels (runs/whole_signoff.rst). A second whole sign-off of each level on the same build, at
commit 0d20152 and without recording, passed again, with the record check comparing its
figures to runs/signoff.csv (SIGNOFF PASS, 28 and 30 checks passed). The only open item is the slice's utilization (below, and in
signoff/pending).

| target | limit | slice | top | run |
|---|---|---|---|---|
| throughput | 2 weights per lane and cycle | | 2.000 (96 weights per cycle) | sign-off bench check |
| throughput with the ECO 2 ready threshold | same | | 2.000 | `make eco2-threshold` |
| first-row latency | at most 16 cycles | | 14 | sign-off bench check |
| setup at SS, func | no negative slack | +14.4 ps, TNS 0 | +8.8 ps, TNS 0 | whole sign-off of each level |
| setup at SS, shift | no negative slack | +4.617 ns | +277.5 ps | same |
| hold at FF, both modes | no negative slack | +5.9 ps | +4.4 ps | same |
| flat timing, setup at SS and hold at FF, both modes | no negative slack | | +1.2 ps and +4.2 ps (func) | own script `make flat-timing` |
| static IR drop | 0.5% slice, 2.5% top | 0.20% | 2.21% on VDD, 2.07% on VSS | whole sign-off |
| power at TT, workload | | 56.2 mW (49.9 in SRAMs) | 360.8 mW with the six slices (23.7 mW own logic) | whole sign-off |
| DRC (router; deck, beyond a stock block's classes) | none | 0; 0 | 0; 0 | whole sign-off (the deck on a sample of windows) |
| global-route overflow | none | 0 | 0 | flow |
| SLVT share | at most 32% | 26.4% | 26.3% | own script `make slvt-share` |
| port-register skew | 30 ps of the mean | 8.5 ps | 15.2 ps at SS | own script `make clock-report` |
| clock insertion at SS | | 228.6 ps mean, 14.4 ps skew | 430.7 ps mean, 24.2 ps skew | same |
| scan shift, every chain | passes | 5 chains | 39 chains | own script `make scan-shift` |
| four-state reset | no control output unknown | passes | passes (RTL, synthesized, routed; three orders) | own script `make reset-x` |
| equivalence, routed netlist to RTL | proved | proved | proved (in two steps) | `make equivalence` |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% (one exclusion) | sign-off coverage check, and `make ci` |
| standard-cell utilization | 56% | about 26% (open) | | floorplan; the SRAM columns set the outline |
| cells | estimate 40,000 and 30,000 | 13,648 synthesized; 18,741 placed | 18,324 own synthesized; 49,370 placed | doc/plan.rst, section Size |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | whole runs as above |

Every figure in the table comes from that run on commit b61b9bd. The commits after it change
only documents and run records. Die sizes: slice 86.3 x 172.5 um, top 600.2 x 239.8 um.

The top's routed repair keeps 20 ps of setup slack, because the flow's extraction reads the
wires that cross the die up to 18 ps lighter than the sign-off's extraction of the same layout
(runs/top_setup_margin.rst). Without that margin the top missed setup at SS by 12.2 ps.

What the runs leave unchecked or open:

- The slice's standard-cell utilization is about 26% against the 56% target: at this cell count
  the two columns of four SRAMs set the 1:2 outline (signoff/pending).
- The deck ran on a sample of windows (36 of 162 at the slice, 288 of 1,440 at the top).
- The SRAM has typical timing views only, so paths through it are estimates.
- Sign-off's bench check does not allow binds into the design, so the crossing assertions run
  only under `make crossing-checks` (in `make ci`); one of sign-off's mutant survivors at the
  top is caught there (runs/mutants.rst).

## RTL freeze

The RTL is frozen at commit 6adb5e0: the RTL files have not changed since, and the whole
sign-off of both levels on b61b9bd called for no RTL change. The top's last setup misses were
closed in the flow. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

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
the mutants and line and branch coverage at both levels, the flow through detailed routing and the routed repairs at both
levels (the slice's routed views for the top), the sign-off's early checks on each placed
design, the floorplan and scan check with its deliberate bad case, the slack and router-marker
check against signoff/pending, and the equivalence of each level's routed netlist to its RTL.

`make signoff-all` rebuilds both levels from the sources, the slice first, and runs the whole
sign-off of each (recording its figures in runs/signoff.csv) and the project's own scripts;
`make signoff LEVEL=wdec_slice`, then `make signoff LEVEL=wdec`, does one level's build and
sign-off. The project's own scripts run on a built level: `clock-report`,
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
