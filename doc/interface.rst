======================
STAYLA-DSL Interface
======================

1 Ports
=======

STAYLA-DSL has a pixel stream in, a BEV stream out, a register port on its own
clock, and scan. Every output comes straight from a flop. ``pix_tready``,
``bev_tvalid`` and ``reg_ack`` are also ANDed with the synchronized reset of
their own domain, which is itself a flop in that domain's clock, so every
output changes only after a rising edge of its clock and within the budget
below, at a reset too (section 6.1). The ports are listed below.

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

``pix_tready`` is 1 at an even edge when STATUS.READY is 1, no tile is being
read out, no TLAST pixel has been taken since the last readout, no pixel was
taken at the even edge before, and at most two pixels were outstanding
two edges earlier. A pixel is outstanding from its handshake up to and
including the edge at which its last group is issued to the lanes. The pixel
register, the scheduler's waiting entry and the pixel being issued hold up
to three pixels, so a pixel can be taken before the scheduler is free of the
previous one, at ``LANES`` = 2 and behind a bank conflict.

A tile ends with the pixel that has ``pix_tlast`` = 1. ``pix_tready`` is 0
from that handshake until the tile has been read out and the banks cleared,
and without contention or back-pressure it is next 1 at edge E538 counted from
the TLAST handshake. Edges are counted as in the STAYLA-DSL Specification,
section 3.1, and the readout timing is given in its section 3.5. These edges
and those of section 3 hold at ``LANES`` = 4, and the specification's section
3.1 gives how they move at other lane counts. A tile may hold any number of
pixels from one on.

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
stops the bank reads once the output FIFO is full, but never the dividers.
At full rate the FIFO is already full when the first beat is offered, so it
absorbs no back-pressure. A stall of S cycles from the first beat on delays
the last bank clear and the return of ``pix_tready`` by S rounded up to an
even number of cycles, because cell pairs are read only at odd edges. Beats
are never reordered or dropped outside a core reset.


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
4. The block drops ``reg_ack`` at the edge at which it samples ``reg_req``
   low.

``reg_ack`` stays 1 until ``reg_req`` falls, whatever happens in the core.
A new request may be raised once ``reg_ack`` has fallen. The block starts it
only when the previous access has closed on both sides, so a request raised
early waits and is never merged with the previous one. The block sets and
keeps its acknowledge only while it samples ``reg_req`` at 1, so ``reg_ack``
rises only for a request that is 1 at that edge and falls in the cycle after
``reg_req`` falls. Every request gets exactly one acknowledge, its own. This
also holds across a register reset, which interrupts ``reg_ack`` as section
6.3 gives. Accesses are performed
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
drops done whenever it sees the request low. The held registers have no reset
and load only when a new request starts.

4.3 Register map
----------------

``reg_addr`` is a word address. The register map of release 1.3.1 is given
below. STATUS and the configuration registers (0x002 to 0x007) are in
``clk_core`` and are reset by the core reset, not by the register reset. The
ray table keeps its contents through every reset, and its contents after
power-up are undefined until written.

=============  ===============  ======  ============  ==================================
Address        Name             Access  Reset value   Content
=============  ===============  ======  ============  ==================================
0x000          ID               RO      0x44534C04    block identifier and revision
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
bit 2 reads 0 and a write of STATUS changes nothing. Releases 1.2.1 and 1.3
have the fields of release 1.3.1 with ID 0x44534C02 and 0x44534C03. The
fields are listed below.

=============  ========  ========================================================
Register       Bits      Field
=============  ========  ========================================================
ID             [31:8]    block code, 0x44534C
ID             [7:0]     revision, set in the metal layers: 0x04 in
                         release 1.3.1, 0x03 in 1.3, 0x02 in 1.2.1,
                         0x01 in 1.2
STATUS         [0]       READY: 1 when the bank clear after a core reset is done
STATUS         [1]       READOUT: 1 while a tile is being read out
STATUS         [2]       SATURATED (from release 1.2.1): 1 once an update has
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

READY loads 1 at edge R66 after a core reset (section 6.2), so a read with
access edge R66 returns 0 and one at R67 returns 1. READOUT loads 1 thirteen
edges after the group holding slot 15 of the TLAST pixel is issued to the
lanes (E21 after the TLAST handshake without contention at ``LANES`` = 4). It
loads 0 at the last bank clear (E536 without contention or back-pressure), so
it is already 0 while the last beats leave (up to E555). Under contention and
back-pressure the fall moves with the last clear.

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

The saturation flag was added in release 1.2.1. An update clamps when its true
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

A clear takes effect at its access edge. A clamp that sets the flag at that
same edge wins and is kept, and a clamp at a later edge sets the flag again.
A clamp at an earlier edge is cleared with it, including one that came
between the clear's request and its acknowledge, so software that must
count every clamp reads STATUS before it clears the flag.


6 Resets
========

6.1 Both resets
---------------

Each reset is active low and may fall and rise at any time. It passes a
two-flop synchronizer in its own clock, with no asynchronous clear, so the
synchronized reset changes only after a clock edge. Counting A1 as the first
edge of the domain's clock after the raw reset falls, the synchronized reset
falls after edge A2, and every control flop of the domain takes it from edge
A3. Counting R1 as the first edge after the raw reset rises, the synchronized
reset rises after edge R2, which is the last edge in reset. A synchronizer
can take one edge more at either end. Each reset must be held low for at
least 4 cycles of its own clock (2.7 ns for ``rst_core_n``, 20 ns for
``rst_reg_n``) while that clock runs, which gives every control flop at least
three edges in reset.

