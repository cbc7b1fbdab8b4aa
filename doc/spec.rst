=========================
STAYLA-DSL Specification
=========================

1 Design
========

1.1 Function
------------

STAYLA-DSL is the Gaussian depth-splat lift of an automotive surround-view NPU.
It takes a stream of image pixels, each carrying 16 INT8 features and a depth
estimate (mean and variance), and spreads every pixel along its camera ray over
a window of up to 16 depth bins. Each bin receives the features scaled by a
Gaussian weight of the bin's distance from the mean, and the weighted features
are summed into a bird's-eye-view (BEV) tile of 32 x 16 cells. When the last
pixel of a tile (TLAST) has been accumulated, every cell is divided by its
weight sum and streamed out as 16 INT8 channel values. The NPU carries four
instances, and each lifts 16 of the 64 feature channels.

The block is one flat ASAP7 hard macro (top module ``stayla_dsl``) with a core
clock of 1.475 GHz, about 128,800 standard cells after synthesis and 20 SRAM
macros. Ports, registers and the behaviour seen at them are given in the
STAYLA-DSL Interface.

1.2 Data flow
-------------

Pixels enter on the north edge and the data flow runs south through the centre
of the block, branching east and west to the accumulator banks and returning to
the readout at the south edge. The units are listed below in data-flow order.

=====================  ====================  ===========================================================
Unit                   Module                Job
=====================  ====================  ===========================================================
Ingress                ``dsl_ingress``       pixel register, ray lookup, bin positions, cells and banks
Ray table              ``dsl_ray_table``     1,024 ray directions in four 256x32 SRAMs
Inverse sigma          ``dsl_inv_sigma``     1/sigma once per pixel
Bin scheduler          ``dsl_bin_sched``     slot issue to the lanes, bank arbitration per window
Lanes                  ``dsl_lanes``         weight pipelines, feature delay and transport to the banks
Weight pipeline        ``dsl_weight``        t, 2^-x and w for one slot a cycle (one per lane)
Crossbar               ``dsl_xbar``          lane-to-bank select, the eight banks and two side read buses
Bank                   ``dsl_bank``          multiply, read-modify-write of one cell a read slot (x 8)
Splat multiply         ``dsl_splat_lane``    16 products of feature and w (one per bank)
Readout                ``dsl_readout``       tile sequencer, bank read and clear, side bus select
Divider                ``dsl_divider``       16 pipelined dividers, one cell a cycle
Output FIFO            ``dsl_bev_fifo``      22 BEV beats ahead of the output register
Register port          ``dsl_reg_port``      four-phase handshake in ``clk_reg``
Control registers      ``dsl_csr``           configuration and status registers in ``clk_core``
=====================  ====================  ===========================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``dsl_sram_64x256``, ``dsl_sram_256x32``, ``dsl_clock_gate``, ``dsl_sync`` and
``dsl_reset_sync``.

1.3 Sizing and throughput
-------------------------

The sizing parameter is the lane count ``LANES``, which is 4. Values from 2 to
5 are accepted after trial synthesis. Each lane takes one slot a cycle, so at
``LANES`` = 4 every pixel occupies exactly four issue cycles and the block
accepts one pixel every 4 cycles, provided that no two valid slots of a window
(section 3.2) share a bank. That rate needs four slots a cycle, which is also
the most that eight banks can take with one read every two cycles each.

Throughput is measured within a tile as ``(E_last - E_first) / (N - 1)``, where
``E_first`` and ``E_last`` are the edges of the first and the TLAST pixel
handshakes and ``N`` is the number of pixels in the tile. The workload run
reports it as ``FIGURE cycles_per_pixel``, and the target is 4.0. The readout
(512 cycles a tile) lies outside this figure.


2 Arithmetic
============

The arithmetic below is bit-exact. The reference model
(``model/stayla_model.py``) implements it with integer operations only and is
the reference for every format. In this
section ``>>`` on a signed value is an arithmetic (floor) shift, and no
intermediate value wraps.

2.1 Formats
-----------

The table lists every quantity that crosses a unit boundary.

========================  ==============  ======  ==============================
Quantity                  Format          Bits    Range
========================  ==============  ======  ==============================
Feature                   signed INT8     8       -128 to 127
Depth mean m              UQ8.8 m         16      0 to 255.996 m
Depth variance v          UQ8.8 m^2       16      0 to 255.996 m^2
Ray direction dx, dy      signed Q2.14    16      -2 to 1.99994
Camera and tile origin    signed Q8.8 m   16      -128 to 127.996 m
Inverse sigma inv         UQ4.12 1/m      16      256 to 32641
Normalized distance t     signed Q4.12    16      -8 to 7.9998
Exponent x                UQ4.12          15      0 to 26591 (\|t\| <= 3)
Weight w                  UQ1.8           9       0 to 256
Product feature x w       signed          16      -32768 to 32512
Channel sum S             signed          22      -2^21 to 2^21 - 1, saturating
Weight sum W              UQ16.8          24      0 to 2^24 - 1, saturating
Output                    signed INT8     8       -128 to 127
========================  ==============  ======  ==============================

2.2 Inverse sigma
-----------------

Inverse sigma is formed once per pixel from the variance. A variance below
4 (4/256 m^2) is taken as 4, so sigma is never below 0.125 m. The variance is
normalized by an even shift into [2^14, 2^16), its upper 8 bits index a
192-entry seed table, and the seed is shifted back by half the normalizing
shift::

    vc   = max(v, 4)
    lz   = leading zeros of vc in 16 bits          (0 to 13)
    e    = lz >> 1                                 (0 to 6)
    idx  = (vc << 2e) >> 8                         (64 to 255)
    inv  = RSQRT[idx] >> (6 - e)
    RSQRT[idx] = round(2^18 / sqrt(idx + 0.5))

The seed table is evaluated at the midpoint of each index interval. The result
lies within 0.55% of 16 / sqrt(v) for every v from 4 to 65535, with
inv(4) = 32641 and inv(65535) = 256.

2.3 Depth window
----------------

The 128 depth bins lie 0.5 m apart from 1 m, so bin ``k`` is at depth
``z_k = (2 + k) * 128`` in UQ8.8. The window is the 16 bins around the bin
nearest the mean::

    kc   = ((m + 64) >> 7) - 2                     (-2 to 510)
    k_j  = kc - 8 + j                              slot j = 0 to 15
    bin valid  <=>  0 <= k_j <= 127

A slot whose bin falls outside 0 to 127 is clipped. It still occupies its slot
(section 3.2) but is empty.

2.4 Positions and cells
-----------------------

Each bin's ground-plane position is the camera origin plus the ray direction
scaled by the bin depth. The product ``(2 + k) * d`` is formed by stepping one
``d`` per bin from a base product, and any method that gives the same integer
is allowed::

    (dx, dy) = RAY[column]                         signed Q2.14
    (ox, oy) = CAM_ORIGIN[camera]                  signed Q8.8
    px = ox + (((2 + k) * dx) >> 7)                signed Q8.8, 18 bits
    py = oy + (((2 + k) * dy) >> 7)
    cx = (px - tile_x) >> s                        s = CELL_PITCH shift
    cy = (py - tile_y) >> s
    in tile  <=>  0 <= cx <= 31 and 0 <= cy <= 15
    cell = 32 * cy + cx                            (0 to 511)
    bank = cell mod 8 = cx[2:0]
    addr = cell div 8 = {cy[3:0], cx[4:3]}

