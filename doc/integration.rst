==============================
STAYLA-DSL integration notes
==============================

These notes are for the team that places ``stayla_dsl`` in the NPU. The
STAYLA-DSL Specification gives the function, clocks and floorplan, and the
STAYLA-DSL Interface gives the behaviour at the ports.

1 Views
=======

``make handoff`` writes the views below into ``build/handoff`` from the
routed database of the flow (``make implement`` first). No view is
committed: every one is rebuilt from the checkout.

=========================  ============================================================
File                       Content
=========================  ============================================================
``stayla_dsl.gds``         the routed layout with fill, merged with the cells and macros
``stayla_dsl.lef``         abstract: outline, pins, obstructions
``stayla_dsl_ss.lib``      timing model at SS (0.63 V, 100 C), extracted parasitics
``stayla_dsl_ff.lib``      timing model at FF, extracted parasitics
``stayla_dsl_ss.sdc``      functional constraints as the SS model was written with them
``stayla_dsl_ff.sdc``      the same at FF
``stayla_dsl.v``           routed netlist, tap, fill and decap cells left out
``stayla_dsl.spef``        parasitics of the routed block, one extraction for both corners
=========================  ============================================================

``make handoff`` ends with a check that OpenSTA reads both models, that the
clock-to-output of ``bev_tvalid``, ``pix_tready`` and ``reg_ack`` in each
model lies within 0.02 ns of the flat routed timing at its corner, and that
the two corners differ.

2 Outline and abstract
======================

The die is 549.504 x 140.670 um, fixed at RTL freeze (STAYLA-DSL
Specification, section 6.5). The abstract obstructs M1 to M8 over the whole
die: the block routes signals on M1 to M7 and has its own power straps on
M8. The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run
north to south across the die, 1.6 um wide, alternating every 12 um. The
parent's grid joins them from above or by straps on M9 that cross the
block; the parent routes no signal over the block below M9.

Signal pins are on M5 on the north edge (pixel stream) and the south edge
(BEV stream) and on M4 on the west edge (clocks, resets, register port and
scan), as section 6.3 of the specification lists them.

3 Timing models
===============

Each model was written in a session that loaded only its own corner, from
the routed database with its extracted parasitics and the functional
constraints with propagated clocks. The constraints used leave out the
drivers of the input ports, so the models carry no driver delay of the
block's own and the parent's drivers count once.

The models hold no on-chip variation: the block is closed with 5% derate on
cells and nets, and the parent applies its own derate to the model's arcs.
The hold margin left in the block at FF was +5.9 ps in sign-off run r08, so
the parent should not count on more.

The models do not carry the block's timing exceptions. At the parent:

- ``clk_core`` and ``clk_reg`` are asynchronous. The block's own
  crossings are synchronized inside it; the parent declares the two clocks
  asynchronous, or times only its own paths to each.
- ``rst_core_n`` and ``rst_reg_n`` are asynchronous resets; each is
  synchronized inside the block. Hold each low for at least four cycles of
  its own clock.
- ``scan_en`` is held at 0 in functional mode. Scan shift runs at 100 MHz
  on both clocks, with ``scan_in`` and ``scan_out`` budgets of a quarter of
  the shift period.

The port budgets of the block are those of the specification: the pixel
stream's inputs and outputs within 270 ps of the clock at the port, the BEV
stream's within 305 ps, and the register port's within 2.5 ns, counted from
the mean clock arrival at the block's registers.

4 Power
=======

The block takes one supply, ``VDD`` at 0.63 V at SS, and ``VSS``. Its static
IR drop stays within 3% of the supply in sign-off with the supply applied at
the M9 straps. The parent's own drop adds to it.

5 What is not in the views
==========================

- No Liberty power tables are written; the workload power of sign-off run
  r08 (194 mW, 153 mW of it in the SRAMs) is the figure to budget from.
- The SPEF is one extraction; sign-off extracts each corner on its own.
- The LEF carries no antenna figures for the pins.
