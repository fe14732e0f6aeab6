# continuous integration (the README's test command, make ci) and the README's pictures

CI_OUT = $(BUILD)/ci
CI_JOBS ?= 8
LEVELS = wdec_slice wdec

.PHONY: ci ci-model ci-function ci-mutants ci-flow ci-checks pictures

ci: ci-model ci-function ci-mutants ci-flow ci-checks
	@echo "ci: every step passed"

# reference model
ci-model:
	python3 -m pytest -q model

# design description and testbench at both levels
ci-function:
	signoff run signoff/wdec_slice.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/function_wdec_slice
	signoff run signoff/wdec.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/function_wdec

# mutants drawn over the RTL of each level
ci-mutants:
	signoff run signoff/wdec_slice.toml --only mutants -j $(CI_JOBS) --out $(CI_OUT)/mutants_wdec_slice
	signoff run signoff/wdec.toml --only mutants -j $(CI_JOBS) --out $(CI_OUT)/mutants_wdec

# the flow at full size through detailed routing, slice first, then the top on the slice's views
ci-flow:
	$(MAKE) LEVEL=wdec_slice final abstract
	$(MAKE) LEVEL=wdec final

# constraints and taps, floorplan and scan targets, and slack and router markers against the
# pending list: setup after placement (hold is repaired after the clock tree), both when final
ci-checks:
	for level in $(LEVELS); do \
		$(MAKE) LEVEL=$$level early check-floorplan check-floorplan-bad || exit 1; \
		python3 flow/check_slack.py --setup-only $$level placed $(BUILD)/$$level/3_3_place.log signoff/pending || exit 1; \
		python3 flow/check_slack.py $$level final $(BUILD)/$$level/6_final.log signoff/pending || exit 1; \
	done

# layout pictures for the README, from each level's final DEF
PICTURE_RESOLUTION ?= 0.3
PICTURE_RESOLUTION_wdec ?= 0.6

pictures: doc/images/wdec_slice.png doc/images/wdec.png

doc/images/%.png: $(BUILD)/%/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(or $(PICTURE_RESOLUTION_$*),$(PICTURE_RESOLUTION)) \
		PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(wildcard $(BUILD)/wdec_slice/abstract/wdec_slice.lef)" \
		PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture_$*.log 2>&1
