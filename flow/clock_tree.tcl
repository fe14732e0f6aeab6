set stage_input 3_3_place
source flow/open_stage.tcl
set build $::env(BUILD_DIR)
set block [ord::get_db_block]

# clock wires are estimated as M5, which the router gives the trunk
set_wire_rc -clock -layer M5

# SRAM clock gates
# The gates that clock the SRAMs leave the clock before the tree is built and come back on a
# tap of the register tree about 60 ps ahead of their lanes' registers, so that the SRAMs' 50 ps
# of input hold is met by skew. The tree builder would otherwise balance them with the registers.
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    foreach term [[[$inst findITerm clk] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            lappend sram_gates [$term getInst]
        }
    }
}
foreach gate $sram_gates {
    [$gate findITerm CLK] disconnect
}

# Gates whose registers spread wide
# A gate with registers across the whole row would hang a deep tree below it, and the tree
# builder would delay every other branch to match. Such a gate is copied, one copy for each
# stretch of its registers, on the same clock, enable and test enable.
proc clone_wide_gates {span} {
    global block
    set limit [ord::microns_to_dbu $span]
    set copies 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set out [$gate findITerm GCLK]
        set sinks {}
        foreach term [[$out getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend sinks [list [lindex [[$term getInst] getLocation] 0] $term]
            }
        }
        if {![llength $sinks]} continue
        set sinks [lsort -integer -index 0 $sinks]
        set width [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
        set parts [expr {int(ceil(double($width) / $limit))}]
        if {$parts < 2} continue
        set size [expr {int(ceil(double([llength $sinks]) / $parts))}]
        for {set part 1} {$part < $parts} {incr part} {
            set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            if {![llength $group]} continue
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$part"]
            # The test enable comes from the scan enable leaf of the copy's own registers, since
            # the enable tree is kept from repair and a far load would break its slew.
            set enable [[$gate findITerm SE] getNet]
            set register_enable [[[lindex $group 0 1] getInst] findITerm SE]
            if {$register_enable ne "NULL" && [$register_enable getNet] ne "NULL"} {
                set enable [$register_enable getNet]
            }
            foreach pin {CLK ENA SE} {
                set net [expr {$pin eq "SE" ? $enable : [[$gate findITerm $pin] getNet]}]
                set kept [$net isDoNotTouch]
                $net setDoNotTouch 0
                [$copy findITerm $pin] connect $net
                $net setDoNotTouch $kept
            }
            set net [odb::dbNet_create $block "[[$out getNet] getName]_copy$part"]
            [$copy findITerm GCLK] connect $net
            set xs {}
            set ys {}
            foreach member $group {
                set term [lindex $member 1]
                $term disconnect
                $term connect $net
                lassign [[$term getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
        set first [lrange $sinks 0 [expr {$size - 1}]]
        set xs [lmap member $first {lindex [[[lindex $member 1] getInst] getLocation] 0}]
        set ys [lmap member $first {lindex [[[lindex $member 1] getInst] getLocation] 1}]
        $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set register_enable [[[lindex $first 0 1] getInst] findITerm SE]
        if {$register_enable ne "NULL" && [$register_enable getNet] ne "NULL"} {
            set nets [list [[$gate findITerm SE] getNet] [$register_enable getNet]]
            set kept [lmap net $nets {$net isDoNotTouch}]
            foreach net $nets {
                $net setDoNotTouch 0
            }
            [$gate findITerm SE] disconnect
            [$gate findITerm SE] connect [lindex $nets 1]
            foreach net $nets keep $kept {
                $net setDoNotTouch $keep
            }
        }
    }
    return $copies
}
if {$::env(GATE_SPAN) ne ""} {
    puts "clock gate copies: [clone_wide_gates $::env(GATE_SPAN)]"
    detailed_placement
}

build_bounded_clock_tree $::env(CTS_MAX_SKEW) -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$::env(CTS_OPTIONS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc first_term {net want} {
    foreach term [$net getITerms] {
        if {($want eq "output" && [$term isOutputSignal]) || ($want eq "input" && [$term isInputSignal])} {
            return $term
        }
    }
    return NULL
}

# scan chains in the order of the tree, then the level's own steps
source flow/scan_reorder.tcl
if {[file exists flow/clock_tree_$::env(LEVEL).tcl]} {
    source flow/clock_tree_$::env(LEVEL).tcl
}

# mean late arrival at the registers of one lane's address, read and select stages
proc lane_arrival {lane} {
    global block
    set times {}
    foreach stage {3 4 5} {
        set gate [$block findInst "g_lane\\\[$lane\\\].u_lane.g_gate\\\[$stage\\\].u_gate.u_icg"]
        foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} {
                lappend times [late_arrival $term]
            }
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The gates stand beside the SRAM's clock pin, sized for its 25 fF. Each is fed by a buffer of
# its own from a net on the branch of its lane's read stage gate; the buffer stands at that net's
# driver, so that the branch carries no long wire. The net and the buffer's size are those that
# give the lead nearest to the aim.
set lead $::env(SRAM_CLOCK_LEAD)
set db [ord::get_db]
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set feed_masters [lmap name {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    $db findMaster $name
}]
set taps {}
foreach gate $sram_gates {
    regexp {g_lane\\?\[(\d+)\\?\]} [$gate getName] -> lane
    set sram [[first_term [[$gate findITerm GCLK] getNet] input] getInst]
    set pin [[$sram findITerm clk] getBBox]
    set sram_box [$sram getBBox]
    set east [expr {[$pin xMin] > ([$sram_box xMin] + [$sram_box xMax]) / 2}]
    set reach [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 1.0}]]
    $gate swapMaster $gate_master
    $gate setLocation [expr {$east ? [$pin xMax] + $reach : [$pin xMin] - $reach - [$gate_master getWidth]}] \
        [expr {[$pin yMin] - [$gate_master getHeight]}]
    $gate setPlacementStatus PLACED

    set feed [odb::dbInst_create $block [lindex $feed_masters 0] sram_clock_buffer_$lane]
    set feed_net [odb::dbNet_create $block sram_clock_$lane]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    [$gate findITerm CLK] connect $feed_net

    set stage_gate [$block findInst "g_lane\\\[$lane\\\].u_lane.g_gate\\\[4\\\].u_gate.u_icg"]
    set sink [$stage_gate findITerm CLK]
    set best ""
    while {[set driver [first_term [$sink getNet] output]] ne "NULL"} {
        set net [$sink getNet]
        $feed setLocation {*}[[$driver getInst] getLocation]
        $feed setPlacementStatus PLACED
        foreach master $feed_masters {
            $feed swapMaster $master
            [$feed findITerm A] connect $net
            estimate_parasitics -placement
            set gap [expr {abs([lane_arrival $lane] - [late_arrival [$sram findITerm clk]] - $lead)}]
            if {$best eq "" || $gap < $best_gap} {
                set best [list $net $master [[$driver getInst] getLocation]]
                set best_gap $gap
            }
            [$feed findITerm A] disconnect
        }
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set sink $term
            }
        }
    }
    lassign $best net master place
    $feed swapMaster $master
    [$feed findITerm A] connect $net
    $feed setLocation {*}$place
    dict set taps $gate [list $lane $net $sram]
}
detailed_placement

estimate_parasitics -placement
foreach gate $sram_gates {
    lassign [dict get $taps $gate] lane net sram
    set arrival [late_arrival [$sram findITerm clk]]
    set mean [lane_arrival $lane]
    puts [format "sram clock lane %d: tap %s, arrival %.1f ps, lane registers %.1f ps, lead %.1f ps" \
        $lane [$net getName] $arrival $mean [expr {$mean - $arrival}]]
}

# Ungated port registers
# Most port registers sit behind clock gates, a few do not (at the top eng_valid, wb_ready and
# the stall pin register). A group of ungated ones that the tree leaves early against the gated
# ones gets a buffer of about a gate's delay on its clock net.
# clock port of a register, and whether a gate stands on the way
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gated 0
    while {[set driver [first_term $net output]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated 1
        }
        set net [[lindex [lmap term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            set term
        }] 0] getNet]
    }
    list [[lindex [$net getBTerms] 0] getName] $gated
}

