=========
Floorplan
=========

1 Design
========

tx_sched is laid out as a 2:1 rectangle with its long side east-west. The 32 SRAMs
of the 16 banks stand in two rows, banks 0 to 7 along the north core edge and banks
8 to 15 along the south edge, and the logic fills the band between the rows. The
grant lanes enter on the west edge, the descriptor lane leaves on the east edge,
the host lanes and the register bus use the north edge, and clocks, resets and scan
use the middle of the south edge. Routing uses M1 to M7, since M8 and M9 belong to
the chip's grid, and the supply pins of the block are its M7 straps.

The figures in this document are those of release 1.3 unless a table names
another. Sections 9 and 11 give the scan chains and the placed figures of
release 1.7. They come from the synthesized netlist of the release 1.3 RTL (commit
55614ee, RANK_ENTRIES 32, 106,521 cells with the 32 SRAMs, 32,884 registers) and
from the layout built from it, whose final DEF has the SHA-256 checksum
e579606da06da53e38caa3c49ee5c7d1b3c0bb80ca8a649b62046ba121f10bef. In this
release the buffer handle travels with each candidate and list entry, the
transmit unit forms the completion of status sent itself, a COMPLETE write-back
is a one-cycle write in the bank, and a bank takes grants ahead of write-backs
while 12 or more wait (Transmit scheduler specification, sections 4 and 6). The
netlist no longer fits release 1.2's outline, which was therefore derived again
(section 2). The core area is a fixed setting of the layout (CORE_AREA), and
release 1.1's outline stays the ceiling. Cells and SRAMs cover 74.8% of the core
after placement (make check-floorplan), against the check's 75%, and 76.05% after
routing (make report-cells).

The outline, row, grid, tap and scan figures were read from the floorplan,
placement and clock tree logs of this layout and from its floorplan DEF. The
utilization and the chains come from the floorplan check on the placed DEF, the
placed timing from the placement report, and the pin, bus and row merge tables
from the final DEF through the scripts that sections 5, 7 and 12 name. The
sign-off run has not computed the static drop of this release, and section 6.2
gives an estimate after placement instead.

2 Outline
=========

The outline of release 1.3 is the smallest 2:1 die of whole rows that holds the
rate fix at the 75% placement limit of the floorplan check (section 10). Release
1.2's outline of 626 rows (346.68 x 173.34 um) was the largest 2:1 die of whole
rows within the die target of the Transmit scheduler specification (section 11),
60,142 um2, which is 0.90 of release 1.1's die of 365.58 x 182.79 um:

   die target = 0.90 x 66,824.4 um2 = 60,142 um2

The rate fix raised the synthesized netlist from 104,353 cells and 39,541.6 um2
to 106,521 cells and 39,846.5 um2, SRAMs included. In release 1.2's core of
57,865.7 um2 the limit leaves 20,927.6 um2 for placed cells beside the SRAMs'
22,471.7 um2. The attempts to keep that outline are given below, with the
placed figures of make check-floorplan on the layout of each commit.

=======  ===============================================  ============  ===========
Attempt  Netlist in 626 rows                              Placed cells  Cells and
                                                          (um2)         SRAMs
=======  ===============================================  ============  ===========
1        Rate fix as first built (commit ebb741d)         21,504.6      76.0%
2        COMPLETE write-back reduced to the ID (commit    21,265.4      75.6%
         55614ee)
3        Setup completion folded into the setup queue     about 21,115  75.3%
         (estimate, not built)
=======  ===============================================  ============  ===========

The third attempt would fold each bank's setup completion (index and handle) into
its setup queue and save about 16 x 26 flops, about 150 um2 at 0.365 um2 a scan
flop, which still leaves the layout above the limit. No other recovery of that
size was found inside the fix. In the placed netlist of this release scan flops
take 56% of the cell area and select logic 28%, and the spares only 121.3 um2
(scripts/area_report.py on the placed netlist).

The die is 2:1 and the core lies a margin m = 2.16 um inside it on all four
sides, which leaves room for the pins. For a core of n rows of 0.27 um::

   die height = 0.27 um x n + 2m
   die width  = 2 x die height, rounded to the 0.054 um site

The cells that the limit allows are 75% of the core less the SRAM area::

   allowed cells = 0.75 x core area - 22,471.7 um2

The rows around the chosen outline are compared below. The netlist of commit
55614ee placed at 21,217.3 um2 of cells in 629 rows, more than 628 rows allow, so
629 is the smallest count that holds it. An outline of 628 rows was not built.

=====  ===================  =============  =============  ===================
Rows   Die (um)             Die (um2)      Core (um2)     Allowed cells (um2)
=====  ===================  =============  =============  ===================
628    347.76 x 173.88      60,468.5       58,233.7       21,203.6
629    348.30 x 174.15      60,656.4       58,418.1       21,341.9
630    348.84 x 174.42      60,844.7       58,602.9       21,480.5
=====  ===================  =============  =============  ===================

