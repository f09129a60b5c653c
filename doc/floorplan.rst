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

The figures in this document come from the synthesized netlist of the frozen RTL
(commit 902b097, RANK_ENTRIES 48, 114,740 cells, 30,030 registers), which the first
routed layout was made from, unless a table names another. The outline was sized
from this netlist and is frozen with the RTL. From then on the core area is a fixed
setting of the layout (CORE_AREA), and the outline never grows. The present RTL
(RANK_ENTRIES 32, grant queue of 16 and write-back queue of 8, 130,576 cells and
36,283 registers) fills the same outline: cells and SRAMs cover 73.7% of the core
after placement and 74.7% after routing, against the check's 75% after placement
(layout route-4, Third routed layout of tx_sched). The base layout of release 1.1, with
1,458 spare cells, covers 73.4% after placement (make check-floorplan) and 74.95%
after routing (make report-cells).

2 Outline
=========

The core area is sized from the netlist at the starting utilization of 66%:

   core area = (standard-cell area with scan + 32 x 702.24 um2) / 0.66

Every DFFHQN flop is counted at the size of the SDFH scan flop of the same drive
that replaces it after the floorplan (1.350 against 1.080 um wide at drive 1), so
scan does not raise the utilization later. The SRAM area is that of its LEF,
16.72 x 42.00 um.

The die is 2:1 and the core lies a margin m inside it on all four sides, which
leaves room for the pins. With die height H, the core is (2H - 2m) x (H - 2m), and
H is the positive root of

   (2H - 2m)(H - 2m) = core area

The core height is then rounded up to whole rows of 0.27 um and the die width set
to exactly twice the die height, so the die aspect is 2.000 and the core area
exceeds its target by less than one row. The margin of 2.16 um is a multiple of
the row height, of the M4 track pitch (0.048 um) and of the site width (0.054 um),
so rows, tracks and SRAM pins share one grid.

The outline is given in the table below.

=====================================  ==================
Figure                                 Value
=====================================  ==================
Standard-cell area with scan           20,030.9 um2
SRAM area (32 macros)                  22,471.7 um2
Core area target                       64,397.8 um2
Core, width x height                   361.260 x 178.470 um (661 rows)
Core area                              64,474.1 um2
Die, width x height                    365.580 x 182.790 um
Die aspect                             2.000
Utilization at the floorplan           65.9%
=====================================  ==================

The first estimate of 11,800 um2 of cells gave a core of about 322 x 161 um. The
netlist holds 1.7 times that logic, so its core is 12% wider and 11% taller.

This outline is the one handed over at RTL freeze: a die of 365.58 x 182.79 um
(aspect 2.000) and a core of 361.26 x 178.47 um, sized from 66% utilization of this
netlist with its scan flops. The core area of 64,474.1 um2 is the figure that the
layout settings keep fixed from then on.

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

The channel takes whatever the core width leaves after eight banks:

   channel = floor((core width / 8 - 2 x 16.72 um) / 0.054 um) x 0.054 um

and the row is centred in the core. The flow stops if the channel falls below
5.0 um, which is the least that holds the M3, M5 and M7 escapes of the 278 SRAM
pins that face it. The row fit is shown below.

=====================================  ==================
Figure                                 Value
=====================================  ==================
Channel                                11.664 um
Bank pitch (2 x 16.72 um + channel)    45.104 um
Row length (8 banks)                   360.832 um
Clearance at each row end              0.214 um
North row, y                           138.624 to 180.624 um
South row, y                           2.160 to 44.160 um
Band between the rows (inside halos)   45.160 to 137.624 um
=====================================  ==================

The north row lies 0.006 um below the core edge, which the M4 track pitch leaves.
At the first estimate the channel would have been 6.6 um. A netlist under about
8,300 um2 of cells with scan would bring the channel below 5.0 um, and the
floorplan then stops before any placement.

4 Keep-outs and blockages
=========================

A halo of 1.0 um on every side of each SRAM is kept free of rows, so no cell sits
against an SRAM pin. The channel between the two SRAMs of a bank is open to the
placer, which fills it with the bank's SRAM-facing logic. Its mouth, 3.0 um deep on
the band side and as wide as the channel with its halos, carries a soft blockage,
so that global placement leaves it free while the pin escapes fan out into the
band and legalization may still use it. With the channel density capped at 40% by
a partial blockage the placer left the channels empty, and the negative slack
doubled on the 189k netlist (section 11).

