# stage steps that need the place-and-route tool's own commands or options; flow/open_stage.tcl
# sources this file through PNR_HOOKS, and the stage scripts call only these procedures

# setup repair that goes on past paths it cannot close, with area cheap against delay
proc repair_setup_reachable {area_per_period args} {
    set_opt_config -close_reachable 1 -area_per_period $area_per_period
    repair_timing -setup {*}$args
}

# clock tree whose skew is bounded, so that the builder spends no skew on timing
proc build_bounded_clock_tree {max_skew args} {
    clock_tree_synthesis -max_skew $max_skew {*}$args
}

# hold repair of the endpoints that miss hold, and of no others
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# extraction that the timer takes at once, without writing and reading parasitics
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# slew and capacitance repair that also buffers nets held by case analysis at ports
proc repair_limits_with_case_ports {} {
    repair_design -case_ports
}

# the router's markers of the database as it stands, written to a report without routing
proc write_router_markers {report} {
    detailed_route -check_only -output_drc $report
}

# timing repair on extracted wires at both corners. A setup margin above zero asks the repair to
# keep that much slack; thorough rounds also route small gains and shorten the late nets of a
# narrow miss.
proc repair_on_extracted_wires {rules hold_margin {setup_margin 0} {thorough 0}} {
    set options [list -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]]
    if {$setup_margin > 0} {
        lappend options -setup_margin $setup_margin
    }
    if {$thorough} {
        lappend options -all_gains -more_rounds
    }
    repair_routed_timing {*}$options
}

# mends the markers that extraction and repair left, and returns the count still open
proc mend_router_markers {} {
    return [finish_route]
}

# opens, shorts and dangling wires of the routed database
proc count_wiring_faults {} {
    return [check_wiring]
}
