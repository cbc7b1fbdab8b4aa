=====================================================
Run r02: first placement and global route, congestion
=====================================================

1 Result
========

The netlist of run r01 (RTL of commit 4859d89) was placed in a core of
540.00 x 135.00 um (die 544.32 x 139.32 um), sized from the netlist at 63%
utilization and 4:1. Placement met the floorplan checks and the early
sign-off (sdc, constrained, exceptions and taps). Placed timing at SS with
scan flops, clock gates, 5% OCV and uncertainty missed badly, and global
route failed.

The report lines that decided the run are quoted below.

.. code-block:: text

   wns max -264.8
   tns max -30861.1
   u_xbar.bank_slice[2].accumulator.high_macro.macro/wd_in[43] (fakeram7_64x256)  607.9  872.7 -264.8 (VIOLATED)
   M4   1283941   842250   65.60%   5 / 0 / 24827
   M6   1187029   842534   70.98%   5 / 0 / 51301
   Total 8433195  3935167  46.66%  16 / 12 / 102611

2 Diagnosis
===========

The worst setup paths ran from the readout's clear register in the centre,
through ten repair buffers, to a NOR gate in front of an SRAM write-data pin
in a bank 200 um away. Global route overflowed by 102,611 tracks, all on the
horizontal layers, and 16% of the die was over capacity, worst at the bank
channels' pin edges (273% at the south-west channel). The crossbar carried
four lanes of 16 products each (1,090 bits) to every bank on both sides, and
all eight 376-bit read registers (3,008 bits) ran back to the readout.

3 Fix
=====

The plan's first fallback was taken: the 16 multipliers of each update moved
from the lanes into the banks, so the lanes send each group's features once
with one weight per lane. Each side registers one readout bus, and each bank
keeps its own phase register and its own copies of the readout commands,
loaded a cycle ahead. Run r03 gives the result.