5 Pins
======

Pins are placed by port name prefix, each interface on its own edge and range.
West and east pins use the horizontal layers M4 and M6 and stay within the band,
since the SRAMs block M4 over the rows. North and south pins use the vertical layers
M5 and M7, which pass over the SRAM rows. The allowed range of each interface is a
fixed share of an edge (PIN_RANGES in the layout settings): of the band between the
SRAM rows (45.160 to 137.624 um) for the west and east edges, and of the die width
for the north and south edges. It therefore scales with the outline.

The pins of each interface, as placed in the final DEF of the first routed layout
(run record: First routed layout of tx_sched, sha256 07aeb60d of the DEF), are
given below, against their allowed ranges. Positions are pin centres measured from
the die's lower left corner. The table was generated from that DEF by
scripts/pin_ranges.py, which fails on a DEF without a PINS section, on a port that
no range names and on a port off its range's edge.

=================================================  =====  =====  ======  ==================  ==================
Ports                                              Edge   Count  Layers  Placed (um)         Allowed (um)
=================================================  =====  =====  ======  ==================  ==================
grant0\_\*, grant1\_\*                             West   132    M4 M6   y 49.79 to 132.94   y 49.78 to 133.00
desc\_\*                                           East   98     M4 M6   y 113.15 to 129.37  y 49.78 to 133.00
setup\_\*                                          North  130    M5 M7   x 36.56 to 146.17   x 36.56 to 146.23
cmpl\_\*                                           North  34     M5 M7   x 153.55 to 190.04  x 153.54 to 190.10
s_axi\_\*                                          North  106    M5 M7   x 197.44 to 328.96  x 197.41 to 329.02
scan_in\*                                          South  16     M5      x 138.97 to 140.41  x 138.92 to 171.82
core_clk, axi_clk, core_rst_n, axi_rst_n, scan_en  South  5      M5 M7   x 176.60 to 193.74  x 171.82 to 193.76
scan_out\*                                         South  16     M5      x 202.04 to 203.48  x 193.76 to 226.66
=================================================  =====  =====  ======  ==================  ==================

scan_in and scan_out are placed in index order. The pin placer puts each pin near
the cells that it connects to, so a placed range can be much narrower than the
allowed one, as for desc\_\* and the scan ports. The supply pins VDD and VSS are the 34 vertical M7 straps of each net
(section 6), over the full core height.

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
number of times (45.104 / 8 = 5.638 um), and the straps are centred on the channel
rows. Every channel then has the same straps, and no channel row reaches more than
half a pitch past its last strap. With a fixed 5.4 um pitch some channel rows ran
up to one pitch beyond their last strap, which gave the worst drop (section 6.2).

The straps are given in the table below. A pitch is the step between two straps of
one net, and each VDD strap has its VSS strap beside it at the given spacing.

======  ==========  ========  ========  =========  ===============================
Layer   Direction   Width     Spacing   Pitch      Extent
======  ==========  ========  ========  =========  ===============================
M1      rails       0.018 um            0.54 um    every row
M2      rails       0.018 um            0.54 um    every row
M5      vertical    0.216 um  0.072 um  5.638 um   core, outside the SRAM halos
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
at the typical corner the cells of the placed netlist draw 225 mW, which is
9.6 uA/um2 on average over the band. The list's clock gates and entries draw about
three times that, so the grid is sized for J = 30 uA/um2.

Fed from the M7 straps, the worst drop of one rail between straps is the sum of six
terms, with row height h = 0.27 um, pitches P5, P6 and P7 between straps of one net,
and resistance per um of strap r (the resistance per square over the width):

====================================  ===============================  ============  ============
Term                                  Drop                             All 10.8 um   As built
====================================  ===============================  ============  ============
M1 and M2 rails between M5 straps     J h r_rail P5^2 / 8              3.3 mV        0.9 mV
V2 to V4 stack, rail to M5            J h P5 (17.2 + 17.2 + 11.8 ohm)  4.0 mV        2.1 mV
M5 strap between M6 straps            J P5 r5 P6^2 / 8                 18.2 mV       1.3 mV
V5 array at M5 and M6 crossings       J P5 P6 x 11.8 ohm / n5          20.6 mV       2.7 mV
M6 strap between M7 straps            J P6 r6 P7^2 / 8                 6.2 mV        3.1 mV
V6 array at M6 and M7 crossings       J P6 P7 x 8.2 ohm / n6           1.0 mV        0.5 mV
Sum                                                                    53.4 mV       10.6 mV
====================================  ===============================  ============  ============

