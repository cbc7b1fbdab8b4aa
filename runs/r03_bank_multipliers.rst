====================================================
Run r03: multipliers in the banks, per-side readout
====================================================

1 Result
========

The RTL of commit 037188c was synthesized, placed, given its clock tree and
globally routed at full size with 8 threads. Global route passed with 69
tracks of overflow in total and no part of the die over capacity. After the
clock tree and repair, setup at global route met with 11.2 ps of worst slack.

The table below compares the runs before and after the change.

=============================  ===========  ===========
Figure                         r02          r03
=============================  ===========  ===========
Synthesized cells              119,935      127,804
Lanes to crossbar (bits)       1,090        206
Readout data to centre (bits)  3,008        754
Placed WNS (ps)                -264.8       -76.1
Placed TNS (ps)                -30,861      -2,564
Placed cell area (um2)         47,353       47,969
Global route overflow          102,611      69
Setup WNS at global route      not reached  0.0 (+11.2 worst slack)
=============================  ===========  ===========

2 Remaining misses
==================

Before repair the worst placed paths are the banks' partial-product stage,
from the feature input register through a flop's output inverter with a
fan-out of 13. The repair after the clock tree closes them.

The clock tree has 466.6 to 488.5 ps of insertion on ``clk_core`` with 21.9
ps of skew, and its clock gates are reached 206.6 ps before the last
register. Hold repair inserted 18,260 buffers after the tree and 5,028 more
at global route, most of them on scan inputs of neighbouring flops. This
number is far too high for the cell budget and is the next item to work on:
the chain order and the tree's skew between chain neighbours decide it.

The synthesized count grew by 7,900 cells, because eight banks now hold the
multipliers that four lanes held. It stays under the ceiling of 170,000 and
above the 110,000 at which a one-level sign-off is known to fit the machine.
