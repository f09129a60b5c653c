=========================
Engineering change runs
=========================

1. Base with spare cells
========================

The base layout (base-1) is the netlist of release 1.0 laid out again with 81
groups of spare cells (Floorplan document, section 13) and with the timing ECO
stage between routing and fill. It was built by ``make finish THREADS=4`` at
commit 1146dac, and its final DEF has the SHA-256 checksum 5120f371...

The spares are added after the scan stitch. Every register lies within 21.3 um
of a group, against the rule of 25 um. A first version checked the rule right
after global placement and stopped, because some registers still lay over an
SRAM row there (27.7 um from a group, bank 0's cmpl[5]); the check now runs after
the last legalization of the place stage. The timing ECO stage found nothing to
mend::

   eco_timing: before   setup      9.9 ps  hold      8.5 ps  slew 0  cap 0  fanout 0
   eco_timing: nothing needed mending

The same stage on release 1.0's routed database gave setup +6.2 ps and hold
+6.5 ps and nothing to mend either. Since neither layout needed mending, the
stage's repair was tried once by hand on the base's routed database with the
core_clk uncertainty raised from 25 to 40 ps for setup and from 8 to 18 ps for
hold (a scratch copy of the constraints, build/eco_timing_trial)::

   eco_timing: before   setup     -5.1 ps  hold     -1.5 ps  slew 0  cap 0  fanout 0
   eco_timing: 869 cells added, 0 resized (0 sizes taken back for want of room), 1709 nets rerouted
   eco_timing: after    setup     -3.8 ps  hold      2.7 ps  slew 0  cap 0  fanout 0

The 869 cells were 817 hold delay cells and 52 buffers. A comparison of the
two DEFs found no start cell moved, resized or removed, and the router left no
violation. Hold was mended, but setup only in part: with every start cell
locked, the setup repair could add buffers but found no size that fitted, and
the stage ends with the misses that remain in its report without stopping the
flow; sign-off then judges them. The router left no violation and no unrouted
net.

Run H, the whole sign-off run of the base with the release bars (``signoff run
signoff/tx_sched.toml --release -j 8`` on a clean checkout of commit 1146dac
over that build, 37.9 minutes), ended in ``SIGNOFF PASS tx_sched: 29 passed``,
with the record of release 1.0 within its 2%. A first attempt of the same run
ended after its power check without a verdict, when the machine's
out-of-memory killer stopped a Python process of 11 GB while other work ran
beside it; it is not counted. Excerpt of run H::

   PASS  equiv        6 of 6 items passed, 315 s
   PASS  slack        36 of 36 items passed, 856 s
   PASS  gatesim      22 of 22 items passed, 1603 s
   PASS  rtl          7 of 7 items passed, 1614 s
   PASS  mutants      2 of 2 items passed, 2176 s
   PASS  drc          3 of 3 items passed, 2180 s
   PASS  ir           2 of 2 items passed, 2248 s
   PASS  clocks       16 of 16 items passed, 2277 s
   PASS  record       22 of 22 items passed, 0 s
   figures: power_mw=236.42 setup_slack_ns=0.010721 hold_slack_ns=0.006737 die_area_um2=66824
   SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The spares cost little: setup at SS fell from +11.8 to +10.7 ps, hold at FF
stayed at +6.7 ps, and the clock skew rose from 37.3 to 42.8 ps and the port
register skew from 8.8 to 19.4 ps (limit 42.55 ps), since the tree was built
again around the new cells.

The spread of the row merge stations was read on this layout with
scripts/row_merge_spread.py (Floorplan document, section 12). It follows the
stations' sources and loads, and no placement region was added.

2. Functional ECO on release 1.0
================================

``make eco-function`` rebuilt release 1.0's database from the files of commit
e24edca (``make release-1.0-layout``, final DEF 08feea7b..., the signed-off
one), synthesized the patched RTL (130,695 cells against 130,576), and ran
scripts/eco_diff.py, flow/eco_function.tcl, the timing ECO and the fill. The
difference script simulated both netlists on 65,536 random vectors (seed 1,
with seeds 2 to 4 searching for further changed endpoints) and found five
changed endpoints::

   u_axi_regs.s_axi_rdata[0]$_DFFE_PP_ D      differs on 24 vectors
   u_axi_regs.s_axi_rdata[3]$_DFFE_PP_ D      differs on 15 vectors; reads a new leaf
   u_axi_regs.r_spare_data[0]$_DFFE_PP_ D     differs on 4 vectors
   u_axi_regs.r_spare_data[3]$_DFFE_PP_ D     reads a new leaf
   u_core_status.grant_held$_SDFFE_PP0P_ D    new; reads a new leaf

From the difference script to the GDS the ECO took about 3.5 minutes: the
script 1 minute, the apply stage 11 s, the timing ECO 13 s, the fill 17 s and
the GDS merge 1.5 minutes. Its run on release 1.0's own synthesized netlist found no changed endpoint. The
patch has 62 logic cells and the new scan flop, creates 63 nets and reuses 84
nets of the start database. Synthesis rebuilt the read multiplexer, so about 50
of the cells serve s_axi_rdata[0]. The new cells were placed at the centre of the
cells that they join and legalized with every start cell locked. The new flop
joined the chain ahead of bank 5's ops_since_probe[2], 5.4 um away, on that flop's
leaf clock net. The stage took 10 s to its report (17 s in the first build), and 154 nets
were rerouted.

scripts/layers_changed.py compared release 1.0's final DEF with the ECO's. M1
wires are unchanged, and the cells' new pins took VIA12s:

.. code-block:: text

   layer        nets  changed
   M1             49        0
   M2         155622      164
   M3         148043      163
   M4          59606      127
   M5          27097       62
   M6          14797       32
   M7           6431       14
   V1         155513      157

The table below gives the distance from each kind of new cell to its farthest
load (eco_function_cells.rpt). The cells of the grant_held term lie between the
grant ports on the west edge and the register block in the north-east, so their
loads are far.

=======================================  =====  =====================
Cells                                    Count  Farthest load (um)
=======================================  =====  =====================
All new cells                            63     16.4 mean, 118.3 most
grant_held flop                          1      67.0
Inverters of the grant_held term         2      114.0 and 118.3
=======================================  =====  =====================

The timing ECO then found nothing to mend (setup +6.2 ps, hold +6.5 ps on the
flow's extraction, as before the change). Sign-off checks of this layout ran
with ``--only frozen,equiv,slack,electrical,placement,routing``
(signoff/tx_sched_eco_function.toml, -j 4) on the layout that the same patch
gave before the three further draws were added; the patch file is identical.
All six passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 81 s
   PASS  frozen       3 of 3 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  slack        36 of 36 items passed, 874 s
   PASS  routing      6 of 6 items passed, 1008 s
   figures: setup_slack_ns=0.011835 hold_slack_ns=0.007069

The frozen check, with keep = placement, pins and outline against release
1.0's final DEF, found 0 changes of placement, pins and outline, with 63 cells
added, none removed, resized or moved, and 164 nets rerouted. The fill that the
stage took out and put back is not counted. The equivalence check proved the
ECO's netlist equal to the patched RTL's synthesized netlist. The slack at each
corner against release 1.0 (run E) is below.

==============  ==============  ==============
Slack (ps)      Release 1.0     Functional ECO
==============  ==============  ==============
Setup SS        +11.8           +11.8
Setup TT        +117.0          +117.3
Setup FF        +170.7          +170.5
Hold SS         +26.0           +26.0
Hold TT         +15.0           +15.0
Hold FF         +6.7            +7.1
==============  ==============  ==============

Later, ``make signoff-eco-function`` ran the logic, timing, layout and project
groups on the layout built from the present files (35.4 minutes, -j 8). All 21
checks of the first three groups passed, with the same slacks, 237.6 mW and
1.36% of IR drop, and rtl left 7 of 111,426 points to random cycles. The
project group failed as it must under ``--only``: its goals need the bench's
figures, and runs/signoff.csv has no row for this configuration. The target now
leaves that group out. The scan shift then passed through all 16 chains of the
ECO's netlist, with the new flop on one of them. The bench, gate-level runs,
mutants, DRC and LVS of this configuration were not run, since the functional
ECO is not released.

The ten worst setup and hold paths of each corner (``make worst-paths`` on
that run's netlist and parasitics) are below. They are the paths of release
1.0: no new cell is on any of them.

.. code-block:: text

   SS setup: slack (ps), cells, startpoint -> endpoint
       11.8   20  bank_row[13].u_bank.u_sram_a.u_macro  ->  bank_row[13].u_bank.cand_slot[0].stored[55]$_DFF_P_
       12.5   19  bank_row[13].u_bank.u_sram_a.u_macro  ->  bank_row[13].u_bank.cand_slot[0].stored[57]$_DFF_P_
       13.1   11  grant1_valid  ->  u_grant_intake.skid[1][1][11]$_DFFE_PP_
       14.1   22  bank_row[12].u_bank.u_sram_a.u_macro  ->  bank_row[12].u_bank.cand_slot[0].stored[58]$_DFF_P_
       14.1   10  grant1_valid  ->  u_grant_intake.skid[1][1][22]$_DFFE_PP_
       14.8   21  bank_row[12].u_bank.u_sram_a.u_macro  ->  bank_row[12].u_bank.cand_slot[0].stored[54]$_DFF_P_
       15.2   10  grant1_valid  ->  u_grant_intake.skid[1][1][27]$_DFFE_PP_
       15.2   11  grant1_valid  ->  u_grant_intake.skid[1][1][7]$_DFFE_PP_
       15.6   10  grant1_valid  ->  u_grant_intake.skid[1][1][19]$_DFFE_PP_
       15.6   11  grant1_valid  ->  u_grant_intake.skid[1][1][12]$_DFFE_PP_
   SS hold: slack (ps), cells, startpoint -> endpoint
       26.0    1  bank_row[10].u_bank.setup_read_pointer$_SDFF_PP0_  ->  bank_row[10].u_bank.op_offset[23]$_SDFF_PP0_
       26.2    1  u_rank_list.wb_credits[13][3]$_SDFF_PP1_  ->  u_rank_list.wb[7]$_DFFE_PP_
       27.2    1  bank_row[14].u_bank.wb_slot_entry[3].stored[27]$_DFF_P_  ->  bank_row[14].u_bank.probe_pending[1]$_SDFF_PP0_
       27.2    1  bank_row[14].u_bank.defer_slot[6].stored[5]$_DFF_P_  ->  bank_row[14].u_bank.defer_count[0]$_SDFF_PP0_
       27.9    1  bank_row[14].u_bank.setup_turn$_SDFFE_PP0P_  ->  bank_row[15].u_bank.defer_slot[7].stored[3]$_DFF_P_
       28.0    1  bank_row[0].u_bank.grant_slot[9].stored[34]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[14].stored[29]$_DFF_P_
       28.1    1  bank_row[12].u_bank.defer_slot[1].stored[6]$_DFF_P_  ->  bank_row[12].u_bank.defer_write_pointer[0]$_SDFF_PP0_
       28.4    1  bank_row[11].u_bank.grant_slot[11].stored[4]$_DFF_P_  ->  bank_row[11].u_bank.grant_slot[10].stored[4]$_DFF_P_
       28.4    1  bank_row[14].u_bank.grant_slot[1].stored[3]$_DFF_P_  ->  bank_row[14].u_bank.grant_slot[2].stored[20]$_DFF_P_
       28.5    1  bank_row[0].u_bank.wb_slot_entry[0].stored[13]$_DFF_P_  ->  bank_row[0].u_bank.wb_slot_entry[3].stored[13]$_DFF_P_
   TT setup: slack (ps), cells, startpoint -> endpoint
      117.8   11  setup_valid  ->  u_setup_cmpl.skid[1][36]$_DFFE_PP_
      117.9   11  setup_valid  ->  u_setup_cmpl.skid[1][38]$_DFFE_PP_
      120.2   11  setup_valid  ->  u_setup_cmpl.skid[1][70]$_DFFE_PP_
      120.2   11  setup_valid  ->  u_setup_cmpl.skid[1][0]$_DFFE_PP_
      120.5   12  setup_valid  ->  u_setup_cmpl.skid[1][51]$_DFFE_PP_
      120.9   12  setup_valid  ->  u_setup_cmpl.skid[1][46]$_DFFE_PP_
      120.9   11  setup_valid  ->  u_setup_cmpl.skid[1][19]$_DFFE_PP_
      121.1   11  setup_valid  ->  u_setup_cmpl.skid[1][8]$_DFFE_PP_
      121.2   12  setup_valid  ->  u_setup_cmpl.skid[1][56]$_DFFE_PP_
      121.6   12  setup_valid  ->  u_setup_cmpl.skid[1][60]$_DFFE_PP_
   TT hold: slack (ps), cells, startpoint -> endpoint
       15.0    1  bank_row[14].u_bank.defer_slot[6].stored[5]$_DFF_P_  ->  bank_row[14].u_bank.defer_count[0]$_SDFF_PP0_
       15.0    1  bank_row[0].u_bank.grant_slot[9].stored[34]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[14].stored[29]$_DFF_P_
       15.0    1  bank_row[14].u_bank.setup_turn$_SDFFE_PP0P_  ->  bank_row[15].u_bank.defer_slot[7].stored[3]$_DFF_P_
       15.4    1  bank_row[14].u_bank.grant_slot[1].stored[3]$_DFF_P_  ->  bank_row[14].u_bank.grant_slot[2].stored[20]$_DFF_P_
       15.5    4  s_axi_wdata[12]  ->  u_axi_regs.w_data[12]$_DFFE_PP_
       15.5    4  s_axi_wdata[13]  ->  u_axi_regs.w_data[13]$_DFFE_PP_
       15.5    1  bank_row[11].u_bank.grant_slot[11].stored[4]$_DFF_P_  ->  bank_row[11].u_bank.grant_slot[10].stored[4]$_DFF_P_
       15.6    1  bank_row[10].u_bank.defer_slot[3].stored[3]$_DFF_P_  ->  bank_row[10].u_bank.defer_slot[0].stored[3]$_DFF_P_
       15.6    1  bank_row[0].u_bank.wb_slot_entry[0].stored[13]$_DFF_P_  ->  bank_row[0].u_bank.wb_slot_entry[3].stored[13]$_DFF_P_
       16.0    1  bank_row[12].u_bank.defer_slot[1].stored[6]$_DFF_P_  ->  bank_row[12].u_bank.defer_write_pointer[0]$_SDFF_PP0_
   FF setup: slack (ps), cells, startpoint -> endpoint
      170.5   11  setup_valid  ->  u_setup_cmpl.skid[1][38]$_DFFE_PP_
      170.9   11  setup_valid  ->  u_setup_cmpl.skid[1][36]$_DFFE_PP_
      171.6   11  setup_valid  ->  u_setup_cmpl.skid[1][0]$_DFFE_PP_
      172.5   11  setup_valid  ->  u_setup_cmpl.skid[1][70]$_DFFE_PP_
      173.0   12  setup_valid  ->  u_setup_cmpl.skid[1][56]$_DFFE_PP_
      173.1   12  setup_valid  ->  u_setup_cmpl.skid[1][51]$_DFFE_PP_
      173.3   11  setup_valid  ->  u_setup_cmpl.skid[1][19]$_DFFE_PP_
      173.4   12  setup_valid  ->  u_setup_cmpl.skid[1][60]$_DFFE_PP_
      173.5   12  setup_valid  ->  u_setup_cmpl.skid[1][46]$_DFFE_PP_
      173.5   11  setup_valid  ->  u_setup_cmpl.skid[1][32]$_DFFE_PP_
   FF hold: slack (ps), cells, startpoint -> endpoint
        7.1    4  s_axi_wdata[13]  ->  u_axi_regs.w_data[13]$_DFFE_PP_
        7.2    4  s_axi_wdata[12]  ->  u_axi_regs.w_data[12]$_DFFE_PP_
        7.7    4  s_axi_wdata[2]  ->  u_axi_regs.w_data[2]$_DFFE_PP_
        8.9    1  bank_row[14].u_bank.setup_turn$_SDFFE_PP0P_  ->  bank_row[15].u_bank.defer_slot[7].stored[3]$_DFF_P_
        9.1    1  bank_row[0].u_bank.grant_slot[9].stored[34]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[14].stored[29]$_DFF_P_
        9.3    1  bank_row[14].u_bank.defer_slot[6].stored[5]$_DFF_P_  ->  bank_row[14].u_bank.defer_count[0]$_SDFF_PP0_
        9.3    1  bank_row[14].u_bank.grant_slot[1].stored[3]$_DFF_P_  ->  bank_row[14].u_bank.grant_slot[2].stored[20]$_DFF_P_
        9.3    4  s_axi_wstrb[1]  ->  u_axi_regs.w_strobe[1]$_DFFE_PP_
        9.4    1  bank_row[0].u_bank.wb_slot_entry[0].stored[13]$_DFF_P_  ->  bank_row[0].u_bank.wb_slot_entry[3].stored[13]$_DFF_P_
        9.4    3  s_axi_wdata[8]  ->  u_axi_regs.w_data[8]$_DFFE_PP_

A review of the flow found that one random draw can miss a change that few
inputs reach (Design review, row E1): with seed 52 alone, r_spare_data[0] was
not listed and the patch check still passed. The three further draws were added,
and with them seed 52 lists all five endpoints. The sign-off equivalence check
remains the proof.

3. Metal-only ECO on the base, release 1.1
==========================================

``make eco-metal`` maps the gate list eco/status_grant_held_spares.tcl onto the
base's spares and reroutes the nets that they join. The grant_held term takes
four gates and a spare flop, the register decode of VERSION and STATUS eight,
the read loads five and the four data registers an AO22 each, whose B inputs
both take the old data net so that it acts as an OR. The spares used and the
ones left are below.

==============  ====  ====
Kind            Used  Left
==============  ====  ====
Inverter        1     161
Buffer          0     162
NAND2           7     155
NOR2            6     156
AND2            4     77
OR2             1     80
AOI21           0     81
OAI21           1     80
AOI22           1     80
OAI22           0     81
Multiplexer     4     77
Tie high        0     81
Scan flop       1     80
All             26    1,432
==============  ====  ====

Each spare was taken as the nearest free one of its kind to the centre of what
it joins. A group holds one AND2 and one AO22, so four of each came from four
groups, and the farthest pin that a used spare joins is 93.8 um away (the OR2
of the grant_held term, to the init_done branch). The flop joined chain 8 ahead
of bank 5's cmpl[0], 0.7 um away, on leaf clknet_leaf_581_core_clk. The stage
took about 1.5 minutes, of which the reroute of 62 nets took 11 s, with no
router violation. The flow's worst slacks stayed at setup +9.9 ps and hold +8.5
ps; the worst setup path through the new nets has +233.7 ps at SS, and the worst
hold path +29.7 ps at FF.

scripts/layers_changed.py compared the base's final DEF with the ECO's. M1
wires, M8 and M9 are unchanged; vias on V1 and wires on M2 to M7 changed:

.. code-block:: text

   layer        nets  changed
   M1             21        0
   M2         155045       64
   M3         148179       65
   M4          59307       56
   M5          27248       45
   M6          15134       30
   M7           6667       23
   V1         154963       63

A first configuration froze M1, and the frozen check failed with 60 changes,
new VIA12s on the pins that the change joins; a metal-only change cannot keep
M1 on this kit, since the cells' pins lie there. A trial that gave the global
router no room on M7 still changed M7 on 23 nets, whose old wires there were
taken up. The check now freezes M8 and M9, which belong to the chip's grid,
with the base layers, pins and outline. Its first version also counted four
cells as added: the TIEHI spares that the AO22s then used have no connection in
the base and are left out of its netlist. The AO22s now take the old data net on
both B inputs, and no tie cell is used.

Run I, the whole sign-off run of signoff/tx_sched_eco.toml with ``--record``
on a clean checkout of commit 2c6b698 over the base and ECO databases of the
working build (36.6 minutes), ended in ``SIGNOFF PASS tx_sched_eco: 29 passed``.
Its frozen check found no change of the base layers, pins, outline, M8 or M9,
with 0 cells added, removed, resized or moved and 65 nets rerouted, and the
ECO's own targets (none of each) passed as goals. The equivalence check proved
the ECO's netlist equal to the patched RTL's synthesized netlist (36,284
registers, 174 outputs, 2,400 SRAM inputs), and the rtl check compared it with
the patched RTL, 8 of 111,426 points resting on random cycles as before.
Excerpt::

   PASS  bench        15 of 15 items passed, 138 s
   PASS  frozen       5 of 5 items passed, 476 s
   PASS  equiv        6 of 6 items passed, 486 s
   PASS  slack        36 of 36 items passed, 949 s
   PASS  rtl          7 of 7 items passed, 1304 s
   PASS  gatesim      22 of 22 items passed, 1950 s
   PASS  mutants      2 of 2 items passed, 2177 s
   PASS  drc          3 of 3 items passed, 2187 s
   PASS  clocks       16 of 16 items passed, 2196 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: power_mw=236.42 setup_slack_ns=0.010728 hold_slack_ns=0.006737 die_area_um2=66824
   SIGNOFF PASS tx_sched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant check passed at 28 of 30 (93.3%, limit 85%). The patched
core_status.sv drew a new mutant there, bank 5's term of the setup reject sum
stuck at 0, which no run caught: no run rejected a setup in bank 5 and then
read SETUP_REJECTS. The errors run now rejects one setup and drops one grant
in every bank and expects each counter to rise by exactly one (commit
8785ae0). Copies with bank 5's reject term or drop term left out fail it with
12 errors, and run K (``signoff run signoff/tx_sched_eco.toml --only mutants``
on a clean checkout of that commit, 6.3 minutes) caught 29 of 30 (96.7%), the
one survivor being the SRAM B sweep data bit of release 1.0 (Design review,
row D19). The mutant figure is not part of the record.

The ten worst setup and hold paths of each corner (``make worst-paths`` on run
I's netlist and parasitics) are below. The new paths are not among them: the
worst setup path through the ECO's nets has +233.7 ps at SS and the worst hold
path +29.7 ps at FF on the flow's extraction.

.. code-block:: text

   SS setup: slack (ps), cells, startpoint -> endpoint
       10.7   18  bank_row[5].u_bank.u_sram_a.u_macro  ->  bank_row[5].u_bank.cand_slot[1].stored[55]$_DFF_P_
       11.0   18  bank_row[5].u_bank.u_sram_a.u_macro  ->  bank_row[5].u_bank.cand_slot[0].stored[55]$_DFF_P_
       15.2    9  setup_valid  ->  u_setup_cmpl.skid[1][64]$_DFFE_PP_
       18.4   10  setup_valid  ->  u_setup_cmpl.skid[1][45]$_DFFE_PP_
       18.5   19  bank_row[12].u_bank.u_sram_a.u_macro  ->  bank_row[12].u_bank.cand_slot[1].stored[55]$_DFF_P_
       18.6   21  bank_row[5].u_bank.u_sram_a.u_macro  ->  bank_row[5].u_bank.cand_slot[1].stored[58]$_DFF_P_
       18.6   21  bank_row[5].u_bank.u_sram_a.u_macro  ->  bank_row[5].u_bank.cand_slot[0].stored[58]$_DFF_P_
       18.7    9  setup_valid  ->  u_setup_cmpl.skid[1][49]$_DFFE_PP_
       18.9   19  bank_row[12].u_bank.u_sram_a.u_macro  ->  bank_row[12].u_bank.cand_slot[1].stored[56]$_DFF_P_
       19.4   11  setup_valid  ->  u_setup_cmpl.skid[0][21]$_DFFE_PP_
   SS hold: slack (ps), cells, startpoint -> endpoint
       23.6    1  bank_row[14].u_bank.backlog_bitmap[1]$_SDFFE_PP0P_  ->  bank_row[15].u_bank.cand_slot[1].stored[60]$_DFF_P_
       26.4    1  bank_row[6].u_bank.wb_slot_entry[0].stored[25]$_DFF_P_  ->  bank_row[6].u_bank.wb_slot_entry[2].stored[25]$_DFF_P_
       26.9    1  bank_row[0].u_bank.grant_slot[3].stored[2]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[12].stored[18]$_DFF_P_
       27.5    1  bank_row[0].u_bank.grant_slot[1].stored[6]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[2].stored[0]$_DFF_P_
       27.6    1  bank_row[0].u_bank.wb_slot_entry[2].stored[15]$_DFF_P_  ->  bank_row[0].u_bank.wb_slot_entry[0].stored[3]$_DFF_P_
       27.7    1  bank_row[0].u_bank.grant_slot[10].stored[24]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[11].stored[24]$_DFF_P_
       27.8    1  bank_row[5].u_bank.wb_slot_entry[7].stored[19]$_DFF_P_  ->  bank_row[5].u_bank.wb_slot_entry[6].stored[19]$_DFF_P_
       27.8    1  bank_row[4].u_bank.grant_slot[0].stored[26]$_DFF_P_  ->  bank_row[4].u_bank.grant_slot[1].stored[26]$_DFF_P_
       27.9    1  bank_row[4].u_bank.wb_slot_entry[7].stored[3]$_DFF_P_  ->  bank_row[4].u_bank.wb_slot_entry[6].stored[15]$_DFF_P_
       28.0    3  scan_in[3]  ->  bank_row[9].u_bank.cand_slot[0].stored[53]$_DFF_P_
   TT setup: slack (ps), cells, startpoint -> endpoint
      120.8    9  setup_valid  ->  u_setup_cmpl.skid[1][49]$_DFFE_PP_
      121.3   11  setup_valid  ->  u_setup_cmpl.skid[0][21]$_DFFE_PP_
      121.7   11  setup_valid  ->  u_setup_cmpl.skid[0][8]$_DFFE_PP_
      121.9    9  setup_valid  ->  u_setup_cmpl.skid[1][64]$_DFFE_PP_
      122.6   11  setup_valid  ->  u_setup_cmpl.skid[0][72]$_DFFE_PP_
      122.9   10  setup_valid  ->  u_setup_cmpl.skid[1][45]$_DFFE_PP_
      123.8    9  setup_valid  ->  u_setup_cmpl.skid[0][0]$_DFFE_PP_
      125.4   10  setup_valid  ->  u_setup_cmpl.skid[0][33]$_DFFE_PP_
      125.7    9  setup_valid  ->  u_setup_cmpl.skid[1][32]$_DFFE_PP_
      125.7   11  setup_valid  ->  u_setup_cmpl.skid[0][2]$_DFFE_PP_
   TT hold: slack (ps), cells, startpoint -> endpoint
       13.8    1  bank_row[6].u_bank.wb_slot_entry[0].stored[25]$_DFF_P_  ->  bank_row[6].u_bank.wb_slot_entry[2].stored[25]$_DFF_P_
       14.2    1  bank_row[0].u_bank.grant_slot[3].stored[2]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[12].stored[18]$_DFF_P_
       14.6    1  bank_row[0].u_bank.grant_slot[1].stored[6]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[2].stored[0]$_DFF_P_
       14.7    1  bank_row[0].u_bank.wb_slot_entry[2].stored[15]$_DFF_P_  ->  bank_row[0].u_bank.wb_slot_entry[0].stored[3]$_DFF_P_
       14.9    1  bank_row[4].u_bank.wb_slot_entry[7].stored[3]$_DFF_P_  ->  bank_row[4].u_bank.wb_slot_entry[6].stored[15]$_DFF_P_
       15.2    1  bank_row[5].u_bank.wb_slot_entry[7].stored[19]$_DFF_P_  ->  bank_row[5].u_bank.wb_slot_entry[6].stored[19]$_DFF_P_
       15.3    1  bank_row[15].u_bank.defer_slot[6].stored[2]$_DFF_P_  ->  bank_row[15].u_bank.defer_slot[1].stored[2]$_DFF_P_
       15.3    1  bank_row[14].u_bank.wb_slot_entry[2].stored[33]$_DFF_P_  ->  bank_row[14].u_bank.wb_slot_entry[3].stored[33]$_DFF_P_
       15.3    1  bank_row[4].u_bank.grant_slot[0].stored[26]$_DFF_P_  ->  bank_row[4].u_bank.grant_slot[1].stored[26]$_DFF_P_
       15.5    1  bank_row[14].u_bank.grant_slot[8].stored[36]$_DFF_P_  ->  bank_row[14].u_bank.grant_slot[11].stored[35]$_DFF_P_
   FF setup: slack (ps), cells, startpoint -> endpoint
      176.1    9  setup_valid  ->  u_setup_cmpl.skid[1][49]$_DFFE_PP_
      176.1   11  setup_valid  ->  u_setup_cmpl.skid[0][21]$_DFFE_PP_
      176.5   11  setup_valid  ->  u_setup_cmpl.skid[0][8]$_DFFE_PP_
      176.8   11  setup_valid  ->  u_setup_cmpl.skid[0][72]$_DFFE_PP_
      177.1    9  setup_valid  ->  u_setup_cmpl.skid[0][0]$_DFFE_PP_
      178.5   10  setup_valid  ->  u_setup_cmpl.skid[0][33]$_DFFE_PP_
      178.8   11  setup_valid  ->  u_setup_cmpl.skid[0][2]$_DFFE_PP_
      179.0   10  setup_valid  ->  u_setup_cmpl.skid[0][39]$_DFFE_PP_
      179.1   11  setup_valid  ->  u_setup_cmpl.skid[0][66]$_DFFE_PP_
      179.1   10  setup_valid  ->  u_setup_cmpl.skid[0][52]$_DFFE_PP_
   FF hold: slack (ps), cells, startpoint -> endpoint
        6.7    1  bank_row[13].u_bank.cand_slot[1].stored[18]$_DFF_P_  ->  bank_row[13].u_bank.wb_slot_entry[6].stored[15]$_DFF_P_
        8.2    1  bank_row[6].u_bank.wb_slot_entry[0].stored[25]$_DFF_P_  ->  bank_row[6].u_bank.wb_slot_entry[2].stored[25]$_DFF_P_
        8.5    1  bank_row[0].u_bank.grant_slot[3].stored[2]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[12].stored[18]$_DFF_P_
        8.6    1  bank_row[0].u_bank.grant_slot[1].stored[6]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[2].stored[0]$_DFF_P_
        8.6    1  bank_row[0].u_bank.wb_slot_entry[2].stored[15]$_DFF_P_  ->  bank_row[0].u_bank.wb_slot_entry[0].stored[3]$_DFF_P_
        8.7    4  s_axi_wdata[3]  ->  u_axi_regs.w_data[3]$_DFFE_PP_
        8.8    1  bank_row[4].u_bank.wb_slot_entry[7].stored[3]$_DFF_P_  ->  bank_row[4].u_bank.wb_slot_entry[6].stored[15]$_DFF_P_
        9.1    1  bank_row[5].u_bank.wb_slot_entry[7].stored[19]$_DFF_P_  ->  bank_row[5].u_bank.wb_slot_entry[6].stored[19]$_DFF_P_
        9.2    1  u_transmit.g_queue[1].slot_data[34]$_DFF_P_  ->  u_transmit.g_queue[1].slot_data[26]$_DFF_P_
        9.2    1  bank_row[3].u_bank.setup_slot[1].stored[69]$_DFF_P_  ->  bank_row[3].u_bank.setup_slot[0].stored[70]$_DFF_P_

