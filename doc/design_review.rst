==========================
STAYLA-DSL Design Review
==========================

1 Findings
==========

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. Every finding below is fixed in
the design as specified in the STAYLA-DSL Specification and the STAYLA-DSL
Interface. Rows R1 to R13 are the findings on the plan, and rows C1 and C2 are
two further cases in the register handshake. Row A1 is a later change of the
architecture, made after the first placement and recorded in the same form,
and its own review is given in section 2. Testbench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The issue windows did not line up with the bank read slots. Groups
       issued in two consecutive cycles reached the bank in the same read
       slot while the scheduler counted them as separate windows, so two
       bins of one pixel in one cell met in a single input register and one
       update was lost. The latency table also read in a write cycle.
     - serious
     - A window is the (odd, even) pair of issue cycles that reaches one
       read slot. Banks read at odd edges. Wire stages are added in pairs.
     - RTL assertion in the bank (no two reads in one read slot);
       ``+test=contention`` with consecutive bins in one cell, compared with
       the model
   * - R2
     - After a stop, a group could take the last slot of one pixel and the
       first slots of the next. The lanes share one pixel's mean, inverse
       sigma and features, so the next pixel's bins were weighted with the
       wrong operands.
     - serious
     - A group never holds slots of two pixels.
     - ``+test=contention`` with an intra-pixel conflict followed by another
       pixel, compared with the model
   * - R3
     - The TLAST mark rode the last issued bin. A TLAST pixel with every bin
       outside the tile, or with its mean beyond the last bin, issued no
       last bin, so readout never started and ``pix_tready`` stayed 0.
       Dropping bins also made the latency depend on the data.
     - serious
     - Every pixel has 16 slots over exactly four issue cycles. Clipped and
       out-of-tile bins are empty slots. The mark rides slot 15.
     - ``+test=tlast`` (TLAST pixel with all bins out of the tile, mean
       beyond 64.5 m, clipped window, latency checked cycle-exact);
       ``+test=extremes``
   * - R4
     - A reset synchronizer with synchronous assertion left ``pix_tready``
       high for two edges after ``rst_core_n`` fell, so two pixels were
       taken and lost. ``bev_tvalid`` and ``reg_ack`` behaved the same way.
     - serious
     - Reset synchronizers assert asynchronously. ``pix_tready``,
       ``bev_tvalid`` and ``reg_ack`` are ANDed with the synchronized reset.
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_both``, with
       a transfer offered in the cycle the reset asserts and in the first
       cycle after release
   * - R5
     - Register inputs went straight into ``clk_core``. With ``reg_wdata``
       settling 2.5 ns after the ``clk_reg`` edge, the core could sample it
       before it was stable. A register reset alone could also start a core
       access.
     - serious
     - All register inputs are registered in ``clk_reg`` first, and the
       crossing request rises one cycle later. The crossing is bounded by
       ``set_max_delay``.
     - ``+test=reg_late`` (inputs at the end of their budget, every write
       checked); ``+test=reset_reg``; crossing check in sign-off
   * - R6
     - Forwarding survived the readout clear. The last update of a tile to a
       cell stayed in the write register, and the first update of the next
       tile to that cell added to it instead of to zero.
     - serious
     - Forward only from the update of the immediately preceding read slot.
       A clear drops the forward's valid bit.
     - ``+test=tlast`` with the last update of one tile and the first of the
       next in the same cell, compared with the model
   * - R7
     - Reading out one cell a cycle conflicted with the shared bank phase.
       Every other cell would be read in a write cycle, or the readout would
       take 1,024 cycles.
     - serious
     - Each read cycle reads cells 2k and 2k+1 from two banks and clears
       both in the next write cycle. One cell a cycle leaves on a shared bus.
     - ``+test=workload`` (readout at full rate, beat timing checked);
       ``+test=backpressure``
   * - R8
     - The cell ceiling of 170,000 with the default size ratio of 1.5 let a
       netlist of 255,000 cells pass, three times the estimate.
     - serious
     - The size ratio is 1.0, so the bar is the ceiling itself, twice the
       estimate.
     - synthesis cell count record against 85,000; sign-off size check
   * - R9
     - The 8 x 9 splat product in one stage took about 625 ps at LVT and SS
       with the 16-way fan-out of w, against about 560 ps available.
     - minor
     - Two stages for the splat multiply. The latency becomes 24 cycles.
     - placed timing records of the runs (stage slack table)
   * - R10
     - A general cell pitch needs a multiply, which did not fit the two
       position and cell-index cycles.
     - minor
     - The cell pitch is a power of two, so the cell index is a subtraction
       and a shift.
     - placed timing records of the runs
   * - R11
     - A throughput figure taken over a whole run includes 512 readout
       cycles a tile, about 4.5 cycles a pixel at 1,000 pixels a tile.
     - minor
     - Throughput is measured within a tile, from its first handshake to
       its TLAST handshake.
     - ``+test=workload`` (``FIGURE cycles_per_pixel``)
   * - R12
     - A valid flop behind a clock gate that stays closed during reset kept
       its power-up value, so a lane could resend a stale bin.
     - minor
     - Valid and control flops stay on the ungated clock.
     - four-state reset simulation (no control output unknown);
       ``+test=reset_core``
   * - R13
     - The bank clear after a core reset took 64 cycles only if it ignored
       the read and write phases.
     - minor
     - With no reads pending, the clear writes every bank in every cycle,
       64 cycles in all.
     - ``+test=reset_core`` (first pixel taken exactly at R69)
   * - C1
     - A core reset in the acknowledge phase cleared done while the request
       was still high. Out of reset the core performed the old request again
       and raised done, and the register side took that done as the
       acknowledge of the next request, which had not been performed.
     - serious
     - ``reg_ack`` is held in ``clk_reg`` until ``reg_req`` falls. The
       internal request drops once done is seen, and the next one is raised
       only when the synchronized done is low. Done in the core follows the
       request and is not cleared by the core reset.
     - ``+test=reset_core``, ``+test=reset_reg``; register-port unit test
       (``tests/unit/regport``)
   * - C2
     - An asynchronously asserted register reset cleared the held address
       and data while the core could still be sampling them behind the
       synchronized request, so a write could go to a wrong address.
     - serious
     - The held address, data and write registers have no reset and load
       only at the start of a request. Only the request and acknowledge
       flags are reset.
     - ``+test=reset_core``, ``+test=reset_reg``; register-port unit test
       (``tests/unit/regport``)
   * - A1
     - The first placement, at 119,935 synthesized cells, overflowed global
       route by 102,611 tracks, with 16% of the die over capacity, worst at
       the pin edges of the bank channels. The crossbar carried four lanes
       of 16 products to every bank, and eight 376-bit read registers ran
       back to the centre. Placed WNS was -264.8 ps, on a path from the
       readout's clear register through 10 buffers to an SRAM write-data
       pin.
     - serious
     - The 16 multipliers of each update moved from the lanes into the
       banks, so the lanes send one weight per lane and the group's
       features once (206 bits in place of 1,090). Banks 0 to 3 and banks
       4 to 7 each share one registered readout bus (2 x 377 bits in place
       of 8 x 376). Every bank has its own phase register and its own
       registers for the readout's commands, loaded a cycle ahead, so SRAM
       pins are driven from bank registers. The forward select moved into
       the read stage.
     - runs r02 and r03 (global route overflow of 69 tracks with 0.0% of
       the die over capacity, setup at global route met with +11.2 ps of
       worst slack, placed WNS before repair -76.1 ps on the banks'
       partial-product stage); ``+test=contention`` (back-to-back
       forwarding), ``+test=workload``, ``+test=reset_core``; bank unit
       test ``tb_back_bank``


