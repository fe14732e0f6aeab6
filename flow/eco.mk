# ECO revisions on the routed base layouts, each in a build folder of its own; the bases are read,
# never rebuilt. ECO 2 runs on the ECO 1 slice's views and GDS.

ECO1_BASE ?= $(BUILD)/wdec_slice
ECO2_BASE ?= $(BUILD)/wdec
ECO1_DIR = $(BUILD)/wdec_slice_eco1
ECO2_DIR = $(BUILD)/wdec_eco2
ECO_LIMIT = 150

# what the hand-off carries as the ECO scripts, besides eco/
ECO_SCRIPTS = flow/eco.mk flow/eco.py flow/eco_apply.tcl flow/eco_count.py $(ECO_HOOKS)

# the design files of a revision name build/; they follow BUILD here
ECO_FILES = $(shell python3 flow/design_files.py $(1) | sed -E 's|(^\| )build/|\1$(BUILD)/|g')
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO1_LEVEL = $(ECO_MAKE) LEVEL=wdec_slice B=$(ECO1_DIR) FINAL_INPUT=6_1_eco ECO_BASE=$(ECO1_BASE) \
	DESIGN_JSON=designs/wdec_slice_eco1.json RTL_FILES="$(call ECO_FILES,designs/wdec_slice_eco1.json)"
ECO2_LEVEL = $(ECO_MAKE) LEVEL=wdec B=$(ECO2_DIR) FINAL_INPUT=6_1_eco ECO_BASE=$(ECO2_BASE) \
	SLICE_VIEWS=$(ECO1_DIR)/abstract MACRO_GDS=$(ECO1_DIR)/6_final.gds \
	DESIGN_JSON=designs/wdec_eco2.json RTL_FILES="$(call ECO_FILES,designs/wdec_eco2.json)"

.PHONY: eco1 eco2 eco-level eco-count eco-count-level eco-count-bad eco-equivalence eco-base-equivalence eco-base-equivalence-bad eco-base-level

eco1: eco1-rtl
	$(ECO1_LEVEL) eco-level

eco2: eco1 eco2-rtl
	$(ECO2_LEVEL) eco-level

eco-level: $(B)/6_final.gds $(if $(filter wdec_slice,$(LEVEL)),$(B)/abstract/wdec_slice.lef) eco-count-level

# functional patch: the revision's synthesis against the base's, as edits of the routed netlist
ECO_LIBERTY = $(foreach flavor,L SL,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavor)VT_SS_nldm_*.lib*))

$(B)/eco.stamp: $(B)/1_synth.v FORCE
	@$(STAMP) $@ $(B)/1_synth.v $(ECO_BASE)/1_synth.v $(ECO_BASE)/6_final.v flow/eco.py MACRO_LEFS="$(MACRO_LEFS)"

$(B)/eco.edits: $(B)/eco.stamp
	python3 flow/eco.py --base $(ECO_BASE)/1_synth.v --new $(B)/1_synth.v --routed $(ECO_BASE)/6_final.v \
		--lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(ECO_LIBERTY) --edits $@ --report $(B)/eco_patch.rpt

# the edits on the base's final database, placed, stitched and routed
# The changed nets are repaired on sign-off's parasitics. Setup keeps the 2 ps that the top's own
# repair keeps for its rerouted wires; hold keeps 3 ps, because the new shift paths have no clock
# skew of their own to absorb a lighter extraction of the repair's buffers.
ECO_SETUP_MARGIN = 2
ECO_HOLD_MARGIN = 3

$(B)/6_1_eco.stamp: $(B)/eco.edits FORCE
	@$(STAMP) $@ $(B)/eco.edits $(ECO_BASE)/6_final.odb $(ECO_BASE)/scan_chains.tsv flow/eco_apply.tcl $(STAGE_COMMON) $(ECO_HOOKS) \
		$(RC_EXTRACTION) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

$(B)/6_1_eco.odb: $(B)/6_1_eco.stamp
	ln -sf $(abspath $(ECO_BASE))/6_final.odb $(B)/6_0_base.odb
	EDITS=$(B)/eco.edits BASE_CHAINS=$(ECO_BASE)/scan_chains.tsv ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(PNR) -log $(B)/6_1_eco.log flow/eco_apply.tcl > /dev/null
	@grep "^eco edits\|^port buffer\|^inputs joined\|^nets to route\|^router markers\|^antenna violations\|^wiring faults\|cells added by the repair" $(B)/6_1_eco.log
	@grep -A2 "^round\|^eco timing" $(B)/6_1_eco.log

# cells added, removed, moved or changed in master against the base layout
eco-count:
	$(ECO1_LEVEL) eco-count-level
	$(ECO2_LEVEL) eco-count-level

eco-count-level: $(B)/6_final.def
	python3 flow/eco_count.py $(ECO_BASE)/6_final.def $(B)/6_final.def --limit $(ECO_LIMIT) --list $(B)/eco_count.tsv

# the count of the slice's placed layout, before its clock tree, against its final one, which
# it must refuse
eco-count-bad:
	@if python3 flow/eco_count.py $(ECO1_BASE)/6_final.def $(ECO1_BASE)/3_3_place.def --limit $(ECO_LIMIT) \
		> $(ECO1_DIR)/eco_count_bad.log 2>&1; then \
		echo "eco-count passed a layout whose cells all moved"; exit 1; \
	fi
	@grep "^eco count" $(ECO1_DIR)/eco_count_bad.log
	@echo "eco-count refused the placed layout, as it must"

# each revision's routed netlist against its changed RTL
eco-equivalence:
	@failed=0; \
	$(ECO1_LEVEL) equivalence || failed=1; \
	$(ECO2_LEVEL) BLACKBOXES=wdec_slice equivalence || failed=1; \
	exit $$failed

# Outside the change each revision equals its base. Both routed netlists get the changed
# registers' D pins and the changed output bits cut to new inputs, the revision loses its new
# registers, and the two are compared register by register with the layout step's job.
ECO_CUT_OPTIONS =

eco-base-equivalence:
	@failed=0; \
	$(ECO1_LEVEL) EQUIV_DIR=$(ECO1_DIR)/verify/eco_base eco-base-level || failed=1; \
	$(ECO2_LEVEL) BLACKBOXES=wdec_slice EQUIV_DIR=$(ECO2_DIR)/verify/eco_base eco-base-level || failed=1; \
	exit $$failed

# the slice's compare with one changed register left whole, which it must refuse
eco-base-equivalence-bad:
	@if $(ECO1_LEVEL) EQUIV_DIR=$(ECO1_DIR)/verify/eco_base_bad ECO_CUT_OPTIONS="--uncut 1" eco-base-level \
		> $(ECO1_DIR)/eco_base_bad.log 2>&1; then \
		echo "eco-base-equivalence passed a changed register left whole"; exit 1; \
	fi
	@grep "against the base" $(ECO1_DIR)/eco_base_bad.log
	@echo "eco-base-equivalence refused the slice with one changed register left whole, as it must"

eco-base-level:
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/files $(EQUIV_DIR)/layout/in
	@$(EQUIV_REFERENCE) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@python3 flow/eco.py cut $(ECO_CUT_OPTIONS) --edits $(B)/eco.edits --report $(B)/eco_patch.rpt $(ECO_BASE)/6_final.v $(EQUIV_DIR)/files/base_cut.v
	@python3 flow/eco.py cut --drop-added $(ECO_CUT_OPTIONS) --edits $(B)/eco.edits --report $(B)/eco_patch.rpt $(B)/6_final.v $(EQUIV_DIR)/files/eco_cut.v
	@python3 verify/netlist_copy.py --remove-port scan_out $(EQUIV_DIR)/files/base_cut.v $(EQUIV_DIR)/layout/in/synth.v > /dev/null
	@python3 verify/netlist_copy.py --remove-port scan_out $(EQUIV_DIR)/files/eco_cut.v $(EQUIV_DIR)/layout/in/routed.v > /dev/null
	@ln -f $(EQUIV_DIR)/files/ref.v.boxes $(EQUIV_DIR)/layout/in/
	@$(call EQUIV_JOB,layout) > $(EQUIV_DIR)/layout/job.yaml
	@start=$$(date +%s); $(call EQUIV_RUN,layout); status=$$?; tail -n 1 $(EQUIV_DIR)/layout/run.log; \
		echo "$(LEVEL) outside the ECO against the base: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
