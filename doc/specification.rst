================================
Transmit scheduler specification
================================

1 Design
========

tx_sched is the transmit scheduler of the NIC's receiver-driven transport. One
instance serves both 800G ports. Grants from the receive pipeline raise each
message's granted offset, the host queue engine sets messages up, and the scheduler
issues one descriptor a cycle for the eligible message with the fewest remaining
bytes. A message may send up to the larger of its granted offset and its first
window, and never past its length. Its rank key is its remaining bytes.

The block is one flat ASAP7 block. It runs at 1.25 GHz (0.800 ns) at the SS corner,
0.63 V and 100 C, from release 1.6, and at 1.175 GHz (0.851 ns) in the earlier
grade (section 9.1). It holds 32 SRAM macros and 106,224 synthesized cells with a
ranked list of 32 entries (release 1.6). The plan's figure was 80,000 cells
(section 9.6), release 1.1 had 130,576 and release 1.2 104,353.
Everything seen at its ports and registers is given in the Interface specification.
This document describes how the block meets it.

The RTL was frozen at commit 902b097. From there on an RTL change needs a reason
from a report, a review or a failing test, stated in its commit and its run record,
and the outline of the Floorplan document changes only with a derivation there. The
RTL was changed once, for workload runs that held a grant lane and for the
completion store (the run record Workload rate at each list size, and the Design
review, rows D1 onwards): the grant and write-back queues were deepened, cmpl_ready
was taken off the store's write side and RANK_ENTRIES went from 48 to 32. Release
1.1 added STATUS[3] as an engineering change, which release 1.2 holds in its RTL,
and release 1.2 replaced each bank's backlog bitmap by lists in SRAM A to fit a
smaller outline (section 11). Release 1.3 changed the completion path and the bank's
operation order for the sustained rate (section 12), and its outline grew by three
rows to hold that change. Release 1.5 clocks each SRAM through a gate of its own and
passes grant fields only into the bank that a grant is for, which took the workload
power from 241.1 to 152.1 mW (sections 7.4 and 9.7). Its ports behave as release
1.4's, cycle for cycle, on every bench and rate run (make trace-compare and make
trace-compare-full).

The names below are fixed. The sign-off limits, constraints and scripts use them.

================  ==============================================================
Item              Name
================  ==============================================================
Top module        tx_sched
Sizing parameter  RANK_ENTRIES, 32 in tx_sched, legal 32 to 160
Clocks            core_clk (0.800 ns, or 0.851 ns), axi_clk (core_clk divided by 2)
Resets            core_rst_n, axi_rst_n, active low, synchronous to their clocks
Modes             func, shift (scan shift, both clock pins at 100 MHz)
Port prefixes     grant0\_, grant1\_, setup\_, cmpl\_, desc\_, s_axi\_, scan\_
SRAM              kit macro fakeram_256x64 behind the wrapper sram_256x64
Clock gate        kit cell ICGx1_ASAP7_75t_L behind the wrapper clock_gate
================  ==============================================================

2 Function and units
====================

Grants enter at the west edge. The grant intake decodes the bank from ID[3:0] and
drives two row buses, one for the eight banks along the north edge and one for the
eight along the south edge. Each bank keeps 256 messages in a pair of SRAMs and
performs one read-modify-write operation every two cycles. A bank whose message
becomes eligible sends a candidate to its row merge, and the two row merges feed the
ranked list in the middle of the block. The head of the list sends chunks to the
transmit unit at the east edge. Setups come in at the north edge and go to the banks
on a setup bus. The transmit unit makes the completion of status sent when a
message's last descriptor leaves, and the banks make the completions of refused and
zero-length setups. Both go into one queue at the north pins.

The block has the units below, one module per file. The estimates are the plan's,
before scan insertion and timing repair, and its 80,000 cells were an estimate. The
corrected plan takes each unit from the first synthesis at the chosen RANK_ENTRIES
of 32, with the units kept apart (make synth-units on the RTL of commit 1034879),
which gives 131,806 cells against 130,576 for the flat netlist. From here on the
corrected plan is the reference for the block's size. A bank's count includes its
two SRAMs.

==================  ==============  ========================================  ===========  ===========
Unit                Modules         Function                                  Estimate     Corrected
==================  ==============  ========================================  ===========  ===========
Grant intake        grant_intake    two skid buffers, bank decode, grant      2,500        1,208
                                    credits per bank
Setup, completion   setup_cmpl      setup skid buffer, setup credits per      2,000        3,395
                                    bank, completion credit pool, 16 to 1
                                    completion merge, completion queue
Bank (16)           bank,           grant, setup and write-back queues,       16 x 2,200   16 x 6,672
                    sram_256x64     read-modify-write engine over SRAM A
                                    and B, candidate and deferred queues,
                                    backlog lists, init sweep
Row merge (2)       row_merge       8 to 1 candidate merge, S6 station        no figure    2 x 931
Ranked list         rank_list       RANK_ENTRIES sorted entries, insert       340 an       13,099
                                    register and arbiter, head update,        entry
                                    write-back and completion credits
Backlog refill      backlog_refill  probe requests and probe period           2,000        289
Transmit            transmit        transmit register, output station,        2,000        2,121
                                    output queue, sequence count,
                                    completion write-back
Registers           axi_regs,       AXI4-Lite slave, configuration,           3,000        1,868
                    core_status     counters, status
Top level           tx_sched,       row-bus stations for grants, setups and   in units     1,208
                    pipe_station,   write-backs, reset stages
                    reset_pipe
==================  ==============  ========================================  ===========  ===========

The 16 banks range from 6,615 to 6,750 cells and hold 81% of the cells. A bank had
about 1,820 flops in release 1.1 (the grant, setup and write-back queues, the
candidate and deferred queues, the 256-bit backlog bitmap and the operation
registers) and has 1,544 since release 1.2 replaced the bitmap (section 11). Every
flop is a DFFHQN with only an inverted output, so a flop read in true form needs an
inverter as well. Section 9.6 gives how RANK_ENTRIES was set.

3 Pipeline
==========

The grant-to-descriptor path is eleven register stages long. The Interface
specification, section 6.1, gives the bound that it makes and its exact condition.
The stations on the long buses are part of the eleven stages and are placed as
below.

=====  ====================================  ==========================  ========================================
Stage  Register                              Place                       Work in the following cycle
=====  ====================================  ==========================  ========================================
S1     grant skid buffer                     west pins                   bank decode, row select
S2     row-bus station                       west third of the street    wire to the bank
S3     bank grant queue                      bank                        port arbitration, SRAM address
S4     SRAM A and B read                     bank                        new limit, eligibility, key, write data
S5     candidate register, SRAM A write      bank                        wire to the row merge
S6     row merge station (8 to 1)            street at the list          wire to the list
S7     insert register (two rows)            list centre                 key broadcast, 24-bit compare, shift
S8     list entries                          list                        head select, chunk
S9     transmit register                     list head, east end         wire east
S10    output station                        east third                  wire to the pins
S11    output queue head                     east pins                   transfer at the pins
=====  ====================================  ==========================  ========================================

The other paths are shorter and have no bound of their own. A setup is registered in
a skid buffer at the north pins, then in the setup bus register, and reaches the
bank's setup queue through a station for each row. Write-backs leave the list
registered, in slot 0 (pop) and slot 1 (eviction or bounce), together with the
transmit unit's completion write-back in slot 2, which carries only the message
ID, and reach the bank's write-back queue through a station for each row and slot.
A bank's completion register feeds the 16 to 1 completion merge, and the transmit
unit's completion register writes the completion queue at the north pins directly.
The completion credit loop is given in section 12.3.

Each output lane ends in a small queue at its pins. An incoming ready (desc_ready,
cmpl_ready, s_axi_bready, s_axi_rready) drives the load enable of that queue's
output register, its valid and its read pointer. A registered copy of each transfer
returns a credit to the logic behind the queue, so no incoming ready reaches the
list or a bank in the cycle it arrives.

4 Memories
==========

Each of the 16 banks holds 256 messages in two fakeram_256x64 macros. The macro is
single-port, 16.72 x 42.0 um, with pins on its left edge on M4 and obstructions on
M1 to M4. It has no write mask, so a write always covers the whole word. The wrapper
sram_256x64 has the ports clk, clock_enable, scan_en, ce, we, addr[7:0], wdata[63:0]
and rdata[63:0]. Since release 1.5 it holds a clock gate in front of the macro's
clock pin (section 7.4).

SRAM A holds the dynamic state of a message and is written by each bank operation.
Its word is laid out as below.

=======  ===============================================
Bits     Field
=======  ===============================================
[23:0]   sent offset
[47:24]  granted offset
[50:48]  priority
[51]     valid
[52]     listed
[53]     backlog
[61:54]  link, the next word of the backlog list
[62]     link valid
[63]     zero
=======  ===============================================

SRAM B holds the static part, written only by a setup. Its word is laid out as
below.

=======  ===============================================
Bits     Field
=======  ===============================================
[23:0]   length
[39:24]  first window
[47:40]  flow
[63:48]  buffer handle
=======  ===============================================

A bank operation reads A and B at one edge and writes A, and B for a setup, at the
next. The port therefore alternates read and write, and a bank completes one
operation every two cycles. The write lands before the next read, so no bypass is
needed inside a bank. The read-to-write path (SRAM clock to output, update logic,
SRAM setup) is the bank's critical path and sits in the channel between its two
SRAMs.

The queues of a bank are below. Each entry sits behind its own clock gate, which
serves as its write enable.

=================  =======  ================  =============================================
Queue              Entries  Writes a cycle    Holds
=================  =======  ================  =============================================
Grant queue        16       2, lane 0 first   index, offset, priority, flow
Setup queue        2        1                 index, length, first window, flow, handle
Write-back queue   8        3                 index, sent offset, kind (slot 0, 1, 2 in
                                              that order)
Candidate queue    2        1                 candidate for the row merge
Deferred queue     8        1                 index of a message to send again
Completion         1        1                 completion of a refused or zero-length
                                              setup, for the completion merge
=================  =======  ================  =============================================

A bank operation is a grant, a setup, a write-back from the list or the transmit
unit, a deferred re-send, a backlog probe, or a word of the init sweep. The bank
chooses among them in the order below.

1. A pending refill probe, when none of the last seven read-modify-write operations
   was a probe, so probes keep at least one such operation in eight.
2. Grants, while 12 or more wait, fewer than 6 write-backs wait and no setup waits,
   and at most three in a row while a write-back waits.
3. Write-backs.
4. Deferred re-sends, when the candidate queue has room.
5. Grants and setups, round robin. While a setup is held, the grant at the head of
   the grant queue waits until two setups have been selected since it became the
   head.
6. Refill probes.

Rule 2 lets a grant burst spill into the write-back queue (section 12.2). Its limits
keep the list's write-back credits from running out, keep setups from waiting behind
grants, and give a waiting write-back one operation in four under a grant flood
(Design review, row G1). A COMPLETE write-back is a single write of the cleared word
at the edge that selects it, with no read, so it takes one cycle. Every other
operation takes two. A setup makes a completion only from an empty completion
register, so it waits while the register is full. Setups never pass a write-back,
which keeps a setup for a reused ID behind the COMPLETE of its old message (section
6, rule 5).

