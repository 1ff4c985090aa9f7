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
.PHONY: mbist-faults mbist-fault-netlist mbist-faults-fails mbist-compare-fails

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

# MBIST FAULT INJECTION
# The macro models of rtl/models/ take a faulty cell from plusargs, here one cell of one macro.
# A case is shown when the final MBIST_STATUS read differs from 001 in its flag bit alone.
MBIST_FAULTS = tests/cases/mbist_faults.txt
MBIST_FAULTS_BAD = tests/cases/mbist_faults_bad.txt
MBIST_FAULT_DIR ?= $(TAP_DIR)/faults
MBIST_FAULT_RTL ?= $(TAP_DIR)/rtl.f
MBIST_FAULT_NETLIST_CASE = fifo_ram_fall
MBIST_STATUS_MACROS = u_bank0 u_bank1 u_bank2 u_bank3 u_desc0 u_desc1 u_state_ram u_config_ram u_retx_ram u_fifo_ram
MBIST_FAULT_TARGETS = $(addprefix mbist-fault-,$(shell awk '$$1 ~ /^[a-z]/ { print $$1 }' $(MBIST_FAULTS)))

# $(call fault_file_list,IN,OUT): a copy of the list, which must hold the four macro models.
fault_file_list = cp $(1) $(2); \
	test $$(grep -cE '^(-v )?rtl/models/fake[a-z0-9_]+\.v$$' $(2)) -eq 4 || { echo "$(2): the four macro models are not all in the list"; exit 1; }

# $(call fault_case,CASES,NAME,FILE_LIST,SIMULATION,DIR): one run of the patterns with the case's fault.
fault_case = test "$$(awk -v name=$(2) '$$1 == name { print NF }' $(1))" = 6 || \
	    { echo "FAULT NOT SHOWN $(2): no case of six fields in $(1)"; exit 1; }; \
	set -- $$(awk -v name=$(2) '$$1 == name' $(1)); \
	macro=$$2; kind=$$3; row=$$4; bit=$$5; flag=$$6; log=$(5)/$(2).log; why=; \
	line=$$(grep -n '^SDR 12 .*TDO (001)' patterns/mbist.svf | cut -d: -f1); \
	test -n "$$line" || { echo "FAULT NOT SHOWN $(2): no final MBIST_STATUS read in patterns/mbist.svf"; exit 1; }; \
	expected=$$(printf '%03x' $$(( 1 | 1 << flag ))); \
	start=$$(date +%s); \
	$(call $(4),$(3),mbist_tap_tb,$(TAP_SEED)) +vectors=$(TAP_DIR)/tap.vec \
	    +fault_macro=$$macro +fault_kind=$$kind +fault_row=$$row +fault_bit=$$bit > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	armed=$$(grep -c '^FAULT ' $$log); \
	observed=$$(sed -n "s|^patterns/mbist.svf:$$line  12 bits  read \([^ ]*\) .*|\1|p" $$log); \
	mismatches=$$(grep -c 'TDO MISMATCH' $$log); \
	if [ "$$armed" -ne 1 ] || ! grep -qx "FAULT $$kind row $$row bit $$bit in .*$$macro" $$log; then \
	    why="the fault was armed in $$armed macros"; \
	elif [ $$status -eq 0 ]; then \
	    why="the patterns passed, MBIST_STATUS read $${observed:-nothing}"; \
	elif ! grep -q 'MBIST TAP FAIL' $$log; then \
	    why="no MBIST TAP FAIL verdict, exit $$status"; \
	elif [ "$$observed" != "$$expected" ]; then \
	    why="MBIST_STATUS read $${observed:-nothing}, expected $$expected (bit $$flag alone)"; \
	elif [ "$$mismatches" -ne 1 ] || ! grep -q "TDO MISMATCH patterns/mbist.svf:$$line bit $$flag," $$log; then \
	    why="$$mismatches TDO mismatches, expected one at patterns/mbist.svf:$$line bit $$flag"; \
	fi; \
	if [ -n "$$why" ]; then echo "FAULT NOT SHOWN $(2): $$why ($$log)"; exit 1; fi; \
	echo "FAULT SHOWN $(2): $$kind at row $$row bit $$bit of $$macro, MBIST_STATUS read $$expected, $$seconds s"

