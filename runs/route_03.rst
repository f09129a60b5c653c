=================================
Third routed layout of tx_sched
=================================

1. Netlist
==========

The RTL of commit 1034879 deepens the grant queue to 16 and the write-back
queue to 8 a bank, passes every completion through the store, and sets
RANK_ENTRIES to 32 (Workload rate at each list size). Synthesis gave 130,576
cells and 36,283 registers against 114,708 cells at 48 entries before. The
outline stays as frozen (die 365.58 x 182.79 um, core 64,474 um2).

2. Runs
=======

Every run below is ``make finish THREADS=4`` from synthesis to GDS, each in
about 7 minutes. Slacks are the flow's own, after extraction, at the slow
corner (setup) and the worse of the two corners (hold).

.. table:: Runs on the new netlist

   =======  ===========================================  =========  ========  ============
   Run      Change                                       Setup      Hold      Cells
   =======  ===========================================  =========  ========  ============
   rate-1   flow of commit 17c3637 unchanged             -21.2 ps   +6.4 ps   --
   rate-2   SRAM clock fed from the nearby gate that      -25.4 ps   +7.3 ps   --
            brings it nearest a set lead
   rate-3   the same over the tree's buffers              -45.2 ps   +6.5 ps   --
   rate-4   the earliest gate of the SRAM's own bank      +10.6 ps   +7.0 ps   --
   route-4  rate-4 with the scan chains ordered after     +6.2 ps    +6.5 ps   152,609
            the tree and a hold margin of 6 ps
   =======  ===========================================  =========  ========  ============

Rate-1 missed setup on the read paths of SRAM A and B of bank 13 into its
candidate queue, by up to 21.2 ps::

   372.3  372.3   clock network delay (propagated)
   239.8  612.1 ^ bank_row[13].u_bank.u_sram_a.u_macro/rd_out[26] (fakeram_256x64)
          1141.8   data arrival time
   304.0 1155.0   clock network delay (propagated)
          -21.2   slack (VIOLATED)

The SRAM's clock buffer hung on the clock net of the nearest clock gate, which
sat on a late branch, so the SRAM was clocked 68 ps after the flops that
capture its read data. The logic of the path (20 cells) is that of the frozen
RTL. Rate-2 and rate-3 picked the feed by its estimated arrival among the
nearest gates and then the nearest tree buffers. The estimate used the
placement parasitics and the buffer's delay from its first feed, which missed
by up to 83 ps, and the worst SRAMs came out later still (374.8 ps). Rate-4
feeds each SRAM's buffer from the clock gate of its own bank that the tree
reaches first, with no estimate. At the slow corner the SRAMs then lead the
mean register arrival by 44 ps (make report-clocks on route-4)::

   Clock      Sinks        Count      Min     Mean      Max   Spread
   core_clk   registers    36098    315.7    332.7    355.2     39.5
   core_clk   SRAMs           32    243.6    288.5    317.8     74.2

Route-4 adds the scan chain order after the tree and the hold margin of 6 ps
(Scan chain order and hold cells of tx_sched). The chains kept 32,900 of their
36,267 hops on one leaf net, and hold repair left 2,419 delay cells after
routing, 818 on scan hops and 1,601 on functional paths (make
report-hold-cells). The flow's setup slack fell from +10.6 to +6.2 ps, again
on bank 13's SRAM reads.

3. Layout
=========

Route-4 routed with no router violation and no unrouted net (make
check-route). A clean checkout of commit c08f7fd built the same final DEF. Cells
and SRAMs cover 73.7% of the core after placement and 74.7% after routing
(make report-cells), against 69.9% for route-3.

4. Sign-off paths
=================

The tables below list the ten worst setup and hold endpoints at each corner
of route-4 in functional mode, with the number of cells on the data path.
``make worst-paths`` timed the netlist and the parasitics that run E exported
in OpenSTA with the functional constraints. Its worst slack at each corner
equals run E's within 0.3 ps (FF setup: 170.5 against 170.7 ps). The slow
corner's setup is set by the SRAM reads of banks 12, 13 and 15 into their
candidate queues, through 19 to 22 cells, and the fast corner's hold by the
AXI write data inputs and one-cell paths between neighbouring queue entries.