The margin is a multiple of the row height, of the M4 track pitch (0.048 um) and
of the site width (0.054 um), so rows, tracks and SRAM pins share one grid.

The layout settings hold the outline as a core area, CORE_AREA = 58,400.0 um2.
The floorplan solves (2H - 2m)(H - 2m) = CORE_AREA for the die height H, rounds
the core height up to whole rows and sets the die width to twice the die height.
Every core area above 58,233.7 um2 (628 rows) and up to 58,418.1 um2 (629 rows)
gives this outline. The core is 0.03% above the setting, inside the 0.5% that
the floorplan check allows.

The die is 514.4 um2 (0.86%) above release 1.2's target of 60,142 um2 and its die
of 60,093.5 um2. From release 1.4 on, this outline of 629 rows is the die and the
sign-off goal for the die area: the three rows are the cost of the one-chunk
descriptor rate of one a cycle, which the requirements ask for, and no later change
grows the die. The die is 9.2% smaller than release 1.1's die of 66,824.4 um2,
which stays the ceiling. The specification's
starting utilization of 66% (section 8) would need a core of 64,697.4 um2 for this
netlist, 663 rows and a die of 366.66 x 183.33 um, above the ceiling.

For the utilization, every DFFHQN flop is counted at the size of the SDFH scan
flop of the same drive that replaces it after the floorplan (1.350 against
1.080 um wide at drive 1), so scan does not raise the utilization later. The
floorplan counts 32,884 such flops and 20,228.6 um2 of standard cells with scan.
The SRAM area is that of its LEF, 32 x 16.72 x 42.00 um = 22,471.7 um2. At the
floorplan the utilization is therefore

   (20,228.6 + 22,471.7) um2 / 58,418.1 um2 = 73.1%

The outline is compared with those of releases 1.1 and 1.2 in the table below.
Release 1.1's outline was sized from the netlist of commit 902b097 (114,740
cells), and its placed and routed figures are those of its base layout with
spare cells. Release 1.2's are those of its final DEF (38054265).

=====================================  =====================  =====================  =====================
Figure                                 Release 1.1            Release 1.2            Release 1.3
=====================================  =====================  =====================  =====================
Sized by                               66% utilization        Die target 60,142 um2  75% after placement
Standard-cell area with scan           20,030.9 um2           19,839.3 um2           20,228.6 um2
SRAM area (32 macros)                  22,471.7 um2           22,471.7 um2           22,471.7 um2
Core area target                       64,397.8 um2           57,800.0 um2           58,400.0 um2
Core, width x height                   361.260 x 178.470 um   342.360 x 169.020 um   343.980 x 169.830 um
Rows                                   661                    626                    629
Core area                              64,474.1 um2           57,865.7 um2           58,418.1 um2
Die, width x height                    365.580 x 182.790 um   346.680 x 173.340 um   348.300 x 174.150 um
Die area                               66,824.4 um2           60,093.5 um2           60,656.4 um2
Die aspect                             2.000                  2.000                  2.000
Utilization at the floorplan           65.9%                  73.1%                  73.1%
Cells and SRAMs after placement        73.4%                  74.8%                  74.8%
Cells and SRAMs after routing          74.95%                 76.35%                 76.05%
=====================================  =====================  =====================  =====================

Release 1.5 keeps release 1.3's outline. Its cells and SRAMs fill 75.0% of the
core after placement, at the placement limit (21,315.2 um2 of cells, make
check-floorplan), and 77.11% after routing (run R of its record). Its cell area
after layout grew by 197.8 um2 over release 1.4, with the SRAM gates and the
grant field gates.

The layouts that were built on release 1.2's outline, release 1.1's netlist among
them, are compared in the run record Release 1.2 outline of tx_sched.

3 SRAM rows
===========

Each bank is SRAM A, a channel and SRAM B. SRAM A is mirrored about its vertical
axis (orientation MY) so that its pins face east, and SRAM B is not (R0), so that
its pins face west. Both sets of pins face the channel, which holds the bank's
SRAM-facing registers and the pin escapes. Neighbouring banks abut back to back,
SRAM B of one bank against SRAM A of the next. Bank k of the north row is column k
from the west, and bank 8 + k is column k of the south row. Each row is flush with
its core edge, and the row is snapped to the M4 track pitch inside the edge, so the
SRAM pins lie on tracks. No macro is rotated or flipped top to bottom.

The channel takes whatever the core width leaves after eight banks, and the row
is centred in the core::

   channel = floor((core width / 8 - 2 x 16.72 um) / 0.054 um) x 0.054 um
           = floor((343.980 / 8 - 33.440) / 0.054) x 0.054 um
           = 176 x 0.054 um = 9.504 um

The flow stops if the channel falls below 5.0 um, which is the least that holds
the M3, M5 and M7 escapes of the 278 SRAM pins that face it. The row fit is shown
below.

