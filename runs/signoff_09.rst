=======================
Sign-off of release 1.7
=======================

Release 1.7 mends two faults at the ports of release 1.6 and one gap in its
sign-off: a grant that followed its setup by one to three edges could overtake
it and be dropped, lane 1 could wait without bound at a bank that lane 0 kept
full, and no sign-off mode timed scan_en. This record holds the faults as
reproduced, the repair and its two forms, the placement trials, the port trace
against release 1.4, and the sign-off runs.

1. Faults on release 1.6
========================

The order tests (make order-tests, tb/order_tests.svh) were written first and
run on the RTL of commit 7b981ce at 32 and 160 entries. Every test failed, as
make selftest-order-tests still requires. The first error lines at 32 entries:

::

   grant_after_setup lane 0 gap 1: id 3a5 sent 0 of 1000 bytes and never completed
   grant_after_setup ... GRANT_DROPS read 1, the model 0
   empty_then_setup lane 0 gap 1: id 3a5 sent 0 of 1000 bytes and never completed
   new_message_grants: id 095 granted to its length 3895 never completed, sent 0,
     setup at edge 25035, early grants: lane 0 at +1 offset 3895
   lane_share: lane 1's grant for bank 6 waited 2933 edges in its skid buffer, the bound is 8
   lane_share: lanes 0 and 1 took 200 and 0 places of bank 6 in edges 300 to 699, not half each

In the idle block a grant two or three edges after its setup was applied, and
one edge after it was dropped. With the setup waiting in the block (its bank's
setup queue full), every gap lost the grant.

2. Repair
=========

The setup path has one register more than the grant path, a setup can wait in
its skid buffer, and the bank took grants and setups round robin. The repair
acts at each of these (Specification, section 4, rule 5, and section 6, rules 6
and 9).

* The setup intake registers the IDs of the setups that stay in its skid buffer
  across an edge, and the grant intake holds a lane's oldest grant while one of
  them has its ID. From the setup bus on, a setup reaches its setup queue no
  later than a younger grant reaches the grant queue.
* In the bank, the head grant waits while a setup is held, until two setups
  have been selected since it became the head, or the setup queue is empty.
* With one credit left and both lanes' oldest grants waiting for one bank, the
  lanes take it in turn, lane 0 first in each contest.

The bank's first form (commit 467f544) kept for each setup queue slot the count
of grants queued ahead of it and compared the head grant's index with the held
setups. With the compare in the select, the first trial missed setup by 32 ps
at the SRAM clock-gate enables after the clock tree. Registered a cycle ahead,
it synthesized to 112,044 cells and 40,553.5 um2, against 106,256 cells and
39,863.4 um2 for release 1.6, whose placement had left 14.4 um2 under the
floorplan check's 75%. The second form (commit 831398c) keeps one 2-bit count
and compares no indices: 106,526 cells and 39,902.9 um2. The design review of
the change (rows K1 to K9) found the turn left at lane 1 by an earlier contest
able to cost a burst its 23rd grant, and the turn now starts with lane 0 in
each contest (commit c14d0c7). make rate-burst then absorbed 23 grants and held
a lane at 24, as before.

The first form also failed a named window of the full rate run: with the
reference copy re-based at commit 467f544, make trace-compare-full matched every
port of its 22 runs, but named_48_random_41_145 held the grant lanes for 6
lane-cycles at seed 65 and 17 at seed 113 (BENCH ERROR lines below), with or
without the reference copy beside it. The same run on commit 831398c held no
lane-cycle in its 105 windows.

::

   BENCH ERROR at 306860000 ns: workload seed 65: grant lanes held by ready for 6 lane-cycles
   BENCH ERROR at 903725600 ns: workload seed 113: grant lanes held by ready for 17 lane-cycles

The order tests pass at 32 and 160 entries (in new_message_grants 225 to 232
grants came one to three edges after their setups, and every message
completed), as do the locked testbench, the bank testbenches with the new
setup order bench, and make rate-short (16 runs).

3. Placement
============

With the repaired netlist, release 1.6's flow placed the cells and SRAMs at
75.4% of the core. Synthesis had added 40 um2, and the placer's own timing
buffers and sizes about 190 um2 more than in release 1.6's run. The trials
below ran on the same netlist (run table, rows order17-1 to order17-5).

=========  ===============================================  ==========  ==============
Run        Placement                                        Placed      WNS, placement
=========  ===============================================  ==========  ==============
order17-2  release 1.6's flow                               75.4%       -6.4 ps
order17-3  placer keeps no buffers                          75.3%       -31.8 ps
order17-4  and repairs capped at 75% of the core            74.5%       -57.8 ps
order17-5  and repairs capped at the check's limit          74.9%       -38.2 ps
=========  ===============================================  ==========  ==============

