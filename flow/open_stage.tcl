source flow/libraries.tcl
source $::env(PNR_HOOKS)
read_db $::env(BUILD_DIR)/$stage_input.odb
read_sdc constraints/$::env(LEVEL).func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, which the SDC finds as it is
# read. A stage reads it again once its parasitics are in, as sign-off does: read before them, it
# put the top's input paths 10 to 15 ps above sign-off's reading.
proc budgets_on_parasitics {} {
    read_sdc constraints/$::env(LEVEL).func.sdc
    set_propagated_clock [all_clocks]
}

# behind the tree the clocks are propagated, and clock wires are estimated as M5
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
}
