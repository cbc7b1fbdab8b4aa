=====================================================
Run r10: closure at the frozen outline
=====================================================

1 What was run
==============

Run r10 is the layout of the RTL without register copies (commit 05b7e1d)
with the flow of commit a99b087, built by ``make synth implement`` with
eight threads. The same settings built with six threads in a separate work
tree gave a byte-identical routed DEF. The experiments of section 2 were
built in their own work trees and build folders with four to six threads,
from the same synthesized netlist, and judged at global route. Every figure
below names the layout it was read from.

2 Global route overflow
=======================

2.1 Cause
---------

``congestion.rpt`` of the first global route lists each gcell edge whose
usage passes the adjusted capacity. ``flow/congestion_map.py`` (``make
congestion-picture``) draws them over the placed cell density, and the nets
on each edge were read from the routed database. On the layout of run r08
(commit 15c55ca) the 61 edges fell in three groups:

- 31 edges at the pin edges of the north-row bank macros, over the lowest
  12 um of the edge, where the 256 read-data pins of a macro take every M4
  track. These edges carry only M6 (capacity 6), and the nets on them are
  the read data of that macro and its neighbours.
- 5 vertical edges just below the same macros' corners, where the read
  data turns down into the band.
- 25 edges in the band: below the channel mouth of the west inner bank
  (x 126 to 165 um), in the centre column beside the ingress (x 298 to
  315 um), and single edges elsewhere. Their nets are bank, ingress and
  lane logic, clock leaves and repair buffers.

Every overflowing edge was one track over the capacity that global routing
keeps for itself (25% less than the tracks), and the router reported free
tracks on all of them (GRT-9010). The detailed router finished with no
violation in every run.

The read data of a north-row bank leaves its pin edge at the channel
mouth. Where the channel is full, the read multiplexers are placed in the
band below the macro, and their nets cross the macro's lower edge on M6,
which is the only horizontal layer over a macro.

2.2 Attempts
------------

The table lists each layout that was judged, with the overflowing edges of
the first global route and of the last incremental route of that step.
Every build after r08 uses the RTL without copies unless noted, and a hold
margin of 12 ps (section 4).

==================================================  ===========  ========  ==========================
Change                                              First route  Last      Decision
==================================================  ===========  ========  ==========================
r08 layout, RTL with copies, margin 15 ps           61           38        reference
RTL with copies, margin 12 ps                       65           48        reference for row 3
North-row macros mirrored (R180, MX), with copies   95           66        rejected, band worse
No change (RTL without copies)                      49           40        reference
Read-data escape strips                             51           42        no gain alone
Pin edges on the gcell grid, channel 20.3 um        110          56        rejected
Same, routability target 0.9                        75           41        rejected
Routability target 0.9                              65           37        no gain alone
Escape strips and routability target 0.9            26           23        kept the strips
Escape strips and routability target 0.8 (r10)      21           14        adopted
==================================================  ===========  ========  ==========================

Mirroring the north row put the read-data pins at the die edge, away from
the band, and cleared the pin-edge group, but the band then carried the
write data and control of those macros and overflowed on 93 edges.

Moving each bank so that its pin edges fall near a gcell boundary (a
channel of 376 sites) was meant to give the pin gcells their M2 and M4
tracks. The edges beside the pins still carried M6 only, and the overflow
rose. The pin-edge group follows the read-data nets, not the gcell grid.

The escape strips are soft placement blockages 3 um wide beside the halo
of each north-row bank macro, from 4 um below the macro to 13 um above its
lower edge (``macro_place.tcl``). The routability target is the ratio of
routing demand to capacity at which the placer stops swelling cells in
crowded bins. Together they moved the placer's cells away from the read-data
fan-out and the channel mouths.

A cap of 60% cell density over the band below each north-row channel was
also tried. Detailed placement stopped on the taps and row ends under the
blockages (DPL-0033), so it gave no layout.

2.3 Result and limit
--------------------

Run r10 reaches detailed routing with 21 overflowing edges at the first
global route and 14 after the repairs of that step, against 61 and 38 in
run r08 (pictures ``r10_congestion_before.png`` and
``r10_congestion_after.png``). Zero was not reached. Of the 21 edges, 13
lie below the channel mouth of the west inner bank (x 131 to 153 um) and of
the east inner bank (x 417 to 429 um), 6 at the pin edges of two north-row
macros, and 2 are vertical edges below macro corners. Each is one track
over the adjusted capacity. The limit is the read data of the north-row
banks, 512 nets a bank that meet at a 20 um channel mouth, together with
the buses of each side that pass below it. Removing it needs the read
multiplexers inside the channel or a wider channel, which the frozen outline
and the bank floorplan of section 6.2 of the specification do not allow.
The detailed router finished run r10 with no violation.

