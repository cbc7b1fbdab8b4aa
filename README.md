# STAYLA-DSL

STAYLA-DSL is the Gaussian depth-splat lift of an automotive surround-view
NPU. It takes a stream of pixels, each with 16 INT8 features and a depth mean
and variance, spreads every pixel along its camera ray over a window of up to
16 depth bins with a Gaussian weight, accumulates the weighted features in a
32 x 16-cell bird's-eye-view tile held in eight SRAM banks, and at the end of
a tile streams out every cell divided by its weight sum. It is one flat ASAP7
hard macro, `stayla_dsl`, with a core clock of 1.475 GHz (677.9 ps) at SS and
20 SRAM macros. The NPU carries four instances.

![Routed layout: SRAM macros, cells by unit, clock tree and spare cells](doc/layout.png)

The picture shows the routed layout of release 1.3.1 (run r24, build c, the
build of commit 26cf803, which run r25 rebuilt with equal views;
`make floorplan-picture`): the SRAM macros in grey, the placed cells
coloured by unit, the clock trunk in red, the gated branches in purple, the
clock gates as diamonds, the 60 spare cell groups as green squares and the
eight revision tie cells of ID as orange dots beside the register read
logic. The banks sit in two rows at the west and east ends with their logic
in the channels between the macro pairs, the ray tables at the north of the
centre, and the crossbar and readout in the band and the centre column.

## Status

Release 1.3.1 is the current block. It mends the register port of release
1.3, in which a request raised in a register reset after an abandoned access
could take that access's acknowledge or read data and be lost, sets the ID
revision to 0x04 and is a new layout from RTL (see Release 1.3.1 below).
It is signed off for the record by run r25 (`runs/r25_signoff.rst`):
`make signoff SIGNOFF_ARGS=--record` run as one command in a clean checkout
of commit a0f5123 beside the lock file gave SIGNOFF PASS, with 29 checks
passed and five with nothing to judge (frozen, antenna, levels, faults,
record). Its build gave the layout of run r24, build c (`runs/r24_layout.rst`),
rebuilt the committed hand-off views byte for byte and wrote
`runs/signoff.csv`. CI (`.ci/run` with an empty home folder and no PATH, in
a clean checkout) passed on commit a0f5123 in 50 min and on commit d224ad2
in 39 min; the commits after a0f5123 change documents and records only.
The release run of release 1.3.1 has not been made. The table below gives
the figures of run r25 on commit a0f5123.

Release 1.3 mended the register port after a register reset and made both
reset synchronizers assert synchronously, as a new layout from RTL. It was
signed off for the record by run r23 (`runs/r23_signoff.rst`), a whole
sign-off from a clean checkout of commit 886246e beside the lock file that
gave SIGNOFF PASS with 29 checks passed. Its build gave the layout of run
r22, which had failed gatesim alone on a testbench fault that commit
55e2e3b mends (`runs/r22_signoff.rst`). Its release run was not made.

Release 1.2.1 added the saturation flag STATUS[2] (SATURATED) and the ID
revision 0x02 by a change in the metal and via layers alone on the base
layout of release 1.2. Its record sign-off, run r20 (commit 26b92d2), and
its release run r21 (release commit c41c24e), both beside the lock file,
gave SIGNOFF PASS with 29 and 30 checks passed (`runs/r20_eco_signoff.rst`,
`runs/r21_eco_release.rst`), and its release sums are those of the
STAYLA-DSL Integration Notes, section 1.2. Its two faults in the register
port and the reset outputs are mended in release 1.3, not in the metal.

Release 1.2 is signed off by runs r17 and r18. Its base layout (run r16,
`runs/r16_spares.rst`) carries 1,560 spare cells in 60 groups, an ID
revision field of one tie cell a bit, and the bank overflow nets kept as the
taps of a metal change (STAYLA-DSL Specification, section 9, reviewed in
the STAYLA-DSL Design Review, section 5). Sign-off run r17 gave SIGNOFF
PASS, with 28 checks passed and six with nothing to judge, from
`make signoff SIGNOFF_ARGS=--record` run as one command in a clean checkout
of commit fd39d94 into an empty build folder (153 min on 15 cores shared
with other runs, `runs/r17_signoff.rst`). It rebuilt the layout of run r16
unchanged and wrote `runs/signoff.csv`, with +19.5 ps setup at SS, +25.2 ps
hold at SS and +7.2 ps at FF, 128,814 synthesized cells and 196.0 mW on the
workload. That clone lay outside the folder that holds the project's lock
file, so its lock check reported N/A. The release run r18,
`make signoff SIGNOFF_ARGS=--release` in a clean checkout of the release
commit b6e1348 beside the lock file, gave SIGNOFF PASS with 30 checks
passed and nothing open; its lock check passed and its record check found
all 17 figures equal to run r17's (2 h 33 min on a machine that other runs
shared, `runs/r18_release.rst`). Its build gave the release sums of the GDS,
SPEF and netlist (STAYLA-DSL Integration Notes, section 1.2). CI (`.ci/run`
with an empty home folder and a bare PATH, in a clean checkout) passed on
commit b6e1348 in about 35 minutes; the commits after it change documents
and records only. In both runs the main testbench alone caught 28 of 30
mutants (29 in release 1.1), and the clock skew (31.3 ps at SS, 37.4 ps at
FF) and clock power (10.58 mW) came out above the aims of release 1.1.
Release 1.2.1 was kept on the branch `release-1.2.1` until the whole
sign-off of the change passed in run r20, and was then merged.

