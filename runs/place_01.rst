=============================
First placements of tx_sched
=============================

1. Runs
=======

The floorplan and placement stages were run at full size on the first two
synthesized netlists, with the functional-mode constraints at the slow corner
(SS) and 4 threads::

   make floorplan place place-report check-floorplan

The netlists are named by cell count. 189k is the first synthesis (RANK_ENTRIES
128, 189,348 cells, 39,918 registers, netlist sha256 5948a236...), 134k the
second (RANK_ENTRIES 48, 134,288 cells, 35,054 registers, 1aa7db92...). Each
stage takes 30 s to 3 minutes. Timing is read with ideal clocks and wires
estimated from the placement. The power grid's drop was computed by the layout
tool's static analysis with vectorless cell power at the typical corner and 3 mW
in each SRAM. Placement had no setup repair in these runs. The figures of the
layout that was later routed are in the Floorplan document, section 11.

2. Scan flops without supply
============================

The first drop analysis warned::

   [WARNING PSM-9092] 39934 instances have power and draw no current from VDD:
   they are unplaced, or their supply pin isn't connected to the net that feeds it.

These were the 39,918 scan flops and the 16 scan output buffers. They are made
by the scan scripts after the grid has connected every supply pin, so their
VDD and VSS stayed open, and the drop of 4.93% was too low. Both scan scripts
and the placement stage now connect the supplies again after their edits. The
check of the placed DEF did not catch this, since it does not look at supply
pins, and the grid check of sign-off needs a routed layout.

3. Power grid
=============

With the scan flops on the grid, a grid with M5, M6 and M7 all at 10.8 um
missed the block's share of 1.5% by far. The M5 straps and the vias between M5
and M6 carry most of the drop (Floorplan, section 6.1). Halving the M5 pitch,
halving the M6 pitch in the band and widening M5 from 0.120 to 0.216 um brought
the 189k netlist to 1.48% and 1.36%, with the channels capped.

Opening the channels (section 4 below) put cells at the ends of channel rows
that lay up to one M5 pitch beyond their last strap, since the straps stop at
the SRAM halos. On the 134k netlist the worst drop rose to 2.64%::

   Worstcase IR drop: 1.85e-02 V     (VDD, x = 160.5 um, y = 187.1 um)

The M5 pitch is now the one nearest 5.4 um that divides the bank pitch, and the
straps are centred on the channel rows, so that every channel has the same
straps. That cut the VDD drop to 1.59%. The worst VSS drop (2.09%) then lay at
the VSS pin of the SRAMs in the north row, where the analysis feeds the SRAM's
3 mW into one point of the pin.

.. table:: Worst static drop

   ========  ===============================================  ==========  ==========
   Netlist   Grid and placement                               VDD         VSS
   ========  ===============================================  ==========  ==========
   189k      All pitches 10.8 um, M5 0.120 um, capped         4.93% (1)   4.60% (1)
   189k      P5 5.4 um, P6 5.4 um in the band, capped         1.84%       1.78%
   189k      The above with M5 0.216 um                       1.48%       1.36%
   189k      The above with open channels                     1.94%       2.26%
   189k      The above with P6 5.4 um over the rows too       1.85%       2.19%
   134k      M5 0.216 um at 5.4 um, open channels             2.64%       2.40%
   134k      M5 pitch from the bank pitch                     1.59%       2.09%
   ========  ===============================================  ==========  ==========

(1) With the scan flops unconnected.

M6 at 5.4 um over the SRAM rows as well lowered the drop by less than 0.1% and
would take 52 M6 tracks a row from the row buses, so M6 stays at 10.8 um there.

4. SRAM channels
================

The channel between the two SRAMs of a bank first carried a partial blockage
that capped the cell density at 40%, to leave room for the pin escapes. The
placer then left every channel empty, and the bank logic that faces the SRAM
pins sat in the band. Without the cap the channels
fill with the bank's logic, the negative slack halves and the congested area
falls from 7.2% to 0.3% of the die. Only the soft blockage at each channel's
mouth stays.

