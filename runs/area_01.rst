===========================================
Cell area of tx_sched by structure and unit
===========================================

1. Method
=========

``make area-report`` reads the synthesized netlist (build/synth/tx_sched.v)
and the final layout netlist (build/layout/5_final.v) and writes
build/area/area_synth.txt and build/area/area_final.txt
(scripts/area_report.py). Cell areas come from the slow-corner Liberty files
that synthesis maps to. Fill, decap and tap cells are left out of the total,
and the 32 SRAMs (22,015.1 um2 by their Liberty area) are listed apart. The
report fails on a missing netlist or Liberty file, on a cell type with no
Liberty area, and when a table does not add up to the cell census
(``make selftest-area-report`` must see it reject a netlist with a cell that
the library does not have).

A hold cell is an HB delay cell, or a single-input cell that hold repair
inserted under the name ``hold<N>``, and it lies on a scan hop when it sits
between a scan flop's output and the next SI pin. Registers, clock gates and
SRAMs belong to the unit that their name gives. In the flat netlists every
other cell goes to the unit of the registers in its fan-out cone if they lie
in one unit, else to that of its fan-in cone, else to a row of several units.
Inside a bank the same rule picks the structure, and registers go to a
structure by their name prefix.

Release 1.1 was read on release 1.0's synthesized netlist and on the base
layout of release 1.1 (base-1), whose RTL is the same. Release 1.2 was read on
the netlist and layout of commit 65020f1 (layout area-2, runs/outline_01.rst).

2. By structure
===============

The table below gives the standard cells of both releases by structure, in
um2. The rows of scan over the plain flop, inverters behind a QN output,
clock tree buffers and hold cells on scan hops are parts of the row above
them and are not added to the total.

===================================  ==========  ==========  ==========  ==========
Structure                            1.1 synth   1.1 final   1.2 synth   1.2 final
===================================  ==========  ==========  ==========  ==========
Flops, plain or scan                 10,580.8    13,225.8    9,251.0     11,563.7
Scan over the plain flop             --          2,645.0     --          2,312.7
Clock gates                          172.4       172.4       168.2       168.2
Inverters                            856.6       1,316.5     629.6       978.7
Inverters behind a QN output         442.8       441.7       270.2       270.9
Buffers                              67.3        1,325.5     71.7        1,174.7
Clock tree buffers                   --          626.1       --          554.8
Hold cells                           --          152.3       --          157.0
Hold cells on scan hops              --          39.7        --          38.8
Select logic (AO, OA, AOI, OAI)      7,204.3     7,246.2     5,993.0     6,046.6
Other logic                          2,157.1     2,253.6     1,412.9     1,496.3
Spare cells                          --          153.5       --          121.3
Total                                21,038.5    25,851.5    17,526.6    21,706.7
Cells                                130,544     153,451     104,321     124,394
Flops                                36,283      36,283      31,724      31,724
===================================  ==========  ==========  ==========  ==========

Flops are half of the cell area in both releases, and the scan swap adds a
quarter of their plain area. Layout adds 4,813 um2 to release 1.1's netlist
and 4,180 um2 to release 1.2's, mostly scan flops, buffers and inverters. The
final cell area fell by 16.0% (4,145 um2), of which the spare cells give
32 um2, since the smaller band holds 64 groups instead of 81.

3. By unit
==========

The table below gives the cell area of each unit in um2. The 16 banks are
summed in one row.

=============================  ==========  ==========  ==========  ==========
Unit                           1.1 synth   1.1 final   1.2 synth   1.2 final
=============================  ==========  ==========  ==========  ==========
16 banks                       17,055.5    20,301.3    13,549.7    16,250.7
Ranked list                    2,010.7     2,395.8     2,028.2     2,395.6
Setup and completion           478.6       611.5       478.4       613.4
Transmit                       433.6       547.0       434.4       546.9
Row-bus stations               224.2       515.7       219.4       520.9
Row merges, two                365.9       527.2       354.4       471.7
Grant intake                   173.7       221.6       175.1       227.5
Registers and status           239.5       302.1       238.8       296.7
Backlog refill                 33.5        40.2        33.4        40.0
Reset pipes and top level      15.5        24.6        7.8         16.9
Spare cells                    --          153.5       --          121.3
Several units                  7.7         211.1       6.8         205.0
=============================  ==========  ==========  ==========  ==========

Only the banks changed. The unit split of the flat netlists rests on the cone
rule, and against a synthesis that keeps the units apart (make synth-units)
most units agree within 5%. The row merges differ most, because the flat
netlist merges each bank's candidate select into them.

4. One bank by structure
========================

The table below gives the mean of the 16 banks in the synthesized netlists, by
structure. A queue's row holds its entries with their pointers, counts and
select logic.

=======================  =========  =========  =========  =========
Structure                1.1 flops  1.1 um2    1.2 flops  1.2 um2
=======================  =========  =========  =========  =========
Grant queue              703        312.5      703        312.8
Backlog bitmap or lists  293        227.0      19         11.0
Write-back queue         283        145.3      283        145.1
Candidate queue          194        121.4      186        117.1
Operation registers      76         82.3       77         82.2
Setup queue              152        59.6       152        59.6
Deferred queue           74         32.6       74         32.5
Other                    54         85.3       50         86.6
All                      1,829      1,066.0    1,544      846.9
=======================  =========  =========  =========  =========

The backlog lists take 11 um2 of a bank where the bitmap took 227 um2, and
the candidate queue lost the 8 flops of the bank number. The grant queue is
now 37% of a bank.

5. Unchecked
============

* The unit and structure split of combinational cells in the flat netlists
  is an estimate by the cone rule, and 205 um2 of the final netlist (clock,
  scan enable and reset buffering) belong to no single unit.
* The SRAM area is the Liberty figure (688.0 um2 each), 2% below the LEF
  outline (702.2 um2) that the floorplan uses.
