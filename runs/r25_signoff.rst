===================================
Run r25: sign-off of release 1.3.1
===================================

1 What was run
==============

Commit a0f5123 was cloned into ``/work/rec25``, beside the folder that holds
the project's lock file, with ``build/`` a link to an empty folder under
/var/cache, and the following command was run there:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

It synthesized the RTL of release 1.3.1, ran the layout flow to GDS with
eight threads, proved the routed netlist equal to the RTL, ran the scan
shift, scan capture and four-state simulations and the project's own
checks, measured the clock trees and the slew at every clock pin, built and
checked the hand-off views and ran the whole sign-off with three jobs. The
command started at 09:45 UTC on 2026-12-27 and ended at 12:49 UTC
(3 h 04 min; the build took about 31 minutes and the sign-off
2 h 33 min) with exit status 0. For its first 50 minutes a CI run
(``.ci/run`` on a clean clone of the same commit) and the clock, picture and
stage slack targets in the working checkout shared the 15-core machine.

Its build gave the layout of run r24, build c: the routed database
(``6_final.odb``) and the final netlist are equal byte for byte to that
build's. The six hand-off views it wrote are equal byte for byte to the
committed ones (the rebuilt check, 6 of 6).

2 Result
========

Sign-off gave SIGNOFF PASS, with 29 checks passed and five with nothing to
judge. The summary lines are given below in the order they were printed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  placement    4 of 4 items passed, 251 s
   PASS  grid         7 of 7 items passed, 480 s
   PASS  crossings    7 of 7 items passed, 491 s
   PASS  lvs          7 of 7 items passed, 883 s
   PASS  equiv        6 of 6 items passed, 2165 s
   PASS  bench        15 of 15 items passed, 2459 s
   PASS  rtl          7 of 7 items passed, 2476 s
   PASS  macros       11 of 11 items passed, 2651 s
   PASS  electrical   13 of 13 items passed, 2652 s
   PASS  parasitics   3 of 3 items passed, 2668 s
   PASS  coverage     3 of 3 items passed, 2671 s
   PASS  slack        36 of 36 items passed, 2679 s
   PASS  corners      11 of 11 items passed, 2681 s
   PASS  power        4 of 4 items passed, 3070 s
   PASS  ir           2 of 2 items passed, 4367 s
   PASS  routing      6 of 6 items passed, 5132 s
   PASS  gatesim      22 of 22 items passed, 6022 s
   PASS  exceptions   3 of 3 items passed, 6907 s
   PASS  constrained  19 of 19 items passed, 6908 s
   PASS  clocks       16 of 16 items passed, 6908 s
   PASS  sdc          21 of 21 items passed, 6909 s
   PASS  mutants      2 of 2 items passed, 8597 s
   PASS  drc          3 of 3 items passed, 9188 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stayla_dsl: 29 passed; not applicable: frozen, antenna, levels, faults, record

The gate-level simulation passed 22 of 22 runs, the eleven testbench runs
on the synthesized and on the final netlist, the ``reset_hold`` run with
its abandoned accesses included. The mutant check caught 29 of 30 mutants
(96.7%) and 19 of 20 in control (95.0%) with the main testbench alone. The
survivors are those of run r23: mutant 26, the ingress ``pitch_q`` mutant
that the pitch sweep bench catches, and mutant 93, ``~launch`` stuck at 1
in the start term of the register port, which no legal stimulus tells
apart. The record check wrote 15 figures to ``runs/signoff.csv``.

The worst setup at SS is the ``bev_tready`` input into
``u_readout.fifo.readable[1]`` (+11.5 ps). The worst hold is at FF, from
``u_xbar.bank_slice[0].accumulator.write_word[366]`` into ``wd_in[190]`` of
the bank 0 low SRAM (+7.5 ps), a path that sign-off marks as an estimate
because the SRAM views are typical only. Static IR drop on ``VDD`` is worst
at ``sram_clock_buffer_2`` (18.7 mV, 2.67%).

3 Figures
=========

The main figures of sign-off's report are listed below against run r23,
the sign-off of release 1.3.

=================================  ======================  ======================
Figure                             Run r23 (1.3)           Run r25 (1.3.1)
=================================  ======================  ======================
Setup at SS, func / shift (ps)     +1.8 / +303.5           +11.5 / +360.2
Hold at SS / TT / FF (ps)          +23.8 / +17.3 / +8.5    +30.0 / +17.6 / +7.5
Power on the workload, TT (mW)     197.31                  196.90
Clock power (mW)                   10.65                   10.75
Macro power (mW)                   153.1                   153.1
IR drop on VDD / VSS               2.52% / 1.98%           2.67% / 1.94%
Synthesized cells                  128,380                 128,384
Placed cells                       142,770                 143,160
Cell area (um^2)                   21,898.2                21,857.7
Wire length (um)                   1,290,957               1,302,606
Router and DRC violations          0 and 0                 0 and 0
=================================  ======================  ======================

4 Own checks in the same run
============================

The project's checks that ``make signoff`` runs before sign-off passed with
the figures below.

- Slack check: setup +11.5 ps at SS, hold +7.5 ps at FF on the routed
  layout, and placed setup -11.4 ps (inside the -85 ps that the check
  allows before the repair), placed hold +2.0 ps.
- Router: no violation. Equivalence of the routed netlist with the RTL
  (``scan_en`` at 0): equivalent.
- Scan shift: all 16 chains, 27,841 flops, in 7,660 shift cycles. Scan
  capture: 4 patterns, 111,364 bits compared, 0 unpredictable, 20,926
  changed by capture. Four-state simulation of the RTL and of the
  synthesized netlist: control outputs known from 4 edges after each
  release.
- Clock trees: ``clk_core`` 439.5 to 484.4 ps at SS (mean 461.3 ps, skew
  44.9 ps) and 273.0 to 300.8 ps at FF (skew 27.8 ps). SRAM lead 33.3 to
  73.0 ps at SS and 13.2 to 41.6 ps at FF.
- Clock slew: every pin of both clock networks within 80 ps in four
  sessions, worst 72.1 ps at SS and 62.6 ps at FF.
- SLVT share 9.8% of 143,160 logic cells, utilization 62.9%, aspect
  3.998:1, weight-stage slack spread 20.9 ps.
- Spares: 1,560 cells in 60 groups, worst reach 58.6 um to a spare of each
  kind and 45.1 um from a bank overflow tap. Revision 0x04 in the layout,
  one tie cell a bit.
- Model check: every data port of both models within 3.0 ps of flat
  timing; the largest difference is +0.9 ps (``bev_tready`` setup at SS).

5 Not checked
=============

The fault targets and ``make spare-power`` are not part of ``make signoff``
and were not run by it; CI ran the fault targets on the same commit and
they passed. The release run of release 1.3.1
(``make signoff SIGNOFF_ARGS=--release``) has not been made, so release
1.3.1 has no release sums.
