==============================
STAYLA-DSL integration notes
==============================

``stayla_dsl`` is one flat ASAP7 hard macro with two clocks, 20 SRAM macros
and full scan, and the NPU places four instances of it. These notes give the
chip team what it needs to place, supply, time and test the block. The
STAYLA-DSL Specification gives the function and floorplan, and the
STAYLA-DSL Interface gives the behaviour at the ports.

Release 1.3.1 is the current block. It is a new layout from RTL, built from
commit 26cf803 (run r24, build c). Its RTL holds the function of release 1.3
with the register port mended for a request raised in a register reset
after an abandoned access, and its ID revision is 0x04. It is signed off
for the record by run r25 (Run r25: sign-off of release 1.3.1), a whole
sign-off from a clean checkout of commit a0f5123 that gave SIGNOFF PASS and
rebuilt the layout of run r24.

Figures that name run r24 or r25 were measured on the layout of release
1.3.1. Figures that name run r17 were measured on the layout of release
1.2 and those that name earlier runs on earlier layouts, and these were not
measured again.

Against release 1.3 the pin order along each edge and the clock pin
positions have changed, because the pins follow the placement of a new
netlist. The outline, the pin sides and layers, the obstructions of the
abstract and the supply straps are the same. Section 10 gives the spares and
what a change in metal leaves unchanged.

Release 1.3 was a new layout from RTL, built from commit 807b38b, with the
register port and reset synchronizers mended and ID revision 0x03. It was
signed off for the record by run r23 (Run r23: sign-off of release 1.3
after the testbench fix) from a clean checkout of commit 886246e.

Release 1.2 was the routed layout of run r16 (build i), built from the RTL
of commit 111dec6 with the flow of commit 2acc9ad. It kept the function of
release 1.1 and added spare cells and a revision field set in metal. Sign-off
run r17 signed it off for the record from a clean checkout of commit fd39d94
(Run r17: sign-off of release 1.2), and the release run r18 gave SIGNOFF
PASS from the release commit b6e1348 with every recorded figure equal to
run r17's (Run r18: release sign-off of release 1.2).

Release 1.2.1 added the saturation flag STATUS[2] (SATURATED) and set the
ID revision to 0x02 (STAYLA-DSL Interface, sections 4.3 and 5.6). It was a
metal-only change on the base layout of release 1.2, signed off for the
record by run r20 (Run r20: sign-off of release 1.2.1 for record) and by
the release run r21 from the release commit c41c24e (Run r21: release
sign-off of release 1.2.1). Its views are kept in ``eco/saturation/views``,
and its sums are given in section 1.2. Release 1.3 takes its function into
the RTL and no longer builds the change.


1 Release
=========

1.1 Views
---------

``make handoff`` writes the views below into ``build/handoff`` from the
routed layout, and ``make handoff-views`` also copies the abstract, the
timing models, their constraints and the scan chain view into ``views/``,
where they are committed. The views of release 1.3.1 in ``views/`` were
written by ``make handoff-views`` from the layout of commit 26cf803. The
GDS, netlist and SPEF are not committed and are identified by size and
SHA-256 (section 1.2).

=======================  ==========  ======================================================
File                     Kept in     Content
=======================  ==========  ======================================================
``stayla_dsl.lef``       ``views/``  abstract with outline, pins and obstructions
``stayla_dsl_ss.lib``    ``views/``  timing model at SS (0.63 V, 100 C)
``stayla_dsl_ff.lib``    ``views/``  timing model at FF (0.77 V, 0 C)
``stayla_dsl_ss.sdc``    ``views/``  functional constraints as the SS model was written
``stayla_dsl_ff.sdc``    ``views/``  functional constraints as the FF model was written
``stayla_dsl.scan``      ``views/``  scan chain view (section 6.3)
``stayla_dsl.gds``       build       routed layout with fill, cells and macros merged
``stayla_dsl.v``         build       routed netlist without tap, fill and decap cells
``stayla_dsl.spef``      build       parasitics of the routed block
=======================  ==========  ======================================================

Every committed view begins with a comment line saying that it was generated
by ``make handoff-views``, and holds no date or path. Two builds from the
r08 layout were identical byte for byte. The views are renewed for a new
layout with the command below, which rebuilds every view, runs the model
check of section 4.3 and copies the views only if it passes.

.. code-block:: text

   make handoff-views LAYOUT_DIR=<flow folder of the routed layout>

Sign-off's rebuilt check compares each committed view, the scan chain view
included, with a new build of it. The LEF and SDC must be equal, and the
Liberty figures may differ by 1% or 0.5 ps. In sign-off run r25 every
committed view of release 1.3.1 passed it (6 of 6 items), and each was equal
byte for byte to the view that the run rebuilt.

The SPEF is extracted by the router with the kit's extraction rules and the
platform's via resistances, the same extraction that sign-off uses. One
extraction serves both corners, as it does at sign-off, and both timing
models and the flat timing they are checked against were computed from it.

1.2 Release sums
----------------

