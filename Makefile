LEVEL ?= wdec_slice
BUILD ?= build
THREADS ?= 8
CLOCK ?= clk
B = $(BUILD)/$(LEVEL)

include tools/tools.mk

# A level's settings come from its own file or the command line. A make of the other level (the
# slice's, in signoff-all and ci-flow) exports its settings, which would otherwise fill the ones
# that this level leaves unset or sets with ?= (the top lost its source-register region so).
LEVEL_SETTINGS = CORE_UTILIZATION ASPECT MACRO_HALO MACRO_HALO_X MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	SOUTH_STRIP NORTH_STRIP WEST_COLUMN CHANNEL PLACE_DENSITY SCAN_PLAN ASYNC_INPUTS SRAM_COLUMNS PLACED_GROWTH \
	CTS_MAX_SKEW CTS_OPTIONS GATE_SPAN SRAM_CLOCK_LEAD PORT_CLOCK_PAD PORT_CLOCK_PAD_LEAST HOLD_MARGIN \
	MAX_PORT_SKEW LEAD_LEAST LEAD_MOST MAX_BALANCE STORAGE_GROWTH STORAGE_DENSITY OTHER_DENSITY \
	SOURCE_REGISTERS SOURCE_DENSITY SOURCE_HEIGHT BROADCAST_GROUP BROADCAST_LEAST BROADCAST_BUFFER \
	SETUP_MARGIN SLVT_GOAL SLVT_STEPS RC_MARGIN RC_HOLD_MARGIN MACRO_LEFS MACRO_LIBS
$(foreach setting,$(LEVEL_SETTINGS),$(if $(filter environment,$(origin $(setting))),$(eval undefine $(setting))))

include flow/$(LEVEL).mk

