Flat timing against sign-off at the top
=======================================

On the build of commit b61b9bd, flat timing (flow/flat_timing.tcl) read the input
``eng_stall`` into ``u_stall.pin_q`` at +1.2 ps of setup at SS in func mode. Sign-off's timing
of the top read the same path at +15.0 ps. All runs below are on the routed netlists and
parasitics of that build, one timing session at a time. The sign-off figures are taken from
its own timing folders (timing/func/SS and the like) and from one OpenROAD session that reads
the top as sign-off does, with one corner, the slice's timing view and sign-off's parasitics. That session gave +15.05 ps on the path, exactly as sign-off.

Cause
-----

The driver, the port net and the derates are not the cause. Both timers read the same driving
cell and load on ``eng_stall`` (32.0 ps in flat timing, 32.2 ps in sign-off, from the port to
the first buffer), the data path differs by 0.4 ps, and the derates come from the same SDC.

The difference is in the clock reference of the input delay. The SDC gives each port budget
with ``at_mean_arrival``, which names the register whose clock arrival is nearest the mean
arrival of the clock at every corner loaded, as the timer sees it while the SDC is read.
Sign-off reads the SDC with one corner loaded and its parasitics already in place, and it sees
the slices as timing views, which ``at_mean_arrival`` leaves out as macros. Its mean is over
the 7,227 registers of the top alone. Flat timing read the SDC before its parasitics, with SS and FF
loaded, and with the slices' netlists, so its mean was over 32,985 registers. At SS the
25,758 registers of the slices are clocked 6.4 ps later on average than the top's own, which
moves the mean from 430.7 to 435.7 ps (midway between early and late, with the flow's
parasitics). The reference it chose was a register inside ``u_slice2``, whose clock arrives
11.5 ps after the mean of the top's registers::

    flat timing, as it was
      474.65 ^ u_slice2/g_lane[2].u_lane.u_select.first_weight[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      916.65 ^ input external delay
        1.23   slack (MET)
    sign-off
      468.96 ^ u_ingress.g_entry[2].g_beat[1].data_q[272]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      910.96 ^ input external delay
       15.05   slack (MET)

The launch is 5.7 ps later in flat timing, and the capture clock of ``u_stall.pin_q`` 7.3 ps
earlier (398.2 against 405.5 ps), because the flow's extraction reads the top's clock tree
lighter than sign-off's. With the reference of the same kind in both, that lighter tree moves
the launch and the capture alike and cancels.

Each of the three differences in how the SDC was read moves the choice. With the input path at
SS, flow parasitics unless named:

=================================================  ==========================================  ============  ===========
Session                                            Reference register                          late arrival  eng_stall
=================================================  ==========================================  ============  ===========
SS and FF, SDC before parasitics (as it was)       u_slice2/...u_select.first_weight[10]       474.6 ps      +1.2 ps
SS and FF, parasitics before the SDC               u_dispatch.load_data_q[63]                  466.4 ps      +9.5 ps
SS alone, SDC before parasitics                    u_slice5/u_window.scales_q[184]             463.4 ps      +12.5 ps
SS alone, parasitics before the SDC                u_slice3/...u_first_mul.result[13]          467.9 ps      +8.0 ps
SS alone, sign-off's parasitics before the SDC     u_slice1/u_window.code_q[499]               474.5 ps      +9.4 ps
top with slice views, SS alone (the fix)           u_ingress.g_entry[0].g_beat[0].data_q[221]  461.3 ps      +14.6 ps
the same with sign-off's parasitics                u_ingress.in_data_q[205]                    467.6 ps      +16.3 ps
=================================================  ==========================================  ============  ===========

Sign-off also picks a new reference at each corner, at FF
``u_crossbar.g_group[3].u_group.g_port[5].word_q[0]``, which one session with both corners
loaded cannot follow.

A second difference showed up on the outputs, once the reference was right. For an output
delay with a reference pin, the flat timer takes the reference's early clock arrival into the
setup check and the late one into the hold check, and sign-off's timer the other way round.
The same output path read 53.6 ps apart at SS::

    flat timing, eng_row[1057]
      1088.16 ^ u_ingress.in_data_q[205]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         7.18 1075.33   clock reconvergence pessimism
        23.39   slack (MET)
    sign-off, eng_row[1057]
      1148.96 ^ u_ingress.g_entry[2].g_beat[1].data_q[272]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         0.00 1128.96   clock reconvergence pessimism
        76.99   slack (MET)

This had made the engine ports look up to 54 ps worse in flat timing than in sign-off, at SS
for setup and at FF for hold.

Fix
---

flow/flat_timing.tcl now times one mode at one corner in a session (``MODE``, and ``CORNER`` as
``ss`` or ``ff``), and checks setup and hold at that corner against ``LEAST_SLACK``. It first
links the top with the slice's timing view of that corner, reads the top's parasitics and then
the SDC, so that the references are chosen as sign-off chooses them, and writes the resolved
constraints to flat_MODE.CORNER.sdc in the top's build folder. In that file each output delay
with a reference pin is written against the clock itself, less the reference's late arrival
for ``-max`` and its early arrival for ``-min``. The slices' netlists are then linked in place
of the view, the resolved constraints read, and the parasitics of the top and of each slice
instance. ``TOP_SPEF`` and ``SLICE_SPEF`` name the parasitics files and default to each level's
6_final.spef. A session takes about 25 s, so the four of a whole check take under two minutes.

Agreement
---------

Slack of flat timing minus that of sign-off, over the top-level endpoints that both see (the
top's registers and output ports, 16,573 for setup and 16,562 for hold), taken over the union
of the 100 worst of each side. Sign-off's endpoints on the slices' pins and flat timing's
inside the slices are left out. The before rows use the commands of the script of commit
b61b9bd.

===============  ===================  ===========  ===========  =================  ============
Mode and check   Flat timing          sign-off     flat         flat - sign-off    eng_stall
                                      worst        worst
===============  ===================  ===========  ===========  =================  ============
func, setup SS   before               +8.8 ps      +1.2 ps      -45.3 to +18.5 ps  +1.2 ps
func, setup SS   flow parasitics      +8.8 ps      +14.6 ps     -26.3 to +18.5 ps  +14.6 ps
func, setup SS   sign-off parasitics  +8.8 ps      +10.7 ps     -0.3 to +7.4 ps    +16.3 ps
func, hold FF    before               +4.4 ps      +4.2 ps      -43.1 to +9.3 ps   +14.7 ps
func, hold FF    flow parasitics      +4.4 ps      +5.1 ps      -1.1 to +2.5 ps    +8.0 ps
func, hold FF    sign-off parasitics  +4.4 ps      +4.4 ps      -0.1 to +1.0 ps    +6.4 ps
shift, setup SS  before               +277.5 ps    +271.4 ps    -17.1 to +3.0 ps
shift, setup SS  flow parasitics      +277.5 ps    +271.4 ps    -17.1 to +3.0 ps
shift, setup SS  sign-off parasitics  +277.5 ps    +277.5 ps    -7.6 to +0.1 ps
shift, hold FF   before               +4.4 ps      +4.2 ps      -43.1 to +9.3 ps   +14.7 ps
shift, hold FF   flow parasitics      +4.4 ps      +5.1 ps      -1.1 to +2.5 ps    +8.0 ps
shift, hold FF   sign-off parasitics  +4.4 ps      +4.4 ps      -0.1 to +1.0 ps    +6.4 ps
===============  ===================  ===========  ===========  =================  ============

Sign-off reads ``eng_stall`` at +15.05 ps of setup and +5.41 ps of hold. With sign-off's own
extraction of both levels (parasitics/SS.spef and parasitics/FF.spef of each level's sign-off
folder), flat timing agrees with sign-off within 8 ps for setup at SS and within 1 ps for hold
at FF on these endpoints, in both modes. With the flow's extraction the setup side keeps the
flow's lighter reading of the wires that cross the die (up to 18.5 ps, runs/top_setup_margin.rst)
and reads other endpoints up to 26.3 ps worse, so sign-off's files are the ones that give
agreement. The worst setup of the whole flat run with them is +9.6 ps at SS, on the load bus into
``u_slice5/u_window.code_q[506]``, where sign-off reads +9.1 ps at the slice's pin
``u_slice5/load_data[122]``. Whole runs with sign-off's parasitics:

======  ============  ===========  ===========  ===========
Mode    setup SS      hold SS      setup FF     hold FF
======  ============  ===========  ===========  ===========
func    +9.6 ps       +12.9 ps     +105.7 ps    +4.4 ps
shift   +277.5 ps     +12.9 ps     +464.5 ps    +4.4 ps
======  ============  ===========  ===========  ===========

The check still fails when it must: with ``LEAST_SLACK`` of 1000 ps in shift mode at SS it
reported both checks as FAIL and ended with exit code 1.

What remains
------------

- The setup residuals up to +7.4 ps in func mode are paths launched inside a slice, such as
  ``u_slice1/row_valid[4]`` into ``u_crossbar.g_group[14].u_group.g_port[4].word_q[12]``
  (+25.6 ps in sign-off, +33.0 ps flat). The slice's timing view gives 349.1 ps from its clock
  pin to that output, where its netlist with sign-off's parasitics gives about 336 ps. The
  view is the pessimistic side, and flat timing exists to read these paths from the netlist.
- The -7.6 ps in shift mode is ``u_cdc_ctrl.hold_q`` to ``u_cdc_ctrl.data_q``, a crossing bounded
  by its maximum delay (+512.3 ps in sign-off, +504.7 ps flat, also in func mode). The two
  timers read the OA33x2 gate ``_29085_`` at 62.3 and 55.0 ps with the same input slew and load.
  This was not studied further.
- Hold at SS and setup at FF were run but not compared with sign-off's endpoints.
- The before rows come from a session with the same commands as the script of b61b9bd and
  with endpoint reports added. It reproduced that script's four worst slacks in both modes.