``make handoff-sums`` writes ``build/handoff/SHA256SUMS`` and prints the
size of each file that is not committed. The GDS and the SPEF carry the time
of the last commit that changed the layout's sources in their date fields
(``flow/stamp_views.py``), so every build of a commit gives the same sums
(Run r13: repeatable release views). The release runs of releases 1.3 and
1.3.1 have not been made, so no sums of them are given. The figures of release 1.2
are given below, from the clean build of the release commit b6e1348 in run
r18. The netlist equals run r17's. The GDS and SPEF of run r17 carry an
earlier commit time in their date fields, so only their dates differ.

===================  ============  ================================================================
File                 Bytes         SHA-256
===================  ============  ================================================================
``stayla_dsl.gds``   212,928,944   ``8140fc5796b875876af934075d5233f6c4f135f866fa1f9331edb9a85224dbf3``
``stayla_dsl.v``     38,171,321    ``248712043f12602f0a2f88cf2eb6937a0c7e7f165c8849cdde110bde6af6c41b``
``stayla_dsl.spef``  240,617,406   ``32bcd5c4ad110be09a752edaff32288757133831fe95af97eccb29edab11545e``
===================  ============  ================================================================

Release 1.2.1 gave the figures below in run r20, from a clean checkout of
commit 26b92d2, and again in the release run r21 from the release commit
c41c24e. Its GDS carries the date of the base's layout sources.

===================  ============  ================================================================
File                 Bytes         SHA-256
===================  ============  ================================================================
``stayla_dsl.gds``   213,284,444   ``464bea07896bc20e05249ec2f32857adfe38a4a3c443f941b8b1f1f3be3ff68a``
``stayla_dsl.v``     38,184,504    ``951b7e5c1e9db65668438d58eb05f70153f45f1c9ec1c9c7acd7f10ab73f96d9``
``stayla_dsl.spef``  241,176,502   ``1b7f625b60ae216840e460658324cf4896a4adcda3e720f3ea16121d426327ec``
===================  ============  ================================================================

Release 1.1 (release commit 31f4560, run r15) gave the GDS
``dc1eb8add7e1cc98468deaa876adf746f4f6e3cb8c202f4fd93dc6aa08d337b8``, the
netlist ``c955cd2f13f5d524275f1dde446a914328a99de5adb33e1ab3cc5b347b581bb7``
and the SPEF ``7b388f27e044de007cb13f1efdcc292a9f470e558ff55b95f6cf9dfd2c0f81cd``.


2 Outline and pins
==================

2.1 Outline
-----------

The die is 549.504 x 140.670 um (77,298.7 um^2), with the core 2.16 um in
from every edge, and is fixed at RTL freeze (STAYLA-DSL Specification,
section 6.5). The abstract is ``CLASS BLOCK`` with its origin at the
south-west corner and declares no symmetry. The pin sides below hold in the
R0 orientation. A mirrored instance moves the west pins to the east edge.

2.2 Signal pins
---------------

The signal pins lie on three edges, as listed below from the abstract of
release 1.3.1 (run r24). Positions are pin centres from the die origin.
Every pin is one shape at the die edge, 0.024 x 0.084 um on M5 and
0.084 x 0.024 um on M4.

======================================  ======  =====  ====  =========================
Interface                               Edge    Layer  Pins  Span of centres (um)
======================================  ======  =====  ====  =========================
Pixel stream                            north   M5     179   x 180.204 to 350.892
BEV stream                              south   M5     140   x 217.068 to 316.524
Clocks, resets, register port, scan     west    M4     116   y 50.988 to 89.676
======================================  ======  =====  ====  =========================

The flow places the pins inside fixed regions over the centre column and the
west band (STAYLA-DSL Specification, section 6.3), but their positions
within a region change from one layout to the next. The south pins of the
r08 layout spanned x 187.020 to 308.748 um. The parent therefore takes the
positions from the release LEF. The west pins have an average pitch of
0.34 um, which makes the parent's channel at the west edge dense.

2.3 Supply straps
-----------------

The block's grid ends in an M8 and M9 mesh with straps 1.6 um wide on a
24 um pitch for each net. The M9 straps are the supply pins ``VDD`` and
``VSS``. They run north to south over the core height only (y 2.151 to
138.519 um), so they stop 2.15 um short of the north and south die edges.
The straps of the r24 layout are listed below, with k counting from 0.

=====  =====  ===========  =====  ===========================  =====================
Layer  Net    Direction    Count  Centres (um)                 Extent (um)
=====  =====  ===========  =====  ===========================  =====================
M9     VSS    north-south  23     x = 8.16 + 24k, to 536.16    y 2.151 to 138.519
M9     VDD    north-south  22     x = 20.16 + 24k, to 524.16   y 2.151 to 138.519
M8     VSS    east-west    6      y = 8.16 + 24k, to 128.16    x 7.36 to 538.336
M8     VDD    east-west    5      y = 20.16 + 24k, to 116.16   x 19.36 to 526.304
=====  =====  ===========  =====  ===========================  =====================

The M9 straps alternate VSS and VDD every 12 um, starting with VSS at the
west, and leave gaps of 10.4 um between them. The M8 straps are inside the
obstruction of the abstract and are listed only to show where the block's
mesh lies.

