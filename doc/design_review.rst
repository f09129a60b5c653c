=============
Design review
=============

The table below lists each case that was worked through the design of tx_sched and
shown to break it, with its severity, the fix or the reason for none, and the test
or run that covers it. Rows R1 to R19 were found before any RTL was written, rows C1
to C6 on the design with those fixes in, and rows D1 to D19 on the later rework of
the flow control and the surviving mutant, and rows E1 to E5 on the STATUS[3] change
of release 1.1 and its ECO flow, rows F1 to F5 on the area recovery of release 1.2
(Specification, section 11), and rows G1 to G3 on the rate fix of release 1.3
(Specification, sections 4 to 6 and 12), and rows H1 to H10 on the restated rate
promise of release 1.4 (Interface specification, section 6.2, and Specification,
sections 9.8 and 12), and rows I1 to I4 on the SRAM clock gates and power plan of
release 1.5 (Specification, sections 7.4 and 9.7), and rows J1 to J9 on the timing
plan of the 1.25 GHz grade of release 1.6 (Specification, sections 7.1 and 9.1 to
9.5), and rows K1 to K9 on the order of grants after setups and the sharing of a
full bank between the grant lanes in release 1.7 (Specification, sections 4 and 6,
and Interface specification, sections 2.2, 6.1, 7 and 9). The review of release 1.7
recomputed the stage counts of both paths and found the order sound for a setup that
waits for a setup-queue credit or behind a setup of another bank, for setups
answered empty or busy, for a zero-length setup followed by a setup of the same ID,
for grants queued before the setup, for a full grant queue and for a core reset in
mid-traffic. It found no unbounded wait and no deadlock, the spread-traffic rates
and the grant-to-descriptor stages unchanged, and the new intake path at about 650
ps against 738 ps. It read the documents only, not the RTL or the testbench. The
review of release 1.6 found sound the arithmetic of the cycle, port, AXI4-Lite and
latency budgets, hold at FF after SLVT swaps (+29.8 ps or more on every endpoint
under +10 ps of setup), the power estimate (about 155 mW against 180 mW) and the IR
drop; it timed hold at FF alone and ran no simulation. The review of release 1.5
walked each kind of bank operation through the enables (grant, fresh, busy and empty
setup, pop, evict, bounce, complete, resend, probe and sweep), and found SRAM A's
enable equal to its ce_in and SRAM B's covering its ce_in, with extra edges only at
the write edge of a busy or empty setup. It also found sound the start from a random
or unknown state, scan shift, the gates' own enable checks, and the power arithmetic
(101.15 mW of clock-pin energy, 159.5 mW expected). It did not check equivalence
with resized gates, placed delays or the hold cell figure. That review also worked
through each reset alone, the STATUS read across axi_clk (timed at one core_clk
period, +370 ps at the slow corner), the splice of the new flop into its scan chain
and the timing of the new paths, and found them sound. The review of release 1.2
walked both backlog lists between operations in the bank bench over 10 seeds (every
backlogged word on exactly one list, no cycle), and found the probe accounting, the
swap, core reset with backlog, stale link bits after a setup and the IDs that leave
the bank sound. The review of release 1.3 worked a one-chunk message from its final
pop to the return of its completion credit, edge by edge, and found the completion
formed two edges after the last descriptor with that descriptor's handle, the handle
queue and the store held within their depths by the two pools, and the pool of 8
carrying one final pop a cycle. It also found sound the setup for a reused ID at the
edge of the completion's transfer (the COMPLETE is queued four edges before the
setup, and no setup passes a write-back), the write-back credit reserved at the
final pop, the one-cycle COMPLETE beside the backlog lists, since a listed word is
never backlogged, the bank's completion register under zero-length setups, a core
reset with completions in flight, MAX_CHUNK adoption and the eleven stages of the
grant-to-descriptor path, which the handle passes without a stage of its own. Tests
are runs of the testbench, named as in the Specification, section 10.1. Layout items
are covered by the layout run records in runs/. Where a case is not yet fully
covered, the row says what is open and why.

=====  ======================================  ===========  ======================================  ======================================
Item   Failing case                            Severity     Fix, or reason for none                 Covered by
=====  ======================================  ===========  ======================================  ======================================
R1     With the output register following      high         Each incoming ready drives only its     backpressure (random and patterned
       last cycle's desc_ready (1, 1, 0, 1,                 output queue's load enable and read     readies on all four output lanes, no
       1), one descriptor is lost and the                   pointer, and a registered copy of each  loss or duplicate), workload (1.0
       next sent twice. With ready held high                transfer returns the credits.           descriptors a cycle)
       a lane duplicates every beat or falls
       to 0.5 a cycle.
R2     The head (key 10,000) sends 4,096       high         Entry 0 compares the new key with its   sort (an insert beside a sending head
       while a key of 8,000 is inserted                     key after this cycle's chunk, and a     at six spacings, order and edges
       against its old key. A second insert a               displaced head moves to entry 1 with    checked), and per-message accounting
       cycle later loses the head with listed               its updated fields.                     in every run
       set and lists one message twice.
R3     With a credit of one chunk the head     high         A registered last-chunk flag in each    sort (one-chunk credits back to back,
       sends, then pops a cycle later, and                  entry, and a pop in the cycle of the    each descriptor at its predicted edge)
       the lane carries 0.5 descriptors a                   last chunk.
       cycle.
R4     From a random start with core_rst_n     high         Every clock gate's enable includes its  core_reset, both_resets (a core reset
       held, the list-entry clock gate stays                domain's reset.                         with nothing set up leaves the lanes
       closed, and entry 0 keeps a random                                                           quiet), make reset-xcheck (four-state
       valid entry that sends after the                                                             RTL from unknown state), gate-level
       sweep.                                                                                       runs of the sign-off command from
                                                                                                    random starts.
