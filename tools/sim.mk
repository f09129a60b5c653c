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

# ---------------------------------------------------------------- Poppy, four-state
$(BENCH_DIR)/poppy_files.f: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_INCLUDES) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/poppy_files.f
	poppy sim -f $(BENCH_DIR)/poppy_files.f --top tx_sched_tb --seed $(BENCH_SEED) \
	  --threads $(BENCH_THREADS) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) +period_ns=0.851
