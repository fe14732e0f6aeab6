# placement regions for global placement: the named cells are held inside the floorplan's boxes
# and every other cell is kept out. Global placement alone uses them: each region is taken away
# before legalization, so that later buffers may stand anywhere.
#   slice: the tile storage (the tile buffer and the window, by instance name, and the flattened
#          cells that drive them, flow/unit_groups.tcl) in the south strip and its empty slots
#   top:   the load bus's and the codebook word's source registers, by instance name, at the
#          middle of the slices' row
source flow/unit_groups.tcl

proc region_fence {name boxes insts} {
    set block [ord::get_db_block]
    if {![llength $insts]} {
        error "region $name holds no cell"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set area 0.0
    foreach box $boxes {
        lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    set cells 0.0
    foreach inst $insts {
        $group addInst $inst
        set master [$inst getMaster]
        set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts [format "%s region: %d cells, %.1f um2 in %.1f um2 (%.1f%%)" $name [llength $insts] $cells $area \
        [expr {100.0 * $cells / $area}]]
    return $region
}

proc region_fence_remove {region} {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

proc storage_insts {block} {
    set insts {}
    dict for {name kind} [unit_groups $block] {
        if {$kind in {tile window}} {
            lappend insts [$block findInst $name]
        }
    }
    return $insts
}

proc pattern_insts {block patterns} {
    set insts {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend insts $inst
                break
            }
        }
    }
    return $insts
}
