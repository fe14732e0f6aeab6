source /opt/signoff/sdc.tcl

# main clock
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# clock crossings
# clk and hclk are asynchronous. Every crossing goes through a synchronizer or a held word behind a
# toggle, so each path is bounded to one main-clock period and has no hold check.
set_max_delay -ignore_clock_latency 680 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 680 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the codebook SRAM has a typical view only, so its delays take 10% each way and its own setup and
# hold checks 10% more (55 ps of hold)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports eng_*]

# main reset
# rst_n is asynchronous and reaches only the reset synchronizers, so it is bounded like a
# crossing and has no hold check. Its delay names the clock alone, because behind the tree a
# reference pin would add that register's latency to a bound that ignores clock latency.
set main [at_mean_arrival clk]
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 680 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# weight-buffer link, south
set_input_delay {*}$main -max 306 [get_ports {wb_valid wb_data* wb_last}]
set_input_delay {*}$main -min 0 [get_ports {wb_valid wb_data* wb_last}]
set_output_delay {*}$main -max 306 [get_ports wb_ready]
set_output_delay {*}$main -min 0 [get_ports wb_ready]

# engine ports, north
set_input_delay {*}$main -max 442 [get_ports eng_stall]
set_input_delay {*}$main -min 0 [get_ports eng_stall]
set_output_delay {*}$main -max 442 [get_ports {eng_valid* eng_row*}]
set_output_delay {*}$main -min 0 [get_ports {eng_valid* eng_row*}]

# AHB-Lite slave, west
# hresetn is released synchronously to hclk, so it takes the AHB budget.
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 1000 [get_ports {hresetn hsel htrans* hwrite hsize* haddr* hwdata* hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hresetn hsel htrans* hwrite hsize* haddr* hwdata* hready}]
set_output_delay {*}$fabric -max 1000 [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hrdata* hresp}]


# scan, south
# scan_en is low for the whole of functional mode and its paths are timed in shift mode, so it
# is held here. Chains 0 to 37 belong to the main clock and chain 38 to the fabric clock.
set_case_analysis 0 [get_ports scan_en]
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend main_scan_in "scan_in\[$chain\]"
    lappend main_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$main -max 340 [get_ports [concat scan_en $main_scan_in]]
set_input_delay {*}$main -min 0 [get_ports [concat scan_en $main_scan_in]]
set_output_delay {*}$main -max 340 [get_ports $main_scan_out]
set_output_delay {*}$main -min 0 [get_ports $main_scan_out]
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[38]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[38]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[38]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[38]}]
