==================================
Run r22: sign-off of release 1.3
==================================

1 What was run
==============

Commit 807b38b was cloned into ``/work/rec22``, beside the folder that holds
the project's lock file, with ``build/`` a link to an empty folder under
/var/cache, and the following command was run there:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

It synthesized the RTL of release 1.3, ran the layout flow to GDS with
eight threads, proved the routed netlist equal to the RTL, ran the scan
shift, scan capture and four-state simulations and the project's own
checks, measured the clock trees and the slew at every clock pin, built and
checked the hand-off views and ran the whole sign-off with three jobs. The
command started at 23:07 UTC on 2026-12-26. The command ended at 02:20 UTC on 2026-12-27 (3 h 14 min) and exited with 2, because sign-off failed. The build took
about 37 minutes, and CI shared the 15-core machine for 46 minutes of the
run, so its time is no measure of a run alone.

The RTL is that of release 1.2.1 (the change's RTL patch applied to
``rtl/``) with the register port and reset synchronizers of release 1.3 and
the ID revision 0x03. The build gave the same layout as the working build
of the same commit, from which the committed views and the layout picture
were written: the six hand-off views it wrote are equal byte for byte to
the committed ones (the rebuilt check, 6 of 6).

2 Result
========

Sign-off gave SIGNOFF FAIL, with 28 checks passed, five with nothing to
judge and gatesim failed. The summary lines are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  design       14 of 14 items passed, 102 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 134 s
   PASS  structure    7 of 7 items passed, 212 s
   PASS  placement    4 of 4 items passed, 298 s
   PASS  grid         7 of 7 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 1180 s
   PASS  crossings    7 of 7 items passed, 1552 s
   PASS  equiv        6 of 6 items passed, 1573 s
   PASS  electrical   13 of 13 items passed, 2880 s
   PASS  parasitics   3 of 3 items passed, 2895 s
   PASS  slack        36 of 36 items passed, 2907 s
   PASS  corners      11 of 11 items passed, 2909 s
   PASS  bench        15 of 15 items passed, 3354 s
   PASS  power        4 of 4 items passed, 3462 s
   PASS  macros       11 of 11 items passed, 3520 s
   PASS  coverage     3 of 3 items passed, 3545 s
   PASS  ir           2 of 2 items passed, 4000 s
   PASS  rtl          7 of 7 items passed, 4077 s
   PASS  routing      6 of 6 items passed, 5145 s
   FAIL  gatesim      0 of 22 items passed, 6537 s
   PASS  exceptions   3 of 3 items passed, 7065 s
   PASS  constrained  19 of 19 items passed, 7067 s
   PASS  clocks       16 of 16 items passed, 7068 s
   PASS  sdc          21 of 21 items passed, 7068 s
   PASS  mutants      2 of 2 items passed, 8952 s
   PASS  drc          3 of 3 items passed, 9234 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL stayla_dsl (not signed off): 28 passed; failed: gatesim

Every gate-level run, 22 of 22 on the synthesized and the final netlist,
stopped at the first edge with ``ERROR 0.678 ns edge 1: bev_tvalid is 1 at
edge E2 after rst_core_n fell, with the core logic in reset``. Sign-off's
gate-level runs are two-state and start every variable at random or at one,
the testbench's included. The testbench's reference of the reset
synchronizers started at X, which such a run turns into a value, so the
reference took the core as in reset from the first edge, while the
netlist's outputs still held their start values. The design was right: its
outputs are undefined until the first reset has passed its synchronizer
(STAYLA-DSL Interface, section 6.1). Commit 55e2e3b makes the reference
count the edges since start instead of trusting X.

The mutant check caught 29 of 30 mutants (96.7%) and 19 of 20 in control
(95.0%) with the main testbench alone. The survivors are the ingress pitch
mutant, which the pitch sweep bench catches, and mutant 93, ``~launch``
stuck at 1 in the start term of the register port. A second start in the
launch cycle reloads the held fields with the values they already took,
because the pins are stable while ``reg_req`` is 1, so no legal stimulus
tells it apart. The lock check passed (2 of 2), and the record check wrote
15 figures to ``runs/signoff.csv``.

7 Gate-level simulation after the testbench fix
===============================================

With the testbench of commit 55e2e3b, ``signoff run
signoff/stayla_dsl.toml --only gatesim`` was run in the working tree on the
netlists of the same layout and gave ``PASS gatesim 22 of 22 items passed,
1130 s`` (verdict SIGNOFF PARTIAL, as for any run of one group). Before it,
the final netlist was built with the fixed testbench as sign-off builds it,
and the ``tlast``, ``reset_reg`` and ``reset_hold`` runs passed from all
ones and from two random starts. A whole sign-off of the fixed commit has
not been run.

