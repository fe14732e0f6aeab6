set ::clock_tree_built 1
set stage_input 6_0_base
source flow/open_stage.tcl
source $::env(ECO_HOOKS)
set build $::env(BUILD_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

proc timing_line {label} {
    puts "$label"
    foreach corner {ss ff} {
        puts "  $corner setup wns [format %.1f [worst_slack -max -corner $corner]] ps\
              tns [format %.1f [total_negative_slack -max -corner $corner]] ps\
              hold wns [format %.1f [worst_slack -min -corner $corner]] ps\
              tns [format %.1f [total_negative_slack -min -corner $corner]] ps"
    }
}

# names as the netlists write them, without the database's escapes
proc plain {name} {
    string map {\\ {}} $name
}

proc stored {name} {
    string map {[ \\[ ] \\]} $name
}

set insts {}
foreach inst [$block getInsts] {
    dict set insts [plain [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
}

proc inst_of {name} {
    if {![dict exists $::insts $name]} {
        error "eco: no instance $name"
    }
    dict get $::insts $name
}

proc net_of {name} {
    if {![dict exists $::nets $name]} {
        error "eco: no net $name"
    }
    dict get $::nets $name
}

# a net that the flow keeps from repair (the scan enable tree) takes new pins all the same
proc attach {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

remove_fillers
global_route -start_incremental

# edit list
set added {}
set is_added {}
set watched {}
set clocks {}
set scans {}
set changed_registers {}
set touched {}
set removed 0
set edits [open $::env(EDITS)]
foreach line [split [read $edits] \n] {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        net {
            set name [lindex $words 1]
            dict set nets $name [odb::dbNet_create $block $name]
        }
        add {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master [stored $name]]
            dict set insts $name $inst
            lappend added $inst
            dict set is_added $inst 1
        }
        connect {
            lassign $words - name pin net_name
            set net [net_of $net_name]
            set iterm [[inst_of $name] findITerm $pin]
            attach $iterm $net
            dict set touched $net 1
            if {[[[inst_of $name] getMaster] isSequential] && $pin eq "D"} {
                lappend watched $iterm
            }
        }
        disconnect {
            lassign $words - name pin
            set iterm [[inst_of $name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [$iterm getNet] 1
            }
            detach $iterm
        }
        remove {
            set inst [inst_of [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    dict set touched [$iterm getNet] 1
                }
            }
            odb::dbInst_destroy $inst
            dict unset insts [lindex $words 1]
            incr removed
        }
        clock {
            lappend clocks [lindex $words 1] [lindex $words 2]
        }
        scan {
            lappend scans [lindex $words 1]
        }
        changed {
            lappend changed_registers [inst_of [lindex $words 1]]
        }
        "" {}
        default {
            error "eco: unknown edit $line"
        }
    }
}
close $edits
puts "eco edits: [llength $added] cells added, $removed removed"

# nets left without pins by the edits
foreach net [dict keys $touched] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $net
        odb::dbNet_destroy $net
    }
}

# New cells go to the middle of their inputs' drivers and their outputs' loads. Other loads of an
# input net are left out, so that a reset or enable net with a large fanout does not pull a cell to
# the middle of the die.
proc place_added {} {
    set placed {}
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $::added {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
                    if {[dict exists $::is_added $neighbour] && ![dict exists $placed $neighbour]} continue
                    lassign [center $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
                $inst setPlacementStatus PLACED
                dict set placed $inst 1
            }
        }
    }
    foreach inst $::added {
        if {![dict exists $placed $inst]} {
            error "eco: no place found for [$inst getName]"
        }
    }
}

# a net and its copies behind base buffers, which carry the same value
proc buffered_copies {net} {
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict exists $::is_added $load] || ![string match BUF* [[$load getMaster] getName]]} continue
            set out [[$load findITerm Y] getNet]
            if {$out eq "NULL" || [lsearch -exact $copies $out] >= 0} continue
            lappend copies $out
            lappend queue $out
        }
    }
    return $copies
}

