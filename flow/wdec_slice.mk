DESIGN_JSON := designs/wdec_slice.json
BLACKBOXES :=
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_GDS :=

# floorplan
CORE_UTILIZATION := 56
ASPECT := 2.0
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
MACRO_HALO := 2.0

# SRAM columns west to east, each south to north: lane and the side its pins face, or - for an
# empty slot; empty keeps two columns of four along the core edges. Release 1.1 had
# 0E,1E,2E/3W,4E,5E/6W,7W,- and no region. The short column now stands in the middle with its slot
# at the south end, so that the tile storage forms a T under the rotating register's taps
# (attempt 3 of runs/slice_attempts.rst).
SRAM_COLUMNS ?= 0E,1E,2E/-,3W,4E/5W,6W,7W

# placed over synthesized cell area, from the first routed three-column slice with its load bus
# padded at the top (2,837 over 2,275 um2)
PLACED_GROWTH := 1.25

# the tile storage's placement region (flow/place_regions.tcl): the density at which it is
# sized, empty for none, and the growth of the tile buffer and the window from synthesis to the
# routed slice (1,188.5 over 888.5 um2 in release 1.1's routed slice, flow/unit_groups.tcl).
# The flop arrays' nets are short and regular, so their region is sized above the placement
# density; their congestion map shows no hot spot at that fill (runs/slice_attempts.rst).
STORAGE_DENSITY ?= 0.75
# a density plan by region: the cells outside the region at this density set the outline, in
# place of CORE_UTILIZATION over all placed cells; empty for none. The wire-bound lanes stay near
# 56%.
OTHER_DENSITY ?= 0.56
STORAGE_GROWTH := 1.34

# placement
PLACE_DENSITY := 0.60

# scan chains by clock: clock:first:last
SCAN_PLAN := clk:0:4

# clock tree and repair
CTS_MAX_SKEW := 20
CTS_OPTIONS :=
GATE_SPAN := 
SRAM_CLOCK_LEAD := 65
PORT_CLOCK_PAD :=
PORT_CLOCK_PAD_LEAST :=
HOLD_MARGIN := 5

# repair on the routed database: hold padding off late paths, then SLVT back to LVT where setup
# has room, from the most slack down. With no margin the swaps took the lane hash paths, which
# ECO 1 edits, to +4.0 ps at sign-off; 10 ps keeps them at the release's aim.
ROUTE_ECO := flow/route_eco.tcl
SETUP_MARGIN := 10
SLVT_GOAL := 30
SLVT_STEPS := 60 40 25 15

# own checks of the routed level
MAX_PORT_SKEW := 30
LEAD_LEAST := 40
LEAD_MOST := 80
MAX_BALANCE := 30
SLVT_MOST := 32
