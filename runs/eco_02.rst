=======================================
Engineering change trial on release 1.2
=======================================

1. Run
======

The ECO stages must work on the release 1.2 base, with its spare names and
its outline. A trial change was made both ways on the layout of commit
65020f1 (area-2, final DEF 38054265...): SCRATCH[0] resets to 1 instead of 0.
The change is tests/cases/eco_trial/scratch_reset.patch, and its gate list on
spare cells is tests/cases/eco_trial/scratch_reset_spares.tcl (an inverter on
the register bus reset and an OR2 in front of the register's data input). It
is a test input and not a release. The commands were::

   make eco-function ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch THREADS=4
   make eco-metal ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch \
        ECO_METAL_PATCH=tests/cases/eco_trial/scratch_reset_spares.tcl THREADS=4

2. Results
==========

The first metal-only run stopped after placing its spares::

   Error: eco_metal.tcl, 253 key "" not known in dictionary

The stage joined the new flop to its clock and scan chain without checking
that the gate list had one, and release 1.1's list always had. Commit e73e3b2
joins a flop only when the list names one, and the second run passed. The
figures of both stages are below.

==============================  ==========================  ==========================
Figure                          Functional ECO              Metal-only ECO
==============================  ==========================  ==========================
Changed endpoints found         1 (scratch[0] D, on 32,669  --
                                of 65,536 vectors)
Baseline self-run               0 endpoints differ          --
Cells added                     1 (AO221x1)                 0
Spares used                     --                          2 (spare_g47_inv0,
                                                            spare_g47_or2_0)
Farthest joined pin             --                          15.5 um (limit 95 um)
Nets rerouted                   7                           5
Layers changed                  --                          M2 to M7, V1 to V6
Router violations               0                           0
Timing ECO                      nothing to mend             --
Worst new path, setup SS        --                          +1,176.3 ps (axi_clk)
Worst new path, hold FF         --                          +57.5 ps
==============================  ==========================  ==========================

Both final netlists were proved equal to the patched RTL by the equivalence
check with the project's job (tools/equiv.yaml), each in about 20 s, and the
metal-only netlist against the unpatched RTL ended NOT-EQUIVALENT (exit 1), as
it must::

   eco_metal     Verdict: EQUIVALENT (exit 0)
   eco_function  Verdict: EQUIVALENT (exit 0)
   eco_metal against the unpatched RTL   Verdict: NOT-EQUIVALENT (exit 1)

3. Unchecked
============

* The trial layouts were not run through the sign-off command, since the
  trial is not a release and has no configuration of its own. The frozen
  check of a metal-only change was last run on release 1.1 (run I).
* The equivalence runs were made by hand with the job of make equiv, since
  that target proves the checkout's own RTL.
