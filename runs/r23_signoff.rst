==========================================================
Run r23: sign-off of release 1.3 after the testbench fix
==========================================================

1 What was run
==============

Commit 886246e was cloned into ``/work/rec23``, beside the folder that holds
the project's lock file, with ``build/`` a link to an empty folder under
/var/cache, and the following command was run there:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

It synthesized the RTL of release 1.3, ran the layout flow to GDS with
eight threads, proved the routed netlist equal to the RTL, ran the scan
shift, scan capture and four-state simulations and the project's own
checks, measured the clock trees and the slew at every clock pin, built and
checked the hand-off views and ran the whole sign-off with three jobs. The
command started at 03:36 UTC on 2026-12-27 and ended at 06:42 UTC
(3 h 06 min) with exit status 0. The build took 28 minutes and the sign-off
2 h 38 min; nothing else ran on the 15-core machine.

Commit 886246e differs from 807b38b, the commit of run r22, in the
testbench fix of commit 55e2e3b, the formal check of the register port, the
Makefile targets that run it, and documents and records. RTL, constraints
and layout scripts are the same, and the build gave the same layout as run
r22: the synthesized netlist, the routed database (``6_final.odb``) and the
final netlist are equal byte for byte to run r22's. The two GDS files differ
in 2,248 bytes; a one-off comparison that left out the library and cell
date records (281 of them) found the rest of the two streams equal (it is
not part of the project). The six hand-off views it wrote are equal byte
for byte to the committed ones (the rebuilt check, 6 of 6).

2 Result
========

Sign-off gave SIGNOFF PASS, with 29 checks passed and five with nothing to
judge. The summary lines are given below in the order they were printed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 121 s
   PASS  size         2 of 2 items passed, 132 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  structure    7 of 7 items passed, 157 s
   PASS  grid         7 of 7 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  crossings    7 of 7 items passed, 558 s
   PASS  lvs          7 of 7 items passed, 709 s
   PASS  bench        15 of 15 items passed, 2050 s
   PASS  macros       11 of 11 items passed, 2788 s
   PASS  power        4 of 4 items passed, 3144 s
   PASS  electrical   13 of 13 items passed, 3399 s
   PASS  parasitics   3 of 3 items passed, 3404 s
   PASS  slack        36 of 36 items passed, 3414 s
   PASS  corners      11 of 11 items passed, 3415 s
   PASS  ir           2 of 2 items passed, 3671 s
   PASS  rtl          7 of 7 items passed, 3875 s
   PASS  routing      6 of 6 items passed, 4262 s
   PASS  coverage     3 of 3 items passed, 4848 s
   PASS  gatesim      22 of 22 items passed, 5946 s
   PASS  exceptions   3 of 3 items passed, 7888 s
   PASS  constrained  19 of 19 items passed, 7890 s
   PASS  clocks       16 of 16 items passed, 7891 s
   PASS  sdc          21 of 21 items passed, 7892 s
   PASS  mutants      2 of 2 items passed, 9100 s
   PASS  drc          3 of 3 items passed, 9470 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stayla_dsl: 29 passed; not applicable: frozen, antenna, levels, faults, record

The gate-level simulation, which failed in run r22 on the testbench's reset reference,
passed 22 of 22 on the synthesized and the final netlist with the
testbench of commit 55e2e3b.

The record check wrote 15 figures to ``runs/signoff.csv``, and the file is
equal to the one run r22 wrote, so every recorded figure is unchanged.
The mutant check caught 29 of 30 mutants (96.7%) and 19 of 20 in control
(95.0%) with the main testbench alone. The survivors are the same as in run
r22: mutant 26, the ingress ``pitch_q`` mutant that the pitch sweep bench
catches, and mutant 93, ``~launch`` stuck at 1 in the start term of the
register port, which no legal stimulus tells apart (run r22, section 2).

3 Figures
=========

Every figure of sign-off's report equals run r22's, since the layout is the
same. The main ones are listed below.

=================================  ===================
Figure                             Run r23 (1.3)
=================================  ===================
Setup at SS, func / shift (ps)     +1.8 / +303.5
Hold at SS / TT / FF (ps)          +23.8 / +17.3 / +8.5
Power on the workload, TT (mW)     197.31
Clock power (mW)                   10.65
Macro power (mW)                   153.1
IR drop on VDD                     2.52% (17.6 mV)
Synthesized cells                  128,380
Placed cells                       142,770
Cell area (um^2)                   21,898.2
Wire length (um)                   1,290,957
Router and DRC violations          0 and 0
=================================  ===================

4 Own checks in the same run
============================

The project's checks that ``make signoff`` runs before sign-off (slack,
placement, clock slew, clock trees, spare reach, revision, scan shift and
capture, four-state, routed equivalence, model check) passed and printed
the same figures as in run r22: a comparison of the two logs' lines that
give a pass, a slack, a skew, a mean, a slowest pin, a largest difference,
an overflow or a violation count found no difference but one step's run
time and the run folder's name. The figures are those of run r22, sections 4 and 5.

5 Not checked
=============

The fault targets and ``make spare-power`` are not part of ``make signoff``
and were not run by it. The release run of release 1.3
(``make signoff SIGNOFF_ARGS=--release``) has not been made, so release 1.3
has no release sums.
