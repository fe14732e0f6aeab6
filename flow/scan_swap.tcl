set stage_input 2_1_floorplan
source flow/open_stage.tcl

# The kit's scan flops (SDFH) have QN only, like the DFFHQN that synthesis used, so each flop
# is rebuilt as its scan twin on the same nets. scan_replace is not used: it crashes on this kit.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> size flavor
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops"

write_db $::env(BUILD_DIR)/2_2_scan_swap.odb
