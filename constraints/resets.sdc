# ============================================================================
# resets.sdc : asynchronous reset inputs
# ============================================================================

# Each raw reset reaches only the first flop of the two-flop synchronizer of
# its domain, as the data input of a synchronizer: it may fall and rise at
# any time, and the second flop gives the domain a reset that changes only
# after a clock edge. The synchronized reset, and every output and flop input
# that it reaches, is timed against the domain's clock like any register
# path. The bound below only keeps the raw path short, within one cycle of
# the domain's clock. A hold check means nothing at a synchronizer input, so
# the hold side is cut.
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Same for the register port domain, within one clk_reg cycle
set_max_delay 4500 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