.. table:: Placement of the 189k netlist, by channel blockage

   ====================================  ================  ================
   Figure                                Capped at 40%     Open
   ====================================  ================  ================
   Worst setup slack                     -143.9 ps         -161.4 ps
   Total negative setup slack            -48.4 ns          -22.6 ns
   Worst hold slack                      +13.7 ps          +3.9 ps
   Largest move in legalization          56.1 um           18.4 um
   Global route wire length              2.43 m            2.28 m
   Die area above 100% of routing fill   7.2%              0.3%
   Tightest routing area                 119% at the       113% at the
                                         south row, x 335  north edge, x 158
   ====================================  ================  ================

The 134k netlist placed with open channels at -138.6 ps and -11.5 ns (hold
+5.3 ps, 1.76 m of wire, 1.8% of the die above 100%).

5. Worst paths
==============

The worst paths of both netlists lie inside the banks. The table below gives the
worst path of each kind on the 134k netlist, split by the layout tool's report
of failing paths into launch, logic, buffers and wire.

.. table:: Worst setup paths, 134k netlist, open channels

   ===========================================  =========  =====  ======  ======  ======  ========
   Path                                         Slack      Gates  Logic   Buffer  Wire    Distance
   ===========================================  =========  =====  ======  ======  ======  ========
   op_wb_sent to defer_count                    -138.6 ps  19     513 ps  251 ps  127 ps  112 um
   list entry 0 to transmit out_data            -130.4 ps  24     776 ps  22 ps   60 ps   9 um
   op_wb_sent to cand_count                     -113.6 ps  17     488 ps  263 ps  114 ps  98 um
   op_wb_sent to SRAM A write data              -94.2 ps   15     430 ps  130 ps  249 ps  106 um
   SRAM A read data to defer_count              -89.6 ps   19     509 ps  28 ps   105 ps  129 um
   SRAM B read data to cand_slot                -79.3 ps   23     553 ps  23 ps   61 ps   83 um
   SRAM A read data to SRAM A write data        -67.1 ps   14     414 ps  53 ps   137 ps  34 um
   ===========================================  =========  =====  ======  ======  ======  ========

On the 189k netlist the worst path was the backlog bitmap's rotating
find-first, 705 ps of logic in 23 gates::

   Startpoint: bank_row[14].u_bank.rotate_start[4]$_SDFFE_PP0P_
   Endpoint: bank_row[14].u_bank.first_index[1]$_SDFF_PP0_
        958.2   data arrival time
        796.9   data required time
       -161.4   slack (VIOLATED)

That find-first was shortened in the RTL before the 134k synthesis. The
remaining paths are logic depth in the bank's operation and read paths, where
wires and buffers take a third of the time. Setup repair was added to the
placement stage after these runs, and the placed 115k netlist reached +16.4 ps.

6. Checks
=========

The floorplan check passed on every placed netlist. On its bad input
(tests/cases/floorplan_bad/bad_place.def) it fails, as it must, and exits 1::

   check_floorplan: FAIL core_margin: core margins 2.160 2.160 0.216 197.316 um, 2.16 expected
   check_floorplan: FAIL macro_orientation: {bank 0 R0/MY}
   check_floorplan: FAIL pin_sides: {grant0_valid at 199.90 100.05 on M5, not on left 43.04-4.82} ...
   check_floorplan: FAIL scan_swap: 1 scan flops, 1 plain flops left
   check_floorplan: FAIL routing_layers: routing M2 to M7, supply pins on M7, 3 grid or pin shapes above M7
   check_floorplan: FAILED, 11 items

The early sign-off run passed lock, taps, SDC, constrained endpoints and
exceptions on the placed 189k netlist with open channels and on the placed
115k netlist::

   signoff run signoff/tx_sched.toml --early build/layout/2_place.def --out build/signoff_early_place -j 4
   PASS  placement    2 of 2 items passed, 30 s
   PASS  exceptions   3 of 3 items passed, 683 s
   PASS  constrained  19 of 19 items passed, 684 s
   PASS  sdc          21 of 21 items passed, 685 s
   SIGNOFF PARTIAL tx_sched (not signed off): 5 passed

7. Not checked
==============

The drop figures rest on vectorless activity, on the SRAMs' stated power fed
into one point of each pin, and on the typical corner. Sign-off's own drop check
was not run. The south row's SRAMs keep the north row's orientation, so their
read data pins lie at the core edge, 42 um from the band; flipping that row was
not tried. The row buses were not traced, so the track budget over the SRAM rows
rests on the plan's 630 wires. Congestion is the global router's estimate on
placed cells.
