==========================
STAYLA-DSL Design Review
==========================

1 Findings
==========

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. Every finding below is fixed in
the design as specified in the STAYLA-DSL Specification and the STAYLA-DSL
Interface. Rows R1 to R13 are the findings on the plan, and rows C1 and C2 are
two further cases in the register handshake. Rows C3 and C4 are faults of
release 1.2.1 in the register handshake and the reset outputs, fixed in
release 1.3, and row C5 is a fault of release 1.3 in the register
handshake, fixed in release 1.3.1. Rows A1 and A2 are later changes,
recorded in the same form. A1 changed the architecture after the first
placement and A2 removed register copies after the RTL freeze. Their own
reviews are given in sections 2 and 3. Section 4 reviews the clock
distribution of release 1.1, and section 5 reviews the spare cells and the
metal-only change of release 1.2. Testbench runs are named by their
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
   * - C3
     - The register reset cleared the acknowledge flag, so a request still
       high from an access acknowledged before the reset counted as a new
       one. It was performed again, or with the fields that the requester
       had put on the free pins after dropping it, and its acknowledge went
       to the next request. A clearing write of STATUS held through the
       reset was performed again and cleared a later clamp.
     - serious
     - The acknowledge flag has no reset. It is set by a completing access
       and kept only while ``reg_req`` is sampled 1, in reset too, and an
       access starts only with the pin still 1. An acknowledged request
       held through the reset is not started again, and an access whose
       request has fallen is never acknowledged.
     - ``+test=reset_hold``, ``+test=reset_reg``, ``+test=reset_both``;
       register-port unit test
   * - C4
     - ``pix_tready``, ``bev_tvalid`` and ``reg_ack`` were ANDed with a
       synchronized reset that asserted asynchronously, so at a reset of one
       domain alone they fell at a time set by the reset alone, inside the
       neighbour's setup and hold window. No constraint, check or timing
       model bounded that fall, and the same fall reached the data inputs
       of the synchronous-reset flops.
     - serious
     - The reset synchronizers assert synchronously, with the raw reset at
       the first flop's data input. The outputs and every flop input that
       the reset reaches change only after a clock edge, are timed by the
       port budgets and appear in the models as clock-to-output arcs.
     - Testbench monitor of the output change times and of the edges in
       reset; register-port unit test; sign-off's slack and crossings checks
   * - C5
     - An access in flight is abandoned by dropping ``reg_req`` for edge A1
       of a register reset, and the next write is raised for A2. The
       abandoned access's done returns at A2 or A3 while the new request
       is 1, so it sets the acknowledge flag, which blocks the new start.
       ``reg_ack`` rises at R3, the requester takes it as the write's, and
       the write is lost. A read raised the same way takes the abandoned
       access's read data.
     - serious
     - A flag records that the request has been 1 at every edge since its
       access started. A completing access sets the acknowledge and loads
       ``reg_rdata`` only while that flag and the pin are 1, and the next
       request starts once the synchronized done is low.
     - ``+test=reset_hold`` (abandoned accesses); ``make formal-regport``
       (``prove_interface``)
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
   * - A2
     - The bank phase, the bank weight and the scheduler state were held in
       register copies, made for placed slack (run r06). On the routed
       layout no copy gained slack on a path that needs it (run r09). The
       copies added 226 registers and an assertion, and relieved no path.
     - minor
     - The copies were removed in commit 05b7e1d. Every bank takes the
       top-level phase through a new ``phase`` input, each bank's input
       register holds one 9-bit weight for all 16 channels, and the
       scheduler's group decision reads ``cur_valid`` and ``wait_valid``.
       Ports, latency and function are unchanged.
     - equivalence check of the synthesized netlist with the RTL; function
       sign-off (all nine runs, the pitch sweep bench, coverage, mutants);
       unit tests; four-state reset simulation; run r09 (routed slack
       through each register)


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


3 Review of change A2
=====================

