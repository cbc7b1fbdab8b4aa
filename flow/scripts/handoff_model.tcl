# ============================================================================
# handoff_model.tcl : routed block timing model at one corner
# ============================================================================

# One corner a session
# With several corners loaded, a fast model has carried slow values (the
# clock-to-output, the minimum period), which hides hold at the parent, so
# each corner is written by a session of its own.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}

read_db $::env(HANDOFF_DB)
read_spef -corner $corner $::env(HANDOFF_SPEF)

# Constraints without port drivers
# Port budgets count from the built tree, as in the flow after the tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Model and constraints
write_timing_model -corner $corner -library_name stayla_dsl_$corner $::env(HANDOFF_LIB)
write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)

# Flat clock-to-output of the reference ports
# The model's arcs leave the on-chip variation derates to the parent, so
# the arrivals that the model check compares with them are taken without.
unset_timing_derate
set reference [open $::env(HANDOFF_REFERENCE) w]
foreach port $::env(HANDOFF_PORTS) {
  foreach side {max min} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side -corner $corner] 0]
    set arrival [get_property $path arrival]
    puts $reference [format "%s %s %.2f" $port $side $arrival]
  }
}
close $reference

report_checks -corner $corner -to [get_ports [lindex $::env(HANDOFF_PORTS) 0]] -path_delay min_max -digits 1