if {$::env(PORT_CLOCK_PAD) ne ""} {
    set inputs [lmap port [all_inputs -no_clocks] {
        if {[get_full_name $port] in {scan_en rst_n}} continue
        set port
    }]
    set port_clock_pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
        if {[llength $clock] == 1} {
            dict set port_clock_pins [get_full_name $clock] $clock
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
            dict set port_clock_pins [get_full_name $pin] $pin
        }
    }
    set gated_times {}
    set ungated {}
    dict for {name pin} $port_clock_pins {
        set term [sta::sta_to_db_pin $pin]
        if {[[[$term getInst] getMaster] isBlock] || [string match ICG* [[[$term getInst] getMaster] getName]]} continue
        lassign [clock_source $term] clock gated
        if {$gated} {
            dict lappend gated_times $clock [late_arrival $term]
        } else {
            dict lappend ungated [[$term getNet] getName] [list $clock $term]
        }
    }
    set count 0
    dict for {net members} $ungated {
        set clock [lindex $members 0 0]
        set terms [lmap member $members {lindex $member 1}]
        if {![dict exists $gated_times $clock]} continue
        set gated_mean [expr {[tcl::mathop::+ {*}[dict get $gated_times $clock]] / [llength [dict get $gated_times $clock]]}]
        set times [lmap term $terms {late_arrival $term}]
        set early [expr {$gated_mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "ungated port registers of %s on %s: %d, %.1f ps ahead of the gated ones" \
            $clock $net [llength $terms] $early]
        if {$early < $::env(PORT_CLOCK_PAD_LEAST)} continue
        insert_buffer -buffer_cell $::env(PORT_CLOCK_PAD) -buffer_name port_clock_pad_$count \
            -net_name port_clock_pad_$count -load_pins [lmap term $terms {sta::db_to_sta_pin $term}]
        incr count
    }
    detailed_placement
    estimate_parasitics -placement
    puts "port clock pads: $count"
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
estimate_parasitics -placement
report_clock_latency

# setup at the slow corner, hold with a small margin at both
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "clock tree timing"
foreach corner {ss ff} {
    puts "  $corner setup wns [format %.1f [worst_slack -max -corner $corner]] ps\
          tns [format %.1f [total_negative_slack -max -corner $corner]] ps\
          hold wns [format %.1f [worst_slack -min -corner $corner]] ps\
          tns [format %.1f [total_negative_slack -min -corner $corner]] ps"
}
report_design_area
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout cap slew} > $build/4_1_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $build/4_1_hold_ff.rpt

write_db $build/4_1_cts.odb
