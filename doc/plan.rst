=====================================
eosphorite-wdec design specification
=====================================

The decoder turns trellis-coded weight tiles into rows of BF16 weights for one matrix
engine. A tile of 16 x 16 weights arrives from the weight buffer as a 512-bit code word and
sixteen BF16 row scales. Six decoder slices work side by side. Each slice decodes one tile at
a time and emits one 256-bit row (sixteen weights) per cycle, so the block delivers 96 weights
per cycle at 1.47 GHz. An output crossbar puts the rows onto the engine's six row ports in
tile order. An AHB-Lite slave on the fabric clock holds the configuration and status and
loads the codebook.

The ports and registers are specified in the interface document (doc/interface.rst), which
also gives the outcome wherever two requests meet.

Levels and names
================

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module and sign-off level
     - ``wdec``
   * - partition module and sign-off level
     - ``wdec_slice``, instances ``u_slice0`` to ``u_slice5``
   * - main clock and reset
     - ``clk`` (680 ps), ``rst_n``
   * - fabric clock and reset
     - ``hclk`` (2.0 ns, asynchronous to ``clk``), ``hresetn``
   * - modes
     - ``func``; ``shift`` with both clocks at 10 ns and ``scan_en`` high
   * - codebook SRAM
     - ``fakeram_256x64``, only inside the wrapper ``codebook_ram``
   * - sizing parameter
     - ``LANES`` in ``wdec_pkg``, lanes per slice, 4 or 8 (one SRAM per lane)

SRAMs, clock gates and synchronizers stand behind the wrappers ``codebook_ram``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``.

Function
========

Tile format
-----------

A tile has a code word ``code[511:0]`` and sixteen BF16 scales, one per row. It crosses the
384-bit link in two beats.

.. list-table::
   :header-rows: 1

   * - beat
     - ``wb_data`` bits
     - content
   * - 0
     - 383:0
     - ``code[383:0]``
   * - 1
     - 127:0
     - ``code[511:384]``
   * - 1
     - 128 + 16r + 15 : 128 + 16r
     - scale of row r, r = 0 to 15

``wb_last`` is high on both beats of the last tile of a matrix. The decoder reads it with
beat 1 only.

Trellis steps and the hash
--------------------------

The code word is read as a tail-biting bitshift trellis. Step t (t = 0 to 127) takes the
16-bit state ``s[15:0]`` whose bit i is ``code[(4t + i) mod 512]``. Steps 125 to 127 therefore
wrap round to the low bits of the code word.

Each state is hashed by squaring. With ``p = s * s`` as a 32-bit unsigned product, the codebook
index is ``p[24:16]`` (9 bits) and the sign bit is ``p[15]``, the bit just below the index.

Codebook
--------

The trained codebook has 512 entries of 32 bits. Entry e holds two BF16 weights,
``{w1[15:0], w0[15:0]}``. Every lane owns one ``fakeram_256x64`` that holds the whole codebook:
SRAM word a (0 to 255) is ``{entry 2a+1, entry 2a}``, so entry 2a sits in bits 31:0.

A lane reads word ``index[8:1]`` and takes the entry in bits 63:32 when ``index[0]`` is 1,
else the entry in bits 31:0.

Select and sign
---------------

Step t gives tile weights 2t and 2t+1. Weight 2t is the entry's ``w0``. Weight 2t+1 is the
entry's ``w1``, with its sign bit inverted when the hash's sign bit is 1. Negation of a BF16
value is the inversion of bit 15 and applies to every encoding, NaN included.

ECO 1 later changes this rule: both weights are inverted when the state's top bit ``s[15]``
is set (section ECO revisions). The base design keeps the select and sign stage at two or
three gates so that the change still fits the four gates that the read cycle allows.

Rows and scaling
----------------

Weight k of a tile lies in row ``k / 16`` and column ``k mod 16``. Row r carries the products
``weight(16r + c) x scale_r`` for c = 0 to 15, with column c in bits ``16c + 15 : 16c`` of the
256-bit row.

BF16 product
------------

The product of a weight and a row scale is rounded to nearest, ties to even. BF16 has one sign
bit, eight exponent bits (bias 127) and seven fraction bits.

