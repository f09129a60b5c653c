============================================
Whole sign-off runs with the SRAM cell empty
============================================

1. Layout
=========

The layout was built again from the committed files of commit 5ecee5d
(``make finish``, four threads), from synthesis to the merged GDS, on a
second machine, in about 9 minutes. It equals route-3 (Second routed layout
of tx_sched): 146,757 cells, flow slacks of +18.50 ps setup and +6.68 ps
hold, router violations 0 and no unrouted net.

2. Run A: the GDS as before
===========================

The whole run on the files of commit 5ecee5d::

   signoff run signoff/tx_sched.toml -j 8 --record

took 32 minutes and ended::

   SIGNOFF OPEN tx_sched (not signed off): 27 passed; open: drc;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that failed in the first whole run (First whole sign-off run,
section 3) other than DRC passed in the same run: gatesim 22 of 22, power 4
of 4, IR 2 of 2 and structure 7 of 7. DRC gave the same 326 markers of rule
M4.S.2 as before, listed as open in signoff/pending. Its figures equal those
of the first run; power (228.07 mW) was added to runs/signoff.csv.

3. Cause and change
===================

The GDS merge kept, in the cell of fakeram_256x64, the shapes that the DEF
reader takes from the LEF abstract: pin squares and supply stripes. The kit
gives no layout for this SRAM, and its abstract puts the M4 signal pins 24 nm
from its own M4 supply stripes; every M4.S.2 marker lies there. The stock
flow clears every macro cell before it copies the cells' layouts in, and
leaves a cell that has no layout empty.

A GDS merged from the same DEF with the SRAM cell cleared was checked alone::

   signoff run <a copy of the configuration naming that GDS> --only drc,lvs -j 4

   PASS  lvs   7 of 7 items passed, 203 s
         note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   PASS  drc   3 of 3 items passed, 1234 s
         note: the deck ran on 141 of the die's 703 windows; --seed draws others

The merge script now clears every macro cell and leaves the SRAM cell empty
(commit 537e90c), and the drc row left signoff/pending. The block's DRC no
longer sees the SRAM's pins and stripes: the spacing of routed wires to them
is held by the router against the abstract (no violation), and by the chip's
DRC once the memory's own layout is merged (Integration notes, section 9).

4. Run B: the SRAM cell empty
=============================

The whole run on the files of commit 650225b, with the same command, took
48 minutes and ended::

   SIGNOFF PASS tx_sched: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   PASS  lvs          7 of 7 items passed, 762 s
     note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   PASS  drc          3 of 3 items passed, 2612 s
     note: the deck ran on 141 of the die's 703 windows; --seed draws others
     note: 86768 markers lie in 14 rules that stock blocks break too, and are not judged

The testbench of that commit held a probe-share case that was then found to
fail on the unchanged RTL in other banks, and was taken out (commit 30f5f65,
section 7). Run B therefore stands for the layout checks; run C below is
the record of the committed testbench.

5. Run C: the committed state
=============================

The whole run on the files of commit 30f5f65, with the same command, took
43 minutes beside a CI run on the same machine, and ended::

   SIGNOFF PASS tx_sched: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. table:: Figures of run C

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   setup_slack_ns (func, SS)       +0.0167
   hold_slack_ns (func, FF)        +0.0067
   hold slack, TT and SS           +0.0100, +0.0160
   setup slack, shift mode (SS)    +7.597
   clock_skew_ns                   0.0287
   clock_latency_ns                0.325
   port_skew_ns                    0.0120
   bench_grant_to_desc_cycles      11
   bench_grants_per_cycle          2.0
   bench_descriptors_per_cycle     1.0
   lines, branches                 99.6%, 99.3%
   mutants, all and control        29 of 30, 19 of 20
   synth_cells                     114,708
   placed_cells                    146,757
   utilisation_pct                 70.3
   power_mw (TT, estimate)         228.07
   ir_drop_pct (estimate)          1.36
   router_violations               0
   drc_violations                  0
   ==============================  ==================

The layout figures equal those of the first whole run. Power and IR drop
rest on the SRAM's stated power, and every path through an SRAM on its
typical view, so those figures are estimates. runs/signoff.csv holds the
figures that ``--record`` wrote.

6. Run D: the release bars
==========================

The whole run on the files of commit 4a7da69 with the release bars::

   signoff run signoff/tx_sched.toml --release -j 8

took 38 minutes beside a CI run on the same machine, and ended::

   PASS  mutants      2 of 2 items passed, 2153 s
     note: survivor 29 (all): rtl/bank.sv:668: bit 27 of a constant inverted ...
   PASS  drc          3 of 3 items passed, 2274 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The record check held the run's figures to runs/signoff.csv (run C's).
Every figure equals run C's except two: the control mutants, now 20 of 20
(the probe-share case of section 7 caught 108), and the longest testbench
run, 19,577 cycles in place of 12,857 (the same case). Mutants over all
modules stay at 29 of 30.

7. Mutants
==========

The first whole run left three mutants alive (28, 29 and 108). The
testbench now answers two of them.

* 28, the reset value of the S7 row pointer (rank_list, row_turn) inverted.
  The sort run now starts with grants into both bank rows at one edge: the
  north row's descriptor must come 11 cycles after its grant and the south
  row's 12, and after a take from one row alone the other row goes first
  (Specification, section 6). The mutant, applied by hand to a copy of the
  RTL, failed the sort run (south first); sign-off's draw caught it in runs
  B and C.
* 108, the probe-share counter of bank 15 stepping by 5 in place of 1, so
  that a probe is forced after three operations instead of seven. A first
  case (commit 0824bce) held the last three of 16 messages of a flooded bank
  to 16 cycles apart; run for every bank it failed on the RTL as it stands
  in five banks of 16, where the last messages came back from the deferred
  queue and not by probes, and it was taken out (commit 30f5f65), so run C
  still counted 108 as a survivor. The case of commit 4a7da69 first fills
  the list and four more places with other banks' messages, so that at
  least four of the bank's 14 messages wait in its backlog; on the RTL the
  last five come back exactly 16 cycles apart in every bank, for eight
  seeds, and with the mutant applied by hand in every bank they come 4
  cycles apart and the contention run fails in all 16 banks.
* 29, bit 27 of the init sweep's write data to SRAM B. SRAM B holds a
  message's static fields, and is read only for a message whose SRAM A word
  is valid; that word becomes valid only at a setup into a free index, which
  writes SRAM B in the same operation. So no output depends on what the sweep
  wrote there. This follows from reading bank.sv (the uses of static_read:
  window, length and flow compares gated by the valid bit, the candidate's
  flow, and the completion's handle of a completing message); it was not
  proved, and sign-off's own analysis did not decide it. It stays a
  survivor.
