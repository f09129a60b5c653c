# ============================================================================
# synth.mk -- synthesis with gatesyn, equivalence with eqcheck
# ============================================================================

comma := ,
space := $(subst ,, )

# ---------------------------------------------------------------- libraries
# Slow corner, LVT and SLVT. The first file sets the units (ps, fF), and the
# SRAM view, in ns and pF, comes last.
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS  := LVT SLVT
SYNTH_LIBS := $(strip $(foreach vt,$(SYNTH_VTS), \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(LIB_DIR)/fakeram_256x64.lib)

GATESYN_VERSION := $(shell gatesyn --version 2>/dev/null)
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)

# ---------------------------------------------------------------- synthesis
SYNTH_DIR        := $(BUILD)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/tx_sched.v
SYNTH_PARAMETERS := $(if $(RANK_ENTRIES),RANK_ENTRIES=$(RANK_ENTRIES))
SYNTH_INPUTS     := tools/synth.tcl constraints/tx_sched_func.sdc $(RTL_FILES)

# $(call synthesize,FOLDER,PARAMETERS,KEPT_MODULES): gatesyn tools/synth.tcl
# with its settings in the environment. The netlist is replaced only where
# its content changed.
synthesize = mkdir -p $(1) && rm -rf $(1)/stages \
             && SYNTH_OUT=$(1) SYNTH_PARAMETERS="$(2)" SYNTH_KEEP="$(3)" \
                SYNTH_LIBS="$(SYNTH_LIBS)" RTL_FILES="$(RTL_FILES)" \
                gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 \
             || { tail -30 $(1)/synth.log; exit 1; }; \
             $(call publish,$(1)/netlist.v,$(1)/tx_sched.v); \
             grep -h "FLOW-040\|FLOW-046" $(1)/synth.log || true; \
             cat $(1)/summary.txt

$(eval $(call inputs_stamp,synth,$(SYNTH_INPUTS),$(SYNTH_PARAMETERS) $(GATESYN_VERSION)))

$(SYNTH_DIR)/done: $(STAMPS)/synth.sum
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_PARAMETERS),)
	touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/done ;

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------- cells by unit
# A second run keeps the units apart to count their cells. Its netlist is
# not used further.
SYNTH_UNITS := grant_intake setup_cmpl bank row_merge rank_list transmit backlog_refill core_status axi_regs

$(eval $(call inputs_stamp,synth_units,$(SYNTH_INPUTS),$(SYNTH_PARAMETERS) $(SYNTH_UNITS) $(GATESYN_VERSION)))

$(BUILD)/synth_units/done: $(STAMPS)/synth_units.sum
	$(call synthesize,$(BUILD)/synth_units,$(SYNTH_PARAMETERS),$(SYNTH_UNITS))
	touch $@

.PHONY: synth-units
synth-units: $(BUILD)/synth_units/done

# ---------------------------------------------------------------- list size
# Two syntheses at different RANK_ENTRIES give the cells of one list entry
# and of the rest, and so the entry count nearest the planned cell count.
PLANNED_CELLS := 80000
SIZE_POINTS   := 64 128

$(foreach entries,$(SIZE_POINTS),$(eval $(call inputs_stamp,synth_rank$(entries),$(SYNTH_INPUTS),$(entries) $(GATESYN_VERSION))))

$(BUILD)/synth_rank%/done: $(STAMPS)/synth_rank%.sum
	$(call synthesize,$(BUILD)/synth_rank$*,RANK_ENTRIES=$*,)
	touch $@

