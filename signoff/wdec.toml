include = ["signoff/wdec.limits.toml", "signoff/wdec_power.toml"]
design = "design.json"

# the build folder; make signoff passes its own
[vars]
build = "build"

[files]
synth = "$build/wdec/1_synth.v"
def = "$build/wdec/6_final.def"
gds = "$build/wdec/6_final.gds"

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
lef = "$build/wdec_slice/abstract/wdec_slice.lef"
lib = { slow = "$build/wdec_slice/abstract/wdec_slice_ss.lib", typical = "$build/wdec_slice/abstract/wdec_slice_tt.lib", fast = "$build/wdec_slice/abstract/wdec_slice_ff.lib" }
gds = "$build/wdec_slice/6_final.gds"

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

# scan_en high with every clock gate forced open; not a run of the design's bench, because on a
# netlist scan_en shifts the chains
[[extra_bench]]
top = "wdec_tb"
files = ["rtl/model/fakeram_256x64.sv", "rtl/model/ICGx1_ASAP7_75t_L.sv", "tb/wdec_ref_pkg.sv", "tb/wdec_tb.sv"]
plusargs = ["+test=scan_gates +seed=1"]
timescale = "1ns/1ps"
