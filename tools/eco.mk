# =============================================================================
# eco.mk -- synthesis of the changed RTL and the ECO layout stages
# =============================================================================
# The frozen design's RTL and scripts stay as they are. The changed RTL is the
# patched copy that eco/eco.mk makes, and each ECO is a stage on a routed
# database, by default this checkout's own layout and netlist.

# ----------------------------------------------------------------- changed RTL
ECO_SYNTH_DIR     := $(BUILD)/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/tx_sched.v

$(eval $(call inputs_stamp,eco_synth,$(SYNTH_INPUTS) $(ECO_PATCH),$(GATESYN_VERSION)))

$(ECO_SYNTH_DIR)/done: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_DIR)/done: $(STAMPS)/eco_synth.sum $(ECO_SRC)/patched
	$(call synthesize,$(ECO_SYNTH_DIR),,)
	touch $@

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/done ;

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# ----------------------------------------------------------------- GDS merge
# $(call merge_gds,DEF,GDS,LOG), as for the base layout
merge_gds = $(KLAYOUT) -zz -rd design_def=$(1) -rd out=$(2) \
	    -rd tech=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	    -rd lefs="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef" \
	    -rd gds="$(LAYOUT_GDS_FILES)" -rd empty="fakeram_*" \
	    -r scripts/merge_gds.py 2>&1 | tee $(3)

ECO_RUN = $(LAYOUT_ENV) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports \
          $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS)

# ----------------------------------------------------------------- release 1.0's database
# Rebuilt from the release commit's own files in a folder of its own, with
# the same thread count, so its final DEF is the signed-off one.
RELEASE_1_0         := e24edca
RELEASE_1_0_DIR     := $(BUILD)/release_1_0
RELEASE_1_0_LAYOUT  := $(RELEASE_1_0_DIR)/src/build/layout

$(RELEASE_1_0_LAYOUT)/5_final.odb:
	rm -rf $(RELEASE_1_0_DIR) && mkdir -p $(RELEASE_1_0_DIR)/src
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)/src
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR)/src finish THREADS=$(LAYOUT_THREADS) \
	    > $(RELEASE_1_0_DIR)/make.log 2>&1 || { tail -30 $(RELEASE_1_0_DIR)/make.log; exit 1; }
	sha256sum $(RELEASE_1_0_LAYOUT)/final.def

.PHONY: release-1.0-layout
release-1.0-layout: $(RELEASE_1_0_LAYOUT)/5_final.odb

# ----------------------------------------------------------------- functional ECO
# On this checkout's layout unless ECO_START_LAYOUT and ECO_START_SYNTH name
# another, e.g. $(RELEASE_1_0_LAYOUT) and $(RELEASE_1_0_DIR)/src/build/synth/tx_sched.v.
ECO_START_LAYOUT ?= $(LAYOUT_DIR)
ECO_START_SYNTH  ?= $(SYNTH_NETLIST)
ECO_FUNCTION_DIR := $(BUILD)/eco_function
ECO_LEFS := $(foreach flavour,L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef

$(eval $(call inputs_stamp,eco_function,scripts/eco_diff.py flow/eco_function.tcl flow/eco_common.tcl flow/eco_timing.tcl flow/finish.tcl,$(LAYOUT_THREADS)))

$(ECO_FUNCTION_DIR)/eco_patch.tcl: $(ECO_SYNTH_NETLIST) $(ECO_START_LAYOUT)/5_final.odb $(STAMPS)/eco_function.sum
	mkdir -p $(ECO_FUNCTION_DIR)/reports $(ECO_FUNCTION_DIR)/logs
	python3 scripts/eco_diff.py --new $(ECO_SYNTH_NETLIST) --start $(ECO_START_LAYOUT)/5_final.v \
	    --baseline $(ECO_START_SYNTH) \
	    --liberty $(filter-out %fakeram_256x64.lib,$(SYNTH_LIBS)) --lef $(ECO_LEFS) \
	    --out $@ --report $(ECO_FUNCTION_DIR)/reports/eco_diff.txt

$(ECO_FUNCTION_DIR)/4_function.odb: $(ECO_FUNCTION_DIR)/eco_patch.tcl
	ECO_START=$(ECO_START_LAYOUT)/5_final.odb ECO_PATCH=$< \
	    $(call ECO_RUN,$(ECO_FUNCTION_DIR)) -log $(ECO_FUNCTION_DIR)/logs/eco_function.log flow/eco_function.tcl

$(ECO_FUNCTION_DIR)/4_eco.odb: $(ECO_FUNCTION_DIR)/4_function.odb
	ECO_IN=$< ECO_OUT=$(ECO_FUNCTION_DIR)/4_eco \
	    $(call ECO_RUN,$(ECO_FUNCTION_DIR)) -log $(ECO_FUNCTION_DIR)/logs/4_eco_timing.log flow/eco_timing.tcl

$(ECO_FUNCTION_DIR)/5_final.odb: $(ECO_FUNCTION_DIR)/4_eco.odb
	$(call ECO_RUN,$(ECO_FUNCTION_DIR)) -log $(ECO_FUNCTION_DIR)/logs/5_finish.log flow/finish.tcl

$(ECO_FUNCTION_DIR)/final.gds: $(ECO_FUNCTION_DIR)/5_final.odb
	$(call merge_gds,$(ECO_FUNCTION_DIR)/final.def,$@,$(ECO_FUNCTION_DIR)/logs/5_gds.log)

.PHONY: eco-function
eco-function: $(ECO_FUNCTION_DIR)/final.gds

# ----------------------------------------------------------------- metal-only ECO on the base
# The gate list on spare cells is given by name:
#   make eco-metal ECO_PATCH=eco/NAME.patch ECO_METAL_PATCH=eco/NAME_spares.tcl
ECO_METAL_DIR   := $(BUILD)/eco_metal
ECO_METAL_PATCH ?=

$(eval $(call inputs_stamp,eco_metal,$(ECO_METAL_PATCH) flow/eco_metal.tcl flow/eco_common.tcl,$(LAYOUT_THREADS)))

$(ECO_METAL_DIR)/5_final.odb: $(LAYOUT_DIR)/5_final.odb $(STAMPS)/eco_metal.sum
	@test -n "$(ECO_METAL_PATCH)" || { echo "eco-metal: no gate list given, set ECO_METAL_PATCH"; exit 1; }
	mkdir -p $(ECO_METAL_DIR)/reports $(ECO_METAL_DIR)/logs
	ECO_START=$(LAYOUT_DIR)/5_final.odb ECO_PATCH=$(ECO_METAL_PATCH) \
	    $(call ECO_RUN,$(ECO_METAL_DIR)) -log $(ECO_METAL_DIR)/logs/eco_metal.log flow/eco_metal.tcl

$(ECO_METAL_DIR)/final.gds: $(ECO_METAL_DIR)/5_final.odb
	$(call merge_gds,$(ECO_METAL_DIR)/final.def,$@,$(ECO_METAL_DIR)/logs/5_gds.log)

.PHONY: eco-metal
eco-metal: $(ECO_METAL_DIR)/final.gds $(ECO_SYNTH_NETLIST)
