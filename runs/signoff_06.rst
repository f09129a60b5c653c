=======================
Sign-off of release 1.4
=======================

1. Causes and fixes
===================

Release 1.3's worst setup path at the slow corner was the input setup_valid into
the setup skid buffer, +3.3 ps in run O. The path ran from the pin through a
buffer of fanout 21 into the load enables of the 152 skid data registers, and
their D pins carried about 110 ps of hold buffers, which the short setup_data
paths to the same pins need. Run O's report, in part::

   0.4600    0.8132 v input external delay
   0.0083    0.8215 v setup_valid (in)
   0.0324    0.9628 v rebuffer23282/Y (BUFx6f_ASAP7_75t_L)      fanout 21
   0.0422    1.0051 v _180449_/Y (AO32x1_ASAP7_75t_L)
   0.0569    1.0620 v hold26016/Y (HB3xp67_ASAP7_75t_L)
   0.0258    1.0878 v hold28066/Y (HB1xp67_ASAP7_75t_L)
   0.0264    1.1142 v hold28431/Y (HB1xp67_ASAP7_75t_L)
             0.0033   slack (MET)

The skid slots now load from registered state alone (commit 9f7ace2): a free
slot takes the port word at every edge, and the count decides what is held. The
grant skid buffers had the same pattern (grant0_valid +82.7 ps, grant1_valid
+87.2 ps, the 14th and 18th worst of 254 inputs) and were changed alike. The AXI
channel registers have it too, but their valid paths keep +521 to +554 ps, so
they were left as they are. The SRAM read into the candidate register keeps its
depth of 18 logic cells.

core_clk skew rose from 27.8 ps in release 1.2 to 60.3 ps in release 1.3. The
sink arrivals at the slow corner spanned 316.2 to 376.5 ps, and the 75 sinks
above 365 ps were all the operation registers of bank 4 behind its operation
clock gate. The tree step that hangs each SRAM clock buffer on the earliest
clock gate of its bank had put bank 4's two SRAM buffers on that gate's leaf, a
BUFx2, about 85 um away, and its slew reached 124 ps::

   bank 4 operation gate, CLK slew 124.0 ps
     3   19.1  124.0   75.5  263.8 ^ clkbuf_leaf_7_core_clk/Y (BUFx2_ASAP7_75t_L)

The gate's 76 registers were clocked 45 ps after the mean of the rest. The macro
clock pins, the spare flops and the three new rows did not set it. The tree step
now sizes the driver of each SRAM clock feed up the tree's buffer sizes until its
slew is within 35 ps (commit e12922b); 12 of the 24 drivers were upsized. The
largest remaining groups, bank 5's operation gate and bank 14's setup slot 0,
have an SRAM feed on their parent net as well, so a smaller share of the same
cause stays.

FF hold on s_axi_wdata was +4.1 ps in run O. The input delay refers to the mean
clock arrival of the axi_clk port registers (u_axi_regs.w_data[4] at 185.9 ps
early), the capture register w_data[29] was clocked at 208.8 ps late, and the
22.9 ps between them is mostly the 5% derate on the shared trunk (17.9 ps), of
which pessimism removal gives nothing back, since the reference belongs to the
input delay. The data path took 40.7 ps with one hold buffer, against 8 ps of
uncertainty and a library hold time of 4.8 ps. The Interface specification,
section 2.1, gives the AXI inputs a budget of 850 ps at most from the mean
clock arrival and no minimum, so the minimum input delay of 0 stands.

Hold cells rose from 2,147 to 2,807 with these two changes. The hold cells of
both final layouts were followed to the registers they feed and grouped by
endpoint (FF corner, final extraction, hold cell delay taken out):

======================================  ============  =======  =======
Endpoints                               Start         1.3      1.4
======================================  ============  =======  =======
List entries, data inputs               neighbour     72       548
Setup skid registers                    setup_data    224      331
Bank registers, scan inputs             register      547      607
Grant skid registers                    grant data    307      354
SRAM write data and address             register      325      369
List entries, scan inputs               register      32       76
Bank registers, data inputs             register      143      161
South row merge                         register      154      44
Others                                  --            343      317
Total                                   --            2,147    2,807
======================================  ============  =======  =======

