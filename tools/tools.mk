# SETTINGS
comma = ,
FLOW_THREADS ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(LIB_DIR)/$(m).lib)

# SYNTHESIS
# $(call run_synthesis,OUT_DIR,SDC,FILE_LIST)
run_synthesis = FLOW_THREADS=$(FLOW_THREADS) gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3)

# LAYOUT
# $(call run_layout,SCRIPT,LOG): every stage stops where a constraint matches nothing or a step guesses.
# STA-1010 (no common period of ul_clk and tck) is let pass: every path between the two is bounded by
# set_max_delay -ignore_clock_latency and has no hold check, so no edge pair is needed.
# STA-1122 is let pass too: the kit's RVT FF library of simple cells gives XOR2 and XNOR2 an extra
# unconditional non-unate arc beside the conditional arcs that the SS library has, and only that extra
# arc is dropped.
# $(call run_layout,SCRIPT,LOG,MORE): MORE lets further message codes pass, each with its reason at the call.
run_layout = laypnr --no-guess --allow STA-1010,STA-1122$(if $(3),$(comma)$(3)) -threads $(FLOW_THREADS) -no_splash -exit \
	-log $(2) $(1) > /dev/null

# $(call synthesis_summary,LOG): the cell count and the estimate against the clock.
synthesis_summary = grep FLOW-040 $(1)
# A timing view leaves out the exceptions that end on a clock, which the layout tool reports.
TIMING_VIEW_ALLOW = LPN-0006

# EQUIVALENCE
# $(call equivalence_reference,OUT,FILE_LIST): the RTL as word-level cells, without the scan outputs.
equivalence_reference = gatesyn ref --top bellbird $(foreach l,$(SS_LIBS) $(MACRO_LIBS),--lib $(l)) \
	--remove-port scan_out --threads $(FLOW_THREADS) --findings $(1).findings -o $(1) -f $(2)
# $(call run_equivalence,FOLDER): run inside the real folder, with its inputs one folder below.
run_equivalence = cd $(1) && eqcheck --config job.yaml > equivalence.log 2>&1
EQUIVALENCE_JOB = tools/eqcheck.yaml.in

# SIMULATION
# The simulator would take a thread for every CPU, so its runs are pinned.
SIM_THREADS ?= 2
# $(call run_simulation,FILE_LIST,TOP,SEED)
run_simulation = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS)
# $(call run_netlist_simulation,FILE_LIST,TOP,SEED): a netlist with the kit's cell models, without
# their timing checks and path delays.
run_netlist_simulation = poppy sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(SIM_THREADS)

# UNIT REPORT
# make synth-units: the synthesis script again with each unit kept whole (synth_units.tcl), and from it
# units.tsv with every unit's cells, area, registers and clock gates beside the flat run's totals, and
# registers.rst with the flat run's registers that have an enable but no clock gate and those reported
# unused. UNITS_BASELINE=(units.tsv of another run) adds units.rst, the two runs side by side.
UNITS_DIR = build/flow/synth_units
UNITS_NAME ?= this run
UNITS_BASELINE_NAME ?= baseline
.PHONY: synth-units
synth-units: synth
	@mkdir -p $(UNITS_DIR)
	@printf '%s\n' $(RTL_FILES) > $(UNITS_DIR)/rtl.f
	FLOW_THREADS=$(FLOW_THREADS) gatesyn --run-record $(UNITS_DIR)/synth.run.json tools/synth_units.tcl $(UNITS_DIR) \
	    constraints/func.sdc $(UNITS_DIR)/rtl.f > $(UNITS_DIR)/synth.log 2>&1
	@$(call synthesis_summary,$(UNITS_DIR)/synth.log)
	python3 tools/unit_table.py units $(UNITS_DIR) $(FLOW_DIR)/synth > $(UNITS_DIR)/units.tsv
	python3 tools/unit_table.py registers $(FLOW_DIR)/synth > $(UNITS_DIR)/registers.rst
	$(if $(UNITS_BASELINE),python3 tools/unit_table.py compare $(UNITS_BASELINE) $(UNITS_DIR)/units.tsv \
	    '$(UNITS_BASELINE_NAME)' '$(UNITS_NAME)' > $(UNITS_DIR)/units.rst)
