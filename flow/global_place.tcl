set stage_input 2_2_scan_swap
source flow/open_stage.tcl

# a buffer at each port, so that the level's pins see one known cell
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(BUILD_DIR)/3_1_global_place.odb