The parent joins the block at its M9 pins, in one of two ways. It can run
straps on Pad (the horizontal layer above M9) east to west over the block,
with V9 vias onto every M9 strap that they cross, or it can continue its own
M9 straps at the same x positions into the ends of the pins. Parent M9 that runs
across the block's straps would short ``VDD`` to ``VSS``. Every
M9 strap must be connected, because the block's IR drop was computed with
ideal supplies at all 45 pin shapes (section 7).

2.4 Routing keep-outs
---------------------

The abstract obstructs M1 to M8 and the threshold-voltage layers over the
whole die, so the parent places no cell and routes no wire over the block on
those layers. M9 between the supply straps and Pad are open in the abstract.
Signal wires of the parent there were not part of the block's sign-off, and
their coupling into the block's M7 and M8 was not analysed, so they are kept
off the block unless the parent's own timing and noise analysis covers
them. The pins are reached from outside the die edge only. The project sets
no halo round the block.


3 Clocks
========

3.1 Clock pins
--------------

The block has two clocks, asynchronous to each other, each with its own tree
built from its pin on the west edge. The pins, periods and clock uncertainty
are listed below, with the pin capacitance of the SS model of release 1.3.1
(run r24).

=============  =========  ==========  ==========  ============  ===========  ============
Clock          Pin (um)   Functional  Scan shift  Setup margin  Hold margin  Capacitance
=============  =========  ==========  ==========  ============  ===========  ============
``clk_core``   y 74.028   677.9 ps    10 ns       20 ps         8 ps         1.81 fF
``clk_reg``    y 86.028   5 ns        10 ns       150 ps        8 ps         3.08 fF
=============  =========  ==========  ==========  ============  ===========  ============

The only paths between the clocks are those of the register port handshake
(section 4.4).

3.2 Insertion delay and skew
----------------------------

The arrival at the register clock pins was measured by ``make layout-clocks``
on the layout of run r24, one corner a session in the router on the routed
DEF with the kit-rules extraction. The table gives the late rising arrival
from the clock pin, with the block's constraints, derates included, loaded.

======  ============  ======  ================  =========
Corner  Clock         Leaves  Arrival (ps)      Skew (ps)
======  ============  ======  ================  =========
SS      ``clk_core``  27,759  439.5 to 484.4    44.9
SS      ``clk_reg``   86      197.2 to 198.8    1.6
FF      ``clk_core``  27,759  273.0 to 300.8    27.8
FF      ``clk_reg``   86      129.8 to 132.6    2.8
======  ============  ======  ================  =========

The mean ``clk_core`` arrival over all register leaves is 461.3 ps at SS
and 285.4 ps at FF. The port budgets of section 4.1 count from the register
whose arrival lies nearest the mean arrival of the ``clk_core`` registers.
In sign-off's timing of run r25 the reference registers of section 4.2 lie
at 431.4 ps at SS and 267.4 ps at FF, within 0.1 ps of the mean of its
arrivals at the 27,759 registers. The parent balances its tree to the
block's ``clk_core`` pin with that figure as the pin's latency. The block's
tree is built with the settings of release 1.0 on the placement of release
1.3.1, and the drivers of clock inputs whose slew passes 65 ps after the tree
are made stronger. Its structure, and the floor of 369 ps at SS that a west
pin and a 545 um core impose, are given in the STAYLA-DSL Specification,
section 4.5. The timing models also carry the insertion delay as minimum
and maximum clock tree path arcs. Whether the parent's tree builder reads
those arcs was not tried.

3.3 SRAM clock lead
-------------------

The 20 SRAM clock pins are tapped from the ``clk_core`` tree ahead of the
register leaves. On the r24 layout they lead the mean leaf arrival by 33.3
to 73.0 ps (mean 55.6 ps) at SS and by 13.2 to 41.6 ps (mean 31.2 ps) at FF.
The lead gives the SRAM read paths more time, and together with the data
path delay it covers the macros' 50 ps input hold. The SRAM data inputs kept
at least 7.5 ps of hold at FF in sign-off's timing of run r25, the block's
worst hold (section 4.5). The lead is
inside the block and needs nothing from the parent.


3.4 Clock transition
--------------------

The block's constraints limit the transition on every clock path to 80 ps in
both modes, and the SDC views carry the limit. ``make clock-slew-check``
read every pin of both clock networks on the layout of run r24, 32,935 pins
on 2,536 nets a session, and gave the same figures in both modes. The
largest slews are listed below, with the largest at a register clock pin
from ``make layout-clocks`` of the same run.

======  =============  =============  ================================================
Corner  Any clock pin  Register pins  Slowest pin
======  =============  =============  ================================================
SS      72.1 ps        37.0 ps        a branch buffer input of the bank 2 accumulator
FF      62.6 ps        21.8 ps        ``clkbuf_2_0_0_clk_core/A``, on the trunk
======  =============  =============  ================================================


4 Timing at the ports
=====================

4.1 Port budgets
----------------

The input and output budgets of each interface are listed below, as the
part of the clock period outside the block. Each counts from the mean clock
arrival at the block's registers (section 3.2). The minimum of 0 means that
a parent input must not change before that arrival, and that the block's
outputs do not change before it either.

