=======================================
Engineering change trial on release 1.3
=======================================

1. Run
======

The ECO stages must work on the release 1.3 base, with its spare names and
its 629-row outline. The trial change of release 1.2 (Engineering change trial
on release 1.2, section 1) was made both ways again, on the layout of commit
a98e333 (final DEF e579606d...). SCRATCH[0] resets to 1 instead of 0. The
change is tests/cases/eco_trial/scratch_reset.patch, and its gate list on
spare cells is tests/cases/eco_trial/scratch_reset_spares.tcl. It is a test
input and not a release. The commands were::

   make eco-function ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch THREADS=4
   make eco-metal ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch \
        ECO_METAL_PATCH=tests/cases/eco_trial/scratch_reset_spares.tcl THREADS=4

The inputs of the base layout had changed since its last build, so the first
command laid out the base again from floorplan to GDS before the functional
ECO, and both stages start from that layout. The second command made the
patched copy and its synthesis again after the metal-only stage, because an
input of the copy had changed in between, and the netlist came out identical
(107,328 cells).

2. Results
==========

Both stages passed at the first run. The functional patch is larger than on
release 1.2. The difference report found the same single changed endpoint,
and the new data input of the register was built from ten nets of the routed
netlist with five cells instead of one::

   patch: 5 cells, 0 registers, 5 nets created, 10 START nets reused
   eco: 16 nets rerouted, 0 left unrouted
   eco_timing: before   setup      9.1 ps  hold      7.8 ps  slew 0  cap 0  fanout 0
   eco_timing: nothing needed mending

No site was free near two of the new cells, so the legalizer moved them over
12 rows (eco_1_scratch_0_and4 by 17.3 um). The routed timing was met all the
same, and the block's worst slacks after each stage equal those of the base.
The detailed router cleared the three M2 violations of its first pass (two
spacing, one short) in the second.

The metal-only stage took the nearest free inverter and OR2 to their anchors,
which now lie in two groups 36.9 um apart::

   spare    reset_on     inv      spare_g63_inv0           10.5 um from its anchor
   spare    data0        or2_     spare_g46_or2_0          13.8 um from its anchor
   reach    reset_on     spare_g63_inv0           36.9 um to spare_g46_or2_0/B
   reach    data0        spare_g46_or2_0          36.9 um to spare_g63_inv0/Y

The figures of both stages are below. The layers changed come from a
comparison of each final DEF with the base's (scripts/layers_changed.py), and
the worst new paths from the stage's own reports of paths through the ECO nets.

=============================  ==========================  ==========================
Figure                         Functional ECO              Metal-only ECO
=============================  ==========================  ==========================
Changed endpoints found        1 (scratch[0] D, on 32,669  --
                               of 65,536 vectors)
Baseline self-run              0 endpoints differ          --
Cells added                    5 (AND4x1, 2 AND2x2,        0
                               OA331x1, INVx1)
Spares used                    --                          2 (spare_g63_inv0,
                                                           spare_g46_or2_0)
Farthest joined pin            --                          36.9 um (limit 95 um)
Nets rerouted                  16                          6
Layers changed                 M2 to M7, V1 to V6          M2 to M7, V1 to V6
Router violations              0                           0
Timing ECO                     nothing to mend             --
Worst new path, setup SS       --                          +1,093.5 ps (axi_clk)
Worst new path, hold FF        --                          +51.9 ps
Block worst slack, setup/hold  +9.0 ps / +7.8 ps           +9.0 ps / +7.8 ps
Final DEF SHA-256              3880d984...                 b747fabe...
=============================  ==========================  ==========================

Both final netlists were proved equal to the patched RTL by the equivalence
check with the project's job (tools/equiv.yaml), each in 20 s. The metal-only
netlist against the unpatched RTL ended NOT-EQUIVALENT (exit 1) after 175 s,
as it must, with its first difference at s_axi_rdata[0], where SCRATCH[0] is
read back::

   eco_metal     against the patched RTL     EQUIVALENT       exit 0
   eco_function  against the patched RTL     EQUIVALENT       exit 0
   eco_metal     against the unpatched RTL   NOT-EQUIVALENT   exit 1

Each run followed the rule of make equiv in a scratch folder. The reference
was made from the patched copy (build/eco/src/rtl) with the stages of its
synthesis as hints, or from rtl/ with the stages of build/synth for the
unpatched case, and scan_out was removed from the final netlist.

3. Unchecked
============

* The trial layouts were not run through the sign-off command, since the
  trial is not a release and has no configuration of its own.
* The equivalence runs were made outside make with the job of make equiv,
  since that target proves the checkout's own RTL.
* The functional ECO has no report of the paths through its new cells. They
  lie within the block's worst slacks in the table.
* The testbench was run neither on the patched copy nor on the trial netlists.