=====================================  ==================
Figure                                 Value
=====================================  ==================
Channel                                9.504 um
Bank pitch (2 x 16.72 um + channel)    42.944 um
Row length (8 banks)                   343.552 um
Clearance at each row end              0.214 um
North row, y                           129.984 to 171.984 um
South row, y                           2.160 to 44.160 um
Band between the rows (inside halos)   45.160 to 128.984 um
=====================================  ==================

The north row lies 0.006 um below the core edge, which the M4 track pitch leaves.
The channel would fall below 5.0 um in a core narrower than about 307.7 um, a die
of about 312.0 x 156.0 um (48,700 um2), and the floorplan would then stop before
any placement.

4 Keep-outs and blockages
=========================

A halo of 1.0 um on every side of each SRAM is kept free of rows, so no cell sits
against an SRAM pin. The channel between the two SRAMs of a bank is open to the
placer, which fills it with the bank's SRAM-facing logic. Its mouth, 3.0 um deep on
the band side and as wide as the channel with its halos, carries a soft blockage,
so that global placement leaves it free while the pin escapes fan out into the
band and legalization may still use it. In the placement trials of release 1.1 a
partial blockage that capped the channel density at 40% left the channels empty
and doubled the negative slack.

5 Pins
======

Pins are placed by port name prefix, each interface on its own edge and range.
West and east pins use the horizontal layers M4 and M6 and stay within the band,
since the SRAMs block M4 over the rows. North and south pins use the vertical layers
M5 and M7, which pass over the SRAM rows. The allowed range of each interface is a
fixed share of an edge (PIN_RANGES in the layout settings): of the band between the
SRAM rows (45.160 to 128.984 um) for the west and east edges, and of the die width
for the north and south edges. It therefore scales with the outline.

The pins of each interface, as placed in the final DEF of this release, are given
below against their allowed ranges. Positions are pin centres measured from the
die's lower left corner. The table was generated from that DEF by
scripts/pin_ranges.py, which fails on a DEF without a PINS section, on a port that
no range names and on a port off its range's edge.

=================================================  =====  =====  ======  ==================  ==================
Ports                                              Edge   Count  Layers  Placed (um)         Allowed (um)
=================================================  =====  =====  ======  ==================  ==================
grant0\_\*, grant1\_\*                             West   132    M4 M6   y 49.36 to 121.40   y 49.35 to 124.79
desc\_\*                                           East   98     M4 M6   y 56.02 to 120.40   y 49.35 to 124.79
setup\_\*                                          North  130    M5 M7   x 34.90 to 139.26   x 34.83 to 139.32
cmpl\_\*                                           North  34     M5 M7   x 179.29 to 181.12  x 146.29 to 181.12
s_axi\_\*                                          North  106    M5 M7   x 188.11 to 313.42  x 188.08 to 313.47
scan_in\*                                          South  16     M5      x 132.44 to 133.88  x 132.35 to 163.70
core_clk, axi_clk, core_rst_n, axi_rst_n, scan_en  South  5      M5 M7   x 163.74 to 184.57  x 163.70 to 184.60
scan_out\*                                         South  16     M5      x 193.79 to 195.23  x 184.60 to 215.95
=================================================  =====  =====  ======  ==================  ==================

scan_in and scan_out are placed in index order. The pin placer puts each pin near
the cells that it connects to, so a placed range can be much narrower than the
allowed one, as for the scan ports and cmpl\_\*, whose 34 pins stand within 1.9 um
at the east end of their range, on M5 and M7 in turn. The supply pins VDD and VSS
are the 32 vertical M7 straps of each net (section 6), over the full core height.

6 Power grid
============

The grid has rails on M1 and M2 along every row, vertical straps on M5, horizontal
straps on M6 and vertical straps on M7, which are the block's supply pins. The
chip's M8 grid lands on them. Over the SRAMs, M5 straps of the SRAM grid cross the
macros' M4 supply stripes and meet the core grid's M6 straps. M6 runs at 10.8 um
over the whole core and at 5.4 um in the band, where the cells draw most, so that
the SRAM rows keep their M6 tracks for the row buses (section 7). The vias between
M6 and M7 use a cut pitch of 0.078 um, since the default cut spacing breaks the
kit's via rule there.

The core's M5 pitch is the one nearest 5.4 um that divides the bank pitch a whole
number of times, and the straps are centred on the channel rows:

   M5 pitch = 42.944 um / 8 = 5.368 um

Every channel then has the same straps. A channel row of this layout is 7.504 um
long between the halos and carries two strap pairs, and no rail reaches more than
1.32 um past the centre of the last strap of its net. With a fixed 5.4 um pitch,
some channel rows of release 1.1 ran up to one pitch beyond their last strap, and
these rows gave the worst drop of its grid trials.

The straps are given in the table below. A pitch is the step between two straps of
one net, and each VDD strap has its VSS strap beside it at the given spacing.