===================================  ============  ==========  ==========
Interface                            Clock         Maximum     Minimum
===================================  ============  ==========  ==========
Pixel stream (``pix_*``)             ``clk_core``  270 ps      0
BEV stream (``bev_*``)               ``clk_core``  305 ps      0
Register port (``reg_*``)            ``clk_reg``   2.5 ns      0
===================================  ============  ==========  ==========

The scan ports have budgets of their own in each mode (section 6.1). The
hold margin left inside the block beyond the minimum budget was +22.1 ps at
FF, on the scan input ``scan_in[0]`` (+24.5 ps on the pixel input
``pix_tdata[69]``), the least hold slack of an endpoint whose worst path
starts at an input port (sign-off run r25), so the parent must not count on
more.

4.2 Timing models
-----------------

Each model was written in a session that loaded only its own corner, from
the routed database with the SPEF, propagated clocks and the functional
constraints. The constraints leave out the drivers of the input ports,
because the model writer would count the clock port's driver into every
arc. The parent counts its own drivers once.

The constraints are kept one file a corner. The port budgets count from the
register whose clock arrival lies nearest the mean arrival, and that
register differs between the corners. For ``clk_core`` in the views of
release 1.3.1 it is ``u_lanes.feature_stage[10].stage_features[22]`` at SS
and ``u_xbar.bank_slice[4].accumulator.write_word[260]`` at FF.
Sign-off resolved the same budgets in run r25 to
``u_readout.divider.state[9].step.quotient[44]`` at SS and
``u_readout.fifo.slot[4].entry[95]`` at FF, whose arrivals differ from those
of the views' registers by less than 0.1 ps. One
merged file would place the budgets of one corner against the reference
register of the other. Each file holds the on-chip variation derates, the
case analysis on ``scan_en`` and the timing exceptions that its model was
written with. The reference pins are inner pins of the block, so the SDC
files serve flat timing of the parent with the block's netlist and SPEF.

The block is signed off with 5% on-chip variation, a derate of 0.95 early
and 1.05 late on every cell and net delay, and 0.90 and 1.10 on the SRAM
macros, which have a typical view only. The models are written with these
derates loaded. The model writer applies them to the setup, hold, pulse
width and period checks of the model, but to none of its clock-to-output
arcs or clock tree paths. This was found at SS on the r08 layout by writing
the model with and without the derates, with the differences listed below.

=========================================  ============  ============
Arc of the SS model                        No derate     Derate
=========================================  ============  ============
``bev_tready`` hold to ``clk_core``        315.9 ps      341.8 ps
``bev_tready`` setup to ``clk_core``       -171.3 ps     -152.2 ps
``clk_core`` minimum period                628.5 ps      667.1 ps
``clk_core`` minimum pulse width, high     67.9 ps       110.6 ps
clock-to-output, every output              unchanged     unchanged
=========================================  ============  ============

The parent must therefore derate the model's delay arcs by 0.95 early and
1.05 late, as a cell delay of the block's instance, and must not derate its
timing checks (``-cell_check``). Without that derate the outputs of the
models were up to 39.7 ps optimistic in setup at SS and up to 21.9 ps in
hold at FF against flat timing (run r08).

4.3 Model check
---------------

``make handoff`` ends with a check of both models against the block's own
flat timing at every data port. The flat slack is taken in the session that
writes each model. The check then times one instance of the model under the
same conditions, which are listed below.

- Each clock reaches the block's clock pin with no latency of the parent.
- Each data port has an external delay of 0 against its own clock
  (``clk_reg`` for ``reg_*``, ``scan_in[15]`` and ``scan_out[15]``,
  ``clk_core`` for the others).
- The inputs have no driver and a transition of 0, and every output is
  loaded with 4 fF.
- The clocks, their uncertainty and the crossing bounds are read from the
  block's own constraint files.
- The model's delay arcs are derated as section 4.2 gives.

The setup and hold slack of every data port is compared at both corners.
The check fails when a port's slack differs by more than 3.0 ps, when a port
is timed in one and not in the other, or when a flat reference is missing or
cannot be read. The reserved inputs ``pix_tdata[175:172]`` are untimed in
both, and the resets and ``scan_en`` are not compared (section 4.4).

The check passed on the r24 layout. The largest difference of each group
is listed below, as model slack less flat slack, in ps. A negative
difference means that the model is pessimistic.

==========  =====  ===========  ==========  ===========  ==========
Ports       Count  Setup at SS  Hold at SS  Setup at FF  Hold at FF
==========  =====  ===========  ==========  ===========  ==========
pix in      174    -0.3         -0.7        -0.1         -0.3
pix out     1      0.0          -0.6        0.0          -0.2
bev in      1      +0.9         0.0         +0.7         0.0
bev out     139    -0.3         -0.6        -0.2         -0.3
reg in      46     0.0          0.0         0.0          0.0
reg out     33     -0.3         -0.5        -0.3         -0.3
scan in     16     0.0          0.0         0.0          0.0
scan out    16     +0.5         -0.8        +0.3         -0.3
==========  =====  ===========  ==========  ===========  ==========