RTL_FILES = $(shell python3 flow/design_files.py $(DESIGN_JSON))
CELL_LEFS = $(foreach flavor,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS = $(foreach flavor,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
MACRO_LIBS_SS = $(MACRO_LIBS)
MACRO_LIBS_FF = $(subst _ss.lib,_ff.lib,$(MACRO_LIBS))
MACRO_LIBS_TT = $(subst _ss.lib,_tt.lib,$(MACRO_LIBS))
STAMP = python3 flow/stamp.py
# the extraction that sign-off's timing reads, run by OpenROAD from a stage's DEF
OPENROAD ?= openroad
RC_EXTRACTION = flow/extract_rc.tcl flow/lefs.tcl
# what every stage session reads besides its own script, the macros' views among them
STAGE_COMMON = flow/open_stage.tcl flow/libraries.tcl tools/pnr_hooks.tcl $(MACRO_VIEWS)
PYTHON_EXE ?= python3
MERGE_GDS = $(PYTHON_EXE) flow/merge_gds.py

export LEVEL THREADS PLATFORM_DIR LIB_DIR MACRO_LEFS MACRO_LIBS MACRO_LIBS_SS MACRO_LIBS_FF MACRO_LIBS_TT
export CORE_UTILIZATION ASPECT MACRO_HALO MACRO_HALO_X MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ASYNC_INPUTS ?=
export SOUTH_STRIP NORTH_STRIP WEST_COLUMN CHANNEL PLACE_DENSITY SCAN_PLAN ASYNC_INPUTS SRAM_COLUMNS PLACED_GROWTH
export CTS_MAX_SKEW CTS_OPTIONS GATE_SPAN SRAM_CLOCK_LEAD PORT_CLOCK_PAD PORT_CLOCK_PAD_LEAST HOLD_MARGIN
export CLOCK MAX_PORT_SKEW LEAD_LEAST LEAD_MOST MAX_BALANCE
export STORAGE_GROWTH STORAGE_DENSITY OTHER_DENSITY SOURCE_REGISTERS SOURCE_DENSITY SOURCE_HEIGHT
BROADCAST_GROUP ?=
BROADCAST_LEAST ?= 8
BROADCAST_BUFFER ?= BUFx6f_ASAP7_75t_L
export BROADCAST_GROUP BROADCAST_LEAST BROADCAST_BUFFER
# the hold slack at FF that the repair on sign-off's parasitics keeps (ps), at a level with
# RC_REPAIR: with 0 it took a hold buffer off the top's stall input path, which has under 12 ps of
# setup, and put back only enough for its own reading, +0.6 ps, where sign-off read -0.24 ps
# (runs/top_load_path.rst)
RC_HOLD_MARGIN ?= 2
export SETUP_MARGIN SLVT_GOAL SLVT_STEPS FINAL_INPUT RC_MARGIN RC_HOLD_MARGIN OPENROAD
export TOP = $(LEVEL)
export BUILD_DIR = $(B)

.PHONY: synth floorplan place cts grt route eco final gds early sram-pin-timing check-floorplan check-floorplan-bad check-floorplan-unlisted regions abstract \
	signoff signoff-all signoff-eco eco1-checks eco2-checks release excerpts power-sources clock-report clock-report-bad slvt-share slvt-share-bad flat-timing flat-timing-bad clean-level FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_1_floorplan.odb
place: $(B)/3_3_place.odb
cts: $(B)/4_1_cts.odb
grt: $(B)/5_1_grt.odb
route: $(B)/5_2_route.odb
eco: $(B)/$(FINAL_INPUT).odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds

# each stage runs again when the content of one of its inputs changes; the stamps hold the hashes.
# Every stage times against the macros' views (at the top, the slice's), so each stage's stamp
# holds them: a new view runs the stage again even where its input database is unchanged.
MACRO_VIEWS = $(sort $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT)) $(MACRO_LEFS)

$(B)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl constraints/$(LEVEL).func.sdc $(MACRO_LIBS) \
		BLACKBOXES="$(BLACKBOXES)" SYNTH_EFFORT=$(SYNTH_EFFORT)

$(B)/1_synth.v: $(B)/1_synth.stamp
	TOP=$(LEVEL) RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" \
	SDC=constraints/$(LEVEL).func.sdc OUT_DIR=$(B) $(SYNTH) > $(B)/1_synth.log 2>&1 \
		|| { tail -20 $(B)/1_synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(B)/1_synth.log

$(B)/2_1_floorplan.stamp: $(B)/1_synth.v FORCE
	@$(STAMP) $@ $(B)/1_synth.v $(MACRO_VIEWS) flow/floorplan.tcl $(wildcard flow/floorplan*.py) \
		flow/libraries.tcl flow/pdn_$(LEVEL).tcl flow/$(LEVEL).mk constraints/$(LEVEL).func.sdc \
		flow/unit_groups.tcl SRAM_COLUMNS="$(SRAM_COLUMNS)" PLACED_GROWTH=$(PLACED_GROWTH) \
		CORE_UTILIZATION=$(CORE_UTILIZATION) STORAGE_GROWTH=$(STORAGE_GROWTH) STORAGE_DENSITY=$(STORAGE_DENSITY) \
		OTHER_DENSITY=$(OTHER_DENSITY) SOURCE_REGISTERS="$(SOURCE_REGISTERS)" SOURCE_DENSITY=$(SOURCE_DENSITY) \
		SOURCE_HEIGHT=$(SOURCE_HEIGHT)

$(B)/2_1_floorplan.odb: $(B)/2_1_floorplan.stamp
	$(PNR) -log $(B)/2_1_floorplan.log flow/floorplan.tcl > /dev/null

$(B)/2_2_scan_swap.stamp: $(B)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(B)/2_1_floorplan.odb flow/scan_swap.tcl $(STAGE_COMMON)

$(B)/2_2_scan_swap.odb: $(B)/2_2_scan_swap.stamp
	$(PNR) -log $(B)/2_2_scan_swap.log flow/scan_swap.tcl > /dev/null

$(B)/3_1_global_place.stamp: $(B)/2_2_scan_swap.odb FORCE
	@$(STAMP) $@ $(B)/2_2_scan_swap.odb flow/global_place.tcl flow/place_regions.tcl flow/unit_groups.tcl \
		flow/broadcast_buffers.tcl $(STAGE_COMMON) BROADCAST_GROUP="$(BROADCAST_GROUP)" BROADCAST_LEAST=$(BROADCAST_LEAST) \
		BROADCAST_BUFFER=$(BROADCAST_BUFFER)

$(B)/3_1_global_place.odb: $(B)/3_1_global_place.stamp
	$(PNR) -log $(B)/3_1_global_place.log flow/global_place.tcl > /dev/null

$(B)/3_2_scan_stitch.stamp: $(B)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $(B)/3_1_global_place.odb flow/scan_stitch.tcl $(STAGE_COMMON) ASYNC_INPUTS="$(ASYNC_INPUTS)"

$(B)/3_2_scan_stitch.odb: $(B)/3_2_scan_stitch.stamp
	$(PNR) -log $(B)/3_2_scan_stitch.log flow/scan_stitch.tcl > /dev/null

$(B)/3_3_place.stamp: $(B)/3_2_scan_stitch.odb FORCE
	@$(STAMP) $@ $(B)/3_2_scan_stitch.odb flow/detail_place.tcl flow/load_pins.tcl $(STAGE_COMMON)

$(B)/3_3_place.odb: $(B)/3_3_place.stamp
	$(PNR) -log $(B)/3_3_place.log flow/detail_place.tcl > /dev/null
	@grep -A12 "^placed timing" $(B)/3_3_place.log

$(B)/4_1_cts.stamp: $(B)/3_3_place.odb FORCE
	@$(STAMP) $@ $(B)/3_3_place.odb flow/clock_tree.tcl flow/scan_reorder.tcl $(STAGE_COMMON) $(wildcard flow/clock_tree_$(LEVEL).tcl) \
		CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_OPTIONS="$(CTS_OPTIONS)" GATE_SPAN=$(GATE_SPAN) SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) PORT_CLOCK_PAD=$(PORT_CLOCK_PAD) \
		PORT_CLOCK_PAD_LEAST=$(PORT_CLOCK_PAD_LEAST) HOLD_MARGIN=$(HOLD_MARGIN)