A grant reaches the grant queue no earlier than every setup of its ID that
transferred before it reaches the setup queue (section 6, rule 9). Such a setup is
therefore still held, or already written, when the grant becomes the head of the
queue, and with a setup queue of two it is among the first two setups selected
after that. Rule 5 makes the head grant wait for those two, or for the setup queue
to empty, so the setup is written first. The bank keeps a 2-bit count of the setups
selected since the head last changed and compares no IDs, and the select reads only
registers for it. The wait also lets up to two setups of other IDs go ahead of a
grant, which costs it at most two operations (four cycles) beyond the round robin,
plus any time in which those setups wait for the completion register.

Each bank keeps its backlogged words in two lists, linked through the link field
of SRAM A, and holds only the head index and a valid flag of each list and the
choice of the list to fill. A write that sets a word's backlog flag pushes the word
onto the fill list: the word takes that list's head as its link and becomes the
head. The push writes only the word that the operation writes anyway, so it costs
no SRAM access. A probe serves the other list, or the fill list while the other is
empty, and reads the head word. When its write clears the flag (re-admitted, or no
longer eligible) the head moves to the word's link, and when the candidate
overflows again the flag and the head stay. A probe that serves the fill list turns
it into the served list, and new backlog then fills the other. Every other write of
a backlogged word keeps its link, and only a probe clears a backlog flag. A message
therefore waits at most one round of probes, newest first within a round. A pending
probe is dropped only while both lists are empty and no operation is in flight.
Release 1.1 mirrored the flags in a 256-bit bitmap of flops with a rotating
find-first (section 11).

After core_rst_n is released, each bank writes all 256 words of A and B to zero,
which takes 256 cycles. The grant and setup readies stay low until every bank has
ended its sweep. The SRAMs start with random contents in simulation, so no logic may
read a word that the sweep or a setup has not written.

No output of the block depends on the data that the sweep writes into B. A field of
a B word is used only by an operation that reads its A word with valid set, and
valid is set only by a setup, which writes the B word at the same edge. Two paths
inside a bank do not follow this rule. While cand_valid is low, the candidate output
can show the length, flow and handle of a swept word, but the row merge takes a
candidate only with its valid. This path was read in the RTL and is not proved.
Since release 1.3 a COMPLETE write-back reads nothing from B. The sweep data proof
(section 10.3) covers every field of the B word, the handle included, in all 16
banks (make proof-sweep with SWEEP_BANKS set to 0 to 15). On the release 1.3 bank
all 32 proofs passed by k-induction in 76 to 140 s each (commit a98e333). The banks
of releases 1.2 and 1.1 passed the proof without the handle at commits 4dced92 and
ff67a9c.

5 Ranked list
=============

The ranked list holds RANK_ENTRIES entries in flops, sorted by key, with entry 0 as
the head. Each entry holds the fields below.

============  =====  ==========================================================
Field         Bits   Meaning
============  =====  ==========================================================
valid         1      entry in use
key           24     remaining bytes (length minus sent)
id            12     message ID
sent          24     sent offset, the offset of the next chunk
credit        24     bytes that the message may still send from this insertion
priority      3      priority at insertion
flow          8      flow of the message
handle        16     buffer handle, for the completion of status sent
last_chunk    1      min(key, credit) is at most MAX_CHUNK, so the next chunk
                     is the entry's last
message_end   1      the last chunk also ends the message (key at most credit)
============  =====  ==========================================================

One insert and one head update are made each cycle. For an insert the candidate's
key is broadcast to all entries, each compares it with its own key, and the entries
at and below the insertion point shift down by one. Equal keys go behind the older
entry. The head sends a chunk of min(MAX_CHUNK, credit, key) bytes, where MAX_CHUNK
is the value in use, and its key and credit fall by the chunk while its offset rises
by it. A head that is not on its last chunk always sends exactly MAX_CHUNK.

Both flags are computed whenever the entry is written. The head pops in the same
cycle in which it sends its last chunk, so the lane does not idle for a pop. A pop
with message_end set is the message's end.

An insert, a head update and a pop in one cycle form a single shift pattern. Entry 0
compares the new key with its own key after this cycle's chunk, and a head that the
new entry displaces moves to entry 1 with its updated key, credit and offset. With a
pop, the entries ahead of the insertion point move up and those behind it hold.

Into a full list, a candidate with a key below the last entry's takes a place and
the last entry is evicted. Otherwise the candidate is bounced. An insert into a full
list in a cycle with a pop takes the freed place and neither evicts nor bounces.
Whether an insert must wait for write-back credits is decided from registered state
only and registered with the key at S7 (section 6, rule 4), which keeps the tail
compare off the wait decision.

Each pop with key above zero, eviction and bounce sends a write-back to the
message's bank, and the transmit unit sends a completion write-back after a last
descriptor has transferred. The final pop of a message sends none itself. The kinds
are below.

========  ====================  ==================================================
Kind      Sent by               Action in the bank
========  ====================  ==================================================
POP       list, credit used up  write sent, clear listed, evaluate again, may emit
          with bytes left       a new candidate
EVICT     list, full-list       write sent, clear listed, set backlog
          insert
BOUNCE    list, full-list       write sent, clear listed, set backlog
          insert
COMPLETE  transmit              write the cleared word (valid 0) without a read
========  ====================  ==================================================

A grant to a listed message updates only its SRAM word. Its list entry keeps the
credit from its insertion. When that credit runs out the POP lets the bank insert
the message again with the new credit, and the message misses about nine cycles
while other messages send.

6 Flow control, ordering and backlog
====================================

The rules below keep the block free of lost updates and of deadlock. The testbench
checks each of them at the ports.

1. A message has at most one list entry, candidate or deferred-queue entry. The bank
   sets listed when it emits or defers a candidate, and only a write-back clears it.
2. The granted offset only rises, to the larger of the stored and the granted value.
   The priority changes only as follows: a grant whose offset is above the stored
   granted offset writes its priority, one whose offset equals it writes the larger
   of the two priorities, and one whose offset is below it leaves the priority as it
   is. Grants therefore commute, in particular two grants with equal offsets and
   different priorities, and the two lanes need no order between them.
3. No bank operation waits for the list. When a bank's candidate queue (2 entries) is
   full, the message's index goes into the bank's deferred queue (8 entries). The
   bank re-sends deferred messages as ordinary candidates, ahead of new grants, as
   soon as its candidate queue has room, and they may evict like any candidate. Only
   when the deferred queue is also full is the message flagged backlog. Otherwise
   backlog is kept for messages that were evicted or bounced.
4. The list waits for a bank only for write-back credits (8 a bank), which banks
   return without condition because rule 3 keeps write-backs from blocking. The
   credits in flight between the list and a bank take about three of them, so 4 a
   bank left the head waiting when one bank's messages popped three times in four
   cycles. The head does not send a last chunk without a write-back credit of its bank, and an insert
   that would evict or bounce into a bank without a credit waits. When the list
   holds RANK_ENTRIES - 1 entries or more in the cycle in which a candidate is taken
   into S7, the candidate may go on only if the registered write-back credits of the
   banks of the last two entries, of the entry now in S7 and of the candidate are
   each at least 2. Otherwise the insert waits and the test is made again each
   cycle. A pop and an eviction or bounce never share a cycle, so at most one
   write-back credit is taken a cycle. The registered count can therefore lag by
   the one credit taken in the cycle before, and the eviction or bounce of this
   cycle needs a second.
5. The head does not send the last chunk of a message without a completion credit
   from the list pool (8) and a write-back credit for the message's bank. Both are
   reserved at this final pop. The transmit unit keeps the handles of last chunks
   in a queue of 8, one for each credit, and makes the completion of status sent at
   the edge at which the last descriptor transfers at the east pins, so no
   completion leaves before its message's last descriptor. At the same edge it
   sends the COMPLETE write-back, which reaches the bank's write-back queue two
   edges later, one edge before the completion can transfer. A setup for the reused
   ID transfers at that edge at the earliest and reaches the bank's setup queue
   three edges after it, and a bank takes no setup while a write-back waits, so
   the setup finds the message cleared. Completions that a bank makes itself
   (a refused setup, a zero-length setup) use a second pool of 8 credits held by the
   setup intake, so a bank does not wait on cmpl_ready. The intake takes a setup only
   while this pool holds a credit beyond those needed by the setups already in its
   skid buffer, so setup_ready is 0 while the pool is used up.
6. Grants and setups enter a bank only with a credit held by the intake. The two
   grant lanes are independent: each lane keeps its own order, and a lane waits only
   for a credit of its oldest grant's bank (and, by rule 9, for an earlier setup of
   its ID). Grants of the two lanes may therefore reach a bank in any interleaving,
   which rule 2 makes harmless. Both lanes can write one bank's grant queue in the
   same cycle, lane 0 ahead, when the bank has two credits left. When one credit is
   left and the oldest grants of both lanes wait for it, the lanes take it in turn,
   so under a flood into one full bank each lane gets every second freed place. A
   lane counts as waiting only when nothing but the credit holds its oldest grant.
   Lane 0 takes the first contested credit, and the turn returns to lane 0 once the
   two oldest grants no longer wait together for one bank, so a burst into an idle
   bank meets the same order as before (section 12.4). A bank completes at most one read-modify-write operation every
   two cycles, so grants to one bank queue up whenever its share of the traffic
   runs above that rate for a while. The grant queue holds 16, as the Interface
   specification, section 2.2, states. Section 12 derives the chance that it fills
   from the arrival statistics and the bank's service, and the order of section 4
   sends grants ahead of write-backs while 12 or more wait.
7. The refill unit probes banks with backlog round robin, while the list has free
   places and with no more probes outstanding than free places. It also probes at
   least once every 16 cycles while backlog exists, even when the list is full, so
   short messages in the backlog are not starved. A bank serves its backlog in
   rounds, newest first within a round (section 4). A re-admitted message is an ordinary
   candidate and may evict or bounce. Probes keep at least one bank operation in
   eight, so a grant flood into one bank cannot stop refill.
8. A new MAX_CHUNK value is taken into use only at an edge at which the list is
   empty and S7 holds no insert, because the last-chunk flags were computed with the
   old value. No descriptor ever has a chunk of 0 bytes.
9. A grant is applied after every setup of its ID that transferred at an earlier
   edge. From the setup bus on, a setup needs three edges to its bank's setup queue
   (bus register, row station, queue) and a grant two (row station, queue), so a
   setup that has left the skid buffer reaches its queue no later than a younger
   grant reaches the grant queue, at the same edge when the grant follows by one
   edge. A station added to the setup path alone would break this order. The setup intake registers the IDs of the setups
   that stay in its skid buffer across an edge, and the grant intake holds a lane's
   oldest grant while one of them has its ID. A setup taken at the grant's own edge
   is left out, since at one edge the order is free. In the bank, rule 5 of
   section 4 holds the grant until the setup is written. A grant that transferred
   earlier than the setup can also be held by it, or reach the bank after it, and
   is then applied after it (Interface specification, section 7).

The credit pools that carry these rules are below.

=============================  ==========  ==================  ====================================
Pool                           Size        Held by             Returned
=============================  ==========  ==================  ====================================
Grant queue, per bank          16          grant intake        by the bank, one per dequeue
Setup queue, per bank          2           setup intake        by the bank, one per dequeue
Completion, setup pool         8           setup intake        by the bank when it stores the
                                                               setup, else when the completion
                                                               transfers at the pins
