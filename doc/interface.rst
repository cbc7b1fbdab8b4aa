======================
STAYLA-DSL Interface
======================

1 Ports
=======

STAYLA-DSL has a pixel stream in, a BEV stream out, a register port on its own
clock, and scan. Every output comes straight from a flop. ``pix_tready``,
``bev_tvalid`` and ``reg_ack`` are also ANDed with the synchronized reset of
their own domain, so they fall as soon as that reset asserts. The ports are
listed below.

=================  =====  =====  ==============  ==================================================
Port               Dir    Width  Clock           Function
=================  =====  =====  ==============  ==================================================
``clk_core``       in     1                      core clock, 677.9 ps
``rst_core_n``     in     1      async           core reset, active low
``clk_reg``        in     1                      register port clock, 5 ns
``rst_reg_n``      in     1      async           register port reset, active low
``pix_tvalid``     in     1      ``clk_core``    pixel valid
``pix_tready``     out    1      ``clk_core``    pixel ready
``pix_tdata``      in     176    ``clk_core``    pixel word (section 2.2)
``pix_tlast``      in     1      ``clk_core``    last pixel of the tile
``bev_tvalid``     out    1      ``clk_core``    BEV beat valid
``bev_tready``     in     1      ``clk_core``    BEV beat ready
``bev_tdata``      out    128    ``clk_core``    16 INT8 channel values (section 3)
``bev_tuser``      out    9      ``clk_core``    cell index, 0 to 511
``bev_tlast``      out    1      ``clk_core``    last cell of the tile (cell 511)
``reg_req``        in     1      ``clk_reg``     register request
``reg_write``      in     1      ``clk_reg``     1 for a write, 0 for a read
``reg_addr``       in     12     ``clk_reg``     word address
``reg_wdata``      in     32     ``clk_reg``     write data
``reg_ack``        out    1      ``clk_reg``     access done
``reg_rdata``      out    32     ``clk_reg``     read data of the last read
``scan_en``        in     1                      scan shift enable
``scan_in``        in     16                     scan chain inputs
``scan_out``       out    16                     scan chain outputs
=================  =====  =====  ==============  ==================================================

The input and output budgets of each interface are given below, as a part of
the clock period outside the block.

==================  ==========  ===============
Interface           Edge        Budget
==================  ==========  ===============
Pixel stream        north       270 ps
BEV stream          south       305 ps
Register port       west        2.5 ns
==================  ==========  ===============

``scan_out`` is 0 in the RTL and carries the chains after layout. Chain 15
holds the ``clk_reg`` flops and chains 0 to 14 the ``clk_core`` flops.


2 Pixel stream
==============

2.1 Transfers
-------------

The pixel stream is an AXI4-Stream subordinate. A pixel is taken at every
rising edge of ``clk_core`` at which ``pix_tvalid`` and ``pix_tready`` are
both 1. ``pix_tready`` is 1 only in even cycles of the block's phase, so a
pixel is never taken in two consecutive cycles, and at full rate the block
takes one pixel every 4 cycles (STAYLA-DSL Specification, section 1.3). The
source may hold ``pix_tvalid`` at 1 and wait for ``pix_tready``.

A tile ends with the pixel that has ``pix_tlast`` = 1. ``pix_tready`` is 0
from that handshake until the tile has been read out and the banks cleared,
and without contention or back-pressure it is next 1 at edge E538 counted from
the TLAST handshake. Edges are counted as in the STAYLA-DSL Specification,
section 3.1, and the readout timing is given in its section 3.5. A tile may
hold any number of pixels from one on.

2.2 Pixel word
--------------

The pixel word is laid out as shown below.

=============  ==========================================================
Bits           Field
=============  ==========================================================
[8i+7:8i]      feature i, signed INT8, i = 0 to 15
[143:128]      depth mean, UQ8.8 m
[159:144]      depth variance, UQ8.8 m^2
[161:160]      camera ID, 0 to 3
[171:162]      ray column, 0 to 1023
[175:172]      reserved, ignored
=============  ==========================================================


3 BEV stream
============

The BEV stream is an AXI4-Stream manager. Each tile gives 512 beats, one a
cell, in increasing cell order. ``bev_tuser`` carries the cell index
(``32 * row + column`` of the 32 x 16 tile), ``bev_tlast`` is 1 on cell 511,
and ``bev_tdata`` carries output channel i at bits [8i+7:8i] as signed INT8.
A cell with a zero weight sum reads out as zeros.

