Mutants at both levels
======================

The sign-off's mutation check draws 30 mutants over all modules and 20 more in control logic,
and counts one as caught when a run of the testbench fails or hangs. Both levels pass the
bars (26 of 30 and 14 of 20).

===========  ================  ========================  ====================  ===========
Level        Commit            General draw, caught      Control draw, caught  Run time
===========  ================  ========================  ====================  ===========
top          d2d4a09           26 of 30                  19 of 20              450 s (-j 4)
top          2e1de1c           28 of 30                  19 of 20              404 s (-j 4)
top          1d29ab8           27 of 30                  19 of 20              543 s (-j 4)
slice        d2d4a09           30 of 30                  18 of 20              134 s (-j 4)
===========  ================  ========================  ====================  ===========

The first top run left five survivors. Three were answered with new testbench steps (the
commit 2e1de1c), each seen to fail on a private copy of the RTL with that one mutant:

- the codebook drop never set: back-to-back CTRL=1, CTRL=0 and CB_DATA1 transfers at several
  clock phases reach the main domain while the fabric's IDLE is stale, and each run now
  requires at least one drop (10 of 10 and 8 of 8 trials dropped);
- the fabric reset's register into the main domain stuck inactive: a fabric reset with an odd
  request toggle rewrote a dropped word, which the run now refuses;
- a test enable inverted on a crossbar port register's clock gate: every run now checks that
  ``eng_row`` holds while ``eng_valid`` is low.

The run on commit 1d29ab8 (RTL with the synchronous crossing resets) left one new survivor:
the main domain's toggle reset ignoring the echo from the fabric domain
(``echo_main_n`` stuck at 0 in ``wdec.sv``). The main domain then clears its status toggle
while the fabric domain still listens, which only the crossing assertions see, and those bind
into the design's hierarchy, which the sign-off bench may not do. ``make crossing-checks`` on
a copy with that mutant fails the ``resets`` and ``sweep`` runs with "source toggle changed to
0 ... without a send, destination reset 1" on ``u_cdc_status``, so CI catches it.

Survivors that remain, and why no test reaches them:

- top, ``top_status.sv``: the drain count for IDLE also counting stalled cycles. It differs
  only when everything has drained and ``eng_stall`` is still high. The specification does not
  say when IDLE must rise in that case, so no run may judge it.
- top, a test enable inverted on the clock gate of stage 5's port tag in slice 2. The tag of a
  stalled stage changes only if two tiles of different ports follow each other in one slice
  within a stall, and the start rule keeps a slice's tiles at least one tile time apart.
- top, ``top_ingress.sv``: emptiness ignoring a half-received tile. An entry is freed only
  after its beat 1 is loaded, so all entries free already implies no half tile.
- slice, ``slice_window.sv``: the port tag loaded without a start. The dispatcher changes a
  slice's ``start_port`` only together with ``start``.
- slice, ``slice_tile_buffer.sv``: beat 0 also clocking the high half of buffer 0. Beat 1
  always overwrites it before the tile can start.

The last four change outputs only under inputs that the interface excludes or that the design
cannot produce, so a testbench of the specification cannot catch them. They are listed here
as the bench's known weaknesses.
