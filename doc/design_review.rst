=============
Design review
=============

The plan was reviewed before design work against the requirements alone (R1 to R12), and
again after the first RTL (R13 to R17). Each finding below was shown with a failing case, and
the plan was changed as stated. The last column names the
testbench run (``+test=NAME``) or flow run that covers the finding. Runs of the flow are
recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Starting a tile only when its port's previous tile has left the port waits for the
       slice pipeline and crossbar to drain. The next tile starts 25 cycles after the last
       instead of 16, and the block gives 61 weights per cycle instead of 96.
     - high
     - The dispatcher starts a tile when its port's previous tile has issued its last step
       into its slice, counted without feedback. Equal depth and a common stall keep port
       order.
     - ``workload`` (weights_per_lane_cycle 2.0), ``boundaries`` (per-port order)
   * - R2
     - An SRAM on a free-running tap re-reads the held address at the first halted edge, so
       the pair read before a halt is lost. Port registers that hold during a stall send the
       same row twice.
     - high
     - The SRAM's clock is gated with its read stage, and the SRAM model holds ``rd_out``
       between edges. The port valid bits clear during a stall. The ingress does not stall.
     - ``stalls``
   * - R3
     - The stall path from the pin register at the north edge to the far slice's SRAM clock
       gate is about 645 um and arrives 510 to 580 ps after the edge against about 515 ps
       required at SS.
     - high
     - A stall copy register for each slice in the south strip and one for the north strip.
       Two row groups may follow the first sampled stall, as the interface states.
     - ``stalls`` (exact stall latency); placed timing of the stall paths at SS
   * - R4
     - A fabric reset returns the request toggle to 0 while the main side's copy is 1, so the
       main side writes a stale word to all 48 SRAMs during decoding. A main reset replays the
       last write or drops a new one while reporting it done.
     - high
     - Each reset reaches the other domain through a reset synchronizer and resets every
       crossing register. MAIN_RESET makes the slave refuse codebook writes. Minimum reset
       lengths cover the other domain's synchronizer.
     - ``resets``
   * - R5
     - After ENABLE is cleared, tiles in the buffer and slices are decoded for another 36 to
       52 cycles, so a codebook write 10 ns later meets decoding.
     - high
     - The main domain reports IDLE only when disabled and empty. The slave answers a codebook
       write with ERROR unless disabled and idle, and the main side drops and flags a word that
       finds it busy.
     - ``codebook``
   * - R6
     - A two-flop synchronizer on ``hresetn`` keeps the slave deaf for two cycles in which the
       master may already write. ``wb_ready`` with only a synchronous reset stays high at the
       first edge of a reset, so a beat is counted by the sender and dropped.
     - high
     - The fabric domain uses ``hresetn`` directly. ``wb_ready`` and ``eng_valid`` are gated by
       the main reset synchronizer's asynchronously asserted output.
     - ``resets``
   * - R7
     - With back-to-back AHB writes the staging register changes 2.0 ns after the toggle,
       inside the main side's capture window of 1.4 to 2.7 ns.
     - medium
     - A holding register loaded only when a word is complete and not rewritten until the
       acknowledge. The slave inserts wait states meanwhile.
     - ``codebook`` (all 512 entries back to back at several clock phases, read back through
       decoding)
   * - R8
     - Port numbering that restarts at each matrix leaves ports idle at boundaries.
     - medium
     - Not adopted as proposed. Numbering that ran on across matrices would make the deal
       order equal the port order, and the engine needs each matrix's first tile on port 0.
       The idle at boundaries is stated in the specification.
     - ``boundaries`` (matrices of 1 to 7 and 6R+4 tiles, idle no longer than the convention
       requires)
   * - R9
     - ECO 2's rule loses tile framing after one overrun: a lost beat 0 followed by a beat 1
       that finds an entry makes every later tile out of two halves.
     - medium
     - The base counts beats at the pins, allocates an entry only on beat 0 and drops a beat 1
       whose beat 0 was lost. ECO 2 only changes which beats count.
     - ``ready`` with ``+revision=eco2`` (overruns on beat 0 and beat 1); unreachable in the
       base
   * - R10
     - Alternating VDD and VSS bumps on one 50 um grid give each rail a bump per 5,000 um2,
       which reads 2.6 to 5.4% of drop at the top alone.
     - high
     - Bumps on a 35 um checkerboard, sources as points across each pad on M9, M8 and M9
       straps sized from a TT power estimate. The split is 0.5% in the slice and 2.5% at the
       top.
     - IR drop at both levels in the first full sign-off run
   * - R11
     - A 30 um north strip has about 777 usable M4 and M6 tracks for 768 crossing wires plus
       local wiring, and M2 is too slow for 536 um wires.
     - medium
     - North strip about 40 um without standard-cell M6 straps. Outline from the trial
       netlist, aspect 2.5:1 to 3.5:1.
     - global-route overflow map of the top; the floorplan check script (aspect)
   * - R12
     - ``eng_row`` registers sit behind clock gates and ``eng_stall``, ``wb_ready`` and
       ``eng_valid`` do not. An ICG adds 18 to 38 ps at SS, and a trunk of its own left gated
       branches 84 ps apart.
     - medium
     - The ungated port leaves are padded by a gate's delay after the tree, the gated nets are
       listed for the tree builder, and port-register skew is measured at each corner before
       routing.
     - the skew script at clock tree synthesis; the sign-off's clocks check
   * - R13
     - With four tile entries, the ECO 2 rule (ready only while three entries are free) lets
       the link bring a tile every third cycle at best, against one every 2.67 cycles that the
       six slices take. The sustained workload gives 1.78 weights per lane and cycle.
     - high
     - Six tile entries in the base, with the ready threshold as one constant that ECO 2
       changes. The ECO 2 threshold then gives 2.000.
     - ``eco2-threshold`` (make target, workload with the ECO 2 threshold)
   * - R14
     - A disable that reaches the main domain after a tile's beat 0 and before its beat 1,
       with ``wb_ready`` dropped at once, leaves the entry half full. The main domain never
       reports idle, and every codebook write gets ERROR.
     - high
     - A disable takes effect at a tile boundary. ``wb_ready`` stays high until the waiting
       beat 1 is taken.
     - ``control``
   * - R15
     - A reset of one domain alone clears one copy of the configuration and leaves the other.
       After ``rst_n`` alone software reads ENABLE 1 while ``wb_ready`` stays low. After
       ``hresetn`` alone the main domain keeps decoding and never reports idle.
     - high
     - The fabric domain sends CTRL again after either reset. The main domain's copy is
       cleared by either reset, so decoding stays off until the new copy arrives.
     - ``control``, ``sweep``
   * - R16
     - The other domain's reset arrives through a synchronizer that asserts asynchronously,
       and synchronous-reset flops sample it at different edges. The last-seen copy of a
       toggle can clear a cycle before the synchronized copy, which is a false event that
       loads registers being cleared. The resetting side's own toggle also changes while the
       other side still listens.
     - high
     - Crossing resets pass through two-flop synchronizers at both edges. A domain clears its
       toggles only once the other domain's crossing reset has come back to it. The minimum
       reset lengths cover the round trip (12.0 ns for ``rst_n``, six ``hclk`` cycles for
       ``hresetn``).
     - ``crossing-checks`` (make target, assertions over every run), ``sweep``
   * - R17
     - ``rst_n`` alone after a codebook word got OKAY, and before the main domain wrote it,
       clears the toggle, the last-seen copy and the acknowledge together. Loading continues
       at the next word, and the lost word decodes wrongly later.
     - high
     - The main domain acknowledges a word only after its SRAM write, or after the status
       word carrying its drop has crossed. A main reset with a word in flight sets the sticky
       STATUS.CB_ABORT, and software then reloads the codebook.
     - ``sweep``, ``resets``

