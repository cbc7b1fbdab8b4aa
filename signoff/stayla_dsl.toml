# ============================================================================
# stayla_dsl.toml : sign-off configuration of the stayla_dsl level
# ============================================================================

include = "signoff/stayla_dsl.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Netlist and layout
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/stayla_dsl.v"
def   = "build/flow/results/asap7/stayla_dsl/base/6_final.def"
gds   = "build/flow/results/asap7/stayla_dsl/base/6_final.gds"

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The kit ships an empty stub for this one
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The kit's model ORs each write into the old word
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports, a quarter of their chain's clock period in every mode
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 25]
output_pct = [0, 25]

# The interface budgets of functional mode, kept while shifting
[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "bev_*"
modes     = ["shift"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ----------------------------------------------------------------------------
# Further benches
# ----------------------------------------------------------------------------

# A pitch write landing inside one pixel's configuration sample
[[extra_bench]]
top      = "stayla_dsl_pitch_tb"
files    = ["tb/stayla_dsl_pitch_tb.sv"]

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pix_tdata[172]", "pix_tdata[173]", "pix_tdata[174]", "pix_tdata[175]"]
reason = "reserved bits of the pixel word, ignored by the block"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into 16 chains after placement; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Request and done levels of the register port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_int", "u_csr.core_done"]
reason = "four-phase handshake levels, each through a two-flop synchronizer"

# Access fields into clk_core, sampled behind the synchronized request
[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "held from one clk_reg cycle before req_int rises until done returns"

# Read data into clk_reg, captured behind the synchronized done
[[crossing]]
scheme = "qualified"
from   = ["u_csr.core_rdata"]
reason = "held by the core while done is high"

# Raw resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset into the data input of the two-flop reset synchronizer of each domain, which asserts and releases on the domain's clock"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "held inactive by the tester while shifting; the reset synchronizers stay outside the chains"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Registers that synthesis restructures
# ----------------------------------------------------------------------------

# The outputs these registers feed were proved equal to the RTL, and the
# routed netlist is proved equal by the equivalence check in CI.
[[retimed]]
registers = ["u_xbar.bank_slice*.accumulator.multiply.partial_*", "u_xbar.bank_slice*.accumulator.multiply.stage_2*.product"]
reason    = "synthesis restructures the carry-save tree of each bank multiply's first stage: in run r05 its carry registers held another split of the same sum and the product registers behind them had no partner"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Committed copies of the views that make handoff-views writes
[[rebuilt]]
committed = "views/stayla_dsl.lef"
built     = "build/handoff/stayla_dsl.lef"

[[rebuilt]]
committed = "views/stayla_dsl_*.lib"
built     = "build/handoff/stayla_dsl_*.lib"

[[rebuilt]]
committed = "views/stayla_dsl_*.sdc"
built     = "build/handoff/stayla_dsl_*.sdc"

[[rebuilt]]
committed = "views/stayla_dsl.scan"
built     = "build/handoff/stayla_dsl.scan"