Without back-pressure the first beat is valid at edge E44 after the TLAST
handshake and one beat follows at every edge, up to cell 511 at E555. A beat
waits with its data stable for as long as ``bev_tready`` is 0. Back-pressure
stops the bank reads once the output FIFO is full, but never the dividers,
and delays the last bank clear and the return of ``pix_tready`` by the same
number of cycles. Beats are
never reordered or dropped outside a core reset.


4 Register port
===============

4.1 Handshake
-------------

The register port uses a four-phase handshake in ``clk_reg``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and,
   for a write, ``reg_wdata``. These may settle up to 2.5 ns after a
   ``clk_reg`` edge, and they must stay stable while ``reg_req`` is 1.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the same edge. It then holds until the edge
   at which the next read is acknowledged, and writes leave it unchanged.
   From the assertion of ``rst_reg_n`` it is undefined until a read is
   acknowledged.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack`` at the edge after it samples ``reg_req`` low.

``reg_ack`` stays 1 until ``reg_req`` falls, whatever happens in the core.
A new request may be raised once ``reg_ack`` has fallen. The block starts it
only when the previous access has closed on both sides, so a request raised
early waits and is never merged with the previous one. Accesses are performed
one at a time in the order of their requests. An access is acknowledged about
6 ``clk_reg`` cycles after ``reg_req`` rises. The count varies by a cycle with
the phase of the two clocks, so a requester must wait for ``reg_ack``.

4.2 Crossing
------------

All register inputs are registered in ``clk_reg`` first. When a new request
starts, the write flag, address and data are loaded into held registers, and
an internal request rises one cycle later and crosses into ``clk_core``
through a two-flop synchronizer. The core samples the held fields behind the
synchronized request, performs the access and raises a done level, with read
data held stable while done is 1. Done returns through a two-flop
synchronizer, ``reg_rdata`` is captured in ``clk_reg`` behind it and
``reg_ack`` rises, and the internal request falls at the same edge. The core
drops done when it sees the request fall. The held registers have no reset
and load only when a new request starts.

4.3 Register map
----------------

``reg_addr`` is a word address. The register map of release 1.2.1 is given
below. STATUS and the configuration registers (0x002 to 0x007) are in
``clk_core`` and are reset by the core reset, not by the register reset. The
ray table keeps its contents through every reset, and its contents after
power-up are undefined until written.

=============  ===============  ======  ============  ==================================
Address        Name             Access  Reset value   Content
=============  ===============  ======  ============  ==================================
0x000          ID               RO      0x44534C02    block identifier and revision
0x001          STATUS           RO/W1C  0x00000000    bank, readout and saturation state
0x002          CELL_PITCH       RW      0x00000008    cell pitch shift
0x003          TILE_ORIGIN      RW      0x00000000    tile origin (x, y)
0x004-0x007    CAM_ORIGIN0-3    RW      0x00000000    camera origins (x, y)
0x400-0x7FF    RAY0-1023        RW      none          ray directions (dx, dy)
other          reserved         RO      0x00000000    writes ignored
=============  ===============  ======  ============  ==================================

Every access is acknowledged, including writes to read-only and reserved
addresses, which change nothing. A write to STATUS acts only through bit 2,
and every other bit of the write data is ignored. Release 1.2 differs in two
fields. Its ID reads 0x44534C01, and its STATUS has no SATURATED bit, so
bit 2 reads 0 and a write of STATUS changes nothing. The fields of release
1.2.1 are listed below.

=============  ========  ========================================================
Register       Bits      Field
=============  ========  ========================================================
ID             [31:8]    block code, 0x44534C
ID             [7:0]     revision, set in the metal layers: 0x02 from
                         release 1.2.1, 0x01 in release 1.2
STATUS         [0]       READY: 1 when the bank clear after a core reset is done
STATUS         [1]       READOUT: 1 while a tile is being read out
STATUS         [2]       SATURATED (release 1.2.1): 1 once an update has
                         clamped a sum since the flag was last cleared,
                         write 1 to clear
