=====================================
Run r01: first synthesis at LANES = 4
=====================================

1 Result
========

The whole RTL of commit 4859d89 was synthesized at the slow corner with LVT
and RVT cells, registers kept. The netlist holds 119,935 cells, 26,757
registers and 43,305 um2 of cell area. Exactly four asynchronous-reset flops
remain (the two reset synchronizers), and all 121 instantiated clock gates are
kept. The synthesis timing estimate met 677.9 ps by 2 ps. The equivalence
check proved the netlist equal to the RTL in 30 s, with all 20 SRAMs compared
at their pins.

The count by unit against the plan's estimate is given below.

=====================  ========  ========
Unit                   Cells     Plan
=====================  ========  ========
Crossbar and 8 banks   43,180    31,000
Readout                32,486    14,000
Lanes                  31,578    29,000
Ingress                8,060     9,000
Bin scheduler          2,826     1,500
Registers and port     884       2,000
Top, ray table         904       500
Total                  119,915   85,000
=====================  ========  ========

2 Diagnosis
===========

The count is 141% of the estimate. About 21,400 of the cells are inverters
behind flops, because every ASAP7 flop with a scan twin has only a QN output
and the netlist keeps each register's polarity for the equivalence check. The
readout's divider pipeline (16 channels, 9 restoring steps, one shared
divisor) takes 25,750 cells, and the banks hold 1,300 flops each.

3 Decision
==========

``LANES`` stays at 4. Three lanes would issue 12 slots in 4 cycles, so a
16-bin pixel would take 6 cycles and miss the throughput of one pixel every 4
cycles. The count is under the ceiling of 170,000 but above the 110,000 at
which a one-level sign-off is known to fit this machine, so the cell count is
an open item (see the README).
