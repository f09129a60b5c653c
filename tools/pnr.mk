# =============================================================================
# pnr.mk -- layout stages from the netlist to the placed design
# =============================================================================

LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_NETLIST  ?= build/synth/tx_sched.v
LAYOUT_SDC      ?= constraints/tx_sched_func.sdc
LAYOUT_DIR      ?= build/layout
LAYOUT_THREADS  ?= 4
LAYPNR          ?= laypnr

LAYOUT_REPORTS  := $(LAYOUT_DIR)/reports
LAYOUT_LOGS     := $(LAYOUT_DIR)/logs
LAYOUT_SCRIPTS  := $(wildcard flow/*.tcl)

# The stage scripts keep to OpenROAD's commands and read these variables.
LAYOUT_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) \
             SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
             SDC_FILE=$(LAYOUT_SDC) \
             RESULTS_DIR=$(LAYOUT_DIR) \
             REPORTS_DIR=$(LAYOUT_REPORTS) \
             NUM_CORES=$(LAYOUT_THREADS)

LAYPNR_RUN = $(LAYOUT_ENV) $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS)

# ----------------------------------------------------------------- stages
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SCRIPTS)
	mkdir -p $(LAYOUT_DIR) $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/1_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/2_place.log flow/place.tcl

$(LAYOUT_REPORTS)/2_place_setup.rpt: $(LAYOUT_DIR)/2_place.odb
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/2_place_report.log flow/report_place.tcl

$(LAYOUT_REPORTS)/2_place_ir_VDD.csv: $(LAYOUT_DIR)/2_place.odb
	$(LAYPNR_RUN) -log $(LAYOUT_LOGS)/2_place_ir.log flow/report_ir.tcl

# The picture is drawn by OpenROAD from the DEF, since the layout tool draws none.
$(LAYOUT_REPORTS)/2_place.png: $(LAYOUT_DIR)/2_place.odb
	PLATFORM_DIR=$(LAYOUT_PLATFORM) PICTURE_DEF=$(LAYOUT_DIR)/2_place.def \
	    PICTURE_FILE=$(abspath $@) PICTURE_RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl

# ----------------------------------------------------------------- checks
# The floorplan check reads the placed DEF, so it runs under either tool.
check-floorplan: $(LAYOUT_DIR)/2_place.odb
	$(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/2_place.def \
	    $(LAYPNR) -exit -no_splash scripts/check_floorplan.tcl

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
place-report: $(LAYOUT_REPORTS)/2_place_setup.rpt $(LAYOUT_REPORTS)/2_place_ir_VDD.csv $(LAYOUT_REPORTS)/2_place.png

.PHONY: floorplan place place-report check-floorplan