Release 1.1 is signed off by runs r14 and r15. Sign-off run r14 gave
SIGNOFF PASS, with 29 checks passed and five with nothing to judge, from
`make signoff SIGNOFF_ARGS=--record` run as one command in a clean checkout
of commit 9be6d8c into an empty build folder (148 min on 15 cores shared
with other runs, `runs/r14_signoff.rst`). It wrote `runs/signoff.csv`, whose
figures came out equal to release 1.0's. The release run r15,
`make signoff SIGNOFF_ARGS=--release` in a clean checkout of the release
commit 31f4560, gave SIGNOFF PASS with 30 checks passed and nothing open,
and its record check found all 17 figures equal to run r14's (2 h 35 min
alone on the machine, `runs/r15_release.rst`). Its build gave the release
sums of the GDS, SPEF and netlist exactly. CI (`.ci/run` with an empty
home folder, in a clean checkout) passed on commit 3165f7a, which follows
the release commit with records and the CI script alone, in 35 min, and
again on 1dd7ce4 with a bare PATH (`env -i`), where the system interpreter
refuses pip and the script takes the distribution's pytest, in 38 min.
The layout of release 1.1 is that of release 1.0 (run r10): the RTL of commit 05b7e1d at
the outline fixed at RTL freeze, with the clock tree kept after the four
attempts of run r12. The project's own scripts (clock slew at every clock
pin, scan shift, scan capture, four-state reset, SLVT share, utilization
and aspect, weight-stage slack balance, routed equivalence) passed in both
runs. The scan capture fault check, which must find two swapped flops, is
run by CI and not by `make signoff`.

Release 1.0 was signed off by runs r10 and r11 (`runs/r10_signoff.rst`,
`runs/r11_release.rst`).

The table gives the specification's targets against the measured results.
Runs are recorded under `runs/`, and sign-off's figures of the last complete
run under `runs/signoff.csv`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput on conflict-free 16-bin windows | at most 4.0 cycles a pixel | 4.000 | sign-off r25 bench `test=workload`, a0f5123 |
| Latency, handshake to bank write of slot 15 | at most 28 cycles | 24, readout start checked cycle-exact | sign-off r25 bench `test=tlast`, a0f5123 |
| Bit-exact BEV output against the model | every beat | every bench run passes, STATUS.SATURATED cycle-exact in `test=saturation` | sign-off r25 bench, a0f5123 |
| Register port across a register reset | one acknowledge for each request, no repeat, no unrequested access | `test=reset_hold`, `reset_reg` and `reset_both` pass; `reset_hold` fails on the register port of release 1.3 (an access abandoned in the reset) and of release 1.2.1 | sign-off r25 bench, a0f5123 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 by the main testbench alone (the ingress pitch survivor, caught by the pitch sweep bench); 19 of 20 in control (the `~launch` mutant, equivalent) | sign-off r25, a0f5123 |
| Core clock at SS with 5% OCV | 677.9 ps | +11.5 ps setup slack (func, the `bev_tready` input at its 305 ps budget into the readout FIFO flags), +360.2 ps (shift) | sign-off r25, a0f5123 |
| Hold at SS and FF | no negative slack | +30.0 ps (SS), +7.5 ps (FF, a bank 0 SRAM data input, an estimate on the typical SRAM view) | sign-off r25, a0f5123 |
| Flow's last report against sign-off | within 2 ps, each corner | equal to 0.1 ps at SS and FF, setup and hold (the stock final report on its own extraction gives +16.0 ps at SS) | `make layout-timing-final`, r24, 26cf803 |
| Placed setup slack before repair | within about 34 ps | -11.4 ps | flow, r24, 26cf803 |
| Slew, capacitance at every pin | Liberty limits | none over, worst slew 0.231 ns of 0.32 at SS on a clock gate's scan-enable pin; worst load 9.2 fF of 23.0 fF | sign-off r25, a0f5123 |
| Slew at every clock pin | 80 ps (SDC, clock paths) | 72.1 ps at SS, a branch buffer input of bank 2, and 62.6 ps at FF, a `clk_core` trunk buffer input | `make clock-slew-check`, r25, a0f5123 |
| Synthesized cells | ceiling 170,000 (about 110,000 fits one sign-off run) | 128,384 (143,160 placed logic cells) | sign-off r25, a0f5123 |
| SLVT share of cells | at most 35% | 9.8% of 143,160 logic cells | own check, r25, a0f5123 |
| Die area (locked goal) | at most 77,299 um^2 | 77,298.7 um^2 (549.504 x 140.670 um) | sign-off r25 goals, a0f5123 |
| Starting utilization and outline | 63%, 4:1 | 62.9%, 3.998:1; core 545.184 x 136.350 um | own check, r25, a0f5123 |
| Global route overflow | none | 17 gcell edges one track over at the first route, 14 at the last; not met | flow, r24, 26cf803 |
| Register copies | each justified by routed slack | none kept; every former copy keeps at least 51.7 ps without it | `runs/r09_clones.rst` section 6, r10 |
| Hold buffers | as few as the margin needs | 1,868 (1,101 after the tree, 767 after global route; 2,142 in release 1.3), margin 12 ps, 10 ps more at the pixel inputs | flow, r24, 26cf803 |
| Router DRC violations | none | 0 | `make route-check`, r25, a0f5123 |
| DRC and LVS | clean | 0 violations, LVS 7 of 7 | sign-off r25, a0f5123 |
| Signal layers and supply layers | M1 to M7, M8 and M9 | no net above M7, no supply above M9 | sign-off r25, a0f5123 |
| Static IR drop per rail | within 3% | 2.67% on VDD (18.7 mV), 1.94% on VSS (13.6 mV) | sign-off r25, a0f5123 |
| Power on the workload, TT | measured | 196.9 mW, 153.1 mW of it in the SRAMs | sign-off r25, a0f5123 |
| Weight-stage slack balance | within 15% of the period (101.7 ps) | 20.9 ps spread | own check, r25, a0f5123; `runs/stage_slack.rst` |
| Clock power on the workload, TT | below release 1.0's 9.33 mW | 10.75 mW; not met | sign-off r25, a0f5123 |
| Mean `clk_core` insertion at SS | at most 400 ps | 461.3 ps; floor 369 ps; not met | `make layout-clocks`, r25, a0f5123; `runs/r12_clock_tree.rst` |
| Clock trees, SS | measured | `clk_core` 439.5 to 484.4 ps, 44.9 ps skew; SRAM clocks 33.3 to 73.0 ps early | `make layout-clocks`, r25, a0f5123 |
| Clock trees, FF | measured | `clk_core` 273.0 to 300.8 ps, 27.8 ps skew; SRAM clocks 13.2 to 41.6 ps early | `make layout-clocks`, r25, a0f5123 |
| Scan | full scan, chains traceable | 16 chains, 27,841 flops with the 180 spare flops; capture test 111,364 bits; swapped pair caught at r10 | `make signoff`, r25, a0f5123; `runs/r10_scan.rst` |
| Hand-off views | committed and rebuilt-checked | LEF, SS and FF Liberty and SDC, scan view under `views/`; 6 of 6 rebuilt; models within 0.9 ps of flat timing | sign-off r25, a0f5123 |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (r25) | sign-off r25, a0f5123 |
| Release sign-off | SIGNOFF PASS with `--release` | release 1.2: SIGNOFF PASS (r18, b6e1348); release 1.2.1: SIGNOFF PASS (r21, c41c24e); releases 1.3 and 1.3.1: not made | sign-off r18, b6e1348; sign-off r21, c41c24e |

The block is flat, one level, so no timing across a hierarchy is needed:
sign-off times the whole block at once. The SDC limits the slew on clock
paths to 80 ps, and `make clock-slew-check` holds every pin of both clock
networks to it on the routed layout, at SS and FF in both modes.

## Release 1.3.1

Release 1.3.1 mends the register port of release 1.3 and lays the block out
anew from RTL. It keeps the function of release 1.3, and ID reads
0x44534C04.

- An access sets the acknowledge flag and loads `reg_rdata` only while the
  request that started it has been sampled 1 at every edge since its start.
  A requester that abandons an access by dropping `reg_req` in a register
  reset may raise its next request at once, in the reset or after it, and
  that request is performed after release with its own fields and
  acknowledged once (STAYLA-DSL Interface, section 6.3).
- The `reset_hold` run abandons an access in a register reset of the
  minimum length asserted 1 to 9 edges after its request, alone and with a
  core reset, and raises a write or a read at the next edge (STAYLA-DSL
  Specification, section 8). With the register port of release 1.3 it fails
  on lost writes and on reads that return the abandoned access's data.
- `make formal-regport` also proves its nine properties for a requester
  that abandons an access in a register reset and raises the next request
  inside it, with the ray table answering within four core edges as its RTL
  gives. The register port of release 1.3 fails that task.
- The repair after global route works to a 12 ps setup margin, the gap
  between its estimate and the routed slack in the first build of the new
  netlist (`runs/r24_layout.rst`).

The figures of release 1.3.1 against release 1.3 are given below.

| Figure | Release 1.3 (r23) | Release 1.3.1 (r25) |
|---|---|---|
| Setup at SS, worst endpoint | +1.8 ps, the `bev_tready` input into the readout credits | +11.5 ps, the `bev_tready` input into the readout FIFO flags |
| Hold at SS and FF, worst endpoint | +23.8, +8.5 ps | +30.0, +7.5 ps (an SRAM data input at FF) |
| Mean `clk_core` insertion and skew at SS | 509.0 ps, 36.8 ps | 461.3 ps, 44.9 ps |
| Clock skew at FF | 33.7 ps | 27.8 ps |
| Hold buffers | 2,142 | 1,868 |
| Global route overflow, first and last route | 11, 6 | 17, 14 |
| Spare groups, spare flops | 63, 189 | 60, 180 |
| Scan flops | 27,849 | 27,841 |
| Model check, largest difference | 0.8 ps | 0.9 ps |
| Power on the workload, TT | 197.3 mW | 196.9 mW |
| Clock power | 10.65 mW | 10.75 mW |
| IR drop on `VDD` | 2.52% | 2.67% |
| Mutants by the main testbench alone | 29 of 30; 19 of 20 in control | 29 of 30; 19 of 20 in control |
| Whole sign-off | SIGNOFF PASS (r23) | SIGNOFF PASS (r25) |

Known limitations of release 1.3.1:

- Setup at SS keeps +11.5 ps, on the `bev_tready` input at its 305 ps
  budget into the readout FIFO flags, so a parent that drives `bev_tready`
  later than the budget fails it.
- The clock tree keeps 461.3 ps mean insertion at SS, above the aim of
  400 ps, with 44.9 ps skew at SS and 27.8 ps at FF. The layout was not
  tuned after the first build that met timing.
- Global route ends with 14 gcell edges one track over (17 after the first
  route), against 6 in release 1.3. The router completes with no violation.
- After power-up the outputs are undefined until the second edge of the
  first reset, and the resets have an order at power-up (Interface,
  section 6.1).
- The register port's flags for the acknowledge and for the request of the
  access in flight have no reset, so `reg_req` must be 0 at some edge after
  power-up.
- An unacknowledged access held through a register reset, whose done was
  not back by edge A3, is performed twice, and a clearing write of STATUS
  then clears a clamp that came between its two performances (Interface,
  sections 5.6 and 6.3).
- `make formal-regport-wide` fails, as a listed miss, for a core clock
  slower than `clk_reg` and for a ray-table answer later than four core
  edges. Both lie outside the design's clocks and ray table (Specification,
  section 8).
- Mutant 93 of the control set, `~launch` stuck at 1 in the start term of
  the register port, survives. A second start in the launch cycle reloads
  the held fields with the same values, because the pins are stable while
  `reg_req` is 1, so no legal stimulus can tell it apart. The ingress
  mutant that survives the main testbench is caught only by the pitch sweep
  bench.
- The weight clamps of banks 1 to 6 are still not exercised, and no case
  holds a STATUS read while a clamp arrives (STAYLA-DSL Design Review,
  row S5).

## Release 1.3

Release 1.3 mends two faults of release 1.2.1 and lays the block out anew
from RTL. It keeps the function of release 1.2.1, with STATUS[2]
(SATURATED) now in `rtl/`, and ID reads 0x44534C03.

- The register port keeps its acknowledge flag through a register reset
  for as long as `reg_req` is sampled 1, and sets the flag only while the
  pin is 1. An access acknowledged before a register reset whose request is
  still held is not performed again, and its acknowledge shows again after
  release until `reg_req` falls. A request held through the reset and not
  acknowledged is performed after release, unless its done was back at A2
  or A3 of the reset, and is acknowledged once. No access
  is performed without a request, and `reg_ack` rises only at an edge at
  which `reg_req` is 1 (STAYLA-DSL Interface, sections 4.1, 6.3 and 6.4).
- The reset synchronizers assert synchronously. The raw reset enters the
  first flop's data input, so `pix_tready`, `bev_tvalid`, `reg_ack` and
  every flop that the reset reaches change only after an edge of their own
  clock. The fall of the three outputs at a reset is a clock-to-output path
  within the port budgets, timed by sign-off and carried in the timing
  models as the outputs' clock-to-output arcs (Interface, section 6.1;
  STAYLA-DSL Integration Notes, section 5). At power-up `rst_core_n` must
  rise no earlier than `rst_reg_n`, and `reg_req` must be 0 at some
  `clk_reg` edge before the first request.
- The testbench gains the `reset_hold` run, a reference of both reset
  synchronizers with checks of the output change times and the edges in
  reset, and rules on `reg_ack` (STAYLA-DSL Specification, section 8). With
  the register port and reset synchronizers of release 1.2.1 the new checks
  fail on repeated and falsely acknowledged accesses, the lost clamp and the
  output timing.
- `make formal-regport` (in CI) proves nine properties of the register
  handshake across both resets without a depth bound, for a requester that
  keeps the Interface's rules and a core clock at least as fast as
  `clk_reg`. `make formal-regport-wide` fails, as a listed miss, for a
  slower core clock and for a requester that raises a new request inside
  a register reset (Specification, section 8).

The figures of release 1.3 against release 1.2.1 are given below.

| Figure | Release 1.2.1 (r20) | Release 1.3 (r22, r23) |
|---|---|---|
| Setup at SS, worst endpoint | +19.5 ps, an ingress path | +1.8 ps, the `bev_tready` input into the readout credits |
| Hold at SS and FF, worst endpoint | +25.2, +7.2 ps | +23.8, +8.5 ps |
| Mean `clk_core` insertion and skew at SS | 472.0 ps, 30.8 ps | 509.0 ps, 36.8 ps |
| Clock skew at FF | 37.4 ps | 33.7 ps |
| Hold buffers | 1,236 | 2,142 |
| Global route overflow, first and last route | 10, 6 (base) | 11, 6 |
| Spare groups, spare flops | 60, 180 | 63, 189 |
| Scan flops | 27,791 | 27,849 |
| Model check, largest difference | 1.2 ps | 0.8 ps |
| Power on the workload, TT | 196.1 mW | 197.3 mW |
| Clock power | 10.59 mW | 10.65 mW |
| Mutants by the main testbench alone | 29 of 30 | 29 of 30; 19 of 20 in control |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (r23); r22 failed gatesim on a testbench fault |

Known limitations of release 1.3:

- A request raised in a register reset after an abandoned access took that
  access's acknowledge, or its read data, when its raise met the abandoned
  access's done, and was lost. Interface 6.3 of release 1.3 excluded that
  requester instead. Release 1.3.1 mends the port.
- Setup at SS kept only +1.8 ps, on the `bev_tready` input at its 305 ps
  budget.
- The clock tree was longer and had more skew than that of release 1.2
  (509.0 ps mean at SS, 36.8 ps skew), and the hold buffers almost doubled.
- The other limitations of release 1.3.1 below apply to release 1.3 too.

## Release 1.2.1

Release 1.2.1 adds the saturation flag. STATUS[2] (SATURATED) reads 1 once
any bank's update has clamped a channel sum or the weight sum since the
flag was last cleared, a write of STATUS with bit 2 set clears it, and a
core reset clears it (STAYLA-DSL Interface, sections 4.3 and 5.6). ID reads
0x44534C02. The layout is the routed base of release 1.2 changed in the
metal and via layers alone, with spare cells of the base and no cell added,
removed, resized or moved. It is signed off for the record by run r20
(commit 26b92d2) and by the release run r21 (release commit c41c24e),
whose build gave the release sums of the STAYLA-DSL Integration Notes,
section 1.2.

Release 1.3 folds the RTL of release 1.2.1 into `rtl/` and lays the block
out anew, so the change below is no longer built. Its files stay in the
tree and run at commit 5e77b52, where the sources of release 1.2 still
rebuild the base to release 1.2's sums. The change is kept under `eco/`:

- `eco/saturation/rtl.patch` and `verification.patch` give the RTL, model,
  testbench and cases of release 1.2.1 against release 1.2. `make eco-src`
  applies them in a copy, `build/eco/src`, where the change's function,
  synthesis and sign-off run.
- `eco/saturation/eco.tcl` makes the changed netlist on the routed base from
  spares alone, picked by query nearest to the cells each gate joins, and
  routes the touched nets incrementally (`make eco-layout`). It used 177
  spares (33 `OR4x1`, 51 `AND2x2`, 10 `AND4x1`, 49 `SDFHx1`, 29 `BUFx4f`
  repeaters and five others) and changed the pins of 426 nets.
- `signoff/stayla_dsl_eco.toml` signs the change off with the locked
  limits and a `[frozen]` table against the base, and
  `eco/saturation/views` holds its hand-off views.
- The STAYLA-DSL Release 1.2.1 Change notes (`eco/saturation/README.rst`)
  give the patches, the change script and the targets, and run r19 gives
  the spares used by kind and place and the nets rerouted.

![Spares used by the change and the nets that reach them](eco/saturation/layout_change.png)

The picture (`make eco-picture`, from the changed layout of run r19, which
run r20 rebuilt byte for byte) shows the SRAM macros in grey, the unused
spares as grey dots, the used spares coloured by kind and the routed nets
that reach them. Each bank's clamp logic sits in its own spare groups, and
the repeaters carry the eight clamp nets to the flag in the csr groups at
the north of the centre.

The change's figures against release 1.2 are given below.

| Figure | Release 1.2 (r17) | Release 1.2.1 (r20) |
|---|---|---|
| Setup at SS, worst endpoint | +19.5 ps | +19.5 ps, the same ingress path |
| Hold at SS and FF, worst endpoint | +25.2, +7.2 ps | +25.2, +7.2 ps, the same paths |
| Changed endpoints, setup at SS and FF | | +83.4, +347.3 ps (50 endpoints) |
| Changed endpoints, hold at SS and FF | | +57.6, +28.7 ps |
| Worst setup through the overflow taps, SS | +52.9 ps | +51.0 ps |
| Worst pin slew at SS | 225 ps | 291.2 ps of 320, a spare write gate on a bank write enable |
| Cells added, removed, resized, moved | | 0, 0, 0, 0 |
| Frozen layers V0, V7 to V9, M8, M9, pad | | 0 changes |
| Nets rerouted (sign-off's count) | | 469 |
| Equivalence with the RTL | EQUIVALENT | EQUIVALENT, sign-off and both steps of `make eco-equiv` |
| Mutants, all and main testbench alone | 29, 28 of 30 | 30, 29 of 30 |
| Power on the workload, TT | 196.0 mW | 196.1 mW |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS |
| Release sign-off | SIGNOFF PASS (r18) | SIGNOFF PASS, record 17 of 17 equal to r20 (r21) |

Only the expected STATUS and ID values that the flag moves changed in the
testbench, and the `saturation` run checks the flag cycle-exactly against
the model with channel clamps high and low, weight clamps in banks 0 and 7,
a clear in the cycle of a clamp and a read in the first cycle after a core
reset (`runs/r19_saturation_eco.rst`, section 6).

Known limitations of release 1.2.1, beyond those of release 1.2:

- The weight clamps of banks 1 to 6 are not exercised by any case.
- No testbench case holds a STATUS read while a clamp arrives, or a
  clearing write through a register reset (STAYLA-DSL Design Review, rows
  S5 and S6).
- The change names its CSR taps by their base netlist names. A base built
  in another way must be searched again, and the equivalence check fails
  when a tap is wrong.
- The equivalence check reads a copy of the routed netlist in which the 49
  used spare flops carry their RTL names, from the change script's list.
- The change's GDS carries the date of the base's layout sources.

## Release 1.2

Release 1.2 puts spare cells and a metal-programmable revision into the
base layout, so that a later fix can be made in the metal and via layers
alone. It keeps the function of release 1.1; ID still reads 0x44534C01.
It is signed off by run r17 for the record (commit fd39d94) and by the
release run r18 (release commit b6e1348), whose build gave the release sums
of the STAYLA-DSL Integration Notes, section 1.2.

What changed against release 1.1:

- The RTL builds ID[7:0] from eight one-bit modules (`rtl/dsl_revision.sv`,
  `rtl/dsl_revision_bit.sv`) that synthesis keeps, each one tie cell behind
  a buffer, and names the weight overflow of each bank. Synthesis keeps the
  136 bank overflow nets with drivers of their own. The netlist has 128,834
  cells against 129,676.
- After global placement, `flow/scripts/spares.tcl` places 60 groups of 23
  LVT spare cells of 14 kinds with their tie cells, four a bank at the
  overflow taps and the rest by unit size; `flow/scripts/spare_chains.tcl`
  links the 180 spare scan flops into the chains, 12 a chain.
- After the tree, the drivers of clock inputs whose estimated slew passes
  65 ps are made stronger, and the pixel inputs get a 10 ps hold margin.
- Layout stages are redone when the content of the flow settings, scripts
  or constraints changes.
- New checks: `make spare-reach-check` (every register within 70 um of a
  spare of each kind, every overflow tap within 50 um of a first stage's
  cells, every spare LVT), `make revision-check` (one tie cell a bit with
  the RTL's value), each with a fault target in CI, and `make spare-power`.

The aims against release 1.1 are given below, measured by the flow's
routed timing and the project's scripts on build i of run r16 and by
sign-off run r17 on the same layout. Where both runs measured a figure they
gave the same, and the rows that name r17 were measured by it alone.

| Aim | Release 1.1 (r14) | Release 1.2 base (r16, r17) | Met |
|---|---|---|---|
| Setup at SS no worse | +26.0 ps | +19.5 ps, ingress base registers after resynthesis | no |
| Hold at SS and FF no worse | +23.8, +4.7 ps | +25.2, +7.2 ps | yes |
| Hold buffers at most 1,335 | 1,335 | 1,236 | yes |
| Global route overflow at most 21 and 14 edges | 21, 14 | 10, 6 | yes |
| Clock slew check | 77.1 ps at SS | 65.8 ps at SS, 57.8 ps at FF, a `clk_reg` trunk buffer input | yes |
| Spare cells | none | 1,560 in 60 groups, 189.0 um^2 | |
| Spare reach (x plus y) | | 60.9 um from any register to each kind (bound 70), 48.5 um from any overflow tap (bound 50) | yes |
| Spare leakage at SS | | 20.2 uW, 0.5% of the block's leakage (`make spare-power`) | |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (r17, lock check N/A) and SIGNOFF PASS with `--release` (r18, b6e1348) | yes |
| Skew at most 30 ps at SS and FF | 28.3, 25.0 ps | 31.3, 37.4 ps (r17, `make layout-clocks`) | no |
| Mean `clk_core` insertion at SS | 490.7 ps | 471.9 ps (r17) | |
| Clock power below 9.33 mW | 9.33 mW | 10.58 mW (r17) | no |
| Power on the workload, TT | 194.8 mW | 196.0 mW, 153.1 mW of it in the SRAMs (r17) | |
| Static IR drop on VDD within 3% | 2.77% | 2.61% (r17) | yes |
| Mutants by the main testbench alone, at least 85% | 29 of 30 | 28 of 30 (r17), mutant 28 in the bank 7 weight sum survives | yes |
| Synthesized cells (sign-off) | 129,656 | 128,814 (r17) | |

## Release 1.1

Release 1.1 keeps the layout and the clock tree of release 1.0. It
documented the clock distribution, judged four other structures against the
tree of release 1.0 and kept that tree, and added the clock-path slew limit
with its check and release views whose sums repeat. The RTL is that of
release 1.0. The release commit is 31f4560, signed
off by the release run r15 (`runs/r15_release.rst`).

What changed against release 1.0:

- The specification gives the clock distribution (section 4.5): the trunk
  and branches, the 133 clock gates by unit, the leaf clusters, the SRAM
  taps, `clk_reg` and scan shift, and the insertion floor of a west pin and
  a 545 um core, 369 ps at SS and 254 ps at FF (`flow/clock_floor.py`). A
  reviewer with no part in it tried to break it (STAYLA-DSL Design Review,
  section 4, rows K1 to K6).
- Four clock structures were built and judged against the tree of release
  1.0: larger tree buffers, the gates moved beside their registers with
  two-level gated branches, a scripted trunk of long spans, and the upper
  levels on M6 and M7 (`runs/r12_clock_tree.rst`). None lowered the
  insertion without a loss in skew, hold, clock power or routed slack, so the
  tree of release 1.0 is kept.
- The constraints limit the transition on every clock path to 80 ps in both
  modes (`constraints/clock_transition.sdc`). `make clock-slew-check` reads
  the slew at every pin of both clock networks on the routed layout, at SS
  and FF in both modes, and fails `make signoff` on a pin over the limit;
  `make clock-slew-check-fault` shows it failing on a 20 ps limit. The
  layout flow reads the constraints without the limit, because its tree
  builder takes the limit as its aim and then built a tree over 30 ps later with
  twice the hold buffers (review row K1).
- The final GDS and the routed SPEF carry the time of the last commit of the
  layout sources in their date fields, so two builds of one commit give the
  same SHA-256 (`runs/r13_repeatable_views.rst`).
- The layout picture tells the macros, the units and the clock tree apart
  (`make floorplan-picture`).
- The clone record compares both builds with one timer
  (`runs/r09_clones.rst`, section 6: +25.4 ps with copies, +26.0 ps final).

The aims of the clock distribution are given below against release 1.0.

| Aim | Release 1.0 (r10) | Release 1.1 (r14) | Met |
|---|---|---|---|
| Mean `clk_core` insertion at SS at most 400 ps, near the floor | 490.7 ps | 490.7 ps; best attempt 436 to 452 ps after the tree (r12, A1); floor 369 ps, 387 ps derated | no |
| Skew at most 30 ps at SS and FF | 28.3, 25.0 ps | 28.3, 25.0 ps | yes |
| Sign-off `clock_power_mw` below release 1.0's | 9.33 mW | 9.33 mW (r14) | no |
| Setup at SS, hold at SS and FF no worse | +26.0, +23.8, +4.7 ps | +26.0, +23.8, +4.7 ps | yes |
| Hold buffers at most 1,335 | 1,335 | 1,335 | yes |
| Global route overflow at most 21 and 14 edges | 21, 14 | 21, 14 | yes |
| No slew or capacitance violation | none | none; clock pins at most 77.1 ps at SS against 80 ps | yes |
| SRAM clock lead covering the 50 ps input hold at FF | 20.6 to 48.8 ps, SRAM input hold +6.0 ps | the same | yes |

The insertion is set by the tree builder's upper levels, spans of 85 to
180 um in about eight levels, and by gated branches of three or four levels
under gates placed far from their registers (up to 235 um). A tree near the
floor needs five or six spans of 110 to 160 um on M6 and M7 and two-level
gated branches balanced together with the trunk, which the tree builder
does not do across separate roots (`runs/r12_clock_tree.rst`, section 5).

Sign-off's SRAM power, 153.0 mW, is the macros' own Liberty power on the
workload, 83.0 mW, plus the 70.0 mW of the locked limits' `macro_mw`
figures, which sign-off adds to each macro (run r14, `power/instances.tsv`).
The power and the IR drop carry both, so the drop of 2.77% is an upper bound
for the specification's 70 mW; the drop with 70 mW alone was not computed.
Sign-off counts 10 exceptions: the eight path exceptions of the constraint
files and the case analysis on `scan_en` in each mode
(`doc/integration.rst`, section 4.4).

Known limitations of release 1.1 are those of release 1.0 below, except the
SRAM power and exception counts explained above, with the open items at the
end of this file. The GDS and SPEF sums of release 1.1 repeat from the
commit and are given in `doc/integration.rst`, section 1.2.

## Release 1.0

Release 1.0 is the layout of run r10. The release commit is the one that
adds this section. It changes only documents, records, `runs/signoff.csv`
and the timing and clock report scripts against commit 7c13ebc, so the
sign-off figures of run r10 on 7c13ebc hold for it.

The release sign-off, `make signoff SIGNOFF_ARGS=--release` in a clean
checkout of the release commit c59a994, gave SIGNOFF PASS with 30 checks
passed and nothing open; its record check found every figure equal to run
r10's (`runs/r11_release.rst`). CI passed on the same commit.
A clean build of c59a994 during release 1.1 gave the same netlist sum, GDS
size and committed views (`runs/r15_release.rst`, section 5).

The hand-off views are listed below. The committed ones are compared at
every sign-off; the others are built by `make handoff` and identified by
size and SHA-256 (`make handoff-sums`).

| View | Kept in | Bytes | SHA-256 |
|---|---|---|---|
| `stayla_dsl.lef` | `views/` | 70,460 | compared by sign-off |
| `stayla_dsl_ss.lib`, `stayla_dsl_ff.lib` | `views/` | 1,156,978, 1,136,394 | compared by sign-off |
| `stayla_dsl_ss.sdc`, `stayla_dsl_ff.sdc` | `views/` | 161,214, 160,516 | compared by sign-off |
| `stayla_dsl.scan` | `views/` | 2,679,365 | compared by sign-off |
| `stayla_dsl.gds` | `build/handoff` | 209,832,040 | b0ba11294191da67eb6a5f2379bd12016952d2fac1ab9583ca33c2fe17006895 |
| `stayla_dsl.v` | `build/handoff` | 37,195,096 | c955cd2f13f5d524275f1dde446a914328a99de5adb33e1ab3cc5b347b581bb7 |
| `stayla_dsl.spef` | `build/handoff` | 236,995,059 | e9cffb4abca96e0ce3c9e9f481156e32b047468fa7ff5623c1d121235dad6015 |

Known limitations of the release:

- Global route overflow is not zero: 21 gcell edges are one track over the
  router's adjusted capacity at the first route and 14 after its repairs,
  below the north-row channel mouths and at two macro pin edges. The
  router finished with no violation. The limit is the read data of the
  north-row banks meeting at a 20 um channel mouth (`runs/r10_closure.rst`,
  section 2).
- Hold is thin: +4.7 ps at FF at sign-off, and the SRAM data inputs keep
  6.0 ps in the flow's report. The margin of 12 ps covers the worst drift
  measured on two layouts, 11.6 ps.
- The bank carry-save registers are restructured by synthesis and listed
  under `[[retimed]]`; the routed netlist is proved equal to the RTL by the
  equivalence check.
- The ingress mutant that survives the main testbench is caught only by the
  pitch sweep bench, which sign-off counts for mutants but not at a release;
  the main testbench alone catches 29 of 30.
- The RTL changed after freeze to remove the register copies, which the
  freeze rule of the specification (section 6.5) allows only for a fault or a
  sign-off miss (STAYLA-DSL Design Review, section 3).
- The synthesized count, 129,656 cells, is above the roughly 110,000 at which
  one sign-off run is known to fit this machine; it fitted with three jobs.
- The capture test runs without delays and forces the SRAM outputs; a swap of
  two flops that capture equal values in every pattern would pass it.
- The ASAP7 kit has no antenna rules, so the LEF carries no antenna data,
  and the SPEF is one extraction used at both corners. The parent derates the
  models' delay arcs as `doc/integration.rst` gives.
- The SRAMs have typical views only; their power (153.0 mW) and timing are
  estimates from those views with a 10% derate.
- The clock report's mean `clk_core` arrival at SS (490.7 ps, late, with
  derate) and sign-off's mean clock arrival figure (459.9 ps) are computed
  differently; the integration notes give the clock report's.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, the unit testbenches, a check that the committed
testbench cases are what the generator writes, the function sign-off (design,
bench, coverage and mutants), synthesis with its equivalence check, the early
sign-off on the netlist and on the placed layout, the layout flow at full size
through detailed routing with the routed timing at each corner, the
floorplan, scan and slack checks, the router's violation report, the
equivalence of the routed netlist with the RTL, the scan shift, scan
capture and four-state simulations, the two scan fault checks, the
project's own checks (SLVT share, utilization and aspect, weight-stage slack
balance) and the fault targets of the spare reach, revision and model
misses checks.

`make signoff` rebuilds everything from the checkout, runs those scripts,
measures the clock trees (`make layout-clocks`), builds and checks the
hand-off views (`make handoff`) and runs the whole sign-off with three jobs.
The model check fails on any port whose model slack differs from flat
timing by more than 3 ps, unless `flow/handoff_known.txt` lists it with its
reason; the list is empty for release 1.3.1.
`SIGNOFF_ARGS=--release` applies the release bars and `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. `make handoff-views` renews the committed views
in `views/`, and `make handoff-sums` writes the size and SHA-256 of the
GDS, netlist and SPEF. `make stage-slack-table` writes `runs/stage_slack.rst`,
`make layout-hold-drift` measures the hold lost between the repair after
global route and sign-off's view, and `make congestion-picture` draws the
global route overflow (it needs Python's pillow). `make floorplan-picture`
draws the macros, the cells coloured by unit and the clock tree of
`FLOORPLAN_DEF` (the routed DEF unless given) into `FLOORPLAN_IMAGE`
(`doc/layout.png` unless given), also with pillow. A DEF written after clock
tree synthesis has no clock wires, so its clock nets are drawn from driver to
loads. `doc/integration.rst` describes the views and how the parent uses the
block.

The metal change of release 1.2.1 is kept under `eco/`, with its make
files `eco/eco.mk`, `tools/eco.mk` and `tools/eco_layout.mk`, but it is
built on the base layout of release 1.2, which the RTL of releases 1.3 and
1.3.1 no longer rebuilds. The `Makefile` therefore leaves those make files out, and
neither `make ci` nor `make signoff` runs them. Its targets (`make eco-src`,
`eco-test`, `eco-function`, `eco-layout`, `eco-equiv`, `eco-timing`,
`eco-scripts`, `eco-handoff`, `eco-views`, `eco-picture` and
`eco-signoff`) run in a checkout of commit 5e77b52, the last commit of
release 1.2.1, as the Release 1.2.1 Change notes describe.

The project needs the installed `signoff` command, which is the project's
sign-off: only SIGNOFF PASS signs the design off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenROAD,
KLayout and Python 3 with pytest. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/dsl_tables_pkg.sv` is generated by `model/dsl_tables.py` |
| `model/` | reference model in integer Python |
| `tb/` | top-level testbench, the pitch sweep bench, and the SRAM and clock-gate simulation models |
| `tests/` | model tests, unit testbenches, scan testbenches, testbench cases written by `tests/gen_cases.py` |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | layout settings, hook scripts and the project's own layout checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `views/` | committed hand-off views (LEF, Liberty, SDC, scan chain view), written by `make handoff-views` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, records, the stage slack table and the figures of the last sign-off |
| `eco/` | metal-only change of release 1.2.1 (patches, change script, sign-off figures, views, picture), kept and not built; it runs at commit 5e77b52 |
| `tools/` | everything that names the implementation tools |

