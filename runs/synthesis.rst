===========================
First synthesis of tx_sched
===========================

1. Run
======

The first full synthesis maps the RTL at its then default size
(``RANK_ENTRIES`` = 128) at the slow corner onto LVT and SLVT cells, with the
functional-mode constraints. Sections 2 to 6 record it and the second synthesis,
both at 128 entries. Section 7 gives the synthesis of the frozen RTL at 48
entries, whose figures hold from then on. The first run was made by::

   make synth          # build/synth, flat netlist
   make synth-units    # build/synth_units, units kept apart for counting
   make synth-size     # build/synth_rank64 and build/synth_rank128

The SRAM view is typical only, so every figure that passes through an SRAM
is an estimate.

2. Size
=======

The flat netlist has the figures below. Area includes the 32 SRAMs at their
Liberty area of 688.0 um2 each.

.. table:: Flat netlist at 128 entries

   ======================  ==========
   Figure                  Value
   ======================  ==========
   Cells                   189,348
   Registers               39,918
   Area                    49,224.6 um2
   Standard-cell area      27,209.6 um2
   SLVT cells              23,999 (12.7%)
   ======================  ==========

The run with the units kept apart gives the counts by unit below (191,000
cells in all, 0.9% more than the flat netlist). Bank counts and areas exclude
the SRAMs.

.. table:: Cells by unit

   ================  =========  =========  ============  =============
   Unit              Instances  Cells      Cells each    Area (um2)
   ================  =========  =========  ============  =============
   bank              16         132,356    8,272         18,037.3
   rank_list         1          46,800     46,800        7,392.0
   setup_cmpl        1          3,210      3,210         466.3
   transmit          1          2,118      2,118         419.5
   row_merge         2          1,868      934           271.7
   top level         1          1,213      1,213         212.1
   grant_intake      1          1,153      1,153         162.2
   core_status       1          1,010      1,010         123.1
   axi_regs          1          941        941           125.9
   backlog_refill    1          299        299           35.5
   ================  =========  =========  ============  =============

A bank holds 1,463 flops (queues, candidate and deferred queues, backlog
bitmap and the read-modify-write registers), and each flop that is read in
true form needs an inverter behind its QN output, since registers keep their
polarity. A list entry holds about 100 flops.

3. List size
============

Synthesis at 64 and 128 entries gives the cost of one list entry and of the
rest of the block.

.. table:: Cells against RANK_ENTRIES

   ============================  ==========
   Figure                        Value
   ============================  ==========
   Cells at 64 entries           167,193
   Cells at 128 entries          189,348
   Cells per entry               346.2
   Cells outside the list        145,038
   ============================  ==========

The block outside the list was then 1.8 times the planned 80,000 cells, so
the nearest legal value was the lower bound, 32 entries, at about 156,100
cells. The plan's 2,200 cells a bank against 8,272 synthesized accounts for
almost all of the excess. A size near 80,000 cells needs smaller banks, not a
shorter list.

4. Timing
=========

Two views of timing were read from this netlist: the synthesis tool's own report (ideal
clocks, wires by fan-out, before repair) and OpenSTA on the netlist with the
functional constraints (ideal clocks, no wire load). Its layout
estimate calls the clock met with 10 ps to spare. The worst setup
endpoint of each unit is listed below.

.. table:: Worst setup slack by unit, functional mode

   ==============  ==========  ==========  ================================================
   Unit            Synthesis   OpenSTA     Worst path
   ==============  ==========  ==========  ================================================
   setup_cmpl      -154.2 ps   -19.8 ps    ``cmpl_ready`` to the completion store
   bank            -109.1 ps   59.2 ps     backlog find-first (synthesis), SRAM A to
                                           candidate queue (OpenSTA)
   rank_list       -51.3 ps    117.8 ps    insert register to list entries
   grant_intake    -18.4 ps    143.3 ps    skid buffer to bank credits
   core_status     -13.7 ps    120.9 ps    completion counter carry
   transmit        29.2 ps     141.1 ps    descriptor register to write-back
   backlog_refill  48.9 ps     181.6 ps    outstanding count to bank choice
   row_merge       87.9 ps     249.7 ps    bank candidate count to merge station
   axi_regs        met         395.7 ps    ``s_axi_rready`` to the R queue (axi_clk)
   ==============  ==========  ==========  ================================================

