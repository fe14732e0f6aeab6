Slice outline at 56% of the placed cells
========================================

Release 1.1's slice (80.62 x 161.46 um) holds its placed cells at 50.2% of the core less the
SRAMs and their halos. Its floorplan sized the die so that each strip held its own cells at
the global placement density of 0.60, with the whole tile storage in the south strip: the two
tile-buffer entries (1,536 flops), the rotating code register (512), the scale register (256)
and the port tag, 2,307 scan flops. That strip set the die (56.5% at global route) while the
empty SRAM slot held 32.2% and the channels about 51% (runs/slice_outline.rst).

Three attempts were made at the outline that 56% of the placed cells gives. Each is drawn by
``flow/floorplan.py`` from the netlist and built to global route of the slice alone by
``make outline-attempt ATTEMPT=N`` (settings in ``flow/outline_attempts.mk``); ``ATTEMPT=0``
builds 1.1's outline with the same scripts for comparison.

Region sizing
-------------

The tile storage is the cells of the tile buffer and the window, found by instance name, with
the flattened cells that drive them (``flow/unit_groups.tcl``): 888.5 um2 as synthesized. In
1.1's routed slice the same units hold 1,188.5 um2, a growth of 1.34 (scan flops, sizing and
buffers), against 1.25 for the whole slice. The floorplan therefore sizes the storage's region
for 1,190.7 um2 at ``STORAGE_DENSITY``: the south strip plus the empty SRAM slot at the south
end of a column. The strip is the region less the slot, in whole rows; the SRAM columns stand on
it, and the north strip takes the rest of the core's height, so that the lanes can use it.
During global placement the region is an exclusive fence (``flow/place_regions.tcl``): the
storage stays in it and every other cell stays out. The fence is removed before legalization,
so that the clock tree's and repairs' buffers may stand anywhere.

Attempts
--------

========  ==============================  =====================================================
attempt   ``SRAM_COLUMNS``                arrangement and sizing
========  ==============================  =====================================================
1         ``0E,1E,2E/3W,4E,5E/-,6W,7W``   short column at the east edge, its slot at the south
                                          end; region at 0.60, die for 57% of the placed cells
2         ``0E,1E,2E/-,3W,4E/5W,6W,7W``   short column in the middle, its slot at the south end:
                                          the storage forms a T under the rotating register's
                                          taps; region at 0.60, die for 57%
3         as 2                            density plan by region: the storage's region at 0.75
                                          and the other cells at 0.56, which together set the
                                          die (62.5% of the placed cells)
========  ==============================  =====================================================

The die of 1 and 2 is sized for 57% rather than 56%, so that a routed slice whose placed cells
come out a little below the estimate still holds 56%. In 3 the flop arrays sit above the global
placement density on purpose: their nets are short and regular (a tile-buffer bit feeds one
multiplexer, a rotating bit the bit 32 places on), while the lanes are wire-bound and stay near
56%.

Figures
-------

All builds with the scripts of commit 5084a36 at THREADS=4, from release 1.1's netlist (the
RTL is unchanged). Setup is at SS with the slice's budgets, from the flow's own timer; utilization is
cell area over the core less the SRAMs and their halos, taps not counted.

=========================================  ==============  ==============  ==============  ==============
figure                                     1.1 (0)         1               2               3
=========================================  ==============  ==============  ==============  ==============
die, um                                    80.62 x 161.46  78.46 x 157.14  78.19 x 156.60  76.73 x 153.63
die area, um2                              13,017          12,330          12,245          11,789
core less SRAMs and halos, um2             5,672.9         4,996.4         5,001.3         4,552.9
utilization, synthesized                   40.1%           45.5%           45.5%           50.0%
utilization, global route                  50.2%           57.3%           57.1%           62.6%
utilization, routed                                        57.3%           57.1%           63.1%
setup at SS, placed: WNS / TNS             +40.3 / 0       +30.1 / 0       +46.8 / 0       +34.7 / 0
setup at SS, global route: WNS / TNS       +8.7 / 0        +19.4 / 0       +9.7 / 0        +9.6 / 0
global-route overflow                      0               0               0               0
hold buffers, clock tree + global route    135 + 2         149 + 0         184 + 6         255 + 3
hold buffers, routed                                       151             192             545
detailed route: router markers                             0               0               0
setup at SS, routed (flow)                                 +4.4            +4.4            +19.3
=========================================  ==============  ==============  ==============  ==============

