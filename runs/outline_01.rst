===============================
Release 1.2 outline of tx_sched
===============================

1. Runs
=======

Release 1.2 must fit a die of at most 60,142 um2. The largest 2:1 die of whole
rows within it is 346.68 x 173.34 um (60,093.5 um2, core 342.36 x 169.02 um,
626 rows), set by CORE_AREA 57800.0 in the layout settings (Floorplan,
section 2). Four layouts were built on it with ``make finish THREADS=4``, each
judged at placement and global route before its routed figures were read.

* **shrink-0** is release 1.1's netlist (bitmap in every bank) on the new
  outline, to see how far the flow goes without any recovery.
* **area-1** is the netlist with the backlog lists (commit 49980b7), the first
  attempt at the target.
* **hold-4** is area-1 with a hold repair margin of 10 ps instead of 6 ps.
* **area-2** is the release: the netlist with packed list heads (commit
  4c024c8) and the 10 ps hold margin, built at commit 65020f1.

2. Figures
==========

The flow's own figures are given below. Placed utilization is that of the
floorplan check (cells and SRAMs over the core), routed utilization that of
make report-cells, and overflow the total of the global route's final
congestion report, in gcell edges. Slacks are the flow's, read at the slow
corner for setup and at the fast corner for hold after extraction.

==========================  ===========  ===========  ===========  ===========
Figure                      shrink-0     area-1       hold-4       area-2
==========================  ===========  ===========  ===========  ===========
Utilization at floorplan    79.8%        73.1%        73.1%        73.1%
Utilization, placed         82% (1)      74.8%        74.8%        74.8%
Utilization, routed         83.8% (1)    76.3%        76.4%        76.35%
Setup slack after placing   -31.0 ps     +11.8 ps     +11.8 ps     +16.8 ps
Global route overflow       162          150          166          99
Router violations           0            0            0            0
Setup slack, routed         -17.6 ps     +30.3 ps     +29.4 ps     +20.0 ps
Hold slack, routed, FF      --           +8.6 ps      +15.2 ps     --
Cells                       --           124,123      124,200      124,394
==========================  ===========  ===========  ===========  ===========

(1) The placer's own utilization; shrink-0 was not checked against the
floorplan rules.

Area-1, hold-4 and area-2 were also timed by the sign-off command with
``--only slack`` (area-2 with electrical, power, IR drop and clocks too). The
results at the slow corner for setup and the fast corner for hold are below.

==========================  ===========  ===========  ===========
Figure                      area-1       hold-4       area-2
==========================  ===========  ===========  ===========
Setup slack, SS             +32.1 ps     +34.2 ps     +23.0 ps
Hold slack, FF              +7.1 ps      +8.3 ps      +9.1 ps
Static IR drop, worst rail  --           --           1.37%
Clock skew, core_clk        --           --           27.8 ps
==========================  ===========  ===========  ===========

3. Judgement
============

Release 1.1's netlist placed at 82% on the new outline and routed without a
router violation, but missed setup by 17.6 ps, on the paths from SRAM A to the
candidate queue of bank 4 and from setup_valid to the setup intake. It shows
that the flow itself does not stop the smaller outline, and that the cells had
to shrink for timing.

The recovered netlist (area-1) filled the core to 73.1% at the floorplan,
against the specification's 66% that set release 1.1's outline (Floorplan,
section 2), and placed at 74.8%, within the floorplan check's 75%. Global route
left 150 overflowed gcell edges, which detailed routing cleared, against 39 in
release 1.0's final route on the larger outline. In area-2 the congestion
report lists 88 horizontal gcells, half of them at x = 160 to 200 um and
y = 40 to 60 um, the south edge of the band in the middle of the block, where
the south row's buses turn into the band, and most of the rest at x = 220 to
240 um, y = 100 to 120 um. The layout picture shows the banks' cells spread over the
whole band, as before, with the list and transmit at the east end. Setup met
with 32 ps at SS in sign-off, more than release 1.1's +10.7 ps, because the
bitmap's find-first and its fan-out are gone and the wires are shorter. The
first attempt therefore met the target, and no second outline was tried.

Hold at the fast corner was +7.1 ps in sign-off. Raising the hold repair
margin from 6 to 10 ps (hold-4) gave +8.3 ps for 77 more cells (40.7 um2),
so area-2 keeps it, and area-2 reached +9.1 ps. The worst hold paths are not
the ones that the repair targets at the margin, so the gain is small.

4. Unchecked
============

* Static IR drop on the smaller grid was read only in area-2. Its figures
  here come from a partial sign-off run, and those of the release from the
  release run (doc/release.rst).
* Area-2's setup slack at SS is 9 ps below area-1's. Its worst paths were not
  compared with area-1's, since both meet timing with margin.