The cell pitch is a power of two (2^s / 256 m, 1 m at the reset value s = 8),
so the cell index is a subtraction and a shift. A slot is valid when its bin
is valid and its position lies in the tile. An invalid (empty) slot claims no
bank and writes nothing.

For example, camera 1 at (2 m, 1 m) with the ray (0.5, 0.25), 1 m cells and a
mean of 10 m gives bins 10 to 25. Bin 10 (6 m) lands at (5 m, 2.5 m), cell 69,
and bin 25 (13.5 m) at (8.75 m, 4.375 m), cell 136.

2.5 Gaussian weight
-------------------

The weight of a bin is the Gaussian of its distance from the mean, normalized
by sigma, with its peak scaled to 1 (see "Gaussian Image Filtering on FPGA",
sections I.2.2 and I.3.2, for the Gaussian and its use as a filter weight)::

    w = exp(-t^2 / 2),  t = (z - m) / sigma

A filter kernel of finite extent truncates the Gaussian ("Gaussian Image
Filtering on FPGA", sections I.3.3 and I.5.3). This block truncates it at
\|t\| = 3, where the exact weight is 256 * exp(-4.5) = 2.84 LSB. The window
reaches at least 3.25 m beyond the mean on either side, so it holds the whole
truncated Gaussian for sigma up to 1.08 m and clips its tails beyond that. The
weight is computed as follows::

    d  = z - m                                     signed, 18 bits
    p  = d * inv                                   signed, 32 bits
    t  = clamp(p >> 8, -32768, 32767)              signed Q4.12
    if |t| > 12288:  w = 0
    else:
      a   = |t|
      x   = (a * a * 47274) >> 28                  UQ4.12, x = t^2 * log2(e) / 2
      n   = x >> 12                                (0 to 6)
      f   = x & 4095
      seg = f >> 6
      r   = f & 63
      y   = c0[seg] - ((c1[seg] * r) >> 6) + ((c2[seg] * r * r) >> 12)
      w   = ((y >> n) + 2048) >> 12                UQ1.8, rounded half up

The constant 47274 is round(2^16 * log2(e) / 2). The weight is therefore
w = 256 * 2^-x, with the integer part of x applied as a shift and the fraction taken
from the table of section 2.6. The result is 256 at t = 0, 3 at \|t\| = 12288
(exactly 3) and 0 from \|t\| = 12289 on. For \|t\| <= 3 its largest error
against 256 * exp(-t^2 / 2) is 0.534 LSB. Exact ties of the rounding occur only at
\|t\| = 6099, 9117 and 11352, which give 85, 22 and 6.

2.6 Exponential table
---------------------

The table approximates 2^-f for the 12-bit fraction f of x in 64 segments of
64 points each. In segment ``seg`` the point ``r`` stands for
f = (64 * seg + r) / 4096. The coefficients of each segment are the
least-squares quadratic fit, over its 64 points, of::

    2^20 * 2^-((seg + u) / 64),   u = r / 64,   r = 0 to 63

to ``y = c0 - c1 * u + c2 * u^2``. The fit is done in floating point and each
coefficient is rounded to the nearest integer, so y is in Q1.20. Evaluated in
integers as in section 2.5, y is within 1.9 LSB of the exact Q1.20 value at
every point.

The coefficient widths are fixed by their ranges, which the table below gives.

===========  ======  ===================  ================================
Coefficient  Width   Range                Role
===========  ======  ===================  ================================
c0           21      529997 to 1048576    value at r = 0, Q1.20
c1           14      5740 to 11356        slope, scaled by 1/64
c2           7       31 to 61             curvature, scaled by 1/4096
===========  ======  ===================  ================================

The generator ``model/dsl_tables.py`` holds the fit and the seed table of
section 2.2, and writes both as the SystemVerilog package ``dsl_tables_pkg``
(functions ``exp_coefficients``, which returns ``{c0, c1, c2}`` in 42 bits, and
``rsqrt_seed``). The package is generated, never edited, and a unit test
regenerates it and compares it with the committed file.

2.7 Accumulation
----------------

Every valid slot adds its products and its weight to its cell::

    product_i = feature_i * w                      signed 16 bits
    S_i = clamp(S_i + product_i, -2^21, 2^21 - 1)  22-bit saturating
    W   = min(W + w, 2^24 - 1)                     24-bit saturating

Saturating sums depend on order, so the updates of one cell are applied in
stream order: pixel order, then increasing slot. The reference model applies
them in the same order. From release 1.2.1 an update that clamps a channel
sum or the weight sum sets STATUS.SATURATED (STAYLA-DSL Interface, section
5.6), and the model gives for each pixel the slots whose update clamps.

2.8 Readout division
--------------------

At readout each cell gives::

    out_i = 0                                      if W = 0
    out_i = sat8(round_half_even(S_i / W))         otherwise

The quotient is the exact rational S_i / W, rounded to the nearest integer
with ties to even and saturated to -128 to 127. The rounding is symmetric in
sign (out = -round(\|S\| / W) for negative S). A divider can form
q = floor(\|S\| / W) capped at 255 and r = \|S\| - q * W, round up when
2r > W or when 2r = W and q is odd, then apply the sign and saturate. After
readout every cell holds S_i = 0 and W = 0.


3 Pipeline
==========

3.1 Cycle table
---------------

All timing is counted in ``clk_core`` edges from the pixel handshake edge E0,
the rising edge at which ``pix_tvalid`` and ``pix_tready`` are both 1. "Loads
at En" means that a register takes its new value at edge En. An event at a
port is given as the edge at which the port is sampled, so an output that is
1 at En comes from a register that loads at En-1, and an SRAM access at En is
the edge at which the macro takes it. A free-running phase bit divides the
cycles into even cycles, which end at even edges and in which pixels are
accepted and banks write, and odd cycles, in which banks read. The table
gives the edge at which each stage loads, for the first and the last issue
group of a pixel without contention at ``LANES`` = 4. The second and third
groups are issued at E6 and E7 and follow the same pattern.

===========  ==========  ================================================================
First group  Last group  Register loaded
===========  ==========  ================================================================
E0                       pixel register (features, mean, variance, camera, column, TLAST)
E1                       ray-table address, origins and pitch, bin window,
                         inverse sigma stage 1
E2                       direction register (dx, dy) from the ray table,
                         inverse sigma stage 2
E3                       window start position, odd multiples of the direction,
                         inverse sigma result
E4                       pixel descriptor with the cells, banks, addresses and
                         slot-valid flags of 16 slots (scheduler input)
E5           E8          issue register, one group of ``LANES`` slots
E6 to E14    E9 to E17   weight pipeline, 9 stages
E15, E16     E18, E19    transport stages, lane output bus at E16 and E19
E17          E20         bank input register
E19          E21         SRAM read (odd edge), carry-save products
E20          E22         read register with forward select, 16-bit products
E21          E23         saturating adds into the write register, clamp registers
E22          E24         SRAM write (even edge), inverted clamp register
E23          E25         STATUS.SATURATED after a clamp
===========  ==========  ================================================================

The clamp registers and STATUS.SATURATED were added in release 1.2.1.

Without contention the last group is issued at E4 + ceil(16 / ``LANES``).
The bank write of slot 15 and every readout edge after it (section 3.5)
move with that edge. At ``LANES`` = 2, for example, slot 15 is written at E28,
the first beat is valid at E48, ``pix_tready`` is 1 again at E542 and the
last beat leaves at E559.

The pixel register loads at every edge except the three after a handshake
(E1 to E3), at which ``pix_tready`` is never 1. It therefore holds the pixel
until the descriptor takes it at E4, and while the stream is idle it follows
``pix_tdata``.

A group issued at an odd edge (E5, E7) waits one cycle in the bank input
register, because banks read only at odd edges. The updates of the two groups
of a window therefore reach the banks in the same read slot.

The latency from the handshake to the bank write of slot 15 is 24 cycles, with
the limit at 28. Every pixel takes exactly four issue cycles, so the latency
does not depend on the data. The four spare cycles are for wire stages that
placement may ask for, and such stages are added in pairs because one stage
would move the window pairing of section 3.2 by one cycle. The 9 weight
stages are balanced so that the worst setup slack of each lies within 15% of
the period of every other stage's.

3.2 Scheduler
-------------

The scheduler issues a pixel's 16 slots in slot order, ``LANES`` a cycle, to
the lanes. Slot ``s`` of a group goes to lane ``s`` minus the group's first
slot. Its rules are these:

- A window is the pair of issue edges (odd, following even) whose updates
  reach the banks in one read slot. Each bank may appear at most once in a
  window, and the set of used banks is cleared at every odd issue edge.
- A group is filled slot by slot and ends before the first valid slot whose
  bank is already used in the window, by an earlier group or by an earlier
  slot of the same group. The remaining slots go in the following cycles.
- Empty slots keep their place in the group and claim no bank.
- A group never holds slots of two pixels, because the lanes share one
  pixel's mean, inverse sigma and features. The next pixel may start in the
  cycle after the previous pixel's last group, in either phase.
- The TLAST mark travels with the group that holds slot 15 of the TLAST
  pixel, whether that slot is valid or not.
- The scheduler is the only stall point. It holds ``pix_tready`` low through
  credits and never stalls the lanes, so the path from issue to the bank
  write has no enable.

Without conflicts a pixel's groups are slots 0 to 3, 4 to 7, 8 to 11 and
12 to 15 at E5 to E8. A conflict delays the rest of the pixel, and all later
pixels, by whole issue cycles, which keeps stream order. A pixel whose 16
valid slots all fall in one bank takes 32 cycles.

3.3 Lanes and crossbar
----------------------

Each lane computes the weight of one slot a cycle in 9 stages, and two
transport stages follow, so the lane output bus loads 11 edges after the
issue register. The features of a group are the same in every lane, so they
travel once, in a delay line beside the lanes. The lane output bus is listed
below. At ``LANES`` = 4 it is 206 bits wide.

===================  =====================  =====================================
Signal               Width                  Content
===================  =====================  =====================================
``lane_valid``       1 per lane             slot valid
``lane_bank``        3 per lane             bank of the slot's cell
``lane_addr``        6 per lane             address of the cell in its bank
``lane_weight``      9 per lane             weight w, UQ1.8
``lane_group``       1                      a group is on the bus
``lane_mark``        1                      TLAST mark
``lane_features``    128                    the group's 16 features
===================  =====================  =====================================

For every bank the crossbar selects the lane whose ``lane_valid`` is 1 and
whose ``lane_bank`` equals the bank number, and loads the bank's input
register with that lane's address and weight and the group's features. The
one weight register drives the multipliers of all 16 channels. The input
register is 6 + 9 + 128 = 143 bits, 144 with its load flag. An RTL
assertion checks that no two lanes select one bank in one group.

3.4 Banks
---------

A bank performs one update every two cycles in four stages, counted from its
read edge R (an odd edge). The update waiting in the input register is read
at the next odd edge after it loads. The stages are listed below.

=======  ======================================================================
Edge     Bank stage
=======  ======================================================================
R        SRAM read at the input address, products of the features and w
         in carry-save form
R+1      read register (SRAM output or forwarded sum), 16-bit products
R+2      write register, 16 saturating channel adds and the weight add
R+3      SRAM write (even edge)
=======  ======================================================================

The first multiply stage reduces the nine partial-product rows of each
8 x 9 product with 3:2 compressors to a sum and a carry vector, and the
second stage adds the two in one 16-bit carry-propagate add. The carry-save
register holds 26 bits a channel, because the five low carry bits are always
zero and only the exclusive OR of the two bit-15 values matters modulo 2^16.
An RTL assertion in the bank checks that its input register is never loaded
again before it has been read, which would mean two reads in one read slot.

The read register takes the bank's write register in place of the SRAM output
only when the update of the immediately preceding read slot of that bank hit
the same address. The write register holds that update's sum from edge R,
one edge before the read register loads, so the select lies in the read stage
and the add stage holds only the 16 + 1 saturating adds. An update two read
slots back has already been written, so this one-level forward covers every
back-to-back case. A readout clear withdraws the forward, so the first update
of the next tile always starts from zero.

From release 1.2.1 each bank detects clamps in two register stages on the
ungated clock, neither with a reset. Five clamp registers load in the cycle
in which the write register loads (``slot_valid & phase``). Register g (g = 0
to 3) takes the OR of the overflow nets of channels 4g to 4g+3, and the fifth
takes the weight carry, so each flop has at most four overflow nets to
collect. At the next edge one register takes the inverse of their OR, and its
inverse leaves the bank as ``clamped``. The control registers OR the eight
``clamped`` signals into STATUS.SATURATED at the edge after that. The
structure is fixed because release 1.2.1 builds the flag from the spare cells
of release 1.2 in a metal-only change (section 9.5), and the routed timing of
the add stage leaves room for four overflow nets a flop.

The forward select and the 22-bit saturating add therefore close in one
cycle each, as the STAYLA-DSL Requirements ask in item 5, and the add stage
has positive routed slack (section 7.1).

Every bank takes the phase bit from the central phase register through its
``phase`` input and holds no phase register of its own. The readout sends
its read, clear and address commands one cycle ahead into registers of every
bank, so every path to an SRAM pin starts at a register of the bank, except
the paths from the central phase register to the enable and write pins.

Each bank is two 64x256 macros at the same address. The word layout is given
in the table below, and unused bits are written as zero.

============  ==============  ===========================================
Macro         Bits            Content
============  ==============  ===========================================
first         [22i+21:22i]    channel sum S_i, i = 0 to 7
first         [199:176]       weight sum W
first         [255:200]       unused
second        [22i+21:22i]    channel sum S_(8+i), i = 0 to 7
second        [255:176]       unused
============  ==============  ===========================================

3.5 Readout
-----------

The TLAST mark reaches the crossbar with slot 15's group. The readout reads
its first cell pair at the first odd edge after slot 15's write edge (E25
without contention). Pair k holds cells 2k and 2k+1, which lie in the banks
2j and 2j+1 (j = k mod 4) at address k div 4. Pair k is read at E25 + 2k, and
both cells are written to zero at the next even edge, E26 + 2k.

