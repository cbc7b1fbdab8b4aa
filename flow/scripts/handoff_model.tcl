# ============================================================================
# handoff_model.tcl : routed block timing model at one corner
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]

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
# The sign-off derates stay loaded. The writer applies them to the setup,
# hold, pulse width and period checks, but not to the clock-to-output arcs,
# which the parent derates as its own cells.
write_timing_model -corner $corner -library_name stayla_dsl_$corner $::env(HANDOFF_LIB)
write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
handoff_header $::env(HANDOFF_LIB) "/*" " */"
handoff_header $::env(HANDOFF_SDC_OUT) "#" ""

# Flat reference at the ports
# Each port gets a zero delay against the clock at its own clock port, as
# the model check does at the parent, and the sign-off derates stay.
set_input_transition 0 [all_inputs]
set reference [open $::env(HANDOFF_REFERENCE) w]
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  set clock     [handoff_port_clock $port]
  set direction [get_property [get_ports $port] direction]
  if {$clock eq ""} {
    continue
  }
  if {$direction eq "input"} {
    unset_input_delay [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    unset_output_delay [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  lappend timed $port $direction
}
foreach {port direction} $timed {
  set slacks [lmap side {max min} {get_property [get_ports $port] slack_$side}]
  puts $reference "$port $direction $slacks"
}
close $reference

report_checks -corner $corner -to [get_ports bev_tvalid] -path_delay min_max -digits 1