Change A2 removes the register copies that run r06 added for placed slack.
Commit 05b7e1d deletes the phase register of each bank, three of the four
weight copies in each bank's input register, and the scheduler's
``head_current`` and ``head_waiting`` flops with the RTL assertion that
compared them with ``cur_valid`` and ``wait_valid``. The bank now takes the
top-level phase through a ``phase`` input of ``dsl_bank``, and
``dsl_splat_lane`` is built with one weight copy. Ports, latency and the
cycle behaviour at the ports are unchanged. This change supersedes the bank
phase register of change A1 and the weight copies of fix F3.

The change is neither a functional fault nor a sign-off miss, which the
freeze rule of the STAYLA-DSL Specification (section 6.5) asks for. It is
recorded here with its reason before the layout is rerun, as that rule
requires.

3.1 Reason
----------

Run r09 built the RTL with and without the copies through the full flow and
took the worst routed setup slack at SS through each register. A copy is
needed only where the slack without it is negative or below 33.9 ps, 5% of
the ``clk_core`` period. The table lists the figures of the build without
copies (Run r09: clone record on the routed layout, section 2).

=====================  ===========  ========================  ===========
Register               Copies       Fanout without copies     Slack (ps)
                       removed
=====================  ===========  ========================  ===========
``phase``              8            139                       +69.4
weight, worst bit      216          93 to 149 a bit           +45.7
``cur_valid``          1            581                       +111.0
``wait_valid``         1            375                       +104.6
=====================  ===========  ========================  ===========

Every figure lies above the margin, so no copy is needed on routed timing
(Run r09, section 4). The 226 copies relieved no path that needs it.

3.2 Checks on the changed RTL
-----------------------------

The checks below were rerun on the RTL of commit 05b7e1d with four threads.
Two unit testbenches were brought in line with the RTL first. The bank unit
test compared each bank's own phase register with the top-level phase, and
that comparison was dropped because the bank now reads the top-level phase
directly. The multiply unit test now builds ``dsl_splat_lane`` with one
weight copy, as the bank does, and was seen to fail with one channel's
weight corrupted by hand. The function sign-off was run twice, as the
testbench stood and again with the pitch sweep bench that was added for its
one survivor.

=============================  =============================================  ==========
Check                          Result                                         Runtime
=============================  =============================================  ==========
Model tests                    50 passed                                      2 s
Unit testbenches               front, lanes, back (multiply 131,072           2 min 5 s
                               products, bank 2,049 cell checks, divider,
                               readout 4,253 beats) and register port
                               (10 seeds) pass
Committed testbench cases      equal to what the generator writes             1 s
Function sign-off 1            PASS: design, bench (9 of 9 runs), coverage,   6 min 7 s
                               mutants (29 of 30, 20 of 20)
Function sign-off 2            with the pitch sweep bench, PASS: design,      6 min 18 s
                               bench, coverage, mutants (30 of 30, 20 of 20)
Synthesis                      129,676 cells, 27,615 registers, 20 macros     45 s
Synthesis equivalence          EQUIVALENT, exit 0                             40 s
Four-state reset               PASS on the RTL and the synthesized netlist,   4 s
                               ``pix_tready`` first 1 at edge R69
=============================  =============================================  ==========

The two function sign-off runs gave the figures below. Bench cycles and
mutants of the first run match sign-off run r08 on the RTL with copies.

===========================  ==================  ==========  ==========
Figure                       r08 (copies)        Run 1       Run 2
===========================  ==================  ==========  ==========
Bench cycles, workload       3,485               3,485       3,485
Cycles a pixel               4.000               4.000       4.000
Line coverage                not recorded        100.0%      100.0%
Branch coverage              not recorded        98.7%       98.7%
Mutants caught               29 of 30            29 of 30    30 of 30
Control mutants caught       20 of 20            20 of 20    20 of 20
===========================  ==================  ==========  ==========

The survivor of the first run is the ingress mutant that inverts ``valid0``
as the load condition of the pitch and origin registers. It also survived
in r08, where it was taken as equivalent at the ports. It is not, because a
pitch write that lands at a pixel's edge E2 gives that pixel the tile range
of one pitch and the cell shift of the other (STAYLA-DSL Specification,
section 8). The pitch sweep bench catches it, and it passes on the RTL with
24 of its 48 tiles at each pitch. Sign-off counts that bench for coverage
and mutants but not at a release, where the figure of the testbench alone,
29 of 30, applies. One control mutant (bank ``write_valid`` stuck at 0)
was proved by sign-off to change no output and was replaced in the draw.
The synthesized count equals that of the build without copies in run r09.