The repairs count the well taps and tie cells, which the floorplan check leaves
out, so order17-4's cap of 75% stopped them 0.4% short of the check's limit.
order17-5 gives them that limit plus the taps' and ties' 231.9 um2 (75.397%).
After the clock tree its setup slack was +11.4 ps, and on the global routes
+11.4 ps setup and +10.0 ps hold, with no router violation and no unrouted net.
It is the release flow.

4. scan_en
==========

Both sign-off modes held scan_en by case analysis, so OpenSTA started no path
at it and its budgets (460 ps in func, 2.0 ns in shift) timed nothing. A
one-flop case showed it: from the port, +7,955.5 ps at a 10 ns clock and a
2.0 ns input delay without the case analysis, and no path found with it. The
shift mode now leaves scan_en free, so it is timed as data to every scan flop's
SE pin and every clock gate's test enable against its 2.0 ns budget. On
release 1.6's layout the same constraints timed 32,916 scan flop SE pins and
681 clock gate enables from scan_en, with setup +7.327 ns and hold +71.3 ps at
the SE pins at SS (+53.7 ps at FF), and the rest of the timing group passed
unchanged. A mode of its own was tried and refused by sign-off's constraint
check, since the locked limits give no clock or port budget for it. The functional mode
still holds it at 0, so the documents give scan_en no functional budget, and a
tester must switch it in a shift cycle. The layout's comment, which said that
sign-off's shift mode gave scan_en 8 ns, now says what the modes do.

5. Ports against release 1.4
============================

make trace-compare ran the repaired RTL (commit fa90cf7) beside release 1.4's
copy. Five runs kept every port equal: latency, errors, sort, and the one-chunk
runs with spread IDs, plain and mixed, none of which has two lanes waiting for
one full bank or a grant meeting a held setup. Every other bench and short rate
run differed. In the workload run and in each run that opens with a grant flood
into one bank, the first difference is at the first contest for a full bank's
last place (core_clk cycle 331 of the workload run): lane 0 waits, where
release 1.4 held lane 1. With the turn taken out of a scratch copy the first
difference moved to cycle 341 (grant0_ready, then setup_ready at cycle 342),
and with the intake hold or the bank's count taken out instead it stayed at
cycle 331. Which of the other two changes made the difference at cycle 341 was
not traced.
The reference copy was then re-based at the repaired RTL (tb/reference/, make
trace-reference), and make trace-compare keeps the layout work equal to it.

6. Sign-off runs
================

Run R, ``signoff run --record`` on the working build (the inputs of commit
1625c34 and after, final DEF 9ae58acb...), wrote the record of runs/signoff.csv.
A first start of it was stopped by the machine's memory limit at the
equivalence step, beside other runs, and it was started again alone. Its end::

   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
     note: not a full proof: 10 of 101531 compare points rest on 20000 random cycles
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
     note: survivor 2 (all): rtl/setup_cmpl.sv:114: bit 0 of a constant inverted in 'skid[1]',
       in the logic of u_setup_cmpl.setup_wait_id
   SIGNOFF PASS tx_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Survivor 2 changes the ID of the second held setup. The same change made by
hand in a scratch copy failed make order-tests (grant_after_setup behind empty
setups: id 3a5 sent 0 of 1000 bytes, GRANT_DROPS read 1, the model 0).
Sign-off's mutant runs use the locked testbench only.

The figures against release 1.6 (run R of each):

=================================  ====================  ====================
Figure                             Release 1.6           Release 1.7
=================================  ====================  ====================
Setup slack SS / TT / FF           +32.6/+123.1/+162.0   +18.8/+100.5/+148.8
Hold slack SS / TT / FF            +26.1/+15.7/+11.0     +30.6/+18.1/+12.3
Setup slack, shift mode, SS        not timed from        +7,308.1 ps
                                   scan_en
Timed endpoints                    138,136               172,028
Power, workload at TT              155.2 mW              155.6 mW
Static IR drop                     0.87%                 0.87%
Clock skew / latency, SS           31.0 / 342.5 ps       32.9 / 367.2 ps
Port register skew, SS             12.9 ps               16.7 ps
Cells, synthesized / final         106,224 / 126,100     106,494 / 129,343
SLVT share of cells                15.78%                16.83%
Utilization, placed / routed       75.0% / 76.90%        74.9% / 77.43%
Mutants (all / control)            93.3% / 90%           90.0% / 90.0%
Coverage, lines / branches         100% / 100%           99.80% / 99.67%
=================================  ====================  ====================

Setup at SS lost 13.8 ps to release 1.6 and stays above the +10 ps aim. The
placement now ends with setup open (-38.2 ps with ideal clocks) and leaves it
to the repairs after the tree, which added cells after the placement check
(129,343 cells at the end, 3,243 more). The clock skew rose by 1.9 ps.