$(B)/4_1_cts.odb: $(B)/4_1_cts.stamp
	$(PNR) -log $(B)/4_1_cts.log flow/clock_tree.tcl > /dev/null
	@grep -A2 "^clock tree timing" $(B)/4_1_cts.log

$(B)/5_1_grt.stamp: $(B)/4_1_cts.odb FORCE
	@$(STAMP) $@ $(B)/4_1_cts.odb flow/global_route.tcl flow/load_pins.tcl $(STAGE_COMMON) HOLD_MARGIN=$(HOLD_MARGIN)

$(B)/5_1_grt.odb: $(B)/5_1_grt.stamp
	$(PNR) -log $(B)/5_1_grt.log flow/global_route.tcl > /dev/null
	@grep -A2 "^global route timing" $(B)/5_1_grt.log
	@grep "Overflow\|^Total  " $(B)/5_1_grt.log | tail -2

$(B)/5_2_route.stamp: $(B)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(B)/5_1_grt.odb flow/detail_route.tcl $(STAGE_COMMON) HOLD_MARGIN=$(HOLD_MARGIN)

$(B)/5_2_route.odb: $(B)/5_2_route.stamp
	$(PNR) -log $(B)/5_2_route.log flow/detail_route.tcl > /dev/null
	@grep "^router markers\|^antenna violations\|^wiring faults" $(B)/5_2_route.log
	@grep -A2 "^routed timing" $(B)/5_2_route.log

# repairs of the routed database that a level's settings name, as stages of their own
FINAL_INPUT = $(if $(RC_REPAIR),5_4_rc,$(if $(ROUTE_ECO),5_3_eco,5_2_route))

$(B)/5_3_eco.stamp: $(B)/5_2_route.odb FORCE
	@$(STAMP) $@ $(B)/5_2_route.odb $(ROUTE_ECO) $(STAGE_COMMON) HOLD_MARGIN=$(HOLD_MARGIN) \
		SETUP_MARGIN=$(SETUP_MARGIN) SLVT_GOAL=$(SLVT_GOAL) SLVT_STEPS="$(SLVT_STEPS)"

$(B)/5_3_eco.odb: $(B)/5_3_eco.stamp
	$(PNR) -log $(B)/5_3_eco.log $(ROUTE_ECO) > /dev/null
	@grep "^slvt after" $(B)/5_3_eco.log
	@grep -A2 "^eco timing" $(B)/5_3_eco.log

