# =============================================================================
# pnr.mk -- layout stages from the netlist to the final GDS
# =============================================================================

LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_NETLIST  ?= build/synth/tx_sched.v
LAYOUT_SDC      ?= constraints/tx_sched_func.sdc
LAYOUT_DIR      ?= build/layout
LAYOUT_THREADS  ?= 4
LAYPNR          ?= laypnr
LAYOUT_HOOKS    ?= tools/pnr_hooks.tcl
KLAYOUT         ?= klayout

LAYOUT_REPORTS  := $(LAYOUT_DIR)/reports
LAYOUT_LOGS     := $(LAYOUT_DIR)/logs
LAYOUT_STAGES   := flow/cts.tcl flow/route.tcl flow/eco_timing.tcl flow/finish.tcl
LAYOUT_SCRIPTS  := $(filter-out $(LAYOUT_STAGES) flow/eco_%.tcl,$(wildcard flow/*.tcl))

# The stage scripts keep to OpenROAD's commands and read these variables.
LAYOUT_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) \
             SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
             SDC_FILE=$(LAYOUT_SDC) \
             RESULTS_DIR=$(LAYOUT_DIR) \
             REPORTS_DIR=$(LAYOUT_REPORTS) \
             NUM_CORES=$(LAYOUT_THREADS) \
             PNR_HOOKS=$(LAYOUT_HOOKS)

LAYPNR_RUN = $(LAYOUT_ENV) $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS)

# ----------------------------------------------------------------- stages
# Each stage waits on a content stamp of its own inputs, so a new checkout
# or a touched file with the same content redoes nothing.
LAYOUT_HOOK_FILES := $(wildcard $(LAYOUT_HOOKS))

$(eval $(call inputs_stamp,layout_floorplan,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_EXTRA_INPUTS) $(LAYOUT_SCRIPTS),$(LAYOUT_THREADS)))
$(eval $(call inputs_stamp,layout_cts,flow/cts.tcl $(LAYOUT_HOOK_FILES),$(LAYOUT_THREADS)))
$(eval $(call inputs_stamp,layout_route,flow/route.tcl $(LAYOUT_HOOK_FILES),$(LAYOUT_THREADS)))
$(eval $(call inputs_stamp,layout_eco_timing,flow/eco_timing.tcl $(LAYOUT_HOOK_FILES),$(LAYOUT_THREADS)))
$(eval $(call inputs_stamp,layout_finish,flow/finish.tcl $(LAYOUT_HOOK_FILES),$(LAYOUT_THREADS)))
$(eval $(call inputs_stamp,layout_gds,scripts/merge_gds.py,))

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/layout_floorplan.sum
	mkdir -p $(LAYOUT_DIR) $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/1_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/2_place.log flow/place.tcl

$(LAYOUT_REPORTS)/2_place_setup.rpt: $(LAYOUT_DIR)/2_place.odb
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/2_place_report.log flow/report_place.tcl

$(LAYOUT_REPORTS)/2_place_ir_VDD.csv: $(LAYOUT_DIR)/2_place.odb
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/2_place_ir.log flow/report_ir.tcl

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/2_place.odb $(STAMPS)/layout_cts.sum
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/3_cts.log flow/cts.tcl

$(LAYOUT_DIR)/4_route.odb: $(LAYOUT_DIR)/3_cts.odb $(STAMPS)/layout_route.sum
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/4_route.log flow/route.tcl

# The timing ECO mends what the routed layout misses, or reports that nothing
# needed mending.
$(LAYOUT_DIR)/4_eco.odb: $(LAYOUT_DIR)/4_route.odb $(STAMPS)/layout_eco_timing.sum
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/4_eco_timing.log flow/eco_timing.tcl

$(LAYOUT_DIR)/5_final.odb: $(LAYOUT_DIR)/4_eco.odb $(STAMPS)/layout_finish.sum
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/5_finish.log flow/finish.tcl

# The GDS is merged by KLayout from the final DEF and the cells' GDS. The
# SRAM has no layout in the kit, so its cell stays empty (a black box).
LAYOUT_GDS_FILES := $(foreach flavour,L SL SRAM,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/5_final.odb $(STAMPS)/layout_gds.sum
	$(KLAYOUT) -zz -rd design_def=$(LAYOUT_DIR)/final.def -rd out=$@ \
	    -rd tech=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	    -rd lefs="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef" \
	    -rd gds="$(LAYOUT_GDS_FILES)" -rd empty="fakeram_*" \
	    -r scripts/merge_gds.py 2>&1 | tee $(LAYOUT_LOGS)/5_gds.log

# The picture is drawn by OpenROAD from the DEF, since the layout tool draws none.
$(LAYOUT_REPORTS)/2_place.png: $(LAYOUT_DIR)/2_place.odb
	PLATFORM_DIR=$(LAYOUT_PLATFORM) PICTURE_DEF=$(LAYOUT_DIR)/2_place.def \
	    PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl

# The routed picture, with its signal and clock wires and the SRAM outlines
# over them, goes to runs/. The outlines and labels are drawn only in a GUI
# session, which the offscreen platform runs without a display.
runs/layout_routed.png: $(LAYOUT_DIR)/5_final.odb flow/picture.tcl flow/settings.tcl
	PLATFORM_DIR=$(LAYOUT_PLATFORM) PICTURE_DEF=$(LAYOUT_DIR)/final.def \
	    PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.45 PICTURE_WIRES=1 PICTURE_MACROS=1 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -no_splash -exit flow/picture.tcl

# The README's picture: the floorplan with SRAMs, pins and registers by unit.
doc/layout.png: $(LAYOUT_DIR)/5_final.odb scripts/floorplan_picture.py
	$(KLAYOUT) -zz -rd def=$(LAYOUT_DIR)/final.def -rd out=$(abspath $@) \
	    -rd lefs="$(foreach flavour,L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef" \
	    -r scripts/floorplan_picture.py

layout-picture: doc/layout.png runs/layout_routed.png

.PHONY: layout-picture

# ----------------------------------------------------------------- checks
# The floorplan check reads the placed DEF, so it runs under either tool.
check-floorplan: $(LAYOUT_DIR)/2_place.odb
	$(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/2_place.def \
	    $(LAYPNR) -exit -no_splash scripts/check_floorplan.tcl

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
place-report: $(LAYOUT_REPORTS)/2_place_setup.rpt $(LAYOUT_REPORTS)/2_place_ir_VDD.csv $(LAYOUT_REPORTS)/2_place.png
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
finish: $(LAYOUT_DIR)/5_final.odb $(LAYOUT_DIR)/final.gds

.PHONY: floorplan place place-report cts route finish check-floorplan

# ----------------------------------------------------------------- timing check
# The report of the last stage that has been run decides.
LAYOUT_TIMING_LOG ?= $(LAYOUT_LOGS)/2_place_report.log

check-layout-timing: $(LAYOUT_REPORTS)/2_place_setup.rpt
	scripts/check_layout_timing.sh $(LAYOUT_TIMING_LOG)

.PHONY: check-layout-timing

# ----------------------------------------------------------------- layout reports
LAYOUT_REPORT_SDC ?= constraints/tx_sched_func.sdc
LAYOUT_REPORT_RUN = $(LAYOUT_ENV) TIMING_SDC=$(LAYOUT_REPORT_SDC) \
                    $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS)

# The clock reports, the bus plan and the hand-off views read the layout in
# REPORT_LAYOUT_DIR: the base's own, or an ECO's.
REPORT_LAYOUT_DIR ?= $(LAYOUT_DIR)
REPORT_LAYOUT_RUN = $(LAYOUT_ENV) RESULTS_DIR=$(REPORT_LAYOUT_DIR) REPORTS_DIR=$(REPORT_LAYOUT_DIR)/reports \
                    TIMING_SDC=$(LAYOUT_REPORT_SDC) $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS)

report-cells: $(LAYOUT_DIR)/5_final.odb
	mkdir -p $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	$(LAYOUT_REPORT_RUN) -log $(LAYOUT_LOGS)/report_cells.log scripts/report_cells.tcl

# The same report on the routed database, for CI, whose flow ends there.
report-cells-route: $(LAYOUT_DIR)/4_route.odb
	mkdir -p $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	LAYOUT_ODB=$(LAYOUT_DIR)/4_route.odb $(LAYOUT_REPORT_RUN) -log $(LAYOUT_LOGS)/report_cells_route.log \
	    scripts/report_cells.tcl

# One corner a run, since several corners in one session mix clock latencies.
report-clocks: $(REPORT_LAYOUT_DIR)/5_final.odb
	mkdir -p $(REPORT_LAYOUT_DIR)/reports $(REPORT_LAYOUT_DIR)/logs
	CLOCK_CORNER=slow $(REPORT_LAYOUT_RUN) -log $(REPORT_LAYOUT_DIR)/logs/report_clocks_slow.log scripts/report_clocks.tcl
	CLOCK_CORNER=fast $(REPORT_LAYOUT_RUN) -log $(REPORT_LAYOUT_DIR)/logs/report_clocks_fast.log scripts/report_clocks.tcl
	for corner in slow fast; do \
	    CORE_CLK_PERIOD=851 CLOCK_REPORT_SUFFIX=_851 CLOCK_CORNER=$$corner $(REPORT_LAYOUT_RUN) \
	        -log $(REPORT_LAYOUT_DIR)/logs/report_clocks_$${corner}_851.log scripts/report_clocks.tcl || exit 1; \
	done

# The plan is written beside the layout's reports and kept only when it
# passes. bus-plan-doc copies it over the committed doc/bus_plan.rst, so a
# release run leaves the checkout as it was.
BUS_PLAN_FILE = $(REPORT_LAYOUT_DIR)/reports/bus_plan.rst

bus-plan: $(REPORT_LAYOUT_DIR)/5_final.odb
	mkdir -p $(REPORT_LAYOUT_DIR)/logs $(REPORT_LAYOUT_DIR)/reports
	rm -f $(BUS_PLAN_FILE)
	BUS_PLAN_DOC=$(abspath $(BUS_PLAN_FILE)).new \
	    $(REPORT_LAYOUT_RUN) -log $(REPORT_LAYOUT_DIR)/logs/bus_plan.log scripts/bus_plan.tcl
	mv $(BUS_PLAN_FILE).new $(BUS_PLAN_FILE)

bus-plan-doc:
	@test -f $(BUS_PLAN_FILE) || { echo "bus-plan-doc: no passing plan at $(BUS_PLAN_FILE), run make bus-plan first"; exit 1; }
	cp $(BUS_PLAN_FILE) doc/bus_plan.rst

# Hold delay cells by class, after the tree and after routing.
report-hold-cells: $(LAYOUT_DIR)/3_cts.odb $(LAYOUT_DIR)/4_route.odb
	mkdir -p $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	LAYOUT_ODB=$(LAYOUT_DIR)/3_cts.odb $(LAYOUT_REPORT_RUN) -log $(LAYOUT_LOGS)/hold_cells_3_cts.log scripts/hold_cells.tcl
	LAYOUT_ODB=$(LAYOUT_DIR)/4_route.odb $(LAYOUT_REPORT_RUN) -log $(LAYOUT_LOGS)/hold_cells_4_route.log scripts/hold_cells.tcl

# Scan hop hold at the fast corner: before hold repair on the tree's
# estimate, and on the final layout with its extraction.
HOP_CORNER ?= FF

report-scan-hops: $(LAYOUT_DIR)/3_1_tree.odb $(LAYOUT_DIR)/5_final.odb
	mkdir -p $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	HOP_CORNER=$(HOP_CORNER) LAYOUT_ODB=$(LAYOUT_DIR)/3_1_tree.odb \
	    $(LAYOUT_REPORT_RUN) -log $(LAYOUT_LOGS)/scan_hops_3_1_tree.log scripts/scan_hops.tcl
	HOP_CORNER=$(HOP_CORNER) LAYOUT_ODB=$(LAYOUT_DIR)/5_final.odb LAYOUT_SPEF=$(LAYOUT_DIR)/5_final.spef \
	    $(LAYOUT_REPORT_RUN) -log $(LAYOUT_LOGS)/scan_hops_5_final.log scripts/scan_hops.tcl

$(LAYOUT_DIR)/3_1_tree.odb: $(LAYOUT_DIR)/3_cts.odb

.PHONY: report-cells report-cells-route report-clocks bus-plan bus-plan-doc report-hold-cells report-scan-hops

# ----------------------------------------------------------------- self-tests of the layout checks
# $(call expect_failure,LOG,MESSAGE,COMMAND): COMMAND must exit non-zero and
# print MESSAGE, so a tool that does not start is no pass.
expect_failure = if $(3) > $(1) 2>&1; then echo "$(1): a bad input passed"; exit 1; fi; \
                 grep -F '$(2)' $(1) || { echo "$(1): failed without '$(2)'"; exit 1; }

REPORT_CASE     := tests/cases/layout_reports_bad
REPORT_TEST_DIR := build/layout_reports_test
REPORT_TEST_ENV = $(LAYOUT_ENV) REPORTS_DIR=$(REPORT_TEST_DIR)/reports \
                  BUS_PLAN_DOC=$(abspath $(REPORT_TEST_DIR))/bus_plan.rst
REPORT_TEST_PNR = $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS)

selftest-floorplan:
	mkdir -p $(REPORT_TEST_DIR)
	$(call expect_failure,$(REPORT_TEST_DIR)/floorplan_bad.log,check_floorplan: FAILED,\
	    $(LAYOUT_ENV) LAYOUT_DEF=tests/cases/floorplan_bad/bad_place.def $(REPORT_TEST_PNR) scripts/check_floorplan.tcl)

# A missing database, and a small one with 80% SLVT cells and no axi_clk sink.
selftest-layout-reports:
	rm -rf $(REPORT_TEST_DIR)/small $(REPORT_TEST_DIR)/missing
	mkdir -p $(REPORT_TEST_DIR)
	$(LAYOUT_ENV) RESULTS_DIR=$(REPORT_TEST_DIR)/small $(LAYPNR) -exit -no_splash $(REPORT_CASE)/make_db.tcl
	$(call expect_failure,$(REPORT_TEST_DIR)/cells_missing.log,report_cells: FAIL no database,\
	    $(REPORT_TEST_ENV) RESULTS_DIR=$(REPORT_TEST_DIR)/missing $(REPORT_TEST_PNR) scripts/report_cells.tcl)
	$(call expect_failure,$(REPORT_TEST_DIR)/cells_slvt.log,report_cells: FAIL SLVT share,\
	    $(REPORT_TEST_ENV) RESULTS_DIR=$(REPORT_TEST_DIR)/small $(REPORT_TEST_PNR) scripts/report_cells.tcl)
	$(call expect_failure,$(REPORT_TEST_DIR)/clocks_missing.log,report_clocks: FAIL no parasitics,\
	    $(REPORT_TEST_ENV) RESULTS_DIR=$(REPORT_TEST_DIR)/small LAYOUT_SPEF=$(REPORT_TEST_DIR)/missing.spef $(REPORT_TEST_PNR) scripts/report_clocks.tcl)
	$(call expect_failure,$(REPORT_TEST_DIR)/clocks_sinks.log,report_clocks: FAIL axi_clk reaches no register clock pin,\
	    $(REPORT_TEST_ENV) RESULTS_DIR=$(REPORT_TEST_DIR)/small $(REPORT_TEST_PNR) scripts/report_clocks.tcl)
	$(call expect_failure,$(REPORT_TEST_DIR)/bus_missing.log,bus_plan: FAIL no database,\
	    $(REPORT_TEST_ENV) RESULTS_DIR=$(REPORT_TEST_DIR)/missing $(REPORT_TEST_PNR) scripts/bus_plan.tcl)
	$(call expect_failure,$(REPORT_TEST_DIR)/bus_small.log,bus_plan: FAIL,\
	    $(REPORT_TEST_ENV) RESULTS_DIR=$(REPORT_TEST_DIR)/small $(REPORT_TEST_PNR) scripts/bus_plan.tcl)

# The final database with 300 extra M6 wires over the north row. The plan
# reads the checksum of the final DEF beside its database, so the base's DEF
# is linked there, although only the database holds the extra wires.
selftest-bus-plan-limit: $(LAYOUT_DIR)/5_final.odb
	rm -rf $(REPORT_TEST_DIR)/crowd
	$(LAYOUT_ENV) LAYOUT_ODB=$(LAYOUT_DIR)/5_final.odb RESULTS_DIR=$(REPORT_TEST_DIR)/crowd \
	    $(LAYPNR) -exit -no_splash $(REPORT_CASE)/crowd_m6.tcl
	ln -s $(abspath $(LAYOUT_DIR)/final.def) $(REPORT_TEST_DIR)/crowd/final.def
	$(call expect_failure,$(REPORT_TEST_DIR)/bus_crowd.log,bus_plan: FAIL M6 over an SRAM row exceeds,\
	    $(REPORT_TEST_ENV) RESULTS_DIR=$(REPORT_TEST_DIR)/crowd LAYOUT_SPEF=$(LAYOUT_DIR)/5_final.spef $(REPORT_TEST_PNR) scripts/bus_plan.tcl)
	rm -f $(REPORT_TEST_DIR)/crowd/5_final.odb $(REPORT_TEST_DIR)/crowd/final.def

# A missing database, and a text file in place of one.
selftest-hold-reports:
	mkdir -p $(REPORT_TEST_DIR)
	$(call expect_failure,$(REPORT_TEST_DIR)/hold_missing.log,hold_cells: FAIL no database,\
	    $(REPORT_TEST_ENV) LAYOUT_ODB=$(REPORT_TEST_DIR)/missing/4_route.odb $(REPORT_TEST_PNR) scripts/hold_cells.tcl)
	$(call expect_failure,$(REPORT_TEST_DIR)/hold_unreadable.log,hold_cells: FAIL cannot read,\
	    $(REPORT_TEST_ENV) LAYOUT_ODB=tests/cases/hold_cells_bad/not_a_database.odb $(REPORT_TEST_PNR) scripts/hold_cells.tcl)
	$(call expect_failure,$(REPORT_TEST_DIR)/hops_missing.log,scan_hops: FAIL no database,\
	    $(REPORT_TEST_ENV) LAYOUT_ODB=$(REPORT_TEST_DIR)/missing/3_1_tree.odb $(REPORT_TEST_PNR) scripts/scan_hops.tcl)
	$(call expect_failure,$(REPORT_TEST_DIR)/hops_unreadable.log,scan_hops: FAIL cannot read,\
	    $(REPORT_TEST_ENV) LAYOUT_ODB=tests/cases/hold_cells_bad/not_a_database.odb $(REPORT_TEST_PNR) scripts/scan_hops.tcl)

# A spare that joins a pin 118.9 um away must stop the metal-only ECO, and
# one whose farthest pin is 10 um away must pass.
ECO_REACH_CASE := tests/cases/eco_reach

selftest-eco-reach:
	mkdir -p $(REPORT_TEST_DIR)
	REACH_SPARE=spare_g00_nand2_0 $(LAYOUT_ENV) $(REPORT_TEST_PNR) $(ECO_REACH_CASE)/check_reach.tcl \
	    > $(REPORT_TEST_DIR)/reach_near.log 2>&1
	grep -F 'eco_reach: PASS' $(REPORT_TEST_DIR)/reach_near.log
	$(call expect_failure,$(REPORT_TEST_DIR)/reach_far.log,eco_reach: FAIL spare spare_g00_nand2_1 (gate far) joins u_regs.far/D 118.9 um away,\
	    REACH_SPARE=spare_g00_nand2_1 $(LAYOUT_ENV) $(REPORT_TEST_PNR) $(ECO_REACH_CASE)/check_reach.tcl)

.PHONY: selftest-floorplan selftest-layout-reports selftest-bus-plan-limit selftest-hold-reports selftest-eco-reach

# ----------------------------------------------------------------- hand-off views
# Every view comes from the routed database. The timing models are written
# one corner a session, from the functional constraints without their driving
# cell, which the chip's own drivers replace.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

handoff: $(REPORT_LAYOUT_DIR)/5_final.odb $(REPORT_LAYOUT_DIR)/final.gds flow/handoff.tcl scripts/handoff_check.py scripts/handoff_wrapper.tcl
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/sdc $(REPORT_LAYOUT_DIR)/logs
	grep -v set_driving_cell constraints/tx_sched_func.sdc > $(HANDOFF_DIR)/model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    $(LAYOUT_ENV) RESULTS_DIR=$(REPORT_LAYOUT_DIR) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_DIR)/model.sdc \
	    $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(REPORT_LAYOUT_DIR)/logs/handoff_$$corner.log flow/handoff.tcl || exit 1; \
	done
	rm -f $(HANDOFF_DIR)/model.sdc
	cp $(REPORT_LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/tx_sched.gds
	cp $(REPORT_LAYOUT_DIR)/5_final.spef $(HANDOFF_DIR)/tx_sched.spef
	cp constraints/tx_sched_func.sdc constraints/tx_sched_shift.sdc $(HANDOFF_DIR)/sdc/
	python3 scripts/handoff_check.py --lef $(HANDOFF_DIR)/tx_sched.lef --netlist $(HANDOFF_DIR)/tx_sched.v \
	    --liberty $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tx_sched_%.lib) --wrapper $(HANDOFF_DIR)/check/wrapper.v
	for corner in $(HANDOFF_CORNERS); do \
	    LIBERTY=$(HANDOFF_DIR)/tx_sched_$$corner.lib WRAPPER=$(HANDOFF_DIR)/check/wrapper.v \
	    sta -no_splash -exit scripts/handoff_wrapper.tcl > $(HANDOFF_DIR)/check/wrapper_$$corner.log 2>&1 || exit 1; \
	    grep '^handoff_wrapper:' $(HANDOFF_DIR)/check/wrapper_$$corner.log; \
	done
	sed 's/PIN scan_en$$/PIN scan_enable/; s/END scan_en$$/END scan_enable/' $(HANDOFF_DIR)/tx_sched.lef > $(HANDOFF_DIR)/check/renamed_pin.lef
	! python3 scripts/handoff_check.py --lef $(HANDOFF_DIR)/check/renamed_pin.lef --netlist $(HANDOFF_DIR)/tx_sched.v \
	    --liberty $(HANDOFF_DIR)/tx_sched_SS.lib > $(HANDOFF_DIR)/check/renamed_pin.log
	grep -q 'scan_enable' $(HANDOFF_DIR)/check/renamed_pin.log
	@echo "handoff: views in $(HANDOFF_DIR), checked; a LEF with a renamed pin was rejected"

.PHONY: handoff