The largest difference is +0.9 ps, on ``bev_tready`` (setup at SS), where
the model is optimistic, and the largest pessimistic one is -0.8 ps, on
``scan_out[13]`` (hold at SS). The check was
seen to fail with the SS model read in place of the FF model (852 failures),
with the FF reference removed, and without the parent's derate on the delay
arcs (756 failures), all on the r08 layout.

4.4 Exceptions at the parent
----------------------------

The block's timing exceptions are listed below, as the constraint files of
commit a0f5123 give them.

==============================  ================================================  =====================================
Paths                           Exception                                         Reason
==============================  ================================================  =====================================
``clk_reg`` to ``clk_core``     max delay 600 ps without clock latency, hold cut  request and held access fields
``clk_core`` to ``clk_reg``     max delay 600 ps without clock latency, hold cut  done and read data
from ``rst_core_n``             max delay 600 ps without clock latency, hold cut  reset into its two-flop synchronizer
from ``rst_reg_n``              max delay 4.5 ns without clock latency, hold cut  reset into its two-flop synchronizer
``scan_en``                     constant 0                                        functional mode
==============================  ================================================  =====================================

The reset bounds keep the raw path into ``u_core_reset.stage`` and
``u_reg_reset.stage``, the first flop of each synchronizer, within one cycle
of its clock. Sign-off run r25 counted 10 exceptions: the eight path
exceptions of the first four rows, read by both modes and counted once each
by their lines in ``resets.sdc`` and ``crossings.sdc``, and the case
analysis on ``scan_en``, 0 in functional mode and 1 in shift mode. Together
the exceptions covered 324 excepted endpoints over both modes. The constraints define no clock groups, disabled arcs or clocks on
inner pins. The clock-path transition limit is a design rule and not an
exception.

The paths between the clocks inside the block start only at
``u_reg_port.req_int``, ``held_write``, ``held_addr`` and ``held_wdata`` in
``clk_reg``, and at ``u_csr.core_done`` and ``core_rdata`` in ``clk_core``.
The request and done pass two-flop synchronizers, and the held fields and
read data are sampled behind them (STAYLA-DSL Interface, section 4.2).

With the Liberty models, the crossing lies wholly inside the model and
needs nothing from the parent. The models give each reset one setup arc to
its clock, the setup of the synchronizer's first flop, which includes the
block's clock latency, whereas the block bounds the reset path from the
port without it. The parent cuts both reset arcs. ``pix_tready``,
``bev_tvalid`` and ``reg_ack`` have clock-to-output arcs only and no arc
from a reset. ``scan_en`` has no arc in the models and is held at 0 in
functional mode.

In flat timing with the netlist and SPEF, the parent applies the exceptions
of the table to the block's instance. The two clocks must not be declared
as asynchronous clock groups or as false paths between each other, because
that removes the crossing paths of the block together with their 600 ps
bound. Paths of the parent's own between the two clocks are constrained by
the parent without touching the block's crossing.

4.5 Block timing
----------------

Sign-off run r25 closed the block's timing with the slacks listed below.

======  =====  ===========  ==============================================================
Mode    Check  Worst slack  Path
======  =====  ===========  ==============================================================
func    setup  +11.5 ps     ``bev_tready`` into ``u_readout.fifo.readable[1]``, at SS
shift   setup  +360.2 ps    ``u_reg_port.held_wdata[29]`` into ``u_csr.access_wdata[29]``, at SS
both    hold   +30.0 ps     ``u_readout.divider.state[8].divisor[1]`` into the scan input of
                            ``u_readout.divider.state[8].remainder[179]``, at SS
both    hold   +7.5 ps      ``u_xbar.bank_slice[0].accumulator.write_word[366]`` into
                            ``wd_in[190]`` of the bank 0 low SRAM, at FF
======  =====  ===========  ==============================================================

The worst functional setup path starts at the BEV input at its full 305 ps
budget and runs into the flags of the readout FIFO, so the parent must meet
the BEV budget of section 4.1 in full. The worst shift
setup path is the register port crossing under its 600 ps bound. Since the
reset synchronizers have no clear, no recovery check is made in either
mode.

The project's final timing of the same layout (``make
layout-timing-final``, one corner a session on the kit-rules SPEF) gave the
functional figures of the table to 0.1 ps (+11.5 ps setup at SS, +30.0 and
+7.5 ps hold at SS and FF). The flow's stock final report of run r24 times
both corners in one session on the flow's own extraction of the routed
layout, not on the kit-rules SPEF, and gives other figures. Its worst setup
at SS is +16.0 ps, on ``bev_tready`` into ``u_readout.credits[1]``, where
sign-off gives +12.3 ps, and its worst hold at FF is +9.4 ps, on
``u_xbar.bank_slice[1].accumulator.multiply.partial_sum[3][3]`` into
``stage_2[3].product[3]``, where sign-off gives +10.1 ps.


5 Resets
========

Each clock domain has one active-low reset, which may fall and rise at any
time. It reaches only the data input of a two-flop synchronizer in its own
clock, so the reset inside the block changes only after a clock edge
(STAYLA-DSL Interface, section 6.1). The parent drives each reset as listed
below.

