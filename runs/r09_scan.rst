====================================
Run r09: scan chain view and capture
====================================

1 Result
========

The scan chain view was written and the capture test run on the base_r08
layout, which is the layout of commit 15c55ca (routed netlist
``6_final.v`` and chain report of that build, copied). The view holds 16
chains and 27,837 flops. Chains 0 to 3 have 1,851 flops, chains 4 to 14
have 1,850 and chain 15 has 83. Every flop stage inverts once, through
the QN of the flop before it. Four reset-synchronizer flops and the read data of
the 20 SRAM macros are listed outside the chains. The first and last flop
and the length of every chain agree with the chain report of the build.

The capture test ran four patterns with the default seed on three threads.

.. code-block:: text

   capture: 4 patterns, 16 chains, 27837 flops, 111348 bits predicted, 0 unpredictable (limit 0), 19829 changed by capture
   capture: 0 mismatches, 0 captures with differing primary outputs
   capture: PASS 4 patterns, 111348 bits compared, 0 unpredictable

The figures of the run are given below.

=================================  ===================
Figure                             r09
=================================  ===================
Chains                             16
Flops in chains                    27,837
Bits predicted (4 patterns)        111,348
Bits unpredictable                 0
Bits changed by capture            19,829
Mismatches                         0
View, writing                      8 s
Capture test, both simulations     12 s
=================================  ===================

2 Fault
=======

In a copy of the netlist, the flops at positions 900 and 901 of chain 3
(``u_xbar.bank_slice[3].accumulator.read_word[96]`` and ``[100]``) traded
places. The capture test, given the view of the true netlist, failed as
``make scan-capture-fault`` requires.

.. code-block:: text

   mismatch  pattern 0  chain  3  flop  860  unloaded 1  predicted 0  u_xbar.bank_slice[3].accumulator.write_word[97]$_DFF_P_
   mismatch  pattern 0  chain  3  flop  862  unloaded 0  predicted 1  u_xbar.bank_slice[3].accumulator.write_word[96]$_DFF_P_
   mismatch  pattern 0  chain  3  flop  868  unloaded 0  predicted 1  u_xbar.bank_slice[3].accumulator.write_word[100]$_DFF_P_
   capture: FAIL 3 mismatches, 0 unpredictable

The swap was found through the flops that the two misloaded flops feed in
capture, not at the two flops themselves, whose captured values agreed in
all four patterns. The scan shift test cannot find such a swap. With the SI
of that flop tied to 0 instead, the view was refused
(``scan view: ERROR chain 3: net 1'b0: 0 drivers``), as ``make
scan-view-fault`` requires.

3 Not checked
=============

The capture test runs without delays, so the timing of capture is not
checked. The SRAM outputs were forced in both simulations, so the SRAMs and
their inputs are untested. Only one swap position was tried, and a swap of
two flops that capture equal values in every pattern and feed no flop
differently would pass. The other hand-off views were not rebuilt in this
run, and neither sign-off nor the scan shift test was rerun, apart from one
scan shift run on the same netlist, which passed.