======  ==========  ========  ========  =========  ===============================
Layer   Direction   Width     Spacing   Pitch      Extent
======  ==========  ========  ========  =========  ===============================
M1      rails       0.018 um            0.54 um    every row
M2      rails       0.018 um            0.54 um    every row
M5      vertical    0.216 um  0.072 um  5.368 um   core, outside the SRAM halos
M5      vertical    0.120 um  0.072 um  5.4 um     over each SRAM
M6      horizontal  0.288 um  0.096 um  10.8 um    core
M6      horizontal  0.288 um  0.096 um  10.8 um    band, halfway between the above
M7      vertical    0.544 um  0.096 um  10.8 um    core (supply pins)
======  ==========  ========  ========  =========  ===============================

6.1 Drop budget
---------------

The specification allows a static drop of 3% per rail. The chip's M8 and M9 grid
and its bumps add their own drop to the block's, so the block takes 1.5% of the
supply (10.5 mV at the typical corner's 0.70 V) and leaves 1.5% to the chip. The
SRAMs draw the specification's 3 mW each (96 mW in all). By a vectorless estimate
at the typical corner (make place-report) the cells of the placed netlist draw
184 mW, which is 9.1 uA/um2 on average over the band (343.98 x 83.82 um). The
list's clock gates and entries draw about three times that, so the grid is sized
for J = 30 uA/um2.

Fed from the M7 straps, the worst drop of one rail between straps is the sum of six
terms, with row height h = 0.27 um, pitches P5, P6 and P7 between straps of one net,
and resistance per um of strap r (the resistance per square over the width):

====================================  ===============================  ============  ============
Term                                  Drop                             All 10.8 um   As built
====================================  ===============================  ============  ============
M1 and M2 rails between M5 straps     J h r_rail P5^2 / 8              3.30 mV       0.81 mV
V2 to V4 stack, rail to M5            J h P5 (17.2 + 17.2 + 11.8 ohm)  4.04 mV       2.01 mV
M5 strap between M6 straps            J P5 r5 P6^2 / 8                 18.23 mV      1.26 mV
V5 array at M5 and M6 crossings       J P5 P6 x 11.8 ohm / n5          20.65 mV      2.57 mV
M6 strap between M7 straps            J P6 r6 P7^2 / 8                 6.24 mV       3.12 mV
V6 array at M6 and M7 crossings       J P6 P7 x 8.2 ohm / n6           1.02 mV       0.51 mV
Sum                                                                    53.48 mV      10.27 mV
====================================  ===============================  ============  ============

Here r_rail = 27.9 ohm/um for the two 18 nm rails in parallel, r5 = 3.86 ohm/um at
0.120 um and 2.14 ohm/um at 0.216 um, and r6 = 1.32 ohm/um. A V5 array holds two
bar cuts under a 0.120 um strap and four under a 0.216 um strap (n5), and a V6
array holds 28 cuts (n6). The first column is a grid with all three pitches at
10.8 um and M5 at 0.120 um, where the M5 strap and the V5 array dominate. The built
grid has P5 = 5.368 um, P6 = 5.4 um in the band and P7 = 10.8 um. The four terms
that depend on P5 are, with J = 30e-6 A/um2 and lengths in um::

   rails      30e-6 x 0.27 x 27.9 x 5.368^2 / 8    = 0.81 mV
   V2 to V4   30e-6 x 0.27 x 5.368 x 46.2          = 2.01 mV
   M5 strap   30e-6 x 5.368 x 2.14 x 5.4^2 / 8     = 1.26 mV
   V5 array   30e-6 x 5.368 x 5.4 x 11.8 / 4       = 2.57 mV

The sum of 10.27 mV, taken before rounding the terms, is 1.47% of the supply,
within the block's share of 10.5 mV. The same grid gave 10.25 mV at release 1.2's
M5 pitch of 5.348 um and 10.65 mV at release 1.1's of 5.638 um.

The sum holds where a rail runs between two M5 straps. At the ends of a channel
row a rail reaches past its last M5 strap, since the straps stop at the SRAM
halos. A rail that reaches a length L past its strap drops J h r_rail L^2 / 2 there,
as much as the first term at L = P5 / 2, which is why the straps are centred on the
channel rows. At the 1.32 um of this layout the end of a rail adds 0.20 mV.

An SRAM draws 4.3 mA from its 55 M4 VDD stripes. Three M5 straps cross it, so each
collects 1.4 mA over 42 um and hands it to an M6 strap every 10.8 um: 1.9 mV along
the M5 strap, 2.2 mV in the V5 arrays and 1.3 mV along M6, 5.4 mV in all above the
macro's own pins.

6.2 Measured drop
-----------------

The sign-off run has not computed the static drop of release 1.3. The drop of
this layout was estimated after placement instead (make place-report), fed from
the 32 M7 straps of each net, with the vectorless cell power at the typical
corner and each SRAM at the specification's 3 mW. The same estimate was run on
the placed database of release 1.2. The table below gives both beside release
1.2's sign-off figures, which were computed on its final DEF (38054265) with the
power of every cell from the testbench's workload at the typical corner. The
block drew 234.4 mW in that run, 201.7 mW of it in the SRAMs.

=====  ======================  ======================  ======================
Net    Release 1.2, sign-off   Release 1.2, placed     Release 1.3, placed
=====  ======================  ======================  ======================
VDD    7.39 mV (1.06%)         6.99 mV (1.00%)         8.71 mV (1.24%)
VSS    9.59 mV (1.37%)         9.23 mV (1.32%)         11.05 mV (1.58%)
=====  ======================  ======================  ======================

Release 1.2's sign-off found its worst drop of both nets in bank 9's SRAM A (VDD
at 53.354, 23.328 um and VSS at 53.354, 22.944 um), and its placed estimate found
the worst VSS drop in bank 10's SRAM A. The worst drop of release 1.3 lies in the
top rows of bank 4's channel, at the north core edge (VSS at 194.886, 171.720 um
and VDD at 195.588, 171.450 um), where release 1.2 also had its worst placed VDD
drop. Its VSS drop of 11.05 mV meets the specification's 3% but misses the
block's share of 1.5% (10.5 mV). This miss stays open until the sign-off drop of
release 1.3 is computed.

