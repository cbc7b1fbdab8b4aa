===============================================
Run r21: release sign-off of release 1.2.1
===============================================

1 What was run
==============

Commit c41c24e, the release commit of release 1.2.1, was cloned into an
empty folder beside the project's lock files, with ``build/`` a link to an
empty folder under /var/cache, and the following command was run there:

.. code-block:: text

   make eco-signoff SIGNOFF_ARGS=--release

It rebuilt the base of release 1.2 and the change from the checkout, ran
the change's own checks, built its hand-off views, judged the lock from the
root of the clone and ran the whole sign-off of the change with three jobs
and the release bars, so that any open item would fail. The record check
compared the run's figures with ``eco/saturation/signoff.csv`` as run r20
wrote it. The command took 3 h 33 min of wall time, from 08:25 to 11:59 UTC on
2026-12-26, on the 15-core machine, which CI runs of the same commits shared
for about two hours of it. Sign-off itself took 9,644 s by its own count.

Against commit 26b92d2 of run r20, commit c41c24e adds the picture of the
change (``eco/saturation/picture.py``, ``make eco-picture``) and
``eco/saturation/signoff.csv``. No file of the RTL, the patches, the
constraints, the flow or the change script changed.

2 Hand-off views
================

The release build gave the sizes and SHA-256 sums below, equal to run
r20's, and the base it built gave release 1.2's GDS sum
(``8140fc57...dbf3``).

.. code-block:: text

   stayla_dsl.gds        213284444  464bea07896bc20e05249ec2f32857adfe38a4a3c443f941b8b1f1f3be3ff68a
   stayla_dsl.v           38184504  951b7e5c1e9db65668438d58eb05f70153f45f1c9ec1c9c7acd7f10ab73f96d9
   stayla_dsl.spef       241176502  1b7f625b60ae216840e460658324cf4896a4adcda3e720f3ea16121d426327ec

The six committed views under ``eco/saturation/views`` were equal byte for
byte to the build's, and sign-off's rebuilt check passed on all six.

3 Result
========

The report's summary lines are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PARTIAL stayla_dsl (not signed off): 1 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      6 of 6 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 172 s
   PASS  design       14 of 14 items passed, 197 s
   PASS  placement    4 of 4 items passed, 199 s
   PASS  structure    7 of 7 items passed, 230 s
   PASS  grid         7 of 7 items passed, 291 s
   PASS  crossings    7 of 7 items passed, 672 s
   PASS  frozen       11 of 11 items passed, 811 s
   PASS  lvs          7 of 7 items passed, 1387 s
   PASS  equiv        6 of 6 items passed, 1473 s
   PASS  coverage     3 of 3 items passed, 2901 s
   PASS  bench        14 of 14 items passed, 3067 s
   PASS  rtl          7 of 7 items passed, 3333 s
   PASS  macros       11 of 11 items passed, 3649 s
   PASS  electrical   13 of 13 items passed, 3670 s
   PASS  parasitics   3 of 3 items passed, 3680 s
   PASS  slack        42 of 42 items passed, 3694 s
   PASS  corners      11 of 11 items passed, 3695 s
   PASS  power        4 of 4 items passed, 3812 s
   PASS  ir           2 of 2 items passed, 4553 s
   PASS  routing      6 of 6 items passed, 4968 s
   PASS  gatesim      20 of 20 items passed, 6274 s
   PASS  exceptions   3 of 3 items passed, 8033 s
   PASS  constrained  19 of 19 items passed, 8035 s
   PASS  clocks       16 of 16 items passed, 8036 s
   PASS  sdc          21 of 21 items passed, 8037 s
   PASS  mutants      2 of 2 items passed, 9042 s
   PASS  drc          3 of 3 items passed, 9644 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS stayla_dsl: 30 passed; not applicable: lock, antenna, levels, faults

The record check compared 17 figures with run r20's and found every one
equal, so the release layout is the layout that run r20 signed off. The lock
check run from the root of the clone passed 2 of 2, and the copy's own lock
check is N/A, as in run r20. The report marks the run as a release run.
The mutant check caught 30 of 30, and 29 of 30 (96.7%) with the main
testbench alone, which binds at a release (bar 85%). The survivor is the
ingress mutant that only the pitch sweep bench catches, as in releases 1.1
and 1.2. The control mutants were caught 20 of 20.

4 Changes after the release commit
==================================

CI on a clean checkout of the release commit's successors found that the
change's function target ran the lock group alone, which judges nothing
and fails where no lock lies beside the tree. Commit 3894ff5 leaves the
lock to the base's function target in ``make ci`` and has ``make
eco-signoff`` judge the lock together with the base's rebuilt views. CI
(``.ci/run`` with an empty home folder and no PATH, in a clean checkout)
then passed on 3894ff5 in 64 min while this run shared the machine.
Commit baf271f sets the default PATH in the CI script when the job starts
without one. The commits after the release commit change make files of the
change, the CI script, documents and records only.
