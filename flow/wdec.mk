DESIGN_JSON := design.json
BLACKBOXES := wdec_slice
SLICE_VIEWS := $(BUILD)/wdec_slice/abstract
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(SLICE_VIEWS)/wdec_slice_ss.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/wdec_slice.lef
MACRO_GDS := $(BUILD)/wdec_slice/6_final.gds

# floorplan
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MACRO_HALO := 3.0
# The 10 um channels between slices keep 6 um of rows, where the clock tree crosses from the south
# strip to the north; with the full halo on every side it went round through the west column.
MACRO_HALO_X := 2.0
# The load bus and the link's data cross the whole south strip, so it takes more height than the
# crossbar's strip; with 25 um it overflowed once the tile buffer grew to six entries.
SOUTH_STRIP := 32
NORTH_STRIP := 33
WEST_COLUMN := 25
# With the 1.2 slice the row is 20 um shorter than 1.1's at 10 um channels, and the strips carry
# the same wiring in less length. Channels near the plan's 12 um limit give back about half of
# it. Global route of the top swung between -1.3 and -111.3 ps at SS between channels of 12.26
# and 11.83 um, so the channel width does not decide it (runs/top_load_path.rst). The pitch is
# rounded up to the 0.432 um grid, so 11.8 gives 11.83 um between the slices.
CHANNEL := 11.8

# The load bus and the codebook word fan out to all six slices, so a source register's wire
# length is the same wherever it stands along the row, and global placement spread them from
# end to end; the farthest slice then was nearly the whole row away. A region can hold them at
# the middle of the row (flow/place_regions.tcl): the instance patterns, empty for none.
SOURCE_REGISTERS ?= u_dispatch.load_data_q* u_cdc_codebook.data_q*
SOURCE_DENSITY := 0.5
SOURCE_HEIGHT := 8

# The crossbar's selects from the slices' row_valid outputs each reach 256 word registers in all
# 16 word groups across the north strip; the repairs buffered them as chains of 20 and more
# buffers, and the top missed setup by 47 to 139 ps at SS depending on the draw. A buffer for each
# word group, placed among its group, leaves only the trunk to the repairs (flow/broadcast_buffers.tcl).
BROADCAST_GROUP := u_crossbar.g_group

# placement
PLACE_DENSITY := 0.60

# scan chains by clock: clock:first:last
SCAN_PLAN := clk:30:37 hclk:38:38
# inputs that reach registers without a clock of their own, so that a chain never ends on the
# first stage of their synchronizers
ASYNC_INPUTS := rst_n

# clock tree and repair
CTS_MAX_SKEW := 20
# Larger buffers take the north strip's long branches in fewer stages, which shortens the tree.
CTS_OPTIONS := -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
GATE_SPAN := 90
SRAM_CLOCK_LEAD :=
PORT_CLOCK_PAD := BUFx2_ASAP7_75t_L
PORT_CLOCK_PAD_LEAST := 8
HOLD_MARGIN := 5

# repairs on the routed database: hold padding off late paths, then SLVT back to LVT where setup
# has room, from the most slack down
ROUTE_ECO := flow/route_eco.tcl
# The routed repair judges the flow's own extraction, which reads the die-crossing wires up to
# 17 ps lighter than sign-off's and others up to 33 ps heavier (runs/top_rc_correlation.rst); the
# next stage repairs on sign-off's parasitics. Both keep 12 ps of setup, so that the top reaches
# its aim of 10 ps at SS; the routed repair then takes fewer cells back to LVT.
SETUP_MARGIN := 12
RC_REPAIR := 1
# the setup that the repair on sign-off's parasitics keeps (ps); in 1.1 it was 2, what the
# round's own reading of the repaired wires may differ from the next extraction
RC_MARGIN := 12
SLVT_GOAL := 30
SLVT_STEPS := 60 40 25 15

# own checks of the routed level
MAX_PORT_SKEW := 30
LEAD_LEAST := 30
LEAD_MOST := 90
MAX_BALANCE := 30
SLVT_MOST := 32
FLAT_LEAST_SLACK := 0
