set ::clock_tree_built 1
set stage_input $::env(FINAL_INPUT)
source flow/open_stage.tcl
set build $::env(BUILD_DIR)

# every row filled, the taps kept
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_router_markers $build/6_final_drc.rpt
set report [open $build/6_final_drc.rpt]
puts "router markers: [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]"
close $report

# sign-off reads the DEF
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# The slice's timing views are written from the flow's own extraction, on which the top was
# closed. Views from sign-off's extraction differ by under 2 ps at the slice's pins, but that was
# enough to move the top's repair at global route from -9 to -176 ps (runs/top_rc_correlation.rst).
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final_flow.spef

# parasitics as sign-off's timing reads them, from the DEF
exec env RC_DEF=$build/6_final.def RC_SPEF=$build/6_final.spef \
    $::env(OPENROAD) -no_splash -threads 1 -exit flow/extract_rc.tcl > $build/6_final_rc.log 2>@1
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
budgets_on_parasitics
puts "final timing"
foreach corner {ss ff} {
    puts "  $corner setup wns [format %.1f [worst_slack -max -corner $corner]] ps\
          tns [format %.1f [total_negative_slack -max -corner $corner]] ps\
          hold wns [format %.1f [worst_slack -min -corner $corner]] ps\
          tns [format %.1f [total_negative_slack -min -corner $corner]] ps"
}
if {$::env(LEVEL) eq "wdec_slice"} {
    source flow/load_pins.tcl
    load_pin_report "load pins, final"
}
report_design_area
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout cap slew} > $build/6_final_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $build/6_final_hold_ff.rpt