The layout, the placed and routed slack checks, the routed equivalence
check, the scan shift and the full sign-off were not rerun on this RTL.

3.3 Risks
---------

The risks of the change are listed below. None of them is settled until the
RTL has its own layout.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - No.
     - Risk
     - Severity
     - Handling
   * - G1
     - One phase flop now drives every bank, 139 end loads across the die
       where each bank had 16 to 18 behind its own copy. In each bank it
       selects the control flops and the stage clock-gate enables, and it
       reaches the SRAM enable and write pins through logic alone, so those
       pins are no longer driven only from bank registers as change A1
       intended. The SRAM clocks are tapped early, which leaves these
       paths less time.
     - minor
     - Run r09 gave +69.4 ps through it, the SRAM pins included. Measure
       it again on the new layout with the routed fanout report.
   * - G2
     - The scheduler's group decision and its ``active`` term now read
       ``cur_valid`` and ``wait_valid`` directly, 581 and 375 end loads,
       beside the wide source muxes that the copies kept off this path.
     - minor
     - Run r09 gave +111.0 ps and +104.6 ps. The assertion that compared
       the copies is gone with them, and the scheduler's other assertions
       and the bench runs cover the decision.
   * - G3
     - One weight register drives the 16 channel multipliers of each bank,
       93 to 149 end loads a bit. Its worst bit, +45.7 ps, is 11.8 ps above
       the margin, the smallest gap of the four.
     - minor
     - The spread between builds in run r09 was 20.6 ps of block slack.
       Check the worst weight bit on the new layout.
   * - G4
     - The build without copies in run r09 met setup with only +4.6 ps of
       worst block slack and needed 969 more hold buffers than the build
       with copies. The sign-off figures of run r08 do not apply to this
       RTL.
     - serious
     - Run the layout, the slack and routed equivalence checks, the scan
       shift and the full sign-off on commit 05b7e1d before the change is
       released.


4 Review of the clock distribution
==================================

The clock distribution of the STAYLA-DSL Specification (section 4.5) was
read with the requirements by a reviewer who had no part in it, and worked
through on the routed layout of run r10 and on rebuilds of the tree from
its placed database. The findings are listed below. K1 was found on the
flow of commit f5cb004, which loaded the new clock-path limit in every
stage.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The tree builder reads the new 80 ps clock-path limit as its aim at
       the registers (61.6 ps) and builds a later tree, 510.7 to 526.8 ps
       with 2,067 buffers. Routed, 5 pins fail the limit at SS, the worst
       86.6 ps at the end of a 185 um gated-branch net below the bank 4
       slot gate, setup at SS falls to +10.8 ps and the lowest SRAM lead at
       FF to 1.0 ps. ``-load_ratio 0.6``, then in the flow, changed
       nothing.
     - serious
     - The layout flow reads the constraints without the limit
       (``LAYOUT_NO_CLOCK_TRANSITION``), and sign-off, the routed reports,
       the views and the clock slew check read it. The specification no
       longer claims the option.
     - The clean-checkout build of commit 9be6d8c logs the 37.5 ps aim and
       builds 1,533 buffers at 477.9 to 492.7 ps, the tree of release 1.0;
       ``make clock-slew-check`` in ``make signoff``
   * - K2
     - The slowest clock pin of the released layout is 77.1 ps at SS, 2.9 ps
       under the limit, at the far end of a 209 um net on a gated branch of
       bank 5. The 37.5 ps aim binds the leaves only, and four other
       gated-branch pins reach 74.4 to 74.8 ps.
     - minor
     - None in release 1.1, whose tree is that of 1.0. Breaking gated
       branches over about 130 um, or the rule of double spacing on them,
       would add margin and is left open.
     - ``make clock-slew-check`` at SS and FF in both modes
   * - K3
     - Nothing bounds the lead that an SRAM tap gets. The bank 7 taps lead
       by 31 and 32 ps at SS against the 60 ps aim, and in the K1 rebuild
       one tap led by 1.0 ps at FF. The hold rule of section 4.5 left out
       the launch flop's early clock: on ``wd_in[26]`` of a ray table macro
       the path needs 58.7 ps at FF, not 31 ps.
     - minor
     - The rule is corrected in section 4.5. The leads are measured, not
       limited, and hold repair pads the short paths (6.0 ps of FF slack
       left at the SRAM inputs).
     - ``make layout-clocks`` (SRAM lead per pin at SS and FF); sign-off's
       hold check at FF
   * - K4
     - Section 4.5 described the upper tree as ``BUFx12`` in spans of about
       85 um and up to 6 levels, and all bank gates as in the centre
       column. The routed tree has trunk spans of 132 to 183 um on M6, a
       ``BUFx4`` at level 4 and 9 to 11 cells to a register, and the gates
       of banks 5 and 7 sit between 381 and 502 um.
     - minor
     - Section 4.5 gives the measured structure.
     - Reading the text against ``make layout-clocks`` and the layout
       picture
   * - K5
     - Section 6.3 put the ``clk_reg`` logic beside the west pins. Its 85
       registers sit at x 201 to 271 um, and the first ``clk_reg`` branch is
       the only clock net in the fullest global route cell of the band.
     - minor
     - Section 6.3 gives the place. The route finished with no violation.
     - Sign-off's DRC and router checks
   * - K6
     - Section 4.5 cited a section and a run record that did not exist.
     - minor
     - The citation of section 7.1 is removed, and run r12 is recorded.
     - none

