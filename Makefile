# INSTALLED FLOW
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# TOOLS, FLOW AND MODELS
include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tests/netsim.mk
include tests/scan.mk
include tests/tap.mk
include tests/rates.mk

SIGNOFF_CONFIG = signoff/bellbird.toml

# Kit cells that the RTL instantiates (clock gates, the clock switch's OR and the reset bypass), for the simulator only.
SIM_CELLS = -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
SIGNOFF_JOBS ?= 8
TEST ?= workload
SEED ?= 1

.PHONY: ci bench bench-ci sim sims signoff signoff-only clean area-classes

# CONTINUOUS INTEGRATION
# The bench, mutants and coverage on the RTL, then the flow through placement with its checks.
ci: bench-ci flow-ci check-floorplan-fails flow-checks-fail

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff-bench

bench-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff-ci

# SIMULATION
# One run of the top-level testbench in the four-state simulator, e.g. make sim TEST=retx SEED=2
build/sim/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' rtl/bellbird_pkg.sv $(filter-out rtl/bellbird_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	    $(sort $(wildcard rtl/models/*.v)) $(SIM_CELLS) tb/bellbird_ref.sv tb/bellbird_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim: build/sim/files.f
	$(call run_simulation,build/sim/files.f,bellbird_tb,$(SEED)) +test=$(TEST) +seed=$(SEED)

# SIGN-OFF
# Rebuilds the layout from the sources, runs the sign-off command and records its figures, then makes
# the hand-off views from that run's own parasitics and report, and runs the project's own checks of
# what the command does not measure: insertion and skew, the layout targets (SLVT share, utilization,
# outline, chains), the scan shift and MBIST simulations and the reset from X on the routed netlist,
# the read-back seen failing on bad views, and pin access of the abstract. Every check runs; any
# failure fails the target.
SIGNOFF_OUT = build/signoff/bellbird
OWN_CHECKS = handoff clock-report-final check-layout scan-chains scan-sim mbist-sim mbist-fault-netlist reset-x \
	handoff-readback-fails pin-access
signoff: route
	@mkdir -p build/own-checks
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check HANDOFF_SIGNOFF=$(SIGNOFF_OUT) > build/own-checks/$$check.log 2>&1; \
	    then echo "PASS  $$check"; else echo "FAIL  $$check (build/own-checks/$$check.log)"; status=1; fi; \
	done; \
	exit $$status

# AREA BY CLASS
# The standard-cell area of the database after the scan swap by class, on the LEFs that the layout reads.
AREA_DEF ?= $(FLOW_DIR)/2_scan.def
AREA_LEFS = $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
	fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(lef).lef)
area-classes:
	python3 scripts/area_classes.py $(AREA_DEF) $(AREA_LEFS)

clean:
	rm -rf build/*
