include = ["signoff/wdec.limits.toml", "signoff/wdec_power.toml"]
design = "designs/wdec_eco2.json"

# the build folder; make signoff passes its own
[vars]
build = "build"

[files]
synth = "$build/wdec_eco2/1_synth.v"
def = "$build/wdec_eco2/6_final.def"
gds = "$build/wdec_eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wdec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdec.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.sv"]

[[macro]]
name = "wdec_slice"
lef = "$build/wdec_slice_eco1/abstract/wdec_slice.lef"
lib = { slow = "$build/wdec_slice_eco1/abstract/wdec_slice_ss.lib", typical = "$build/wdec_slice_eco1/abstract/wdec_slice_tt.lib", fast = "$build/wdec_slice_eco1/abstract/wdec_slice_ff.lib" }
gds = "$build/wdec_slice_eco1/6_final.gds"
# the ECO 1 slice's own whole run
report = "$build/signoff/wdec_slice_eco1/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 30 to 38 are swapped in after the floorplan and stitched by place after global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike and tells IDLE and BUSY by htrans[1] alone"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_codebook.request_q", "u_cdc_codebook.g_late.returned_q", "u_cdc_ctrl.last_q", "u_cdc_ctrl.request_q", "u_cdc_status.last_q", "u_cdc_status.request_q"]
gated_by = ["cross_main_q", "cross_fabric_q"]
reason = "request toggles and returned acknowledge toggles of the codebook, control and status handshakes, each through a sync_2ff that the receiving domain's crossing reset holds"

[[crossing]]
scheme = "synchroniser"
from = ["cross_main_q", "cross_fabric_q"]
reason = "each domain's crossing reset, synchronized back into the other domain, so that a domain clears its toggles only once the other holds its synchronizers"

[[crossing]]
scheme = "reset"
from = ["hresetn_q", "rst_n"]
reason = "each reset reaches its own domain through a reset_sync or a sync_2ff, and the other domain through a sync_2ff of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.hold_q"]
to = ["u_cdc_status.data_q"]
reason = "status word held behind the status toggle, loaded only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_ctrl.hold_q"]
to = ["u_cdc_ctrl.data_q"]
reason = "control word held behind the control toggle, loaded only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_codebook.hold_q"]
to = ["u_cdc_codebook.data_q"]
reason = "codebook word and address held behind the request toggle, loaded only when the synchronized toggle changes"

[[coverage.exclude]]
module = "top_ahb_slave"
text = ["default: hrdata = '0;"]
reason = "phase_reg_q and phase_bad_q load from the same address in the same cycle, and every register number above CB_DATA1 sets phase_bad_q, so a read that passes the guard never meets the default item"

# ECO 2 on the routed base layout, with the ECO 1 slice's views and GDS
[frozen]
start = "$build/wdec/6_final.def"
keep = ["netlist", "clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
# The base cell names after the patterns are generated for the base layout they follow: flow/frozen_except.py
# on the base's and the ECO 2 top's DEFs lists every base cell that the ECO removes, moves, changes
# in master or drives from another pin, outside the patterns.
except = ["*overrun*", "u_cdc_status.data_q[2]*", "u_cdc_status.hold_q[2]*", "eco_*", "u_ingress.free_q*",
    "u_ingress.in_valid_q*", "_19913_", "_28704_", "_28706_", "_28707_", "_28710_", "_28713_",
    "_28715_", "_28719_", "_28720_", "_28721_", "_28723_", "_28724_", "_28726_", "_28728_",
    "_28729_", "_28730_", "_28731_", "_28732_", "_28734_", "_28735_", "_28750_", "_28751_",
    "_29083_", "_29084_", "_29085_", "_29086_", "_29087_", "_29088_", "_29104_", "_29119_",
    "load_slew26568", "load_slew34955", "load_slew35034", "rebuffer10060", "rebuffer12680",
    "rebuffer12681", "rebuffer15664", "rebuffer17745", "rebuffer19925", "rebuffer2389",
    "scan_out_buffer_38", "u_ingress.lost_q$_DFFE_PP_", "u_ingress.phase_q$_DFF_P_",
    "u_ingress.ready_q$_DFF_P_", "u_ingress.tail_q[0]$_DFFE_PP_"]
reason = "ECO 2 adds the overrun flag's flops (u_status.overrun_q, u_status.overrun_sent_q, u_ahb_slave.overrun_q and the status crossing's third bit) and the eco_* gates of the new transfer condition and ready threshold with their repair buffers; the ingress registers free_q and in_valid_q read the new gates. Of the listed base cells, 34 (from _19913_ to rebuffer2389 among them) served only the old transfer condition and are removed; the other 11 read the new gates or the nets that they also load: the ingress registers lost_q, phase_q, ready_q and tail_q[0], the base gates and buffers among the list, and scan_out_buffer_38 (the two new hclk flops end chain 38 ahead of it)"

# scan_en high with every clock gate forced open; not a run of the design's bench, because on a
# netlist scan_en shifts the chains
[[extra_bench]]
top = "wdec_tb"
files = ["build/eco2/rtl/model/fakeram_256x64.sv", "build/eco2/rtl/model/ICGx1_ASAP7_75t_L.sv", "tb/wdec_ref_pkg.sv", "tb/wdec_tb.sv"]
plusargs = ["+test=scan_gates +seed=1 +revision=eco2"]
timescale = "1ns/1ps"
