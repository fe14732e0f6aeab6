Top strips and repairs of the routed database
=============================================

The top was taken to GDS again on the RTL with six tile entries (7,227 main-domain flops), with
the grid and tree of the record on the power grid and clock tree. Two things decided the result:
the heights of the two strips, and a stage of repairs on the routed database.

Strips
------

With the first strips (25 um south, 40 um north) the larger tile buffer crowded the south
strip, where the load bus and the link's data run the whole width. Global routing put 5.5% of
the die over what detailed routing can fill, and the load bus to the far slices missed by
292 ps at global route. The die was kept, so that the bump map stays, and the strips were
traded against each other. Every run below was judged at global route and stopped there unless
it was worth routing.

=============================================  ===========  ===========  ========================
Strips (south/north) and halo (edge/channel)   GRT WNS      GRT TNS      outcome
=============================================  ===========  ===========  ========================
25/40 um, 2/2 um                               -292.0 ps    -235.1 ns    south strip full
32/33 um, 2/2 um                               -66.8 ps     -1.8 ns      routing diverged
32/33 um, 2/2 um, link pins on the middle      -69.9 ps     -7.7 ns      worse, dropped
32/33 um, 5/2 um                               -250.3 ps    -111.8 ns    north strip full
32/33 um, 3/2 um                               -83.6 ps     -9.1 ns      routes in 11 minutes
=============================================  ===========  ===========  ========================

With a 2 um halo on the slices' south and north edges the detailed router's shorts on M2 grew
from 113,000 to 229,000 in its first repair pass, at the slices' pin edges. A 3 um halo there
leaves the wires room to reach the pins and still gives the north strip the tracks that the
crossbar needs. Long late nets on wide wires (``set_opt_config -wide_late_nets``) changed
nothing at global route.

Repairs of the routed database
------------------------------

After routing, every ``eng_row`` output missed setup by up to 80 ps although its hold slack at
FF was 41 ps or more. Hold repair on the estimated wires of the tree and global-route stages had
put four or five buffers (about 130 ps at SS) on each of these paths, more than the extracted
wires need::

   hold22567/Y (BUFx2)  hold50036/Y (BUFx4)  hold50037/Y (BUFx4)  hold50038/Y (BUFx4)
   output1399/Y (BUFx2)  hold52757/Y (BUFx2)       eng_row[453]   slack -79.3 ps at SS

A stage of its own (``flow/route_eco.tcl``) now works on the routed database. It takes the hold
buffers off the paths that miss setup, lets hold repair on the extracted wires put back what
hold needs, and repairs the routes with small gains counted too. It then swaps SLVT cells back
to LVT from the most slack down and takes back the swaps on any path that then fails. In the
final run it removed 5,416 hold buffers, hold repair added about 300, and 9,440 cells went back
to LVT.

Two electrical misses were mended on the way. The scan enable's leaf into a slice had its
buffer placed at the slice's centre, because the stitch took the block's centre for its pin;
with rows in the channels that buffer now stood between the slices and drove 583 ps of slew
into ``u_slice3/scan_en``. The stitch takes the pin's place, and the repair stage lets slew
repair buffer the enable tree, which case analysis holds. The repairs had also left
``wb_valid`` without its port buffer, which the stage puts back.

=========================  ==============  ===============  ===============  ==============
Figure                     route-1         route-8 routed   route-8 final    route-9 final
=========================  ==============  ===============  ===============  ==============
setup WNS at SS            -63.1 ps        -74.1 ps         -16.0 ps         -20.7 ps
setup TNS at SS            -62.0 ns        -56.5 ns         -0.20 ns         -0.14 ns
hold WNS at SS / FF        7.7 / 3.4 ps    8.2 / 5.1 ps     13.1 / 5.0 ps    13.1 / 5.0 ps
SLVT share                 42.3%           38.0%            22.4%            22.6%
router markers             0               0                0                0
flat setup at SS, func     -61.1 ps                         -28.3 ps         -28.5 ps
sign-off setup at SS       -67.8 ps                         -22.7 ps         -29.1 ps
sign-off hold at FF        +3.5 ps                          +3.6 ps          +3.6 ps
sign-off electrical        59 slew misses                   3 slew misses    pass
=========================  ==============  ===============  ===============  ==============

Route-9 is route-8's routed database with the port buffer and the slew repair added to the
stage, and with the rounds of small gains. Those rounds alone, tried on a copy of route-8, had
reached -2.6 ps at one endpoint, so the last rounds of repair vary by some 20 ps from run to run.
Sign-off (``--only slack,electrical``) finds 78 of 17,771 endpoints late by 351 ps in all on
route-9, and every slew, capacitance and port buffer item passes.

What still misses is structural: the row-valid bits of each slice select words in all 16
crossbar groups across the whole north strip in one cycle, and the load bus reaches the far
slices in one cycle. The capture register of ``eng_stall`` sits 23 ps ahead of the mean clock
arrival, which its 238 ps from the pin cannot spare in flat timing.
