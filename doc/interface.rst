====================================
eosphorite-wdec ports and registers
====================================

The block has three interfaces on the main clock (the weight-buffer link, the engine row
ports and the scan ports) and one on the fabric clock (the AHB-Lite slave). The function
behind them is given in the design specification (doc/plan.rst).

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 680 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - main reset, active low
   * - ``wb_valid``
     - in
     - 1
     - clk
     - south
     - a beat is offered
   * - ``wb_data``
     - in
     - 384
     - clk
     - south
     - the beat
   * - ``wb_last``
     - in
     - 1
     - clk
     - south
     - the beat belongs to the last tile of a matrix
   * - ``wb_ready``
     - out
     - 1
     - clk
     - south
     - a beat offered in this cycle is taken
   * - ``eng_valid``
     - out
     - 6
     - clk
     - north
     - bit p: port p carries a row in this cycle
   * - ``eng_row``
     - out
     - 1536
     - clk
     - north
     - port p's row in bits ``256p + 255 : 256p``
   * - ``eng_stall``
     - in
     - 1
     - clk
     - north
     - the engine asks the decoder to halt
   * - ``hclk``
     - in
     - 1
     -
     - west
     - fabric clock, 2.0 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - west
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``haddr[11:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - west
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - hclk
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 39
     -
     - south
     - scan chains, numbered as in the specification

Timing budgets at the pins are the specification's: 306 ps (45%) for the link inputs and
``wb_ready``, 442 ps (65%) for the engine ports and ``eng_stall``, and 1.0 ns for the AHB ports,
counted from the mean clock arrival at the registers.

Weight-buffer link
------------------

A beat is transferred at a rising ``clk`` edge at which ``wb_valid`` and ``wb_ready`` are both
high. ``wb_ready`` does not depend on ``wb_valid`` in the same cycle. Beats alternate between beat
0 and beat 1 of a tile, counted from the first transfer after reset. The layout of the beats is
given in the specification.

``wb_ready`` is high while the tile buffer (six entries of one tile) has at least one free
entry and decoding is enabled.
It is also high, given a free entry, while a tile whose beat 0 was taken waits for its beat 1,
even if decoding has been disabled, so a disable never leaves half a tile in the buffer.
``wb_ready`` is low while the main domain is in reset, from the moment ``rst_n`` falls.

Engine ports
------------

Port p carries a row whenever ``eng_valid[p]`` is high, and the engine must take it. Each port
delivers its tiles in the order of the port convention, 16 rows a tile, row 0 first. While
``eng_valid[p]`` is low, port p's ``eng_row`` bits hold the last row that the port carried, because
the port registers are clock gated. Their value before the first row after a reset is not
defined.

``eng_stall`` is sampled at every rising edge. ``eng_valid`` can be high in the cycle after edge
X only if ``eng_stall`` was sampled low at edge X - 2. No row is lost or repeated.

A tile that finds its slice idle and nothing ahead of it shows its first row 14 cycles after
its beat 0, or 13 cycles after its beat 1 if that is later. Cycle 0 is the cycle in which
``wb_valid`` and ``wb_ready`` are high for beat 0, and ``eng_valid`` is high for the first row in
cycle 14.

AHB-Lite slave
==============

The slave takes word transfers only. A transfer is started by ``hsel``, ``htrans[1]`` and
``hready`` high in the address phase. IDLE and BUSY transfers get a zero-wait OKAY response.

.. list-table:: Responses
   :header-rows: 1

   * - response
     - signals
   * - OKAY
     - ``hreadyout`` high, ``hresp`` low
   * - wait state
     - ``hreadyout`` low, ``hresp`` low
   * - ERROR
     - two cycles: ``hresp`` high with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high

A transfer with ``hsize`` other than 2 (32 bits), or to an offset not listed below, gets ERROR
and changes nothing. ``hrdata`` is valid in the last cycle of a read's data phase. Bits not listed
read as 0.

.. list-table:: Registers (offsets in ``haddr[11:0]``)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - read, write
     - 0
     - bit 0 ENABLE: decoding is enabled
   * - 0x004
     - STATUS
     - read, write 1 to clear
     - 0
     - bit 0 IDLE, bit 1 MAIN_RESET, bit 2 CB_BUSY, bit 8 CB_DROP, bit 9 CB_ABORT
   * - 0x008
     - CB_ADDR
     - read, write
     - 0
     - bits 7:0, the SRAM word address of the next codebook word
   * - 0x00C
     - CB_DATA0
     - read, write
     - 0
     - codebook entry 2a, bits 31:0 of SRAM word a
   * - 0x010
     - CB_DATA1
     - read, write
     - 0
     - codebook entry 2a+1; a write completes the word

.. list-table:: STATUS fields
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - IDLE
     - the main domain last reported itself idle: decoding disabled, no tile partly received,
       the tile buffer, every slice and the crossbar empty. It can read 1 for up to two ``hclk``
       cycles after MAIN_RESET rises, and then reads 0 until the main domain reports idle after
       the reset
   * - 1
     - MAIN_RESET
     - the main domain is in reset, as seen through the fabric domain's reset synchronizer
   * - 2
     - CB_BUSY
     - a codebook word waits in the holding register for the main domain's acknowledge; while
       MAIN_RESET is 1 it can also read 1 for up to three cycles as the handshake is cleared
   * - 8
     - CB_DROP
     - sticky: the main domain dropped a codebook word because it was not idle; a write of 1
       clears it
   * - 9
     - CB_ABORT
     - sticky: a main reset began (MAIN_RESET rose) while a codebook word was in flight, from
       the CB_DATA1 write that loaded it until CB_BUSY fell, so the word may be lost; a write
       of 1 clears it

Status latency
--------------

STATUS.IDLE and the sticky bits that the main domain reports reach the slave in a status word.
The main domain sends a new word as soon as the previous one is acknowledged, so at most one is
in flight. A word's request toggle passes a two-flop synchronizer on ``hclk`` within three
periods and the word is taken at the next edge, 8.0 ns in all. The acknowledge returns through
a synchronizer on ``clk`` within three periods and the next word leaves at the edge after it,
2.72 ns. A change in the main domain at a ``clk`` edge therefore shows in STATUS within one
round trip of 10.72 ns, for the word in flight, and one crossing of 8.0 ns: 18.72 ns, or 19 ns
rounded up. A sticky bit that the slave sets from the word takes one ``hclk`` edge more.

Configuration latency
---------------------

The fabric domain sends CTRL.ENABLE to the main domain in a configuration word after every
CTRL write. A word's request toggle passes a synchronizer on ``clk`` within three periods and the
word is taken at the next edge, 2.72 ns in all. The acknowledge returns through a synchronizer
on ``hclk`` within three periods and the next word leaves at the edge after it, 8.0 ns. A CTRL
write can complete at the edge at which a word with the old value leaves, so the new value
waits for that word's round trip of 10.72 ns and then crosses in 2.72 ns. The main domain's copy
of ENABLE therefore follows within 13.44 ns after the ``hclk`` edge that completes the CTRL write,
and ``wb_ready`` follows at the next ``clk`` edge, within 14.12 ns.

Codebook load
-------------

Software disables decoding, waits for STATUS.IDLE, writes CB_ADDR once, and then writes
CB_DATA0 and CB_DATA1 for each word. A CB_DATA1 write completes the word ``{CB_DATA1,
CB_DATA0}`` at CB_ADDR, loads it with its address into the holding register, and increments
CB_ADDR modulo 256. The 512 entries are thus loaded by 512 data writes after one address write.

A CB_DATA1 write gets ERROR and changes nothing unless, in its data phase, CTRL.ENABLE is 0,
STATUS.IDLE is 1 and STATUS.MAIN_RESET is 0. The conditions are checked in every cycle of the
data phase, and the first cycle in which one fails ends it with ERROR. If the holding register
still waits for the main domain, the slave inserts wait states until the acknowledge returns,
then loads the word and responds OKAY. The holding register is not written again until the main
domain acknowledges it.

The main domain takes the word from the holding register. If it is idle and its copy of
ENABLE is 0, it writes the word to the same address of all 48 SRAMs at once. Otherwise it drops
the word and reports a drop, which sets STATUS.CB_DROP. This covers a STATUS.IDLE that is stale.
The main domain acknowledges a written word only once the write has reached the SRAMs, and a
dropped word only once the status word that carries the drop has crossed, so CB_DROP is set
before CB_BUSY falls. A word whose CB_BUSY has fallen is therefore in every SRAM or reported
as dropped.

CB_BUSY rises at the ``hclk`` edge that completes a CB_DATA1 write. For a written word it falls
within 10.76 ns, at the fifth ``hclk`` edge at the latest. The word crosses in 2.72 ns (section
Configuration latency), the acknowledge leaves three ``clk`` edges later (2.04 ns), once the
write has reached the SRAMs, and passes a synchronizer on ``hclk`` within three periods (6.0 ns).
For a dropped word the drop reaches the pending events two ``clk`` edges after the word
arrives (1.36 ns). A status word already in flight takes one round trip (10.72 ns, section
Status latency) before the drop leaves, and the drop's own word takes another until its
acknowledge has returned, so CB_BUSY falls within 2.72 + 1.36 + 10.72 + 10.72 + 6.0 = 31.52 ns,
at the fifteenth ``hclk`` edge at the latest. A CB_DATA1 write that waits in wait states
completes at the ``hclk`` edge after CB_BUSY falls.

A main reset can lose a word in flight, and it then sets STATUS.CB_ABORT. A word that was in
fact written can be flagged as well. Software that finds CB_ABORT set at the end of a load
clears it and loads the whole codebook again.

Slice ports
===========

The slice is a hardened partition. Every input is on its south edge and every output on its
north edge. The top drives all inputs from registers in its south strip and takes the outputs
into the crossbar.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchronizer
   * - ``stall``
     - in
     - 1
     - halt every pipeline stage in this cycle, from the top's stall copy register
   * - ``load_valid``
     - in
     - 1
     - a beat for this slice is on the load bus
   * - ``load_beat``
     - in
     - 1
     - the beat index, 0 or 1
   * - ``load_data``
     - in
     - 384
     - the beat
   * - ``start``
     - in
     - 1
     - start decoding the oldest loaded tile; taken in a cycle with ``stall`` low
   * - ``start_port``
     - in
     - 3
     - the engine port (0 to 5) of the tile being started
   * - ``cb_we``
     - in
     - 1
     - codebook write to every lane's SRAM
   * - ``cb_addr``
     - in
     - 8
     - SRAM word address
   * - ``cb_wdata``
     - in
     - 64
     - SRAM word
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 5
     - scan chain inputs
   * - ``row_data``
     - out
     - 256
     - the row register
   * - ``row_valid``
     - out
     - 6
     - bit p: ``row_data`` is a valid row for port p; at most one bit is high
   * - ``scan_out``
     - out
     - 5
     - scan chain outputs

A start taken in cycle T shows the tile's first row on ``row_data`` and ``row_valid`` in cycle
T + 9 if no stall intervenes, and the following rows in the next cycles (every second cycle at
four lanes). A stall in a cycle holds every stage, the row register included.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - codebook write and decoding
     - never meet. The slave answers ERROR while decoding is enabled or the main domain is not
       idle, and the main domain drops and flags a word that finds it busy.
   * - CB_DATA1 write while the holding register waits
     - wait states until the acknowledge, then the word is taken
   * - CTRL write while a codebook word is in flight
     - the order is free: the word is written if the main domain sees it while idle and
       disabled, and dropped with CB_DROP otherwise
   * - write 1 to CB_DROP in the cycle a drop arrives
     - the drop wins: CB_DROP stays set
   * - write 1 to CB_ABORT in the cycle MAIN_RESET rises with a word in flight
     - the abort wins: CB_ABORT stays set
   * - AHB access while the main domain is in reset
     - registers of the fabric domain answer as usual; a CB_DATA1 write gets ERROR once
       STATUS.MAIN_RESET is 1
   * - ``rst_n`` asserted while a codebook word is in flight
     - the word is written or lost, and CB_ABORT is set in both cases. A word whose CB_BUSY
       fell before MAIN_RESET rose is in all 48 SRAMs, or was dropped and set CB_DROP
   * - CTRL.ENABLE cleared between the two beats of a tile
     - the tile is completed: ``wb_ready`` stays high, given a free entry, until its beat 1 is
       taken and is then held low. The tile is decoded and delivered, and the main domain
       drains and reports idle
   * - ``eng_stall`` against a start
     - the start waits; a start is taken only in a cycle without stall
   * - ``eng_stall`` held high once the decoder has drained
     - STATUS.IDLE stays 0 while ``eng_stall`` is high, unless idle was reported before the
       stall. The main domain reports idle only after 16 ``clk`` edges at which the pipeline
       advances (edges two after an edge at which ``eng_stall`` is sampled low) have passed
       with decoding disabled and nothing in the decoder. For a last row on the engine ports in
       cycle L, the count covers the advancing edges after edge L + 2, so without a stall idle
       is reported at edge L + 18. A stall pauses that count and any activity restarts it. If ``eng_stall`` is first sampled low again at edge F and
       stays low, the main domain reports idle by edge F + 17 and STATUS.IDLE reads 1 within
       19 ns after that edge (section Status latency). A stall that begins after the report
       leaves IDLE at 1
   * - ``eng_stall`` against ingress
     - the ingress does not stall; the tile buffer fills and ``wb_ready`` falls. The dispatcher
       keeps filling the slices' free tile buffers during a stall, so a stalled block holds up
       to 18 tiles, six in the tile buffer and two in each slice
   * - ``wb_valid`` against a full tile buffer
     - ``wb_ready`` is low, so the beat is not transferred and must be held
   * - ``rst_n`` falling in the cycle a beat is offered
     - ``wb_ready`` falls with ``rst_n``; the beat is not transferred

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 12.0 ns
     - The main domain's control is cleared: tiles in flight are lost, ``wb_ready`` and
       ``eng_valid`` fall at once and stay low until two or three ``clk`` edges after ``rst_n``
       rises.
       The codebook in the SRAMs is kept. STATUS.MAIN_RESET is set, and CB_ABORT too if a
       codebook word is in flight. After the reset the fabric domain sends CTRL again. Decoding
       stays disabled until that copy arrives, and then resumes with a new matrix on port 0.
   * - ``hresetn`` alone
     - 6 ``hclk`` cycles
     - The fabric domain's registers return to their reset values, so ENABLE is 0. The main
       domain's copy of ENABLE is cleared, so it stops taking tiles at the next tile boundary,
       decodes and delivers the tiles already taken, drains and reports idle. STATUS.IDLE reads
       0 until that report arrives, which is within 14 ns after the first ``hclk`` edge at which
       ``hresetn`` is high if the main domain was idle with decoding disabled. A codebook word in the holding register is written or lost;
       the order is free.
   * - both
     - each as above
     - both effects, whatever the overlap

A reset of one domain alone creates no false transfer across the crossings and loses none
silently. Each domain holds its side of every crossing as soon as it sees either reset, and
clears its toggles only once the other domain holds its side too (design specification,
section Crossings).
No port accepts a transfer while the logic behind it is in reset. The slave answers the first
transfer after ``hresetn`` rises.

The minimum lengths follow from the synchronizer round trips between the clocks (``clk`` 680
ps, ``hclk`` 2.0 ns). A two-flop synchronizer shows a change of its input within three periods
of its clock, one of them lost to a metastable first stage, and the crossing reset register
adds one period.

When ``rst_n`` falls, the main domain's crossing reset asserts within 4 x 0.68 = 2.72 ns and
the fabric domain's within 4 x 2.0 = 8.0 ns. Each domain clears its toggles one edge after the
other domain's crossing reset has come back through a synchronizer. The fabric domain
therefore clears them within 2.72 + 4 x 2.0 = 10.72 ns, and the main domain within 8.0 + 4 x
0.68 = 10.72 ns. The main domain's crossing reset lasts at least two ``clk`` edges (1.36 ns)
beyond the rise of ``rst_n``, and it must still be asserted then, so ``rst_n`` must stay low for
at least 10.72 - 1.36 = 9.36 ns. The minimum is set at 12.0 ns, which leaves 2.6 ns of margin.

When ``hresetn`` falls after ``hclk`` edge 0, the fabric domain's crossing reset asserts at
edge 2 and the main domain's within 2.0 + 4 x 0.68 = 4.72 ns. That echo is sampled by edge 4 at
the latest, so the fabric domain clears its toggles at edge 6 (12.0 ns). The main domain
must still hold its side then. If ``hresetn`` rises after edge n, the main domain's side is held
until at least 2.0 (n + 1) + 2 x 0.68 ns, which exceeds 12.0 ns from n = 5 on (n = 4 misses by
0.64 ns). The minimum is set at 6 cycles, one cycle of margin.

ECO revisions
=============

The ECO 1 revision changes no port, register or timing at the ports. Only the sign of the
weights changes (design specification, section ECO revisions). The ECO 2 revision, which
contains ECO 1, differs from the base at the weight-buffer link and in STATUS as below.
Everything not named here is as in the base.

ECO 2 link
----------

.. list-table::
   :header-rows: 1

   * - port
     - base
     - ECO 2
   * - ``wb_valid``
     - a beat is offered, and is transferred at an edge at which ``wb_ready`` is high too
     - a beat is transferred at every rising ``clk`` edge at which ``wb_valid`` is high, except
       while the main domain is in reset (from the moment ``rst_n`` falls until two or three
       ``clk`` edges after it rises)
   * - ``wb_ready``
     - a beat offered in this cycle is taken; high with at least one free tile entry
     - a warning with a latency of five cycles; high with at least three free tile entries
   * - ``wb_data``, ``wb_last``
     - the beat
     - unchanged

The sender drives ``wb_valid`` high only in cycles that carry a new beat, because a beat is
never held waiting for ``wb_ready``. After ``rst_n`` rises, the sender offers its first beat no
earlier than the fourth ``clk`` edge, unless ``rst_n`` rises synchronously to ``clk``. Beats
alternate between beat 0 and beat 1 of a tile, counted from the first transfer after reset, as
in the base. ``wb_ready`` is high under the base's conditions with ``READY_FREE`` 3: while at
least three of the six entries are free and decoding is enabled, or, with at least three entries
free, while a tile whose beat 0 was taken waits for its beat 1. It is low while the main domain
is in reset.

A sender with a ready latency of up to five cycles loses no beat: if each beat is offered in a
cycle t such that ``wb_ready`` was high in at least one of the cycles t - 5 to t, every beat 0
finds a free entry. The five cycles come from the two entries that are left when ``wb_ready`` falls.
``wb_ready`` comes from a register that follows the free-entry count in the same cycle, so
``wb_ready`` high in cycle s means at least three free entries in cycle s. Only a beat 0 takes
an entry, and a beat 1 separates any two of them. Before a beat 0 in cycle t with t - s <= 5,
at most two others fall in cycles s to t - 1 (in cycles t - 4 and t - 2), so at least one
entry is still free in cycle t. Put the other way, when a beat 0 takes the third-last free
entry and ``wb_ready`` falls, that tile's beat 1 and two more tiles, five beats, fit in what is
left. With a latency of six, the beats 0 of cycles s, s + 2 and s + 4 can take the three
entries while the engine stalls, and the beat 0 of cycle s + 6 finds none.

A beat 0 that finds all six entries holding tiles is lost. Its tile is not decoded, its beat
1 is dropped whatever the buffer holds by then, and STATUS.OVERRUN is set. A beat 1 never needs
an entry of its own, so a beat 1 whose beat 0 was taken is always stored. The decoder then
treats the stream as if the lost tile had never been sent. The port convention counts only
the tiles taken, so in the lost tile's matrix every later tile is delivered one port lower
(tile k + 1 on port k mod 6), and if the lost tile carried ``wb_last`` the next matrix
continues the count until a taken tile with ``wb_last`` ends it.

Beats are transferred while decoding is disabled, too. A tile that arrives after CTRL.ENABLE
is cleared is decoded and delivered like any other, and STATUS.IDLE waits for it. A sender
that keeps the latency sends at most five beats after ``wb_ready`` falls.

ECO 2 STATUS
------------

STATUS keeps bits 0 to 9 as in the base and gains bit 10.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 10
     - OVERRUN
     - sticky: a beat 0 found no free tile entry and its tile was lost; a write of 1 clears it.
       It reads 0 after ``rst_n`` and is kept through ``hresetn``

OVERRUN reads 1 within 22 ns of the ``clk`` edge that lost the beat 0: one ``clk`` cycle to
the main domain's pending bit, the status latency of 18.72 ns and one ``hclk`` edge at the
slave. The main domain holds an overrun until the status word that carries it has been
acknowledged, and the slave records the word at the next ``hclk`` edge after it arrives, even
while ``hresetn`` is low.

.. list-table:: Effect of each reset on OVERRUN
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - OVERRUN is cleared in every ``hclk`` cycle in which STATUS.MAIN_RESET reads 1, and the
       main domain's pending overrun is cleared. No beat is transferred during the reset, and
       the tiles in flight are lost without setting OVERRUN.
   * - ``hresetn`` alone
     - OVERRUN keeps its value, and no overrun is lost. An overrun whose status word the
       crossing reset stops, or that occurs later in the fabric reset, stays pending in the
       main domain and goes out with the first status word after the reset. OVERRUN then reads
       1 within 14 ns after the first ``hclk`` edge at which ``hresetn`` is high: the main
       domain's crossing reset ends within 2.72 ns, its first word leaves at the next edge,
       crosses in 8.0 ns and is recorded at the next ``hclk`` edge, 13.4 ns in all.
   * - both
     - OVERRUN is cleared, as for ``rst_n``

.. list-table:: Where requests meet, ECO 2
   :header-rows: 1

   * - requests
     - outcome
   * - ``wb_valid`` against a full tile buffer
     - the beat is transferred. A beat 0 is lost and sets OVERRUN, a beat 1 whose beat 0 was
       taken is stored
   * - ``wb_valid`` while decoding is disabled
     - the beat is transferred and its tile decoded; STATUS.IDLE waits for it
   * - write 1 to OVERRUN in the cycle an overrun arrives
     - the overrun wins: OVERRUN stays set
   * - write 1 to OVERRUN in a cycle in which MAIN_RESET reads 1
     - OVERRUN reads 0 either way
   * - overrun during ``hresetn``
     - OVERRUN reads 1 after the reset
   * - ``rst_n`` falling in the cycle a beat is offered
     - the beat is not transferred, as in the base

Recovery from an overrun
------------------------

The decoder cannot tell which tile was lost. Software that reads OVERRUN as 1 treats every
matrix sent since it last read OVERRUN as 0 as wrong. It clears CTRL.ENABLE, waits for
STATUS.IDLE, and has the system assert ``rst_n`` for its minimum length, which restarts the
tile count on port 0 and clears OVERRUN while keeping the codebook. After STATUS.MAIN_RESET
has returned to 0 it sets CTRL.ENABLE again and has the weight buffer send those matrices
again. Without a main reset, a write of 1 clears OVERRUN, and the tile count restarts only at
the next taken tile with ``wb_last``.