OpenSTA gives a total negative setup slack of -75.7 ps and a worst hold slack
of -11.3 ps, on the reset inputs into their first flop, which layout repairs.
The completion store path breaks the rule that an incoming ready drives only
the queue's output register and read pointer: ``cmpl_ready`` chooses the
store slot that a new completion is written to, so it reaches all 15 entries
through a fan-out of about 40.

5. Checks
=========

``signoff run --early`` on the synthesized netlist passed its sdc,
constrained and exceptions checks in both modes (85,430 timed endpoints, two
exceptions, 431 s). It ran from a configuration under ``build/`` that lists
the RTL and clocks, since the design file of the repository did not exist
yet.

The equivalence check against the RTL gave no verdict (exit 2, no answer) in
both runs that were made on this netlist:

.. table:: Equivalence runs on the first netlist

   ================================  ========  ========================================
   Job                               Time      Verdict
   ================================  ========  ========================================
   no reset named                    17 min    inconclusive: no relation between the
                                               registers, reset asked for
   both resets held at 0             54 min    inconclusive: budget of 3,600 s used up
   ================================  ========  ========================================

Both runs stopped at the same 16 points behind ``u_setup_cmpl.head``, which
loads from a 15-entry completion store at a 4-bit read pointer. Reading past
the end gives x in the reference (the reference's findings name it), while
the netlist gives some value. The pointer wraps at 14, so the read never
passes the end from reset, but the checker has to prove that first. A store
of 16 rows, or a read that cannot pass the end, removes the x. The job now
names both resets, since the checker asked for them.

A trial on a copy of the later RTL with a 16-row store (no x left in the
reference) was still searching after 38 minutes and was stopped. The same
copy with registers paired by name ended in 5 minutes without a verdict,
because some register has no partner, which the report does not name.

6. Second synthesis
===================

The RTL changed after the first run (bank candidate slots, completion store,
list and package), and the same targets were run again on it. The content
stamps found the change, and the figures below replace those of sections 2
and 3 for further work.

.. table:: First and second synthesis at 128 entries

   ============================  ==============  ==============
   Figure                        First           Second
   ============================  ==============  ==============
   Cells                         189,348         140,607
   Registers                     39,918          37,870
   Area                          49,224.6 um2    44,174.1 um2
   SLVT share                    12.7%           8.5%
   Cells a bank                  8,272           5,338
   Cells per list entry          346.2           317.7
   Cells outside the list        145,038         99,939
   Cells at 32 entries           156,116         110,106
   OpenSTA WNS, TNS              -19.8, -75.7    met, 0
   Synthesis worst slack         -154.2 ps       -101.8 ps
   ============================  ==============  ==============

At 32 entries the block came to about 110,100 cells, still 1.4 times the
plan, so 32 was then the nearest legal value. Section 8 gives why the frozen
RTL uses 48 instead. The synthesis tool's worst endpoints are now
the list entries (-101.8 ps, entry 0 to entry 24 on a shift), the grant
credits (-90.0 ps) and the completion count from ``cmpl_ready`` (-55.1 ps).
OpenSTA with ideal clocks and no wire load finds every setup path met, the
closest being the completion count (34.2 ps) and the SRAM B read into the
candidate slot (63.7 ps).

7. Frozen RTL
=============

The RTL then changed once more, to the version frozen at commit 902b097.
Placement had shown the backlog find-first and the SRAM read into its rotating
start among the worst paths (First placements of tx_sched, section 5), so the
find-first now picks the group and the word in two registered steps, and the
start moves one cycle after the re-admission. The write-back queue of a bank
went from 8 to 4 words, and an eviction near a full list needs 2 registered
credits instead of 3, since a pop and an eviction never share a cycle. The completion store reads only its own slots,
which removes the x that stopped the equivalence runs of section 5. The top's
default became ``RANK_ENTRIES`` = 48.

The frozen RTL was synthesized flat at three list sizes: ``make synth`` at
the default of 48, and the same synthesis script with ``RANK_ENTRIES`` set to
32 and to 64 in folders of their own. A run with the units kept apart (``make
synth-units``) gives the counts by unit.

.. table:: Frozen RTL, flat netlists

   ==============  ==========  ==========  ==============  ==========
   RANK_ENTRIES    Cells       Registers   Area            SLVT share
   ==============  ==========  ==========  ==============  ==========
   32              108,572     28,462      38,941.8 um2    9.1%
   48              114,740     30,030      39,856.7 um2    9.2%
   64              120,301     31,598      40,751.7 um2    9.4%
   ==============  ==========  ==========  ==============  ==========

Between 32 and 64 entries one list entry costs 366.5 cells (98 registers),
and the block outside the list comes to about 96,800 cells. A run at 32
entries made just before the freeze, on the RTL with the one-step find-first,
had given 108,854 cells. The SRAM view is typical only, so the timing figures
below are estimates.

.. table:: Cells by unit, frozen RTL at 48 entries (114,706 cells in all)

   ================  =========  =========  ============  =============
   Unit              Instances  Cells      Cells each    Area (um2)
   ================  =========  =========  ============  =============
   bank              16         84,454     5,278         35,152.5
   rank_list         1          18,577     18,577        2,892.8
   setup_cmpl        1          3,194      3,194         462.5
   transmit          1          2,121      2,121         420.2
   row_merge         2          1,863      932           269.6
   top level         1          1,210      1,210         207.4
   grant_intake      1          1,079      1,079         156.5
   core_status       1          992        992           122.9
   axi_regs          1          920        920           125.0
   backlog_refill    1          296        296           35.3
   ================  =========  =========  ============  =============

Bank counts and areas here include the two SRAMs of each bank (688.0 um2
each). A bank holds about 1,340 flops. The figures before and after the
changes compare as follows.

.. table:: Second synthesis against the frozen RTL

   ============================  ==============  ==============
   Figure                        Second (128)    Frozen (48)
   ============================  ==============  ==============
   Cells                         140,607         114,740
   Registers                     37,870          30,030
   Area                          44,174.1 um2    39,856.7 um2
   SLVT share                    8.5%            9.2%
   Cells per list entry          317.7           366.5
   Cells outside the list        99,939          96,800
   Synthesis worst slack         -101.8 ps       -129.1 ps
   ============================  ==============  ==============

The synthesis tool's worst endpoint at 48 entries is the completion store
count, reached from ``cmpl_ready`` (-129.1 ps with ideal clocks and wires by
fan-out, before repair). Its layout estimate calls the clock met with 11 ps to
spare, with the latest path from the SRAM A read data into a candidate slot.

The equivalence check proved the flat netlist at 48 entries equal to the RTL
(``make equiv``, 49 s), with scan_en held at 0 and both resets asserted at the
start. The x of section 5 is gone, so the check no longer stalls there.

8. List size
============

The list size was chosen by the grant rate, since no legal size comes near
80,000 cells. The workload run of the testbench was made on the frozen RTL at
each size, with its own seed (1) and with seed 39.

.. table:: Workload run, grants a cycle

   ==============  ==========  ==========  ==============
   RANK_ENTRIES    Seed 1      Seed 39     Cells
   ==============  ==========  ==========  ==============
   32              1.985       2.000       108,572
   48              2.000       1.986       114,740
   64              2.000       2.000       120,301
   ==============  ==========  ==========  ==============

The run fails below 1.99 grants a cycle, so 32 entries fail with seed 1, and
48 is the smallest of these sizes that passes the run as the sign-off
configuration makes it. The margin is thin: at 48 entries, seeds 11 to 40
passed in 29 cases at 1.994 to 2.000 grants a cycle, and seed 39 failed at
1.986. Every run gave 1.000 descriptors a cycle. The cell count of 114,740 is
1.4 times the planned 80,000, which is a miss against the requirements.

9. Open points
==============

- The cell count is 1.4 times the plan at the chosen size, and the block
  outside the list is already 1.2 times it. The banks, at about 5,280 cells
  each against a plan of 2,200, hold most of the excess.
- The grant rate at 48 entries has little margin (seed 39 fails).
- ``cmpl_ready`` still reaches the completion store's write enable and count,
  the worst endpoint of the synthesis.
- The synthesized netlist is proved equal to the RTL with the glitch and
  crossing rules off, since there are two clocks, so those are not checked by
  equivalence.
- The standard-cell area at 48 entries is 17,841 um2 before scan, 1.5 times
  the plan's 11,800 um2.
