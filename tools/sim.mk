# ============================================================================
# sim.mk -- simulator commands for the tx_sched testbench
# ============================================================================

BENCH_DIR      ?= build/bench
BENCH_THREADS  ?= 4
BENCH_SEED     ?= 1
BENCH_TEST     ?= latency

RTL_FILES      := rtl/tx_sched_pkg.sv $(filter-out rtl/tx_sched_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS   := models/fakeram_256x64.sv tb/models/icg_cell.sv
BENCH_FILES    := tb/tx_sched_model.sv tb/tx_sched_port_checks.sv tb/tx_sched_tb.sv
BENCH_INCLUDES := +incdir+tb

# Files that every bench build adds and plusargs that every run adds. Both
# stay empty but for the port trace against release 1.7.
BENCH_SHADOW   ?=
BENCH_PLUSARGS ?=

# One entry a run, the same list as the bench plusargs in design.json
BENCH_RUNS     := test=latency \
                  test=workload+seed=1 \
                  test=full_list+seed=2 \
                  test=backpressure+seed=3 \
                  test=errors+seed=4 \
                  test=registers+seed=5 \
                  test=core_reset+seed=6 \
                  test=axi_reset+seed=7 \
                  test=both_resets+seed=8 \
                  test=sort+seed=9 \
                  test=contention+seed=10

BENCH_BINARY   := $(BENCH_DIR)/verilator/tx_sched_tb

# ---------------------------------------------------------------- Verilator
$(BENCH_BINARY): $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_sched_tests.svh $(BENCH_SHADOW)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tx_sched_tb $(BENCH_INCLUDES) -Mdir $(BENCH_DIR)/verilator -o tx_sched_tb \
	  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_SHADOW) > $(BENCH_DIR)/verilator_build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator_build.log; exit 1)

.PHONY: bench-build bench bench-one bench-poppy

bench-build: $(BENCH_BINARY)

# Every run, one after the other, with the clock period that sign-off adds last
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr '+=' ',-'); \
	  args=$$(echo $$run | sed 's/^/+/; s/+/ +/g; s/^ //'); \
	  t0=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(CORE_PERIOD_NS) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v "^- " $(BENCH_DIR)/logs/$$name.log | tail -1); \
	  printf '%-28s %6.2f s  %s\n' $$name $$(echo "$$t1 - $$t0" | bc) "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	end=$$(date +%s.%N); \
	printf 'all runs %.2f s\n' $$(echo "$$end - $$start" | bc); \
	exit $$failed

bench-one: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) +period_ns=$(CORE_PERIOD_NS)

# ---------------------------------------------------------------- bank backlog lists
# One bank on its own, checked at its ports and its SRAM A words
# (bank_backlog_tb), and the round bound of its backlog under bounces
# (bank_round_tb). The self-tests build them on copies of the bank whose
# grants drop the link of a backlogged word, and whose lists never swap,
# and each run must fail. bank_setup_order_tb checks grants against the
# setups of their index edge by edge.
BANK_BENCH_DIR   := $(BENCH_DIR)/bank
BANK_BENCH_SEED  ?= 1
BANK_BENCH_RTL   := rtl/tx_sched_pkg.sv rtl/bank.sv rtl/clock_gate.sv rtl/sram_256x64.sv
BANK_BENCH_TOPS  := bank_backlog_tb bank_round_tb bank_order_tb bank_setup_order_tb
BANK_BENCH_CHECK := tb/sram_gate_check.sv
BANK_BENCH_OTHER := $(filter-out rtl/bank.sv,$(BANK_BENCH_RTL)) $(BENCH_MODELS) $(BANK_BENCH_CHECK) $(BANK_BENCH_TOPS:%=tb/%.sv)
BANK_BENCH_BAD   := $(BANK_BENCH_DIR)/selftest

# $(call bank_bench_build,FOLDER,BANK_FILE,TOP)
bank_bench_build = mkdir -p $(1) && verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                   --top-module $(3) -Mdir $(1)/obj_$(3) -o ../$(3) \
                   $(filter-out rtl/bank.sv,$(BANK_BENCH_RTL)) $(2) $(BENCH_MODELS) $(BANK_BENCH_CHECK) tb/$(3).sv \
                   > $(1)/verilator_build_$(3).log 2>&1 || (tail -40 $(1)/verilator_build_$(3).log; exit 1)

$(BANK_BENCH_DIR)/%_tb: $(BANK_BENCH_RTL) $(BANK_BENCH_OTHER)
	$(call bank_bench_build,$(BANK_BENCH_DIR),rtl/bank.sv,$*_tb)

bench-bank: $(BANK_BENCH_TOPS:%=$(BANK_BENCH_DIR)/%)
	$(BANK_BENCH_DIR)/bank_backlog_tb +verilator+seed+$(BANK_BENCH_SEED) > $(BANK_BENCH_DIR)/run.log 2>&1 \
	  || { grep -v '^- ' $(BANK_BENCH_DIR)/run.log | tail -25; exit 1; }
	grep -v '^- ' $(BANK_BENCH_DIR)/run.log
	grep -q '^BANK BACKLOG PASS' $(BANK_BENCH_DIR)/run.log
	$(BANK_BENCH_DIR)/bank_round_tb > $(BANK_BENCH_DIR)/round.log 2>&1 || { tail -5 $(BANK_BENCH_DIR)/round.log; exit 1; }
	cat $(BANK_BENCH_DIR)/round.log
	grep -q '^BANK ROUND PASS' $(BANK_BENCH_DIR)/round.log
	$(BANK_BENCH_DIR)/bank_order_tb > $(BANK_BENCH_DIR)/order.log 2>&1 || { tail -5 $(BANK_BENCH_DIR)/order.log; exit 1; }
	grep -v '^- ' $(BANK_BENCH_DIR)/order.log
	grep -q '^BANK ORDER PASS' $(BANK_BENCH_DIR)/order.log
	$(BANK_BENCH_DIR)/bank_setup_order_tb > $(BANK_BENCH_DIR)/setup_order.log 2>&1 \
	  || { grep -v '^- ' $(BANK_BENCH_DIR)/setup_order.log | tail -25; exit 1; }
	grep -v '^- ' $(BANK_BENCH_DIR)/setup_order.log
	grep -q '^BANK SETUP ORDER PASS' $(BANK_BENCH_DIR)/setup_order.log

selftest-bench-bank: selftest-bench-setup-order
	mkdir -p $(BANK_BENCH_BAD)/link $(BANK_BENCH_BAD)/swap
	sed 's/^\( *state_new\.link_valid *= *\)link_valid_new;/\1link_valid_new \&\& !op_grant;/' rtl/bank.sv \
	  > $(BANK_BENCH_BAD)/link/bank.sv
	grep -q 'link_valid_new && !op_grant;' $(BANK_BENCH_BAD)/link/bank.sv
	$(call bank_bench_build,$(BANK_BENCH_BAD)/link,$(BANK_BENCH_BAD)/link/bank.sv,bank_backlog_tb)
	! $(BANK_BENCH_BAD)/link/bank_backlog_tb +verilator+seed+$(BANK_BENCH_SEED) > $(BANK_BENCH_BAD)/link/run.log 2>&1
	grep -m 3 'BANK BACKLOG ERROR' $(BANK_BENCH_BAD)/link/run.log
	grep -q 'BANK BACKLOG ERROR.* changed its link' $(BANK_BENCH_BAD)/link/run.log
	sed 's/^\( *fill_list *<= *\)!fill_list;/\1fill_list;/' rtl/bank.sv > $(BANK_BENCH_BAD)/swap/bank.sv
	grep -q 'fill_list <= fill_list;' $(BANK_BENCH_BAD)/swap/bank.sv
	$(call bank_bench_build,$(BANK_BENCH_BAD)/swap,$(BANK_BENCH_BAD)/swap/bank.sv,bank_round_tb)
	! $(BANK_BENCH_BAD)/swap/bank_round_tb > $(BANK_BENCH_BAD)/swap/round.log 2>&1
	grep 'BANK ROUND ERROR' $(BANK_BENCH_BAD)/swap/round.log
	mkdir -p $(BANK_BENCH_BAD)/order
	sed 's/^\( *end else if (\)wb_ready) begin/\1wb_ready \&\& !setup_ready) begin/' rtl/bank.sv > $(BANK_BENCH_BAD)/order/bank.sv
	grep -q 'else if (wb_ready && !setup_ready) begin' $(BANK_BENCH_BAD)/order/bank.sv
	$(call bank_bench_build,$(BANK_BENCH_BAD)/order,$(BANK_BENCH_BAD)/order/bank.sv,bank_order_tb)
	! $(BANK_BENCH_BAD)/order/bank_order_tb > $(BANK_BENCH_BAD)/order/order.log 2>&1
	grep -m 3 'BANK ORDER ERROR.* behind its COMPLETE' $(BANK_BENCH_BAD)/order/order.log
	mkdir -p $(BANK_BENCH_BAD)/full
	sed 's/^\( *setup_ready *= setup_count != .0\) \&\& !cmpl_valid;/\1;/' rtl/bank.sv > $(BANK_BENCH_BAD)/full/bank.sv
	grep -q "setup_ready *= setup_count != '0;" $(BANK_BENCH_BAD)/full/bank.sv
	$(call bank_bench_build,$(BANK_BENCH_BAD)/full,$(BANK_BENCH_BAD)/full/bank.sv,bank_order_tb)
	! $(BANK_BENCH_BAD)/full/bank_order_tb > $(BANK_BENCH_BAD)/full/order.log 2>&1
	grep -m 3 'BANK ORDER ERROR.* full completion register' $(BANK_BENCH_BAD)/full/order.log
	mkdir -p $(BANK_BENCH_BAD)/share
	sed 's/ \&\& !(wb_ready \&\& urgent_run == 2.d3);/;/' rtl/bank.sv > $(BANK_BENCH_BAD)/share/bank.sv
	! grep -q 'urgent_run == 2.d3);' $(BANK_BENCH_BAD)/share/bank.sv
	$(call bank_bench_build,$(BANK_BENCH_BAD)/share,$(BANK_BENCH_BAD)/share/bank.sv,bank_order_tb)
	! $(BANK_BENCH_BAD)/share/bank_order_tb > $(BANK_BENCH_BAD)/share/order.log 2>&1
	grep -m 3 -E 'BANK ORDER ERROR.* (fourth grant in a row|behind a grant flood)' $(BANK_BENCH_BAD)/share/order.log
	mkdir -p $(BANK_BENCH_BAD)/gate
	sed 's/^\( *assign sram_a_clock_enable = \)sram_a_ce;/\11'"'"'b1;/' rtl/bank.sv > $(BANK_BENCH_BAD)/gate/bank.sv
	grep -q "assign sram_a_clock_enable = 1'b1;" $(BANK_BENCH_BAD)/gate/bank.sv
	$(call bank_bench_build,$(BANK_BENCH_BAD)/gate,$(BANK_BENCH_BAD)/gate/bank.sv,bank_order_tb)
	! $(BANK_BENCH_BAD)/gate/bank_order_tb > $(BANK_BENCH_BAD)/gate/order.log 2>&1
	grep -m 3 'SRAM GATE ERROR.* SRAM A clock enable' $(BANK_BENCH_BAD)/gate/order.log
	@echo "selftest-bench-bank: the banks that drop the link on a grant, never swap their lists, take setups ahead of write-backs, a setup into a full completion register, hold a write-back behind a grant flood, or clock SRAM A in every cycle were rejected"

# ---------------------------------------------------------------- setup order self-test
# Four copies of the bank: a head grant that never waits for setups, a
# count that is done after one setup, a count that is kept when the head
# changes, and a head grant that waits for an empty setup queue with no
# count. Each run must fail with the error of the case built for its fault,
# and show no error in the cases that its fault cannot reach.
SETUP_ORDER_BAD   := $(BANK_BENCH_BAD)/setup_order
SETUP_ORDER_AHEAD := grant of index .* ahead of the setup
SETUP_ORDER_BOUND := grant of index .* still at the head after 3 setup operations

# $(call setup_order_fault,NAME,CHANGED_LINES)
setup_order_fault = test $$(diff rtl/bank.sv $(SETUP_ORDER_BAD)/$(1)/bank.sv | grep -c '^>') = $(2) \
                    && $(call bank_bench_build,$(SETUP_ORDER_BAD)/$(1),$(SETUP_ORDER_BAD)/$(1)/bank.sv,bank_setup_order_tb) \
                    && ! $(SETUP_ORDER_BAD)/$(1)/bank_setup_order_tb > $(SETUP_ORDER_BAD)/$(1)/setup_order.log 2>&1 \
                    && grep -q 'BANK SETUP ORDER FAIL: ' $(SETUP_ORDER_BAD)/$(1)/setup_order.log \
                    && grep -m 4 'BANK SETUP ORDER ERROR' $(SETUP_ORDER_BAD)/$(1)/setup_order.log

