include = "signoff/wdec_slice.limits.toml"
design = "designs/wdec_slice_eco1.json"

# the build folder; make signoff passes its own
[vars]
build = "build"

[files]
synth = "$build/wdec_slice_eco1/1_synth.v"
def = "$build/wdec_slice_eco1/6_final.def"
gds = "$build/wdec_slice_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wdec_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdec_slice.shift.sdc"]

# port budgets of the slice, derived from the top (see constraints/wdec_slice.func.sdc)
[[timing.port]]
name = ["stall"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["rst_n", "load_valid", "load_beat", "start*", "scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

# the load bus and the codebook word are padded once at the top, before they fan out to the slices
[[timing.port]]
name = ["load_data*", "cb_*"]
modes = ["func"]
input_pct = [5.9, 60.29]

[[timing.port]]
name = ["row_*"]
modes = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["rst_n", "load_valid", "load_beat", "start*", "stall", "scan_en", "scan_in*"]
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["load_data*", "cb_*"]
modes = ["shift"]
input_pct = [0.41, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# ECO 1 on the routed base layout
[frozen]
start = "$build/wdec_slice/6_final.def"
keep = ["netlist", "clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
# The base cell names after the patterns are generated for the base layout they follow: flow/frozen_except.py
# on the base's and the ECO 1 slice's DEFs lists every base cell that the ECO removes, moves, changes
# in master or drives from another pin, outside the patterns.
except = ["*.u_hash.top_bit_q$_DFF_P_", "eco_*", "*.u_hash.sign$_DFF_P_", "*.u_select.first_weight*15*",
    "hold2630"]
reason = "ECO 1 adds top_bit_q in every lane, a new flop on the lane's first stage clock gate, and eco_* cells (an inverter from it into the sign flop and an XNOR of the first weight's sign bit); sign takes the new flop's value in place of the hash sum bit, and each new flop enters a scan chain just ahead of the nearest sign flop on its clock, its scan enable on the nearest branch of the enable tree; first_weight[15] reads the XNOR. The base's hold buffer hold2630, which stood between a hash sum bit and lane 5's sign flop, now reads the ECO's inverter"

# the slice at its own pins, with stimulus that the dispatcher never gives
[[extra_bench]]
top = "wdec_slice_tb"
files = ["build/eco1/rtl/model/fakeram_256x64.sv", "build/eco1/rtl/model/ICGx1_ASAP7_75t_L.sv", "tb/wdec_ref_pkg.sv", "tb/wdec_slice_tb.sv"]
plusargs = ["+seed=1 +revision=eco1", "+seed=2 +revision=eco1"]
timescale = "1ns/1ps"