Write-back queue, per bank     8           ranked list         by the bank, one per dequeue
Completion, list pool          8           ranked list         when the completion transfers
Descriptor output queue        8           ranked list         on each descriptor transfer
=============================  ==========  ==================  ====================================

The completion queue at the pins is an output register in front of a store of 16,
one entry for each credit of the two pools. Every completion, from the merge and
from the transmit unit, is written into the store, which takes both in one cycle,
and the output register loads only from it. cmpl_ready therefore drives only the
output register's load enable and the store's read pointer, and the store's write
side and its fill state never see it. A completion leaves at the earliest two cycles
after the merge has picked it. Each credit return is a registered pulse. The insert
arbiter at S7 takes the two row stations round robin: when both hold a candidate,
the row that was not taken last goes first, and the north row goes first after
reset. Re-admitted messages come from their banks through the row merges like any
other candidate.

The buffer handle from SRAM B returns to the host in the message's completion. A
grant whose flow differs from the stored flow is dropped and counted, as is a grant
for a free ID. A setup for a busy ID is refused with a busy completion. A
zero-length setup for a free ID is answered with a completion of status empty,
without storing a message. The Interface specification, sections 4 and 7, gives
these outcomes and the order wherever requests meet, and section 9 gives the host
rule on reusing an ID.

7 Clocks, resets and test
=========================

7.1 Clocks
----------

core_clk and axi_clk both enter at the middle of the south edge. The chip's clock
generator aligns every rising edge of axi_clk with a rising edge of core_clk, and
the constraints declare axi_clk as a clock generated from the core_clk port, divided
by two. No crossing between them needs a synchronizer, and the block has none. The
two trees are to reach their leaves with the same insertion delay, so that paths
between the clocks see no more skew than paths within one. The layout run records
in runs/ give how far the built trees meet this. The SRAM clock pins may be clocked
ahead of the bank registers to meet the SRAMs' 50 ps hold with fewer delay cells.

The constraints for each mode are below.

=====  ===================================  =================  ================
Mode   Clocks                               Setup uncertainty  Hold uncertainty
=====  ===================================  =================  ================
func   core_clk 0.800 ns, axi_clk 1.600 ns  25 ps              8 ps
       (1.25 GHz grade, the default)
func   core_clk 0.851 ns, axi_clk 1.702 ns  25 ps              8 ps
       (1.175 GHz grade)
shift  both 10 ns (100 MHz)                 25 ps              8 ps
=====  ===================================  =================  ================

The functional constraints take core_clk's period in ps from the variable
CORE_CLK_PERIOD (800 when it is not set); axi_clk and every port budget follow
from it. Sign-off sets it through its variable core_clk_period.

Both modes derate cells and nets by 5% each way. The SRAM has a typical view only,
so its delays take 10% each way in place of the corner's own spread.

7.2 Resets
----------

Both resets are synchronous and pipelined inside the block, because ASAP7's scan
flops have no asynchronous reset. A reset_pipe for each clock gives two taps: the
port reset, sampled once, and the logic reset, sampled twice. The port registers
(readies and valids) are cleared from the port tap one edge ahead of the logic
behind them and are released last, after the init sweep for the grant and setup
readies, so no port accepts a transfer at the edge at which its logic enters reset.

The enable of each clock gate is its functional enable ORed with its domain's logic
reset, so gated registers see the reset too. What each reset does alone, its
minimum length and the exact edges are given in the Interface specification,
section 8.

7.3 Test
--------

All registers except the SRAMs are scanned. The flow swaps the DFFHQN flops for
SDFH cells after the floorplan and stitches 16 chains by location after a first
placement, each chain holding the registers of one clock only: 15 chains of equal
length on core_clk and one chain of 185 flops on axi_clk. Once the clock tree is
built, each chain is ordered again so that flops on one leaf clock net follow each
other, which keeps the hold of a scan hop off the clock paths that its two flops
do not share. The chains keep their ports, clocks and lengths. The SDFH
cell has only an inverted output, so every stage inverts the shifted data. In shift
mode scan_en also opens each clock gate through its test enable. Register groups
with a common enable (list entries, bank queues, configuration) sit behind the
clock_gate wrapper.

7.4 SRAM clock gates
--------------------

The macro's Liberty charges 1.345 pJ to its clock pin on each edge, rising and
falling, whether ce_in is high or not. With core_clk running at every SRAM that is
3.16 mW for each macro, 101 mW for the block at TT (section 9.7). Each SRAM is
therefore clocked through its own gate, the clock_gate wrapper inside sram_256x64,
32 gates in all. A gate's enable must be high in every cycle in which the macro's
ce_in is, and it is low in as many of the other cycles as timing allows.

The enables are given in the table below. sweep_active, op_active and op_setup are
registers. The operation select (start_op and select_complete) is combinational
logic on registered state only: the queue counts, the queue heads and the engine's
own flags.

=======  =====================================================  ====================
SRAM     Gate enable                                            Clocked with ce_in
                                                                low
=======  =====================================================  ====================
A        sram_a_ce: sweep_active, or op_active, or start_op     never
         or select_complete
B        sweep_active, or op_setup in the write cycle, or       at a setup's write
         start_op otherwise                                     edge to a busy
                                                                entry or with
                                                                length 0
=======  =====================================================  ====================

SRAM B's ce_in in the write cycle of a setup depends on the valid flag that SRAM A
has just read, and that data comes too late for the gate, whose latch closes at its
own clock pin ahead of the macro's. The gate of SRAM B therefore opens on the
registered op_setup, and a setup that finds its entry busy or its length 0 costs one
edge with ce_in low, at which the macro does nothing.

The gate's latch closes at the rising edge at its own clock pin, which comes
before the macro's by the gate's delay, the wire and the macro's clock buffer
(section below), about 80 ps at SS. The enable setup of an ICG is 47 to 52 ps at
SS, against 50 ps for the macro's ce_in. An enable must thus settle about 80 ps
sooner than ce_in did. In release 1.4 the worst ce_in path had +108.1 ps at SS
(bank 7, SRAM B, from the write-back read pointer through the operation select),
so the enable takes the select logic as it is, with no register stage of its
own. The gate enables are timed at every corner as the setup and hold of the
gate cell, as the other 649 gates are. In the release 1.5 layout the worst gate
enable has +73.8 ps at SS (bank 7, SRAM B) and the worst ce_in +107.0 ps.

Reset and start. The enable of the other clock gates is ORed with the logic reset
(section 7.2). The SRAM gates follow ce_in instead. The first edge in reset sets
sweep_active, and from the second edge on both gates are open and the sweep
writes word 0 until reset ends, as in release 1.4. Before the first reset edge,
from a random or unknown start, the gate may pass an edge with a random ce_in and
we_in, which can write one word at random. The sweep clears all 256 words after
every reset, so no such word is ever read. In a four-state run an unknown enable
gives an unknown macro clock, and the macro model writes nothing while ce_in is
unknown.

Scan shift. scan_en opens every SRAM gate through its test enable, as it opens the
other gates (section 7.3), so shift clocks the SRAMs at every shift edge, as in
release 1.4. ce_in and we_in then follow the shifting registers, and words are
written at random. The SRAMs are not part of the chains and hold no test state,
and the functional reset after a test sweeps them. A gate held closed in shift
would still pass the random edges of its shifting enable, and would save no writes.

Read data. rd_out changes only at a clock edge with ce_in high. Every edge that a
gate removes is one at which ce_in was low in release 1.4, and at which the macro
held rd_out. Every reader of rdata (the update logic and the setup checks in an
operation's write cycle, and the candidate that the write cycle forms) therefore
sees the values of release 1.4 in every cycle. SRAM B in particular keeps its read
data through an operation's write cycle, in which it is clocked only for a setup.

Clock tree. The SRAM gates are taken off the tree before it is built. No gate
can drive the macro's 27 fF clock pin in time (an ICGx1 takes 153 ps with 314 ps
of slew at SS, an ICGx5 55 ps with 70 ps), so the macro keeps the BUFx4 at its
clock pin that releases 1.2 to 1.4 fed from the tree, and the gate drives that
buffer. In those releases the buffer was fed from the clock net of the clock gate
of its own bank that the tree reaches first. The SRAM gate now takes the place of
that net's leaf buffer: it stands beside it and is fed from the same branch, so
that it loads the branch with a short stub only, and the macro is clocked about
as early as before. The flow sizes each SRAM gate (ICGx1 to ICGx5) until its slew
into the wire to the buffer is within 35 ps. The SRAM clocks thus stay ahead of
the bank's gated registers. Every path into and out of the macro is timed at
every corner. The table below gives the worst of each kind in release 1.4 and
in release 1.5 (run R of each release's record, timed again with OpenSTA on the
netlist and parasitics that the run exported). A dash marks a path that was not
timed.

================================  ==============  ==============
Path                              Release 1.4     Release 1.5
================================  ==============  ==============
SRAM read to candidate, SS        +16.1 ps        +22.0 ps
SRAM address, SS                  +53.3 ps        +37.7 ps
SRAM ce_in, SS                    +108.1 ps       +107.0 ps
SRAM gate enable, SS              --              +73.8 ps
SRAM address hold, FF             --              +18.9 ps
SRAM write enable hold, FF        +11.5 ps        +26.6 ps
================================  ==============  ==============

The macro clocks come 28 ps ahead of the mean register at SS in release 1.5
(303.9 against 332.3 ps, make report-clocks), so the read path gained 5.9 ps
and the address lost 15.6 ps.

The ranked list's 32 entry gates were placed in a clump in mixed order in release
1.4, and the tree builder spread them over 18 leaves under two branches. Entries
pass their contents to their neighbours, so the skew between those leaves cost
about 520 hold cells. Three ways of keeping them on one branch were tried (one
buffer after the tree, a column in entry order before it, one buffer kept through
it), and each cost more hold cells than the tree builder's own choice (Sign-off
of release 1.5). The flow leaves them to the tree builder, which put them on 12
leaf nets in release 1.5, and their data inputs took 86 hold cells against 548.

8 Floorplan
===========

The die is a 2:1 rectangle with its long side east-west, 348.30 x 174.15 um, and the
core, 343.98 x 169.83 um, sits 2.16 um inside it on each side. Releases 1.0 and 1.1
had a die of 365.58 x 182.79 um, sized from the frozen netlist with its scan flops
at a starting utilization of 66%. Release 1.2 took the largest 2:1 die of whole rows
within 60,142 um2 (626 rows). Release 1.3 takes the smallest 2:1 die of whole rows
that holds its rate fix at the 75% placement limit (629 rows), 0.86% above that goal
and within the 66,824.4 um2 of releases 1.0 and 1.1. The sizes, the bank channel
width, the bus streets, the track budget, the pin ranges and the power grid pitch
are derived in the Floorplan document.

Banks 0 to 7 sit in a row along the north core edge and banks 8 to 15 along the
south edge, macros flush with the edge. In each bank SRAM A is mirrored and SRAM B
is not, so their pins face one channel that holds the bank's SRAM-facing registers.
The band between the rows holds the logic: grant intake at the west end, the ranked
list in the middle with its head at its east end, transmit at the east end, and
registers and the completion queue under the middle of the north row. A bus street
along the inner edge of each macro row holds the row's stations, repeaters and
vertical drops.

