Slice clock tree, SRAM clock lead and supply straps
===================================================

The SRAM inputs need 50 ps of hold (55 ps derated), and the SRAM clock pins are meant to take a
gated tap about 60 ps ahead of the lane registers. The first tree left the SRAM gates where the
tree builder had balanced them. Each SRAM gate (ICGx1) drove the 25 fF clock pin over a long
wire, so the SRAMs were clocked 100 to 150 ps after their lane registers instead of before::

   sram clock lane 3: tap clknet_3_0__f_clk, arrival 408.4 ps, lane registers 259.4 ps, lead -149.0 ps
   -85.207 | g_lane\[4\].u_lane.u_codebook.u_sram/wd_in[57]      (hold at FF before repair)

The clock tree stage now takes the SRAM gates off the clock before the tree is built. Each gate
is sized to ICGx4 and placed beside its SRAM's clock pin, and is fed by a buffer of its own from a
net on the branch of its lane's read stage gate. The net and the buffer's size are those whose
lead, timed on the placement, comes nearest to the aim. A first try hung the gates straight on a
level-2 net of the tree. That loaded the net with eight long wires and made half of the registers
30 ps later, so the buffer stands at the tapped net's driver. The aim is 65 ps, because routing
takes 5 to 10 ps of the lead that placement shows.

========================================  ==================  ===============  ==============
Run                                       SRAM lead at SS      hold at FF (ps)  setup at SS
========================================  ==================  ===============  ==============
gates balanced by the tree                 -102 to -149 ps     -85 before fix   (not routed)
gates on a level-2 net, no buffer          34 to 61 ps         -30 after fix    (not routed)
own feed buffer, aim 60                    49 to 58 ps         +6.1 routed      +18.5 ps
own feed buffer of chosen size, aim 65     47 to 65 ps         +5.6 routed      +12.6 ps
========================================  ==================  ===============  ==============

The lead at TT and FF is smaller in proportion (39 to 48 ps and 35 to 40 ps), and sign-off's
hold at FF passes with 4.6 ps (flow: 5.6 ps).

Hold at the slice's inputs takes most of the hold buffers. The input delays are 0 ps at minimum,
counted from the registers' mean arrival, so with 5% derates the late capture clock against the
early reference leaves every load-bus register about 15 ps short at FF. Hold repair adds about
2,400 buffers at the tree stage and 3,145 stand in the routed slice (of 18,741 cells).

Sign-off's IR drop failed on the second full run, at 0.90% (VDD) and 1.00% (VSS) against 0.5%,
beside the west SRAM column. The M5 straps moved from a 5.4 um to a 2.7 um pitch. The flow's own
analysis (SS, 20% input activity) read 1.19% before and 0.42% after.

The own clock report refuses an impossible port-register bound, as it must::

   $ make clock-report-bad LEVEL=wdec_slice
     port registers 2656, farthest -8.5 ps from the mean (...part_q[211]$_DFF_P_), limit 0.1: FAIL
   clock-report refused the impossible bound, as it must

   $ make slvt-share-bad LEVEL=wdec_slice
   FAIL wdec_slice: SLVT 26.4% of 18741 cells (L 13796, SL 4945), at most 1%
   slvt-share refused a ceiling of 1%, as it must
