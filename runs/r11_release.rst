===============================================
Run r11: release sign-off from a clean checkout
===============================================

1 What was run
==============

Commit c59a994, the release commit of release 1.0, was cloned into an
empty folder, with ``build/`` a link to an empty folder under /var/cache,
and the following command was run there:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release LAYOUT_CORES=8 SYNTH_THREADS=8

It rebuilt everything from the checkout, as in run r10, and ran the whole
sign-off with three jobs and the release bars, so that any open item would
fail. The command took 95 min 24 s of wall time, from 23:24 UTC on
2026-12-24 to 01:00 UTC on 2026-12-25, on the 15-core machine, while a CI
run of the same commit shared the machine for its first 24 minutes. The
record check compared the run's figures with ``runs/signoff.csv`` as run
r10 wrote it.

2 Result
========

The report's summary lines are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 65 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  placement    4 of 4 items passed, 158 s
   PASS  grid         7 of 7 items passed, 258 s
   PASS  crossings    7 of 7 items passed, 301 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  equiv        6 of 6 items passed, 645 s
   PASS  bench        13 of 13 items passed, 1126 s
   PASS  macros       11 of 11 items passed, 1323 s
   PASS  power        4 of 4 items passed, 1326 s
   PASS  ir           2 of 2 items passed, 1557 s
   PASS  rtl          7 of 7 items passed, 1710 s
   PASS  coverage     3 of 3 items passed, 1834 s
   PASS  electrical   13 of 13 items passed, 1955 s
   PASS  parasitics   3 of 3 items passed, 1958 s
   PASS  slack        42 of 42 items passed, 1964 s
   PASS  corners      11 of 11 items passed, 1964 s
   PASS  routing      6 of 6 items passed, 2818 s
   PASS  gatesim      18 of 18 items passed, 2971 s
   PASS  exceptions   3 of 3 items passed, 4244 s
   PASS  constrained  19 of 19 items passed, 4245 s
   PASS  clocks       16 of 16 items passed, 4245 s
   PASS  sdc          21 of 21 items passed, 4246 s
   PASS  mutants      2 of 2 items passed, 4714 s
   PASS  drc          3 of 3 items passed, 4896 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS stayla_dsl: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equalled run r10's, so the release layout is the layout that
run r10 signed off. The record check compared 17 figures within 2% (a
slack within 2% of the period). The report marks the run as a release run.