$(MBIST_FAULT_DIR)/rtl.f: $(MBIST_FAULT_RTL)
	@mkdir -p $(@D)
	@{ cat $<; echo tb/mbist_tap_tb.sv; } > $@.models
	@$(call fault_file_list,$@.models,$@.new)
	@mv $@.new $@

# The case list must hold a stuck and a transition fault for every macro, each with its own flag.
mbist-faults: $(MBIST_FAULT_TARGETS)
	@awk -v macros="$(MBIST_STATUS_MACROS)" ' \
	    BEGIN { count = split(macros, name); for (i = 1; i <= count; i++) flag[name[i] ".u_macro"] = i + 1 } \
	    $$1 !~ /^[a-z]/ { next } \
	    flag[$$2] != $$6 { print "case " $$1 ": " $$2 " has no MBIST_STATUS bit " $$6; bad = 1 } \
	    { kinds[$$2 ($$3 ~ /^stuck/ ? " stuck" : " transition")]++ } \
	    END { for (i = 1; i <= count; i++) for (k = 1; k <= 2; k++) \
	              if (!kinds[name[i] ".u_macro " (k == 1 ? "stuck" : "transition")]) { \
	                  print name[i] " has no " (k == 1 ? "stuck" : "transition") " fault case"; bad = 1 } \
	          exit bad }' $(MBIST_FAULTS)
	@echo "MBIST FAULTS: $(words $(MBIST_FAULT_TARGETS)) of $(words $(MBIST_FAULT_TARGETS)) shown"

$(MBIST_FAULT_TARGETS): mbist-fault-%: tap-patterns $(TAP_DIR)/tap.vec $(MBIST_FAULT_DIR)/rtl.f
	@$(call fault_case,$(MBIST_FAULTS),$*,$(MBIST_FAULT_DIR)/rtl.f,run_simulation,$(MBIST_FAULT_DIR))

mbist-fault-netlist: tap-patterns $(TAP_DIR)/tap.vec $(NETSIM_DIR)/cells.f
	@mkdir -p $(MBIST_FAULT_DIR)/netlist
	@$(call tap_netlist_list,$(MBIST_FAULT_DIR)/netlist/design.f,$(MBIST_NETLIST),tb/mbist_tap_tb.sv)
	@$(call fault_file_list,$(MBIST_FAULT_DIR)/netlist/design.f,$(MBIST_FAULT_DIR)/netlist/faults.f)
	@$(call fault_case,$(MBIST_FAULTS),$(MBIST_FAULT_NETLIST_CASE),$(MBIST_FAULT_DIR)/netlist/faults.f,run_netlist_simulation,$(MBIST_FAULT_DIR)/netlist)

# CHECKS SEEN TO FAIL
# Each case must fail for its own reason; a case that passes, or fails for another reason, fails the target.
TAP_CASES = $(TAP_DIR)/cases
TAP_IDCODE_BAD = tests/cases/idcode_wrong_bit.svf

tap-checks-fail: tap-patterns-fails mbist-sim-fails mbist-faults-fails mbist-compare-fails reset-x-fails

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
	@$(call fault_file_list,$(TAP_CASES)/mbist_rtl.f,$(TAP_CASES)/mbist_rtl_faults.f)

	@# wrong IDCODE bit 1 in the expected TDO of the first IDCODE read
	python3 scripts/tap_patterns.py vectors $(TAP_CASES)/idcode_bad.vec $(TAP_IDCODE_BAD)
	@if $(call tap_run,$(TAP_CASES)/mbist_rtl.f,mbist_tap_tb,$(TAP_CASES)/idcode_bad.log,+vectors=$(TAP_CASES)/idcode_bad.vec,MBIST TAP PASS,run_simulation); then \
	    echo "NOT CAUGHT: wrong IDCODE bit passed"; exit 1; fi
	@line=$$(grep -n '^SDR 32 ' $(TAP_IDCODE_BAD) | head -n 1 | cut -d: -f1); \
	    grep -q "TDO MISMATCH $(TAP_IDCODE_BAD):$$line bit 1," $(TAP_CASES)/idcode_bad.log || \
	    { echo "NOT CAUGHT: no TDO mismatch at $(TAP_IDCODE_BAD):$$line bit 1"; exit 1; }
	@echo "CAUGHT: wrong IDCODE bit"

	@# bit 5 of row 90 of u_config_ram stuck at 1
	@$(call fault_case,$(MBIST_FAULTS),config_ram_stuck1,$(TAP_CASES)/mbist_rtl_faults.f,run_simulation,$(TAP_CASES))
	@echo "CAUGHT: stuck cell in u_config_ram"

	@if $(TAP_MAKE) mbist-sim MBIST_NETLIST=$(TAP_CASES)/missing.v > $(TAP_CASES)/missing.log 2>&1; then \
	    echo "NOT CAUGHT: mbist-sim passed without a netlist"; exit 1; fi
	@grep -q "no netlist $(TAP_CASES)/missing.v" $(TAP_CASES)/missing.log
	@echo "CAUGHT: missing netlist"

