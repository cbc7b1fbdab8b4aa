# ============================================================================
# grt_pre.tcl : repair options for the global route step
# ============================================================================

# Setup margin
# The repair after global route reads slack from wire estimates. In the first
# layout of release 1.3.1 it ended at +7.8 ps where the routed block read
# -4.3 ps at SS (the bev_tready input into the readout FIFO), so it repairs
# to a margin of that size. Placement and the repair after the tree keep none.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)

# Hold repair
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

# Slew repair
# Case analysis holds scan_en, and a constant net has no slew to repair, so
# the stock repair leaves the scan_en nets as the tree step buffered them
# from placement estimates. The cells' slew limit sits on their outputs
# only, and the far loads of those long nets were over it at sign-off (67
# pins in run r07), where they also read about 20% slower than in the
# flow's own extraction. The repair after global route therefore runs with
# the case analysis lifted and the limit set on every pin, and keeps
# GRT_SLEW_MARGIN percent of it in hand.
if {[info commands repair_design_helper_stock] eq ""} {
  rename repair_design_helper repair_design_helper_stock
  proc repair_design_helper {} {
    set_max_transition $::env(PIN_SLEW_LIMIT) [current_design]
    unset_case_analysis [get_ports scan_en]
    log_cmd repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
  }
}
