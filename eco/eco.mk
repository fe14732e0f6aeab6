# the ECO revisions' RTL: copies of rtl/ with the ECO patches applied. ECO 2's copy carries both
# patches, because the ECO 2 top is signed off on the ECO 1 slice

ECO1_RTL = $(BUILD)/eco1/rtl
ECO2_RTL = $(BUILD)/eco2/rtl
ECO_BASE_RTL = $(wildcard rtl/*.sv rtl/model/*.sv)

# a hunk that needs fuzz or an offset fails too, so a patch that no longer fits the frozen RTL
# is never applied somewhere near its place
ECO_APPLY = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

.PHONY: eco-rtl eco1-rtl eco2-rtl eco-verilate

eco-rtl: eco1-rtl eco2-rtl
eco1-rtl: $(BUILD)/eco1/rtl.stamp
eco2-rtl: $(BUILD)/eco2/rtl.stamp

$(BUILD)/eco1/rtl.stamp: $(ECO_BASE_RTL) eco/eco1.patch eco/eco.mk
	rm -rf $(ECO1_RTL) $@
	mkdir -p $(ECO1_RTL)
	cp -r rtl/. $(ECO1_RTL)
	$(ECO_APPLY) -d $(BUILD)/eco1 < eco/eco1.patch > $(BUILD)/eco1/eco1.log 2>&1 \
		&& ! grep -q -E 'offset|fuzz' $(BUILD)/eco1/eco1.log \
		|| { cat $(BUILD)/eco1/eco1.log; echo "eco1-rtl: eco/eco1.patch does not apply cleanly"; exit 1; }
	touch $@

$(BUILD)/eco2/rtl.stamp: $(ECO_BASE_RTL) eco/eco1.patch eco/eco2.patch eco/eco.mk
	rm -rf $(ECO2_RTL) $@
	mkdir -p $(ECO2_RTL)
	cp -r rtl/. $(ECO2_RTL)
	for patch in eco/eco1.patch eco/eco2.patch; do \
		log=$(BUILD)/eco2/$$(basename $$patch .patch).log; \
		$(ECO_APPLY) -d $(BUILD)/eco2 < $$patch > $$log 2>&1 \
			&& ! grep -q -E 'offset|fuzz' $$log \
			|| { cat $$log; echo "eco2-rtl: $$patch does not apply cleanly"; exit 1; }; \
	done
	touch $@

# the testbench's sources built against each patched copy, as the sign-off's bench check builds them
eco-verilate: eco-rtl
	@for revision in eco1 eco2; do \
		json=$$([ $$revision = eco1 ] && echo designs/wdec_slice_eco1.json || echo designs/wdec_eco2.json); \
		files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
			print(" ".join(d["files"] + d["bench"]["files"]))' $$json | sed -E "s#(^| )build/#\1$(BUILD)/#g"); \
		mkdir -p $(BUILD)/$$revision/bench; \
		$(SIM_VERILATE) $(BENCH_VERILATE_FLAGS) -j $(THREADS) --Mdir $(BUILD)/$$revision/bench \
			--top-module $(BENCH_TOP) -o bench -I$(BUILD)/$$revision/rtl -I$(BUILD)/$$revision/rtl/model -Itb \
			$$files > $(BUILD)/$$revision/bench/build.log 2>&1 \
			|| { tail -20 $(BUILD)/$$revision/bench/build.log; echo "eco-verilate: $$revision failed"; exit 1; }; \
		echo "eco-verilate: $$revision built"; \
	done
