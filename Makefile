LEVEL ?= wdec_slice
BUILD ?= build
THREADS ?= 8
B = $(BUILD)/$(LEVEL)

include tools/tools.mk
include flow/$(LEVEL).mk

RTL_FILES = $(shell python3 flow/design_files.py $(DESIGN_JSON))
MACRO_LIBS_SS = $(MACRO_LIBS)
MACRO_LIBS_FF = $(subst _ss.lib,_ff.lib,$(MACRO_LIBS))
STAMP = python3 flow/stamp.py

export LEVEL THREADS PLATFORM_DIR LIB_DIR MACRO_LEFS MACRO_LIBS MACRO_LIBS_SS MACRO_LIBS_FF
export CORE_UTILIZATION ASPECT MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export SOUTH_STRIP NORTH_STRIP WEST_COLUMN CHANNEL PLACE_DENSITY SCAN_PLAN
export TOP = $(LEVEL)
export BUILD_DIR = $(B)

.PHONY: synth floorplan place early check-floorplan check-floorplan-bad abstract clean-level FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_1_floorplan.odb
place: $(B)/3_3_place.odb

# each stage runs again when the content of one of its inputs changes; the stamps hold the hashes
$(B)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl constraints/$(LEVEL).func.sdc $(MACRO_LIBS) \
		BLACKBOXES="$(BLACKBOXES)" SYNTH_EFFORT=$(SYNTH_EFFORT)

$(B)/1_synth.v: $(B)/1_synth.stamp
	TOP=$(LEVEL) RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" \
	SDC=constraints/$(LEVEL).func.sdc OUT_DIR=$(B) $(SYNTH) > $(B)/1_synth.log 2>&1 \
		|| { tail -20 $(B)/1_synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(B)/1_synth.log

$(B)/2_1_floorplan.stamp: $(B)/1_synth.v FORCE
	@$(STAMP) $@ $(B)/1_synth.v flow/floorplan.tcl $(wildcard flow/floorplan*.py) \
		flow/libraries.tcl flow/pdn_$(LEVEL).tcl flow/$(LEVEL).mk constraints/$(LEVEL).func.sdc

$(B)/2_1_floorplan.odb: $(B)/2_1_floorplan.stamp
	$(PNR) -log $(B)/2_1_floorplan.log flow/floorplan.tcl > /dev/null

$(B)/2_2_scan_swap.stamp: $(B)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(B)/2_1_floorplan.odb flow/scan_swap.tcl

$(B)/2_2_scan_swap.odb: $(B)/2_2_scan_swap.stamp
	$(PNR) -log $(B)/2_2_scan_swap.log flow/scan_swap.tcl > /dev/null

$(B)/3_1_global_place.stamp: $(B)/2_2_scan_swap.odb FORCE
	@$(STAMP) $@ $(B)/2_2_scan_swap.odb flow/global_place.tcl flow/open_stage.tcl

$(B)/3_1_global_place.odb: $(B)/3_1_global_place.stamp
	$(PNR) -log $(B)/3_1_global_place.log flow/global_place.tcl > /dev/null

$(B)/3_2_scan_stitch.stamp: $(B)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $(B)/3_1_global_place.odb flow/scan_stitch.tcl

$(B)/3_2_scan_stitch.odb: $(B)/3_2_scan_stitch.stamp
	$(PNR) -log $(B)/3_2_scan_stitch.log flow/scan_stitch.tcl > /dev/null

$(B)/3_3_place.stamp: $(B)/3_2_scan_stitch.odb FORCE
	@$(STAMP) $@ $(B)/3_2_scan_stitch.odb flow/detail_place.tcl flow/open_stage.tcl

$(B)/3_3_place.odb: $(B)/3_3_place.stamp
	$(PNR) -log $(B)/3_3_place.log flow/detail_place.tcl > /dev/null
	@grep -A12 "^placed timing" $(B)/3_3_place.log

# constraints and taps of the placed design against the level's limits
early: $(B)/3_3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(B)/3_3_place.def

# floorplan and scan targets of the placed design
check-floorplan: $(B)/3_3_place.odb
	DB=$(B)/3_3_place.odb $(PNR) flow/check_floorplan.tcl

# the same check with one macro turned upside down, which it must refuse
check-floorplan-bad: $(B)/3_3_place.odb
	@if DB=$(B)/3_3_place.odb CHECK_CASE=tests/cases/floorplan_turned_macro.tcl \
		$(PNR) flow/check_floorplan.tcl > $(B)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep "^FAIL macro" $(B)/check_floorplan_bad.log
	@echo "check-floorplan refused the turned macro, as it must"

# timing views of the placed slice for the top, one corner a session
abstract: $(B)/abstract/wdec_slice.lef

$(B)/abstract/wdec_slice.lef: $(B)/3_3_place.odb flow/abstract.tcl
	@mkdir -p $(@D)
	for corner in ss tt ff; do \
		CORNER=$$corner $(PNR) -log $(B)/abstract/$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done

clean-level:
	rm -rf $(B)

FORCE:
