=======================
Sign-off of release 1.3
=======================

1. Runs
=======

``make signoff`` ran in a clean clone of commit 11ef41a with an empty build
folder (``THREADS=4``, ``SIGNOFF_THREADS=8``). It built the layout (final DEF
3e99f529..., the same as the working build of commit 6c6ff5d), ran the whole
sign-off with the release bars (run O) and again with ``--record`` (run P),
then the project's own checks of the same layout, two more DRC draws, the
worst paths and the full rate run. The figures of runs/signoff.csv that run O
compared with came from a run with ``--record`` on the groups that give them
(bench, size, placement, routing, power, slack, constrained, exceptions,
goals) in a clean clone of commit fba22cb, committed as 67db0e1. Commit
2f719dc changed the bank after that (Design review, row G1). The CI runs of
commits b8d6725 and 11ef41a ran beside the release runs and passed.

===  ==========  ==========  =======  =========================================================
Run  Commit      Options     Minutes  Verdict
===  ==========  ==========  =======  =========================================================
O    11ef41a     --release   28.9     SIGNOFF FAIL tx_sched, 27 passed, goals and record failed
P    11ef41a     --record    30.8     SIGNOFF OPEN tx_sched, 27 passed, goals open
Q    eabe27e     --release   30.9     SIGNOFF FAIL tx_sched, 28 passed, goals failed
===  ==========  ==========  =======  =========================================================

Run Q ran in a clean clone of commit eabe27e, whose RTL and layout files are
those of 11ef41a and whose runs/signoff.csv holds run P's figures. Its layout
came out with the same final DEF (3e99f529...), and it passed the record check
(22 of 22 items) and every other check except the listed die goal.

2. Excerpts
===========

Run O::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 388 s
     note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   PASS  slack        36 of 36 items passed, 412 s
   PASS  rtl          7 of 7 items passed, 1054 s
     note: not a full proof: 8 of 101322 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 1255 s
   PASS  gatesim      22 of 22 items passed, 1259 s
   PASS  power        4 of 4 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 1638 s
     note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 1650 s
   PASS  ir           2 of 2 items passed, 1694 s
   PASS  mutants      2 of 2 items passed, 1734 s
     note: survivor 16 (all): rtl/bank.sv:416: cmpl_valid stuck at 0 in '!cmpl_valid', in setup_ready
     note: survivor 26 (all): rtl/bank.sv:735: bit 27 of a constant inverted in the sweep's SRAM B data
     note: survivor 94 (control): rtl/bank.sv:415: 'wb_ready && urgent_run == 2'd3' inverted, in grant_urgent
   FAIL  goals        7 of 8 items passed, 0 s
     fail die_area_um2: 60656 (at most 60142) [open: listed in signoff/pending]
   FAIL  record       21 of 22 items passed, 0 s
     fail wire_length_um: 1.1866e+06, recorded as 1.2441e+06 (within 2.49e+04)
   figures: setup_slack_ns=0.003298 hold_slack_ns=0.004114 power_mw=235.46 die_area_um2=60656
   SIGNOFF FAIL tx_sched (not signed off): 27 passed; failed: goals, record

Run P ended as run O, with the die goal open and the record check not
applicable. It wrote 20 figures into runs/signoff.csv, of which 9 changed::

   PASS  gatesim      22 of 22 items passed, 1108 s
   PASS  rtl          7 of 7 items passed, 1338 s
   PASS  mutants      2 of 2 items passed, 1728 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tx_sched (not signed off): 27 passed; open: goals

The own checks and the two DRC draws that followed::

   SCAN SHIFT PASS (15 chains of 2,182 or 2,183 flops, one of 185)
   RESET XCHECK PASS: cycles -4 to 799
   report_clocks: PASS slow corner, every clock has sinks
   report_clocks: PASS fast corner, every clock has sinks
   bus_plan: PASS 39 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff, checked; a LEF with a renamed pin was rejected
   drc --seed 2:  PASS  drc  3 of 3 items passed, 579 s (126 of 630 windows)
   drc --seed 3:  PASS  drc  3 of 3 items passed, 550 s (126 of 630 windows)

3. Figures
==========

The figures of release 1.3 that the release table uses are below, with the
check or make target that gave them.

