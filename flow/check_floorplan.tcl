read_db $::env(DB)
source flow/regions.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set level $::env(LEVEL)
set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc layer_level {name} {
    global tech
    [$tech findLayer $name] getRoutingLevel
}

# a case under tests/cases may spoil the loaded copy, to show that the check refuses it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# targets of the specification
set halo_least 1.0
set chain_most 1000
set limits [open signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M\d)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits_text -> top_supply_layer

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# outline
if {$level eq "wdec_slice"} {
    set ratio [expr {$die_height / $die_width}]
    result [expr {abs($ratio - 2.0) <= 0.02}] aspect "height over width [format %.3f $ratio], target 2 within 1%"

    # utilization over the core less the SRAMs and their halos, of the synthesized and of the
    # placed cells; a miss passes only under its row in the pending list
    set halo_x [expr {$::env(MACRO_HALO_X) ne "" ? $::env(MACRO_HALO_X) : $::env(MACRO_HALO)}]
    set table [region_table $block $::env(MACRO_HALO) $halo_x]
    set free 0.0
    set placed_area 0.0
    foreach region $table {
        set free [expr {$free + [lindex $region 5]}]
        set placed_area [expr {$placed_area + [lindex $region 6]}]
    }
    set synth_area [[odb::dbDoubleProperty_find $block synth_cell_area] getValue]
    set pending_path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
    set pending {}
    if {[file exists $pending_path]} {
        set handle [open $pending_path]
        foreach line [split [read $handle] \n] {
            if {[string trim $line] ne "" && ![string match #* $line]} {
                lappend pending [lindex $line 0]
            }
        }
        close $handle
    }
    foreach {kind area} [list synthesized $synth_area placed $placed_area] {
        set utilization [expr {100.0 * $area / $free}]
        set key utilization_${kind}_$level
        set detail "$kind cells [format %.1f $area] um2, [format %.1f $utilization]% of [format %.1f $free] um2\
            free, target 56%"
        if {$utilization >= 56.0} {
            result [expr {$key ni $pending}] utilization_$kind "$detail[expr {$key in $pending ? ", yet $key is listed" : ""}]"
        } elseif {$key in $pending} {
            puts "LISTED utilization_$kind: $detail, under $key in $pending_path"
        } else {
            result 0 utilization_$kind "$detail, and $pending_path does not list $key"
        }
    }
    result [expr {$::env(CORE_UTILIZATION) == 56 && $::env(ASPECT) == 2.0}] outline_settings \
        "CORE_UTILIZATION $::env(CORE_UTILIZATION), ASPECT $::env(ASPECT)"
    result [expr {100.0 * $placed_area / $free <= 75.0}] placed_utilization \
        "placed cells [format %.1f [expr {100.0 * $placed_area / $free}]]% of the free core, at most 75%"
    print_regions $table
    print_storage_region $block $::env(BUILD_DIR)/2_1_regions.tcl
} else {
    set ratio [expr {$die_width / $die_height}]
    result [expr {$ratio >= 2.5 && $ratio <= 3.5}] aspect "width over height [format %.3f $ratio], target 2.5 to 3.5"
}

# macros: orientation, place and keep-out
set halo $::env(MACRO_HALO)
set halo_x $halo
if {$::env(MACRO_HALO_X) ne ""} {
    set halo_x $::env(MACRO_HALO_X)
}
result [expr {min($halo, $halo_x) >= $halo_least}] keep_out_setting \
    "macro halo $halo um, $halo_x um east and west, at least $halo_least"
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    set west [um [$box xMin]]
    set east [um [$box xMax]]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        # pins on the master's west edge: a column at a core edge faces inwards, and a middle
        # column may face either of its channels
        if {abs($west - $core_west) < 0.001} {
            result [expr {$orient eq "MY"}] macro "$name $orient at x $west, flush with the west core edge, pins east"
        } elseif {abs($east - $core_east) < 0.001} {
            result [expr {$orient eq "R0"}] macro "$name $orient to x $east, flush with the east core edge, pins west"
        } else {
            set clear 1
            foreach other $macros {
                set box2 [$other getBBox]
                if {$other eq $inst || [um [$box2 yMax]] <= [um [$box yMin]] || [um [$box2 yMin]] >= [um [$box yMax]]} continue
                set pin_x [expr {$orient eq "R0" ? $west : $east}]
                if {$pin_x > [um [$box2 xMin]] - 2 * $halo_x && $pin_x < [um [$box2 xMax]] + 2 * $halo_x} {
                    set clear 0
                }
            }
            result [expr {$orient in {R0 MY} && $clear}] macro "$name $orient at x $west, in a middle column, pins facing a channel"
        }
    } else {
        result [expr {$orient in {R0 MY}}] macro "$name $orient, N or FN"
    }
}

