=======================
Sign-off of release 1.6
=======================

Release 1.6 is a 1.25 GHz speed grade of release 1.5: core_clk at 800 ps, axi_clk
at 1,600 ps, the same die, ports equal to release 1.5 at every edge. This record
holds the plan made before any change, the attempts, and the figures before and
after.

1. Plan
=======

1.1 Budgets at 800 ps
---------------------

The Specification restates its budgets for both grades: the constraints in section
7.1, the cycle in 9.1 (775 ps after uncertainty, 738 ps after the late derate, 51 ps
less than at 851 ps), the SRAM path in 9.2 (485 ps for the logic after the SRAM to
an SRAM input, 462 ps after the derate, less the clock term), the insert path in 9.3 (about 60 ps left), the ports in
9.4 (each inside budget 51 ps shorter, 102 ps on AXI4-Lite) and the latency in 9.5
(eleven stages, 8.800 ns).

1.2 Where release 1.5 fails at 800 ps
-------------------------------------

``make timing-groups TIMING_GROUPS_FROM=<run R's folder>`` timed run R's routed
netlist with its slow-corner SPEF in OpenSTA, under the functional SDC with
CORE_CLK_PERIOD at 800, and sorted every setup endpoint under its aim (+20 ps
for input ports, +10 ps for the rest) into the groups below; a path takes the
first group that matches, in the order of the table. At 851 ps the same run found
no endpoint under 0 ps.

=================================  =======  ==========  ========  =========
Group                              Failing  Under aim   Worst     TNS
=================================  =======  ==========  ========  =========
Input ports                        11       49          -8.2 ps   -44.9 ps
Output ports                       0        0           none      0
AXI                                0        0           none      0
SRAM inputs and gate enables       8        11          -13.3 ps  -58.2 ps
Clock gate enables                 3        19          -12.9 ps  -22.8 ps
SRAM read                          237      406         -29.0 ps  -2,293.4 ps
List insert and head update        0        1           +1.6 ps   0
Bank update                        1        3           -1.1 ps   -1.1 ps
Stations and row merges            0        0           none      0
Other units                        3        8           -23.4 ps  -38.0 ps
All                                263      497         -29.0 ps  -2,458.5 ps
=================================  =======  ==========  ========  =========

The 20 worst paths, summed stage by stage from the pin-by-pin report (the whole
report is runs/timing_r15_800.rpt, written by the same target). Launch and
capture are the clock arrivals at the two ends with the 5% derates (late at
launch, early at capture); CRPR is the common path's credit; clk-q is the SRAM's
clock to output with its 10% derate, or the flop's; cells are the other cells.

==  =======  ======  =======  ====  =====  =====  ==  ====  =====  ==========================================
#   Slack    Launch  Capture  CRPR  clk-q  Cells  n   Wire  Setup  Startpoint to endpoint
==  =======  ======  =======  ====  =====  =====  ==  ====  =====  ==========================================
1   -29.0    347.1   308.8    20.7  239.8  521.4  18  7.7   17.7   bank 6 SRAM B to cand_slot[0] bit 71
2   -28.5    347.1   308.8    20.7  239.8  521.2  20  7.6   17.7   bank 6 SRAM B to cand_slot[0] bit 68
3   -27.5    320.3   312.7    20.7  239.8  542.2  22  7.0   26.4   bank 15 SRAM B to cand_slot[1] bit 73
4   -26.1    347.1   311.5    20.7  239.8  521.4  18  7.7   17.5   bank 6 SRAM B to cand_slot[1] bit 71
5   -25.9    347.1   311.4    20.7  239.8  521.2  20  7.7   17.6   bank 6 SRAM B to cand_slot[1] bit 68
6   -25.6    317.2   315.6    19.6  239.8  548.9  19  3.7   26.1   bank 12 SRAM A to cand_slot[0] bit 74
7   -25.0    347.1   308.8    20.7  239.8  516.9  21  8.0   18.2   bank 6 SRAM B to cand_slot[0] bit 72
8   -24.2    320.3   310.6    26.0  239.8  542.2  22  7.1   26.4   bank 15 SRAM B to cand_slot[0] bit 73
9   -23.4    364.6   317.9    30.0  72.8   678.3  15  13.5  16.6   setup skid[0] bit 64 to skid[1] bit 5
10  -23.3    320.3   312.5    20.7  239.8  545.8  22  7.2   18.4   bank 15 SRAM B to cand_slot[1] bit 74
11  -23.0    317.2   317.0    19.6  239.8  548.8  19  3.7   25.0   bank 12 SRAM A to cand_slot[0] bit 73
12  -22.1    347.1   311.7    20.7  239.8  516.9  21  8.0   18.2   bank 6 SRAM B to cand_slot[1] bit 72
13  -20.2    309.9   312.7    25.2  239.8  552.7  18  7.4   23.5   bank 1 SRAM A to cand_slot[0] bit 71
14  -20.0    320.3   310.1    26.0  239.8  545.8  22  7.2   18.0   bank 15 SRAM B to cand_slot[0] bit 74
15  -19.9    318.7   315.2    27.2  239.8  558.8  19  2.8   17.2   bank 8 SRAM B to cand_slot[0] bit 74
16  -19.9    347.1   309.0    20.7  239.8  504.0  20  8.0   25.9   bank 6 SRAM B to cand_slot[0] bit 69
17  -19.7    318.7   315.5    27.2  239.8  558.8  19  2.8   17.4   bank 8 SRAM B to cand_slot[1] bit 74
18  -19.6    309.9   313.2    25.2  239.8  557.8  18  8.0   17.6   bank 1 SRAM A to cand_slot[0] bit 74
19  -19.5    347.1   309.2    20.7  239.8  504.2  20  8.2   25.4   bank 6 SRAM B to cand_slot[0] bit 73
20  -19.5    326.5   312.0    19.7  239.8  528.8  21  5.1   26.3   bank 10 SRAM B to cand_slot[1] bit 73
==  =======  ======  =======  ====  =====  =====  ==  ====  =====  ==========================================

