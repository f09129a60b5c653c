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
$(BENCH_BINARY): $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_sched_tests.svh
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tx_sched_tb $(BENCH_INCLUDES) -Mdir $(BENCH_DIR)/verilator -o tx_sched_tb \
	  $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/verilator_build.log 2>&1 \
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
	  $(BENCH_BINARY) $$args +period_ns=0.851 > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v "^- " $(BENCH_DIR)/logs/$$name.log | tail -1); \
	  printf '%-28s %6.2f s  %s\n' $$name $$(echo "$$t1 - $$t0" | bc) "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	end=$$(date +%s.%N); \
	printf 'all runs %.2f s\n' $$(echo "$$end - $$start" | bc); \
	exit $$failed

bench-one: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) +period_ns=0.851

# ---------------------------------------------------------------- bank backlog lists
# One bank on its own, checked at its ports and its SRAM A words
# (bank_backlog_tb), and the round bound of its backlog under bounces
# (bank_round_tb). The self-tests build them on copies of the bank whose
# grants drop the link of a backlogged word, and whose lists never swap,
# and each run must fail.
BANK_BENCH_DIR   := $(BENCH_DIR)/bank
BANK_BENCH_SEED  ?= 1
BANK_BENCH_RTL   := rtl/tx_sched_pkg.sv rtl/bank.sv rtl/clock_gate.sv rtl/sram_256x64.sv
BANK_BENCH_TOPS  := bank_backlog_tb bank_round_tb bank_order_tb
BANK_BENCH_OTHER := $(filter-out rtl/bank.sv,$(BANK_BENCH_RTL)) $(BENCH_MODELS) $(BANK_BENCH_TOPS:%=tb/%.sv)
BANK_BENCH_BAD   := $(BANK_BENCH_DIR)/selftest

# $(call bank_bench_build,FOLDER,BANK_FILE,TOP)
bank_bench_build = mkdir -p $(1) && verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                   --top-module $(3) -Mdir $(1)/obj_$(3) -o ../$(3) \
                   $(filter-out rtl/bank.sv,$(BANK_BENCH_RTL)) $(2) $(BENCH_MODELS) tb/$(3).sv \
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

selftest-bench-bank:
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
	@echo "selftest-bench-bank: the banks that drop the link on a grant, never swap their lists and take setups ahead of write-backs were rejected"

.PHONY: bench-bank selftest-bench-bank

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
	      +spread_ids=$$spread +period_ns=0.851 > $$log 2>&1; \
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

$(BENCH_DIR)/probe_%/tx_sched_tb: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_sched_tests.svh tb/probes/queue_probe.svh
	mkdir -p $(@D)/tb
	cp tb/tx_sched_model.sv tb/tx_sched_port_checks.sv tb/tx_sched_tests.svh tb/probes/queue_probe.svh $(@D)/tb/
	awk '/^endmodule/ { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) { \
	    if (i == last) print "  `include \"queue_probe.svh\""; print line[i] } }' tb/tx_sched_tb.sv > $(@D)/tb/tx_sched_tb.sv
	sed 's/parameter int RANK_ENTRIES = [0-9]*/parameter int RANK_ENTRIES = $*/' rtl/tx_sched.sv > $(@D)/tx_sched.sv
	grep -q 'parameter int RANK_ENTRIES = $*$$' $(@D)/tx_sched.sv
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tx_sched_tb +incdir+$(@D)/tb -Mdir $(@D)/obj -o ../tx_sched_tb \
	  $(filter-out rtl/tx_sched.sv,$(RTL_FILES)) $(@D)/tx_sched.sv $(BENCH_MODELS) \
	  $(@D)/tb/tx_sched_model.sv $(@D)/tb/tx_sched_port_checks.sv $(@D)/tb/tx_sched_tb.sv \
	  > $(@D)/verilator_build.log 2>&1 || (tail -40 $(@D)/verilator_build.log; exit 1)

