# one corner a session: with several loaded, every view would take the slow clock to output
set corner $::env(CORNER)
set tag [string toupper $corner]
foreach flavor {L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]
    }
}
foreach lib $::env(MACRO_LIBS_SS) {
    read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb

# the top gives the drivers: the views are written without the SDC's driving cells
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/6_final_flow.spef

set views $::env(BUILD_DIR)/abstract
write_timing_model -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
