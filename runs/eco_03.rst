=======================================
Engineering change trial on release 1.3
=======================================

1. Run
======

The ECO stages must work on the release 1.3 base, with its spare names and
its 629-row outline. The trial change of release 1.2 (Engineering change trial
on release 1.2, section 1) was made both ways again. SCRATCH[0] resets to 1
instead of 0. The change is tests/cases/eco_trial/scratch_reset.patch, and its
gate list on spare cells is tests/cases/eco_trial/scratch_reset_spares.tcl. It
is a test input and not a release.

The trial was first run on the layout of commit a98e333 (final DEF
e579606d...), and both stages passed there with a functional ECO of 5 cells,
the spares spare_g63_inv0 and spare_g46_or2_0 and the farthest joined pin at
36.9 um. Commit 2f719dc then changed the bank, so a waiting write-back goes
after three grants taken ahead of it. Both stages were therefore run again on
the final layout of commit 6c6ff5d, whose RTL equals that of release commit
11ef41a. The commands were::

   make eco-function ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch THREADS=4
   make eco-metal ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch \
        ECO_METAL_PATCH=tests/cases/eco_trial/scratch_reset_spares.tcl THREADS=4

The base layout was up to date, so neither command laid it out again. The
first command made the patched copy and its synthesis (106,958 cells) before
the functional ECO. The final DEFs of the base and of both trials have these
SHA-256 sums::

   3e99f529117fa5f95299a3bbe5dcf36384e1d095b7bc856fa745e8f143e422b5  build/layout/final.def
   da61eb27fe1a34395ce731ef40f2d721306ead9e092aca20582bc4d09242a556  build/eco_function/final.def
   b0b2b0206df52d24b8f9071f389b19417140db2fb293b5f01fe59d07d3c5b5b3  build/eco_metal/final.def

2. Results
==========

Both stages passed at the first run. The difference report found the same
single changed endpoint, and the new data input of the register was built
from five nets of the routed netlist with one cell, as on release 1.2::

   patch: 1 cells, 0 registers, 1 nets created, 5 START nets reused
   eco: 7 nets rerouted, 0 left unrouted
   eco_timing: before   setup      7.8 ps  hold      5.6 ps  slew 0  cap 0  fanout 0
   eco_timing: nothing needed mending

The legalizer moved the new cell (eco_1_scratch_0_ao221) by 1.0 um, and the
register that it drives lies 4.2 um from it. The detailed router found no
violation in its first pass.

The metal-only stage took the nearest free OR2 and inverter to their anchors,
and the inverter drives the OR2 over 49.1 um::

   spare    data0        or2_     spare_g63_or2_0          12.6 um from its anchor
   spare    reset_on     inv      spare_g61_inv1           21.2 um from its anchor
   reach    data0        spare_g63_or2_0          49.1 um to spare_g61_inv1/Y
   reach    reset_on     spare_g61_inv1           49.1 um to spare_g63_or2_0/B

The detailed router cleared the single M2 violation of its first pass (one
non-sufficient metal overlap) in the second. The block's worst slacks after
the metal-only stage equal those of the base (+7.75 ps setup, +5.60 ps hold),
and those after the functional ECO differ by 0.01 ps in hold.

The figures of both stages from these two runs on commit 6c6ff5d are listed
in the table below. The layers changed come from a comparison of each final
DEF with the base's (scripts/layers_changed.py), and the worst new paths from
the metal-only stage's own reports of paths through the ECO nets.

=============================  ==========================  ==========================
Figure                         Functional ECO              Metal-only ECO
=============================  ==========================  ==========================
Changed endpoints found        1 (scratch[0] D, on 32,669  --
                               of 65,536 vectors)
Baseline self-run              0 endpoints differ          --
Cells added                    1 (AO221x1)                 0
Spares used                    --                          2 (spare_g63_or2_0,
                                                           spare_g61_inv1)
Farthest joined pin            --                          49.1 um (limit 95 um)
Nets rerouted                  7                           6
Layers changed                 M2 to M7, V1 to V6          M2 to M7, V1 to V6
Router violations              0                           0
Timing ECO                     nothing to mend             --
Worst new path, setup SS       --                          +1,209.6 ps (axi_clk)
Worst new path, hold FF        --                          +52.7 ps
Block worst slack, setup/hold  +7.75 ps / +5.61 ps         +7.75 ps / +5.60 ps
Final DEF SHA-256              da61eb27...                 b0b2b020...
=============================  ==========================  ==========================

Both final netlists were proved equal to the patched RTL by the equivalence
check with the project's job (tools/equiv.yaml), each in 21 s. The metal-only
netlist against the unpatched RTL ended NOT-EQUIVALENT (exit 1) after 197 s,
as it must, with its first difference at s_axi_rdata[0], where SCRATCH[0] is
read back::

   eco_metal     against the patched RTL     EQUIVALENT       exit 0
   eco_function  against the patched RTL     EQUIVALENT       exit 0
   eco_metal     against the unpatched RTL   NOT-EQUIVALENT   exit 1

Each run followed the rule of make equiv in a scratch folder with 4 threads.
The reference was made from the patched copy (build/eco/src/rtl) with the
stages of its synthesis as hints, or from rtl/ with the stages of build/synth
for the unpatched case, and scan_out was removed from the final netlist.

3. Unchecked
============

* The trial layouts were not run through the sign-off command, since the
  trial is not a release and has no configuration of its own.
* The equivalence runs were made outside make with the job of make equiv,
  since that target proves the checkout's own RTL.
* The functional ECO has no report of the paths through its new cell. It
  lies within the block's worst slacks in the table.
* The testbench was run neither on the patched copy nor on the trial netlists.
