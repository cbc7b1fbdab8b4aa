# ============================================================================
# handoff_check.tcl : timing models against the flat routed timing
# ============================================================================

# Run in the hand-off folder. A failed check ends the session with status 1.
source [file join [file dirname [info script]] handoff_common.tcl]
set corners     {ss ff}
set constraints $::env(HANDOFF_CONSTRAINTS)
set tolerance   3.0
set failures    {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL  $text"
}

proc untimed {slack} {
  expr {![string is double -strict $slack] || abs($slack) > 1e20}
}

# Models
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner stayla_dsl_$corner.lib
}
set_cmd_units -time ps -capacitance fF

# One instance of the block, every port connected
set ports {}
set cell [get_lib_cells stayla_dsl_ss/stayla_dsl]
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set bits {}
    while {[$members has_next]} {
      lappend bits [[$members next] name]
    }
    $members finish
    regexp {\[(\d+)\]} [lindex $bits 0] -> first
    regexp {\[(\d+)\]} [lindex $bits end] -> last
    set range "\[$first:$last\] "
  }
  lappend ports [$port name] $direction $range
}
$iterator finish

set verilog [open logs/probe.v w]
set names [lmap {name direction range} $ports {set name}]
puts $verilog "module handoff_probe ([join $names {, }]);"
foreach {name direction range} $ports {
  puts $verilog "  $direction $range$name;"
}
puts $verilog "  stayla_dsl block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog logs/probe.v
link_design handoff_probe

# Parent constraints
# The clocks and their crossing bounds are the block's own files. The
# derate is the sign-off one, on the model's delay arcs only: its setup and
# hold checks already hold it.
source [file join $constraints clocks_func.sdc]
source [file join $constraints crossings.sdc]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_transition 0 [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -cell_delay -late  1.05 [get_cells block]
set_timing_derate -cell_delay -early 0.95 [get_cells block]

# Flat slacks, each port at zero delay against its own clock
foreach corner $corners {
  set path logs/reference_$corner.txt
  if {![file exists $path]} {
    fail "no flat reference $path"
    continue
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 4} {
      fail "unparsed reference line at $corner: $line"
      continue
    }
    lassign $line port direction setup hold
    dict set flat $port $corner [list $setup $hold]
    dict set direction_of $port $direction
  }
  close $file
}
if {![info exists flat]} {
  puts "handoff-check: no flat reference read"
  exit 1
}
dict for {port direction} $direction_of {
  set clock [handoff_port_clock $port]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Every data port in the reference
foreach port [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}] {
  if {[handoff_port_clock $port] ne "" && ![dict exists $flat $port]} {
    fail "$port: no flat reference"
  }
}

# Model slacks against the flat ones
# Setup is compared at both corners and so is hold; the sign-off corners
# are setup at SS and hold at FF.
set worst {}
dict for {port by_corner} $flat {
  set direction [dict get $direction_of $port]
  set group [handoff_port_group $port $direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach corner $corners {
    if {![dict exists $by_corner $corner]} {
      fail "$port: no flat reference at $corner"
      continue
    }
    foreach side {max min} check {setup hold} expected [dict get $by_corner $corner] {
      set paths [find_timing_paths $through [get_ports $port] -path_delay $side -corner $corner]
      set slacks [lmap path $paths {get_property $path slack}]
      set model [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "INF"}]
      if {[untimed $model] && [untimed $expected]} {
        continue
      }
      if {[untimed $model] || [untimed $expected]} {
        fail "$port $check at $corner: model $model ps, flat $expected ps"
        continue
      }
      set difference [expr {$model - $expected}]
      set key [list {*}$group $corner $check]
      if {![dict exists $worst $key]} {
        dict set worst $key [list 0 $expected $model 0.0 ""]
      }
      lassign [dict get $worst $key] count low_flat low_model largest largest_port
      incr count
      set low_flat  [expr {min($low_flat, $expected)}]
      set low_model [expr {min($low_model, $model)}]
      if {abs($difference) >= abs($largest)} {
        set largest $difference
        set largest_port $port
      }
      dict set worst $key [list $count $low_flat $low_model $largest $largest_port]
      if {abs($difference) > $tolerance} {
        fail [format "%s %s at %s: model %.1f ps, flat %.1f ps" $port $check $corner $model $expected]
      }
    }
  }
}

# Worst slack of each group and the largest difference
puts [format "\n%-5s %-4s %-6s %-6s %5s %9s %9s %9s  %s" \
  group dir corner check ports flat model difference port]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] count low_flat low_model largest largest_port
  puts [format "%-5s %-4s %-6s %-6s %5d %9.1f %9.1f %9.1f  %s" \
    {*}$key $count $low_flat $low_model $largest $largest_port]
}

if {[llength $failures]} {
  puts "handoff-check: [llength $failures] failures, tolerance $tolerance ps"
  exit 1
}
puts "handoff-check: every data port of both models within $tolerance ps of flat timing"
