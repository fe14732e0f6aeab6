# parasitics of a routed level with the kit's pattern rules and via resistances, as the sign-off
# timing reads them; the place-and-route tool's own extraction reads some long nets up to 18 ps
# lighter or 33 ps heavier (runs/top_setup_margin.rst)
source flow/lefs.tcl
read_def $::env(RC_DEF)

# cut resistance from the kit's via values (kilohm in setRC.tcl)
set tech [ord::get_db_tech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [$tech findLayer $via] setResistance [expr {1000.0 * $kilohms}]
    }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RC_SPEF)
