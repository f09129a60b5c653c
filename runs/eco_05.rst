=======================================
Engineering change trial on release 1.5
=======================================

1. Run
======

The ECO stages must work on the release 1.5 base. The trial change of the
earlier releases was made both ways again: SCRATCH[0] resets to 1 instead of
0 (tests/cases/eco_trial/scratch_reset.patch, with its gate list on spare
cells in tests/cases/eco_trial/scratch_reset_spares.tcl). It is a test input
and not a release. Both stages ran on the final layout of commit e7be9bc, the
layout of run R (final DEF 46ca8954...)::

   make eco-function ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch THREADS=4
   make eco-metal ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch \
        ECO_METAL_PATCH=tests/cases/eco_trial/scratch_reset_spares.tcl THREADS=4

The base layout was up to date, so neither command laid it out again. The
functional stage made the patched copy and its synthesis (107,427 cells with
the SRAMs) first. It took 236 s, and the metal-only stage 116 s, beside a
whole sign-off run. The first 16 hex digits of the final DEFs' SHA-256 sums are
46ca895426eb419d (base), be59ae99b2cd8ab2 (functional ECO) and
2e03579cb1b07d41 (metal-only ECO).

2. Results
==========

Both stages passed at the first run. The functional ECO built the new data
input of SCRATCH[0] with one cell, as on the earlier bases, and the timing ECO
found nothing to mend::

   eco_function: 1 cells added
   eco: 7 nets rerouted, 0 left unrouted
   eco_timing: before   setup     13.7 ps  hold      9.6 ps  slew 0  cap 0  fanout 0
   eco_timing: nothing needed mending

The metal-only stage took an OR2 and an inverter of spare group 61, nearer to
their pins than on release 1.4::

   spare    data0        or2_     spare_g61_or2_0          11.3 um from its anchor
   spare    reset_on     inv      spare_g61_inv0           12.0 um from its anchor
   reach    data0        spare_g61_or2_0          11.1 um to u_axi_regs.scratch\[0\]$_DFFE_PP_/D
   reach    reset_on     spare_g61_inv0           12.5 um to u_reset_axi.logic_rst$_DFF_P_/QN
   eco: 5 nets rerouted, 0 left unrouted

The detailed router cleared the single violation of its first pass in the
second, and ended with none in both stages.

The final netlists were compared by the equivalence check with the job of
make equiv (tools/equiv.yaml), run by a script outside make in scratch
folders, as for release 1.4::

   eco_metal     against the patched RTL     EQUIVALENT       exit 0   38 s
   eco_function  against the patched RTL     EQUIVALENT       exit 0   34 s
   eco_metal     against the unpatched RTL   NOT-EQUIVALENT   exit 1   308 s

3. Not run
==========

No sign-off run was made on either ECO layout, and the equivalence script is
not part of the project. The limits of the ECO stages stand as in the earlier
trials: the functional ECO finds its changes by random simulation, a
metal-only change cannot keep M1 on this kit, and the timing ECO mends setup
only in part.