R5     The core is 322.3 um wide at 66% but a  high         The die is 2:1 with the core inside     make check-floorplan (core margins,
       row of eight banks needs 323.5 um, and               it, the bank channel width is derived   macro rows, channels), and the die
       a 2:1 core with a 2 um margin gives a                from the core width, and the row fit    aspect of 2.000 (Floorplan document,
       die ratio of 1.976.                                  is checked before the outline is        section 2)
                                                            frozen.
R6     Taking the insert's credit wait from    medium-high  The wait is decided from registered     placed and routed timing at the slow
       the tail compare gives 945 ps, 992 ps                state and registered with the key at    corner (layout run records in runs/).
       derated, against 826 ps.                             S7, about 714 ps derated.               Open: the insert paths are not yet
                                                                                                    reported by name.
R7     Under a full list a 1,500-byte          medium-high  An 8-entry deferred queue per bank,     workload (a 1,500-byte unscheduled
       unscheduled message finds its bank's                 re-sent ahead of new grants as          message set up under saturation must
       candidate queue full, goes to the                    ordinary candidates. Backlog only for   send within 500 cycles)
       backlog and waits behind 128 larger                  evicted and bounced messages and
       messages.                                            deferred-queue overflow.
R8     A sequential SRAM scan re-admits too    medium       A 256-bit backlog bitmap per bank with  full_list (drain of a full list with
       slowly. A burst of 64 setups drained                 find-first, reporting every set and     backlog, rate printed). Open: the rate
       at 0.39 descriptors a cycle at 32                    clear to the refill unit.               has no bound in the run.
       entries (rough queue model).
R9     With one free place, refill admits a    medium       A re-admitted message competes like     full_list (Case 3, re-admission
       message while a grant candidate takes                any candidate and may evict or bounce.  against a flood of larger candidates),
       the place first, so the rule that re-                                                        contention
       admission never evicts cannot hold.
R10    Lane 1 waiting on a same-bank           medium       Both lanes write one bank's grant       workload (fails below 1.99 grants a
       collision with random IDs gives 1.937                queue in the same cycle, lane 0 ahead,  cycle, 8 seeds of 10,000 cycles, no
       grants a cycle.                                      and the queue holds 16 (D11).           lane held), make workload-sizes
R11    A port accepts a transfer at the edge   medium       The port registers are cleared from a   core_reset, axi_reset, both_resets
       at which its logic enters reset and                  reset tap one stage ahead of the logic  (each reset in every phase of a
       loses it: a grant, a setup with no                   and released last, after the sweep for  transfer, with accesses waiting for
       completion, or an AXI write with no B                grant and setup.                        the first cycle after it)
       response.
R12    MAX_CHUNK at 0 makes every chunk        medium       Range 1 to 4096 with illegal writes     errors (writes of 0, above 4096 and by
       empty, and a change from 4096 to 1024                answered SLVERR, reset value 4096, and  strobes, a change while listed),
       under a flagged last chunk completes a               a new value taken up only with the      registers, axi_reset and both_resets
       message with 1,976 bytes unsent.                     list empty.                             (MAX_CHUNK written in traffic)
R13    A zero-length setup is never eligible   medium       A zero-length setup for a free ID is    errors (zero-length and busy setups
       and its ID is lost, and a busy-ID                    answered with a completion of status    with cmpl_ready held low, a setup
       refusal with the completion queue full               empty, and completions made by a bank   waiting at the port while the setup
       stalls the bank.                                     use a credit pool held by the setup     pool is used up)
                                                            intake.
R14    About 630 wires cross the busiest cut,  medium       Long horizontal segments run on M6      the bus plan (wires, layers and slack
       where a 10 um street has 156 M6 and                  over the macro rows, the street keeps   of each bus from a routed database),
       208 M4 tracks.                                       stations, repeaters and drops, and the  and the routed layout's congestion
                                                            bus plan allots the tracks.             (layout run records in runs/), from
                                                                                                    route-3, the layout of the first whole
                                                                                                    sign-off run.
R15    The locked cell figure of 160,000,      medium       None. The ceiling is twice the planned  make synth: 130,576 cells at 32
       with the size check's factor of 1.5,                 size because synthesis settings alone   entries, 1.6 times the plan, a miss
       lets a 240,000-cell netlist pass.                    move the count by half. The planned     against the requirements
                                                            size stays 80,000, and RANK_ENTRIES is  (Specification, section 9.6)
                                                            set from the first synthesis to come
                                                            nearest it.
R16    Same-cycle grants of 40,000 at          low          The priority is written only by a       errors (grant pairs with the lanes
       priority 2 and 36,000 at priority 5                  grant whose offset is not below the     swapped, in one cycle and ten cycles
       give a result that depends on which                  stored one (see C6).                    apart), workload (random grants on
       lane carries which.                                                                          both lanes)
R17    A grant to a message whose write-back   low          The condition names a message that is   latency on the RTL, and on the routed
       is in flight gives t + 13, which the                 not listed and has no write-back in     netlist in the sign-off command's
       11-cycle condition did not exclude.                  flight, with its bank and the           gate-level runs.
                                                            descriptor lane idle.
R18    The buffer handle and the grant's flow  low          The handle returns in the completion,   errors (flow mismatch dropped and
       had no consumer.                                     and a grant whose flow differs from     counted), and the handle of every
                                                            the stored flow is dropped and          completion in every run
                                                            counted.
