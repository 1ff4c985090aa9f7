ifndef run_layout
include tools/tools.mk
endif

FLOW_DIR = build/flow
RTL_LIST = $(FLOW_DIR)/rtl.f
SDC_FILES = $(wildcard constraints/*.sdc)
SETUP = flow/setup.tcl $(SDC_FILES)
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS)
RTL_FILES = $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: release-compare release-compare-fails synth floorplan place clock global-route route handoff handoff-readback-fails pin-access clock-report clock-report-final clock-report-fails check-layout flow-ci flow-checks flow-checks-fail flow-pictures route-picture check-floorplan check-floorplan-fails \
	equivalence signoff-early FORCE

synth: $(FLOW_DIR)/synth/bellbird.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/6_placed.def
clock: $(FLOW_DIR)/7_clock.odb
global-route: $(FLOW_DIR)/8_global.odb
route: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v
flow-ci: flow-checks equivalence signoff-early check-floorplan

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each stamp holds the hash of
# its stage's inputs and is rewritten only when that hash changes.
$(FLOW_DIR)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RTL_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(FLOW_DIR)/stamps/synth.sha: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILES)
$(FLOW_DIR)/synth/bellbird.v: $(FLOW_DIR)/stamps/synth.sha
	@mkdir -p $(@D)
	$(call run_synthesis,$(FLOW_DIR)/synth,constraints/func.sdc,$(RTL_LIST)) > $(FLOW_DIR)/synth/synth.log 2>&1
	@$(call synthesis_summary,$(FLOW_DIR)/synth/synth.log)

# LAYOUT STAGES
$(FLOW_DIR)/stamps/floorplan.sha: $(FLOW_DIR)/synth/bellbird.v $(SETUP) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/stamps/floorplan.sha
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_ENV) FLOW_NETLIST=$(FLOW_DIR)/synth/bellbird.v $(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/logs/1_floorplan.log)

$(FLOW_DIR)/stamps/scan.sha: $(FLOW_DIR)/1_floorplan.odb $(SETUP) flow/scan_swap.tcl flow/scan_clock.tcl
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/stamps/scan.sha
	$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/1_floorplan.odb $(call run_layout,flow/scan_swap.tcl,$(FLOW_DIR)/logs/2_scan.log)

$(FLOW_DIR)/stamps/global.sha: $(FLOW_DIR)/2_scan.odb $(SETUP) flow/place.tcl
$(FLOW_DIR)/3_global.odb: $(FLOW_DIR)/stamps/global.sha
	$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/2_scan.odb FLOW_STEP=global $(call run_layout,flow/place.tcl,$(FLOW_DIR)/logs/3_global.log)

$(FLOW_DIR)/stamps/stitched.sha: $(FLOW_DIR)/3_global.odb $(SETUP) flow/scan_stitch.tcl flow/scan_clock.tcl
$(FLOW_DIR)/4_stitched.odb: $(FLOW_DIR)/stamps/stitched.sha
	$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/3_global.odb $(call run_layout,flow/scan_stitch.tcl,$(FLOW_DIR)/logs/4_stitched.log)

$(FLOW_DIR)/stamps/repaired.sha: $(FLOW_DIR)/4_stitched.odb $(SETUP) flow/place.tcl
$(FLOW_DIR)/5_repaired.odb: $(FLOW_DIR)/stamps/repaired.sha
	$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/4_stitched.odb FLOW_STEP=repair $(call run_layout,flow/place.tcl,$(FLOW_DIR)/logs/5_repaired.log)

$(FLOW_DIR)/stamps/placed.sha: $(FLOW_DIR)/5_repaired.odb $(SETUP) flow/place.tcl
$(FLOW_DIR)/6_placed.odb $(FLOW_DIR)/6_placed.def $(FLOW_DIR)/6_placed.v &: $(FLOW_DIR)/stamps/placed.sha
	$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/5_repaired.odb FLOW_STEP=detail $(call run_layout,flow/place.tcl,$(FLOW_DIR)/logs/6_placed.log)

$(FLOW_DIR)/stamps/clock.sha: $(FLOW_DIR)/6_placed.odb $(SETUP) flow/clock.tcl flow/clock_arrival.tcl
$(FLOW_DIR)/7_clock.odb: $(FLOW_DIR)/stamps/clock.sha
	$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/6_placed.odb $(call run_layout,flow/clock.tcl,$(FLOW_DIR)/logs/7_clock.log)

$(FLOW_DIR)/stamps/global_route.sha: $(FLOW_DIR)/7_clock.odb $(SETUP) flow/route.tcl
$(FLOW_DIR)/8_global.odb: $(FLOW_DIR)/stamps/global_route.sha
	$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/7_clock.odb FLOW_STEP=global $(call run_layout,flow/route.tcl,$(FLOW_DIR)/logs/8_global.log)

$(FLOW_DIR)/stamps/route.sha: $(FLOW_DIR)/8_global.odb $(SETUP) flow/route.tcl
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def &: $(FLOW_DIR)/stamps/route.sha
	$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/8_global.odb FLOW_STEP=detail $(call run_layout,flow/route.tcl,$(FLOW_DIR)/logs/9_route.log)

# NETLIST
$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb flow/netlist.tcl
	$(FLOW_ENV) FLOW_IN_DB=$< $(call run_layout,flow/netlist.tcl,$(FLOW_DIR)/logs/netlist.log)

# GDS
# The macros have no layout in the kit, so they stay empty cells of the stream.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds_merge.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd empty='fake.*' -r flow/gds_merge.py > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail $(FLOW_DIR)/logs/gds.log; exit 1; }

# CLOCK REPORT
# Insertion, skew and port registers against the specification's limits at SS and FF. The failing case
# tightens the skew limit to 5 ps, which no tree meets, and must be caught.
CLOCK_DB ?= $(FLOW_DIR)/7_clock.odb
clock-report: $(CLOCK_DB)
	$(FLOW_ENV) FLOW_IN_DB=$< $(call run_layout,scripts/clock_report.tcl,$(FLOW_DIR)/logs/clock_report.log) \
	    || { grep -A40 "^CLOCK REPORT" $(FLOW_DIR)/logs/clock_report.log; exit 1; }
	@grep -A40 "^CLOCK REPORT" $(FLOW_DIR)/logs/clock_report.log

clock-report-fails: $(CLOCK_DB)
	@if $(FLOW_ENV) FLOW_IN_DB=$< CLOCK_SKEW_LIMIT=5 \
	    $(call run_layout,scripts/clock_report.tcl,$(FLOW_DIR)/logs/clock_report_fails.log); then \
	    echo "clock report passed a skew limit of 5 ps"; exit 1; fi
	@grep -q "MISS.*skew" $(FLOW_DIR)/logs/clock_report_fails.log || { echo "no skew miss in the report"; exit 1; }
	@echo "clock report caught the 5 ps skew limit"

# The routed database, on extracted wires.
clock-report-final: $(FLOW_DIR)/final.odb
	$(FLOW_ENV) FLOW_IN_DB=$< CLOCK_EXTRACTED=1 $(call run_layout,scripts/clock_report.tcl,$(FLOW_DIR)/logs/clock_report_final.log) \
	    || { grep -A40 "^CLOCK REPORT" $(FLOW_DIR)/logs/clock_report_final.log; exit 1; }
	@grep -A40 "^CLOCK REPORT" $(FLOW_DIR)/logs/clock_report_final.log

# CHECKS
flow-checks: $(FLOW_DIR)/6_placed.odb
	$(FLOW_ENV) FLOW_IN_DB=$< $(call run_layout,flow/checks.tcl,$(FLOW_DIR)/logs/checks.log)
	@grep -A20 "^FLOW CHECK" $(FLOW_DIR)/logs/checks.log

# Each of the four faults must stop the checks: an unconstrained output, a macro moved onto another,
# an open supply pin and an SDC name that matches nothing.
FAULT_MESSAGES = output:spare_output macro:overlaps supply:is.not.on.its.supply
flow-checks-fail: $(FLOW_DIR)/6_placed.odb
	@for pair in $(FAULT_MESSAGES); do \
	    fault=$${pair%%:*}; message=$${pair#*:}; \
	    $(FLOW_ENV) FLOW_IN_DB=$< FLOW_OUT_DB=$(FLOW_DIR)/broken_$$fault.odb FLOW_FAULT=$$fault \
	        $(call run_layout,tests/cases/break_layout.tcl,$(FLOW_DIR)/logs/broken_$$fault.log) || exit 1; \
	    if $(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/broken_$$fault.odb \
	        $(call run_layout,flow/checks.tcl,$(FLOW_DIR)/logs/checks_$$fault.log); then \
	        echo "flow checks passed the $$fault fault"; exit 1; fi; \
	    grep -q "$$message" $(FLOW_DIR)/logs/checks_$$fault.log || { echo "no '$$message' for the $$fault fault"; exit 1; }; \
	    echo "flow checks caught the $$fault fault"; \
	done
	@if $(FLOW_ENV) FLOW_IN_DB=$< FLOW_SDC=tests/cases/unmatched.sdc \
	    $(call run_layout,flow/checks.tcl,$(FLOW_DIR)/logs/checks_unmatched.log); then \
	    echo "flow checks passed an SDC name that matches nothing"; exit 1; fi
	@grep -q "no_such_register" $(FLOW_DIR)/logs/checks_unmatched.log
	@echo "flow checks caught the SDC name that matches nothing"

# EQUIVALENCE
# The checker refuses paths through links, and build is one, so it runs in the resolved folder.
EQUIVALENCE_DIR = $(FLOW_DIR)/equivalence
equivalence: $(FLOW_DIR)/6_placed.v $(FLOW_DIR)/synth/bellbird.v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(call equivalence_reference,$(EQUIVALENCE_DIR)/in/ref.v,$(RTL_LIST))
	python3 scripts/remove_ports.py scan_out < $(FLOW_DIR)/6_placed.v > $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(FLOW_DIR)/synth/hints $(EQUIVALENCE_DIR)/in/hints
	sed -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach l,$(SS_LIBS) $(MACRO_LIBS),'$(l)'))|' \
	    -e 's|@THREADS@|$(FLOW_THREADS)|' $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml
	$(call run_equivalence,$(realpath $(FLOW_DIR))/equivalence) || { tail -20 $(realpath $(FLOW_DIR))/equivalence/equivalence.log; exit 1; }
	@tail -3 $(EQUIVALENCE_DIR)/equivalence.log

# SIGN-OFF BEFORE ROUTING
SIGNOFF_CONFIG = signoff/bellbird.toml
signoff-early: $(FLOW_DIR)/6_placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff-early -j $(FLOW_THREADS)

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW_DIR)/6_placed.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_scan.def --placed $(FLOW_DIR)/6_placed.def

# The routed layout against the same targets, with its threshold-flavour shares and outline.
check-layout: $(FLOW_DIR)/final.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_scan.def --placed $(FLOW_DIR)/final.def

# The bad case must be caught, or this target fails.
check-floorplan-fails:
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	    > $(FLOW_DIR)/floorplan_bad.txt; then echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -q "^MISS SLVT share" $(FLOW_DIR)/floorplan_bad.txt || { echo "no SLVT miss for the bad floorplan"; exit 1; }
	@echo "check_floorplan caught the bad floorplan"

# PICTURES
flow-pictures: $(FLOW_DIR)/6_placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PLACED=doc/img/placed.png PICTURE_DENSITY=doc/img/density.png \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/pictures.log 2>&1

route-picture: $(FLOW_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_ROUTED=doc/img/routed.png \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit flow/picture_routed.tcl > $(FLOW_DIR)/logs/picture_routed.log 2>&1

# HAND-OFF VIEWS
# For chip integration: the GDS, the netlist with and without fill and taps, SPEF at sign-off's three
# corners, the abstract, timing views at SS and FF and the four modes' constraints as read. For the test
# group: the chain files and the TAP and MBIST patterns.
HANDOFF_DIR = build/handoff
HANDOFF_CLOCKS = clk ul_clk tck
HANDOFF_MODES = func shift capture mbist
HANDOFF_LIBERTY = $(HANDOFF_DIR)/bellbird_ss.lib $(HANDOFF_DIR)/bellbird_ff.lib
HANDOFF_SPEF = $(foreach corner,ss ff tt,$(HANDOFF_DIR)/bellbird_$(corner).spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/bellbird_$(mode).sdc)
HANDOFF_CHAINS = $(addprefix $(HANDOFF_DIR)/bellbird_chains,.stil .txt _summary.txt)
HANDOFF_PATTERNS = $(HANDOFF_DIR)/idcode.svf $(HANDOFF_DIR)/mbist.svf
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/bellbird,.gds .v _physical.v .lef) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) \
	$(HANDOFF_SDC) $(HANDOFF_CHAINS) $(HANDOFF_PATTERNS)
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

# SIGN-OFF'S PARASITICS
# The SPEF files are copied from the parasitics folder of a sign-off run on the layout, whose report
# the timing read-back compares with. By default that is a run of the parasitics and slack checks
# alone (about 18 minutes at 4 cores, nearly all of it timing every mode and corner). make signoff passes
# its own run's folder, for which no rule exists, so that a missing report fails instead of being made.
HANDOFF_SIGNOFF ?= build/signoff-handoff
HANDOFF_SIGNOFF_INPUTS = $(FLOW_DIR)/final.def $(SIGNOFF_CONFIG) signoff/bellbird.limits.toml design.json $(SDC_FILES)
ifeq ($(HANDOFF_SIGNOFF),build/signoff-handoff)
$(HANDOFF_SIGNOFF)/report.json: $(HANDOFF_SIGNOFF_INPUTS)
	@mkdir -p $(FLOW_DIR)/logs
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --only parasitics,slack --out $(HANDOFF_SIGNOFF) \
	    > $(FLOW_DIR)/logs/handoff_signoff.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/handoff_signoff.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/handoff_signoff.log
endif

$(HANDOFF_SPEF): $(HANDOFF_DIR)/bellbird_%.spef: $(HANDOFF_SIGNOFF)/report.json
	@mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/parasitics/$$(echo $* | tr a-z A-Z).spef $@

# $(call handoff_session,CORNER,corner): the timing view at the corner, timed on its SPEF, and at SS
# the abstract. The timing views leave out the exceptions that end on a clock (the crossings' bounds and
# their hold false paths), which the layout tool reports: a view is then tighter than the block, never
# looser.
define handoff_session
	@mkdir -p $(HANDOFF_DIR)
	$(FLOW_ENV) FLOW_IN_DB=$(FLOW_DIR)/final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/bellbird_$(2).spef \
	    $(call run_layout,flow/handoff.tcl,$(FLOW_DIR)/logs/handoff_$(1).log,$(TIMING_VIEW_ALLOW))
endef

$(HANDOFF_DIR)/bellbird_ss.lib $(HANDOFF_DIR)/bellbird.lef &: $(FLOW_DIR)/final.odb $(HANDOFF_DIR)/bellbird_ss.spef \
	flow/handoff.tcl $(SETUP)
	$(call handoff_session,SS,ss)

$(HANDOFF_DIR)/bellbird_ff.lib: $(FLOW_DIR)/final.odb $(HANDOFF_DIR)/bellbird_ff.spef flow/handoff.tcl $(SETUP)
	$(call handoff_session,FF,ff)

$(HANDOFF_SDC): $(HANDOFF_DIR)/bellbird_%.sdc: $(FLOW_DIR)/final.odb flow/handoff_sdc.tcl $(SETUP)
	@mkdir -p $(@D)
	$(FLOW_ENV) FLOW_IN_DB=$< FLOW_SDC=constraints/$*.sdc HANDOFF_DIR=$(@D) HANDOFF_MODE=$* \
	    $(call run_layout,flow/handoff_sdc.tcl,$(FLOW_DIR)/logs/handoff_$*.log)

$(HANDOFF_DIR)/bellbird_physical.v: $(FLOW_DIR)/final.odb flow/netlist.tcl $(SETUP)
	@mkdir -p $(@D)
	$(FLOW_ENV) FLOW_IN_DB=$< NETLIST_PHYSICAL=$@ $(call run_layout,flow/netlist.tcl,$(FLOW_DIR)/logs/netlist_physical.log)

$(HANDOFF_DIR)/bellbird.v: $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/bellbird.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PATTERNS): $(HANDOFF_DIR)/%.svf: patterns/%.svf
	@mkdir -p $(@D)
	cp $< $@

# READ-BACK
# Every view is read back by an open tool: the abstract and each timing view with the netlist's ports
# in OpenROAD, the netlists with each SPEF and each mode's SDC in OpenROAD on the kit's cells, and the
# GDS in KLayout. A log is kept only when its read-back passes, so a view is read again once it changes.
READBACK_DIR = build/readback
READBACK_LOGS = $(foreach corner,ss ff,$(READBACK_DIR)/abstract_$(corner).log) $(READBACK_DIR)/physical.log \
	$(foreach corner,ss ff tt,$(READBACK_DIR)/spef_$(corner).log) \
	$(foreach mode,$(HANDOFF_MODES),$(READBACK_DIR)/sdc_$(mode).log) $(READBACK_DIR)/timing_func_ss.log $(READBACK_DIR)/gds.log
READBACK_ENV = FLOW_HOME=$(FLOW_HOME) READBACK_CLOCKS="$(HANDOFF_CLOCKS)" READBACK_DIR=$(READBACK_DIR)

# $(call readback_abstract,LEF,LIBERTY), $(call readback_netlist,NETLIST,MORE), $(call readback_gds,GDS),
# $(call readback_timing,SPEF,REPORT): the func mode's worst setup slack at SS against REPORT's.
readback_abstract = $(READBACK_ENV) READBACK_LEF=$(1) READBACK_LIBERTY=$(2) READBACK_NETLIST=$(HANDOFF_DIR)/bellbird.v \
	openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/readback_abstract.tcl
readback_netlist = $(READBACK_ENV) READBACK_NETLIST=$(1) $(2) \
	openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/readback_netlist.tcl
readback_timing = $(call readback_netlist,$(HANDOFF_DIR)/bellbird.v,READBACK_SPEF=$(1) READBACK_SDC=$(HANDOFF_DIR)/bellbird_func.sdc \
	READBACK_SIGNOFF=$(2) READBACK_FIGURE=setup_slack_func_SS_ns READBACK_LAYOUT=$(FLOW_DIR)/final.def)
readback_gds = $(HANDOFF_PYTHON) scripts/readback_gds.py --gds $(1) --lef $(HANDOFF_DIR)/bellbird.lef \
	--netlist $(HANDOFF_DIR)/bellbird.v --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

# $(call readback,COMMAND): runs it into the target's log and shows the read-back's own lines.
readback = @mkdir -p $(@D); if $(1) > $@.new 2>&1; then mv $@.new $@; grep '^READBACK' $@; \
	else grep '^READBACK\|^Error' $@.new || tail -20 $@.new; echo "read-back failed: $@.new"; exit 1; fi

$(READBACK_DIR)/abstract_%.log: $(HANDOFF_DIR)/bellbird.lef $(HANDOFF_DIR)/bellbird_%.lib $(HANDOFF_DIR)/bellbird.v \
	scripts/readback_abstract.tcl
	$(call readback,$(call readback_abstract,$<,$(word 2,$^)))

$(READBACK_DIR)/physical.log: $(HANDOFF_DIR)/bellbird_physical.v scripts/readback_netlist.tcl
	$(call readback,$(call readback_netlist,$<,READBACK_PHYSICAL=1))

$(READBACK_DIR)/spef_%.log: $(HANDOFF_DIR)/bellbird_%.spef $(HANDOFF_DIR)/bellbird.v scripts/readback_netlist.tcl
	$(call readback,$(call readback_netlist,$(HANDOFF_DIR)/bellbird.v,READBACK_SPEF=$<))

$(READBACK_DIR)/sdc_%.log: $(HANDOFF_DIR)/bellbird_%.sdc $(HANDOFF_DIR)/bellbird.v scripts/readback_netlist.tcl
	$(call readback,$(call readback_netlist,$(HANDOFF_DIR)/bellbird.v,READBACK_SDC=$<))

$(READBACK_DIR)/timing_func_ss.log: $(HANDOFF_DIR)/bellbird_ss.spef $(HANDOFF_DIR)/bellbird_func.sdc $(HANDOFF_DIR)/bellbird.v \
	$(HANDOFF_SIGNOFF)/report.json $(FLOW_DIR)/final.def scripts/readback_netlist.tcl
	$(call readback,$(call readback_timing,$<,$(HANDOFF_SIGNOFF)/report.json))

$(READBACK_DIR)/gds.log: $(HANDOFF_DIR)/bellbird.gds $(HANDOFF_DIR)/bellbird.lef $(HANDOFF_DIR)/bellbird.v scripts/readback_gds.py
	$(call readback,$(call readback_gds,$<))

# Views of earlier runs under other names are removed, so that the folder holds this run's alone.
handoff: tap-patterns $(HANDOFF_FILES) $(READBACK_LOGS)
	@rm -fv $(filter-out $(HANDOFF_FILES),$(wildcard $(HANDOFF_DIR)/*))
	@ls $(HANDOFF_DIR)

# READ-BACK SEEN TO FAIL
# Each bad view must stop its read-back with its own message, or this target fails: a truncated
# abstract, the abstract without its M8 straps, a timing view whose TAP arcs name clk, a SPEF cut off
# inside a net, a SPEF with a net the netlist lacks (an unexpected warning), a SPEF with every
# capacitance 10% higher, a sign-off report of another layout, one without the slack and a missing
# one, an SDC that names a pin the netlist lacks, and a missing GDS.
READBACK_CASES = $(READBACK_DIR)/cases

# $(call readback_caught,CASE,COMMAND,MESSAGE)
define readback_caught
	@if $(2) > $(READBACK_CASES)/$(1).log 2>&1; then \
	    cat $(READBACK_CASES)/$(1).log; echo "handoff-readback-fails: $(1) was read back without a fault"; exit 1; fi
	@grep -Fq -e '$(3)' $(READBACK_CASES)/$(1).log || { \
	    tail -20 $(READBACK_CASES)/$(1).log; echo "handoff-readback-fails: $(1) failed without '$(3)'"; exit 1; }
	@echo "handoff-readback-fails: $(1) caught: $(3)"
endef

handoff-readback-fails: $(HANDOFF_DIR)/bellbird.lef $(HANDOFF_DIR)/bellbird_ss.lib $(HANDOFF_DIR)/bellbird_ss.spef \
	$(HANDOFF_DIR)/bellbird.v $(HANDOFF_DIR)/bellbird_func.sdc $(HANDOFF_SIGNOFF)/report.json
	@mkdir -p $(READBACK_CASES)
	sed -f tests/cases/abstract_no_m8.sed $(HANDOFF_DIR)/bellbird.lef > $(READBACK_CASES)/no_m8.lef
	sed -f tests/cases/timing_view_no_tck.sed $(HANDOFF_DIR)/bellbird_ss.lib > $(READBACK_CASES)/no_tck.lib
	sed -f tests/cases/spef_cut.sed $(HANDOFF_DIR)/bellbird_ss.spef > $(READBACK_CASES)/cut.spef
	sed -f tests/cases/spef_stray_net.sed $(HANDOFF_DIR)/bellbird_ss.spef > $(READBACK_CASES)/stray_net.spef
	awk -f tests/cases/spef_heavier.awk $(HANDOFF_DIR)/bellbird_ss.spef > $(READBACK_CASES)/heavier.spef
	sed -f tests/cases/report_other_layout.sed $(HANDOFF_SIGNOFF)/report.json > $(READBACK_CASES)/other_layout.json
	sed -f tests/cases/report_no_figure.sed $(HANDOFF_SIGNOFF)/report.json > $(READBACK_CASES)/no_figure.json
	$(call readback_caught,truncated,$(call readback_abstract,tests/cases/bellbird_truncated.lef,$(HANDOFF_DIR)/bellbird_ss.lib),ODB-0292)
	$(call readback_caught,no_m8,$(call readback_abstract,$(READBACK_CASES)/no_m8.lef,$(HANDOFF_DIR)/bellbird_ss.lib),supply pin VDD is on M9)
	$(call readback_caught,no_tck,$(call readback_abstract,$(HANDOFF_DIR)/bellbird.lef,$(READBACK_CASES)/no_tck.lib),no input check is related to tck)
	$(call readback_caught,cut_spef,$(call readback_netlist,$(HANDOFF_DIR)/bellbird.v,READBACK_SPEF=$(READBACK_CASES)/cut.spef),STA-1670)
	$(call readback_caught,stray_net,$(call readback_netlist,$(HANDOFF_DIR)/bellbird.v,READBACK_SPEF=$(READBACK_CASES)/stray_net.spef),stray_net.spef was read with warnings)
	$(call readback_caught,heavier_spef,$(call readback_timing,$(READBACK_CASES)/heavier.spef,$(HANDOFF_SIGNOFF)/report.json),worst setup slack is)
	$(call readback_caught,other_layout,$(call readback_timing,$(HANDOFF_DIR)/bellbird_ss.spef,$(READBACK_CASES)/other_layout.json),is of another layout)
	$(call readback_caught,no_figure,$(call readback_timing,$(HANDOFF_DIR)/bellbird_ss.spef,$(READBACK_CASES)/no_figure.json),has no figure setup_slack_func_SS_ns)
	$(call readback_caught,missing_report,$(call readback_timing,$(HANDOFF_DIR)/bellbird_ss.spef,$(READBACK_CASES)/missing.json),no sign-off report)
	$(call readback_caught,unmatched_sdc,$(call readback_netlist,$(HANDOFF_DIR)/bellbird.v,READBACK_SDC=tests/cases/unmatched.sdc),tests/cases/unmatched.sdc was read with warnings)
	$(call readback_caught,missing_gds,$(call readback_gds,$(READBACK_CASES)/missing.gds),no view $(READBACK_CASES)/missing.gds)
	@echo "handoff-readback-fails: every bad view was caught"

# PIN ACCESS
# The legal offset is a multiple of 0.576 um, the least common multiple of the M2 to M7 pitches. The
# case's offset is off that grid, where the pins have no access point, and must fail.
PIN_ACCESS_DIR = build/pin-access
PIN_ACCESS_OFFSET = 57.6 48.96
PIN_ACCESS_BAD_OFFSET = $(file < tests/cases/pin_access_off_grid.txt)
run_pin_access = FLOW_HOME=$(FLOW_HOME) PIN_ACCESS_LEF=$(HANDOFF_DIR)/bellbird.lef PIN_ACCESS_OFFSET="$(1)" \
	PIN_ACCESS_DIR=$(PIN_ACCESS_DIR)/$(2) openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/pin_access.tcl \
	> $(PIN_ACCESS_DIR)/$(2).log 2>&1

pin-access: $(HANDOFF_DIR)/bellbird.lef scripts/pin_access.tcl tests/cases/pin_access_off_grid.txt
	@mkdir -p $(PIN_ACCESS_DIR)
	@$(call run_pin_access,$(PIN_ACCESS_OFFSET),legal) || { grep '^PIN ACCESS\|ERROR' $(PIN_ACCESS_DIR)/legal.log || \
	    tail -20 $(PIN_ACCESS_DIR)/legal.log; echo "pin access failed: $(PIN_ACCESS_DIR)/legal.log"; exit 1; }
	@grep '^PIN ACCESS' $(PIN_ACCESS_DIR)/legal.log
	@if $(call run_pin_access,$(PIN_ACCESS_BAD_OFFSET),off_grid); then \
	    echo "pin access passed the block at ($(PIN_ACCESS_BAD_OFFSET)) um, off the tracks' grid"; exit 1; fi
	@grep -q '^PIN ACCESS FAIL' $(PIN_ACCESS_DIR)/off_grid.log || { tail -20 $(PIN_ACCESS_DIR)/off_grid.log; exit 1; }
	@echo "pin access caught the block at ($(PIN_ACCESS_BAD_OFFSET)) um: $$(grep -m1 '^PIN ACCESS FAIL' $(PIN_ACCESS_DIR)/off_grid.log)"

# AGAINST THE RELEASE IN USE
# The abstract's outline and pins must equal those of release 1.4 (commit a4cd82a), which the SoC's
# floorplan uses, but for the pins that this release adds, and the timing views' port arcs are listed
# with their largest shifts. The base views are rebuilt from that commit in a worktree of their own
# unless RELEASE_BASE names a folder that holds them. A moved pin, an expected new pin that is absent
# and a view with the TAP's arcs on clk must each fail the comparison.
RELEASE_BASE_COMMIT = a4cd82a
RELEASE_NEW_PINS = in_credit
RELEASE_BASE_TREE = build/release-base
RELEASE_BASE ?= $(RELEASE_BASE_TREE)/build/handoff
RELEASE_BASE_VIEWS = $(RELEASE_BASE)/bellbird.lef $(RELEASE_BASE)/bellbird_ss.lib $(RELEASE_BASE)/bellbird_ff.lib
RELEASE_CASES = build/release-compare
RELEASE_NEW_PIN_ARGS = $(foreach pin,$(RELEASE_NEW_PINS),--new-pin $(pin))

$(RELEASE_BASE_TREE)/build/handoff/bellbird.lef $(RELEASE_BASE_TREE)/build/handoff/bellbird_ss.lib \
	$(RELEASE_BASE_TREE)/build/handoff/bellbird_ff.lib &:
	test -d $(RELEASE_BASE_TREE) || git worktree add --detach $(RELEASE_BASE_TREE) $(RELEASE_BASE_COMMIT)
	$(MAKE) -C $(RELEASE_BASE_TREE) build/handoff/bellbird.lef build/handoff/bellbird_ss.lib build/handoff/bellbird_ff.lib

release-compare: $(RELEASE_BASE_VIEWS) $(HANDOFF_DIR)/bellbird.lef $(HANDOFF_DIR)/bellbird_ss.lib $(HANDOFF_DIR)/bellbird_ff.lib
	python3 scripts/compare_abstracts.py $(RELEASE_BASE)/bellbird.lef $(HANDOFF_DIR)/bellbird.lef $(RELEASE_NEW_PIN_ARGS)
	python3 scripts/compare_liberty.py $(RELEASE_BASE)/bellbird_ss.lib $(HANDOFF_DIR)/bellbird_ss.lib $(RELEASE_NEW_PIN_ARGS)
	python3 scripts/compare_liberty.py $(RELEASE_BASE)/bellbird_ff.lib $(HANDOFF_DIR)/bellbird_ff.lib $(RELEASE_NEW_PIN_ARGS)

release-compare-fails: $(RELEASE_BASE_VIEWS)
	@mkdir -p $(RELEASE_CASES)
	sed -f tests/cases/abstract_pin_moved.sed $(RELEASE_BASE)/bellbird.lef > $(RELEASE_CASES)/pin_moved.lef
	sed -f tests/cases/timing_view_no_tck.sed $(RELEASE_BASE)/bellbird_ss.lib > $(RELEASE_CASES)/no_tck.lib
	@if python3 scripts/compare_abstracts.py $(RELEASE_BASE)/bellbird.lef $(RELEASE_CASES)/pin_moved.lef \
	    > $(RELEASE_CASES)/pin_moved.log; then cat $(RELEASE_CASES)/pin_moved.log; echo "NOT CAUGHT: moved pin"; exit 1; fi
	@grep '^ABSTRACT DIFFERS pin gnt_valid' $(RELEASE_CASES)/pin_moved.log || { echo "NOT CAUGHT: moved pin"; exit 1; }
	@if python3 scripts/compare_abstracts.py $(RELEASE_BASE)/bellbird.lef $(RELEASE_BASE)/bellbird.lef $(RELEASE_NEW_PIN_ARGS) \
	    > $(RELEASE_CASES)/pin_absent.log; then cat $(RELEASE_CASES)/pin_absent.log; echo "NOT CAUGHT: absent new pin"; exit 1; fi
	@grep '^ABSTRACT DIFFERS expected new pin' $(RELEASE_CASES)/pin_absent.log || { echo "NOT CAUGHT: absent new pin"; exit 1; }
	@if python3 scripts/compare_liberty.py $(RELEASE_BASE)/bellbird_ss.lib $(RELEASE_BASE)/bellbird_ss.lib $(RELEASE_NEW_PIN_ARGS) \
	    > $(RELEASE_CASES)/arc_absent.log; then tail -3 $(RELEASE_CASES)/arc_absent.log; echo "NOT CAUGHT: absent new arcs"; exit 1; fi
	@grep '^LIBERTY PIN .* has no arc' $(RELEASE_CASES)/arc_absent.log || { echo "NOT CAUGHT: absent new arcs"; exit 1; }
	@if python3 scripts/compare_liberty.py $(RELEASE_BASE)/bellbird_ss.lib $(RELEASE_CASES)/no_tck.lib \
	    > $(RELEASE_CASES)/no_tck.log; then tail -3 $(RELEASE_CASES)/no_tck.log; echo "NOT CAUGHT: TAP arcs on clk"; exit 1; fi
	@grep '^LIBERTY FAIL' $(RELEASE_CASES)/no_tck.log || { echo "NOT CAUGHT: TAP arcs on clk"; exit 1; }
	@echo "CAUGHT: a moved pin, a new pin and its arcs absent, and a timing view with the TAP's arcs on clk"