STATUS         [31:3]    read 0
CELL_PITCH     [3:0]     s, cell pitch 2^s / 256 m (8 gives 1 m)
CELL_PITCH     [31:4]    read 0, ignored on write
TILE_ORIGIN    [15:0]    x of cell (0, 0) corner, signed Q8.8 m
TILE_ORIGIN    [31:16]   y of cell (0, 0) corner, signed Q8.8 m
CAM_ORIGINn    [15:0]    x of camera n, signed Q8.8 m
CAM_ORIGINn    [31:16]   y of camera n, signed Q8.8 m
RAYc           [15:0]    dx of column c, signed Q2.14
RAYc           [31:16]   dy of column c, signed Q2.14
=============  ========  ========================================================

Column c of the ray table is stored in macro c[9:8] at address c[7:0].

4.4 Access edge
---------------

An access to an address below 0x400 is performed at one ``clk_core`` edge,
its access edge A. A read returns the register as it stands in the cycle
before A, and a write takes effect at A. When ``reg_req`` rises while the
port is idle (the previous access acknowledged and ``reg_req`` low for at
least 4 ``clk_reg`` cycles), the request crosses at the third rising
``clk_reg`` edge after the rise, and A is the fourth ``clk_core`` edge after
that crossing edge. This count takes each synchronizer as two ideal flops. In
silicon a synchronizer can add one cycle of its clock, so A can come one
``clk_core`` edge later.

A request that is pending while the core is in reset is performed at edge
R4, the first access edge after release (section 6.2).


5 Shared resources and ordering
===============================

5.1 Ray table
-------------

The ingress and the register port share the ray table. The ingress reads it
only at odd edges (E1 of each pixel), and register accesses use even edges, so
neither blocks the other and a register access waits at most 2 ``clk_core``
cycles. A pixel reads its column at its edge E1. A register write that the
SRAM takes at E0 or earlier is used by that pixel, and one taken at E2 or later
is not. The two halves (dx, dy) are one 32-bit word and change together.

Seen from the ports, a pixel whose handshake follows the ``reg_ack`` of a ray
write uses the new direction, a pixel taken before that write's ``reg_req``
rose uses the old one, and a pixel taken in between uses either the old or the
new direction, never a mix.

5.2 Configuration during a tile
-------------------------------

Configuration is sampled per pixel, not per tile. Each pixel registers the
pitch, the tile origin and its camera's origin at its edge E1, so it uses the
values held in the cycle before E1 (loaded at E0 or earlier). Each register
changes atomically, with x and y together. Accesses are performed in request
order, so every pixel sees the configuration after some prefix of the writes.
From the ports, pixels taken after a write's ``reg_ack`` use the new value,
pixels taken before its ``reg_req`` rose use the old one, and pixels in
between use either. A write during a tile changes the mapping of the later
pixels of the same tile, and the block does not hold it back to the tile
boundary.

5.3 Banks
---------

Slots of one pixel, or of successive pixels, that meet on one bank in one
window are separated by the scheduler (STAYLA-DSL Specification, section 3.2).
Contention never reorders or drops updates. Updates to one cell are applied in
stream order (pixel order, then increasing slot), so the BEV output equals the
reference model's bit for bit whatever the contention. Contention only delays
the pixel stream, through ``pix_tready``, and the readout starts a fixed count
after the bank write of slot 15 of the TLAST pixel, so every update of the
tile is in the banks before the first read.

5.4 Readout and the next tile
-----------------------------

The readout reads and clears every cell while ``pix_tready`` is 0, so the
pixels of the next tile never meet the readout in a bank. The first update of
the next tile always starts from zero, because a clear also cancels the bank's
forwarding of the previous update.

5.5 Register access during readout and clear
--------------------------------------------

Register accesses proceed during readout and during the bank clear after a
core reset. STATUS.READOUT and STATUS.READY show these states. A
configuration write during readout takes effect for the pixels of the next
tile.

5.6 Saturation flag
-------------------

Release 1.2.1 adds the saturation flag. An update clamps when its true
channel sum lies outside -2^21 to 2^21 - 1 or its true weight sum exceeds
2^24 - 1 (STAYLA-DSL Specification, section 2.7). A sum that reaches a limit
exactly does not clamp. The first clamp sets STATUS.SATURATED, and the flag
then stays 1 until it is cleared. It is cleared by a write with bit 2 set to
1 and by a core reset. A write with bit 2 at 0 leaves it unchanged.

The flag loads one edge after the SRAM write of the clamped update. Without
contention this is edge E23 after the pixel handshake when one of slots 0
to 7 clamps and E25 when only slots 8 to 15 clamp (section 3.1 of the
specification gives the edges). A read with access edge A therefore returns
1 when A is E24 or later, and the value before the clamp when A is E23 or
earlier. Under contention the set edge moves with the bank write.

