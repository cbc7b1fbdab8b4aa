# ============================================================================
# crossings.sdc : register port handshake between clk_reg and clk_core
# ============================================================================

# The register port holds the only paths between the two clocks, and the
# crossing check of sign-off holds each of their registers to its listed
# scheme, so the bounds go from clock to clock. Hold has no meaning between
# asynchronous clocks, so it is cut.

# clk_reg to clk_core
# req_int enters the first stage of the request synchronizer. The held write
# flag, address and write data load one clk_reg cycle before req_int rises
# and stay put until done returns, so they have settled long before the core
# samples them behind the synchronized request. The bound leaves most of a
# core cycle to the first synchronizer stage.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# clk_core to clk_reg
# core_done enters the first stage of the done synchronizer. The core holds
# its read data while done is high, and the clk_reg side captures them only
# behind the synchronized done. The same bound keeps the first stage its
# settling time.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
