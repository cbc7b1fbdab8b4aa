==============================================
Run r05: first complete sign-off run
==============================================

1 Result
========

The layout of commit 405ede1 (RTL of commit 1fd65aa with the bank's
carry-save multiply and the reset bev_tlast; hold repair and early SRAM
clock taps of commit 831ca39) was signed off with every check, three cores,
in 58 minutes. The verdict was SIGNOFF FAIL with 25 checks passed and two
failed.

The lines that decided the verdict are quoted below.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   fail slew/func/SS: 80 pins over; worst
         u_xbar.bank_slice[5].accumulator.input_gate.gate/SE 0.3558 ns (at most 0.32)
   FAIL  rtl          fail registers: 1408 of 27889 registers' next states differ from the RTL:
         u_xbar.bank_slice[0].accumulator.multiply.partial_carry[0][5] ...
   SIGNOFF FAIL stayla_dsl (not signed off): 25 passed; failed: rtl, electrical

Setup slack was +16.8 ps and hold slack +4.6 ps over both modes and corners.
The figures are recorded in the sign-off record of the runs folder.

2 Diagnosis and next step
=========================

The slew misses are all on scan_en, which case analysis holds constant, so
the flow's repair left its net unbuffered. The repair after the clock tree
now lifts the case analysis for one repair of that net; the flow ran clean
with it (0 router violations, hold +4.6 ps in the flow's report), but it has
not been signed off.

The register mismatches are the carry vectors of the banks' carry-save
multiply, which synthesis rebuilt. The equivalence check of the routed
netlist against the RTL passes in CI, so the next step is to list these
registers under [[retimed]] and run the check again.

The lock check was not applicable in this run, because it ran in a separate
work tree without the lock beside it; CI runs it and it passes there.
