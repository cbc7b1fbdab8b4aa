================================================
Run r24: layout of release 1.3.1 from new RTL
================================================

1 What was run
==============

Release 1.3.1 mends the register port after an access abandoned in a
register reset (STAYLA-DSL Interface, section 6.3) and sets the ID revision
to 0x04. The RTL of commit c2eb2c6 adds one flop and a few gates in the
``clk_reg`` domain, and synthesis gives 128,404 cells where release 1.3 had
128,380. A new netlist places differently, so the layout was built again
from it (``make implement``: synthesis, the layout flow to GDS with eight
threads, extraction and the routed timing at SS and FF, about 15 minutes a
build) and judged by the flow's routed timing, which sign-off's timing has
matched to 0.1 ps (runs r22 and r23).

2 Builds
========

The three builds are listed below. Hold buffers are those of the repair
after the tree and of the repair at global route. Overflow gives the
overflowing gcell edges of the first global route and of the last
incremental one.

=====  ============================================  =============  ========  =============  ========  =======
Build  Change                                        Hold buffers   Overflow  Setup SS (ps)  Hold SS   Hold FF
=====  ============================================  =============  ========  =============  ========  =======
r23    release 1.3                                   1,260 + 882    11 / 6    +1.8           +23.8     +8.5
a      RTL of release 1.3.1, flow of release 1.3     1,101 + 766    17 / n/a  -4.3           +30.1     +8.1
b      a with a 12 ps setup margin in every repair   1,860 + 715    11 / 6    +22.6          +12.2     +6.3
c      a with a 12 ps setup margin at global route   1,101 + 767    17 / 14   +11.5          +30.0     +7.5
=====  ============================================  =============  ========  =============  ========  =======

Build a failed setup at SS on three ends fed by the ``bev_tready`` input,
the same paths that kept +1.8 ps in release 1.3:

.. code-block:: text

   u_readout.fifo.readable[2]$_SDFF_PP0_/D   1030.6  1034.9   -4.3 (VIOLATED)
   u_readout.next_cell[7]$_DFF_P_/D          1018.5  1022.4   -3.9 (VIOLATED)
   u_readout.credits[1]$_DFF_P_/D            1032.1  1032.7   -0.6 (VIOLATED)

The input arrives 305 ps after its reference clock arrival of 460.8 ps at
SS, and the path times the capture clock of ``readable[2]`` at 394.6 ps
(early arrival with the early derate), so it keeps about 270 ps for a
buffer, an OA21, three full adders, an AND2 and a hold buffer. The repair after global route had ended its setup
pass at +7.8 ps on wire estimates, before the hold pass added the buffer at
``readable[2]``, so its view was 12.1 ps more optimistic than the routed
block's.

3 Fix
=====

Build b gave every repair a 12 ps setup margin (``SETUP_SLACK_MARGIN``). It
met setup with +22.6 ps, but the margin also reached the repairs before the
tree: placement ended with a fast-corner hold miss of -4.2 ps at a ray-table
SRAM data input, which the project's slack check rejects, and the repair
after the tree added 759 more hold buffers. Build b was not kept.

Build c keeps the stages up to global route as build a built them and gives
the repair after global route alone a 12 ps setup margin, the size of the
gap measured on build a (``GRT_SETUP_MARGIN`` in ``flow/config.mk``, set by
``flow/scripts/grt_pre.tcl``). Its placement, tree and first route equal
build a's, and the repair after global route ended at +23.8 ps estimated.
The routed block meets setup at SS with +11.5 ps, 12.3 ps below that
estimate, on the same ``bev_tready`` ends, and hold with +30.0 ps at SS and
+7.5 ps at FF:

.. code-block:: text

   u_readout.fifo.readable[1]$_SDFF_PP0_/D   1018.7  1007.2   11.5 (MET)
   u_readout.credits[1]$_DFF_P_/D            1032.3  1020.0   12.3 (MET)
   u_readout.fifo.readable[2]$_SDFF_PP0_/D   1030.2  1017.8   12.4 (MET)

The overflow of the last route is 14 gcell edges, one track each, against 6
in release 1.3; the router completed with no violation (section 4).

4 Result and what was not checked
=================================

Build c is the layout of release 1.3.1. The figures of its sign-off are in
``r25_signoff.rst``. Build a's overflow after its last route was not kept,
because build c overwrote its logs.
