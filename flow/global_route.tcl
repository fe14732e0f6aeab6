set ::clock_tree_built 1
set stage_input 4_1_cts
source flow/open_stage.tcl
set build $::env(BUILD_DIR)

global_route -verbose -congestion_report_file $build/5_1_congestion.rpt
estimate_parasitics -global_routing

# repair on the routes; the router then follows the changes it made
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_missed_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "global route timing"
foreach corner {ss ff} {
    puts "  $corner setup wns [format %.1f [worst_slack -max -corner $corner]] ps\
          tns [format %.1f [total_negative_slack -max -corner $corner]] ps\
          hold wns [format %.1f [worst_slack -min -corner $corner]] ps\
          tns [format %.1f [total_negative_slack -min -corner $corner]] ps"
}
if {$::env(LEVEL) eq "wdec_slice"} {
    source flow/load_pins.tcl
    load_pin_report "load pins, global route"
}
puts "antenna violations on the global routes: [check_antennas]"
report_design_area
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout cap slew} > $build/5_1_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $build/5_1_hold_ff.rpt

write_db $build/5_1_grt.odb
