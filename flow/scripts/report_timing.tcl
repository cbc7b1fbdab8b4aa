# ============================================================================
# report_timing.tcl : stage timing, area and threshold mix
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc

# Extracted parasitics once routed, placement estimates before
set spef $::env(RESULTS_DIR)/$::env(TIMING_STAGE).spef
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# Setup, which the slow corner sets
puts "\n== Setup"
report_wns -max -digits 1
report_tns -max -digits 1
foreach group {clk_core clk_reg asynchronous} {
  puts "\n== Worst setup endpoints, group $group"
  report_checks -corner slow -path_delay max -path_group $group -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1
}
puts "\n== Worst setup path, clk_core"
report_checks -corner slow -path_delay max -path_group clk_core -fields {fanout capacitance slew} -digits 1

# Hold at both corners
puts "\n== Hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "\n== Worst hold endpoints, $corner corner"
  report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}

# Area and threshold mix
puts "\n== Area"
report_design_area
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
dict for {flavour count} $counts {
  puts [format "cells %-2s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}

# Slew, capacitance and fanout limits
puts "\n== Electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators
