DESIGN_JSON := design.json
BLACKBOXES := wdec_slice
SLICE_VIEWS := $(BUILD)/wdec_slice/abstract
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(SLICE_VIEWS)/wdec_slice_ss.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/wdec_slice.lef
MACRO_GDS := $(BUILD)/wdec_slice/6_final.gds

# floorplan
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MACRO_HALO := 5.0
SOUTH_STRIP := 25
NORTH_STRIP := 40
WEST_COLUMN := 25
CHANNEL := 10

# placement
PLACE_DENSITY := 0.60

# scan chains by clock: clock:first:last
SCAN_PLAN := clk:30:37 hclk:38:38

# clock tree and repair
CTS_MAX_SKEW := 20
CTS_OPTIONS :=
GATE_SPAN := 90
SRAM_CLOCK_LEAD :=
PORT_CLOCK_PAD := BUFx2_ASAP7_75t_L
PORT_CLOCK_PAD_LEAST := 8
HOLD_MARGIN := 5

# own checks of the routed level
MAX_PORT_SKEW := 30
LEAD_LEAST := 30
LEAD_MOST := 90
MAX_BALANCE := 30
SLVT_MOST := 32
FLAT_LEAST_SLACK := 0
