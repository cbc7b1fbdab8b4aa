# ============================================================================
# final_timing.tcl : routed timing at one corner
# ============================================================================

# One corner a session, as at sign-off
# With both corners loaded, clock arrivals and port budgets mix the corners,
# which left the fast-corner hold 4 ps below sign-off's in run r08.
set corner $::env(TIMING_CORNER)
define_corners $corner
foreach lib $::env(TIMING_LIBS) {
  read_liberty -corner $corner $lib
}

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef -corner $corner $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Worst slack
puts "\n== Corner $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# Worst endpoints
foreach group {clk_core clk_reg asynchronous} {
  puts "\n== Worst setup endpoints, group $group"
  report_checks -path_delay max -path_group $group -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1
}
foreach group {clk_core clk_reg} {
  puts "\n== Worst hold endpoints, group $group"
  report_checks -path_delay min -path_group $group -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1
}

puts "\n== Worst setup path"
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
puts "\n== Worst hold path"
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1

# Slew, capacitance and fanout limits
puts "\n== Electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators
