# continuous integration (the README's test command, make ci) and the README's pictures

CI_OUT = $(BUILD)/ci
CI_JOBS ?= 8
LEVELS = wdec_slice wdec

.PHONY: ci ci-model ci-function ci-bench ci-mutants ci-flow ci-eco ci-checks ci-verify ci-coverage pictures \
	scan-shift scan-shift-bad reset-x reset-x-bad equivalence

ci: ci-model ci-function ci-bench ci-mutants ci-coverage ci-flow ci-checks ci-verify ci-eco
	@echo "ci: every step passed"

# reference model
ci-model:
	python3 -m pytest -q model

# design description and testbench at both levels
ci-function:
	signoff run signoff/wdec_slice.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/function_wdec_slice
	signoff run signoff/wdec.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/function_wdec

# the crossing assertions over every run of the bench list, each ECO revision's bench on its RTL,
# the runs that sign-off takes as extra benches, and the reset cases
ci-bench: crossing-checks bench-eco1 bench-eco2 bench-extra bench-reset-cases

# mutants drawn over the RTL of each level
ci-mutants:
	signoff run signoff/wdec_slice.toml --only mutants -j $(CI_JOBS) --out $(CI_OUT)/mutants_wdec_slice
	signoff run signoff/wdec.toml --only mutants -j $(CI_JOBS) --out $(CI_OUT)/mutants_wdec

# the flow at full size through detailed routing, slice first, then the top on the slice's views
ci-flow:
	$(MAKE) LEVEL=wdec_slice final abstract
	$(MAKE) LEVEL=wdec final

# both ECOs as scripted stages on the routed bases, their disturbance counts (with the count's
# deliberate bad case), and their equivalence to the changed RTL and to the base outside the change
ci-eco:
	$(MAKE) eco1 eco2
	$(MAKE) eco-count eco-count-bad eco-equivalence eco-base-equivalence eco-base-equivalence-bad

# constraints and taps, floorplan and scan targets, and slack and router markers against the
# pending list: setup after placement (hold is repaired after the clock tree), both when final
ci-checks:
	for level in $(LEVELS); do \
		$(MAKE) LEVEL=$$level early check-floorplan check-floorplan-bad \
			$$([ $$level = wdec_slice ] && echo check-floorplan-unlisted) || exit 1; \
		python3 flow/check_slack.py --setup-only $$level placed $(BUILD)/$$level/3_3_place.log signoff/pending || exit 1; \
		python3 flow/check_slack.py $$level final $(BUILD)/$$level/6_final.log signoff/pending || exit 1; \
	done

# the routed netlist of each level against its RTL, once the flow has written it
ci-verify:
	for level in $(LEVELS); do \
		$(MAKE) LEVEL=$$level equivalence || exit 1; \
	done

# line and branch coverage of the testbench at both levels
ci-coverage:
	signoff run signoff/wdec_slice.toml --only coverage -j $(CI_JOBS) --out $(CI_OUT)/coverage_wdec_slice
	signoff run signoff/wdec.toml --only coverage -j $(CI_JOBS) --out $(CI_OUT)/coverage_wdec

# own checks of a built level; each writes under VERIFY_DIR and reads only the level's build
VERIFY_DIR ?= $(B)/verify
SIM_MODELS = rtl/model/ICGx1_ASAP7_75t_L.sv rtl/model/fakeram_256x64.sv
CELL_MODELS = python3 verify/cell_models.py --platform $(PLATFORM_DIR) --skip ICGx1_ASAP7_75t_L
TOP_LEVEL = $(filter wdec,$(LEVEL))

# scan shift through every chain of the routed netlist, the top with the slices' routed netlists
SCAN_DIR = $(VERIFY_DIR)/scan_shift
SCAN_BREAK =
SLICE_B ?= $(BUILD)/wdec_slice
SCAN_CROSSED_wdec_slice = 0 1
SCAN_CROSSED_wdec = 30 31

scan-shift:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@$(CELL_MODELS) $(SCAN_DIR)/cells.v
	@python3 verify/netlist_copy.py $(SCAN_BREAK) $(B)/6_final.v $(SCAN_DIR)/netlist.v
	@$(if $(TOP_LEVEL),python3 verify/netlist_copy.py $(SLICE_B)/6_final.v $(SCAN_DIR)/slice.v)
	@python3 verify/scan_chains.py --chains $(B)/scan_chains.tsv \
		$(if $(TOP_LEVEL),--slice-chains $(SLICE_B)/scan_chains.tsv) $(SCAN_DIR)
	@$(call SIMULATE_NETLIST,scan_shift_tb,$(if $(TOP_LEVEL),SCAN_TOP),$(SCAN_DIR),$(SCAN_DIR)/cells.v $(SIM_MODELS) \
		$(if $(TOP_LEVEL),$(SCAN_DIR)/slice.v) $(SCAN_DIR)/netlist.v verify/scan_shift_tb.sv) > $(SCAN_DIR)/shift.log 2>&1; \
		status=$$?; grep "^chain .*FAIL\|^scan shift" $(SCAN_DIR)/shift.log; \
		grep -q "^scan shift: all" $(SCAN_DIR)/shift.log && exit $$status; exit 1

# the same check on a copy with the scan inputs of two chains' last flops exchanged
scan-shift-bad:
	@mkdir -p $(VERIFY_DIR)
	@if $(MAKE) --no-print-directory scan-shift SCAN_DIR=$(VERIFY_DIR)/scan_shift_bad \
		SCAN_BREAK="--chains $(B)/scan_chains.tsv --swap-ends $(SCAN_CROSSED_$(LEVEL))" > $(VERIFY_DIR)/scan_shift_bad.log 2>&1; then \
		echo "scan-shift passed a netlist with chains $(SCAN_CROSSED_$(LEVEL)) crossed"; exit 1; \
	fi
	@for chain in $(SCAN_CROSSED_$(LEVEL)); do \
		grep "^chain $$chain: .*FAIL" $(VERIFY_DIR)/scan_shift_bad/shift.log || exit 1; \
	done
	@echo "scan-shift refused the netlist with chains $(SCAN_CROSSED_$(LEVEL)) crossed, as it must"

# resets at their minimum lengths from unknown registers, on the RTL, the synthesized and the
# routed netlist; the lengths come from the interface document
RESET_DIR = $(VERIFY_DIR)/reset_x
RESET_LENGTHS = $(shell python3 verify/reset_lengths.py doc/interface.rst design.json)
RESET_ORDERS_wdec_slice = main
RESET_ORDERS_wdec = both,main,fabric main,fabric fabric,main
RESET_RTL = $(RTL_FILES)
RESET_STAGES = rtl synth routed
RESET_DROPPED_wdec_slice = rtl/slice_control.sv valid_q
RESET_DROPPED_wdec = rtl/top_ingress.sv free_q

reset-x:
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@$(if $(filter synth routed,$(RESET_STAGES)),$(CELL_MODELS) $(RESET_DIR)/cells.v)
	@for stage in $(filter synth routed,$(RESET_STAGES)); do \
		netlist=$$([ $$stage = synth ] && echo 1_synth.v || echo 6_final.v); \
		python3 verify/netlist_copy.py $(B)/$$netlist $(RESET_DIR)/$$stage.v > /dev/null || exit 1; \
		$(if $(TOP_LEVEL),python3 verify/netlist_copy.py $(SLICE_B)/$$netlist $(RESET_DIR)/slice_$$stage.v > /dev/null || exit 1;) \
	done
	@failed=0; for order in $(RESET_ORDERS_$(LEVEL)); do \
		for stage in $(RESET_STAGES); do \
			if [ $$stage = rtl ]; then \
				$(call SIMULATE,reset_x_tb,$(if $(TOP_LEVEL),RESET_TOP),,$(SIM_MODELS) $(RESET_RTL) verify/reset_x_tb.sv \
					+resets=$$order $(RESET_LENGTHS)) > $(RESET_DIR)/$$stage.$$order.log 2>&1 || failed=1; \
			else \
				$(call SIMULATE_NETLIST,reset_x_tb,$(if $(TOP_LEVEL),RESET_TOP),,$(RESET_DIR)/cells.v $(SIM_MODELS) \
					$(if $(TOP_LEVEL),$(RESET_DIR)/slice_$$stage.v) $(RESET_DIR)/$$stage.v verify/reset_x_tb.sv \
					+resets=$$order $(RESET_LENGTHS)) > $(RESET_DIR)/$$stage.$$order.log 2>&1 || failed=1; \
			fi; \
			grep "reset x: " $(RESET_DIR)/$$stage.$$order.log | sed "s/^/$$stage: /"; \
			grep -q "^reset x: the resets" $(RESET_DIR)/$$stage.$$order.log || failed=1; \
		done; \
	done; exit $$failed

# the RTL check on a copy with one control register's reset removed
reset-x-bad:
	@rm -rf $(VERIFY_DIR)/reset_x_bad_rtl && mkdir -p $(VERIFY_DIR)/reset_x_bad_rtl
	@python3 verify/drop_reset.py --file $(word 1,$(RESET_DROPPED_$(LEVEL))) --register $(word 2,$(RESET_DROPPED_$(LEVEL))) \
		--folder $(VERIFY_DIR)/reset_x_bad_rtl $(RTL_FILES)
	@if $(MAKE) --no-print-directory reset-x RESET_DIR=$(VERIFY_DIR)/reset_x_bad RESET_STAGES=rtl \
		RESET_RTL="-f $(VERIFY_DIR)/reset_x_bad_rtl/files.f" > $(VERIFY_DIR)/reset_x_bad.log 2>&1; then \
		echo "reset-x passed the RTL without the reset of $(word 2,$(RESET_DROPPED_$(LEVEL)))"; exit 1; \
	fi
	@grep "^rtl: .*reset x: [0-9]* unknown" $(VERIFY_DIR)/reset_x_bad.log
	@echo "reset-x refused the RTL without the reset of $(word 2,$(RESET_DROPPED_$(LEVEL))), as it must"

# the routed netlist against the RTL, with scan held off. The direct proof finds no answer at
# the top, so there the synthesized netlist is proved against the RTL and the routed netlist
# against the synthesized one.
EQUIV_DIR = $(VERIFY_DIR)/equivalence
EQUIV_STEPS_wdec_slice = direct
EQUIV_STEPS_wdec = synthesis layout