==================================  =====================  ==========================================
Figure                              Value                  Source
==================================  =====================  ==========================================
Setup slack SS / TT / FF (ps)       +3.3/+110.1/+168.0     run O, slack (worst: setup_valid to the
                                                           setup skid buffer, an input path)
Hold slack SS / TT / FF (ps)        +24.8/+13.3/+4.1       run O, slack (worst at TT and FF:
                                                           s_axi_wdata[29] to its register)
Clock latency and skew, core_clk    327.9 ps, 60.3 ps      run O, clocks
Port register skew, core_clk, SS    8.7 ps                 run O, clocks
Static IR drop, VDD / VSS           1.06% / 1.37%          run O, ir (estimate)
Power, workload at TT               235.5 mW               run O, power (estimate)
Mutants, all / control              28 of 30 / 19 of 20    run O, mutants
Coverage, lines / branches          99.6% / 99.3%          run O, coverage
Cells, cell area after layout       126,449, 22,132.2 um2  make report-cells, make area-report
SLVT share                          2.32%                  make report-cells
Hold cells (scan hops)              2,147 (671)            make report-hold-cells
==================================  =====================  ==========================================

Two of the surviving mutants are new with release 1.3 and both are killed
by the bank bench bank_order_tb (make bench-bank), which the sign-off
command's mutant run does not read: survivor 16 by the zero-length setups
into a full completion register, and survivor 94 by the order check under a
grant flood. Survivor 26 is the sweep data bit of release 1.2, which the
sweep data proof covers.

4. Worst paths
==============

``make worst-paths`` timed the netlist and parasitics that run P exported in
OpenSTA at each corner with the functional constraints. The ten worst setup
and hold endpoints are below, with slack in ps and the cells on the path.