R19    Refill probes at the lowest priority    low          Probes keep at least one bank           full_list (a grant flood into one bank
       never run under a grant flood into one               operation in eight.                     with 20 backlogged messages),
       bank.                                                                                        contention (two banks flooded at once;
                                                                                                    each bank flooded, its last backlogged
                                                                                                    messages 16 cycles apart)
C1     Back-to-back inserts into a full list   high         Near a full list, an insert goes on     full_list (60 back-to-back evictions
       evict into one bank while its                        only while the banks of the last two    of one bank's tails), contention (pop
       registered write-back credit still                   entries, the S7 entry and the           and completion write-backs at one
       counts credits taken the cycle before,               candidate each show at least 2          edge)
       and its write-back queue overflows.                  registered credits, and waits
                                                            otherwise. A pop and an eviction or
                                                            bounce never share a cycle, so at most
                                                            one credit is taken a cycle, and the
                                                            write-back queue of 8 a bank does not
                                                            overflow (D1 to D5).
C2     With desc_ready low, a message's        high         The transmit unit sends the completion  backpressure (desc_ready low with
       completion can leave while its last                  write-back only after the last          cmpl_ready high)
       descriptor still waits at the east                   descriptor transfers, on credits
       pins, so the host may free the buffer                reserved at the final pop.
       too early.
C3     Backlogged short messages are offered   medium       Refill also probes a full list at       full_list (a backlogged short message
       only into free places, which a                       least once every 16 cycles, with a      under a full list, bound 1,500 cycles)
       sustained load never leaves, so they                 rotating find-first in each bank.
       starve.
C4     A MAX_CHUNK change in the cycle in      medium       The new value is taken up only with     errors (MAX_CHUNK written from 6
       which an insert enters an empty list                 the list empty and no insert in S7.     cycles before to 8 after an insert
       leaves the new entry with a last-chunk                                                       into the empty list), and the port
       flag from the old value.                                                                     assertion on descriptor bytes in every
                                                                                                    run
C5     The M6 tracks counted over a macro row  medium       The M6 supply straps are subtracted     track budget (Floorplan document,
       include those under the supply straps,               first, at most 75% of the remaining     section 7), and the routed layout's
       and a row filled to the last track                   tracks over a macro row are filled,     congestion (layout run records in
       does not route.                                      and the rest of the wires go on M6      runs/), and the M6 wires over the rows
                                                            over the streets and the band.          in the bus plan of route-3, the
                                                                                                    layout of the first whole sign-off
                                                                                                    run.
C6     Two grants with equal offsets and       low          A grant with an equal offset keeps the  errors (equal offsets and different
       different priorities leave the                       larger priority, a higher offset        priorities in both lane orders)
       priority of whichever comes last, so                 writes its own, and a lower one leaves
       grants do not commute.                               it.
=====  ======================================  ===========  ======================================  ======================================

The rows below were found on the reworked grant and write-back queues, the
completion store and the list size of 32, by cases worked through the
requirements, the Specification and the RTL before the change landed. No case
broke the design. Each "holds" was shown where a test could show it, on a
scratch copy of the RTL with the mechanism removed by hand, and such copies
are not kept.

=====  ======================================  ===========  ======================================  ======================================
Item   Failing case                            Severity     Fix, or reason for none                 Covered by
=====  ======================================  ===========  ======================================  ======================================
D1     Full list of 32 with one-chunk bank 0   high, holds  The insert waits unless the banks       full_list, Case 5, tails in bank 0
       messages at the head. A pop takes bank               involved show 2 credits. With a
       0's last registered write-back credit                threshold of 1 (scratch copy of the
       in cycle A while the S7 candidate is                 RTL) the count went 1, 0, 15 and the
       decided, and in A+1 an eviction of a                 drain hung.
       bank 0 tail takes a credit from 0: the
       count wraps to 15 and the write-back
       queue overflows.
D2     As D1, with the tails alternating       high, holds  The check of the next-to-last entry.    full_list, Case 5, tails alternating
       between bank 15 (last) and bank 0. The               Removed in a scratch copy, the run
       S7 candidate evicts the bank 15 tail                 sent a completion for an ID that was
       and the next one evicts the bank 0                   not set up.
       entry before it, which has no credit.
D3     A bank 0 newcomer takes the place that  high, holds  The check of the entry in S7. Removed   full_list, Case 5, falling keys
       a bank 0 pop freed and becomes the                   in a scratch copy, the run sent a
       tail, and a smaller key evicts it in                 completion for an ID that was not set
       the next cycle, after the pop took                   up.
       bank 0's credit.
D4     The candidate bounces into its own      high, holds  The check of the candidate's bank.      full_list, D4 (bank 0 left with one
       bank one cycle after a head pop took                 With it removed in a scratch copy,      credit or none by the pop, candidate
       that bank's next-to-last credit.                     full_list failed in D4 with 8 bank 0    taken from two cycles before to two
                                                            messages never completed, and the case  after it)
                                                            run alone at the cycle of the pop also
                                                            sent a completion for an ID that was
                                                            not set up.
D5     Write-back queue of 8 against 8         medium,      The credits bound the queue. CREDIT_W   contention, write-back queue full
       credits, with the list's credit         holds        is fixed at 4, not derived from the     (each bank)
       counters 4 bits wide (CREDIT_W) and                  depth. The case fills the queue of
       the bank's count 4 bits.                             every bank to 8 (seen with a probe in
                                                            a copy of the testbench). With 9
                                                            credits in a scratch copy, contention
                                                            failed with 4 bank 0 messages never
                                                            completed.
D6     The list waits on a bank's credit       high, holds  The merge writes into the store         full_list, Case 5 (the head waits on
       while that bank's write-back head is a               without a condition and the store       bank 0 and drains), backpressure
       completion waiting for its completion                holds both pools (16), so the register  (completion store full)
       register.                                            always empties and credits return.