==============  ============  ===================  ===============================
Reset           Clock         Minimum low          Bound from the port
==============  ============  ===================  ===============================
``rst_core_n``  ``clk_core``  4 cycles (2.7 ns)    600 ps, without clock latency
``rst_reg_n``   ``clk_reg``   4 cycles (20 ns)     4.5 ns, without clock latency
==============  ============  ===================  ===============================

The clock must run during the reset for the minimum to hold. ``reg_req``
must be 0 at some ``clk_reg`` edge after power-up before the first request,
because the register port keeps its acknowledge through a register reset
for as long as the request stays 1 (STAYLA-DSL Interface, section 6.3). At
power-up both resets are asserted together and ``rst_core_n`` rises no
earlier than ``rst_reg_n`` (STAYLA-DSL Interface, section 6.1). Later resets
need no order, and either may be asserted alone.

A reset of one domain alone may be asserted at any time while the neighbours
of the block keep running. ``pix_tready``, ``bev_tvalid`` and ``reg_ack`` fall
after the second edge of their clock after the reset falls, as clock-to-output
paths within the port budgets of section 4.1, so the pixel source, the BEV
encoder and the register master sample them as any other synchronous input.
A transfer can still complete at that edge, and none completes later while
the block is in reset. The parent needs no synchronizer of its own for the
resets and no rule on the edge at which it asserts them.

After ``rst_core_n`` rises, the block clears its banks and first raises
``pix_tready`` at the 69th ``clk_core`` edge (edge R69). The configuration
registers return to their reset values and must be written again after
every core reset, while the ray table keeps its contents (STAYLA-DSL
Interface, section 6.2). Both resets are held inactive during scan shift
and capture.


6 Scan
======

6.1 Ports and budgets
---------------------

The block has full scan in 16 chains (STAYLA-DSL Specification, section
4.4). The ports used in test mode are listed below. Every other input is
held at a fixed value.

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

The chains shift at 100 MHz on both clocks, and the clock gates pass the
clock while ``scan_en`` is 1. Every scan port has a quarter of its chain's
clock period in each mode, from the mean clock arrival, with a minimum of 0.
The scan inputs of the flops are timed in functional mode too. The other
interfaces keep their functional budgets while shifting. The maximum
budgets are listed below.

===================================  =============  ==========
Ports                                Functional     Shift
===================================  =============  ==========
``scan_in``, ``scan_out`` [14:0]     169.5 ps       2.5 ns
``scan_in``, ``scan_out`` [15]       1.25 ns        2.5 ns
``pix_*``                            270 ps         270 ps
``bev_*``                            305 ps         305 ps
``reg_*``                            2.5 ns         2.5 ns
===================================  =============  ==========

No shift-mode model or constraint file is handed off. The parent times shift
mode flat, with the netlist and SPEF.

6.2 Chains
----------

The chains of release 1.3.1 are listed below, as the scan chain view of run
r24 gives them and the scan shift simulation of run r25 measured them.
Chains 0 to 6 hold 1,851 flops each and chains 7 to 14 hold 1,850, with 12 spare flops in each chain (section 10).

=======  ============  =============================  ==========
Chains   Clock         Flops                          Shift rate
=======  ============  =============================  ==========
0 to 14  ``clk_core``  27,757 (1,850 to 1,851 each)   100 MHz
15       ``clk_reg``   84                             100 MHz
=======  ============  =============================  ==========

The 16 chains hold 27,841 flops. The four reset-synchronizer flops, which
have no clear, are the only flops outside the chains. Every chain samples on
the rising edge of its clock, and the scan flops of ASAP7 have only QN, so
every stage inverts.

6.3 Chain view
--------------

The chain view is written by ``make handoff`` from the routed netlist and
committed as ``views/stayla_dsl.scan``. It is plain text, one item a line,
with words separated by spaces and comments starting with ``#``. A header is
followed by one block a chain and then by the state elements outside the
chains. Instance names are those of the routed netlist without the Verilog
escape. The beginning and end of the view of release 1.3.1 are shown below,
with the middle of the instance names of chain 0 left out.

.. code-block:: text

   # Generated by 'make handoff-views' from the routed netlist. Do not edit.
   # scan chain view, format 1
   design    stayla_dsl
   netlist   6_final.v
   scan_en   scan_en 1
   chains    16
   flops     27841

   chain 0
     scan_in     scan_in[0]
     scan_out    scan_out[0]
     clock       clk_core rising
     length      1851
     flop     0  0  SDFHx1_ASAP7_75t_R        u_xbar.bank_slice[0]...partial_sum[14][9]$_DFF_P_
     flop     1  1  SDFHx1_ASAP7_75t_R        u_xbar.bank_slice[0]...partial_sum[14][8]$_DFF_P_
     ...
     out_invert  1
   end

   nonscan  flop   DFFHQNx2_ASAP7_75t_SL     u_core_reset.rst_n$_DFF_P_
   nonscan  flop   DFFHQNx1_ASAP7_75t_R      u_core_reset.stage$_DFF_P_
   nonscan  flop   DFFHQNx1_ASAP7_75t_R      u_reg_reset.rst_n$_DFF_P_
   nonscan  flop   DFFHQNx1_ASAP7_75t_R      u_reg_reset.stage$_DFF_P_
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
the stage before it (or from ``scan_in`` at position 0) to its own state.
The QN of the previous flop counts once, and each inverter on the way once.
The value to be shifted in for state s of the flop at position k is
therefore s XOR the inversions of positions 0 to k. The state of the flop at
position k leaves ``scan_out`` as its value XOR the inversions of the later
positions and ``out_invert``.

