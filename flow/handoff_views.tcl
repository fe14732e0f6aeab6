# one corner a session: with several loaded, every view would take the slow clock to output
set corner $::env(CORNER)
set tag [string toupper $corner]
foreach flavor {L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]
    }
}
foreach lib $::env(MACRO_VIEWS) {
    read_liberty $lib
}
read_db $::env(DB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name $::env(LEVEL)_$corner $::env(OUT)