selftest-bench-setup-order:
	mkdir -p $(SETUP_ORDER_BAD)/hold $(SETUP_ORDER_BAD)/one $(SETUP_ORDER_BAD)/head $(SETUP_ORDER_BAD)/empty
	sed "s/^\( *grant_ready *= grant_count != '0\) \&\& (setup_count == '0 || setups_done);/\1;/" rtl/bank.sv \
	  > $(SETUP_ORDER_BAD)/hold/bank.sv
	$(call setup_order_fault,hold,1)
	test $$(grep -c 'ERROR.*same edge, lane [01]: $(SETUP_ORDER_AHEAD)' $(SETUP_ORDER_BAD)/hold/setup_order.log) = 2
	sed "s/^\( *assign setups_done = setups_behind_head == (SQ_PTR_W + 1)'\)(SQ_DEPTH);/\1(1);/" rtl/bank.sv \
	  > $(SETUP_ORDER_BAD)/one/bank.sv
	$(call setup_order_fault,one,1)
	grep -m 1 'ERROR.*two held, empty grant queue: $(SETUP_ORDER_AHEAD)' $(SETUP_ORDER_BAD)/one/setup_order.log
	! grep -q -e 'ERROR.*same edge' -e '$(SETUP_ORDER_BOUND)' $(SETUP_ORDER_BAD)/one/setup_order.log
	sed "s/^\( *if (rst\) || select_grant\( || grant_count == '0) begin\)/\1\2/" rtl/bank.sv \
	  > $(SETUP_ORDER_BAD)/head/bank.sv
	$(call setup_order_fault,head,1)
	grep -m 1 'ERROR.*two held, next head: $(SETUP_ORDER_AHEAD)' $(SETUP_ORDER_BAD)/head/setup_order.log
	! grep -q -e 'ERROR.*\(same edge\|two held, empty grant queue\)' -e '$(SETUP_ORDER_BOUND)' \
	  $(SETUP_ORDER_BAD)/head/setup_order.log
	sed "s/^\( *grant_ready *= grant_count != '0 \&\& \)(setup_count == '0 || setups_done);/\1setup_count == '0;/" \
	  rtl/bank.sv > $(SETUP_ORDER_BAD)/empty/bank.sv
	$(call setup_order_fault,empty,1)
	grep -m 1 'ERROR.*setup flood: $(SETUP_ORDER_BOUND)' $(SETUP_ORDER_BAD)/empty/setup_order.log
	! grep -q -e 'ERROR.*same edge' -e '$(SETUP_ORDER_AHEAD)' $(SETUP_ORDER_BAD)/empty/setup_order.log
	@echo "selftest-bench-setup-order: the banks without the hold, with a count done after one setup, with a count kept across a new head, or waiting for an empty setup queue were rejected"

.PHONY: bench-bank selftest-bench-bank selftest-bench-setup-order

# ---------------------------------------------------------------- workload at each list size
# The bench may not override parameters, so each size builds from a copy of
# the top with its RANK_ENTRIES default changed. Each size runs the workload
# with new messages spread over the banks (the specification's workload) and
# with fully random IDs, from the same seeds.
WORKLOAD_SIZES ?= 32 48 128 160
WORKLOAD_SEEDS ?= 8
WORKLOAD_SEED  ?= 1
SIZE_DIR       := $(BENCH_DIR)/sizes

$(SIZE_DIR)/%/tx_sched_tb: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_sched_tests.svh
	mkdir -p $(@D)
	sed 's/parameter int RANK_ENTRIES = [0-9]*/parameter int RANK_ENTRIES = $*/' rtl/tx_sched.sv > $(@D)/tx_sched.sv
	grep -q 'parameter int RANK_ENTRIES = $*$$' $(@D)/tx_sched.sv
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tx_sched_tb $(BENCH_INCLUDES) -Mdir $(@D)/obj -o ../tx_sched_tb \
	  $(filter-out rtl/tx_sched.sv,$(RTL_FILES)) $(@D)/tx_sched.sv $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(@D)/verilator_build.log 2>&1 || (tail -40 $(@D)/verilator_build.log; exit 1)

workload-sizes: $(foreach size,$(WORKLOAD_SIZES),$(SIZE_DIR)/$(size)/tx_sched_tb)
	@failed=0; \
	printf '%-8s %-7s %-6s %-9s %-12s %-11s %s\n' entries ids seeds grants descriptors held_lanes verdict; \
	for size in $(WORKLOAD_SIZES); do \
	  for spread in 1 0; do \
	    ids=$$( [ $$spread = 1 ] && echo spread || echo random ); \
	    log=$(SIZE_DIR)/$$size/workload_$$ids.log; \
	    $(SIZE_DIR)/$$size/tx_sched_tb +test=workload +seed=$(WORKLOAD_SEED) +seeds=$(WORKLOAD_SEEDS) \
	      +spread_ids=$$spread +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v "^- " $$log | tail -1); \
	    grants=$$(sed -n 's/^FIGURE grants_per_cycle //p' $$log); \
	    descs=$$(sed -n 's/^FIGURE descriptors_per_cycle //p' $$log); \
	    held=$$(sed -n 's/^workload: .* seeds of .* cycles, \([0-9]*\) lane-cycles held.*/\1/p' $$log); \
	    printf '%-8s %-7s %-6s %-9s %-12s %-11s %s\n' $$size $$ids $(WORKLOAD_SEEDS) "$${grants:-none}" "$${descs:-none}" "$${held:-none}" "$$last"; \
	    case "$$last" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	  done; \
	done; \
	exit $$failed

.PHONY: workload-sizes

# ---------------------------------------------------------------- queue probe
# A copy of the testbench with tb/probes/queue_probe.svh included, which
# reads the banks' queues and the intake's credits. It prints every grant
# lane-cycle held by ready and every descriptor gap with the state behind it.
PROBE_ENTRIES ?= 32
PROBE_SEED    ?= 1
PROBE_SEEDS   ?= 8
PROBE_SPREAD  ?= 1
PROBE_DIR     := $(BENCH_DIR)/probe_$(PROBE_ENTRIES)

$(BENCH_DIR)/probe_%/tx_sched_tb: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_sched_tests.svh tb/probes/queue_probe.svh \
                                  tb/spread_check.svh $(BENCH_SHADOW)
	mkdir -p $(@D)/tb
	cp tb/tx_sched_model.sv tb/tx_sched_port_checks.sv tb/tx_sched_tests.svh tb/probes/queue_probe.svh tb/spread_check.svh \
	  $(@D)/tb/
	awk '/^endmodule/ { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) { \
	    if (i == last) { print "  `include \"queue_probe.svh\""; print "  `include \"spread_check.svh\"" } \
	    print line[i] } }' tb/tx_sched_tb.sv > $(@D)/tb/tx_sched_tb.sv
	grep -q '^  `include "spread_check.svh"$$' $(@D)/tb/tx_sched_tb.sv
	sed 's/parameter int RANK_ENTRIES = [0-9]*/parameter int RANK_ENTRIES = $*/' rtl/tx_sched.sv > $(@D)/tx_sched.sv
	grep -q 'parameter int RANK_ENTRIES = $*$$' $(@D)/tx_sched.sv
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tx_sched_tb +incdir+$(@D)/tb -Mdir $(@D)/obj -o ../tx_sched_tb \
	  $(filter-out rtl/tx_sched.sv,$(RTL_FILES)) $(@D)/tx_sched.sv $(BENCH_MODELS) \
	  $(@D)/tb/tx_sched_model.sv $(@D)/tb/tx_sched_port_checks.sv $(@D)/tb/tx_sched_tb.sv $(BENCH_SHADOW) \
	  > $(@D)/verilator_build.log 2>&1 || (tail -40 $(@D)/verilator_build.log; exit 1)

workload-probe: $(PROBE_DIR)/tx_sched_tb
	$(PROBE_DIR)/tx_sched_tb +test=workload +seed=$(PROBE_SEED) +seeds=$(PROBE_SEEDS) \
	  +spread_ids=$(PROBE_SPREAD) +period_ns=$(CORE_PERIOD_NS) > $(PROBE_DIR)/workload.log 2>&1 || true
	grep -E '^(PROBE|workload seed|FIGURE|BENCH)' $(PROBE_DIR)/workload.log | grep -v 'small message'
	grep -q '^PROBE bank 15' $(PROBE_DIR)/workload.log

.PHONY: workload-probe

# ---------------------------------------------------------------- rate probe
# A copy of the testbench with tb/probes/rate_probe.svh included runs both
# workloads at every list size over RATE_PROBE_SEEDS windows in one run, and
# rate-inputs pools the logs into the model's input file. The file is
# written to the build folder and replaces runs/rate_inputs.txt only by hand.
RATE_PROBE_SIZES ?= 32 48 128 160
RATE_PROBE_SEEDS ?= 200
RATE_PROBE_JOBS  ?= 4
RATE_PROBE_DIR   := $(BENCH_DIR)/rate_probe
RATE_PROBE_RUNS  := $(foreach size,$(RATE_PROBE_SIZES),$(size)/spread $(size)/random)
RATE_PROBE_NOTE  ?= RTL of commit $(shell git rev-parse --short HEAD), testbench workload run with the rate probe, \
                    $(RATE_PROBE_SIZES) list entries, seeds 1 to $(RATE_PROBE_SEEDS) in one run for each size and workload

$(RATE_PROBE_DIR)/%/tx_sched_tb: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_sched_tests.svh tb/probes/rate_probe.svh
	mkdir -p $(@D)/tb
	cp tb/tx_sched_model.sv tb/tx_sched_port_checks.sv tb/tx_sched_tests.svh tb/probes/rate_probe.svh $(@D)/tb/
	awk '/^endmodule/ { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) { \
	    if (i == last) print "  `include \"rate_probe.svh\""; print line[i] } }' tb/tx_sched_tb.sv > $(@D)/tb/tx_sched_tb.sv
	grep -q '^  `include "rate_probe.svh"$$' $(@D)/tb/tx_sched_tb.sv
	sed 's/parameter int RANK_ENTRIES = [0-9]*/parameter int RANK_ENTRIES = $*/' rtl/tx_sched.sv > $(@D)/tx_sched.sv
	grep -q 'parameter int RANK_ENTRIES = $*$$' $(@D)/tx_sched.sv
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tx_sched_tb +incdir+$(@D)/tb -Mdir $(@D)/obj -o ../tx_sched_tb \
	  $(filter-out rtl/tx_sched.sv,$(RTL_FILES)) $(@D)/tx_sched.sv $(BENCH_MODELS) \
	  $(@D)/tb/tx_sched_model.sv $(@D)/tb/tx_sched_port_checks.sv $(@D)/tb/tx_sched_tb.sv \
	  > $(@D)/verilator_build.log 2>&1 || (tail -40 $(@D)/verilator_build.log; exit 1)

# A window that holds a lane makes the bench fail, so the verdict is not
# read here. The extraction fails on a log without its RATE summary.
define rate_probe_log
$(RATE_PROBE_DIR)/logs/%/$(1).log: $(RATE_PROBE_DIR)/%/tx_sched_tb
	@mkdir -p $$(@D)
	$$< +test=workload +seed=1 +seeds=$(RATE_PROBE_SEEDS) +spread_ids=$(2) +period_ns=$(CORE_PERIOD_NS) > $$@ 2>&1 || true
endef
$(eval $(call rate_probe_log,spread,1))
$(eval $(call rate_probe_log,random,0))

rate-probe:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(RATE_PROBE_JOBS) BENCH_THREADS=1 \
	  $(foreach size,$(RATE_PROBE_SIZES),$(RATE_PROBE_DIR)/$(size)/tx_sched_tb); \
	rm -f $(foreach run,$(RATE_PROBE_RUNS),$(RATE_PROBE_DIR)/logs/$(run).log); \
	$(MAKE) --no-print-directory -j $(RATE_PROBE_JOBS) $(foreach run,$(RATE_PROBE_RUNS),$(RATE_PROBE_DIR)/logs/$(run).log); \
	echo "rate-probe: $(words $(RATE_PROBE_RUNS)) runs in $$(( $$(date +%s) - start )) s"

rate-inputs: rate-probe
	python3 scripts/rate_model.py --extract $(RATE_PROBE_DIR)/rate_inputs.txt --source "$(strip $(RATE_PROBE_NOTE))" \
	  --random $(foreach size,$(RATE_PROBE_SIZES),$(RATE_PROBE_DIR)/logs/$(size)/random.log) \
	  --spread $(foreach size,$(RATE_PROBE_SIZES),$(RATE_PROBE_DIR)/logs/$(size)/spread.log)

