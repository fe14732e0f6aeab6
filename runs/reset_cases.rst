Resets against a write's data phase and the ingress port's release
==================================================================

The slave ends a CB_DATA1 data phase by sending ``{CB_ADDR, hwdata, CB_DATA0}`` to the main
domain, and a STATUS write clears the sticky bits that are set in ``hwdata``. Under ECO 2 the
ingress takes a beat at every ``clk`` edge with ``wb_valid`` high while the main domain is out of
reset (interface document, section ECO 2 link). Commit ae9ae24 mends two faults in these paths.
The testbench runs below were made for them and were run on the RTL of commit a5b5f19, before
the mends, and on ae9ae24.

Cause and fix
-------------

In the slave, ``done`` did not depend on ``hresetn``. At the first ``hclk`` edge that sampled
``hresetn`` low, a write whose data phase ended at that edge still sent a codebook word built
from the reset-time ``hwdata`` and still applied a STATUS write's clears, while the registers
reset. Because OVERRUN is kept through ``hresetn`` (interface document, section ECO 2 STATUS), a
STATUS write caught this way could clear it. The mend qualifies ``done`` with ``hresetn``.

Under ECO 2 the ingress counted a beat whenever ``wb_valid`` and the port's reset copy
(``u_reset_ingress_port``) were high. That copy and the main synchronizer (``u_reset_main``) can
release one edge apart when ``rst_n`` rises inside the first stages' resolution window. The mend
also requires the main reset to be released before a beat is taken.

Runs
----

``+test=hreset_write`` loads a random codebook, disables decoding and drives the AHB pins
directly for six trials of each kind below, with the ``hclk`` phase moved by 0.23 ns between
trials. In every trial ``hresetn`` falls 10 ps after the chosen edge and is held for 6 ``hclk``
cycles, while the bus is IDLE and ``hwdata`` carries a random value M.

* After the address phase. CB_ADDR is a, and the edge that ends the CB_DATA0 data phase (d0)
  takes the CB_DATA1 address phase. Word a must keep its old value.
* In the wait states. Word a is written, and the CB_DATA1 write of word a + 1 waits behind it.
  ``hresetn`` falls once ``hreadyout`` shows that the acknowledge has returned, so the first edge
  that samples it low would end the data phase. Two or three wait states came first. Word a
  must hold its new value and word a + 1 its old one.
* ECO 2 only. OVERRUN is set by a lost tile (a sender of ready latency 6 under a stall). A
  STATUS write of 0x100 has its address phase taken at the edge before ``hresetn`` falls, and
  ``hwdata`` has bit 10 set during the reset. OVERRUN must read 1 in four reads after it.

After a reset, six probe tiles read each word from all 48 SRAMs and the rows are compared with
the codebook that software believes is loaded. Rows that match ``{M, d0}`` instead are reported
as a word built from the reset-time bus. The resets run (``+test=resets``) now ends with two
trials of each kind, so the sign-off bench covers this fault without reaching into the design.

``+test=port_reset`` runs with ``+main_release_skew=1`` and the module in ``tb/reset_skew.sv``,
which holds ``u_reset_main.meta_q`` low for one more edge after every rise of ``rst_n``. The main
reset then releases one edge after the port's copy. At every release the module prints the
edges between the two and the number of them with ``wb_valid`` high. The make target fails a
port reset run without that line, or in which ``wb_valid`` was never high at such an edge. The
testbench counts the third edge after ``rst_n`` rises as still in reset. Eight main resets are
made, four from an idle decoder and four in traffic, and a tile is offered from the first edge
after the rise (under ECO 2 whatever ``wb_ready`` shows). ``wb_valid`` must be high at the port's
first edge out of reset. The tile and seven more after it must decode correctly, and under ECO 2
OVERRUN must read 0. Under the base revision the sender waits for ``wb_ready`` as usual.

The same module checks the ingress from inside at every rising ``clk`` edge. If
``u_ingress.accept`` is high while ``u_ingress.rst_n`` (the main reset) is low, it raises an
error with the time of the edge. Both revisions have ``accept`` in ``top_ingress``, and the base
takes a beat only with ``ready_q`` high, which the main reset clears.

Results
-------

Both trees were built by ``make bench-reset-cases``, which builds the base and ECO 2 benches with
``tb/reset_skew.sv`` (ECO 2 from the tree with ``eco1.patch`` and ``eco2.patch`` applied) and runs
both tests on each.

