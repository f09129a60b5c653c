# ============================================================================
# bank_prep.tcl -- bank with its SRAM pins and registers as ports
# ============================================================================

set bank_id $::env(SWEEP_BANK)
set folder  $::env(SWEEP_DIR)
set source  $::env(SWEEP_SOURCE)

# The SRAM wrapper stays a black box so that its pins become bank ports.
yosys read_slang rtl/tx_sched_pkg.sv $source rtl/clock_gate.sv rtl/sram_256x64.sv \
  models/fakeram_256x64.sv tb/models/icg_cell.sv --top bank -G BANK_ID=$bank_id \
  --blackboxed-module sram_256x64
yosys hierarchy -top bank
yosys proc
yosys opt_clean

# Gated registers become enabled registers on the bank clock.
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr

# The bank merge shares plain registers only, so a register array left as a
# memory would start the two banks apart.
yosys select -assert-none t:\$mem* t:\$memrd* t:\$memwr*

# SRAM pins and every register output
yosys expose -evert bank/t:sram_256x64
yosys expose -dff bank/w:*
yosys opt_clean

yosys write_rtlil $folder/bank.il
yosys write_json $folder/bank.json
