============================================
Scan chain order and hold cells of tx_sched
============================================

1. Cause
========

Route-3 was built again from commit 17c3637 with ``make finish THREADS=4``
and gave its figures (146,757 cells, setup +18.5 ps, hold +6.7 ps). The hold
cell report (``make report-hold-cells``) counts the hold delay cells of a
layout database, that is the HB cells and every buffer that hold repair
inserted. A cell lies on a scan hop when the net it drives ends on an SI pin
and is fed from a scan flop's output. Every other hold cell is counted as
functional. After routing, 14,986 of the 16,362 hold cells were on scan hops.

The chains were stitched by location after the first global placement, before
the clock tree existed, and the tree builder then put most neighbours of a
chain on different leaves. The scan hop report (``make report-scan-hops``)
times the hold of every hop at the fast corner and splits it into the data
delay (clock to QN of the SDFH cell and the wire to SI), the skew (late
capture arrival less early launch arrival), the CRPR credit, the SI hold time
and the uncertainty. It also gives the slack that the 5% derates take. Main
writes no database before hold repair, so for route-3 the tree stage of
commit 17c3637 was run up to hold repair and its database was read with the
placement estimate.

The table below groups the 30,014 hops of route-3 by the leaves of the two
flops. Sibling leaves are driven from one parent net. Times are means in ps.

.. table:: Scan hops of route-3 at FF before hold repair

   ===============  ======  =======  ======  ====  ====  =====  ======  ==========
   Leaves           Hops    Worst    Slack   Data  Skew  CRPR   Derate  Below 8 ps
   ===============  ======  =======  ======  ====  ====  =====  ======  ==========
   One leaf         7,000   +10.9    +20.6   34.3  28.7  -28.6  1.9     0
   Sibling leaves   4,872   +8.1     +19.1   36.2  28.7  -25.3  4.0     0
   Other leaves     18,142  -17.0    +7.9    34.3  28.4  -15.6  10.2    9,463
   ===============  ======  =======  ======  ====  ====  =====  ======  ==========

Every hop also pays the 8 ps hold uncertainty and the SI hold time of the SDFH
cell, 5.5 ps on average. Flops on one leaf share their whole clock path, so CRPR
gives back what the derates took on it and the hop keeps about 20 ps. Between
unrelated leaves the derates on the unshared clock paths take about 10 ps and
the real skew a few more, so the mean slack falls to 7.9 ps, under the 8 ps
hold margin. The worst hops were of that kind::

      Slack    Data    Skew    Hold  Uncert    CRPR  Derate Leaves
      -17.0    29.7    39.2     6.2     8.0    -6.7    16.4 other   u_transmit.u_transmit.out_data[81] -> u_transmit.g_queue[7].slot_data[2]/SI
      -15.6    29.6    38.1     5.9     8.0    -6.7    16.6 other   u_core_status.grant_drops[0] -> bank_row[4].u_bank.backlog_bitmap[7]/SI
      -14.9    29.7    37.4     5.9     8.0    -6.7    15.8 other   bank_row[14].u_bank.cand_slot[1].stored[0] -> u_row_merge_south.out_cand[73]/SI

2. Fix
======

The stitch after placement stays, so the scan ports exist when the ports are
buffered. After the clock tree is built, and before any timing repair, each
domain's chains are ordered again by leaf clock net (Floorplan of tx_sched,
section 9). Each chain keeps its ports, its clock and its length. The chain
ends are taken off at the last pin that serves the scan path alone, because
repair had hung functional loads on some of the stitch's output buffers.

A first version took the chain end off at the first pin after the last flop.
On four chains that pin belonged to a buffer that also drove functional
loads, which then moved to the new last flop. The equivalence check of the
reordered netlist found no proof within its 900 s budget, and the corrected
version was proven equivalent in 33 s. The routed netlists of hold-1 and
hold-3 were proven equivalent as well.

