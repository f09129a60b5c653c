==========================
First whole sign-off run
==========================

1. Run
======

The routed layout route-3 (Second routed layout of tx_sched) was checked in
both modes by the whole sign-off run, from the files of commit 2663db7::

   signoff run signoff/tx_sched.toml --record -j 4

It took 1 h 52 min of wall time and at most 14.3 GB. ``--record`` wrote the
run's main figures to runs/signoff.csv, which the record check of later
runs compares against. The run ended::

   SIGNOFF FAIL tx_sched (not signed off): 23 passed; failed: gatesim,
   structure, power, ir, drc; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

2. Results by check
===================

The table below gives every check with its result and the line that
explains a failure.

.. table:: Checks of the first whole run

   ============  ========  =====================================================
   Check         Result    Items or reason
   ============  ========  =====================================================
   lock          PASS      2 of 2
   design        PASS      14 of 14
   bench         PASS      15 of 15 (11 runs on the RTL)
   coverage      PASS      lines 99.6%, branches 99.3%
   mutants       PASS      28 of 30, control 19 of 20
   gatesim       FAIL      11 of 22: every run on the routed netlist
   size          PASS      2 of 2
   equiv         PASS      6 of 6
   rtl           PASS      7 of 7, with scan_en at 0
   structure     FAIL      4 of 6: reserved port bits not listed
   crossings     PASS      2 of 2
   placement     PASS      4 of 4
   macros        PASS      7 of 7
   grid          PASS      7 of 7
   routing       PASS      6 of 6
   power         ERROR     workload run failed on the routed netlist
   ir            ERROR     same
   drc           FAIL      3 of 4: rule M4.S.2, 326 markers
   lvs           PASS      7 of 7 (metal traced to the cells' pins)
   corners       PASS      11 of 11
   parasitics    PASS      3 of 3
   slack         PASS      36 of 36
   clocks        PASS      16 of 16
   electrical    PASS      13 of 13
   sdc           PASS      21 of 21
   constrained   PASS      19 of 19
   exceptions    PASS      3 of 3
   goals         PASS      6 of 6
   antenna       N/A       the kit has no antenna rules
   frozen        N/A       nothing is frozen
   rebuilt       N/A       no committed view is listed
   levels        N/A       no hardened block
   faults        N/A       no fault is listed
   record        N/A       figures written, not compared
   ============  ========  =====================================================

The main figures of the run are below, as report.json gives them.

.. table:: Figures of the first whole run

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   setup_slack_ns (func, SS)       +0.0167
   hold_slack_ns (func, FF)        +0.0067
   hold slack, SS and TT           +0.0160, +0.0100
   clock_skew_ns                   0.0287
   clock_latency_ns                0.325
   port_skew_ns                    0.0120
   bench_grant_to_desc_cycles      11
   bench_grants_per_cycle          2.0
   bench_descriptors_per_cycle     1.0
   synth_cells                     114,708
   placed_cells                    146,757
   utilisation_pct                 70.3
   die_aspect                      2.0
   router_violations               0
   drc_violations                  326
   ==============================  ==================

3. Failures and their causes
============================

**gatesim, power, ir.** Every testbench run on the routed netlist, from
each of its four starts, failed on the port assertion that scan_out stays
low::

   %Error: tx_sched_port_checks.sv:74: Assertion failed in
   tx_sched_tb.port_checks.scan_quiet: scan_out is not tied low

The Interface specification (section 2.1) ties scan_out to 0 in the RTL
only. Once the chains are stitched, scan_out carries the last flop of each
chain, so the assertion holds of no scan netlist. The runs on the
synthesized netlist, which has no chains, passed from all four starts. The
power and IR checks simulate the workload on the routed netlist and stopped
for the same reason. The assertion was taken out of the testbench; the
chains are checked by the scan shift run instead.

**structure.** The final netlist has 90 unread inputs and two constant
outputs: grant bits 63 to 47 of both lanes, setup bits 127 to 76, the byte
address bits 1 and 0 of both AXI addresses, and completion bits 31 and 30.
All are reserved or ignored by the Interface specification (sections 3.1,
3.2, 3.3 and 5.1), and are now listed under ``[[allow]]`` with those
sections as reasons.

**drc.** The deck ran on 141 of the die's 703 windows and found 326
markers of rule M4.S.2 (40 nm horizontal spacing on M4)::

   fail rule/M4.S.2: 326 of 'Min. horizontal spacing between M4 : 40nm'
   at (256.30, 17.20) in tx_sched, ... and 323 more; stock blocks have none

Every marker lies 24 or 48 nm inside the pin edge of an SRAM. The GDS
holds the fakeram_256x64 abstract as the SRAM's layout, and that abstract
puts its M4 signal pins at 0 to 0.024 um from its edge and its M4 supply
stripes from 0.048 um, 24 nm apart. One marker read from the GDS::

   40/251 fakeram_256x64 (75.862,153.648;75.886,153.672)   signal pin
   40/251 fakeram_256x64 (75.91,153.6;92.534,153.696)      supply stripe
   40/0   tx_sched       (75.381,153.648;75.886,153.672)   route to the pin

No routed wire of the block takes part. The item stands open in
signoff/pending. 87,369 further markers lie in 14 rules that the stock
blocks break too, which the check does not judge.

4. Follow-up run
================

With the testbench and the allowances mended (commit 4aa4297), the failed
checks other than DRC were run again on the same layout, with the RTL
checks that the testbench change touches::

   signoff run signoff/tx_sched.toml --only bench,coverage,mutants,gatesim,power,ir,structure --out build/signoff_fix -j 8

.. code-block:: text

   PASS  structure    7 of 7 items passed, 117 s
   PASS  bench        15 of 15 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  gatesim      22 of 22 items passed, 918 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  power        4 of 4 items passed, 1891 s
   PASS  ir           2 of 2 items passed, 2362 s

All 44 runs on the routed netlist (11 runs from three random starts and from
all ones) passed, the latency run among them. The workload drew 228.1 mW at
TT, of which the SRAMs' stated power is 201.5 mW, and the static drop was
1.04% on VDD and 1.36% on VSS, both worst at the SRAM A of bank 13. The
mutants that survive are the same three as before (28, 29 and 108).

5. Not checked
==============

DRC covered 141 of 703 windows, as the check draws them. LVS traced metal
and vias to the cells' pins and extracted no device; the SRAM was not
checked inside. Every slack through an SRAM rests on its typical view.