The full rate run (make rate-full) on this RTL in the working build passed:
the 800 spread windows held no lane and left no gap (spread bound 2.31x of an
even share of grantable messages and 1.90x of live ones, against 2.5x), the
five named windows, the one-chunk runs with spread IDs at 32 and 160 entries,
the mixed one-chunk run (1.83 idle cycles for each empty or busy completion),
the bursts (23 absorbed, 24 held) and the reuse cases passed. As listed
limits, 2 of the 800 random-ID windows held a lane for 34 lane-cycles in all
(at most 5 windows allowed, the chain expects 1.43), 1.999996 grants a cycle
over 8,000,000 cycles, and the one-chunk runs with random IDs sent 0.905 and
0.917 descriptors a cycle at 32 and 160 entries.

The project's own reports on the same build: the SLVT share is 16.83% of cells
(make report-cells), every setup endpoint meets at 800 ps in OpenSTA with the
worst at +17.6 ps (make timing-groups), and two input endpoints lie under the
+20 ps aim for inputs::

   1  17.6 ps  cmpl_ready -> u_setup_cmpl.head[27]
   2  18.3 ps  setup_data[21] -> u_setup_cmpl.skid[0][49]

Release 1.6 read +47.9 ps on its worst input. The hold cells rose from 3,301
to 5,043 (make hold-groups):

======================================  =======  =======
Nearest register pin                    1.6      1.7
======================================  =======  =======
SRAM write data and address             681      1,193
Bank registers, scan inputs             930      1,225
Bank registers, data inputs             418      846
Grant and setup skid registers          434      572
Other                                   838      1,207
Total                                   3,301    5,043
======================================  =======  =======

The placement of release 1.7 keeps no placer buffers and closes setup after
the tree, and the input paths and the hold repair were not traced further.

Run S, ``make signoff`` on a clean checkout of commit c366a98 beside the
locked limits with an empty build folder, built the same final DEF
(9ae58acb...) and its sign-off run ended in ``SIGNOFF PASS tx_sched: 29
passed`` after 6,305 s, with the lock (3 of 3), the goals (10 of 10) and run
R's record (22 of 22) compared. The shift mode's timing audit took about an
hour of it. Beside it the scan shift, the four-state reset run, the order tests
and the full rate run with the port trace passed: 22 runs, 45,216,449 edges,
every port equal to release 1.7's reference, the same rate figures as above.
The session ended while run S ran make grade-851, so that step and the own
checks after it did not end in run S.

Run T, ``make signoff`` on a clean checkout of commit 2a0d5d3 beside the
locked limits with an empty build folder, ran to its end in 258 minutes.
Commit 2a0d5d3 holds the RTL, constraints and flow of c366a98. It built the
same final DEF (9ae58acb...), and its sign-off run ended in ``SIGNOFF PASS
tx_sched: 29 passed`` after 5,798 s (lock 3 of 3, goals 10 of 10, record 22 of
22). Sign-off's timing group at 851 ps (make grade-851, 3,932 s) passed all 8
of its checks::

   PASS  slack        36 of 36 items passed, 875 s
   PASS  corners      11 of 11 items passed, 875 s
   PASS  exceptions   3 of 3 items passed, 3928 s
   PASS  clocks       16 of 16 items passed, 3932 s
   PASS  sdc          21 of 21 items passed, 3932 s
   SIGNOFF PARTIAL tx_sched (not signed off): 8 passed; not run: lock, design, ...

The partial verdict is that of a run with ``--only``. Its figures at 851 ps:

=========  ==========  =========  ==============
Corner     Setup       Hold       Shift setup
=========  ==========  =========  ==============
SS         +69.8 ps    +30.6 ps   +7,308.1 ps
TT         +151.5 ps   +18.1 ps   +7,482.6 ps
FF         +199.8 ps   +12.3 ps   +7,572.2 ps
=========  ==========  =========  ==============

OpenSTA had read +68.6 ps at SS on the same layout (make timing-groups at 851
ps). The own checks of run T passed with the figures of the working build:
setup by path group (worst +17.6 ps, cmpl_ready), the SLVT share (16.83%), the
clock reports, the bus plan (38 buses), the hand-off views and their check,
the worst paths, the power report (155.646 mW) and the hold cells (5,043), and
two more DRC draws (seeds 2 and 3, 126 of 630 windows each, no marker judged).
Beside the sign-off run, the scan shift, the four-state reset run, the order
tests and the full rate run with the port trace passed (22 runs, 45,216,449
edges, 3,851 s).

CI (.ci/run) passed on a clean checkout of 2a0d5d3 with an empty HOME in
4,533 s beside run T; it had passed in 3,421 s when that commit landed.

7. Unchecked
============

* Which of the intake hold and the bank's count made the port difference at
  core_clk cycle 341 of the workload run (section 5).
* The cause of the larger hold cell count and of the lower input slack.
* The sign-off mutant runs use the locked testbench only; survivor 2 was
  checked against make order-tests by hand, not by the sign-off command.
* Where CI's time grew from 1,780 s on release 1.6 to 3,421 s, against its
  aim of 30 minutes.
* The scan_en budget of the functional mode is timed by no mode, since that
  mode holds scan_en at 0; the documents give scan_en no functional budget.