D7     A pop and an eviction in one cycle.     high, holds  An insert meeting a pop takes the       full_list, Case 5, contention (write-
                                                            freed place and evicts nothing.         back slots)
D8     A probe selected just after a write     medium,      Probes wait until both find-first       contention (probe share), full_list
       changed the backlog bitmap reads a      holds        steps have seen every change. A stale
       stale find-first result.                             index would only waste a probe, since
                                                            the probe acts on SRAM A's backlog
                                                            flag. Not visible at the ports: a copy
                                                            without the settle stage passes.
D9     The rotating find-first restarts at     medium,      The start is strictly after the last    contention (refill under a grant
       the last re-admitted index and starves  holds        re-admitted index. With the start at    flood), workload, full_list
       the words after it.                                  that index (scratch copy) contention
                                                            fails: 4 of 8 backlogged messages sent
                                                            under a grant flood.
D10    The refill unit probes a bank on a      low, holds   A probe that finds nothing returns      full_list drain, contention
       stale backlog flag after its last                    probe_done, so nothing hangs.
       backlogged word was re-admitted.
D11    Grant queue of 16 with the intake's     high, holds  Lane 1 needs 2 credits behind lane 0    workload, contention, sort
       credits (5 bits), pointers wrapping at               into the same bank. A copy needing 1
       16, both lanes into one bank with 2                  fails seven runs, and one with 17
       and with 1 credit left.                              credits fails the workload run on a
                                                            drop counter.
D12    Completion store full: 8 sent and 8     high, holds  The store holds both pools. With a      backpressure (completion store full)
       empty completions with cmpl_ready low,               store of 8 (scratch copy) the run saw
       then cmpl_ready toggling every cycle.                a completion that the model did not
                                                            expect.
D13    cmpl_ready reaches only the output      low, holds   The Specification, section 3, still     backpressure, errors
       register's load, its valid and the                   said that cmpl_ready drives the
       store's read pointer, and registered                 store's write enable and count. The
       credit copies.                                       sentence was removed.
D14    The completion store's pointers need a  low, holds   Holds at 16. Every run checks at time   every run (store depth at time 0)
       power-of-two depth: 6 credits a pool                 0 that CMPL_QUEUE is a power of two.
       would give 12 slots indexed by 4 bits.               With CMPL_POOL at 6 in a scratch copy,
                                                            every run printed BENCH FAIL on that
                                                            check, and without the check ten of
                                                            the eleven runs failed on completions
                                                            for IDs that were not set up.
D15    A core reset in mid-traffic with        medium,      The port reset tap clears cmpl_valid    core_reset, both_resets
       completions in the store.               holds        an edge before the store's pointers
                                                            clear. Not checked that the store held
                                                            entries at each reset edge.
D16    RANK_ENTRIES of 32: near-full from a    medium,      Seeds 1 to 40 and new IDs at random     workload, make workload-sizes
       count of 31, the 8-bit count, the       holds        over the banks gave 2.00000 grants and
       refill's free places.                                1.00000 descriptors a cycle with no
                                                            lane held.
D17    The documents still gave RANK_ENTRIES   medium       Specification sections 1 and 9.6 and    registers (accepts any legal size, so
       as 48 and CAPABILITY as 0x01001030,                  the Interface specification (section    it does not pin the value)
       against 0x01001020 in the RTL.                       1, CAPABILITY) now give 32.
D18    Other text kept the old depths: the     low          Updated to 16 and 8 and to the          none
       grant ready row (8 grants), rows R10                 workload of section 9.8.
       and C1, and the workload run's
       description.
D19    The init sweep's write data to SRAM B   low          None needed. A B word is used only      make proof-sweep, all 16 banks at
       with bit 27 (first window bit 3)                     with its A word's valid set, which      commit ff67a9c, k-induction: every
       inverted or stuck at 1 survives every                only a setup sets, and that setup       bank output equal in every cycle with
       testbench run (mutant 29 of the sign-                writes B at the same edge. Two bank     a free first window. make selftest-
       off draw), and no run shows whether                  paths bypass the rule and are closed    proof-sweep fails for a sweep that
       any output depends on the sweep's B                  by reading only: the candidate while    skips A and for a free handle. Open:
       data.                                                cand_valid is low, which the row merge  the two paths read only.
                                                            ignores, and the handle of a COMPLETE
                                                            write-back, sent only for listed
                                                            messages.
E1     The functional ECO's difference by      medium       Three further draws (seeds 2 to 4)      eco_diff.py with --seed 52 lists all
       random simulation misses a change that               look for changed endpoints only. The    5 endpoints (r_spare_data[0] found by
       few inputs reach: r_spare_data[0]                    ECO result is proved equal to the       seed 2); equiv of the functional ECO
       (a VERSION read into the spare entry)                changed RTL's netlist by the sign-off   (Engineering change runs, section 2)
       showed no difference in 14 of 400                    equivalence check, which the patch
       seeds, and the patch check still                     check does not replace.
       passed.
E2     A second metal-only ECO on the 1.1      medium       A spare is free only while every        A second patch on the 1.1 database
       database took spare_g27_aoi22_0, which               input is on its group's tie net and     left all 30 used spares alone and took
       already drives the grant_held term,                  its output is open; a touched net with  spare_g14_aoi22_0 and spare_g27_flop0
       and left that net with no driver.                    loads must have one driver, else the    (Engineering change runs, section 3)
                                                            stage stops.
