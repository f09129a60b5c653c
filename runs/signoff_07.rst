=======================
Sign-off of release 1.5
=======================

1. Causes and fixes
===================

Release 1.4 drew 241.1 mW at TT in run S. Read against the SRAM's Liberty, the
power report gave the reason for this release's RTL change: 201.7 mW of it was
in the 32 SRAMs, 96.0 mW of stated access power and 101.4 mW of clock-pin
energy, which the Liberty charges at every edge, rising and falling, whether
ce_in is high or not::

   pin (clk) internal_power, rise_power and fall_power: 1.345 (pJ) at any slew
   instances.tsv, 32 x fakeram_256x64: internal 101.372 mW, leakage 4.125 mW

A probe on the bank enables (tb/probes/sram_duty.sv) gave the duty of ce_in
on the sign-off workload: 0.255 for SRAM A and 0.131 for SRAM B. Each SRAM is
now clocked through its own gate inside sram_256x64 (Specification, section
7.4), SRAM A exactly when its ce_in is high and SRAM B also at a setup's write
edge, where its ce_in waits for SRAM A's read data. The bank benches check
every SRAM clock edge against that rule (tb/sram_gate_check.sv), and the sweep
proof clocks its SRAM models through the gate.

The power report by unit (make power-report) put 11.7 mW outside the SRAMs in
the grant row bus: its buffers (4.8 mW), the lane select in front of every
grant queue slot of every bank (3.7 mW) and the D pins of the gated slot
registers (3.2 mW), all following the bus data whichever bank a grant was for.
A bank now passes a grant's fields to its slots only for its own grants.

The gate could not simply take the place of the SRAM clock buffer of release
1.4. The layout trials below are in the run table (gate15-1 to gate15-5):

* gate15-1. The gate alone drove the macro's 27 fF clock pin. Sized up to
  ICGx5 its slew was still 69 to 100 ps, against a tree aim of 35 ps.
* gate15-2. The gate and a BUFx4 stood at the macro pin, fed from the branch
  above the bank's earliest clock gate. The long wires to the macros loaded
  those branches, their drivers were sized up to BUFx24, and the hold cells
  rose to 3,584.
* gate15-3. The gate stands beside that branch's leaf buffer, so that the
  branch sees a short stub, and drives the wire to the BUFx4 at the macro.
  Routed slack +16.9 ps, and +22.9 ps at SS after extraction.

Gate15-1 and gate15-2 had the SRAM gates alone. The grant field change came in
from gate15-3 on.

The ranked list's 32 entry gates were to be kept on one branch, since their
spread over 18 leaves had cost about 520 hold cells in release 1.4. Three
ways were tried, the last two with the SRAM clocks of gate15-3, and each cost
more hold cells than leaving the gates to the tree builder:

* One buffer after the tree (gate15-2): by reasoning it keeps the skew that
  the tree builder had balanced under each gate, and the Design review, row
  I1, shows that it clocks the list 35 to 60 ps late.
* A column in entry order before the tree, as release 1.3 had them
  (gate15-4): 3,191 hold cells, routed slack +6.0 ps.
* One buffer before the tree, kept through it by set_dont_touch (gate15-5):
  the gates stayed on one net, but the list took 3,522 hold cells at its
  data inputs, 6,065 in all, which points to a list clocked late against its
  neighbours (not measured).

Without any of these (rel15-1, the release layout) the tree builder put the
gates on 12 leaf nets, and the list's data inputs took 86 hold cells against
548 in release 1.4. The flow keeps only a count of the gates' leaf nets.

2. Figures before and after
===========================

The table below compares release 1.4 (run S of its record) with the final
layout of release 1.5 (run R, the whole sign-off run with ``--record`` on the
layout of commit e7be9bc, SIGNOFF PASS tx_sched: 28 passed). Path slacks by
kind were timed with OpenSTA on the netlist and parasitics that each run
exported. Hold cells come from make report-hold-cells and make hold-groups, the
SLVT share from make report-cells and the floorplan figures from make
check-floorplan, each on the final layout.

