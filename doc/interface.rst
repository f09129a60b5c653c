=======================
Interface specification
=======================

1 Design
========

tx_sched is the transmit scheduler of a receiver-driven transport. The host queue
engine sets messages up on the setup lane, the receive pipeline raises their granted
offsets on two grant lanes, and the block sends one descriptor a cycle on the
descriptor lane for the eligible message with the fewest remaining bytes. A
completion returns to the host queue engine when a message has sent all its bytes,
when its setup is empty, and when its setup is refused. An AXI4-Lite slave holds
the chunk size, status and event counters.

The block holds up to 4,096 messages, each named by a 12-bit message ID. The data
lanes run on core_clk at 1.25 GHz (1.175 GHz in the earlier grade). The registers
run on axi_clk at 625 MHz (587.5 MHz), which is core_clk divided by two, with every
rising edge of axi_clk aligned with a rising edge of core_clk. The parameter
RANK_ENTRIES (32 in this design, legal 32 to 160) sets how many eligible messages
are ranked exactly. It changes no rule and no rate in this document.

2 Ports
=======

2.1 Port list
-------------

A valid/ready lane transfers at a rising edge of its clock at which valid and ready
are both 1. A valid, once raised, stays 1 with stable data until its transfer. The
block keeps this rule on its outputs and requires it on its inputs. A ready may rise
or fall at any edge. All outputs except scan_out are driven straight from
registers.

The budget is the part of the clock period that lies outside the block. It is
counted from the mean clock arrival at the block's port registers. An input arrives
no later than its budget after the launching edge, and an output must leave its
budget to the receiver before the capturing edge.

The ports are listed below.

=====================  =====  =====  ========  =======  ==========================
Port                   Dir    Width  Clock     Edge     Budget
=====================  =====  =====  ========  =======  ==========================
core_clk               in     1      own       South    period 0.800 ns
axi_clk                in     1      own       South    period 1.600 ns
core_rst_n             in     1      core_clk  South    460 ps
axi_rst_n              in     1      axi_clk   South    460 ps
grant0_valid           in     1      core_clk  West     340 ps
grant0_ready           out    1      core_clk  West     340 ps
grant0_data            in     64     core_clk  West     340 ps
grant1_valid           in     1      core_clk  West     340 ps
grant1_ready           out    1      core_clk  West     340 ps
grant1_data            in     64     core_clk  West     340 ps
desc_valid             out    1      core_clk  East     380 ps
desc_ready             in     1      core_clk  East     380 ps
desc_data              out    96     core_clk  East     380 ps
setup_valid            in     1      core_clk  North    460 ps
setup_ready            out    1      core_clk  North    460 ps
setup_data             in     128    core_clk  North    460 ps
cmpl_valid             out    1      core_clk  North    460 ps
cmpl_ready             in     1      core_clk  North    460 ps
cmpl_data              out    32     core_clk  North    460 ps
s_axi_awvalid          in     1      axi_clk   North    850 ps
s_axi_awready          out    1      axi_clk   North    850 ps
s_axi_awaddr           in     12     axi_clk   North    850 ps
s_axi_wvalid           in     1      axi_clk   North    850 ps
s_axi_wready           out    1      axi_clk   North    850 ps
s_axi_wdata            in     32     axi_clk   North    850 ps
s_axi_wstrb            in     4      axi_clk   North    850 ps
s_axi_bvalid           out    1      axi_clk   North    850 ps
s_axi_bready           in     1      axi_clk   North    850 ps
s_axi_bresp            out    2      axi_clk   North    850 ps
s_axi_arvalid          in     1      axi_clk   North    850 ps
s_axi_arready          out    1      axi_clk   North    850 ps
s_axi_araddr           in     12     axi_clk   North    850 ps
s_axi_rvalid           out    1      axi_clk   North    850 ps
s_axi_rready           in     1      axi_clk   North    850 ps
s_axi_rdata            out    32     axi_clk   North    850 ps
s_axi_rresp            out    2      axi_clk   North    850 ps
scan_en                in     1      core_clk  South    2.0 ns in shift
scan_in                in     16     core_clk  South    460 ps in func, 2.0 ns in shift
scan_out               out    16     core_clk  South    460 ps in func, 2.0 ns in shift
=====================  =====  =====  ========  =======  ==========================