The long horizontal bus segments run on M6 over the macro rows, which the SRAMs
leave free above M4. The M6 supply straps are subtracted first, at most 75% of the
remaining M6 tracks over a macro row are filled, and the rest of the wires go on M6
over the streets and the band. The north pins reach the band over the north row on
M5 and M7. The block routes on M1 to M7, and its supply pins are its M7 straps.

9 Budgets
=========

9.1 Cycle
---------

The block has two speed grades: 1.175 GHz (851 ps, releases 1.0 to 1.5) and
1.25 GHz (800 ps, from release 1.6). The constraints take the period from one
variable whose default is 800 ps (section 7.1). Each grade leaves the time below
for logic and wires on a register-to-register path. The 1.25 GHz grade takes
51 ps from every such path.

===============================================  ===========  ===========
Item                                             1.175 GHz    1.25 GHz
===============================================  ===========  ===========
core_clk period                                  851 ps       800 ps
setup uncertainty                                -25 ps       -25 ps
available after uncertainty                      826 ps       775 ps
after the 5% late derate on cells and nets       787 ps       738 ps
===============================================  ===========  ===========

9.2 SRAM path
-------------

The bank's read-to-write path starts at the SRAM clock. The SRAM has only a typical
view, whose delays take a 10% derate, so its 218 ps clock to output counts as 240
ps. Its 50 ps setup takes no derate. A path that ends at an SRAM input therefore
has 826 - 240 - 50 = 536 ps at 851 ps and 775 - 240 - 50 = 485 ps at 800 ps for the
update logic and wires, or 510 and 462 ps after their 5% derate. From this the
clock term is taken: the late arrival of the launch clock less the early arrival of
the capture clock and the common path's credit (17.6 ps on the worst path of
release 1.5 at 800 ps). A path that ends at a bank register (a candidate slot or a
list head) has that register's setup of 17 to 26 ps in place of the SRAM's 50 ps.
On the release 1.5 layout the logic after the SRAM's read took 500 to 560 ps at the
slow corner (Sign-off of release 1.6, section 1). These figures rest
on the typical-only SRAM model and are estimates. Since release 1.2 the path also
ends at the heads of the two backlog lists, which load at the write edge when the
update logic sets or clears a backlog flag (section 4). Synthesis estimated these
endpoints at -8.2 ps, and the worst paths of the sign-off run list them when they
are among the ten worst.

9.3 Insert path
---------------

The insert at S7 is the other known risk. Deciding the credit wait from the tail
compare would put a wait mux and a return across the list into the cycle. The
estimates for that path and for the path as built, with the wait taken from
registered state, are below.

==========================================  ==================  ===========
Step                                        Wait from compare   As built
==========================================  ==================  ===========
S7 clock to output                          75 ps               75 ps
key broadcast                               180 ps              180 ps
24-bit compare                              180 ps              180 ps
wait mux                                    30 ps               none
return across 175 um                        235 ps              none
select                                      50 ps               50 ps
fan-out to the entries                      105 ps              105 ps
shift mux                                   55 ps               55 ps
entry setup                                 35 ps               35 ps
total                                       945 ps              680 ps
with 5% derate                              992 ps              714 ps
==========================================  ==================  ===========

Against the 826 ps available, the path as built leaves about 110 ps at 851 ps, and
about 60 ps against the 775 ps at 800 ps, less the clock term of section 9.2. The
broadcast grows with RANK_ENTRIES, so this path is to be reported by name in the
placed timing at the slow corner.

9.4 Ports
---------

A port path inside the block gets the period less the outside budget and the setup
uncertainty, as below. The outside budgets stay the same picoseconds at both
grades, since the neighbours' paths to the pins do not shorten with this block's
grade, so each inside budget loses 51 ps at 1.25 GHz (102 ps on AXI4-Lite). Every
input also has a minimum delay of 0, which sets its hold.

=======================  =======  ==========  ==========  ==========  ==========
Ports                    Budget   Period      Inside      Period      Inside
                                  1.175 GHz   1.175 GHz   1.25 GHz    1.25 GHz
=======================  =======  ==========  ==========  ==========  ==========
grant lanes              340 ps   851 ps      486 ps      800 ps      435 ps
descriptor lane          380 ps   851 ps      446 ps      800 ps      395 ps
setup and completion     460 ps   851 ps      366 ps      800 ps      315 ps
resets                   460 ps   851 ps      366 ps      800 ps      315 ps
AXI4-Lite                850 ps   1,702 ps    827 ps      1,600 ps    725 ps
scan, shift mode         2.0 ns   10 ns       7.975 ns    10 ns       7.975 ns
=======================  =======  ==========  ==========  ==========  ==========

Each input is registered at the pins and each output leaves from a register. The
incoming readies are the tightest inputs, which is why each drives only its output
queue's load enable, valid and read pointer (section 3).

9.5 Latency
-----------

The eleven stages of section 3 are the whole budget from the west pins to the east
pins, stations included: 9.361 ns at 1.175 GHz and 8.800 ns at 1.25 GHz. If placed
timing at the slow corner, with scan flops, clock gates, OCV and uncertainty in, is
more than about 5% short, the RTL is changed first, within the eleven stages.

9.6 Cells and area
------------------

The plan set RANK_ENTRIES, within 32 to 160, to come nearest 80,000 cells. The RTL
of commit 1034879 (grant queue of 16, write-back queue of 8) was synthesized flat at
the slow corner on LVT and SLVT cells at the three sizes below (make synth at 32
entries, make synth-size with SIZE_POINTS set to 48 and 64). The area includes the
32 SRAMs at 688.0 um2 each.

=============  ========  =========  ============  ==========
RANK_ENTRIES   Cells     Registers  Area          SLVT share
=============  ========  =========  ============  ==========
32             130,576   36,283     43,053.6 um2  9.0%
48             136,536   37,851     43,965.5 um2  8.7%
64             141,214   39,419     44,771.1 um2  8.3%
=============  ========  =========  ============  ==========

A list entry costs about 292 cells (98 registers), and the block outside the list
about 122,500 cells, so no legal size comes near the plan and RANK_ENTRIES is 32,
the smallest. The banks account for most of the excess. The deeper grant and
write-back queues added about 7,700 registers and 22,000 cells against the RTL of
commit 902b097, whose 32-entry netlist had 108,572 cells.

The rate does not depend on the size. The workload of section 9.8 runs at 32, 48,
128 and 160 entries with new IDs spread over the banks and drawn at random (make
rate-full), and section 12 gives its figures for release 1.3.

At 130,576 cells the block is 1.6 times the plan's estimate of 80,000 cells and
within 1% of the corrected plan of 131,806 (section 2). The standard-cell area is
21,037.6 um2 before scan, 1.8 times the plan's 11,800 um2. The sign-off cell ceiling
of 160,000 is twice the planned size, because synthesis settings alone move the
count by half. SLVT cells are at most 25% of all cells, and LVT is unrestricted.

9.7 Power
---------

Static IR drop is at most 3% on each rail, with each SRAM taken at 3 mW at full
access rate (96 mW for the 32 macros). The strap pitch is set from this limit in the
Floorplan document.

The power target is at most 180 mW at TT on the workload of section 9.8, with the
96 mW of stated SRAM access power kept in at full rate. The figure is the sign-off
power check's, on the routed netlist with extracted parasitics and the activity of
the workload run. It is an estimate: the SRAM part rests on the stated figure and
on an abstract Liberty whose clock-pin energy ignores ce_in.

Release 1.4 drew 241.1 mW (run S of the release 1.4 record), in the groups below.
The first three groups add up to the cells' and macros' own figures, and the next
four divide the same total by kind of cell. The macro group holds the stated 96.0
mW, 101.4 mW of clock-pin energy, 4.1 mW of leakage and 0.2 mW of switching.

=====================  ========
Group                  mW
=====================  ========
Internal               124.9
Switching              15.9
Leakage                4.3
Stated SRAM access     96.0
Clock tree             9.4
Sequential             14.3
Combinational          15.9
Macro                  201.7
Total                  241.1
=====================  ========

make power-report divides the same run's instance table by unit, with each cell
attributed as the area report does (scripts/power_report.py). The table below gives
its rows in mW.

===================================  =======  ========
Unit                                 Cells    mW
===================================  =======  ========
SRAMs, annotated                     32       105.7
SRAMs, stated access power           32       96.0
Banks, registers and clock gates     25,808   7.3
Banks, logic                         58,076   7.3
Ranked list                          15,723   5.9
Row stations and their bus buffers   4,159    5.6
Clock tree                           4,287    9.0
Transmit                             2,617    1.2
Setup and completion                 3,813    0.9
Grant intake                         1,294    0.9
Row merges                           3,380    0.6
Registers (axi_regs, core_status)    1,903    0.4
Hold cells                           2,807    0.3
Others                               2,879    0.1
Total                                         241.1
===================================  =======  ========

Outside the SRAMs the largest share is the grant row bus. It reaches all 16
banks, and in each bank the two-way select in front of every grant queue slot
follows the bus data whether the grant is for that bank or not. Its bus buffers
(2,243 cells, 4.8 mW), the selects (10,713 AO32 cells, 3.7 mW) and the D pins of
the gated slot registers (11,008 flops, 3.2 mW) draw 11.7 mW together. Release
1.5 passes a grant's fields into a bank's slots only when the grant is that
bank's (grant_hit), which costs one AND gate for each of the 43 bits of a lane in
each bank and leaves the slots' contents unchanged wherever they are read. Of
the other large figures, the free-running leaves of the tree (6.6 mW) and the
ranked list (5.9 mW) do work in every cycle. The registers that a bank clocks in
every cycle without a change (the completion register, probe_pending and the
sweep counter, 996 flops, 1.5 mW) would each need a clock gate and its branch,
which cost about as much as they save, and are left as they are.

The SRAMs take 201.7 mW, and everything else 39.5 mW. The clock-pin energy of the
SRAMs is spent at every edge while the bank engine needs few of them. The sign-off
workload run was repeated on the RTL with a probe on each bank's enables
(tb/probes/sram_duty.sv, seed 1, all 122,555 core_clk cycles of the run), and gave
the duty of ce_in and of the gate enables of section 7.4 below.

======  ================  ================  =====================
Bank    SRAM A ce_in      SRAM B ce_in      SRAM B edges with
                                            ce_in low
======  ================  ================  =====================
0       0.266             0.136             0
1       0.255             0.131             0
2       0.251             0.129             0
3       0.257             0.132             0
4       0.260             0.134             0
5       0.261             0.134             0
6       0.260             0.133             0
7       0.247             0.127             0
8       0.265             0.136             0
9       0.247             0.127             0
10      0.264             0.135             0
11      0.250             0.129             0
12      0.253             0.130             0
13      0.253             0.130             0
14      0.247             0.127             0
15      0.249             0.128             0
Mean    0.255             0.131             0
======  ================  ================  =====================

The duty is below the 0.37 and 0.19 that the bank load of section 12.1 gives at the
full rate, because the run also holds its set-up, drain and reset phases. With
each macro clocked only at the edges that it uses, its clock-pin energy falls by
the mean duty of A and B, 0.193, from 101.4 to 19.6 mW. The 32 gates add about
0.1 mW. The expected figure is therefore 241.1 - 101.4 + 19.6 = 159.3 mW, within
the target by about 20 mW, and the grant bus change should take up to 7 mW more
off the selects and slot registers, and some of the bus buffers.

Release 1.5 draws 152.1 mW (run R of its record). The table below sets the
expected and measured figures side by side, by the rows of make power-report.

