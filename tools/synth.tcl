# ============================================================================
# synth.tcl : gatesyn synthesis of stayla_dsl at the slow corner
# ============================================================================

lassign $argv out threads flavours effort
set sources [lrange $argv 4 end]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells at SS, then the SRAM macros
foreach flavour $flavours {
    read_liberty {*}[lsort [glob $out/lib/asap7sc7p5t_*_${flavour}_SS_*.lib]]
}
read_liberty $out/lib/fakeram7_64x256.lib $out/lib/fakeram7_256x32.lib

# Cells the flow bars, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top stayla_dsl {*}$sources

set_reset_inputs {rst_core_n rst_reg_n}

# Registers pair by name with the RTL for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules for the cell count, with logic optimised across them
set_keep_hierarchy -all -across

# Each revision bit keeps its own port and tie cell, so that the ID value is
# not folded into the read multiplexer and a metal change can set another.
set_keep_hierarchy -ports dsl_revision_bit

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the mean clock arrival at the registers, and
# at_mean_arrival names no register before the tree. A zero latency keeps
# gatesyn from charging the tree depth to every port path.
set_clock_latency 0 [get_clocks {clk_core clk_reg}]

# Clock gates placed in the RTL stay, even one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_*"]

# The bank overflow nets stay, each with a driver of its own, as the taps of
# a metal change that reports saturation.
set_dont_touch [get_nets -hierarchical {*channel_add*overflow *weight_overflow}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $out/stages
synthesize -effort $effort -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir $out/reports
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells_by_unit.txt
report_cell_usage -flat > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/paths.txt

write_netlist -flat -paths $out/stayla_dsl.v