Here r_rail = 27.9 ohm/um for the two 18 nm rails in parallel, r5 = 3.86 ohm/um at
0.120 um and 2.14 ohm/um at 0.216 um, and r6 = 1.32 ohm/um. A V5 array holds two
bar cuts under a 0.120 um strap and four under a 0.216 um strap (n5), and a V6
array holds 28 cuts (n6). The first column is a grid with all three pitches at
10.8 um and M5 at 0.120 um, where the M5 strap and the V5 array dominate. The built
grid (P5 = 5.638 um, P6 = 5.4 um in the band, P7 = 10.8 um) roughly halves P5,
halves P6 in the band and widens M5 to 0.216 um, which brings the sum to 10.6 mV,
or 1.52% of the supply, at the block's share.

The sum holds where a rail runs between two M5 straps. At the ends of a channel
row a rail reaches past its last M5 strap, since the straps stop at the SRAM
halos. A rail that reaches a length L past its strap drops J h r_rail L^2 / 2 there,
as much as the first term at L = P5 / 2, which is why the straps are centred on the
channel rows.

An SRAM draws 4.3 mA from its 55 M4 VDD stripes. Three M5 straps cross it, so each
collects 1.4 mA over 42 um and hands it to an M6 strap every 10.8 um: 1.9 mV along
the M5 strap, 2.2 mV in the V5 arrays and 1.3 mV along M6, 5.4 mV in all above the
macro's own pins.

6.2 Measured drop
-----------------

The static drop was computed on placed netlists with the cells' vectorless power at
the typical corner and 3 mW in each SRAM, fed from the M7 straps. The grids that
were tried are compared below, each with its own placement. The netlists are named
by their cell count: 189k has RANK_ENTRIES 128, 134k and 115k have 48, and 115k is
the one of this document.

========  =====================================================  ===========  ===========
Netlist   Grid and placement                                     VDD          VSS
========  =====================================================  ===========  ===========
189k      All pitches 10.8 um, M5 0.120 um, channels capped      4.93% (1)    4.60% (1)
189k      P5 5.4 um, P6 5.4 um in the band, channels capped      1.84%        1.78%
189k      The above with M5 0.216 um                             1.48%        1.36%
189k      The above with open channels                           1.94%        2.26%
189k      The above with P6 5.4 um over the rows too             1.85%        2.19%
134k      M5 0.216 um at 5.4 um, P6 5.4 um in the band           2.64%        2.40%
134k      M5 pitch from the bank pitch                           1.59%        2.09%
115k      As built                                               1.61%        1.66%
========  =====================================================  ===========  ===========

(1) The scan flops had no supply connection in that run and drew no current, so
the figure is low.

Once the channels hold cells, the rails at the channel ends dominate unless the M5
straps are centred on the channel rows. With the built grid the worst drop lies in
the top row of a channel (x = 205 um, y = 180 um, in the channel of bank 4), and in
the band it is 1.27% (VDD) and 1.19% (VSS). On the 134k netlist the worst VSS drop
lay at the VSS pin of an SRAM in the north row. The analysis feeds each SRAM's 3 mW
into one point of its supply pin, so that figure includes the M4 stripe around that
point and is high. The built grid meets the specification's 3% with 1.3% to spare
for the chip, but exceeds the block's share of 1.5% by 0.2% in the channels. These
figures rest on a vectorless activity and on the SRAMs' stated power. The sign-off
drop takes the activity of the testbench's workload.

7 Track budget over the SRAM rows
=================================

The long horizontal segments of the row buses (grant, setup, write-back and
candidate) run on M6 over the macro rows, where the SRAMs leave every layer above M4
free. About 630 wires cross the busiest cut, west of the north row's merge station.
A 10 um bus street along the inner edge of each row holds the stations and
repeaters. The budget below subtracts the tracks that the supply straps block, with
the wide-metal spacing of 0.072 um, and fills the rest to at most 75%.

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
on M6 over each row. With M6 at 5.4 um over the rows the row would keep 551 free
tracks and the sum would fall to 667. It lowered the worst drop by less than 0.1%
on the 189k netlist (section 6.2).