Banks 0 to 3 (west) share one registered 376-bit bus and banks 4 to 7 (east)
another. Both cells of a pair lie on one side. The even bank of a pair drives
its side bus in the cycle after its read register loads, and the odd bank in
the cycle after that. The readout takes the side bus that is valid
into its own bus register, so one cell a cycle enters 16 pipelined dividers.
Two 377-bit buses (word and valid) reach the centre. Reads are issued only
against free entries of the output FIFO, so ``bev_tready`` never stalls the
dividers. ``pix_tready`` is 0 from the TLAST handshake until the last pair
has been cleared.

The observable timing without contention or back-pressure at ``LANES`` = 4
is given in the table below, with E0 at the TLAST handshake.

=====================================================  =============
Event                                                  Edge
=====================================================  =============
bank write of slot 15 of the TLAST pixel               E24
first cell pair read                                   E25
first BEV beat (cell 0) with ``bev_tvalid`` = 1        E44
last cell pair cleared                                 E536
``pix_tready`` 1 again, first accept                   E538
last BEV beat (cell 511, ``bev_tlast``)                E555
=====================================================  =============

With ``bev_tready`` held at 1, ``bev_tvalid`` is 1 at every edge from the
first beat to the last, so the last beat comes 511 edges after the first.


4 Clocks, resets and test
=========================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other, as listed below.

