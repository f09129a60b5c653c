=================
Integration notes
=================

1 Block
=======

tx_sched is the transmit scheduler, delivered as one flat ASAP7 hard block with a
2:1 outline, long side east-west. It is handed over as GDS, LEF, Liberty, netlist,
SPEF and SDC. Its ports, registers and behaviour are given in the Interface
specification. This document lists what the chip must provide around it. The state
of sign-off and the figures of the final layout are given in the README and the run
records in runs/.

2 Outline and pins
==================

The outline of release 1.3 is below. It is the smallest 2:1 die of whole rows
that holds the release's rate fix at the 75% placement limit (Floorplan
document, section 2), three rows taller than release 1.2's.

=====================  ==================================
Figure                 Value
=====================  ==================================
Die                    348.30 x 174.15 um (aspect 2.000)
Core                   343.98 x 169.83 um, 2.16 um inside
                       the die on each side
Routing layers         M1 to M7
Supply pins            VDD and VSS on M7
=====================  ==================================

The pins sit on the edges below, which face the units that the block talks to. The
range of each interface in um is given in the Floorplan document, section 5.

==========  =====================================================  ================
Edge        Ports                                                  Neighbour
==========  =====================================================  ================
West        grant0\_\*, grant1\_\* on M4 and M6                    receive pipeline
East        desc\_\* on M4 and M6                                  packet builder
North       setup\_\*, cmpl\_\*, s_axi\_\* on M5 and M7            host queue
                                                                   engine,
                                                                   register bus
South       core_clk, axi_clk, core_rst_n, axi_rst_n, scan_en      clock and reset,
            (middle), scan_in[15:0], scan_out[15:0]                test
==========  =====================================================  ================

3 Clocks
========

The block serves two speed grades, from one layout:

=========  ==============================  =====================================================
Grade      Clocks                          Signed off by
=========  ==============================  =====================================================
1.25 GHz   core_clk 0.800 ns, axi_clk      the whole sign-off run (``make signoff``), from
           1.600 ns                        release 1.6 on
1.175 GHz  core_clk 0.851 ns, axi_clk      the timing group at 851 ps on the same layout
           1.702 ns                        (``make grade-851``, against a copy of design.json
                                           with this grade's clocks); releases 1.0 to 1.5 were
                                           signed off at this grade alone
=========  ==============================  =====================================================

The functional constraints take core_clk's period from CORE_CLK_PERIOD (in ps, 800
when it is not set), and every budget of section 6 follows from it. The benches and
the power figure run at 0.800 ns; the function does not depend on the period.

