set stage_input 3_2_scan_stitch
source flow/open_stage.tcl
set build $::env(BUILD_DIR)

# slew, capacitance and fanout first, the scan enable's buffer tree among them
estimate_parasitics -placement
repair_design

# setup with ideal clocks; hold waits for the clock tree. Paths that cannot meet (the scan enable
# tree is kept as built) must not stop the repair of the others, and area is cheap in these rows.
repair_setup_reachable 20 -skip_pin_swap
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "placed timing"
foreach corner {ss ff} {
    puts "  $corner setup wns [format %.1f [worst_slack -max -corner $corner]] ps\
          tns [format %.1f [total_negative_slack -max -corner $corner]] ps\
          hold wns [format %.1f [worst_slack -min -corner $corner]] ps\
          tns [format %.1f [total_negative_slack -min -corner $corner]] ps"
}
if {$::env(LEVEL) eq "wdec_slice"} {
    source flow/load_pins.tcl
    load_pin_report "load pins, placed"
}
report_design_area
report_checks -path_delay max -corner ss -group_path_count 30 -format end > $build/3_3_setup_ss.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout cap slew} >> $build/3_3_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format end > $build/3_3_hold_ff.rpt
report_checks -path_delay min -corner ff -group_path_count 5 >> $build/3_3_hold_ff.rpt

write_db $build/3_3_place.odb
write_def $build/3_3_place.def
