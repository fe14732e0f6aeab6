source flow/libraries.tcl
source $::env(PNR_HOOKS)
read_db $::env(BUILD_DIR)/$stage_input.odb
read_sdc constraints/$::env(LEVEL).func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# behind the tree the clocks are propagated, and clock wires are estimated as M5
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
}
