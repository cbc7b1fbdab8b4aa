# ============================================================================
# fanout_report.tcl : high-fanout registers and their placed setup slack
# ============================================================================
#
# Lists every register whose output reaches at least FANOUT_MIN loads and
# the worst setup slack through its output pin at the slow corner. Loads are
# counted through the buffers and inverters that follow the register (an
# ASAP7 scan flop has only QN, so every register drives an inverter first),
# the way a clone would split them. Registers whose name matches
# FANOUT_NAMES (a list of glob patterns) are listed whatever their fanout.
# The stage is read with placement parasitics, so the figures are those
# that the clone decisions are taken from.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
estimate_parasitics -placement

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

set rows {}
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
      set named 1
      break
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [end_loads [$iterm getNet]]
    if {$loads >= $fanout_min || $named} {
      set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set slack [get_property [lindex $pin 0] slack_max]
      lappend rows [list $name $master $loads $slack]
    }
  }
}

puts "\n== Registers by fanout, placed setup slack at the slow corner (ps)"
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