The clocks and resets enter at the middle of the south edge. The AXI4-Lite slave
has no AWPROT or ARPROT. In functional mode (func) scan_en is 0. In scan shift mode
(shift) scan_en is 1, both clock pins run at 100 MHz, and scan_in[k] feeds the chain
that ends at scan_out[k]. The chains are stitched in the layout, so in the RTL
scan_in is unread and scan_out is tied to 0. The scan ports are timed against
core_clk in both modes. scan_en is timed as data only in shift mode, to every scan
flop and clock gate, since functional mode holds it at 0 and no path starts at
it there, so scan_en must switch only in a cycle of the 100 MHz shift clock. The
periods in the table are those of the 1.25 GHz grade, and the 1.175 GHz grade has
0.851 and 1.702 ns.

2.2 Input readies
-----------------

Every ready is a register. Each is 0 from edge e1 of its domain's reset until the
logic behind it is ready again (section 8), and otherwise 0 only as below.

==============================  ==================================================
Ready                           0 while
==============================  ==================================================
grant0_ready, grant1_ready      the lane's skid buffer holds two grants. The oldest
                                grant of a lane waits there while the grant queue
                                of its bank (16 grants) is full, and while a setup
                                of its ID has stayed in the setup skid buffer across
                                an edge, up to and including the edge at which that
                                setup leaves it, whichever of the two transferred
                                first.
setup_ready                     the skid buffer holds two setups, which happens
                                while the setup queue of the oldest setup's bank
                                (2 setups) is full; or the setup completion pool
                                (8 credits) holds no credit beyond those of the
                                setups already held.
s_axi_awready, s_axi_wready,    the channel's one-entry register holds a request
s_axi_arready                   that has not been performed (section 5.3).
==============================  ==================================================

A setup holds a credit of the setup completion pool from the time it leaves the skid
buffer until its bank has stored it. A setup that is answered with status empty or
busy holds its credit until its completion has transferred on the completion lane.
With cmpl_ready held at 0 the block therefore takes at most eight setups that are
answered empty or busy, and setup_ready then stays 0 until one of their completions
transfers. Completions of status sent use a pool of their own (section 6.1) and
never hold setup_ready low.

The two grant lanes are independent, since a lane that waits for its bank does not
hold up the other. When a full bank's grant queue frees one place and the oldest
grants of both lanes wait for it, the lanes take the place in turn, lane 0 first
each time both lanes start to wait for one bank. The grants of one lane to one
message are applied in the order of their transfers. The grants of the two lanes are
applied in any interleaving, whatever the edges at which they transferred. Section
4.3 makes the final granted offset and priority of a message independent of that
interleaving. The interleaving can still change when the message is next inserted
into the ranked list, and with it the timing of its descriptors and the priority
that they carry.

3 Lane formats
==============

Bit 0 is the least significant bit of every field. Offsets, lengths, keys and
credits are 24-bit byte counts, at most 16,777,215. A message ID selects bank
ID[3:0] and word ID[11:4] within the bank, so consecutive IDs fall in different
banks. Reserved input bits are ignored, and reserved output bits are 0.

3.1 Grant
---------

Each grant lane carries the 64-bit word below.

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
[11:0]   id            message ID
[35:12]  offset        granted offset, the byte count up to which the receiver
                       allows the message to send
[38:36]  priority      priority level
[46:39]  flow          flow of the message, compared with the stored flow
[63:47]  reserved
=======  ============  ==========================================================

3.2 Setup
---------

The setup lane carries the 128-bit word below.

========  ============  =========================================================
Bits      Field         Meaning
========  ============  =========================================================
[11:0]    id            message ID
[35:12]   length        message length in bytes
[51:36]   first_window  unscheduled bytes, which the message may send without
                        a grant
[59:52]   flow          flow of the message
[75:60]   handle        buffer handle, returned in the completion
[127:76]  reserved
========  ============  =========================================================

