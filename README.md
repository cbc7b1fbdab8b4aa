# STAYLA-DSL

STAYLA-DSL is the Gaussian depth-splat lift of an automotive surround-view
NPU. It takes a stream of pixels, each with 16 INT8 features and a depth mean
and variance, spreads every pixel along its camera ray over a window of up to
16 depth bins with a Gaussian weight, accumulates the weighted features in a
32 x 16-cell bird's-eye-view tile held in eight SRAM banks, and at the end of
a tile streams out every cell divided by its weight sum. It is one flat ASAP7
hard macro, `stayla_dsl`, with a core clock of 1.475 GHz (677.9 ps) at SS and
20 SRAM macros. The NPU carries four instances.

![Routed layout, lower metal layers](doc/layout.png)

The picture shows the routed layout of sign-off run r08 (flow and RTL of
commit 15c55ca, RTL frozen at commit 23704ee): banks in two rows at the west
and east ends, their channels between the macro pairs, the ray tables at the
north of the centre, and the crossbar and readout buses in the band between
the rows.

## Status

The design is **signed off**: sign-off run r08 on the layout of commit
15c55ca gave SIGNOFF PASS with 28 checks passed and six with nothing to
judge. It ran from a clean checkout of that commit on the database that the
flow built from it; `make signoff` was not run as one command. The project's
own scripts (scan shift through every chain, four-state reset, SLVT share,
utilization and aspect, weight-stage slack balance) passed in CI on a clean
build of the same commit, whose flow gave the same figures. The RTL was
frozen at commit 23704ee, and the die and core are fixed in the layout
settings. The hand-off views are built and checked by `make handoff`. The
LEF, Liberty and SDC views are committed under `views/`, and sign-off's
rebuilt check compares them with a new build.

Commit 05b7e1d changed the RTL after sign-off. It removes the register
copies of the bank phase, the bank weight and the scheduler state, none of
which gained routed slack on a path that needs it (run r09). On that RTL the
function sign-off, the unit tests, synthesis with its equivalence check and
the four-state simulation pass (STAYLA-DSL Design Review, section 3). Its
layout, scan shift, routed equivalence and sign-off have not been run, so
the figures below are still those of r08 unless the row says otherwise.

The table gives the specification's targets against the latest measured
results. Runs are recorded under `runs/`, and sign-off's figures of the last
complete run under `runs/signoff.csv`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput on conflict-free 16-bin windows | at most 4.0 cycles a pixel | 4.000 | r08 bench `test=workload`, 15c55ca |
| Latency, handshake to bank write of slot 15 | at most 28 cycles | 24, readout start checked cycle-exact | r08 bench `test=tlast`, 15c55ca |
| Bit-exact BEV output against the model | every beat | 9 of 9 runs pass | r08 bench, 15c55ca |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 in control, with the pitch sweep bench; 29 of 30 by the testbench alone | function sign-off, 80e9d0a (RTL of 05b7e1d) |
| Core clock at SS with 5% OCV | 677.9 ps | +15.4 ps setup slack, both modes | r08, 15c55ca |
| Placed setup slack before repair | within about 34 ps | -30.3 ps | r06, 23704ee |
| Hold at SS and FF | no negative slack | +5.9 ps (FF, pixel input) | r08, 15c55ca |
| Slew, capacitance at every pin | Liberty limits | none over, worst slew 0.231 ns of 0.32 | r08, 15c55ca |
| Synthesized cells | ceiling 170,000 (about 110,000 fits one sign-off run) | 127,854 | r08, 15c55ca |
| SLVT share of cells | at most 35% | 15.8% of 139,872 logic cells | own check, 15c55ca |
| Starting utilization and outline | 63%, 4:1 | 63.0%, 3.998:1; core 545.184 x 136.350 um, die 549.504 x 140.670 um | own check, 15c55ca |
| Global route overflow | none | 61 tracks on 61 edges, none short of tracks | flow, 15c55ca |
| Router DRC violations | none | 0 | r08, 15c55ca |
| Signal layers and supply layers | M1 to M7, M8 and M9 | no net above M7, no supply above M9 | r08, 15c55ca |
| Static IR drop per rail | within 3% | 2.50% on VDD, 1.94% on VSS | r08, 15c55ca |
| Weight-stage slack balance | within 15% of the period (101.7 ps) | 63.5 ps spread | own check, 15c55ca |
| Clock trees, SS | measured | `clk_core` 439.4 to 465.5 ps, 26.1 ps skew; SRAM clocks 24.8 to 77.0 ps early | `make layout-clocks`, 15c55ca |
| Clock trees, FF | measured | `clk_core` 267.9 to 286.0 ps, 18.1 ps skew; SRAM clocks 12.3 to 45.0 ps early | `make layout-clocks`, 15c55ca |
| DRC, LVS, full sign-off | SIGNOFF PASS | SIGNOFF PASS; DRC and LVS passed, 0 router violations | r08, 15c55ca |

