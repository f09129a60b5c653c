===================================
Queue peaks and rate of release 1.2
===================================

1. Runs
=======

The queue probe (tb/probes/queue_probe.svh) samples every queue of the design
at each core_clk edge of the workload run's measured windows and prints its
peak against its depth. ``make workload-peaks`` builds the probe copy of the
testbench at 32, 48, 128 and 160 list entries and runs the workload at each
size with new messages spread over the banks (the specification's workload,
s) and with IDs drawn at random over all banks (r), over 40 windows of 10,000
cycles (seeds 1 to 40). Release 1.2 is the RTL of commit 49980b7, whose bank
behaves as that of the release. Release 1.1 is commit af62572 with the probe
and its make rules laid over it, so both were measured the same way. A
backlogged message is counted from SRAM A's flags, and its wait from the edge
that writes its flag set to the edge that writes it clear, so neither count
depends on the bitmap or the lists. On release 1.1 the probe reproduced every
figure of its earlier table.

Because one window in 320 failed in release 1.2, both releases were then run
over 160 more windows (seeds 41 to 200) at every size with the plain
testbench::

   make workload-peaks
   make workload-sizes WORKLOAD_SIZES="32 48 128 160" WORKLOAD_SEED=41 WORKLOAD_SEEDS=160

2. Rate
=======

Over seeds 1 to 40 release 1.1 passed all eight runs, and release 1.2 failed
two, each in one window::

   48 r   PROBE held lane 1 at 392047: bank 1, 16 grants outstanding, 16 queued, 0 write-backs, 0 deferred;
          last 64 cycles: 18 grants, 11 write-backs, 0 re-sends, 2 setups, 1 probes, 0 idle
          BENCH ERROR at 338463124 ns: workload seed 26: grant lanes held by ready for 4 lane-cycles
   160 r  PROBE descriptor gap at 218455: list head valid 1, send 1, last chunk 1, head bank 9 with 8 write-back credits
          BENCH ERROR at 193258696 ns: workload seed 13: descriptor lane idle for 2 cycles

Over seeds 41 to 200 both releases failed windows of the same two kinds, as
below. A cell gives the windows that failed, with held grant lane-cycles (h)
and descriptor gaps (g).

=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Release    32 s        32 r        48 s        48 r        128 s       128 r       160 s       160 r
=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
1.1        0           4 (1h, 3g)  0           1 (1h)      1 (1g)      3 (28h,2g)  0           0
1.2        1 (1g)      0           1 (1g)      1 (37h)     0           2 (2g)      1 (1g)      1 (2g)
=========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Over all 200 seeds each release failed 9 of its 1,600 windows. The rate of
release 1.1 over seeds 1 to 40 had therefore held by chance, and release 1.2
fails no more often.

3. Cause
========

A held grant lane comes from a burst of grants to one bank. In the window of
seed 26 bank 1 performed 32 operations in 64 cycles, the engine's limit of one
every two cycles, of which 18 were grants and 11 write-backs, and its grant
queue of 16 filled. The grant queue's depth and the bank's one read-modify-write
every two cycles are the same in both releases, and the banks of both
performed the same numbers of grant, write-back, setup and probe operations to
within 1% in every run.

