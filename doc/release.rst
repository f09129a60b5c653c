========
Releases
========

1 Release 1.7
=============

1.1 Release
-----------

Release 1.7 of tx_sched is commit c366a98. It mends two faults at the ports of
release 1.6: a grant that transferred one to three edges after the setup of its
ID could overtake it and be dropped, so its message never sent, and grant lane
1 could wait without bound at a bank that lane 0 kept full. Both change what
is seen at the ports, so its ports differ from release 1.6's wherever a grant
meets a held setup or both lanes wait for one bank. Its shift mode times
scan_en, which no mode timed before. The die, the register map, VERSION
0x54580101, the resets and the 11-cycle latency are those of release 1.6, at
0.800 ns. Its figures were recorded first by a whole sign-off run with
``--record`` on the final layout (run R, SIGNOFF PASS, 28 passed). A clean
checkout of commit c366a98 then ran the sign-off command with the release bars
in ``make signoff`` (run S, SIGNOFF PASS, 29 passed), which did not run to its
end.

``make signoff`` ran to its end on a clean checkout of commit 2a0d5d3 beside
the locked limits, with an empty build folder (run T, 258 minutes). That
commit holds release 1.7's RTL, constraints and flow; the commits between
them change documents, records, the bus plan document and one SDC comment.
Run T built the same final DEF as runs R and S (9ae58acb...), and its steps
ended as below.

::

   run T (make signoff, clean clone of 2a0d5d3 beside the locked limits)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 527 s
   PASS  equiv        6 of 6 items passed, 827 s
   PASS  slack        36 of 36 items passed, 1952 s
   PASS  rtl          7 of 7 items passed, 4080 s
   PASS  gatesim      22 of 22 items passed, 4404 s
   PASS  drc          3 of 3 items passed, 5483 s
   PASS  mutants      2 of 2 items passed, 5625 s
   PASS  sdc          21 of 21 items passed, 5798 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   grade-851 (--only timing at 851 ps): electrical, parasitics, slack, corners,
     exceptions, constrained, clocks, sdc passed (8 of 8)
   signoff: release run pass
   signoff: timing of the 1.175 GHz grade pass
   signoff: timing-groups pass
   signoff: report-cells pass
   signoff: report-clocks pass
   signoff: bus-plan pass
   signoff: handoff pass
   signoff: worst-paths pass
   signoff: power-report pass
   signoff: hold-groups pass
   signoff: drc --seed 2 pass
   signoff: drc --seed 3 pass
   signoff: scan-shift pass
   signoff: reset-xcheck pass
   signoff: order-tests pass
   signoff: trace-compare-full pass
   signoff: sign-off runs and own checks passed

At 851 ps sign-off's timing group read setup +69.8/+151.5/+199.8 ps and hold
+30.6/+18.1/+12.3 ps at SS, TT and FF. The release is signed off at 1.25 GHz
and at the 1.175 GHz grade.

1.2 Changes
-----------

* **Grants after setups.** A grant that transfers at a later edge than a setup
  of its ID is applied after that setup. The setup intake registers the IDs of
  setups that stay in its skid buffer, the grant intake holds a matching grant,
  and the bank's head grant waits for up to two setup operations while a setup
  is held (Specification, section 4, rule 5, and section 6, rule 9).
* **Lane sharing.** With one place left in a full bank's grant queue and both
  lanes' oldest grants waiting for it, the lanes take it in turn, lane 0 first
  in each contest (Specification, section 6, rule 6).
* **scan_en timed.** The shift mode times scan_en as data against its 2.0 ns
  budget. The functional mode holds it at 0, and the documents give it no
  functional budget.
* **Placement.** The placer keeps none of its own buffers, and the placement
  repairs stop at the floorplan check's limit (Floorplan document, section 11).
* **Checks.** make order-tests (four tests at 32 and 160 entries, each failing
  on release 1.6), a bank testbench of the setup order, and the port trace
  re-based at this release's RTL.
* **Documents.** The Interface specification settles the one-chunk workload,
  the reads at e2 of a core reset, the readies' edges after each reset, the
  room in the B and R queues, STATUS[1], when a transfer is counted and the
  order of completions. Rows K1 to K9 of the Design review.

1.3 Figures
-----------

The sign-off figures of release 1.7 stand in the README's target table and in
Sign-off of release 1.7, section 6, against those of release 1.6: setup
+18.8/+100.5/+148.8 ps and hold +30.6/+18.1/+12.3 ps at SS, TT and FF, power
155.6 mW at TT, IR drop 0.87%, 129,343 cells, 74.9% of the core placed and
77.43% routed, SLVT 16.83% of cells.

1.4 Open items
--------------

* CI takes 3,421 s, against an aim of 30 minutes.
* core_clk skew 32.9 ps at SS, 2.9 ps over the aim of 30 ps.
* Worst input path +17.6 ps at SS, under the +20 ps aim; hold cells 5,043.
* Random-ID rows of the rates, as in release 1.6 (signoff/pending).
* Five mutants survive the locked testbench; the project's own benches kill
  four of them and the sweep data proof closes the fifth (README).
* The rtl check leaves 10 of 101,531 compare points to random cycles.

2 Release 1.6
=============

2.1 Release
-----------

Release 1.6 of tx_sched is commit 7b981ce, a 1.25 GHz speed grade of release
1.5: core_clk at 0.800 ns and axi_clk at 1.600 ns, in the same 629-row die,
with the same RTL, so the same interface, register map, resets, VERSION
0x54580101, 11-cycle latency and port behaviour, cycle for cycle. Its layout
also meets the 1.175 GHz grade of the earlier releases. Its figures were
recorded first by a whole sign-off run with ``--record`` on the final layout
(run R, SIGNOFF PASS). A clean checkout of commit 7b981ce, beside the locked
limits, with an empty build folder then ran ``make signoff`` in 154
minutes: it built the layout with the same final DEF (bd8890d6...), ran the
sign-off command with the release bars (run S) and with ``--record`` (run T),
timed the layout at 851 ps (run U), then ran the project's own checks, two
more DRC draws, the worst paths, setup by path group, the cell, power and hold
cell reports and the full rate run with the port trace against release 1.4.
The runs ended as below.

::

   run S (make signoff --release, clean clone of 7b981ce beside the locked limits)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 668 s
   PASS  slack        36 of 36 items passed, 788 s
   PASS  rtl          7 of 7 items passed, 1460 s
     note: not a full proof: 16 of 101354 compare points rest on 20000 random cycles
   PASS  gatesim      22 of 22 items passed, 1707 s
   PASS  power        4 of 4 items passed, 1991 s
   PASS  clocks       16 of 16 items passed, 2420 s
   PASS  drc          3 of 3 items passed, 2506 s
   PASS  mutants      2 of 2 items passed, 2631 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rest of the release run::

   run T (signoff run --record, same build): SIGNOFF PASS tx_sched: 28 passed, same figures
   SCAN SHIFT PASS (16 chains)
   RESET XCHECK PASS: cycles -4 to 799
   report_clocks: PASS slow corner / fast corner, at 800 ps and at 851 ps, every clock has sinks
   bus_plan: PASS 43 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff (Liberty at 0.800 ns), checked; a LEF with a renamed pin was rejected
   drc --seed 2 and --seed 3: PASS, 126 of 630 windows each
   worst paths: written for SS, TT and FF
   timing groups: no group under its aim at 800 ps, worst +32.6 ps (SRAM read)
   report_cells: PASS SLVT share 15.78% of cells, at most 25%
   power_report: PASS 155.210 mW, within 0.1 mW of power_mw
   hold groups: 3,301 hold cells
   trace-compare-full: PASS, 22 runs, 45,302,387 edges, every output port equal
     to release 1.4's; 800 spread windows with no hold or gap, 1 of 800
     random-ID windows held a lane (at most 5 allowed), named windows 5 of 5,
     one-chunk with spread IDs, mixed one-chunk, bursts and reuse pass;
     one-chunk with random IDs listed
   signoff: release run pass, full rate run with the port trace pass
   signoff: timing of the 1.175 GHz grade fail (the step's first form, stopped;
     make grade-851 replaced it, run U, all eight timing checks passed)