The block is flat, one level, so no timing across a hierarchy is needed:
sign-off times the whole block at once. The SDC sets no slew limit on clock
paths, so the own check of clock-path slew does not apply; the clock report
measures the register clock pins anyway (at most 46.5 ps at SS).

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, the unit testbenches, a check that the committed
testbench cases are what the generator writes, the function sign-off (design,
bench, coverage and mutants), synthesis with its equivalence check, the early
sign-off on the netlist and on the placed layout, the layout flow at full size
through detailed routing, the floorplan, scan and slack checks, the router's
violation report, the equivalence of the routed netlist with the RTL, the scan
shift and four-state simulations and the project's own checks (SLVT share,
utilization and aspect, weight-stage slack balance).

`make signoff` rebuilds everything from the checkout, runs those scripts,
measures the clock trees (`make layout-clocks`), builds and checks the
hand-off views (`make handoff`) and runs the whole sign-off. `make handoff`
alone writes the GDS, LEF, SS and FF Liberty, SDC, netlist and SPEF into
`build/handoff` from a routed build, `make handoff-views` also copies the
LEF, Liberty and SDC into `views/`, and `make handoff-sums` writes the size
and SHA-256 of the GDS, netlist and SPEF. `doc/integration.rst` describes
the views.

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
| `tests/` | model tests, unit testbenches, testbench cases written by `tests/gen_cases.py` |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | layout settings, hook scripts and the project's own layout checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, records and the figures of the last sign-off |
| `tools/` | everything that names the implementation tools |

## Open items

Nothing that sign-off judges is open on the layout of r08. The items below
are known and left as they are.

- The RTL of commit 05b7e1d, without the register copies, has no layout or
  sign-off of its own. The build of it in run r09 met setup with only
  +4.6 ps of worst slack and needed 969 more hold buffers than the build
  with copies.
- The synthesized count, 129,676 cells on the RTL of 05b7e1d (127,854 at
  r08), is above the roughly 110,000 at which a one-level sign-off is known
  to fit this machine. It fitted with
  three cores in 89 minutes (run r08).
- Placed setup slack is -30.3 ps before the repair that follows the clock
  tree, inside the -34 ps that `signoff/pending` allows. The ingress
  direction registers on those paths were not copied (run r06, section 3).
- Hold is thin: +5.9 ps at FF on a pixel input at sign-off, and +1.7 ps in
  the flow's own report.
- The ingress mutant that survives the testbench alone is caught only by the
  pitch sweep bench, which sign-off does not count at a release
  (STAYLA-DSL Specification, section 8). The scan shift test cannot tell two
  flops that trade places within a chain.
- The register comparison with the RTL leaves the banks' carry-save
  registers, which synthesis restructures, and a few hundred other points to
  random simulation.
- The timing models carry no on-chip variation and none of the block's
  timing exceptions, the LEF has no antenna figures, and the SPEF is one
  extraction for both corners (`doc/integration.rst`).
- The outline is fixed in the specification and the layout settings; the
  locked limits have no entry for it.