proc nearest_pin {net here} {
    set best ""
    foreach iterm [$net getITerms] {
        if {[dict exists $::is_added [$iterm getInst]]} continue
        set gap [distance $here [center [$iterm getInst]]]
        if {$best eq "" || $gap < $best} {
            set best $gap
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set gap [distance $here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
        if {$best eq "" || $gap < $best} {
            set best $gap
        }
    }
    return $best
}

# An input port meets logic only through its port buffer, so a new input never stays on the port's
# own net while a buffered copy exists.
proc is_port_net {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

# The edits join a new input to the source net of the value it reads, ahead of its buffers. On a
# large tree that loads the source (the main reset's synchronizer went from 184 to 367 ps of
# slew), so each new input moves to the copy with a pin nearest the new cell.
proc join_nearest_copies {} {
    set moved 0
    foreach inst $::added {
        set here [center $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set best $net
            set best_gap [nearest_pin $net $here]
            set copies [lrange [buffered_copies $net] 1 end]
            if {[llength $copies] && [is_port_net $net]} {
                set best_gap ""
            }
            foreach copy $copies {
                if {[$copy getSigType] eq "CLOCK"} continue
                set gap [nearest_pin $copy $here]
                if {$gap ne "" && ($best_gap eq "" || $gap < $best_gap)} {
                    set best $copy
                    set best_gap $gap
                }
            }
            if {$best ne $net} {
                detach $iterm
                attach $iterm $best
                dict set ::touched $net 1
                dict set ::touched $best 1
                incr moved
            }
        }
    }
    return $moved
}

# Where the edits took an input port's buffer away and left no buffered copy, a new buffer takes
# the port's loads.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![dict exists $touched $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [buffered_copies $net]] > 1} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} continue
    set name eco_port_buffer_[string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
    set out [odb::dbNet_create $block ${name}_out]
    foreach iterm $loads {
        detach $iterm
        attach $iterm $out
    }
    attach [$buffer findITerm A] $net
    attach [$buffer findITerm Y] $out
    dict set insts $name $buffer
    dict set nets ${name}_out $out
    lappend added $buffer
    dict set is_added $buffer 1
    dict set touched $out 1
    puts "port buffer of [$bterm getName]: $name, [llength $loads] loads"
}

place_added
puts "inputs joined to a nearer buffered copy: [join_nearest_copies]"
place_added
puts "inputs joined to a nearer buffered copy, second pass: [join_nearest_copies]"

# clock source of a register or gate: through gates, buffers and inverters back to a port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Clock leaves below a gate or a port: nets whose loads are registers only. The walk stops at
# other gates, so an ungated leaf is never taken for a gated register, and the leaf that feeds
# the SRAM gate's buffer is never a leaf of this kind.
proc clock_leaves {source} {
    if {[dict exists $::insts $source]} {
        set start [[[inst_of $source] findITerm GCLK] getNet]
    } else {
        set start [[$::block findBTerm $source] getNet]
    }
    set leaves {}
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks {}
        set only_registers 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $cell]} {
                lappend queue [[$inst findITerm Y] getNet]
                set only_registers 0
            } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $cell] && [$iterm getMTerm] ne "NULL"
                    && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $inst
            } else {
                set only_registers 0
            }
        }
        if {$only_registers && [llength $sinks]} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}

foreach {name source} $clocks {
    set inst [inst_of $name]
    set here [center $inst]
    set best ""
    foreach leaf [clock_leaves $source] {
        lassign $leaf net sinks
        set xs 0
        set ys 0
        foreach sink $sinks {
            lassign [center $sink] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set gap [distance $here [list [expr {$xs / [llength $sinks]}] [expr {$ys / [llength $sinks]}]]]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap]
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf below $source for $name"
    }
    attach [$inst findITerm CLK] [lindex $best 0]
    dict set touched [lindex $best 0] 1
    puts "clock leaf of $name: [[lindex $best 0] getName], [format %.1f [ord::dbu_to_microns [lindex $best 1]]] um from its registers"
}

# Scan: a new register goes into a chain just ahead of the nearest register of its clock whose
# inputs the ECO changes anyway, so that no other base cell changes. Where its clock has none, it
# goes at the end of the chain whose last register is nearest, ahead of the scan output buffer.
proc scan_successor {inst} {
    set queue [list [[$inst findITerm QN] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$load getName]]} {
                return $iterm
            }
            if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                lappend queue [[$load findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc chain_of {inst} {
    for {set step 0} {$step < 100000} {incr step} {
        set next [scan_successor $inst]
        if {$next eq ""} {
            error "eco: the scan chain through [$inst getName] does not reach a scan output"
        }
        set successor [$next getInst]
        if {[regexp {^scan_out_buffer_(\d+)$} [$successor getName] -> index]} {
            return $index
        }
        set inst $successor
    }
    return ""
}

# scan input of a chain's output buffer, and the register that drives it
proc chain_ends {} {
    set ends {}
    foreach inst [$::block getInsts] {
        if {![regexp {^scan_out_buffer_(\d+)$} [$inst getName] -> index]} continue
        # back through the buffers and inverters ahead of the scan output (the 1.2 top's fabric
        # chain has nine) to the chain's last register
        set input [$inst findITerm A]
        set net [$input getNet]
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [string match SDFH* [[$driver getMaster] getName]]} break
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                error "eco: scan output $index is driven through [$driver getName], neither a buffer nor a register"
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$driver ne "" && ![string match SDFH* [[$driver getMaster] getName]]} {
            error "eco: no register found within 64 cells ahead of scan output $index"
        }
        lappend ends [list $index $input $driver]
    }
    return $ends
}