equivalence:
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/files
	@$(EQUIV_REFERENCE) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@python3 verify/netlist_copy.py --remove-port scan_out $(B)/1_synth.v $(EQUIV_DIR)/files/synth.v > /dev/null
	@python3 verify/netlist_copy.py --remove-port scan_out $(B)/6_final.v $(EQUIV_DIR)/files/routed.v > /dev/null
	@for step in $(EQUIV_STEPS_$(LEVEL)); do \
		mkdir -p $(EQUIV_DIR)/$$step/in && ln -f $(EQUIV_DIR)/files/* $(EQUIV_DIR)/$$step/in/ || exit 1; \
		$(call EQUIV_JOB,$$step) > $(EQUIV_DIR)/$$step/job.yaml || exit 1; \
	done
	@failed=0; for step in $(EQUIV_STEPS_$(LEVEL)); do \
		start=$$(date +%s); $(call EQUIV_RUN,$$step); status=$$?; \
		tail -n 1 $(EQUIV_DIR)/$$step/run.log; \
		echo "equivalence of $(LEVEL), $$step step: exit $$status after $$(( $$(date +%s) - start )) s"; \
		[ $$status = 0 ] || failed=1; \
	done; exit $$failed

include tools/checks.mk
include tb/bench.mk

# layout pictures for the README and the plan, from the routed DEF of each level and the database
# of its clock-tree stage. They are made again on every call: a prerequisite on the stage database
# would let its stamp rule run the flow again in that build.
PICTURE_DIR ?= /tmp/wdec_pictures
PICTURE_WIDTH_wdec_slice = 1000
PICTURE_WIDTH_wdec = 1800

pictures:
	for level in $(LEVELS); do \
		$(MAKE) --no-print-directory LEVEL=$$level level-pictures || exit 1; \
	done

PICTURE_WORK = $(PICTURE_DIR)/$(LEVEL)
PICTURE_LAYOUT = $(PYTHON_EXE) flow/picture_layout.py --lef $(CELL_LEFS) $(MACRO_LEFS) --width $(PICTURE_WIDTH_$(LEVEL))
CLOCK_TREE_DEF = $(or $(wildcard $(B)/4_1_cts.def),$(PICTURE_WORK)/4_1_cts.def)

# placement by unit and clock tree
.PHONY: level-pictures
level-pictures:
	@rm -rf $(PICTURE_WORK) && mkdir -p $(PICTURE_WORK) doc/images
	$(PICTURE_LAYOUT) --def $(B)/6_final.def --units doc/images/$(LEVEL).png --clock doc/images/$(LEVEL)_clock.png \
		> $(PICTURE_WORK)/layout.log 2>&1 || { tail -20 $(PICTURE_WORK)/layout.log; exit 1; }
	@cat $(PICTURE_WORK)/layout.log

# congestion of a new global route of the clock-tree stage
	$(if $(wildcard $(B)/4_1_cts.def),,PICTURE_ODB=$(B)/4_1_cts.odb PICTURE_DEF=$(CLOCK_TREE_DEF) \
		$(PNR) flow/picture_def.tcl > $(PICTURE_WORK)/def.log 2>&1 || { tail -20 $(PICTURE_WORK)/def.log; exit 1; })
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLOCK_TREE_DEF) PICTURE_MAP=$(PICTURE_WORK)/congestion.csv \
		openroad -gui -no_splash -exit flow/picture_congestion.tcl > $(PICTURE_WORK)/congestion.log 2>&1 \
		|| { tail -20 $(PICTURE_WORK)/congestion.log; exit 1; }
	$(PICTURE_LAYOUT) --def $(CLOCK_TREE_DEF) --congestion $(PICTURE_WORK)/congestion.csv doc/images/$(LEVEL)_congestion.png \
		> $(PICTURE_WORK)/congestion_picture.log 2>&1 || { tail -20 $(PICTURE_WORK)/congestion_picture.log; exit 1; }
	@cat $(PICTURE_WORK)/congestion_picture.log

# placement by unit and congestion of one stage of a build, for run records
PICTURE_STAGE ?= 5_1_grt
PICTURE_OUT ?= $(PICTURE_DIR)/$(LEVEL)_$(PICTURE_STAGE)

.PHONY: stage-pictures
stage-pictures:
	@rm -rf $(PICTURE_WORK) && mkdir -p $(PICTURE_WORK) $(dir $(PICTURE_OUT))
	PICTURE_ODB=$(B)/$(PICTURE_STAGE).odb PICTURE_DEF=$(PICTURE_WORK)/stage.def \
		$(PNR) flow/picture_def.tcl > $(PICTURE_WORK)/def.log 2>&1 || { tail -20 $(PICTURE_WORK)/def.log; exit 1; }
	$(PICTURE_LAYOUT) --def $(PICTURE_WORK)/stage.def --units $(PICTURE_OUT)_units.png \
		> $(PICTURE_WORK)/layout.log 2>&1 || { tail -20 $(PICTURE_WORK)/layout.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_WORK)/stage.def PICTURE_MAP=$(PICTURE_WORK)/congestion.csv \
		openroad -gui -no_splash -exit flow/picture_congestion.tcl > $(PICTURE_WORK)/congestion.log 2>&1 \
		|| { tail -20 $(PICTURE_WORK)/congestion.log; exit 1; }
	$(PICTURE_LAYOUT) --def $(PICTURE_WORK)/stage.def --congestion $(PICTURE_WORK)/congestion.csv $(PICTURE_OUT)_congestion.png \
		> $(PICTURE_WORK)/congestion_picture.log 2>&1 || { tail -20 $(PICTURE_WORK)/congestion_picture.log; exit 1; }
	@cat $(PICTURE_WORK)/layout.log $(PICTURE_WORK)/congestion_picture.log

# writes met by hresetn in their data phase, and the main reset released an edge after the
# ingress port's copy (tb/reset_skew.sv forces the main synchronizer), on base and ECO 2.
# RESET_CASES_RTL and RESET_CASES_ECO can point at another tree's rtl and eco folders
RESET_CASES_RTL ?= rtl
RESET_CASES_ECO ?= eco
RESET_CASES_DIR = $(BUILD)/bench/reset-cases
RESET_CASES_SKEW = 1

.PHONY: bench-reset-cases

bench-reset-cases:
	rm -rf $(RESET_CASES_DIR)
	mkdir -p $(RESET_CASES_DIR)/base $(RESET_CASES_DIR)/eco2
	cp -r $(RESET_CASES_RTL)/. $(RESET_CASES_DIR)/eco2/rtl
	for patch in $(RESET_CASES_ECO)/eco1.patch $(RESET_CASES_ECO)/eco2.patch; do \
		log=$(RESET_CASES_DIR)/eco2/$$(basename $$patch .patch).log; \
		$(ECO_APPLY) -d $(RESET_CASES_DIR)/eco2 < $$patch > $$log 2>&1 && ! grep -q -E 'offset|fuzz' $$log \
			|| { cat $$log; echo "bench-reset-cases: $$patch does not apply cleanly"; exit 1; }; \
	done
	for revision in base eco2; do \
		folder=$(RESET_CASES_DIR)/$$revision; \
		rtl=$$([ $$revision = base ] && echo $(RESET_CASES_RTL) || echo $$folder/rtl); \
		files=$$(echo $(BENCH_SOURCES) | sed -E "s#(^| )rtl/#\1$$rtl/#g"); \
		$(SIM_VERILATE) $(BENCH_VERILATE_FLAGS) -j $(THREADS) --Mdir $$folder/obj --top-module $(BENCH_TOP) -o bench \
			-I$$rtl -Itb $$files tb/reset_skew.sv > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; exit 1; }; \
		printf '%s\n' "+test=hreset_write +seed=1 +revision=$$revision" \
			"+test=port_reset +seed=1 +main_release_skew=$(RESET_CASES_SKEW) +revision=$$revision" > $$folder/runs.txt; \
	done
	@failed=0; \
	for revision in base eco2; do \
		folder=$(RESET_CASES_DIR)/$$revision; \
		while read -r args; do \
			name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
			log="$$folder/$$name.log"; \
			start=$$(date +%s%N); \
			$$folder/obj/bench $$args +period_ns=$(BENCH_PERIOD) > "$$log" 2>&1; \
			took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
			if ! grep -q '^BENCH PASS$$' "$$log" || grep -q -E '%Error|^BENCH FAIL' "$$log"; then \
				echo "FAIL $$name: $$(grep -m1 -E '%Error|ERROR' "$$log")"; failed=1; \
			elif echo "$$args" | grep -q port_reset && ! grep -q '^reset skew: ' "$$log"; then \
				echo "FAIL $$name: the main synchronizer was never held"; failed=1; \
			elif echo "$$args" | grep -q port_reset && ! grep -q -E '^reset skew: .*wb_valid high at [1-9]' "$$log"; then \
				echo "FAIL $$name: wb_valid was never high between the two releases"; failed=1; \
			else \
				echo "pass $$name ($$took ms)"; \
			fi; \
		done < $$folder/runs.txt; \
	done; \
	if [ $$failed = 0 ]; then echo "bench-reset-cases: PASS"; else echo "bench-reset-cases: FAIL"; exit 1; fi
