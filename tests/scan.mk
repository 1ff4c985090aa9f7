# SCAN CHAINS AND SHIFT SIMULATION
# The chains are traced from the handed-off netlist into the hand-off folder, and the shift simulation
# runs that netlist with those files, so what the test group receives is what was simulated.
HANDOFF_DIR = build/handoff
SCAN_NETLIST ?= $(HANDOFF_DIR)/bellbird.v
SCAN_SEED ?= 1
SCAN_DIR = build/scan
SCAN_CHAINS = $(HANDOFF_DIR)/bellbird_chains
SCAN_CHAIN_FILES = $(SCAN_CHAINS).stil $(SCAN_CHAINS).txt $(SCAN_CHAINS)_summary.txt

# Tap, fill and decap cells have no ports and no model in the cells list, so the kit's empty modules
# stand in for them.
SCAN_PHYSICAL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_TRACE = python3 scripts/scan_chains.py --cells $(NETSIM_DIR)/cells.f --model $(SCAN_PHYSICAL)

# $(call scan_files,NETLIST,FILE_LIST)
scan_files = mkdir -p $(dir $(2)) && printf '%s\n' '-f $(NETSIM_DIR)/cells.f' '-v $(SCAN_PHYSICAL)' $(1) \
	tb/scan_shift_tb.sv > $(2)

# $(call scan_traced,STIL,NETLIST): fails unless the STIL names the netlist's SHA-256
scan_traced = grep -q "sha256 $$(sha256sum < $(2) | cut -d' ' -f1)" $(1) || { echo "$(1) was not traced from $(2)"; false; }

# $(call scan_shift,FILE_LIST,PLUSARGS) and $(call scan_chain_files,PREFIX): the STIL, summary and table
scan_shift = $(call run_netlist_simulation,$(1),scan_shift_tb,$(SCAN_SEED)) +seed=$(SCAN_SEED) $(2)
scan_chain_files = +stil=$(1).stil +summary=$(1)_summary.txt +table=$(1).txt

.PHONY: scan-chains scan-sim scan-sim-fails

# CHAIN FILES
# Traces the chains of the netlist, checks their balance and writes the files for the test group.
$(SCAN_CHAIN_FILES) &: $(SCAN_NETLIST) scripts/scan_chains.py $(NETSIM_DIR)/cells.f constraints/shift.sdc constraints/capture.sdc
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --out $(HANDOFF_DIR)

scan-chains: $(SCAN_NETLIST) $(NETSIM_DIR)/cells.f
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --out $(HANDOFF_DIR)

# SHIFT SIMULATION
# The chain files name the SHA-256 of the netlist that they were traced from, which must be the one
# simulated.
scan-sim: $(SCAN_CHAIN_FILES) $(NETSIM_DIR)/cells.f
	@$(call scan_traced,$(SCAN_CHAINS).stil,$(SCAN_NETLIST))
	@$(call scan_files,$(SCAN_NETLIST),$(SCAN_DIR)/netlist.f)
	@status=0; $(call scan_shift,$(SCAN_DIR)/netlist.f,$(call scan_chain_files,$(SCAN_CHAINS))) \
	    > $(SCAN_DIR)/shift.log 2>&1 || status=$$?; \
	cat $(SCAN_DIR)/shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log; then \
	    echo "scan-sim: the shift simulation failed (exit $$status)"; exit 1; fi

# BAD CASES
# Every bad case must fail with its own message and the good small netlist must pass, or this target fails.
# $(call scan_caught,CASE,COMMAND,MESSAGE)
define scan_caught
	@if $(2) > $(SCAN_DIR)/cases/$(1).log 2>&1; then \
	    cat $(SCAN_DIR)/cases/$(1).log; echo "scan-sim-fails: $(1) was not caught"; exit 1; fi
	$(call scan_message,$(1),$(3))
endef

# $(call scan_message,CASE,MESSAGE)
define scan_message
	@grep -Fq -e '$(2)' $(SCAN_DIR)/cases/$(1).log || { \
	    cat $(SCAN_DIR)/cases/$(1).log; echo "scan-sim-fails: $(1) failed without '$(2)'"; exit 1; }
	@echo "scan-sim-fails: $(1) caught: $(2)"
endef

