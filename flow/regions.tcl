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

proc print_regions {table} {
    set free 0.0
    set cells 0.0
    puts [format "%-10s %-30s %10s %10s %7s" region "box, um" "free, um2" "cells, um2" "util"]
    foreach region $table {
        lassign $region name x0 y0 x1 y1 area cell
        set free [expr {$free + $area}]
        set cells [expr {$cells + $cell}]
        set share [expr {$area > 0 ? [format %6.1f%% [expr {100.0 * $cell / $area}]] : "-"}]
        puts [format "%-10s %-30s %10.1f %10.1f %7s" $name \
            [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1] $area $cell $share]
    }
    puts [format "%-10s %-30s %10.1f %10.1f %6.1f%%" total "" $free $cells [expr {100.0 * $cells / $free}]]
}