make signoff therefore ended with an error on that one step, after 154 minutes.

The release is signed off at 1.25 GHz, and its layout meets the 1.175 GHz grade
too (run U; Sign-off of release 1.6, section 7). Its ports equal release 1.4's at
every edge of every bench and rate run, as release 1.5's did, so the rate
figures stand, random-ID rows as a listed limit in signoff/pending
(random_id_windows). The power goal of 180 mW holds at 155.2 mW, an estimate
that keeps the SRAMs' stated access power in (runs/signoff_08.rst). The ECO
stages ran the trial change on the release 1.6 base (runs/eco_06.rst).

2.2 Changes
-----------

* **Speed grade.** The functional constraints take core_clk's period from
  one variable, 800 ps by default; axi_clk and every port budget follow. The
  outside port budgets keep their picoseconds, so each inside budget lost
  51 ps (Specification, sections 7.1 and 9). A goal of period_ns at most
  0.800 stands beside the locked 0.851 ns.
* **Setup repair with SLVT.** The layout's setup repair may swap cells to
  SLVT; design repair, hold repair and the clock tree keep to LVT. The SLVT
  share rose from 2.14% to 15.78% of cells, and the standard cells' leakage
  from 0.225 to 0.402 mW.
* **Repair margins.** Repair after the tree and on global routes aims at
  +10 ps of setup, and the routed timing ECO at +10 ps of setup and hold; the
  ECO added 654 hold cells.
* **Synthesis at high effort**, which kept the placed cells at 75.0% of the
  core.
* **Checks.** make timing-groups sorts setup by path group; make grade-851
  times the 1.175 GHz grade; CI judges the SLVT share on the routed database.
* **Review.** Rows J1 to J9 of the Design review, each with its run.

2.3 Figures
-----------

The table below compares the seven releases. Figures of release 1.6 come from
runs R and S at 0.800 ns, those of release 1.5 from runs R and S, those of release 1.4 from runs R, S and U, those of release 1.3 from runs O, P and Q, those of release
1.2 from runs M and N, those of release 1.1 from runs H and I and those of
release 1.0 from runs E and G, unless a row names a make target. Releases 1.0
to 1.5 were timed at 0.851 ns. Power and IR drop rest on the SRAM's stated
power, and paths through an SRAM on its typical view, so they are estimates.

=================================  ===================  ===================  ===================  ===================  ===================  ===================  ===================
Figure                             Release 1.0          Release 1.1          Release 1.2          Release 1.3          Release 1.4          Release 1.5                             Release 1.6
=================================  ===================  ===================  ===================  ===================  ===================  ===================  ===================
Clock period, core_clk             0.851 ns             0.851 ns             0.851 ns             0.851 ns             0.851 ns             0.851 ns             0.800 ns
Die (um)                           365.58 x 182.79      365.58 x 182.79      346.68 x 173.34      348.30 x 174.15      348.30 x 174.15      348.30 x 174.15                         348.30 x 174.15
Die area (um2)                     66,824.4             66,824.4             60,093.5             60,656.4             60,656.4             60,656.4                                60,656.4
Core area (um2)                    64,474.1             64,474.1             57,865.7             58,418.1             58,418.1             58,418.1                                58,418.1
Flops                              36,283               36,284 (1)           31,724               32,916               32,916               32,916                                  32,916
Synthesized cells (with SRAMs)     130,576              130,576              104,353              106,972              106,891              107,395                                 106,224
Cells after layout                 152,609              153,451              124,394              126,449              126,746              128,002                                 126,100
Cell area after layout (um2)       25,712.2             25,851.5             21,706.7             22,132.2             22,153.0             22,350.8                                22,226.1
Utilization, placed / routed       73.7% / 74.7%        73.4% / 74.95%       74.8% / 76.35%       74.9% / 76.35%       74.9% / 76.78%       75.0% / 77.11%                          75.0% / 76.90%
Setup slack SS / TT / FF (ps)      +11.8/+117.0/+170.7  +10.7/+120.6/+175.9  +23.0/+125.0/+178.3  +3.3/+110.1/+168.0   +16.1/+128.0/+181.9  +22.0/+146.6/+198.3                     +32.6/+123.1/+162.0
Hold slack SS / TT / FF (ps)       +26.0/+15.0/+6.7     +23.6/+13.8/+6.7     +27.9/+15.3/+9.1     +24.8/+13.3/+4.1     +22.0/+16.2/+9.5     +21.6/+16.0/+9.2                        +26.1/+15.7/+11.0
Power, workload at TT              237.6 mW             236.4 mW             234.4 mW             235.5 mW             241.1 mW             152.1 mW                                155.2 mW
Static IR drop, worst rail         1.36%                1.36%                1.37%                1.37%                1.37%                0.86%                                   0.87%
Clock skew, core_clk               37.3 ps              42.8 ps              27.8 ps              60.3 ps              36.5 ps              26.3 ps                                 31.0 ps
SLVT share of cells                1.28%                1.28%                2.67%                2.32%                2.77%                2.14%                                   15.78%
Hold cells (on scan hops)          2,419 (818)          2,398 (642)          2,461 (644)          2,147 (671)          2,807 (735)          2,449 (691)                             3,301 (1,103)
Spare cells                        none                 1,458, 26 used       1,152 (64 groups)    1,152 (64 groups)    1,152 (64 groups)    1,152 (64 groups)                       1,152 (64 groups)
Rate windows missed of 1,600       not run              9 (2)                12 (3)               1 (3)                1 (3)                1 (3)                                   1 (3)
=================================  ===================  ===================  ===================  ===================  ===================  ===================  ===================

(1) The 36,283 registers of release 1.0 and the spare flop that holds
grant_held.

(2) Seeds 1 to 40 and 41 to 200 run apart (runs/workload_02.rst).

(3) Seeds 1 to 200 in one run for each size and workload, as for release 1.3
(runs/rate_01.rst). Run apart as for release 1.1, release 1.2 also missed 9.

Cells, cell area, utilization, SLVT share, hold cells and spares come from
make area-report, make check-floorplan, make report-cells and make
report-hold-cells on each release's final layout. The synthesized cells of
release 1.1 are those of its base, which is release 1.0's RTL.

2.4 Open items
--------------

* core_clk's skew at SS is 31.0 ps, 1.0 ps over the aim of 30 ps; the latest
  registers are the deferred and setup slots of banks 2 and 4 behind their
  slots' clock gates.
