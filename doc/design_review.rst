=============
Design review
=============

The table below lists each case that was worked through the design of tx_sched and
shown to break it, with its severity, the fix or the reason for none, and the test
or run that covers it. Rows R1 to R19 were found before any RTL was written, and
rows C1 to C6 on the design with those fixes in. Tests are runs of the testbench,
selected by plusarg, and a test or run marked planned does not exist yet.

=====  ======================================  ===========  ======================================  ======================================
Item   Failing case                            Severity     Fix, or reason for none                 Covered by
=====  ======================================  ===========  ======================================  ======================================
R1     With the output register following      high         Each incoming ready drives only its     backpressure, workload (planned)
       last cycle's desc_ready (1, 1, 0, 1,                 output queue's load enable and read
       1), one descriptor is lost and the                   pointer, and a registered copy of each
       next sent twice. With ready held high                transfer returns the credits.
       a lane duplicates every beat or falls
       to 0.5 a cycle.
R2     The head (key 10,000) sends 4,096       high         Entry 0 compares the new key with its   sort, and per-message accounting in
       while a key of 8,000 is inserted                     key after this cycle's chunk, and a     every run (planned)
       against its old key. A second insert a               displaced head moves to entry 1 with
       cycle later loses the head with listed               its updated fields.
       set and lists one message twice.
R3     With a credit of one chunk the head     high         A registered last-chunk flag in each    workload, with single-chunk credits
       sends, then pops a cycle later, and                  entry, and a pop in the cycle of the    (planned)
       the lane carries 0.5 descriptors a                   last chunk.
       cycle.
R4     From a random start with core_rst_n     high         Every clock gate's enable includes its  reset_core, reset_both, gate-level
       held, the list-entry clock gate stays                domain's reset.                         runs from random starts, four-state
       closed, and entry 0 keeps a random                                                           reset simulation (planned)
       valid entry that sends after the
       sweep.
R5     The core is 322.3 um wide at 66% but a  high         The die is 2:1 with the core inside     floorplan check, signoff goal
       row of eight banks needs 323.5 um, and               it, the bank channel width is derived   die_aspect (planned)
       a 2:1 core with a 2 um margin gives a                from the core width, and the row fit
       die ratio of 1.976.                                  is checked before the outline is
                                                            frozen.
R6     Taking the insert's credit wait from    medium-high  The wait is decided from registered     placed timing at the slow corner,
       the tail compare gives 945 ps, 992 ps                state and registered with the key at    insert paths by name (run record,
       derated, against 826 ps.                             S7, about 714 ps derated.               planned)
R7     Under a full list a 1,500-byte          medium-high  An 8-entry deferred queue per bank,     workload, with a short message
       unscheduled message finds its bank's                 re-sent ahead of new grants as          injected and its first descriptor
       candidate queue full, goes to the                    ordinary candidates. Backlog only for   bounded (planned)
       backlog and waits behind 128 larger                  evicted and bounced messages and
       messages.                                            deferred-queue overflow.
R8     A sequential SRAM scan re-admits too    medium       A 256-bit backlog bitmap per bank with  full_list, with the drain rate of a
       slowly. A burst of 64 setups drained                 find-first, reporting every set and     64-setup burst (planned)
       at 0.39 descriptors a cycle at 32                    clear to the refill unit.
       entries (rough queue model).
R9     With one free place, refill admits a    medium       A re-admitted message competes like     full_list, with refill against
       message while a grant candidate takes                any candidate and may evict or bounce.  concurrent grants (planned)
       the place first, so the rule that re-
       admission never evicts cannot hold.
R10    Lane 1 waiting on a same-bank           medium       Both lanes write one bank's grant       workload (planned)
       collision with random IDs gives 1.937                queue in the same cycle, lane 0 ahead,
       grants a cycle.                                      and the queue holds 8.
R11    A port accepts a transfer at the edge   medium       The port registers are cleared from a   reset_core, reset_axi, reset_both
       at which its logic enters reset and                  reset tap one stage ahead of the logic  (planned)
       loses it: a grant, a setup with no                   and released last, after the sweep for
       completion, or an AXI write with no B                grant and setup.
       response.
