# ============================================================================
# resets.sdc : asynchronous reset inputs
# ============================================================================

# The raw resets reach only the asynchronous clears of the two-flop reset
# synchronizer of their domain. Assertion is asynchronous and release is
# retimed by the synchronizer, so the bound only keeps both stages clearing
# within one cycle of their clock. Removal is not a concern for the same
# reason, so the hold side is cut.
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Same for the register port domain, within one clk_reg cycle
set_max_delay 4500 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
