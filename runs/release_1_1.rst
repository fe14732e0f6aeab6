Release 1.1: both revisions at both levels, in one clean clone at one commit
============================================================================

Release 1.1 is commit 3b71179. Every run below was made at that commit, in one clean clone of
the main branch whose build folder started empty, with THREADS=8 and a copy of the locked
specification beside the clone, so that sign-off's lock check compared it (3 of 3 items at
every level). The runs followed one another with nothing else in the clone between them.

The runs
--------

=====================================  ==========  ==========  ===========================================
Command                                Minutes     Exit        Result
=====================================  ==========  ==========  ===========================================
``make signoff-all THREADS=8``         153.3       0           SIGNOFF PASS at all four configurations,
                                                               every own script passed
``make release THREADS=8``             129.8       0           SIGNOFF PASS with the release bars at all
                                                               four configurations
``make handoff``                       1.3         0           both revisions written and checked
``make excerpts``                                  0           runs/excerpts/, one file a configuration
=====================================  ==========  ==========  ===========================================

``make signoff-all`` built both levels from the sources, the ECO 1 slice and the ECO 2 top on
the base's routed layouts, and wrote runs/signoff.csv by ``--record``. The file it wrote is
byte for byte the committed one, so the release commit carries its own record. The four GDS files
are bit-identical to those of the one-piece run of ba8b04a (sha256 e62314a0..., 55f1dbc5...,
ba5289bf... and 86e7c246... for the slice, the top, the ECO 1 slice and the ECO 2 top).

Verdicts of the recording runs, as printed::

    SIGNOFF PASS wdec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wdec_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wdec_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Verdicts of the release runs, as printed::

    SIGNOFF PASS wdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wdec_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wdec_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Each release report says release true and nothing not run. Excerpts of the four release reports
are in runs/excerpts/ (``make excerpts``, flow/signoff_excerpt.py); those of release 1.0 stay at
its commit.

Figures
-------

Sign-off figures are those of the runs above; the 1.0 figures are its release runs at 546a8ad
(runs/release_1_0.rst). Hold buffers and repeaters are flow/cell_breakdown.py on each routed
DEF of the clone.

========================================  ===============  ===============  ===============  ===============
Figure                                    slice            top              ECO 1 slice      ECO 2 top
========================================  ===============  ===============  ===============  ===============
setup at SS, func: WNS / TNS              +22.6 ps / 0     +2.5 ps / 0      +22.4 ps / 0     +2.5 ps / 0
  (1.0)                                   +14.4 ps / 0     +5.3 ps / 0      +13.2 ps / 0     +4.9 ps / 0
setup at SS, shift                        +4.601 ns        +117.5 ps        +4.601 ns        +118.5 ps
  (1.0)                                   +4.617 ns        +274.1 ps        +4.615 ns        +269.0 ps
hold at FF, func and shift                +6.0 ps          +5.4 ps          +6.0 ps          +5.4 ps
  (1.0)                                   +5.9 ps          +4.2 ps          +5.9 ps          +4.2 ps
die area                                  13,017 um2       130,754 um2      13,017 um2       130,754 um2
  (1.0)                                   14,888 um2       143,893 um2      14,888 um2       143,893 um2
cells, synthesized / placed               13,705 / 16,293  18,309 / 44,881  13,687 / 16,327  18,341 / 44,919
  (1.0)                                   13,648 / 18,741  18,324 / 50,364  13,611 / 18,774  18,343 / 50,396
hold buffers                              139              2,603            139              2,601
  (1.0)                                   3,145            7,119
repeaters                                 1,248            21,060           1,248            21,056
  (1.0)                                   675              22,703
static IR drop, VDD / VSS                 0.21% / 0.15%    2.36% / 2.30%    0.22% / 0.16%    2.37% / 2.30%
  (1.0)                                   0.20% / 0.20%    2.21% / 2.07%    0.20% / 0.20%    2.21% / 2.07%
power at TT, workload                     55.55 mW         355.02 mW        55.57 mW         355.32 mW
  (1.0)                                   56.19 mW         361.38 mW        56.20 mW         361.68 mW
ECO cells added / moved / removed                                           34 / 0 / 0       64 / 0 / 26
  (1.0)                                                                     33 / 0 / 0       57 / 0 / 25