.. list-table::
   :header-rows: 1

   * - operands
     - result
   * - either operand NaN, or infinity times zero
     - ``0x7FC0``
   * - infinity times a nonzero finite value or infinity
     - infinity, sign the XOR of the operands' signs
   * - zero times a finite value
     - zero, sign the XOR of the signs
   * - two normal values
     - rounded product as below

An operand whose exponent field is 0 counts as zero, subnormal or not. For two normal values
the 8-bit significands (with the hidden bit) are multiplied exactly. The 16-bit product is
normalized to 8 significant bits and rounded to nearest even, with a guard bit and a sticky
bit over all lower bits. A carry out of the rounding renormalizes the significand. The
exponent is ``E = e1 + e2 - 127``, plus one when the exact product is 2 or more and plus one
more when the rounding carries out. A result with ``E >= 255`` becomes infinity and one with
``E <= 0`` becomes zero, each with the XOR sign. No subnormal result is produced.

Port convention
---------------

Tile k of a matrix (counted from 0) is delivered on engine port ``k mod 6``, so the engine
finds the first tile of every matrix on port 0. Each port delivers its tiles in order, and
each tile as 16 consecutive rows, row 0 first. A matrix ends with the tile whose beats carry
``wb_last``, and the next tile starts a new matrix on port 0.

Tiles are dealt round robin to the slices, and the deal pointer runs on across matrices. A
matrix that begins at slice s is therefore rotated by s, and the crossbar undoes the rotation.
Within a matrix every port keeps one source slice, and the decoder adds no bubble between the
tiles of one port.

When a matrix's tile count n is not a multiple of six, ports 0 to ``(n mod 6) - 1`` carry one
tile more than the others. The next matrix's tile 0 goes to port 0 and can start only when
port 0 has issued its last row, so ports ``n mod 6`` to 5 idle for up to one tile time (16
cycles at eight lanes) at the boundary. This idle follows from the port convention, not from
the decoder.

Units and pipeline
==================

Ingress (top)
-------------

The south input register takes ``wb_valid``, ``wb_data`` and ``wb_last`` at the pins. A beat
is transferred in each cycle with ``wb_valid`` and ``wb_ready`` both high. A beat counter at
the pins tells beat 0 from beat 1. The tile buffer has six entries of two beats. An entry is
allocated by beat 0 only, whenever one is free, and freed when the dispatcher has put its beat
1 on the load bus. A beat 1 whose beat 0 was lost is dropped, so that a lost beat cannot shift
the framing of later tiles. In the base design no beat is lost,
because ``wb_ready`` promises an entry.

``wb_ready`` comes from a register. It is high while at least ``READY_FREE`` entries are free
and decoding is enabled, or, with that many entries free, while a tile whose beat 0 was taken
waits for its beat 1. Decoding is thus disabled at a tile boundary only. ``wb_ready`` is ANDed
with the output of a copy of the main reset synchronizer, so it falls with ``rst_n``. The
free-entry count is a register of its own, and the next count and ready are prepared for both
outcomes of the handshake, so ``wb_valid`` only selects between them. The ingress and tile
buffer do not stall. They fill, and ``wb_ready`` falls.

``READY_FREE`` is 1 in the base design. ECO 2 sets it to 3, which drops ``wb_ready`` while fewer
than three entries are free, and also changes which beats are transferred (section ECO
revisions). The entry count is chosen for that threshold. With four entries, ready would be high only while at most one entry is used, so the
link could bring a tile only every third cycle. That is 0.333 tiles a cycle against the 0.375
that the six slices take, or 2.0 x 0.333 / 0.375 = 1.78 weights per lane and cycle. With six
entries the sustained workload at the ECO 2 threshold gives 2.0.

The read multiplexer that feeds the load bus is an AND-OR over the six entries. Its select is
a one-hot copy of the head pointer that drives nothing else, and the beat select comes from
the dispatcher's own copy of its phase.

Dispatch (top)
--------------

The dispatcher deals tiles round robin to the slices over a shared load bus along the south
strip. The bus carries one beat per cycle, with a beat index and one valid line per slice, so
a tile takes two bus cycles. A tile goes to the next slice in turn as soon as that slice has a
free tile buffer. The port tag of a tile is its index within the matrix modulo six.