2 Review of change A1
=====================

Change A1 was reviewed in the same way, by reviewers who had no part in it
and were given only the requirements, the architecture plan and the
specification. The faults they showed are listed below, and each is fixed in
the STAYLA-DSL Specification or stated there as open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The synthesized count (119,935 cells before the change, 127,804
       after it and about 128,800 on the current RTL) lies above the
       roughly 110,000 synthesized cells at which a one-level sign-off run
       is known to fit the build machine. The cell budget quoted only the
       170,000 ceiling, so the excess was never stated.
     - serious
     - The cell budget states the machine limit and records the miss. The
       miss stays open and is listed among the open items.
     - runs r01, r03 and r04 (cell counts); sign-off size check
   * - F2
     - The outline was still drawn for 12,600 um^2 of cells (85,000 cells)
       and a 497 x 124 um core. At the synthesized count the cells take
       about 19,000 um^2, so that core would start near 73% utilization in
       place of 63%.
     - serious
     - The floorplan sizes the core from the synthesized netlist at 63%
       and 4:1. At RTL freeze (RTL of commit 23704ee) this gave a core of
       545.184 x 136.350 um in a die of 549.504 x 140.670 um (2.16 um
       margin), now fixed in the layout settings; the outline, region and
       pin figures of the specification follow it.
     - utilization check in run r04 (63.0%, 4.000:1)
   * - F3
     - The bank multiply split was unbalanced. Stage one formed both
       complete partial products with their carry-propagate adds, about
       525 ps against about 560 ps available, while stage two held a single
       add of about 200 ps. This matches the worst placed paths of run r04
       (-49.3 ps).
     - serious
     - Stage one ends in carry-save form and stage two does one 16-bit
       carry-propagate add. The bank input register holds four copies of
       the weight, each driving four channels. The latency is unchanged.
       The placed trial of commit c117790 gave a WNS of -13.7 ps.
     - multiply unit test ``tb_back_multiply`` (every weight against every
       feature); the testbench; placed timing
   * - F4
     - Requirement 5 (the 22-bit saturating add and the forward select
       between the read register and the write data close in one cycle) was
       no longer traced once the select had moved into the read-register
       stage, and the timing budget still quoted the old estimate of
       510 ps for the select and the add together.
     - minor
     - The select loads the read register from the write register in the
       read stage, and the saturating adds alone fill the add stage, so each
       closes in one cycle with margin. The specification states this and
       the budget is updated. The flow's routed slack of the add stage is
       positive.
     - ``+test=contention`` (back-to-back forwarding), ``+test=workload``,
       ``+test=reset_core``; bank unit test ``tb_back_bank``

The review checked the following and found them sound: the window pairing
and the 24-cycle latency, one-level forwarding with the new select, the
absence of a readout clear between two updates of one cell, the side-bus
timing, the readout command timing, the bank phase copies after reset, the
bus widths (206 and 2 x 377 bits) and the cycle budget.

The review could not settle whether the 22-entry output FIFO still covers
the credit loop now that reads are decided one cycle earlier, and no proof
of it was made. It is covered by the readout unit test, which runs tiles
with ``bev_tready`` high in 60% and in 15% of cycles and loses no beat, and
by ``+test=backpressure``, which passes.