core_clk and axi_clk (half of core_clk's frequency) must come from one
clock generator, with axi_clk at exactly half the frequency of core_clk and every
rising edge of axi_clk aligned with a rising edge of core_clk at the block's pins.
The block has no synchronizer between the two, so it cannot take unrelated clocks.
The constraints declare axi_clk as generated from the core_clk port, divided by 2.
Any skew between the two pins adds directly to the paths between the clocks, so the
chip must keep it, together with the clocks' jitter, within the uncertainty that the
constraints allow (25 ps for setup, 8 ps for hold).

In scan shift mode both clock pins must carry the same 100 MHz shift clock, with
aligned edges.

4 Resets
========

core_rst_n and axi_rst_n are active low and synchronous. core_rst_n must be asserted
and released at core_clk edges, and axi_rst_n at axi_clk edges. The block samples
each reset in plain flops and has no reset synchronizer, so the chip must
synchronize both resets to their own clocks. The resets may be asserted and released
in any order. Each must be held for at least its minimum length, as below.

===========  =====================================  ======================================
Reset        Minimum length                         What it does alone
===========  =====================================  ======================================
core_rst_n   8 core_clk cycles                      Discards all messages, list entries,
                                                    queued descriptors and completions
                                                    and the counters. The SRAM sweep then
                                                    keeps the grant and setup lanes
                                                    closed for up to 300 core_clk cycles.
                                                    The registers stay reachable.
axi_rst_n    4 axi_clk cycles (8 core_clk cycles)   Discards pending register accesses
                                                    and sets MAX_CHUNK to 4096 and
                                                    SCRATCH to 0. Scheduling goes on.
===========  =====================================  ======================================

The exact edges are given in the Interface specification, section 8. After a core
reset alone, the host must set up again each message that had not completed,
because no completion will come for it.

5 Host rules
============

A message ID is free again at the edge at which its completion of status sent
transfers on cmpl_*, and a new setup for it may transfer from that edge on. A
zero-length setup leaves its ID free, and a setup refused as busy leaves the stored
message in place. A grant that transfers at a later edge than a setup of its ID is
applied after that setup. At one edge the order is free. A grant for the old
message can still wait inside the block when a new setup for its ID transfers, so
the host must set an ID up again only after its completion has transferred and the
receive pipeline has stopped sending grants for the old message. A reused ID
should get a flow other than the old message's, so that a late grant for the old
message is dropped (and counted in GRANT_DROPS) instead of raising the new
message's granted offset. The Interface specification, sections 7 and 9, gives the
outcome wherever a grant and a setup meet.

6 Port timing
=============

The functional constraints give each interface the budget below, which is the part
of the clock period that lies outside the block. It counts from the mean clock
arrival at the block's port registers: an input arrives no later than its budget
after the launching edge, and an output must leave its budget to the receiver
before the capturing edge. Every input and output also has a minimum delay of 0.

================================================  ========  ==========  ==========
Ports                                             Clock     Budget      In shift
================================================  ========  ==========  ==========
grant0\_\*, grant1\_\*                            core_clk  340 ps      2.0 ns
desc\_\*                                          core_clk  380 ps      2.0 ns
setup\_\*, cmpl\_\*                               core_clk  460 ps      2.0 ns
core_rst_n, scan_in[15:0], scan_out               core_clk  460 ps      2.0 ns
scan_en                                           core_clk  none        2.0 ns
s_axi\_\*                                         axi_clk   850 ps      2.0 ns
axi_rst_n                                         axi_clk   460 ps      2.0 ns
================================================  ========  ==========  ==========

Functional mode holds scan_en at 0, so no path starts at it there, and scan_en is
timed as data only in shift mode, to every scan flop and clock gate. A tester must
therefore switch scan_en in a cycle of the 100 MHz shift clock.

The budgets are the same picoseconds at both grades, so at 1.25 GHz the block's own
part of each period is 51 ps shorter, and 102 ps on AXI4-Lite (Specification,
section 9.4). The constraints take every input as driven by a BUFx2_ASAP7_75t_L and
every output as loaded with 5 fF. The chip's drivers and loads at the block's pins
must be no weaker and no heavier than these. Every output except scan_out comes
straight from a register, and every input goes to a register at its pin or, for the
incoming readies, to the load enable of the output queue at the pins. The budgets
therefore cover the wires and logic outside the block alone.

Hold is closest at the fast corner (FF), and it does not depend on the grade. At
sign-off of release 1.7 (run R of its record) the worst hold slack is +12.3 ps, with
the 8 ps hold uncertainty of section 3 already counted. The split between inputs
and paths inside the block was read by OpenSTA on release 1.6 only: the worst
input, setup_data[73], at +10.5 ps, and the worst path inside the block, from
setup_ready to the setup skid's count, at +11.6 ps. A chip that times the block
flat can read hold inside it 4 to 6 ps worse than the block's own run, which
leaves about 6 to 8 ps inside the block. The chip must therefore time the block's own paths with
no more than 8 ps of hold uncertainty and with the block's derates (0.95 early and
1.05 late on cells and nets). A margin that the chip adds for its own sake comes out
of those few ps, and a chip that needs more must have the block's hold mended by a
timing ECO.

The ports have more room. The constraints let an input change from the mean clock
arrival at the port registers on, since its minimum delay is 0, and hold an output
for 8 ps after that arrival, the hold uncertainty. The table below gives the margin
that each group keeps beyond these at FF on the layout of release 1.1, from the
flow's extraction. Sign-off read the worst input path, s_axi_wdata[3], at +8.7 ps
then, s_axi_wdata[29] at +4.1 ps on release 1.3 (run O) and s_axi_wdata[21] at +9.5
ps on release 1.4 (run R), and OpenSTA s_axi_wdata[25] at +12.7 ps on release 1.5;
the table was not measured again after release 1.1. The margin on the AXI inputs is
set by the 5% derate on the axi_clk trunk between the reference register and the
capture register (about 18 ps of the 23 ps between their clock arrivals), which
pessimism removal does not give back because the reference belongs to the input
delay. The spread of the port registers about their mean (19.3 ps for core_clk) is
timed inside the block and is part of these figures.

================================  =========  =================
Ports                             Direction  Hold margin at FF
================================  =========  =================
grant0\_\*, grant1\_\*            in         +15.7 ps
setup\_\*                         in         +15.7 ps
s_axi\_\*                         in         +10.8 ps
core_rst_n, axi_rst_n             in         +33.2 ps
scan_in[15:0]                     in         +36.1 ps
grant0_ready, grant1_ready        out        +80.2 ps
desc\_\*                          out        +38.3 ps
setup_ready, cmpl\_\*             out        +64.5 ps
s_axi\_\*                         out        +55.1 ps
scan_out[15:0]                    out        +44.1 ps
================================  =========  =================

At the pins the chip must therefore hold to the following. An input may change no
earlier than its margin before the mean clock arrival at the port registers. A chip
register that takes an output may need its data held for at most 8 ps plus the
output's margin after that arrival. The skew of the chip's own clock against that
arrival counts in both.

7 Power
=======

The block's VDD and VSS pins are its vertical M7 straps, 32 of each net, 0.544 um
wide at a 10.8 um pitch over the full core height. The chip's grid on M8 and M9
lies above and must land on these straps. Nothing of the block lies above M7, so M8
and M9 are free for the chip over the whole outline. The block routes on M1 to M7
only.

