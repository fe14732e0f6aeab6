Placement timing and the scan enable
====================================

The first placements of both levels timed ``scan_en`` as a functional input at half the
period (340 ps), the top's budget for scan ports. At the top that path set the worst slack.

========  =====================================  ==========  ===============
Level     Run                                    WNS (SS)    TNS (SS)
========  =====================================  ==========  ===============
slice     scan_en free, budget 50%               +19.8 ps    0
top       scan_en free, repair buffers           -321.2 ps   -698,609 ps
slice     own enable tree, budget 65%            -40.9 ps    -25,635 ps
slice     scan_en held at 0 in func              +46.7 ps    0
top       scan_en held at 0 in func              -158.4 ps   -1,692 ps
========  =====================================  ==========  ===============

At the top, repair strung the enable through up to 16 buffers of fan-out 1 to 4 across the
row::

   340.00  340.00 v input external delay
    29.28  378.14 v input55/Y (BUFx6f_ASAP7_75t_SL)
   ...
    36.76  907.90 v rebuffer12700/Y (BUFx6f_ASAP7_75t_SL)
   -290.86   slack (VIOLATED)

The scan stitch stage now builds its own enable tree from the placed loads (groups of at most
24 loads under a BUFx4, then groups of 8 under BUFx12f), and the upper levels are kept from
repair. That tree takes about 190 ps in the slice. Even so the budget cannot close: 340 ps
outside the top, the top's tree across 600 um, the slice's tree and the 54 to 57 ps setup of
the SDFH SE pin add up to more than 680 ps. The abstract of the slice gave its scan_en pin a
setup of 360 ps.

The enable is low for the whole of functional mode, so the functional constraints now hold it
at 0 and its paths are timed in shift mode, where it is held at 1 and both clocks run at
10 ns. The port delays that the limits ask for stay in the constraints.

What remained at the top after this run was fixed in the RTL and the slice's pin sides (the
record of the top placement fixes): scan outputs of the slices' chains, which left the slices
on the north edge and reached pins on the south edge; ``eng_valid`` behind the main reset
synchronizer; the idle detection over all row valid bits; and the ready count at the link. Hold is not repaired before the clock tree and was not judged here.

The reset of the fabric domain also enters the main domain's reset synchronizer. With
``hresetn`` on hclk at the AHB budget of 1.0 ns, that crossing cannot meet its bound of one
main-clock period (-329 ps at placement, the top's worst path). Cutting the hclk-launched copy
removed the bound, which the early sign-off run refused, so the bound stayed, and ``hresetn``
is now registered on hclk before that synchronizer.