===============  ==========  ===============  =================  ===============
Clock            Period      Frequency        Scan shift         Uncertainty
===============  ==========  ===============  =================  ===============
``clk_core``     677.9 ps    1.475 GHz        10 ns (100 MHz)    20 ps setup,
                                                                 8 ps hold
``clk_reg``      5 ns        200 MHz          10 ns (100 MHz)    150 ps setup,
                                                                 8 ps hold
===============  ==========  ===============  =================  ===============

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The
configuration registers are in ``clk_core``, so the only crossings are those
of the register handshake: the request and the held access fields into
``clk_core``, and done and the read data back into ``clk_reg``. The request and
done pass two-flop synchronizers. The held fields and the read data are
sampled behind them and bounded by ``set_max_delay``. The STAYLA-DSL Interface
describes the handshake.

4.2 Resets
----------

Each clock domain has one active-low reset (``rst_core_n``, ``rst_reg_n``)
and one two-flop synchronizer without asynchronous clear, which takes the raw
reset at its data input. The synchronized reset falls after the second clock
edge after the raw reset falls and rises after the second edge after it
rises, so it changes only after a clock edge and every path from it is timed
against its clock. Every other control register is reset synchronously by
it, and datapath registers have no reset. The clamp registers of the banks
also have no reset, and the minimum reset length flushes them (STAYLA-DSL
Interface, section 6.1). ``pix_tready``, ``bev_tvalid`` and ``reg_ack`` are
ANDed with their domain's synchronized reset, so no port accepts or offers a
transfer at an edge at which the logic behind it is in reset.

Edge R1 is the first ``clk_core`` edge after ``rst_core_n`` rises, and the
synchronized core reset releases at R2. Because the banks hold stale sums
after a reset, the block then writes zero to every address of all eight banks
at once, one address a cycle for 64 cycles, raises ``STATUS.READY`` and
allows pixels. ``pix_tready`` is first 1 at edge R69, counted as a port
event in section 3.1.

Each reset must be held low for at least 4 cycles of its own clock. The
reasons, and what a reset of one domain alone does to the other, are given in
the STAYLA-DSL Interface.

4.3 Clock gating
----------------

``dsl_clock_gate`` wraps one ``ICGx1_ASAP7_75t_L`` with its test enable tied
to ``scan_en``. The datapath registers of the banks, the lanes and the
readout are gated, each group enabled by its own valid. The valid and control
flops stay on the ungated clock, so none of them can keep a power-up value
while its gate is closed during reset. This includes ``bev_tlast``, which
resets to 0 and loads with every beat, while ``bev_tdata`` and ``bev_tuser``
load through the output clock gate.

4.4 Scan
--------

The design has full scan in 16 chains, shifted at 100 MHz with ``scan_en`` = 1.
Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the ``clk_reg``
flops, so no chain crosses a clock. The four reset-synchronizer flops are the
only flops outside the chains, and the reset pins are held inactive in shift.
``scan_out`` is tied to 0 in the RTL, and the layout flow replaces the flops by
scan flops and stitches the chains.

4.5 Clock distribution
----------------------

``clk_core`` enters on the west edge in the band, 77 um above the core's
lower edge, and reaches 27,530 register clock pins, 180 spare flops
(section 9.3), 133 clock gates and the
20 SRAM clock pins over a core of 545 x 136 um. The distribution has the four
parts listed below. The layout scripts find the clock pin, the gates, the
macros and the sinks by query, so none of them names an instance.

=====================  ==========================  ==========================================
Part                   Cells                       Placement and build
=====================  ==========================  ==========================================
Trunk and branches     ``BUFx12``, with a          From the pin to the sink clusters of each
                       ``BUFx4`` at level 4        region, trunk spans of 132 to 183 um on
                                                   M6 and branches of 60 to 90 um. Built by
                                                   the tree builder on M4 to M7, with its
                                                   rule of double spacing on the upper half
                                                   of the levels. 9 to 11 cells from the
                                                   pin to a register.
Clock gates            133 ``ICGx1``               Beside the logic of their enables, each
                                                   gated branch balanced against the free
                                                   registers by the tree builder.
Leaf clusters          ``BUFx12``, ``BUFx8``,      About 22 registers each, at most 64,
                       ``BUFx4``                   under the gates and on the free branches.
SRAM taps              ``BUFx12`` tap and          One branch a macro, taken off the free
                       ``BUFx8`` pin buffer        tree where its arrival is 60 ps ahead of
                                                   the mean register leaf at SS.
=====================  ==========================  ==========================================

The gates per unit are listed below. Every datapath register sits behind a
gate, so 25,020 of the 27,615 flops are gated. In the placed layout the
bank gates sat beside the scheduler in the centre column, up to 270 um from
the bank's registers. On the routed layout of run r10 the gates of banks 5
and 7 sit between 381 and 502 um, and 21 of the 133 gates are more than
130 um from their farthest register, up to 235 um, so their gated branches
carry that wire.

===========================================  =====  =====================
Gate                                         Count  Registers each
===========================================  =====  =====================
Bank input, slot, product, fetch and write   40     143 to 431
Lane feature stages                          11     128
Lane transport stages                        8      128
Lane weight pipelines                        36     up to 64
Readout FIFO slots                           22     up to 64
Readout divider stages                       12     up to 64
Readout bus and output, crossbar side buses  4      up to 537
===========================================  =====  =====================

The tree builder bounds skew to 30 ps and aims the leaves at a slew of
37.5 ps at the registers, the libraries' own pace. The constraints limit the
transition on every clock path to 80 ps in both modes, a point of the cell
tables, so clock-to-output, setup and hold are read from the tables rather
than extrapolated. The tree builder would take that limit as its aim, and
with it loaded the flow built a tree of 514 to 540 ps with twice the hold
buffers, so the layout flow reads the constraints without it and the tree
keeps the aim of 37.5 ps. Sign-off, the hand-off views and the flow's own
routed reports read the limit. ``make clock-slew-check`` reads the slew at every
pin of both clock networks on the routed layout, at SS and FF in both
modes, and fails on any pin over the limit.

``clk_reg`` enters beside ``clk_core`` and reaches its 85 registers through
four levels of nine buffers, about 200 ps at SS. In scan shift both clocks run
at 10 ns through the same trees. ``scan_en`` holds every gate's test enable
high, so the gated branches clock in shift, and hold on the shift paths is
repaired at FF with the enable left free in the flow.

