=======================================
Engineering change trial on release 1.6
=======================================

1. Run
======

The ECO stages must work on the release 1.6 base. The trial change of the
earlier releases was made both ways again: SCRATCH[0] resets to 1 instead of
0 (tests/cases/eco_trial/scratch_reset.patch, with its gate list on spare
cells in tests/cases/eco_trial/scratch_reset_spares.tcl). It is a test input
and not a release. Both stages ran on the final layout of the working build,
the layout of run R of release 1.6 (final DEF bd8890d6...)::

   make eco-function ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch THREADS=4
   make eco-metal ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch \
        ECO_METAL_PATCH=tests/cases/eco_trial/scratch_reset_spares.tcl THREADS=4

The base layout was up to date, so neither command laid it out again. The
functional stage made the patched copy and its synthesis (108,097 cells with
the SRAMs) first. Both ran beside the whole sign-off run that recorded the
release's figures. The first 16 hex digits of the final DEFs' SHA-256 sums are
bd8890d67913edbb (base), f190fd6b38e97891 (functional ECO) and
fb8fda8186fe558a (metal-only ECO).

2. Results
==========

Both stages passed at the first run. The functional ECO built the new data
input of SCRATCH[0] with one cell, as on the earlier bases, and the timing ECO
found nothing to mend, since the base already holds the +10 ps that it aims
at::

   eco_function: 1 cells added
   eco: 7 nets rerouted, 0 left unrouted
   eco_timing: before   setup     26.9 ps  hold     12.2 ps  slew 0  cap 0  fanout 0
   eco_timing: nothing needed mending

The metal-only stage took an OR2 and an inverter of spare group 45::

   spare    reset_on     inv      spare_g45_inv0           14.9 um from its anchor
   spare    data0        or2_     spare_g45_or2_0          15.1 um from its anchor
   reach    reset_on     spare_g45_inv0           13.8 um to u_reset_axi.logic_rst$_DFF_P_/QN
   reach    data0        spare_g45_or2_0          16.1 um to _126689_/Y
   eco: 5 nets rerouted, 0 left unrouted

The detailed router ended with no violation in both stages.

The final netlists were compared by the equivalence check with the job of
make equiv (tools/equiv.yaml), run by a script outside make in scratch
folders, as for releases 1.4 and 1.5::

   eco_metal     against the patched RTL     EQUIVALENT       exit 0   48 s
   eco_function  against the patched RTL     EQUIVALENT       exit 0   41 s
   eco_metal     against the unpatched RTL   NOT-EQUIVALENT   exit 1   285 s

3. Not run
==========

No sign-off run was made on either ECO layout, and the equivalence script is
not part of the project. The limits of the ECO stages stand as in the earlier
trials: the functional ECO finds its changes by random simulation, a
metal-only change cannot keep M1 on this kit, and the timing ECO mends setup
only in part.
