source flow/lefs.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)

read_verilog $build/1_synth.v
link_design $::env(TOP)
read_sdc constraints/$::env(LEVEL).func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# what the floorplan script needs from the netlist
set block [ord::get_db_block]
set query [open $build/2_1_netlist.tsv w]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
        puts $query "macro\t[$inst getName]\t[$master getName]\t$width\t$height"
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
puts $query "cell_area\t$cell_area"

# cell area by unit of the slice (flow/unit_groups.tcl)
if {$::env(LEVEL) eq "wdec_slice"} {
    source flow/unit_groups.tcl
    dict for {kind area} [unit_areas $block [unit_groups $block]] {
        puts $query "group_area\t$kind\t$area"
    }
}
# area of the top's source registers that the floorplan gives a region of their own
if {[info exists ::env(SOURCE_REGISTERS)] && $::env(SOURCE_REGISTERS) ne ""} {
    set source_area 0.0
    set source_count 0
    foreach inst [$block getInsts] {
        foreach pattern $::env(SOURCE_REGISTERS) {
            if {[string match $pattern [$inst getName]]} {
                set master [$inst getMaster]
                set source_area [expr {$source_area + [ord::dbu_to_microns [$master getWidth]] * \
                    [ord::dbu_to_microns [$master getHeight]]}]
                incr source_count
                break
            }
        }
    }
    if {!$source_count} {
        error "no instance matches SOURCE_REGISTERS"
    }
    puts $query "source_area\t$source_area\t$source_count"
}
foreach bterm [$block getBTerms] {
    puts $query "port\t[$bterm getName]\t[$bterm getIoType]\t[$bterm getSigType]"
}
close $query

# outline, macros and pins from the data flow
puts [exec python3 flow/floorplan.py $::env(LEVEL) $build/2_1_netlist.tsv $build]
source $build/2_1_outline.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $build/2_1_macros.tcl

# the floorplan's own figures travel with the database
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# rows beside the macros are cut by the halo, and taps go every 25 um in a checkerboard
# A level may keep its macros' east and west sides closer, so that narrow channels keep rows.
set halo_x $::env(MACRO_HALO)
if {$::env(MACRO_HALO_X) ne ""} {
    set halo_x $::env(MACRO_HALO_X)
}
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x \
    -halo_width_y $::env(MACRO_HALO)

source flow/pdn_$::env(LEVEL).tcl
pdngen

# A strap that stands across the end of a macro's supply stripe would join it by a via at the very
# end, whose enclosure breaks the spacing rule of the stripe's layer. Those vias are removed; the
# strap keeps its vias onto every stripe that spans its whole width.
proc macro_stripes {inst layer} {
    set master [$inst getMaster]
    set transform [$inst getTransform]
    set stripes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend stripes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $stripes
}

proc remove_stripe_end_vias {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set stripes [macro_stripes $inst M4]
        if {![llength $stripes]} continue
        set outline [$inst getBBox]
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                set straps {}
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                foreach box [$swire getWires] {
                    if {![$box isVia]} continue
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] ne "M4"} continue
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} continue
                    set strap ""
                    foreach candidate $straps {
                        lassign $candidate x0 y0 x1 y1
                        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                            set strap $candidate
                        }
                    }
                    if {$strap eq ""} continue
                    set whole 0
                    foreach stripe $stripes {
                        lassign $stripe x0 y0 x1 y1
                        if {$y >= $y0 && $y <= $y1 && [lindex $strap 0] >= $x0 && [lindex $strap 2] <= $x1} {
                            set whole 1
                        }
                    }
                    if {!$whole} {
                        odb::dbSBox_destroy $box
                        incr removed
                    }
                }
            }
        }
    }
    return $removed
}
puts "vias removed at stripe ends: [remove_stripe_end_vias]"

source $build/2_1_pins.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

report_design_area
write_db $build/2_1_floorplan.odb