The SRAM clock pins need 50 ps of hold at every corner. The tap leads the mean
register leaf by 60 ps at SS, which becomes 20 to 49 ps at FF (run r10).
The tap script aims at the lead but does not bound it, and the bank 7 taps
lead by 31 and 32 ps at SS. A data path into a macro must cover the 50 ps
hold and the 8 ps uncertainty, less the lead, plus the early clock of its
launch flop against the mean leaf and the OCV on both clock paths. At FF
on the ray table's ``wd_in[26]`` the lead is 27.0 ps and the path needs
58.7 ps, against 64.8 ps available. Hold repair pads the inputs where the
path is shorter.

The insertion delay expected from the wire and cell figures and the floor
that a west pin and a 545 um core impose are given below. The floor is a
repeated wire of ``BUFx16f`` at 125 um on M6 and M7 from the pin to the
farthest register, 620 um away, followed by a clock gate and one leaf
buffer, with Elmore wire delay and the kit's SS and FF tables
(``flow/clock_floor.py``). It leaves out via resistance, detours around the
macros, balancing and OCV, so a built tree lies above it. The structure
figure is the same calculation for eight levels of ``BUFx12`` at 85 um,
ranging from M6 to M4 wire.

==============================================  ==============  ==============
Figure                                          SS (ps)         FF (ps)
==============================================  ==============  ==============
Floor, repeated wire and gate                   369             254
Floor with the 5% late derate                   387             267
Structure, 8 levels of 85 um, derated           462 to 544      301 to 378
Measured, run r10, register leaves              477 to 506      290 to 315
==============================================  ==============  ==============

The measured tree lies about 110 ps above the floor at SS. Getting near the
floor needs five or six stages of 110 to 160 um on M6 and M7 and gated
branches of two levels. Four structures toward that were built and judged
against this one: larger tree buffers, the gates moved beside their
registers with two-level gated branches, a scripted trunk of long spans to
the core middle, and the upper levels routed on M6 and M7 (Run r12). None
lowered the insertion without a loss in skew, hold, clock power or routed
slack, so release 1.1 keeps this structure.


5 Memories
==========

The block contains the SRAM macros listed below. Each is available only as a
typical-corner model in the kit, so every timing, power and IR figure that
rests on them is an estimate.

====================  ====================  =====  ===============  ============
Use                   Macro                 Count  Size (um)        IR power
====================  ====================  =====  ===============  ============
Bank storage          ``fakeram7_64x256``   16     33.25 x 46.80    4 mW each
Ray table             ``fakeram7_256x32``   4      8.36 x 42.00     1.5 mW each
====================  ====================  =====  ===============  ============

Both are synchronous single-port memories with one access an edge when
``ce_in`` = 1. A read returns its data after the edge with a clock-to-output
of about 220 ps, and a read and write at one edge return the old data. The
ray table holds column c in macro c[9:8] at address c[7:0]. The kit's model
of the 64x256 macro is an empty stub and its 256x32 model ORs new data into
the stored word, so the testbench uses its own models of both.

The macro inputs need 50 ps of hold at every corner. Their clock pins are
tapped from the tree about 60 ps ahead of the register leaves at SS, which
covers that hold and gives the read paths more time. At FF the lead
shrinks to 20 to 49 ps (section 4.5), so flops that launch into SRAM inputs
are not SLVT.


6 Floorplan
===========

6.1 Outline
-----------

The outline is a 4:1 rectangle at 63% starting utilization. It was sized
from the synthesized netlist, with every flop counted as its scan flop, and
is fixed at RTL freeze (section 6.5). The areas of the frozen netlist, as the
floorplan script measures them, are given below.

=========================================  =================
Item                                       Area (um^2)
=========================================  =================
16 x 33.25 x 46.80                         24,898
4 x 8.36 x 42.00                           1,404
Macros                                     26,302
Standard cells with scan flops             20,500
Core at 63% utilization                    74,290
=========================================  =================

A 4:1 core of 74,290 um^2 is about 545 x 136 um. The width is rounded up to
a multiple of both the site and the M5 pitch and the height to whole rows,
which gives a core of 545.184 x 136.350 um (74,336 um^2). A margin of 2.16 um
on every side keeps the core origin on the row, M4 and M5 grids, so the die
is 549.504 x 140.670 um (77,298.7 um^2). The utilization check measures
63.0% and 4.00:1 on this floorplan. The die and core are now fixed in the
layout settings, and the floorplan script only reports against them.

6.2 Regions
-----------

The data flow sets the regions. The pixel stream enters on the north long edge
and the BEV stream leaves on the south, so a centre column holds the pixel
register, ray tables and ingress at the north, the inverse sigma, scheduler
and lanes in the middle, and the readout and BEV register at the south. The
banks sit in a west and an east region, four banks a side.

Each bank is a pair of macros facing a 20 um channel that holds the bank's
logic, in the order MY, channel, R0, since the macro pins lie on one vertical
edge in M4. Macros keep R0 or MY. A bank is 2 x 33.25 + 20 = 86.5 um wide.
Two banks with a 3 um gap between them (twice the 1.5 um macro halo) take
176 um, so the centre column keeps 545.18 - 2 x 176 = 193.2 um. In each side
region two banks form a row flush with the north edge of the core and two a
row flush with the south edge. The two 46.8 um rows leave a band of
136.35 - 93.6 = 42.75 um between them for the 206-bit lane output bus and the
377-bit readout bus of each side, which also use M6 over the macros (M1 to M4
are blocked there). A channel offers 20 x 46.8 = 936 um^2 for the bank's
logic, which includes its 16 multipliers.

The 256 read-data pins of a bank macro take every M4 track over the lowest
12.3 um of its pin edge. In the north row that span faces the channel
mouth, so a soft keep-out 3 um wide beside the halo of each north-row bank
macro, from 4 um below the macro to 13 um above its lower edge, leaves room
for the read data to turn into the band (Run r10, section 2).

The farthest bank channel is about 230 um from the middle of the core, which
one buffered cycle crosses. The multipliers sit in the banks because the
first placement, with 16 products per lane on the crossbar and all eight read
registers running to the readout, overflowed global routing in the band
(STAYLA-DSL Design Review, row A1).

6.3 Pins
--------

Pins are placed by interface on the edges listed below. The north and south
pins lie over the centre column and the west pins in the band, each 2 um
clear of the bank macros.

==============================================  ======  ======  ===================
Interface                                       Edge    Pins    Length (um)
==============================================  ======  ======  ===================
Pixel stream                                    north   179     190.5
BEV stream                                      south   140     190.5
Clocks, resets, register port and scan          west    116     39.0
==============================================  ======  ======  ===================

The west pins have an average pitch of 0.34 um. The 85 ``clk_reg``
registers sit in the centre column (x 201 to 271 um on the layout of run
r10), and their tree reaches them from the west pin.

6.4 Layers and power
--------------------

Signals use M1 to M7. The power grid uses M1 and M2 rails, M5 and M6 straps
and an M8 and M9 mesh whose M9 straps are the supply pins of the block. Static
IR drop must stay within 3% of the supply on each rail (19 mV at 0.63 V). The
IR analysis takes 4 mW for each active 64x256 macro and 1.5 mW for each
256x32 macro, 70 mW in all, and the cell power from the workload run on the
routed netlist.

6.5 RTL freeze
--------------

