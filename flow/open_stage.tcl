source flow/libraries.tcl
read_db $::env(BUILD_DIR)/$stage_input.odb
read_sdc constraints/$::env(LEVEL).func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
