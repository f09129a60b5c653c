# ============================================================================
# eco.mk -- patched copy of the sources for an engineering change
# ============================================================================

# The change is a patch on rtl/ and tb/, given by name:
#   make eco-src ECO_PATCH=eco/NAME.patch
ECO_PATCH ?=
ECO_DIR   := $(BUILD)/eco
ECO_SRC   := $(ECO_DIR)/src

# ---------------------------------------------------------------- file lists
ECO_RTL_FILES   := $(ECO_SRC)/rtl/tx_sched_pkg.sv \
                   $(filter-out %/tx_sched_pkg.sv,$(sort $(addprefix $(ECO_SRC)/,$(wildcard rtl/*.sv))))
ECO_MODELS      := $(ECO_SRC)/models/fakeram_256x64.sv $(ECO_SRC)/tb/models/icg_cell.sv
ECO_BENCH_FILES := $(ECO_SRC)/tb/tx_sched_model.sv $(ECO_SRC)/tb/tx_sched_port_checks.sv \
                   $(ECO_SRC)/tb/tx_sched_tb.sv
ECO_INCLUDES    := +incdir+$(ECO_SRC)/tb

ECO_INPUTS := $(sort $(wildcard rtl/*.sv models/*.sv tb/*.sv tb/*.svh tb/models/*.sv tb/probes/*.svh)) \
              design.json $(ECO_PATCH)

# ---------------------------------------------------------------- patched copy
# The copy is made in a new folder and moved into place only after every
# hunk applied exactly, so a failed patch never leaves a usable copy behind.
$(eval $(call inputs_stamp,eco_src,$(ECO_INPUTS),patch -p1 --fuzz=0))

$(ECO_SRC)/patched: $(STAMPS)/eco_src.sum
	@test -n "$(ECO_PATCH)" || { echo "eco-src: no change given, set ECO_PATCH"; exit 1; }
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb models design.json $(ECO_SRC).new/
	patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC).new \
	  -i $(CURDIR)/$(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }
	cat $(ECO_DIR)/patch.log
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

$(ECO_RTL_FILES) $(ECO_MODELS) $(ECO_BENCH_FILES): $(ECO_SRC)/patched ;

.PHONY: eco-src eco-bench
eco-src: $(ECO_SRC)/patched

# ---------------------------------------------------------------- bench
# Every bench run on the patched copy, built in a folder of its own
eco-bench: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench \
	  RTL_FILES="$(ECO_RTL_FILES)" BENCH_MODELS="$(ECO_MODELS)" \
	  BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_INCLUDES="$(ECO_INCLUDES)"