# no standard cell within a macro's keep-out
set intruders 0
set margin [ord::microns_to_dbu $halo]
set margin_x [ord::microns_to_dbu $halo_x]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin_x + 1}]
    set y0 [expr {[$box yMin] - $margin + 1}]
    set x1 [expr {[$box xMax] + $margin_x - 1}]
    set y1 [expr {[$box yMax] + $margin - 1}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set other [$cell getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] keep_out "$intruders cells within the halo of a macro"

# slices in one row at equal pitch, channels of 12 um at most
if {$level eq "wdec"} {
    set slices [lsort -real -index 0 [lmap inst $macros {
        if {[[$inst getMaster] getName] ne "wdec_slice"} continue
        list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMin]]
    }]]
    result [expr {[llength $slices] == 6}] slices "[llength $slices] slices"
    set pitches {}
    for {set index 1} {$index < [llength $slices]} {incr index} {
        set gap [expr {[lindex $slices $index 0] - [lindex $slices $index-1 1]}]
        result [expr {$gap >= 0 && $gap <= 12.0}] channel "slices [expr {$index - 1}] and $index [format %.2f $gap] um apart, at most 12"
        lappend pitches [expr {[lindex $slices $index 0] - [lindex $slices $index-1 0]}]
        result [expr {abs([lindex $slices $index 2] - [lindex $slices 0 2]) < 0.001}] row "slice $index in the row of slice 0"
    }
    set spread [expr {[tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches]}]
    result [expr {$spread < 0.1}] pitch "slice pitch spread [format %.3f $spread] um"
}

# pin sides, order and layers
proc pin_place {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
}

# the side of the die that a pin's shape touches
proc edge_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc wanted_edge {level name direction} {
    # the scan outputs leave the slice beside the scan inputs, towards the top's scan pins
    if {$level eq "wdec_slice"} {
        return [expr {$direction eq "INPUT" || [string match scan_out* $name] ? "south" : "north"}]
    }
    if {[string match eng_* $name]} { return north }
    if {[string match h* $name]} { return west }
    return south
}

set misplaced 0
set high_pins 0
set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        incr misplaced
        puts "  [$bterm getName] has no pin"
        continue
    }
    incr placed_pins
    set edge [edge_of $bterm]
    set want [wanted_edge $level [$bterm getName] [$bterm getIoType]]
    if {$edge ne $want} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "  [$bterm getName] on the $edge edge, wanted $want"
        }
    }
    if {[[lindex [pin_place $bterm] 2] getRoutingLevel] > [layer_level $top_layer]} {
        incr high_pins
    }
}
result [expr {$misplaced == 0}] pin_sides "$misplaced of $placed_pins signal pins off their edge"
result [expr {$high_pins == 0}] pin_layers "$high_pins pins above $top_layer"

proc x_of {name} {
    global block
    lindex [pin_place [$block findBTerm $name]] 0
}

if {$level eq "wdec_slice"} {
    set disorder 0
    for {set bit 1} {$bit < 256} {incr bit} {
        if {[x_of "row_data\[$bit\]"] <= [x_of "row_data\[[expr {$bit - 1}]\]"]} {
            incr disorder
        }
    }
    result [expr {$disorder == 0}] pin_order "$disorder row_data bits out of word order from west to east"
} else {
    # group w holds word w of every port, groups in order from west to east
    set disorder 0
    for {set word 0} {$word < 15} {incr word} {
        set east_end 0
        set west_end 1e12
        for {set port 0} {$port < 6} {incr port} {
            for {set bit 0} {$bit < 16} {incr bit} {
                set east_end [expr {max($east_end, [x_of "eng_row\[[expr {256 * $port + 16 * $word + $bit}]\]"])}]
                set west_end [expr {min($west_end, [x_of "eng_row\[[expr {256 * $port + 16 * ($word + 1) + $bit}]\]"])}]
            }
        }
        if {$east_end >= $west_end} {
            incr disorder
        }
    }
    result [expr {$disorder == 0}] pin_order "$disorder eng_row word groups overlap the next"
}