E3     The scan trace counted a spare flop as  low          A spare flop is unused only with every  make selftest-scan-trace: a netlist
       unused when its name and clock net                   input on its tie net and its output     with a used spare flop off its chain
       began with spare\_, so a used flop                   open.                                   must fail ("1 scan flops on no
       taken off its chain still passed.                                                            chain"), its unused twin must pass
E4     Nothing bounds how far an ECO gate      low          The metal-only ECO pairs gates and      make selftest-eco-reach (a spare
       lands from the logic it joins: six                   spares nearest first and stops when a   118.9 um away must stop the stage);
       gates of the 1.1 patch are 25.7 to                   used spare joins a pin beyond 95 um,    the 1.1 gate list on the 1.1 base
       34.1 um from their anchors, and a                    the wire that a new path can afford     passed at 90.9 um, and stopped with
       group holds one AO22, one AND2 and                   (Floorplan, section 13).                the limit set to 60 um
       two NAND2.
E5     A grant that waits at its lane through  low          None: the bit follows its definition,   core_reset, both_resets (the model
       the SRAM sweep sets STATUS[3] one edge               since the readies rise one edge after   expects the bit after a waiting
       after init_done rises, because the                   init_done. The Interface                grant); registers (0 after traffic
       readies rise an edge later. After a                  specification states it.                with no hold)
       reset with traffic waiting, the bit
       reads 1.
F1     The sweep-data proof failed at step 0   medium       The heads are packed registers. The     make proof-sweep, make selftest-proof-
       on the release 1.2 bank: the two list                preparation stops on any memory left    sweep
       heads were register arrays, which the                in the bank, and the self-test must
       proof's preparation kept as memories,                fail on the assertion that each bad
       and the bank merge shares plain                      input breaks (swept\_ for a sweep that
       registers only, so its two banks                     skips A, same_cmpl for a free handle).
       started apart. Both bad inputs of its
       self-test failed on the same check and
       passed.
F2     No test bounded the backlog round: a    medium       A bank bench of that case               make bench-bank; make selftest-bench-
       bank whose lists never swap (one                     (bank_round_tb): the first message      bank builds the bank with the swap
       stack, newest first) passed the bank                 must be re-admitted within 31 probes.   removed and must fail
       bench and the 11 runs, but never re-                 It was re-admitted after 21.
       admitted a message pushed before 20
       others while every re-admitted message
       bounced (1,250 probes).
F3     The outline of release 1.2 was set      medium       The floorplan document derives the      make check-floorplan (core area,
       without a derivation in the floorplan                outline from the recovered netlist      utilization); runs/outline_01.rst
       document, which still gave release                   (section 2) and states the departure
       1.1's figures. It starts at 73.1%                    from 66%: the die target of 60,142 um2
       utilization, not the specification's                 fixes the outline, and the netlist
       66%, and placed at 74.8% against the                 fills it at 73.1%.
       floorplan check's 75%.
F4     Section 11 gave 4,384 flops saved by    low          Figures corrected, and the counting     make area-report
       the lists, against 4,368 (273 a bank,                stated.
       since the list choice adds one flop),
       and its cell counts left out the SRAMs
       that sections 1 and 9.6 count.
F5     Section 11 named only the link select   low          Sections 9.2 and 11.2 state the path.   make worst-paths in the release run
       as a new path, but the list heads load               The layout meets it.
       from the update logic at the write
       edge, which puts them on the bank's
       read-to-write path (-8.2 ps in the
       synthesis estimate).
G1     A bank under a steady grant flood       medium       Write-backs get a share under rule 2:   bank_order_tb (make bench-bank): a
       keeps 12 or more grants queued, so                   after three grants taken by rule 2      pop write-back under a 2,000-cycle
       rule 2 of the operation order                        while a write-back waits, the write-    flood is taken after 7 cycles, bound
       (Specification, section 4) holds while               back goes next (commit 2f719dc).        64, and the share is checked at every
       fewer than 6 write-backs wait. A pop                                                         select; make selftest-bench-bank
       write-back that arrives then, with no                                                        rejects a bank without the share.
       setup and no further write-back for                                                          Before the fix the pop waited all
       the bank, is taken only when the flood                                                       2,000 cycles.
       ends. The popped message sends nothing
       meanwhile, although grants raise its
       limit, and deferred re-sends wait
       likewise. Grants to free IDs or with a
       wrong flow hold the bank as well.
G2     Section 12 cannot take the figures of   medium       None in the RTL within the outline,     make rate-full (1,600 windows, none
       its first draft, which rested on a                   since the merge costs about 7,056 um2.  held), with the named window of seed
       grant merge that was not built. Its                  Section 12 solves the chain for the     60 as a listed miss; make rate-short
       0.0048 held windows over 1,600 hold                  built engine. The grant row of the      in CI; make rate-model
       only with the merge. The same chain                  Interface specification, section 6.2,
       gives 3.9 held windows over 1,600 for                stays a listed miss with that figure.
       release 1.2 with grants ahead at 12,
       against a target of 0.05. The window
       from seed 41 at 48 entries with random
       IDs held a lane for 26 lane-cycles at
       seed 60.
G3     The completion credit loop of 8 edges   low          None. The completion lane carries one   one_chunk_32_mixed (make rate-short
       has no margin, and the store takes the               completion a cycle, and one-chunk       and rate-full), added with row H5: at
       merge's completion ahead of a sent one               messages at one descriptor a cycle      most one cycle with a message ready for
       at the same edge. With one-chunk                     need all of it, so no design within     each empty or busy completion.
       messages at the head and cmpl_ready at               the interface can also return an empty
       1, a completion of status empty or                   or busy completion in that cycle
       busy delays every later sent                         (Specification, section 12.3).
       completion by one edge, so the pool of
       8 carries 8/9 of a final pop a cycle
       and the descriptor lane idles about
       one cycle for each such completion.
       The Interface specification, section
       6.2, promises 1.0 descriptors a cycle
       under a condition that allows these
       setups.
H1     The spread traffic of section 6.2       high         Section 6.2 states the chain's chance   make rate-full: 800 spread windows,
       draws grants at random, so no bound on               for spread traffic beside the promise,  none held (peaks table, result row);
       a bank's share makes every window                    and the 800 spread windows of make      make rate-model
       certain: the chain gives 2.5e-7 held                 rate-full must hold no lane. The grant
       windows a window with spread IDs (one                draw of section 9.8 stays random.
       in about 35 s at line rate) and
       6.8e-16 a bank-cycle even at an even
       share.
H2     Taking the banks in turn does not keep  high         Specification section 9.8 states the    tb/spread_check.svh in every spread
       the banks even: on the measured runs                 bound (no bank above 5/32 of the live   run of make rate-full and make
       one bank held up to 2.26 times its                   or of the grantable messages), the      rate-short; make selftest-spread-check
       even share of the grantable messages,                measured worst cases (2.26 and 1.91     fails the random-ID workload with the
       and an even-share bound of 2 fails on                times the even share), and that the     check forced on
       seeds 1 to 200.                                      held-window figure rests on the
                                                            measured distribution, not on the
                                                            bound.
H3     "After the list has filled" makes the   high         Section 6.2 opens the window as the     make rate-full at 32, 48, 128 and 160
       grant promise depend on RANK_ENTRIES:                bench does: once the list is full and   entries; no run with fewer live
       the list of 160 entries never fills                  the workload of section 9.8 has its     messages than entries
       with 150 live messages, although the                 counts of live and grantable messages,
       grant path does not depend on the                    which it reaches at every size.
       list.
H4     "At least one listed message with       medium       The descriptor row now states only      make rate-full and make rate-short
       credit" is internal state that the                   port conditions under spread traffic    (workload windows, one-chunk runs with
       ports do not show, excuses gaps while                (desc_ready and cmpl_ready at 1),       spread IDs)
       eligible messages wait outside the                   which the window of section 9.8 tests.
       list, and cannot hold in the cycles
       after the list drains and refills.