.PHONY: rate-probe rate-inputs

# ---------------------------------------------------------------- queue peaks
# The probe copy at each list size, with the bank check of
# tb/spread_check.svh, runs both workloads over PEAK_SEEDS windows,
# PEAK_JOBS runs at a time, and the table lists every queue's peak. The
# binaries are built first, PEAK_JOBS at a time on one thread each, because
# most of a build's time goes into one large C++ file. A run fails the
# target when a queue of PEAK_QUEUES has no peak line, when the grant merge,
# backlog wait or bank check line is missing, or when a window line is
# missing. A spread-ID run also fails when its bench does not pass, when a
# grant lane was held or the descriptor lane had a gap, or when a bank went
# over the bound of the bank check.
PEAK_SIZES  ?= 32 48 128 160
PEAK_SEED   ?= 1
PEAK_SEEDS  ?= 40
PEAK_JOBS   ?= 4
PEAK_DIR    := $(BENCH_DIR)/peaks
PEAK_RUNS   := $(foreach size,$(PEAK_SIZES),$(size)/spread $(size)/random)
PEAK_QUEUES := bank.grant_count bank.grant_distinct grant_intake.credit bank.setup_count setup_cmpl.setup_credit \
               bank.wb_count rank_list.wb_credits bank.cand_count bank.defer_count bank.backlog \
               bank.cmpl_valid grant_intake.skid_count setup_cmpl.skid_count setup_cmpl.pool_credit \
               setup_cmpl.store rank_list.cmpl_credits u_row_merge_north.station \
               u_row_merge_south.station rank_list.insert_valid rank_list.entry_valid \
               rank_list.desc_credits transmit.queue_count backlog_refill.outstanding transmit.handle_queue

define peak_run
@mkdir -p $(@D)
@start=$$(date +%s); \
$< +test=workload +seed=$(PEAK_SEED) +seeds=$(PEAK_SEEDS) +spread_ids=$(1) +period_ns=$(CORE_PERIOD_NS) $(BENCH_PLUSARGS) > $@ 2>&1 || true; \
echo $$(( $$(date +%s) - start )) > $(@:.log=.seconds); \
echo "$(@:$(PEAK_DIR)/%.log=%): $$(grep -c '^PROBE peak ' $@) peak lines, $$(cat $(@:.log=.seconds)) s"
endef

$(PEAK_DIR)/%/spread.log: $(BENCH_DIR)/probe_%/tx_sched_tb
	$(call peak_run,1)

$(PEAK_DIR)/%/random.log: $(BENCH_DIR)/probe_%/tx_sched_tb
	$(call peak_run,0)

workload-peaks:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(PEAK_JOBS) BENCH_THREADS=1 \
	  $(foreach size,$(PEAK_SIZES),$(BENCH_DIR)/probe_$(size)/tx_sched_tb); \
	rm -f $(foreach run,$(PEAK_RUNS),$(PEAK_DIR)/$(run).log $(PEAK_DIR)/$(run).seconds); \
	$(MAKE) --no-print-directory -j $(PEAK_JOBS) $(foreach run,$(PEAK_RUNS),$(PEAK_DIR)/$(run).log); \
	echo "workload-peaks: $(words $(PEAK_RUNS)) runs in $$(( $$(date +%s) - start )) s"
	@$(MAKE) --no-print-directory peaks-table

# Where a queue's depth differs between runs, as the list's does, each cell
# gives peak/depth. The random-ID runs are a listed limit outside the rate
# target. Their held lanes, gaps and bench verdict give a listed result
# (listed-pass or listed-fail) that does not fail the table, and their held
# windows are compared with the bank chain below the table instead. A
# missing line, a short run or a bench error of another kind fails every
# run. The bank check must have run on every measured cycle of a spread run.
PEAK_TABLE := $(PEAK_DIR)/peaks.txt
PEAK_ROWS  := windows lines cycles held held_windows gaps verdict errors live grantable check result \
              grants index flow wait longest seconds

peaks-table:
	@mkdir -p $(dir $(PEAK_TABLE))
	@failed=0; table=$(PEAK_TABLE); declare -A cell; \
	{ printf '%-28s %-7s' queue depth; printf ' %-11s' $(subst /,-,$(PEAK_RUNS)); printf '\n'; } > $$table; \
	for queue in $(PEAK_QUEUES); do \
	  peaks=(); depths=(); \
	  for run in $(PEAK_RUNS); do \
	    found=$$(awk -v queue=$$queue '$$1 == "PROBE" && $$2 == "peak" && $$3 == queue && $$5 == "of" { print $$4, $$6 }' \
	             $(PEAK_DIR)/$$run.log 2>/dev/null | tail -1 || true); \
	    if [ -z "$$found" ]; then peaks+=(missing); depths+=(-); failed=1; \
	    else peaks+=($${found% *}); depths+=($${found#* }); fi; \
	  done; \
	  depth=$$(printf '%s\n' "$${depths[@]}" | grep -v '^-$$' | sort -u | tr '\n' ' ' || true); \
	  case "$$depth" in *' '?*) depth=varies ;; '') depth=- ;; *) depth=$${depth% } ;; esac; \
	  printf '%-28s %-7s' $$queue $$depth >> $$table; \
	  for index in "$${!peaks[@]}"; do \
	    entry=$${peaks[$$index]}; \
	    if [ $$depth = varies ] && [ $$entry != missing ]; then entry=$$entry/$${depths[$$index]}; fi; \
	    printf ' %-11s' $$entry >> $$table; \
	  done; \
	  printf '\n' >> $$table; \
	done; \
	for run in $(PEAK_RUNS); do \
	  log=$(PEAK_DIR)/$$run.log; hard=0; soft=0; \
	  summary=$$(sed -n 's/^workload: \([0-9]*\) seeds of [0-9]* cycles, \([0-9]*\) lane-cycles held by ready, \([0-9]*\) descriptor lane gaps$$/\1 \2 \3/p' \
	             $$log 2>/dev/null | tail -1 || true); \
	  set -- $${summary:-missing missing missing}; \
	  cell[$$run,windows]=$$1; cell[$$run,held]=$$2; cell[$$run,gaps]=$$3; \
	  [ "$$1" = $(PEAK_SEEDS) ] || hard=1; \
	  [ "$$2" = 0 ] && [ "$$3" = 0 ] || soft=1; \
	  windows=$$(sed -n 's/^workload seed [0-9]*: [0-9]* cycles, [0-9.]* grants and [0-9.]* descriptors a cycle, lanes held by ready \([0-9]*\) and idle [0-9]* lane-cycles, descriptor lane idle [0-9]* cycles, [0-9]* grants to a free id$$/\1/p' \
	            $$log 2>/dev/null || true); \
	  cell[$$run,lines]=$$(printf '%s' "$$windows" | grep -c . || true); \
	  cell[$$run,held_windows]=$$(printf '%s' "$$windows" | grep -c '^[1-9]' || true); \
	  [ $${cell[$$run,lines]} = $(PEAK_SEEDS) ] || hard=1; \
	  cell[$$run,cycles]=$$(sed -n 's/^PROBE measured cycles \([0-9]*\)$$/\1/p' $$log 2>/dev/null | tail -1 || true); \
	  cell[$$run,verdict]=fail; \
	  if grep -qx 'BENCH PASS' $$log 2>/dev/null && ! grep -q '^BENCH FAIL' $$log; then cell[$$run,verdict]=pass; else soft=1; fi; \
	  cell[$$run,errors]=$$(grep '^BENCH ERROR' $$log 2>/dev/null \
	    | grep -cv ': workload seed [0-9]*: \(grant lanes held by ready\|descriptor lane idle\) for ' || true); \
	  [ "$${cell[$$run,errors]}" = 0 ] || hard=1; \
	  spread=$$(awk '$$1 == "SPREAD" && $$2 == "windows" { line = $$3 " " $$5 " " $$7 " " $$9 " " $$11 " " $$15 } END { print line }' \
	            $$log 2>/dev/null || true); \
	  set -- $${spread:-missing missing missing missing missing missing}; \
	  cell[$$run,live]=$$5; cell[$$run,grantable]=$$6; \
	  [ "$$1" = $(PEAK_SEEDS) ] && [ "$$2" = "$${cell[$$run,cycles]}" ] || hard=1; \
	  case $$run in \
	    */random) cell[$$run,check]=off; [ "$$3" = 0 ] || hard=1 ;; \
	    *) cell[$$run,check]=$$4; [ "$$3" = "$$2" ] && [ "$$4" = 0 ] || hard=1 ;; \
	  esac; \
	  cell[$$run,grants]=$$(awk '/^PROBE merge grants / { value = $$4 } END { print value }' $$log 2>/dev/null || true); \
	  cell[$$run,index]=$$(awk '/^PROBE merge grants / { value = $$6 } END { print value }' $$log 2>/dev/null || true); \
	  cell[$$run,flow]=$$(awk '/^PROBE merge grants / { value = $$8 } END { print value }' $$log 2>/dev/null || true); \
	  cell[$$run,wait]=$$(awk '/^PROBE backlog_wait mean / { value = $$4 } END { print value }' $$log 2>/dev/null || true); \
	  cell[$$run,longest]=$$(awk '/^PROBE backlog_wait mean / { value = $$6 } END { print value }' $$log 2>/dev/null || true); \
	  for field in cycles grants index flow wait longest; do [ -n "$${cell[$$run,$$field]}" ] || hard=1; done; \
	  cell[$$run,seconds]=$$(cat $(PEAK_DIR)/$$run.seconds 2>/dev/null || true); \
	  case $$run in \
	    */random) result=listed-pass; [ $$soft = 0 ] || result=listed-fail ;; \
	    *) result=pass; [ $$soft = 0 ] || result=fail ;; \
	  esac; \
	  [ $$hard = 0 ] || result=fail; \
	  [ $$result != fail ] || failed=1; \
	  cell[$$run,result]=$$result; \
	done; \
	for row in $(PEAK_ROWS); do \
	  case $$row in \
	    windows) label="measured windows" ;; lines) label="window lines" ;; cycles) label="measured cycles" ;; \
	    held) label="held lane-cycles" ;; held_windows) label="windows holding a lane" ;; gaps) label="descriptor gaps" ;; \
	    verdict) label="bench verdict" ;; errors) label="other bench errors" ;; \
	    live) label="live, largest bank" ;; grantable) label="grantable, largest bank" ;; \
	    check) label="bank check, over" ;; result) label="result" ;; seconds) label="run seconds" ;; \
	    grants) label="grants to a bank" ;; index) label="same index waiting" ;; \
	    flow) label="same index and flow" ;; wait) label="backlog wait mean" ;; longest) label="backlog wait max" ;; \
	  esac; \
	  printf '%-28s %-7s' "$$label" - >> $$table; \
	  for run in $(PEAK_RUNS); do printf ' %-11s' "$${cell[$$run,$$row]:-missing}" >> $$table; done; \
	  printf '\n' >> $$table; \
	done; \
	sed -i 's/ *$$//' $$table; \
	if [ -n "$(filter %/random,$(PEAK_RUNS))" ]; then \
	  printf '\n' >> $$table; \
	  $(MAKE) --no-print-directory held-windows HELD_LOGS="$(foreach run,$(filter %/random,$(PEAK_RUNS)),$(PEAK_DIR)/$(run).log)" \
	    HELD_SEEDS=$(PEAK_SEEDS) HELD_TABLE=$$table.held > /dev/null || failed=1; \
	  cat $$table.held >> $$table; rm -f $$table.held; \
	fi; \
	cat $$table; \
	if [ $$failed = 1 ]; then echo "peaks-table: FAIL, see $$table"; exit 1; fi; \
	echo "peaks-table: every run printed every queue's peak and its bank check, and the spread runs and the held windows passed"

# ---------------------------------------------------------------- random-ID windows against the chain
# The windows of the random-ID runs that held a lane, against the bank chain
# of the rate model for release 1.3 as built. The count fails above the
# smallest k with P(X <= k) >= HELD_CHANCE for a Poisson count whose mean is
# the chain's held windows a window times the windows measured. The long-run
# rate takes both grant lanes as offering on every cycle, as the workload
# drives them. The chain reads the inputs measured on the RTL of release 1.3.
HELD_INPUTS ?= runs/rate_inputs_1.3.txt
HELD_LOGS   ?= $(foreach run,$(filter %/random,$(PEAK_RUNS)),$(PEAK_DIR)/$(run).log)
HELD_SEEDS  ?= $(PEAK_SEEDS)
HELD_CHANCE ?= 0.99
HELD_TABLE  ?= $(PEAK_DIR)/held_windows.txt