On the same placement the tree stage then printed::

   scan_order: chain  0  core_clk   1989 flops    88 leaf nets   1901 hops on one leaf
   scan_order: chain 12  axi_clk     185 flops    17 leaf nets    168 hops on one leaf
   scan_order: 27318 of 30014 hops on one leaf net, 25 buffers of old hops removed

The table below gives the hops of hold-3 before hold repair, as in section 1,
with a margin of 6 ps.

.. table:: Scan hops of hold-3 at FF before hold repair

   ===============  ======  =======  ======  ====  ====  =====  ======  ==========
   Leaves           Hops    Worst    Slack   Data  Skew  CRPR   Derate  Below 6 ps
   ===============  ======  =======  ======  ====  ====  =====  ======  ==========
   One leaf         27,318  +10.4    +19.9   33.6  28.6  -28.4  1.8     0
   Sibling leaves   2,051   +7.4     +19.6   36.0  28.4  -25.4  3.8     0
   Other leaves     645     -8.8     +11.4   36.2  28.4  -16.6  9.6     162
   ===============  ======  =======  ======  ====  ====  =====  ======  ==========

The reordered chains are shorter. The half-perimeter wire length after the
tree stage's placement fell from 1,185,599 um to 1,150,261 um.

3. Hold margin
==============

