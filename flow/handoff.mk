# hand-off views of both levels for each revision, from routed level builds

HANDOFF = $(BUILD)/handoff
HANDOFF_REVISIONS ?= base eco
HANDOFF_LEVELS = wdec_slice wdec
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift

# level builds of each revision
HANDOFF_SLICE_base ?= $(BUILD)/wdec_slice
HANDOFF_TOP_base ?= $(BUILD)/wdec
HANDOFF_SLICE_eco ?= $(BUILD)/wdec_slice_eco1
HANDOFF_TOP_eco ?= $(BUILD)/wdec_eco2

# the ECO revision ships eco/ and the scripts that the flow names as its ECO scripts
HANDOFF_ECO_SCRIPTS ?= $(ECO_SCRIPTS)

HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_SRAM_LIB = $(LIB_DIR)/fakeram_256x64.lib
HANDOFF_CHECK = python3 flow/handoff.py

.PHONY: handoff handoff-revision handoff-views handoff-eco-scripts handoff-bad

handoff:
	@for revision in $(HANDOFF_REVISIONS); do \
		$(MAKE) --no-print-directory handoff-revision REVISION=$$revision || exit 1; \
	done
	@du -sh $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF)/$(revision))

# the revision's builds must exist before anything is written for it
handoff-revision:
	@for folder in $(HANDOFF_SLICE_$(REVISION)) $(HANDOFF_TOP_$(REVISION)); do \
		[ -d "$$folder" ] || { echo "handoff: the $(REVISION) revision's build $$folder is missing"; \
			echo "  (set HANDOFF_SLICE_$(REVISION) and HANDOFF_TOP_$(REVISION), or HANDOFF_REVISIONS)"; exit 1; }; \
	done
	@$(if $(filter eco,$(REVISION)),[ -n "$(strip $(HANDOFF_ECO_SCRIPTS))" ] || \
		{ echo "handoff: no ECO scripts are named (ECO_SCRIPTS or HANDOFF_ECO_SCRIPTS)"; exit 1; })
	@$(MAKE) --no-print-directory handoff-views REVISION=$(REVISION)

ifdef REVISION
HANDOFF_OUT = $(HANDOFF)/$(REVISION)
HANDOFF_WORK = $(HANDOFF)/work/$(REVISION)

# Each source file is linked into the work folder on every run, so that a rebuilt level is seen by
# its date and no rule of the flow is asked to remake it. ASAP7 has one set of extraction rules,
# so the corners share the level's one extraction.
define level_views
$(HANDOFF_WORK)/$(1)/source/%: FORCE
	@[ -s $(2)/$$* ] || { echo "handoff: $(2)/$$* is missing or empty"; exit 1; }
	@mkdir -p $$(@D) && ln -sfn $$(abspath $(2)/$$*) $$@

$(HANDOFF_OUT)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/source/6_final.gds
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/source/6_final.v
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1)/source/6_final.spef
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).%.sdc: $(HANDOFF_CONSTRAINTS)/$(1).%.sdc $(HANDOFF_WORK)/$(1)/source/6_final.odb \
		$(HANDOFF_WORK)/$(1)/source/6_final.spef $(SDC_MACROS_$(1)) flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	SDC=$$< DB=$(HANDOFF_WORK)/$(1)/source/6_final.odb SPEF=$(HANDOFF_WORK)/$(1)/source/6_final.spef \
		MACRO_VIEWS="$(SDC_MACROS_$(1))" OUT=$$@ \
		$$(PNR) -log $(HANDOFF_WORK)/$(1)/sdc_$$*.log flow/handoff_sdc.tcl > /dev/null
endef

# constraints of each mode are written against the routed layout, so that they stand alone
SDC_MACROS_wdec_slice = $(HANDOFF_SRAM_LIB)
SDC_MACROS_wdec = $(HANDOFF_SRAM_LIB) $(HANDOFF_OUT)/wdec_slice/wdec_slice_ss.lib

$(eval $(call level_views,wdec_slice,$(HANDOFF_SLICE_$(REVISION))))
$(eval $(call level_views,wdec,$(HANDOFF_TOP_$(REVISION))))
.PRECIOUS: $(HANDOFF_WORK)/wdec_slice/source/% $(HANDOFF_WORK)/wdec/source/%