===================================  ========  ========  ========
Row (mW)                             1.4       Expected  1.5
===================================  ========  ========  ========
SRAMs, annotated                     105.7     23.9      24.1
SRAMs, stated access power           96.0      96.0      96.0
Banks, registers and logic           14.6      7.6       8.1
Row stations and bus buffers         5.6       5.6       4.7
Clock tree                           9.0       9.0       8.8
Everything else                      10.2      10.2      10.4
Total                                241.1     152.3     152.1
===================================  ========  ========  ========

The SRAM row came within 0.2 mW of the duty's figure. The grant bus change took
6.5 mW off the banks' grant queues (8.4 to 1.8 mW) and 0.9 mW off the stations'
bus buffers, against the expected 7 mW of selects and slot registers. The
figure is an estimate, as above.

9.8 Workload
------------

The requirements set the sustained rate at two grants and one descriptor a cycle
with messages spread across the banks. The workload below stands for that traffic,
and the workload run of section 10.1 measures it.

New messages take the 16 banks in turn, each at a random free index of its bank, so
the live messages spread over the banks. They do not stay exactly even, because
messages end in the order of the list and grants are drawn at random. In every
measured cycle of a run with spread IDs the rate runs therefore check that no bank
holds more than 2.5 times its even share (5/32) of the live messages or of the
messages that can take a grant. Over seeds 1 to 200 at the four sizes the largest
share was 2.26 times the even share for messages that can take a grant and 1.91 for
live messages (make rate-full in the release run of commit 6b8b90f). The bound alone
does not make a held lane negligible, since a bank held at 5/32 for a whole window
would hold a lane with a chance of 1.2e-2 (scripts/rate_model.py --share-window).
The figures of section 12.2 rest on the measured distribution of the shares, in
which a bank spends 2.1e-5 of its cycles at 1/8 or above (runs/rate_inputs_1.3.txt).

A setup is offered in every cycle that setup_ready allows, until RANK_ENTRIES + 200
messages are live and 100 of them can take a grant. Message lengths and first
windows are drawn as below.

=====  ===================  ==============================
Share  Length (bytes)       First window (bytes)
=====  ===================  ==============================
15%    1 to 4,096           the length, or 0, each half
25%    8,192 to 32,768      1 to 4,096
40%    16,384 to 65,536     0 to 16,383
20%    65,536 to 131,072    0 to 65,535
=====  ===================  ==============================

Both grant lanes offer a grant in every cycle, each for a message drawn at random
from those that can take one. The offset is the message's highest granted offset
so far plus 1 to 12,000 bytes, or with a chance of 35% up to 2,048 bytes below it,
and never past the length. The last grant of a message carries its length. The
priority and the flow of the setup are random. desc_ready and cmpl_ready stay high.

A window of 10,000 cycles opens once the list is full and the live and grantable
counts above have been reached, and a 1,500-byte unscheduled message is set up half
way through it. The rate holds when no grant lane is held by ready in any cycle of
the window and a descriptor transfers in every cycle. The workload run repeats this
for 8 seeds, draining the block between them, and the figures are the lowest of the
8 windows.

10 Verification plan
====================

10.1 Model and testbench
------------------------

The testbench checks the block against a transaction-level reference model in
SystemVerilog. Both are written from the Interface specification, not from the
RTL. The testbench drives and observes
only the ports, and compares every descriptor, completion and register read with
the model. The model keeps the grants of each lane in order and accepts any
interleaving of the two lanes. It checks per-message byte accounting and order in
all runs, and the global order and edges only in the latency and sort runs.
Assertions at the ports check the lane rules, descriptor bytes of 1 to 4096, the
last flag against remaining, and known values on every valid. scan_out is not
checked in these runs: the RTL ties it to 0, but in a netlist with stitched chains
it carries the last flop of each chain. The chains are checked by the scan shift
run of section 10.3.
Each run has a watchdog and stops at its twentieth error. Every run also fails at
time 0 when the completion store depth (CMPL_QUEUE) is not a power of two.

The runs are selected by plusarg. The 11 runs below are the ones that the sign-off
configuration and make bench run.

============  =============================  =====================================================
Run           Plusargs                       What it checks
============  =============================  =====================================================
latency       +test=latency                  Ten grants, alternating lanes, to idle unlisted
                                             messages of eight banks that then rank first. Each
                                             first descriptor must transfer exactly 11 cycles
                                             after its grant, and every later chunk in the next
                                             cycle.
workload      +test=workload +seed=1         The workload of section 9.8 for seeds 1 to 8,
                                             10,000 cycles each. It fails on any grant lane
                                             held by ready or any cycle without a descriptor in
                                             a window. The 1,500-byte unscheduled message of
                                             each window must send within 500 cycles. It gives
                                             the activity for power.
full_list     +test=full_list +seed=2        Back-to-back evictions of the tails of one bank by
                                             60 smaller keys (Case 1), the drain of the full
                                             list with its rate measured, a short backlogged
                                             message under a full list and a flood of larger
                                             candidates (Case 3, bound 1,500 cycles), and a
                                             grant flood into one bank with 20 backlogged
                                             messages that must all send within 1,200 cycles.
                                             Case 5: one-chunk messages of bank 0 pop one a
                                             cycle at the head of the full list while 48
                                             newcomers evict or bounce, with the tails in bank
                                             0, alternating with bank 15, or in bank 15 with
                                             every other newcomer in bank 0 (rule 4). D4: a
                                             head pop leaves bank 0 with one write-back credit
                                             or none, while a bank 0 candidate above every
                                             tail is taken into S7 from two cycles before to
                                             two cycles after the pop and bounces into bank 0.
backpressure  +test=backpressure +seed=3     Random and patterned readies on desc_ready,
                                             cmpl_ready, s_axi_bready and s_axi_rready under
                                             traffic with busy and empty setups and dropped
                                             grants, with no loss and no duplicate. desc_ready low with
                                             cmpl_ready high shows no completion before the last
                                             descriptor (Case 2), and no completion transfers
                                             while cmpl_ready is low. Nine sent and nine empty
                                             completions with cmpl_ready low fill the store,
                                             the ninth setup of each waits, and all 18 leave
                                             with cmpl_ready toggling every cycle.
errors        +test=errors +seed=4           Grants to free IDs, flow mismatches, busy-ID and
                                             zero-length setups, grants beyond the length, the
                                             longest message, MAX_CHUNK writes of 0, 4097 and
                                             8191 and by byte strobes, a change while the list
                                             is busy. With cmpl_ready low, bank completions do
                                             not stop the descriptors and a setup waits at the
                                             port while the setup pool is used up. Grant pairs
                                             with equal and different offsets in both lane
                                             orders (Case 6), and MAX_CHUNK written at each
                                             offset from 6 cycles before to 8 after an insert
                                             into the empty list (Case 4). For each bank in
                                             turn, one busy setup and one grant with a wrong
                                             flow must raise SETUP_REJECTS and GRANT_DROPS by
                                             exactly one each.
registers     +test=registers +seed=5        Reset values, every word address read once and
                                             every unmapped one written, read-only and unmapped
                                             responses, WSTRB on
                                             SCRATCH and MAX_CHUNK, a read and a write in the
                                             same cycle and one cycle apart, W ahead of AW, and
                                             the counters under traffic.
core_reset    +test=core_reset +seed=6       core_rst_n alone in mid-traffic, eight times, at
                                             the minimum length and longer, at both phases of
                                             axi_clk, with setups and grants waiting to go in
                                             the first cycle after it. A reset with nothing set
                                             up must leave the lanes quiet, and MAX_CHUNK keeps
                                             its written value.
axi_reset     +test=axi_reset +seed=7        axi_rst_n alone, ten times, with a write and a read
                                             in flight at each phase, at the minimum length and
                                             longer, and reads waiting for the first cycle after
                                             it.
both_resets   +test=both_resets +seed=8      Both resets together, overlapping in either order,
                                             at their minimum lengths and longer.
sort          +test=sort +seed=9             Grants into both bank rows at one edge: the north
                                             row first after reset, and the other row after a
                                             take from one row alone (section 6). An insert
                                             beside a sending head at six spacings
                                             (R2), idle-list orders with equal keys, one-chunk
                                             credits back to back (R3), and the same with
                                             MAX_CHUNK 1000. Every descriptor is compared with
                                             the predicted order and edge.
contention    +test=contention +seed=10      Zero-length setups for each bank while the list
                                             drains, so that its completions meet a busy
                                             completion merge. Pop and completion write-backs
                                             of one bank at the same edge, at every place of its
                                             write-back queue. Refill of two banks at once while
                                             each grant lane floods one of them. For each bank,
                                             both lanes flooding it while four or more of its
                                             14 messages wait in its backlog: the last three
                                             come back at least 16 cycles apart, one probe in
                                             eight operations (section 4). For each bank,
                                             completion and pop write-backs fill its
                                             write-back queue to all eight places while
                                             zero-length setups for the other banks keep the
                                             completion merge busy (D5).
============  =============================  =====================================================

In version 0x54580101 the model also checks STATUS[3] on every read of STATUS
(Interface specification, section 5.1). The testbench reports each edge at which a
grant lane is valid with ready low after STATUS[0] has risen, and the edge before
the first ready after a core reset counts as well. A read must return 1 once such
an edge lies before its AR transfer, and 0 while none lies before its R transfer.
The registers run expects 0 after grants that never wait and 1 after a grant flood
into one bank and a write to STATUS. The axi_reset run expects 1 after every axi
reset, and the core_reset and both_resets runs expect 0 in the sweep after every
core reset and after a core reset with idle lanes.

The testbench prints the figures below, which the sign-off goals take.

==============================  ========  ==================
Figure                          Run       Target
==============================  ========  ==================
FIGURE grant_to_desc_cycles     latency   exactly 11
FIGURE grants_per_cycle         workload  2.0
FIGURE descriptors_per_cycle    workload  1.0
==============================  ========  ==================

The latency run fails unless the count is exactly 11, so its pass on the routed
netlist will show the bound there as well as on the RTL. The runs also print the
first-descriptor wait of the short message (workload), the drain rate and the
backlog waits (full_list), which have their own bounds in the runs or none.

10.2 Gate level, mutants and coverage
-------------------------------------

The sign-off command repeats each testbench run on the synthesized netlist and on
the routed netlist, from three random start states and from all ones, so the reset
runs also start from random states there. Mutants are drawn from the first landing
whose testbench passes. The runs must catch 26 of 30 mutants drawn over all modules
and 14 of 20 in control logic, and a survivor is answered with a better test. From
RTL freeze on, all runs together must reach 90% of the RTL's lines and branches. The
last netlist of each flow run is proved equal to the RTL by equivalence checking.

10.3 The project's own checks
-----------------------------

The checks below cover what the sign-off command does not measure. A check that
cannot run fails.

============================  ================================================================
Check                         Content
============================  ================================================================
Scan shift simulation         In shift mode on the routed netlist, a pattern is shifted
                              through each of the 16 chains and must come out at its scan_out
                              after the chain's length in cycles, inverted once for each flop.
                              Every scan flop must lie on exactly one chain (make scan-shift).
Four-state reset simulation   The RTL starts from unknown state in the four-state simulator,
                              both resets are held for their minimum length, and none of the
                              ten readies and valids may be unknown in the 800 cycles after,
                              with idle lanes and unknown data inputs (make reset-xcheck).
                              Netlists from random starts are run by the sign-off command's
                              gate-level runs.