Most of the rise is in the list, which neither change touched. Its 32 entry
clock gates were placed in a column in entry order in release 1.3 and hung on
one branch of the tree, and in release 1.4 they were placed in a clump in mixed
order and spread over 18 leaves under two branches. The clock of a neighbouring
entry then differs by 2.8 ps on average (up to 11.5 ps) against 0.6 ps (8.2 ps)
before, and 218 entry data inputs came within the 10 ps repair margin against 6.
The data paths are unchanged. The skid registers add about 150 cells, since
their data inputs now see the port on a shorter path. The SRAM feed step is on
none of these clock paths. Keeping the list's clock gates on one branch would
win most of the cells back. It was not tried, because the hold cells have no
limit in the specification, and the cell area grew by 20.8 um2 in all (22,132.2
to 22,153.0 um2).

2. Figures before and after
===========================

The table below compares release 1.3 (run Q) with the final layout of release
1.4 (run R, the whole sign-off run with ``--record`` on the layout of commit
e12922b). The slacks of single input paths were timed with OpenSTA on the
netlist and parasitics that a sign-off run of each layout exported (for
release 1.4 a timing run on the same final DEF), and the worst of them
equals that run's report. Hold cells and the SLVT share come from make report-hold-cells
and make report-cells on each final layout.

=================================  ====================  ====================
Figure                             Release 1.3           Release 1.4
=================================  ====================  ====================
Setup slack SS / TT / FF (ps)      +3.3/+110.1/+168.0    +16.1/+128.0/+181.9
Hold slack SS / TT / FF (ps)       +24.8/+13.3/+4.1      +22.0/+16.2/+9.5
Worst input path, SS               +3.3 (setup_valid)    +36.2 (cmpl_ready)
setup_valid, SS                    +3.3                  +36.4
grant0_valid, grant1_valid, SS     +82.7, +87.2          +184.8, +183.0
SRAM read to candidate, SS         +15.4, 18 cells       +16.1, 18 cells
core_clk skew SS / TT / FF (ps)    60.3 / 36.2 / 22.9    36.5 / 26.3 / 23.6
core_clk latency, SS (ps)          327.9                 327.4
Port register skew, SS (ps)        8.7                   11.2
Hold cells (on scan hops)          2,147 (671)           2,807 (735)
Cells after layout                 126,449               126,746
Cell area after layout (um2)       22,132.2              22,153.0
Synthesized cells                  106,940               106,891
Wire length (um)                   1,186,618             1,237,534
Power, workload at TT (mW)         235.5                 241.1
SLVT share of cells                2.32%                 2.77%
=================================  ====================  ====================

Power rose by 5.7 mW, of which 3.5 mW is combinational and 1.6 mW
sequential: the skid slots now load the port word at every edge while they are
free, and the 660 more hold cells switch as well. The share of each was not
measured. The wire length rose by 4.3% with the new placement of the changed
netlist.

3. Runs
=======

The figures were recorded by run R on the final layout of the working build
(commit e12922b) and committed as 6b8b90f, the release commit. ``make
signoff`` then ran in a clean clone of 6b8b90f with an empty build folder
(``THREADS=4``, ``SIGNOFF_THREADS=8``) and took 142 minutes beside CI and run U. It built the layout
with the same final DEF as the working build (SHA-256 c9b745ff...), ran the
whole sign-off with the release bars (run S) and again with ``--record`` (run
T, which wrote the same figures), then the project's own checks, two more DRC
draws, the worst paths and the full rate run. That clone lay outside the folder
that holds the locked limits, so run S reported the lock check as not
applicable. Run U repeated the release run in a clone of 6b8b90f beside the
locked limits, on the layout and netlist of run S, and compared the lock as
well.

===  ==========  ==========  =======  ============================================================
Run  Commit      Options     Minutes  Verdict
===  ==========  ==========  =======  ============================================================
R    e12922b     --record    35.2     SIGNOFF PASS tx_sched, 28 passed, 20 figures written
S    6b8b90f     --release   42.4     SIGNOFF PASS tx_sched, 28 passed, lock not applicable
T    6b8b90f     --record    40.4     SIGNOFF PASS tx_sched, 27 passed, the same figures written
U    6b8b90f     --release   50.0     SIGNOFF PASS tx_sched, 29 passed, lock and record compared
===  ==========  ==========  =======  ============================================================

