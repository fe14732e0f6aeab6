# slow and fast corners; macros with a single view use it at both
define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach flavor {L SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_*.lib*]
        }
    }
    foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx*DC*}