RTL freeze is declared on the RTL of commit 23704ee. From the freeze on:

- the die (549.504 x 140.670 um) and core (545.184 x 136.350 um at 2.16 um
  from each edge) are fixed in the layout settings, and the pin edges and
  regions of sections 6.2 and 6.3 stay as they are;
- the port list of the interface specification is fixed;
- an RTL change is made only for a functional fault or a sign-off miss that
  no constraint or layout step can close. Its commit message names the fault
  or miss, and the change is recorded in the STAYLA-DSL Design Review with
  its reason before the layout is rerun.

The one RTL change since the freeze, in commit 05b7e1d, removes the register
copies of the bank phase, the bank weight and the scheduler state (section
7.3). It is recorded as change A2 in the STAYLA-DSL Design Review. Ports,
die, core and pins are unchanged.


7 Budgets
=========

7.1 Cycle time
--------------

The cycle budget for a register-to-register path in ``clk_core`` is derived
below.

============================================================  ============
Item                                                          ps
============================================================  ============
Period                                                        677.9
Setup uncertainty                                             -20.0
After uncertainty                                             657.9
5% OCV on the data path (657.9 / 1.05)                        626.6
Reserved for OCV on uncommon clock branches and skew          -65
Left for clock-to-output, logic, wire and setup               about 560
============================================================  ============

At LVT and SS a 16 x 16 multiply needs two stages, and so does the 8 x 9
splat product. The bank splits it after the carry-save reduction, with the
one 16-bit carry-propagate add in the second stage, and one weight register
drives all 16 channels (section 3.3). The forward select loads the read
register in the read stage, so the add stage holds only the 22-bit
saturating adds and the 24-bit weight add. The planning estimates for the
other tight single-cycle paths were about 240 ps for an SRAM read into the
read register with derate and about 300 ps for a 200 um crossbar hop.

Placed and routed timing replaces these estimates. In the placed trial of
commit c117790 the placed WNS was -13.7 ps, against -49.3 ps in Run r04,
whose worst paths lay in the bank's first multiply stage. The flow's routed timing in
Run r04 met setup with +8.8 ps of worst slack, so the bank add stage has
positive routed slack.

7.2 Cells and thresholds
------------------------

The planned count was about 85,000 cells at ``LANES`` = 4. The ceiling on
the synthesized netlist is 170,000 cells, twice the estimate, because
synthesis settings alone move the count by half. A one-level sign-off run is
known to fit the build machine only up to about 110,000 synthesized cells.
``LANES`` stays at the value from 2 to 5 nearest 85,000 that still meets the
throughput, which is 4.

The first synthesis gave 119,935 cells, the multipliers in the banks raised
the count to 127,804 (Run r03, section 1), and the frozen RTL gave 127,854.
Without the register copies (commit 05b7e1d) synthesis gives 129,676 cells,
27,615 of them registers, the count of the build without copies in Run r09
(section 3). The revision field and the kept overflow nets of release 1.2
(section 9.4) change synthesis to 128,834 cells with the same 27,615
registers. The count is under the ceiling but above the machine limit, and
this miss is open. SLVT cells are limited to 35% of all cells, and LVT is free.

7.3 Known risks
---------------

The mean, inverse sigma and features are broadcast along the 4:1 length to
lanes spread across it, the crossbar spans every bank, and the fixed latency
leaves four cycles for wire stages. One phase register drives every bank,
one weight register in each bank drives its 16 channels, and the group
decision reads the scheduler's ``cur_valid`` and ``wait_valid`` directly.
Earlier RTL held register copies of all three, which Run r06 judged on
placed timing. Run r09 judged them on routed timing and found that none
gains slack on a path that needs it (Run r09, section 4), so the copies were
removed. Without them the worst routed setup slack at SS through each
register is +69.4 ps for the phase, +45.7 ps for the worst weight bit,
and for the scheduler +111.0 ps (``cur_valid``) and +104.6 ps
(``wait_valid``), all above the 33.9 ps margin (Run r09, sections 1 and 2).
On the layout of the RTL without copies (run r10) these figures are +102.0,
+51.7, +78.3 and +108.6 ps (Run r09, section 6). The issue valid and the broadcast operands keep one register
each, because their placed slack is positive (Run r06, section 3). Two
margins are thin: routing in the band and at the north-row channel mouths,
where global route leaves 21 gcell edges one track over its adjusted
capacity on the frozen outline (Run r10, section 2), and SRAM input hold at
FF with the early clock tap.


8 Verification
==============

The testbench drives the ports from the reference model's cases and checks
every BEV beat bit for bit, the cycle of the first beat after TLAST and every
register access. The runs are listed below.

================  ============================================================================
Run               Content
================  ============================================================================
``workload``      conflict-free 16-bin windows, throughput and latency
``contention``    slots of one pixel, of successive pixels and of successive tiles on one bank
``backpressure``  random ``bev_tready``, pixel gaps and register reads in a tile
``extremes``      saturating sums, extreme variances, means, features, pitches and origins
``tlast``         readout start after TLAST, cycle by cycle
``reset_core``    core reset alone, in mid-traffic and in each cycle of an access
``reset_reg``     register reset alone, likewise
``reset_both``    both resets together
``reset_hold``    a register reset in the acknowledge phase, with the request held through it
``reg_late``      register inputs settling 2.5 ns after the edge
``saturation``    STATUS.SATURATED set, cleared and reset, cycle by cycle
================  ============================================================================

The model writes, for every pixel of every case, the slots whose update
clamps a sum. From these and the pixel handshakes the testbench follows
STATUS.SATURATED edge by edge, and it checks every STATUS read of every
run against it, at the access edge where the read was planned and over the
whole access otherwise. The ``saturation`` run clamps channel sums high and
low and the weight sum alone, and plans accesses by the access-edge rule of
the STAYLA-DSL Interface (section 4.4): reads at the set edge S of a tile
with one clamped write and at S+1, clears at S-1, S and S+1, and a read
waiting across a core reset that asserts at the clamped write. With the
reference shifted by one edge, or with the RTL letting a clear win over a
clamp in its cycle, the run fails.

The weight sum clamps alone in two tiles of 4,200 pixels whose 16 slots all
fall in one cell, cell 0 (bank 0) in the first and cell 511 (bank 7) in the
second. STATUS.SATURATED is the OR of the eight banks, so the flag is cleared
between the two tiles. In each tile it must read clear 100 pixels before the
first clamping pixel and set once the tile has been read out. The second tile
was added for a mutant that holds bit 21 of the bank 7 weight sum at 0. It
survived the earlier run, in which no weight sum outside bank 0 reached
2^21, and it now fails the STATUS read after the bank 7 tile. The weight sums
of banks 1 to 6 still never clamp. Each tile runs at 32 cycles a pixel, about
134,000 cycles, so this run is the longest of the testbench.

A reference of each domain's two-flop reset synchronizer marks the edges at
which the domain's logic is in reset, from the third edge after the raw
reset falls to the second edge after it rises. At those edges
``pix_tready``, ``bev_tvalid`` and ``reg_ack`` must be 0, and no pixel or BEV
beat may pass. Pixels taken at the first two edges are discarded, and beats
sent at them are still checked against the model. ``pix_tready`` and
``bev_tvalid`` may change only in the time step of a ``clk_core`` edge, and
``reg_ack`` only in that of a ``clk_reg`` edge. ``reg_ack`` must not rise at
an edge at which ``reg_req`` is low, must be 0 once two edges in a row have
sampled ``reg_req`` low, and must come back after a register reset while an
acknowledged request is still held, with no second acknowledge for it. The
testbench fails when a raw reset changes in the time step of an edge of its
own clock, because the reference then cannot tell the edges apart.

