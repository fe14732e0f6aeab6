set ::clock_tree_built 1
set stage_input 5_2_route
source flow/open_stage.tcl
set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing $rules

proc timing_line {label} {
    puts "$label"
    foreach corner {ss ff} {
        puts "  $corner setup wns [format %.1f [worst_slack -max -corner $corner]] ps\
              tns [format %.1f [total_negative_slack -max -corner $corner]] ps\
              hold wns [format %.1f [worst_slack -min -corner $corner]] ps\
              tns [format %.1f [total_negative_slack -min -corner $corner]] ps"
    }
}

proc counted {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![string match {TAPCELL*} [$master getName]] && ![string match {FILLER*} [$master getName]]}
}

proc slvt_share {} {
    global block
    set total 0
    set slvt 0
    foreach inst [$block getInsts] {
        if {![counted $inst]} continue
        incr total
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    list $slvt $total [expr {100.0 * $slvt / $total}]
}

timing_line "routed timing before the eco"
lassign [slvt_share] slvt total share
puts [format "slvt before the eco: %d of %d cells, %.1f%%" $slvt $total $share]

# Hold buffers on late paths
# Hold repair on the estimated wires of the earlier stages padded some port paths with more
# buffers than the extracted wires need, and that padding makes them miss setup at SS. The hold
# buffers on paths that miss setup come out, and hold repair on the extracted wires puts back
# only what hold needs.
set padding {}
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::env(SETUP_MARGIN)] {
    foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} continue
        if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            dict set padding [$inst getName] 1
        }
    }
}
puts "hold buffers on late paths: [dict size $padding]"

# The scan enable tree was kept from repair while the timing was built. Its long nets may now
# take slew buffers, which repair gives a net held by case analysis only when asked.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set at 0} {$at < [llength $enable_nets]} {incr at} {
    set net [lindex $enable_nets $at]
    $net setDoNotTouch 0
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $enable_nets} {
            lappend enable_nets $out
        }
    }
}

global_route -start_incremental
if {[dict size $padding]} {
    remove_buffers {*}[dict keys $padding]
}
repair_limits_with_case_ports

# an input that repair left without its own buffer gets one back
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {![llength $loads]} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] port_buffer_[$port getId]]
    set buffered [odb::dbNet_create $block port_buffered_[$port getId]]
    foreach term $loads {
        $term disconnect
        $term connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "port buffer for [$port getName]"
}
detailed_placement
global_route -end_incremental

# Rounds that gain little still route, and narrow misses get their late nets shortened and their
# registers' clocks moved.
repair_on_extracted_wires $rules $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) 1
puts "router markers after the repair: [mend_router_markers]"
puts "wiring faults after the repair: [count_wiring_faults]"
extract_for_timing $rules
timing_line "timing after the repair"

# Threshold recovery
# Setup repair at each stage leaves SLVT cells on paths that later stages relaxed, and slew repair
# picks SLVT buffers on nets that are not late. An LVT cell has the same footprint, so a swap moves
# no wire. Cells are taken back to LVT from the most slack down, a step at a time; a step that
# leaves a path through a swapped cell failing takes back the swaps on that path.
set goal $::env(SLVT_GOAL)

proc cell_slack {inst} {
    set least 1e9
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [$term isSpecial]} continue
        set slack [get_property [sta::db_to_sta_pin $term] slack_max]
        if {$slack ne "" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

proc candidates {} {
    global block db
    set found {}
    foreach inst [$block getInsts] {
        if {![counted $inst]} continue
        set name [[$inst getMaster] getName]
        if {![string match *_SL $name] || [string match ICG* $name]} continue
        set lvt [$db findMaster "[string range $name 0 end-2]L"]
        if {$lvt eq "NULL"} continue
        set clock 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} continue
        lappend found [list $inst [cell_slack $inst] $lvt]
    }
    lsort -real -decreasing -index 1 $found
}

set swapped {}
foreach step $::env(SLVT_STEPS) {
    lassign [slvt_share] slvt total share
    if {$share <= $goal} break
    set batch {}
    foreach candidate [candidates] {
        lassign $candidate inst slack lvt
        if {$slack < $step} break
        lappend batch [list $inst [$inst getMaster]]
        $inst swapMaster $lvt
    }

    # swaps on the paths that now fail go back
    set restored 0
    for {set round 0} {$round < 10} {incr round} {
        set late [find_timing_paths -path_delay max -corner ss -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $::env(SETUP_MARGIN)]
        if {![llength $late]} break
        set undo {}
        foreach path_end $late {
            foreach pin [[$path_end path] pins] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                dict set undo $inst 1
            }
        }
        set kept {}
        foreach item $batch {
            lassign $item inst master
            if {[dict exists $undo $inst]} {
                $inst swapMaster $master
                incr restored
            } else {
                lappend kept $item
            }
        }
        if {[llength $kept] == [llength $batch]} break
        set batch $kept
    }
    lappend swapped {*}$batch
    lassign [slvt_share] slvt total share
    puts [format "slvt step %s ps: %d swapped, %d taken back, share %.1f%%, ss setup wns %.1f ps" \
        $step [expr {[llength $batch]}] $restored $share [worst_slack -max -corner ss]]
}

lassign [slvt_share] slvt total share
puts [format "slvt after the eco: %d of %d cells, %.1f%%, %d cells back to LVT" $slvt $total $share [llength $swapped]]
timing_line "eco timing"

write_db $build/5_3_eco.odb