held-windows:
	@mkdir -p $(dir $(HELD_TABLE))
	@failed=0; table=$(HELD_TABLE); notes=(); windows=0; held=0; cycles=0; lanes=0; idle=0; gaps=0; \
	figure=$$(python3 scripts/rate_model.py --inputs $(HELD_INPUTS) --held-window) || figure=""; \
	case "$$figure" in [0-9]*) ;; *) notes+=("the rate model gave no held windows a window"); figure=missing; failed=1 ;; esac; \
	for log in $(HELD_LOGS); do \
	  lines=$$(sed -n 's/^workload seed [0-9]*: \([0-9]*\) cycles, [0-9.]* grants and [0-9.]* descriptors a cycle, lanes held by ready \([0-9]*\) and idle \([0-9]*\) lane-cycles, descriptor lane idle \([0-9]*\) cycles, [0-9]* grants to a free id$$/\1 \2 \3 \4/p' \
	          $$log 2>/dev/null || true); \
	  count=$$(printf '%s' "$$lines" | grep -c . || true); \
	  if [ "$$count" != $(HELD_SEEDS) ]; then notes+=("$$log has $$count window lines, not $(HELD_SEEDS)"); failed=1; fi; \
	  set -- $$(printf '%s\n' "$$lines" | awk 'NF == 4 { cycles += $$1; lanes += $$2; idle += $$3; gaps += $$4; held += ($$2 > 0) } \
	            END { print held + 0, cycles + 0, lanes + 0, idle + 0, gaps + 0 }'); \
	  windows=$$(( windows + count )); held=$$(( held + $$1 )); cycles=$$(( cycles + $$2 )); \
	  lanes=$$(( lanes + $$3 )); idle=$$(( idle + $$4 )); gaps=$$(( gaps + $$5 )); \
	done; \
	if [ $$windows = 0 ] || [ $$cycles = 0 ]; then notes+=("no window lines in the logs"); failed=1; fi; \
	mean=missing; bound=missing; result=fail; \
	if [ $$figure != missing ]; then \
	  mean=$$(awk -v figure=$$figure -v windows=$$windows 'BEGIN { printf "%.3f", figure * windows }'); \
	  bound=$$(awk -v mean=$$mean -v chance=$(HELD_CHANCE) \
	           'BEGIN { term = exp(-mean); sum = term; k = 0; while (sum < chance) { k++; term *= mean / k; sum += term } print k }'); \
	  [ $$held -le $$bound ] && result=pass; \
	fi; \
	[ $$result = pass ] || failed=1; \
	{ echo "Random-ID windows, a listed limit outside the rate target"; \
	  printf '%-28s %s\n' "windows measured" $$windows "windows held" $$held "held lane-cycles" $$lanes \
	    "idle lane-cycles" $$idle "descriptor gaps" $$gaps "measured cycles" $$cycles \
	    "grants a cycle" $$(awk -v cycles=$$cycles -v lanes=$$lanes 'BEGIN { printf "%.6f", cycles ? (2 * cycles - lanes) / cycles : 0 }') \
	    "descriptors a cycle" $$(awk -v cycles=$$cycles -v gaps=$$gaps 'BEGIN { printf "%.6f", cycles ? (cycles - gaps) / cycles : 0 }') \
	    "chain, held a window" $$figure "chain, mean held windows" $$mean \
	    "chain, $(HELD_CHANCE) Poisson bound" $$bound "held windows against chain" "$$result ($$held against at most $$bound)"; \
	  for note in "$${notes[@]}"; do echo "held-windows: $$note"; done; \
	} > $$table; \
	cat $$table; \
	if [ $$failed = 1 ]; then echo "held-windows: FAIL, see $$table"; exit 1; fi

# The peaks table on three bad logs: one run lacks the defer queue's peak
# line and the grant merge line, a random-ID run held a grant lane, which is
# only listed, but lacks its window lines and bank check, and a spread run
# cut from a four-window run was edited to hold a lane in its third window.
# Each must fail the table for its own reason. The held windows on two
# random-ID runs of four windows, edited so that two windows held a lane,
# must fail the chain's bound of one.
PEAK_CASE := tests/cases/peaks_bad
HELD_CASE := tests/cases/held_windows_bad

selftest-workload-peaks:
	@mkdir -p $(BENCH_DIR)
	! $(MAKE) --no-print-directory peaks-table PEAK_DIR=$(PEAK_CASE) PEAK_RUNS=32/spread \
	  PEAK_TABLE=$(BENCH_DIR)/selftest_peaks_missing.txt > $(BENCH_DIR)/selftest_peaks_missing.log 2>&1
	grep -q '^bank.defer_count  *-  *missing *$$' $(BENCH_DIR)/selftest_peaks_missing.txt
	grep -q '^same index waiting  *-  *missing *$$' $(BENCH_DIR)/selftest_peaks_missing.txt
	! $(MAKE) --no-print-directory peaks-table PEAK_DIR=$(PEAK_CASE) PEAK_RUNS=32/random \
	  PEAK_TABLE=$(BENCH_DIR)/selftest_peaks_held.txt > $(BENCH_DIR)/selftest_peaks_held.log 2>&1
	grep -q '^held lane-cycles  *-  *3 *$$' $(BENCH_DIR)/selftest_peaks_held.txt
	grep -q '^window lines  *-  *0 *$$' $(BENCH_DIR)/selftest_peaks_held.txt
	grep -q '^live, largest bank  *-  *missing *$$' $(BENCH_DIR)/selftest_peaks_held.txt
	grep -q '^result  *-  *fail *$$' $(BENCH_DIR)/selftest_peaks_held.txt
	! $(MAKE) --no-print-directory peaks-table PEAK_DIR=$(PEAK_CASE) PEAK_RUNS=48/spread PEAK_SEEDS=4 \
	  PEAK_TABLE=$(BENCH_DIR)/selftest_peaks_spread_held.txt > $(BENCH_DIR)/selftest_peaks_spread_held.log 2>&1
	grep -q '^held lane-cycles  *-  *2 *$$' $(BENCH_DIR)/selftest_peaks_spread_held.txt
	grep -q '^windows holding a lane  *-  *1 *$$' $(BENCH_DIR)/selftest_peaks_spread_held.txt
	grep -q '^other bench errors  *-  *0 *$$' $(BENCH_DIR)/selftest_peaks_spread_held.txt
	grep -q '^result  *-  *fail *$$' $(BENCH_DIR)/selftest_peaks_spread_held.txt
	@echo "selftest-workload-peaks: the three bad logs were rejected"

selftest-held-windows:
	@mkdir -p $(BENCH_DIR)
	! $(MAKE) --no-print-directory held-windows HELD_LOGS="$(HELD_CASE)/32_random.log $(HELD_CASE)/160_random.log" \
	  HELD_SEEDS=4 HELD_TABLE=$(BENCH_DIR)/selftest_held_windows.txt > $(BENCH_DIR)/selftest_held_windows.log 2>&1
	grep -q '^windows measured  *8$$' $(BENCH_DIR)/selftest_held_windows.txt
	grep -q '^chain, 0.99 Poisson bound  *1$$' $(BENCH_DIR)/selftest_held_windows.txt
	grep -q '^held windows against chain  *fail (2 against at most 1)$$' $(BENCH_DIR)/selftest_held_windows.txt
	@echo "selftest-held-windows: two held windows of eight were rejected against the chain"

.PHONY: workload-peaks peaks-table held-windows selftest-workload-peaks selftest-held-windows

# ---------------------------------------------------------------- rate runs
# A copy of the testbench with tb/rate_tests.svh included before endmodule
# and its runs added to the test case statement, built at each list size.
# Every run writes its own log and rate-table reads them all. A run fails
# on a missed window, burst or case, a missing summary line or a bench that
# does not pass. The burst beyond the limit must hold a lane.
RATE_DIR    := $(BENCH_DIR)/rate
RATE_LOGS   ?= $(RATE_DIR)/logs
RATE_TABLE  ?= $(RATE_DIR)/rate.txt
RATE_TESTS  := one_chunk bank_burst setup_reuse
RATE_JOBS   ?= 4
RATE_LIMIT  ?= 3600

# $(call rate_build,FOLDER,SIZE,BANK_FILE) builds the copy in FOLDER
define rate_build
	mkdir -p $(1)/tb
	cp tb/tx_sched_model.sv tb/tx_sched_port_checks.sv tb/tx_sched_tests.svh tb/rate_tests.svh tb/spread_check.svh $(1)/tb/
	awk -v tests="$(RATE_TESTS)" '/^endmodule/ { last = NR } { line[NR] = $$0 } END { \
	    count = split(tests, name, " "); \
	    for (i = 1; i <= NR; i++) { \
	      if (i == last) { print "  `include \"rate_tests.svh\""; print "  `include \"spread_check.svh\"" } \
	      print line[i]; \
	      if (line[i] ~ /^ *"contention": *test_contention\(\);$$/) \
	        for (k = 1; k <= count; k++) printf "      %-15s test_%s();\n", "\"" name[k] "\":", name[k]; } }' \
	  tb/tx_sched_tb.sv > $(1)/tb/tx_sched_tb.sv
	grep -q '^  `include "rate_tests.svh"$$' $(1)/tb/tx_sched_tb.sv
	grep -q '^  `include "spread_check.svh"$$' $(1)/tb/tx_sched_tb.sv
	for test in $(RATE_TESTS); do grep -q "^ *\"$$test\": *test_$$test();$$" $(1)/tb/tx_sched_tb.sv || exit 1; done
	sed 's/parameter int RANK_ENTRIES = [0-9]*/parameter int RANK_ENTRIES = $(2)/' rtl/tx_sched.sv > $(1)/tx_sched.sv
	grep -q 'parameter int RANK_ENTRIES = $(2)$$' $(1)/tx_sched.sv
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tx_sched_tb +incdir+$(1)/tb -Mdir $(1)/obj -o ../tx_sched_tb \
	  $(filter-out rtl/tx_sched.sv rtl/bank.sv,$(RTL_FILES)) $(3) $(1)/tx_sched.sv $(BENCH_MODELS) \
	  $(1)/tb/tx_sched_model.sv $(1)/tb/tx_sched_port_checks.sv $(1)/tb/tx_sched_tb.sv $(BENCH_SHADOW) \
	  > $(1)/verilator_build.log 2>&1 || (tail -40 $(1)/verilator_build.log; exit 1)
endef

$(RATE_DIR)/%/tx_sched_tb: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_sched_tests.svh tb/rate_tests.svh \
                            tb/spread_check.svh $(BENCH_SHADOW)
	$(call rate_build,$(@D),$*,rtl/bank.sv)

# $(call rate_rule,RUN,SIZE,COUNT,PLUSARGS) makes the log rule of one run
# and records its size and the count its summary line must give. A run is
# stopped after RATE_LIMIT seconds, and its log then has no verdict.
define rate_rule
RATE_SIZE_$(strip $(1))  := $(2)
RATE_COUNT_$(strip $(1)) := $(3)
$(RATE_LOGS)/$(strip $(1)).log: $(RATE_DIR)/$(strip $(2))/tx_sched_tb
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	timeout $(RATE_LIMIT) $$< $(4) +period_ns=$(CORE_PERIOD_NS) $(BENCH_PLUSARGS) > $$@ 2>&1 || true; \
	echo $$$$(( $$$$(date +%s) - start )) > $$(@:.log=.seconds); \
	echo "$(strip $(1)): $$$$(grep -E '^BENCH (PASS|FAIL)' $$@ | tail -1 || echo no verdict), $$$$(cat $$(@:.log=.seconds)) s"
endef

rate_field  = $(word $(2),$(subst :, ,$(1)))
rate_spread = $(if $(filter spread,$(1)),1,0)

# ---------------------------------------------------------------- named windows
# SIZE:IDS:FIRST:LAST. A window depends on the state that the windows before
# it leave in the block and the bench, so each named run starts at the first
# seed of the run that failed and ends with the failed window. On release
# 1.2 these windows held a lane (26, 145 and 48) or left a descriptor gap
# (13 and 70).
RATE_NAMED_SHORT ?= 48:random:1:26 160:random:1:13
RATE_NAMED       ?= $(RATE_NAMED_SHORT) 48:random:41:145 128:random:41:70 128:random:1:48
RATE_NAMED_RUNS  := $(foreach window,$(RATE_NAMED),named_$(subst :,_,$(window)))

$(foreach window,$(sort $(RATE_NAMED) $(RATE_NAMED_SHORT)),$(eval $(call rate_rule,named_$(subst :,_,$(window)),\
  $(call rate_field,$(window),1),$(shell expr $(call rate_field,$(window),4) - $(call rate_field,$(window),3) + 1),\
  +test=workload +seed=$(call rate_field,$(window),3) \
  +seeds=$(shell expr $(call rate_field,$(window),4) - $(call rate_field,$(window),3) + 1) \
  +spread_ids=$(call rate_spread,$(call rate_field,$(window),2)))))