workload-probe: $(PROBE_DIR)/tx_sched_tb
	$(PROBE_DIR)/tx_sched_tb +test=workload +seed=$(PROBE_SEED) +seeds=$(PROBE_SEEDS) \
	  +spread_ids=$(PROBE_SPREAD) +period_ns=0.851 > $(PROBE_DIR)/workload.log 2>&1 || true
	grep -E '^(PROBE|workload seed|FIGURE|BENCH)' $(PROBE_DIR)/workload.log | grep -v 'small message'
	grep -q '^PROBE bank 15' $(PROBE_DIR)/workload.log

.PHONY: workload-probe

# ---------------------------------------------------------------- queue peaks
# The probe copy at each list size runs both workloads over PEAK_SEEDS
# windows, PEAK_JOBS runs at a time, and the table lists every queue's peak.
# The binaries are built one after the other first, because each build
# already takes BENCH_THREADS. A run fails the target when a queue of
# PEAK_QUEUES has no peak line, when the grant merge or backlog wait line is
# missing, when the bench does not pass, or when a grant lane was held or
# the descriptor lane had a gap.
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
               rank_list.desc_credits transmit.queue_count backlog_refill.outstanding

define peak_run
@mkdir -p $(@D)
@start=$$(date +%s); \
$< +test=workload +seed=$(PEAK_SEED) +seeds=$(PEAK_SEEDS) +spread_ids=$(1) +period_ns=0.851 > $@ 2>&1 || true; \
echo $$(( $$(date +%s) - start )) > $(@:.log=.seconds); \
echo "$(@:$(PEAK_DIR)/%.log=%): $$(grep -c '^PROBE peak ' $@) peak lines, $$(cat $(@:.log=.seconds)) s"
endef

$(PEAK_DIR)/%/spread.log: $(BENCH_DIR)/probe_%/tx_sched_tb
	$(call peak_run,1)

$(PEAK_DIR)/%/random.log: $(BENCH_DIR)/probe_%/tx_sched_tb
	$(call peak_run,0)

workload-peaks: $(foreach size,$(PEAK_SIZES),$(BENCH_DIR)/probe_$(size)/tx_sched_tb)
	@start=$$(date +%s); \
	rm -f $(foreach run,$(PEAK_RUNS),$(PEAK_DIR)/$(run).log $(PEAK_DIR)/$(run).seconds); \
	$(MAKE) --no-print-directory -j $(PEAK_JOBS) $(foreach run,$(PEAK_RUNS),$(PEAK_DIR)/$(run).log); \
	echo "workload-peaks: $(words $(PEAK_RUNS)) runs in $$(( $$(date +%s) - start )) s"
	@$(MAKE) --no-print-directory peaks-table

# Where a queue's depth differs between runs, as the list's does, each cell
# gives peak/depth.
PEAK_TABLE := $(PEAK_DIR)/peaks.txt