The top rows of the north channels are fed by the M5 straps alone above the last
M6 strap of the core grid, which stands at y = 166.16 um (VSS) and 166.544 um
(VDD) in both releases. The taller core of release 1.3 lengthens that reach from
5.02 to 5.83 um for VSS and from 4.64 to 5.45 um for VDD. An M5 strap that reaches
a length L past its last M6 strap drops J P5 r5 L^2 / 2 at its end, which at
J = 30 uA/um2 grows by about 1.5 mV for VSS and 1.4 mV for VDD. This is the likely
cause. No grid with an M6 strap nearer the north edge was tried. The sign-off's
power model gave each SRAM 6.3 mW on average in release 1.2, against the
specification's 3 mW, so the drop near the SRAMs in the placed estimates is on
the low side. The choices of this grid (the M5 pitch from the bank pitch, M5 at
0.216 um, M6 at 5.4 um in the band and open channels) come from the grid trials
of release 1.1, in which the worst drop lay at the ends of the channel rows.

7 Track budget over the SRAM rows
=================================

The long horizontal segments of the row buses (grant, setup, write-back and
candidate) run on M6 over the macro rows, where the SRAMs leave every layer above M4
free. About 630 wires were planned at the busiest cut, west of the north row's merge
station, for the bus widths of release 1.1. Release 1.3 widens the candidate bus
from 96 to 112 bits and narrows write-back slot 2 from 39 to 13 bits, and the bus
plan of this layout counts 637 wires on all layers at the north row's busiest cut. A
10 um bus street along the inner edge of each row holds the stations and repeaters.
The budget below subtracts the tracks that the supply straps block, with the
wide-metal spacing of 0.072 um, and fills the rest to at most 75%.

======================================  ========  ==========  ==========
Area                                    Tracks    Free        At 75%
======================================  ========  ==========  ==========
M6 over one SRAM row (42.0 um)          656       603         452
M6 over the bus street (10.0 um)        157       131         98
M4 in the bus street (10.0 um)          208       208         156
Sum                                                           706
======================================  ========  ==========  ==========

M6 alone, over the row and the street, holds 550 wires, so the busiest cut needs
about 80 wires on M4 in the street as well, and the bus plan must keep to 452 wires
on M6 over each row. With M6 at 5.4 um over the rows as well, a row would keep 551
free tracks and the sum would fall to 667, which the grid trials of release 1.1
found not worth its small gain in drop.

The rows are 42.0 um high as before and carry four M6 strap pairs each, so the
row figures are unchanged. The street figures depend on where the band's M6 straps
fall. The budget takes two strap pairs in a street, as in the south street of this
layout (y = 44.16 to 54.16 um), while the north street (y = 119.98 to 129.98 um)
holds one pair. The bus plan (make bus-plan), run on this layout, counts the M6
wires and free tracks at the busiest cut of each area as given below. Its count of
free tracks differs from the budget's by a few tracks.

======================================  ==========  ==========  ==========  ==========
Area                                    Cut x       M6 wires    Free        At 75%
======================================  ==========  ==========  ==========  ==========
North row                               233.9 um    329         608         456
North street                            106.5 um    102         143         107
South street                            176.6 um    105         133         99
South row                               319.8 um    287         607         455
======================================  ==========  ==========  ==========  ==========

The rows keep well within the budget, and the north row and its street hold at
most 431 M6 wires at their busiest cuts, against 550. The north street stays
within 75% of its free tracks at its busiest cut, and the south street exceeds it
by 6 wires. The bus plan checks the rows alone, and the routed layout has no
router violation.

8 Taps
======

