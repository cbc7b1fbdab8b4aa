===========================
STAYLA-DSL scan chain view
===========================

This section is to be placed in the STAYLA-DSL integration notes, under
scan. ``stayla_dsl`` has full scan in 16 chains, as section 4.4 of the
STAYLA-DSL Specification describes. ``make handoff`` writes the chain view
``build/handoff/stayla_dsl.scan`` from the routed netlist, and two
simulations of the routed netlist check the chains against it.

1 Scan ports
============

The ports used in test mode are listed below. Every other input is held at
a fixed value and the resets are held inactive.

===================  =========  ==================================================
Port                 Direction  Use
===================  =========  ==================================================
``scan_en``          in         1 shifts every chain, 0 captures (functional mode)
``scan_in[15:0]``    in         serial input of chain n
``scan_out[15:0]``   out        serial output of chain n
``clk_core``         in         shift and capture clock of chains 0 to 14
``clk_reg``          in         shift and capture clock of chain 15
``rst_core_n``       in         held at 1
``rst_reg_n``        in         held at 1
===================  =========  ==================================================

The chains shift at 100 MHz on both clocks. The clock gates pass the clock
while ``scan_en`` = 1.

2 View format
=============

The view is plain text, one item a line, with words separated by spaces and
comments starting with ``#``. A header is followed by one block a chain and
then by the state elements outside the chains. Instance names are those of
the routed netlist without the Verilog escape.

.. code-block:: text

   # scan chain view, format 1
   design    stayla_dsl
   netlist   6_final.v
   scan_en   scan_en 1
   chains    16
   flops     27837

   chain 0
     scan_in     scan_in[0]
     scan_out    scan_out[0]
     clock       clk_core rising
     length      1851
     flop     0  0  SDFHx1_ASAP7_75t_R        u_xbar.bank_slice[0]...product[14]$_DFF_P_
     flop     1  1  SDFHx1_ASAP7_75t_R        u_xbar.bank_slice[0]...product[13]$_DFF_P_
     ...
     out_invert  1
   end

   nonscan  flop   DFFASRHQNx1_ASAP7_75t_R   u_core_reset.stage$_DFF_PN0_
   nonscan  macro  fakeram7_256x32           u_ray_table.g_macro[0].sram.macro  rd_out

The lines of the view are described below.

==============  ===============================================================
Line            Content
==============  ===============================================================
``scan_en``     the scan enable port and its shift level
``chain``       chain number, from 0, ending with ``end``
``clock``       clock port and the edge at which the chain's flops sample
``length``      number of flops in the chain
``flop``        position (0 is next to ``scan_in``), inversion, cell, instance
``out_invert``  inversion from the last flop's state to ``scan_out``
``nonscan``     a flop or a macro output outside every chain
==============  ===============================================================

The state of a flop is the value it samples, so its QN carries the
complement. The inversion of a ``flop`` line is the parity from the state of
the stage before it (or from ``scan_in`` at position 0) to its own state: the
QN of the previous flop counts once, and each inverter on the way once. The
value to be shifted in for state s of the flop at position k is therefore s
XOR the inversions of positions 0 to k, and the state of the flop at
position k leaves ``scan_out`` as its value XOR the inversions of the later
positions and ``out_invert``. The scan flops of ASAP7 have only QN, so every
stage inverts.

The view is traced back from each ``scan_out`` port through buffers and
inverters, from each flop's SI to the QN of the flop before it, until the
chain's ``scan_in`` port is reached. The view is not written if a chain
reaches anything else, a flop is met twice, a scan flop lies in no chain, or
a chain's flops do not share one clock and edge. ``make scan-view-fault``
ties the SI of one flop to 0 in a copy of the netlist and passes only if the
view is refused with an error naming that chain.

3 Capture test
==============

``make scan-capture`` checks load, capture and unload on the routed netlist
with the cell models, without delays, in two simulations of the same
netlist.

1. The predicting simulation forces each flop's SI, by instance name from
   the view, to its pattern bit and applies one shift edge, so that every
   chained flop holds its pattern. ``scan_en`` then falls, one
   ``clk_core`` edge and then one ``clk_reg`` edge are applied, and every
   flop is read back.
2. The loading simulation shifts each pattern in with ``scan_en`` = 1,
   applies the same capture edges with ``scan_en`` = 0, and shifts the
   result out while the next pattern is shifted in.

Every unloaded bit must equal the predicted one, and the primary outputs
after each capture must agree between the two simulations. Patterns and
fixed inputs come from a seeded generator (``+pattern_seed``), four patterns
by default (``CAPTURE_PATTERNS``). Both simulations start with both resets
low for four cycles, so the reset synchronizers outside the chains hold 1.

The SRAM outputs (``rd_out`` of the 20 macros) are forced to new seeded
values before each capture in both simulations, so the flops they feed
capture known values. A bit that is X in the prediction is not compared: it
is listed and counted as unpredictable, and the test fails when the count
exceeds ``CAPTURE_UNKNOWN`` (0 by default). The test also fails if no bit
changes in capture.

``make scan-capture-fault`` writes a copy of the netlist in which two
neighbouring flops of one chain trade places (``FAULT_CHAIN``,
``FAULT_POSITION``; their SI connections are exchanged and their functional
wiring is kept), runs the capture test on it with the view of the true
netlist, and passes only if the test fails with mismatches.

4 Limits
========

The test uses zero-delay models, so it checks the connectivity and the
capture logic, not the timing of capture. The SRAM read paths see only the
forced values, the SRAMs themselves are not tested, and the SRAM inputs are
not observed. The four reset-synchronizer flops are not in the chains, so
their inputs are not observed and the resets stay inactive. The primary
outputs are compared between the two simulations, but not measured against
a tester strobe.
