Scan shift, reset from unknown, equivalence and coverage
========================================================

The project's own checks were run at both levels: the slice on its final build, and the top
on the CI build of commit 2fefaf3 with that build's slice. The top RTL changed in commit
6adb5e0 after that build, so the top's equivalence was proved against the RTL of 2fefaf3, and
the RTL stage of the reset check ran on 6adb5e0. Every check was also run on a broken copy,
on which it must fail.

Scan shift
----------

Each chain is flushed from ``scan_in`` to ``scan_out`` in shift mode (both clocks at 10 ns,
``scan_en`` high) with a marker, the chain number and 0011 repeated. A chain passes when its
first known output comes after exactly the listed number of flops, every later bit matches
with the inversion of an odd chain, and the listed first and last flops hold the expected
bits.

========  ======  ===========================================  =============  ==========
Level     Chains  Lengths (flops)                              Shift cycles   Result
========  ======  ===========================================  =============  ==========
slice     5       857 each                                     903            pass, 2 s
top       38      30 x 857 (slices), 810, 6 x 808, 168 (hclk)  903            pass, 7 s
========  ======  ===========================================  =============  ==========

With the scan inputs of the last flops of two chains exchanged, the check failed on exactly
those chains::

    chain 30: length 808 expected 810, wrong bits 46 of 93, first flop off 0, last flop off 0: FAIL
    chain 31: length 810 expected 808, wrong bits 48 of 95, first flop off 0, last flop off 0: FAIL

Reset from unknown
------------------

Every register starts unknown. The resets are applied at the minimum lengths of the interface
document (12.0 ns for ``rst_n``, 6 ``hclk`` cycles for ``hresetn``), in three orders at the top
(both then each alone, ``rst_n`` first, ``hresetn`` first), and the control outputs are sampled
for 64 ``hclk`` cycles after each release, with a STATUS read and a write of CTRL.ENABLE in
between. An output is judged once every domain behind it has been reset. ``wb_ready`` depends
on the fabric's CTRL, so after ``rst_n`` alone from power-up it is unknown in 56 of 205
samples of the RTL (59 in the netlists), until the write of CTRL reaches the main domain.

========  ===========================  ====================================  ==========
Level     Stages                       Unknown samples of judged outputs     Run time
========  ===========================  ====================================  ==========
slice     RTL, synthesized, routed     0 (``row_valid``)                     2 s
top       RTL, synthesized, routed     0 (all four outputs, every order)     20 s
========  ===========================  ====================================  ==========

The broken copies fail: without the reset of the slice's stage valid bits ``row_valid`` was
unknown in 7 samples, and without the reset of the top's free-entry count ``wb_ready`` was
unknown in 460 samples. At the top's RTL the slice's stage valid bits were seen to pass,
because the crossbar's ``if`` on an unknown ``row_valid`` leaves its port valid bit at 0, so
the top's bad case removes a reset of its own.

Equivalence
-----------

========  ==========================================  =================  ========
Level     Step                                        Verdict            Time
========  ==========================================  =================  ========
slice     routed netlist against the RTL              equivalent (0)     28 s
top       routed netlist against the RTL              no answer (2)      11 min
top       the same with both resets named             no answer (2)      22 min
top       the same in mode settled                    no answer (2)      11 min
top       the same with clock gates as enables        no answer (2)      11 min
top       synthesized netlist against the RTL         equivalent (0)     6 s
top       routed netlist against the synthesized one  equivalent (0)     4 s
========  ==========================================  =================  ========

The direct search at the top found no relation between the registers. Its synthesized netlist
proved at once, and the only registers that the routed netlist adds are 32 copies of the
ingress clock gates, on buffered copies of one enable. The top therefore proves in two steps,
the second register by register with cloned gates allowed. With one AND gate turned into an
OR gate in a copy of the routed slice, the check ended in exit 1 (not equivalent). The same
change in a copy of the routed top ended in exit 2 with 165 points that differ. The RTL of
6adb5e0 against the netlist of 2fefaf3 was refused (exit 3) on the width of ``scan_in``.

Coverage
--------

========  ======================  ======================  ====================================
Level     Lines                   Branches                Not reached
========  ======================  ======================  ====================================
slice     100% (106 of 106)       100% (43 of 43)
top       99.7% (397 of 398)      99.4% (167 of 168)      ``top_ahb_slave``, read data default
top       100% (397 of 397)       100% (167 of 167)       the same line, now excluded
========  ======================  ======================  ====================================

The read data ``default`` item cannot be reached: the register number and the bad-address flag
are loaded from the same address in the same cycle, and every number above CB_DATA1 sets the
flag. signoff/wdec.toml excludes it with that reason. These figures are from the RTL before
6adb5e0. On 6adb5e0 the coverage check stops at both levels, because the run
``test=resets,seed=5`` fails (``STATUS 00000301: bits not listed are not 0``): the testbench
does not know CB_ABORT yet.

Not checked
-----------

The scan shift runs without delays, so it proves connection and order but not shift timing,
and capture is not simulated. The reset check holds every data input at 0. The top's netlist
checks ran on a build that predates 6adb5e0 and must be run again on the next one.
