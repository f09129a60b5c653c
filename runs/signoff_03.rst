==========================================
Sign-off of the layout with 32 entries
==========================================

1. Runs
=======

Both runs read route-4 (Third routed layout of tx_sched), built by ``make
finish THREADS=4`` in a clean checkout of commit c08f7fd, whose final DEF
equals that of the working build. Run E ran with ``--record`` on that commit
and wrote runs/signoff.csv, which commit 04c92a9 holds. Run F ran with the
release bars on a clean checkout of commit 04c92a9 over the same build, since
no file that the flow reads changed between the two commits. Both ran with
``-j 8`` beside other work on the machine.

.. table:: Whole sign-off runs of route-4

   =====  =========  ==========  =========  ==========================================
   Run    Commit     Options     Minutes    Verdict
   =====  =========  ==========  =========  ==========================================
   E      c08f7fd    --record    42.6       SIGNOFF PASS, 28 passed
   F      04c92a9    --release   41.6       SIGNOFF PASS, 29 passed
   =====  =========  ==========  =========  ==========================================

2. Excerpts
===========

Run E::

   PASS  bench        15 of 15 items passed, 112 s
   PASS  lvs          7 of 7 items passed, 678 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   PASS  slack        36 of 36 items passed, 1066 s
   PASS  rtl          7 of 7 items passed, 1290 s
           note: not a full proof: 8 of 111423 compare points rest on 20000 random cycles
   PASS  gatesim      22 of 22 items passed, 1663 s
   PASS  power        4 of 4 items passed, 1880 s
   PASS  ir           2 of 2 items passed, 2219 s
   PASS  drc          3 of 3 items passed, 2299 s
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2330 s
           note: survivor 28 (all): rtl/bank.sv:668: bit 27 of a constant inverted in
           'if (sweep_active) begin'
   PASS  clocks       16 of 16 items passed, 2543 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: setup_slack_ns=0.011825 hold_slack_ns=0.00669 power_mw=237.62 die_area_um2=66824
   SIGNOFF PASS tx_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run F::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 78 s
   PASS  lvs          7 of 7 items passed, 722 s
   PASS  slack        36 of 36 items passed, 1317 s
   PASS  gatesim      22 of 22 items passed, 1708 s
   PASS  power        4 of 4 items passed, 2042 s
   PASS  ir           2 of 2 items passed, 2224 s
   PASS  drc          3 of 3 items passed, 2301 s
   PASS  mutants      2 of 2 items passed, 2303 s
   PASS  clocks       16 of 16 items passed, 2482 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run F gave the same figures as run E, and its record check held all 22
recorded figures.

3. Figures
==========

Run E's figures by corner are below. The hold figures of the shift mode equal
those of the functional mode, and its setup slack exceeds 7.5 ns.

.. table:: Run E, functional mode

   ======  ==========  =========  =============================================================
   Corner  Setup       Hold       Worst endpoints
   ======  ==========  =========  =============================================================
   SS      +11.8 ps    +26.0 ps   bank 13 SRAM A read into its candidate queue; bank 10 setup
                                  queue pointer into the operation offset
   TT      +117.0 ps   +15.0 ps   setup_valid into the setup skid buffer; bank 14 deferred
                                  queue entry into its count
   FF      +170.7 ps   +6.7 ps    setup_valid into the setup skid buffer; s_axi_wdata[13] into
                                  the AXI write data register
   ======  ==========  =========  =============================================================

Clock skew was 37.3 ps and the largest mean latency 354 ps (axi_clk at SS),
with the port registers of core_clk within 8.8 ps of their mean against the
42.6 ps allowed. The workload run gave 2.00000 grants and 1.00000 descriptors
a cycle as the lowest of its 8 windows, and 237.6 mW at TT, 201.7 mW of it
the SRAMs' stated power. The static drop was 1.04% on VDD and 1.36% on VSS,
both at SRAM A of bank 13. The mutant draw caught 29 of 30 and 20 of 20; the
survivor is the sweep data bit that the sweep data proof settles
(Specification, section 4).

4. Not checked
==============

The sign-off command reads the SRAM as a black box with its LEF pins and a
typical timing view, samples 141 of 703 DRC windows, and extracts no devices
for LVS. Its mutant check does not read the sweep data proof. Glitch power is
left out, since the activity comes from a run without cell delays.