* Hold cells rose from 2,449 to 3,301, 654 of them from the routed timing
  ECO's hold aim of +10 ps.
* 16 register bits rest on random cycles in the rtl check (8 in release 1.5);
  the equivalence check proves the netlists in full.
* The first form of make signoff's step for the 1.175 GHz grade timed the
  layout against design.json's 0.800 ns target and failed on it; make
  grade-851, committed after the release commit, passed on the same layout
  (run U).
* The open items of release 1.5 that remain: the list's clock gates are not
  kept on one branch, the random-ID rates are characterized, not promised,
  the chain's figure is a lower bound, empty and busy completions among
  one-chunk messages cost the descriptor lane up to one cycle each, power and
  IR drop are estimates, the GDS has no SRAM layout, the SRAM has a typical
  timing view only, the DRC check samples some windows of the die and LVS
  extracts no devices, M1 cannot be frozen by a metal-only change, the timing
  ECO mends setup only in part, and the functional ECO finds its changes by
  random simulation.



3 Release 1.5
=============

3.1 Release
-----------

Release 1.5 of tx_sched is commit e7be9bc. It keeps the interface, register
map, resets, VERSION 0x54580101, the 11-cycle grant-to-descriptor latency, the
629-row die and the port behaviour of release 1.4, cycle for cycle, and takes
the workload power from 241.1 to 152.1 mW at TT. Its figures were recorded first
by a whole sign-off run with ``--record`` on the final layout (run R, SIGNOFF
PASS). A clean checkout of commit e7be9bc, beside the locked limits, with an
empty build folder then ran ``make signoff`` in 142 minutes: it built the layout
with the same final DEF (46ca8954...), ran the sign-off command with the
release bars (run S) and with ``--record`` (run T), then the project's own
checks, two more DRC draws, the worst paths, the power and hold cell reports
and the full rate run with the port trace against release 1.4. The runs ended
as below.

::

   run S (make signoff --release, clean clone of e7be9bc beside the locked limits)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  slack        36 of 36 items passed, 926 s
   PASS  rtl          7 of 7 items passed, 1025 s
     note: not a full proof: 8 of 101354 compare points rest on 20000 random cycles
   PASS  gatesim      22 of 22 items passed, 1580 s
   PASS  power        4 of 4 items passed, 1679 s
   PASS  drc          3 of 3 items passed, 2040 s
   PASS  mutants      2 of 2 items passed, 2188 s
   PASS  clocks       16 of 16 items passed, 2473 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rest of the release run::

   run T (signoff run --record, same build): SIGNOFF PASS tx_sched: 28 passed, same figures
   SCAN SHIFT PASS (16 chains)
   RESET XCHECK PASS: cycles -4 to 799
   report_clocks: PASS slow corner / fast corner, every clock has sinks
   bus_plan: PASS 35 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff, checked; a LEF with a renamed pin was rejected
   drc --seed 2 and --seed 3: PASS, 126 of 630 windows each
   worst paths: written for SS, TT and FF
   power_report: PASS 152.091 mW, within 0.1 mW of power_mw
   trace-compare-full: PASS, 22 runs, 45,302,387 edges, every output port equal
     to release 1.4's; 800 spread windows with no hold or gap, 1 of 800
     random-ID windows held a lane (at most 5 allowed), named windows 5 of 5,
     one-chunk with spread IDs 1.000, mixed one-chunk, bursts and reuse pass;
     one-chunk with random IDs listed (0.905 and 0.917 descriptors a cycle)
   signoff: release run pass, full rate run with the port trace pass

The release is signed off. Its ports equal release 1.4's at every edge of every
bench and rate run, so the rate figures of release 1.4 stand, random-ID rows as
a listed limit in signoff/pending (random_id_windows). The power goal of 180 mW
holds at 152.1 mW, an estimate that keeps the SRAMs' stated access power in
(runs/signoff_07.rst). The ECO stages ran the trial change on the release 1.5
base (runs/eco_05.rst).

3.2 Changes
-----------

* **SRAM clock gates.** Each SRAM is clocked through its own gate inside
  sram_256x64: SRAM A exactly when its ce_in is high, SRAM B also at a
  setup's write edge (Specification, section 7.4). The SRAM clock-pin power
  fell from 105.7 to 24.1 mW.
* **Grant fields.** A bank passes a grant's fields to its queue slots only
  for its own grants, which took 7.4 mW off the grant queues and the row bus
  buffers.
* **Clock tree.** Each SRAM gate stands beside the leaf buffer above its
  bank's earliest clock gate and drives the macro's clock buffer. core_clk
  skew at SS fell from 36.5 to 26.3 ps, and the SRAM read into the candidate
  register has +22.0 ps at SS (+16.1 ps before).
* **Checks.** make trace-compare and make trace-compare-full run every bench
  and rate run beside a renamed copy of release 1.4's RTL and compare every
  output port at every edge; the bank benches check every SRAM clock edge;
  the sweep proof clocks its SRAM models through the gate; make power-report
  and make hold-groups divide the power and the hold cells.
* **Power goal.** At most 180 mW on the workload at TT, in the sign-off
  configuration.
* **Review.** Rows I1 to I4 of the Design review, each with its run.

3.3 Figures
-----------

The table below compares the six releases. Figures of release 1.5 come from
runs R and S, those of release 1.4 from runs R, S and U, those of release 1.3 from runs O, P and Q, those of release
1.2 from runs M and N, those of release 1.1 from runs H and I and those of
release 1.0 from runs E and G, unless a row names a make target. Power and IR drop rest on the SRAM's stated power, and
paths through an SRAM on its typical view, so they are estimates.

=================================  ===================  ===================  ===================  ===================  ===================  ===================
Figure                             Release 1.0          Release 1.1          Release 1.2          Release 1.3          Release 1.4          Release 1.5
=================================  ===================  ===================  ===================  ===================  ===================  ===================
Die (um)                           365.58 x 182.79      365.58 x 182.79      346.68 x 173.34      348.30 x 174.15      348.30 x 174.15      348.30 x 174.15
Die area (um2)                     66,824.4             66,824.4             60,093.5             60,656.4             60,656.4             60,656.4
Core area (um2)                    64,474.1             64,474.1             57,865.7             58,418.1             58,418.1             58,418.1
Flops                              36,283               36,284 (1)           31,724               32,916               32,916               32,916
Synthesized cells (with SRAMs)     130,576              130,576              104,353              106,972              106,891              107,395
Cells after layout                 152,609              153,451              124,394              126,449              126,746              128,002
Cell area after layout (um2)       25,712.2             25,851.5             21,706.7             22,132.2             22,153.0             22,350.8
Utilization, placed / routed       73.7% / 74.7%        73.4% / 74.95%       74.8% / 76.35%       74.9% / 76.35%       74.9% / 76.78%       75.0% / 77.11%
Setup slack SS / TT / FF (ps)      +11.8/+117.0/+170.7  +10.7/+120.6/+175.9  +23.0/+125.0/+178.3  +3.3/+110.1/+168.0   +16.1/+128.0/+181.9  +22.0/+146.6/+198.3
Hold slack SS / TT / FF (ps)       +26.0/+15.0/+6.7     +23.6/+13.8/+6.7     +27.9/+15.3/+9.1     +24.8/+13.3/+4.1     +22.0/+16.2/+9.5     +21.6/+16.0/+9.2
Power, workload at TT              237.6 mW             236.4 mW             234.4 mW             235.5 mW             241.1 mW             152.1 mW
Static IR drop, worst rail         1.36%                1.36%                1.37%                1.37%                1.37%                0.86%
Clock skew, core_clk               37.3 ps              42.8 ps              27.8 ps              60.3 ps              36.5 ps              26.3 ps
SLVT share of cells                1.28%                1.28%                2.67%                2.32%                2.77%                2.14%
Hold cells (on scan hops)          2,419 (818)          2,398 (642)          2,461 (644)          2,147 (671)          2,807 (735)          2,449 (691)
Spare cells                        none                 1,458, 26 used       1,152 (64 groups)    1,152 (64 groups)    1,152 (64 groups)    1,152 (64 groups)
Rate windows missed of 1,600       not run              9 (2)                12 (3)               1 (3)                1 (3)                1 (3)
=================================  ===================  ===================  ===================  ===================  ===================  ===================

