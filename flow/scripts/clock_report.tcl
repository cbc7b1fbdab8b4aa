# ============================================================================
# clock_report.tcl : routed clock tree latency, skew and SRAM lead
# ============================================================================

# One corner a session, so every arrival is that corner's own
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach lib $::env(CLOCK_LIBS) {
  read_liberty -corner $corner $lib
}

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
read_spef -corner $corner $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Late rising arrival at a clock pin, in ps
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  list [llength $sorted] [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

proc is_sram {pin} {
  string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]
}

# Register leaves by clock, SRAMs apart
set register_pins [dict create]
foreach clock {clk_core clk_reg} {
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[is_sram $pin]} {
      continue
    }
    set value [arrival $pin]
    if {$value ne ""} {
      dict lappend register_pins $clock $value
    }
  }
}

puts "\n== Clock tree at corner $corner, late rising arrival (ps)"
puts [format "%-10s %9s %9s %9s %9s %9s %9s" clock leaves earliest mean latest skew "over 15"]
set means [dict create]
dict for {clock values} $register_pins {
  lassign [summary $values] count earliest mean latest
  dict set means $clock $mean
  set outliers 0
  foreach value $values {
    if {abs($value - $mean) > 15.0} {
      incr outliers
    }
  }
  puts [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %9d" $clock $count $earliest $mean $latest \
    [expr {$latest - $earliest}] $outliers]
}

# Earliest leaves
set early_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
  set value [arrival $pin]
  if {![is_sram $pin] && $value ne "" && $value < [dict get $means clk_core] - 15.0} {
    lappend early_pins [list [get_full_name $pin] $value]
  }
}
foreach entry [lrange [lsort -real -index 1 $early_pins] 0 9] {
  puts [format "  early leaf %-60s %9.1f" {*}$entry]
}

# SRAM clock pins against the mean core leaf
puts "\n== SRAM clock lead over the mean clk_core leaf at corner $corner (ps)"
set leads {}
foreach pin [get_pins -hierarchical */clk -filter "direction == input"] {
  if {![is_sram $pin]} {
    continue
  }
  set value [arrival $pin]
  if {$value eq ""} {
    puts "no arrival at [get_full_name $pin]"
    exit 1
  }
  set lead [expr {[dict get $means clk_core] - $value}]
  lappend leads $lead
  puts [format "%-60s %9.1f %9.1f" [get_full_name $pin] $value $lead]
}
if {[llength $leads] != 20} {
  puts "expected 20 SRAM clock pins, found [llength $leads]"
  exit 1
}
lassign [summary $leads] count smallest mean largest
puts [format "SRAM lead: %d pins, %.1f to %.1f, mean %.1f" $count $smallest $largest $mean]

# Clock slew, for the record
puts "\n== Largest clock pin slews at corner $corner (ps)"
report_check_types -max_slew -violators -digits 1
set worst 0.0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
  }
}
puts [format "Register clock pin slew: at most %.1f" $worst]
