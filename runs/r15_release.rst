========================================
Run r15: release sign-off of release 1.1
========================================

1 What was run
==============

Commit 31f4560, the release commit of release 1.1, was cloned into an empty
folder, with ``build/`` a link to an empty folder under /var/cache, and the
following command was run there:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

It rebuilt everything from the checkout and ran the whole sign-off with
three jobs and the release bars, so that any open item would fail. The
record check compared the run's figures with ``runs/signoff.csv`` as run
r14 wrote it. The command took 2 h 35 min of wall time, from 12:03 to
14:38 UTC on 2026-12-25, on the 15-core machine with no other run. The
build took 25 minutes of that, and sign-off 130 minutes.

Against commit 9be6d8c of run r14, commit 31f4560 changes documents,
records and the layout picture, the view date stamp (``flow/stamp_views.py``,
which writes the commit time into the date fields of the final GDS and the
SPEF) and the step table in ``tools/README.rst``. No file under ``rtl/`` or
``constraints/``, nor the ``Makefile``, ``design.json`` or a layout step,
changed.

2 Hand-off views
================

The release build gave the sizes and SHA-256 sums that release 1.1 states
(STAYLA-DSL Integration Notes, section 1.2), computed before from run
r14's layout. It is the third build to give them.

.. code-block:: text

   stayla_dsl.gds        209832040  dc1eb8add7e1cc98468deaa876adf746f4f6e3cb8c202f4fd93dc6aa08d337b8
   stayla_dsl.spef       236995057  7b388f27e044de007cb13f1efdcc292a9f470e558ff55b95f6cf9dfd2c0f81cd
   stayla_dsl.v           37195096  c955cd2f13f5d524275f1dde446a914328a99de5adb33e1ab3cc5b347b581bb7

The six committed views under ``views/`` were equal byte for byte to the
build's, and sign-off's rebuilt check passed on all six.

3 Result
========

The report's summary lines are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 100 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 661 s
   PASS  lvs          7 of 7 items passed, 1035 s
   PASS  parasitics   3 of 3 items passed, 1863 s
   PASS  electrical   13 of 13 items passed, 1864 s
   PASS  crossings    7 of 7 items passed, 1873 s
   PASS  slack        42 of 42 items passed, 1878 s
   PASS  corners      11 of 11 items passed, 1889 s
   PASS  macros       11 of 11 items passed, 2225 s
   PASS  rtl          7 of 7 items passed, 2478 s
   PASS  bench        13 of 13 items passed, 2657 s
   PASS  coverage     3 of 3 items passed, 2810 s
   PASS  power        4 of 4 items passed, 3403 s
   PASS  ir           2 of 2 items passed, 4358 s
   PASS  routing      6 of 6 items passed, 4439 s
   PASS  gatesim      18 of 18 items passed, 4916 s
   PASS  exceptions   3 of 3 items passed, 6130 s
   PASS  constrained  19 of 19 items passed, 6131 s
   PASS  clocks       16 of 16 items passed, 6132 s
   PASS  sdc          21 of 21 items passed, 6132 s
   PASS  mutants      2 of 2 items passed, 7153 s
   PASS  drc          3 of 3 items passed, 7782 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS stayla_dsl: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 17 figures, each within 2% (a slack within 2% of
the period), and found every one equal to run r14's, so the release layout
is the layout that run r14 signed off. The report marks the run as a
release run. Its main figures are listed below.

=================================  ===================  ===================
Figure                             Run r14 (record)     Run r15 (release)
=================================  ===================  ===================
Setup at SS, func (ps)             +26.0                +26.0
Hold at FF (ps)                    +4.7                 +4.7
Mean clock arrival, SS / FF (ps)   459.9 / 284.1        459.9 / 284.1
Clock skew (ps)                    24.6                 24.6
Power on the workload, TT (mW)     194.8                194.8
Clock power (mW)                   9.33                 9.33
IR drop on VDD                     2.77% (19.4 mV)      2.77% (19.4 mV)
Synthesized cells                  129,656              129,656
Exceptions / excepted endpoints    10 / 332             10 / 332
Mutants caught                     30 of 30             29 of 30
=================================  ===================  ===================

The mutant figure differs because a release counts the main testbench
alone. The survivor is the ingress mutant that inverts ``valid0`` as the
load condition of ``pitch_q``, which only the pitch sweep bench catches
(STAYLA-DSL Design Review, section 3). The bar is 85%, and 29 of 30 is
96.7%. The control mutants were caught 20 of 20.

4 Own checks in the same run
============================

The project's own checks ran as prerequisites of ``make signoff`` and
passed:

=======================  ======================================================
Check                    Result
=======================  ======================================================
Clock slew               31,067 pins on 1,717 clock nets in each of four
                         sessions; worst 77.1 ps at SS and 62.9 ps at FF
                         against 80 ps, a buffer input below a clock gate
Routed equivalence       equivalent, no difference found
Scan shift               16 chains, 7,600 shift cycles
Scan capture             4 patterns, 110,444 bits compared
Four-state reset         RTL and synthesized netlist
Utilization and outline  63.1%, aspect 3.998:1
SLVT share               13.8% of 141,855 logic cells
Stage slack spread       50.2 ps against 101.7 ps
Hand-off models          every data port within 3.0 ps of flat timing
=======================  ======================================================

5 Release 1.0 rebuilt
=====================

Release 1.0 was built again from its release commit c59a994 in a clean
checkout, with ``make layout-final`` and then ``make handoff handoff-sums``
at eight layout threads (9 min 38 s). Its six committed views under
``views/`` were equal byte for byte to the build's, and the model check
passed (every data port within 3.0 ps of flat timing). The sums are given
below.

.. code-block:: text

   stayla_dsl.gds        209832040  fe2554bdb2dcd6140c40886612ba8f96bacd1bc2ca4493588c05eaeba2bd5478
   stayla_dsl.spef       236995057  cb88048789472eade28db2ae709e6c4413ab828acedcada6f98da7942ff07122
   stayla_dsl.v           37195096  c955cd2f13f5d524275f1dde446a914328a99de5adb33e1ab3cc5b347b581bb7

The netlist sum and the GDS size equal those that release 1.0 states. The
GDS and SPEF of release 1.0 carry the write time, so their sums differ from
the release notes, and the SPEF is 2 bytes shorter in its ``*DATE`` line.
Sign-off was not run on this build.

6 Not covered
=============

CI was not run inside this run. It was run on the commit that follows the
record (see the README). The aims of release 1.1 that were not met
(insertion and clock power) are not sign-off limits and stay open in the
README.
