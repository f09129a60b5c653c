================
Runs of tx_sched
================

1. Run table
============

Every run of the flow that decided something has a row below. Slacks are
setup (WNS, TNS) and hold at the slow corner in functional mode. A dash marks
a figure that the stage does not have yet.

.. table:: Runs

   =========  ==========  ===========  ==========  ==========  ==========  ========  =====  ==============  =========
   Run        Date        Stage        WNS         TNS         Hold        Overflow  DRC    Area            Cells
   =========  ==========  ===========  ==========  ==========  ==========  ========  =====  ==============  =========
   synth-1    2026-12-24  synthesis    -19.8 ps    -75.7 ps    -11.3 ps    --        --     49,224.6 um2    189,348
   synth-2    2026-12-24  synthesis    met         0           -11.3 ps    --        --     44,174.1 um2    140,607
   place-1    2026-12-24  placement    -143.9 ps   -48.4 ns    +13.7 ps    0         --     54,069 um2      195,687
   place-2    2026-12-24  placement    -161.4 ps   -22.6 ns    +3.9 ps     0         --     54,138 um2      196,218
   place-3    2026-12-24  placement    -138.6 ps   -11.5 ns    +5.3 ps     0         --     47,018 um2      --
   route-1    2026-12-24  finish       +19.2 ps    0           +11.6 ps    0         0      44,692 um2      135,281
   route-2    2026-12-24  finish       +10.5 ps    0           +6.1 ps     0         0      45,623 um2      147,284
   route-3    2026-12-24  finish       +18.5 ps    0           +6.7 ps     0         0      45,310 um2      146,757
   hold-1     2026-12-25  finish       +7.4 ps     0           +8.3 ps     0         0      --              132,601
   hold-2     2026-12-25  finish       +4.4 ps     0           +3.8 ps     0         0      --              132,481
   hold-3     2026-12-25  finish       +6.6 ps     0           +3.9 ps     0         0      --              132,529
   rate-1     2026-12-25  finish       -21.2 ps    --          +6.4 ps     0         0      --              --
   rate-2     2026-12-25  finish       -25.4 ps    -0.1 ns     +7.3 ps     0         0      --              --
   rate-3     2026-12-25  finish       -45.2 ps    -1.8 ns     +6.5 ps     0         0      --              --
   rate-4     2026-12-25  finish       +10.6 ps    0           +7.0 ps     0         0      --              --
   route-4    2026-12-25  finish       +6.2 ps     0           +6.5 ps     0         0      48,423 um2      152,609
   base-1     2026-12-25  finish       +9.9 ps     0           +8.5 ps     0         0      48,562 um2      153,451
   eco-f1     2026-12-25  finish       +6.2 ps     0           +6.5 ps     0         0      48,430 um2      152,672
   eco-m1     2026-12-25  finish       +9.9 ps     0           +8.5 ps     0         0      48,562 um2      153,451
   shrink-0   2026-12-25  route        -17.6 ps    --          +8.3 ps     162       0      48,166 um2      --
   area-1     2026-12-25  finish       +30.3 ps    0           +8.0 ps     150       0      44,399 um2      124,123
   hold-4     2026-12-25  finish       +29.4 ps    0           +6.5 ps     166       0      44,439 um2      124,200
   area-2     2026-12-25  finish       +20.0 ps    0           +9.6 ps     99        0      44,404 um2      124,394
   trial-f1   2026-12-25  finish       +20.0 ps    0           +9.6 ps     --        0      --              124,395
   trial-m1   2026-12-25  finish       --          --          --          --        0      --              124,394
   rate13-1   2026-12-25  finish       +2.3 ps     0           +9.6 ps     --        --     45,282 um2      --
   rate13-2   2026-12-25  finish       +12.1 ps    0           +8.8 ps     --        --     44,776 um2      --
   rate13-3   2026-12-25  finish       +9.0 ps     0           +7.8 ps     --        0      44,655 um2      --
   rate13-4   2026-12-25  finish       +7.8 ps     0           +5.6 ps     --        0      44,830 um2      126,449
   trial-f2   2026-12-25  finish       +7.8 ps     0           +5.6 ps     --        0      --              126,450
   trial-m2   2026-12-25  finish       --          --          --          --        0      --              126,449
   rel14-1    2026-12-26  finish       +12.9 ps    0           +9.6 ps     --        0      44,851 um2      126,746
   trial-f3   2026-12-26  finish       +12.9 ps    0           +9.6 ps     --        0      --              126,747
   trial-m3   2026-12-26  finish       --          --          --          --        0      --              126,746
   gate15-1   2026-12-26  cts          --          --          --          --        --     --              --
   gate15-2   2026-12-26  route        +10.3 ps    0           +10.1 ps    0         0      --              --
   gate15-3   2026-12-26  route        +16.9 ps    0           +10.0 ps    0         0      --              --
   gate15-4   2026-12-26  route        +6.0 ps     0           +10.0 ps    0         0      --              --
   gate15-5   2026-12-26  route        +12.6 ps    0           +10.0 ps    0         0      --              --
   rel15-1    2026-12-26  finish       +13.5 ps    0           +9.7 ps     --        0      45,049 um2      128,002
   trial-f4   2026-12-26  finish       +13.7 ps    0           +9.6 ps     --        0      --              --
   trial-m4   2026-12-26  finish       --          --          --          --        0      --              --
   grade16-1  2026-12-26  route        -19.5 ps    -0.9 ns     +10.0 ps    168       0      --              --
   grade16-2  2026-12-26  finish       +17.2 ps    0           +13.0 ps    209       0      --              --
   grade16-3  2026-12-26  route        +2.6 ps     0           +10.1 ps    --        0      --              --
   grade16-4  2026-12-26  finish       +17.3 ps    0           +24.9 ps    38        0      --              --
   grade16-5  2026-12-26  finish       +32.6 ps    0           +26.1 ps    45        0      --              --
   rel16-1    2026-12-26  finish       +32.6 ps    0           +26.1 ps    45        0      44,924 um2      126,100
   order17-1  2026-12-27  route        +5.7 ps     0           +10.0 ps    --        0      --              --
   order17-2  2026-12-27  placement    -6.4 ps     -22.4 ps    --          --        --     44,261 um2      --
   order17-3  2026-12-27  placement    -31.8 ps    --          --          --        --     44,195 um2      --
   order17-4  2026-12-27  placement    -57.8 ps    --          --          --        --     43,733 um2      --
   order17-5  2026-12-27  route        +11.4 ps    0           +10.0 ps    --        0      43,984 um2      --
   rel17-1    2026-12-27  finish       +18.8 ps    0           +12.3 ps    --        0      --              129,343
   =========  ==========  ===========  ==========  ==========  ==========  ========  =====  ==============  =========

