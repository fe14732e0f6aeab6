# regions of a level's core around its SRAM columns, and the standard cells placed in each
# A region's free area leaves out the SRAMs and their halos, which no cell may enter. Taps and
# end caps are physical cells only and are not counted.

proc regions_um {value} {
    ord::dbu_to_microns $value
}

proc union_length {intervals} {
    set total 0.0
    set reach -1e9
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval low high
        if {$high <= $reach} continue
        set total [expr {$total + $high - max($low, $reach)}]
        set reach $high
    }
    return $total
}

# a list of {name x0 y0 x1 y1 free_um2 cell_um2}, south to north and west to east
proc region_table {block halo halo_x} {
    set core [$block getCoreArea]
    set cx0 [regions_um [$core xMin]]
    set cy0 [regions_um [$core yMin]]
    set cx1 [regions_um [$core xMax]]
    set cy1 [regions_um [$core yMax]]

    # SRAM columns by their west edge
    set columns [dict create]
    set band_low $cy1
    set band_high $cy0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [format %.3f [regions_um [$box xMin]]]
        dict lappend columns $x [list [regions_um [$box yMin]] [regions_um [$box yMax]] [regions_um [$box xMax]]]
        set band_low [expr {min($band_low, [regions_um [$box yMin]] - $halo)}]
        set band_high [expr {max($band_high, [regions_um [$box yMax]] + $halo)}]
    }
    set band_low [expr {max($band_low, $cy0)}]
    set band_high [expr {min($band_high, $cy1)}]

    set regions {}
    if {$band_low > $cy0 + 0.001} {
        lappend regions [list south $cx0 $cy0 $cx1 $band_low [expr {($cx1 - $cx0) * ($band_low - $cy0)}]]
    }
    set west $cx0
    set index 0
    foreach x [lsort -real [dict keys $columns]] {
        set boxes [dict get $columns $x]
        set x0 [expr {max($cx0, $x - $halo_x)}]
        set x1 [expr {min($cx1, [lindex $boxes 0 2] + $halo_x)}]
        if {$x0 > $west + 0.001} {
            lappend regions [list "channel $index" $west $band_low $x0 $band_high \
                [expr {($x0 - $west) * ($band_high - $band_low)}]]
        }
        incr index
        set covered [union_length [lmap box $boxes {
            list [expr {max($band_low, [lindex $box 0] - $halo)}] [expr {min($band_high, [lindex $box 1] + $halo)}]
        }]]
        lappend regions [list "column $index" $x0 $band_low $x1 $band_high \
            [expr {($x1 - $x0) * ($band_high - $band_low - $covered)}]]
        set west $x1
    }
    if {$cx1 > $west + 0.001} {
        lappend regions [list "channel $index" $west $band_low $cx1 $band_high \
            [expr {($cx1 - $west) * ($band_high - $band_low)}]]
    }
    if {$cy1 > $band_high + 0.001} {
        lappend regions [list north $cx0 $band_high $cx1 $cy1 [expr {($cx1 - $cx0) * ($cy1 - $band_high)}]]
    }

    # cells by the region that holds their centre
    set areas [lrepeat [llength $regions] 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap] ||
            [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([regions_um [$box xMin]] + [regions_um [$box xMax]]) / 2.0}]
        set y [expr {([regions_um [$box yMin]] + [regions_um [$box yMax]]) / 2.0}]
        set area [expr {[regions_um [$master getWidth]] * [regions_um [$master getHeight]]}]
        set index 0
        foreach region $regions {
            lassign $region name x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                lset areas $index [expr {[lindex $areas $index] + $area}]
                break
            }
            incr index
        }
    }
    set table {}
    foreach region $regions area $areas {
        lappend table [concat $region $area]
    }
    return $table
}

# each region's placed density, and whether it lies above the global placement density
proc print_regions {table} {
    set free 0.0
    set cells 0.0
    set density $::env(PLACE_DENSITY)
    puts [format "%-10s %-30s %10s %10s %7s  %s" region "box, um" "free, um2" "cells, um2" "util" "against $density"]
    foreach region $table {
        lassign $region name x0 y0 x1 y1 area cell
        set free [expr {$free + $area}]
        set cells [expr {$cells + $cell}]
        set share [expr {$area > 0 ? [format %6.1f%% [expr {100.0 * $cell / $area}]] : "-"}]
        set against [expr {$area > 0 ? ($cell / $area > $density ? "above" : "within") : ""}]
        puts [format "%-10s %-30s %10.1f %10.1f %7s  %s" $name \
            [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1] $area $cell $share $against]
    }
    puts [format "%-10s %-30s %10.1f %10.1f %6.1f%%" total "" $free $cells [expr {100.0 * $cells / $free}]]
}

# the tile storage's placement region of the floorplan (2_1_regions.tcl in the build), where the
# floorplan drew one: the cells whose centre lies in it, all and those of the tile storage
proc print_storage_region {block regions_file} {
    if {![file exists $regions_file]} {
        error "no region file $regions_file"
    }
    set storage_region {}
    source $regions_file
    if {![llength $storage_region]} {
        puts "storage region: none in this floorplan"
        return
    }
    source flow/unit_groups.tcl
    set groups [unit_groups $block]
    set area 0.0
    foreach box $storage_region {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set all 0.0
    set storage 0.0
    set outside 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[unit_physical $master] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([regions_um [$box xMin]] + [regions_um [$box xMax]]) / 2.0}]
        set y [expr {([regions_um [$box yMin]] + [regions_um [$box yMax]]) / 2.0}]
        set cell [expr {[regions_um [$master getWidth]] * [regions_um [$master getHeight]]}]
        set name [$inst getName]
        set own [expr {[dict exists $groups $name] && [dict get $groups $name] in {tile window}}]
        set in 0
        foreach box $storage_region {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set in 1
                break
            }
        }
        if {$in} {
            set all [expr {$all + $cell}]
            if {$own} {
                set storage [expr {$storage + $cell}]
            }
        } elseif {$own} {
            set outside [expr {$outside + $cell}]
        }
    }
    puts [format "storage region: %.1f um2, cells %.1f um2 (%.1f%%), of them tile storage %.1f um2;\
        tile storage outside it %.1f um2" $area $all [expr {100.0 * $all / $area}] $storage $outside]
}
