source /opt/signoff/sdc.tcl

# main clock
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# the block's timing views are written with ::abstract_view set, so they leave the driver to the top
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# south edge, from the top's south strip
# Registers in the south strip beside the slice drive these pins. The top keeps half the period for
# clock to output and up to 350 um of load bus; the slice keeps the rest for its input muxes.
set south [at_mean_arrival clk]
set_input_delay {*}$south -max 340 [get_ports {rst_n load_valid load_beat start start_port*}]
set_input_delay {*}$south -min 0 [get_ports {rst_n load_valid load_beat start start_port*}]
# The load bus and the codebook word cross up to 530 um of the top through repeaters, and any
# padding they need is placed there once, before the six-way fan-out. They arrive at least 40 ps
# after the slice's mean clock at FF, and the slice gives up 70 ps of its share at SS for it.
set_input_delay {*}$south -max 410 [get_ports {load_data* cb_*}]
set_input_delay {*}$south -min 40 [get_ports {load_data* cb_*}]

# The stall copy register stands beside the pins, so its wire is short and the slice keeps
# 70% for the buffer tree to every clock-gate enable, the early SRAM gate included.
set_input_delay {*}$south -max 204 [get_ports stall]
set_input_delay {*}$south -min 0 [get_ports stall]

# north edge, to the top's crossbar
# The row register sits under the pins. The top keeps 65% for one cycle of crossbar wire
# (up to 520 um) and the 6:1 AND-OR into the port register.
set north [at_mean_arrival clk]
set_output_delay {*}$north -max 442 [get_ports {row_data* row_valid*}]
set_output_delay {*}$north -min 0 [get_ports {row_data* row_valid*}]

# scan
# scan_en is low for the whole of functional mode and its paths are timed in shift mode, so it
# is held here. Without the hold its budget cannot close: half the period outside the top, the
# top's tree, the slice's tree to 4,300 flops and the 54 ps setup of their SE pins.
set_case_analysis 0 [get_ports scan_en]

# The top keeps 15% for its scan_en tree from the middle of the row.
set_input_delay {*}$south -max 442 [get_ports scan_en]
set_input_delay {*}$south -min 0 [get_ports scan_en]
set_input_delay {*}$south -max 340 [get_ports scan_in*]
set_input_delay {*}$south -min 0 [get_ports scan_in*]
set_output_delay {*}$south -max 340 [get_ports scan_out*]
set_output_delay {*}$south -min 0 [get_ports scan_out*]
