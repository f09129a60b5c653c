======================================
Workload rate at each list size
======================================

1. Finding
==========

The workload run of commit a5533fd measured 2,500 cycles after the list had
filled and allowed 1.99 grants a cycle. At 48 entries seed 13 reached 1.994
with 15 grant lane-cycles held by ready, and seed 39 reached 1.986 with 34.
The signed-off seed 1 held one lane-cycle, which the three-decimal figure
printed as 2.000. The requirements ask for 2.0 grants and 1.0 descriptors a
cycle at any list size, so the run now fails on a single held lane-cycle or a
single cycle without a descriptor, and measures 8 seeds of 10,000 cycles
(Specification, sections 9.8 and 10.1).

2. Diagnosis
============

The queue probe (``make workload-probe``) includes tb/probes/queue_probe.svh
into a copy of the testbench. For each held lane-cycle it prints the bank of
the lane's oldest grant, that bank's grant credits and queues, and its
operations in the last 64 cycles. It was run on the RTL of commit a5533fd
(48 entries, 40 seeds, IDs drawn at random over all banks) with the testbench
of commit e3fe4f8::

   PROBE held lane 1 at 63133: bank 3, 8 grants outstanding, 8 queued, 0 write-backs,
     4 deferred; last 64 cycles: 10 grants, 7 write-backs, 6 re-sends, 2 setups, 0 probes, 15 idle
   PROBE descriptor gap at 93922: list head valid 1, send 1, last chunk 1, head bank 6
     with 1 write-back credits

All 107 held lane-cycles had the lane's oldest grant waiting for a credit of
its bank's grant queue: 7 or 8 of the 8 credits were out (the ready is a
register, and lane 1 needs two credits behind lane 0 into the same bank), with
6 to 8 grants queued in the bank and the rest in the row stations. On average over those cycles the
bank had started 15.3 grants, 7.4 write-backs and 3.0 re-sends in the last 64
cycles. A bank completes one operation every two cycles and serves
write-backs and re-sends first, so a run of grants into one bank, with both
lanes on it for a few cycles, outran the 8 credits. The setup queue, the
candidate slot, the insert port, the completion credits and the refill probes
held no lane. With new messages spread over the banks (the specification's
workload) the same held lane-cycles came with 23 to 33 idle cycles out of 64
in the bank, so the grant arrivals were bursty rather than the bank
saturated.

The 4 descriptor gaps had the list head waiting to send a last chunk with no
write-back credit of its bank. About three of a bank's 4 credits are in flight
between the list and the bank, so three last chunks of one bank within four
cycles stopped the head.

3. Fix
======

The grant queue grew from 8 to 16 entries a bank and the write-back queue from
4 to 8, with their credits (commit 1034879). The probe's occupancy over the
measured windows, at 32 entries and 40 seeds, is below. It counts the grants
that the intake holds credits for, in bank-cycles.

.. table:: Grants outstanding for one bank

   ===========================  ===========  =========  ===========  ===========
   Run                          5 or more    7 or more  9 or more    Maximum
   ===========================  ===========  =========  ===========  ===========
   a5533fd, 48, random IDs      5,673        605        --           8 (full)
   a5533fd, 32, spread          1,959        124        --           8 (full)
   1034879, 32, spread          1,876        80         2            9 of 16
   1034879, 32, random IDs      6,962        999        251          16 of 16
   ===========================  ===========  =========  ===========  ===========

The write-back queue never held more than 3 entries in any of these runs.

4. Rate at each list size
=========================

``make workload-sizes WORKLOAD_SEEDS=40`` ran the workload run at four list
sizes for seeds 1 to 40, each with the specification's workload (spread) and
with new IDs drawn at random over all banks. "Before" is the RTL of commit
a5533fd with the testbench of commit e3fe4f8, "after" is commit e3fe4f8. The
rates are the lowest of the 40 windows, and a window fails on any held
lane-cycle or descriptor gap.

.. table:: Lowest rates over 40 seeds of 10,000 cycles

   =======  ======  ==================================  ==================================
   Entries  IDs     Before: grants, descriptors, held   After: grants, descriptors, held
   =======  ======  ==================================  ==================================
   32       spread  1.99970, 1.00000, 6 (fail)          2.00000, 1.00000, 0 (pass)
   32       random  1.99650, 0.99980, 135 (fail)        2.00000, 1.00000, 0 (pass)
   48       spread  1.99920, 1.00000, 8 (fail)          2.00000, 1.00000, 0 (pass)
   48       random  1.99590, 0.99980, 107 (fail)        2.00000, 1.00000, 0 (pass)
   128      spread  2.00000, 1.00000, 0 (pass)          2.00000, 1.00000, 0 (pass)
   128      random  1.99830, 0.99990, 44 (fail)         2.00000, 1.00000, 0 (pass)
   160      spread  1.99880, 1.00000, 15 (fail)         2.00000, 1.00000, 0 (pass)
   160      random  1.99850, 0.99980, 43 (fail)         2.00000, 1.00000, 0 (pass)
   =======  ======  ==================================  ==================================

The bench's own workload run (+seed=1, 8 seeds, 32 entries) passes at
2.00000 and 1.00000. With the rate holding at every size, RANK_ENTRIES went
from 48 to 32, the legal size nearest the planned 80,000 cells
(Specification, section 9.6).

5. Completion store
===================

cmpl_ready reached the completion store's write enable and its count, because
a completion could bypass the store into an empty output register. Every
completion now goes through a store of 16, and cmpl_ready drives only the
output register's load and the store's read pointer. A completion leaves one
cycle later than before. The backpressure and errors runs, which toggle and
hold cmpl_ready, pass.

6. Open
=======

* With IDs drawn at random over all banks, one bank held 16 outstanding
  grants in one bank-cycle out of 40 seeds, the queue's full depth, with no
  lane held. That workload has no margin left. The specification's workload
  reached 9.
* The probe reads the design's internal names, so it is run by hand and not
  in CI.
* The deeper queues added about 22,000 cells to the synthesized netlist.