Floorplan check               In CI, the placed design and the flow settings are held to the
                              outline, utilization, keep-outs, pin sides, macro orientation,
                              scan chains and routing layers (make check-floorplan).
Pin range table               The pins of each interface, read from a DEF, against the ranges
                              of the layout settings (scripts/pin_ranges.py).
Utilization and SLVT share    Utilization of the routed core and the SLVT share of all cells,
                              at most 25% (make report-cells).
Bank benches                  One bank at its ports and SRAM A words: every backlogged
                              message re-admitted once, links kept on other writes, probes
                              answered or dropped as section 4 says; a message backlogged
                              before 20 others under bounces re-admitted within 31 probes;
                              and the operation order of section 4 under a grant flood with
                              write-backs, a setup for a reused index behind its COMPLETE,
                              and zero-length setups into a full completion register
                              (make bench-bank, in CI). A further bank bench drives a
                              setup and a grant of one index into the bank at one edge,
                              at the edge of another grant's select, and a grant queued
                              before the setup of a free index, and checks every select
                              against rule 5 of section 4. A bank that takes setups ahead
                              of write-backs, a setup into a full register, or a bank
                              without the setup order or with its count off by that
                              edge's select or writes must fail (make
                              selftest-bench-bank).
Order tests                   A copy of the testbench with four more runs at 32 and 160
                              entries (make order-tests, in CI and make signoff): a grant
                              one to three edges after its setup on either lane, also with
                              the setup waiting behind a full setup queue; a zero-length
                              setup, a setup of the same ID and its grant; the workload of
                              section 9.8 with grants drawn among new messages too, in
                              which every message granted to its length must complete;
                              and lane 0 flooding one full bank while lane 1 offers one
                              grant for it, which must enter within 8 edges, with the two
                              lanes then splitting the bank's places. Release 1.6's RTL
                              must fail every run (make selftest-order-tests).
Cell area report              Cell area by structure and unit of the synthesized and final
                              netlists; it fails on a cell without a Liberty area and when a
                              table does not add up (make area-report).
Queue peaks                   Peak of every queue against its depth over the workload run at
                              32, 48, 128 and 160 entries, both workloads, PEAK_SEEDS seeds,
                              with the held lane-cycles and descriptor gaps (make
                              workload-peaks).
Full rate run                 The queue peaks over seeds 1 to 200 (1,600 windows), the named
                              windows, the one-chunk, bank burst and setup reuse runs of
                              section 12.6 (make rate-full, the last step of make signoff).
                              A shorter form runs in CI (make rate-short).
Clock report                  Insertion delay at the register and SRAM clock pins, skew, and
                              the paths between the two clocks, one corner a run (make
                              report-clocks). The constraints set no clock slew limit, so no
                              check of slew at each clock pin is made.
Bus plan figures              For each bus longer than 200 um, from the final routed
                              database: width, stations, layer pair, worst stage slack and
                              repeater count per segment (the bus plan).
Sweep data proof              Two banks start from any common state, and one of them sweeps
                              free data into SRAM B. With a free first window every output
                              of the two is equal in every cycle, and with free length,
                              first window and flow every output is equal, the candidate
                              while cand_valid is high. Both are proved by k-induction, with
                              the SRAMs as memories that return the old word, clock gates as
                              enables and scan_en low (make proof-sweep, SWEEP_BANKS selects
                              the banks). Since release 1.3 the handle is proved with length,
                              first window and flow. The proof must fail for a sweep that
                              leaves A unwritten and for a bank whose fresh setup takes the
                              handle from SRAM B (make selftest-proof-sweep).
Workload at each size         The workload run at 32, 48, 128 and 160 entries, with new IDs
                              spread over the banks and drawn at random, for a given number
                              of seeds (make workload-sizes). A size fails on any held grant
                              lane-cycle or descriptor gap. The full rate run runs the same
                              windows in the probe copy.
Queue probe                   A copy of the testbench that reads the banks' queues and the
                              intake's credits, and prints the state behind every held lane
                              and descriptor gap (make workload-probe). Run by hand.
ECO difference                The changed RTL's netlist and a routed netlist are simulated on
                              65,536 random vectors in four draws; every endpoint whose
                              values differ, or that reads a register the start lacks, is
                              changed, and the patch copies its cone, reusing start nets of
                              equal values (scripts/eco_diff.py). Its run on the start's own
                              netlist must find no change. The sign-off equivalence check
                              proves the result.
Spare reach and use           Every register within 25 um of a spare group (place stage); a
                              spare is free only with its inputs on its tie net and its
                              output open, and every net that a metal-only ECO touched must
                              keep one driver (flow/eco_metal.tcl).
Layers changed                The routing layers and cut layers whose wires or vias differ
                              between two DEFs (scripts/layers_changed.py).
Row merge spread              Placement of the row merge registers against their sources
                              and loads (scripts/row_merge_spread.py).
Hold cell report              Hold delay cells of the tree and routed databases by class,
                              scan hop or functional (make report-hold-cells).
Worst paths                   The ten worst setup and hold endpoints at each corner, timed
                              in OpenSTA on the netlist and parasitics that sign-off
                              exported (make worst-paths).
============================  ================================================================

11 Area recovery
================

Release 1.2 keeps the function, the rate and the latency of release 1.1 in a die
of at most 60,142 um2, 0.90 of the outline frozen with the RTL. The die is priced
by area, and the cells and SRAMs of release 1.1 filled 74.95% of its core after
routing. The area report (make area-report, run record Cell area by structure and
unit) was read on release 1.0's synthesized netlist and on release 1.1's base
layout before any change. It gives the causes that are weighed below.

11.1 Where the area was
-----------------------

The table below gives the synthesized standard-cell area of release 1.1 by the
structures that the recovery could touch. A bank's structure holds its entries
with their pointers, counts and select logic.

===============================  ===========  ============  =================
Structure                        Flops        Area (um2)    Share of cells
===============================  ===========  ============  =================
Backlog bitmap, 16 banks         4,688        3,631.6       17.3%
Grant queue, 16 banks            11,248       5,000.2       23.8%
Write-back queue, 16 banks       4,528        2,324.5       11.0%
Candidate queue, 16 banks        3,104        1,942.7       9.2%
Setup queue, 16 banks            2,432        954.0         4.5%
Deferred queue, 16 banks         1,184        520.8         2.5%
Inverters behind a QN output     --           442.8         2.1%
Clock gates                      --           172.4         0.8%
All cells                        36,283       21,038.5      100%
===============================  ===========  ============  =================

After layout the scan flops add 2,645 um2, buffers 1,326 um2 (626 um2 of them in
the clock tree), hold cells 152 um2 and the spare cells 154 um2.

11.2 Recoveries weighed
-----------------------

Each recovery below was measured by synthesis of the changed RTL or read from
the netlist and the queue probe. Savings are synthesized figures for the whole
block, before scan.

**Backlog lists in SRAM A (taken).** The requirements keep the backlog flag in
SRAM A, and the bitmap only mirrored it so that a probe could find the next
backlogged word. Each bank now keeps two lists of its backlogged words, linked
through the spare bits of SRAM A (section 4), and holds only the two heads, their
valid flags and the choice of the list to fill. The change saves 4,368 flops and
3,456 um2 (216 um2 a bank). A push writes only the word that the operation writes
anyway, and a probe is one read-modify-write of the head word as before, so the
bank's SRAM bandwidth, the rate and the latency are unchanged. The find-first,
which was the bank's worst path in the first synthesis, is gone. The link adds a
2-to-1 select on SRAM A's write data, chosen by the flag as read, and the list
heads load from the update logic at the write edge, which puts them on the
read-to-write path that the bitmap was kept off (section 9.2). Scan loses the
bitmap's flops. The order of re-admission changes from rotating index order to
rounds: probes serve one list, newest first, while new backlog fills the other,
and the lists swap when the served one is empty, so no message waits behind
backlog that came after it for more than one round. The locked bench passes, and
a bank bench (make bench-bank) checks the lists against SRAM A's flags.

**Bank number out of registers (taken).** The candidate and completion
registers carried the bank's constant number in the message ID, and synthesis
keeps constant registers by policy. The index alone is stored now. The change
saves 192 flops and about 75 um2 and has no other effect.

**Queue slots stored in complement (not taken).** ASAP7 flops have only a QN
output, and 9,643 inverters sat behind one. Storing each queue slot inverted, so
that the QN output gives the true value, made every queue larger by 0.6 to
7.3 um2 a bank, because synthesis had already folded these inverters into the
read select. The inverters behind a QN output fell to 5,745 with the bitmap.

**Grant queue bits (not taken).** An entry holds the index, offset, priority and
flow of a grant, 43 bits. The bank number is not stored, since the intake
decodes it. SRAM A and B hold the message's own priority and flow, but the
grant's flow must be compared with the stored one (a grant of another flow is
dropped and counted), and the grant's priority may replace the stored one, so
no field can be left out.

**Grant merge (not taken).** Two grants for one message that wait in the same
queue could merge into one entry. This saves no flop unless the queue can be
halved to 8 entries, since the pointers need a power-of-two depth, and the
random-ID workload holds 16 grant credits for one bank. The measured merge
opportunity is given in the run record Queue peaks of release 1.2.

**Write-back, candidate, setup and deferred queues (not taken).** The probe
(make workload-peaks) found the candidate queue (2), the setup queue (2) and the
deferred queue (8) full in the workload runs, so none can shrink without more
bank operations or held lanes. The write-back queue held at most 3 of 8 entries,
but up to 5 of its 8 credits were out at once, and 4 credits left the list head
waiting in the workload (run record Workload rate at each list size). The
candidate's key, credit and sent offset are each needed by the list.

**Hold cells and repair buffers (no change).** Hold cells take 0.6% of the cell
area after layout and repair buffers 5%. The smaller outline shortens the row
buses, which is where the stations' buffers are. Their figures after layout are
in the release record.

**Clock gating granularity (no change).** Every queue slot has its own clock
gate, which is also its write enable, so no slot bit needs a select that holds
its value. One gate for a whole queue would save 15 gates (3.9 um2) in a grant
queue but add a hold select to each of its 688 bits (about 60 um2).

11.3 Result
-----------

The table below compares the synthesized netlists of release 1.1 and release 1.2
(make synth, make area-report). Cells are standard cells, without the 32 SRAMs
that the cell counts of sections 1 and 9.6 include.

===============================  =============  =============
Figure                           Release 1.1    Release 1.2
===============================  =============  =============
Cells                            130,544        104,321
Flops                            36,283         31,724
Standard-cell area               21,038.5 um2   17,526.6 um2
Inverters behind a QN output     9,643          5,745
One bank                         1,066.0 um2    846.9 um2
===============================  =============  =============

The standard-cell area falls by 16.7% before scan. The outline that this netlist
needs is derived in the floorplan document, section 2.

12 Sustained rate
=================

