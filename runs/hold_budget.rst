Hold buffers and the slice's input budget
=========================================

The routed slice holds 3,145 hold buffers among its 18,741 placed cells, and the routed top
7,119 among its 49,370. This record finds where they come from, and whether the slice's minimum
input delay of 0 ps (from its registers' mean clock arrival) can be raised to what the top's
drivers give, as setup is shared.

Where the hold buffers are
--------------------------

Each hold buffer of the release build (b61b9bd) was traced back through the chain it belongs to,
to the first driver that is not a hold buffer. A later trace with ``flow/hold_groups.py``, which
also names the pin that each chain ends on, found that the register-to-register buffers of the
tile buffer, the window and ``u_ingress`` all end on scan inputs: they pad shift paths between
neighbours in a scan chain that hang on different clock gates, not copies to the window or the
codebook input as the table below first read them. Release 1.1 removes them by ordering the
chains on the built tree (runs/area_recovery.rst).

=====================================  ========  =============================================
Driver                                 buffers   where
=====================================  ========  =============================================
slice input ``load_data``              1,114     the load bus into both tile buffers, from
                                                 pins that take 0 ps of minimum input delay
slice inputs ``cb_*``                  153       the codebook word into the eight SRAMs
slice inputs behind their buffers      259       mostly ``load_data``
slice ``u_tile_buffer``                1,081     tile buffer to window and codebook input,
                                                 register to register with no logic between
slice ``u_window``                     357       window to the first hash stage
slice lanes, row, control              181
top ``u_ingress``                      3,638     input register to the six tile entries, on
                                                 ungated and gated branches of the tree
top input ``wb_data``                  2,441     the link's 384 data inputs, whose minimum
                                                 input delay the locked budget sets to 0
top crossbar, dispatch                 385
top, others                            655       scan inputs, repeaters and gates
=====================================  ========  =============================================

What the top gives the slice
----------------------------

At FF, the earliest data at a slice's south pins was measured on the routed top (the top's
timing with the slice views, flow parasitics, func mode; shift mode gives the same figures), as
the data's arrival less the slice registers' mean clock arrival (the slice's clock pin plus its
own mean insertion of 138.2 ps at FF):

===============  ======  ===========================  ==========================
Pins             count   least, ps                    fifth percentile, ps
===============  ======  ===========================  ==========================
``load_*``       2,316   -5.0 (u_slice4/load_data[305])  15.6
``cb_*``           438   6.9                          23.4
``start*``          24   19.1                         19.1
``stall``            6   16.1                         16.1
``rst_n``            6   15.6                         15.6
``scan_in*``        30   -23.7                        -22.6
===============  ======  ===========================  ==========================

On the least of them the top gives 34.8 ps from its flop's clock (clock to QN 25.5 ps, the
inverter 7.0 ps, 2.3 ps of wire), but its south flops are clocked 39.4 ps ahead of the slice's
registers at FF (254.6 ps at the flop, 155.8 + 138.2 ps in the slice). The top's tree balances
the two at SS; the slice's own tree and the top's branches scale differently to FF. So what the
top's drivers give, less the skew between the levels, is about -5 ps, and the slice's budget of
0 ps is not below it.

A trial with a larger budget
----------------------------

A trial gave the slice's south inputs 10 ps of minimum input delay, in both modes. The slice's
hold buffers fell from 3,145 to 2,267 (placed cells 18,741 to 17,697): 624 remained on
``load_data`` and the internal ones stayed. Its views asked the top for 9 to 13 ps more hold at
those pins, and the top, rebuilt on them, took another course in placement and repair: setup at
SS was -102.6 ps after detailed routing (TNS -95.1 ns) and -95.3 ps after the routed repair,
against +0.9 ps and +13.6 ps before. The trial was not kept.

Outcome
-------

The slice's minimum input delay stays at 0 ps, which is what the top's drivers give at FF less
the skew between the levels. Moving the hold padding out of the slice would need the top's tree
to hold its south flops within a few ps of the slice's registers at FF as well as at SS, which
is open. The hold buffers that remain serve real hold checks: the input pins above, register
to register copies inside the tile buffer, and at the top the link's inputs, whose minimum
input delay the locked budget sets to 0.

Flat timing at FF proves the boundary in both modes (README, own checks). The placed-cell
breakdown of each level is in the plan (section Size), from ``flow/cell_breakdown.py``.
