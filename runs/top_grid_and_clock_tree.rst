Top power grid and clock tree
=============================

The first whole sign-off of the top left three findings in the power grid and the clock tree:
11,668 deck markers in the core grid, 2.85% of static drop on VDD and a tree 629 ps deep at SS.
All three came from the grid and floorplan settings, not from the tools.

Deck markers
------------

The core grid joined its M5 straps to the M8 mesh with a plain ``add_pdn_connect``. Its stack
used the default via arrays, which put the V6 cuts 34 nm apart and left an M6 pad as tall as the
1.6 um M8 strap::

   via6_7_120_1600_24_2_66_66 + VIARULE M7_M6 + CUTSIZE 32 32 + CUTSPACING 34 34 + ROWCOL 24 2
   V6.S.1-2-3 : Min. spacing between V6 : 45nm                     11,503 markers
   M6.W.2 : Max. vertical width of M6 : 640nm                         165 markers

The stack now takes ``-cut_pitch 0.078`` (46 nm between cuts) and ``-max_rows 7``, which keeps its
M6 pad 0.52 um tall. The deck found neither rule again on route-8, which has the final grid
(288 of 1,440 windows, as the check draws them); the 133,615 markers left lie in the 16 rules
that stock blocks break too.

Static drop
-----------

The worst drop sat in the south strip and grew steadily from 3.4 mV at the M8 strap at
y = 7.7 um to 20 mV at y = 21 um, with no ripple at the M5 pitch. The next VDD strap of the
20 um M8 pitch fell over the slices, so the M5 straps fed the strip's northern rows from one end
only. M8 now repeats every 10 um, and its offset keeps every strap, and so every stack down to
M5, at least 2 um from the slices' south and north edges. A first offset left the VSS strap on
the slices' north edge, where its stacks shorted 45 pin wires and extraction refused the layout.
On route-9 the drop is 2.35% on VDD and 2.20% on VSS, now with the slices' own power drawn
through the top's grid; the worst points are the slices' supply pins.

Clock tree
----------

The 10 um channels between the slices were covered by the 5 um halos on both sides, so no cell
could stand there. The tree therefore reached the north strip through the west column: from the
root in the south centre the branch to the far crossbar registers ran west, up the west column
and back east along the north strip, 22 levels and about 850 um of wire, and the tree builder
delayed every other branch to match::

   clkbuf_2_0_0_clk   (60.5, 13.8)    arr 138.8
   clkbuf_5_0_0_clk   (22.9, 206.0)   arr 229.9
   clkbuf_16_4__f_clk (546.8, 236.5)  arr 548.3
   ...g_port[4].u_gate.u_icg (542.9, 236.2) arr 636.0

The halo east and west of the slices is now 2 um, which leaves 6 um of rows in every channel,
and the trunk climbs the channel next to the clock pin. The tree takes BUFx16f and BUFx24 as
well, which saved another 27 ps on the placed tree. The slices' clock pins still come about
180 ps before the top's registers, as the views' internal latency asks.

=========================================  ===================  ====================
Figure                                     before (route-1)     after (route-9)
=========================================  ===================  ====================
deck markers in the grid (V6.S, M6.W.2)    11,503 and 165       0 and 0 (route-8)
static drop VDD / VSS, limit 2.5%          2.85% / passed       2.35% / 2.20%
mean insertion at SS, TT, FF               629, 476, 388 ps     432, 329, 272 ps
register skew at SS                        51.4 ps              35.9 ps
port registers from the mean, SS/TT/FF     -32.8/-21.1/-15.8    -21.1/-15.4/-12.6 ps
own registers against the slices, SS       +19.7 ps             +14.3 ps
=========================================  ===================  ====================
