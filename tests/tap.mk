# TAP PATTERNS, MBIST THROUGH THE TAP AND RESET FROM X
TAP_DIR = build/tap
TAP_PATTERNS = patterns/idcode.svf patterns/mbist.svf
TAP_SEED ?= 1
MBIST_NETLIST ?= build/flow/final.v
RESET_X_NETLIST ?= build/flow/final.v
RESET_X_ARGS ?=

TAP_MAKE = $(MAKE) -f Makefile

.PHONY: tap-patterns tap-patterns-update mbist-sim mbist-sim-rtl reset-x reset-x-rtl
.PHONY: tap-checks-fail tap-patterns-fails mbist-sim-fails mbist-sim-fails-netlist reset-x-fails

# PATTERNS
tap-patterns:
	python3 scripts/tap_patterns.py check patterns

tap-patterns-update:
	python3 scripts/tap_patterns.py write patterns

$(TAP_DIR)/tap.vec: $(TAP_PATTERNS) scripts/tap_patterns.py
	python3 scripts/tap_patterns.py vectors $@ $(TAP_PATTERNS)

# FILE LISTS
# The RTL list is the simulation list without its testbench files.
$(TAP_DIR)/rtl.f: build/sim/files.f
	@mkdir -p $(@D)
	grep -v '^tb/' $< > $@

# $(call tap_netlist_list,OUT,NETLIST,TESTBENCH)
# The placed netlist still holds tap cells, which have no logic and no model, so a copy without
# them is simulated. The routed netlist has none to drop.
tap_netlist_list = test -s $(2) || { echo "no netlist $(2)"; exit 1; }; \
	sed -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ *\( *\) *;$$/d' $(2) > $(1:.f=.v); \
	echo "$(2): $$(( $$(wc -l < $(2)) - $$(wc -l < $(1:.f=.v)) )) cells without logic left out"; \
	{ cat $(NETSIM_DIR)/cells.f; echo $(1:.f=.v); echo $(3); } > $(1)

# $(call tap_run,FILE_LIST,TOP,LOG,PLUSARGS,PASS,SIMULATION): a run passes on exit 0 with the pass line last.
tap_run = start=$$(date +%s); \
	$(call $(6),$(1),$(2),$(TAP_SEED)) $(4) > $(3) 2>&1; status=$$?; \
	tail -n 30 $(3); echo "$(3): exit $$status in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && tail -n 1 $(3) | grep -q '^$(5)'

# MBIST THROUGH THE TAP
mbist-sim: tap-patterns $(TAP_DIR)/tap.vec $(NETSIM_DIR)/cells.f
	@$(call tap_netlist_list,$(TAP_DIR)/mbist_netlist.f,$(MBIST_NETLIST),tb/mbist_tap_tb.sv)
	@$(call tap_run,$(TAP_DIR)/mbist_netlist.f,mbist_tap_tb,$(TAP_DIR)/mbist_netlist.log,+vectors=$(TAP_DIR)/tap.vec,MBIST TAP PASS,run_netlist_simulation)

mbist-sim-rtl: tap-patterns $(TAP_DIR)/tap.vec $(TAP_DIR)/rtl.f
	@{ cat $(TAP_DIR)/rtl.f; echo tb/mbist_tap_tb.sv; } > $(TAP_DIR)/mbist_rtl.f
	@$(call tap_run,$(TAP_DIR)/mbist_rtl.f,mbist_tap_tb,$(TAP_DIR)/mbist_rtl.log,+vectors=$(TAP_DIR)/tap.vec,MBIST TAP PASS,run_simulation)

# RESET FROM X
reset-x: $(NETSIM_DIR)/cells.f
	@mkdir -p $(TAP_DIR)
	@$(call tap_netlist_list,$(TAP_DIR)/reset_netlist.f,$(RESET_X_NETLIST),tb/reset_x_tb.sv)
	@$(call tap_run,$(TAP_DIR)/reset_netlist.f,reset_x_tb,$(TAP_DIR)/reset_netlist.log,$(RESET_X_ARGS),RESET X PASS,run_netlist_simulation)

reset-x-rtl: $(TAP_DIR)/rtl.f
	@{ cat $(TAP_DIR)/rtl.f; echo tb/reset_x_tb.sv; } > $(TAP_DIR)/reset_rtl.f
	@$(call tap_run,$(TAP_DIR)/reset_rtl.f,reset_x_tb,$(TAP_DIR)/reset_rtl.log,$(RESET_X_ARGS),RESET X PASS,run_simulation)

# CHECKS SEEN TO FAIL
# Each case must fail for its own reason; a case that passes, or fails for another reason, fails the target.
TAP_CASES = $(TAP_DIR)/cases
TAP_IDCODE_BAD = tests/cases/idcode_wrong_bit.svf
TAP_MACRO_STUCK = tests/cases/fakeram7_256x32_stuck.v

tap-checks-fail: tap-patterns-fails mbist-sim-fails reset-x-fails

