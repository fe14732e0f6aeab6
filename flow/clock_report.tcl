# one corner a session, as sign-off times it
set corner $::env(CORNER)
set tag [string toupper $corner]
foreach flavor {L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]
    }
}

# At the top, the slices' routed netlists and parasitics stand in place of their views, so that
# the slices' registers are measured where they are. A view gives only the earliest and latest
# tree latency, and its earliest is the SRAMs' clock, which leads the registers on purpose: the
# midpoint of the two read the 1.1 top's slice registers 20.7 ps early at SS.
set flat [expr {[info exists ::env(SLICE_BUILD)] && $::env(SLICE_BUILD) ne ""}]
foreach lib $::env(MACRO_LIBS_$tag) {
    if {$flat && [string match *wdec_slice_* [file tail $lib]]} continue
    read_liberty $lib
}
if {$flat} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    foreach flavor {L SL} {
        read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
    read_verilog [file rootname $::env(DB)].v
    read_verilog $::env(SLICE_BUILD)/6_final.v
    link_design $::env(LEVEL) -hier
} else {
    read_db $::env(DB)
}
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
set_propagated_clock [all_clocks]
# the slice instances, as the top's netlist names them
set slices {}
if {$flat} {
    set netlist [open [file rootname $::env(DB)].v]
    set slices [lmap {match name} [regexp -all -inline {\mwdec_slice\s+(\S+)\s*\(} [read $netlist]] {set name}]
    close $netlist
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    if {$flat} {
        foreach slice $slices {
            read_spef -path $slice $::env(SLICE_BUILD)/6_final.spef
        }
    }
} else {
    if {$flat} {
        error "the slices' registers are measured on routed parasitics only"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# arrival midway between early and late, as the port budgets count it
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# registers of the tree, without clock gates and macros; in the flat top, each slice's registers
# apart from the top's own
set registers {}
set block_registers {}
set clock_name $::env(CLOCK)
foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match ICG* $master]} continue
    set name [get_full_name $cell]
    if {$flat} {
        if {[string match fakeram* $master]} continue
        set owner [lindex [split $name /] 0]
        if {$owner in $slices} {
            dict lappend block_registers $owner [arrival $pin]
            continue
        }
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    dict set registers $name [arrival $pin]
}
set times [dict values $registers]
set center [mean $times]
set early [tcl::mathfunc::min {*}$times]
set late [tcl::mathfunc::max {*}$times]
set failures 0

puts "clock report $::env(LEVEL) $corner, clock $clock_name"
set first [lindex [lsort -real -stride 2 -index 1 $registers] 0]
puts [format "  registers %d, insertion %.1f / %.1f / %.1f ps (least, mean, most), skew %.1f ps" \
    [dict size $registers] $early $center $late [expr {$late - $early}]]
puts "  earliest register $first"

# registers on port paths: those that an input reaches and those that reach an output
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
        dict set port_registers $name [dict get $registers $name]
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
        dict set port_registers $name [dict get $registers $name]
    }
}
set worst 0.0
set worst_name ""
dict for {name time} $port_registers {
    if {abs($time - $center) > abs($worst)} {
        set worst [expr {$time - $center}]
        set worst_name $name
    }
}
set port_limit $::env(MAX_PORT_SKEW)
set ok [expr {abs($worst) <= $port_limit}]
incr failures [expr {!$ok}]
puts [format "  port registers %d, farthest %+.1f ps from the mean (%s), limit %.1f: %s" \
    [dict size $port_registers] $worst $worst_name $port_limit [expr {$ok ? "ok" : "FAIL"}]]

# SRAM clock pins, which lead the registers on purpose
set leads {}
foreach inst [get_cells -filter "ref_name == fakeram_256x64"] {
    if {$flat && [string first / [get_full_name $inst]] >= 0} continue
    lappend leads [expr {$center - [arrival [get_pins -of_objects $inst -filter "name == clk"]]}]
}
if {[llength $leads]} {
    set least [tcl::mathfunc::min {*}$leads]
    set most [tcl::mathfunc::max {*}$leads]
    # the lead is aimed at the slow corner and shrinks with the tree at the others
    if {$corner eq "ss"} {
        set ok [expr {$least >= $::env(LEAD_LEAST) && $most <= $::env(LEAD_MOST)}]
        incr failures [expr {!$ok}]
        set verdict [format "bounds %s to %s: %s" $::env(LEAD_LEAST) $::env(LEAD_MOST) [expr {$ok ? "ok" : "FAIL"}]]
    } else {
        set verdict "bounds at ss only"
    }
    puts [format "  SRAM clocks %d, lead over the register mean %.1f to %.1f ps, %s" \
        [llength $leads] $least $most $verdict]
}

# hardened blocks: in the flat top, the mean of their registers; with views only, the arrival at
# the clock pin plus the midpoint of the view's tree latency (an estimate, early by the SRAMs' lead)
proc view_latency {cell slew} {
    set arcs {}
    set library [get_property [get_lib_cells -of_objects $cell] library]
    set text [exec cat [get_property $library filename]]
    set index [lindex [regexp -inline {index_1\("([^"]*)"\)} [string range $text [string first "template_3)" $text] end]] 1]
    set index [split $index ,]
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
        set at [expr {[string first {values("} $text $at] + 8}]
        set values [string range $text $at [expr {[string first {"} $text $at] - 1}]]
        set values [split $values ,]
        set value [lindex $values end]
        for {set at 1} {$at < [llength $index]} {incr at} {
            if {$slew <= [lindex $index $at]} {
                set x0 [lindex $index $at-1]
                set x1 [lindex $index $at]
                set share [expr {($slew - $x0) / ($x1 - $x0)}]
                set value [expr {[lindex $values $at-1] + $share * ([lindex $values $at] - [lindex $values $at-1])}]
                break
            }
        }
        lappend arcs $value
    }
    return $arcs
}
set blocks {}
foreach slice $slices {
    set times [dict get $block_registers $slice]
    set insertion [mean $times]
    dict set blocks $slice $insertion
    puts [format "  %s: registers %d, insertion %.1f / %.1f / %.1f ps (least, mean, most)" \
        $slice [llength $times] [tcl::mathfunc::min {*}$times] $insertion [tcl::mathfunc::max {*}$times]]
}
foreach inst [expr {$flat ? {} : [get_cells -filter "ref_name == wdec_slice"]}] {
    set pin [get_pins -of_objects $inst -filter "name == clk"]
    set at [arrival $pin]
    lassign [view_latency $inst [get_property $pin slew_max]] inside_least inside_most
    set insertion [expr {$at + ($inside_least + $inside_most) / 2.0}]
    dict set blocks [get_full_name $inst] $insertion
    puts [format "  %s: clock pin %.1f ps, view %.1f to %.1f ps, registers about %.1f ps" \
        [get_full_name $inst] $at $inside_least $inside_most $insertion]
}
if {[dict size $blocks]} {
    set gap [expr {$center - [mean [dict values $blocks]]}]
    set ok [expr {abs($gap) <= $::env(MAX_BALANCE)}]
    incr failures [expr {!$ok}]
    puts [format "  own registers against the blocks' %+.1f ps, limit %s: %s" $gap $::env(MAX_BALANCE) \
        [expr {$ok ? "ok" : "FAIL"}]]
}

puts "[expr {$failures ? "FAIL" : "PASS"}] clock report $::env(LEVEL) $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