Review of the ECO plan
----------------------

The ECO plan was reviewed once more against the RTL as built. Runs named with
``+revision=eco1`` or ``eco2`` are testbench runs of that revision on its patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - ECO 2's overrun flag can never be set: a beat transfers only with ``wb_valid`` and
       ``wb_ready`` high, and ready promises three free entries. A sender that sees ready two
       cycles late sends beats that are not taken, and a later beat 1 is stored as an
       earlier tile's, so every later tile of the matrix moves a port, unflagged.
     - high
     - Under ECO 2 every beat offered out of reset is taken, ``wb_ready`` is a warning with a
       latency of five cycles derived from the two entries of headroom, and a beat 0 that
       finds no entry is lost, sets STATUS.OVERRUN and drops its beat 1.
     - ``ready`` and ``workload`` with ``+revision=eco2`` (latency 5 loses nothing at 2.000
       weights per lane and cycle; latencies 6 and 9 lose one and two tiles, later tiles in
       port order)
   * - E2
     - A fabric reset alone clears the main side's pending status bits while the link keeps
       running, so an overrun then is never reported.
     - medium
     - The overrun's pending bit is cleared by the main reset only and goes out with the
       first status word after the fabric reset.
     - ``ready`` with ``+revision=eco2`` (overruns during ``hresetn`` alone, OVERRUN reads 1
       afterwards; each reset alone with the flag set)
   * - E3
     - The equivalence proof matches registers by name, and a wider status word would move
       IDLE to another bit and rename the crossing module.
     - medium
     - Existing status bits keep their positions, the new bit takes the next one, no module
       is renamed, and the ECO cells take the RTL's register names.
     - ``make eco-equivalence``, ``make eco-base-equivalence``, sign-off's frozen check of
       both ECO revisions
   * - E4
     - ``s[15]`` must pass four registers to meet the select stage. With three, the sign comes
       from a later step.
     - medium
     - The hash's sign chain, unused under ECO 1, carries ``s[15]`` from one new flop a lane
       at the first hash stage, on the lane's stage clock gate, with an inversion on both
       weights.
     - ``vectors`` with ``+revision=eco1`` (golden tiles through stalls of 1 to 24 cycles),
       hold at FF in sign-off of the ECO 1 slice

