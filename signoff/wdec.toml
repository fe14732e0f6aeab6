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
reason = "the top's own chains 30 to 37 are swapped in after the floorplan and stitched by place after global placement"