3.3 Completion
--------------

The completion lane carries the 32-bit word below.

========  ============  =========================================================
Bits      Field         Meaning
========  ============  =========================================================
[11:0]    id            message ID
[13:12]   status        0 sent, 1 empty, 2 busy (section 4.5), 3 is not used
[29:14]   handle        handle of the setup that this completion answers
[31:30]   reserved
========  ============  =========================================================

For status busy the handle is that of the refused setup, not that of the message
already set up under the ID.

3.4 Descriptor
--------------

The descriptor lane carries the 96-bit word below.

========  ============  =========================================================
Bits      Field         Meaning
========  ============  =========================================================
[11:0]    id            message ID
[35:12]   offset        byte offset of this chunk in the message
[48:36]   bytes         chunk length, 1 to 4096
[51:49]   priority      priority stored when the message was last inserted into
                        the ranked list
[59:52]   flow          flow stored at setup
[60]      last          1 when this chunk ends the message
[84:61]   remaining     bytes of the message left after this chunk (length minus
                        offset minus bytes)
[95:85]   sequence      count of descriptors modulo 2048, 0 for the first
                        descriptor after a core reset
========  ============  =========================================================

4 Message rules
===============

4.1 Message state
-----------------

A message ID is free until a setup stores a message under it, and it is free again
once the message's completion has been queued. A stored message has a length, a
first window, a flow and a handle from its setup, and a sent offset, a granted
offset and a priority that change in operation. The sent offset, granted offset and
priority start at 0.

The quantities below decide when a message sends and in which order.

==========  ================================================================
Quantity    Definition
==========  ================================================================
limit       min(max(granted, first_window), length)
eligible    the message is stored and limit > sent
key         length - sent, the remaining bytes, by which messages are ranked
credit      limit - sent, taken when the message is inserted into the ranked
            list and kept there until it is used up
==========  ================================================================

A message is listed from the time it becomes a candidate for the ranked list until
it leaves the list. It sends only up to its limit as the block knew it at its last
insertion.
The bytes of one message go out in offset order, starting at offset 0, contiguous,
with no gap and no overlap, and never past the limit.

4.2 Setup
---------

A setup for a free ID with a length above 0 stores the message, with sent, granted
and priority at 0. When its first window is above 0 the message is eligible at once
and starts to send without any grant. When its first window is 0 it waits for a
grant.

4.3 Grants
----------

A grant to a stored message whose flow equals the grant's flow raises the granted
offset to the larger of the stored value and the grant's offset. A smaller offset
leaves it unchanged. The priority follows the rule below, in which granted_old is
the stored granted offset before this grant.

==============================  ============================================
Grant offset                    New priority
==============================  ============================================
above granted_old               the grant's priority
equal to granted_old            the larger of the stored and the grant's
below granted_old               the stored priority, unchanged
==============================  ============================================

Because granted_old starts at 0, a grant with offset 0 takes the larger priority.
Under these rules the final granted offset and priority of a message do not depend
on the order in which its grants arrive (section 7).

After a grant, a message that is eligible and neither listed nor in the backlog
becomes a candidate for the ranked list. A grant to a message that is already listed
or in the backlog changes its stored state only (section 7).

4.4 Ranking and descriptors
---------------------------

The ranked list holds up to RANK_ENTRIES messages in ascending key order. Messages
with equal keys are kept in the order of insertion, the older one ahead. The head
of the list sends a chunk every cycle while the descriptor lane has room, of

   bytes = min(MAX_CHUNK, credit, key)

at offset sent, where MAX_CHUNK is the value in use (section 5.3). Its sent offset
then rises by bytes, and its key and credit fall by bytes. A candidate whose key is
smaller than the head's key after the current chunk takes the head's place, and the
head sends no more until it is first again. A message that comes into the list with
a key equal to a listed one goes behind it.

When the head's credit reaches 0 while its key is above 0, the message leaves the
list. The block reads its stored state again and, if new grants have raised its
limit above sent, inserts it again with the new credit. Otherwise it waits for a
grant.