# ---------------------------------------------------------------- workload windows
RATE_WINDOW_SIZES ?= 32 48 128 160
RATE_WINDOW_SEEDS ?= 4
RATE_WINDOW_RUNS  := $(foreach size,$(RATE_WINDOW_SIZES),window_$(size)_spread window_$(size)_random)

$(foreach size,$(RATE_WINDOW_SIZES),$(foreach ids,spread random,$(eval $(call rate_rule,window_$(size)_$(ids),$(size),\
  $(RATE_WINDOW_SEEDS),+test=workload +seed=1 +seeds=$(RATE_WINDOW_SEEDS) +spread_ids=$(call rate_spread,$(ids))))))

# ---------------------------------------------------------------- one-chunk messages
RATE_ONE_CHUNK_SIZES ?= 32 160
RATE_ONE_CHUNK_SEEDS ?= 4
RATE_ONE_CHUNK_RUNS  := $(foreach size,$(RATE_ONE_CHUNK_SIZES),one_chunk_$(size)_spread one_chunk_$(size)_random)

$(foreach size,$(RATE_ONE_CHUNK_SIZES),$(foreach ids,spread random,$(eval $(call rate_rule,one_chunk_$(size)_$(ids),\
  $(size),$(RATE_ONE_CHUNK_SEEDS),+test=one_chunk +seed=1 +seeds=$(RATE_ONE_CHUNK_SEEDS) +spread_ids=$(call rate_spread,$(ids))))))

# Empty and busy setups mixed into the one-chunk feed, spread IDs. Each of
# their completions may cost the descriptor lane one cycle.
RATE_MIXED_SIZES     ?= 32
RATE_MIXED_EMPTY_PCT ?= 2
RATE_MIXED_BUSY_PCT  ?= 2
RATE_ONE_CHUNK_RUNS  += $(foreach size,$(RATE_MIXED_SIZES),one_chunk_$(size)_mixed)

$(foreach size,$(RATE_MIXED_SIZES),$(eval $(call rate_rule,one_chunk_$(size)_mixed,$(size),$(RATE_ONE_CHUNK_SEEDS),\
  +test=one_chunk +seed=1 +seeds=$(RATE_ONE_CHUNK_SEEDS) +spread_ids=1 \
  +empty_pct=$(RATE_MIXED_EMPTY_PCT) +busy_pct=$(RATE_MIXED_BUSY_PCT))))

# ---------------------------------------------------------------- grant bursts
# RATE_BURST_LIMIT is the absorbable burst. The limit runs send it to as many
# messages as grants and to four messages, and the run beyond sends one grant
# more, which must hold a lane.
RATE_BURST_LIMIT   ?= 23
RATE_BURST_ENTRIES ?= 32
RATE_BURST_COUNT   ?= 16
RATE_BURST_RUNS    := burst_limit burst_four burst_beyond

$(eval $(call rate_rule,burst_limit,$(RATE_BURST_ENTRIES),$(RATE_BURST_COUNT),\
  +test=bank_burst +seed=1 +bursts=$(RATE_BURST_COUNT) +burst=$(RATE_BURST_LIMIT)))
$(eval $(call rate_rule,burst_four,$(RATE_BURST_ENTRIES),$(RATE_BURST_COUNT),\
  +test=bank_burst +seed=2 +bursts=$(RATE_BURST_COUNT) +burst=$(RATE_BURST_LIMIT) +burst_messages=4))
$(eval $(call rate_rule,burst_beyond,$(RATE_BURST_ENTRIES),$(RATE_BURST_COUNT),\
  +test=bank_burst +seed=3 +bursts=$(RATE_BURST_COUNT) +burst=$(shell expr $(RATE_BURST_LIMIT) + 1) +expect_held=1))

# ---------------------------------------------------------------- setup at the completion's edge
RATE_REUSE_SIZES ?= 32
RATE_REUSE_CASES ?= 8
RATE_REUSE_RUNS  := $(foreach size,$(RATE_REUSE_SIZES),reuse_$(size))

$(foreach size,$(RATE_REUSE_SIZES),$(eval $(call rate_rule,reuse_$(size),$(size),$(RATE_REUSE_CASES),\
  +test=setup_reuse +seed=1 +reuse_cases=$(RATE_REUSE_CASES))))

# ---------------------------------------------------------------- run sets
# The binaries are built first, RATE_JOBS at a time on one thread each,
# because most of a build's time goes into one large C++ file. The runs then
# go RATE_JOBS at a time.
RATE_RUNS ?= $(RATE_NAMED_RUNS)

rate-runs:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(RATE_JOBS) BENCH_THREADS=1 \
	  $(sort $(foreach run,$(RATE_RUNS),$(RATE_DIR)/$(RATE_SIZE_$(run))/tx_sched_tb)); \
	rm -f $(foreach run,$(RATE_RUNS),$(RATE_LOGS)/$(run).log $(RATE_LOGS)/$(run).seconds); \
	$(MAKE) --no-print-directory -j $(RATE_JOBS) $(foreach run,$(RATE_RUNS),$(RATE_LOGS)/$(run).log); \
	echo "rate-runs: $(words $(RATE_RUNS)) runs in $$(( $$(date +%s) - start )) s"
	@$(MAKE) --no-print-directory rate-table RATE_RUNS="$(RATE_RUNS)"

rate-named:
	@$(MAKE) --no-print-directory rate-runs RATE_RUNS="$(RATE_NAMED_RUNS)"

rate-one-chunk:
	@$(MAKE) --no-print-directory rate-runs RATE_RUNS="$(RATE_ONE_CHUNK_RUNS)"

rate-burst:
	@$(MAKE) --no-print-directory rate-runs RATE_RUNS="$(RATE_BURST_RUNS)"

rate-reuse:
	@$(MAKE) --no-print-directory rate-runs RATE_RUNS="$(RATE_REUSE_RUNS)"

# The queue peaks over seeds 1 to 200 at every size and workload are the
# 1,600 windows of the full run. The probe copy runs the same windows as
# the plain testbench, so workload-sizes is not run as well. The verdict
# covers the spread-ID windows, the one-chunk runs with spread IDs, the
# named windows, the bursts, the reuse cases and the held windows of the
# random-ID runs against the chain. The random-ID windows and one-chunk
# runs are listed after the verdict with their counts.
RATE_FULL_JOBS ?= 8
RATE_FULL_RUNS := $(RATE_NAMED_RUNS) $(RATE_ONE_CHUNK_RUNS) $(RATE_BURST_RUNS) $(RATE_REUSE_RUNS)

rate-full:
	@failed=""; start=$$(date +%s); \
	$(MAKE) --no-print-directory workload-peaks PEAK_SEED=1 PEAK_SEEDS=200 PEAK_JOBS=$(RATE_FULL_JOBS) \
	  || failed="$$failed workload-peaks"; \
	grep -H '^BENCH ERROR.*workload seed' $(foreach run,$(PEAK_RUNS),$(PEAK_DIR)/$(run).log) || true; \
	$(MAKE) --no-print-directory rate-runs RATE_JOBS=$(RATE_FULL_JOBS) RATE_RUNS="$(RATE_FULL_RUNS)" \
	  || failed="$$failed rate-runs"; \
	echo "rate-full: $$(( $$(date +%s) - start )) s"; \
	echo "rate-full: listed limit, outside the verdict"; \
	sed -n '/^Random-ID windows/,$$p' $(PEAK_TABLE) 2>/dev/null | sed 's/^/  /' || true; \
	grep -E '^(window|one_chunk)_[0-9]+_random ' $(RATE_TABLE) 2>/dev/null | sed 's/^/  /' || true; \
	if [ -n "$$failed" ]; then echo "rate-full: FAIL:$$failed"; exit 1; fi; \
	echo "rate-full: PASS"

# For CI: four windows at each size and workload, the named windows of
# seeds 1 to 40, two seeds of one-chunk messages spread over the banks at 32
# entries, plain and mixed with empty and busy setups, the bursts and the
# reuse cases.
RATE_SHORT_RUNS := $(RATE_WINDOW_RUNS) $(foreach window,$(RATE_NAMED_SHORT),named_$(subst :,_,$(window))) \
                   one_chunk_32_spread one_chunk_32_mixed $(RATE_BURST_RUNS) reuse_32

rate-short:
	@$(MAKE) --no-print-directory rate-runs RATE_ONE_CHUNK_SEEDS=2 RATE_ONE_CHUNK_SIZES=32 RATE_RUNS="$(RATE_SHORT_RUNS)"

# ---------------------------------------------------------------- rate table
# The kind of a run comes from its name. A cell lists the missed windows
# with h for held lane-cycles and g for descriptor gaps, the bursts that
# held a lane, or the reuse cases whose setup missed its edge. The check
# column gives the bank check of a workload run: the cycles over its bound
# with spread IDs, off with random IDs. The workload windows and one-chunk
# runs with random IDs are a listed limit outside the rate target: a held
# lane, a gap or the bench verdict gives them listed-fail, which does not
# fail the table, while a missing or short summary or a bench error of
# another kind still does. A mixed one-chunk run may have as many gaps as
# empty and busy completions, no more, besides the cycles in which no
# message was ready to send.
RATE_LISTED := window_%_random one_chunk_%_random