A clear takes effect at its access edge. When a clamp sets the flag at the
same edge, the clamp wins and the flag stays 1, so no clamp is ever lost.
A clear at an earlier edge leaves the flag to be set by the clamp, and a
clear at a later edge leaves it 0 until the next clamp.


6 Resets
========

6.1 Both resets
---------------

Each reset is active low, asserts asynchronously and is released through a
two-flop synchronizer in its own clock, which releases at the second edge
after the raw reset rises. Each must be held low for at least 4 cycles of its
own clock (2.7 ns for ``rst_core_n``, 20 ns for ``rst_reg_n``). The
synchronized reset follows the raw reset at once, and every control flop of
the domain takes it synchronously at one edge. No state has to be flushed
through a pipeline, because valid bits, counters and handshake flags are
reset directly and datapath registers need no reset. From release 1.2.1 the
exceptions are the two clamp registers of each bank that feed
STATUS.SATURATED, which have no reset and are flushed instead. A clamp caught
at the first edge in reset leaves them after the third, so the core reset
must give at least three edges in reset. The synchronizer holds the reset for
two more edges after the raw reset rises, so a 4-cycle reset gives every
control flop at least five edges in reset while its clock runs, which covers
the flush. Neither reset has to be seen by the other domain, because the
handshake of section 4 recovers from either side on its own.

6.2 Core reset alone
--------------------

A core reset stops the pixel stream, the pipeline and the readout at once.
``pix_tready`` and ``bev_tvalid`` fall as it asserts, so a pixel offered in
that cycle is not taken, and a BEV beat that has not been accepted is
withdrawn and not sent again. Pixels in the pipeline and a tile in readout are
discarded. The configuration registers and STATUS.SATURATED return to their
reset values, a clamp of an update in flight is discarded with it, and the
ray table keeps its contents.

After release (edge R2, where R1 is the first ``clk_core`` edge after
``rst_core_n`` rises) the block writes zero to all 512 cells in 64 cycles,
sets STATUS.READY and raises ``pix_tready``, first at edge R69. The first
pixel after the reset can be taken at that edge.

The register side sees only a delay. A request that has not been performed
when the core reset asserts waits and is performed after release. The core's
done level is not cleared by the core reset but falls only when the request
falls, so an access performed before the reset is acknowledged once and never
repeated. ``reg_ack`` is held until ``reg_req`` falls, and the next request
starts only when the synchronized done is low, so a core reset in the
acknowledge phase can give no false acknowledge. A configuration write
performed before the reset asserts is replaced by the reset value, so the
configuration must be written after a core reset. A ray-table write that had
reached the SRAM when the reset asserted may be written once more after
release with the same data, which leaves the same contents. Register accesses
are performed during the bank clear, and the configuration written then is
used by the first pixel.

6.3 Register reset alone
------------------------

A register reset drops ``reg_ack`` as it asserts, and the internal request
and the handshake flags at the next ``clk_reg`` edge. No acknowledge follows
for the access in flight. The held write flag, address and data have no reset and load only when
a new request starts, so the core, which may still be sampling them, sees the
fields of that access and never a changed address. An access in flight is
therefore performed at most once, with its own address and data, and the
requester repeats it if it needs it.

The core keeps running and keeps its configuration. If the core was holding
done, it drops it when it sees the request fall. After release the block
starts a new request only when the synchronized done is low, so it gives no
acknowledge that belongs to the earlier access. A request that is 1 when the
reset releases is taken as a new request and performed once, so an access
whose ``reg_req`` is held through the reset can be performed twice. No access
of release 1.2 has a side effect, so the second leaves the same state. From
release 1.2.1 the only access with a side effect is a write of STATUS with bit
2 set. Performed twice, it clears the flag twice, and a clamp that sets the
flag between the two is cleared by the second. Software that must not miss a
clamp reads STATUS again after the register reset.

6.4 Both resets together
------------------------

With both resets asserted, each domain behaves as in sections 6.2 and 6.3, in
either order of assertion and release. The access in flight is performed at
most once and is not acknowledged, the configuration registers return to
their reset values and the ray table keeps its contents. The first register
access after both releases completes normally. If it reaches the core before
the bank clear ends, it is performed during the clear.
