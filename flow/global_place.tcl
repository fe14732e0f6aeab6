set stage_input 2_2_scan_swap
source flow/open_stage.tcl

# a buffer at each port, so that the level's pins see one known cell
buffer_ports -inputs -outputs

# a buffer for each group of a broadcast net's loads, where the level names the groups
if {$::env(BROADCAST_GROUP) ne ""} {
    source flow/broadcast_buffers.tcl
    broadcast_buffers $::env(BROADCAST_GROUP) $::env(BROADCAST_LEAST) $::env(BROADCAST_BUFFER)
}

# the floorplan's placement regions, where it draws any
set storage_region {}
set source_region {}
source $::env(BUILD_DIR)/2_1_regions.tcl
source flow/place_regions.tcl
set block [ord::get_db_block]
set fences {}
if {[llength $storage_region]} {
    lappend fences [region_fence storage $storage_region [storage_insts $block]]
}
if {[llength $source_region]} {
    lappend fences [region_fence source $source_region [pattern_insts $block $::env(SOURCE_REGISTERS)]]
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach fence $fences {
    region_fence_remove $fence
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(BUILD_DIR)/3_1_global_place.odb