.PHONY: synth-size
synth-size: $(SIZE_POINTS:%=$(BUILD)/synth_rank%/done)
	@low=$(word 1,$(SIZE_POINTS)); high=$(word 2,$(SIZE_POINTS)); \
	low_cells=$$(awk '$$1 == "cells" {print $$2}' $(BUILD)/synth_rank$$low/summary.txt); \
	high_cells=$$(awk '$$1 == "cells" {print $$2}' $(BUILD)/synth_rank$$high/summary.txt); \
	awk -v low=$$low -v high=$$high -v low_cells=$$low_cells -v high_cells=$$high_cells \
	    -v planned=$(PLANNED_CELLS) 'BEGIN { \
	    per_entry = (high_cells - low_cells) / (high - low); \
	    fixed = low_cells - low * per_entry; \
	    best = 32; \
	    for (n = 33; n <= 160; n++) { \
	        gap = fixed + n * per_entry - planned; best_gap = fixed + best * per_entry - planned; \
	        if (gap * gap < best_gap * best_gap) best = n; \
	    } \
	    printf "%-28s %d\n", "cells at " low " entries", low_cells; \
	    printf "%-28s %d\n", "cells at " high " entries", high_cells; \
	    printf "%-28s %.1f\n", "cells per entry", per_entry; \
	    printf "%-28s %.0f\n", "cells outside the list", fixed; \
	    printf "%-28s %d (%.0f cells)\n", "entries nearest " planned, best, fixed + best * per_entry; \
	}' | tee $(BUILD)/synth_size.txt

# ---------------------------------------------------------------- equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. The scan output
# is left out of both sides, and scan_en is held at 0.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     := $(BUILD)/equiv
EQUIV_INPUTS  := tools/equiv.yaml $(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_NETLIST)

$(eval $(call inputs_stamp,equiv,$(EQUIV_INPUTS),$(SYNTH_PARAMETERS) $(GATESYN_VERSION) $(EQCHECK_VERSION)))

$(EQUIV_DIR)/pass: $(STAMPS)/equiv.sum
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top tx_sched $(SYNTH_LIBS:%=--lib %) $(SYNTH_PARAMETERS:%=-G %) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -30 $(EQUIV_DIR)/ref.log; exit 1; }
	perl -0pe 's/(module\s+tx_sched\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput(\s*\[15:0\]\s*scan_out\s*;)/wire$$1/' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed 's|@LIBERTY_FILES@|$(subst $(space),$(comma) ,$(SYNTH_LIBS:%="%"))|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -30 eqcheck.out; exit 1; }
	grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out
	touch $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/pass

CLEAN_DIRS += $(BUILD)/synth_size.txt

# ---------------------------------------------------------------- cell area
# Cells by structure and by unit in the synthesized and the final netlist.
# Both are read as they stand, so a missing one fails the report instead of
# starting synthesis or layout. The LEF sizes give the area of the fill,
# decap and tap cells, which stay out of the total.
AREA_DIR  := $(BUILD)/area
AREA_LEFS := $(foreach flavour,L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
AREA_CASE := tests/cases/area_bad

area-report:
	mkdir -p $(AREA_DIR)
	rm -f $(AREA_DIR)/area_synth.txt $(AREA_DIR)/area_final.txt
	python3 scripts/area_report.py $(SYNTH_NETLIST) --liberty $(SYNTH_LIBS) --out $(AREA_DIR)/area_synth.txt
	python3 scripts/area_report.py $(LAYOUT_DIR)/5_final.v --liberty $(SYNTH_LIBS) --lef $(AREA_LEFS) \
	    --out $(AREA_DIR)/area_final.txt

# A netlist with a cell that has no Liberty area, and a missing netlist.
selftest-area-report:
	mkdir -p $(AREA_DIR)
	! python3 scripts/area_report.py $(AREA_CASE)/unknown_cell.v --liberty $(SYNTH_LIBS) > $(AREA_DIR)/selftest_unknown.log
	grep -F 'area_report: FAIL cell types with no area in the Liberty files: MUX2x1_ASAP7_75t_L' $(AREA_DIR)/selftest_unknown.log
	! python3 scripts/area_report.py $(AREA_CASE)/missing.v --liberty $(SYNTH_LIBS) > $(AREA_DIR)/selftest_missing.log
	grep -F 'area_report: FAIL cannot read $(AREA_CASE)/missing.v' $(AREA_DIR)/selftest_missing.log

.PHONY: area-report selftest-area-report

# ---------------------------------------------------------------- installed tools
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck signoff openroad sta verilator yosys klayout sby yosys-smtbmc yices-smt2

.PHONY: tools-check
tools-check:
	@for command in $(TOOL_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "CI FAIL: $$command is not installed"; exit 1; }; \
	done
