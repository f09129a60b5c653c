=============================
Sustained rate of release 1.3
=============================

1. Cause
========

Release 1.2 missed the rate of the Interface specification, section 6.2, in a
few windows of its workload runs, in two ways (runs/workload_02.rst). A bank's
grant queue filled during a burst of grants and write-backs to it, which held a
grant lane, and the list's completion pool of 8 ran dry while last chunks came
close together, which left the descriptor lane idle. The credit of the pool was
held from the final pop, through the COMPLETE write-back in the bank, to the
completion's transfer: at least 12 cycles, and more while the bank was busy.

2. Fix
======

Release 1.3 changes the RTL in three places (Transmit scheduler specification,
sections 4, 6 and 12):

* The candidate carries the buffer handle to the list, and the transmit unit
  forms the completion of status sent at the last descriptor's transfer. The
  credit loop is now 8 cycles whatever the bank does, so the pool sustains one
  last chunk a cycle.
* A COMPLETE write-back is a single write of the cleared word, one cycle in
  place of two. Setups never pass a write-back, so a setup for a reused ID
  finds the COMPLETE done.
* A bank takes grants ahead of write-backs while 12 or more grants, fewer than
  6 write-backs and no setup wait, and after three such grants takes a waiting
  write-back (Design review, row G1, commit 2f719dc).

3. Reproduction on release 1.2
==============================

The new workloads and named windows were run first on release 1.2 (commit
0026813). A named window runs from the first seed of the run in which it
failed, since every window starts from the state that the earlier ones left.

========================  ==========================================  ===========================
Run                       Release 1.2                                 Release 1.3
========================  ==========================================  ===========================
48 random, seeds 1-26     seed 26: 4 held lane-cycles                 pass
160 random, seeds 1-13    seed 13: 2-cycle descriptor gap             pass
48 random, seeds 41-145   seed 145: 37 held lane-cycles               pass (1)
128 random, seeds 41-70   seed 70: 2-cycle descriptor gap             pass
128 random, seeds 1-48    seed 48: 2 held lane-cycles                 pass
One-chunk, spread IDs     0.655 descriptors a cycle                   1.000
One-chunk, random IDs     0.655 descriptors a cycle                   0.903 to 0.915 (setup lane)
Bank burst, 23 grants     no lane held                                no lane held
Bank burst, 24 grants     208 held lane-cycles in 16 bursts           80
Setup at completion edge  pass (the case cannot arise)                pass, 8 of 8
========================  ==========================================  ===========================

(1) Before the write-back share of row G1 (commit 55614ee) this run held a
lane for 26 lane-cycles at seed 60, with bank 0 at 24 grants, 7 write-backs
and 1 probe in its last 64 cycles, its engine's limit.

The one-chunk runs keep desc_ready and cmpl_ready at 1 after the list has
filled. With IDs spread over the banks, release 1.3 sends a descriptor every
cycle. With random IDs, the setup lane delivers only 0.897 setups a cycle,
because the oldest setup in the skid buffer waits for a setup queue of 2 in its
bank. The list then runs out of messages, which is outside the condition of
section 6.2 (at least one listed message with credit), and the run stays in
make rate-full as a listed miss.

4. Full rate run
================

make rate-full runs the queue probe over seeds 1 to 200 at 32, 48, 128 and 160
entries with spread and random IDs, 1,600 windows of 10,000 cycles. The peaks
against the depths, the highest of the 16 banks and of the eight runs, are
below for release 1.2 (commit 0026813 with the new bench files laid over it)
and release 1.3 (the RTL of commit 55614ee, before the write-back share of
row G1). The full rate run of the release (commit 11ef41a) gave the figures
in the second table's last column.

==========================  =====  ===========  ===========
Queue                       Depth  Release 1.2  Release 1.3
==========================  =====  ===========  ===========
bank.grant_count            16     16           14
bank.grant_distinct         16     14           12
grant_intake.credit         16     16           15
bank.wb_count               8      4            6
rank_list.wb_credits        8      6            7
bank.cmpl_valid             1      1            0
rank_list.cmpl_credits      8      8            7
setup_cmpl.store            16     1            1
bank.defer_count            8      8            8
bank.backlog                256    23           23
==========================  =====  ===========  ===========

==============================  ===========  =============  =============
Figure over 1,600 windows       Release 1.2  RTL 55614ee    Release 1.3
==============================  ===========  =============  =============
Windows with held lanes         7            0              1
Held lane-cycles                62           0              11
Windows with descriptor gaps    5            0              0
Descriptor gap cycles           7            0              0
Fullest grant queue             16           14             15
==============================  ===========  =============  =============

5. Derivation against the runs
==============================

Section 12 of the specification computes the chance that a grant queue fills
from the measured arrival statistics and the engine's service (make
rate-model). It expects 3.54 windows with a held lane over 1,600 (half
spread, half random IDs) for release 1.2 and 1.87 for release 1.3 as built,
against a target below 0.05. The runs saw 7 such windows of release 1.2 and
none of release 1.3 in the same 1,600 windows. Seeing none where 1.87 are
expected has a chance of about 0.15, so the runs neither confirm nor
contradict the model. The peaks agree with it: the fullest grant queue fell
from 16 to 14 and the write-back queue, which now takes the spill, rose from 4
to 6 of 8. The completion loop was measured at the 8 edges of section 12.3 on
every one of 37,905 final pops (rate probe, 40 windows). The model leaves out
the write-back share of row G1.

6. What was tried and not taken
===============================

* Grant merge into any waiting entry of the same message and flow, with a
  count of merged grants for GRANT_DROPS. Its synthesized area was 46,598.1
  um2 against 39,541.6 um2 (+7,056 um2, +65,000 cells, most of them per-slot
  compares and multiplexers), and it placed at 88% in release 1.2's outline. At
  the 75% placement limit it would need a die above the locked ceiling of
  66,824.4 um2.
* Grants ahead of write-backs from 8 grants, with write-backs first from 7.
  The window of seed 60 above passed, but seed 129 of the 32-entry random run
  over seeds 1 to 200 held a lane for 4 lane-cycles. Neither threshold pair
  removes the remaining misses, and 12 and 6 were kept.
* Grants ahead of write-backs even while a setup waits. The locked
  testbench's model then counted two fewer dropped grants than the block in
  the 48 and 160-entry random runs, because a setup waited behind a run of
  grants for longer than the testbench's 64 cycles between a setup and the
  first grant of its message.

7. Open
=======

* A held grant lane remains possible: in the release run's full rate run,
  seed 159 of the 128-entry random run held a lane for 11 lane-cycles, and
  before the write-back share seed 60 of the 48-entry random run from seed 41
  held one for 26. Section 12 of the specification gives the expected rate of
  such windows.
* One-chunk messages with random IDs run at 0.90 descriptors a cycle, limited
  by the setup lane (section 3).
* Seeds 201 to 400 were run once, at 32, 48, 128 and 160 entries with spread
  and random IDs (make workload-peaks with PEAK_SEED=201 and PEAK_SEEDS=200),
  on the RTL of commit b8d6725, which is release 1.3 without the write-back
  share of row G1, since that row was found after the run. One window of 1,600
  held a lane: seed 296 at 48 entries with random IDs, 13 lane-cycles, with
  the fullest grant queue at 16. No window had a descriptor gap. The seeds
  were not run again on the final RTL.
* The derivation's target of 0.05 expected windows with a held lane over 1,600
  is not met: section 12.5 finds no direction within the 16-entry grant queue
  of the Interface specification, the single-port SRAMs and the locked die
  ceiling that meets it.
