# tool commands of the flow; the Makefile names only these variables

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM

SYNTH_EFFORT ?= medium

# synthesis: tools/synth.tcl reads its inputs from the environment
SYNTH = THREADS=$(THREADS) LIB_DIR=$(LIB_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(B)/1_synth.record.json tools/synth.tcl

# place and route: one session a stage, each script ends by writing its database
# the ECO stage also reads ECO_HOOKS
ECO_HOOKS = tools/eco_hooks.tcl
PNR = PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) PNR_HOOKS=tools/pnr_hooks.tcl ECO_HOOKS=$(ECO_HOOKS) \
	$(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit

# the testbench with its own harness, for runs outside sign-off
SIM_VERILATE ?= $(POPPY) verilate

# version record for tools/README.rst
TOOL_VERSIONS = { $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version; }
