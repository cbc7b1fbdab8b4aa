==============================================
Run r20: sign-off of release 1.2.1 for record
==============================================

1 What was run
==============

Commit 26b92d2 of the branch ``release-1.2.1`` was cloned into an empty
folder beside the project's lock files, with ``build/`` a link to an empty
folder under /var/cache, and the following command was run there:

.. code-block:: text

   make eco-signoff SIGNOFF_ARGS=--record

It synthesized the RTL of release 1.2 and built its layout from the
checkout, applied the change's patches in ``build/eco/src``, synthesized
the patched RTL, ran the change script on the routed base, and then ran the
equivalence, timing, scan, four-state and layout checks of the change, the
hand-off views of the change, the lock check from the root and the whole
sign-off of the change with three jobs from the patched copy. The command
took 2 h 50 min of wall time, from 05:27 to 08:17 UTC on 2026-12-26, on the
15-core machine, which nothing else used for most of it. Sign-off itself
took 7,466 s by its own count.

The base built in this clone gave the GDS sum of release 1.2
(``8140fc57...dbf3``), and the change's DEF equals run r19's byte for byte.
This is the first whole sign-off of the change, on the layout of try 1.

2 Result
========

The report's summary lines are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s          (from the root)
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 130 s
   PASS  size         2 of 2 items passed, 132 s
   PASS  design       14 of 14 items passed, 178 s
   PASS  structure    7 of 7 items passed, 182 s
   PASS  grid         7 of 7 items passed, 234 s
   PASS  frozen       11 of 11 items passed, 429 s
   PASS  crossings    7 of 7 items passed, 744 s
   PASS  lvs          7 of 7 items passed, 912 s
   PASS  equiv        6 of 6 items passed, 1270 s
   PASS  macros       11 of 11 items passed, 1458 s
   PASS  coverage     3 of 3 items passed, 1750 s
   PASS  electrical   13 of 13 items passed, 1917 s
   PASS  parasitics   3 of 3 items passed, 1921 s
   PASS  slack        42 of 42 items passed, 1932 s
   PASS  corners      11 of 11 items passed, 1934 s
   PASS  rtl          7 of 7 items passed, 2839 s
   PASS  power        4 of 4 items passed, 3582 s
   PASS  bench        14 of 14 items passed, 3799 s
   PASS  routing      6 of 6 items passed, 4230 s
   PASS  ir           2 of 2 items passed, 4237 s
   PASS  exceptions   3 of 3 items passed, 5314 s
   PASS  constrained  19 of 19 items passed, 5315 s
   PASS  clocks       16 of 16 items passed, 5316 s
   PASS  sdc          21 of 21 items passed, 5316 s
   PASS  gatesim      20 of 20 items passed, 5405 s
   PASS  mutants      2 of 2 items passed, 7106 s
   PASS  drc          3 of 3 items passed, 7466 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stayla_dsl: 29 passed; not applicable: lock, antenna, levels, faults, record

The sign-off of the change runs in the patched copy, which has no lock
files beside it, so its own lock check is N/A. The lock check run from the
root of the clone, as the first step of the same command, passed 2 of 2.
The figures were written to the copy's ``runs/signoff.csv`` and copied to
``eco/saturation/signoff.csv``, which is committed in c41c24e.

The frozen check compared the changed layout with the base built in the
same clone. Base layers, pins, pin order and outline showed 0 changes, V0,
V7, M8, V8, M9, V9 and the pad layer 0 changes, and its figures give 0
cells added, removed, resized or moved and 469 nets rerouted.

The mutant check caught 30 of 30 mutants and 20 of 20 in control, and 29 of
30 (96.7%) with the main testbench alone, against 28 of 30 in run r17.
Gate simulation passed every test, ``saturation`` included, on the
synthesized and the changed netlist from three random starts and from all
ones.

3 Figures
=========

The main figures are listed below against run r17, the record sign-off of
release 1.2.

=================================  ===================  ===================
Figure                             Run r17 (1.2)        Run r20 (1.2.1)
=================================  ===================  ===================
Setup at SS, func / shift (ps)     +19.5 / +179.9       +19.5 / +179.9
Hold at SS / FF (ps)               +25.2 / +7.2         +25.2 / +7.2
Mean clock arrival, SS / FF (ps)   442.0 / 271.4        442.1 / 271.5
Clock skew (ps)                    35.4                 35.4
Power on the workload, TT (mW)     196.0                196.1
Clock power (mW)                   10.58                10.59
Macro power (mW)                   153.1                153.1
IR drop on VDD                     2.61% (18.3 mV)      2.61% (18.3 mV)
Synthesized cells                  128,814              129,281
Cell area (um^2)                   21,788.6             21,788.6
Wire length (um)                   1,275,527            1,280,449
Timed endpoints                    118,022              118,120
Exceptions / excepted endpoints    10 / 332             10 / 332
=================================  ===================  ===================