The sustained rate of the block rests on the bank engines and on the grant,
write-back and completion credits. A bank performs one read-modify-write operation
every two cycles, and grants reach it on both lanes at up to two a cycle. A lane
waits only when the 16 grant credits of its oldest grant's bank are taken. Release
1.3 keeps the engine, the queues and the credits of release 1.2 and makes three
changes. The candidate carries the buffer handle, so the transmit unit forms the
completion of status sent at the edge at which the last descriptor transfers, and
the completion credits no longer pass through a bank. A COMPLETE write-back is a
single write of the cleared word, with no read, and takes one cycle. Grants go ahead
of write-backs while 12 or more grants wait, fewer than 6 write-backs wait and no
setup waits, at most three in a row while a write-back waits (section 4, rule 2).
The model below leaves out that last limit, which gives a waiting write-back one
operation in four and so can only lengthen a grant queue under a flood. Its figures
for release 1.3 are therefore lower bounds. The grant queue stays at 16 entries, as
the Interface specification, section 2.2, states, and no grant is merged into a
waiting entry.

This section replaces the sizing of the grant queue in section 6, rule 6. The
figures computed below come from scripts/rate_model.py and the measured inputs in
runs/rate_inputs.txt (make rate-model). The inputs were taken by the rate probe
from the workload run of section 9.8 on the release 1.2 RTL of commit 0026813, at
32, 48, 128 and 160 list entries, with spread and with random IDs, seeds 1 to 200
in one run for each size and workload, 8,000,000 measured cycles for each
workload. The measured figures of release 1.3 come from make rate-full on the RTL
of commit 55614ee, before the write-back share of row G1 of the Design review
was added, and from the full rate run of the release (the README gives its
result).

12.1 Bank load
--------------

Every bank operation except the COMPLETE of release 1.3 reads SRAM A and B at one
edge and writes SRAM A at the next, and a setup also writes SRAM B. The table below
gives the operations of one bank by kind with random IDs, as operations started a
bank-cycle averaged over the 16 banks and the four list sizes, with the SRAM
accesses and engine cycles of each. The rates of release 1.3 are those of release
1.2, since the fix adds and removes no operation.

==================  ======  ===========  ===========  ======  ===========  ===========  ======
Operation           Rate    1.2 reads    1.2 writes   1.2     1.3 reads    1.3 writes   1.3
                                                      cycles                            cycles
==================  ======  ===========  ===========  ======  ===========  ===========  ======
Grant               0.1250  A and B      A            2       A and B      A            2
Pop write-back      0.0253  A and B      A            2       A and B      A            2
Evict write-back    0.0103  A and B      A            2       A and B      A            2
Bounce write-back   0.0014  A and B      A            2       A and B      A            2
COMPLETE            0.0062  A and B      A            2       none         A            1
Setup               0.0063  A and B      A and B      2       A and B      A and B      2
Refill probe        0.0110  A and B      A            2       A and B      A            2
Deferred re-send    0.0004  A and B      A            2       A and B      A            2
==================  ======  ===========  ===========  ======  ===========  ===========  ======

The totals of one bank follow in the next table.

=========================  ===========  ===========
Figure, a bank-cycle       Release 1.2  Release 1.3
=========================  ===========  ===========
Engine busy                0.372        0.366
SRAM A reads               0.186        0.180
SRAM B reads               0.186        0.180
SRAM A writes              0.186        0.186
SRAM B writes              0.006        0.006
=========================  ===========  ===========

The average bank is idle for 63% of its cycles, so the rate is lost only where one
bank's share of the grants stays well above 1/16 for a while. Each lane draws its
grant from the grantable messages, so a bank with K of the N grantable messages
receives a grant on each lane with a probability of K/N. Its other operations rise
with its share, to 0.039 + 0.344 K/N a cycle with random IDs and 0.057 + 0.057 K/N
with spread IDs. The table below gives the engine load at the average share and at
the shares that hold lanes.

==========  ==============  ================  ===========  ===========
Share K/N   Grants a cycle  Other operations  Busy, 1.2    Busy, 1.3
==========  ==============  ================  ===========  ===========
0.0625      0.125           0.061             0.37         0.37
0.15        0.300           0.091             0.78         0.77
0.18        0.360           0.101             0.92         0.91
0.21        0.420           0.112             1.06         1.05
==========  ==============  ================  ===========  ===========

The one-cycle COMPLETE saves about 1% of the engine. At a share of 0.21 the bank is
overloaded in both releases, and no order of its operations keeps its grant queue
from filling while such a share lasts.

12.2 Grant queue overflow
-------------------------

A grant takes its bank's credit at the edge at which it leaves the skid buffer,
spends one cycle in the row station and is written into the grant queue at the next
edge. The engine can take it in the cycle after, and its credit is counted again two
edges after the engine takes it. A grant therefore holds its credit for at least
three cycles. A lane's oldest grant needs one free credit of its bank. When both
lanes' oldest grants wait for one bank with one credit left, the lanes take it in
turn, lane 0 first, so one of them is held either way and the chain below does not
depend on which. The ready is a register, and the workload offers a grant in every
cycle, so a single cycle in which the oldest grant cannot go holds the lane.

Each bank is modelled as a discrete-time Markov chain with one step a cycle. Its
state holds the grant queue's entries, the grants in the row station (0 to 2), the
engine phase (free, second cycle of a grant, second cycle of another operation),
the other operations waiting and, for release 1.3, whether a setup waits. The
credits taken are the station's grants, the queue's entries and the credits in
flight back to the intake. A step holds a lane when the cycle's grants for the bank
need more than the credits left. The timing is that of the RTL, with the
assumptions below.

* Each lane carries a grant for the bank in a cycle with a probability of K/N,
  independently of the other lane and of earlier cycles, as the testbench draws it.
* The bank's share stays constant while its queue fills. A share changes over
  hundreds of cycles and a queue fills in tens.
* Other operations arrive one at a time at the measured rate for the share, and
  all of them go ahead of grants unless rule 2 of section 4 sends a grant first.
  In the RTL setups and unforced probes take turns with grants, so this is
  pessimistic.
* In release 1.3 10.3% of the other operations are setups. Every other waiting
  operation counts as a write-back for rule 2, which stops rule 2 earlier than the
  RTL does, and 11.3% of them are COMPLETEs of one cycle. The chain holds up to 7
  waiting write-backs and one waiting setup.

The chain without its holding steps is iterated to its quasi-stationary state, and
the probability lost a step is the rate of first holds of a bank at that share.
The rate is summed over the distribution of shares. With random IDs the messages
of a bank are binomial over the 16 banks for each measured N. With spread IDs the
measured distribution of K/N is used. A window of 10,000 cycles over 16 banks holds
a lane with the probability 1 - exp(-160,000 r), where r is the rate a bank-cycle.
A window that holds a lane in any 2,000 of its cycles misses the grant rate of the
Interface specification, section 6.2.

The Interface specification, section 6.2, promises the grant rate in every window
for spread traffic, whose new messages take the banks in turn. For it the target is
fewer than 0.05 expected held windows over the 800 spread windows of make
rate-full, and the chain gives 2.5e-7 a window, 2.0e-4 over the 800. With IDs placed
at random, section 6.2 promises no rate in every window and gives the chain's
figure as a characterized one. For that figure the rate probe ran again on the RTL
of commit 7d592ff (runs/rate_inputs_1.3.txt): the chain then gives 1.8e-3 a window
with binomial shares, 1.43 over the 800 random-ID windows, and 5.0e-4 a window with
the measured shares. The binomial figure is the one for IDs placed at random, and
make rate-full fails when more random-ID windows hold a lane than the 99% bound of a
Poisson count with its mean, 5 of 800. The table below gives the computed figures
from the inputs of release 1.2 beside the measured ones.

========================================  ============  ============  ==========================
Figure                                    Release 1.2   Release 1.3   Target
========================================  ============  ============  ==========================
Random IDs, a window                      4.4e-3        2.3e-3
Random IDs, measured shares, a window     2.4e-3        1.1e-3
Spread IDs, a window                      8.3e-7        2.5e-7
Held windows over 1,600, computed         3.5           1.9           0.05 (spread windows)
Held windows over 1,600, all random IDs   7.1           3.7
Held windows over 1,600, measured         7             1
========================================  ============  ============  ==========================

The 1,600 windows are half with random and half with spread IDs. The measured rows
are the windows of make rate-full, seeds 1 to 200 in one run for each of the four
sizes and both workloads. Release 1.2 held a lane in 7 of them (62 lane-cycles)
and left a descriptor gap in 5. Release 1.3 held a lane in 1 of them (128 entries,
random IDs, seed 159, 11 lane-cycles, in the release run of commit 11ef41a) and
left no gap. On the RTL of commit 55614ee, before the write-back share of rule 2,
it had held none.

With random IDs release 1.3 stays far from a rate in every window. The chain
computes 1.9 held windows over the 800 random-ID windows, about half of release
1.2's figure, and a fortieth of that would be needed. These runs are a listed limit
outside the specification's targets.
The measured counts do not contradict the computed figure. Before the write-back
share of rule 2 (commit 55614ee) the 1,600 windows held no lane, which has a
probability of 0.15 with 1.9 expected, and the named window from seed 41 at 48
entries with random IDs held a lane for 26 lane-cycles at seed 60, while bank 0
took 24 grants, 7 write-backs and 1 probe in 64 cycles. The release run's full
rate run (commit 11ef41a) held a lane in 1 of the 1,600 windows (128 entries,
random IDs, seed 159, 11 lane-cycles) and passed the named windows. The chain
also reads release 1.2 low, at 3.5 against the 7 measured, so its figure for
release 1.3 is not pessimistic. A variant of rule 2 with grants ahead at 8 and
write-backs ahead at 7 held 4 lane-cycles at seed 129 of the 32-entry run with
random IDs, and was not kept.

The chain was checked in two ways. The distribution of the credits taken by one
bank of release 1.2, from the probe and from the chain, is given in the table
below for random IDs. They agree to within 25% up to 10 credits. Above 10 the probe
also counts the cycles of the held episodes themselves, in which a bank stays full.

===============  ===========  ===========
Credits taken    Probe        Chain
===============  ===========  ===========
0                0.636        0.634
2                6.7e-2       6.8e-2
4                2.4e-3       2.6e-3
6                1.7e-4       1.7e-4
8                2.6e-5       2.3e-5
10               6.7e-6       5.2e-6
12               2.5e-6       1.6e-6
14               1.9e-6       5.1e-7
16               8.7e-7       6.4e-8
===============  ===========  ===========

The second check is a cycle model of one bank with uncapped queues of waiting
operations, run for 4,000,000 cycles at shares where holds are frequent enough to
count (scripts/rate_model.py --check). A held episode is counted when no hold was
seen in the 64 cycles before it. The rates a bank-cycle are in the table below.

==========  ========  ==========  ===========================  ========
Share       Release   Chain       Cycle model                  Episodes
==========  ========  ==========  ===========================  ========
0.150       1.2       7.0e-6      6.3e-6 +- 1.3e-6             25
0.170       1.2       1.35e-4     1.51e-4 +- 0.06e-4           602
0.150       1.3       2.4e-6      1.5e-6 +- 0.6e-6             6
0.170       1.3       6.4e-5      6.1e-5 +- 0.4e-5             243
0.190       1.3       7.4e-4      9.6e-4 +- 0.2e-4             3,844
==========  ========  ==========  ===========================  ========

The chain agrees with the cycle model to within 12% up to a share of 0.17. At 0.19
it reads release 1.3 23% low, because the cycle model lets write-backs and setups
queue without a limit.

12.3 Completion credit loop
---------------------------