8 Taps
======

Well taps (TAPCELL_ASAP7_75t_L) stand at both ends of every row piece and every
25 um along a row, against the kit's rule of 30 um from any cell. The flow then walks every row and adds taps wherever a point lies more than 25 um from
one, which covers the short rows in the channels and at the row ends, where tap
insertion may leave none. With an 11.66 um channel the rows there are 9.7 um long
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
cells (Scan chain order and hold cells of tx_sched, section 1).

The chains of route-4 are listed below.

==========  ========  =======  =====================
Chains      Clock     Flops    Flops a chain
==========  ========  =======  =====================
15          core_clk  36,098   2,406 to 2,407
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

11 Placement
============

Global placement is timing driven at a target density of 0.60, which the placer
raises to what the free area needs. The scan chains are stitched after it, then
design repair, legalization, and setup repair with ideal clocks follow. The placed
figures at the slow corner, with ideal clocks and wires estimated from the
placement, are given below. The runs on the 189k and 134k netlists had no setup
repair in the placement stage.

====================================  ===========  ===========  ===========  ===========
Figure                                189k,        189k,        134k,        115k,
                                      capped       open         open         open
====================================  ===========  ===========  ===========  ===========
Cells and SRAMs over the core         68%          68%          68%          68%
Worst setup slack                     -143.9 ps    -161.4 ps    -138.6 ps    +16.4 ps
Total negative setup slack            -48.4 ns     -22.6 ns     -11.5 ns     0
Worst hold slack                      13.7 ps      3.9 ps       5.3 ps       1.8 ps
Global route wire length              2.43 m       2.28 m       1.76 m       1.58 m
Die area above 100% of routing fill   7.2%         0.3%         1.8%         0.9%
====================================  ===========  ===========  ===========  ===========

"Capped" and "open" refer to the channel density cap of section 4. Before setup
repair the worst paths lay inside the banks, at the SRAM reads into the bank's
queues and the backlog find-first, and at the list head into the transmit
register. They are listed in the run record of the first placements.

12 Row merge placement
======================

Each row merge (S6) holds 195 registers: the head and second candidates
(out_cand, second_cand, 95 bits each), their valid bits and the round-robin
pointer (last_bank). In the base layout with spare cells the registers of both
merges spread over most of the height of the band, the candidates of the north
merge over 132 um and those of the south merge over 140 um. The layout of
release 1.0 gives the same boxes and centroids to within 1 um, so the spread did
not come with the spare cells.

The register groups of the base layout with spare cells are given below. Fan-in
is the set of registers, SRAM pins and ports that feed the D inputs through
combinational cells, and loads are those that the outputs reach. Excess is the
wire that one register could save by moving alone, with its D driver and its
loads held in place (median and worst). Far side counts the registers beyond the
middle of the band (y = 91.39 um), toward the other row. Positions are in um
from the die's lower left corner. The table was generated by
scripts/row_merge_spread.py, which traces through at most 64 combinational cells
(no cone reached that depth) and fails on a DEF without a COMPONENTS section and
on a netlist without a row merge.

=========================  =====  =============  =============  ============  ============  ============  ===========  =====
Registers                  Count  Box x          Box y          Centroid      Fan-in        Loads         Excess (um)  Far
                                                                              centroid      centroid                   side
