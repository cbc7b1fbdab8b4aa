# ============================================================================
# fanout_report.tcl : high-fanout registers and their setup slack
# ============================================================================
#
# Lists every register whose output reaches at least FANOUT_MIN loads and
# the worst setup slack through its output pin at the slow corner. Loads are
# counted through the buffers and inverters that follow the register (an
# ASAP7 scan flop has only QN, so every register drives an inverter first),
# the way a clone would split them. Registers whose name matches
# FANOUT_NAMES (a list of glob patterns) are listed whatever their fanout,
# and a pattern that matches no register stops the run.
#
# A placed stage (3_*) is read with placement parasitics and ideal clocks. A
# finished stage (6_*) is read with propagated clocks and the flow's own
# extraction at the slow corner, which must exist.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
load_design $stage.odb $stage.sdc

# Parasitics by stage
switch -glob $stage {
  3_* {
    set mode placed
    estimate_parasitics -placement
  }
  6_* {
    set mode routed
    set spef $::env(ROUTED_SPEF)
    if {![file exists $spef]} {
      puts "fanout_report: no extracted parasitics at $spef"
      exit 1
    }
    set_propagated_clock [all_clocks]
    read_spef -corner slow $spef
  }
  default {
    puts "fanout_report: stage $stage is neither placed (3_*) nor finished (6_*)"
    exit 1
  }
}

set fanout_min [expr {[info exists ::env(FANOUT_MIN)] ? $::env(FANOUT_MIN) : 24}]
set names      [expr {[info exists ::env(FANOUT_NAMES)] ? $::env(FANOUT_NAMES) : {}}]

# Buffers and inverters are walked through, clock tree cells included
proc is_repeater {inst} {
  set cell [$inst getMaster]
  set name [$cell getName]
  return [regexp {^(BUF|INV|HB)} $name]
}

# Loads behind one net, through repeaters
proc end_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr count [end_loads [$out getNet]]
        }
      }
    } else {
      incr count
    }
  }
  incr count [llength [$net getBTerms]]
  return $count
}

# Worst setup slack through a pin at the slow corner, empty when untimed
proc slow_slack {pin} {
  set paths [find_timing_paths -through $pin -corner slow -path_delay max]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Whole block at the slow corner, from its own paths because the slack
# reports take the worst of both corners
set worst 1e30
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
set total 0.0
foreach path [find_timing_paths -corner slow -path_delay max -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1] {
  set total [expr {$total + [get_property $path slack]}]
}
puts "\n== Setup at the slow corner, $mode"
puts [format "worst slack max %.1f" $worst]
puts [format "wns max %.1f" [expr {min($worst, 0.0)}]]
puts [format "tns max %.1f" $total]

set rows {}
set matched [dict create]
foreach pattern $names {
  dict set matched $pattern 0
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
    continue
  }
  set name [$inst getName]
  set named 0
  foreach pattern $names {
    if {[string match $pattern $name]} {
      dict incr matched $pattern
      set named 1
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [end_loads [$iterm getNet]]
    if {$loads >= $fanout_min || $named} {
      set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      lappend rows [list $name $master $loads [slow_slack [lindex $pin 0]]]
    }
  }
}

puts "\n== Registers by fanout, $mode setup slack at the slow corner (ps)"
puts [format "%-72s %-22s %6s %9s" register cell fanout slack]
foreach row [lsort -integer -decreasing -index 2 $rows] {
  lassign $row name master loads slack
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    set slack [format %.1f $slack]
  } else {
    set slack "untimed"
  }
  puts [format "%-72s %-22s %6d %9s" $name $master $loads $slack]
}
puts "\n== Registers listed: [llength $rows] (fanout of $fanout_min and more, or named)"

# A pattern that names no register is a stale list, not an empty result
puts "\n== Registers by pattern"
set unmatched 0
dict for {pattern count} $matched {
  puts [format "%-60s %6d" $pattern $count]
  if {$count == 0} {
    incr unmatched
  }
}
if {$unmatched > 0} {
  puts "fanout_report: $unmatched of the FANOUT_NAMES patterns match no register"
  exit 1
}
