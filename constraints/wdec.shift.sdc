source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan enable held for the whole of shift mode
set_case_analysis 1 [get_ports scan_en]

# clock crossings
# The two shift clocks come from separate tester pins with no fixed phase, and every chain stays
# inside one clock, so paths between them are bounded as in functional mode.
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
# rst_n is asynchronous and reaches only the reset synchronizers. Its delay names the clock
# alone, because behind the tree a reference pin would add that register's latency to a bound
# that ignores clock latency.
set main [at_mean_arrival clk]
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 680 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ports of the main clock at half the shift period
set main_inputs [get_ports {wb_valid wb_data* wb_last eng_stall}]
set main_outputs [get_ports {wb_ready eng_valid* eng_row*}]
for {set chain 0} {$chain < 38} {incr chain} {
    lappend main_inputs [get_ports "scan_in\[$chain\]"]
    lappend main_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main -max 5000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 5000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

# ports of the fabric clock at half the shift period
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn hsel htrans* hwrite hsize* haddr* hwdata* hready scan_in[38]}]
set fabric_outputs [get_ports {hreadyout hrdata* hresp scan_out[38]}]
set_input_delay {*}$fabric -max 5000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