Into a full list, a candidate whose key is smaller than the key of the last entry
is inserted and the last entry is evicted. A candidate whose key is equal to or
larger than the last entry's key is bounced. An evicted or bounced message goes to
the backlog, where it keeps its stored state, and is offered to the list again as
the list drains. It then competes like any candidate and may evict or bounce
again. While the list stays full the backlog is still offered at least one message
every 16 cycles, so a backlogged message with a small key gets back in.

The interleaving of messages at the descriptor lane depends on internal pipeline
timing, so it is not fixed. What is fixed is the per-message rule of section 4.1,
the order given in this section while no insert is in flight, and the bound of
section 6.1.

4.5 Completion
--------------

A message whose key reaches 0 has sent all its bytes. Its last descriptor carries
last = 1 and remaining = 0. Its completion (status sent, with the handle from its
setup) is returned on the completion lane only after that last descriptor has
transferred on the descriptor lane. The ID is free by the edge at which the
completion transfers.

The special cases are handled as below.

==================================  ============================================
Case                                Outcome
==================================  ============================================
Setup with length 0 for a free ID   Completion with status empty and the setup's
                                    handle, without storing a message. The ID
                                    stays free.
Setup for a stored ID (busy)        Refused. Completion with status busy and the
                                    refused setup's handle. The stored message
                                    is unchanged. SETUP_REJECTS counts it.
Grant to a free ID                  Dropped, with no other effect. GRANT_DROPS
                                    counts it.
Grant with a different flow         Dropped when its flow differs from the
                                    stored flow, with no other effect.
                                    GRANT_DROPS counts it.
Grant offset beyond the length      The offset is stored as given. The limit
                                    stops at the length.
First window beyond the length      The limit stops at the length.
==================================  ============================================

A busy setup with length 0 is refused as busy. Completions of different setups or
messages may come back in any order.

5 Registers
===========

5.1 Map
-------

The registers sit on axi_clk behind 12-bit byte addresses. Accesses are 32-bit and
word aligned, and address bits [1:0] are ignored. The register map is below.

=======  =============  ======  ==========  ===================================
Address  Name           Access  Reset       Contents
=======  =============  ======  ==========  ===================================
0x000    VERSION        RO      0x54580101  constant
0x004    CAPABILITY     RO      0x01001020  [7:0] RANK_ENTRIES, [15:8] 16 banks,
                                            [31:16] 256 messages a bank (value
                                            shown for RANK_ENTRIES = 32)
0x008    MAX_CHUNK      RW      0x00001000  [12:0] chunk size in bytes, 1 to
                                            4096
0x00C    STATUS         RO      0x00000000  [0] init_done, [1] chunk_pending,
                                            [2] backlog, [3] grant_held,
                                            [15:8] list count
0x010    GRANT_DROPS    RO      0x00000000  grants dropped
0x014    SETUP_REJECTS  RO      0x00000000  setups refused as busy
0x018    DESCRIPTORS    RO      0x00000000  descriptors transferred
0x01C    COMPLETIONS    RO      0x00000000  completions transferred, of any
                                            status
0x020    EVICTIONS      RO      0x00000000  list entries evicted
0x024    BOUNCES        RO      0x00000000  candidates bounced from a full list
0x028    SCRATCH        RW      0x00000000  32 bits with no effect
=======  =============  ======  ==========  ===================================

Bits not listed read as 0. STATUS[0] rises when the SRAM sweep after a core reset
ends (section 8). STATUS[1] is 1 while the written MAX_CHUNK value differs from the
value in use. STATUS[2] is 1 while any message is in the backlog. STATUS[3] is set
at any core_clk edge at which STATUS[0] is 1 and a grant lane is valid with its
ready at 0 (grant0_valid with grant0_ready low, or grant1_valid with grant1_ready
low), and it then stays 1 until core_rst_n clears it. The readies rise one edge
after STATUS[0], so a grant that waits at its lane through the sweep also sets
STATUS[3]. STATUS[15:8] is the number of valid list entries. The counters count
transfers at the ports and events in the list, and wrap at 2^32.