The static IR-drop limit of 3% on each rail is shared out between the two levels,
since their drops add. The block takes 1.5% of the supply, counted from its M7
straps, and leaves 1.5% to the chip grid, its bumps and its vias down to the straps
(Floorplan document, section 6.1). Each of the 32 SRAMs is taken at 3 mW at full
access rate. The block draws 155.6 mW on its workload at TT and 1.25 GHz, an
estimate that keeps that stated access power in (Transmit scheduler
specification, section 9.7), and its static drop is 0.87% of the supply (run R of
release 1.7).

8 Scan
======

The block has full scan in 16 chains, each holding the registers of one clock only:
15 chains on core_clk and one on axi_clk. The Floorplan document, section 9, gives
their lengths.
The 64 spare flops are on no chain, and a spare flop that an ECO uses joins the
chain of its clock.
scan_in[k] feeds the chain that ends at scan_out[k]. ASAP7's scan flop has only an
inverted output, so the data leaves a chain inverted once for each of its flops. In
shift mode scan_en is 1, both clock pins run at 100 MHz, and scan_en also opens
every clock gate of the block. In functional mode scan_en must be held at 0, since
the functional constraints are timed with scan_en at 0.

9 SRAM model
============

The SRAM macro fakeram_256x64 has a typical view only. The constraints of both modes
derate its timing by 10% each way (0.90 early, 1.10 late) in place of the slow and
fast corners' own spread, so every figure on a path through an SRAM is an estimate.
The chip must time the block again with the real memory's corner views. The
macro's cell in the block's GDS is empty, because the platform has no layout for
it: the 32 instances are placed, and the routed wires end on the pin positions of
its LEF abstract. The real memory layout must be merged into that cell at chip
level, and the chip's DRC then checks the spacing of the block's wires to the
memory's pins and supply stripes, which the block's DRC could not see (the
router held them to the abstract, with no violation).

10 Hand-off views
=================

``make handoff`` writes the views below into build/handoff/ from the routed
database, one timing corner a session. It then checks that the LEF, the three
Liberty models and the netlist name the same 39 ports with the same
directions and bus widths, and that a one-instance wrapper of the block is
timed through each model from its inputs and to its outputs. A copy of the
LEF with one pin renamed must fail that check, and does.

=====================  ==================================================================
View                   Made by, and what it leaves out
=====================  ==================================================================
tx_sched.gds           The merged GDS that sign-off reads. The SRAM cell is empty and must
                       be replaced by the memory's layout at chip level (section 9).
tx_sched.lef           The router's abstract: pins on their layers and edges, obstructions
                       over M1 to M7, and the M7 supply straps as the VDD and VSS pins.
tx_sched_SS.lib,       Timing models of the functional mode at SS, TT and FF, written from
tx_sched_TT.lib,       the functional constraints at 0.800 ns, without their driving cell. Paths
tx_sched_FF.lib        through an SRAM rest on its typical view (section 9).
tx_sched.v             The final netlist, with scan ports and cells as routed.
tx_sched.spef          The extracted parasitics. The platform has one set of RC rules, so
                       the same file serves every corner.
sdc/                   The functional and shift constraints as sign-off read them.
=====================  ==================================================================

The block's static drop (section 7) counts against the 3% limit that the chip shares
with it. The chip's grid above M7 and its bumps add their own drop to that.

11 Engineering changes
======================

The layout carries 1,152 spare cells in 64 groups, one group within 25 um of every
register (Floorplan document, section 13). Their inputs are tied low and their
outputs are open, and they are named spare\_\*. Release 1.1 used 26 of the spares
of its own base for STATUS[3] and the new VERSION value, and changed only metal and
vias. Release 1.2 holds that change in its RTL and uses no spare.

A change is made as an ECO on a routed database, with the frozen RTL and scripts
left as they are. The changed RTL and testbench are a patch in eco/ that make
applies to a copy, and each ECO has its own sign-off configuration with the same
limits and a frozen check against its start. The stages are below.

=====================  ============================  =============================================
Stage                  Start                         What may change
=====================  ============================  =============================================
Timing ECO             The routed database of the    Sizes, and new buffers and delay cells in
                       same flow                     free sites; no existing cell moves. It runs
                                                     in every flow and reports when nothing
                                                     needed mending.
Functional ECO         A routed database and the     New cells placed in free sites near their
                       changed RTL's synthesized     loads, with every start cell locked; then
                       netlist                       the timing ECO.
Metal-only ECO         A base with spare cells and   Connections of spare cells and the routing
                       a gate list in eco/           of the nets that they join. No cell is
                                                     added, removed, moved or resized.
=====================  ============================  =============================================

A metal-only change moves vias on M1, since every pin that it joins takes a new
VIA12 on the pin's M1 shape, and reroutes nets on M2 to M7. M8 and M9 carry
nothing of the block and are frozen with the base layers.