# $(call tap_stuck_case,FILE_LIST,SIMULATION): MBIST with the stuck model must set the fail flag of
# u_config_ram (MBIST_STATUS bit 9) and no other bit.
tap_stuck_case = sed -E 's|^(-v )?rtl/models/fakeram7_256x32.v$$|\1$(TAP_MACRO_STUCK)|' $(1) > $(1:.f=_stuck.f); \
	grep -q '$(TAP_MACRO_STUCK)$$' $(1:.f=_stuck.f) || { echo "the stuck model did not replace the macro model"; exit 1; }; \
	if $(call tap_run,$(1:.f=_stuck.f),mbist_tap_tb,$(1:.f=_stuck.log),+vectors=$(TAP_DIR)/tap.vec,MBIST TAP PASS,$(2)); then \
	    echo "NOT CAUGHT: a stuck cell passed MBIST"; exit 1; fi; \
	line=$$(grep -n '^SDR 12 .*TDO (001)' patterns/mbist.svf | cut -d: -f1); \
	grep -q "TDO MISMATCH patterns/mbist.svf:$$line bit 9," $(1:.f=_stuck.log) || \
	    { echo "NOT CAUGHT: no fail flag of u_config_ram at patterns/mbist.svf:$$line"; exit 1; }; \
	! grep "TDO MISMATCH" $(1:.f=_stuck.log) | grep -v "patterns/mbist.svf:$$line bit 9," || \
	    { echo "the stuck cell failed other bits as well"; exit 1; }; \
	echo "CAUGHT: stuck cell in u_config_ram"

tap-patterns-fails:
	@mkdir -p $(TAP_CASES)/stale
	cp $(TAP_IDCODE_BAD) $(TAP_CASES)/stale/idcode.svf
	cp patterns/mbist.svf $(TAP_CASES)/stale/mbist.svf
	@if python3 scripts/tap_patterns.py check $(TAP_CASES)/stale > $(TAP_CASES)/stale.log 2>&1; then \
	    cat $(TAP_CASES)/stale.log; echo "NOT CAUGHT: a stale idcode.svf passed the pattern check"; exit 1; fi
	@cat $(TAP_CASES)/stale.log
	@grep -q "^STALE $(TAP_CASES)/stale/idcode.svf" $(TAP_CASES)/stale.log
	@! grep -q "^STALE $(TAP_CASES)/stale/mbist.svf" $(TAP_CASES)/stale.log
	@echo "CAUGHT: stale idcode.svf"

mbist-sim-fails: $(TAP_DIR)/rtl.f $(TAP_DIR)/tap.vec
	@mkdir -p $(TAP_CASES)
	@{ cat $(TAP_DIR)/rtl.f; echo tb/mbist_tap_tb.sv; } > $(TAP_CASES)/mbist_rtl.f

	@# wrong IDCODE bit 1 in the expected TDO of the first IDCODE read
	python3 scripts/tap_patterns.py vectors $(TAP_CASES)/idcode_bad.vec $(TAP_IDCODE_BAD)
	@if $(call tap_run,$(TAP_CASES)/mbist_rtl.f,mbist_tap_tb,$(TAP_CASES)/idcode_bad.log,+vectors=$(TAP_CASES)/idcode_bad.vec,MBIST TAP PASS,run_simulation); then \
	    echo "NOT CAUGHT: wrong IDCODE bit passed"; exit 1; fi
	@line=$$(grep -n '^SDR 32 ' $(TAP_IDCODE_BAD) | head -n 1 | cut -d: -f1); \
	    grep -q "TDO MISMATCH $(TAP_IDCODE_BAD):$$line bit 1," $(TAP_CASES)/idcode_bad.log || \
	    { echo "NOT CAUGHT: no TDO mismatch at $(TAP_IDCODE_BAD):$$line bit 1"; exit 1; }
	@echo "CAUGHT: wrong IDCODE bit"

	@$(call tap_stuck_case,$(TAP_CASES)/mbist_rtl.f,run_simulation)

	@if $(TAP_MAKE) mbist-sim MBIST_NETLIST=$(TAP_CASES)/missing.v > $(TAP_CASES)/missing.log 2>&1; then \
	    echo "NOT CAUGHT: mbist-sim passed without a netlist"; exit 1; fi
	@grep -q "no netlist $(TAP_CASES)/missing.v" $(TAP_CASES)/missing.log
	@echo "CAUGHT: missing netlist"

mbist-sim-fails-netlist: $(TAP_DIR)/tap.vec $(NETSIM_DIR)/cells.f
	@mkdir -p $(TAP_CASES)
	@$(call tap_netlist_list,$(TAP_CASES)/mbist_netlist.f,$(MBIST_NETLIST),tb/mbist_tap_tb.sv)
	@$(call tap_stuck_case,$(TAP_CASES)/mbist_netlist.f,run_netlist_simulation)

reset-x-fails: $(TAP_DIR)/rtl.f
	@mkdir -p $(TAP_CASES)
	@{ cat $(TAP_DIR)/rtl.f; echo tb/reset_x_tb.sv; } > $(TAP_CASES)/reset_rtl.f
	@if $(call tap_run,$(TAP_CASES)/reset_rtl.f,reset_x_tb,$(TAP_CASES)/no_reset.log,+no_reset,RESET X PASS,run_simulation); then \
	    echo "NOT CAUGHT: reset-x passed with no reset"; exit 1; fi
	@grep -q "RESET X FAIL" $(TAP_CASES)/no_reset.log || { echo "NOT CAUGHT: no RESET X FAIL verdict"; exit 1; }
	@echo "CAUGHT: reset never asserted"

	@if $(TAP_MAKE) reset-x RESET_X_NETLIST=$(TAP_CASES)/missing.v > $(TAP_CASES)/missing_reset.log 2>&1; then \
	    echo "NOT CAUGHT: reset-x passed without a netlist"; exit 1; fi
	@grep -q "no netlist $(TAP_CASES)/missing.v" $(TAP_CASES)/missing_reset.log
	@echo "CAUGHT: missing netlist"