::

   SS setup: slack (ps), cells, startpoint -> endpoint
       11.8   20  bank_row[13].u_bank.u_sram_a.u_macro  ->  bank_row[13].u_bank.cand_slot[0].stored[55]$_DFF_P_
       12.5   19  bank_row[13].u_bank.u_sram_a.u_macro  ->  bank_row[13].u_bank.cand_slot[0].stored[57]$_DFF_P_
       14.1   22  bank_row[12].u_bank.u_sram_a.u_macro  ->  bank_row[12].u_bank.cand_slot[0].stored[58]$_DFF_P_
       14.8   21  bank_row[12].u_bank.u_sram_a.u_macro  ->  bank_row[12].u_bank.cand_slot[0].stored[54]$_DFF_P_
       15.8   11  setup_valid  ->  u_setup_cmpl.skid[1][38]$_DFFE_PP_
       16.2   11  setup_valid  ->  u_setup_cmpl.skid[1][36]$_DFFE_PP_
       16.6   19  bank_row[12].u_bank.u_sram_a.u_macro  ->  bank_row[12].u_bank.cand_slot[0].stored[55]$_DFF_P_
       16.8   22  bank_row[12].u_bank.u_sram_a.u_macro  ->  bank_row[12].u_bank.cand_slot[1].stored[58]$_DFF_P_
       17.1   21  bank_row[12].u_bank.u_sram_a.u_macro  ->  bank_row[12].u_bank.cand_slot[0].stored[50]$_DFF_P_
       17.2   19  bank_row[15].u_bank.u_sram_a.u_macro  ->  bank_row[15].u_bank.cand_slot[1].stored[55]$_DFF_P_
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
      117.0   11  setup_valid  ->  u_setup_cmpl.skid[1][36]$_DFFE_PP_
      117.1   11  setup_valid  ->  u_setup_cmpl.skid[1][38]$_DFFE_PP_
      119.3   11  setup_valid  ->  u_setup_cmpl.skid[1][70]$_DFFE_PP_
      119.4   11  setup_valid  ->  u_setup_cmpl.skid[1][0]$_DFFE_PP_
      119.7   12  setup_valid  ->  u_setup_cmpl.skid[1][51]$_DFFE_PP_
      120.0   12  setup_valid  ->  u_setup_cmpl.skid[1][46]$_DFFE_PP_
      120.1   11  setup_valid  ->  u_setup_cmpl.skid[1][19]$_DFFE_PP_
      120.3   11  setup_valid  ->  u_setup_cmpl.skid[1][8]$_DFFE_PP_
      120.4   12  setup_valid  ->  u_setup_cmpl.skid[1][56]$_DFFE_PP_
      120.8   12  setup_valid  ->  u_setup_cmpl.skid[1][60]$_DFFE_PP_
   TT hold: slack (ps), cells, startpoint -> endpoint
       15.0    1  bank_row[14].u_bank.defer_slot[6].stored[5]$_DFF_P_  ->  bank_row[14].u_bank.defer_count[0]$_SDFF_PP0_
       15.0    1  bank_row[0].u_bank.grant_slot[9].stored[34]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[14].stored[29]$_DFF_P_
       15.0    1  bank_row[14].u_bank.setup_turn$_SDFFE_PP0P_  ->  bank_row[15].u_bank.defer_slot[7].stored[3]$_DFF_P_
       15.1    4  s_axi_wdata[13]  ->  u_axi_regs.w_data[13]$_DFFE_PP_
       15.4    1  bank_row[14].u_bank.grant_slot[1].stored[3]$_DFF_P_  ->  bank_row[14].u_bank.grant_slot[2].stored[20]$_DFF_P_
       15.5    4  s_axi_wdata[12]  ->  u_axi_regs.w_data[12]$_DFFE_PP_
       15.5    1  bank_row[11].u_bank.grant_slot[11].stored[4]$_DFF_P_  ->  bank_row[11].u_bank.grant_slot[10].stored[4]$_DFF_P_
       15.6    1  bank_row[10].u_bank.defer_slot[3].stored[3]$_DFF_P_  ->  bank_row[10].u_bank.defer_slot[0].stored[3]$_DFF_P_
       15.6    1  bank_row[0].u_bank.wb_slot_entry[0].stored[13]$_DFF_P_  ->  bank_row[0].u_bank.wb_slot_entry[3].stored[13]$_DFF_P_
       16.0    1  bank_row[12].u_bank.defer_slot[1].stored[6]$_DFF_P_  ->  bank_row[12].u_bank.defer_write_pointer[0]$_SDFF_PP0_
   FF setup: slack (ps), cells, startpoint -> endpoint
      170.5   11  setup_valid  ->  u_setup_cmpl.skid[1][38]$_DFFE_PP_
      170.8   11  setup_valid  ->  u_setup_cmpl.skid[1][36]$_DFFE_PP_
      171.5   11  setup_valid  ->  u_setup_cmpl.skid[1][0]$_DFFE_PP_
      172.4   11  setup_valid  ->  u_setup_cmpl.skid[1][70]$_DFFE_PP_
      172.9   12  setup_valid  ->  u_setup_cmpl.skid[1][56]$_DFFE_PP_
      173.0   12  setup_valid  ->  u_setup_cmpl.skid[1][51]$_DFFE_PP_
      173.3   11  setup_valid  ->  u_setup_cmpl.skid[1][19]$_DFFE_PP_
      173.3   12  setup_valid  ->  u_setup_cmpl.skid[1][60]$_DFFE_PP_
      173.4   12  setup_valid  ->  u_setup_cmpl.skid[1][46]$_DFFE_PP_
      173.4   11  setup_valid  ->  u_setup_cmpl.skid[1][32]$_DFFE_PP_
   FF hold: slack (ps), cells, startpoint -> endpoint
        6.7    4  s_axi_wdata[13]  ->  u_axi_regs.w_data[13]$_DFFE_PP_
        7.2    4  s_axi_wdata[12]  ->  u_axi_regs.w_data[12]$_DFFE_PP_
        7.6    4  s_axi_wdata[2]  ->  u_axi_regs.w_data[2]$_DFFE_PP_
        8.9    1  bank_row[14].u_bank.setup_turn$_SDFFE_PP0P_  ->  bank_row[15].u_bank.defer_slot[7].stored[3]$_DFF_P_
        9.1    1  bank_row[0].u_bank.grant_slot[9].stored[34]$_DFF_P_  ->  bank_row[0].u_bank.grant_slot[14].stored[29]$_DFF_P_
        9.2    4  s_axi_wstrb[1]  ->  u_axi_regs.w_strobe[1]$_DFFE_PP_
        9.3    1  bank_row[14].u_bank.defer_slot[6].stored[5]$_DFF_P_  ->  bank_row[14].u_bank.defer_count[0]$_SDFF_PP0_
        9.3    1  bank_row[14].u_bank.grant_slot[1].stored[3]$_DFF_P_  ->  bank_row[14].u_bank.grant_slot[2].stored[20]$_DFF_P_
        9.4    1  bank_row[0].u_bank.wb_slot_entry[0].stored[13]$_DFF_P_  ->  bank_row[0].u_bank.wb_slot_entry[3].stored[13]$_DFF_P_
        9.4    3  s_axi_wdata[8]  ->  u_axi_regs.w_data[8]$_DFFE_PP_