Well taps (TAPCELL_ASAP7_75t_L) stand at both ends of every row piece and every
25 um along a row, against the kit's rule of 30 um from any cell. The flow then
walks every row and adds taps wherever a point lies more than 25 um from one, which
covers the short rows in the channels and at the row ends, where tap insertion may
leave none. The 629 rows are cut by the SRAMs into 2,869 pieces, which carry 2,021
taps and 5,738 end caps. With a 9.504 um channel the rows there are 7.504 um long
and already carry their end taps, so no tap had to be added.

9 Scan
======

After the floorplan, every DFFHQN flop is replaced by the SDFH scan flop of the same
drive and threshold voltage. SE joins scan_en, and SI stays open until the chains
are stitched. After the first global placement the flops are split by clock domain,
traced from each clock pin back through buffers and clock gates to core_clk or
axi_clk. The 16 chains are shared out so that the longest chain is as short as
possible, each domain gets whole chains, and each chain takes a vertical strip of
its domain with an equal number of flops. A chain runs up the west half of its strip
and down the east half, so that both ends lie toward the scan ports on the south
edge. The tie cells that hold scan_out low in the RTL are removed, scan_in[i]
drives the first SI, and the last QN drives scan_out[i] through a buffer.

Once the clock tree is built, each domain's chains are ordered again so that
flops on one leaf clock net follow each other. The flops are grouped by the net
at their clock pin, and leaves fed from one parent net are kept together. The
groups fill the same kind of strips, up the west half and down the east half,
and inside a leaf the nearest flop comes next. The order is then cut at the old
chain lengths, so each chain keeps its ports, its clock and its length. Two
flops on different leaves lose several ps of hold to the derates on the clock
paths that they do not share, and these hops had taken most of the hold delay
cells (Scan chain order and hold cells of tx_sched, section 1). In release 1.3's
layout 29,731 of the 32,868 hops join two flops on one leaf net.

The chains of release 1.7's layout, as make check-floorplan reads them from the placed
DEF, are listed below. The spare flops of section 13 join no chain.

==========  ========  =======  =====================
Chains      Clock     Flops    Flops a chain
==========  ========  =======  =====================
15          core_clk  32,790   2,186
1           axi_clk   185      185
==========  ========  =======  =====================

ASAP7's SDFH has only an inverted output, so each stage inverts the shifted data. A
pattern shifted in at scan_in[i] leaves scan_out[i] inverted once for every flop of
the chain, and the scan shift simulation must account for it.

10 Checks
=========

The floorplan check (make check-floorplan) reads the placed DEF and the layout
settings and fails on any of the items below.

==================  =========================================================
Item                Rule
==================  =========================================================
core_margin         Core 2.16 um inside the die on each side
core_area           Core within 0.5% above the frozen area, once it is set
utilization         Cells and SRAMs at most 75% of the core after placement
macro_count         32 SRAMs, each named with its bank and side
macro_orientation   SRAM A MY, SRAM B R0 in every bank
macro_rows          Banks 0 to 7 within 0.05 um of the north edge, 8 to 15 of
                    the south edge, in column order, back to back, in the core
macro_channel       All channels equal and at least 5.0 um
keepouts            No cell and no row inside an SRAM's 1.0 um halo
pin_sides           Every port on its edge, range and layers
scan_swap           No DFFHQN flop left
scan_chains         16 chains from scan_in[i] to scan_out[i], each flop in one
                    chain, one clock a chain, scan_en on every SE
scan_balance        Chains of one clock differ by one flop at most
routing_layers      Routing, pin and supply layers at M7 or below
==================  =========================================================

Every item passes on this layout. The placed cells (21,217.3 um2) and the SRAMs
(22,471.7 um2) fill 74.8% of the core of 58,418.1 um2. The limit of 75% is
43,813.6 um2, which leaves 124.6 um2 for more cells, about the area of the 64
spare groups (121.3 um2). A netlist change that adds more than that fails the
check unless the outline or the limit changes.

11 Placement
============

Global placement is timing driven at a target density of 0.60, which the placer
raises to what the free area needs. It keeps none of its own buffers and sizes. The
scan chains are stitched after it, the spare cells are added, and design repair,
legalization, and setup repair with ideal clocks follow. Both repairs stop at the
utilization limit of the floorplan check (section 10), given to them as that limit
plus the area of the well taps and tie cells, which the check leaves out and the
repairs count (75.397% of the core). Setup is then closed after the clock tree,
where the tree's own skew is known. In release 1.6's flow the placer kept its
buffers, and the netlist of release 1.7, 40 um2 larger at synthesis, placed at
75.4% with them.
The placed figures of release 1.7 at the slow corner, with ideal clocks and wires
estimated from the placement, are given below, from the placement stage's log
and the floorplan check.

====================================  ===========
Figure                                Value
====================================  ===========
Cells and SRAMs over the core         74.9%
Worst setup slack                     -38.2 ps
Total negative setup slack            -1.60 ns
====================================  ===========