mbist-sim-fails-netlist: $(TAP_DIR)/tap.vec $(NETSIM_DIR)/cells.f
	@mkdir -p $(TAP_CASES)/netlist
	@$(call tap_netlist_list,$(TAP_CASES)/mbist_netlist.f,$(MBIST_NETLIST),tb/mbist_tap_tb.sv)
	@$(call fault_file_list,$(TAP_CASES)/mbist_netlist.f,$(TAP_CASES)/mbist_netlist_faults.f)
	@$(call fault_case,$(MBIST_FAULTS),config_ram_stuck1,$(TAP_CASES)/mbist_netlist_faults.f,run_netlist_simulation,$(TAP_CASES)/netlist)
	@echo "CAUGHT: stuck cell in u_config_ram"

# A case that names the wrong macro's flag, and one that names no macro, must both fail.
mbist-faults-fails: $(TAP_DIR)/tap.vec $(MBIST_FAULT_DIR)/rtl.f
	@mkdir -p $(TAP_CASES)
	@if ($(call fault_case,$(MBIST_FAULTS_BAD),desc1_as_desc0,$(MBIST_FAULT_DIR)/rtl.f,run_simulation,$(TAP_CASES))) > $(TAP_CASES)/desc1_as_desc0.verdict; then \
	    cat $(TAP_CASES)/desc1_as_desc0.verdict; echo "NOT CAUGHT: the flag of u_desc1 passed as the flag of u_desc0"; exit 1; fi
	@cat $(TAP_CASES)/desc1_as_desc0.verdict
	@grep -q "^FAULT NOT SHOWN desc1_as_desc0: MBIST_STATUS read 081, expected 041" $(TAP_CASES)/desc1_as_desc0.verdict
	@echo "CAUGHT: flag of u_desc1 expected at bit 6"

	@if ($(call fault_case,$(MBIST_FAULTS_BAD),desc2_stuck0,$(MBIST_FAULT_DIR)/rtl.f,run_simulation,$(TAP_CASES))) > $(TAP_CASES)/desc2_stuck0.verdict; then \
	    cat $(TAP_CASES)/desc2_stuck0.verdict; echo "NOT CAUGHT: a fault in no macro passed"; exit 1; fi
	@cat $(TAP_CASES)/desc2_stuck0.verdict
	@grep -q "^FAULT NOT SHOWN desc2_stuck0: the fault was armed in 0 macros" $(TAP_CASES)/desc2_stuck0.verdict
	@echo "CAUGHT: fault in a macro that does not exist"

# The register file's MBIST compare never looks at the data (tests/cases/regfile_compare_off.sed), so
# the FIFO RAM passes MBIST with its faulty cell. The testbench's MBIST run, with the plusargs of
# design.json that make a cell of every macro faulty after the fault-free part, must stop on the
# missing flag of u_fifo_ram (bit 11).
MBIST_BENCH_FAULTS = +fault_macro=all +fault_kind=stuck1 +fault_row=45 +fault_bit=19 +fault_from_ns=50000
mbist-compare-fails: build/sim/files.f
	@grep -qF -- '"+test=mbist $(MBIST_BENCH_FAULTS)"' design.json || \
	    { echo "design.json has no run +test=mbist $(MBIST_BENCH_FAULTS)"; exit 1; }
	$(call patched_run,compare_off,regfile_64x64.sv,tests/cases/regfile_compare_off.sed,+test=mbist $(MBIST_BENCH_FAULTS),MBIST_STATUS 011111111101 with faulty macros all)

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
