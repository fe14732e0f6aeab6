Whole sign-off of the top on the restitched layout
==================================================

The top was rebuilt from scan stitching on commit cddfb55, after the crossing check of an
earlier whole run had failed on the hclk chain ending on the first stage of the rst_n
synchronizer into the fabric domain::

    FAIL  crossings    7 of 8 items passed
          fail reset/hresetn_q: rst_n to u_sync_reset_main_fabric.meta_q: stage 1 of 2
          (u_sync_reset_main_fabric.meta_q) must feed one flip-flop of its own clock and nothing
          else, and feeds scan_out[38], u_sync_reset_main_fabric.sync_q

That run was stopped. The scan stitch now treats a flop fed from ``rst_n`` as a
synchronizer's first stage, and the floorplan check refuses the old layout
(``chain_38_end: ends on u_sync_reset_main_fabric.meta_q ... with data of clocks
{asynchronous}``). The restitched layout changed placement enough that the flow's routed
setup at SS went from -20.7 to +0.1 ps.

The whole run on that layout took 55 minutes on eight threads, most of it in the deck::

    PASS  crossings    8 of 8 items passed
    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.012155 ns (at least 0), u_cdc_codebook.data_q[59]$_DFFE_PP_/QN
          to u_slice5/cb_wdata[59]; 50 of 17771 endpoints miss, by 0.2023 ns in all
    OPEN  levels       0 of 1 items passed
          fail wdec_slice: build/signoff/wdec_slice/report.json says PASS, but changed since:
          rtl/wdec_pkg.sv, rtl/cdc_handshake.sv, rtl/top_ahb_slave.sv, ...
    SIGNOFF FAIL wdec (not signed off): 23 passed; failed: gatesim, ir, drc, electrical;
          open: slack, levels, record

Gatesim, ir, drc and electrical failed only on rows of signoff/pending under which nothing
failed any more (slew on the copied clock-gate enables, the drop on VDD, the grid's V6 and M6
markers, and the earlier gate-level reset test). Those rows are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (route-1)
     - this run
   * - setup at SS, func
     - -67.8 ps, 668 endpoints
     - -12.2 ps, 50 endpoints
   * - setup at SS, shift
     - +135 ps
     - +277 ps
   * - hold at FF
     - +3.5 ps
     - +4.4 ps
   * - IR drop, VDD
     - 2.85%
     - 2.35%
   * - deck markers beyond a stock block's classes
     - 11,668
     - 0
   * - power at TT, with the slices
     -
     - 381.5 mW
   * - placed cells
     - 42,349
     - 49,369

The worst paths are the codebook word from its crossing register in the west column to the
far slice, the load bus to the same slice, and slice rows into the crossbar's port registers.
The codebook word has two cycles to the slices' input registers, because their clock gate is
enabled by ``cb_we`` one cycle after the word arrives. A multicycle path for it, with its proof
or assertion, is not yet written. Flat timing on the same build gives -7.5 ps at SS.