The ``reset_hold`` run holds an acknowledged write through a register reset
of the minimum length, alone and with a core reset, and drops the request
after each release edge from 1 to 10 with the fields of another write on the
pins. The next access, a write or a read, follows once ``reg_ack`` reads 0.
The run checks exactly one acknowledge for it, its data, that the stray
fields were never performed and that the held write was not performed again.
It also raises requests 1 to 7 edges before a register reset and holds them
through it, 20 of 28 of them still in flight when the reset asserts, each of
which must get exactly one acknowledge after release with its own data. A
clear of SATURATED is then acknowledged and held through a register reset in
which a clamp sets the flag, and STATUS must then read 0x00000005. With the
register port and reset synchronizers of release 1.2.1 these parts fail on
the repeated write, the false acknowledges and the lost flag. The
register-port unit testbench runs the same sequences with random clock
phases.

Last, the ``reset_hold`` run abandons an access in a register reset of the
minimum length that asserts 1 to 9 edges after its request, alone and with a
core reset. The request is dropped for edge A1 or A2, and a write or a read
is raised at the next edge at which the requester has seen ``reg_ack`` at 0.
40 of the 72 abandoned accesses are still in flight when the reset asserts.
The next access must get exactly one acknowledge, a read its own data and a
write its place in the register, and the abandoned write may have landed or
not. With the register port of release 1.3 this part fails on lost writes
and on reads that return the abandoned access's data.

The formal check of the register handshake (``make formal-regport``) takes
the RTL of the register port, both reset synchronizers and the access
sequencing of the control registers, with resets of at least four cycles
at any time and clk_core at least as fast as clk_reg. It proves nine
properties without a depth bound: ``reg_ack`` only behind a sampled
request, one acknowledge for each request, an acknowledge only after the
access was performed, no performance after the acknowledge, at most one
performance for each start, a restart only across a register reset, the
request's own fields, and no performance without a request. They are proved
for three requesters that keep the rules of the STAYLA-DSL Interface
(sections 4.1 and 6.3). The first drops a request only after an acknowledge
seen since the last register reset, and the second also after one seen
before it. The third may also abandon an access by dropping its request in a
register reset and raise the next request at once, and for it the ray table
answers within four core edges, as its RTL gives. A held request is
acknowledged within 15 ``clk_reg`` edges when the ray table answers within
four core edges, and 14 edges are refuted. Seven scenarios are reached,
among them an acknowledge kept through a register reset, an access performed
twice across one and the acknowledge of a request raised after an abandoned
access. With the register port of release 1.3 the check fails on an
acknowledge given before the access was performed.

A wider model (``make formal-regport-wide``) fails, and is kept as a listed
miss. With clk_core slower than clk_reg, the done pulse of an access that a
register reset cut short can complete the restarted access before the core
performs it. With a ray-table answer later than four core edges, the done of
an abandoned access can likewise complete the next request before the core
performs it. Both lie outside the design, whose clocks give about seven core
edges in each ``clk_reg`` cycle and whose ray table answers a register access
within four core edges.

The register monitor checks that ``reg_rdata`` changes only at the edge at
which a read is acknowledged. This check was added for a mutant of the
register port that copies the core's read data in every other cycle, which
the earlier checks, reading ``reg_rdata`` only at the acknowledge, did not
catch. With the mutant applied by hand, every run of the testbench fails.

A further bench, ``stayla_dsl_pitch_tb``, offers one TLAST pixel at a
growing delay after the request of a cell pitch write, one ``clk_core`` cycle
a step over 48 steps. Each tile must equal the tile of the old or of the new
pitch alone, and the sweep must give both. The bench was added for a mutant
of the ingress that loads the pitch and origin registers in every cycle
except the pixel's edge E1. That mutant takes the tile range of a pixel from
the pitch held before E2 and the cell shift from the pitch held before E3,
so a write that lands at the pixel's edge E2 mixes the two pitches, which the
STAYLA-DSL Interface (section 5.2) does not allow. No earlier run landed a
write inside a pixel's sample, and the mutant survived them. With the
mutant applied by hand the bench fails at three steps of the sweep, and on
the RTL it passes with 24 tiles at each pitch.

The scan shift test flushes a pattern through each chain on the routed
netlist. It checks each chain's length and connection, but two flops that
trade places within one chain shift the same pattern and pass.


9 Changes after release
=======================

From release 1.2 the layout carries spare cells, a revision field that can be
set in metal and tap points on the bank overflow. A fault found after release
can then be fixed in the metal and via layers alone, with every cell of the
released layout left in its place.

9.1 Spare cells
---------------

Spare cells are placed in groups, and every group holds the kit listed below.
Every spare is an LVT cell (``_ASAP7_75t_L``), because the bank taps need
that speed. With RVT cells an OR of more than two overflow nets into a flop
misses the cycle on the routed timing of release 1.1.

================  =====  ========================================
Cell              Count  Use in a change
================  =====  ========================================
``INVx2``         2      control logic
``BUFx4f``        2      buffer for a long net
``NAND2x1``       2      control logic
``NOR2x1``        2      control logic
``AND2x2``        2      control logic, AND trees
``OR2x2``         2      control logic, OR trees
``AO22x1``        1      select between two values
``OA21x2``        1      control logic
``XOR2x1``        1      compare, parity
``AND4x1``        1      AND trees
``OR4x1``         2      OR trees
``OR5x1``         1      OR trees
``SDFHx1``        3      registers on ``clk_core``, in the scan chains
``TIEHIx1``       1      constant 1 for a changed constant
14 kinds          23
================  =====  ========================================

Every data input of a spare is tied low through a ``TIELOx1`` cell of its
group, with at most 24 pins on one tie cell, and every output that the scan
chains do not use is left open. A group therefore holds 26 cells with its
three tie cells. The gates and tie cells are dont_touch, so repair after
placement leaves them as they are. The flops become dont_touch once the
clock tree is built (section 9.3).

Each bank gets four groups (section 9.2), the csr region two, and every
other region one group for every 2,500 of its placed cells, rounded to the
nearest whole number and at least one. The spares add about 1.2% to the
placed cells. The count of the built layout, and the leakage that the
spares add, are given in the run record of release 1.2.

Spare objects are named as listed below. ``<region>`` is a region of section
9.2, ``<group>`` counts the groups of a region from 0, ``<kind>`` is the cell
name in lower case without its library suffix, and ``<n>`` counts the spares,
and separately the tie cells, of a group from 0.

==============  ========================================
Object          Name
==============  ========================================
Spare cell      ``spare_<region>_<group>_<kind>_<n>``
Tie cell        ``spare_<region>_<group>_tie_<n>``
Tie net         ``spare_<region>_<group>_low_<n>``
==============  ========================================

For example, ``spare_csr_0_tiehix1_22`` is the spare ``TIEHIx1`` of the first
csr group. The one prefix ``spare_`` lets a change find every spare by
query (section 9.5).

9.2 Placement and reach
-----------------------