What the paths show:

* SRAM read. Nineteen of the 20 end at bits 65 to 74 of a candidate slot, the
  top ten bits of the credit, which is min(max(granted, offset, window), length)
  less the sent count, all from the two SRAMs' read data. Logic takes 504 to
  559 ps in 18 to 22 cells; wire is under 9 ps. On the worst path 12 of the 18
  cells are SLVT from synthesis and 6 are LVT, four of them cells that layout
  repair put in: the flow bars SLVT in every repair, so only 2.14% of the cells
  of release 1.5 are SLVT. The SRAM's clock comes 0 to 38 ps after the capture
  registers' (with the derates; bank 6's SRAM B 38 ps).
* SRAM inputs and gate enables. Bank 9's SRAM B address from list_valid and
  probe_pending (-13.3 ps), and bank 2's and bank 9's SRAM A inputs (-6.6 and
  -4.6 ps); the inputs of the other 29 SRAMs have +1.8 ps or more, most over +10
  ps. An earlier SRAM clock helps that SRAM's read and costs its inputs as much,
  so useful skew can only be set SRAM by SRAM, where the inputs have room; bank
  9's SRAM A misses on both sides (read -19.0 ps, inputs -4.6 ps).
* Clock gate enables. The candidate and deferred slots' gate enables, which also
  follow the SRAM read (the push decision).
* Input ports. setup_data into the setup queue's skid register (-8.2 ps): an
  inside budget of 315 ps at 800 ps.
* Other units. The setup skid's select (path 9): 163 ps of it are three hold
  delay cells on the skid[1] D pin, which the setup_data input shares; and the
  completion counter's carry (-10.6 ps).

1.3 The fix for each group
--------------------------

=================================  ======================================================  ============
Group                              Fix                                                     Expected
=================================  ======================================================  ============
SRAM read                          SLVT in setup repair on the paths that need it, within  +30 to 45 ps
                                   the 25% share; no change of area
