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
top          3d094c9           28 of 30                  19 of 20              857 s (-j 2)
top (x)      3d094c9           29 of 30                  19 of 20              882 s (-j 2)
slice        d2d4a09           30 of 30                  18 of 20              134 s (-j 4)
slice (x)    3d094c9           30 of 30                  19 of 20              282 s (-j 2)
===========  ================  ========================  ====================  ===========

Rows marked (x) count the extra benches of ``make bench-extra`` as well (sign-off configurations
with ``[[extra_bench]]`` entries, run from a folder outside the repository). Without them the
slice's control draw on commit 3d094c9 is 18 of 20, as the sign-off reports for a release.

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

Survivors of the run on commit 1d29ab8, and the steps that followed:

- top, ``top_status.sv``: the drain count for IDLE also counting stalled cycles. The interface
  now says when IDLE may rise while ``eng_stall`` is held after the drain (Where requests meet,
  ``eng_stall`` held high once the decoder has drained). The ``control`` run holds a stall that
  begins up to seven cycles after the last row, so before the 16 advancing edges that the idle
  report needs, reads STATUS for 120 ns and requires IDLE at 0, then requires IDLE within 32 ns
  of the release. It also requires IDLE to stay 1 under a stall that begins after the report.
  On a copy with ``!stall`` stuck at 1 the run fails with "STATUS.IDLE 1 during a stall that
  began 0 cycles after the last row". The run on commit 3d094c9 catches it (mutant 4).
- top, a test enable inverted on the clock gate of stage 5's port tag in slice 2. No run of the
  design description may raise ``scan_en``, because the sign-off also runs those on the routed
  netlist, where ``scan_en`` shifts the chains. The run ``+test=scan_gates`` raises it on the
  RTL only: the same pattern of matrices (7, 2, 5, 8 and 3 tiles) with eight stalls is sent
  six times, each time one slice further on, and the six traces of ``eng_valid`` and
  ``eng_row`` must agree, since the six slices are one design. Every idle port must also show
  the crossbar's empty AND-OR selection (zero) outside a stall, because its register is clocked
  in every cycle. A copy with the inverted test enable in slice 2 only fails with "scan_en pass
  1 cycle 97: eng_valid 000011, pass 0 had 010010", and a copy with port 3's crossbar gate
  never forced open fails with "port 3 holds ... with eng_valid low and scan_en high". The run
  counts only as an extra bench (below), and with it the sign-off catches mutant 19 in
  ``wdec_tb.test=scan_gates,seed=1``.
- slice, ``slice_window.sv``: the port tag loaded without a start. The slice's interface lets
  ``start_port`` take any value in a cycle without ``start``, so the slice bench
  (tb/wdec_slice_tb.sv) drives it at random in every such cycle and checks each row's
  ``row_valid`` bit against the port given with the start. A copy with the tag loaded at every
  code clock fails with "row_valid 000100, expected 001000 for tile 0 row 1"; the top bench's
  ``random`` run still passes on it. The sign-off catches mutant 90 in
  ``wdec_slice_tb.seed=1``.

Both benches run under ``make bench-extra`` and count in the sign-off's mutants and coverage
only as ``[[extra_bench]]`` entries, which a release run leaves out.

Survivors that remain, and why no test reaches them:

- top, ``wdec.sv``: ``echo_main_n`` stuck at 0. Only the crossing assertions of ``make
  crossing-checks`` see it, as above.
- top, ``top_ingress.sv``: emptiness ignoring a half-received tile. An entry is freed only
  after its beat 1 is loaded, so all entries free already implies no half tile.
- slice, ``slice_tile_buffer.sv``: beat 0 also clocking the high half of buffer 0. A beat 0
  reaches buffer 0 only when that buffer holds no tile waiting to start, because a slice holds
  two tiles in its tile buffers (design specification, Decoder slice) and a start takes the
  oldest loaded tile (interface, Slice ports), and the tile's own beat 1 always overwrites the
  high half before or as the tile starts.

These change outputs only under inputs that the interface excludes or that the design cannot
produce, so a testbench of the specification cannot catch them.
