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

``eng_stall`` is sampled at every rising edge. If it is first sampled high at edge E,
``eng_valid`` may still be high in the two cycles that follow edge E, and is low from the
cycle after edge E + 2 until the stall ends. If ``eng_stall`` is first sampled low again at edge
F, ``eng_valid`` stays low in the two cycles that follow edge F and may rise from the cycle
after edge F + 2. No row is lost or repeated.

A tile that finds its slice idle and nothing ahead of it shows its first row 14 cycles after
the cycle in which its beat 0 was transferred.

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
       the tile buffer, every slice and the crossbar empty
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

Codebook load
-------------

Software disables decoding, waits for STATUS.IDLE, writes CB_ADDR once, and then writes
CB_DATA0 and CB_DATA1 for each word. A CB_DATA1 write completes the word ``{CB_DATA1,
CB_DATA0}`` at CB_ADDR, loads it with its address into the holding register, and increments
CB_ADDR modulo 256. The 512 entries are thus loaded by 512 data writes after one address write.

A CB_DATA1 write gets ERROR and changes nothing unless, in its data phase, CTRL.ENABLE is 0,
STATUS.IDLE is 1 and STATUS.MAIN_RESET is 0. If the holding register still waits for the main
domain, the slave inserts wait states until the acknowledge returns, then loads the word and
responds OKAY. The holding register is not written again until the main domain acknowledges
it.

The main domain takes the word from the holding register. If it is idle and its copy of
ENABLE is 0, it writes the word to the same address of all 48 SRAMs at once. Otherwise it drops
the word and reports a drop, which sets STATUS.CB_DROP. This covers a STATUS.IDLE that is stale.
The main domain acknowledges a written word only once the write has reached the SRAMs, and a
dropped word only once the status word that carries the drop has crossed, so CB_DROP is set
before CB_BUSY falls. A word whose CB_BUSY has fallen is therefore in every SRAM or reported
as dropped.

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
   * - ``eng_stall`` against ingress
     - the ingress does not stall; the tile buffer fills and ``wb_ready`` falls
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
       ``eng_valid`` fall at once and stay low until two ``clk`` edges after ``rst_n`` rises.
       The codebook in the SRAMs is kept. STATUS.MAIN_RESET is set, and CB_ABORT too if a
       codebook word is in flight. After the reset the fabric domain sends CTRL again. Decoding
       stays disabled until that copy arrives, and then resumes with a new matrix on port 0.
   * - ``hresetn`` alone
     - 6 ``hclk`` cycles
     - The fabric domain's registers return to their reset values, so ENABLE is 0. The main
       domain's copy of ENABLE is cleared, so it stops taking tiles at the next tile boundary,
       decodes and delivers the tiles already taken, drains and reports idle. STATUS.IDLE reads
       0 until that report arrives. A codebook word in the holding register is written or lost;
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
until at least 2.0 (n + 1) + 3 x 0.68 ns, which exceeds 12.0 ns from n = 5 on (n = 4 leaves 40
ps). The minimum is set at 6 cycles, one cycle of margin.
