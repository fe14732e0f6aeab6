Slice outline with three SRAM columns
=====================================

The first release's slice is 86.3 x 172.5 um, set by two columns of four SRAMs (169.6 um of
SRAM height). Its standard cells fill 28.7% of the core less the SRAMs and their halos as
synthesized and 39.0% as routed, against 56%. A 1:2 outline smaller than that needs columns of
at most three SRAMs. Three arrangements were drawn by ``flow/floorplan.py`` from the netlist
(``SRAM_COLUMNS``, west to east, each column south to north, ``E`` or ``W`` the side its pins
face) and judged at placement and global route of the slice alone.

========  ================================  =============================================
trial     ``SRAM_COLUMNS``                  arrangement
========  ================================  =============================================
A         ``0E,1E,2E/3W,4E,5E/6W,7W,-``     short column at the east edge, its empty slot
                                            at the north end
B         ``0E,1E,2E/3W,4E/5W,6W,7W``       short column in the middle, its empty slot at
                                            the north end
C         ``0E,1E,2E/3W,4E,5E/-,6W,7W``     short column at the east edge, its empty slot
                                            at the south end, beside the tile storage
========  ================================  =============================================

In every trial each channel serves four lanes: the middle column's SRAMs face either channel.
The floorplan script sizes the die from the synthesized cell area by unit. The tile storage and
the window go to the south strip, the row register and the port cells to the north strip, and
the lanes to the channels. The die is the smallest 1:2 outline with room for the placed cells
at 56% (``PLACED_GROWTH`` times the synthesized area) whose strips, with half of any slot at
their end, hold their own cells at the placement density of 0.60.

First round
-----------

The first round (commit 75211b8, THREADS=4) used the first release's scan order and slice
budgets and sized every trial for 56% alone (80.2 x 160.7 um). All three routed without
overflow and kept positive slack, but the south strip reached 68 to 71% at global route:

======  =================  ===========================  ======================
trial   setup at SS, grt   hold buffers (CTS + grt)     south strip at grt
======  =================  ===========================  ======================
A       +11.9 ps           3,681 + 32                   70.5%
B       +14.2 ps           3,097 + 12                   67.7%
C       +10.7 ps           3,358 + 34                   71.3%
======  =================  ===========================  ======================

The hold buffers caused it. Traced to their drivers (``flow/hold_groups.py``), 1,303 of A's
came from the tile buffer and 456 from the window, nearly all ending at scan inputs, and 1,391
from the ``load_data`` inputs, and all of them stood in the south strip. The scan chains were
then reordered on the built clock tree, the load bus's padding moved to the top
(runs/area_recovery.rst), and the strips were sized for the placement density as well.

Trials
------

The trials below ran at commit 214ca03 (A at THREADS=4 as the first full build of the new
slice, B and C at THREADS=3). Utilization is cell area over the core less the SRAMs and their
halos; taps are not counted.

===================================  ==============  ==============  ==============  ==============
figure                               1.0             A               B               C
===================================  ==============  ==============  ==============  ==============
die, um                              86.29 x 172.53  80.62 x 161.46  80.62 x 161.46  79.81 x 159.84
die area, um2                        14,888          13,017          13,017          12,757
core less SRAMs and halos, um2       7,954.9         5,672.9         5,758.0         5,418.1
setup at SS, placed: WNS / TNS       +24.2 ps / 0    +16.2 ps / 0    +26.0 ps / 0    +25.6 ps / 0
setup at SS, global route            +9.7 ps         +17.0 ps        +19.8 ps        +3.1 ps
global-route overflow                0               0               0               0
hold buffers, CTS + global route     2,423 + 36      101 + 7         62 + 0          70 + 1
utilization, synthesized             28.7%           40.1%           39.5%           42.0%
utilization, placed / global route   34.5% / 38.3%   48.6% / 50.6%   47.7% / 49.2%   51.1% / 52.5%
south strip, global route            (none)          56.7%           54.6%           **60.2%**
channels, global route               38.3%           51.5%, 51.7%    52.2%, 49.9%    52.0%, 54.8%
empty slot's column, global route                    32.8% (north)   37.3% (middle)  40.9% (south)
north strip, global route            (none)          50.6%           35.4%           43.8%
===================================  ==============  ==============  ==============  ==============

1.0 is the first release's slice built again at commit c49bd54 (THREADS=4). The placed and
routed cell counts and the 3,145 routed hold buffers match its release build. The build of A at
commit 053325d, after later changes to the scan reorder, the slice's M5 straps and its routed
repair, gives the same outline with 50.2% placed utilization and its south strip at 56.5%.

Choice
------

C is the smallest, but its south strip is above the placement density at global route. The
picture shows why: the empty slot beside the south strip is taken by the east channel's lanes
and control, not by the tile storage, so the strip keeps nearly all of the tile buffer and the
window. An earlier sizing of C that counted the whole slot for the strip (78.8 x 157.7 um)
reached 61.5%. A and B share the smallest outline that passes every rule. B is 2.8 ps better at
global route and its regions are within 2 points of A's, which is within the variation between
runs. A is kept, because the top had already been laid out again on A's views. A's higher
utilization on the same die is no gain: its full middle column blocks more of the core with
halos.

The outline falls by 12.6% in area. The placed utilization rises from 39.0% to 50.6%, and the
synthesized from 28.7% to 40.1%. Both stay below 56%: the south strip holds the 1,536 flops of
the tile storage and the window and sets the die, and with the strips at the placement density
the channels are near 52%. Both misses stay listed in signoff/pending, and
``make check-floorplan`` fails on either unless it is listed (``make check-floorplan-unlisted``
shows it failing).

Pictures
--------

Placement by unit and global-route congestion at global route, made by ``make stage-pictures``:

- doc/images/outline/slice_outline_a_units.png, slice_outline_a_congestion.png
- doc/images/outline/slice_outline_b_units.png, slice_outline_b_congestion.png
- doc/images/outline/slice_outline_c_units.png, slice_outline_c_congestion.png
