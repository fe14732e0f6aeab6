set stage_input 3_1_global_place
source flow/open_stage.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# clock root of a register: through clock gates, buffers and inverters back to a port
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
        } elseif {[string match BUF* $cell] || [string match INV* $cell] || [string match CKINV* $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# registers in the fan-in of a data pin, through at most a few gates
proc register_fanin {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[register_fanin $input [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# registers that an output reaches through at most a few gates
proc register_fanout {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend found {*}[register_fanout $output [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers by clock domain
set domain {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    dict set domain $inst [clock_root [$inst findITerm CLK]]
    if {[string match SDFH* [$master getName]]} {
        if {[dict get $domain $inst] eq ""} {
            error "scan stitch: no clock port found for [$inst getName]"
        }
        lappend flops $inst
    }
}

# asynchronous input ports (ASYNC_INPUTS) in the fan-in of a data pin, through at most a few gates
proc async_port_fanin {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return 0
    }
    foreach port [$net getBTerms] {
        if {[$port getName] in $::env(ASYNC_INPUTS)} {
            return 1
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal] || [[[$driver getInst] getMaster] isSequential]} continue
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [async_port_fanin $input [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# A synchronizer's first stage loads from a register of another clock, or from an asynchronous
# input, and feeds one register of its own. It must be followed in its chain by that second
# stage, so that it feeds nothing else. Qualified data behind a toggle feeds more than one
# register and needs no care.
set follower {}
foreach inst $flops {
    set foreign [async_port_fanin [$inst findITerm D] 3]
    foreach source [register_fanin [$inst findITerm D] 3] {
        if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
            set foreign 1
        }
    }
    if {!$foreign} continue
    set next [lsort -unique [register_fanout [$inst findITerm QN] 3]]
    if {[llength $next] == 1 && [lindex $next 0] in $flops
        && [dict get $domain [lindex $next 0]] eq [dict get $domain $inst]} {
        dict set follower $inst [lindex $next 0]
    }
}
set seconds {}
foreach second [dict values $follower] {
    dict set seconds $second 1
}

# chains of each domain in strips from west to east, each a serpentine from south to north
set band [ord::microns_to_dbu 5.0]
set record [open $::env(BUILD_DIR)/scan_chains.tsv w]
foreach plan $::env(SCAN_PLAN) {
    lassign [split $plan :] clock first last
    set units {}
    set taken {}
    foreach inst $flops {
        if {[dict get $domain $inst] ne $clock || [dict exists $seconds $inst]} continue
        set unit [list $inst]
        dict set taken $inst 1
        while {[dict exists $follower [lindex $unit end]] && ![dict exists $taken [dict get $follower [lindex $unit end]]]} {
            lappend unit [dict get $follower [lindex $unit end]]
            dict set taken [lindex $unit end] 1
        }
        lappend units [list {*}[center $inst] $unit]
    }

    # a second stage whose first stage went elsewhere stands alone
    foreach inst $flops {
        if {[dict get $domain $inst] eq $clock && ![dict exists $taken $inst]} {
            dict set taken $inst 1
            lappend units [list {*}[center $inst] [list $inst]]
        }
    }
    set units [lsort -integer -index 0 $units]
    set chains [expr {$last - $first + 1}]
    set total [llength $units]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set index [expr {$first + $chain}]
        set strip [lrange $units [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set ordered {}
        foreach unit $strip {
            lassign $unit x y members
            set row [expr {$y / $band}]
            lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $members]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]

        # with the scan output on the south edge too, the chain climbs its west half and comes
        # down its east half
        set out_box [lindex [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBoxes] 0]
        if {[$out_box yMin] < [[$block getDieArea] yMax] / 2} {
            set half [expr {[llength $strip] / 2}]
            set west {}
            set east {}
            foreach unit [lsort -integer -index 0 $strip] {
                lassign $unit x y members
                set row [expr {$y / $band}]
                if {[llength $west] < $half} {
                    lappend west [list $row [expr {$row % 2 ? -$x : $x}] $members]
                } else {
                    lappend east [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $members]
                }
            }
            set ordered [concat \
                [lsort -integer -index 0 [lsort -integer -index 1 $west]] \
                [lsort -integer -index 0 [lsort -integer -index 1 $east]]]
        }

        # scan input through a buffer at the pin
        set port [$block findBTerm "scan_in\[$index\]"]
        set port_net [$port getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
            $port connect $port_net
        }
        set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
        set previous [odb::dbNet_create $block scan_in_buffered_$index]
        [$input_buffer findITerm A] connect $port_net
        [$input_buffer findITerm Y] connect $previous
        set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        $input_buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $input_buffer setPlacementStatus PLACED

        set count 0
        foreach unit $ordered {
            foreach inst [lindex $unit 2] {
                [$inst findITerm SI] connect $previous
                set output [$inst findITerm QN]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
                    $output connect $previous
                }
                incr count
                set tail $inst
            }
        }

        # scan output: the tie that the RTL left on the port gives way to a buffer
        set port [$block findBTerm "scan_out\[$index\]"]
        set port_net [$port getNet]
        foreach driver [$port_net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            $driver disconnect
            set used 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
        set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        [$output_buffer findITerm A] connect $previous
        [$output_buffer findITerm Y] connect $port_net
        set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        $output_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [ord::microns_to_dbu 1.0]}]
        $output_buffer setPlacementStatus PLACED

        puts $record "$index\t$clock\t$count\t[[lindex [lindex $ordered 0] 2 0] getName]\t[$tail getName]"
        puts "scan chain $index ($clock): $count flops"
    }
}
close $record

# scan enable tree: a buffer for each tile of loads, then buffers for groups of tiles, and so on
# up to the pin, so that no enable waits behind a chain of repair buffers
set enable [[$block findBTerm scan_en] getNet]
foreach load [$enable getITerms] {
    if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        set enable [[[$load getInst] findITerm Y] getNet]
    }
}

# buffers that placement's repair left on the enable go, and their loads come back to the pin
proc enable_sinks {net {inverted 0}} {
    set sinks {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $cell]} {
            set out [[$inst findITerm Y] getNet]
            lappend sinks {*}[enable_sinks $out [expr {$inverted ^ [string match INV* $cell]}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        } elseif {$inverted} {
            error "scan stitch: [$inst getName] takes the scan enable inverted"
        } else {
            lappend sinks $load
        }
    }
    return $sinks
}
foreach sink [enable_sinks $enable] {
    $sink connect $enable
}

# groups of loads split at the median of their longer side until each is small enough
proc split_groups {members most} {
    if {[llength $members] <= $most} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $most] [split_groups [lrange $sorted $half end] $most]
}

# a block's enable pin stands on its edge, far from the block's centre
proc load_point {load} {
    if {![[[$load getInst] getMaster] isBlock]} {
        return [center [$load getInst]]
    }
    set box [$load getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set level 0
set count 0
set tree_nets {}
while {1} {
    set members {}
    foreach load [$enable getITerms] {
        if {[$load isInputSignal]} {
            lappend members [list $load {*}[load_point $load]]
        }
    }
    if {[llength $members] <= 6} break
    set groups [split_groups $members [expr {$level ? 8 : 24}]]
    set master [$db findMaster [expr {$level ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]]
    foreach group $groups {
        set xs [lmap member $group {lindex $member 1}]
        set ys [lmap member $group {lindex $member 2}]
        set buffer [odb::dbInst_create $block $master scan_enable_buffer_$count]
        set net [odb::dbNet_create $block scan_enable_$count]
        incr count
        foreach member $group {
            set load [lindex $member 0]
            $load disconnect
            $load connect $net
        }
        [$buffer findITerm A] connect $enable
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        lappend tree_nets $net
    }
    puts "scan enable tree: level $level, [llength $groups] buffers"
    incr level
}

# repair may size the tree's buffers but not rebuffer above the leaves
foreach net [lrange $tree_nets [llength $groups] end] {
    set_dont_touch [get_nets [$net getName]]
}
set_dont_touch [get_nets [$enable getName]]

write_db $::env(BUILD_DIR)/3_2_scan_stitch.odb
