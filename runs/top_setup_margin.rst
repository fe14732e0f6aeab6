Top setup against sign-off's extraction
=======================================

The whole sign-off of the top built at commit cddfb55 missed setup at SS in func mode by
12.2 ps on 50 endpoints, while the flow's own routed timing of the same layout gave +0.1 ps.
The paths were the codebook word from its crossing register in the west column to the far
slice (u_slice5), the load bus to the same slice, and slice rows into the crossbar's port
registers.

Cause
-----

The two figures come from different parasitics, not from different timers. The sign-off's
database of that layout was read by OpenROAD's timer, as sign-off reads it, in two sessions
that differed only in the parasitics file, at SS with the func-mode SDC:

==========================================  ===============  ==========
Parasitics                                  worst slack      TNS
==========================================  ===============  ==========
sign-off's extraction (parasitics/SS.spef)  -12.2 ps         -202.3 ps
the flow's extraction (6_final.spef)        +0.1 ps          0
==========================================  ===============  ==========

On the worst path (u_cdc_codebook.data_q[59] to u_slice5/cb_wdata[59], 12 buffers and an
inverter across the die) the nets' loads differed from 3% less to 8% more in sign-off's file,
and 11 of its 15 stages were slower, by up to 2.3 ps. The data arrived 19.5 ps later, 9.9 ps of
it in the launch clock, against a capture clock 5.4 ps later. Over the 4,032 endpoints with less
than 80 ps in both files (read by the flow's own timer, whose worst slacks with either file lay
within 0.1 ps of OpenROAD's), the flow's slack minus sign-off's ran from -33.3 ps to +18.4 ps,
with a median of -3.4 ps: the flow reads most endpoints a little worse and the paths that cross
the die better. Of the 107 endpoints where the flow read 10 to 18 ps better, 54 are crossbar
inputs, 26 the codebook word, 26 the load bus, and one a status register with 64 ps to spare.

The flow's extraction was run again on the routed database with its exact mode and with the
neighbour reach, context depth, coupling threshold and resistance limit of sign-off's
extraction. None of them changed the worst slack, the TNS or the slacks of the three worst
endpoints by as much as 0.1 ps.

Remedy
------

The routed repair stage now keeps 20 ps of setup slack (``SETUP_MARGIN`` in flow/wdec.mk), and
the steps of that stage that take back hold buffers and SLVT swaps judge late paths against the
same margin. The slice keeps no margin; its routed stage is unchanged.

The repair stage was run with the margin on a copy of the cddfb55 build, from its detailed
route, and sign-off's timing was then run on it alone (``--only slack``; rows margin-1 in
runs/runs.csv):

=============================================  ===============  ===============
Figure                                         without margin   20 ps margin
=============================================  ===============  ===============
flow, routed setup at SS                       +0.1 ps          +13.5 ps
flow, routed hold at FF                        +5.1 ps          +5.1 ps
SLVT share of the top's cells                  18.8%            26.3%
sign-off, setup at SS, func                    -12.2 ps         +8.8 ps
sign-off, hold at FF                           +4.4 ps          +4.4 ps
=============================================  ===============  ===============

The repair reached +13.5 ps of the 20 it aimed at; its last rounds moved the clocks of seven
late registers and found new ways for 29 late nets. The SLVT share stays under the limit of 32%.
No RTL change was needed, so the multicycle path on the codebook word and a register stage on
the load bus, both named as remedies in the earlier record, were not made.

The build that the whole sign-off judges is made from the sources by ``make signoff-all``; its
figures are in the README.
