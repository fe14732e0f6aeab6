# setup and hold at the codebook SRAMs' input pins, on sign-off's extraction of one corner
set corner $::env(CORNER)
foreach flavor {L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]
    }
}
foreach lib $::env(MACRO_LIBS_SS) {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set pins [get_pins -of_objects [get_cells -hierarchical *u_sram] -filter "direction == input"]
set delay [expr {$corner eq "FF" ? "min" : "max"}]
report_checks -path_delay $delay -to $pins -format full -digits 1 -group_path_count 1
