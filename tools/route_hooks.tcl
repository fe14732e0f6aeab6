# routed-database steps that use the router's own commands; the flow's stage scripts source this
# file through ROUTE_HOOKS and call only these procedures

# timing repair on extracted wires at both corners; extra options as a list
proc repair_on_extracted_wires {rules hold_margin {extra {}}} {
    repair_routed_timing {*}$extra -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# mends the markers that extraction and repair left, and returns the count still open
proc mend_router_markers {} {
    return [finish_route]
}

# opens, shorts and dangling wires of the routed database
proc count_wiring_faults {} {
    return [check_wiring]
}
