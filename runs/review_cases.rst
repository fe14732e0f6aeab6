Top control and crossings after the second plan review
======================================================

Five cases against the plan (R13 to R17 of the design review) were each given a testbench run
or assertion, and each was run first on the RTL of commit a77c92d. Three failed there and two
passed. The RTL of commit 6adb5e0 fixes the three, and every run passes on it (testbench of
commit 1d29ab8).

.. list-table::
   :header-rows: 1

   * - case
     - check
     - a77c92d
     - 6adb5e0
   * - R13, ECO 2 ready threshold
     - ``make eco2-threshold``
     - 1.781 weights per lane and cycle, BENCH FAIL (threshold change applied by hand to the
       four-entry ingress)
     - 2.000, 360 of 360 tiles, PASS
   * - R14, disable between beats
     - ``+test=control``
     - pass (already handled); a copy with ``wb_ready`` dropped at once failed with "wb_ready
       low after a disable while a tile waits for its beat 1"
     - pass
   * - R15, configuration after one reset
     - ``+test=control``
     - pass (already handled); a copy that resends CTRL only after ``hresetn`` failed with
       "wb_ready low with an enabled, empty decoder"
     - pass
   * - R16, reset assertion in the running domain
     - ``make crossing-checks``
     - assertion (a) fired on all three crossings, first "u_cdc_ctrl source crossing resets
       changed to 00 at 41.260 ns, between source clock edges"; (b) fired on the control and
       codebook crossings
     - pass, 12 of 12 runs
   * - R17, codebook word lost by a main reset
     - ``+test=sweep``, ``+test=resets``
     - nine words lost at reset starts 2.12 to 6.36 ns after the CB_DATA1 write, first
       "codebook word 222 ... 60 of 96 rows differ from the expected SRAM contents"
     - pass: 21 written, 14 flagged by CB_ABORT, none lost

The sweep starts a reset every 0.53 ns from the CB_DATA1 address phase to 6 ns after CB_BUSY
falls (35 starts, every ``clk`` and ``hclk`` cycle), for ``rst_n`` alone, ``hresetn`` alone and
both, at the minimum lengths, and across CTRL writes in both directions. Every word that got
OKAY is read back through probe tiles in all 48 SRAMs.

The fixes cost 2,403 cells at the top (15,919 to 18,322 own cells, 5,836 to 7,402 registers
at synthesis), mostly the two added tile entries. The top's main-domain flops rose to 7,227, so
an eighth main-domain scan chain keeps each chain at 902 flops.

The crossing assertions bind into the design's hierarchy, which the sign-off bench check does
not allow, so they run under the make target in CI and not in the sign-off run. The gate-level
runs of ``sweep`` and ``control`` are not yet seen: the top's sign-off gatesim has not run on
this RTL.