(1) The 36,283 registers of release 1.0 and the spare flop that holds
grant_held.

(2) Seeds 1 to 40 and 41 to 200 run apart (runs/workload_02.rst).

(3) Seeds 1 to 200 in one run for each size and workload, as for release 1.3
(runs/rate_01.rst). Run apart as for release 1.1, release 1.2 also missed 9.

Cells, cell area, utilization, SLVT share, hold cells and spares come from
make area-report, make check-floorplan, make report-cells and make
report-hold-cells on each release's final layout. The synthesized cells of
release 1.1 are those of its base, which is release 1.0's RTL.

3.4 Open items
--------------

* The list's 32 clock gates are not kept on one branch. Three ways of doing
  so each cost more hold cells than the tree builder's own choice, which gave
  the list's data inputs 86 hold cells against 548 in release 1.4.
* Power and IR drop are estimates, with the SRAMs' stated 3 mW each at full
  rate and a Liberty whose clock-pin energy ignores ce_in.
* The open items of release 1.4 that remain: the random-ID rates are
  characterized, not promised, the chain's figure is a lower bound, empty and
  busy completions among one-chunk messages cost the descriptor lane up to one
  cycle each, the GDS has no SRAM layout, the SRAM has a typical timing view
  only, the DRC check samples some windows of the die and LVS extracts no
  devices, M1 cannot be frozen by a metal-only change, the timing ECO mends
  setup only in part, and the functional ECO finds its changes by random
  simulation.

4 Release 1.4
=============

4.1 Release
-----------

Release 1.4 of tx_sched is commit 6b8b90f. It keeps the interface, register
map, resets, VERSION 0x54580101, the 11-cycle grant-to-descriptor latency and
the 629-row die of release 1.3, restates the sustained rate of the Interface
specification, section 6.2, at the requirement's condition, and fixes the
setup_valid input path and the clock skew at their causes. Its figures were
recorded first by a whole sign-off run with ``--record`` on the final layout
(run R, SIGNOFF PASS). A clean checkout of the commit with an empty build
folder then ran ``make signoff`` in 142 minutes: it built the layout with the
same final DEF (c9b745ff...), ran the sign-off command with the release bars
(run S) and with ``--record`` (run T), then the project's own checks, two more
DRC draws, the worst paths and the full rate run. That checkout lay outside
the folder that holds the locked limits, so run S could not compare the lock
(N/A). A second release run on a checkout beside the locked limits, with the
layout of run S (run U), compared them as well. The runs ended as below.

::

   run U (signoff run --release, clone of 6b8b90f beside the locked limits)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 534 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 725 s
   PASS  slack        36 of 36 items passed, 794 s
   PASS  rtl          7 of 7 items passed, 1406 s
     note: not a full proof: 8 of 101322 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 2024 s
   PASS  clocks       16 of 16 items passed, 2223 s
   PASS  gatesim      22 of 22 items passed, 2389 s
   PASS  routing      6 of 6 items passed, 2403 s
   PASS  drc          3 of 3 items passed, 2920 s
   PASS  mutants      2 of 2 items passed, 2986 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run S (make signoff --release, clean clone of 6b8b90f)
   SIGNOFF PASS tx_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The rest of the release run::

   run T (signoff run --record, same build): SIGNOFF PASS tx_sched: 27 passed, same figures
   SCAN SHIFT PASS (16 chains)
   RESET XCHECK PASS: cycles -4 to 799
   report_clocks: PASS slow corner / fast corner, every clock has sinks
   bus_plan: PASS 34 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff, checked; a LEF with a renamed pin was rejected
   drc --seed 2 and --seed 3: PASS, 126 of 630 windows each
   worst paths: written for SS, TT and FF
   rate-full: PASS: 800 spread windows with no hold or gap, 1 of 800 random-ID
     windows held a lane (at most 5 allowed), named windows 5 of 5, one-chunk
     with spread IDs 1.000, mixed one-chunk, bursts and reuse pass; one-chunk
     with random IDs listed (0.905 and 0.917 descriptors a cycle)
   signoff: release run pass, full rate run pass

The release is signed off. The rates of section 6.2 are met by the spread
traffic that the requirement names. With random IDs the figures are
characterized and listed in signoff/pending (random_id_windows), and the fresh
seeds 401 to 600 held a lane in 5 of their 800 random-ID windows, at the
chain's 99% bound (runs/signoff_06.rst). The ECO stages ran the trial change on
the release 1.4 base (runs/eco_04.rst).

4.2 Changes
-----------

* **Rate promise at the requirement's condition.** The Interface
  specification, section 6.2, promises 2.0 grants and 1.0 descriptor a cycle
  in every window for spread traffic, whose new messages take the banks in
  turn (Transmit scheduler specification, section 9.8). With IDs placed at
  random it gives characterized figures: the long-run rate, the chain's
  expected held windows and what the host sees. The interface changes in
  wording only, and VERSION stays 0x54580101.
* **Rate checks.** make rate-full judges the spread windows, the named
  windows, the one-chunk runs with spread IDs and mixed with empty and busy
  setups, the bursts, the reuse cases, a check that no bank holds more than
  5/32 of the live or grantable messages in a spread run
  (tb/spread_check.svh), and the random-ID windows that held a lane against
  the chain's 99% Poisson bound (runs/rate_inputs_1.3.txt). The random-ID rows
  run and report as before, as a listed limit under their own key in
  signoff/pending.
* **Skid buffers.** A free slot of the setup and grant skid buffers loads the
  port word at every edge, so no valid input reaches a data-register enable
  (worst input path at SS +3.3 ps before, +36.2 ps after).
* **Clock tree.** The buffers that drive the SRAM clock feeds are sized to a
  35 ps slew (core_clk skew at SS 60.3 ps before, 36.5 ps after).
* **Die.** The 629-row die of release 1.3 is the die goal (Floorplan,
  section 2).
* **Review.** Rows H1 to H10 of the Design review, each with its run.

4.3 Figures
-----------

The table below compares the five releases. Figures of release 1.4 come from
runs R, S and U, those of release 1.3 from runs O, P and Q, those of release
1.2 from runs M and N, those of release 1.1 from runs H and I and those of
release 1.0 from runs E and G, unless a row names a make target. Power and IR drop rest on the SRAM's stated power, and
paths through an SRAM on its typical view, so they are estimates.