Synthesis slacks come from OpenSTA on the netlist with ideal clocks and no
wire load, before any repair. The record of each run is in a file of its own
(synth-1 and synth-2: First synthesis of tx_sched; place-1 to place-3: First
placements of tx_sched; route-1: First routed layout of tx_sched; route-2 and route-3: Second routed
layout of tx_sched). From route-2 on, the hold figure is the worst of the slow
and fast corners. Placement
slacks are read with ideal clocks and wires estimated from the placement, and
its overflow is that of a global route on the placed cells. Routed slacks are
read after extraction with the platform's rules, and the cell count of a layout
leaves out fill, taps and SRAMs. Route-3 was built again from the files of
commit 5ecee5d on a second machine with the same figures (Whole sign-off runs
with the SRAM cell empty, section 1); from commit 537e90c its GDS leaves the
SRAM cell empty.

Hold-1 to hold-3 reorder the scan chains after the clock tree on the netlist
of route-3 (Scan chain order and hold cells of tx_sched). Rate-1 to rate-4 and
route-4 are built from the RTL with the deeper grant and write-back queues and
32 list entries (Third routed layout of tx_sched), and route-4 is the layout of
release 1.0. Base-1 is that netlist laid out again with spare cells, eco-f1 the
functional ECO of the STATUS[3] change on route-4 with its placement kept, and
eco-m1 the same change made in metal on the spares of base-1, which is release
1.1 (Engineering change runs). The cells of base-1 and eco-m1 include the 1,458
spares.

