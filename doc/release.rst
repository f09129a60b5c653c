========
Releases
========

1 Release 1.1
=============

Release 1.1 of tx_sched is commit af62572. It adds STATUS[3] (grant_held) and
VERSION 0x54580101 to release 1.0 as a metal-only ECO on a base layout with
spare cells. The RTL and testbench in rtl/ and tb/ are those of release 1.0;
the change is the patch eco/status_grant_held.patch, applied by make to a copy,
and its gate list on spare cells, eco/status_grant_held_spares.tcl. A clean
checkout of the commit with an empty build folder ran ``make signoff``, which
synthesized the RTL, built the base layout to GDS, synthesized the patched
copy, made the metal-only ECO, ran the sign-off command on
signoff/tx_sched_eco.toml with the release bars, and then the project's own
checks of the ECO's layout and its views. The run (run J) took 43.8 (about 36 of them in the sign-off command)
minutes and ended as below.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        15 of 15 items passed, 126 s
   PASS  frozen       5 of 5 items passed, 397 s
   PASS  equiv        6 of 6 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 607 s
     note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   PASS  slack        36 of 36 items passed, 940 s
   PASS  rtl          7 of 7 items passed, 1143 s
   PASS  gatesim      22 of 22 items passed, 1520 s
   PASS  mutants      2 of 2 items passed, 1808 s
   PASS  drc          3 of 3 items passed, 2157 s
     note: the deck ran on 141 of the die's 703 windows; --seed draws others
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: setup_slack_ns=0.010728 hold_slack_ns=0.006737 power_mw=236.42 die_area_um2=66824
   SIGNOFF PASS tx_sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS
   RESET XCHECK PASS: cycles -4 to 799
   bus_plan: PASS 39 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff, checked; a LEF with a renamed pin was rejected
   signoff: sign-off run and own checks of release 1.1 passed

The frozen check compared the ECO's final DEF with the base's: the same cells
in the same places, fill included, the same pins and outline, and M8 and M9
unchanged, with 65 nets rerouted. The equivalence check proved the ECO's
netlist equal to the patched RTL's synthesized netlist, and the rtl check
compared it with the patched RTL. The new register is on scan chain 8, and
the scan shift passed through all 16 chains of the ECO's netlist. The bus plan
was written again from the ECO's database.

The main figures of release 1.1 are below, from run I (``--record``).

==================================  ==============  ============================
Figure                              Limit           Release 1.1
==================================  ==============  ============================
Clock, core_clk                     0.851 ns        0.851 ns
Setup slack, SS / TT / FF           0               +10.7 / +120.6 / +175.9 ps
Hold slack, SS / TT / FF            0               +23.6 / +13.8 / +6.7 ps
Grant to first descriptor           exactly 11      11 cycles, RTL and netlists
Grants and descriptors a cycle      2.0 and 1.0     2.00000 and 1.00000
Synthesized cells, patched RTL      131,806 (1)     130,695
Cells after layout                  --              153,451, 1,458 of them spares
Spares used                         --              26
Cells added, removed, moved,        0 each          0 each
resized against the base
Die                                 66,824.4 um2    365.58 x 182.79 um
Static IR drop, worst rail          3%              1.36% (estimate)
Power, workload at TT               --              236.4 mW (estimate)
Mutants (all / control)             85% / 70%       93.3% / 100% (96.7%, run K)
Coverage, lines / branches          90%             99.6% / 99.3%
==================================  ==============  ============================

(1) The corrected plan of the Specification, section 2.

Mutant 6 of the draw on the patched copy survived run I and run J. The errors
run of commit 8785ae0 catches it, and run K (mutants only, on that commit)
caught 29 of 30. Since release 1.1 the following open items of release 1.0 are
closed: D4 and D5 have tests that fail without their mechanism, D14's
power-of-two depth is checked in every run, and the spread of the row merge
stations is explained (Floorplan document, section 12).

2 Release 1.0
=============

2.1 Release
-----------

Release 1.0 of tx_sched is commit e24edca. A clean checkout of it with an
empty build folder ran ``make signoff``, which synthesized the RTL, built the
layout route-4 again to GDS, ran the sign-off command with the release bars and
then the project's own checks on the same layout and its views. The run took
56.4 (run G, about 50 of them in the sign-off command) minutes and ended as below.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 675 s
   PASS  slack        36 of 36 items passed, 964 s
   PASS  gatesim      22 of 22 items passed, 1936 s
   PASS  mutants      2 of 2 items passed, 2660 s
   PASS  drc          3 of 3 items passed, 2676 s
   PASS  clocks       16 of 16 items passed, 2974 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tx_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS
   bus_plan: PASS 39 buses over 200 um, M6 over each row within 75% of its free tracks
   handoff: views in build/handoff, checked; a LEF with a renamed pin was rejected
   signoff: sign-off run and own checks passed

