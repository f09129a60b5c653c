=================
Integration notes
=================

1 Block
=======

tx_sched is the transmit scheduler, delivered as one flat ASAP7 hard block with a
2:1 outline, long side east-west. It is handed over as GDS, LEF, Liberty, netlist,
SPEF and SDC. Its ports, registers and behaviour are given in the Interface
specification. This document lists what the chip must provide around it.

2 Pins
======

The pins sit on the edges below, which face the units that the block talks to.

==========  =====================================================  ================
Edge        Ports                                                  Neighbour
==========  =====================================================  ================
West        grant0\_*, grant1\_*                                   receive pipeline
East        desc\_*                                                packet builder
North       setup\_*, cmpl\_*, s_axi\_*                            host queue
                                                                   engine,
                                                                   register bus
South       core_clk, axi_clk, core_rst_n, axi_rst_n (middle),     clock and reset,
            scan_en, scan_in[15:0], scan_out[15:0]                 test
==========  =====================================================  ================

3 Clocks
========

core_clk (1.175 GHz) and axi_clk (587.5 MHz) must come from one clock generator,
with axi_clk at half the frequency of core_clk and every rising edge of axi_clk
aligned with a rising edge of core_clk at the block's pins. The block has no
synchronizer between the two, so it cannot take unrelated clocks. Inside the block
both trees have the same insertion delay, so any skew between the two pins adds
directly to the paths between the clocks.

4 Resets
========

core_rst_n and axi_rst_n are active low and must be synchronous to their own clocks.
axi_rst_n must change only at axi_clk edges. They may be asserted and released in any
order. Each must be held for at least its minimum length.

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

The host must not set up an ID again until the completion of its previous setup has
transferred and the receive pipeline has stopped sending grants for it. Grants for a
message should follow its setup. The Interface specification, sections 7 and 9,
gives the outcome when they meet.

6 Power
=======

The block's supply pins are its M7 straps, and the chip grid on M8 must land on
them. The block routes on M1 to M7, and M8 and M9 belong to the chip grid. The
block's static IR-drop limit of 3% on each rail is counted from its M7 straps, so the
chip's own drop down to the straps comes on top and must be budgeted at the chip
level. Each of the 32 SRAMs draws about 3 mW at full access rate.

7 Scan
======

The block has full scan in 16 chains, each holding the registers of one clock only,
and scan_in[k] feeds the chain that ends at scan_out[k]. In shift mode scan_en is 1,
both core_clk and axi_clk run at 100 MHz, and scan_en also opens every clock gate of
the block. The scan ports have a 2.0 ns budget in shift mode. In functional mode
scan_en must be held at 0.
