# RATE RUNS WITH THE STALL MONITOR
# The workload runs in the simulator with tb/stall_monitor.sv bound into the design. The monitor reaches
# inside the design, so it stays out of the sign-off bench. A run fails unless the simulator ends with 0,
# the bench prints BENCH PASS and no BENCH FAIL, and every figure of the run is printed once, as a number.
RATES_DIR = build/rates
RATES_TESTS = workload small backpressure
RATES_SEED = 1
RATES_MONITOR ?= tb/stall_monitor.sv
RATES_MAKE ?= $(MAKE) -f Makefile
STALL_NAMES = plan_issue grant_wait ingress_pool ingress_packer parser_busy release_busy
RATES_FIGURES = ingress_bound_beats_per_kcycle grant_latency_cycles $(foreach name,$(STALL_NAMES),stall_$(name)_per_kcycle)

RATE_SWEEP = $(foreach grant,1024 2048 4096 8192,$(foreach sdu,256 512 1024 4000,+grant=$(grant):+sdu=$(sdu))) \
	+grant=4096:+sdu=1024:+bearers=4 +grant=4096:+sdu=1024:+bearers=4:+alternate +grant=9002:+sdu=9000:+sdus=1

.PHONY: rate-sweep rates rates-fails ingress-hold-fails stale-mark-fails stale-tail-fails tail-fill-fails tail-read-fails least-so-fails grant-hold-fails first-held-fails switch-reset-fails drain-hold-fails \
	credit-sweep-fails credit-take-fails credit-closed-fails credit-handout-fails sender-discard-fails unlock-wait-fails

$(RATES_DIR)/files.f: build/sim/files.f FORCE
	@mkdir -p $(@D)
	@{ cat build/sim/files.f; echo $(RATES_MONITOR); } > $@

rates: $(RATES_DIR)/files.f
	@status=0; \
	for test in $(RATES_TESTS); do \
	    log=$(RATES_DIR)/$$test.log; \
	    case $$test in \
	        workload) rate=out_beats_per_kcycle ;; \
	        small) rate=small_sdu_beats_per_kcycle ;; \
	        backpressure) rate=backpressure_beats_per_kcycle ;; \
	        *) echo "FAIL  $$test: not a rate run"; status=1; continue ;; \
	    esac; \
	    if ! $(call run_simulation,$(RATES_DIR)/files.f,bellbird_tb,$(RATES_SEED)) +test=$$test +seed=$(RATES_SEED) > $$log 2>&1; then \
	        tail -n 5 $$log; echo "FAIL  $$test: the simulator stopped with an error ($$log)"; status=1; continue; fi; \
	    if ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	        echo "FAIL  $$test: the bench did not pass ($$log)"; status=1; continue; fi; \
	    for figure in $$rate $(RATES_FIGURES); do \
	        if [ "$$(grep -cE "^FIGURE $$figure [0-9]+$$" $$log)" != 1 ]; then \
	            echo "FAIL  $$test: FIGURE $$figure missing or repeated ($$log)"; status=1; fi; \
	    done; \
	    grep -E '^(FIGURE |stall monitor: |workload: [0-9]+ packets)' $$log | sed "s/^/$$test  /"; \
	done; \
	exit $$status

# CHECKS SEEN TO FAIL
# Each case must fail for its own reason; a case that passes, or fails for another reason, fails the target.
RATES_CASES = $(RATES_DIR)/cases

# The release tap names u_release.stalled, a signal the release engine does not have.
rates-fails:
	@mkdir -p $(RATES_CASES)
	sed -f tests/cases/stall_tap_no_signal.sed tb/stall_monitor.sv > $(RATES_CASES)/stall_monitor_no_signal.sv
	@if cmp -s tb/stall_monitor.sv $(RATES_CASES)/stall_monitor_no_signal.sv; then echo "the case changed no tap"; exit 1; fi
	@if $(RATES_MAKE) rates RATES_MONITOR=$(RATES_CASES)/stall_monitor_no_signal.sv RATES_DIR=$(RATES_CASES)/no_signal \
	    RATES_TESTS=small > $(RATES_CASES)/no_signal.log 2>&1; then \
	    cat $(RATES_CASES)/no_signal.log; echo "NOT CAUGHT: make rates passed with a tap that names no signal"; exit 1; fi
	@cat $(RATES_CASES)/no_signal.log
	@grep -q '^FAIL  small: the simulator stopped' $(RATES_CASES)/no_signal.log || { echo "NOT CAUGHT: make rates failed for another reason"; exit 1; }
	@grep -q 'stalled' $(RATES_CASES)/no_signal/small.log || { echo "NOT CAUGHT: the run's log does not name the missing tap"; exit 1; }
	@echo "CAUGHT: stall monitor tap that names no signal"