3 The flow against sign-off
===========================

At r08 the flow's final report gave hold at FF 4.2 ps below sign-off's.
Three causes were found and removed:

- The flow's extraction (the router's own, in its final report) gave
  about 36% more capacitance on short nets than OpenRCX with the kit's
  rules, which sign-off uses, and left the via resistances out.
- The report loaded both corners in one session, where clock arrivals
  and port budgets mix the corners.
- The setup figure was ``report_wns``, which reads 0 when setup is met.

The routed SPEF is now extracted by OpenROAD with the kit's rules and the
platform's via resistances (``flow/scripts/extract.tcl``), and the final
report times one corner a session (``flow/scripts/final_timing.tcl``). The
table compares the reports on the r08 layout with sign-off run r08, in ps.

=================  ==============  ==================  ===========
Figure             Flow, before    Flow, per corner    Sign-off
=================  ==============  ==================  ===========
Setup at SS        0 (met)         +15.1               +15.4
Hold at SS         n/a             +20.1               +20.8
Setup at FF        n/a             +177.3              +178.0
Hold at FF         +1.7            +5.1                +5.9
=================  ==============  ==================  ===========

Every figure then lay within 1 ps of sign-off's. The same SPEF feeds the
clock report, the stage slack table, the fanout report and the hand-off
views. On the r10 layout the router's timer still read setup at SS 7.5 ps
below sign-off, through one OA332 arc, so the final report and the clock
report now run in OpenROAD on the routed DEF. They then equal sign-off run
r10 within 0.1 ps at both corners (Run r10: sign-off from a clean checkout,
section 4).

4 Hold margin
=============

``make layout-hold-drift`` times fast-corner hold at every end twice: as
the repair after global route sees it (the global-routed database, both
corners, global-route parasitics and the constraints the flow wrote after
the tree) and as sign-off sees it (the routed database, the fast corner
alone, the extraction of section 3). The loss between the two bounds the
margin that the repair needs. The figures are for ends with less than
20 ps in the repair's view.

====================  ===========  ==========  ================
Layout                Margin (ps)  Worst loss  1st percentile
====================  ===========  ==========  ================
r08                   15           11.6 ps     5.0 ps
r10                   12           10.1 ps     5.7 ps
====================  ===========  ==========  ================

A margin of 12 ps covers the worst loss measured on both layouts, so the
margin went from 15 to 12 ps. The hold buffers of the two repairs went
from 2,086 (1,628 after the tree and 458 after global route, r08) to 1,335
(990 and 345, r10). Part of that change comes from the RTL and the
placement settings, which changed with it. Hold at FF in the flow's final
report is +4.7 ps on the r10 layout, at
``u_xbar.bank_slice[3].accumulator.write_word[270]``, and the SRAM data
inputs keep at least 6.0 ps (``u_ray_table.g_macro[0]``, ``wd_in[26]``).

5 Register copies
=================

Run r09 routed the RTL with and without its register copies and found
that no copy gained slack on a path that needs it. The copies were
removed (commit 05b7e1d). Section 6 of Run r09: clone record on the
routed layout gives the registers' fanout and routed slack on the r10
layout.

6 Figures
=========

The figures of r08 and r10 are listed below. Setup and hold are from the
flow's final report, per corner on the kit-rules extraction in OpenROAD
for r10, and as reported at the time for r08.

==============================  ============  ============
Figure                          r08           r10
==============================  ============  ============
Synthesized cells               127,854       129,656
Placed WNS / TNS (ps)           -30.3 / -232  -30.6 / -195
Placed hold (ps)                -3.3          +3.6
Overflow, first / last route    61 / 38       21 / 14
Hold buffers                    2,086         1,335
Setup at SS (ps)                0 (met)       +26.0
Hold at FF (ps)                 +1.7          +4.7
Router violations               0             0
SLVT share of logic cells       15.8%         13.8%
Stage slack spread (ps)         63.5          50.2
clk_core skew at SS (ps)        26.1          28.3
==============================  ============  ============

The clock insertion delay at SS reads 477.5 to 505.8 ps on the r10 layout,
against 439.4 to 465.5 ps at r08. Part of that comes from the extraction,
which now holds the via resistances.
