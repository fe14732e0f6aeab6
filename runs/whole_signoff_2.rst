Whole sign-off after the closure work, and the ECO 1 slice
==========================================================

A clean clone was built with ``make LEVEL=wdec_slice gds abstract`` and ``make LEVEL=wdec gds``
at commit ff70802 (THREADS=8, an empty build folder), then pulled to bf035a0, where
``make signoff-all THREADS=8`` found every stage up to date (the stamps hash the flow's inputs,
and none had changed) and ran the whole sign-off of both levels with ``--record`` and the own
scripts. The slice's layout is bit-identical to the release build of b61b9bd (GDS sha256
61e4b0d5...). The top's layout equals b61b9bd's up to its detailed route and then takes the new
repair on sign-off's parasitics (runs/top_rc_correlation.rst). Rows clean-2 in runs/runs.csv.

The sign-off configurations of that run are those of bf035a0, without the extra testbenches
that later commits add for coverage and mutants (their counts are in runs/mutants.rst).

Verdicts, as printed::

    SIGNOFF PASS wdec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
        record
    SIGNOFF PASS wdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS wdec_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults,
        record

The ECO 1 slice was built on the same clone with ``make eco1 eco2`` (at 015e626) and signed off
with ``signoff run signoff/wdec_slice_eco1.toml -j 8 --record`` (at 07566ce).

Figures
-------

=====================================  ===============  ===============  ===============
Figure                                 slice            top              ECO 1 slice
=====================================  ===============  ===============  ===============
setup at SS, func                      +14.4 ps         +5.3 ps          +13.2 ps
setup at SS, shift                     +4.617 ns        +274.1 ps        +4.615 ns
hold at FF, both modes                 +5.9 ps          +4.2 ps          +5.9 ps
static IR drop                         0.20%            2.21% VDD,       0.20%
                                                        2.07% VSS
power at TT, workload                  56.19 mW         361.4 mW         56.20 mW
cells, synthesized / placed            13,648 / 18,741  18,324 / 50,364  13,611 / 18,775
coverage, lines / branches             100% / 100%      100% / 100%      100% / 100%
mutants, general / control             100% / 90%       93% / 95%        100% / 95%
deck beyond stock classes              0 (36 windows)   0 (288 windows)  0 (36 windows)
=====================================  ===============  ===============  ===============

Own scripts
-----------

All passed on that build but one: floorplan check, clock report at SS, TT and FF (top: insertion
436.0 ps mean at SS, skew 30.8 ps, port registers within 19.4 ps of the mean), SLVT share (slice
26.4%, top 27.7%), scan shift through 5 and 39 chains, equivalence, and flat timing (func setup
+5.4 ps at SS, hold +4.2 ps at FF; shift +274.2 ps and +4.2 ps).

The four-state reset check (``reset-x``) failed at both levels in that run: it stopped before
simulating with "+main_reset_ns and +fabric_reset_ns are needed". The script that reads the
minimum reset lengths from the interface document took the section Resets to end at any later
heading, and the document had gained sections after it. With the fix (4ee2388) both levels
passed on the same build: RTL, synthesized and routed netlists, every reset order.

ECO 1 slice's own checks on its build: scan shift through 5 chains, clock report at three
corners, SLVT 26.3%, 34 cells added and none moved or removed (at most 150), equivalence to the
ECO RTL, and equivalence to the base outside the change, with the deliberate bad cases refused.

The ECO 2 top was checked on the same build with ``--only`` all but the deck, power, IR,
routing and the function checks that repeat the base's (out folder so_eco2_part). Passed:
lock, design, bench, structure, equiv, rtl, crossings, frozen (8 of 8), parasitics, slack (42 of
42), placement, corners. Failed: electrical, with the scan enable of the new flops
``u_cdc_status.hold_q[2]`` (0.361 ns of slew at SS, limit 0.32) and ``u_status.overrun_sent_q``
(0.321 ns); the ECO stage joins their SE pins to an existing scan-enable branch and does not
buffer it again. Its whole sign-off was not run.