The dispatcher also decides when each loaded tile starts. It issues starts in deal order, at
most one per cycle, with a start strobe and the tile's port tag on the slice's south pins.
It keeps a counter for each port. A tile may start when its port's previous tile, in
whatever slice, has issued its last step. That is known without feedback from the north,
because a tile takes exactly ``128 / LANES`` unstalled cycles after its start (16 at eight
lanes). A slice needs no counter of its own. A slice's next tile is six tiles later in deal
order, and among any seven consecutive tiles two share a port, so with starts in deal order
the slice's next start comes at least one tile time after its last. Every
slice has the same depth and the stall halts them all on the same edge, so a tile may start
in the cycle after its port's previous tile issued its last step and the port still sees its
rows in order and back to back. The start strobe is held while the pipeline is stalled. A
start may come in the cycle in which the tile's beat 1 is on the load bus, and the slice then
takes beat 1 from the bus.

Decoder slice (partition, six instances)
----------------------------------------

Each slice holds two tiles in its tile buffers and decodes a third. On a start, the oldest
buffered tile moves into the rotating code register and the scale register. The code register
rotates right by ``4 x LANES`` bits per unstalled cycle, so lane j always reads the state at
taps ``[4j + 15 : 4j]`` and the tail-biting wrap needs no barrel shifter. In the c-th issue
cycle lane j works on step ``LANES x c + j``. The scale register shifts by one BF16 value per
row.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - stage
     - register
     - work
   * - 1
     - rotating code register
     - 16-bit state at the lane's taps
   * - 2
     - hash 1
     - partial products of ``s * s``
   * - 3
     - hash 2
     - sum, keeping ``p[24:15]``
   * - 4
     - address
     - ``index[8:1]`` straight into the SRAM, ``index[0]`` and the sign alongside
   * - 5
     - SRAM
     - read (clock to output 218 ps, 240 ps with the 10% derate of a typical-only view)
   * - 6
     - select and sign
     - pair select by ``index[0]`` and the sign of the second weight
   * - 7
     - scale 1
     - significand product and exponent sum of both weights
   * - 8
     - scale 2
     - normalization, rounding, special values
   * - 9
     - row register
     - ``2 x LANES`` products at the north edge, with the one-hot valid per port

At eight lanes a row is complete in every issue cycle. At four lanes the row register collects
two issue cycles and shows a row every second cycle.

The SRAM clock is gated with the read stage, so the word read before a halt is still at the
SRAM's output when the pipeline resumes. Its chip enable is high in every cycle in which the
gated clock runs, and the design never relies on read data after a cycle with it low.

Crossbar and port registers (top)
---------------------------------

The slices' row registers feed the port registers through one cycle of wire and 6:1 AND-OR
selection. A row register's one-hot valid selects the port, so no decoding is needed at the
top. The port registers sit under the north pins, because the 65% output budget leaves 238 ps
from the clock edge to the pin.

The north edge holds 16 word groups. Group w holds word w of all six ports, that is
``eng_row[256p + 16w + 15 : 256p + 16w]`` for p = 0 to 5. Slice s's word w therefore travels to
one group only.

Engine stall
------------

``eng_stall`` is registered at its pin. Copies of that register stand in the south strip
beside each slice's pins, beside the dispatcher, and in the north strip, so that every leg of
the path has a full cycle. From these copies every pipeline stage halts on the same edge, at
the top and in the slices.

If ``eng_stall`` is first sampled high at edge E, the pipeline still advances at edges E and
E + 1 and is halted from edge E + 2. ``eng_valid`` can therefore be high in the two cycles that
follow edge E, and the engine must take those rows. From edge E + 2 the port registers' valid
bits are cleared instead of held, because a row is transferred whenever ``eng_valid`` is high.
If ``eng_stall`` is first sampled low again at edge F, the pipeline advances again from edge
F + 2, and the held rows follow in order, none lost or repeated.

Latency
-------

