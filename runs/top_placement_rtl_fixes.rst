Top placement after the RTL fixes
=================================

The third placement of the top missed setup at SS by 329 ps. Its failing paths came from the
RTL's structure, not from the floorplan::

   -329.1  hresetn (AHB budget, 1.0 ns on hclk) -> u_reset_fabric_main, bound 680 ps
   -135    slice scan_out (north edge of the slice) -> top scan_out (south edge)
    -95    u_reset_main.sync_q -> whole-domain reset tree -> NOR -> eng_valid
    -71    row_valid of six slices -> OR across the row -> u_status.drain_q
    -49.5  wb_valid (306 ps in) -> free-entry arithmetic -> u_ingress.ready_q

The fixes (commit d2d4a09, and the slice's pin sides in commit ce4d522):

- ``hresetn`` is registered on ``hclk`` before the main domain's reset synchronizer, so the
  crossing starts at a register and the port keeps its AHB budget.
- ``wb_ready`` and ``eng_valid`` are gated by reset synchronizers of their own, which drive
  nothing else, and each slice takes its reset from a copy register in the south strip.
- The idle test registers each slice's row-valid OR and the port-valid OR first; the drain
  count covers the extra cycle.
- The ingress prepares the next free count and ``wb_ready`` for both outcomes of the
  handshake, so ``wb_valid`` only selects between them.
- The slice's scan outputs stand on its south edge beside the scan inputs.

===================================================  ===========  ===========  ============
Run                                                  WNS SS (ps)  TNS SS (ps)  hold SS (ps)
===================================================  ===========  ===========  ============
place-3, before the fixes                            -329.1       -2,107       +9.1
RTL fixes, slice views with scan_out still north     -125.8       -574         +10.3
  the same, paths other than the slices' scan_out    +1.6
RTL and pin fixes (first step of route-1)            +20.0        0            +11.8
===================================================  ===========  ===========  ============

The second run also removed the dispatcher's start counter for each slice, which the bench's
mutants showed to be redundant: among any seven tiles in deal order two share a port, so the
port counters and the in-order start already keep a slice's tiles one tile time apart. Not
judged here: hold, which is repaired after the clock tree.
