DESIGN_JSON := designs/wdec_slice.json
BLACKBOXES :=
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# floorplan
CORE_UTILIZATION := 56
ASPECT := 2.0
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
MACRO_HALO := 2.0

# placement
PLACE_DENSITY := 0.60

# scan chains by clock: clock:first:last
SCAN_PLAN := clk:0:4