A tile that finds its slice idle and nothing ahead of it shows its first row 14 cycles after
its first beat, against the limit of 16. Cycle 0 is the cycle in which ``wb_valid`` and
``wb_ready`` are high for beat 0, and ``eng_valid`` is high for the first row in cycle 14. A beat
1 that comes later is followed by the first row 13 cycles after its own cycle.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - two beats into the input register
     - 2
   * - tile buffer, and the load bus to the slice's buffer (beat 1 bypassed at the start)
     - 2
   * - slice, stages 1 to 9
     - 9
   * - crossbar to the port register
     - 1
   * - total
     - 14

Memories
========

Each lane owns one ``fakeram_256x64`` (16.72 x 42.0 um, single port, every pin on one long
edge on M4). Eight lanes give eight SRAMs a slice and 48 in the block. The kit's simulation
model ORs writes and drives X after a cycle with ``ce_in`` low. The project's own model
(rtl/model/fakeram_256x64.sv) follows the LEF and Liberty instead. At a rising edge with
``ce_in`` high it writes ``wd_in`` when ``we_in`` is high and loads ``rd_out`` with the old word.
With ``ce_in`` low nothing changes. ``rd_out`` changes only at a rising clock edge.

Codebook writes reach every SRAM of every slice at once, through the broadcast port on each
slice (``cb_we``, ``cb_addr``, ``cb_wdata``), which is registered at the slice's input and then
takes over the SRAMs' address and data pins for one cycle. The top writes only while decoding
is disabled and every slice is idle, so writes and decoding never meet.

SRAM inputs need 50 ps of hold (55 ps with the derate). The SRAMs' clock pins take a gated tap
about 60 ps earlier than the lane registers, so hold is met by skew and the read path gains
the same time. The gate on that tap has 60 ps less for its enable.

Clocks, resets and scan
=======================

Clocks
------

``clk`` runs at 680 ps and ``hclk`` at 2.0 ns, asynchronous to each other. Every mode is timed
at SS (0.63 V, 100 C) for setup and hold, and at FF for hold, with 5% on-chip variation and
20 ps setup and 8 ps hold uncertainty. The ``shift`` mode runs both clocks at 10 ns with
``scan_en`` high.

The main clock enters at the south center. The top builds a balanced trunk to the six slice
clock pins and its own registers, and balances its registers against the slices' insertion
delay from their timing views. Port registers stay within 30 ps of the mean arrival. The
ungated port registers (``eng_valid``, ``wb_ready``, the stall pin register) are padded by a
clock gate's delay after the tree.

Clock gates are instantiated through ``clock_gate`` around the ASAP7 ICG, one per pipeline
stage group, enabled by the stage's valid and the stall, with ``scan_en`` as test enable.

Resets
------

No ASAP7 scan flop has an asynchronous reset, so registers use synchronous resets and
datapath registers have none. The main domain takes its reset from ``reset_sync`` on
``rst_n``, whose output falls with ``rst_n`` and rises two or three ``clk`` edges after it. Two
more copies of it drive only the gates of ``wb_ready`` and ``eng_valid``, and a register beside
each slice's pins drives the slice's reset. The fabric domain uses ``hresetn`` directly as a synchronous
reset, because AHB releases it synchronously to ``hclk``. The crossings take resets of their
own, described below. The effects of each reset alone and the minimum lengths, derived from
the synchronizer round trips, are given in the interface document.

Crossings
---------

Single control bits cross through ``sync_2ff``. The configuration and the codebook word cross
from the fabric domain as data held in a register behind a synchronized toggle, and the
acknowledge returns the same way. Status returns from the main domain by the same scheme. The
configuration is sent again after every change and after either reset.

The configuration and the status are acknowledged on arrival. A codebook word is acknowledged
only once it is safe. For a write that is when the SRAMs take it, two edges after the top's
write strobe, once every slice's codebook input register holds it. A register sets at the
edge at which those input registers take the strobe, under the same reset copies that they
see, and the acknowledge toggle moves at the next edge, where the SRAMs write. A reset that
stops the write clears the strobe or a slice's reset copy first, so it stops the acknowledge
too. For a dropped word, the acknowledge waits until the status word that carries the drop
has been acknowledged.

