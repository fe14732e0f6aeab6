First route of the top
======================

The top was taken from placement to GDS on the RTL of the first top fixes, with the signed-off
slice's views (setup 14.4 ps, hold 5.9 ps at sign-off). It routes clean but misses setup at SS.

========================  ===============  ================  ===============  ==============
Stage                     WNS SS (ps)      TNS SS (ps)       hold SS (ps)     hold FF (ps)
========================  ===============  ================  ===============  ==============
detailed placement        +20.0            0                 +11.8            0.0
clock tree                -63.6            -945              +12.3            +0.9
global route              -167.4           -73,471           +5.1             +0.7
detailed route            -63.1            -62,037           +7.7             +3.4
flat, func mode           -61.1            -69,522           +7.7             +3.4
flat, shift mode          +121.6           0                 +7.7             +3.4
========================  ===============  ================  ===============  ==============

Three faults of the flow showed on the way and are mended:

- ``rst_n`` took its input delay from the reference register behind the tree, so its
  ``set_max_delay -ignore_clock_latency`` bound counted 808 ps of clock latency as input delay
  (-608 ps). The input delay of ``rst_n`` now names the clock alone, in both modes.
- The router found no access to any slice pin (DRT-0073, 4,434 pins), because the slices stood
  on the site grid and their M5 pins fell between the top's tracks. The slices now stand on a
  0.432 um grid, a multiple of both the site and the M5 pitch.
- The top's own scan chains 35 and 36 missed their 340 ps budget (-46 ps at placement) because
  their pins stood under the west column and their strips at the east end. Their pins are now
  spread along the south edge under their strips; the fabric chain stays in the west column.

The clock tree is deep. The tree builder gives 12 to 23 levels and 629 ps of mean insertion at
SS (476 ps at TT, 388 ps at FF) whatever the skew bound or buffer spacing, and the ingress
gates, each with 384 registers across 450 um, are copied so that no gated branch spans more
than 90 um (32 copies). The registers' skew is 51 ps at SS, and the crossbar's port registers lie
up to 32.8 ps ahead of the mean, over the 30 ps bound. The slices' registers, from their views,
come 20 ps before the top's own at SS (13 ps at TT, 9 ps at FF). Ungated port registers lie
within 3.5 ps ahead to 5.1 ps behind the gated ones after the tree, so no clock pad was added.

The failing setup endpoints at SS, by group::

   1209  crossbar port registers -> eng_row (output budget 442 ps)
    212  wb_data -> ingress input registers (input budget 306 ps)
    279  slice row_data and row_valid -> crossbar word groups
     68  dispatch load_data -> u_slice5 load_data
     22  codebook holding register -> far slices' cb_wdata and cb_addr

The hold repair added 12,312 buffers, and SLVT makes up 42.3% of the top's cells, over the 32%
ceiling.

The first whole sign-off of the top failed on slack (-67.8 ps at SS in func mode, 668 of 14,613
endpoints), IR drop (VDD 2.85% against 2.5%, in the south strip), electrical and gate simulation.
The slew misses (0.72 ns) sat on the test enables of the copied ingress gates, which had been
hung on the original gate's scan-enable leaf across the row; the copies now take the leaf of their
own registers, which has not been run again. Structure and crossings failed for want of
configuration: ``htrans[0]`` is now listed as unread and the handshakes, resets and held words
of the three crossings have their entries, and both checks pass when run alone. LVS, power,
grid, macros, clocks (port skew within sign-off's 34 ps), sdc and the bench passed. DRC found
11,503 V6 spacing and 165 M6 width markers in the core grid's via stacks from M5 to M8 in the
north strip. The level check found no passing run of the slice for its GDS, because the slice
was signed off from a build outside the project, whose files its report does not name.

========================  ==================
Sign-off figure           Top
========================  ==================
setup slack, SS func      -67.8 ps
hold slack, FF            +3.5 ps (both modes)
hold slack, SS func       +8.6 ps
clock latency, skew       644 ps, 52 ps
port skew                 33.6 ps
IR drop VDD               2.85%
power                     25.5 mW (top alone)
placed cells, cell area   42,349, 5,838 um2
die                       600.2 x 239.8 um
========================  ================== The own flat-timing check refuses a least slack of 1 ns in shift mode, as it must::

   ff setup wns 362.0 ps tns 0.0 ps, least 1000: FAIL
   flat-timing refused a least slack of 1 ns, as it must
