# ============================================================================
# eco_timing.tcl : slack of the changed paths at one corner
# ============================================================================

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

# Registers that the change uses
# A spare register is in use once its data pin leaves the tie nets.
set endpoints {}
foreach cell [get_cells spare_*] {
  if {![string match SDFH* [get_property $cell ref_name]]} {
    continue
  }
  set pin [get_pins [get_full_name $cell]/D]
  if {![string match spare_*_low_* [get_full_name [get_nets -of_objects $pin]]]} {
    lappend endpoints [get_full_name $pin]
  }
}
lappend endpoints {u_csr.core_rdata[2]$_DFFE_PP_/D}
puts "\n== Corner $corner, [llength $endpoints] changed endpoints"

foreach delay {max min} {
  puts "\n== Changed endpoints, $delay"
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay $delay] 0]
    if {$path eq ""} {
      puts [format "%-60s %s" $endpoint unconstrained]
      continue
    }
    puts [format "%-60s %8.1f" $endpoint [get_property $path slack]]
  }
}

# Paths through the taps
puts "\n== Worst setup through the overflow taps"
report_checks -path_delay max -through [get_nets -hierarchical *overflow] -group_path_count 16 \
  -endpoint_path_count 1 -format end -digits 1
puts "\n== Worst setup path to a changed endpoint"
report_checks -path_delay max -to [get_pins $endpoints] -fields {fanout capacitance slew} -digits 1
puts "\n== Worst hold path to a changed endpoint"
report_checks -path_delay min -to [get_pins $endpoints] -fields {fanout capacitance slew} -digits 1
