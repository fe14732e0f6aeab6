read_db $::env(DB)
source flow/regions.tcl

set halo $::env(MACRO_HALO)
set halo_x [expr {$::env(MACRO_HALO_X) ne "" ? $::env(MACRO_HALO_X) : $halo}]
puts "regions of $::env(DB)"
print_regions [region_table [ord::get_db_block] $halo $halo_x]
print_storage_region [ord::get_db_block] $::env(BUILD_DIR)/2_1_regions.tcl