rate-table:
	@mkdir -p $(dir $(RATE_TABLE))
	@failed=0; table=$(RATE_TABLE); \
	printf '%-26s %-7s %-7s %-7s %-7s %-6s %-7s %-7s %-11s %s\n' run entries count held gaps bench check seconds result misses > $$table; \
	for entry in $(foreach run,$(RATE_RUNS),$(run):$(RATE_SIZE_$(run)):$(RATE_COUNT_$(run))); do \
	  run=$${entry%%:*}; expected=$${entry##*:}; entries=$${entry#*:}; entries=$${entries%:*}; \
	  log=$(RATE_LOGS)/$$run.log; bad=0; hard=0; check=-; \
	  case $$run in \
	    named_*|window_*) \
	      summary=$$(sed -n 's/^workload: \([0-9]*\) seeds of [0-9]* cycles, \([0-9]*\) lane-cycles held by ready, \([0-9]*\) descriptor lane gaps$$/\1 \2 \3/p' \
	                 $$log 2>/dev/null | tail -1 || true); \
	      misses=$$(sed -n 's/^BENCH ERROR.*: workload seed \([0-9]*\): grant lanes held.*/\1h/p; s/^BENCH ERROR.*: workload seed \([0-9]*\): descriptor lane idle.*/\1g/p' \
	                $$log 2>/dev/null | paste -sd, - || true) ;; \
	    one_chunk_*_mixed) \
	      summary=$$(sed -n 's/^one_chunk mixed: \([0-9]*\) seeds of [0-9]* cycles, \([0-9]*\) empty and \([0-9]*\) busy completions, \([0-9]*\) descriptor lane gaps, \([0-9]*\) starved, [0-9.]* gaps each, lowest rate [0-9.]* descriptors a cycle, [a-z]* IDs$$/\1 \2 \3 \4 \5/p' \
	                 $$log 2>/dev/null | tail -1 || true); \
	      misses=$$(sed -n 's/^BENCH ERROR.*: one_chunk seed \([0-9]*\): descriptor lane idle.*/\1g/p' $$log 2>/dev/null | paste -sd, - || true); \
	      if [ -n "$$summary" ]; then \
	        set -- $$summary; summary="$$1 0 $$4"; \
	        if [ $$2 = 0 ] || [ $$3 = 0 ]; then bad=1; misses="$${misses:+$$misses, }$$2 empty and $$3 busy"; fi; \
	        if [ $$(( $$4 - $$5 )) -gt $$(( $$2 + $$3 )) ]; then bad=1; misses="$${misses:+$$misses, }$$(( $$4 - $$5 )) gaps with a message ready for $$(( $$2 + $$3 )) empty or busy"; fi; \
	      fi ;; \
	    one_chunk_*) \
	      summary=$$(sed -n 's/^one_chunk: \([0-9]*\) seeds of [0-9]* cycles, \([0-9]*\) descriptor lane gaps, lowest rate [0-9.]* descriptors a cycle, [a-z]* IDs$$/\1 0 \2/p' \
	                 $$log 2>/dev/null | tail -1 || true); \
	      misses=$$(sed -n 's/^BENCH ERROR.*: one_chunk seed \([0-9]*\): descriptor lane idle.*/\1g/p' $$log 2>/dev/null | paste -sd, - || true) ;; \
	    burst_*) \
	      summary=$$(sed -n 's/^bank_burst: \([0-9]*\) bursts of [0-9]* grants to [0-9]* messages, \([0-9]*\) lane-cycles held, [0-9]* bursts held, longest burst [0-9]* cycles$$/\1 \2 0/p' \
	                 $$log 2>/dev/null | tail -1 || true); \
	      misses=$$(sed -n 's/^bank_burst \([0-9]*\): bank .*, \([1-9][0-9]*\) lane-cycles held.*/\1/p' $$log 2>/dev/null | paste -sd, - || true) ;; \
	    reuse_*) \
	      summary=$$(sed -n "s/^setup_reuse: \([0-9]*\) cases, \([0-9]*\) setups at the completion's edge, \([0-9]*\) one or two edges after$$/\1 \2 \3/p" \
	                 $$log 2>/dev/null | tail -1 || true); \
	      misses=""; \
	      if [ -n "$$summary" ]; then \
	        set -- $$summary; summary="$$1 0 0"; \
	        if [ $$2 != $$1 ] || [ $$3 != $$(( 2 * $$1 )) ]; then bad=1; misses="$$2 of $$1 at the edge, $$3 of $$(( 2 * $$1 )) after"; fi; \
	      fi ;; \
	    *) summary=""; misses="" ;; \
	  esac; \
	  bench=fail; \
	  if grep -qx 'BENCH PASS' $$log 2>/dev/null && ! grep -q '^BENCH FAIL' $$log; then bench=pass; else bad=1; fi; \
	  if [ -z "$$summary" ]; then count=missing; held=-; gaps=-; hard=1; \
	  else set -- $$summary; count=$$1; held=$$2; gaps=$$3; fi; \
	  [ "$$count" = "$$expected" ] || hard=1; \
	  case $$run in \
	    burst_beyond*) [ "$$held" != - ] && [ "$$held" -gt 0 ] || bad=1 ;; \
	    one_chunk_*_mixed) [ "$$held" = 0 ] || bad=1 ;; \
	    *) [ "$$held" = 0 ] && [ "$$gaps" = 0 ] || bad=1 ;; \
	  esac; \
	  case $$run in \
	    named_*|window_*) \
	      set -- $$(awk '$$1 == "SPREAD" && $$2 == "windows" { line = $$3 " " $$5 " " $$7 " " $$9 } END { print line }' $$log 2>/dev/null || true) \
	        missing missing missing missing; \
	      case $$run in \
	        *_spread) check=$$4; [ "$$1" = "$$expected" ] && [ "$$3" = "$$2" ] && [ "$$4" = 0 ] || hard=1 ;; \
	        *) check=off; [ "$$1" = "$$expected" ] && [ "$$3" = 0 ] || { check=missing; hard=1; } ;; \
	      esac ;; \
	  esac; \
	  result=pass; [ $$bad = 0 ] || result=fail; \
	  case " $(filter $(RATE_LISTED),$(RATE_RUNS)) " in \
	    *" $$run "*) \
	      other=$$(grep '^BENCH ERROR' $$log 2>/dev/null \
	        | grep -cv ': \(workload\|one_chunk\) seed [0-9]*: \(grant lanes held by ready\|descriptor lane idle\) for ' || true); \
	      [ "$$other" = 0 ] || hard=1; \
	      result=listed-pass; [ $$bad = 0 ] || result=listed-fail ;; \
	  esac; \
	  [ $$hard = 0 ] || result=fail; \
	  [ $$result != fail ] || failed=1; \
	  seconds=$$(cat $(RATE_LOGS)/$$run.seconds 2>/dev/null || echo -); \
	  printf '%-26s %-7s %-7s %-7s %-7s %-6s %-7s %-7s %-11s %s\n' $$run $$entries $$count $$held $$gaps $$bench $$check $$seconds $$result \
	    "$${misses:--}" >> $$table; \
	done; \
	cat $$table; \
	if [ $$failed = 1 ]; then echo "rate-table: FAIL, see $$table"; exit 1; fi; \
	echo "rate-table: every run passed, the listed runs are reported only"

# Six bad logs. Four are cut from runs of release 1.2: a named window that
# held a lane, a one-chunk run with its summary line removed, the limit
# run's log standing in for the run beyond the limit, and reuse cases edited
# so that one setup missed the completion's edge. The fifth is a one-chunk
# run with random IDs on the RTL of release 1.3, its summary line removed.
# The sixth is a mixed one-chunk run of 1,000-cycle windows that passed,
# edited so that one window idled four cycles more than its empty and busy
# completions with a message ready. Each must fail its row, the listed one
# included. The fifth run with its summary gives a listed-fail row, which
# the table must pass.
RATE_CASE        := tests/cases/rate_bad
RATE_LISTED_CASE := tests/cases/rate_listed

selftest-rate:
	@mkdir -p $(BENCH_DIR)
	@for run in named_48_random_1_26 one_chunk_32_spread burst_beyond reuse_32 one_chunk_160_random one_chunk_32_mixed; do \
	  ! $(MAKE) --no-print-directory rate-table RATE_LOGS=$(RATE_CASE) RATE_RUNS=$$run \
	    RATE_TABLE=$(BENCH_DIR)/selftest_rate_$$run.txt > $(BENCH_DIR)/selftest_rate_$$run.log 2>&1 || exit 1; \
	done
	grep -q '^named_48_random_1_26  *48  *26  *4  *0  *fail  *missing  *-  *fail  *26h$$' $(BENCH_DIR)/selftest_rate_named_48_random_1_26.txt
	grep -q '^one_chunk_32_spread  *32  *missing  *-  *-  *fail  *-  *-  *fail  *1g,2g,3g,4g$$' $(BENCH_DIR)/selftest_rate_one_chunk_32_spread.txt
	grep -q '^burst_beyond  *32  *16  *0  *0  *pass  *-  *-  *fail  *-$$' $(BENCH_DIR)/selftest_rate_burst_beyond.txt
	grep -q '^reuse_32  *32  *8  *0  *0  *pass  *-  *-  *fail  *7 of 8 at the edge, 16 of 16 after$$' $(BENCH_DIR)/selftest_rate_reuse_32.txt
	grep -q '^one_chunk_160_random  *160  *missing  *-  *-  *fail  *-  *-  *fail  *1g,2g,3g,4g$$' \
	  $(BENCH_DIR)/selftest_rate_one_chunk_160_random.txt
	grep -q '^one_chunk_32_mixed  *32  *4  *0  *88  *pass  *-  *-  *fail  *88 gaps with a message ready for 85 empty or busy$$' \
	  $(BENCH_DIR)/selftest_rate_one_chunk_32_mixed.txt
	$(MAKE) --no-print-directory rate-table RATE_LOGS=$(RATE_LISTED_CASE) RATE_RUNS=one_chunk_160_random \
	  RATE_TABLE=$(BENCH_DIR)/selftest_rate_listed.txt > $(BENCH_DIR)/selftest_rate_listed.log 2>&1
	grep -q '^one_chunk_160_random  *160  *4  *0  *3312  *fail  *-  *-  *listed-fail  *1g,2g,3g,4g$$' \
	  $(BENCH_DIR)/selftest_rate_listed.txt
	@echo "selftest-rate: the six bad logs were rejected and the listed run was reported"

# The reuse run on a bank that takes a setup ahead of its write-backs, so a
# setup at the completion's edge overtakes the COMPLETE and is refused busy.
RATE_BAD_BANK := $(RATE_DIR)/selftest_order

selftest-rate-reuse:
	mkdir -p $(RATE_BAD_BANK)
	sed 's/^\( *end else if (\)wb_ready) begin/\1wb_ready \&\& !setup_ready) begin/' rtl/bank.sv > $(RATE_BAD_BANK)/bank.sv
	grep -q 'else if (wb_ready && !setup_ready) begin' $(RATE_BAD_BANK)/bank.sv
	$(call rate_build,$(RATE_BAD_BANK),32,$(RATE_BAD_BANK)/bank.sv)
	$(RATE_BAD_BANK)/tx_sched_tb +test=setup_reuse +seed=1 +reuse_cases=2 +period_ns=$(CORE_PERIOD_NS) > $(RATE_BAD_BANK)/run.log 2>&1
	grep -m 3 'unexpected completion id [0-9a-f]* status 2' $(RATE_BAD_BANK)/run.log
	grep -q '^BENCH FAIL' $(RATE_BAD_BANK)/run.log
	@echo "selftest-rate-reuse: the bank that takes setups ahead of write-backs was rejected"

# The random-ID workload with the bank check forced on. Its fourth window
# at 32 entries gives one bank up to 17 of 95 grantable messages, above 5/32.
SPREAD_BAD := $(RATE_DIR)/selftest_spread

selftest-spread-check: $(RATE_DIR)/32/tx_sched_tb
	mkdir -p $(SPREAD_BAD)
	$< +test=workload +seed=1 +seeds=4 +spread_ids=0 +spread_check=1 +period_ns=$(CORE_PERIOD_NS) > $(SPREAD_BAD)/run.log 2>&1 || true
	grep -m 2 'BENCH ERROR.* spread check, workload seed' $(SPREAD_BAD)/run.log
	grep -q '^BENCH FAIL' $(SPREAD_BAD)/run.log
	grep -q '^SPREAD windows 4 cycles [1-9][0-9]* checked [1-9][0-9]* over [1-9]' $(SPREAD_BAD)/run.log
	@echo "selftest-spread-check: the random-ID workload broke the bank bound and was rejected"

.PHONY: rate-runs rate-named rate-one-chunk rate-burst rate-reuse rate-full rate-short rate-table selftest-rate selftest-rate-reuse \
        selftest-spread-check

# ============================================================================
# Grant order after setups and grant lane sharing
# ============================================================================

# A copy of the testbench with tb/order_tests.svh included before endmodule
# and its tests added to the case statement, for each list size. Every test
# runs at every size in poppy, which compiles and runs the copy in a few
# seconds, with its own log. A run fails without BENCH PASS as its last line,
# with a BENCH FAIL or another exit than 0, and when it is stopped after
# ORDER_LIMIT seconds. ORDER_RTL names the RTL files, package first, so that
# the self-test can take those of another release.
ORDER_DIR    ?= $(BENCH_DIR)/order
ORDER_RTL    ?= $(RTL_FILES)
ORDER_TESTS  := grant_after_setup empty_then_setup new_message_grants lane_share
ORDER_SIZES  ?= 32 160
ORDER_SEED   ?= 1
ORDER_JOBS   ?= 8
ORDER_LIMIT  ?= 900
ORDER_RUNS   := $(foreach size,$(ORDER_SIZES),$(foreach test,$(ORDER_TESTS),$(size)_$(test)))
ORDER_TABLE  := $(ORDER_DIR)/order.txt

$(ORDER_DIR)/%/files.f: $(ORDER_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_sched_tests.svh tb/order_tests.svh
	mkdir -p $(@D)/tb
	cp tb/tx_sched_model.sv tb/tx_sched_port_checks.sv tb/tx_sched_tests.svh tb/order_tests.svh $(@D)/tb/
	awk -v tests="$(ORDER_TESTS)" '/^endmodule/ { last = NR } { line[NR] = $$0 } END { \
	    count = split(tests, name, " "); \
	    for (i = 1; i <= NR; i++) { \
	      if (i == last) print "  `include \"order_tests.svh\""; \
	      print line[i]; \
	      if (line[i] ~ /^ *"contention": *test_contention\(\);$$/) \
	        for (k = 1; k <= count; k++) printf "      %-21s test_%s();\n", "\"" name[k] "\":", name[k]; } }' \
	  tb/tx_sched_tb.sv > $(@D)/tb/tx_sched_tb.sv
	grep -q '^  `include "order_tests.svh"$$' $(@D)/tb/tx_sched_tb.sv
	for test in $(ORDER_TESTS); do grep -q "^ *\"$$test\": *test_$$test();$$" $(@D)/tb/tx_sched_tb.sv || exit 1; done
	sed 's/parameter int RANK_ENTRIES = [0-9]*/parameter int RANK_ENTRIES = $*/' $(filter %/tx_sched.sv,$(ORDER_RTL)) > $(@D)/tx_sched.sv
	grep -q 'parameter int RANK_ENTRIES = $*$$' $(@D)/tx_sched.sv
	printf '%s\n' +incdir+$(@D)/tb $(filter-out %/tx_sched.sv,$(ORDER_RTL)) $(@D)/tx_sched.sv $(BENCH_MODELS) \
	  $(@D)/tb/tx_sched_model.sv $(@D)/tb/tx_sched_port_checks.sv $(@D)/tb/tx_sched_tb.sv > $@

# $(call order_rule,SIZE,TEST) makes the log rule of one run, with its exit
# code beside it (124 after the time limit)
define order_rule
$(ORDER_DIR)/logs/$(1)_$(2).log: $(ORDER_DIR)/$(1)/files.f
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); code=0; \
	timeout $(ORDER_LIMIT) poppy sim -f $$< --top tx_sched_tb --seed $(ORDER_SEED) --threads 1 \
	  +test=$(2) +seed=$(ORDER_SEED) +period_ns=$(CORE_PERIOD_NS) > $$@ 2>&1 || code=$$$$?; \
	echo $$$$code > $$(@:.log=.rc); \
	echo $$$$(( $$$$(date +%s) - start )) > $$(@:.log=.seconds); \
	echo "$(1)_$(2): $$$$(grep -E '^BENCH (PASS|FAIL)' $$@ | tail -1 || echo no verdict), exit $$$$code, $$$$(cat $$(@:.log=.seconds)) s"