R12    MAX_CHUNK at 0 makes every chunk        medium       Range 1 to 4096 with illegal writes     registers (planned)
       empty, and a change from 4096 to 1024                answered SLVERR, reset value 4096, and
       under a flagged last chunk completes a               a new value taken up only with the
       message with 1,976 bytes unsent.                     list empty.
R13    A zero-length setup is never eligible   medium       A zero-length setup completes at once,  errors, with cmpl_ready held low
       and its ID is lost, and a busy-ID                    and completions made by a bank use a    (planned)
       refusal with the completion queue full               credit pool held by the setup intake.
       stalls the bank.
R14    About 630 wires cross the busiest cut,  medium       Long horizontal segments run on M6      global-route congestion map and bus
       where a 10 um street has 156 M6 and                  over the macro rows, the street keeps   plan figures (planned)
       208 M4 tracks.                                       stations, repeaters and drops, and the
                                                            bus plan allots the tracks.
R15    The locked cell figure of 160,000,      medium       None. The ceiling is twice the planned  first synthesis, cell count against
       with the size check's factor of 1.5,                 size because synthesis settings alone   80,000 (planned)
       lets a 240,000-cell netlist pass.                    move the count by half. The planned
                                                            size stays 80,000, and RANK_ENTRIES is
                                                            set from the first synthesis to come
                                                            nearest it.
R16    Same-cycle grants of 40,000 at          low          The priority is written only by a       workload, with swapped-lane pairs, and
       priority 2 and 36,000 at priority 5                  grant whose offset is not below the     sort (planned)
       give a result that depends on which                  stored one (see C6).
       lane carries which.
R17    A grant to a message whose write-back   low          The condition names a message that is   latency, on the RTL and on the routed
       is in flight gives t + 13, which the                 not listed and has no write-back in     netlist (planned)
       11-cycle condition did not exclude.                  flight, with its bank and the
                                                            descriptor lane idle.
R18    The buffer handle and the grant's flow  low          The handle returns in the completion,   errors (planned)
       had no consumer.                                     and a grant whose flow differs from
                                                            the stored flow is dropped and
                                                            counted.
R19    Refill probes at the lowest priority    low          Probes keep at least one bank           full_list, with a single-bank flood
       never run under a grant flood into one               operation in eight.                     and backlog present (planned)
       bank.
C1     Back-to-back inserts into a full list   high         Near a full list, an insert goes on     full_list, with back-to-back evictions
       evict into one bank while its                        only while the banks of the last two    into one bank (planned)
       registered write-back credit still                   entries, the S7 entry and the
       counts credits taken the cycle before,               candidate each show at least 2
       and its write-back queue overflows.                  registered credits, and waits
                                                            otherwise.
C2     With desc_ready low, a message's        high         The transmit unit sends the completion  backpressure, with desc_ready low and
       completion can leave while its last                  write-back only after the last          cmpl_ready high (planned)
       descriptor still waits at the east                   descriptor transfers, on credits
       pins, so the host may free the buffer                reserved at the final pop.
       too early.
C3     Backlogged short messages are offered   medium       Refill also probes a full list at       full_list, with a backlogged short
       only into free places, which a                       least once every 16 cycles, with a      message under a full list (planned)
       sustained load never leaves, so they                 rotating find-first in each bank.
       starve.
C4     A MAX_CHUNK change in the cycle in      medium       The new value is taken up only with     registers, with an assertion that no
       which an insert enters an empty list                 the list empty and no insert in S7.     descriptor has 0 bytes (planned)
       leaves the new entry with a last-chunk
       flag from the old value.
C5     The M6 tracks counted over a macro row  medium       The M6 supply straps are subtracted     track budget of the Floorplan
       include those under the supply straps,               first, at most 75% of the remaining     document, global-route congestion map
       and a row filled to the last track                   tracks over a macro row are filled,     (planned)
       does not route.                                      and the rest of the wires go on M6
                                                            over the streets and the band.
C6     Two grants with equal offsets and       low          A grant with an equal offset keeps the  sort, with equal offsets in both
       different priorities leave the                       larger priority, a higher offset        orders (planned)
       priority of whichever comes last, so                 writes its own, and a lower one leaves
       grants do not commute.                               it.
=====  ======================================  ===========  ======================================  ======================================