=================================  ====================  ====================
Figure                             Release 1.4           Release 1.5
=================================  ====================  ====================
Power, workload at TT (mW)         241.1                 152.1
Internal, switching, leakage       124.9 / 15.9 / 4.3    38.0 / 13.8 / 4.3
Clock, sequential, combinational   9.4 / 14.3 / 15.9     9.2 / 11.4 / 11.3
Macro (with 96.0 stated)           201.7                 120.1
Static IR drop, worst rail         1.37%                 0.86%
Setup slack SS / TT / FF (ps)      +16.1/+128.0/+181.9   +22.0/+146.6/+198.3
Hold slack SS / TT / FF (ps)       +22.0/+16.2/+9.5      +21.6/+16.0/+9.2
SRAM read to candidate, SS (ps)    +16.1                 +22.0
SRAM address, SS (ps)              +53.3                 +37.7
SRAM gate enable, SS (ps)          --                    +73.8
core_clk skew, SS (ps)             36.5                  26.3
core_clk latency, SS (ps)          327.4                 335.8
Port register skew, SS (ps)        11.2                  10.2
Hold cells (on scan hops)          2,807 (735)           2,449 (691)
Cells after layout                 126,746               128,002
Cell area after layout (um2)       22,153.0              22,350.8
Synthesized cells                  106,891               107,395
Utilization, placed / routed       74.9% / 76.78%        75.0% / 77.11%
Wire length (um)                   1,237,534             1,250,567
SLVT share of cells                2.77%                 2.14%
Mutants, all / control             93.3% / 95%           93.3% / 90%
=================================  ====================  ====================

The cell area grew by 197.8 um2, most of it in the 1,376 AND gates of the grant
fields and the 32 SRAM gates (ICGx1 to ICGx5 against the BUFx4 each). The
placed utilization is at the 75% limit, within it (21,315.2 um2 of cells and
22,471.7 um2 of macros in the core).

The hold cells of both final layouts, by the nearest register pin that each
feeds (make hold-groups), are below. For release 1.4 it gives the list and SRAM
rows of that release's record (548 and 369). Its other rows differ from that
record's by up to 33 cells, since the record grouped them another way.

======================================  =======  =======
Endpoints                               1.4      1.5
======================================  =======  =======
List entries, data inputs               548      86
Setup skid registers                    348      394
Bank registers, scan inputs             626      578
Grant skid registers                    386      244
SRAM write data and address             369      563
List entries, scan inputs               76       50
Bank registers, data inputs             161      127
Row merges, south and north             51       9
Other registers and clock gate enables  242      398
Total                                   2,807    2,449
======================================  =======  =======

The list's data inputs gave back the cells of release 1.4's rise. The SRAM
inputs took 194 more: the macro clock now passes a gate, a wire and a buffer
after the branch, and the 5% derates on that longer unshared path take more of
the FF hold at the macro's 50 ps hold time. This was reasoned from the paths and
not measured path by path.

3. Power by fix
===============

make power-report gives the power of each run by unit. The gain of each fix is
the change in the rows that it touches.

======================================  =======  =======  =======
Row (mW)                                1.4      1.5      Change
======================================  =======  =======  =======
SRAMs, annotated                        105.7    24.1     -81.6
Banks, grant queue                      8.4      1.8      -6.5
Stations and their bus buffers          5.6      4.7      -0.9
Banks, other structures                 6.2      6.3      +0.1
Clock tree                              9.0      8.8      -0.2
Ranked list                             5.9      5.8      -0.0
Everything else, stated SRAM power in   100.5    100.5    +0.0
Total                                   241.1    152.1    -89.1
======================================  =======  =======  =======

The SRAM clock gates took 81.6 mW, against 81.8 mW expected from the duty
(Specification, section 9.7). The grant field change took 7.4 mW from the grant
queues and the bus buffers, against up to 7 mW expected. The figure is an
estimate: the SRAM part rests on the stated 3 mW for each macro and on an
abstract Liberty whose clock-pin energy ignores ce_in.

4. Clock skew
=============

core_clk skew at SS fell from 36.5 to 26.3 ps, within the 30 ps aim. The SRAM
gates no longer hang on the leaf nets of the bank gates, where the release 1.4
feeds sat (bank 5's operation gate, bank 14's setup slot 0), but beside the
branch's leaf buffers with a short stub. The skew that is left is set by the
candidate queue slots of banks 3, 12 and 4, the latest registers (up to 375 ps
late arrival in OpenSTA at SS), against bank 10's grant slots, the list entries
and bank 8's deferred slots at the early end. The macro clocks are 28 ps ahead
of the mean register on purpose (section 7.4 of the Specification) and are not
counted in the register skew.

5. Ports against release 1.4
============================

