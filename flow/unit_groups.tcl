# units of the slice by instance name: a register keeps its hierarchy, and a flattened cell takes
# the unit of the cells it drives, nearest first; a cell that reaches none is a port cell
proc unit_groups {block} {
    set group [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[string match u_tile_buffer.* $name]} {
            dict set group $name tile
        } elseif {[string match u_window.* $name]} {
            dict set group $name window
        } elseif {[string match u_row.* $name]} {
            dict set group $name row
        } elseif {[string first . $name] > 0} {
            dict set group $name lanes
        }
    }
    for {set pass 0} {$pass < 30} {incr pass} {
        set found {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $group $name] || [[$inst getMaster] isBlock]} continue
            set counts [dict create]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    set sink_name [[$sink getInst] getName]
                    if {[dict exists $group $sink_name]} {
                        dict incr counts [dict get $group $sink_name]
                    }
                }
            }
            if {[dict size $counts] > 0} {
                set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
                lappend found $name $best
            }
        }
        if {[llength $found] == 0} break
        foreach {name best} $found {
            dict set group $name $best
        }
    }
    return $group
}

# standard-cell area by unit; taps, end caps, fill and decap are physical only and left out
proc unit_physical {master} {
    expr {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap] ||
          [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}
}

proc unit_areas {block group} {
    set areas [dict create tile 0.0 window 0.0 row 0.0 lanes 0.0 ports 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[unit_physical $master]} continue
        set name [$inst getName]
        set kind [expr {[dict exists $group $name] ? [dict get $group $name] : "ports"}]
        dict set areas $kind [expr {[dict get $areas $kind] + \
            [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $areas
}
