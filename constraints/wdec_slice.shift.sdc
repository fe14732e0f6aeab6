source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable held for the whole of shift mode
set_case_analysis 1 [get_ports scan_en]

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
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# every port at half the shift period
set tester [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 5000 $inputs
set_input_delay {*}$tester -min 0 $inputs
# the top's padding of the load bus and the codebook word holds in both modes
set_input_delay {*}$tester -min 40 [get_ports {load_data* cb_*}]
set_output_delay {*}$tester -max 5000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
