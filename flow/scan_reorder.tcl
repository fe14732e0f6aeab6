# scan chains in the order of the tree
# Shift paths copy QN to SI with no logic between, so at FF each one whose two flops hang on
# different clock gates needs hold buffers. The stitch has no tree to go by, so each chain is
# ordered again here, branch by branch. Its flops and both ends stay, and with them the chain
# list.

# clock cells from the root down to a register
proc clock_path {inst} {
    set net [[$inst findITerm CLK] getNet]
    set path {}
    while {[set driver [first_term $net output]] ne "NULL"} {
        set cell [$driver getInst]
        set path [linsert $path 0 [$cell getName]]
        set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return $path
}

# the flop whose scan input a net feeds, through the buffers and inverter pairs that repair may
# have put on the way
proc next_scan_flop {net {inverted 0} {depth 0}} {
    if {!$inverted} {
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI"} {
                return [$term getInst]
            }
        }
    }
    if {$depth == 8} {
        return NULL
    }
    foreach term [$net getITerms] {
        set cell [$term getInst]
        set master [[$cell getMaster] getName]
        if {![$term isInputSignal] || [string match scan_out_buffer_* [$cell getName]]} continue
        if {[string match BUF* $master]} {
            set found [next_scan_flop [[$cell findITerm Y] getNet] $inverted [expr {$depth + 1}]]
        } elseif {[string match INV* $master]} {
            set found [next_scan_flop [[$cell findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
        } else {
            continue
        }
        if {$found ne "NULL"} {
            return $found
        }
    }
    return NULL
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# registers whose data input a net reaches through at most a few gates
proc data_loads {net depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set cell [$term getInst]
        if {[$cell findITerm SI] ne "NULL"} {
            if {[[$term getMTerm] getName] eq "D"} {
                lappend found $cell
            }
        } elseif {![[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock]} {
            foreach out [$cell getITerms] {
                if {[$out isOutputSignal]} {
                    lappend found {*}[data_loads [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    lsort -unique $found
}

# key of the group that holds the flop nearest to a point
proc nearest_group {here groups} {
    set best ""
    dict for {key members} $groups {
        foreach flop $members {
            set gap [distance $here [dict get $::spot $flop]]
            if {$best eq "" || $gap < $best_gap} {
                set best $key
                set best_gap $gap
            }
        }
    }
    return $best
}

# The flops below one node of the tree, a branch at a time, with the flops on the node's own
# net as one branch. In the tree's first four levels the branches go from the latest clock to the
# earliest, so that a shift path between two of them launches later than it captures; such
# paths share little of the tree, and its variation at FF would otherwise need padding. Deeper
# down the nearest branch goes first, which keeps the chain short.
proc visit {flops depth} {
    global paths spot arrival here placed units
    set branches {}
    foreach flop $flops {
        set path [dict get $paths $flop]
        dict lappend branches [expr {[llength $path] > $depth ? [lindex $path $depth] : ""}] $flop
    }
    set ranked {}
    dict for {branch members} $branches {
        set mean [expr {[tcl::mathop::+ {*}[lmap flop $members {dict get $arrival $flop}]] / [llength $members]}]
        lappend ranked [list $mean $branch $members]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    while {[llength $ranked]} {
        set next 0
        if {$depth >= 4} {
            set candidates {}
            for {set at 0} {$at < [llength $ranked]} {incr at} {
                dict set candidates $at [lindex $ranked $at 2]
            }
            set next [nearest_group $here $candidates]
        }
        lassign [lindex $ranked $next] mean branch members
        set ranked [lreplace $ranked $next $next]
        if {$branch ne ""} {
            visit $members [expr {$depth + 1}]
            continue
        }
        set left {}
        foreach flop $members {
            dict set left $flop [list $flop]
        }
        while {[dict size $left]} {
            set flop [nearest_group $here $left]
            dict unset left $flop
            lappend placed {*}[dict get $units $flop]
            set here [dict get $spot [lindex [dict get $units $flop] end]]
        }
    }
}

set spot {}
set paths {}
set arrival {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        set box [$inst getBBox]
        dict set spot $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set paths $inst [clock_path $inst]
        dict set arrival $inst [late_arrival [$inst findITerm CLK]]
    }
}

set chains [open $::env(BUILD_DIR)/scan_chains.tsv]
set records [split [string trim [read $chains]] \n]
close $chains
set moved 0
set cut {}
foreach record $records {
    lassign [split $record \t] index clock count first last

    # the chain as stitched, from its port, since placement's repair may have replaced or removed
    # the input buffer that stitching put at the pin
    set order {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[set flop [next_scan_flop $net]] ne "NULL"} {
        lappend order $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $order] != $count || [[lindex $order 0] getName] ne $first || [[lindex $order end] getName] ne $last} {
        error "scan chain $index: found [llength $order] flops from [[lindex $order 0] getName], the list has $count from $first"
    }

    # A flop whose data feeds only the next one in the chain stays just ahead of it, because a
    # synchronizer's first stage must feed nothing but its second stage.
    set units {}
    set members {}
    for {set at 0} {$at < [llength $order]} {incr at} {
        set flop [lindex $order $at]
        lappend members $flop
        set next [lindex $order $at+1]
        if {$next ne "" && [data_loads [[$flop findITerm QN] getNet] 3] eq [list $next]} continue
        dict set units [lindex $members 0] $members
        set members {}
    }
    set heads [dict keys $units]

    # units between the two at the ends in the order of the tree
    set here [dict get $spot [lindex [dict get $units [lindex $heads 0]] end]]
    set placed [dict get $units [lindex $heads 0]]
    if {[llength $heads] > 1} {
        visit [lrange $heads 1 end-1] 0
        lappend placed {*}[dict get $units [lindex $heads end]]
    }
    if {[llength $placed] != $count} {
        error "scan chain $index: the reordered chain holds [llength $placed] flops, the list has $count"
    }

    # restitch
    for {set at 1} {$at < [llength $placed]} {incr at} {
        set flop [lindex $placed $at]
        set feed [[[lindex $placed $at-1] findITerm QN] getNet]
        set input [$flop findITerm SI]
        if {[$input getNet] eq $feed} continue
        lappend cut [[$input getNet] getName]
        $input disconnect
        $input connect $feed
        incr moved
    }
}
# buffers and inverters left without loads go, back to the flop
set cut [lsort -unique $cut]
while {[llength $cut]} {
    set net [$block findNet [lindex $cut 0]]
    set cut [lrange $cut 1 end]
    if {$net eq "NULL"} continue
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set driver [first_term $net output]
    if {[llength $loads] || [llength [$net getBTerms]] || $driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]] || [string match scan_*_buffer_* [$cell getName]]} continue
    set feed [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    if {$feed ne "NULL"} {
        lappend cut [$feed getName]
    }
}
puts "scan chains by clock leaf: $moved scan inputs moved"