peaks-table:
	@mkdir -p $(dir $(PEAK_TABLE))
	@failed=0; table=$(PEAK_TABLE); \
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
	    cell=$${peaks[$$index]}; \
	    if [ $$depth = varies ] && [ $$cell != missing ]; then cell=$$cell/$${depths[$$index]}; fi; \
	    printf ' %-11s' $$cell >> $$table; \
	  done; \
	  printf '\n' >> $$table; \
	done; \
	for row in windows cycles held gaps verdict grants index flow wait longest seconds; do \
	  case $$row in \
	    windows) label="measured windows" ;; cycles) label="measured cycles" ;; \
	    held) label="held lane-cycles" ;; gaps) label="descriptor gaps" ;; \
	    verdict) label="bench verdict" ;; seconds) label="run seconds" ;; \
	    grants) label="grants to a bank" ;; index) label="same index waiting" ;; \
	    flow) label="same index and flow" ;; wait) label="backlog wait mean" ;; longest) label="backlog wait max" ;; \
	  esac; \
	  printf '%-28s %-7s' "$$label" - >> $$table; \
	  for run in $(PEAK_RUNS); do \
	    log=$(PEAK_DIR)/$$run.log; \
	    summary=$$(sed -n 's/^workload: \([0-9]*\) seeds of [0-9]* cycles, \([0-9]*\) lane-cycles held by ready, \([0-9]*\) descriptor lane gaps$$/\1 \2 \3/p' \
	               $$log 2>/dev/null | tail -1 || true); \
	    case $$row in \
	      windows) cell=$$(echo $$summary | cut -d' ' -f1); [ "$$cell" = $(PEAK_SEEDS) ] || failed=1 ;; \
	      cycles) cell=$$(sed -n 's/^PROBE measured cycles \([0-9]*\)$$/\1/p' $$log 2>/dev/null | tail -1 || true) ;; \
	      held) cell=$$(echo $$summary | cut -d' ' -f2); [ "$$cell" = 0 ] || failed=1 ;; \
	      gaps) cell=$$(echo $$summary | cut -d' ' -f3); [ "$$cell" = 0 ] || failed=1 ;; \
	      verdict) cell=fail; \
	        if grep -qx 'BENCH PASS' $$log 2>/dev/null && ! grep -q '^BENCH FAIL' $$log; then cell=pass; else failed=1; fi ;; \
	      seconds) cell=$$(cat $(PEAK_DIR)/$$run.seconds 2>/dev/null || true) ;; \
	      grants) cell=$$(awk '/^PROBE merge grants / { cell = $$4 } END { print cell }' $$log 2>/dev/null || true) ;; \
	      index) cell=$$(awk '/^PROBE merge grants / { cell = $$6 } END { print cell }' $$log 2>/dev/null || true) ;; \
	      flow) cell=$$(awk '/^PROBE merge grants / { cell = $$8 } END { print cell }' $$log 2>/dev/null || true) ;; \
	      wait) cell=$$(awk '/^PROBE backlog_wait mean / { cell = $$4 } END { print cell }' $$log 2>/dev/null || true) ;; \
	      longest) cell=$$(awk '/^PROBE backlog_wait mean / { cell = $$6 } END { print cell }' $$log 2>/dev/null || true) ;; \
	    esac; \
	    case $$row in grants|index|flow|wait|longest) [ -n "$$cell" ] || failed=1 ;; esac; \
	    printf ' %-11s' "$${cell:-missing}" >> $$table; \
	  done; \
	  printf '\n' >> $$table; \
	done; \
	sed -i 's/ *$$//' $$table; \
	cat $$table; \
	if [ $$failed = 1 ]; then echo "peaks-table: FAIL, see $$table"; exit 1; fi; \
	echo "peaks-table: every run printed every queue's peak and passed"

# Two bad logs: one run lacks the defer queue's peak line and the grant
# merge line, the other held a grant lane. Each must fail the table for its
# own reason.
PEAK_CASE := tests/cases/peaks_bad

selftest-workload-peaks:
	@mkdir -p $(BENCH_DIR)
	! $(MAKE) --no-print-directory peaks-table PEAK_DIR=$(PEAK_CASE) PEAK_RUNS=32/spread \
	  PEAK_TABLE=$(BENCH_DIR)/selftest_peaks_missing.txt > $(BENCH_DIR)/selftest_peaks_missing.log 2>&1
	grep -q '^bank.defer_count  *-  *missing *$$' $(BENCH_DIR)/selftest_peaks_missing.txt
	grep -q '^same index waiting  *-  *missing *$$' $(BENCH_DIR)/selftest_peaks_missing.txt
	! $(MAKE) --no-print-directory peaks-table PEAK_DIR=$(PEAK_CASE) PEAK_RUNS=32/random \
	  PEAK_TABLE=$(BENCH_DIR)/selftest_peaks_held.txt > $(BENCH_DIR)/selftest_peaks_held.log 2>&1
	grep -q '^held lane-cycles  *-  *3 *$$' $(BENCH_DIR)/selftest_peaks_held.txt
	@echo "selftest-workload-peaks: both bad logs rejected"

.PHONY: workload-peaks peaks-table selftest-workload-peaks

# ---------------------------------------------------------------- Poppy, four-state
$(BENCH_DIR)/poppy_files.f: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_INCLUDES) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/poppy_files.f
	poppy sim -f $(BENCH_DIR)/poppy_files.f --top tx_sched_tb --seed $(BENCH_SEED) \
	  --threads $(BENCH_THREADS) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) +period_ns=0.851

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