# setup repair on the parasitics that sign-off reads
$(B)/5_4_rc.stamp: $(B)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(B)/5_3_eco.odb flow/rc_repair.tcl $(RC_EXTRACTION) $(STAGE_COMMON) HOLD_MARGIN=$(HOLD_MARGIN) \
		RC_MARGIN=$(RC_MARGIN) RC_HOLD_MARGIN=$(RC_HOLD_MARGIN)

$(B)/5_4_rc.odb: $(B)/5_4_rc.stamp
	$(PNR) -log $(B)/5_4_rc.log flow/rc_repair.tcl > /dev/null
	@grep -A2 "^round" $(B)/5_4_rc.log

# fill, the DEF that sign-off reads, the netlist and the parasitics
$(B)/6_final.stamp: $(B)/$(FINAL_INPUT).odb FORCE
	@$(STAMP) $@ $(B)/$(FINAL_INPUT).odb flow/finish.tcl flow/load_pins.tcl $(RC_EXTRACTION) $(STAGE_COMMON)

$(B)/6_final.odb: $(B)/6_final.stamp
	$(PNR) -log $(B)/6_final.log flow/finish.tcl > /dev/null
	@grep "^router markers" $(B)/6_final.log
	@grep -A2 "^final timing" $(B)/6_final.log

# layout of the cells from the kit's GDS; the SRAM has no layout in the kit and stays a black box
$(B)/6_final.gds: $(B)/6_final.odb flow/merge_gds.py
	$(MERGE_GDS) --def $(B)/6_final.def --top $(LEVEL) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
		--gds $(CELL_GDS) --blocks $(MACRO_GDS) --empty 'fakeram_.*' $@

# the top's power sources: points on the M9 straps under each bump pad
power-sources: $(B)/6_final.odb
	python3 flow/bump_sources.py $(B)/6_final.def signoff/$(LEVEL)_power.toml

# the level's sign-off, against this build's layout; RECORD=1 writes its figures to runs/signoff.csv
SIGNOFF_FLAGS = -j $(THREADS) -D build=$(BUILD) $(if $(RECORD),--record)

signoff: $(B)/6_final.gds $(if $(filter wdec,$(LEVEL)),power-sources)
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS)

# every level from its sources, the slice first, with the sign-off run (its figures recorded) and
# the own scripts; each step runs even where an earlier one failed, and the target fails if any did
OWN_CHECKS_wdec_slice = check-floorplan clock-report slvt-share scan-shift reset-x equivalence
OWN_CHECKS_wdec = $(OWN_CHECKS_wdec_slice) flat-timing

# release: the four configurations with the release bars, where nothing may stay open and the
# figures are compared with runs/signoff.csv, which signoff-all records in runs of its own; on the
# builds that signoff-all leaves, each slice before the top that reads its run
RELEASE_CONFIGS = wdec_slice wdec wdec_slice_eco1 wdec_eco2

release:
	@failed=0; for config in $(RELEASE_CONFIGS); do \
		signoff run signoff/$$config.toml -j $(THREADS) -D build=$(BUILD) --release || failed=1; \
	done; exit $$failed

# short excerpts of the four sign-off reports, committed under runs/excerpts for review
excerpts:
	@for config in $(RELEASE_CONFIGS); do \
		python3 flow/signoff_excerpt.py $(BUILD)/signoff/$$config/report.json runs/excerpts/$$config.txt || exit 1; \
	done

signoff-all:
	@failed=0; for level in wdec_slice wdec; do \
		$(MAKE) LEVEL=$$level gds $$([ $$level = wdec_slice ] && echo abstract) || exit 1; \
		$(MAKE) LEVEL=$$level signoff RECORD=1 || failed=1; \
		for check in $(OWN_CHECKS_wdec) ; do \
			case " $(OWN_CHECKS_wdec_slice) " in *" $$check "*) ;; *) [ $$level = wdec ] || continue ;; esac; \
			$(MAKE) LEVEL=$$level $$check || failed=1; \
		done; \
	done; \
	$(MAKE) signoff-eco RECORD=1 || failed=1; \
	exit $$failed

