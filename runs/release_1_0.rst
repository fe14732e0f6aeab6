Release 1.0: both revisions at both levels
==========================================

Every run below was made on one clean clone whose build folder started empty, with THREADS=8.
The stamps hash each stage's inputs, so a stage is rebuilt only where those change, and at a
fixed thread count the flow repeats exactly.

Builds
------

- **Base revision.** Both levels were built from the empty folder at ff70802. No input of their
  stages has changed since, so every later ``make`` found them up to date. The layouts are the
  ones signed off in runs/whole_signoff_2.rst (top GDS and DEF unchanged, slice GDS sha256
  61e4b0d5...).
- **ECO revision.** ``make eco1 eco2`` rebuilt it on those bases at 7286b7a. The build follows
  the change to the ECO stage in 8ef4535: a new flop's scan enable now joins the nearest branch
  of the enable tree. Before that change, two ECO 2 flops sat on a branch 180 um away and broke
  the slew limit.

  - The ECO 1 slice is bit-identical to the one built from the same commits in the working
    build.
  - The ECO 2 top is the layout that the ``--only electrical`` run passed.

ECO stages
----------

=====================================  ================  ================
Figure                                 ECO 1 slice       ECO 2 top
=====================================  ================  ================
patch: cells added / removed           24 / 0            46 / 25
repair: cells added                    9                 11
counted: added / moved / removed       33 / 0 / 0        57 / 0 / 25
flow timing on sign-off's parasitics:  +13.2 ps          +5.0 ps
setup at SS
flow timing: hold at FF                +5.3 ps           +1.5 ps
router markers, antenna, wiring        0, 0, 0           0, 0, 0
=====================================  ================  ================

Sign-off
--------

The records were written in runs of their own, since a release run compares its figures with
runs/signoff.csv and cannot write it:

- **Base rows.** They come from the whole runs of runs/whole_signoff_2.rst, on the same
  layouts.
- **ECO rows.** They come from ``signoff run signoff/wdec_slice_eco1.toml --record`` and
  ``signoff run signoff/wdec_eco2.toml --record`` at 7286b7a. Both gave SIGNOFF PASS.

``make release`` then ran the four configurations with ``--release`` at 546a8ad, in the order
slice, top, ECO 1 slice, ECO 2 top. Verdicts, as printed::

    SIGNOFF PASS wdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wdec_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Each report says release true and nothing not run. The four runs took 2 h 23 min in all, one
at a time, with -j 8. The levels check of the ECO 2 top read the ECO 1 slice's release run.

Figures of the release runs (runs/excerpts/ holds an excerpt of each report, written by ``make excerpts``):

===================================  =================  =================  =================  =================
Figure                               slice              top                ECO 1 slice        ECO 2 top
===================================  =================  =================  =================  =================
setup at SS, func: WNS / TNS         +14.4 ps / 0       +5.3 ps / 0        +13.2 ps / 0       +4.9 ps / 0
setup at SS, shift                   +4.617 ns          +274.1 ps          +4.615 ns          +269.0 ps
hold at FF, func and shift           +5.9 ps            +4.2 ps            +5.9 ps            +4.2 ps
static IR drop, VDD / VSS            0.20% / 0.20%      2.21% / 2.07%      0.20% / 0.20%      2.21% / 2.07%
power at TT, workload                56.19 mW           361.38 mW          56.20 mW           361.68 mW
cells, synthesized / placed          13,648 / 18,741    18,324 / 50,364    13,611 / 18,774    18,343 / 50,396
ECO cells added / moved / removed                                          33 / 0 / 0         57 / 0 / 25
coverage, lines / branches           100% / 100%        100% / 100%        100% / 100%        100% / 100%
mutants, general / control           100% / 90%         93.3% / 95%        100% / 90%         93.3% / 95%
record check                         17 of 17           18 of 18           17 of 17           18 of 18
===================================  =================  =================  =================  =================

A release run counts mutants by the design's own bench alone, leaving out the extra benches.
With them, the ECO 1 slice's record run counted 100% / 95%, and the ECO 2 top's 96.7% / 95%
(runs/mutants.rst gives the survivors and what catches them).

Own scripts
-----------

Base levels, at 7286b7a on the same clone, all passed:

- floorplan check
- clock report at SS, TT and FF:

  - slice: skew 14.3 ps at SS
  - top: insertion 436.0 ps mean at SS, skew 30.8 ps

- SLVT share: 26.4% and 27.7%
- scan shift: 5 and 39 chains
- four-state reset: every order, on RTL, synthesized and routed netlists
- equivalence
- flat timing of the top: func setup +5.4 ps at SS, hold +4.2 ps at FF; shift +274.2 ps at SS

The run was ``make signoff-all`` as it then stood. It tried to pass ``--record`` and
``--release`` together, and sign-off refused that for each level. Its own scripts ran all the
same, and the signing runs were then made as described above.

ECO levels (``make eco1-checks eco2-checks``), at 546a8ad on the same build, all passed.

ECO 1 slice:

- scan shift: 5 chains
- clock report:

  - SS: skew 14.4 ps, 4,293 registers
  - TT and FF: passed

- SLVT: 26.3%
- four-state reset: RTL, synthesized and routed netlists

ECO 2 top:

- scan shift: 39 chains, with the ECO 1 slices' netlists and chain lengths
- clock report:

  - SS: insertion 436.1 ps mean, skew 31.0 ps, 7,230 registers
  - TT and FF: passed

- SLVT: 27.6%
- four-state reset: all three orders, at all three netlists
- flat timing with the six ECO 1 slices:

  - func: setup +4.9 ps at SS, hold +4.2 ps at FF
  - shift: setup +269.1 ps at SS, hold +4.2 ps at FF

Counts and proofs at 7286b7a, all as required:

- ``make eco-count``: 33 and 57 added or moved, against 150
- ``eco-count-bad``: refused
- ``eco-equivalence``: passed
- ``eco-base-equivalence``: passed

Hand-off
--------

``make handoff`` at 546a8ad wrote both revisions, and its own check of each passed:

- base: 22 views and scripts, 847.5 MB
- ECO: 30 views and scripts, 849.4 MB

Each has a manifest of checksums.

What this record does not contain
---------------------------------

``make signoff-all`` was not run in one piece at a single commit. Its parts ran at the commits
named above:

- the base own scripts, the ECO builds and the ECO records at 7286b7a;
- the ECO own scripts, the hand-off and the release runs at 546a8ad.

From 7286b7a to 546a8ad, three files changed:

- the Makefile's sign-off targets;
- project.mk's choice of slice netlist for the four-state check (the default is unchanged);
- runs/signoff.csv.

The base records date from bf035a0. Between that commit and the release, the sign-off
configurations gained the extra testbenches, and the release runs judged the base levels anew
with them.

As it now stands, ``make signoff-all`` runs every part above in one piece. At the top's
sign-off time, that takes about four hours.