H5     The empty or busy completion clause     medium       The one-chunk run mixed with 2% empty   one_chunk_32_mixed in make rate-short
       (row G3) was neither exact nor tested:               and 2% busy setups measures the cost:   and make rate-full (the check counts
       one such completion excused a whole                  each such completion costs at most one  gaps with a message ready); make
       window, and its real cost is the run                 cycle in which a message is ready, and  selftest-rate rejects a log with more
       of final pops.                                       the setup also takes a new message's
                                                            place, so the lane idled 1.83 cycles
                                                            for each at 32 entries and 1.54 at
                                                            160. Section 6.2 states both.
H6     Busy and zero-length setups are bank    medium       Section 6.2's spread traffic carries    make rate-full (the workload has no
       operations that take turns with                      only the setups of new messages, none   empty or busy setups); no run aims
       grants, and the grant row allowed                    empty or busy, as the workload of       busy setups at one bank
       them: a flood of busy setups into one                section 9.8 does.
       bank holds a lane.
H7     Figures of release 1.3 differed         medium       The rate probe ran again on the RTL of  make rate-inputs; make rate-full (held
       between section 6.2 and section 12,                  commit 7d592ff                          windows against the chain); make
       the chain's inputs came from the                     (runs/rate_inputs_1.3.txt), and the     selftest-held-windows
       release 1.2 RTL, and the chain leaves                held-window check reads it: 1.8e-3 a
       out the three-grant limit of row G1,                 window, 1.43 over 800, at most 5 held.
       so its figure is a lower bound.                      Section 12 states that the chain
                                                            leaves out the limit. One pass rule
                                                            stands in 6.2, 12.2 and the make
                                                            rules.
H8     The one-chunk figure of 0.90 and the    low          Section 6.2 gives each figure with its  make rate-one-chunk and make rate-full
       11 held lane-cycles named no window,                 sizes, windows and commit.              in the release run
       size or commit.
H9     STATUS[3] only records that some lane   low          Section 6.2 says so, and its lane       Wording only. The registers run
       waited since the last core reset, a                  sentence holds while the bank's grant   expects STATUS[3] after a flood into
       wait through the SRAM sweep included,                queue has room for both grants, as      one bank
       and no register counts the held                      section 7 states.
       lane-cycles. Lanes can wait on each
       other when their bank has one credit
       left.
H10    The plan described the workload as      low          Recorded as a departure from the plan,  make rate-full reports the random-ID
       messages spread over all banks with                  taken with release 1.4; random IDs are  rows as a listed limit
       random message IDs, and its rule 6 as                characterized in section 6.2 and
       never stalling a lane with random IDs.               listed in signoff/pending.
       Section 6.2 now narrows spread traffic
       to placement in turn.
I1     Hanging the ranked list's 32 entry      high         Not built. A buffer of their own        Layout record of release 1.5: hold
       gates from one BUFx8 after the tree is               before the tree was replaced by the     cells by endpoint group and the
       built loads it with about 90 fF: 75 to               tree builder, and one after it keeps    sign-off slack of the list's paths at
       91 ps at SS against 36 to 48 ps for                  the skew that the builder had balanced  SS and FF
       the leaf buffers it replaces, so the                 under each gate. The gates are instead
       list would be clocked 35 to 60 ps late               placed in a column in entry order at
       and g_entry[0] to                                    the clump's centre before the tree is
       u_transmit.out_data[38] (+31.9 ps at                 built, as release 1.3 had them, and
       SS in release 1.4) would fail setup.                 the tree builder balances them as any
                                                            other sinks.