Each domain resets its crossing registers with resets that change only at its own clock's
edges. Its own reset and the other domain's reset each pass a ``sync_2ff`` of the domain's
clock, and a register combines them into the domain's crossing reset. That reset holds the
synchronizers and the received data and valid at once. The toggles (request, last-seen copy,
returned acknowledge) are cleared by a second reset, asserted only while the crossing reset is
asserted and the other domain's crossing reset, synchronized back, is asserted too. A toggle
therefore never moves because of a reset while the other domain still samples it, and every
transfer that a reset removes is removed on both sides. A new send waits until the crossing
reset of its own side has ended.

Scan
----

Scan is full. Chains stay inside one clock domain, hold at most about 1,000 flops, and never
end on a synchronizer's first stage. Each slice has five chains (``scan_in[4:0]``,
``scan_out[4:0]``). The top brings out 39 chains: chain ``5s + c`` is chain c of slice s, chains
30 to 37 are the top's main-domain chains and chain 38 is its fabric-domain chain. Eight
main-domain chains keep each under 1,000 of the top's 7,227 main-domain flops.

Floorplan
=========

The figures of this section are derived from the trial netlist in the section Size below.

Slice
-----

The outline is a rectangle 1:2 (width to height). Eight SRAMs stand in three columns of three,
two and three. The west column stands flush with the west core edge with its pins facing east,
and the east column flush with the east edge with its pins facing west. The short middle column
stands at the north end of its column, its lower SRAM facing the west channel and its upper one
the east channel, so that each of the two channels serves four lanes: lanes 0 to 3 the west
channel, lanes 4 to 7 the east one. Each lane's hash, address, select, sign and scale logic
stands in the channel beside its SRAM's pins. The tile storage (the two tile-buffer entries, the
rotating code register, the scale register and the port tag: 2,307 scan flops) fills the south
strip and the empty slot under the middle column, a T under the rotating register's taps, which
all eight lanes read. The north strip holds the row register, under its pins, and lane logic of
the upper SRAMs. Every input pin is on the south edge and every output pin on the north edge.
Signals use M1 to M6, and the supply pins are M6 straps.

The floorplan script sizes the regions from the synthesized netlist, by unit. Standard-cell
utilization is the cell area over the core less the SRAMs and their halos, which no cell may
enter. The placed cells are the synthesized ones times 1.25, and those of the tile storage
(888.5 um2 as synthesized) times 1.34, both as measured on release 1.1's routed slice. The plan
has a density for each region: the tile storage's region, south strip and slot, holds its
1,190.7 um2 at 0.75, because a flop array's nets are short and regular, and the other cells,
the wire-bound lanes, stand at 0.56 in the rest. The die is the smallest 1:2 outline with room
for both: 76.7 x 153.6 um, where the placed cells fill 62.5% of the free core (63.1% once
routed), above the 56% target. During global placement the storage region is an exclusive
fence, so that no lane logic fills the slot. Three attempts were made at this target and this
one, the smallest, was kept (runs/slice_attempts.rst); release 1.1's arrangement and the trials
before it are in runs/slice_outline.rst.

Top
---

The six slices stand in one row at equal pitch, channels of 12 um at most, each instance N or
FN. The south strip holds the input register, tile buffer, dispatch and the east-west load
bus. The north strip holds the crossbar and the port registers. The west column holds the AHB
slave, the crossings and the codebook holding register. Top signals use M1 to M7, and M8 and
M9 carry the power mesh, joined to the slices' M6 straps through M7.