endef

$(foreach size,$(ORDER_SIZES),$(foreach test,$(ORDER_TESTS),$(eval $(call order_rule,$(size),$(test)))))

order-tests:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(foreach size,$(ORDER_SIZES),$(ORDER_DIR)/$(size)/files.f); \
	rm -f $(foreach run,$(ORDER_RUNS),$(ORDER_DIR)/logs/$(run).log $(ORDER_DIR)/logs/$(run).rc $(ORDER_DIR)/logs/$(run).seconds); \
	$(MAKE) --no-print-directory -j $(ORDER_JOBS) $(foreach run,$(ORDER_RUNS),$(ORDER_DIR)/logs/$(run).log); \
	echo "order-tests: $(words $(ORDER_RUNS)) runs in $$(( $$(date +%s) - start )) s"
	@$(MAKE) --no-print-directory order-table

# ---------------------------------------------------------------- order table
# The first error lines of a failed run follow the table, or the last lines
# of a run without any.
order-table:
	@mkdir -p $(dir $(ORDER_TABLE))
	@failed=0; table=$(ORDER_TABLE); \
	printf '%-30s %-7s %-8s %-7s %s\n' run exit seconds errors result > $$table; \
	for run in $(ORDER_RUNS); do \
	  log=$(ORDER_DIR)/logs/$$run.log; \
	  code=$$(cat $(ORDER_DIR)/logs/$$run.rc 2>/dev/null || echo missing); \
	  last=$$(grep -v '^- ' $$log 2>/dev/null | tail -1 || true); \
	  errors=$$(grep -c '^BENCH ERROR' $$log 2>/dev/null || true); \
	  result=pass; \
	  if [ "$$code" = 124 ]; then result=time-out; \
	  elif ! grep -qE '^BENCH (PASS|FAIL)' $$log 2>/dev/null; then result=no-verdict; \
	  elif grep -q '^BENCH FAIL' $$log || [ "$$last" != "BENCH PASS" ] || [ "$$code" != 0 ]; then result=fail; fi; \
	  [ $$result = pass ] || failed=1; \
	  printf '%-30s %-7s %-8s %-7s %s\n' $$run $$code $$(cat $(ORDER_DIR)/logs/$$run.seconds 2>/dev/null || echo -) \
	    "$${errors:-0}" $$result >> $$table; \
	done; \
	cat $$table; \
	for run in $(ORDER_RUNS); do \
	  log=$(ORDER_DIR)/logs/$$run.log; \
	  if ! grep -q "^$$run .* pass$$" $$table; then \
	    echo "$$run:"; \
	    { grep -m 3 '^BENCH ERROR' $$log 2>/dev/null || tail -5 $$log 2>/dev/null || echo "no log"; } | cut -c1-300 | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ $$failed = 1 ]; then echo "order-tests: FAIL, see $$table"; exit 1; fi; \
	echo "order-tests: every run passed"

# ---------------------------------------------------------------- self-test
# The RTL of release 1.6 at 32 entries, in which a grant one to three edges
# after its setup can overtake it and lane 1 starves at a full bank. Every
# test must fail, each for its own reason.
ORDER_BAD_COMMIT := 7b981ce
ORDER_BAD        := $(ORDER_DIR)/selftest

selftest-order-tests:
	rm -rf $(ORDER_BAD)
	mkdir -p $(ORDER_BAD)/release
	git archive $(ORDER_BAD_COMMIT) rtl | tar -x -C $(ORDER_BAD)/release
	test -s $(ORDER_BAD)/release/rtl/tx_sched_pkg.sv
	! $(MAKE) --no-print-directory order-tests ORDER_DIR=$(ORDER_BAD) ORDER_SIZES=32 \
	  ORDER_RTL="$(ORDER_BAD)/release/rtl/tx_sched_pkg.sv $$(ls $(ORDER_BAD)/release/rtl/*.sv | grep -v /tx_sched_pkg.sv | tr '\n' ' ')" \
	  > $(ORDER_BAD)/run.log 2>&1
	sed -n '/^run /,$$p' $(ORDER_BAD)/run.log
	for test in grant_after_setup empty_then_setup; do \
	  grep -q "^32_$$test  *0  *[0-9]*  *[1-9][0-9]*  *fail$$" $(ORDER_BAD)/order.txt || exit 1; \
	  grep -q 'GRANT_DROPS read 1, the model 0' $(ORDER_BAD)/logs/32_$$test.log || exit 1; \
	  grep -q 'id 3a5 sent 0 of 1000 bytes and never completed' $(ORDER_BAD)/logs/32_$$test.log || exit 1; \
	done
	grep -q '^32_new_message_grants  *0  *[0-9]*  *[1-9][0-9]*  *fail$$' $(ORDER_BAD)/order.txt
	grep -q 'new_message_grants: id [0-9a-f]* granted to its length [0-9]* never completed' $(ORDER_BAD)/logs/32_new_message_grants.log
	grep -q '^32_lane_share  *0  *[0-9]*  *[1-9][0-9]*  *fail$$' $(ORDER_BAD)/order.txt
	grep -q "lane_share: lane 1's grant for bank 6 waited [0-9]* edges in its skid buffer, the bound is 8" $(ORDER_BAD)/logs/32_lane_share.log
	@echo "selftest-order-tests: release 1.6 failed every order test, each for its own reason"

.PHONY: order-tests order-table selftest-order-tests

CLEAN_DIRS += $(ORDER_DIR)

# ============================================================================
# Port trace against release 1.7
# ============================================================================

# The bench, the rate copies and the probe copies are built with
# tb/tx_sched_trace.sv, which binds a shadow of release 1.7's top into
# tx_sched, and every run must print TRACE MATCH. The shadow is the
# generated copy in tb/reference. Both copies share the SRAM and clock gate
# models, which must be the files of release 1.7. The error limit keeps a run
# going past the trace's $error reports, so the table fails a run on any
# other %Error line, which would have stopped it before.
TRACE_DIR       ?= build/bench_trace
TRACE_JOBS      ?= 8
TRACE_RELEASE   := 1.7
TRACE_PREFIX    := r$(subst .,,$(TRACE_RELEASE))_
TRACE_REFERENCE := tb/reference
TRACE_FILES     := $(TRACE_REFERENCE)/$(TRACE_PREFIX)tx_sched_pkg.sv \
                   $(filter-out %/$(TRACE_PREFIX)tx_sched_pkg.sv,$(sort $(wildcard $(TRACE_REFERENCE)/$(TRACE_PREFIX)*.sv))) \
                   tb/tx_sched_trace.sv
TRACE_SETTINGS  := BENCH_SHADOW="$(TRACE_FILES)" BENCH_PLUSARGS=+verilator+error+limit+1000
TRACE_TABLE     ?= $(TRACE_DIR)/trace.txt

comma       := ,
bench_log    = $(subst =,-,$(subst +,$(comma),$(1)))
TRACE_BENCH := $(foreach run,$(BENCH_RUNS),$(call bench_log,$(run)))

CLEAN_DIRS += $(TRACE_DIR)

# One log a run of BENCH_RUNS, named as in bench, so that the runs can go in
# parallel
$(BENCH_DIR)/logs/%.log: $(BENCH_BINARY)
	@mkdir -p $(@D)
	@$< $$(echo '$*' | sed 's/^/+/; s/,/ +/g; s/-/=/g') +period_ns=$(CORE_PERIOD_NS) $(BENCH_PLUSARGS) > $@ 2>&1 || true
	@echo "$*: $$(grep -E '^(BENCH (PASS|FAIL)|TRACE (MATCH|MISMATCH|NOT))' $@ | paste -sd' ' - || echo no verdict)"

# ---------------------------------------------------------------- reference checks
# The reference must build on its own, so no module of rtl/ stands in for a
# renamed one, and its top must have the ports of rtl/tx_sched.sv.
trace-reference-lint:
	@mkdir -p $(TRACE_DIR)
	sha256sum --quiet -c $(TRACE_REFERENCE)/shared_models.sha256
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module $(TRACE_PREFIX)tx_sched \
	  $(filter-out tb/tx_sched_trace.sv,$(TRACE_FILES)) $(BENCH_MODELS) > $(TRACE_DIR)/reference_lint.log 2>&1 \
	  || { grep '%Error' $(TRACE_DIR)/reference_lint.log; exit 1; }
	diff <(sed -n '/^module tx_sched$$/,/^);/p' rtl/tx_sched.sv) \
	  <(sed -n '/^module $(TRACE_PREFIX)tx_sched$$/,/^);/p' $(TRACE_REFERENCE)/$(TRACE_PREFIX)tx_sched.sv \
	    | sed 's/\b$(TRACE_PREFIX)//g')
	@echo "trace-reference-lint: the release $(TRACE_RELEASE) copy builds alone and has the ports of rtl/tx_sched.sv"

# ---------------------------------------------------------------- table
# A run passes when it prints TRACE MATCH and its own result is what the
# plain run needs: BENCH PASS as the last line of a bench run, and a result
# of the rate or peaks table that does not fail the table.
TRACE_TABLE_BENCH ?=
TRACE_TABLE_RATE  ?=
TRACE_TABLE_PEAK  ?=