Region densities at global route, against the placement density of 0.60 (``make regions
REGION_STAGE=5_1_grt``; a column's free area is its empty slot):

=====================  ==============  ==============  ==============  ==============
region                 1.1 (0)         1               2               3
=====================  ==============  ==============  ==============  ==============
south strip            56.5%           59.8%           51.9%           66.1% (above)
west channel           50.7%           55.9%           56.0%           56.7%
middle column's slot   (none)          (none)          68.4% (above)   76.7% (above)
east channel           51.5%           53.4%           54.6%           56.7%
east column's slot     32.2%           60.5% (above)   (none)          (none)
north strip            51.1%           58.1%           57.3%           59.8%
storage region         (none)          60.1%           59.2%           71.9%
=====================  ==============  ==============  ==============  ==============

The storage region's line counts every cell whose centre lies in it; 19 to 22 um2 of the tile
storage stand outside it after legalization, and 10 um2 or less of other cells inside.

Setup of the slice's load inputs at SS with its budgets, the part of the top's load path that
the slice's timing model carries (``flow/load_pins.tcl``; worst slack, and the delay from the
pin to the register on that path):

================================  ==============  ==============  ==============  ==============
load input                        1.1             1               2               3
================================  ==============  ==============  ==============  ==============
``load_data``, global route       +82.9 / 91.7    +89.4 / 74.2    +76.7 / 104.8   +74.6 / 101.3
``load_data``, routed             +89.1 / 88.7    +85.9 / 94.9    +67.7 / 118.7   +84.3 / 101.3
``load_valid``, global route      +8.7 / 238.5    +23.8 / 221.8   +24.2 / 228.4   +14.9 / 223.8
``load_valid``, routed            +21.5 / 233.4   +28.5 / 231.4   +38.7 / 220.2   +33.6 / 217.7
================================  ==============  ==============  ==============  ==============

The routed figures of 1.1 are from its release build (3b71179) and those of the attempts from
their routed builds, both read with the sign-off extraction's parasitics.

Pictures
--------

Placement by unit and global-route congestion at global route (``make stage-pictures
PICTURE_STAGE=5_1_grt``):

- doc/images/outline/slice_attempt_1_units.png, slice_attempt_1_congestion.png
- doc/images/outline/slice_attempt_2_units.png, slice_attempt_2_congestion.png
- doc/images/outline/slice_attempt_3_units.png, slice_attempt_3_congestion.png

In 1 the fenced slot at the east column's south end holds the tile storage, and the east
channel's lanes (4 to 7) no longer reach into it as in 1.1's trial C. In 2 and 3 the storage
forms a T whose stem stands between the short middle column's SRAMs and the south strip. The
congestion maps show the channels, where the lanes' wires run, as the hottest regions in all
three; the storage's strip and slot stay at 50 to 70% of their tracks in 3, with no hot spot,
even at 72% placed density.

Choice
------

The rule of 1.1 that no region may exceed the global placement density is replaced by
routability and timing: the smallest outline with no global-route overflow, placed WNS at SS
within 5% of the period, a detailed route without router markers, sign-off, and at least 56% of
the placed cells. All three meet the first three; 3 is the smallest (11,789 um2, 9.4% below 1.1
and 4.4% below 2) and was routed and signed off first.

Attempt 3's routed slice passed every sign-off check at its first run
(``signoff run signoff/wdec_slice.toml`` on the THREADS=4 build above), save the comparison
with the figures recorded for 1.1 in runs/signoff.csv, which a new layout must record again. Its
sign-off figures: die 11,789 um2, setup +19.4 ps at SS, hold +7.4 ps at FF, 55.82 mW.

Its weakness is hold: the storage stands next to the load pins, so the load bus and the codebook
word reach their registers quickly and the slice pads 168 ``load_data`` and 36 ``cb_*`` inputs
for hold against its 40 ps input budget (545 hold buffers in all, against 139 in 1.1). The
padding adds delay to the top's load path inside the slice's model: the routed model's
``load_data`` setup is 4.8 ps below 1.1's, and its ``load_valid`` setup 12.1 ps above.
