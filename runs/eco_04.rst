=======================================
Engineering change trial on release 1.4
=======================================

1. Run
======

The ECO stages must work on the release 1.4 base. The trial change of the
earlier releases was made both ways again: SCRATCH[0] resets to 1 instead of
0 (tests/cases/eco_trial/scratch_reset.patch, with its gate list on spare
cells in tests/cases/eco_trial/scratch_reset_spares.tcl). It is a test input
and not a release. Both stages ran on the final layout of commit e12922b,
whose RTL and layout files are those of the release commit 6b8b90f::

   make eco-function ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch THREADS=4
   make eco-metal ECO_PATCH=tests/cases/eco_trial/scratch_reset.patch \
        ECO_METAL_PATCH=tests/cases/eco_trial/scratch_reset_spares.tcl THREADS=4

The base layout was up to date, so neither command laid it out again. The
functional stage made the patched copy and its synthesis (106,898 cells)
first. It took 213 s, and the metal-only stage 119 s. The first 16 hex digits
of the final DEFs' SHA-256 sums are c9b745ff9f2297ac (base), c5a29d7d968bcfcd
(functional ECO) and 617977c620832892 (metal-only ECO).

2. Results
==========

Both stages passed at the first run. The functional ECO built the new data
input of SCRATCH[0] from five nets of the routed netlist with one cell, as on
the earlier bases, and the timing ECO found nothing to mend::

   patch: 1 cells, 0 registers, 1 nets created, 5 START nets reused
   eco: 7 nets rerouted, 0 left unrouted
   eco_timing: before   setup     12.9 ps  hold      9.6 ps  slew 0  cap 0  fanout 0
   eco_timing: nothing needed mending

The metal-only stage took the same two spares as on release 1.3, now closer
to their anchors::

   spare    data0        or2_     spare_g63_or2_0           9.7 um from its anchor
   spare    reset_on     inv      spare_g61_inv1           21.0 um from its anchor
   reach    data0        spare_g63_or2_0          44.9 um to spare_g61_inv1/Y
   reach    reset_on     spare_g61_inv1           44.9 um to spare_g63_or2_0/B
   eco: 6 nets rerouted, 0 left unrouted

The detailed router cleared the single violation of its first pass in the
second, and ended with none in both stages.

The final netlists were compared by the equivalence check with the job of
make equiv (tools/equiv.yaml), run by a script outside make in scratch
folders with 4 threads, since that target proves the checkout's own RTL. The
reference was made from the patched copy (build/eco/src/rtl) with the stages
of its synthesis as hints, or from rtl/ with the stages of build/synth for the
unpatched case::

   eco_metal     against the patched RTL     EQUIVALENT       exit 0   32 s
   eco_function  against the patched RTL     EQUIVALENT       exit 0   29 s
   eco_metal     against the unpatched RTL   NOT-EQUIVALENT   exit 1   251 s

The last run found its first difference at s_axi_rdata[0], where SCRATCH[0]
is read back, as it must.

3. Unchecked
============

* The trial layouts were not run through the sign-off command, since the
  trial is not a release and has no configuration of its own.
* The functional ECO has no report of the paths through its new cell.
* The testbench was run neither on the patched copy nor on the trial netlists.
