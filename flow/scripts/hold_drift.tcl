# ============================================================================
# hold_drift.tcl : fast-corner hold by endpoint, as repair or sign-off sees it
# ============================================================================

# HOLD_VIEW repair: the global-routed database with both corners loaded and
# global route parasitics, as the repair after global route times it.
# HOLD_VIEW routed: the finished database at the fast corner alone, with the
# kit-rules extraction, as sign-off times it.
set view $::env(HOLD_VIEW)
if {$view eq "repair"} {
  define_corners slow fast
  foreach lib $::env(HOLD_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
} else {
  define_corners fast
}
foreach lib $::env(HOLD_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# The repair reads the constraints that the flow wrote after the tree, with
# the port budgets resolved there. Sign-off reads the parasitics first and
# then resolves the budgets from the block's own constraints.
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
if {$view eq "repair"} {
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
  source $::env(HOLD_SET_RC)
  estimate_parasitics -global_routing
} else {
  read_spef -corner fast $::env(HOLD_SPEF)
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
}

puts "== Hold endpoints, fast corner, view $view"
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(HOLD_SLACK_MAX) -format end -digits 2
