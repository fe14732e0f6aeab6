Whole sign-off of both levels from a clean checkout
===================================================

``make signoff-all THREADS=8`` ran on a clean clone of commit b61b9bd, with an empty build
folder and an empty HOME, in one piece. It built the slice from its RTL to GDS and its three
timing views (one corner a session), ran the slice's whole sign-off with ``--record`` and the
own scripts, then did the same for the top on the slice's views. It took 86 minutes and ended
with exit 0. The slice's GDS is bit-identical to that of the earlier builds (sha256 61e4b0d5...).
Its rows in runs/runs.csv are named clean-1.

Verdicts
--------

Excerpts of the two runs' summaries, as printed::

    SIGNOFF PASS wdec_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
        faults, record
    SIGNOFF PASS wdec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which writes the figures to
runs/signoff.csv rather than comparing them; the file in the repository is the one this run
wrote.

Each level's whole sign-off was then run once more on the same build, at commit 0d20152 (whose
changes since b61b9bd are documents, run records and that file), with ``make LEVEL=... signoff``
and no recording. Both passed, and the record check compared their figures with the file::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS wdec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
        faults
    PASS  record       18 of 18 items passed
    SIGNOFF PASS wdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items of the top's run::

    PASS  slack        42 of 42 items passed
          setup/func/SS 0.008752 ns (at least 0), u_slice0/row_data[252] to
          u_crossbar.g_group[15].u_group.g_port[4].word_q[12]$_DFF_P_/D
          hold/func/SS 0.012931 ns, u_dispatch.load_data_q[254]$_DFF_P_/QN to
          u_ingress.g_entry[1].g_beat[1].data_q[254]$_DFF_P_/SI
    PASS  levels       wdec_slice: build/signoff/wdec_slice/report.json says PASS
    PASS  clocks       port_skew/func/SS/clk 0.014835 ns (at most 0.034); 0 of 1946 port
          registers over
    PASS  ir           drop/VDD 2.2094 % (at most 2.5), 15.5 mV at u_slice0 (69.498, 118.887)
                       drop/VSS 2.0689 % (at most 2.5), 14.5 mV at u_slice0 (69.498, 118.503)
    PASS  power        total 360.8 mW on the run test=workload, mode func, corner TT
          note: each wdec_slice counts with the 56.19 mW of its own run
    PASS  routing      0 of 51464 signal nets open; 0 shorts; 0 violations; 0 nets above M7
    PASS  drc          note: the deck ran on 288 of the die's 1440 windows; --seed draws others
          note: 132553 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  coverage     lines 100 % (at least 90), 438 of 438 covered
                       branches 100 % (at least 90), 189 of 189 covered
    PASS  mutants      all 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught

Figures by level
----------------

=====================================  ===================  ===================
Figure                                 slice                top
=====================================  ===================  ===================
setup at SS, func (TNS)                +14.4 ps (0)         +8.8 ps (0)
setup at SS, shift (TNS)               +4.617 ns (0)        +277.5 ps (0)
hold at FF, func and shift             +5.9 ps              +4.4 ps
hold at SS, func and shift             +20.6 ps             +12.9 ps
global-route overflow                  0                    0
router violations; deck violations     0; 0                 0; 0
static IR drop, VDD                    0.20%                2.21%
power at TT, workload                  56.19 mW             360.8 mW (337.1 in slices)
synthesized cells                      13,648               18,324 (own)
placed cells                           18,741               49,370 (own)
die                                    86.3 x 172.5 um      600.2 x 239.8 um
clock insertion at SS (mean)           228 ps               438 ps
port-register skew at SS               8.1 ps               14.8 ps
=====================================  ===================  ===================

Own scripts
-----------

Each ran in the same invocation, on the same build::

    PASS check_floorplan wdec_slice: 0 failed
    PASS clock report wdec_slice ss / tt / ff: 0 failed
    PASS wdec_slice: SLVT 26.4% of 18741 cells (L 13796, SL 4945), at most 32%
    scan shift: all 5 chains pass, 903 shift cycles
    routed: reset x: the resets main (rst_n 12.0 ns, hresetn 6 hclk cycles) leave no control
        output unknown
    equivalence of wdec_slice, direct step: exit 0 after 19 s

    PASS check_floorplan wdec: 0 failed
    clock report wdec ss, clock clk
      registers 7227, insertion 415.5 / 430.7 / 439.7 ps (least, mean, most), skew 24.2 ps
      port registers 1951, farthest -15.2 ps from the mean, limit 30.0: ok
      own registers against the blocks' +19.8 ps, limit 30: ok
    PASS wdec: SLVT 26.3% of 49370 cells (L 36390, SL 12980), at most 32%
    scan shift: all 39 chains pass, 953 shift cycles
    routed: reset x: the resets both,main,fabric / main,fabric / fabric,main leave no control
        output unknown (also on the RTL and the synthesized netlist)
    equivalence of wdec, synthesis step: exit 0 after 4 s
    equivalence of wdec, layout step: exit 0 after 2 s
    flat timing func: 6 slices
      ss setup wns 1.2 ps, ss hold wns 10.9 ps, ff hold wns 4.2 ps, ff setup wns 96.2 ps: ok
    flat timing shift: 6 slices
      ss setup wns 271.4 ps, ss hold wns 10.9 ps, ff hold wns 4.2 ps, ff setup wns 462.2 ps: ok

Flat timing reads the flow's own parasitics of both levels. Its worst setup path at SS is the
input ``eng_stall`` into ``u_stall.pin_q`` (+1.2 ps); the next are the load bus into the slices
(+18.8 ps and up). Sign-off's timing of the top gives the same input path +15.0 ps. Why it
reads 14 ps tighter in flat timing was not studied.

Notes of the runs that limit what they show
-------------------------------------------

- The deck ran on a sample of windows: 36 of 162 at the slice, 288 of 1,440 at the top.
- The SRAM's timing views are typical only, so paths that touch it are estimates, and its
  power is what its Liberty states.
- The slice's equivalence in sign-off is not a full proof: 332 of 13,725 compare points rest
  on 20,000 random cycles. The project's own equivalence step proves the slice's routed
  netlist equal to its RTL with every point (exit 0).
- The crossing check judges structure only; the bench and the crossing assertions
  (``make crossing-checks``) judge Gray coding, pulse widths and data stability.
- Mutant survivors are those of runs/mutants.rst: at the top ``!stall`` in the status drain,
  the test enable of a clock gate inverted, ``echo_main_n`` (caught by the crossing
  assertions), and ``!phase_q`` in the ingress empty flag; at the slice two control mutants.