3 Figures
=========

The main figures are listed below against run r20, the sign-off of release
1.2.1, whose layout is the base of release 1.2 with the metal change.

=================================  ===================  ===================
Figure                             Run r20 (1.2.1)      Run r22 (1.3)
=================================  ===================  ===================
Setup at SS, func / shift (ps)     +19.5 / +179.9       +1.8 / +303.5
Hold at SS / FF (ps)               +25.2 / +7.2         +23.8 / +8.5
Power on the workload, TT (mW)     196.06               197.31
Clock power (mW)                   10.59                10.65
Macro power (mW)                   153.1                153.1
IR drop on VDD                     2.61%                2.52% (17.6 mV)
Synthesized cells                  129,281              128,380
Cell area (um^2)                   21,788.6             21,898.2
Wire length (um)                   1,280,450            1,290,957
Timed endpoints                    118,120              118,232
Exceptions / excepted endpoints    10 / 332             10 / 324
=================================  ===================  ===================

The worst setup at SS is the ``bev_tready`` input path of section 4. The
shift-mode figure is no longer the recovery check of ``rst_core_n``,
because the synchronizers have no clear, and comes from the register port
crossing under its 600 ps bound.

4 Layout
========

The flow placed 142,790 cells with the 63 spare groups (1,638 spare
cells). The readout's grid gave 15 groups against 12 in release 1.2,
because a unit's groups fill a grid of columns and rows over its cells, so
the 189 spare flops went 12 or 13 to a chain. The tree step built 1,774
buffers for ``clk_core`` and 16 for ``clk_reg``, the repairs put in 1,260
hold buffers after the tree and 882 after global route (1,236 in all in
release 1.2), and the global route overflowed on 11 gcell edges at the
first route and 6 at the last, one track each. The router reported no
violation. Placed setup slack was -57.1 ps before the repair that follows
the tree, and placed hold +0.2 ps, so the placed hold limit of the slack
check was removed.

The worst setup path at SS is the ``bev_tready`` input, at its 305 ps budget,
into ``u_readout.credits[1]``, through the credit adder and two hold
buffers that the path's minimum delay needs, at +1.8 ps. The flow's final
report gave the same +1.8 ps. The worst hold at FF is
``u_lanes.feature_stage[6].stage_features[41]`` at +8.5 ps, and at SS the
divider state registers at +23.8 ps.

Two layout scripts were mended on the way to this layout, each for a
failure of the first builds of the new netlist. Timing-driven placement put
a clock inverter (``CKINVDCx16``) into a scan link, which the spare chain
walk did not follow, and the spare count of 189 did not divide over 15
chains. The scan swap now keeps the reset synchronizers, which have no
clear any more, out of the chains by name.

5 Own checks in the same run
============================

``make clock-slew-check`` read 31,801 pins on 1,965 clock nets in each of
its four sessions and passed at the 80 ps limit, the slowest pin at
75.3 ps at SS (a leaf buffer input of bank 7) and 70.3 ps at FF (a
``clk_core`` trunk buffer input). ``make layout-clocks`` gave ``clk_core``
at 492.0 to 528.8 ps (mean 509.0 ps, skew 36.8 ps) at SS and 306.7 to
340.4 ps (mean 318.2 ps, skew 33.7 ps) at FF, and SRAM leads of 46.5 to
72.2 ps at SS and 22.8 to 43.8 ps at FF. Insertion and skew are above the
aims of release 1.1 and above release 1.2.1 (472.0 ps, 30.8 and 37.4 ps).

The SLVT share (11.8% of 142,770 logic cells), utilization (62.9%), aspect
(3.998:1) and stage slack spread (46.0 ps) passed. The spare reach check
found all 63 groups with the 14 kinds, every register within 56.8 um of
each kind and every overflow tap within 23.4 um, and the revision check
read 0x03. The scan shift of 16 chains, the scan capture test (111,396
bits, no mismatch), the four-state simulations of the RTL and the
synthesized netlist and the routed equivalence check passed. The model
check found every data port of both models within 3.0 ps of flat timing,
0.8 ps the largest difference (``pix_tvalid`` hold at SS).

6 Not checked
=============

The fault targets (``scan-view-fault``, ``scan-capture-fault``,
``clock-slew-check-fault``, ``handoff-known-fault`` and those of the spare
reach and revision checks) and ``make spare-power`` are not part of
``make signoff`` and were not run by it; CI ran the fault targets on commit
db9c22e. The release run of release 1.3 has not been made, and neither has a whole sign-off of the fixed commit.