The worst pin slew moved onto the change. At SS it is 291.2 ps at input A
of ``spare_bank1_3_and2x2_9`` (limit 320 ps), the write gate of bank 1's
fourth quarter, which the change hung on the bank's write enable net
(``_02459_``, about 60 pins in the netlist), against 225 ps in run r17, and at
FF 180.9 ps at ``spare_bank0_3_and2x2_9``. No pin is over, and the
capacitance figures are those of the base.

The synthesized cells are those of the patched RTL, which sign-off proves
equal to the changed layout's netlist. The placed cells and their area are
the base's, because the change uses spares alone. The worst setup path at
SS is the ingress path of release 1.2, ``u_ingress.step_x_q[4]`` to
``u_ingress.base_x_q[15]``, and the worst hold paths at SS and FF are the
scan paths of run r17, so no worst path of release 1.2 moved.

4 Own checks in the same run
============================

The change's timing report (``make eco-timing``) found 50 changed endpoints
at each corner. The worst changed endpoint keeps +83.4 ps of setup and
+57.6 ps of hold at SS, and +347.3 ps of setup and +28.7 ps of hold at FF,
as in run r19. The scan shift of all 16 chains, the scan capture test (4
patterns, 111,164 bits, 0 mismatches) and the four-state simulations of the
patched RTL and its synthesized netlist passed on the changed netlist. The
SLVT share was 12.7% of 142,037 logic cells, the spare reach check found
every group with all 14 kinds, and the revision check read 0x02 from bits 0
and 1 with their tie cells traded. ``make clock-slew-check`` passed in its
four sessions. ``make layout-clocks`` gave ``clk_core`` at 460.7 to 491.5
ps (mean 472.0 ps, skew 30.8 ps) at SS and 274.2 to 311.6 ps (skew 37.4
ps) at FF, with SRAM leads of 30.0 to 74.9 ps and 12.1 to 44.0 ps.

The hand-off views of the change were built and their model check passed,
every data port within 1.2 ps of flat timing. The six committed views under
``eco/saturation/views`` equal the build's, and sign-off's rebuilt check
passed 6 of 6. The GDS, netlist and SPEF of the change gave the sums below,
equal to run r19's.

.. code-block:: text

   stayla_dsl.gds        213284444  464bea07896bc20e05249ec2f32857adfe38a4a3c443f941b8b1f1f3be3ff68a
   stayla_dsl.v           38184504  951b7e5c1e9db65668438d58eb05f70153f45f1c9ec1c9c7acd7f10ab73f96d9
   stayla_dsl.spef       241176502  1b7f625b60ae216840e460658324cf4896a4adcda3e720f3ea16121d426327ec

5 Testbench lines changed
=========================

The testbench of release 1.2.1 keeps every check of release 1.2 and adds
the STATUS checks and the ``saturation`` run. The lines of release 1.2 that
``eco/saturation/verification.patch`` changes, other than additions, are
listed below. Only the expected ID values move, and the pixel store of the
main testbench is enlarged for the ``saturation`` case (8,606 pixels).

====================================  ===============================  ===================================
File                                  Release 1.2                      Release 1.2.1
====================================  ===============================  ===================================
``tb/stayla_dsl_tb.sv``               ``ID_VALUE = 32'h44534C01``      ``ID_VALUE = 32'h44534C02``
``tb/stayla_dsl_tb.sv``               ``MAX_PIXELS = 1024``            ``MAX_PIXELS = 16384``
``tests/unit/regport/tb_regport.sv``  ``ID_VALUE = 32'h44534C01``      ``ID_VALUE = 32'h44534C02``
``tests/fourstate/fourstate_tb.sv``   ``read_data !== 32'h4453_4C01``  ``read_data !== 32'h4453_4C02``
``design.json``                       last test ``+test=reg_late``     ``+test=saturation`` added after it
====================================  ===============================  ===================================

No expected STATUS value of release 1.2 changed. Its checks that compare
the whole STATUS word still expect bit 2 at 0 where they read it, and every
bench run passes with them.

6 Not checked
=============

The fault targets of the own checks, ``make spare-power`` and the sign-off
of the base are not part of ``make eco-signoff`` and were not run here. As
in release 1.2, the DRC deck ran on 165 of the die's 825 windows. The
coverage check leaves two branches of the divider unreached, as in release
1.2. The weight clamps of banks 1 to 6 are still not exercised by any case.