Shrink-0 to area-2 are on the release 1.2 outline (346.68 x 173.34 um): shrink-0
is release 1.1's netlist, area-1 the netlist with the backlog lists, hold-4
area-1 with a hold repair margin of 10 ps, and area-2 the layout of release
1.2 (Release 1.2 outline of tx_sched). Their overflow is the total of the
global route's final congestion report, in gcell edges, and their area the
placer's design area after routing. Trial-f1 and trial-m1 are a trial change
made on area-2 by the functional and the metal-only ECO (Engineering change
trial on release 1.2).

Rate13-1 to rate13-4 carry the rate fix of release 1.3 (Sustained rate of
release 1.3): rate13-1 as first built (commit ebb741d) and rate13-2 with the
COMPLETE write-back reduced to its ID (commit 55614ee), both in release 1.2's
626 rows, where they placed at 76.0% and 75.6% against the 75% limit;
rate13-3 the same RTL in 629 rows (commit 0ed9826, 74.8% placed); and
rate13-4 the layout of release 1.3 (commit 11ef41a, with the write-back share
of Design review row G1), built by the release run and by the working build
with the same final DEF (3e99f529...). Their slacks are the flow's final
report, not sign-off's. Trial-f2 and trial-m2 are the trial change on
rate13-4 (Engineering change trial on the release 1.3 base).

Rel14-1 is the layout of release 1.4 (commit e12922b): the skid buffers that
load from registered state and the clock tree with sized SRAM feed drivers
(Sign-off of release 1.4). Its slacks are the flow's final report. Trial-f3
and trial-m3 are the trial change on rel14-1 (Engineering change trial on
release 1.4).

Gate15-1 to gate15-5 are the layout trials of the SRAM clock gates and of the
list's clock gates (Sign-off of release 1.5, section 1). Gate15-1 and gate15-2
had the SRAM gates without the grant field change. Gate15-1 was judged at the
tree step (SRAM clock slew of 69 to 100 ps with ICGx5) and not routed on.
Gate15-3 had +22.9 ps at SS after extraction. Rel15-1 is the layout of release
1.5 (commit e7be9bc, run R), the same flow as gate15-3 without the list's
buffer before the tree. Trial-f4 and trial-m4 are the trial change on rel15-1
(Engineering change trial on release 1.5).

Grade16-1 to grade16-5 are the layout trials of the 1.25 GHz grade (Sign-off of
release 1.6, section 2), at 800 ps. Grade16-1 and grade16-3 give the flow's
slacks at global route; the others give sign-off's setup and hold at SS, and
the overflow of the global route before detailed routing, which left no
violation. Rel16-1 is the layout of release 1.6 (commit 7b981ce, runs R, S and
U), the flow of grade16-5; its area is the flow's last design area with the
SRAMs.

Order17-1 to order17-5 are the layout trials of release 1.7 (Sign-off of release
1.7, sections 2 and 3). Order17-1 is the first form of the bank's order, with its
flow's slacks at global route; its synthesis had 112,044 cells. Order17-2 to
order17-5 are the second form: release 1.6's flow (placed 75.4%), the placer
keeping no buffers (75.3%), the repairs capped at 75% of the core (74.5%), and
capped at the floorplan check's limit (74.9%), whose slacks are the flow's at
global route; their areas are the placed design areas with the SRAMs and taps.
Rel17-1 is the layout of release 1.7 (runs R, S and T, final DEF
9ae58acb...), the flow of order17-5; its slacks are sign-off's worst setup (SS)
and hold (FF).

The sign-off runs have records of their own: First whole sign-off run (route-3,
commit 2663db7, SIGNOFF FAIL, and the follow-up run of the failed checks),
Whole sign-off runs with the SRAM cell empty (runs A to D, route-3), and
Sign-off of the layout with 32 entries (runs E and F, route-4), Sign-off of
release 1.2 (runs M and N, area-2), Sign-off of release 1.3 (runs O and P,
rate13-4), Sign-off of release 1.4 (runs R, S and T, rel14-1), and Sign-off of
release 1.5 (runs R and S, rel15-1), and Sign-off of release 1.6 (runs R, S, T
and U, rel16-1), and Sign-off of release 1.7 (runs R, S and T, rel17-1). The workload
rate at each list size and the scan chain order have records of their own as
well (Workload rate at each list size; Scan chain order and hold cells of
tx_sched).