mutants, own bench: general / control     100% / 90%       93.3% / 95%      100% / 90%       93.3% / 95%
========================================  ===============  ===============  ===============  ===============

The slice's utilization on the stated basis (standard-cell area over the core less the SRAMs and
their halos, 5,672.9 um2) is 40.1% for the synthesized and 50.2% for the placed cells, against
56%, in both revisions; it stays in signoff/pending (runs/slice_outline.rst).

Hold buffers by cause
---------------------

``flow/hold_groups.py`` on each routed DEF of the clone; 1.0 as in runs/area_recovery.rst.

==============================================  ==========  ==========  ==========  ==========
driver                                          slice 1.0   slice 1.1   top 1.0     top 1.1
==============================================  ==========  ==========  ==========  ==========
registers (scan and data paths)                 1,619       112         3,990       209
logic between registers                         82          26          616         264
inputs ``load_data``, ``cb_*`` (slice)          1,444       1           (none)      (none)
inputs ``wb_data`` and others (top)             (none)      (none)      2,513       2,086
slice outputs into the crossbar                 (none)      (none)      0           44
all                                             3,145       139         7,119       2,603
==============================================  ==========  ==========  ==========  ==========

Padding driven by registers falls to 6.9% of 1.0's in the slice and 5.2% at the top; with the
logic between registers counted too, to 8.1% and 10.3%. Both are inside the quarter that the
plan set. The block's hold buffers, six slices counted, fall from 25,989 to 3,437. The ECO 1
slice has the same 139; the ECO 2 top has 2,601 (2,084 on inputs: its patch removed the two on
``wb_valid``).

Own scripts in the one-piece run
--------------------------------

All passed:

- floorplan check at both levels (the slice's utilization clauses LISTED under their pending
  rows);
- clock report at SS, TT and FF. Slice: skew 17.1 ps at SS. Top: insertion 447.4 ps mean at SS,
  skew 25.6 ps, port registers within 16.2 ps of the mean, own registers +9.8 ps against the
  slices' measured registers at SS and TT and +9.6 ps at FF, against 30;
- SLVT share: slice 26.6%, top 18.3%, ECO 1 slice 26.6%, ECO 2 top 18.3%;
- scan shift: 5 chains (903 shift cycles) and 39 chains (953), in both revisions;
- four-state reset in every order, on the RTL, synthesized and routed netlists, in both
  revisions;
- equivalence of both levels;
- flat timing of the top: func setup +2.2 ps at SS and hold +5.4 ps at FF; shift setup
  +117.6 ps at SS; the ECO 2 top with the ECO 1 slices: func setup +2.2 ps at SS and hold
  +5.4 ps at FF, shift setup +118.6 ps at SS;
- ECO counts: 34 and 64 added or moved against 150; the bad case refused (7,622 added or
  moved); both ECO equivalence proofs passed.

ECO stages in the one-piece run: the ECO 1 slice ended at +21.3 ps setup at SS and +6.0 ps hold
at FF in the flow on sign-off's parasitics, with 24 patch cells and 10 repair cells; the ECO 2
top took 47 patch cells and a port buffer and removed 26. After the patch's routing it read
-75.2 ps of setup at SS on sign-off's parasitics; one repair round of 16 cells took it to
+2.4 ps, with +5.4 ps of hold at FF.

Hand-off
--------

``make handoff`` wrote both revisions from the builds above in 75 s, and its own check of each
passed:

- base: 22 views and scripts, 833.1 MB;
- ECO: 30 views and scripts, 834.7 MB.

Each has a manifest of checksums.

Mutant counts
-------------

A release run counts mutants by the design's own bench alone. The draw is not the same in every
run: in the slice's recording run the own bench caught 17 of 20 control mutants (85%, survivors
103 and 106), and in its release run 18 of 20 (90%), where 103 was set aside by rule and
redrawn. Both are above the 70% bar. The top read 93.3% and 95% in both runs. runs/mutants.rst gives the
survivors and the counts with the extra benches.

What this record does not contain
---------------------------------

- The utilization of the top is not a target (the requirement is the partitions'), and no own
  script states it.
- CI ran on the release commit as it landed (40.4 min), not in this clone.
