==================================
Run r08: first passing sign-off
==================================

1 Result
========

The layout of commit 15c55ca (RTL frozen at commit 23704ee) was signed off
with every check, three cores, in 89 minutes. The verdict was SIGNOFF PASS:
28 checks passed and six had nothing to judge (frozen, antenna, rebuilt,
levels, faults, record). ``signoff/pending`` holds only the project's own
rows for the placed slack.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1622 s
   PASS  slack        42 of 42 items passed, 1633 s
   PASS  rtl          7 of 7 items passed, 2048 s
   PASS  mutants      2 of 2 items passed, 5080 s
   PASS  drc          3 of 3 items passed, 5298 s
   SIGNOFF PASS stayla_dsl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the run with r07.

==========================  ===================  ====================
Figure                      r07                  r08
==========================  ===================  ====================
Setup slack, worst (SS)     +14.7 ps             +15.4 ps
Hold slack, worst           +2.2 ps (FF)         +5.9 ps (FF)
Slew misses at SS           67 pins              none, worst 0.231 ns
Mutants caught              29 of 30, 20 of 20   29 of 30, 20 of 20
IR drop, VDD and VSS        2.50%                2.50% and 1.94%
Router and deck DRC         0                    0
==========================  ===================  ====================

The worst hold path is the pixel input ``pix_tdata[85]`` into
``u_ingress.pixel_features[85]`` at FF; the worst setup path is the second
multiply stage of the weight pipeline in lane 1. The figures of the run are
in ``runs/signoff.csv``.

2 Not checked
=============

The register comparison with the RTL left some points to 20,000 random
cycles, as in r07. The DRC deck ran on a sample of the die's windows, as
sign-off draws them. The kit has no antenna rules. The survivor of the
mutation check is the equivalent ingress mutant described in section 8 of
the STAYLA-DSL Specification. The hand-off views are built and checked by
``make handoff``, not by sign-off.