=================================  ===================  ===================  ===================  ===================  ===================
Figure                             Release 1.0          Release 1.1          Release 1.2          Release 1.3          Release 1.4
=================================  ===================  ===================  ===================  ===================  ===================
Die (um)                           365.58 x 182.79      365.58 x 182.79      346.68 x 173.34      348.30 x 174.15      348.30 x 174.15
Die area (um2)                     66,824.4             66,824.4             60,093.5             60,656.4             60,656.4
Core area (um2)                    64,474.1             64,474.1             57,865.7             58,418.1             58,418.1
Flops                              36,283               36,284 (1)           31,724               32,916               32,916
Synthesized cells (with SRAMs)     130,576              130,576              104,353              106,972              106,891
Cells after layout                 152,609              153,451              124,394              126,449              126,746
Cell area after layout (um2)       25,712.2             25,851.5             21,706.7             22,132.2             22,153.0
Utilization, placed / routed       73.7% / 74.7%        73.4% / 74.95%       74.8% / 76.35%       74.9% / 76.35%       74.9% / 76.78%
Setup slack SS / TT / FF (ps)      +11.8/+117.0/+170.7  +10.7/+120.6/+175.9  +23.0/+125.0/+178.3  +3.3/+110.1/+168.0   +16.1/+128.0/+181.9
Hold slack SS / TT / FF (ps)       +26.0/+15.0/+6.7     +23.6/+13.8/+6.7     +27.9/+15.3/+9.1     +24.8/+13.3/+4.1     +22.0/+16.2/+9.5
Power, workload at TT              237.6 mW             236.4 mW             234.4 mW             235.5 mW             241.1 mW
Static IR drop, worst rail         1.36%                1.36%                1.37%                1.37%                1.37%
Clock skew, core_clk               37.3 ps              42.8 ps              27.8 ps              60.3 ps              36.5 ps
SLVT share of cells                1.28%                1.28%                2.67%                2.32%                2.77%
Hold cells (on scan hops)          2,419 (818)          2,398 (642)          2,461 (644)          2,147 (671)          2,807 (735)
Spare cells                        none                 1,458, 26 used       1,152 (64 groups)    1,152 (64 groups)    1,152 (64 groups)
Rate windows missed of 1,600       not run              9 (2)                12 (3)               1 (3)                1 (3)       
=================================  ===================  ===================  ===================  ===================  ===================

(1) The 36,283 registers of release 1.0 and the spare flop that holds
grant_held.

(2) Seeds 1 to 40 and 41 to 200 run apart (runs/workload_02.rst).

(3) Seeds 1 to 200 in one run for each size and workload, as for release 1.3
(runs/rate_01.rst). Run apart as for release 1.1, release 1.2 also missed 9.

Cells, cell area, utilization, SLVT share, hold cells and spares come from
make area-report, make check-floorplan, make report-cells and make
report-hold-cells on each release's final layout. The synthesized cells of
release 1.1 are those of its base, which is release 1.0's RTL.

4.4 Open items
--------------

* With random IDs the rates of section 6.2 are characterized, not promised: a
  bank engine of one operation every two cycles cannot serve a bank that
  holds 0.15 to 0.2 of the grantable messages. The one-chunk runs with random
  IDs run at about 0.91 descriptors a cycle.
* Empty and busy completions among one-chunk messages cost the descriptor
  lane up to one cycle each, and their setups take new messages' places.
* The chain's random-ID figure is a lower bound, and the fresh seeds came out
  at its 99% bound.
* Hold cells rose to 2,807, mostly in the list, whose clock gates were placed
  apart. Power rose to 241.1 mW.
* The open items of release 1.2 that remain: the GDS has no SRAM layout, the
  SRAM has a typical timing view only, the DRC check samples some windows of
  the die and LVS extracts no devices, M1 cannot be frozen by a metal-only
  change, the timing ECO mends setup only in part, and the functional ECO
  finds its changes by random simulation.

5 Release 1.3
=============

5.1 Release
-----------

Release 1.3 of tx_sched is commit 11ef41a. It keeps the interface, register
map, resets, VERSION 0x54580101 and the 11-cycle grant-to-descriptor latency
of release 1.2 and fixes the sustained rate of the Interface specification,
section 6.2, at its causes (Transmit scheduler specification, sections 4, 6
and 12). A clean checkout of the commit with an empty build folder ran ``make
signoff``, which synthesized the RTL, built the layout to GDS, ran the sign-off
command with the release bars (run O) and again with ``--record`` (run P),
then the project's own checks of the same layout and its views, two more DRC
draws, the worst paths and the full rate run. It took 96 minutes and ended as below.

::

   run O (make signoff --release, clean clone of 11ef41a)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 388 s
   PASS  slack        36 of 36 items passed, 412 s
   PASS  rtl          7 of 7 items passed, 1054 s
     note: not a full proof: 8 of 101322 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 1255 s
   PASS  gatesim      22 of 22 items passed, 1259 s
   PASS  power        4 of 4 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 1638 s
   PASS  clocks       16 of 16 items passed, 1650 s
   PASS  ir           2 of 2 items passed, 1694 s
   PASS  mutants      2 of 2 items passed, 1734 s
   FAIL  goals        7 of 8 items passed, 0 s
     fail die_area_um2: 60656 (at most 60142) [open: listed in signoff/pending]
   FAIL  record       21 of 22 items passed, 0 s
     fail wire_length_um: 1.1866e+06, recorded as 1.2441e+06 (within 2.49e+04)
   SIGNOFF FAIL tx_sched (not signed off): 27 passed; failed: goals, record

The rest of the release run::

   run P (signoff run --record, same build): SIGNOFF OPEN tx_sched: 27 passed; open: goals
   SCAN SHIFT PASS
   RESET XCHECK PASS: cycles -4 to 799
   report_clocks: PASS slow corner / fast corner, every clock has sinks
   bus_plan: PASS 39 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff, checked; a LEF with a renamed pin was rejected
   drc --seed 2 and --seed 3: PASS, 126 of 630 windows each
   rate-full: FAIL: 1 of 1,600 windows held a lane (128 entries, random IDs,
     seed 159, 11 lane-cycles); one-chunk runs with random IDs at 0.90 (listed)
   signoff: release run fail, full rate run fail

The release is not signed off. The die goal stands in signoff/pending. The
record failed because the figures had been recorded at commit 67db0e1, before
commit 2f719dc gave a waiting write-back a share under a grant flood (Design
review, row G1), and that change moved the wire length by 4.6%. Run P
recorded the figures of release 1.3. A second release run (run Q) on a clean
clone of commit eabe27e, with the same RTL and layout (final DEF 3e99f529...)
and run P's figures, passed the record check and ended in ``SIGNOFF FAIL
tx_sched (not signed off): 28 passed; failed: goals``, the listed die goal
alone (runs/signoff_05.rst).

5.2 Changes
-----------

* **Completions at the transmit unit.** The candidate carries the buffer
  handle through the row merges and the list. The transmit unit keeps the
  handles of last chunks in a queue of 8 and forms the completion of status
  sent when the last descriptor transfers, and the store takes it beside the
  bank merge's completion. The list's completion credit returns 8 edges after
  the final pop, so the pool of 8 sustains one last chunk a cycle whatever
  the bank does.
