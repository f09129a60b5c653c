====================================
First routed layout of tx_sched
====================================

1. Run
======

The placed design (``2_place.odb``, setup +16 ps with ideal clocks) was taken
through the clock tree, routing and finishing stages at full size, with the
functional-mode constraints at the slow corner (SS). It was made by::

   make cts route finish      # build/layout/3_cts, 4_route, 5_final, final.def, final.gds

Each stage ran with 4 threads. The SRAM view is typical only, so every slack
on a path through an SRAM is an estimate. After the layout tool's own
options were moved to its hook file, the three stages were run again into a
scratch folder and gave the same slacks and router count.

2. Clock tree
=============

Both trees start at the clock pins in the middle of the south edge. Clock
wires are estimated with M5's values, and the skew bound is 25 ps. The SRAM
clock pins are taken off the clock net before the tree is built and joined to
it afterwards through one buffer each.

The tree builder reported the figures below.

.. table:: Clock trees after the tree stage

   ==========  =======  ==================  ========  =============  ===========
   Clock       Sinks    Latency             Skew      Leaf slew      Buffers
   ==========  =======  ==================  ========  =============  ===========
   core_clk    29,845   343.0 to 361.2 ps   18.2 ps   32.8 ps        3,599
   axi_clk     185      276.6 to 277.8 ps   1.1 ps    20.7 ps        36
   ==========  =======  ==================  ========  =============  ===========

The two trees are not at the same insertion delay: axi_clk reaches its
registers about 75 ps before core_clk does. Clock gates are reached 170 to
190 ps before the registers behind them, and the report counts that as skew
(191.9 ps of setup skew on core_clk after routing).

3. SRAM clocks
==============

The first attempt joined each SRAM clock pin to the leaf net of its nearest
register. The 25 fF pin slowed that leaf, the SRAMs were clocked at 430 to
476 ps, about 115 ps after their registers, and the read paths into the
candidate slots failed after repair::

   Startpoint: bank_row[0].u_bank.u_sram_a.u_macro
   Endpoint: bank_row[0].u_bank.cand_slot[1].stored[54]$_DFF_P_
    430.2  430.2   clock network delay (propagated)
    313.9 1164.9   clock network delay (propagated)
          -49.5   slack (VIOLATED)

Joining the pin one level up, to the net that feeds the leaf buffer, slowed
whole branches (registers up to 583 ps), and was dropped. In the final
scheme each SRAM gets a ``BUFx4`` at its clock pin, fed from the clock net of
the nearest clock gate. The SRAMs are then clocked from 274 ps, ahead of the
bank registers, and the read paths met with margin.

.. table:: Setup after the tree stage, by SRAM clock scheme

   ==================================  ===========  ===========  ==========
   Scheme                              WNS          TNS          Hold
   ==================================  ===========  ===========  ==========
   Register leaf net                   -49.5 ps     -8,816 ps    +9.7 ps
   Own buffer from clock gate net      +15.8 ps     0            +8.5 ps
   ==================================  ===========  ===========  ==========

4. Input hold after routing
===========================

The first routed run repaired timing only after the tree. After extraction
its hold missed on input ports, whose delays count from the registers' mean
clock arrival::

   -8.3 core_rst_n
   -2.4 setup_data[31]
   -1.4 setup_data[11]
   -0.9 scan_in[10]

The route stage now repairs setup and hold on the global routes (5 ps hold
margin) before detailed routing. That added 1,086 buffers for setup and
3,616 for hold, 0.6% of the area.

.. table:: Routed and extracted timing at the slow corner

   ============================  ===========  ===========  ===========
   Figure                        No repair    Repair       Command
   ============================  ===========  ===========  ===========
   Setup WNS                     +12.2 ps     +19.2 ps     finish
   Setup TNS                     0            0            finish
   Hold WNS                      -8.3 ps      +11.6 ps     finish
   Router violations             0            0            finish
   ============================  ===========  ===========  ===========

5. Results
==========

The figures below are from the logs of the final run. Setup and hold are read
in the finish stage after extraction with the platform's rules
(``rcx_patterns.rules``), in one session at the slow corner.

.. table:: Final figures

   ===============================  ==========================  =================
   Figure                           Value                       Log
   ===============================  ==========================  =================
   Setup WNS, placement estimate    +15.8 ps                    3_cts.log
   Setup WNS, global routes         +14.8 ps                    4_route.log
   Hold WNS, global routes          +13.9 ps                    4_route.log
   Global route overflow            0 (44 edges over the        4_route.log
                                    adjusted capacity)
   Router violations                0                           4_route.log
   Router check on the final DEF    0                           5_finish.log
   Setup WNS, extracted             +19.2 ps                    5_finish.log
   Hold WNS, extracted              +11.6 ps                    5_finish.log
   Slew, capacitance, fanout        no violator                 5_final_drv.rpt
   Design area                      44,692 um2 (69%)            5_finish.log
   ===============================  ==========================  =================

The worst setup paths run from the SRAM read data of bank 3 into the
candidate slots (+19.2 ps), and the worst hold paths between candidate slots
of neighbouring banks (+11.6 ps).

6. Sign-off slack
=================

The final DEF was checked by::

   signoff run signoff/tx_sched.toml --only slack,electrical --out build/signoff_slack -j 4

It ended in SIGNOFF FAIL, with the lines below.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 1552 s
     fail slew/func/SS: 22 pins over; worst bank_row[13].u_bank.bitmap_update$_SDFF_PP0_/SE 0.3407 ns (at most 0.32)
     fail slew/shift/SS: 22 pins over; worst bank_row[13].u_bank.bitmap_update$_SDFF_PP0_/SE 0.3407 ns (at most 0.32)
     fail port_buffers: 99 ports meet logic with no buffer or pad between: desc_ready, grant0_data[12], ...
   FAIL  slack        34 of 36 items passed, 1555 s
     fail hold/func/FF: -0.006821 ns, ...setup_slot[0].stored[21]$_DFF_P_/QN to ...u_sram_b.u_macro/wd_in[45]; 115 of 62781 endpoints miss, by 0.1984 ns in all
     fail hold/shift/FF: -0.006821 ns, same path; 114 of 62781 endpoints miss, by 0.1983 ns in all
   figures: period_ns=0.851 setup_slack_ns=0.022516 hold_slack_ns=-0.006821

The figures of the flow and of sign-off compare as follows.

.. table:: Flow against sign-off

   ==========================  ===========  ===========
   Figure                      Flow (SS)    Sign-off
   ==========================  ===========  ===========
   Setup WNS, SS               +19.2 ps     +22.5 ps
   Hold WNS, SS                +11.6 ps     +9.7 ps
   Hold WNS, FF                not timed    -6.8 ps
   ==========================  ===========  ===========

The hold misses are at the fast corner, which the flow does not load. The
worst run from the setup slot registers into the SRAM write data of bank 4.
The slew misses are on the ``scan_en`` tree (SE pins of bank 12 to 15), at
the slow corner only. The port buffers are missing because no stage puts a
buffer on the ports.

7. Not checked
==============

The flow times the slow corner alone. Routing, antennas, DRC and LVS of the
merged GDS were not run by sign-off. The SRAM cell in the GDS holds only the
pins of its LEF abstract, because the platform ships no layout for it. The
two clock trees differ by about 75 ps of insertion delay, which was not
balanced.
