=========================================
Run r07: sign-off of the frozen outline
=========================================

1 Result
========

The layout of commit 91d9a2c (the frozen RTL of commit 23704ee, the die
and core fixed in the layout settings, the multiply registers listed as
restructured) was signed off with every check, three cores, in 95 minutes.
The verdict was SIGNOFF OPEN: 27 checks passed and electrical failed, which
``signoff/pending`` listed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2084 s
   PASS  slack        42 of 42 items passed, 1713 s
   PASS  mutants      2 of 2 items passed, 5265 s
   OPEN  electrical   11 of 13 items passed, 1704 s
         fail slew/func/SS: 67 pins over; worst load_slew17053/A 0.405 ns (at most 0.32),
         u_xbar.bank_slice[2].accumulator.product_gate.gate/SE 0.4015 ns (at most 0.32)
   SIGNOFF OPEN stayla_dsl (not signed off): 27 passed; open: electrical

The table compares the run with r05.

==========================  ================  ================
Figure                      r05               r07
==========================  ================  ================
Setup slack, worst          +16.8 ps          +14.7 ps
Hold slack, worst           +4.6 ps           +2.2 ps (FF)
Register comparison (rtl)   1,408 differ      passed
Slew misses at SS           80 SE pins        67 pins
Mutants caught              29 of 30          29 of 30, 20 of 20
IR drop                     passed            2.50%
==========================  ================  ================

2 Diagnosis
===========

The repair after the clock tree now buffers the scan_en nets, but from
placement estimates, and no later repair touches them, since case analysis
holds them constant. Their long branches also read about 20% slower in
sign-off's extraction than in the flow's. And the cells' slew limit stands
on their outputs only, so the repair never saw the far loads of a branch:
the flow's own extraction of this layout, with the limit set on every pin,
shows 100 pins over it.

The flow now sets the limit on every pin for both repairs, and the repair
after global route lifts the case analysis and keeps 25% of the limit in
hand. The hold margin of the repairs went from 10 to 15 ps, since the added
buffers cost the thinnest hold path 4.7 ps in the flow's report. Run r08
signs off the result.

3 Not checked
=============

The register comparison left 457 of 88,108 points to 20,000 random cycles.
The DRC deck ran on 165 of the die's 825 windows, as sign-off samples them.
Antenna rules do not exist for the kit.