* **One-cycle COMPLETE.** The bank still frees the message on the COMPLETE
  write-back, now a single write of the cleared word that carries only the
  ID. Setups never pass a write-back, so a setup for a reused ID finds the
  COMPLETE done (bank_order_tb and the setup reuse run test it).
* **Engine order.** A bank takes grants ahead of write-backs while 12 or more
  wait, fewer than 6 write-backs and no setup wait, and at most three in a row
  while a write-back waits.
* **Outline.** The fix did not fit release 1.2's outline at the 75% placement
  limit (76.0% as first built, 75.6% with the COMPLETE reduced to its ID), so
  the die grew by three rows to 348.30 x 174.15 um (Floorplan, section 2).
* **Checks.** New rate workloads (tb/rate_tests.svh: one-chunk messages, bank
  bursts, a setup at the completion's edge), named windows, make rate-full in
  make signoff and make rate-short in CI, a bank bench of the operation order
  (tb/bank_order_tb.sv), the rate model (scripts/rate_model.py) and the sweep
  data proof with the handle. The ECO stages ran a trial change on the release
  1.3 base (runs/eco_03.rst).

5.3 Figures
-----------

The table below compares the four releases. Figures of release 1.3 come from
runs O, P and Q, those of release 1.2 from runs M and N, those of release 1.1
from runs H and I and those of release 1.0 from runs E and G, unless a row
names a make target. Power and IR drop rest on the SRAM's stated power, and
paths through an SRAM on its typical view, so they are estimates.

=================================  ===================  ===================  ===================  ===================
Figure                             Release 1.0          Release 1.1          Release 1.2          Release 1.3
=================================  ===================  ===================  ===================  ===================
Die (um)                           365.58 x 182.79      365.58 x 182.79      346.68 x 173.34      348.30 x 174.15
Die area (um2)                     66,824.4             66,824.4             60,093.5             60,656.4
Core area (um2)                    64,474.1             64,474.1             57,865.7             58,418.1
Flops                              36,283               36,284 (1)           31,724               32,916
Synthesized cells (with SRAMs)     130,576              130,576              104,353              106,972
Cells after layout                 152,609              153,451              124,394              126,449
Cell area after layout (um2)       25,712.2             25,851.5             21,706.7             22,132.2
Utilization, placed / routed       73.7% / 74.7%        73.4% / 74.95%       74.8% / 76.35%       74.9% / 76.35%
Setup slack SS / TT / FF (ps)      +11.8/+117.0/+170.7  +10.7/+120.6/+175.9  +23.0/+125.0/+178.3  +3.3/+110.1/+168.0
Hold slack SS / TT / FF (ps)       +26.0/+15.0/+6.7     +23.6/+13.8/+6.7     +27.9/+15.3/+9.1     +24.8/+13.3/+4.1
Power, workload at TT              237.6 mW             236.4 mW             234.4 mW             235.5 mW
Static IR drop, worst rail         1.36%                1.36%                1.37%                1.37%
Clock skew, core_clk               37.3 ps              42.8 ps              27.8 ps              60.3 ps
SLVT share of cells                1.28%                1.28%                2.67%                2.32%
Hold cells (on scan hops)          2,419 (818)          2,398 (642)          2,461 (644)          2,147 (671)
Spare cells                        none                 1,458, 26 used       1,152 (64 groups)    1,152 (64 groups)
Rate windows missed of 1,600       not run              9 (2)                12 (3)               1 (3)
=================================  ===================  ===================  ===================  ===================

(1) The 36,283 registers of release 1.0 and the spare flop that holds
grant_held.

(2) Seeds 1 to 40 and 41 to 200 run apart (runs/workload_02.rst).

(3) Seeds 1 to 200 in one run for each size and workload, as for release 1.3
(runs/rate_01.rst). Run apart as for release 1.1, release 1.2 also missed 9.

Cells, cell area, utilization, SLVT share, hold cells and spares come from
make area-report, make check-floorplan, make report-cells and make
report-hold-cells on each release's final layout. The synthesized cells of
release 1.1 are those of its base, which is release 1.0's RTL.

5.4 Open items
--------------

* The grant rate of section 6.2 is not met in every window. Section 12 of
  the specification computes 1.87 expected windows with a held lane over
  1,600 against a target below 0.05, and finds no direction within the grant
  queue of 16, the single-port SRAMs and the locked die ceiling that meets
  it. The runs saw one window in seeds 201 to 400 and one in the named run
  from seed 41 (runs/rate_01.rst).
* One-chunk messages with random IDs run at 0.90 descriptors a cycle,
  limited by the setup lane, outside section 6.2's condition.
* The die goal of 60,142 um2 is missed by 0.86%.
* Hold at FF is +4.1 ps, on an input path.
* The open items of release 1.2 that remain: the GDS has no SRAM layout, the
  SRAM has a typical timing view only, the DRC check samples some windows of
  the die and LVS extracts no devices, M1 cannot be frozen by a metal-only
  change, the timing ECO mends setup only in part, and the functional ECO
  finds its changes by random simulation.

6 Release 1.2
=============

6.1 Release
-----------

Release 1.2 of tx_sched is commit 231aefc. It keeps the function, rate,
latency, register map and interface of release 1.1 in a die of 346.68 x
173.34 um (60,093.5 um2), 0.90 of the outline frozen with the RTL, against a
target of at most 60,142 um2. A clean checkout of the commit with an empty
build folder ran ``make signoff``, which synthesized the RTL, built the layout
to GDS, ran the sign-off command with the release bars (run M) and again with
``--record`` (run N), then the project's own checks of the same layout and its
views, two more DRC draws and the worst paths. It took 121.8 minutes and
ended as below.

::

   run M (make signoff --release, clean clone of 231aefc)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  equiv        6 of 6 items passed, 626 s
   PASS  slack        36 of 36 items passed, 630 s
   PASS  lvs          7 of 7 items passed, 640 s
     note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   PASS  rtl          7 of 7 items passed, 1690 s
     note: not a full proof: 6 of 97746 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 2171 s
   PASS  gatesim      22 of 22 items passed, 2337 s
   PASS  ir           2 of 2 items passed, 2438 s
   PASS  clocks       16 of 16 items passed, 2573 s
   PASS  drc          3 of 3 items passed, 2658 s
     note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2668 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: setup_slack_ns=0.022963 hold_slack_ns=0.009079 power_mw=234.43 die_area_um2=60094
   SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run N (signoff run --record, same build): SIGNOFF PASS tx_sched: 28 passed
   SCAN SHIFT PASS
   RESET XCHECK PASS: cycles -4 to 799
   report_clocks: PASS slow corner / fast corner, every clock has sinks
   bus_plan: PASS 42 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff, checked; a LEF with a renamed pin was rejected
   drc --seed 2 and --seed 3: PASS, 126 of 630 windows each
   signoff: sign-off runs and own checks passed

6.2 Changes
-----------

* **STATUS[3] in the RTL.** The grant_held bit and VERSION 0x54580101 of
  release 1.1 are now ordinary RTL (rtl/core_status.sv, rtl/tx_sched.sv), and
  tb/ is release 1.1's testbench as locked, with the per-bank errors run. The
  patch eco/status_grant_held.patch, the gate list
  eco/status_grant_held_spares.tcl and the configurations
  signoff/tx_sched_eco.toml and signoff/tx_sched_eco_function.toml left the
  checkout: they describe a change to release 1.0's RTL, which no longer
  applies, and they stay in release 1.1's commit af62572, whose own
  ``make signoff`` rebuilds and signs release 1.1 (section 9).
* **Backlog lists.** Each bank's 256-flop backlog bitmap is replaced by two
  lists threaded through spare bits of SRAM A, served in rounds
  (Specification, sections 4 and 11). The bank number is no longer stored in
  the candidate and completion registers. Synthesized cells fell from
  21,038.5 to 17,526.6 um2 (16.7%) and flops from 36,283 to 31,724
  (runs/area_01.rst).
* **Outline.** The largest 2:1 die of whole rows within the target, derived
  from the recovered netlist (Floorplan, section 2). It starts at 73.1%
  utilization, not the 66% that set release 1.1's outline, and the first
  attempt met timing and routed with no violation (runs/outline_01.rst).
* **Hold at the fast corner.** The hold repair margin went from 6 to 10 ps,
  and the fast corner's hold slack from +6.7 to +9.1 ps (Integration
  notes, section 6, gives what the chip must budget).