The view is traced back from each ``scan_out`` port through buffers and
inverters, and from each flop's SI to the QN of the flop before it, until the
chain's ``scan_in`` port is reached. The view is not written if a chain
reaches anything else, a flop is met twice, a scan flop lies in no chain, or
the flops of a chain do not share one clock and edge. ``make
scan-view-fault`` ties the SI of one flop to 0 in a copy of the netlist and
passes only if the view is refused with an error naming that chain. On the
r10 layout it was refused for chain 3, as intended.

6.4 Capture test
----------------

``make scan-capture`` checks load, capture and unload on the routed netlist
with the cell models, without delays, in two simulations of the same
netlist.

1. The predicting simulation forces the SI of each flop, by instance name
   from the view, to its pattern bit and applies one shift edge, so that
   every chained flop holds its pattern. ``scan_en`` then falls, one
   ``clk_core`` edge and then one ``clk_reg`` edge are applied, and every
   flop is read back.
2. The loading simulation shifts each pattern in with ``scan_en`` = 1,
   applies the same capture edges with ``scan_en`` = 0, and shifts the
   result out while the next pattern is shifted in.

Every unloaded bit must equal the predicted one, and the primary outputs
after each capture must agree between the two simulations. Patterns and
fixed inputs come from a seeded generator (``+pattern_seed``), four patterns
by default (``CAPTURE_PATTERNS``). Both simulations hold both resets low for
four cycles and then high for four more before the first pattern, so the
reset synchronizers outside the chains, which sample the raw reset at every
edge, hold 1. The outputs of the 20 SRAM macros (``rd_out``) are forced to
new seeded values before each capture in both simulations, so the flops they
feed capture known values. A bit that is X in the prediction is counted as
unpredictable, and the test fails when the count exceeds ``CAPTURE_UNKNOWN``
(0 by default) or when no bit changes in capture.

``make scan-capture-fault`` exchanges the SI connections of two neighbouring
flops of one chain in a copy of the netlist, keeping their functional
wiring, runs the capture test on it with the view of the true netlist, and
passes only if the test fails with mismatches. The results are listed
below, for the routed netlist of run r25 and for the swapped pair on the r10
layout, because ``make signoff`` does not run the fault target.

===================  ========  ========  =============  ========  ==========  ======
Netlist              Patterns  Flops     Bits compared  Unknown   Mismatches  Result
===================  ========  ========  =============  ========  ==========  ======
routed (r25)         4         27,841    111,364        0         0           PASS
swapped pair (r10)   4         27,611    110,444        0         4           FAIL
===================  ========  ========  =============  ========  ==========  ======

In run r25 capture changed 20,926 of the 111,364 predicted bits, and no
capture gave differing primary outputs in the two simulations.

The test uses zero-delay models, so it checks the connectivity and the
capture logic, not the timing of capture. The SRAMs themselves are not
tested and their inputs are not observed. The inputs of the four
reset-synchronizer flops are not observed. The equivalence checks and the
sign-off compare the block with ``scan_en`` = 0 only, and leave
``scan_out`` out.


7 Power and IR drop
===================

The block takes one supply, ``VDD``, and ``VSS``. Its power on the activity
of the workload testbench run (``test=workload``) is given below, at the TT
corner, as sign-off run r25 gave it on the layout of release 1.3.1. The
activity comes from a simulation
without cell delays, so glitch power is left out. The SRAMs have typical views only, and their
figure is an estimate from the macros' Liberty views and the power per macro
of the STAYLA-DSL Specification, section 5.

=====================  ==========
Part                   Power (mW)
=====================  ==========
SRAM macros            153.12
Standard cells         43.78
Total                  196.90
=====================  ==========

The static IR drop was computed on the routed grid with ideal supplies at
the 22 ``VDD`` and 23 ``VSS`` strap pins on M9 and 0.70 V on ``VDD``, against
a limit of 3% on each rail. In sign-off run r25 the worst drop was 18.7 mV
(2.67%) on ``VDD``, at the SRAM clock buffer ``sram_clock_buffer_2`` near the
north edge (x 281.7, y 138.0 um), and 13.6 mV (1.94%) on ``VSS``, at the ray
table's second SRAM (x 260.6, y 117.3 um). The drop
of the parent's grid to the M9 straps adds to these figures.


8 Four instances in the NPU
===========================

The NPU carries four instances of the block, and each lifts 16 of the 64
feature channels (STAYLA-DSL Specification, section 1.1). The specification
says nothing more about how they are joined. For the four to lift one set of
pixels into one 64-channel tile, every instance takes the same depth mean,
variance, camera and column with its own 16 features in ``pix_tdata``, and
holds the same configuration and ray table. The totals for four instances
follow from the figures of one, as listed below.

