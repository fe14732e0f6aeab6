set mode $::env(MODE)
set corner $::env(CORNER)
set slice_build $::env(SLICE_BUILD)
set top_build $::env(TOP_BUILD)
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$top_build/6_final.spef"}]
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "$slice_build/6_final.spef"}]

# libraries of the one corner, the slice's timing view included
set tag [string toupper $corner]
foreach flavor {L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]
    }
}
read_liberty $::env(LIB_DIR)/fakeram_256x64.lib
read_liberty $slice_build/abstract/wdec_slice_$corner.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $slice_build/abstract/wdec_slice.lef

# port delays resolved on the top with the slices as timing views
# The SDC places each port delay at the register nearest the mean clock arrival. Sign-off finds
# it at one corner, with parasitics, among the top's own registers alone, so it is found here the
# same way and written out. In the flat design the slices' registers would pull the mean about
# 5 ps later.
read_verilog $top_build/6_final.v
link_design wdec
read_spef $top_spef
set ::clock_tree_built 1
read_sdc constraints/wdec.$mode.sdc
set resolved $top_build/flat_$mode.$corner.sdc
write_sdc -digits 6 $resolved

# output delays against the bare clock
# With a reference pin, this timer takes the reference's early clock arrival into an output's
# setup check and the late one into its hold check, and sign-off the other way round, some 50 ps
# apart at SS. Each output delay is therefore written against the clock itself, less the arrival
# at its reference pin that sign-off takes.
set file [open $resolved]
set lines [split [read $file] \n]
close $file
set arrivals {}
set file [open $resolved w]
foreach line $lines {
    if {[regexp {^set_output_delay .*-reference_pin} $line]} {
        if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{(.+)\}\] (\[get_ports .*)$} \
                $line -> delay clock side flags pin ports]} {
            error "unexpected output delay: $line"
        }
        if {![dict exists $arrivals $pin]} {
            with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
            if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
                error "no arrival of $clock at $pin"
            }
            dict set arrivals $pin [list $early $late]
            puts [format "output reference %s: early %.1f ps, late %.1f ps" $pin $early $late]
        }
        lassign [dict get $arrivals $pin] early late
        set arrival [expr {$side eq "max" ? $late : $early}]
        set line "set_output_delay [format %.6f [expr {$delay - $arrival}]] -clock \[get_clocks {$clock}\] -$side $flags$ports"
    }
    puts $file $line
}
close $file

# the slices' netlists and parasitics in place of their views
read_verilog $slice_build/6_final.v
link_design wdec -hier
read_sdc $resolved
set_propagated_clock [all_clocks]
read_spef $top_spef
set netlist [open $top_build/6_final.v]
set slices [lmap {match name} [regexp -all -inline {\mwdec_slice\s+(\S+)\s*\(} [read $netlist]] {set name}]
close $netlist
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

set least $::env(LEAST_SLACK)
set failures 0
puts "flat timing $mode $corner: [llength $slices] slices"
foreach kind {max min} {
    set slack [worst_slack -$kind]
    set total [total_negative_slack -$kind]
    set ok [expr {$slack >= $least}]
    incr failures [expr {!$ok}]
    puts [format "  %s %s wns %.1f ps tns %.1f ps, least %s: %s" $corner \
        [expr {$kind eq "max" ? "setup" : "hold"}] $slack $total $least [expr {$ok ? "ok" : "FAIL"}]]
}
foreach {kind check} {max setup min hold} {
    report_checks -path_delay $kind -group_path_count 5 -format full_clock_expanded \
        > $top_build/flat_$mode.${check}_$corner.rpt
    report_checks -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 \
        -no_line_splits > $top_build/flat_$mode.${check}_$corner.end.rpt
}

puts "[expr {$failures ? "FAIL" : "PASS"}] flat timing $mode $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
