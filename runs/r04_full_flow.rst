===========================================
Run r04: full flow to the final report
===========================================

1 Result
========

The RTL of commit c70d74b was synthesized (128,326 cells, 27,369 registers,
44,355 um2) and taken through the layout flow of commit 23e8d77 at full size
with 8 threads: floorplan, placement, clock tree, global and detailed routing,
fill and the flow's final report. The whole flow took under 4 minutes. The
router reported no DRC violation and no antenna violation, and the flow's own
final timing (its extraction, both corners in one session) met setup with 8.8
ps of worst slack.

The table gives the figures by stage.

========================  ==================================================
Stage                     Figures
========================  ==================================================
Floorplan                 core 546.48 x 136.62 um, 63.0%, aspect 4.00
Placement (ideal clock)   WNS -49.3 ps, TNS -1,099 ps, hold +1.8 ps
Clock tree                clk_core latency 448.3 to 471.2 ps, skew 22.9 ps
Global route              overflow 118 tracks, 0.0% of the die over capacity
Detailed route            0 violations, 49,961 um2 placed area (67%)
Final report              WNS 0.0, worst setup slack +8.8 ps
========================  ==================================================

2 Observations
==============

The worst placed paths are the banks' first multiply stage, from the weight
in the bank input register through an inverter with a fan-out of 19 to the
partial products, and one restoring step of the divider (-32.7 ps). The
independent review of the crossbar change found the multiply split unbalanced
for the same reason, and the fix is under way in the RTL.

The final netlist holds 161,870 cells without fill and taps. Of these, 25,258
are repair buffers, and 21,215 of those were inserted for hold (15,409 after
the clock tree and 5,806 at global route), most on scan inputs of
neighbouring flops. This is far above the cell budget, and the complete
sign-off run is known not to fit this machine's memory beyond about 150,000
cells, so the hold repair is the next layout item.

3 Not checked
=============

This run was not signed off. Timing here is the flow's single extraction,
not sign-off's per-corner run, and no IR drop, DRC deck or LVS was run.
