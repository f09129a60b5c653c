# ============================================================================
# sweep.mk -- proof that the sweep's SRAM B data reaches no output
# ============================================================================

SWEEP_ROOT  := $(BUILD)/formal/sweep
SWEEP_BANKS ?= 0

.PHONY: proof-sweep selftest-proof-sweep

# Every bank output, the candidate included, in every cycle for free first
# window bits. For the whole SRAM B word free the candidate counts only while
# cand_valid is high, because the row merge reads a bank's candidate only
# then.
proof-sweep:
	@for bank in $(SWEEP_BANKS); do \
	  formal/run_sweep.sh $$bank first_window pass $(SWEEP_ROOT) || exit 1; \
	  formal/run_sweep.sh $$bank static_fields pass $(SWEEP_ROOT) || exit 1; \
	done

# A sweep that leaves SRAM A alone, an SRAM A clock gate closed during the
# sweep, and a fresh setup whose candidate takes the handle from SRAM B, must
# each fail on the assertion that it breaks.
selftest-proof-sweep:
	formal/run_sweep.sh 0 skip_a fail $(SWEEP_ROOT) 'swept_'
	formal/run_sweep.sh 0 gate_sweep fail $(SWEEP_ROOT) '_a_gate'
	formal/run_sweep.sh 0 setup_handle fail $(SWEEP_ROOT) 'same_cand|live_cand_slot'