The placement stage ends with setup open and leaves it to the repairs after
the clock tree, where the tree's skew is known. After the tree the flow's
setup slack is +11.4 ps, and sign-off reads +18.8 ps at the slow corner on the
routed layout (Sign-off of release 1.7, section 6).

12 Row merge placement
======================

Each row merge (S6) holds 227 registers: the head and second candidates
(out_cand, second_cand, 111 bits each), their valid bits and the round-robin
pointer (last_bank). In this layout the candidates of the north merge spread over
80 um of height (y = 91.0 to 170.6 um), 48 of each group in the channels of the
north row, and those of the south merge over 80 um (y = 3.0 to 82.9 um), 11 of
each group in the channels of the south row.

The register groups are given below. Fan-in is the set of registers, SRAM pins
and ports that feed the D inputs through combinational cells, and loads are those
that the outputs reach. Excess is the wire that one register could save by moving
alone, with its D driver and its loads held in place (median and worst). Far side
counts the registers beyond the middle of the band (y = 87.07 um), toward the other
row. Positions are in um from the die's lower left corner. The table was generated
from the final DEF and netlist by scripts/row_merge_spread.py, which traces through
at most 64 combinational cells (no cone reached that depth) and fails on a DEF
without a COMPONENTS section and on a netlist without a row merge.

=========================  =====  =============  =============  ============  ============  ============  ===========  =====
Registers                  Count  Box x          Box y          Centroid      Fan-in        Loads         Excess (um)  Far
                                                                              centroid      centroid                   side
=========================  =====  =============  =============  ============  ============  ============  ===========  =====
north out_cand             111    195.8-280.0    91.0-170.6     251.2, 138.8  174.0, 140.2  284.3, 78.5   0.2 / 2.2    0
north second_cand          111    195.4-280.0    101.8-170.6    250.7, 139.5  169.0, 140.3  251.2, 138.8  0.5 / 1.3    0
north last_bank            3      165.3-165.4    126.6-127.4    165.3, 127.1  159.9, 123.6  241.4, 138.1  1.3 / 1.5    0
north out_valid            1      204.6          88.0           204.6, 88.0   175.1, 113.8  279.8, 79.0   0.0          0
north second_valid         1      197.4          104.8          197.4, 104.8  175.1, 113.8  232.8, 135.8  0.5          0
south out_cand             111    193.5-279.5    4.6-82.9       259.7, 54.1   177.5, 41.1   284.3, 78.5   0.0 / 1.1    0
south second_cand          111    191.8-279.4    3.0-82.1       259.1, 53.3   172.3, 40.3   259.7, 54.1   0.4 / 34.6   0
south last_bank            3      159.6-160.5    51.8-52.4      160.0, 52.1   159.1, 53.9   248.3, 53.5   1.3 / 1.5    0
south out_valid            1      201.2          72.4           201.2, 72.4   175.0, 59.9   279.8, 79.0   0.0          0
south second_valid         1      191.8          56.4           191.8, 56.4   175.0, 59.9   239.3, 53.8   1.0          0
=========================  =====  =============  =============  ============  ============  ============  ===========  =====

