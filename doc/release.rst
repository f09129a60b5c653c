===========
Release 1.0
===========

1 Release
=========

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

2 Figures
=========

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

3 Tools
=======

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

4 Views
=======

``make handoff`` writes the hand-off views into build/handoff/, and the
release run made and checked them (Integration notes, section 10): the GDS
with the SRAM cell empty, the abstract LEF, the Liberty models at SS, TT and
FF, the final netlist, the SPEF and the constraints of both modes. The views
are built, not committed.

5 Open items
============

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
