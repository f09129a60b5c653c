===========================
First synthesis of tx_sched
===========================

1. Run
======

The first full synthesis maps the RTL at its default size (``RANK_ENTRIES`` =
128) at the slow corner onto LVT and SLVT cells, with the functional-mode
constraints. It was made by::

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

The block outside the list is already 1.8 times the planned 80,000 cells, so
the nearest legal value is the lower bound, 32 entries, at about 156,100
cells. The plan's 2,200 cells a bank against 8,272 synthesized accounts for
almost all of the excess. A size near 80,000 cells needs smaller banks, not a
shorter list.

4. Timing
=========

Two views of timing were read from this netlist: the synthesis tool's own report (ideal
clocks, wires by fan-out, before repair) and OpenSTA on the netlist with the
functional constraints (ideal clocks, no wire load). Its layout
estimate (FLOW-040) calls the clock met with 10 ps to spare. The worst setup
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

At 32 entries the block comes to about 110,100 cells, still 1.4 times the
plan, so 32 stays the nearest legal value. The synthesis tool's worst endpoints are now
the list entries (-101.8 ps, entry 0 to entry 24 on a shift), the grant
credits (-90.0 ps) and the completion count from ``cmpl_ready`` (-55.1 ps).
OpenSTA with ideal clocks and no wire load finds every setup path met, the
closest being the completion count (34.2 ps) and the SRAM B read into the
candidate slot (63.7 ps).

7. Open points
==============

- The cell count stays above the plan at every legal list size, and at 32
  entries it is at the size that the sign-off run is known to fit on this
  machine (about 110,000 cells).
- ``cmpl_ready`` still reaches the completion store count.
- Equivalence has no verdict yet, and its run time is far beyond what
  continuous integration allows.
- The standard-cell area at the first synthesis was 2.3 times the plan's
  11,800 um2.