# the ECO revision on the base's routed layouts: the ECO 1 slice, then the ECO 2 top on its views,
# each with its whole sign-off and the own checks that apply to an ECO, the ECO 2 top's flat
# timing with the ECO 1 slices among them; the power sources are the base's, since the ECOs change
# no supply
OWN_CHECKS_ECO = scan-shift clock-report slvt-share reset-x
ECO_SIGNOFF = signoff run $(SIGNOFF_FLAGS)

signoff-eco:
	@$(MAKE) eco2 || exit 1; \
	failed=0; \
	$(ECO_SIGNOFF) signoff/wdec_slice_eco1.toml || failed=1; \
	$(MAKE) eco1-checks || failed=1; \
	$(ECO_SIGNOFF) signoff/wdec_eco2.toml || failed=1; \
	$(MAKE) eco2-checks || failed=1; \
	$(MAKE) eco-count eco-count-bad eco-equivalence eco-base-equivalence || failed=1; \
	exit $$failed

# the own checks of each ECO level on its build; every check runs, and the target fails if any did
eco1-checks:
	@failed=0; for check in $(OWN_CHECKS_ECO); do \
		$(ECO1_LEVEL) $$check || failed=1; \
	done; exit $$failed

eco2-checks:
	@failed=0; for check in $(OWN_CHECKS_ECO); do \
		$(ECO2_LEVEL) SLICE_B=$(ECO1_DIR) $$check || failed=1; \
	done; \
	$(ECO2_LEVEL) FLAT_SLICE=$(ECO1_DIR) FLAT_TOP=$(ECO2_DIR) flat-timing || failed=1; \
	exit $$failed

# constraints and taps of the placed design against the level's limits
early: $(B)/3_3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(B)/3_3_place.def

# floorplan and scan targets of the routed design, its utilization included
check-floorplan: $(B)/6_final.odb
	DB=$(B)/6_final.odb $(PNR) flow/check_floorplan.tcl

# the same check with a pending list that lists no utilization miss, which it must refuse
check-floorplan-unlisted: $(B)/6_final.odb
	@if DB=$(B)/6_final.odb CHECK_PENDING=tests/cases/pending_none $(PNR) flow/check_floorplan.tcl \
		> $(B)/check_floorplan_unlisted.log 2>&1; then \
		echo "check-floorplan passed an unlisted utilization miss"; exit 1; \
	fi
	@grep "^FAIL utilization" $(B)/check_floorplan_unlisted.log
	@echo "check-floorplan refused the unlisted utilization miss, as it must"

# the same check with one macro turned upside down, which it must refuse
check-floorplan-bad: $(B)/3_3_place.odb
	@if DB=$(B)/3_3_place.odb CHECK_CASE=tests/cases/floorplan_turned_macro.tcl \
		$(PNR) flow/check_floorplan.tcl > $(B)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep "^FAIL macro" $(B)/check_floorplan_bad.log
	@echo "check-floorplan refused the turned macro, as it must"

# placed utilization of the strips, channels and columns of a stage's database
REGION_STAGE ?= 3_3_place
regions: $(B)/$(REGION_STAGE).odb
	@DB=$(B)/$(REGION_STAGE).odb $(PNR) flow/region_report.tcl | grep -A20 "^regions of"

# timing views of the routed slice for the top, one corner a session
abstract: $(B)/abstract/wdec_slice.lef

$(B)/abstract/wdec_slice.lef: $(B)/6_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	for corner in ss tt ff; do \
		CORNER=$$corner $(PNR) -log $(B)/abstract/$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done

# clock insertion, skew, port registers and SRAM lead of the routed level, one corner a session;
# at the top, the slices' registers are measured in their routed netlists beside the top's own
CLOCK_SLICE = $(if $(filter wdec,$(LEVEL)),SLICE_BUILD=$(patsubst %/abstract,%,$(SLICE_VIEWS)))
CLOCK_REPORT = DB=$(B)/6_final.odb SPEF=$(B)/6_final.spef $(CLOCK_SLICE) $(PNR) flow/clock_report.tcl