A final pop takes a credit from the list's completion pool of 8 and a write-back
credit of its bank (section 6, rule 5). The completion credit returns when the
message's completion has transferred at the north pins. The table below gives the
loop edge by edge, from the final pop at edge P to the first final pop that can
use the credit again, with the descriptor and completion lanes ready.

=====  ==========================================  ==========================================
Edge   Release 1.2                                 Release 1.3
=====  ==========================================  ==========================================
P      final pop, credit taken, transmit register  final pop, credit taken, transmit register
P+1    output station                              output station
P+2    output queue head, desc_valid               output queue head, desc_valid
P+3    descriptor transfers, COMPLETE write-back   descriptor transfers, completion
       registered                                  registered at the transmit unit
P+4    write-back station                          completion store write
P+5    bank write-back queue                       completion output register, cmpl_valid
P+6    SRAM A and B read (engine free)             completion transfers, return registered
P+7    SRAM A write, bank completion register      credit count
P+8    completion merge, store write               credit usable by a final pop
P+9    completion output register, cmpl_valid
P+10   completion transfers, return registered
P+11   credit count
P+12   credit usable by a final pop
=====  ==========================================  ==========================================

At one last chunk a cycle the loop holds as many credits as it has edges. The table
below sets each loop against the pool of 8.

===========  ========================  =======================  ========================
Release      Loop                      Final pops a cycle       Measured
===========  ========================  =======================  ========================
1.2          12 edges, engine free     0.67                     mean 12.3 edges, 24%
                                                                longer than 12, at most
                                                                21, 0.65 at the mean
1.3          8 edges, no bank in it    1.00                     8 edges for every one of
                                                                37,905 final pops
===========  ========================  =======================  ========================

In release 1.2 the COMPLETE waited for the operation in progress, for every
write-back ahead of it and for the bank's completion register, so a run of short
messages at the list head used up the pool. These were the descriptor gaps of
release 1.2. The release 1.2 figures were measured over all the probe runs of the
inputs. The release 1.3 figure was measured with the rate probe in the workload run
at 48 entries, random IDs and seeds 1 to 40, in which every completion transferred
at P+6.

In release 1.3 the pool of 8 carries one final pop a cycle whatever the banks do,
and it has no margin: one more edge anywhere in the loop gives 8/9 of a final pop
a cycle. The COMPLETE write-back still reaches its bank and returns the write-back
credit of the final pop, but no completion waits for it. Messages of one chunk
were sent at 1.000 descriptor a cycle with spread IDs. With random IDs they were
sent at 0.903 to 0.915 descriptors a cycle, because the setup lane delivered only
0.897 setups a cycle. A setup waits at the head of its lane while the setup queue
of its bank (2 setups) is full, so too few messages were listed with credit. The
shortfall lies outside the condition of the Interface specification, section 6.2,
but the two runs with random IDs fail their rows in make rate-full (3,814 gaps at
32 entries and 3,312 at 160 entries over 4 seeds) and are listed as misses.

12.4 Absorbable burst
---------------------

A burst of grants to distinct messages of one bank, at two a cycle with the bank
otherwise idle, takes two credits in each lane cycle from cycle 1. The engine takes
the first grant in cycle 3 and one every two cycles after, and each credit is
counted again two cycles after its grant was taken. The credits left in lane cycle
t are

   C - 2(t - 1) + floor((t - 3) / 2),  for t of 3 or more,

with C = 16, and lane 1 is held in the first cycle in which fewer than 2 are left.
That is cycle 10, so the bank absorbs B = 2(t - 1) + 1 = 19 grants when the lanes
go on with grants for other banks. When the lanes go idle after the burst, each
skid buffer holds its waiting grant and one more without a held cycle, and the
bank absorbs 19 + 4 = 23 grants. Each write-back that the engine takes during the
burst delays the later credits by two cycles and shortens the burst by one grant.
Rule 2 does not change these figures, because the write-backs are taken while
fewer than 12 grants wait.

The table below gives the bursts that one bank absorbs, from the cycle model of the
intake, the row station, the grant queue and the engine in scripts/rate_model.py,
and from the burst runs of make rate-full.

=========================================  ===========  ===========  ===================
Burst at two grants a cycle                Release 1.2  Release 1.3  Measured, 1.3
=========================================  ===========  ===========  ===================
Distinct messages, lanes go on             19           19
Distinct messages, lanes go idle           23           23           23 absorbed
                                                                     (12 + 11), 24 held
Distinct messages, 1 write-back first      18           18
Distinct messages, 3 write-backs first     16           16
=========================================  ===========  ===========  ===================

12.5 Choice of fix
------------------

The directions below were computed with the same chain and inputs, for random IDs.
Each is release 1.2 with one change, apart from the rows of release 1.3. The table
gives the expected held windows over the 1,600 windows, where all of them have
random IDs, so the figures are twice those of the mixed run in section 12.2.

=================================================  ============  ==============================================
Design                                             Held windows  Cost
                                                   over 1,600
=================================================  ============  ==============================================
Release 1.2                                        7.1           none
Release 1.3 as built                               3.7           handle to the transmit unit, rule 2
Release 1.3, grants ahead at 8, write-backs at 7   2.8           as built
Release 1.3 without the setup exception            3.1           as built, GRANT_DROPS miscounted
Grant queue of 32                                  0.69          about 5,000 um2, exceeds the 16 grants of the
                                                                 Interface specification, section 2.2
Grants ahead of every other operation              0.017         write-backs starve, descriptor lane idles
One operation a cycle                              1.2e-5        a second SRAM port in every bank
Merge into the newest entry of each lane           3.0           one compare a lane in each bank
Full merge into any waiting entry                  0.0048        +7,056 um2 of cells, die above the ceiling
=================================================  ============  ==============================================

The merge rows are solved with the chain of each bank's message count where
release 1.2's rate matters, and keep release 1.2's rate elsewhere as a bound.

**More operations per SRAM access pair.** An engine that starts an operation in
every cycle, reading the next word while it writes the last one, doubles the bank's
rate and removes the held windows. The kit's macro has one port (section 4), so
this needs a macro with a read and a write port, which the kit does not have, or
two macros for each SRAM split by index. The split serves alternate halves only and
adds 32 macros (22,016 um2 at 688 um2 each), a third of the die ceiling. A read of
a word that the previous operation writes would also need a bypass on the bank's
critical path.

**Merge into the newest entry.** Comparing a grant with the last entry that its
lane wrote needs one index and flow compare a lane in each bank. With random grant
IDs the next grant for a bank is for the same message only once in K, so this
merges too rarely to matter. It was not synthesized.

**Full merge.** A grant that finds an entry of its message and flow waiting in the
grant queue is merged into it and returns its credit at once. The merge was built
and synthesized. Its netlist had 46,598.1 um2 of cells with the SRAM macros,
against 39,541.6 um2 for release 1.2, an increase of 7,056 um2 and of about 65,000
cells, mostly the per-slot compares and multiplexers. It placed at 88% in release
1.2's outline. At the placement limit of 75% it would need a core of about
67,700 um2, which is larger than the die ceiling of 66,824.4 um2 (Floorplan
document, section 2).

**Deeper grant queue.** A queue of 32 lowers the figure tenfold, to 0.69, because
the held episodes are overloads that last tens of cycles and not short bursts. It
still misses the target, adds about 11,000 flops and 5,000 um2 (the grant queues of
16 took 11,248 flops and 5,000.2 um2, section 11.1) and contradicts the 16 grants
of the Interface specification, section 2.2.

**Completions formed without the bank.** Built. The loop of section 12.3 falls from
12 edges and more to 8, so the pool of 8 carries one final pop a cycle, and the
COMPLETE becomes a one-cycle write that reads nothing. The 16-bit buffer handle
travels with the candidate to the transmit unit. Release 1.3 has 106,521
synthesized cells against 104,353 for release 1.2 (section 1), and its outline grew
by three rows (Floorplan document, section 2). This removes the descriptor gaps of
release 1.2 but does not change the grant queue overflow.

**Engine priorities.** A priority adds no capacity. At the shares that hold a lane,
0.15 to 0.2, a bank's grants alone need 60 to 80% of its engine. Rule 2 and the
one-cycle COMPLETE of release 1.3 together halve the computed figure, and moving
rule 2's thresholds to 8 grants and 7 write-backs gains a quarter more, which the
held window at seed 129 shows to be short of the target as well. Grants ahead of every other operation reach 0.017, but
the write-backs of that bank then wait for as long as its grant flood lasts. Its 8
write-back credits run out, the list head stops at the bank's last chunks and the
descriptor lane idles, which moves the miss instead of removing it. The setup
exception of rule 2 was added because setups that waited more than 64 cycles behind
grant runs made the testbench's model miscount GRANT_DROPS.

The derivation therefore ends as follows. Of the directions computed, only the full
merge (0.0048), grants ahead of every other operation (0.017) and one operation a
cycle (1.2e-5) reach the target of 0.05, and the deeper queue comes nearest among
the rest (0.69). The full merge exceeds the die ceiling, strict grant priority
starves write-backs, one operation a cycle needs a second SRAM port, and the deeper
queue both misses and contradicts the Interface specification, section 2.2. Within
that interface, the single-port SRAMs of the architecture and the die ceiling, none
of these directions meets the grant rate of the Interface specification, section
6.2, in every window of the workload, and release 1.3 does not. Release 1.3 was
built for the completion loop, which it fixes, and for the smaller gain of rule 2.
The derivation covers the directions listed here and does not show that no other
design could meet the target.

12.6 Runs that check this section
---------------------------------

The runs below check the figures of this section. Each fails on a missing summary
line or a bench that does not pass.

========================  ==================================================================
Run                       Content
========================  ==================================================================
make rate-full            Queue peaks over seeds 1 to 200 at 32, 48, 128 and 160 entries,
                          both workloads (1,600 windows), then the named windows, the
                          one-chunk, burst and reuse runs below. It is the last step of
                          make signoff.
make rate-short           Four windows at each size and workload, the named windows of
                          seeds 1 to 40, two seeds of one-chunk messages at 32 entries,
                          the bursts and the reuse cases. It runs in CI.
make rate-named           Windows that held a lane or left a gap on release 1.2, each run
                          from the first seed of its original run.
make rate-one-chunk       Messages of one chunk, spread and random IDs, at 32 and 160
                          entries, and spread IDs mixed with 2% empty and 2% busy
                          setups at 32 entries.
make rate-burst           23 grants to one bank, to distinct messages and to 4 messages,
                          which must pass, and 24, which must hold a lane.
make rate-reuse           A setup for a reused ID at the edge of its old completion.
make rate-model           The model of this section from runs/rate_inputs.txt. The
                          inputs are extracted by make rate-inputs from the rate probe.
held-windows              Part of make rate-full: the random-ID windows that held a
                          lane against the chain's 99% Poisson bound, from
                          runs/rate_inputs_1.3.txt, and the long-run rate.
make selftest-rate-model  Bad inputs that the model must refuse.
========================  ==================================================================

From release 1.4 make rate-full passes when the spread windows, the named windows,
the one-chunk runs with spread IDs and mixed with empty and busy setups, the bursts,
the reuse cases, the spread check and the comparison of the random-ID windows with
the chain pass. The workload windows and the one-chunk runs with random IDs run and
report as before, with the same criterion, as a listed limit (listed-pass or
listed-fail) that does not decide the verdict. make selftest-rate,
selftest-workload-peaks, selftest-held-windows and selftest-spread-check show each
check failing on a bad input.