SRAM inputs and gate enables       the same; useful skew on an SRAM's clock only after     +15 to 25 ps
                                   that, and only where its inputs have room (not bank
                                   9's SRAM A)
Clock gate enables                 the same as the SRAM read                               +15 to 25 ps
Input ports                        SLVT and sizing on the port-side logic; hold cells      +15 ps
                                   kept off the paths that the port shares
Other units, bank update           SLVT and sizing                                         +15 to 25 ps
List insert, stations, outputs,    nothing beyond the repair they get anyway               none needed
AXI
=================================  ======================================================  ============

No RTL change is planned. The credit logic already computes its compares and
differences from the read data side by side and selects once at the end. Taking
the sent count's select (op_wb_sent) off the front would duplicate four 24-bit
comparators and four subtractors in each of 16 banks, against a placement that
stands at the 75% limit, and it would not shorten the worst paths: 16 of the 20
start at SRAM B (window and length), whose data never passes that select. SLVT costs no area; its cost is leakage, measured in the
power report after the change. Useful skew on the SRAM clocks is kept for what the
SLVT repair leaves.

Area: synthesis at 800 ps gives a larger netlist (108,095 cells, 40,035.9 um2,
11.9% SLVT, against 107,427 cells, 39,959.9 um2, 9.7% at 851 ps), and placed cells
rose to 75.2% of the core without SLVT in repair and 75.3% with it (make
check-floorplan), over the 75% limit. The area must come from synthesis or from
repair's choice of cells, not from the die.

The plan can reach 800 ps if the SLVT repair holds to sign-off: with it, trial
grade16-2 reached +13.3 ps at placement (ideal clocks), +2.0 ps after the tree and +15.9
ps at global route by the flow's own estimates, against -8.0, -50.0 and -19.5 ps
for the release 1.5 flow at 800 ps (trial grade16-1).

1.4 Review
----------

One fresh review of this plan, the requirements and the restated budgets, before
the flow changed, gave rows J1 to J9 of the design review. What it changed in the
plan:

* Hold cells, not logic, make most of the misses outside the SRAM read (J2). Of
  the 52 input endpoints under +20 ps, 49 carry delay cells that hold repair put
  in, with 45 to 57 ps of hold slack at FF. Trimming them is weighed against hold
  at SS and TT, where the clock's derates ask more of port inputs.
* Setup repair aims at +10 ps, not 0 (J3), so that the endpoints between 0 and
  +10 ps, such as the list head update from max_chunk (+1.6 ps, J5), are worked on.
* Section 9.2 of the Specification had derated the SRAM twice and left out the
  clock term (J4); it is restated.
* Useful skew on an SRAM clock is bounded by its address and gate-enable slack,
  and does not move a path that starts and ends at the same SRAM (J7).
* The area that the fixes need must be named (J1); the 1.175 GHz grade is signed
  off by a timing run of its own (J8); the SLVT share is checked on every layout
  (J9).

2. Attempts
===========

Each attempt is a row of the run table (grade16-1 to grade16-5). Slacks at
placement, after the tree and at global route are the flow's own estimates at
SS; sign-off figures are from ``signoff run --only timing`` on the finished
layout (setup at SS, hold at SS, TT and FF).

* grade16-1. Release 1.5's flow with the SDC at 800 ps: -8.0 ps at placement,
  -50.0 ps (TNS -10.6 ns) after the tree and -19.5 ps (TNS -0.9 ns) at global
  route, with the flow's repair at 0 ps on LVT cells only. Placed at 75.2%.
  Stopped at routing.
* grade16-2. SLVT freed for setup repair alone: +13.3 ps at placement, +2.0 ps
  after the tree (16,046 cells swapped to SLVT there) and +15.9 ps at global
  route. Sign-off: setup +17.2 ps at SS, no group under its aim (input ports
  +20 ps or more), hold +13.0 ps at SS, +3.0 ps at TT and -4.7 ps at FF on
  scan_in[6], where the routed timing ECO, from one extraction read into both
  corners, had seen +4.7 ps and mended nothing. The same layout at 851 ps:
  setup +68.2 ps at SS. Placed at 75.3%, over the limit.
* grade16-3. grade16-2 with power recovery after setup repair at placement, to
  give back area: it changed no cell (75.3%), and the run ended with +2.6 ps at
  global route. Dropped.
* grade16-4. grade16-2 with synthesis at high effort: 106,256 cells and 39,863.4
  um2 (9.5% SLVT), against 108,095 and 40,035.9 um2 (11.9%). Placed at 75.0%
  (21,327.5 um2 of cells, 14.4 um2 under the limit), -13.3 ps at placement,
  +0.8 ps after the tree, +6.5 ps at global route. Sign-off: setup +17.3 ps at
  SS, hold +24.9, +13.3 and +9.6 ps.
* grade16-5. grade16-4 with setup repair aiming at +10 ps after the tree and at
  global route, and the routed timing ECO at +10 ps of setup and hold: +2.9 ps
  after the tree, +23.4 ps at global route; the ECO saw setup +26.9 ps and hold
  +8.5 ps, added 654 hold cells and ended at +12.2 ps of hold. Sign-off: setup
  +32.6 ps at SS, hold +26.1, +15.7 and +11.0 ps; SLVT 15.78% of cells (make
  report-cells). This is the release layout (rel16-1).

The SRAM clocks kept release 1.5's feeds: no useful skew was needed once SLVT
was free, and none was set (Design review, row J7). No RTL changed.

3. Setup by group, before and after
===================================

``make timing-groups`` on run R of release 1.5 and run R of release 1.6, at
the slow corner, lists every endpoint under +60 ps; the table gives each
group's worst slack and its failing endpoints ("over 60" where none is listed).
At 851 ps the release 1.6 layout's worst setup endpoint has +83.6 ps.

=================================  ==============  ==============  ==============  ==============
Group                              1.5 at 851 ps   1.5 at 800 ps   1.6 at 800 ps   1.6 at 851 ps
=================================  ==============  ==============  ==============  ==============
Input ports                        +42.8           -8.2 (11)       +47.9           over 60
Output ports                       over 60         over 60         over 60         over 60
AXI                                over 60         over 60         over 60         over 60
SRAM inputs and gate enables       +37.7           -13.3 (8)       +52.2           over 60
Clock gate enables                 +38.1           -12.9 (3)       +54.7           over 60
SRAM read                          +22.0           -29.0 (237)     +32.6           over 60
List insert and head update        +52.6           +1.6            +44.2           over 60
Bank update                        +49.9           -1.1 (1)        over 60         over 60
Stations and row merges            over 60         +22.9           +59.1           over 60
Other units                        +27.6           -23.4 (3)       +52.9           over 60
=================================  ==============  ==============  ==============  ==============

What each fix gave, group by group, from the attempts of section 2:

* SRAM read, clock gate enables, bank update. SLVT in setup repair (grade16-2)
  took the SRAM read from -29.0 to +17.2 ps at sign-off on the same flow; the
  margin of +10 ps after the tree and at global route (grade16-5) took it to
  +32.6 ps. The logic after the SRAM's read now takes 449 to 484 ps on the 20
  worst paths, against 504 to 559 ps; the SRAM's clock still comes 1 to 37 ps
  after the capture registers'.
* SRAM inputs and gate enables, other units, list. The same two steps; the
  setup skid's path of -23.4 ps in release 1.5, whose hold cells the setup_data
  input shares, has +52.9 ps or more.
* Input ports. -8.2 to +47.9 ps, with their hold cells kept (Design review,
  row J2): hold cells on the setup and grant skid registers fell from 394 and
  244 to 262 and 172.
* Area. Synthesis at high effort (grade16-4) brought the placed cells back to
  75.0% of the core; repair with SLVT adds no area at placement, where the
  limit is judged.

4. Hold cells, SLVT and leakage
===============================

Hold cells by the register pin that they feed (make hold-groups on each
release's final netlist). The 654 cells that the timing ECO added at its hold
aim of +10 ps are most of the rise: the hold cell report's script counted 629
cells on scan hops and 2,018 on functional paths on the routed database, and
1,103 and 2,198 after the ECO.

======================================  =======  =======
Endpoints                               1.5      1.6
======================================  =======  =======
SRAM write data and address             563      681
Clock gate enables                      1        0
List entries, scan inputs               50       80
List entries, data inputs               86       107
Setup skid registers                    394      262
Grant skid registers                    244      172
Bank registers, scan inputs             578      930
Bank registers, data inputs             127      418
South row merge                         4        21
North row merge                         5        101
Other registers, scan inputs            69       89
Other registers, data inputs            328      417
No register reached                     0        23
Total                                   2,449    3,301
======================================  =======  =======

SLVT cells rose from 2,743 (2.14% of cells, make report-cells) to 19,896
(15.78%), within the specification's 25%. The leakage of the block rose from
4.350 to 4.527 mW at TT, of which the SRAMs' 4.125 mW is unchanged, so the
standard cells went from 0.225 to 0.402 mW (make power-report on runs R).

5. Power
========

The workload at TT draws 155.2 mW at 1.25 GHz (run R), against 152.1 mW of
release 1.5 at 1.175 GHz and the goal of 180 mW. The dynamic part follows the
frequency; the SRAMs' stated 96.0 mW does not.

=================================  =========  =========
Unit (mW)                          1.5        1.6
=================================  =========  =========
SRAMs, as annotated                24.071     25.357
SRAMs, stated                      96.000     96.000
Banks, registers and clock gates   4.524      4.822
Banks, logic                       3.597      3.908
Ranked list                        5.836      6.182
Clock tree                         8.840      8.762
Stations                           4.732      5.197
Hold cells                         0.317      0.328
Leakage, all cells and SRAMs       4.350      4.527
Total                              152.091    155.210
=================================  =========  =========

6. Clock skew
=============

core_clk's skew at SS is 31.0 ps in run R, 1.0 ps over the aim of 30 ps
(release 1.5: 26.3 ps), with a latency of 342.5 ps and a port register skew of
12.9 ps against the limit of 40.0 ps. The tree's settings are release 1.5's.
At SS the latest registers (late arrival, from the final database and its
extraction) are now the deferred and setup slot registers of banks 2 and 4,
behind their slots' clock gates, up to 381.3 ps, where release 1.5's were the
slots of banks 3, 12 and 4, up to 375.1 ps; the earliest are unchanged (349.8
against 348.5 ps at the first percentile). The skew was not mended: it is
listed.

7. The 1.175 GHz grade
======================

``make grade-851`` timed the release layout at 851 ps (run U): the timing group
of the sign-off command with ``-D core_clk_period=851``, against a copy of
design.json whose clocks state that grade, with its own ``--out``. All eight
checks of the group passed (SIGNOFF PARTIAL, as any ``--only`` run ends).

==============================  =======================  =======================
Slack (ps)                      1.25 GHz (run R)         1.175 GHz (run U)
==============================  =======================  =======================
Setup, SS / TT / FF             +32.6 / +123.1 / +162.0  +83.6 / +174.1 / +213.0
Hold, SS / TT / FF              +26.1 / +15.7 / +11.0    +26.1 / +15.7 / +11.0
==============================  =======================  =======================

The first form of this step in make signoff ran with design.json as it is, whose
clocks now state 0.800 ns. On the working build it failed the sdc check's two
target items alone (``target/core_clk: 0.851 ns (at most 0.8), the shortest
period of any mode, against the design's target_ns``) and passed the rest; in the
release run of commit 7b981ce that step was stopped, and the release run's
verdict file records it as failed (section 8).

8. Release run
==============

Figures were recorded first by run R, ``signoff run --record`` on the working
build's final layout (final DEF bd8890d6...): ``SIGNOFF PASS tx_sched: 28
passed``, goals 10 of 10 with the period goal. A clean checkout of commit
7b981ce, beside the locked limits, with an empty build folder, then ran ``make
signoff`` in 154 minutes. It built the same final DEF and ran::

   run S (--release)  SIGNOFF PASS tx_sched: 29 passed; lock 3 of 3, goals 10 of 10, record 22 of 22
   run T (--record)   SIGNOFF PASS tx_sched: 28 passed, the same figures as run R
   scan shift         SCAN SHIFT PASS, 16 chains
   reset              RESET XCHECK PASS: cycles -4 to 799
   clock reports      PASS at the slow and the fast corner, at 800 and at 851 ps
   bus plan           PASS, 43 buses over 200 um, M6 over each row within 75% of its free tracks
   hand-off views     written and checked (Liberty at 0.800 ns); a LEF with a renamed pin was rejected
   drc --seed 2, 3    PASS, 126 of 630 windows each
   worst paths        written for SS, TT and FF
   timing groups      no group under its aim at 800 ps, worst +32.6 ps (SRAM read)
   cells              SLVT share 15.78% of cells, at most 25%
   power report       155.210 mW, within 0.1 mW of power_mw
   hold groups        3,301 hold cells
   rate and trace     trace-compare-full PASS: 22 runs, 45,302,387 edges, every output port
                      equal to release 1.4's; 800 spread windows with no hold or gap, 1 of
                      800 random-ID windows held a lane (at most 5), named windows 5 of 5

The release run's verdict file also records its step for the 1.175 GHz grade
as failed: in its first form that step timed the layout against design.json's
0.800 ns target, which the working build's run of it showed failing on the two
target items alone, so it was stopped in the release run. make grade-851
(commit 3fbca29) replaced it and passed on the same layout (run U, section 7),
so make signoff of 7b981ce itself ends failed on that step.

The doc/bus_plan.rst of this release was written by make bus-plan-doc from the
working build, whose final DEF is the release run's.

9. What failed or went unchecked
================================

* core_clk's skew is 31.0 ps at SS, over the aim of 30 ps (section 6).
* The first form of make signoff's step for the 1.175 GHz grade (section 8).
* Useful skew on the SRAM clocks and trimming the hold cells on the port paths
  were planned as options and not built, since the SLVT repair closed those
  groups without them.
* The rtl check leaves 16 register bits to random cycles (8 in release 1.5);
  the equivalence check proves the netlists in full.
* The review timed hold at FF alone and ran no simulation; the grade16-2 and
  grade16-4 trials were timed by the timing group only; the per-bank SRAM
  figures of section 1.2 for bank 9 came from the endpoint table, which keeps
  only each endpoint's worst path.
* CI took 2,265 s on commit 7b981ce beside the release run and other sign-off
  runs, over the 30-minute aim; alone, on commit dd8d1a1 (records only after
  7b981ce but for make grade-851), it took 1,721 s.
