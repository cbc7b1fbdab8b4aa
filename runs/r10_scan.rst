====================================
Run r10: scan chain view and capture
====================================

1 Result
========

The scan chain view was written and the capture test run on the routed
netlist of run r10 (RTL commit 05b7e1d, flow commit a99b087), with
``make handoff-views`` and ``make scan-capture``. The view holds 16 chains
and 27,611 flops. Chains 0 to 2 have 1,836 flops, chains 3 to 14 have
1,835 and chain 15, on ``clk_reg``, has 83. Every flop stage inverts once,
through the QN of the flop before it. Four reset-synchronizer flops and the
read data of the 20 SRAM macros are listed outside the chains.

The capture test ran four patterns with the default seed on three threads.

.. code-block:: text

   capture: 4 patterns, 16 chains, 27611 flops, 110444 bits predicted, 0 unpredictable (limit 0), 21603 changed by capture
   capture: 0 mismatches, 0 captures with differing primary outputs
   capture: PASS 4 patterns, 110444 bits compared, 0 unpredictable

The figures of the run are given below, with those of the first run of
the test, on the layout of run r08 (commit 15c55ca), which still had the
register copies.

=================================  ===========  ===========
Figure                             r08 layout   r10 layout
=================================  ===========  ===========
Chains                             16           16
Flops in chains                    27,837       27,611
Bits predicted (4 patterns)        111,348      110,444
Bits unpredictable                 0            0
Bits changed by capture            19,829       21,603
Mismatches                         0            0
Capture test, both simulations     12 s         12 s
=================================  ===========  ===========

2 Fault
=======

In a copy of the r10 netlist, the flops at positions 900 and 901 of chain 3
(``u_lanes.lane_slice[3].weight_pipe.constant_7[16]`` and ``[13]``) traded
places. The capture test, given the view of the true netlist, failed as
``make scan-capture-fault`` requires.

.. code-block:: text

   mismatch  pattern 0  chain  3  flop  900  unloaded 1  predicted 0  u_lanes.lane_slice[3].weight_pipe.constant_7[16]$_DFF_P_
   mismatch  pattern 0  chain  3  flop  901  unloaded 0  predicted 1  u_lanes.lane_slice[3].weight_pipe.constant_7[13]$_DFF_P_
   capture: FAIL 4 mismatches, 0 unpredictable

Here the swap was seen at the two flops themselves, in two of the four
patterns. On the r08 layout the same positions held two read-data flops
whose captured values agreed in every pattern, and the swap was found only
through the three flops they feed. The scan shift test cannot find such a
swap. With the SI of that flop tied to 0 instead, the view was refused
(``scan view: ERROR chain 3: net 1'b0: 0 drivers``), as ``make
scan-view-fault`` requires.

3 Not checked
=============

The capture test runs without delays, so the timing of capture is not
checked. The SRAM outputs were forced in both simulations, so the SRAMs and
their inputs are untested. Only one swap position was tried, and a swap of
two flops that capture equal values in every pattern and feed no flop
differently would pass. Sign-off does not trace the chains, so this test
and the scan shift test stand for it.