The crossbar carries 1,536 bits past the middle of the block for a rotation by three. With
the ports pinned by word column, slice s's word w travels to group w only, and 768 wires
cross the middle. The horizontal layers M4 and M6 give about 36 tracks per um. After power
straps and the router's derate a 30 um strip keeps about 777 usable tracks, which is too few
with the local wiring of the groups, so the north strip was planned at about 40 um and
carries no standard-cell M6 straps. With six tile entries the south strip needs more height
for the load bus and the link's data, and the outline was kept, so the strips are 32 um
(south) and 33 um (north). Global routing of the top shows no overflow in the north strip at
33 um (run record of the top's strips and routed repairs).

Power and IR drop
=================

The 3% static IR limit per rail is shared as 0.5% inside a slice, fed at its M6 pins, and 2.5%
at the top, from the bumps to the slice pins. Both are computed at the TT corner with 5 mW
added for every codebook SRAM. The 48 SRAMs alone give 240 mW.

The top is fed from flip-chip bumps over it. VDD and VSS bumps alternate on a 35 um
checkerboard, so each rail has a bump every 50 um along the diagonals. The sign-off power
sources are points across each bump's pad on the M9 straps. The M8 and M9 straps are sized
from a TT power estimate that includes logic. In release 1.1 the M9 straps stand every 5.4 um,
so that each pad joins three straps of its rail; at 10 um the smaller die dropped 2.60% at the
middle of its slices, between bump rows.

Size
====

Synthesis of both levels, with every register of the RTL kept and LVT cells at the SS
corner, gave the counts below (cells include clock gates, buffers and ties). The top's figures
are those of the six-entry tile buffer.

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - cells
     - registers
     - cell area, SRAMs included (um2)
   * - slice
     - 8
     - 13,656
     - 4,285
     - 7,783
   * - slice
     - 4
     - 9,556
     - 3,521
     - 4,403
   * - top, slices excluded
     - 8
     - 18,322
     - 7,402
     -

Eight lanes come nearest the estimate of 40,000 cells a slice, so ``LANES`` is 8. The top's
own logic depends on ``LANES`` only through the width of the port counters and was not
synthesized at four lanes.

Both levels are far below the estimates (40,000 a slice and 30,000 at the top). The estimate
assumed about twice the logic per lane. The lanes need no wide datapath beyond the squarer and
two 8 x 8 significand multipliers, and most registers are the tile buffers. The planned size is
therefore corrected to about 14,000 cells a slice and 18,000 at the top, about 100,000 cells
for the block before clock trees and repair, with 48 SRAMs.

The smaller logic changes the slice's floorplan. At 56% standard-cell utilization the slice's
core would be about 69 x 137 um, and the SRAMs alone would cover 60% of it. A column of four
SRAMs needs about 170 um, so the first release's two columns of four set the 1:2 outline at
86.3 x 172.5 um; the second release stood the SRAMs in three columns at 80.6 x 161.5 um (50.2%
of the placed cells). Release 1.2 derives the outline from the placed cells: 56% of 1.1's
2,849.6 um2 of placed cells needs at most 5,089 um2 of free core, which with the SRAMs, halos and
core ring of three columns is a die of about 12,400 um2 (78.7 x 157.4 um). The density plan of
section Floorplan goes further, to 76.7 x 153.6 um (11,789 um2) at 63.1% of the routed placed
cells. On synthesized cells it reaches 50.0%: no 1:2 outline reaches 56% on them, because the
placed cells grow by a quarter and would not fit.

The top's outline follows from the slices and the strips: six slices at a pitch of 88.6 um
(channels of 11.8 um between their edges), a south strip of 32 um and a north strip of 33 um,
and a west column of 25 um, give 552.6 x 220.9 um at 2.50:1.

Placed cells
------------

The routed levels hold more cells than synthesis gives them: clock trees, hold buffers,
repeaters on long wires, buffers at the ports, and well taps, which sign-off does not count as
placed cells. The counts below are from ``flow/cell_breakdown.py`` on the routed builds of the
first release (546a8ad) and of commit 053325d.

.. list-table::
   :header-rows: 1

   * - kind
     - slice 1.0
     - slice 1.1
     - top 1.0, slices excluded
     - top 1.1, slices excluded
   * - flip-flops
     - 4,285
     - 4,285
     - 7,402
     - 7,402
   * - clock gates
     - 79
     - 79
     - 156
     - 156
   * - hold buffers
     - 3,145
     - 139
     - 7,119
     - 2,587
   * - repeaters
     - 675
     - 1,248
     - 22,703
     - 20,814
   * - placed cells
     - 18,741
     - 16,293
     - 50,364
     - 44,619

Repeaters are nearly half of the top's cells, because the crossbar's 1,536 wires, the load bus
and the codebook word cross up to 530 um in one cycle. Where the hold buffers came from, and
how the second release removed most of them, is recorded in runs/hold_budget.rst and
runs/area_recovery.rst.

Standard-cell utilization is given on one basis for both releases: cell area over the core less
the SRAMs and their halos, taps not counted. The first release's slice holds 28.7% as
synthesized and 39.0% as placed (7,954.9 um2 free), the second's 40.1% and 50.2%
(5,672.9 um2 free). Both stay below 56%, and the misses stand in signoff/pending.

Performance
===========

At eight lanes each slice emits a row of 16 weights per cycle, so the block gives 96 weights
per cycle, 2 per lane per cycle. The link supplies one tile every two cycles, and the six
slices consume one tile every 16/6 cycles, so the link is not the limit. The testbench reports
``FIGURE weights_per_lane_cycle`` from one long matrix and ``FIGURE first_row_latency_cycles``.

ECO revisions
=============

After netlist freeze the design takes two functional ECOs, ECO 1 in the slice and ECO 2 at
the top. The frozen RTL stays as it is. Each ECO is a patch of it (eco/eco1.patch and
eco/eco2.patch), which ``make eco1-rtl`` and ``make eco2-rtl`` apply to a copy under the build
folder, and a script on the frozen database. A patch that needs fuzz or an offset to apply is
refused. Each ECO adds or moves at most 150 cells a level, keeps the netlists, placement and
clock trees, joins its new flops to existing clock leaves and scan chains, and is proved equal
to the patched RTL. A new flop's scan enable joins the branch of the enable tree whose nearest
pin lies closest to it, not the branch of its neighbour in the chain, which can lie far away:
the first ECO 2 layout joined two flops to a branch 180 um away and broke the scan enable's
slew limit (0.361 ns against 0.32 at SS).

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - slice
     - top
     - RTL
     - design description
   * - base
     - base
     - base
     - ``rtl/``
     - ``designs/wdec_slice.json``, ``design.json``
   * - ECO 1
     - ECO 1
     - base cells, signed off on the ECO 1 slice's views, GDS and scan chain lengths
     - ``rtl/`` with eco1.patch (``build/eco1/rtl``)
     - ``designs/wdec_slice_eco1.json``
   * - ECO 2
     - ECO 1
     - ECO 2
     - ``rtl/`` with eco1.patch and eco2.patch (``build/eco2/rtl``)
     - ``designs/wdec_eco2.json``

No register holds a revision number. At the ports the revisions differ as follows. ECO 1
inverts the first weight of every step whose ``s[15]`` is 1, and the second weight of every
step whose ``s[15]`` differs from the hash's sign bit, so tests/cases/tiles.hex and
tests/cases/tiles_eco1.hex each pass on one revision only. ECO 2 holds ``wb_ready`` low with
one or two free tile entries, where the base holds it high, and only ECO 2 can set STATUS bit
10.

ECO 1: sign rule (slice)
------------------------

Step t gives weights 2t (the entry's ``w0``) and 2t+1 (its ``w1``). Under ECO 1 both have
bit 15 inverted when bit 15 of step t's state is 1, and neither is inverted otherwise. The
hash's sign bit ``p[15]`` is no longer used. The index, the pair select and the rest of the
pipeline are unchanged. The reference model applies the rule with ``eco1=True``, and
tests/cases/tiles_eco1.hex holds the golden tiles under it.

``s[15]`` must meet the entry read for the same state at the select stage, so it passes the
four registers that the index passes. The chain that carried the hash's sign bit in the base
carries ``s[15]`` instead, and one register is added in front of it.

.. list-table:: Sign chain of a lane
   :header-rows: 1

   * - stage
     - register
     - base
     - ECO 1
   * - hash 1
     - ``u_hash.top_bit_q`` (new)
     -
     - ``state[15]``
   * - hash 2
     - ``u_hash.sign``
     - ``p[15]``
     - ``top_bit_q``
   * - address
     - ``negate_q``
     - sign
     - sign
   * - read
     - ``read_negate``
     - sign
     - sign
   * - select and sign
     - ``u_select.first_weight[15]``, ``u_select.second_weight[15]``
     - second weight XOR sign
     - both weights XOR sign

``top_bit_q`` is clocked by the lane's hash 1 stage gate, like the other hash 1 registers, so it
holds through a stall. It must not be on the ungated ``clk``, where it would advance during a
stall, nor on the clock net that feeds the SRAM's clock gate, which would change the SRAM clock
lead. The select and sign stage stays at a 2:1 selection and an XOR after the SRAM output,
three gates of the four that the read cycle allows, because the first weight's sign bit gains
the XOR that the second weight's already has.

ECO 1 adds one flop and one XOR a lane, 16 cells a slice. The adder bit that formed ``p[15]``
loses its load. Synthesis of the patched slice gave 4,293 registers against the base's 4,285,
the eight ``top_bit_q`` on the same gated clock net as the other hash 1 registers. The eight
new flops join the slice's scan chains, so the top's revision for ECO 1 is signed off with the
slice's new chain lengths.

ECO 2: ready warning and overrun flag (top)
-------------------------------------------

The weight buffer's next stepping sees ``wb_ready`` late. Under ECO 2 a beat is transferred
in every cycle in which ``wb_valid`` is high and the main domain is out of reset, whatever
``wb_ready`` shows. ``wb_ready`` falls while fewer than three of the six tile entries are free
(``READY_FREE`` 3) and becomes a warning, whose latency follows from the two entries left
when it falls. A beat 0 that finds no free entry is lost and sets the sticky flag
STATUS.OVERRUN, and its beat 1 is dropped. The ports, the latency, the register and each
reset's effect are given in the interface document (sections ECO 2 link and ECO 2 STATUS).

The base already counts beats at the pins, allocates an entry on beat 0 only and drops a beat
1 whose beat 0 was lost (``lost_q``), so ECO 2 changes only the transfer condition, the
threshold and the flag. ``lost_q`` is high from a lost beat 0 until the next beat, and
``in_beat_q`` is low only in the cycle after a beat 0, so their AND marks each overrun in
exactly one cycle.

The flag crosses to the fabric domain in the status word. In the main domain the overrun waits
in ``overrun_q`` until a status word takes it, and rides in ``overrun_sent_q`` until that
word is acknowledged. The crossing acknowledges a status word when it arrives, and the slave
sets its flag at the next ``hclk`` edge after it whether or not ``hresetn`` is low. A crossing reset
from either reset can stop a word in flight, so it returns ``overrun_sent_q`` to
``overrun_q``. Only the main reset clears the two, so a fabric reset alone loses no overrun.
The slave's flag is cleared by a write of 1 and by the main reset as the fabric domain sees it
(STATUS.MAIN_RESET), and ``hresetn`` leaves it as it is.

Every existing register keeps its name and bit, so that the equivalence proof matches the
frozen netlist register by register. The status word between the domains keeps the pending
drop at bit 0 and the idle report at bit 1, and carries the overrun at bit 2. STATUS bits 0 to
9 are unchanged, and OVERRUN takes bit 10, the next above them. No module is renamed: the
status crossing ``u_cdc_status`` widens through its ``WIDTH`` parameter (``STATUS_EVENTS + 2``),
and because synthesis writes a flat netlist whose register names carry the instance path
(``u_cdc_status.hold_q[1]``), the widened instance's existing registers keep their names.

.. list-table:: Cells that ECO 2 adds (estimates)
   :header-rows: 1

   * - unit
     - change
     - new registers
     - cells
   * - ingress
     - transfer without ``wb_ready``, threshold 3 in the ready comparisons (gates changed, not
       added), overrun marker
     -
     - 2
   * - status, main domain
     - overrun held until acknowledged
     - ``u_status.overrun_q``, ``u_status.overrun_sent_q``
     - 7
   * - status crossing
     - third bit of the status word
     - ``u_cdc_status.hold_q[2]``, ``u_cdc_status.data_q[2]``
     - 4
   * - AHB slave
     - STATUS.OVERRUN, write 1 to clear, read multiplexer bit 10
     - ``u_ahb_slave.overrun_q``
     - 6
   * - total
     -
     - 5
     - about 19

Synthesis of the patched top gave 18,343 cells and 7,407 registers against the base's 18,330
and 7,402, with the five registers above under those names.