=====================================  ===================================
Figure                                 Four instances
=====================================  ===================================
Area (549.504 x 140.670 um each)       309,195 um^2
Workload power at TT                   787.6 mW (sign-off run r25)
Scan chains                            64, with 111,364 scan flops (run r25)
Supply pins on M9                      180 straps
=====================================  ===================================

Every instance has its own clock pins, resets, register port, scan ports and
supply pins, and nothing is shared inside the block. The ID register reads
0x44534C01 in all four in release 1.2, 0x44534C02 in release 1.2.1,
0x44534C03 in release 1.3 and 0x44534C04 in release 1.3.1. The parent's address decode tells them apart, and
the configuration and ray table are written to each.

The four register ports are independent, and each instance applies a write
at any pixel between its request and its acknowledge (STAYLA-DSL Interface,
section 5.2). A configuration or ray-table write to the four instances
therefore cannot take effect at the same pixel in all of them, and one pixel
could be lifted with two geometries in two channel groups. The parent makes
such writes while the pixel stream is stopped, for example during the
readout, and sends the next pixel only once every instance has acknowledged
them. The parent completes a
pixel handshake with each instance on its own ``pix_tready`` and a BEV beat
with each on its own ``bev_tvalid``. Whether four instances with the same
configuration, the same stream and resets released at the same edge stall
alike was not simulated and is not claimed. The IR drop of four
instances on the parent's grid was not analysed.


9 Not in the views and not checked
==================================

The views leave out the items below.

- No typical-corner model, power tables or shift-mode model are written. The
  model check covers functional mode only.
- The ASAP7 kit has no antenna rules, and the abstract holds no antenna
  figures for the pins. The parent's antenna check cannot judge the nets
  that cross the block's edge.
- The SPEF is one extraction, read at both corners.

Both SDC files of the views of the r08 layout were read by OpenSTA with the
hand-off netlist and the library of their corner, without an error or a
warning of their own. The views were not read into the parent, and no flat
timing of the parent was run.


10 Spare cells and metal changes
================================

The layout of release 1.3.1 carries 1,560 spare cells in 60 groups and an
ID revision field that a change in the metal and via layers alone can set
(STAYLA-DSL Specification, section 9). Each group holds the same kit of 23
LVT cells of 14 kinds, three of them ``SDFHx1`` scan flops on ``clk_core``,
with three ``TIELOx1`` cells that tie the inputs low. The spares add 180
flops to the clock tree and the scan chains, 12 in each of chains 0 to 14.
The 60 groups of release 1.2 took 189.0 um^2, 0.4% of the cell area (run
r16), and the area was not measured again. The groups of each region are
listed below, with the centre of each group on the routed layout of run r25
(``make spare-reach-check``).

==========  ======  =====  =========================================================
Region      Groups  Cells  Group centres, x and y (um)
==========  ======  =====  =========================================================
bank0            4    104  (55, 78), (67, 88), (40, 87), (43, 114)
bank1            4    104  (149, 81), (155, 88), (131, 80), (132, 118)
bank2            4    104  (51, 37), (67, 59), (44, 25), (37, 57)
bank3            4    104  (142, 31), (158, 61), (131, 37), (131, 56)
bank4            4    104  (425, 87), (442, 90), (401, 81), (410, 89)
bank5            4    104  (522, 87), (507, 117), (496, 81), (483, 86)
bank6            4    104  (419, 33), (441, 57), (408, 37), (399, 66)
bank7            4    104  (509, 40), (509, 52), (499, 28), (485, 57)
crossbar         1     26  (270, 61)
lanes            8    208  (280, 107), (278, 126), (329, 75), (325, 116), (342, 34),
                           (340, 98), (351, 65), (357, 121)
scheduler        1     26  (317, 64)
ingress          4    104  (290, 53), (282, 90), (307, 43), (309, 90)
readout         12    312  (204, 27), (206, 63), (207, 98), (224, 33), (224, 74),
                           (225, 112), (245, 27), (247, 62), (240, 95), (293, 11),
                           (274, 32), (265, 61)
csr              2     52  (269, 101), (274, 95)
==========  ======  =====  =========================================================

Every register lies within 70 um, along x plus y, of a spare of each kind,
and every bank overflow tap within 50 um of an ``OR4x1``, an ``AND2x2`` and
a spare flop. On the layout of run r25 the worst figures are 58.6 um and
45.1 um.

A metal-only change keeps the items below, which the frozen check of the
change's sign-off holds against the base.

- The outline, the pins and their order, the supply straps and the routing
  keep-outs, so the abstract (LEF) is unchanged and the parent's floorplan
  and routing stand.
- Every cell and its place, so the base layers of the GDS, the placement
  and the scan chains, with their lengths and order, are unchanged. A spare
  flop put to use stays a stage of its chain, so the scan chain view is
  unchanged.
- The clock tree cells and the clock pin, so the insertion delay changes
  only by the load of the rerouted nets.

The netlist, the GDS and the SPEF change, and new sums are given with the
change. The timing models are written again from the changed layout; a
change that touches no path to or from a port leaves their arcs within the
rounding of the extraction, and the release notes of the change give the
difference.