A descriptor gap comes at a last chunk: the head may send a last chunk only
with a completion credit from the list's pool of 8, and each credit returns
only when its completion has left on the completion lane, after the COMPLETE
write-back has passed through its bank. The pool was used up in seven of the
eight runs of each release. The pool's size is fixed by the interface: with
cmpl_ready held low, a ninth message must not finish (Interface
specification, section 6.1, and the testbench's backpressure run).

4. Peaks
========

The peaks of every queue, the highest of the eight runs over seeds 1 to 40,
are below. A queue that each bank has gives the highest of the 16 banks, and
a credit counter is read as the credits taken.

==========================  =====  ===========  ===========
Queue                       Depth  Release 1.1  Release 1.2
==========================  =====  ===========  ===========
bank.grant_count            16     15           16
bank.grant_distinct         16     13           12
grant_intake.credit         16     16           16
bank.setup_count            2      2            2
setup_cmpl.setup_credit     2      2            2
bank.wb_count               8      3            3
rank_list.wb_credits        8      5            5
bank.cand_count             2      2            2
bank.defer_count            8      8            8
bank.backlog                256    23           22
bank.cmpl_valid             1      1            1
grant_intake.skid_count     2      1            2
setup_cmpl.skid_count       2      2            2
setup_cmpl.pool_credit      8      8            8
setup_cmpl.store            16     1            1
rank_list.cmpl_credits      8      8            8
u_row_merge_north.station   2      2            2
u_row_merge_south.station   2      2            2
rank_list.insert_valid      1      1            1
rank_list.entry_valid       size   size         size
rank_list.desc_credits      8      4            4
transmit.queue_count        8      1            1
backlog_refill.outstanding  16     6            6
==========================  =====  ===========  ===========

The grant queue and its credits in each run are below.

============================  ====  ====  ====  ====  =====  =====  =====  =====
Release and queue             32 s  32 r  48 s  48 r  128 s  128 r  160 s  160 r
============================  ====  ====  ====  ====  =====  =====  =====  =====
1.1 bank.grant_count          8     15    8     10    8      11     7      9
1.1 grant_intake.credit       9     16    9     11    8      12     7      10
1.2 bank.grant_count          7     12    8     16    8      10     7      10
1.2 grant_intake.credit       8     13    9     16    9      10     8      10
============================  ====  ====  ====  ====  =====  =====  =====  =====

Apart from the grant queue no peak moved by more than one entry. The grant
queue did not win an entry back: its peak moved from the 32-entry run (16
credits in release 1.1, 13 in release 1.2) to the 48-entry run (11 and 16),
and the extended seeds show the same failure rate in both releases.

5. Grant merge
==============

For every grant written into a grant queue the probe checked whether an entry
for the same message was already waiting. About 1% of grants found one
(5,057 to 9,252 of 800,000 a run), always with the same flow, and 2,000 to
3,100 a run reached one bank on both lanes at the same edge. Counting the
distinct messages in a queue instead of its entries, the queue that filled
would have held 12, and no run more than 13. These are counts on the queue as
it ran, not runs of a merging design. A merge into any waiting entry needs an
index and flow compare against all 16 entries for each lane and a 24-bit
offset compare for the entry that matches, with a third input on every slot
bit, about 150 um2 a bank by a count of cells, 2,400 um2 in all, which the
release 1.2 outline cannot hold (Specification, section 11.2).

6. Backlog wait
===============

The mean backlog wait of release 1.2 is 1 to 3% longer than that of release
1.1, and its longest wait rose in every run, by 39% at the highest of the
eight runs (3,271 to 4,542 cycles), as the order of the two lists allows a
message to wait up to about two rounds of probes. The waits are below in
core_clk cycles.

========  ========  =======  ======  ========  =======  ======
Run       1.1 mean  1.1 max  1.1 n   1.2 mean  1.2 max  1.2 n
========  ========  =======  ======  ========  =======  ======
32 s      708.3     3,130    73,428  721.4     4,309    73,412
32 r      710.8     3,271    73,020  720.9     4,542    73,277
48 s      685.0     3,070    73,868  705.7     4,081    73,556
48 r      694.0     2,854    73,375  703.6     4,457    73,415
128 s     588.9     2,132    75,514  598.3     3,288    75,415
128 r     593.4     2,018    75,216  599.0     3,413    75,283
160 s     548.7     1,886    75,867  555.9     3,116    75,954
160 r     555.6     2,500    75,597  559.3     3,481    75,931
========  ========  =======  ======  ========  =======  ======

7. Open
=======

* The rate target (no held lane-cycle and no descriptor gap in 40 windows at
  each size and workload) is missed by release 1.2 in two windows, and both
  releases miss it in about one window in 180 over more seeds. It is listed
  in signoff/pending.
* The probe reads the design's internal names and runs by hand, not in CI.