=========================  =====  =============  =============  ============  ============  ============  ===========  =====
north out_cand             95     220.5-281.6    19.7-152.0     260.0, 119.1  183.9, 141.4  302.2, 90.4   0.1 / 0.9    11
north second_cand          95     220.0-282.3    18.6-152.8     259.3, 119.9  179.2, 142.7  260.0, 119.1  0.3 / 1.3    11
north last_bank            3      163.3-164.5    132.0-132.6    163.8, 132.3  171.6, 128.9  248.3, 121.1  2.6 / 3.2    0
north out_valid            1      219.8          99.6           219.8, 99.6   193.0, 121.2  296.9, 90.5   0.0          0
north second_valid         1      219.1          108.3          219.1, 108.3  193.0, 121.2  239.6, 121.3  0.2          0
south out_cand             95     202.5-281.9    24.6-164.4     254.9, 75.0   185.5, 46.9   302.2, 90.4   0.4 / 1.8    21
south second_cand          95     202.1-282.1    24.0-166.1     254.4, 74.6   181.3, 45.2   254.9, 75.0   0.3 / 1.4    21
south last_bank            3      172.2-175.4    52.6-53.2      173.4, 52.9   166.6, 55.0   243.8, 72.0   0.9 / 1.3    0
south out_valid            1      216.0          87.5           216.0, 87.5   187.2, 64.0   296.9, 90.5   0.0          0
south second_valid         1      202.3          70.5           202.3, 70.5   187.2, 64.0   235.2, 70.2   0.0          0
=========================  =====  =============  =============  ============  ============  ============  ===========  =====

The spread follows the connections, since no register could save more than
3.2 um of wire by moving alone. The candidate groups lie 0.6 of the way from
their fan-in (the banks' candidate slots) to their loads (the list's insert
register), in the street at the list where the Transmit scheduler specification
(section 3) places S6. Their height is set at both ends. The bank registers that
feed the north candidates reach from y = 8.1 to 180.4 um and those that feed the
south candidates from 2.2 to 178.2 um, into the channels of the other row. The
insert register spans x = 248.0 to 355.5 um and y = 55.1 to 114.2 um, and for 84
of the 95 bits the north and the south register of a bit drive the same
row-select cell in front of it, which draws the two toward each other. The
round-robin pointer stands 80 to 100 um west of the candidates, on its fan-in
(the banks' candidate counts), because the grant that it steers pops the
candidate queues of all eight banks in the same cycle. It sets the width of the
station box in the Bus plan (section 2).

The registers on the far side are the weak part of this placement. They follow
candidate slices that were placed in the other half of the band or in the other
row's channels, and their longest wire from the fan-in is longer than that of
the other registers. For out_cand the median is 263 um against 216 um in the
north merge and 274 um against 219 um in the south merge, and the worst is
385 um against 305 um in the south merge. The D input of out_cand was the worst
setup endpoint of this layout before the setup repair of placement (-135.7 ps).
After routing no row merge register is among the 20 worst core_clk paths of the
layout's final slow-corner setup report, whose slack runs from 9.9 to 19.2 ps,
so these figures do not call for a placement region.

A region for the row merges would not help. The netlist keeps the row merge
names only on its registers and its two clock gates, and the 8 to 1 multiplexers
are flattened into unnamed cells, so a region would hold the registers alone. A
far-side register moved into its own half would leave its multiplexer and its
candidate slots behind and lengthen the path that it lies on. The long wires
come from the candidate slots that stand in the other row, so a constraint would
have to act on the banks' candidate queues to shorten them. Neither was tried.

13 Spare cells
==============

From release 1.1 the base layout carries spare cells, so that a late change can
be made in metal alone. They are added after the scan chains are stitched and
before the repairs of the placement stage (flow/spares.tcl), so no spare flop
joins a chain and legalization makes room for them. Each spare has every input
tied to its group's TIELO cell and its output open, and its name begins with
spare\_. The gates and ties are dont_touch, so no repair sizes, buffers or
removes them, while the flop stays free because a dont_touch flop stops the
tree builder. The spares count in the utilization.

The groups stand on a grid over the band and one in the middle of each channel.
The grid takes whole columns and rows of at most 30.0 x 23.0 um (SPARE_PITCH),
which gives 13 columns and 5 rows of 27.8 x 18.9 um in the band. The rule is that
every register lies within 25.0 um (SPARE_REACH) of a group's centre, and the
place stage stops if one does not. In the base layout the farthest register lies
21.3 um from a group.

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
All 81 groups                              1,458  153.5
=================  ======================  =====  ==========

The 153.5 um2 are 0.24% of the core area. A metal-only change takes a spare of
the kind that its gate list names, the nearest free one to the cells that the
gate joins, and counts a spare as free only while every input is on its group's
tie net and its output is open (flow/eco_metal.tcl). A group holds two NAND2 and
NOR2 gates but one of each other logic kind, so a change that needs several
gates of one kind in one place draws on neighbouring groups; the run record of
the change gives the distance of each spare used to the farthest pin that it
joins.
