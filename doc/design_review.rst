=============
Design review
=============

The table below lists each case that was worked through the design of tx_sched and
shown to break it, with its severity, the fix or the reason for none, and the test
or run that covers it. Rows R1 to R19 were found before any RTL was written, and
rows C1 to C6 on the design with those fixes in. Tests are runs of the testbench,
named as in the Specification, section 10.1. Layout items are covered by the layout
run records in runs/. Where a case is not yet fully covered, the row says what is
open and why.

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
       collision with random IDs gives 1.937                queue in the same cycle, lane 0 ahead,  cycle). Seed 39 gives 1.986, a thin
       grants a cycle.                                      and the queue holds 8.                  margin (Specification, section 9.6).
R11    A port accepts a transfer at the edge   medium       The port registers are cleared from a   core_reset, axi_reset, both_resets
       at which its logic enters reset and                  reset tap one stage ahead of the logic  (each reset in every phase of a
       loses it: a grant, a setup with no                   and released last, after the sweep for  transfer, with accesses waiting for
       completion, or an AXI write with no B                grant and setup.                        the first cycle after it)
       response.
R12    MAX_CHUNK at 0 makes every chunk        medium       Range 1 to 4096 with illegal writes     errors (writes of 0, above 4096 and by
       empty, and a change from 4096 to 1024                answered SLVERR, reset value 4096, and  strobes, a change while listed),
       under a flagged last chunk completes a               a new value taken up only with the      registers, axi_reset and both_resets
       message with 1,976 bytes unsent.                     list empty.                             (MAX_CHUNK written in traffic)
R13    A zero-length setup is never eligible   medium       A zero-length setup completes at once,  errors (zero-length and busy setups
       and its ID is lost, and a busy-ID                    and completions made by a bank use a    with cmpl_ready held low, a setup
       refusal with the completion queue full               credit pool held by the setup intake.   waiting at the port while the setup
       stalls the bank.                                                                             pool is used up)
R14    About 630 wires cross the busiest cut,  medium       Long horizontal segments run on M6      the bus plan (wires, layers and slack
       where a 10 um street has 156 M6 and                  over the macro rows, the street keeps   of each bus from a routed database),
       208 M4 tracks.                                       stations, repeaters and drops, and the  and the routed layout's congestion
                                                            bus plan allots the tracks.             (layout run records in runs/), from
                                                                                                    route-3, the layout of the first whole
                                                                                                    sign-off run.
R15    The locked cell figure of 160,000,      medium       None. The ceiling is twice the planned  make synth: 114,740 cells at 48
       with the size check's factor of 1.5,                 size because synthesis settings alone   entries, 1.4 times the plan, a miss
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
                                                            write-back queue of 4 a bank does not
                                                            overflow.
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
