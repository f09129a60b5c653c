# ============================================================================
# tx_sched_layout.sdc -- functional constraints for the layout stages
# ============================================================================
# Units are ps and fF.

source [file join [file dirname [file normalize [info script]]] tx_sched_func.sdc]

# ---------------------------------------------------------------- scan enable
# The layout leaves scan_en free, so that repair builds its buffer tree and
# mends hold on the shift paths. Sign-off's functional mode holds it at 0, and
# its shift mode times it as data against the 2.0 ns budget at the 10 ns shift
# clock, which leaves the tree about 8 ns. The layout asks only that the tree
# reach every flop within one core_clk cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
