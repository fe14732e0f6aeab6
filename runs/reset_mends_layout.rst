Both levels laid out again for the reset mends and the SRAM check derate
=========================================================================

Three faults were mended together, so that both levels are laid out once for them: the AHB
slave no longer completes a data phase at an edge that samples ``hresetn`` low, ECO 2's ingress
takes a beat only once its registers' reset is released (runs/reset_cases.rst), and the four
constraint files give the codebook SRAM's own setup and hold checks the typical-only view's
10% (``set_timing_derate -early/-late -cell_check 1.10``). The library hold time at the SRAM's
inputs now reads 55 ps, as the design specification (section Memories) says, and the hand-off
SDC written by ``write_sdc`` from the constraints carries both lines.

Both levels were built again from their sources rather than patched on the routed databases.
The slice's RTL did not change, but its constraints did, and the top reads the slice's views.

Flow faults found on the way
----------------------------

Each of these was met in this work and mended in a commit of its own before the sign-off runs
below.

- **Scan reorder lost a chain start** (commit 218efbf). The top's placement repair rebuffered
  chain 37's input buffer ``scan_in_buffer_37`` into ``load_slew13322``, and the reorder, which
  looked the buffer up by name, stopped. It now walks each chain from its ``scan_in`` port.
- **Stale views in the stamps** (commits 2cb5c19 and 61b66a2). The stamps hashed the synthesized
  netlist and each stage's scripts but not the slice's timing views, so a new slice left the
  top's placement and repairs as they were, although every stage times against those views.
  The views now belong to every stage's common inputs.
- **Settings leaking between levels** (commit 973aaaf). ``make signoff-all`` and ``ci-flow``
  make the top from the slice's make, whose exported settings reached the top's make through
  the environment. The top's ``SOURCE_REGISTERS`` (set with ``?=``) came out empty, and the
  slice's SRAM columns and region densities were passed to it. The first one-piece run of this
  work so built a top without the load-bus source-register region, different from
  ``make LEVEL=wdec gds`` from global placement on (it still signed off, at +13.7 ps of setup
  and +2.0 ps of hold). A level now takes its settings only from its own file or the command
  line, and the one-piece run's top DEF is byte for byte the one of a direct make.
- **Port budgets read before the parasitics** (commit 90377d4). The SDC finds the mean clock
  arrival, from which the port budgets count, when it is read. The stages read it before their
  parasitics, so the repairs on sign-off's parasitics saw the top's input paths 10 to 15 ps
  better than sign-off:

  ======================================  ==============  ===============  ==================
  path at SS                              flow, before    sign-off         flow, SDC read
                                                                           after the SPEF
  ======================================  ==============  ===============  ==================
  ``eng_stall`` to ``u_stall.pin_q``      +17.2 ps        +2.0 ps          +2.0 ps
  ECO 2: ``wb_valid`` to ``in_valid_q``   +4.0 ps         -11.4 ps
  ======================================  ==============  ===============  ==================

  The top's repair on sign-off's parasitics, the ECO rounds and the final report now read the
  SDC again once the parasitics are in. The top's repair then read +2.0 ps of setup and
  -4.8 ps of hold at FF, which it had not seen, and mended both (+12.3 / +2.3 ps in its own
  reading). ECO 2's rounds read -114.4 ps after the patch and mended it to +2.6 ps.

The slice's routed repair also keeps 10 ps of setup now (``SETUP_MARGIN``, commit bcc81d2):
with none, its SLVT-to-LVT swaps took the lane hash paths, which ECO 1 edits, to +4.0 ps at
sign-off.

The sign-off run
----------------

On a clean clone of commit 90377d4, with an empty build folder, an empty home folder, eight
threads and the locked specification beside it, ``make signoff-all`` built both levels and both
ECO revisions from the sources and ran each whole sign-off with ``--record`` and every own
script. The slice, the top and the ECO 1 slice gave SIGNOFF PASS. The ECO 2 top failed one
item of ``frozen``: its except list still named ``u_ingress.tail_q[2]*``, which the new base's
ECO no longer changes, and the check refuses a name that matches nothing. Commit 82500e4
removes the name (the builds do not read the list), and the ECO 2 top's whole sign-off with
``--record`` was run again on the same build (clone moved to commit c1b9c81, which changes no
build input): SIGNOFF PASS, 30 checks. Every own script, the ECO counts with the deliberate bad
case, and the RTL-to-netlist and ECO proofs passed in the one-piece run.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
     - ECO 1 slice
     - ECO 2 top
   * - setup at SS, func
     - +16.3 ps
     - +12.7 ps
     - +18.4 ps
     - +3.0 ps
   * - setup at SS, shift
     - +4.554 ns
     - +281.2 ps
     - +4.555 ns
     - +280.9 ps
   * - hold at FF, func and shift
     - +6.3 ps
     - +4.9 ps
     - +6.3 ps
     - +4.9 ps
   * - SRAM inputs at FF, hold (55 ps required)
     - +22.2 ps
     -
     -
     -
   * - static IR drop, VDD / VSS
     - 0.23% / 0.25%
     - 2.30% / 2.47%
     - 0.23% / 0.25%
     - 2.30% / 2.47%
   * - power at TT
     - 55.47 mW
     - 355.94 mW
     - 55.48 mW
     - 356.29 mW
   * - placed cells
     - 16,014
     - 45,529
     - 16,043
     - 45,560
   * - hold buffers / repeaters
     - 226 / 881
     - 2,713 / 21,746
     -
     -
   * - SLVT share
     - 19.4%
     - 17.7%
     - 19.4%
     - 17.7%
   * - ECO cells added / moved / removed
     -
     -
     - 29 / 0 / 0
     - 65 / 0 / 34

Flat timing of the top with every slice's netlist and parasitics reads +14.3 ps of setup at SS
(a crossbar word register) and +4.9 ps of hold at FF in both modes; the slices' window registers,
which the load bus also reaches, read +18.9 ps and more. The load path was not traced on its own
in this run. With the ECO 1 slices, the ECO 2 top reads +2.6 ps of setup at SS and +4.9 ps of hold at FF.

The SRAM input figures come from ``make sram-pin-timing LEVEL=wdec_slice`` (flow/sram_pin_timing.tcl)
on the one-piece run's build, which times the SRAMs' input pins on the slice sign-off run's
extraction. At FF it reports a library hold time of 55.0 ps and +22.2 ps of slack, at SS a setup
time of 55.0 ps and +77.8 ps.

What changed against the 1.2 candidate
--------------------------------------

The slice keeps its outline (11,789 um2) and its placed cells fill 62.5% of the free core
(63.1% before). The top keeps its outline (122,055 um2). Against the candidate's figures (top
+13.0 ps of setup, +3.8 ps of hold, 3,554 hold buffers, 20,088 repeaters), the top now has
+12.7 ps and +4.9 ps, 2,713 hold buffers and 21,746 repeaters. Its VSS drop is 2.47% against
the 2.5% share. The top's clock skew at SS reads 33.5 ps (17.9 ps before) and its port
registers lie within 19.2 ps of the mean.

Not run
-------

``make release`` with the release bars and ``make handoff`` were not run on these layouts.
