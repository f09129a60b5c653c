=======================
Sign-off of release 1.2
=======================

1. Runs
=======

``make signoff`` ran in a clean clone of commit 231aefc with an empty build
folder (``THREADS=4``, ``SIGNOFF_THREADS=8``). It built the layout (final DEF
38054265..., the same as the working build and a second clean clone), ran the
whole sign-off with the release bars (run M) and again with ``--record``
(run N), then the project's own checks of the same layout, two more DRC draws
and the worst paths. The figures of runs/signoff.csv that run M compared with
came from a run with ``--record`` on the groups that give them (bench, size,
placement, routing, power, slack, constrained, exceptions, goals) in a clean
clone of commit 65020f1, whose layout files are those of 231aefc, and commit
231aefc holds them. The CI run of commit 4dced92 ran beside the release runs.

===  ==========  ==========  =======  =========================================================
Run  Commit      Options     Minutes  Verdict
===  ==========  ==========  =======  =========================================================
M    231aefc     --release   44.5     SIGNOFF PASS tx_sched, 29 passed
N    231aefc     --record    41.5     SIGNOFF PASS tx_sched, 28 passed (record not applicable)
===  ==========  ==========  =======  =========================================================

2. Excerpts
===========

Run M::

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

Run N ended as run M, with the record check not applicable: it wrote the 20
figures of runs/signoff.csv, which came out equal to the committed ones, so
the file did not change::

   PASS  rtl          7 of 7 items passed, 1256 s
   PASS  gatesim      22 of 22 items passed, 2142 s
   PASS  drc          3 of 3 items passed, 2459 s
   PASS  mutants      2 of 2 items passed, 2487 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tx_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks and the two DRC draws that followed::

   SCAN SHIFT PASS
   RESET XCHECK PASS: cycles -4 to 799
   report_clocks: PASS slow corner, every clock has sinks
   report_clocks: PASS fast corner, every clock has sinks
   bus_plan: PASS 42 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff, checked; a LEF with a renamed pin was rejected
   drc --seed 2:  PASS  drc  3 of 3 items passed, 733 s (126 of 630 windows)
   drc --seed 3:  PASS  drc  3 of 3 items passed, 649 s (126 of 630 windows)
   signoff: sign-off runs and own checks passed

The whole make signoff took 121.8 minutes, of which runs M and N took 44.5
and 41.5 minutes and the two DRC draws 23.

3. Worst paths
==============

``make worst-paths`` timed the netlist and parasitics that run M exported in
OpenSTA at each corner with the functional constraints. The ten worst setup
and hold endpoints are below, with slack in ps and the cells on the path.

