==================================
Second routed layout of tx_sched
==================================

1. Causes
=========

The first routed layout (First routed layout of tx_sched, section 6) failed
sign-off on three counts. Hold at the fast corner missed by 6.8 ps on 115
endpoints, because the flow timed the slow corner alone. The ``scan_en`` tree
reached 22 SE pins at 341 ps against the 320 ps limit, because the layout
constraints held ``scan_en`` at 0 by case analysis and repair left the net
alone. And 99 ports met logic with no buffer, because no stage buffered the
ports. Its two clock trees also differed by about 75 ps of insertion delay.

2. Fixes
========

The fixes below went into one run (route-2) and were judged at placement,
after the tree and at global route before detailed routing.

* The clock tree, routing and finish stages load the SS and FF libraries as
  two corners, so hold repair sees the fast corner. The hold margin rose from
  5 to 8 ps, since sign-off read the first layout 2 ps below the flow.
* The layout stages read their own constraints (``tx_sched_layout.sdc``): the
  functional ones with ``scan_en`` free and given the whole cycle. Sign-off's
  modes still hold it by case analysis. Repair then builds its buffer tree
  and mends hold on the shift paths.
* Placement buffers every port after the scan chains are stitched (225 input
  and 188 output buffers), and repairs slew and capacitance with 15 ps and
  10 fF of margin, again at global route.
* The tree stage delays the ``axi_clk`` root with ``BUFx4`` cells until its
  mean register arrival meets ``core_clk``'s at the slow corner.
* The finish stage reads the extracted parasitics into both corners.

A second run (route-3) then fixed the core area at 64,397.8 um2, filled with
the platform's decap cells before the single fillers, and let hold repair use
the HB delay cells. It gave the same outline and placement as route-2.

3. Clock trees
==============

The tree stage printed the gap between the two clocks as it added the
balance buffers::

   cts: core_clk registers reached 90.4 ps after axi_clk registers
   cts: 1 balance buffers, gap 66.2 ps
   cts: 2 balance buffers, gap 40.5 ps
   cts: 3 balance buffers, gap 14.8 ps
   cts: 4 balance buffers, gap -11.0 ps

The clock report (``make report-clocks``) read the routed route-3 layout with
its parasitics, one corner a session. Latencies are the midpoint of early
and late arrival.

.. table:: Register clock latency of route-3

   ======  ==========  ==================================  ==================
   Corner  Clock       Min / mean / max                    Mean, axi less core
   ======  ==========  ==================================  ==================
   SS      core_clk    293.5 / 303.6 / 319.8 ps            +18.2 ps
   SS      axi_clk     321.0 / 321.9 / 322.5 ps
   FF      core_clk    173.3 / 184.2 / 193.4 ps            +13.3 ps
   FF      axi_clk     195.2 / 197.5 / 198.4 ps
   ======  ==========  ==================================  ==================

The worst paths between the clocks keep 61.2 ps of hold at SS and 20.7 ps at
FF (core_clk to axi_clk). The SRAM clock pins are reached 246.6 to 307.3 ps
at SS, ahead of the bank registers.

4. Results
==========

The figures below are from the logs of each run. Slacks of the flow are the
worst over both corners.

.. table:: Flow figures by run

   ===============================  ===========  ===========  ===========
   Figure                           route-1      route-2      route-3
   ===============================  ===========  ===========  ===========
   Placed setup WNS (ideal)         +16.4 ps     +4.9 ps      +4.9 ps
   Setup WNS, global routes         +14.8 ps     +14.8 ps     +14.1 ps
   Hold WNS, global routes          +13.9 ps     +8.2 ps      +8.1 ps
   Router violations                0            0            0
   Unrouted nets                    --           0            0
   Setup WNS, extracted             +19.2 ps     +10.5 ps     +18.5 ps
   Hold WNS, extracted              +11.6 ps     +6.1 ps      +6.7 ps
   Hold cells                       4,987        16,479       16,313
   Fill and tap cells               --           605,583      181,652
   Cells, no fill, tap or SRAM      135,281      147,284      146,757
   Design area                      44,692 um2   45,623 um2   45,310 um2
   ===============================  ===========  ===========  ===========

Route-1 timed the slow corner alone, so its hold figures are those of SS.
The fast corner costs about 11,300 hold cells, most of them between
neighbouring scan flops (``QN`` to ``SI``). The delay cells did not lower
that count.

The route-2 layout was checked by::

   signoff run signoff/tx_sched.toml --only slack,electrical,clocks --out build/signoff_slack2 -j 4

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1732 s
         note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 1737 s
         note: paths that touch fakeram_256x64 are estimates: the timing views are typical only

The worst paths in its reports were setup +13.5 ps at SS, and hold +19.6 ps
at SS, +12.1 ps at TT and +6.3 ps at FF. The clocks check had not ended after
33 minutes and was stopped, so this run gives no verdict on it; the whole run
of route-3 does.

5. Not checked
==============

The clock report's fast corner uses the one extraction of the slow corner.
The SRAM view is typical only, so every slack through an SRAM is an estimate.
The cell report counts 146,757 cells in route-3, 1.8 times the planned
80,000; the synthesized netlist has 114,740.