I2     The gate's figures in section 7.4 were  medium       The macro keeps a BUFx4 at its clock    Sign-off slack at SS, TT and FF in the
       wrong: into the macro's 27 fF an ICGx1               pin behind the gate. The gate stands    release run; the layout record lists
       takes 153 ps with 314 ps of slew and                 beside the leaf buffer above its        the worst SRAM read, address, enable
       an ICGx5 55 ps with 70 ps, the enable                bank's earliest clock gate, fed from    and write data paths and the gate
       setup is 47 to 52 ps at SS, and the                  that buffer's input, and is sized       enables
       gate's clock pin is 2.07 fF against                  until its slew into the wire is within
       0.53 fF for a BUFx4. The enable budget               35 ps. Section 7.4 gives the layout's
       is about 80 ps, not 25, and the paths                figures. Every SRAM pin, read and
       into the SRAM, whose address had +53.3               write, is a timed endpoint of the
       ps, were not budgeted.                               sign-off run at every corner.
I3     The sweep data proof takes sram_256x64  medium       The proof's memory models are clocked   make proof-sweep; make
       as a black box and clocks its memory                 on ce and clock_enable, and it asserts  selftest-proof-sweep, in which an SRAM
       models on every ce edge, so it never                 that clock_enable is high whenever ce   A gate closed during the sweep fails
       sees the gate: an SRAM A enable                      is, for SRAM A and B in both banks.     on ref_a_gate and alt_a_gate
       without sweep_active would stop the
       sweep in silicon and still pass.
I4     The testbench sees only the ports, so   low          The bank benches check each SRAM clock  tb/sram_gate_check.sv in make
       a mutant that widens an enable                       edge against section 7.4: SRAM A        bench-bank; make selftest-bench-bank,
       (op_setup to op_active, or an enable                 clocked exactly with ce_in, SRAM B      in which SRAM A clocked in every cycle
       tied high) changes no port and                       never stopped with ce_in high and       fails
       survives.                                            clocked with ce_in low only at a
                                                            setup's write edge. A sign-off
                                                            survivor of this kind is listed with
                                                            that reason.
J1     The fixes had no named area. Release    high         Synthesis builds at high effort:        make check-floorplan on every trial
       1.5 placed at 75.0% of the core, 26.7                106,256 cells and 39,863.4 um2 at 800   and on the release run's layout, with
       um2 under the limit; synthesis at 800                ps, against 108,095 and 40,035.9 um2    the placed utilization beside the
       ps added 76 um2 and the first SLVT                   at the default effort, which places at  slack at placement and at global route
       trial placed at 75.3%, 161 um2 over. A               75.0%. Repair at placement stays at 0   (run table)
       swap of Vt alone gains about 29 ps on                ps; the setup margin applies after the
       the worst path, so upsizing and                      tree.
       buffers would take the rest.
J2     Most misses outside the SRAM read came  high         No hold cell was trimmed by hand. With  make timing-groups on the release run
       from hold cells, not logic: 49 of the                SLVT in setup repair the input ports    (input ports at +20 ps or more),
       52 input endpoints under +20 ps carry                reached +20 ps or more at SS in every   sign-off hold at every corner, make
       delay cells from hold repair, with 45                trial from grade16-2 on, with their     hold-groups before and after
       to 57 ps of hold slack at FF                         hold cells kept; the sign-off run
       (setup_data[18] to the setup skid at                 times hold at SS, TT and FF, where the
       -8.2 ps with 174.9 ps of delay cells                 clock's derates ask more of port
       and 79.3 ps of logic).                               inputs than at FF alone.
J3     The planned gains did not reach the     high         Repair after the tree and on global     Sign-off setup at SS of +10 ps or more
       aims, and every setup repair ran at a                routes aims at +10 ps (SETUP_MARGIN),   in the release run; the ECO report's
       0 ps margin, so the endpoints between                and the timing ECO on the routed        before and after lines
       0 and +10 ps were never worked on.                   layout at +10 ps of setup and hold
                                                            (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN).
J4     Section 9.2 of the Specification        medium       Section 9.2 restated: 240 ps clock to   Section 9.2's figures against path 1
       derated the SRAM's clock to output                   output, 50 ps SRAM setup or the         of the release 1.5 timing at 800 ps
       twice (240 ps is already 218 ps with                 register's own, and the clock term      (Sign-off of release 1.6, section 1)
       10%), added 5 ps to the 50 ps setup,                 (late launch less early capture less
       which takes no derate, and left out                  the common path's credit, 17.6 ps on
       the clock term; by it the logic would                the worst path). Section 9.3 takes the
       be 54 to 109 ps short rather than 29.                clock term too. The list group is
                                                            named for the head update it holds.
J5     The list head update from max_chunk to  medium       Repaired like any endpoint under the    make timing-groups on the release run:
       g_entry[0] (+1.6 ps at 800 ps on                     +10 ps margin, with SLVT allowed; no    the list group at +10 ps or more
       release 1.5) is a carry chain of                     multicycle path.
       mostly LVT cells that repair at 0 ps
       would not touch.
J6     The plan counted seven comparators and  medium       The plan's text is corrected. No RTL    None beyond the text; make
       four subtractors behind the sent                     change.                                 trace-compare and trace-compare-full
       count's select, where there are four                                                         run on the final RTL anyway
       of each, and the select is not on the
       worst paths: 16 of the 20 start at
       SRAM B, whose data never passes it.