::

   SS setup: slack (ps), cells, startpoint -> endpoint
        4.1   11  setup_valid  ->  u_setup_cmpl.skid[0][55]$_DFFE_PP_
        6.3   12  setup_valid  ->  u_setup_cmpl.skid[1][24]$_DFFE_PP_
        8.5   12  setup_valid  ->  u_setup_cmpl.skid[0][54]$_DFFE_PP_
        9.0   11  setup_valid  ->  u_setup_cmpl.skid[0][45]$_DFFE_PP_
        9.6   12  setup_valid  ->  u_setup_cmpl.skid[1][22]$_DFFE_PP_
       10.3   12  setup_valid  ->  u_setup_cmpl.skid[1][50]$_DFFE_PP_
       11.3   12  setup_valid  ->  u_setup_cmpl.skid[1][2]$_DFFE_PP_
       11.5   12  setup_valid  ->  u_setup_cmpl.skid[1][21]$_DFFE_PP_
       11.6   10  setup_valid  ->  u_setup_cmpl.skid[1][56]$_DFFE_PP_
       11.8   11  setup_valid  ->  u_setup_cmpl.skid[0][30]$_DFFE_PP_
   SS hold: slack (ps), cells, startpoint -> endpoint
       24.8    1  bank_row[6].u_bank.setup_turn$_DFFE_PP_  ->  bank_row[6].u_bank.setup_slot[0].stored[4]$_DFF_P_
       26.5    4  s_axi_wdata[29]  ->  u_axi_regs.w_data[29]$_DFFE_PP_
       26.7    1  u_setup_cmpl.head[21]$_DFFE_PP_  ->  u_setup_cmpl.head[9]$_DFFE_PP_
       26.9    1  u_setup_cmpl.head[9]$_DFFE_PP_  ->  u_setup_cmpl.head[15]$_DFFE_PP_
       27.1    1  u_setup_cmpl.head[23]$_DFFE_PP_  ->  u_setup_cmpl.head[4]$_DFFE_PP_
       27.4    1  u_setup_cmpl.head[29]$_DFFE_PP_  ->  u_setup_cmpl.head[20]$_DFFE_PP_
       27.6    1  u_setup_cmpl.head[15]$_DFFE_PP_  ->  u_setup_cmpl.head[25]$_DFFE_PP_
       27.7    1  u_setup_cmpl.head[27]$_DFFE_PP_  ->  u_setup_cmpl.head[19]$_DFFE_PP_
       28.2    1  bank_row[3].u_bank.grant_slot[8].stored[15]$_DFF_P_  ->  bank_row[3].u_bank.grant_slot[15].stored[15]$_DFF_P_
       28.3    1  bank_row[12].u_bank.grant_slot[7].stored[39]$_DFF_P_  ->  bank_row[12].u_bank.grant_slot[6].stored[39]$_DFF_P_
   TT setup: slack (ps), cells, startpoint -> endpoint
      110.0   12  setup_valid  ->  u_setup_cmpl.skid[1][24]$_DFFE_PP_
      112.1   12  setup_valid  ->  u_setup_cmpl.skid[1][22]$_DFFE_PP_
      112.6   12  setup_valid  ->  u_setup_cmpl.skid[1][50]$_DFFE_PP_
      113.4   11  setup_valid  ->  u_setup_cmpl.skid[0][55]$_DFFE_PP_
      113.4   12  setup_valid  ->  u_setup_cmpl.skid[1][74]$_DFFE_PP_
      113.8   10  setup_valid  ->  u_setup_cmpl.skid[1][56]$_DFFE_PP_
      114.2    9  setup_valid  ->  u_setup_cmpl.skid[1][64]$_DFFE_PP_
      114.2   12  setup_valid  ->  u_setup_cmpl.skid[1][21]$_DFFE_PP_
      114.5   12  setup_valid  ->  u_setup_cmpl.skid[1][2]$_DFFE_PP_
      114.7   12  setup_valid  ->  u_setup_cmpl.skid[1][63]$_DFFE_PP_
   TT hold: slack (ps), cells, startpoint -> endpoint
       13.3    4  s_axi_wdata[29]  ->  u_axi_regs.w_data[29]$_DFFE_PP_
       15.0    1  bank_row[6].u_bank.setup_turn$_DFFE_PP_  ->  bank_row[6].u_bank.setup_slot[0].stored[4]$_DFF_P_
       15.3    1  u_setup_cmpl.head[21]$_DFFE_PP_  ->  u_setup_cmpl.head[9]$_DFFE_PP_
       15.5    1  u_setup_cmpl.head[9]$_DFFE_PP_  ->  u_setup_cmpl.head[15]$_DFFE_PP_
       15.6    1  u_setup_cmpl.head[23]$_DFFE_PP_  ->  u_setup_cmpl.head[4]$_DFFE_PP_
       15.8    1  u_setup_cmpl.head[29]$_DFFE_PP_  ->  u_setup_cmpl.head[20]$_DFFE_PP_
       15.9    1  bank_row[3].u_bank.grant_slot[8].stored[15]$_DFF_P_  ->  bank_row[3].u_bank.grant_slot[15].stored[15]$_DFF_P_
       16.0    1  u_setup_cmpl.head[15]$_DFFE_PP_  ->  u_setup_cmpl.head[25]$_DFFE_PP_
       16.0    1  u_setup_cmpl.head[27]$_DFFE_PP_  ->  u_setup_cmpl.head[19]$_DFFE_PP_
       16.0    1  u_rank_list.g_entry[0].stored[81]$_DFF_P_  ->  u_rank_list.g_entry[0].stored[82]$_DFF_P_
   FF setup: slack (ps), cells, startpoint -> endpoint
      168.7   12  setup_valid  ->  u_setup_cmpl.skid[1][24]$_DFFE_PP_
      169.0   12  setup_valid  ->  u_setup_cmpl.skid[1][74]$_DFFE_PP_
      170.1   12  setup_valid  ->  u_setup_cmpl.skid[1][22]$_DFFE_PP_
      170.4   12  setup_valid  ->  u_setup_cmpl.skid[1][50]$_DFFE_PP_
      170.6    9  setup_valid  ->  u_setup_cmpl.skid[1][64]$_DFFE_PP_
      171.0   10  setup_valid  ->  u_setup_cmpl.skid[1][56]$_DFFE_PP_
      171.1   12  setup_valid  ->  u_setup_cmpl.skid[1][21]$_DFFE_PP_
      171.3   12  setup_valid  ->  u_setup_cmpl.skid[1][63]$_DFFE_PP_
      171.9   11  setup_valid  ->  u_setup_cmpl.skid[0][55]$_DFFE_PP_
      172.2   12  setup_valid  ->  u_setup_cmpl.skid[1][2]$_DFFE_PP_
   FF hold: slack (ps), cells, startpoint -> endpoint
        4.1    4  s_axi_wdata[29]  ->  u_axi_regs.w_data[29]$_DFFE_PP_
        7.7    4  s_axi_wdata[28]  ->  u_axi_regs.w_data[28]$_DFFE_PP_
        8.7    4  s_axi_wdata[22]  ->  u_axi_regs.w_data[22]$_DFFE_PP_
        9.4    1  bank_row[6].u_bank.setup_turn$_DFFE_PP_  ->  bank_row[6].u_bank.setup_slot[0].stored[4]$_DFF_P_
        9.5    4  s_axi_wdata[14]  ->  u_axi_regs.w_data[14]$_DFFE_PP_
        9.6    1  u_row_merge_north.second_cand[38]$_DFF_P_  ->  u_row_merge_north.second_cand[43]$_DFF_P_
        9.7    1  bank_row[3].u_bank.grant_slot[8].stored[15]$_DFF_P_  ->  bank_row[3].u_bank.grant_slot[15].stored[15]$_DFF_P_
        9.7    1  bank_row[7].u_bank.setup_slot[1].stored[17]$_DFF_P_  ->  bank_row[7].u_bank.setup_slot[1].stored[70]$_DFF_P_
        9.7    4  s_axi_wdata[27]  ->  u_axi_regs.w_data[27]$_DFFE_PP_
        9.8    1  u_grant_station_south_0.out_data[2]$_DFF_P_  ->  u_grant_intake.skid[0][1][32]$_DFFE_PP_