Review of the signed-off layouts
--------------------------------

After both levels were first signed off, each remaining class of margin, cell and check was
taken to its cause. These findings had no failing case at the ports; each names the run that
settled it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - finding
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The top's routed repair kept 20 ps of setup slack because the flow's extraction reads
       the die-crossing wires up to 17 ps lighter than sign-off's. A margin stood in for the
       cause.
     - medium
     - The top is repaired on sign-off's own extraction (OpenROAD, the kit's rules and via
       resistances) in a stage after the routed repair, with a margin of 2 ps for rerouted
       nets only.
     - runs/top_rc_correlation.rst, whole sign-off
   * - C2
     - The slice holds 3,145 hold buffers and the top 7,119, and the slice's south inputs take
       0 ps of minimum input delay.
     - low
     - The top's drivers give about -5 ps at FF less the skew between the levels, so 0 ps
       stays. A trial at 10 ps saved 878 slice cells and cost the top its closure.
     - runs/hold_budget.rst, flat timing at FF
   * - C3
     - Flat timing read the input ``eng_stall`` 14 ps tighter than sign-off.
     - low
     - The script picked another reference register for the port budgets, with both corners
       loaded and the slices' registers counted. It now times one mode and corner a session
       and resolves the references as sign-off does.
     - runs/flat_timing_correlation.rst
   * - C4
     - Four mutant survivors had no run that could catch them.
     - medium
     - New testbench steps where the interface allows the stimulus; the rest stay listed
       with the clause that excludes them.
     - runs/mutants.rst
   * - C5
     - The deck read a sample of the windows of each die.
     - medium
     - Further draws of the slice's windows until each was read.
     - runs/deck_windows.rst
   * - C6
     - The top's picture showed mostly the power mesh.
     - low
     - Pictures by unit, of the clock tree and of congestion, with the mesh hidden.
     - ``make pictures``
   * - C7
     - The utilization figure was given as synthesized cells only.
     - low
     - The placed figure is given beside it, and the miss of the 56% target stays listed.
     - doc/plan.rst, section Placed cells

Review of the area and power recovery plan
------------------------------------------