The rebuilt final DEF has the same SHA-256 checksum (08feea7b...) as route-4,
which runs E and F signed off, and the bus plan was written again from it.
The eleven-cycle bound passed on the RTL (bench) and on the synthesized and
routed netlists (gatesim) in this run.

2.2 Figures
-----------

The main figures of the release run are below.

==================================  ==============  ============================
Figure                              Limit           Release 1.0
==================================  ==============  ============================
Clock, core_clk                     0.851 ns        0.851 ns
Setup slack, SS                     0               +11.8 ps
Hold slack, FF / TT / SS            0               +6.7 / +15.0 / +26.0 ps
Grant to first descriptor           exactly 11      11 cycles, RTL and netlists
Grants and descriptors a cycle      2.0 and 1.0     2.00000 and 1.00000
Synthesized cells                   131,806 (1)     130,576
Cells after layout                  --              152,609
Die                                 66,824.4 um2    365.58 x 182.79 um
Static IR drop, worst rail          3%              1.36% (estimate)
Power, workload at TT               --              237.6 mW (estimate)
Mutants (all / control)             85% / 70%       96.7% / 100%
Coverage, lines / branches          90%             99.6% / 99.3%
==================================  ==============  ============================

(1) The corrected plan of the Specification, section 2.

2.3 Tools
---------

The versions of the synthesis, layout, simulation and equivalence tools, and
the step that each runs, are in tools/README.rst. The other tools of the
release run are below.

===================  ======================
Tool                 Version
===================  ======================
signoff              1.6d
OpenROAD             26Q2
OpenSTA              3.1.0
Yosys                0.69
sby                  0.68
Verilator            5.046
KLayout              0.30.8
===================  ======================

2.4 Views
---------

``make handoff`` writes the hand-off views into build/handoff/, and the
release run made and checked them (Integration notes, section 10): the GDS
with the SRAM cell empty, the abstract LEF, the Liberty models at SS, TT and
FF, the final netlist, the SPEF and the constraints of both modes. The views
are built, not committed.

2.5 Open items
--------------

* The GDS holds no SRAM layout, and the SRAM has a typical timing view only,
  so the chip must merge the memory's layout and time its paths with the
  memory's corner views (Integration notes, section 9).
* With new message IDs drawn at random over all banks, one bank filled its
  grant queue of 16 in one bank-cycle of 40 seeds without holding a lane;
  that workload has no margin left (Workload rate at each list size).
* Two design review cases have no test that fails without their mechanism
  (D4, D5), and the completion store's power-of-two depth is not checked
  (D14).
* The flow's setup slack at SS is +6.2 ps on bank 13's SRAM reads, and the
  hold slack at FF is 6.7 ps, thin for flat timing at the chip.
* One mutant survives the testbench; the sweep data proof shows that no bank
  output depends on it, except two paths closed by reading only.
* The DRC check samples 141 of 703 windows, and LVS extracts no devices.
* The bus plan does not say why the registers of the south row merge spread
  over much of the band.


3 Rebuilding each layout
========================

Every layout rebuilds from committed files, and no database, netlist or DEF
is committed. In a clean checkout of release 1.1's commit:

=====================  ==========================================  ==========================================
Layout                 Command                                     Result
=====================  ==========================================  ==========================================
Base with spares       ``make finish THREADS=4``                   build/layout, final DEF 5120f371...
Release 1.1            ``make eco-metal``                          build/eco_metal, from the base
Release 1.0            ``make release-1.0-layout``                 build/release_1_0, from commit e24edca's
                                                                   own files; final DEF 08feea7b...
Functional ECO         ``make eco-function``                       build/eco_function, from release 1.0
=====================  ==========================================  ==========================================

Release 1.0 can also be rebuilt and signed off as it was, by ``make signoff``
in a clean checkout of commit e24edca. The layouts repeat exactly at a fixed
thread count: release 1.0's final DEF came out with the same checksum in
three rebuilds, and run J's rebuild gave the base's (5120f371...) and release
1.1's (6a98da7a...) final DEFs the checksums of the working build.
