Top setup on sign-off's parasitics
==================================

The routed repair of the top kept 20 ps of setup slack over the flow's own extraction, because
that extraction reads the wires that cross the die lighter than sign-off's does
(runs/top_setup_margin.rst). The margin stood in for a cause. The flow now extracts the routed
top as sign-off's timing does and repairs on those parasitics, and keeps a margin only for what
changes after that extraction.

Cause
-----

Sign-off extracts the routed DEF with OpenROAD, the kit's pattern rules
(``rcx_patterns.rules``) and the kit's via resistances (the ``set_layer_rc -via`` values of the
platform's ``setRC.tcl``, 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3
above). The flow's extraction reads the same rules with another engine. Its engine versions, its
exact mode and its neighbour and context settings all leave the difference in place, and it
takes no via resistance from the technology. On the routed top of b61b9bd, over the endpoints
with less than 80 ps in either reading, the flow's slack minus sign-off's was:

==============================================  ======  ========  ========  ==================
Flow's reading                                  least   median    most      over +5 ps
==============================================  ======  ========  ========  ==================
own extraction (as signed off)                  -32.9   -3.5      +17.4     405 of 3,907
own extraction, another engine version          -35.0   -3.4      +10.0     106 of 3,921
OpenROAD with the kit's rules and via values    0       0         0         0
==============================================  ======  ========  ========  ==================

The optimistic side is the crossbar inputs, the codebook word and the load bus, the pessimistic
side mostly crossbar inputs and the load bus to the far slices. The differences run both ways on
endpoints of one kind, so no single margin or scale matches them. The SPEF that
``flow/extract_rc.tcl`` writes from the same DEF equals sign-off's ``parasitics/SS.spef`` byte
for byte but for its date line.

Remedy
------

A stage ``5_4_rc`` (``flow/rc_repair.tcl``, top only, ``RC_REPAIR`` in flow/wdec.mk) follows
the routed repair. In each of at most two rounds it writes the DEF, extracts it with
``flow/extract_rc.tcl``, reads that SPEF at both corners, repairs setup by sizing, threshold
swaps and buffers to ``RC_MARGIN``, mends only the hold checks that this breaks, and routes the changes
incrementally. The routed repair before it keeps no setup margin (``SETUP_MARGIN`` 0), and the
final stage extracts the filled layout the same way, so the flow's final timing, the clock
report and flat timing read the parasitics that sign-off reads.

A first trial of one round on the b61b9bd layout reached +1.1 ps on its own reading and +1.0 ps
after extraction, but its hold step repaired every endpoint under the 5 ps hold margin and added
4,740 hold buffers. The stage now mends only hold checks that fail.

The clean build of commit 94a31e7 (the same routed top as b61b9bd up to its detailed route,
since the flow is repeatable at a fixed thread count), read on sign-off's parasitics unless
marked:

================================================  ========================  =================
Step                                              setup at SS               hold at FF
================================================  ========================  =================
routed repair, flow's own reading                 +0.1 ps                   +5.1 ps
round 1, read back                                -12.3 ps (TNS -202.6 ps)  +4.1 ps
round 1, after repair (estimated reroutes)        +1.2 ps                   +4.1 ps
round 2, read back                                +1.1 ps                   +4.1 ps
round 2, after repair (estimated reroutes)        +1.4 ps                   +3.4 ps
final, filled and extracted                       +5.3 ps                   +1.6 ps
sign-off's timing of that build                   +5.3 ps                   +4.2 ps
================================================  ========================  =================

Round 1 sized 107 cells (64 threshold swaps) and added 271 buffers; round 2 sized 2,030
(634 swaps) and added 724. Between a round's own reading of its result and the next extraction
the worst setup slack moved by -0.1 ps, and from the last round to the final extraction by
+3.9 ps, so ``RC_MARGIN`` of 2 ps covers the residual seen. The flow's final figures and
sign-off's now read the same parasitics; the hold figures differ because sign-off times each
corner in a session of its own.

======================================  =================  =================
Top, before and after                   b61b9bd            94a31e7
======================================  =================  =================
sign-off setup at SS, func              +8.8 ps            +5.3 ps
sign-off hold at FF                     +4.4 ps            +4.2 ps
placed cells                            49,370             50,364
SLVT share                              26.3%              27.7%
own power at TT                         23.7 mW            24.3 mW
======================================  =================  =================

Sensitivity of the top
----------------------

The slice's timing views were first written from sign-off's extraction as well. They differ from
the views of the flow's extraction by under 2 ps at the slice's pins (setup of ``cb_wdata[36]``
at SS -101.3 against -102.8 ps), and the slice's layout is bit-identical. With those views the
top's placement and repair took another course: -80.4 ps after the clock tree and -176.5 ps at
global route, against -25.3 and -9.4 ps with the earlier views. The views are therefore written
from the flow's own extraction (``6_final_flow.spef``), on which the top was closed, and the top
rebuilds to the same routed layout as before this change. The top's closure depends this much on
small changes at its inputs; this is listed as a weakness in the README.