# $(call scan_passes,CASE,COMMAND,MESSAGE)
define scan_passes
	@$(2) > $(SCAN_DIR)/cases/$(1).log 2>&1 && grep -Fq -e '$(3)' $(SCAN_DIR)/cases/$(1).log || { \
	    cat $(SCAN_DIR)/cases/$(1).log; echo "scan-sim-fails: the good case $(1) failed"; exit 1; }
	@echo "scan-sim-fails: $(1) passes: $(3)"
endef

# $(call scan_trace_case,CASE) and $(call scan_shift_case,PLUSARGS)
scan_trace_case = $(SCAN_TRACE) --netlist tests/cases/scan_$(1).v --out $(SCAN_DIR)/cases --name $(1)
scan_shift_case = $(call scan_shift,$(SCAN_DIR)/cases/small.f,$(1))
SCAN_SMALL = $(SCAN_DIR)/cases/small

SCAN_CASE_BROKEN = chain 7: net c7_q1_nand is driven by pin Y of NAND2x1_ASAP7_75t_R
SCAN_CASE_LENGTH = chain 6: expected length 4 inversion 1, observed length 3 inversion 1
SCAN_CASE_INVERSION = chain 3: expected length 3 inversion 1, observed length 3 inversion 0
SCAN_CASE_SUMMARY = chain 6 is scan_in[6] to scan_out[6], length 4, inversion 1, 0 lockup latches; the STIL has 6 to 6, 3, 1, 0
SCAN_CASE_TABLE = tests/cases/scan_small_table.txt: chain 6 has 2 cells and 0 lockup latches, the STIL 3 and 0
SCAN_CASE_SETTING = shift settings from tests/cases/scan_small_setting.stil: scan_en 0

scan-sim-fails: $(NETSIM_DIR)/cells.f
	@mkdir -p $(SCAN_DIR)/cases
	$(call scan_passes,small,$(call scan_trace_case,small),SCAN CHAINS PASS)
	$(call scan_caught,garbled,$(call scan_trace_case,garbled),only named pin connections are read)
	$(call scan_caught,broken,$(call scan_trace_case,broken),$(SCAN_CASE_BROKEN))
	$(call scan_message,broken,chain 9: reaches scan_in[10] instead of scan_in[9])
	$(call scan_message,broken,chain 11: SE of c11_s0 comes from TIELOx1_ASAP7_75t_R tie_zero)
	$(call scan_message,broken,chain 12: clock changes from clk at c12_s1 to ul_clk at c12_s2 with no lockup latch)
	$(call scan_message,broken,chain 13: pin SI of c13_s1 is open)
	$(call scan_caught,unbalanced,$(call scan_trace_case,unbalanced),chains of 3 to 4 cells are not balanced within 1%)
	$(call scan_caught,stray,$(call scan_trace_case,stray),1 scan flops are on no chain: stray)
	$(call scan_caught,constraints,$(call scan_trace_case,small) --name constraints --constraints tests/cases/scan_constraints,sets scan_enable to 0)
	@$(call scan_files,tests/cases/scan_small.v,$(SCAN_DIR)/cases/small.f)
	$(call scan_caught,traced,$(call scan_traced,$(SCAN_SMALL).stil,tests/cases/scan_unbalanced.v),$(SCAN_SMALL).stil was not traced from tests/cases/scan_unbalanced.v)
	$(call scan_passes,shift,$(call scan_shift_case,$(call scan_chain_files,$(SCAN_SMALL))),SCAN SHIFT PASS)
	$(call scan_caught,length,$(call scan_shift_case,+stil=tests/cases/scan_small_length.stil),$(SCAN_CASE_LENGTH))
	$(call scan_caught,inversion,$(call scan_shift_case,+stil=tests/cases/scan_small_inversion.stil),$(SCAN_CASE_INVERSION))
	$(call scan_caught,missing,$(call scan_shift_case,+stil=tests/cases/scan_small_missing.stil),chain 15 is missing)
	$(call scan_caught,setting,$(call scan_shift_case,+stil=tests/cases/scan_small_setting.stil),$(SCAN_CASE_SETTING))
	$(call scan_message,setting,SCAN SHIFT FAIL)
	$(call scan_caught,summary,$(call scan_shift_case,+stil=$(SCAN_SMALL).stil +summary=tests/cases/scan_small_summary.txt),$(SCAN_CASE_SUMMARY))
	$(call scan_caught,table,$(call scan_shift_case,+stil=$(SCAN_SMALL).stil +table=tests/cases/scan_small_table.txt),$(SCAN_CASE_TABLE))
	@echo "scan-sim-fails: every bad case was caught"