::

   SS setup: slack (ps), cells, startpoint -> endpoint
       23.0   20  bank_row[13].u_bank.u_sram_b.u_macro  ->  bank_row[13].u_bank.cand_slot[0].stored[53]$_DFF_P_
       23.0   20  bank_row[7].u_bank.u_sram_a.u_macro  ->  bank_row[7].u_bank.cand_slot[0].stored[54]$_DFF_P_
       24.8   20  bank_row[13].u_bank.u_sram_b.u_macro  ->  bank_row[13].u_bank.cand_slot[1].stored[53]$_DFF_P_
       25.0   22  bank_row[4].u_bank.u_sram_b.u_macro  ->  bank_row[4].u_bank.cand_slot[1].stored[53]$_DFF_P_
       25.7   17  bank_row[3].u_bank.u_sram_a.u_macro  ->  bank_row[3].u_bank.cand_slot[0].stored[55]$_DFF_P_
       25.9   20  bank_row[13].u_bank.u_sram_b.u_macro  ->  bank_row[13].u_bank.cand_slot[0].stored[56]$_DFF_P_
       26.6   20  bank_row[7].u_bank.u_sram_a.u_macro  ->  bank_row[7].u_bank.cand_slot[1].stored[54]$_DFF_P_
       27.0   23  bank_row[4].u_bank.u_sram_b.u_macro  ->  bank_row[4].u_bank.cand_slot[1].stored[58]$_DFF_P_
       27.2    9  setup_valid  ->  u_setup_cmpl.skid[0][23]$_DFFE_PP_
       27.3    9  setup_valid  ->  u_setup_cmpl.skid[0][21]$_DFFE_PP_
   SS hold: slack (ps), cells, startpoint -> endpoint
       27.9    1  u_setup_cmpl.head[7]$_DFFE_PP_  ->  u_setup_cmpl.head[13]$_DFFE_PP_
       27.9    1  bank_row[13].u_bank.cand_slot[0].stored[50]$_DFF_P_  ->  bank_row[13].u_bank.cand_slot[1].stored[50]$_DFF_P_
       28.2    1  u_setup_cmpl.head[13]$_DFFE_PP_  ->  u_setup_cmpl.skid[0][8]$_DFFE_PP_
       28.4    1  u_setup_cmpl.head[25]$_DFFE_PP_  ->  u_setup_cmpl.head[4]$_DFFE_PP_
       28.6    1  bank_row[2].u_bank.grant_slot[6].stored[3]$_DFF_P_  ->  bank_row[2].u_bank.grant_slot[7].stored[3]$_DFF_P_
       29.1    1  bank_row[9].u_bank.grant_slot[13].stored[13]$_DFF_P_  ->  bank_row[9].u_bank.grant_slot[12].stored[33]$_DFF_P_
       29.3    1  u_setup_cmpl.head[22]$_DFFE_PP_  ->  u_setup_cmpl.head[21]$_DFFE_PP_
       29.3    1  u_setup_cmpl.head[28]$_DFFE_PP_  ->  u_setup_cmpl.head[2]$_DFFE_PP_
       29.4    1  u_rank_list.wb[69]$_DFFE_PP_  ->  bank_row[7].u_bank.wb_slot_entry[2].stored[15]$_DFF_P_
       29.6    1  bank_row[11].u_bank.grant_slot[5].stored[37]$_DFF_P_  ->  bank_row[11].u_bank.grant_slot[7].stored[11]$_DFF_P_
   TT setup: slack (ps), cells, startpoint -> endpoint
      125.2    9  setup_valid  ->  u_setup_cmpl.skid[0][23]$_DFFE_PP_
      126.0    9  setup_valid  ->  u_setup_cmpl.skid[0][21]$_DFFE_PP_
      128.2    7  setup_valid  ->  u_setup_cmpl.skid[0][1]$_DFFE_PP_
      129.2    7  setup_valid  ->  u_setup_cmpl.skid[0][2]$_DFFE_PP_
      129.3    7  setup_valid  ->  u_setup_cmpl.skid[0][22]$_DFFE_PP_
      134.7    9  setup_valid  ->  u_setup_cmpl.skid[0][46]$_DFFE_PP_
      135.1    9  setup_valid  ->  u_setup_cmpl.skid[1][66]$_DFFE_PP_
      135.8    7  setup_valid  ->  u_setup_cmpl.setup_ready$_DFF_P_
      136.2    8  setup_valid  ->  u_setup_cmpl.skid[1][54]$_DFFE_PP_
      136.6    9  setup_valid  ->  u_setup_cmpl.skid[0][31]$_DFFE_PP_
   TT hold: slack (ps), cells, startpoint -> endpoint
       15.3    1  bank_row[2].u_bank.grant_slot[6].stored[3]$_DFF_P_  ->  bank_row[2].u_bank.grant_slot[7].stored[3]$_DFF_P_
       16.0    1  bank_row[13].u_bank.cand_slot[0].stored[50]$_DFF_P_  ->  bank_row[13].u_bank.cand_slot[1].stored[50]$_DFF_P_
       16.0    1  u_setup_cmpl.head[7]$_DFFE_PP_  ->  u_setup_cmpl.head[13]$_DFFE_PP_
       16.1    1  bank_row[15].u_bank.defer_slot[7].stored[1]$_DFF_P_  ->  bank_row[15].u_bank.probe_pending[0]$_DFF_P_
       16.2    1  u_setup_cmpl.head[13]$_DFFE_PP_  ->  u_setup_cmpl.skid[0][8]$_DFFE_PP_
       16.3    1  bank_row[9].u_bank.grant_slot[13].stored[13]$_DFF_P_  ->  bank_row[9].u_bank.grant_slot[12].stored[33]$_DFF_P_
       16.4    1  bank_row[4].u_bank.defer_slot[2].stored[2]$_DFF_P_  ->  bank_row[4].u_bank.defer_slot[3].stored[2]$_DFF_P_
       16.4    1  bank_row[7].u_bank.grant_slot[14].stored[21]$_DFF_P_  ->  bank_row[7].u_bank.grant_slot[15].stored[12]$_DFF_P_
       16.6    1  bank_row[0].u_bank.grant_slot[8].stored[18]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[8].stored[22]$_DFF_P_
       16.6    1  bank_row[11].u_bank.defer_slot[7].stored[5]$_DFF_P_  ->  bank_row[11].u_bank.defer_slot[0].stored[5]$_DFF_P_
   FF setup: slack (ps), cells, startpoint -> endpoint
      178.2    9  setup_valid  ->  u_setup_cmpl.skid[0][21]$_DFFE_PP_
      178.8    9  setup_valid  ->  u_setup_cmpl.skid[0][23]$_DFFE_PP_
      182.4    7  setup_valid  ->  u_setup_cmpl.skid[0][1]$_DFFE_PP_
      183.0    7  setup_valid  ->  u_setup_cmpl.skid[0][22]$_DFFE_PP_
      183.3    7  setup_valid  ->  u_setup_cmpl.skid[0][2]$_DFFE_PP_
      184.6    9  setup_valid  ->  u_setup_cmpl.skid[1][66]$_DFFE_PP_
      185.7    8  setup_valid  ->  u_setup_cmpl.skid[1][54]$_DFFE_PP_
      186.7    9  setup_valid  ->  u_setup_cmpl.skid[0][46]$_DFFE_PP_
      187.3    9  setup_valid  ->  u_setup_cmpl.skid[0][16]$_DFFE_PP_
      188.0    9  setup_valid  ->  u_setup_cmpl.skid[0][41]$_DFFE_PP_
   FF hold: slack (ps), cells, startpoint -> endpoint
        9.1    1  bank_row[2].u_bank.grant_slot[6].stored[3]$_DFF_P_  ->  bank_row[2].u_bank.grant_slot[7].stored[3]$_DFF_P_
        9.2    1  bank_row[13].u_bank.cand_slot[0].stored[50]$_DFF_P_  ->  bank_row[13].u_bank.cand_slot[1].stored[50]$_DFF_P_
        9.6    1  bank_row[15].u_bank.defer_slot[7].stored[1]$_DFF_P_  ->  bank_row[15].u_bank.probe_pending[0]$_DFF_P_
       10.0    1  bank_row[11].u_bank.grant_slot[5].stored[37]$_DFF_P_  ->  bank_row[11].u_bank.grant_slot[7].stored[11]$_DFF_P_
       10.0    1  bank_row[9].u_bank.grant_slot[13].stored[13]$_DFF_P_  ->  bank_row[9].u_bank.grant_slot[12].stored[33]$_DFF_P_
       10.0    1  bank_row[8].u_bank.wb_slot_entry[1].stored[30]$_DFF_P_  ->  bank_row[8].u_bank.wb_slot_entry[3].stored[9]$_DFF_P_
       10.0    1  bank_row[7].u_bank.grant_slot[14].stored[21]$_DFF_P_  ->  bank_row[7].u_bank.grant_slot[15].stored[12]$_DFF_P_
       10.0    1  bank_row[4].u_bank.defer_slot[2].stored[2]$_DFF_P_  ->  bank_row[4].u_bank.defer_slot[3].stored[2]$_DFF_P_
       10.1    1  bank_row[5].u_bank.grant_slot[14].stored[16]$_DFF_P_  ->  bank_row[5].u_bank.grant_slot[13].stored[26]$_DFF_P_
       10.2    1  u_setup_cmpl.head[7]$_DFFE_PP_  ->  u_setup_cmpl.head[13]$_DFFE_PP_

At the slow corner the worst setup paths run from an SRAM read into the
candidate queue of banks 3, 4, 7 and 13, as in release 1.1, and from
setup_valid into the setup skid buffer. The list heads, which the backlog
lists put on the read-to-write path (Specification, section 9.2), are not
among the ten. The worst hold paths are one-cell hops from a queue slot to
the next flop of its scan chain, with +9.1 ps at the fast corner.

4. Unchecked
============

* Power and IR drop rest on the SRAM's stated power, and paths through an
  SRAM on its typical view.
* The DRC deck ran on 126 of the die's 630 windows in each of the three
  draws, and LVS traced metal without extracting devices.
* The rtl check left 6 of 97,746 compare points (status counter bits) to
  20,000 random cycles.
