# commands of the own checks, included by project.mk

# four-state simulation on one thread: $(call SIMULATE,TOP,DEFINES,INCLUDE_DIRS,FILES_AND_PLUSARGS);
# netlists run with the kit's cell models and no delays
SIM_THREADS ?= 1
SIMULATE = $(POPPY) sim --threads $(SIM_THREADS) --top $(1) $(addprefix +define+,$(2)) $(addprefix +incdir+,$(3)) $(4)
SIMULATE_NETLIST = $(call SIMULATE,$(1),$(2),$(3),$(4)) -nospecify

# the RTL reference of the level, with the scan outputs taken off and the slice boxed at the top
EQUIV_LIBS = $(foreach flavor,L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)VT_SS_nldm_*.lib*))) \
	$(LIB_DIR)/fakeram_256x64.lib
EQUIV_REFERENCE = $(GATESYN) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	--remove-port scan_out -o $(EQUIV_DIR)/files/ref.v --findings $(EQUIV_DIR)/ref.findings $(RTL_FILES)

# a job for each step: every clock, scan_en held at 0; $(call EQUIV_JOB,STEP)
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1200
EQUIV_JOB = python3 tools/equivalence_job.py --step $(1) --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) \
	--threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) $(addprefix --clock ,clk $(if $(filter wdec,$(LEVEL)),hclk))

# only exit 0 is a proof; 2 (no answer) fails like a difference. The tool refuses a path
# through a symbolic link, so each step runs in the real path of its folder; $(call EQUIV_RUN,STEP)
EQUIV_RUN = (cd "$$(realpath $(EQUIV_DIR)/$(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1)

.PHONY: eqcheck
eqcheck: equivalence