The groups are placed after global placement. Each placed cell is matched by
its instance name to the first region of the table below whose prefix it
starts with, so the cells of a bank count for the bank and not for the
crossbar.

=========================  ====================================================
Region                     Instance prefixes
=========================  ====================================================
``bank0`` to ``bank7``     ``u_xbar.bank_slice[k].`` for bank k
``crossbar``               ``u_xbar.``
``lanes``                  ``u_lanes.`` (lanes and weight pipelines)
``scheduler``              ``u_bin_sched.``
``ingress``                ``u_ingress.``, ``u_ray_table.``
``readout``                ``u_readout.``
``csr``                    ``u_csr.``, ``u_reg_port.``, ``u_core_reset.``,
                           ``u_reg_reset.``
=========================  ====================================================

The positions of a region's cells are read from the placed database, and its
groups sit at the median points of an equal-count grid over them. The cells
are split into columns of equal count across the x axis, as many as the
aspect of the region and the group count call for, and each column into rows
of equal count. Because the rows are rounded up, a region can receive a few
groups more than the count of section 9.1. A bank's four groups sit instead
at the median driver of each quarter of its channel ``overflow`` nets
(channels 0 to 3, 4 to 7, 8 to 11 and 12 to 15), the taps of section 9.4.
Every spare of a group is put at the group's point, and detailed placement
legalizes them around it.

Every register must lie within 70 um, measured along x plus y (about 50 um
in a straight line), of a spare of each of the 14 kinds, and every bank
``overflow`` or ``weight_overflow`` driver within 50 um of an ``OR4x1``, an
``AND2x2`` and an ``SDFHx1``. Every group must hold all 14 kinds, and every
spare must still be an LVT cell in the final layout. The reach check
(``make spare-reach-check``) measures this on the routed layout and fails on
a register or a tap beyond its bound, a group short of a kind or a spare of
another threshold. A spare is connected only into paths with at least 30 ps
of setup slack at SS, and the change is timed on its routed layout. A bank
group sits at the median of its quarter's drivers, which lie up to about
50 um apart once the repairs have moved them, so a tap may need a spare
buffer of its group to keep its load off the add stage.

9.3 Spare flops
---------------

The spare flops are ``SDFHx1`` scan flops. Their clock pins are joined to
the ``clk_core`` root net before the tree is built, so they are leaves of
the ungated branch, balanced with every other sink within the skew bound of
section 4.5. Their scan enable is the swapped flops' ``scan_en`` net. The
chains of section 4.4 are stitched before the spares exist, and each spare
flop is then put into the chain link after the nearest flop of a
``clk_core`` chain. The chains take as even a share as the count allows,
the first ones one spare more when the count does not divide, so every
spare flop is a stage of a chain and the chains stay balanced. The group
count follows each unit's placement, because a unit's groups fill a grid of
columns and rows over its cells. The flops
are left free while the tree is built, because the tree builder stops on a
sink that is dont_touch, and become dont_touch after it, so that the later
repairs keep their LVT cell. A spare flop put to use keeps its place in its
chain and is scanned like any other register. The spare flops have no reset
pin, and a change builds a synchronous reset from gates as the RTL does.

9.4 Revision field and overflow taps
------------------------------------

The low byte of ID (STAYLA-DSL Interface, section 4.3) is the revision, 0x01
in release 1.2, 0x02 in release 1.2.1, 0x03 in release 1.3 and 0x04 in
release 1.3.1. It comes from eight ``dsl_revision_bit`` modules in
``dsl_revision`` (instance ``u_csr.u_revision``). Synthesis keeps each bit as a module of its own,
holding one tie cell whose net feeds the read multiplexer through a buffer
that synthesis puts at the kept port. The placer puts the bits beside their
load at the read multiplexer. The cells of the field in release 1.3.1, and the
tie cell that each bit takes for another revision, are listed below.

========  =====  ============  ===================================================
Bit       Value  Tie cell      Tie cell for the other value
========  =====  ============  ===================================================
ID[1:0]   0      ``TIELOx1``   the ``TIEHIx1`` of bit 2 or the spare
                               ``TIEHIx1`` of a csr group
ID[2]     1      ``TIEHIx1``   the ``TIELOx1`` of any other bit
ID[7:3]   0      ``TIELOx1``   the ``TIEHIx1`` of bit 2 or the spare
                               ``TIEHIx1`` of a csr group
========  =====  ============  ===================================================

The cells and nets of the field are kept (dont_touch) from the floorplan
on. Without that, buffer removal drops each buffer and tie repair then gives
every read pin of the bit a tie cell of its own. The revision
check (``make revision-check``) holds the final layout to one tie cell a
bit whose net reaches the bit's buffer alone, with the RTL's value.

A change in metal sets another revision by connecting the input of a bit's
buffer to such a tie cell. Bits 31:8 of ID stay constants folded into the
read multiplexer and cannot be changed in metal.

Synthesis keeps the ``overflow`` net of each channel's saturating add and
the ``weight_overflow`` net of each bank (section 2.7) as dont_touch nets,
each with a driver of its own. They are the tap points of a change that
reports saturation, and the bank groups hold the OR cells for them
(section 9.1).

9.5 Metal-only change
---------------------

A metal-only change is an ECO as the STAYLA-DSL Requirements describe it
(Verification and sign-off). The RTL and scripts of the base stay as they
are, so make rebuilds the base database. The base of release 1.2 is rebuilt
by make from the committed files at the release commit, synthesis through
the final layout, and its GDS checksum must equal that of release 1.2. The
views carry the commit's time in their date fields, so two builds of one
commit give the same bytes.

The change itself lives in ``eco/``. Its RTL and test changes are patches
that make applies to a copy, and its script runs on the base database in
these steps:

1. The changed netlist is made from the base netlist. For each new gate or
   register of the patched RTL, the script queries the spare groups and takes
   the free spare of the needed kind nearest to the centroid of the cells
   that it joins. No cell is added, removed or moved. A net that runs further
   than 70 um gets spare buffers at steps of at most 70 um, the first in the
   driver's own group.
2. Global routing is opened in incremental mode, the new connections are
   made, the wires of every touched net are removed, and incremental global
   routing is closed.
3. Detailed routing completes the touched nets.
4. The routed layout is extracted and timed at SS and FF as the base is.

The change has its own sign-off configuration with the same limits, its own
targets and a frozen table, which compares its final layout with the base
database and holds the items listed below. Only the metal and via layers may
differ, and V0, the layers above the signal routing (M7) and the pad layer
not even those. The spares are base cells that keep their places, so no
object is excepted.

============  ======================================================
Item          Held against the base
============  ======================================================
base_layers   the same cells in the same places, fill included
pins          pin shapes
pin_order     edge and order of the pins
outline       die and core
============  ======================================================

The changed netlist must be proved equal to the patched RTL by sign-off and
by the equivalence check.

Release 1.2.1 is the first such change. It adds STATUS.SATURATED with the
clamp registers of section 3.4 and sets the revision to 0x02. Its patches,
make targets and sign-off configuration are kept in ``eco/saturation`` and
described in the STAYLA-DSL Release 1.2.1 Change notes. Release 1.3 is a
new layout from RTL that holds the function of release 1.2.1 and changes
the register port and the reset synchronizers, so the change of release
1.2.1 is no longer built. It runs at the commit that the README names.
Release 1.3.1 is again a new layout from RTL, with the register port
mended after an access abandoned in a register reset.
