# ============================================================================
# Makefile -- build stages of the tx_sched block
# ============================================================================
# Stages: sim bench synth floorplan place cts route finish signoff early
# check-floorplan equiv proof-sweep clean. The make includes in tools/ hold
# the rules of the tool steps, formal/ holds the proofs, and this file adds
# sign-off and continuous integration.

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD   := build
STAMPS  := $(BUILD)/stamps
CONFIG  := signoff/tx_sched.toml
THREADS := 4

# core_clk's period in ns for the benches: the 1.25 GHz grade. The
# constraints and sign-off take it in ps (constraints/tx_sched_func.sdc).
CORE_PERIOD_NS := 0.800

RTL_FILES := rtl/tx_sched_pkg.sv $(filter-out rtl/tx_sched_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Sizing parameter of the top; empty keeps the RTL's default.
RANK_ENTRIES ?=

# ---------------------------------------------------------------- content stamps
# $(call inputs_stamp,STAGE,FILES,SETTINGS) makes $(STAMPS)/STAGE.sum from the
# checksums of FILES and the SETTINGS text. The file is rewritten only when
# these change, so a stage that depends on it is redone when the content of
# its inputs changes, never for a date alone. A stage that writes a result
# only when its content differs keeps the stages after it from running again.
define inputs_stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# $(call publish,NEW,FILE) moves NEW over FILE only where the content differs.
publish = if cmp -s $(1) $(2); then rm -f $(1); else mv -f $(1) $(2); fi

.PHONY: FORCE
FORCE:

.PHONY: all ci signoff early early-synth clean
all: finish

# The layout stages read the functional constraints with scan_en left free.
LAYOUT_SDC := constraints/tx_sched_layout.sdc
LAYOUT_EXTRA_INPUTS := constraints/tx_sched_func.sdc

include $(filter-out tools/eco.mk,$(sort $(wildcard tools/*.mk)))
include eco/eco.mk tools/eco.mk
include formal/sweep.mk


# ---------------------------------------------------------------- sign-off
PLACED_DEF ?= $(BUILD)/layout/2_place.def

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early -j $(THREADS)

early-synth: synth
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth -j $(THREADS)

# The release: the whole sign-off run with the release bars, which compares
# the figures recorded beforehand in runs/signoff.csv, the project's own
# checks of the same layout and its views, and two more DRC draws.
SIGNOFF_THREADS ?= 8
DRC_SEEDS       := 2 3

# The simulations of the RTL and of the final netlist need no sign-off output,
# so they run beside the sign-off runs. Every step runs, and each verdict
# lands in the verdict file, so that one open item leaves the rest of the
# record complete.
SIGNOFF_VERDICT := $(BUILD)/signoff_release_verdict.txt
SIGNOFF_SIMS    := $(BUILD)/signoff_simulations

signoff: finish
	@rm -f $(SIGNOFF_VERDICT); mkdir -p $(SIGNOFF_SIMS); \
	check() { name=$$1; shift; \
	    if "$$@"; then echo "signoff: $$name pass" >> $(SIGNOFF_VERDICT); \
	    else echo "signoff: $$name fail" >> $(SIGNOFF_VERDICT); fi; }; \
	{ for step in "scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/5_final.v" reset-xcheck order-tests trace-compare-full; do \
	    name=$${step%% *}; \
	    if $(MAKE) --no-print-directory $$step > $(SIGNOFF_SIMS)/$$name.log 2>&1; then echo pass; else echo fail; fi \
	      > $(SIGNOFF_SIMS)/$$name.verdict; \
	  done; } & \
	check "release run" signoff run $(CONFIG) --release -j $(SIGNOFF_THREADS); \
	check "timing of the 1.175 GHz grade" $(MAKE) --no-print-directory grade-851; \
	for step in timing-groups report-cells report-clocks bus-plan handoff worst-paths power-report hold-groups; do \
	    check $$step $(MAKE) --no-print-directory $$step; \
	done; \
	for seed in $(DRC_SEEDS); do \
	    check "drc --seed $$seed" signoff run $(CONFIG) --only drc --seed $$seed -j $(SIGNOFF_THREADS) \
	      --out $(BUILD)/signoff/drc_seed_$$seed; \
	done; \
	wait; \
	for name in scan-shift reset-xcheck order-tests trace-compare-full; do \
	    cat $(SIGNOFF_SIMS)/$$name.log; \
	    echo "signoff: $$name $$(cat $(SIGNOFF_SIMS)/$$name.verdict 2>/dev/null || echo fail)" >> $(SIGNOFF_VERDICT); \
	done; \
	cat $(SIGNOFF_VERDICT)
	@! grep -q 'fail$$' $(SIGNOFF_VERDICT)
	@echo "signoff: sign-off runs and own checks passed"

# The 1.175 GHz grade: the same layout timed at 851 ps, against a copy of
# design.json whose clocks state that grade, since the design's own target is
# the 1.25 GHz grade's.
GRADE_851_DESIGN := $(BUILD)/design_851.json

grade-851:
	@mkdir -p $(BUILD)
	python3 scripts/grade_design.py design.json 0.851 > $(GRADE_851_DESIGN)
	signoff run $(CONFIG) -D core_clk_period=851 -D design_file=$(GRADE_851_DESIGN) --only timing \
	    -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/tx_sched_851

# A design file with core_clk alone must be refused.
selftest-grade-design:
	@mkdir -p $(BUILD)
	! python3 scripts/grade_design.py tests/cases/grade_design_bad/one_clock.json 0.851 \
	    > $(BUILD)/selftest_grade_design.log 2>&1
	grep -F 'grade_design: FAIL tests/cases/grade_design_bad/one_clock.json has clocks' $(BUILD)/selftest_grade_design.log

.PHONY: grade-851 selftest-grade-design

# The ten worst setup and hold paths at each corner, from the netlist and the
# parasitics that the last sign-off run exported.
SIGNOFF_OUT      ?= $(BUILD)/signoff/tx_sched
WORST_PATHS_DIR  := $(BUILD)/worst_paths

worst-paths:
	mkdir -p $(WORST_PATHS_DIR)
	for corner in SS TT FF; do \
	    CORNER=$$corner NETLIST=$(SIGNOFF_OUT)/layout/final.v SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    SDC=constraints/tx_sched_func.sdc OUT=$(WORST_PATHS_DIR) \
	    sta -no_splash -exit scripts/worst_paths.tcl > $(WORST_PATHS_DIR)/sta_$$corner.log 2>&1 || exit 1; \
	done
	for corner in SS TT FF; do for side in setup hold; do \
	    echo "$$corner $$side: slack (ps), cells, startpoint -> endpoint"; \
	    python3 scripts/worst_paths.py $(WORST_PATHS_DIR)/$${side}_$$corner.rpt --unit 1 || exit 1; \
	done; done | tee $(WORST_PATHS_DIR)/worst_paths.txt

.PHONY: worst-paths

# ---------------------------------------------------------------- setup by path group
# Setup endpoints of a sign-off run's routed netlist at one corner and one
# period (TIMING_GROUPS_PERIOD, ps), sorted into the path groups of the
# release 1.6 plan, with the 20 worst paths stage by stage.
TIMING_GROUPS_FROM   ?= $(SIGNOFF_OUT)
TIMING_GROUPS_PERIOD ?= 800
TIMING_GROUPS_CORNER ?= SS
TIMING_GROUPS_DIR    ?= $(BUILD)/timing_groups_$(TIMING_GROUPS_PERIOD)
TIMING_GROUPS_CASE   := tests/cases/timing_groups_bad
# Endpoints are listed up to this slack (ps), so that each group's worst shows
TIMING_GROUPS_SLACK  ?= 60

timing-groups:
	mkdir -p $(TIMING_GROUPS_DIR)
	CORNER=$(TIMING_GROUPS_CORNER) NETLIST=$(TIMING_GROUPS_FROM)/layout/final.v \
	    SPEF=$(TIMING_GROUPS_FROM)/parasitics/$(TIMING_GROUPS_CORNER).spef \
	    SDC=constraints/tx_sched_func.sdc OUT=$(TIMING_GROUPS_DIR) SLACK_MAX=$(TIMING_GROUPS_SLACK) \
	    CORE_CLK_PERIOD=$(TIMING_GROUPS_PERIOD) \
	    sta -no_splash -exit scripts/timing_groups.tcl > $(TIMING_GROUPS_DIR)/sta.log 2>&1
	python3 scripts/timing_groups.py $(TIMING_GROUPS_DIR)/endpoints.tsv --paths $(TIMING_GROUPS_DIR)/worst.rpt \
	    | tee $(TIMING_GROUPS_DIR)/groups.txt

# A table with a line cut short, and a report whose path has no setup time.
selftest-timing-groups:
	@mkdir -p $(BUILD)
	! python3 scripts/timing_groups.py $(TIMING_GROUPS_CASE)/cut.tsv > $(BUILD)/selftest_timing_groups_cut.log
	grep -F 'timing_groups: FAIL line 3 does not parse' $(BUILD)/selftest_timing_groups_cut.log
	! python3 scripts/timing_groups.py $(TIMING_GROUPS_CASE)/good.tsv --paths $(TIMING_GROUPS_CASE)/no_setup.rpt \
	    > $(BUILD)/selftest_timing_groups_path.log
	grep -F 'timing_groups: FAIL tests/cases/timing_groups_bad/no_setup.rpt: the path to' $(BUILD)/selftest_timing_groups_path.log

.PHONY: timing-groups selftest-timing-groups

# ---------------------------------------------------------------- power by unit
# The power of a sign-off run by unit, bank structure and group, from its
# instance table and final netlist. POWER_DIR can name the folder of another
# run, whose report.json must hold the power figures.
POWER_DIR     ?= $(BUILD)/signoff/tx_sched
POWER_NETLIST ?= $(POWER_DIR)/layout/final.v
POWER_REPORT  := $(BUILD)/power_report.txt
POWER_CASE    := tests/cases/power_report_bad

power-report:
	@mkdir -p $(BUILD)
	rm -f $(POWER_REPORT)
	python3 scripts/power_report.py $(POWER_DIR) --netlist $(POWER_NETLIST) --liberty $(SYNTH_LIBS) \
	    --config $(CONFIG) --out $(POWER_REPORT)

# A run folder whose instance table is cut short, and one that is missing.
selftest-power-report:
	@mkdir -p $(BUILD)
	! python3 scripts/power_report.py $(POWER_CASE) --liberty $(SYNTH_LIBS) > $(BUILD)/selftest_power_cut.log
	grep -F 'power_report: FAIL $(POWER_CASE)/power/instances.tsv: the last line has no line end' \
	    $(BUILD)/selftest_power_cut.log
	! python3 scripts/power_report.py $(POWER_CASE)/missing --liberty $(SYNTH_LIBS) > $(BUILD)/selftest_power_missing.log
	grep -F 'power_report: FAIL cannot read $(POWER_CASE)/missing/power/instances.tsv' $(BUILD)/selftest_power_missing.log

.PHONY: power-report selftest-power-report

# ---------------------------------------------------------------- hold cells by endpoint
HOLD_NETLIST ?= $(BUILD)/layout/5_final.v

hold-groups:
	python3 scripts/hold_groups.py $(HOLD_NETLIST) | tee $(BUILD)/hold_groups.txt

# A netlist without hold cells must be refused.
selftest-hold-groups:
	! python3 scripts/hold_groups.py tests/cases/hold_groups_bad/no_hold.v > $(BUILD)/selftest_hold_groups.log
	grep -F 'hold_groups: FAIL no hold cells' $(BUILD)/selftest_hold_groups.log

.PHONY: hold-groups selftest-hold-groups

# ---------------------------------------------------------------- continuous integration
# The flow runs at full size up to the last layout stage that has a rule,
# and the early check reads what it placed. The port trace against release
# 1.7, with the short rate run, runs beside the flow. Every step runs even
# after a failure. A failed step of the project's own fails the target unless
# signoff/pending lists its key (a key without a colon); sign-off's own
# items are judged by sign-off against the same file.
PENDING := signoff/pending
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

has_rule = ! $(MAKE) --no-print-directory -n $(1) 2>&1 >/dev/null | grep -q "No rule to make target '$(1)'"

ci:
	@failed=""; \
	step() { key=$$1; shift; echo "==== $$key: $$*"; \
	    if "$$@"; then echo "==== $$key: PASS"; \
	    elif grep -q "^$$key[[:space:]]" $(PENDING) 2>/dev/null; then \
	        echo "==== $$key: OPEN, listed: $$(grep "^$$key[[:space:]]" $(PENDING) | head -1)"; \
	    else echo "==== $$key: FAIL"; failed="$$failed $$key"; fi; }; \
	step signoff signoff run $(CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff_ci -j $(THREADS); \
	step bank_bench $(MAKE) --no-print-directory bench-bank; \
	step order_tests $(MAKE) --no-print-directory order-tests; \
	mkdir -p $(BUILD); \
	{ $(MAKE) --no-print-directory trace-compare > $(BUILD)/ci_trace_compare.log 2>&1 \
	  && echo 0 > $(BUILD)/ci_trace_compare.rc || echo 1 > $(BUILD)/ci_trace_compare.rc; } & \
	flow=""; \
	for stage in route cts place floorplan; do \
	    if $(call has_rule,$$stage); then flow=$$stage; break; fi; \
	done; \
	if [ -z "$$flow" ]; then echo "no layout stage has a rule"; failed="$$failed flow"; \
	else step flow $(MAKE) --no-print-directory $$flow; fi; \
	step route_check $(MAKE) --no-print-directory check-route; \
	step layout_timing $(MAKE) --no-print-directory check-layout-timing LAYOUT_TIMING_LOG=$(BUILD)/layout/logs/4_route.log; \
	step early $(MAKE) --no-print-directory early; \
	step floorplan_check $(MAKE) --no-print-directory check-floorplan; \
	step cells $(MAKE) --no-print-directory report-cells-route; \
	wait || true; \
	step trace_compare bash -c 'cat $(BUILD)/ci_trace_compare.log; exit $$(cat $(BUILD)/ci_trace_compare.rc)'; \
	step equivalence $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/layout/4_route.v; \
	step scan_shift $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/layout/4_route.v; \
	step reset_xcheck $(MAKE) --no-print-directory reset-xcheck; \
	step selftest $(MAKE) --no-print-directory selftest SCAN_NETLIST=$(BUILD)/layout/4_route.v; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS (flow up to $$flow)"

# ---------------------------------------------------------------- own checks
check-route: route
	scripts/check_route.sh $(LAYOUT_LOGS)/4_route.log

# Each own check must reject its bad input: the target fails if one passes.
# The rules of the checks that run a tool stand in the tools' make includes.
SELFTESTS := selftest-route selftest-layout-timing selftest-floorplan selftest-pin-ranges \
             selftest-layout-reports selftest-scan-shift selftest-scan-trace selftest-reset-xcheck \
             selftest-hold-reports selftest-proof-sweep selftest-worst-paths selftest-eco \
             selftest-eco-reach selftest-area-report selftest-bench-bank selftest-workload-peaks \
             selftest-rate selftest-rate-reuse selftest-rate-model selftest-held-windows selftest-spread-check \
             selftest-power-report selftest-hold-groups selftest-trace-compare selftest-timing-groups \
             selftest-grade-design selftest-order-tests

selftest-route:
	! scripts/check_route.sh tests/cases/route_bad/4_route.log

selftest-layout-timing:
	! scripts/check_layout_timing.sh tests/cases/timing_bad/2_place_report.log

selftest-worst-paths:
	! python3 scripts/worst_paths.py tests/cases/worst_paths_bad/no_slack.rpt

selftest-pin-ranges:
	! python3 scripts/pin_ranges.py tests/cases/pin_ranges_bad/no_pins.def

# A DEF without nets, a missing netlist and a layout without row merges.
selftest-eco:
	! python3 scripts/layers_changed.py tests/cases/eco_bad/no_nets.def tests/cases/eco_bad/no_nets.def
	! python3 scripts/eco_diff.py --new tests/cases/eco_bad/missing.v --start tests/cases/eco_bad/missing.v \
	    --liberty tests/cases/eco_bad/missing.lib --lef tests/cases/eco_bad/missing.lef \
	    --out $(BUILD)/selftest_eco_patch.tcl --report $(BUILD)/selftest_eco_report.txt
	! python3 scripts/row_merge_spread.py tests/cases/eco_bad/no_nets.def tests/cases/reset_unreset/unreset_top.sv

selftest: $(SELFTESTS)
	@echo "selftest: every own check rejected its bad input"

.PHONY: check-route selftest selftest-route selftest-layout-timing selftest-pin-ranges selftest-eco

# ---------------------------------------------------------------- rate model
# The model of section 12 of the specification, from the measured inputs.
# It runs in about five minutes on one thread, most of it in the rows of the
# alternatives.
RATE_INPUTS ?= runs/rate_inputs.txt
RATE_MODEL  := $(BUILD)/rate_model.txt

rate-model:
	@mkdir -p $(BUILD)
	python3 scripts/rate_model.py --inputs $(RATE_INPUTS) > $(RATE_MODEL).new
	grep -q '^release 1.3 as built \(meets\|does not meet\) the target' $(RATE_MODEL).new
	grep -q '^release 1.3, completion at transmit: loop 8 edges' $(RATE_MODEL).new
	mv -f $(RATE_MODEL).new $(RATE_MODEL)
	@echo "rate-model: wrote $(RATE_MODEL)"

# A grant count that is no number, an input without its ops line and a log
# without RATE lines must each be refused with an error.
RATE_MODEL_CASE := tests/cases/rate_model_bad

selftest-rate-model:
	@mkdir -p $(BUILD)
	@for case in bad_number missing_ops; do \
	  ! python3 scripts/rate_model.py --inputs $(RATE_MODEL_CASE)/$$case.txt \
	    --skip load overflow variants loop burst validation > $(BUILD)/selftest_rate_model_$$case.log 2>&1 || exit 1; \
	  grep -q '^rate_model: ERROR ' $(BUILD)/selftest_rate_model_$$case.log || exit 1; \
	done
	! python3 scripts/rate_model.py --extract $(BUILD)/selftest_rate_model_inputs.txt --source selftest \
	  --random $(RATE_MODEL_CASE)/missing_ops.txt --spread $(RATE_MODEL_CASE)/missing_ops.txt \
	  > $(BUILD)/selftest_rate_model_extract.log 2>&1
	grep -q 'no RATE lines' $(BUILD)/selftest_rate_model_extract.log
	@echo "selftest-rate-model: the three bad inputs were refused"

.PHONY: rate-model selftest-rate-model

# ---------------------------------------------------------------- release 1.7 reference
# The renamed copy of release 1.7's RTL that the port trace runs beside the
# block. It is committed, so the trace needs no git history, while writing
# and checking it read the release's commit.
trace-reference:
	python3 scripts/reference_rtl.py --out tb/reference

check-trace-reference:
	python3 scripts/reference_rtl.py --check --out tb/reference

.PHONY: trace-reference check-trace-reference

# ---------------------------------------------------------------- helpers
print-%:
	@echo $($*)

# ---------------------------------------------------------------- clean
clean:
	rm -rf $(STAMPS) $(BUILD)/synth $(BUILD)/synth_units $(BUILD)/synth_rank* $(BUILD)/equiv \
	       $(BUILD)/layout $(BUILD)/signoff_ci $(BUILD)/signoff_early* $(BUILD)/signoff $(CLEAN_DIRS)