* **Flow and checks.** The ECO stages take their change and start database
  by name and work on the new base (runs/eco_02.rst); the metal-only ECO
  stops beyond a derived reach of 95 um; make bus-plan writes into build/ and
  make bus-plan-doc updates doc/bus_plan.rst; make area-report, make
  workload-peaks and make bench-bank are new; the scan trace and the spare
  reach have self-tests (Design review, rows E3, E4 and F1 to F5).

6.3 Figures
-----------

The table below compares the three releases. Figures of release 1.2 come
from runs M and N, those of release 1.1 from runs H and I and those of
release 1.0 from runs E and G, unless a row names a make target. Power and IR
drop rest on the SRAM's stated power, and paths through an SRAM on its
typical view, so they are estimates.

=================================  ===================  ===================  ===================
Figure                             Release 1.0          Release 1.1          Release 1.2
=================================  ===================  ===================  ===================
Die (um)                           365.58 x 182.79      365.58 x 182.79      346.68 x 173.34
Die area (um2)                     66,824.4             66,824.4             60,093.5
Core area (um2)                    64,474.1             64,474.1             57,865.7
Flops                              36,283               36,284 (1)           31,724
Cells after layout                 152,609              153,451              124,394
Cell area after layout (um2)       25,712.2             25,851.5             21,706.7
Utilization, placed / routed       73.7% / 74.7%        73.4% / 74.95%       74.8% / 76.35%
Setup slack SS / TT / FF (ps)      +11.8/+117.0/+170.7  +10.7/+120.6/+175.9  +23.0/+125.0/+178.3
Hold slack SS / TT / FF (ps)       +26.0/+15.0/+6.7     +23.6/+13.8/+6.7     +27.9/+15.3/+9.1
Power, workload at TT              237.6 mW             236.4 mW             234.4 mW
Static IR drop, worst rail         1.36%                1.36%                1.37%
Clock skew, core_clk               37.3 ps              42.8 ps              27.8 ps
SLVT share of cells                1.28%                1.28%                2.67%
Hold cells (on scan hops)          2,419 (818)          2,398 (642)          2,461 (644)
Spare cells                        none                 1,458, 26 used       1,152 (64 groups)
=================================  ===================  ===================  ===================

(1) The 36,283 registers of release 1.0 and the spare flop that holds
grant_held.

Cells, cell area, utilization, SLVT share, hold cells and spares come from
make area-report and make report-cells on each release's final layout.

6.4 Open items
--------------

* The rate target is missed in two of the 320 windows of make
  workload-peaks (48 entries with random IDs: a grant lane held for 4
  cycles; 160 entries with random IDs: a descriptor gap of 2 cycles). Over
  seeds 41 to 200 releases 1.1 and 1.2 each miss 9 of 1,600 windows, so the
  margin of release 1.1 had held by chance. The causes are a bank engine
  saturated by a burst of grants to one bank, and the list's completion pool
  of 8, which the interface fixes. Merging grants for one message would have
  kept the fullest grant queue at 12 of 16, but costs about 2,400 um2 that
  this outline does not hold (runs/workload_02.rst). It is listed in
  signoff/pending.
* The grant queue did not win an entry back; its peak moved between list
  sizes and is 16 of 16 in one run.
* The longest backlog wait rose by 39% (3,271 to 4,542 cycles at the
  highest), as the two lists allow up to about two rounds of probes; the
  mean rose by 1 to 3%.
* The open items of release 1.1 that remain: the GDS has no SRAM layout, the
  SRAM has a typical timing view only, the DRC check samples some windows of
  the die and LVS extracts no devices, mutant 29 survives (closed by the
  sweep data proof except two paths read only), M1 cannot be frozen by a
  metal-only change, the timing ECO mends setup only in part, and the
  functional ECO finds its changes by random simulation.


7 Release 1.1
=============

Release 1.1 of tx_sched is commit af62572. It adds STATUS[3] (grant_held) and
VERSION 0x54580101 to release 1.0 as a metal-only ECO on a base layout with
spare cells. The RTL and testbench in rtl/ and tb/ are those of release 1.0;
the change is the patch eco/status_grant_held.patch, applied by make to a copy,
and its gate list on spare cells, eco/status_grant_held_spares.tcl. A clean
checkout of the commit with an empty build folder ran ``make signoff``, which
synthesized the RTL, built the base layout to GDS, synthesized the patched
copy, made the metal-only ECO, ran the sign-off command on
signoff/tx_sched_eco.toml with the release bars, and then the project's own
checks of the ECO's layout and its views. The run (run J) took 43.8 (about 36 of them in the sign-off command)
minutes and ended as below.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        15 of 15 items passed, 126 s
   PASS  frozen       5 of 5 items passed, 397 s
   PASS  equiv        6 of 6 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 607 s
     note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   PASS  slack        36 of 36 items passed, 940 s
   PASS  rtl          7 of 7 items passed, 1143 s
   PASS  gatesim      22 of 22 items passed, 1520 s
   PASS  mutants      2 of 2 items passed, 1808 s
   PASS  drc          3 of 3 items passed, 2157 s
     note: the deck ran on 141 of the die's 703 windows; --seed draws others
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: setup_slack_ns=0.010728 hold_slack_ns=0.006737 power_mw=236.42 die_area_um2=66824
   SIGNOFF PASS tx_sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS
   RESET XCHECK PASS: cycles -4 to 799
   bus_plan: PASS 39 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff, checked; a LEF with a renamed pin was rejected
   signoff: sign-off run and own checks of release 1.1 passed

The frozen check compared the ECO's final DEF with the base's: the same cells
in the same places, fill included, the same pins and outline, and M8 and M9
unchanged, with 65 nets rerouted. The equivalence check proved the ECO's
netlist equal to the patched RTL's synthesized netlist, and the rtl check
compared it with the patched RTL. The new register is on scan chain 8, and
the scan shift passed through all 16 chains of the ECO's netlist. The bus plan
was written again from the ECO's database.

