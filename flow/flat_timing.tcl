# flat timing across the levels: the top's routed netlist with each slice's routed netlist and
# parasitics in place of its timing view, one mode a session, setup at SS and hold at SS and FF
set mode $::env(MODE)
set slice_build $::env(SLICE_BUILD)
set top_build $::env(TOP_BUILD)

define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach flavor {L SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]
        }
    }
    read_liberty -corner $corner $::env(LIB_DIR)/fakeram_256x64.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef

read_verilog $slice_build/6_final.v
read_verilog $top_build/6_final.v
link_design wdec -hier

set ::clock_tree_built 1
read_sdc constraints/wdec.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $top_build/6_final.spef
# the slice instances, by the top's netlist
set netlist [open $top_build/6_final.v]
set slices [lmap {match name} [regexp -all -inline {\mwdec_slice\s+(\S+)\s*\(} [read $netlist]] {set name}]
close $netlist
foreach slice $slices {
    read_spef -path $slice $slice_build/6_final.spef
}

set least $::env(LEAST_SLACK)
set failures 0
puts "flat timing $mode: [llength $slices] slices"
foreach {corner kind} {ss max ss min ff min ff max} {
    set slack [worst_slack -$kind -corner $corner]
    set total [total_negative_slack -$kind -corner $corner]
    set ok [expr {$slack >= $least}]
    incr failures [expr {!$ok}]
    puts [format "  %s %s wns %.1f ps tns %.1f ps, least %s: %s" $corner \
        [expr {$kind eq "max" ? "setup" : "hold"}] $slack $total $least [expr {$ok ? "ok" : "FAIL"}]]
}
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    > $top_build/flat_$mode.setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    > $top_build/flat_$mode.hold_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 5 > $top_build/flat_$mode.hold_ss.rpt

puts "[expr {$failures ? "FAIL" : "PASS"}] flat timing $mode: $failures failed"
exit [expr {$failures ? 1 : 0}]