STATUS and the counters belong to the core_clk domain and are cleared by core_rst_n
only. A read samples them at the axi_clk edge at which the read is performed, so the
value returned lies between the values at the AR transfer and at the R transfer.
Events still in the pipeline when the read is performed are not yet counted. A
descriptor or completion is counted by a read performed two or more core_clk edges
after its transfer. MAX_CHUNK (the written value) and SCRATCH belong to the axi_clk
domain and are cleared by axi_rst_n only.

STATUS[3] and the VERSION value above are those of version 0x54580101. Release 1.0
reads VERSION as 0x54580100 and STATUS[3] as 0.

5.2 Responses
-------------

Each access is answered as below. OKAY is 0, SLVERR is 2 and DECERR is 3.

=================================  ========================  ========
Access                             Effect                    Response
=================================  ========================  ========
Read of a listed address           register value            OKAY
Read of any other address          RDATA 0                   DECERR
Write to SCRATCH                   bytes with WSTRB 1        OKAY
Write to MAX_CHUNK, legal value    written value updated     OKAY
Write to MAX_CHUNK, 0 or > 4096    no effect                 SLVERR
Write to an RO register            no effect                 SLVERR
Write to any other address         no effect                 DECERR
=================================  ========================  ========

The new MAX_CHUNK value is the 32-bit word made of the WDATA bytes whose WSTRB bit
is 1 and of the current written value's bytes elsewhere. It is legal when it lies
from 1 to 4096. A write with WSTRB 0 therefore leaves the value as it is and is
answered OKAY. A read of MAX_CHUNK returns the last legal written value.

5.3 Handshake and the value in use
----------------------------------

The write address and write data channels are accepted independently. Each is held
in a one-entry register, and awready and wready are 1 while their register is
empty. A write is performed at the first edge at which both are held and the B
queue has room. The read address is held likewise, and a read is performed at the
first edge at which it is held and the R queue has room. The queue has room at an
edge when it held at most one response before it. The B and R channels each
end in a 2-entry queue at the pins. Responses keep request order within each
channel.

The scheduler keeps its own copy of MAX_CHUNK, the value in use, which core_rst_n
sets to 4096. It takes up the written value only at an edge at which the ranked
list is empty and no insert is in the insert stage. So a written value reaches the
descriptors once the list drains, and all chunks sent between two times at which
the list is empty use one value.

6 Latency and rates
===================

6.1 Grant to descriptor
-----------------------

A grant transferred at the west pins at edge t gives its message's first descriptor
a transfer at the east pins at edge t + 11 when all the conditions below hold.

1. The message is stored, not listed and not in the backlog, and it has not just
   left the list (no write-back for it is in flight inside the block).
2. The grant's flow matches and its offset makes the message eligible.
3. Its bank has no other operation queued or in progress from t to t + 4, and no
   grant on the other lane reaches the bank at the same edge ahead of it.
4. No other candidate is in its row merge at t + 5 or reaches the insert stage at
   t + 6.
5. The list holds no message with a smaller or equal key, and fewer than
   RANK_ENTRIES - 1 messages.
6. When the first chunk is also the message's last, fewer than eight completions of
   status sent are waiting to transfer on the completion lane.
7. The descriptor lane is idle: no descriptor waits between the list head and the
   pins, and desc_ready is 1 up to edge t + 11.
8. No setup of its ID is between the setup pins and its bank's setup queue at t.

The eleven register stages below make the bound. Each stage's register loads at the
edge given.

=====  ======  ===================================================
Stage  Edge    Register
=====  ======  ===================================================
S1     t       grant skid buffer at the west pins
S2     t + 1   row-bus station
S3     t + 2   bank grant queue
S4     t + 3   SRAM A and B read
S5     t + 4   candidate register, SRAM A write
S6     t + 5   row merge station
S7     t + 6   insert register
S8     t + 7   list entry 0
S9     t + 8   transmit register
S10    t + 9   output station
S11    t + 10  output queue head, desc_valid rises
Out    t + 11  descriptor transfers at the east pins
=====  ======  ===================================================

Outside these conditions the descriptor comes later, with no bound given here. A
grant to a listed message, for instance, shows only after the entry's credit runs
out (section 7).