Hold repair aims at HOLD_MARGIN above the 8 ps uncertainty of the
constraints. Routing took 1.4 ps of fast-corner hold on route-3, between the
flow's hold WNS at global route and the extracted layout. On hold-2 and
hold-3 it took 3.6 ps, all of it on one SRAM address path (sweep_address[6]
to addr_in[6] of bank 4's SRAM B). The margin was lowered from 8 to 6 ps,
which keeps about 2.4 ps after routing. With the chains reordered, the margin
hardly changes the number of hold cells (hold-1 and hold-2 in section 4).

4. Results
==========

The runs below were each made by ``make finish THREADS=4``. Hold-1 is commit
c29808d (reordered chains, margin 8 ps), built from an export of that commit.
Hold-2 is the same with HOLD_MARGIN set to 5 ps. Hold-3 is commit 10b3dab,
with a margin of 6 ps. Cell counts come from ``make report-hold-cells`` on
3_cts.odb (tree stage) and 4_route.odb (routing stage). The tree stage and
global-route slacks are the flow's, over both corners, and the extracted
slacks are those of the finish stage for each corner.

.. table:: Hold cells and slacks by run

   ===================================  ==========  ==========  ==========  ==========
   Figure                               route-3     hold-1      hold-2      hold-3
   ===================================  ==========  ==========  ==========  ==========
   Hold margin                          8 ps        8 ps        5 ps        6 ps
   Scan hop hold cells, tree stage      10,480      290         240         246
   Functional hold cells, tree stage    895         908         910         899
   Scan hop hold cells, routing         14,986      504         508         501
   Functional hold cells, routing       1,376       1,739       1,728       1,811
   Hold cells, routing                  16,362      2,243       2,236       2,312
   Cells, no fill, tap or SRAM          146,757     132,601     132,481     132,529
   Design area                          45,310 um2  44,458 um2  44,435 um2  44,448 um2
   Setup WNS, tree stage                +6.5 ps     +0.2 ps     +0.1 ps     +0.1 ps
   Hold WNS, tree stage                 +7.9 ps     +8.0 ps     +5.2 ps     +6.4 ps
   Setup WNS, global routes             +14.1 ps    +9.2 ps     +4.7 ps     +5.6 ps
   Hold WNS, global routes              +8.1 ps     +8.1 ps     +7.3 ps     +7.5 ps
   Setup WNS, extracted, SS             +18.5 ps    +7.4 ps     +4.4 ps     +6.6 ps
   Setup WNS, extracted, FF             +174.5 ps   +171.4 ps   +171.0 ps   +169.2 ps
   Hold WNS, extracted, SS              +15.6 ps    +23.2 ps    +20.5 ps    +20.5 ps
   Hold WNS, extracted, FF              +6.7 ps     +8.3 ps     +3.8 ps     +3.9 ps
   Router violations, unrouted nets     0, 0        0, 0        0, 0        0, 0
   ===================================  ==========  ==========  ==========  ==========

The reorder removed 14,485 scan hop cells after routing, and the block lost
14,228 cells (9.7%). The functional hold cells rose by 352 to 435. No delay
cell of route-3 that drives an SI pin also drives a functional pin, so the
rise does not come from shared cells, and its cause was not looked into. The
scan-in ports take 7 to 17 of the functional cells.

The worst setup paths at SS of every reordered run are SRAM B reads of bank 13
into the candidate slots, 11 to 14 ps worse than on route-3. The reorder
changes no functional connection, only the SI loads on flop outputs, but
repair then takes other decisions. Routed setup has varied by that much
between earlier runs with small changes (+10.5 to +19.2 ps over route-1 to
route-3).

5. Checks
=========

On hold-3, ``make check-route`` found 0 router violations and 0 unrouted nets,
and the finish stage's router check wrote an empty report. ``make scan-shift
SCAN_NETLIST=build/layout/4_route.v`` traced and shifted all 16 chains (1,989
to 1,990 flops on core_clk, 185 on axi_clk), and ``make selftest
SCAN_NETLIST=build/layout/4_route.v`` saw every own check reject its bad
input, including the two new reports on a missing and an unreadable database.
``make equiv EQUIV_NETLIST=build/layout/4_route.v`` proved the routed netlist
equal to the RTL.

The sign-off timing group was run on hold-3::

   signoff run signoff/tx_sched.toml --only timing --out build/signoff_scan -j 4

It passed all eight checks of the group (SIGNOFF PARTIAL, the other groups not
run) in 38 minutes. The table below sets its figures beside those of run C on
route-3 (Whole sign-off runs with the SRAM cell empty).

.. table:: Sign-off timing of route-3 and hold-3

   =====================================  ==========  ==========
   Figure                                 route-3     hold-3
   =====================================  ==========  ==========
   Setup slack, func, SS                  +16.7 ps    +16.3 ps
   Hold slack, func, FF                   +6.7 ps     +6.8 ps
   Hold slack, func, TT                   +10.0 ps    +11.2 ps
   Hold slack, func, SS                   +16.0 ps    +20.2 ps
   Clock skew                             28.7 ps     29.6 ps
   Clock latency                          325 ps      327 ps
   =====================================  ==========  ==========

Its worst paths were::

   setup/func/SS   0.016261 ns  bank_row[6].u_bank.u_sram_a.u_macro/rd_out[25] to bank_row[6].u_bank.cand_slot[1].stored[58]$_DFF_P_/D
   hold/func/FF    0.006817 ns  u_setup_cmpl.head[19]$_DFFE_PP_/QN to u_setup_cmpl.head[20]$_DFFE_PP_/SI
   port_skew/func/FF/core_clk  0.0080908 ns (at most 0.04255); 0 of 995 port registers over

Sign-off's worst hold is a scan hop between two flops on sibling leaves,
which the flow read at +6.9 ps. The SRAM address path at
+3.9 ps in the flow and the bank 13 read paths at +6.6 ps are not among
sign-off's worst, so the flow reads these SRAM paths lower than sign-off does.

6. Not checked
==============

The SRAM view is typical only, so every slack through an SRAM is an estimate,
and the flow and sign-off differ on these paths by several ps. The cause of
that difference was not looked into. The chip top may time the block flat,
where hold inside a block can read a few ps worse than alone, and the 2.4 ps
left after routing may not cover that. The hop report takes the launch
arrival as the pin's earliest over both corners. It matched the fast
corner's full path report on two hops compared by hand, and was not checked
on the others. The routed netlist of hold-2 was not checked for
equivalence. The whole sign-off run, power and IR drop were not run
on the reordered layout.