# The packer goes ahead with every SDU whatever the pool holds, so an SDU of three blocks with two
# free is taken whole. The model and the ingress run must both object.
ingress-hold-fails: build/sim/files.f
	@mkdir -p $(RATES_CASES)/rtl
	cp rtl/*.sv $(RATES_CASES)/rtl/
	sed -f tests/cases/packer_header_blind.sed rtl/ingress_packer.sv > $(RATES_CASES)/rtl/ingress_packer.sv
	@if cmp -s rtl/ingress_packer.sv $(RATES_CASES)/rtl/ingress_packer.sv; then echo "the case changed nothing"; exit 1; fi
	@sed 's#^rtl/\([^/]*\.sv\)$$#$(RATES_CASES)/rtl/\1#' build/sim/files.f > $(RATES_CASES)/header_blind.f
	@if $(call run_simulation,$(RATES_CASES)/header_blind.f,bellbird_tb,1) +test=ingress +seed=1 \
	    > $(RATES_CASES)/header_blind.log 2>&1 && grep -qx 'BENCH PASS' $(RATES_CASES)/header_blind.log; then \
	    echo "NOT CAUGHT: +test=ingress passed with a packer that takes headers blind"; exit 1; fi
	@grep -E 'ERROR|BENCH' $(RATES_CASES)/header_blind.log | head -n 12
	@grep -q 'in_tready high on payload beat 5 of an SDU' $(RATES_CASES)/header_blind.log || \
	    { echo "NOT CAUGHT: no model error on payload beat 5"; exit 1; }
	@grep -q 'SDU accepted with one block too few free: SDU of 3 blocks taken whole' $(RATES_CASES)/header_blind.log || \
	    { echo "NOT CAUGHT: the held SDU check did not fire"; exit 1; }
	@echo "CAUGHT: packer taking SDU headers blind"

# $(call patched_run,NAME,FILE,SED,PLUSARGS,MESSAGE): one run on a copy of the RTL whose FILE is
# changed by SED. The run must fail, and with MESSAGE among its errors.
define patched_run
	@mkdir -p $(RATES_CASES)/$(1)
	cp rtl/*.sv $(RATES_CASES)/$(1)/
	sed -f $(3) rtl/$(2) > $(RATES_CASES)/$(1)/$(2)
	@if cmp -s rtl/$(2) $(RATES_CASES)/$(1)/$(2); then echo "the case changed nothing"; exit 1; fi
	@sed 's#^rtl/\([^/]*\.sv\)$$#$(RATES_CASES)/$(1)/\1#' build/sim/files.f > $(RATES_CASES)/$(1).f
	@if $(call run_simulation,$(RATES_CASES)/$(1).f,bellbird_tb,1) $(4) +seed=1 \
	    > $(RATES_CASES)/$(1).log 2>&1 && grep -qx 'BENCH PASS' $(RATES_CASES)/$(1).log; then \
	    echo "NOT CAUGHT: $(4) passed with $(3)"; exit 1; fi
	@grep -E 'ERROR|BENCH' $(RATES_CASES)/$(1).log | head -n 12
	@grep -q '$(5)' $(RATES_CASES)/$(1).log || { echo "NOT CAUGHT: no error '$(5)'"; exit 1; }
	@echo "CAUGHT: $(1)"
endef

# A freed block keeps its pending-NACK flag, so the NACK of a bearer that reuses the block is
# dropped as already pending.
stale-mark-fails: build/sim/files.f
	$(call patched_run,free_keeps_nack,descriptor_pool.sv,tests/cases/pool_free_keeps_nack.sed,+test=retx,T9: NACK of a reused block)

# A queue emptied by a release keeps its tail, and the packer reads that descriptor on a miss of
# its recent-bearer table, so the next SDU takes the SN after the block's new owner.
stale-tail-fails: build/sim/files.f
	$(call patched_run,stale_tail,ingress_packer.sv,tests/cases/packer_stale_tail.sed,+test=retx,bearer 80 SN 8 SO 0: byte 1 is)

# A fill from a tail read takes the last piece's length from the SO field, so the linker rebuilds
# the old tail with a wrong length. The run stops on a hung grant, so its watchdog is shortened.
tail-fill-fails: build/sim/files.f
	$(call patched_run,tail_fill,ingress_packer.sv,tests/cases/packer_tail_fill_length.sed,+test=ingress +timeout_us=150,bearer 63 SN 2 SO 0: byte)

# The pool answers every packer write as a read as well, so a tail read granted in the cycle
# after a write takes the written block's old descriptor and fills the recent-bearer table from it.
tail-read-fails: build/sim/files.f
	$(call patched_run,write_as_read,descriptor_pool.sv,tests/cases/pool_write_answers_read.sed,+test=ingress,bearer 1[4-7][0-9] SN)

# Bit 0 of pdu_least of bearer 104 (its next PDU carries an SO field) is held at 0, so the scheduler
# takes that bearer's header as 2 bytes shorter. The grant's first beat then leaves without grant_end,
# and the empty beat that ends the grant is not one the interface allows there.
least-so-fails: build/sim/files.f
	$(call patched_run,least_so,bearer_state.sv,tests/cases/state_least_so_stuck.sed,+test=grants,bearers 105 106 104 0)

# The grant driver flips bit 0 of gnt_bytes in the first cycle that a presented grant waits, so the
# bench's own check of a waiting grant must stop the run.
grant-hold-fails: build/sim/files.f
	@mkdir -p $(RATES_CASES)/grant_hold
	cp tb/bellbird_ref.sv tb/bellbird_tests.svh $(RATES_CASES)/grant_hold/
	sed -f tests/cases/grant_driver_moves.sed tb/bellbird_tb.sv > $(RATES_CASES)/grant_hold/bellbird_tb.sv
	@if cmp -s tb/bellbird_tb.sv $(RATES_CASES)/grant_hold/bellbird_tb.sv; then echo "the case changed nothing"; exit 1; fi
	@sed 's#^tb/\(bellbird_[a-z]*\.sv\)$$#$(RATES_CASES)/grant_hold/\1#' build/sim/files.f > $(RATES_CASES)/grant_hold.f
	@if $(call run_simulation,$(RATES_CASES)/grant_hold.f,bellbird_tb,1) +test=grants +seed=1 \
	    > $(RATES_CASES)/grant_hold.log 2>&1 && grep -qx 'BENCH PASS' $(RATES_CASES)/grant_hold.log; then \
	    echo "NOT CAUGHT: +test=grants passed with a driver that changes a waiting grant"; exit 1; fi
	@grep -E 'ERROR|BENCH' $(RATES_CASES)/grant_hold.log | head -n 12
	@grep -q 'grant changed while gnt_ready was low' $(RATES_CASES)/grant_hold.log || \
	    { echo "NOT CAUGHT: no error on the waiting grant"; exit 1; }
	@echo "CAUGHT: grant_hold"

# The scheduler holds a grant's first beat until it knows whether the grant goes on, as before
# commit 8186e30. A one-beat retransmission whose bearer's next header does not fit then carries
# grant_end, where the empty beat must end the grant.
first-held-fails: build/sim/files.f
	$(call patched_run,first_held,grant_scheduler.sv,tests/cases/sched_first_beat_held.sed,+test=grants,one-beat retransmission ahead of .*: 1 beats)

# The FIFO's clock switch leaves reset with its ul_clk gate set to close. After a core reset with
# ul_clk stopped, the gate closes at the first ul_clk edges and opens only after a round trip
# through clk, so the uplink's first words never reach the FIFO.
switch-reset-fails: build/sim/files.f
	$(call patched_run,switch_reset,clock_switch.sv,tests/cases/switch_reset_on_clk.sed,+test=resets,core reset with ul_clk stopped: DIAG)

# Hold slots 3 and 4 of the scheduler are tied off, so a bearer's last plan that waits in the plan
# register under backpressure no longer holds the bearer. Both directed cases of the drain run must
# then report failed rounds, and the top level's a_plan_block_live assertion must fire. The run goes past
# the usual stop after 60 errors, so that every case reports.
DRAIN_SEED ?= 1
drain-hold-fails: build/sim/files.f
	@mkdir -p $(RATES_CASES)/plan_hold_off
	cp rtl/*.sv $(RATES_CASES)/plan_hold_off/
	sed -f tests/cases/sched_plan_hold_off.sed rtl/grant_scheduler.sv > $(RATES_CASES)/plan_hold_off/grant_scheduler.sv
	@if cmp -s rtl/grant_scheduler.sv $(RATES_CASES)/plan_hold_off/grant_scheduler.sv; then echo "the case changed nothing"; exit 1; fi
	@sed 's#^rtl/\([^/]*\.sv\)$$#$(RATES_CASES)/plan_hold_off/\1#' build/sim/files.f > $(RATES_CASES)/plan_hold_off.f
	@if $(call run_simulation,$(RATES_CASES)/plan_hold_off.f,bellbird_tb,$(DRAIN_SEED)) +test=drain +seed=$(DRAIN_SEED) \
	    +max_errors=5000 > $(RATES_CASES)/plan_hold_off.log 2>&1 && grep -qx 'BENCH PASS' $(RATES_CASES)/plan_hold_off.log; then \
	    echo "NOT CAUGHT: +test=drain passed with hold slots 3 and 4 tied off"; exit 1; fi
	@grep -E '^drain: ' $(RATES_CASES)/plan_hold_off.log
	@grep -qE '^drain: 64 re-establishment rounds, [1-9][0-9]* failed' $(RATES_CASES)/plan_hold_off.log || \
	    { echo "NOT CAUGHT: no re-establishment round failed"; exit 1; }
	@grep -qE '^drain: 96 acknowledgement rounds, [1-9][0-9]* failed' $(RATES_CASES)/plan_hold_off.log || \
	    { echo "NOT CAUGHT: no acknowledgement round failed"; exit 1; }
	@grep -q 'a_plan_block_live' $(RATES_CASES)/plan_hold_off.log || \
	    { echo "NOT CAUGHT: the design's a_plan_block_live assertion did not fire"; exit 1; }
	@echo "CAUGHT: plan_hold_off, with a_plan_block_live failing $$(grep -c 'a_plan_block_live' $(RATES_CASES)/plan_hold_off.log) times"

# CREDIT CHECKS
# The packer hands out credits from the core reset's release on, during the sweep.
credit-sweep-fails: build/sim/files.f
	$(call patched_run,credit_in_sweep,ingress_packer.sv,tests/cases/packer_credit_in_sweep.sed,+test=nack_order,in_credit high before the sweep ended)

# Each SDU header takes back one credit less than its blocks, so the block owes the sender a credit
# for every SDU and the count at quiescence is short.
credit-take-fails: build/sim/files.f
	$(call patched_run,credit_take_short,ingress_packer.sv,tests/cases/packer_credit_take_short.sed,+test=nack_order,sender holds [0-9]* credits. [0-9]* unreserved blocks free)

# The packer goes on handing out credits once MBIST has closed the ports. MBIST starts inside the
# hand-out after a core reset, so credits are still owed then.
credit-closed-fails: build/sim/files.f
	$(call patched_run,credit_when_closed,ingress_packer.sv,tests/cases/packer_credit_when_closed.sed,+test=mbist,in_credit high with the ports closed by MBIST)

# in_credit is high in every other cycle only, while the count behind it goes up in every cycle.
credit-handout-fails: build/sim/files.f
	$(call patched_run,credit_every_other,ingress_packer.sv,tests/cases/packer_credit_every_other.sed,+test=nack_order,in_credit fell after 1 credits of the hand-out)

# K_UNLOCK goes back to K_HEADER while the last frees of a rejected REFILL are still on their way
# to the unreserved count, so an SDU header right behind it that spends the last credits finds one
# or two blocks too few and waits. The ports cannot tell that wait from the packer's other stalls,
# so only the packer's a_credited_fits assertion sees it.
unlock-wait-fails: build/sim/files.f
	$(call patched_run,unlock_no_wait,ingress_packer.sv,tests/cases/packer_unlock_no_wait.sed,+test=last_credits_behind_refill,a_credited_fits)

# The sender holds a re-establishing CONFIG behind its bearer's SDU that waits for credits, in
# place of dropping that SDU. Only the CONFIG could free the blocks, so the stream stops and the
# run ends on the watchdog.
sender-discard-fails: build/sim/files.f
	@mkdir -p $(RATES_CASES)/sender_holds_config
	cp tb/bellbird_ref.sv tb/bellbird_tests.svh $(RATES_CASES)/sender_holds_config/
	sed -f tests/cases/sender_holds_config.sed tb/bellbird_tb.sv > $(RATES_CASES)/sender_holds_config/bellbird_tb.sv
	@if cmp -s tb/bellbird_tb.sv $(RATES_CASES)/sender_holds_config/bellbird_tb.sv; then echo "the case changed nothing"; exit 1; fi
	@sed 's#^tb/\(bellbird_[a-z]*\.sv\)$$#$(RATES_CASES)/sender_holds_config/\1#' build/sim/files.f > $(RATES_CASES)/sender_holds_config.f
	@if $(call run_simulation,$(RATES_CASES)/sender_holds_config.f,bellbird_tb,1) +test=discard_before_config +seed=1 \
	    +timeout_us=150 > $(RATES_CASES)/sender_holds_config.log 2>&1 && grep -qx 'BENCH PASS' $(RATES_CASES)/sender_holds_config.log; then \
	    echo "NOT CAUGHT: +test=discard_before_config passed with a sender that holds the CONFIG"; exit 1; fi
	@grep -E 'ERROR|BENCH' $(RATES_CASES)/sender_holds_config.log | head -n 12
	@grep -q 'CONFIG of bearer 20 behind its held SDU: ingress still held' $(RATES_CASES)/sender_holds_config.log || \
	    { echo "NOT CAUGHT: no error on the held CONFIG"; exit 1; }
	@echo "CAUGHT: sender_holds_config"

# OUTPUT RATE AGAINST GRANT AND SDU SIZE
# tb/rate_sweep_tb.sv stores SDUs of one size and serves them with grants of one size, out_tready
# high, and prints the rate and the idle cycles before each grant, bearer change and PDU. Each case
# stores about 15 KB (an SDU count of 15,000 bytes over the SDU size unless +sdus says otherwise).
$(RATES_DIR)/sweep.f: build/sim/files.f FORCE
	@mkdir -p $(@D)
	@{ grep -v '^tb/' build/sim/files.f; echo tb/rate_sweep_tb.sv; } > $@

rate-sweep: $(RATES_DIR)/sweep.f
	@set -e; for case in $(RATE_SWEEP); do \
	    args=$$(echo $$case | tr ':' ' '); \
	    sdu=$$(echo "$$args" | sed -n 's/.*+sdu=\([0-9]*\).*/\1/p'); \
	    count=$$(( 15000 / sdu )); \
	    case "$$args" in *+sdus=*) ;; *) args="$$args +sdus=$$count" ;; esac; \
	    $(call run_simulation,$(RATES_DIR)/sweep.f,rate_sweep_tb,1) $$args > $(RATES_DIR)/sweep.log 2>&1 \
	        || { tail -n 5 $(RATES_DIR)/sweep.log; exit 1; }; \
	    grep -c '^RATE ' $(RATES_DIR)/sweep.log > /dev/null || { echo "FAIL  rate-sweep: no RATE line for $$args"; exit 1; }; \
	    grep -E '^(RATE|GAPS) ' $(RATES_DIR)/sweep.log; \
	done