Run U::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 534 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 725 s
   PASS  slack        36 of 36 items passed, 794 s
   PASS  rtl          7 of 7 items passed, 1406 s
     note: not a full proof: 8 of 101322 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 2024 s
   PASS  clocks       16 of 16 items passed, 2223 s
   PASS  ir           2 of 2 items passed, 2333 s
   PASS  gatesim      22 of 22 items passed, 2389 s
   PASS  routing      6 of 6 items passed, 2403 s
   PASS  drc          3 of 3 items passed, 2920 s
     note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2986 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the release run::

   SCAN SHIFT PASS (16 chains, 2,695 cycles)
   RESET XCHECK PASS: cycles -4 to 799
   report_clocks: PASS slow corner / fast corner, every clock has sinks
   bus_plan: PASS 34 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff, checked; a LEF with a renamed pin was rejected
   drc --seed 2 and --seed 3: PASS, 126 of 630 windows each
   worst paths: written for SS, TT and FF
   rate-full: PASS (831 s)
   signoff: release run pass, full rate run pass

The mutants that survive the locked testbench are those of release 1.3:
the bank's completion register condition (16) and write-back share (94),
which bank_order_tb kills (make bench-bank), and a sweep data bit (27, 26 in
release 1.3's numbering), which the sweep data proof closes. The skid changes
left no new survivor in the drawn sample.

4. Rate acceptance
==================

make rate-full in the release run (RTL of 6b8b90f) passed. Its verdict rows
and the listed rows are below.

==================================  =====================================  ==========
Rows                                Result                                 Verdict
==================================  =====================================  ==========
Spread windows, seeds 1 to 200,     0 held lane-cycles, 0 gaps             pass
32, 48, 128 and 160 entries (800)
Bank spread check, spread windows   0 cycles over 5/32; largest share      pass
                                    2.26 (grantable) and 1.91 (live)
                                    times the even share
Named windows                       5 of 5, no hold or gap                 pass
One-chunk, spread IDs, 32 and 160   1.000 descriptors a cycle              pass
One-chunk mixed, 2% empty, 2% busy  2,851 gaps, 2,696 with no message      pass
                                    ready, 155 against 1,561 completions
Bursts                              23 absorbed, 24 held                   pass
Setup reuse                         8 of 8 at the completion's edge        pass
Random-ID windows against chain     1 held of 800 (128 entries, seed 159,  pass
                                    11 lane-cycles), at most 5
Random-ID windows, every window     1 of 800 held                          listed
One-chunk, random IDs, 32 and 160   3,814 and 3,312 gaps in 40,000 cycles  listed
==================================  =====================================  ==========

The long-run rate over the 8,000,000 random-ID cycles was 1.9999986 grants
(printed as 1.999999) and 1.000000 descriptors a cycle.

Fresh seeds 401 to 600 ran once on the final RTL (make workload-peaks
PEAK_SEED=401 PEAK_SEEDS=200 PEAK_JOBS=4, working build of commit e12922b, 951
s), with both workloads at the four sizes, and are reported as they came. The
800 spread windows held no lane and left no gap, and the largest bank held 2.29
times its even share of the grantable messages, within the bound of 2.5. Of
the 800 random-ID windows, 5 held a lane for 87 lane-cycles in all (32
entries: seeds 444, 462, 488 and 531 with 74, 5, 5 and 1; 48 entries: seed 457
with 2), which is the 99% Poisson bound of the chain's mean of 1.43 and passes
it. Five or more such windows have a chance of 1.5% at that mean, so these
seeds suggest that the chain reads the random-ID figure low, as its omission of
the three-grant limit of rule 2 already makes it a lower bound (Specification,
section 12). Seeds 201 to 400 ran on an earlier RTL and were not run again.

5. Unchecked and open
=====================

* The chain's random-ID figure rests on the rate probe of the release 1.3 RTL
  (runs/rate_inputs_1.3.txt), which equals release 1.4's in its cycle
  behaviour, and leaves out the three-grant limit of rule 2. The fresh seeds
  came out at its 99% bound.
* The hold cell rise in the list was traced to the placement of its clock
  gates, and not mended.
* The power rise was not divided between the skid slots and the hold cells.
* The clock skew keeps a smaller part of the SRAM feed cause (bank 5's
  operation gate and bank 14's setup slot 0), above release 1.2's 27.8 ps.
* The list of single input path slacks was timed outside the sign-off
  command, and only its worst path matches a sign-off report line.