clock-report: $(B)/6_final.odb
	@failed=0; for corner in ss tt ff; do \
		CORNER=$$corner $(CLOCK_REPORT) > $(B)/clock_report_$$corner.log 2>&1 || failed=1; \
		grep -A14 "^clock report" $(B)/clock_report_$$corner.log | grep -v "^\[" ; \
	done; exit $$failed

# the same report with a port-register bound that no tree meets, which it must refuse, and at the
# top a balance bound of 1 ps
clock-report-bad: $(B)/6_final.odb
	@if CORNER=ss MAX_PORT_SKEW=0.1 $(CLOCK_REPORT) > $(B)/clock_report_bad.log 2>&1; then \
		echo "clock-report passed an impossible port-register bound"; exit 1; \
	fi
	@grep "port registers" $(B)/clock_report_bad.log
	@echo "clock-report refused the impossible bound, as it must"
	@if [ $(LEVEL) = wdec ]; then \
		if CORNER=ss MAX_BALANCE=1 $(CLOCK_REPORT) > $(B)/clock_report_bad_balance.log 2>&1; then \
			echo "clock-report passed a balance bound of 1 ps"; exit 1; \
		fi; \
		grep "own registers against" $(B)/clock_report_bad_balance.log; \
		echo "clock-report refused the balance bound of 1 ps, as it must"; \
	fi

# share of SLVT cells in the routed level
slvt-share: $(B)/6_final.odb
	python3 flow/slvt_share.py $(LEVEL) $(B)/6_final.def $(SLVT_MOST)

slvt-share-bad: $(B)/6_final.odb
	@if python3 flow/slvt_share.py $(LEVEL) $(B)/6_final.def 1; then \
		echo "slvt-share passed a ceiling of 1%"; exit 1; \
	fi
	@echo "slvt-share refused a ceiling of 1%, as it must"

# the top with every slice's own netlist and parasitics, each mode and corner a session; the
# levels' final parasitics are sign-off's extraction (runs/flat_timing_correlation.rst)
FLAT_SLICE ?= $(BUILD)/wdec_slice
FLAT_TOP ?= $(BUILD)/wdec
FLAT_TIMING = SLICE_BUILD=$(FLAT_SLICE) TOP_BUILD=$(FLAT_TOP) $(PNR) flow/flat_timing.tcl

flat-timing:
	@failed=0; for mode in func shift; do for corner in ss ff; do \
		MODE=$$mode CORNER=$$corner LEAST_SLACK=$(FLAT_LEAST_SLACK) $(FLAT_TIMING) \
			> $(FLAT_TOP)/flat_$$mode.$$corner.log 2>&1 || failed=1; \
		grep -A2 "^flat timing" $(FLAT_TOP)/flat_$$mode.$$corner.log; \
	done; done; exit $$failed

flat-timing-bad:
	@if MODE=shift CORNER=ss LEAST_SLACK=1000 $(FLAT_TIMING) > $(FLAT_TOP)/flat_bad.log 2>&1; then \
		echo "flat-timing passed a least slack of 1 ns"; exit 1; \
	fi
	@grep "wns" $(FLAT_TOP)/flat_bad.log
	@echo "flat-timing refused a least slack of 1 ns, as it must"

# setup at SS and hold at FF into the codebook SRAMs' inputs, whose own checks carry the
# typical-only derate, on the parasitics of the level's sign-off run
SRAM_SPEF_DIR = $(BUILD)/signoff/$(LEVEL)/parasitics

sram-pin-timing: $(B)/6_final.odb
	@for corner in SS FF; do \
		CORNER=$$corner SPEF=$(SRAM_SPEF_DIR)/$$corner.spef $(PNR) flow/sram_pin_timing.tcl \
			> $(B)/sram_pin_timing_$$corner.log 2>&1 || { tail -5 $(B)/sram_pin_timing_$$corner.log; exit 1; }; \
		grep -E "^Endpoint|library (setup|hold) time|slack" $(B)/sram_pin_timing_$$corner.log; \
	done

clean-level:
	rm -rf $(B)

FORCE:

# continuous integration and pictures
include project.mk
-include eco/eco.mk
include flow/eco.mk
include flow/handoff.mk
include flow/outline_attempts.mk