The main figures of release 1.1 are below, from run I (``--record``).

==================================  ==============  ============================
Figure                              Limit           Release 1.1
==================================  ==============  ============================
Clock, core_clk                     0.851 ns        0.851 ns
Setup slack, SS / TT / FF           0               +10.7 / +120.6 / +175.9 ps
Hold slack, SS / TT / FF            0               +23.6 / +13.8 / +6.7 ps
Grant to first descriptor           exactly 11      11 cycles, RTL and netlists
Grants and descriptors a cycle      2.0 and 1.0     2.00000 and 1.00000
Synthesized cells, patched RTL      131,806 (1)     130,695
Cells after layout                  --              153,451, 1,458 of them spares
Spares used                         --              26
Cells added, removed, moved,        0 each          0 each
resized against the base
Die                                 66,824.4 um2    365.58 x 182.79 um
Static IR drop, worst rail          3%              1.36% (estimate)
Power, workload at TT               --              236.4 mW (estimate)
Mutants (all / control)             85% / 70%       93.3% / 100% (96.7%, run K)
Coverage, lines / branches          90%             99.6% / 99.3%
==================================  ==============  ============================

(1) The corrected plan of the Specification, section 2.

Mutant 6 of the draw on the patched copy survived run I and run J. The errors
run of commit 8785ae0 catches it, and run K (mutants only, on that commit)
caught 29 of 30. Since release 1.1 the following open items of release 1.0 are
closed: D4 and D5 have tests that fail without their mechanism, D14's
power-of-two depth is checked in every run, and the spread of the row merge
stations is explained (Floorplan document, section 12).

8 Release 1.0
=============

8.1 Release
-----------

Release 1.0 of tx_sched is commit e24edca. A clean checkout of it with an
empty build folder ran ``make signoff``, which synthesized the RTL, built the
layout route-4 again to GDS, ran the sign-off command with the release bars and
then the project's own checks on the same layout and its views. The run took
56.4 (run G, about 50 of them in the sign-off command) minutes and ended as below.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 675 s
   PASS  slack        36 of 36 items passed, 964 s
   PASS  gatesim      22 of 22 items passed, 1936 s
   PASS  mutants      2 of 2 items passed, 2660 s
   PASS  drc          3 of 3 items passed, 2676 s
   PASS  clocks       16 of 16 items passed, 2974 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS
   bus_plan: PASS 39 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff, checked; a LEF with a renamed pin was rejected
   signoff: sign-off run and own checks passed

The rebuilt final DEF has the same SHA-256 checksum (08feea7b...) as route-4,
which runs E and F signed off, and the bus plan was written again from it.
The eleven-cycle bound passed on the RTL (bench) and on the synthesized and
routed netlists (gatesim) in this run.

8.2 Figures
-----------

The main figures of the release run are below.

==================================  ==============  ============================
Figure                              Limit           Release 1.0
==================================  ==============  ============================
Clock, core_clk                     0.851 ns        0.851 ns
Setup slack, SS                     0               +11.8 ps
Hold slack, FF / TT / SS            0               +6.7 / +15.0 / +26.0 ps
Grant to first descriptor           exactly 11      11 cycles, RTL and netlists
Grants and descriptors a cycle      2.0 and 1.0     2.00000 and 1.00000
Synthesized cells                   131,806 (1)     130,576
Cells after layout                  --              152,609
Die                                 66,824.4 um2    365.58 x 182.79 um
Static IR drop, worst rail          3%              1.36% (estimate)
Power, workload at TT               --              237.6 mW (estimate)
Mutants (all / control)             85% / 70%       96.7% / 100%
Coverage, lines / branches          90%             99.6% / 99.3%
==================================  ==============  ============================

(1) The corrected plan of the Specification, section 2.

8.3 Tools
---------

The versions of the synthesis, layout, simulation and equivalence tools, and
the step that each runs, are in tools/README.rst. The other tools of the
release run are below.

===================  ======================
Tool                 Version
===================  ======================
signoff              1.6d
OpenROAD             26Q2
OpenSTA              3.1.0
Yosys                0.69
sby                  0.68
Verilator            5.046
KLayout              0.30.8
===================  ======================

8.4 Views
---------

``make handoff`` writes the hand-off views into build/handoff/, and the
release run made and checked them (Integration notes, section 10): the GDS
with the SRAM cell empty, the abstract LEF, the Liberty models at SS, TT and
FF, the final netlist, the SPEF and the constraints of both modes. The views
are built, not committed.

8.5 Open items
--------------

* The GDS holds no SRAM layout, and the SRAM has a typical timing view only,
  so the chip must merge the memory's layout and time its paths with the
  memory's corner views (Integration notes, section 9).
* With new message IDs drawn at random over all banks, one bank filled its
  grant queue of 16 in one bank-cycle of 40 seeds without holding a lane;
  that workload has no margin left (Workload rate at each list size).
* Two design review cases have no test that fails without their mechanism
  (D4, D5), and the completion store's power-of-two depth is not checked
  (D14).
* The flow's setup slack at SS is +6.2 ps on bank 13's SRAM reads, and the
  hold slack at FF is 6.7 ps, thin for flat timing at the chip.
* One mutant survives the testbench; the sweep data proof shows that no bank
  output depends on it, except two paths closed by reading only.
* The DRC check samples 141 of 703 windows, and LVS extracts no devices.
* The bus plan does not say why the registers of the south row merge spread
  over much of the band.


9 Rebuilding each release
=========================

Every layout rebuilds from committed files, and no database, netlist or DEF
is committed. Each release is rebuilt and signed off from its own commit, in a
clean checkout with an empty build folder, by ``make signoff``. Release 1.7's
run T ran at commit 2a0d5d3, whose RTL, constraints and flow are those of
c366a98:

===========  ========  =======================================  =================================
Release      Commit    Command in a checkout of the commit      Final DEF
===========  ========  =======================================  =================================
1.7          c366a98   ``make signoff``                         9ae58acb... (runs S and T)
1.6          7b981ce   ``make signoff``                         bd8890d6... (run S)
1.5          e7be9bc   ``make signoff``                         46ca8954... (run S)
1.4          6b8b90f   ``make signoff``                         c9b745ff... (run S)
1.3          11ef41a   ``make signoff``                         3e99f529... (run O)
1.2          231aefc   ``make signoff``                         38054265... (area-2)
1.1          af62572   ``make signoff`` (base, metal-only ECO)  base 5120f371..., ECO 6a98da7a...
1.0          e24edca   ``make signoff``                         08feea7b... (route-4)
===========  ========  =======================================  =================================

A checkout of the release 1.2 commit also rebuilds release 1.0's layout with
``make release-1.0-layout`` (build/release_1_0, from commit e24edca's own
files), and runs either ECO stage on its own base or on release 1.0's with
``ECO_PATCH``, ``ECO_METAL_PATCH``, ``ECO_START_LAYOUT`` and
``ECO_START_SYNTH`` (tools/README.rst, section 5). The layouts repeat exactly
at a fixed thread count: the release 1.2 base came out with the same final
DEF in the working build and in two clean clones, release 1.0's in three
rebuilds, and release 1.1's base and ECO in run J and again from commit
af62572's own files in a session of release 1.2 (5120f371... and
6a98da7a...).