The spread follows the connections. The median register of every group could save at
most 1.3 um of wire by moving alone, and the worst at most 2.2 um, except in the
south second_cand group, whose worst register could save 34.6 um. The out_cand
groups lie 0.54 (north) and 0.72 (south) of the way from their fan-in (the banks'
candidate slots) to their loads (the list's insert register), at the list where the
Transmit scheduler specification (section 3) places S6. The fan-in of the north
candidates lies between y = 101.8 and 171.7 um and that of the south candidates
between 2.2 and 82.1 um, so neither merge draws on the other row. The insert
register spans x = 255.3 to 334.2 um and y = 52.6 to 96.4 um, and for 47 of the 111
bits the north and the south register of a bit share their first load in front of
it. The round-robin pointer stands 85 to 100 um west of the candidates, on its
fan-in (the banks' candidate counts), because the grant that it steers pops the
candidate queues of all eight banks in the same cycle. It sets the width of the
station box in the Bus plan (section 2).

No row merge register lies on the far side in this layout. The longest wire from
the fan-in of an out_cand register has a median of 185 um (north) and 188 um
(south), and a worst of 276 and 307 um. The D input of north out_cand[24] was the
worst setup endpoint before the setup repair of placement (-102.8 ps). After
routing no row merge register is among the 20 worst core_clk paths of the
layout's final slow-corner setup report, whose slack runs from 9.0 to 17.2 ps, so
these figures do not call for a placement region.

A region for the row merges would not help. The netlist keeps the row merge
names only on its registers and its two clock gates, and the 8 to 1 multiplexers
are flattened into unnamed cells, so a region would hold the registers alone. A
register moved toward its fan-in would leave its multiplexer and its candidate
slots behind and lengthen the path that it lies on. No region was tried.

13 Spare cells
==============

The base layout carries spare cells, so that a late change can be made in metal
alone. They are added after the scan chains are stitched and before the repairs
of the placement stage (flow/spares.tcl), so no spare flop joins a chain and
legalization makes room for them. Each spare has every input tied to its group's
TIELO cell and its output open, and its name begins with spare\_. The gates and
ties are dont_touch, so no repair sizes, buffers or removes them, while the flop
stays free because a dont_touch flop stops the tree builder. The spares count in
the utilization.

The groups stand on a grid over the band and one in the middle of each channel.
The grid takes whole columns and rows of at most 30.0 x 23.0 um (SPARE_PITCH) over
the core width and the band between the SRAM edges (y = 44.16 to 129.98 um), which
gives 12 columns and 4 rows of 28.7 x 21.5 um. With the 16 channels this makes 64
groups (spare_g00 to spare_g63 in the final DEF). The rule is that every register
lies within 25.0 um (SPARE_REACH) of a group's centre, and the place stage stops if
one does not. In this layout the farthest register lies 21.1 um from a group
(bank 0's cand_slot[0].stored[37]).

Each group holds the cells below. ASAP7 has no two-input multiplexer cell, so
an AO22 stands in for the multiplexer, with one of the group's inverters on the
select.

=================  ======================  =====  ==========
Kind               Cell                    Count  Area (um2)
=================  ======================  =====  ==========
Inverter           INVx2_ASAP7_75t_L       2      0.117
Buffer             BUFx2_ASAP7_75t_L       2      0.146
NAND2              NAND2x1_ASAP7_75t_L     2      0.175
NOR2               NOR2x1_ASAP7_75t_L      2      0.175
AND2               AND2x2_ASAP7_75t_L      1      0.087
OR2                OR2x2_ASAP7_75t_L       1      0.087
AOI21              AOI21x1_ASAP7_75t_L     1      0.117
OAI21              OAI21x1_ASAP7_75t_L     1      0.117
AOI22              AOI22x1_ASAP7_75t_L     1      0.146
OAI22              OAI22x1_ASAP7_75t_L     1      0.146
Multiplexer        AO22x1_ASAP7_75t_L      1      0.131
Tie high           TIEHIx1_ASAP7_75t_L     1      0.044
Tie low            TIELOx1_ASAP7_75t_L     1      0.044
Scan flop          SDFHx1_ASAP7_75t_L      1      0.365
Group                                      18     1.895
All 64 groups                              1,152  121.3
=================  ======================  =====  ==========

The 121.3 um2 are 0.21% of the core area. A metal-only change takes a spare of
the kind that its gate list names, and counts a spare as free only while every
input is on its group's tie net and its output is open (flow/eco_metal.tcl). The
change pairs the gate and the free spare of its kind that lie closest together
first, then the closest pair of those left, so that a gate early in the list does
not take the spare that a later gate stands next to. A group holds two NAND2 and
two NOR2 gates but one of each other logic kind, so a change that needs several
gates of one kind in one place draws on neighbouring groups. The run record of
the change gives the distance of each spare used to the farthest pin that it
joins.

A used spare may join no pin more than 95 um away (SPARE_JOIN_MAX), measured
between cell centres from the spare to the driver of each of its input nets and
to every load of its output net. The metal-only change stops before the reroute
on a spare beyond it. A metal-only change can add no buffer and resize no cell,
so the wire of its nets must fit into the slack of the new paths. The tightest
case is a new path on core_clk at the slow corner, budgeted below for a change as
deep as the grant_held term of release 1.1, which puts four spare gates on a path
while the logic that it taps adds about four cells more.

=========================================================  ============
Item                                                       Time
=========================================================  ============
core_clk period                                            851 ps
Clock to output of the scan flop                           174 ps
Setup time                                                 23 ps
Setup uncertainty                                          25 ps
Left for logic and wire                                    629 ps
Eight cells at about 60 ps with short wires                480 ps
Left for wire                                              about 150 ps
Left for each of the two nets of a spare                   75 ps
=========================================================  ============

A path enters a spare on one net and leaves it on another, and either can reach
the spare's farthest pin, so each net may take 75 ps. The wire delay was estimated
with the static timer at the slow corner for a BUFx2_ASAP7_75t_L that drives a
NAND2x1 input over an unbuffered line, with the mean resistance and capacitance of
M2 to M4 in the platform's RC table (34.3 ohm/um and 0.176 fF/um). The extracted
nets of release 1.1's metal-only change show the same capacitance, about
0.17 fF/um. The line adds 0.71 ps/um up to 60 um. Beyond that its own RC delay,
which grows with the square of the length, begins to tell, and the line adds
75 ps at 99 um. The limit is that length rounded down to 95 um. The router puts
most long nets on M5 to M7, whose resistance is lower, so the limit is on the safe
side. With the pairing rule above, the farthest pin of release 1.1's gate list is
90.9 um away, from the OR2 of the grant_held term to init_done.
