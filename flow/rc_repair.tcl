# setup repair on the parasitics that sign-off's timing reads (flow/extract_rc.tcl), in place of a
# margin over the place-and-route tool's own extraction; see runs/top_rc_correlation.rst
set ::clock_tree_built 1
set stage_input 5_3_eco
source flow/open_stage.tcl
set build $::env(BUILD_DIR)

proc timing_line {label} {
    puts "$label"
    foreach corner {ss ff} {
        puts "  $corner setup wns [format %.1f [worst_slack -max -corner $corner]] ps\
              tns [format %.1f [total_negative_slack -max -corner $corner]] ps\
              hold wns [format %.1f [worst_slack -min -corner $corner]] ps\
              tns [format %.1f [total_negative_slack -min -corner $corner]] ps"
    }
}

# Each round extracts the routed design afresh, repairs setup by sizing and threshold swaps, and
# mends only the hold checks that this breaks. Sized cells keep their wires, so the next
# extraction differs from the repair's own reading only on rerouted nets.
set margin $::env(RC_MARGIN)
set hold_margin $::env(RC_HOLD_MARGIN)
for {set round 1} {$round <= 2} {incr round} {
    write_def $build/5_4_rc_$round.def
    exec env RC_DEF=$build/5_4_rc_$round.def RC_SPEF=$build/5_4_rc_$round.spef \
        $::env(OPENROAD) -no_splash -threads 1 -exit flow/extract_rc.tcl > $build/5_4_rc_$round.log 2>@1
    read_spef -corner ss $build/5_4_rc_$round.spef
    read_spef -corner ff $build/5_4_rc_$round.spef
    budgets_on_parasitics
    timing_line "round $round, timing on the read-back parasitics"
    if {[worst_slack -max -corner ss] >= $margin && [worst_slack -min -corner ff] >= $hold_margin} break

    # hold buffers on paths that miss setup on these parasitics come out, and hold repair puts
    # back only what they need, to the hold margin: this stage's reading of hold at FF lay 0.84 ps
    # above sign-off's on an input port's path
    set padding {}
    foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            if {$inst ne "NULL" && [regexp {^hold[0-9]+$} [$inst getName]]} {
                dict set padding [$inst getName] 1
            }
        }
    }
    puts "round $round, hold buffers on late paths: [dict size $padding]"

    global_route -start_incremental
    if {[dict size $padding]} {
        remove_buffers {*}[dict keys $padding]
    }
    repair_setup_reachable 100 -setup_margin $margin -skip_pin_swap
    repair_missed_hold $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/5_4_rc_drc.rpt
    timing_line "round $round, timing after the repair"
}
puts "router markers after the repair: [mend_router_markers]"
puts "wiring faults after the repair: [count_wiring_faults]"

write_db $build/5_4_rc.odb
