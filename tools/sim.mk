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

$(PROBE_DIR)/tx_sched_tb: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/tx_sched_tests.svh tb/probes/queue_probe.svh
	mkdir -p $(@D)/tb
	cp tb/tx_sched_model.sv tb/tx_sched_port_checks.sv tb/tx_sched_tests.svh tb/probes/queue_probe.svh $(@D)/tb/
	awk '/^endmodule/ { last = NR } { line[NR] = $$0 } END { for (i = 1; i <= NR; i++) { \
	    if (i == last) print "  `include \"queue_probe.svh\""; print line[i] } }' tb/tx_sched_tb.sv > $(@D)/tb/tx_sched_tb.sv
	sed 's/parameter int RANK_ENTRIES = [0-9]*/parameter int RANK_ENTRIES = $(PROBE_ENTRIES)/' rtl/tx_sched.sv > $(@D)/tx_sched.sv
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

.PHONY: scan-shift selftest-scan-shift reset-xcheck selftest-reset-xcheck