6.2 Sustained rates
-------------------

The rates below hold when messages are spread across the banks, as the
requirements state them. Spread traffic is the workload of the Transmit scheduler
specification, section 9.8. New messages take the 16 banks in turn, and each grant
lane draws its grants at random among the messages that can take one. The setup
lane carries only the setups of new messages, none empty or busy. Both rates then
hold in every 2,000 consecutive cycles of a window that opens once the list is full
and the workload has reached its counts of live messages and of messages that can
take a grant, at every RANK_ENTRIES value.

=======================  ======  ==================================================
Figure                   Rate    Condition
=======================  ======  ==================================================
Grants accepted          2.0     spread traffic, both grant lanes valid every cycle
Descriptors sent         1.0     spread traffic, desc_ready and cmpl_ready held at 1
=======================  ======  ==================================================

With random grant draws the every-window promise rests on the shares that spread
traffic gives each bank. The specification, section 12.2, computes from them a
chance of 2.5e-7 that a window of 10,000 cycles holds a grant lane, and none of the
800 spread windows of make rate-full may hold one. The rate runs check that the
spread stays within the bound of the specification, section 9.8.

Grant lanes do not wait on each other while the bank's grant queue has room for
both grants. Messages of one chunk still send one descriptor a cycle with spread
IDs, because the head leaves the list in the cycle in which it sends its last
chunk. Each then needs a completion of status sent, and these fill the completion
lane. Among such messages each completion of status empty or busy costs the
descriptor lane at most one cycle in which a message is ready to send. Its setup
also takes the place of a new message on the setup lane and holds a setup credit
until the completion transfers, so the list can run short of messages as well.