# the slice's views are those that the top was built against
$(HANDOFF_OUT)/wdec_slice/wdec_slice.lef: $(HANDOFF_WORK)/wdec_slice/source/abstract/wdec_slice.lef
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_OUT)/wdec_slice/wdec_slice_%.lib: $(HANDOFF_WORK)/wdec_slice/source/abstract/wdec_slice_%.lib
	@mkdir -p $(@D) && cp $< $@

# The top's views leave the drivers to the chip: with the SDC's driving cell on the clock port,
# the model would count that cell's delay into every arc.
$(HANDOFF_WORK)/wdec/views.sdc: $(HANDOFF_CONSTRAINTS)/wdec.func.sdc
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@ || { echo "handoff: $@ still sets a driving cell"; rm $@; exit 1; }

$(HANDOFF_OUT)/wdec/wdec_%.lib: $(HANDOFF_WORK)/wdec/source/6_final.odb $(HANDOFF_WORK)/wdec/source/6_final.spef \
		$(HANDOFF_WORK)/wdec/views.sdc $(HANDOFF_OUT)/wdec_slice/wdec_slice_%.lib flow/handoff_views.tcl
	@mkdir -p $(@D)
	LEVEL=wdec CORNER=$* DB=$< SPEF=$(HANDOFF_WORK)/wdec/source/6_final.spef SDC=$(HANDOFF_WORK)/wdec/views.sdc \
		MACRO_VIEWS="$(HANDOFF_SRAM_LIB) $(HANDOFF_OUT)/wdec_slice/wdec_slice_$*.lib" OUT=$@ \
		$(PNR) -log $(HANDOFF_WORK)/wdec/views_$*.log flow/handoff_views.tcl > /dev/null

$(HANDOFF_OUT)/wdec/wdec.lef: $(HANDOFF_WORK)/wdec/source/6_final.odb flow/handoff_lef.tcl
	@mkdir -p $(@D)
	DB=$< LEF=$@ $(PNR) -log $(HANDOFF_WORK)/wdec/lef.log flow/handoff_lef.tcl > /dev/null

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_OUT)/$(level)/$(level), \
	.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)))

# the ECO revision carries the patches and scripts that made it, copied afresh on every run
HANDOFF_ECO_FILES = $(if $(filter eco,$(REVISION)),$(wildcard eco/*) $(HANDOFF_ECO_SCRIPTS))

handoff-eco-scripts: FORCE
	@rm -rf $(HANDOFF_OUT)/eco_scripts
	@for file in $(HANDOFF_ECO_FILES); do \
		[ -f "$$file" ] || { echo "handoff: ECO script $$file is missing"; exit 1; }; \
		mkdir -p $(HANDOFF_OUT)/eco_scripts/$$(dirname $$file) && cp $$file $(HANDOFF_OUT)/eco_scripts/$$file || exit 1; \
	done

handoff-views: $(HANDOFF_VIEWS) handoff-eco-scripts
	@$(HANDOFF_CHECK) --folder $(HANDOFF_OUT) --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
		$(if $(HANDOFF_ECO_FILES),--eco-scripts $(HANDOFF_ECO_FILES))
endif

# the check on a copy of a revision's folder with one view taken out, which it must refuse
HANDOFF_BAD = $(HANDOFF)/work/bad

handoff-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@cp -al $(HANDOFF)/base/wdec_slice $(HANDOFF)/base/wdec $(HANDOFF_BAD)/
	@rm $(HANDOFF_BAD)/wdec/wdec_ff.lib
	@if $(HANDOFF_CHECK) --folder $(HANDOFF_BAD) --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) \
		--modes $(HANDOFF_MODES) > $(HANDOFF_BAD).log 2>&1; then \
		echo "handoff check passed a folder without wdec_ff.lib"; exit 1; \
	fi
	@grep "wdec_ff.lib" $(HANDOFF_BAD).log
	@echo "handoff check refused the folder without wdec_ff.lib, as it must"