The RTL of release 1.5 must give the port trace of release 1.4 on every run.
tb/reference/ holds release 1.4's RTL with every module and package renamed
(scripts/reference_rtl.py, from commit 6b8b90f), and tb/tx_sched_trace.sv binds
it beside the block on the same inputs and compares all 16 outputs with !== at
every rising edge of core_clk and axi_clk, from the first edge. Both copies
start from the same zero state in the simulator. A random start makes the two
copies differ, and such a run is reported as not compared, which fails.

======================================  ======  ==========  ==========  =======
Run                                     Runs    Edges       Result      Time
======================================  ======  ==========  ==========  =======
make trace-compare, commit bc1511c      27      2,168,895   all equal   447 s
make trace-compare-full, run S          22      45,302,387  all equal   1,384 s
make selftest-trace-compare             1       1,760       2 differ    87 s
======================================  ======  ==========  ==========  =======

The self-test holds setup_ready low for the cycle after each setup to bank 5,
which the latency run sends twice; the bench itself still passes there, and
the trace differs at core cycles 396 and 1006. The trace runs give the
simulator a limit of 1,000 errors so that a mismatch does not stop the run,
and the trace table fails any other error line instead.

6. Runs
=======

Run R recorded the figures on the final layout of the working build, whose
RTL, constraints and flow are those of commit e7be9bc, and wrote them to
runs/signoff.csv in that commit. ``make signoff`` then ran in a clean clone of
e7be9bc beside the locked limits, with an empty build folder (``THREADS=4``,
``SIGNOFF_THREADS=8``), and took 142 minutes (8,502 s), the first half beside
CI. It built the layout with the same final DEF as the working build (SHA-256
46ca8954...), and ran::

   run S (signoff run --release)  SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run T (signoff run --record)   SIGNOFF PASS tx_sched: 28 passed, runs/signoff.csv unchanged
   SCAN SHIFT PASS (16 chains)
   RESET XCHECK PASS: cycles -4 to 799
   report_clocks: PASS slow corner / fast corner, every clock has sinks
   bus_plan: PASS 35 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff_check: PASS 39 ports in 5 views; a LEF with a renamed pin was rejected
   drc --seed 2 and --seed 3: PASS, 126 of 630 windows each
   worst paths: written for SS, TT and FF
   power_report: PASS 152.091 mW, power_mw 152.091 mW, within 0.1 mW
   hold groups: 2,449
   trace-compare-full: PASS, 22 runs, every run matched release 1.4 at the ports and passed
   signoff: sign-off runs and own checks passed

Run S compared the lock, the goals (9 of 9, the power goal among them) and the
record (22 of 22). In the full rate run the 800 spread windows held no lane and
left no gap, no bank held more than 2.26 times its even share of the
grantable messages (1.91 of the live ones), the named windows, the one-chunk
runs with spread IDs (1.000 descriptors a cycle), the mixed one-chunk run, the
bursts and the reuse cases passed, and 1 of the 800 random-ID windows held a
lane for 11 lane-cycles, against at most 5 (the chain expects 1.43). The
one-chunk runs with random IDs are listed as before. These are release 1.4's
figures, as the port trace requires.

7. Review
=========

One review of the plan (Specification, sections 7.4 and 9.7) before the RTL
change found four faults, now rows I1 to I4 of the Design review: the one
buffer for the list's gates, which would have clocked the list 35 to 60 ps
late (I1, not built); wrong gate figures and unbudgeted paths into the SRAM
(I2, a buffer kept at each macro and every SRAM pin timed); the sweep proof,
which never saw the gate (I3, now clocked through it and asserting that the
gate is open whenever ce_in is high); and mutants that widen an enable (I4,
checked by the bank benches).

8. Failed or unchecked
======================

* The list's 32 clock gates were not kept on one branch. Three ways cost more
  hold cells (section 1), and the flow leaves them to the tree builder.
* Gate15-1 was judged at the tree step and not routed, and gate15-4 and
  gate15-5 were judged by routed slack and hold cells only.
* The rise of the hold cells at the SRAM inputs (369 to 563) was reasoned from
  the clock paths and not traced path by path.
* Mutant 109 of run R (a bit of the bank's write-back share counter) survived
  the locked testbench. bank_order_tb failed on the same change made by hand
  in a copy of the bank, not on the mutant itself.
* Release 1.4's SRAM address hold at FF was not timed, so its cell in the
  table of the Specification, section 7.4, is empty.
* Power and IR drop are estimates: the SRAM's power is its stated figure and
  its Liberty's clock-pin energy, which ignores ce_in.
* The equivalence of the ECO layouts ran from a script outside make, and no
  sign-off run was made on them.
