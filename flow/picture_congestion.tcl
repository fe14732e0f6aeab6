source flow/lefs.tcl
read_def $::env(PICTURE_DEF)
set_thread_count $::env(THREADS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route

# The heat map is filled only once it is shown, and only in a session started with -gui. Its
# direction All is the larger of the horizontal and vertical usage over capacity.
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Direction All
gui::dump_heatmap Routing $::env(PICTURE_MAP)