The reviewer found sound: the slew of the trunk and upper levels (at most
68.8 ps at SS), the far east banks (skew, OCV and CRPR at most 58.4 ps on a
register path against the 65 ps reserve), hold at FF (+4.7 ps worst, none
negative), the clock-gate enables (setup at least 42.4 ps, hold at least
151 ps, no glitch case in the latch-based gate), the SRAM setup and read
paths at SS, the trunk nets with their rule in the band (no router
violation), ``clk_reg`` (FF hold at least 18.3 ps) and ``scan_en`` in shift.
Not checked were the shift-mode constraints, wire resistance at 100 C
(one extraction serves both corners), crosstalk and real SRAM timing.


5 Review of the spare cells and the metal-only change
=====================================================

Section 9 of the STAYLA-DSL Specification (changes after release) was read
with the requirements by a reviewer who had no part in it. It was worked
through for the first change that the spares must serve, the sticky
``STATUS[2]`` SATURATED flag with ID[7:0] set to 0x02, on a trial layout of
the flow with spare cells (54 groups, 1,809 spare cells, no run record yet)
and on the routed layout of release 1.1 (run r14). Per bank the change needs
four ``OR4x1`` and five ``AND2x2`` for the first stage, an ``AND4x1`` and an
``AND2x2`` that form ``clamp_none`` from the five ``QN`` outputs (the spare
flop has no true output), six ``DFFHQNx1`` and a buffer for the wire to the
CSR. The CSR needs one flop, two ``OR4x1`` and an ``OR2x2`` for the eight
bank inputs, the clear and set logic and the read patch. The faults found
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Layout repair splits every revision bit. In the trial layout the port
       buffer of each ``dsl_revision_bit`` is gone, the bit's own tie cell
       drives only pin B2 of its read-multiplexer ``AO332x1``, and a second
       tie cell outside ``u_csr.u_revision`` (for example
       ``u_csr._0906__1324``) drives pin B3 of the same gate. Setting ID[1]
       to 1 by moving the bit's own net to a ``TIEHIx1`` gives B1 x 1 x 0, so
       ID reads 0x44534C00 and not 0x44534C02. Section 9.4 describes a
       buffer that the layout does not contain.
     - serious
     - Fixed. The revision cells and their nets are dont_touch from the
       floorplan on, so each bit keeps one tie cell behind its buffer.
       Section 9.4 describes the built structure.
     - ``make revision-check`` (in CI with ``revision-check-fault``), which
       failed on the trial layout; run r16. The 0x02 change of release
       1.2.1 reads 0x02 from bits 0 and 1 with their tie cells traded (runs
       r19 and r20)
   * - S2
     - The spare flops are not LVT in the built layout. All 270
       ``DFFHQNx1`` spares are ``_L`` in the placed DEF and ``_R`` in the
       final DEF, because they are left free for the tree builder and a
       later repair swapped them. At SS the RVT flop needs 17.1 ps of setup
       and 84.1 ps clock to output against 10.2 and 62.9 ps, and its ``QN``
       reaches the 320 ps pin slew limit at about 22 fF, about 110 um of
       wire. Section 9.1 rests the tap timing on LVT spares. The reach check
       counts kinds by master, so it still finds 14 kinds.
     - serious
     - Fixed. The spare flops become dont_touch once the tree is built and
       the scan chains are ordered.
     - ``make spare-reach-check`` fails on a spare that is not LVT; it failed
       on the trial layout and passes on run r16
   * - S3
     - The overflow taps lie beyond the reach that section 9.2 assumes, on
       weak and already split drivers. With the plan's grouping
       (``overflow[4g..4g+3]``) the four drivers of a group lie up to
       62.4 um (Manhattan) from the nearest bank group (bank 3, channels 0
       to 3) and 54.1 um in bank 1 (channels 4 to 7), and one ``OR4x1``
       collects up to 194 um of stubs. Of the 136 overflow nets, 68 now
       drive a repair buffer with 2 to 4 loads and 20 have an x1 driver,
       because the nets are dont_touch in synthesis only. On release 1.1 a
       20 um stub cost about 20 ps on an x1 driver, against 36 to 54 ps of
       routed slack on the ``write_word`` paths through the tapped nets, so
       a 55 to 62 um stub can make the add stage of requirement 5 fail.
     - serious
     - Partly fixed. A bank's four groups sit at the median drivers of its
       four channel quarters, and the reach check bounds every overflow
       driver to 50 um of an ``OR4x1``, an ``AND2x2`` and a scan flop (worst
       48.5 um in run r16, build i). The overflow drivers are not held to x2 or
       dont_touch in the layout, so that repair keeps its freedom on the add
       stage; the slack of the tapped paths is judged on the routed change.
     - ``make spare-reach-check``; run r16; the routed slack through the
       taps went from +52.9 ps to +51.0 ps with the change of release 1.2.1
       (``make eco-timing``, runs r19 and r20)
   * - S4
     - The kit is one ``AND2x2`` short for a bank. A bank group holds four
       ``AND2x2``, and a bank's change needs six, so it spans two groups
       and doubles its wiring. The one csr group holds exactly the
       ``OR4x1``, ``OR2x2``, ``AND4x1`` and ``OA21x2`` that the CSR part
       needs, with no spare of those kinds for a later fix. The csr region
       has about 700 cells, so the rule of one group every 2,500 cells gives
       it a single group.
     - minor
     - Fixed. Every bank has four full groups (eight ``AND2x2``), and the
       csr region has two.
     - ``make spare-reach-check``; run r16 (section 2)
   * - S5
     - The plan patches bit 2 of the STATUS read multiplexer with
       (address == 1) & saturated, but gives no patch point. The only
       point that keeps an RTL name is the ``D`` pin of ``core_rdata[2]``,
       whose driver also
       holds the register (an ``AO32x1`` of read value and load, or of
       ``Q`` and not load). Patched there, a clamp after a STATUS read sets
       ``core_rdata[2]`` while done is high, when ``clk_reg`` may be
       sampling it.
     - minor
     - Fixed in release 1.2.1. The change ORs the flag into the ``D`` pin of
       ``core_rdata[2]`` through an AND with the read finish term and the
       STATUS address, so the register loads the flag only with a STATUS
       read and holds it while done is high.
     - Both equivalence steps of the routed change (run r19). A testbench
       case with a clamp while a STATUS read is held has not been written
   * - S6
     - The interface is not updated for a write-one-to-clear bit. The
       STAYLA-DSL Interface lists STATUS as read-only and (section 6.3)
       allows an access whose ``reg_req`` is held through a register reset
       to be performed twice, because no access has a side effect. With
       the change, a clearing write is performed, a clamp sets SATURATED,
       and the repeated write clears it, so the clamp is never seen.
     - minor
     - Fixed in release 1.2.1 in the register map, which gives STATUS[2] as
       write-one-to-clear (RO/W1C). The repeated clearing write remained a
       fault until release 1.3 (row C3), where an acknowledged clear held
       through a register reset is not performed again.
     - ``+test=reset_hold`` (clear held through a register reset with a
       clamp during it)
   * - S7
     - The trial layout with spares fails hold at FF. The worst endpoints
       are ``u_ingress.pixel_features[124]`` at -2.1 ps and ``[96]`` at
       -0.7 ps (total -2.8 ps), against +4.7 ps in release 1.1. The repairs
       inserted 1,856 and 635 hold buffers against 990 and 345, setup at SS
       fell from +26.0 to +16.7 ps and the tree latency rose from 477.9 to
       492.7 ps to 494.2 to 511.9 ps. The added pixel hold margin of the
       flow has not been run, and its comment cites a run r16 that has no
       record.
     - serious
     - Fixed for hold. The pixel inputs get a 10 ps hold margin in the
       repairs after the tree and after global route. Run r16 gives +6.4 ps
       at FF, +29.1 ps at SS and +21.2 ps setup at SS, with 1,534 hold
       buffers against 1,335; the record explains the losses.
     - Run r16; ``make layout-timing-final``; sign-off's slack check
   * - S8
     - The reach check measures the wrong distance. It takes registers to
       the nearest group centre in a straight line, while a change joins
       tap nets (overflow drivers, CSR decode and read nets) to the nearest
       free spare of each kind it needs. It passes on the trial layout (worst
       45.5 um) where the taps of S3 lie 54 to 62 um away. A group whose
       cells a change has used still counts in full.
     - minor
     - Fixed. The check measures, along x plus y, from every register to the
       nearest spare of each kind, and from every overflow driver to the
       cells of a first stage. The base has no spare in use, so none is
       left out.
     - ``make spare-reach-check`` and ``spare-reach-check-fault``
   * - S9
     - A used spare flop breaks full scan. The change puts 49 non-scan
       flops into the function (six in each bank and one in the CSR), 48 of
       them without reset, so the requirement's full scan target is missed
       and the scan capture test sees their power-up state through
       ``saturated`` and ``core_rdata[2]``. Section 9.3 treats this as a
       loss of coverage to record, not as a target miss.
     - serious
     - Fixed. The spare flops are ``SDFHx1`` scan flops on ``scan_en``,
       each put into the chain link after its nearest chain flop, 12 to a
       ``clk_core`` chain, so every spare flop is a stage of a balanced
       chain and a used one stays scanned.
     - ``make place-check`` (chains, balance, non-scan flops), ``make
       scan-shift`` and ``make scan-capture`` on run r16
   * - S10
     - The tie nets are not named as section 9.1 states. The final DEF
       names all 189 of them ``spare_<region>_<group>_tie_<n>``, not
       ``..._low_<n>``, and none carries the ``_low_`` name. The ``spare_``
       prefix of the frozen table still matches them.
     - minor
     - Fixed. The tie nets are named ``spare_<region>_<group>_low_<n>``;
       the name of a net equal to its tie cell's also broke the reading of
       the routed parasitics.
     - Run r16; the frozen check of release 1.2.1 passed 11 of 11 with no
       exception (run r20)

The reviewer found sound: the flush of the no-reset flops (a clamp path
needs three edges in reset, ``slot_valid`` then ``clamp_hit`` then
``clamp_none``, and the reset gives at least five while the clock runs), the
set-wins order of the flag, the spare inputs tied low against equivalence
(an unconnected spare drives nothing), two revision bits on one tie cell
after a change (a few pins on one tie, far under the 24 allowed), the buffers along the bank-to-CSR
wires (each bank and the readout and lane groups on the way hold
``BUFx4f`` at least every 60 um), and the ``overflow`` nets keeping their
names through layout (136 of 136). Not checked were the rebuild of the
base to the same GDS sum with spare cells (runs r13 and r15 showed it for
the flow without them), hold at FF on the new short paths, which no layout
yet contains, the function of each kept ``overflow`` net against the RTL
(a driver of ``AND3x2`` form was seen, and only the equivalence check of a
changed netlist will prove it), and crosstalk.

The fixes above are in the layout of run r16, which is the base of release
1.2.