The one-chunk figures come from the workload of make rate-one-chunk. Every message
has a length drawn from 1 to 4,096 bytes and a first window equal to its length, so
it is eligible at its setup and leaves the list with one descriptor. A setup is
offered in every cycle, and new IDs take the 16 banks in turn (spread IDs) or are
drawn at random among the free IDs (random IDs). Before each window the list is
filled with desc_ready held at 0. The window of 10,000 cycles opens once the list
holds RANK_ENTRIES messages, with desc_ready and cmpl_ready at 1 and the grant lanes
idle, and a run measures four windows. In the mixed run 2% of the setups are empty
(length 0 for a new free ID) and 2% are busy. Each busy setup names one of 16
messages, one in each bank, that were stored with a first window of 0 before the
fill and are granted only after the window. With spread IDs at 32 entries the
descriptor lane idled 1.83 cycles for each empty or busy completion (make
rate-full on release 1.7's RTL, Sign-off of release 1.7, section 6). Offered to a block whose list is
not filled first, the list never fills and these figures do not apply.

The rates are not promised when the stored IDs are placed at random over the
banks. One bank then can hold a larger share of the messages that can take a
grant than its engine serves at one operation every two cycles, and its 16 grant
credits run out. The lane whose oldest grant is for that bank waits with its ready
at 0, and the grant is accepted later, so none is lost. STATUS[3] records only that
a lane waited at some edge since the last core reset, a wait through the SRAM sweep
included, and gives no count, time or lane. The lane-cycles held are seen only at
the ports. The table below gives the characterized figures for random IDs. They
are measurements and a model result, not limits.

=====================================  ============  =================================
Figure                                 Value         Source
=====================================  ============  =================================
Grants accepted a cycle, long-run      1.999996      34 lane-cycles held in 8,000,000
                                                     cycles (1)
Windows of 10,000 cycles that held a   2 of 800      one at 32 and one at 160 entries
lane                                                 (1)
Windows that hold a lane, expected     1.8e-3 each,  grant queue chain of the Transmit
                                       1.43 of 800   scheduler specification, section
                                                     12.2
Lane-cycles held in a held window      32 and 2      at 32 and 160 entries (1)
Descriptors a cycle, one-chunk         0.905, 0.917  at 32 and 160 entries, random
messages                                             IDs, the one-chunk workload
                                                     above (2)
=====================================  ============  =================================

(1) The workload of the Transmit scheduler specification, section 9.8, with random
IDs, seeds 1 to 200 at 32, 48, 128 and 160 entries (make rate-full on release 1.7's
RTL, Sign-off of release 1.7, section 6). make rate-full fails when more than 5 of these 800 windows
hold a lane, the 99% bound of a Poisson count whose mean is the chain's 1.43.

(2) make rate-full on release 1.7's RTL, as (1). New messages then come at
random over the banks, and the setup lane carries fewer than one setup a cycle
(specification, section 12.3), so the list runs short.

7 Requests that meet
====================

Where two requests can meet on one address, message, bank or register, the outcome
is given below, or the order is stated to be free.

====================================  ==========================================
Requests                              Outcome
====================================  ==========================================
Grants on the two lanes               Applied in any interleaving, also when
                                      they transferred at different edges
                                      (section 2.2). Grants of one lane to one
                                      message are applied in transfer order.
Both grant lanes to one bank          When both reach the bank at one edge,
                                      lane 0's grant is applied first. Neither
                                      lane waits for the other while the bank's
                                      grant queue has room for both. When the
                                      queue has room for one grant and both
                                      lanes' oldest grants wait for it, the
                                      lanes take the place in turn, lane 0
                                      first each time both start to wait.
Grants to one message                 In any order, on one lane or two, the
                                      final granted offset is the largest offset
                                      and the priority follows section 4.3, so
                                      grants commute. The bytes sent are the
                                      same, and only their timing may differ.
Grant to a listed message             Only the stored granted offset and
                                      priority change. The list entry keeps the
                                      credit and priority of its insertion. When
                                      that credit runs out with bytes left, the
                                      message leaves the list and is inserted
                                      again with the new credit and priority.
Grant as its message leaves the list  The bank takes the grant and the return
                                      from the list one after the other. In
                                      either order, a message with bytes left
                                      under the new limit is inserted again
                                      with the credit of that limit.
Grant to a backlogged message         Only the stored state changes. The message
                                      is inserted again from the backlog with
                                      the credit of its limit at that time.
Grant and completion of its message   The order is free. The grant is either
                                      dropped and counted in GRANT_DROPS or
                                      applied, and it causes no descriptor.
Grant and setup of its ID             A grant that transfers at a later edge
                                      than a setup of its ID is applied after
                                      that setup. At one edge the order is
                                      free. A grant that transfers at an
                                      earlier edge is applied before or after
                                      the setup (section 9).
Setup for a stored ID                 Refused with status busy. The stored
                                      message is unchanged.
Setup and completion of its ID        The order is free, so the setup is either
                                      refused as busy or stored. The host rule
                                      of section 9 avoids the case.
Insert and head update in one cycle   One shift pattern. The candidate is
                                      compared with the head's key after this
                                      cycle's chunk. A head that the candidate
                                      displaces moves to entry 1 with its key,
                                      credit and offset after the chunk. Equal
                                      keys go behind the older entry.
Insert into a full list               With a key below the last entry's, the
                                      last entry is evicted and counted in
                                      EVICTIONS. Otherwise the candidate is
                                      bounced and counted in BOUNCES.
MAX_CHUNK write and value in use      The written value reads back at once. The
                                      value in use follows it only at an edge at
                                      which the list and the insert stage are
                                      empty. Until then chunks use the old
                                      value, and STATUS[1] is 1 while the two
                                      values differ.
AXI write and core counter update     STATUS and the counters are read-only. A
                                      write to them has no effect and is
                                      answered SLVERR, and the count goes on.
AXI read and write in one cycle       When both are performed at one axi_clk
                                      edge, the write takes effect first and
                                      the read returns the new value.
AXI read and write channels           No order holds between the channels
                                      beyond the rule above. A master that needs
                                      a read to see its write waits for the
                                      write's B response before it issues the
                                      read.
Responses within a channel            B responses come back in AW order and R
                                      responses in AR order.
Completions of two setups or          The order is free.
messages
====================================  ==========================================

8 Resets
========

8.1 Entry
---------

Both resets are active low and synchronous to their own clocks. For either reset,
let e0 be the first edge of its clock at which the reset is sampled low, and e1 and
e2 the next two edges of that clock. Then:

* Transfers can still happen at e0 and e1. They belong to the time before the reset
  and are discarded with the state.
* From e1 on, the readies and valids of the domain's ports are 0. For core_rst_n
  these are grant0_ready, grant1_ready, setup_ready, desc_valid and cmpl_valid. For
  axi_rst_n they are s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and
  s_axi_rvalid.
* At e2 the logic behind the ports is cleared. No transfer happens on the domain's
  ports from e2 until the reset has been released, as section 8.2 gives.

A reset must be held low for at least the length below. The two resets may be
asserted and released in any order and at any core_clk edge, and axi_rst_n changes
only at axi_clk edges.

===========  ================================================
Reset        Minimum length
===========  ================================================
core_rst_n   8 core_clk cycles
axi_rst_n    4 axi_clk cycles (8 core_clk cycles)
===========  ================================================

These lengths cover the two reset stages, the clock gates, whose enables include
the reset, and the credit returns in flight. After a reset of at least this length
the block behaves the same from any start state, random register and SRAM contents
included.

8.2 Release
-----------

Let r0 be the first edge at which the reset is sampled high again.

After core_rst_n is released, each bank writes all 256 words of both its SRAMs to
zero. Let s be the core_clk edge at which STATUS[0] rises when the sweep ends, at
least 256 cycles after r0. grant0_ready, grant1_ready and setup_ready are 1 from
edge s + 1, no later than r0 + 300, so a transfer can happen from s + 2. desc_valid
and cmpl_valid stay 0 until there is something to send.

After axi_rst_n is released, s_axi_awready, s_axi_wready and s_axi_arready are 1
from the second axi_clk edge after r0, so a request can transfer from the third.
s_axi_bvalid and s_axi_rvalid stay 0 until a response is due.

The first transfer that a port accepts after its reset, in the first cycle in which
its ready is 1, is processed like any other.

8.3 One domain alone
--------------------

A reset of one clock domain alone has the effects below.

===========  ===================================================================
Reset        Effect
===========  ===================================================================
core_rst_n   All stored messages, grants, setups, list entries, queued
             descriptors and completions are discarded, as are STATUS and the
             counters. Messages set up before the reset are lost and return no
             completion.
             The MAX_CHUNK value in use returns to 4096 and then follows the
             written value (section 5.3). The AXI slave keeps working. A read
             performed at e2 returns the value from before the clear, and
             later reads return 0 until the sweep ends.
             MAX_CHUNK and SCRATCH keep their written values.
axi_rst_n    The held AW, W and AR requests and the queued B and R responses are
             discarded. The written MAX_CHUNK returns to 4096 and SCRATCH to 0.
             The scheduler keeps running and takes up 4096 under the rule of
             section 5.3. A MAX_CHUNK write performed before e2 may already have
             been taken into use, and then stays in use until the list next
             empties.
===========  ===================================================================

After a core reset alone, grants that still arrive for IDs of the discarded
messages find free IDs and are dropped and counted.

9 Host rules
============

An ID is free again at the edge at which the completion of status sent of its
message transfers, and a setup for it may transfer at that edge or any later one. A
zero-length setup leaves its ID free, so the ID needs no wait after a completion of
status empty. A setup refused as busy leaves the stored message in place, so the
host must not treat a busy completion as the end of that message.

A grant that transfers before a setup of its ID can be applied after it (section 7),
since a grant can wait inside the block behind other work of its bank, with no bound
given here. A grant for the old message that is still inside the block when the new
setup is stored is applied to the new message if its flow matches, and raises its
granted offset. The host must therefore set an ID up again only after its completion
has transferred and the receive pipeline has stopped sending grants for the old
message. A reused ID should also get a flow other than the old message's, so that a
grant for the old message that was still inside the block is dropped and counted in
GRANT_DROPS.

Grants for a message are meant to follow its setup. A grant that transfers at a
later edge than a setup of its ID is applied after that setup. At one edge the
order is free.