The plan for the second release, a smaller slice and fewer hold buffers, was reviewed against
the requirements and the first release's layouts before any run. Each finding names the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - finding
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - The north strip looked too low for the crossbar, whose 768 wires across the middle do
       not shrink with the slice.
     - none
     - Not a fault: the 33 um strip routed the same wires without overflow in the first
       release, so the north strip keeps its height.
     - global-route overflow of the new top (runs/area_recovery.rst)
   * - A2
     - A first draft put the hash in the south strip and the scale in the north strip, which
       would have filled the strips past their area while the channels stayed nearly empty.
     - high
     - Each lane's logic stands in the channel beside its SRAM, and the middle column's SRAMs
       face either channel, so each channel serves four lanes. Only the tile storage, the
       window and the row register stay in the strips, and each region is sized from what it
       holds.
     - the three outline trials, with the placed utilization of every region and their
       pictures (runs/slice_outline.rst)
   * - A3
     - An outline of 56% on synthesized cells cannot hold the placed slice, and the draft's
       selection rule had no bound on placed density.
     - high
     - 56% on synthesized cells is out of reach within 1:2 and stays listed. The outline is
       the smallest 1:2 die with 56% room for the placed cells in which no region exceeds the
       placement density.
     - the outline trials at placement and global route; ``make check-floorplan``
   * - A4
     - Hold padding at the slice boundary cannot vanish by balancing the clock trees: the top's
       south flops lead the slice's registers by about 39 ps at FF while the levels balance at
       SS, and a flat halving target would land the padding on the top.
     - high
     - Targets are split by cause. Register-to-register groups are fixed in the clock trees,
       and the boundary padding moves to the top, before the six-way fan-out, with its setup
       cost booked in the slice's input budget.
     - hold-buffer breakdown of each level before and after, flat timing at SS and FF
       (runs/area_recovery.rst)
   * - A5
     - The first release quoted its utilization on two bases.
     - low
     - One basis for both releases: standard-cell area over the core less the SRAMs and their
       halos, for synthesized and for placed cells.
     - ``make check-floorplan`` on both releases; doc/plan.rst, section Size

Review of the 56% utilization plan
----------------------------------

The plan for release 1.2, the slice at 56% of its placed cells and more setup margin on the
top's load path, was reviewed against the requirements and release 1.1's layouts before any
run. Each finding names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - finding
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - A die-area goal fixed before the attempts fails valid layouts: a goal of 12,600 um2
       leaves room for only 3.4% more placed cells than 1.1's at 56%, so a layout with a few
       hundred more repeaters, or the best smaller slice if none reached 56%, would fail a lock
       that cannot be mended.
     - high
     - The goal is tightened only to 1.1's outline (13,050 um2) before the attempts, and to the
       kept outline after them; the floorplan check measures 56%.
     - each attempt's die and placed utilization (runs/slice_attempts.rst); the kept slice's
       sign-off, 11,789 um2 at 63.1% of the placed cells
   * - B2
     - Moving budget between the levels cannot raise the top's margin: the top is timed through
       the slice's model, which carries the slice's delay from pin to register, so +2.5 ps
       (flat +2.2 ps) is the margin of the whole load path. An arrangement that moves the
       rotating register away from the load pins would pass the slice's own rule and still
       lengthen the path.
     - medium
     - No budget is moved. The aim is +10 ps of flat timing at SS on the load path; each
       attempt records the slice's setup at ``load_data`` and ``load_valid`` beside 1.1's.
     - the attempts' load-pin setup (runs/slice_attempts.rst); the new top's flat timing at SS
       and FF and the load path's delay by stage (runs/top_load_path.rst)
   * - B3
     - Fencing the empty slot for the tile storage squeezes the channel beside it: at the 56%
       outline a channel is about 9.3 um wide, and the east lanes that used the slot would fill
       their channel to about 85%.
     - medium
     - The region is sized from the tile storage's synthesized area at a stated density, the
       SRAM columns move south by the height this frees so that the north strip takes lane
       logic, and every channel's and strip's density is reported against 0.60.
     - each attempt's region densities, congestion map and picture (runs/slice_attempts.rst)
   * - B4
     - The tile storage is 2,307 flops (two tile-buffer entries of 768, the rotating code
       register of 512, the scale register of 256 and the port tag), not 1,536, so a region
       sized from the tile buffer alone would be short.
     - low
     - The floorplan sizes the region from the synthesized area of the tile buffer and the
       window together (888.5 um2), times their own growth to the routed slice (1.34).
     - the floorplan script's region sizes (flow/floorplan.py; runs/slice_attempts.rst, section
       Region sizing)