J7     Useful skew on an SRAM clock is         medium       No useful skew was set: the SLVT        Sign-off setup of the SRAM read, input
       bounded: bank 9's SRAM B address had                 repair closed the SRAM read without     and gate-enable paths at SS in the
       no room either, a path from an SRAM                  it.                                     release run, and SRAM input hold at FF
       back to its own inputs does not move
       with its skew, and an earlier SRAM
       clock also takes slack from its gate
       enable (+22.8 ps at 800 ps).
J8     With design.json at 0.8 ns, a whole     low          The 1.175 GHz grade is signed off by    That run on the release layout, with
       sign-off run at 851 ps would run the                 the timing group alone, with its own    setup and hold by corner beside the
       bench and the power workload at 0.8 ns               --out and a copy of design.json whose   800 ps figures
       against an 851 ps SDC.                               clocks state that grade (make
                                                            grade-851): with design.json's 0.8 ns,
                                                            the sdc check failed the design's
                                                            target at 851 ps and nothing else. The
                                                            integration notes say so.
J9     The SLVT share was not guarded on the   low          make report-cells-route judges the      make report-cells-route in CI; make
       way: repair_setup has no cap, and                    SLVT share (at most 25% of cells) on    selftest-layout-reports, whose
       synthesis alone gives 9.5 to 11.9% at                the routed database in CI; make         database with 80% SLVT cells fails
       800 ps.                                              report-cells does so on the final one
                                                            in make signoff.
K1     A grant one edge after the setup of     high         Grants are applied after every setup    grant_after_setup, empty_then_setup
       its ID (ID 0x3A5, length 1000, first                 of their ID that transferred at an      and new_message_grants of make
       window 0) reached the bank first,                    earlier edge (Specification, section    order-tests at 32 and 160 entries,
       found the word free and was dropped.                 6, rule 9, and section 4, rule 5). The  each failing on release 1.6 (make
       The message never sent and never                     intake holds the grant while such a     selftest-order-tests); the bank setup
       completed.                                           setup stays in the setup skid buffer,   order testbench
                                                            and in the bank the head grant waits
                                                            while a setup is held, until two
                                                            setups have been selected since it
                                                            became the head.
K2     Lane 0 floods one full bank and lane 1  high         With one credit left and both lanes'    lane_share of make order-tests (bound
       offers one grant for it: every freed                 oldest grants waiting for one bank,     8 edges, places split within 4 over
       place went to lane 0, and lane 1's                   the lanes take it in turn               400 edges); fails on release 1.6
       grant waited 2,933 edges with                        (Specification, section 6, rule 6).
       grant1_ready at 0.
K3     scan_en was held constant in both       medium       The shift mode times scan_en as data    The timing group of sign-off (shift
       sign-off modes, so its budgets of 460                against its 2.0 ns budget. The          mode, paths from scan_en)
       ps (func) and 2.0 ns (shift) timed no                functional mode holds it at 0, and the
       path.                                                documents no longer give it a
                                                            functional budget.
K4     The turn of the two lanes at a full     medium       Lane 0 takes the first contested        make rate-burst (23 absorbed, 24 held)
       bank was left by an earlier contest.                 credit, and the turn returns to lane 0  in make rate-short and make rate-full
       With lane 1's turn, a burst of 12 and                once the two oldest grants stop
       11 grants into an idle bank held lane                waiting together for one bank. A lane
       0 at its twelfth grant, so only 22 of                held by an earlier setup does not
       the 23 absorbable grants were certain.               count as waiting.
K5     The interface said that a grant waits   low          Interface specification, section 2.2,   grant_after_setup (waiting setup
       while a setup of its ID is still in                  states the hold as built.               variants)
       the setup skid buffer. The block also
       holds it at the edge at which that
       setup leaves, and whichever of the two
       transferred first.
K6     A grant one edge after a busy setup of  low          Condition 8 of the Interface            Latency run of the testbench (no setup
       its ID that waits behind setups of                   specification, section 6.1: no setup    in flight)
       another bank is held at the intake, so               of its ID is between the setup pins
       its descriptor can come later than                   and its bank's setup queue at t. The
       edge t + 11 although conditions 1 to 7               host rules of section 9 already avoid
       of the bound hold.                                   a busy setup for a granted message.
K7     The first form of the bank's order      low          The bank keeps one 2-bit count of the   Bank setup order testbench in make
       kept, for each setup queue slot, a                   setups selected since the head grant    bench-bank (two setups held when the
       count of the grants queued ahead of                  changed and compares no indices         grant becomes the head, one in flight,
       it. A setup written at the edge at                   (Specification, section 4), 270 cells   a full completion register); make
       which a grant of another index is                    more than release 1.6 at synthesis.     selftest-bench-bank, whose banks with
       selected while a grant of its own                                                            a count done after one setup or never
       index enters the queue: counting that                                                        cleared fail
       select or that write lets the younger
       grant pass and be dropped. That form
       also added about 5,800 cells (690 um2)
       at synthesis.
K8     The order rests on a tie: a setup that  low          Specification, section 6, rule 9,       grant_after_setup at gap 1 (make
       left its skid buffer reaches its setup               states the stage counts that the order  order-tests), and the same edge case
       queue at the same edge as a grant that               needs.                                  of the bank setup order testbench
       leaves the grant skid buffer one edge
       later. A station added to the setup
       path alone would break it.
K9     With the order fix the netlist placed   medium       Global placement keeps none of its      make check-floorplan in CI and on the
       at 75.4% of the core, over the                       buffers, and the placement repairs      release run's layout
       floorplan check's 75%: synthesis added               stop at the check's limit (Floorplan
       40 um2, and the placer's own timing                  document, section 11). Timing is then
       buffers and sizes another 190 um2 over               closed after the clock tree.
       release 1.6's run, which had placed
       14.4 um2 under the limit.

=====  ======================================  ===========  ======================================  ======================================
