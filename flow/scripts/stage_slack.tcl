# ============================================================================
# stage_slack.tcl : setup slack of each weight pipeline stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc

# Extracted parasitics
# Placement estimates would make the stages look alike, so the run stops
# when the stage has no SPEF. Only the slow corner is reported.
set spef $::env(ROUTED_SPEF)
if {![file exists $spef]} {
  puts "stage slack: no parasitics at $spef"
  exit 1
}
set_propagated_clock [all_clocks]
read_spef -corner slow $spef

# Stage registers
# A register ends stage N when its name ends in _N (tag_3, square_5) or it
# is valid[N]. Only the D pins are taken, so scan shift paths stay out.
set stage_pins [dict create]
set unassigned {}
set register_pattern {^u_lanes\.lane_slice\\?\[(\d+)\\?\]\.weight_pipe\.(.+)/D$}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {![regexp $register_pattern $name -> lane register]} {
    continue
  }
  if {[regexp {^valid\\?\[([1-9])\\?\]\$} $register -> stage]
      || [regexp {^\w+?_([1-9])(\\?\[\d+\\?\])?\$} $register -> stage]} {
    dict lappend stage_pins "$stage $lane" $pin
  } else {
    lappend unassigned $name
  }
}

# Worst setup path into each lane's stage
puts "\n== Weight pipeline setup slack, slow corner (ps)"
puts [format "%-6s %-5s %9s %9s  %s" stage lane registers slack endpoint]
foreach key [lsort -dictionary [dict keys $stage_pins]] {
  lassign $key stage lane
  set pins [dict get $stage_pins $key]
  set worst ""
  set endpoint "-"
  foreach path [find_timing_paths -corner slow -path_delay max -to $pins \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    set worst "none"
  } else {
    set worst [format "%.1f" $worst]
  }
  puts [format "%-6s %-5s %9d %9s  %s" $stage $lane [llength $pins] $worst $endpoint]
}

puts "\nunassigned registers [llength $unassigned]"
foreach name [lrange $unassigned 0 9] {
  puts "  $name"
}