At the slow corner the ten worst setup paths all run from setup_valid into
the setup skid buffer, an input path inside its port budget, with +4.1 ps at
the worst (run O's slack check read +3.3 ps on the same path). The path from
an SRAM read into the candidate queue, release 1.2's worst at +23.0 ps, was
timed on its own with the same script and a -from on the 32 SRAMs::

       15.4   19  bank_row[10].u_bank.u_sram_a.u_macro  ->  bank_row[10].u_bank.cand_slot[0].stored[71]$_DFF_P_
       15.5   18  bank_row[10].u_bank.u_sram_a.u_macro  ->  bank_row[10].u_bank.cand_slot[0].stored[73]$_DFF_P_
       16.7   20  bank_row[9].u_bank.u_sram_a.u_macro  ->  bank_row[9].u_bank.cand_slot[1].stored[71]$_DFF_P_
       17.1   22  bank_row[13].u_bank.u_sram_a.u_macro  ->  bank_row[13].u_bank.cand_slot[1].stored[74]$_DFF_P_
       17.9   19  bank_row[3].u_bank.u_sram_b.u_macro  ->  bank_row[3].u_bank.cand_slot[1].stored[72]$_DFF_P_
       18.2   20  bank_row[4].u_bank.u_sram_a.u_macro  ->  bank_row[4].u_bank.cand_slot[0].stored[73]$_DFF_P_
       18.4   20  bank_row[2].u_bank.u_sram_a.u_macro  ->  bank_row[2].u_bank.cand_slot[1].stored[73]$_DFF_P_
       18.5   19  bank_row[10].u_bank.u_sram_a.u_macro  ->  bank_row[10].u_bank.cand_slot[1].stored[71]$_DFF_P_
       18.6   18  bank_row[10].u_bank.u_sram_a.u_macro  ->  bank_row[10].u_bank.cand_slot[1].stored[73]$_DFF_P_
       19.4   18  bank_row[10].u_bank.u_sram_b.u_macro  ->  bank_row[10].u_bank.cand_slot[0].stored[72]$_DFF_P_

It keeps its depth (18 to 22 cells, against 17 to 23 in release 1.2), since
the rate fix adds only the handle bits, which come straight from SRAM B, and
it lost 7.6 ps of slack in the new layout. The worst hold paths at the fast
corner are input paths from s_axi_wdata into the register slave's write data
register, +4.1 ps at the worst, and one-cell hops between queue slots.


5. Unchecked
============

* Power and IR drop rest on the SRAM's stated power, and paths through an
  SRAM on its typical view.
* The DRC deck ran on 126 of the die's 630 windows in each of the three
  draws, and LVS traced metal without extracting devices.
* The rtl check left 8 of 101,322 compare points (status counter bits) to
  20,000 random cycles.
* Run O's record check compared with figures recorded before the change of
  commit 2f719dc; no whole release run was made after run P recorded them.
