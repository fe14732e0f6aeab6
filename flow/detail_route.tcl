set ::clock_tree_built 1
set stage_input 5_1_grt
source flow/open_stage.tcl
set build $::env(BUILD_DIR)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1

# timing on extracted wires, at both corners, then the markers that extraction left are mended
repair_on_extracted_wires $rules $::env(HOLD_MARGIN)
puts "router markers: [mend_router_markers]"
puts "antenna violations: [check_antennas -report_file $build/5_2_antenna.rpt]"
puts "wiring faults: [count_wiring_faults]"
write_db $build/5_2_route.odb

# the database on disk keeps the router's patches, which extraction drops
extract_for_timing $rules
puts "routed timing"
foreach corner {ss ff} {
    puts "  $corner setup wns [format %.1f [worst_slack -max -corner $corner]] ps\
          tns [format %.1f [total_negative_slack -max -corner $corner]] ps\
          hold wns [format %.1f [worst_slack -min -corner $corner]] ps\
          tns [format %.1f [total_negative_slack -min -corner $corner]] ps"
}