.. list-table::
   :header-rows: 1

   * - run
     - a5b5f19
     - ae9ae24
   * - ``hreset_write``, base
     - FAIL, 12 of 12 words built from the reset-time ``hwdata``
     - pass, 294 ms
   * - ``hreset_write``, ECO 2
     - FAIL, 12 of 12 words, and OVERRUN cleared
     - pass, 284 ms
   * - ``port_reset``, base
     - pass
     - pass, 302 ms
   * - ``port_reset``, ECO 2
     - FAIL, a beat taken with the ingress registers in reset (first main reset)
     - pass, 179 ms
   * - ``resets``, seed 5
     - FAIL, 4 of 4 words (base and ECO 2), and OVERRUN cleared (ECO 2)
     - pass, 2.0 s (base) and 1.6 s (ECO 2)

Lines from the a5b5f19 reports::

  [2449070] ERROR codebook word 37 holds c4564174b898380c, built from the hwdata of the reset (hresetn after the CB_DATA1 address phase, trial 0)
  [2627230] ERROR codebook word 75 holds b91839e9c43cc6a6, built from the hwdata of the reset (hresetn at the end of CB_DATA1 wait states, trial 0)
  [5391860] ERROR STATUS 00000000: OVERRUN cleared by a write of 00000100 whose data phase met hresetn (hwdata 1926973c)
  FAIL test=port_reset,seed=1,main_release_skew=1,revision=eco2: [2324630] %Error: reset_skew.sv:49: Assertion failed in wdec_tb.dut.u_reset_skew: ingress took a beat at 2324630 with its registers in reset (rst_n 0, port reset copy 1)
  bench-reset-cases: FAIL

On ae9ae24::

  writes met by hresetn in the data phase: 13, wait states before the reset 2 to 3
  reset skew: main reset released 1 clk edge(s) after the ingress port's copy, wb_valid high at 1 of them
  bench-reset-cases: PASS

The first release of each port reset run, at bring-up, has ``wb_valid`` low. The eight main
resets after it have ``wb_valid`` high at the edge between the two releases, on both revisions.
The runs on ae9ae24 were repeated with the ingress check in place, on a tree whose RTL and
patches are those of ae9ae24.

The existing benches pass on ae9ae24 with the new tests in place (``make bench-base bench-eco2
crossing-checks``, 42 s in all). The twelve runs take 12.6 s for base and 11.2 s for ECO 2.

Commands, from the repository::

  make BUILD=build THREADS=4 bench-reset-cases
  mkdir -p /tmp/premend
  git archive a5b5f19 rtl eco | tar -x -C /tmp/premend
  make BUILD=build THREADS=4 RESET_CASES_RTL=/tmp/premend/rtl RESET_CASES_ECO=/tmp/premend/eco \
    RESET_CASES_DIR=build/bench/premend bench-reset-cases
  make BUILD=build THREADS=4 bench-base bench-eco2 crossing-checks

The resets runs on a5b5f19 used the binaries that the last ``bench-reset-cases`` built, as
``obj/bench +test=resets +seed=5 +revision=R +period_ns=0.68`` in its ``base`` and ``eco2``
folders, with R the folder's revision.

What is not shown
-----------------

The ECO 2 fault cannot be seen at the ports. Every register that ``accept`` feeds in the
ingress sits under ``if (!rst_n)`` in the same block. At the edge between the two releases the
beat was taken and then neither stored nor counted before the mend, and it is not taken at all
after it. The ingress is left in the same state either way, and so are ``wb_ready`` and the
rows delivered. Only the check inside the ingress tells the two apart. Before it was added,
the ECO 2 port reset run passed on a5b5f19 as well.

What a sender sees is the framing. A beat offered at the third ``clk`` edge after ``rst_n``
rises is taken when both synchronizers release together, and lost when the main one releases an
edge late, with or without the mend. Beats 0 and 1 then swap from that beat on. The
ECO 2 bench built without ``tb/reset_skew.sv`` and run with ``+main_release_skew=1`` shows this
shift, because the RTL then takes the beat that the testbench counts as lost. It fails at the
first tile ("cycle 3432 port 0 tile 0 row 0 word 0: seen 684c expected 4646"). A sender keeps
its framing only by offering its first beat no earlier than the fourth ``clk`` edge after
``rst_n`` rises, as the interface document, section ECO 2 link, requires. The port reset run
offers from the first edge on purpose, so it passes only because the testbench knows the skew.

The skew is forced on the first stage of ``u_reset_main`` and is not made by a late-resolving
flop. Only a skew of one edge was run. Gate-level runs of these tests were not made.