# Scan enable: the chain's neighbour may sit on a far branch of the enable tree, and a long wire
# to it breaks the slew limit there. A new register joins the branch, of those that carry the same
# enable from the same port through buffers only, whose nearest pin lies closest to it.
proc enable_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set enable_roots {}
foreach other [$block getInsts] {
    if {[dict exists $is_added $other] || ![string match SDFH* [[$other getMaster] getName]]} continue
    set net [[$other findITerm SE] getNet]
    if {$net eq "NULL" || [dict exists $enable_roots $net]} continue
    dict set enable_roots $net [enable_root $net]
}

proc nearest_enable {inst default} {
    set root [enable_root $default]
    if {$root eq ""} {
        error "eco: the scan enable [$default getName] does not come from a port through buffers"
    }
    set here [center $inst]
    set best $default
    set best_distance ""
    dict for {net net_root} $::enable_roots {
        if {$net_root ne $root} continue
        set nearest ""
        foreach iterm [$net getITerms] {
            if {[dict exists $::is_added [$iterm getInst]]} continue
            set d [distance $here [center [$iterm getInst]]]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest eq ""} continue
        if {$best_distance eq "" || $nearest < $best_distance} {
            set best $net
            set best_distance $nearest
        }
    }
    return [list $best $best_distance]
}

set chain_growth {}
set chain_tails {}
set chain_heads {}
foreach name $scans {
    set inst [inst_of $name]
    set root [clock_root [$inst findITerm CLK]]
    set here [center $inst]

    set candidates {}
    foreach other $changed_registers {
        if {![string match SDFH* [[$other getMaster] getName]]} continue
        if {[clock_root [$other findITerm CLK]] ne $root} continue
        lappend candidates [list [$other findITerm SI] [distance $here [center $other]]]
    }
    set at_end 0
    if {![llength $candidates]} {
        foreach end [chain_ends] {
            lassign $end index input last
            if {$last eq "" || [clock_root [$last findITerm CLK]] ne $root} continue
            lappend candidates [list $input [distance $here [center $last]]]
        }
        set at_end 1
    }
    if {![llength $candidates]} {
        error "eco: no scan chain of clock $root for $name"
    }
    set next [lindex [lsort -integer -index 1 $candidates] 0 0]
    if {$at_end} {
        set enable_source [lindex [lsearch -inline -index 1 [chain_ends] $next] 2]
    } else {
        set enable_source [$next getInst]
    }
    lassign [nearest_enable $inst [[$enable_source findITerm SE] getNet]] enable enable_distance
    puts "scan enable of $name: [$enable getName], [format %.1f [ord::dbu_to_microns $enable_distance]] um from its nearest pin"
    set before [$next getNet]
    if {$before eq "NULL"} {
        error "eco: the scan input ahead of $name, [[$next getInst] getName]/[[$next getMTerm] getName], has no net"
    }
    set own_out [[$inst findITerm QN] getNet]
    if {$own_out eq "NULL"} {
        set own_out [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $own_out
    }
    detach $next
    attach $next $own_out
    attach [$inst findITerm SI] $before
    attach [$inst findITerm SE] $enable
    foreach net [list $before $own_out [[$inst findITerm SE] getNet]] {
        dict set touched $net 1
    }
    set chain [chain_of $inst]
    dict incr chain_growth $chain
    if {$at_end} {
        dict set chain_tails $chain [$inst getName]
    } else {
        dict set chain_heads [[$next getInst] getName] [$inst getName]
    }
    puts "scan: $name ahead of [[$next getInst] getName] in chain $chain"
}

# chain record of the revision
set base_chains [open $::env(BASE_CHAINS)]
set chains [open $build/scan_chains.tsv w]
foreach line [split [string trimright [read $base_chains] \n] \n] {
    lassign [split $line \t] index clock count first last
    if {[dict exists $chain_growth $index]} {
        incr count [dict get $chain_growth $index]
    }
    if {[dict exists $chain_tails $index]} {
        set last [dict get $chain_tails $index]
    }
    while {[dict exists $chain_heads $first]} {
        set first [dict get $chain_heads $first]
    }
    puts $chains [join [list $index $clock $count $first $last] \t]
}
close $base_chains
close $chains

# Legalize the new cells alone: every other cell is locked for the step and gets its status back
# after it.
proc legalize_added {} {
    set status {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::is_added $inst]} continue
        dict set status $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst value} $status {
        $inst setPlacementStatus $value
    }
    check_placement -verbose
}
legalize_added

foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [$iterm getNet] 1
        }
    }
}
global_connect

# wires of every net whose pins changed go, and the router draws them again
set rerouted 0
foreach net [dict keys $touched] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "nets to route again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $build/6_1_eco_drc.rpt -verbose 1
puts "router markers: [mend_router_markers]"
puts "antenna violations: [check_antennas -report_file $build/6_1_eco_antenna.rpt]"
puts "wiring faults: [count_wiring_faults]"

# parasitics that sign-off reads, extracted from a DEF of the database as it stands
proc read_signoff_parasitics {tag} {
    set prefix $::build/6_1_eco_rc_$tag
    write_def $prefix.def
    exec env RC_DEF=$prefix.def RC_SPEF=$prefix.spef \
        $::env(OPENROAD) -no_splash -threads 1 -exit flow/extract_rc.tcl > $prefix.log 2>@1
    read_spef -corner ss $prefix.spef
    read_spef -corner ff $prefix.spef
    budgets_on_parasitics
    file delete $prefix.def
}

# Repair on the changed nets only. Every other cell and net is don't-touch for the repair, so it
# can size the ECO's own cells and buffer its own nets and nothing else; its buffers take the eco_
# prefix of the revision's other cells.
proc repair_changed_nets {setup_margin hold_margin} {
    set kept {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::is_added $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    foreach net [$::block getNets] {
        if {![dict exists $::touched $net] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    set before {}
    foreach inst [$::block getInsts] {
        dict set before $inst 1
    }

    global_route -start_incremental
    repair_eco_timing $setup_margin $hold_margin
    foreach item $kept {
        $item setDoNotTouch 0
    }

    set new 0
    foreach inst [$::block getInsts] {
        if {[dict exists $before $inst]} continue
        set name eco_[$inst getName]
        while {[$::block findInst $name] ne "NULL"} {
            append name _1
        }
        $inst rename $name
        lappend ::added $inst
        dict set ::is_added $inst 1
        incr new
    }
    foreach inst $::added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set ::touched $net 1
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
    legalize_added
    global_route -end_incremental
    detailed_route -output_drc $::build/6_1_eco_drc.rpt -verbose 1
    return $new
}

# Setup is repaired to a margin that covers the difference between the repair's reading of its own
# new wires and the next extraction; hold to a margin that keeps the new shift paths off zero.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set repaired 0
for {set round 1} {$round <= 2} {incr round} {
    read_signoff_parasitics $round
    set repaired 0
    timing_line "round $round, timing on sign-off's parasitics"
    if {$round > 1 && [worst_slack -max -corner ss] >= 0 && [worst_slack -min -corner ff] >= 0} break
    puts "round $round, cells added by the repair: [repair_changed_nets $setup_margin $hold_margin]"
    set repaired 1
}
puts "router markers after the repair: [mend_router_markers]"
puts "antenna violations after the repair: [check_antennas -report_file $build/6_1_eco_antenna.rpt]"
puts "wiring faults after the repair: [count_wiring_faults]"
if {$repaired} {
    read_signoff_parasitics final
}
timing_line "eco timing"

report_checks -path_delay min -corner ff -group_path_count 5 > $build/6_1_eco_hold_ff.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout cap slew} > $build/6_1_eco_setup_ss.rpt

# slack at the registers whose inputs changed
puts "slack at the changed registers"
foreach iterm $watched {
    set pin [sta::db_to_sta_pin $iterm]
    puts "  [[$iterm getInst] getName]/D setup [format %.1f [get_property $pin slack_max]] ps\
          hold [format %.1f [get_property $pin slack_min]] ps"
}

write_db $build/6_1_eco.odb