5. Before and after
===================

The table compares route-3, signed off at commit 4a7da69 (runs C and D), with
route-4, signed off at commit 04c92a9 (run E, and run F with the release
bars).

.. table:: Route-3 and route-4

   ================================  ======================  ======================
   Figure                            Route-3                 Route-4
   ================================  ======================  ======================
   RANK_ENTRIES, queues (grant, wb)  48, 8, 4                32, 16, 8
   Synthesized cells                 114,708                 130,576
   Cells after layout                146,757                 152,609
   Hold delay cells (scan hop)       16,362 (14,986)         2,419 (818)
   Cells and SRAMs over the core     69.9%                   74.7%
   Flow setup, SS                    +18.5 ps                +6.2 ps
   Sign-off setup, SS                +16.7 ps                +11.8 ps
   Sign-off hold, FF / TT / SS       +6.7 / +10.0 / +16.0    +6.7 / +15.0 / +26.0
   Clock skew, latency               28.7 ps, 325 ps         37.3 ps, 354 ps
   Power, workload at TT             228.1 mW                237.6 mW
   Static IR drop, worst rail        1.36%                   1.36%
   Workload run                      2,500 cycles, 1 seed    8 seeds of 10,000
   Grant lane-cycles held            1 (seed 1)              0
   ================================  ======================  ======================

The hold delay cells of route-3 are those of its rebuild at commit 17c3637
(Scan chain order and hold cells of tx_sched). The power of route-4 comes
from the longer workload run, and both figures count each SRAM at its stated
3 mW.


6. Open
=======

* The flow's setup slack at the slow corner is +6.2 ps, less than route-3's
  +18.5 ps, and the worst paths are the SRAM reads of bank 13. Their slack
  rests on the SRAM's typical timing view.
* Utilization after placement is 73.7% against the floorplan check's 75%, so
  the outline has little room left for further logic.
