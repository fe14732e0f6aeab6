# IR drop of the top's grid alone: the routed top with its grid drawn again from GRID_SCRIPT, each
# slice taking SLICE_WATTS at its M6 pins and the top's own cells none, fed from the bump points
# that flow/bump_sources.py finds on the new M9 straps. Sign-off's layer resistances are the kit's.
# the layout as a database, or as a DEF with the LEFs of flow/lefs.tcl, for a tool that cannot
# read the place-and-route tool's database
if {[info exists ::env(TRIAL_DEF)]} {
    source flow/lefs.tcl
    read_def $::env(TRIAL_DEF)
} else {
    read_db $::env(TRIAL_ODB)
}
pdngen -ripup
source $::env(GRID_SCRIPT)
pdngen

set stem $::env(TRIAL_DIR)/trial
write_def $stem.def
exec python3 flow/bump_sources.py $stem.def $stem.power.toml

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wdec_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(SLICE_WATTS)
    }
}

# sources: one point a line, x, y, size and volts
set lines [split [exec cat $stem.power.toml] \n]
foreach net {VDD VSS} volts {0.7 0.0} {
    set out [open $stem.$net.vsrc w]
    foreach line $lines {
        if {![string match "sources.$net =*" $line]} continue
        foreach {- x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $line] {
            puts $out "$x, $y, 1.0, $volts"
        }
    }
    close $out
    analyze_power_grid -net $net -vsrc $stem.$net.vsrc -voltage_file $stem.$net.voltage.csv
}