trace-table:
	@mkdir -p $(dir $(TRACE_TABLE))
	@failed=0; table=$(TRACE_TABLE); \
	printf '%-28s %-10s %-12s %-12s %s\n' run edges trace run verdict > $$table; \
	row() { \
	  local run=$$1 log=$$2 result=$$3 line trace edges verdict; \
	  line=$$(grep -E '^TRACE (MATCH|MISMATCH|NOT COMPARED)' $$log 2>/dev/null | tail -1 || true); \
	  case "$$line" in \
	    "TRACE MATCH "*) set -- $$line; trace=match; edges=$$3 ;; \
	    "TRACE MISMATCH "*) set -- $$line; trace=mismatch; edges=$$5 ;; \
	    "TRACE NOT COMPARED"*) trace=not-compared; edges=- ;; \
	    *) trace=missing; edges=- ;; \
	  esac; \
	  if grep '%Error' $$log 2>/dev/null | grep -qv ': TRACE '; then result=error; fi; \
	  verdict=pass; \
	  [ $$trace = match ] || verdict=fail; \
	  case $$result in pass|listed-pass|listed-fail) ;; *) verdict=fail ;; esac; \
	  [ $$verdict = pass ] || failed=1; \
	  printf '%-28s %-10s %-12s %-12s %s\n' $$run $$edges $$trace $$result $$verdict >> $$table; \
	}; \
	for run in $(TRACE_TABLE_BENCH); do \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  last=$$(grep -v '^- \|^TRACE ' $$log 2>/dev/null | tail -1 || true); \
	  result=fail; [ "$$last" != "BENCH PASS" ] || result=pass; \
	  row $$run $$log $$result; \
	done; \
	for run in $(TRACE_TABLE_RATE); do \
	  result=$$(awk -v run=$$run '$$1 == run { print $$9 }' $(RATE_TABLE) 2>/dev/null || true); \
	  row $$run $(RATE_LOGS)/$$run.log $${result:-missing}; \
	done; \
	for run in $(TRACE_TABLE_PEAK); do \
	  result=$$(awk -v run=$${run/\//-} 'NR == 1 { for (i = 3; i <= NF; i++) if ($$i == run) column = i } \
	            $$1 == "result" && column { print $$column }' $(PEAK_TABLE) 2>/dev/null || true); \
	  row workload_$${run/\//_} $(PEAK_DIR)/$$run.log $${result:-missing}; \
	done; \
	cat $$table; \
	if [ $$failed = 1 ]; then echo "trace-table: FAIL, see $$table"; exit 1; fi; \
	echo "trace-table: every run matched release $(TRACE_RELEASE) at the ports and passed"

# ---------------------------------------------------------------- runs
# Every run of BENCH_RUNS and the rate-short runs, TRACE_JOBS at a time
trace-compare: trace-reference-lint
	@failed=""; start=$$(date +%s); \
	rm -f $(foreach run,$(TRACE_BENCH),$(TRACE_DIR)/logs/$(run).log); \
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) BENCH_DIR=$(TRACE_DIR) $(TRACE_SETTINGS) BENCH_THREADS=$(TRACE_JOBS) \
	  $(foreach run,$(TRACE_BENCH),$(TRACE_DIR)/logs/$(run).log) || failed="$$failed bench"; \
	$(MAKE) --no-print-directory BENCH_DIR=$(TRACE_DIR) $(TRACE_SETTINGS) rate-short RATE_JOBS=$(TRACE_JOBS) \
	  || failed="$$failed rate-short"; \
	seconds=$$(( $$(date +%s) - start )); \
	$(MAKE) --no-print-directory BENCH_DIR=$(TRACE_DIR) trace-table TRACE_TABLE=$(TRACE_DIR)/trace_short.txt \
	  TRACE_TABLE_BENCH="$(TRACE_BENCH)" TRACE_TABLE_RATE="$(RATE_SHORT_RUNS)" || failed="$$failed table"; \
	echo "trace-compare: $(words $(TRACE_BENCH) $(RATE_SHORT_RUNS)) runs in $$seconds s"; \
	if [ -n "$$failed" ]; then echo "trace-compare: FAIL:$$failed"; exit 1; fi; \
	echo "trace-compare: PASS"

# The rate-full runs, whose own target runs TRACE_JOBS at a time
trace-compare-full: trace-reference-lint
	@failed=""; start=$$(date +%s); \
	$(MAKE) --no-print-directory BENCH_DIR=$(TRACE_DIR) $(TRACE_SETTINGS) rate-full RATE_FULL_JOBS=$(TRACE_JOBS) \
	  || failed="$$failed rate-full"; \
	seconds=$$(( $$(date +%s) - start )); \
	$(MAKE) --no-print-directory BENCH_DIR=$(TRACE_DIR) trace-table TRACE_TABLE=$(TRACE_DIR)/trace_full.txt \
	  TRACE_TABLE_PEAK="$(PEAK_RUNS)" TRACE_TABLE_RATE="$(RATE_FULL_RUNS)" || failed="$$failed table"; \
	echo "trace-compare-full: $(words $(PEAK_RUNS) $(RATE_FULL_RUNS)) runs in $$seconds s"; \
	if [ -n "$$failed" ]; then echo "trace-compare-full: FAIL:$$failed"; exit 1; fi; \
	echo "trace-compare-full: PASS"

# ---------------------------------------------------------------- self-test
# A copy of the setup intake that holds setup_ready low for the cycle after
# each setup to bank 5, which the latency run sends twice. No setup waits in
# that cycle, so the bench sees no change, but the ports differ from release
# 1.7 and the comparison must say so.
TRACE_SELFTEST := $(TRACE_DIR)/selftest

selftest-trace-compare:
	mkdir -p $(TRACE_SELFTEST)
	sed "s/^\( *setup_ready <= init_done && skid_count_next <= 2'd1 && pool_room\);/\1 \&\& !(setup_transfer \&\& setup_in.bank == BANK_W'(5));/" \
	  rtl/setup_cmpl.sv > $(TRACE_SELFTEST)/setup_cmpl.sv
	grep -q "pool_room && !(setup_transfer && setup_in.bank == BANK_W'(5));" $(TRACE_SELFTEST)/setup_cmpl.sv
	rm -f $(TRACE_SELFTEST)/logs/test-latency.log
	$(MAKE) --no-print-directory BENCH_DIR=$(TRACE_SELFTEST) $(TRACE_SETTINGS) BENCH_THREADS=$(TRACE_JOBS) \
	  RTL_FILES="$(filter-out rtl/setup_cmpl.sv,$(RTL_FILES)) $(TRACE_SELFTEST)/setup_cmpl.sv" \
	  $(TRACE_SELFTEST)/logs/test-latency.log
	grep -m 3 'TRACE .* differs at' $(TRACE_SELFTEST)/logs/test-latency.log
	grep -q '^TRACE MISMATCH [1-9][0-9]* of [1-9][0-9]* edges' $(TRACE_SELFTEST)/logs/test-latency.log
	! $(MAKE) --no-print-directory BENCH_DIR=$(TRACE_SELFTEST) trace-table TRACE_TABLE=$(TRACE_SELFTEST)/trace.txt \
	  TRACE_TABLE_BENCH=test-latency > $(TRACE_SELFTEST)/table.log 2>&1
	grep -q '^test-latency  *[1-9][0-9]*  *mismatch  .* fail$$' $(TRACE_SELFTEST)/trace.txt
	@echo "selftest-trace-compare: the setup intake that holds setup_ready a cycle was told apart from release $(TRACE_RELEASE)"

.PHONY: trace-reference-lint trace-table trace-compare trace-compare-full selftest-trace-compare

# ---------------------------------------------------------------- Poppy, four-state
$(BENCH_DIR)/poppy_files.f: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_SHADOW)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_INCLUDES) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_SHADOW) > $@

bench-poppy: $(BENCH_DIR)/poppy_files.f
	poppy sim -f $(BENCH_DIR)/poppy_files.f --top tx_sched_tb --seed $(BENCH_SEED) \
	  --threads $(BENCH_THREADS) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) +period_ns=$(CORE_PERIOD_NS)

# ============================================================================
# Netlist scan shift and reset X checks
# ============================================================================

SIMCHECK_DIR     ?= build/simchecks
SIMCHECK_THREADS ?= 4
SIMCHECK_SEED    ?= 1
SIMCHECK_FLAGS   := --timescale 1ns/1ps --threads $(SIMCHECK_THREADS) --seed $(SIMCHECK_SEED) +seed=$(SIMCHECK_SEED)

CLEAN_DIRS += $(SIMCHECK_DIR)

# ---------------------------------------------------------------- cell models
# The platform has models of the RVT cells only. The build folder gets a copy
# of each file with the names of the L and SL cells. The copies are read as
# libraries, so the testbench's clock gate model takes the place of the
# platform's ICG.
ASAP7_MODEL_DIR   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_MODEL_FILES := $(notdir $(wildcard $(ASAP7_MODEL_DIR)/asap7sc7p5t_*.v)) empty.v
SIMCHECK_CELLS    := $(foreach flavour,L SL,$(addprefix $(SIMCHECK_DIR)/cells/$(flavour)/,$(ASAP7_MODEL_FILES)))

$(SIMCHECK_DIR)/cells/L/%.v: $(ASAP7_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIMCHECK_DIR)/cells/SL/%.v: $(ASAP7_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# ---------------------------------------------------------------- scan shift
# The chain table comes from the netlist under test. Point SCAN_NETLIST at
# another netlist (build/layout/2_place.v, say) to check that one.
SCAN_NETLIST  ?= build/layout/5_final.v
SCAN_RUN      ?= $(SIMCHECK_DIR)/scan_$(basename $(notdir $(SCAN_NETLIST)))
SCAN_MODELS   := models/fakeram_256x64.sv tb/models/icg_cell.sv
SCAN_SELFTEST := $(SIMCHECK_DIR)/scan_selftest

$(SCAN_RUN)/scan_chains.svh: $(SCAN_NETLIST) scripts/scan_chains.py $(SIMCHECK_CELLS) $(SCAN_MODELS)
	@mkdir -p $(@D)
	TIMEFORMAT='scan chains: %1R s'; time python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) \
	  --cells $(SIMCHECK_CELLS) $(SCAN_MODELS) --include $@ --order $(@D)/scan_chains.txt \
	  | tee $(@D)/trace.log

$(SCAN_RUN)/files.f: $(SCAN_NETLIST) $(SIMCHECK_CELLS) $(SCAN_MODELS) tb/scan_shift_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(foreach cell,$(SIMCHECK_CELLS),'-v $(cell)') $(SCAN_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv > $@

# Shift through every chain with both clock ports on the one shift clock
scan-shift: $(SCAN_RUN)/scan_chains.svh $(SCAN_RUN)/files.f
	TIMEFORMAT='scan shift simulation: %1R s'; time poppy sim -f $(SCAN_RUN)/files.f +incdir+$(SCAN_RUN) \
	  --top scan_shift_tb -nospecify $(SIMCHECK_FLAGS) 2>&1 | tee $(SCAN_RUN)/sim.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_RUN)/sim.log

# Two faulty copies of the netlist. Two SI pins swapped within one chain
# must fail the trace. A scan enable tied low passes the trace and must
# fail the simulation. Either must fail for its own reason.
selftest-scan-shift: $(SCAN_RUN)/scan_chains.svh
	@mkdir -p $(SCAN_SELFTEST)
	python3 scripts/scan_fault.py --fault swap_si --chain 3 --netlist $(SCAN_NETLIST) \
	  --order $(SCAN_RUN)/scan_chains.txt --output $(SCAN_SELFTEST)/swap_si.v
	! $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_SELFTEST)/swap_si.v SCAN_RUN=$(SCAN_SELFTEST)/swap_si
	grep -q 'scan chains: FAIL: .* scan flops on no chain' $(SCAN_SELFTEST)/swap_si/trace.log
	python3 scripts/scan_fault.py --fault se_low --chain 5 --netlist $(SCAN_NETLIST) \
	  --order $(SCAN_RUN)/scan_chains.txt --output $(SCAN_SELFTEST)/se_low.v
	! $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SCAN_SELFTEST)/se_low.v SCAN_RUN=$(SCAN_SELFTEST)/se_low
	grep -q '^scan chains: PASS' $(SCAN_SELFTEST)/se_low/trace.log
	grep -q '^ *5 .* FAIL$$' $(SCAN_SELFTEST)/se_low/sim.log
	grep -q 'SCAN SHIFT FAIL: 1 of' $(SCAN_SELFTEST)/se_low/sim.log
	@echo "selftest-scan-shift: both faulty netlists rejected"

# A used spare flop off its chain must fail the trace, and the same small
# netlist with that spare unused must pass it.
SCAN_SPARE_CASE := tests/cases/scan_spare

selftest-scan-trace: $(SIMCHECK_CELLS)
	@mkdir -p $(SCAN_SELFTEST)
	python3 scripts/scan_chains.py --netlist $(SCAN_SPARE_CASE)/spare_unused.v --cells $(SIMCHECK_CELLS) \
	  > $(SCAN_SELFTEST)/spare_unused.log
	grep -q 'on chains 3, unused spares 1$$' $(SCAN_SELFTEST)/spare_unused.log
	! python3 scripts/scan_chains.py --netlist $(SCAN_SPARE_CASE)/spare_used.v --cells $(SIMCHECK_CELLS) \
	  > $(SCAN_SELFTEST)/spare_used.log
	cat $(SCAN_SELFTEST)/spare_used.log
	grep -q 'scan chains: FAIL: 1 scan flops on no chain, first spare_g00_flop0$$' $(SCAN_SELFTEST)/spare_used.log
	@echo "selftest-scan-trace: the used spare off its chain was rejected, the unused one passed"

# ---------------------------------------------------------------- reset X check
# Four-state run of the RTL from unknown registers with idle inputs. The
# self-test runs the same bench on a small module with one unreset register.
RESET_XCHECK_DIR := $(SIMCHECK_DIR)/reset_xcheck
RESET_XCHECK_BAD := tests/cases/reset_unreset/unreset_top.sv

reset-xcheck:
	@mkdir -p $(RESET_XCHECK_DIR)
	printf '%s\n' $(RTL_FILES) $(BENCH_MODELS) tb/reset_xcheck_tb.sv > $(RESET_XCHECK_DIR)/files.f
	TIMEFORMAT='reset X check: %1R s'; time poppy sim -f $(RESET_XCHECK_DIR)/files.f --top reset_xcheck_tb \
	  $(SIMCHECK_FLAGS) 2>&1 | tee $(RESET_XCHECK_DIR)/sim.log
	grep -q '^RESET XCHECK PASS' $(RESET_XCHECK_DIR)/sim.log

selftest-reset-xcheck:
	@mkdir -p $(RESET_XCHECK_DIR)
	! poppy sim $(RESET_XCHECK_BAD) tb/reset_xcheck_tb.sv --top reset_xcheck_tb \
	  +define+RESET_XCHECK_DUT=unreset_top $(SIMCHECK_FLAGS) > $(RESET_XCHECK_DIR)/selftest.log 2>&1
	cat $(RESET_XCHECK_DIR)/selftest.log
	grep -q '^ *desc_valid .* FAIL$$' $(RESET_XCHECK_DIR)/selftest.log
	grep -q 'RESET XCHECK FAIL: 1 of' $(RESET_XCHECK_DIR)/selftest.log
	@echo "selftest-reset-xcheck: the unreset register was found"

.PHONY: scan-shift selftest-scan-shift selftest-scan-trace reset-xcheck selftest-reset-xcheck
