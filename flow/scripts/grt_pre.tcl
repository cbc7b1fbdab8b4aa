# ============================================================================
# grt_pre.tcl : hold repair options for the global route step
# ============================================================================

# The stock step calls repair_timing_helper without options. By default the
# repair goes on padding ends that already meet HOLD_SLACK_MARGIN, which cost
# 2,000 to 3,000 cells here for no failing end, so HOLD_REPAIR_ARGS are added
# to that call as they are to the one after the clock tree.
if {[info commands repair_timing_helper_stock] eq ""} {
  rename repair_timing_helper repair_timing_helper_stock
  proc repair_timing_helper {args} {
    repair_timing_helper_stock {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}