No state has to be flushed through a pipeline, because valid bits, counters
and handshake flags are reset directly and datapath registers need no reset.
The exceptions are the two clamp registers of each bank that feed
STATUS.SATURATED, which have no reset and are flushed instead. A clamp caught
at the first edge in reset leaves them after the third, which the minimum
reset covers.

``pix_tready``, ``bev_tvalid`` and ``reg_ack`` are ANDed with the synchronized
reset, so they fall after edge A2 of their clock, within the port budgets of
section 1, and stay 0 through R2. A transfer can still complete at A2, where
the logic behind the port is not yet in reset, and none completes at an edge
at which it is. Neither reset has to be seen by the other domain, because the
handshake of section 4 recovers from either side on its own.

After power-up the flops hold unknown values until their first edge in
reset, so the outputs are undefined up to edge A2 of the first reset. Both
resets are then asserted together, and ``rst_core_n`` rises no earlier than
``rst_reg_n``. Otherwise the core, out of reset, would sample an internal
request that the register reset has not yet cleared and could perform an
access with undefined fields. Later resets need no order.

6.2 Core reset alone
--------------------

A core reset stops the pixel stream, the pipeline and the readout.
``pix_tready`` and ``bev_tvalid`` fall after edge A2 of ``clk_core``
(section 6.1), so a pixel or a BEV beat can still be taken at A2 and none
after it, and a BEV beat that has not been accepted by then is withdrawn and
not sent again. Pixels in the pipeline, a pixel taken at A2 included, and a
tile in readout are discarded. The configuration registers and STATUS.SATURATED return to their
reset values, a clamp of an update in flight is discarded with it, and the
ray table keeps its contents.

After release (edge R2, where R1 is the first ``clk_core`` edge after
``rst_core_n`` rises) the block writes zero to all 512 cells in 64 cycles,
sets STATUS.READY and raises ``pix_tready``, first at edge R69. The first
pixel after the reset can be taken at that edge.

The register side sees only a delay. A request that has not been performed
when the core reset asserts waits and is performed after release. The core's
done level is not cleared by the core reset and is 0 whenever the core sees
the request low, so an access performed before the reset is acknowledged once
and never repeated. ``reg_ack`` is held until ``reg_req`` falls, and the next request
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

A register reset drops ``reg_ack`` after edge A2 of ``clk_reg`` and clears
the internal request from A3 (section 6.1). The held write flag, address and
data have no reset and load only when a new request starts, which never
happens in reset, so the core, which may still be sampling them, sees the
fields of the access in flight and never a changed address. The core keeps
running and keeps its configuration. If the core was holding done, it drops
it when it sees the request low.

The block samples ``reg_req`` at every edge in reset too, and keeps the
acknowledge of the last access for as long as ``reg_req`` is 1 at every edge.
An access sets the acknowledge and loads ``reg_rdata`` only while the request
that started it has been 1 at every edge since its start. What follows the
release depends on the request, as listed below.

=============================================  ==========================================================
Request at the reset                           After release
=============================================  ==========================================================
acknowledged, ``reg_req`` 1 at every edge      not performed again. ``reg_ack`` is 1 again from R3 until
from A1 to R2                                  ``reg_req`` falls, as steps 3 and 4 of section 4.1 give
not acknowledged, ``reg_req`` 1 at every edge  not performed again, and acknowledged from R3
from A1 to R2, done back at A2 or A3
not acknowledged, ``reg_req`` 1 at every edge  performed once the synchronized done is low, and
from A1 to R2, done not back by A3             acknowledged once
not acknowledged, ``reg_req`` 0 at an edge     abandoned, performed at most once and not acknowledged
from A1 to R2
=============================================  ==========================================================

Done is back at an edge when the synchronized done of the access is sampled 1
there. A requester abandons an access by dropping ``reg_req`` while
``rst_reg_n`` is low, and repeats it later if it needs it. Once ``reg_ack``
has fallen it may raise the next request at any edge, in the reset or after
it. That request is performed after release with its own address and data and
is acknowledged once, and the abandoned access gives it neither its
acknowledge nor its read data. This holds whenever ``clk_core`` is at least
as fast as ``clk_reg``.

The block starts a request only when the synchronized done is low and the
request pin is 1. An access that the core had performed before the reset,
and whose done was not back by A3, is performed a second time when its
request is held through the reset. No access of release 1.3.1 has a side
effect except a write of STATUS with bit 2 set, and a second performance of
that clear is a clear between its request and its acknowledge (section 5.6).

The flags that hold the acknowledge and the request of the access in flight
have no reset of their own. Both are cleared at any edge at which ``reg_req``
is 0, so ``reg_req`` must be 0 at some ``clk_reg`` edge after power-up before
the first request.

6.4 Both resets together
------------------------

With both resets asserted, each domain behaves as in sections 6.2 and 6.3, in
either order of assertion and release. The access in flight follows the
table of section 6.3. A request held through both resets whose done was not
back by A3 of the register reset is performed after both releases. The first
register access after both releases completes normally. If it reaches the
core before the bank clear ends, it is performed during the clear.