## Open items

- The release run of release 1.3.1 (`make signoff SIGNOFF_ARGS=--release`
  in a clean checkout of a release commit) has not been made, so release
  1.3.1 has no release sums yet.
- Setup at SS keeps +11.5 ps on the `bev_tready` input. The mean clock insertion
  at SS (461.3 ps) and the clock power stay above the aims of release 1.1
  (at most 400 ps, below 9.33 mW; `runs/r12_clock_tree.rst`, section 5), and
  the skew at SS is 44.9 ps.
- The slowest clock pin keeps 7.9 ps under the 80 ps limit at SS
  (review row K2), and the SRAM tap lead is measured but not bounded (row
  K3).
- The weight clamps of banks 1 to 6 are not exercised, and the testbench
  case of design review row S5 is not written.
- Mutant 93 of the control set survives as an equivalent mutant (Release
  1.3.1 above), and the ingress mutant that survives the main testbench is
  caught only by the pitch sweep bench.
- `make formal-regport-wide` fails as a listed miss (Release 1.3.1 above).
- Global route overflow (17 and 14 gcell edges), and the other limitations
  listed under Release 1.0, stand.
- The make targets of the equivalence checks carry the tool's name
  (`synth-eqcheck`, `layout-eqcheck`) in the `Makefile`.
- The metal-only change of release 1.2.1 is no longer built; it runs at
  commit 5e77b52.