# routing layers of the flow and of the supply
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] routing_layers \
    "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $top_layer"
set high_supply 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            }
            if {[$layer getRoutingLevel] > [layer_level $top_supply_layer]} {
                incr high_supply
            }
        }
    }
}
result [expr {$high_supply == 0}] supply_layers "$high_supply supply shapes above $top_supply_layer"

# scan chains, traced from each scan input through the SI pins
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set cell [[$inst getMaster] getName]
            if {[string match ICG* $cell]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# clocks of the registers in the fan-in of a data pin, through at most a few gates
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

proc register_clocks {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return {}
    }
    set found {}
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
            lappend found [clock_root [$inst findITerm CLK]]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[register_clocks $input [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

# SI pins and scan outputs that a net reaches, through cells of one input that repair added
# registers that an output reaches through at most a few gates
proc register_count {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return 0
    }
    set count 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential]} {
            incr count
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                incr count [register_count $output [expr {$depth - 1}]]
            }
        }
    }
    return $count
}

proc next_in_chain {net {depth 32}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {$depth > 0 && [llength [lsearch -all [lmap term [$inst getITerms] {$term isInputSignal}] 1]] == 1} {
            set out "NULL"
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    set out [$term getNet]
                }
            }
            if {$out ne "NULL"} {
                lappend found {*}[next_in_chain $out [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

set chained {}
set plan_chains 0
foreach plan $::env(SCAN_PLAN) {
    lassign [split $plan :] clock first last
    for {set index $first} {$index <= $last} {incr index} {
        incr plan_chains
        set port [$block findBTerm "scan_in\[$index\]"]
        set net [$port getNet]
        set count 0
        set clocks {}
        set ending ""
        set tail ""
        while {1} {
            set steps [next_in_chain $net]
            if {[llength $steps] != 1} {
                set ending "[llength $steps] successors after [expr {$tail eq {} ? {the input} : [$tail getName]}]"
                break
            }
            lassign [lindex $steps 0] kind object
            if {$kind eq "port"} {
                set ending [$object getName]
                break
            }
            if {[dict exists $chained $object]} {
                set ending "a loop at [$object getName]"
                break
            }
            dict set chained $object $index
            dict set clocks [clock_root [$object findITerm CLK]] 1
            set tail $object
            incr count
            set net [[$object findITerm QN] getNet]
        }
        result [expr {$ending eq "scan_out\[$index\]"}] chain_$index "$count flops from scan_in\[$index\] to $ending"
        result [expr {$count > 0 && $count <= $chain_most}] chain_${index}_length "$count flops, at most $chain_most"
        result [expr {[dict keys $clocks] eq [list $clock]}] chain_${index}_domain "clocks [dict keys $clocks], wanted $clock"
        if {$tail ne ""} {
            set foreign [lsearch -all -inline -not -exact [register_clocks [$tail findITerm D] 3] $clock]
            if {[async_port_fanin [$tail findITerm D] 3]} {
                lappend foreign asynchronous
            }
            set loads [register_count [$tail findITerm QN] 3]
            result [expr {!([llength $foreign] && $loads == 1)}] chain_${index}_end \
                "ends on [$tail getName], with data of clocks {$foreign} and $loads registers behind it"
        }
    }
}
set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
        incr unchained
    }
}
result [expr {$unchained == 0}] chains_complete "$unchained scan flops on no chain, [dict size $chained] on $plan_chains chains"
if {$level eq "wdec_slice"} {
    result [expr {$plan_chains == 5}] chain_count "$plan_chains chains, the slice has 5"
}

puts "[expr {$failures ? "FAIL" : "PASS"}] check_floorplan $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
