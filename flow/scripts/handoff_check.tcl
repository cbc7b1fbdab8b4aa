# ============================================================================
# handoff_check.tcl : timing models against the flat routed timing
# ============================================================================

# Run in the hand-off folder. A failed check ends the session with status 1.
set corners   {ss ff}
set ports     $::env(HANDOFF_PORTS)
set inputs    {pix_tvalid reg_req}
set tolerance 0.02
set failures  {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL  $text"
}

# Models
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner stayla_dsl_$corner.lib
}
set_cmd_units -time ps -capacitance fF

# One instance of the block
# The probe names only the scalar ports it times, so bus ports stay open.
set names [concat clk_core clk_reg $inputs $ports]
set verilog [open logs/probe.v w]
puts $verilog "module handoff_probe ([join $names {, }]);"
foreach name $names {
  set direction [get_property [get_lib_pins stayla_dsl_ss/stayla_dsl/$name] direction]
  puts $verilog "  [expr {$direction eq "output" ? "output" : "input"}] $name;"
}
puts $verilog "  stayla_dsl block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog logs/probe.v
link_design handoff_probe

# Flat session's conditions: no port drivers, 4 fF on the outputs
create_clock -name clk_core -period 677.9 [get_ports clk_core]
create_clock -name clk_reg  -period 5000  [get_ports clk_reg]
# The arcs hold the block's tree, which an ideal clock takes back off.
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_load 4 [all_outputs]
# Each output is captured by the clock that launches it in the model.
foreach port $ports {
  foreach edge [get_timing_edges -to [get_pins block/$port]] {
    set clock [get_name [get_property $edge from_pin]]
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}
set_input_delay  0 -clock clk_core [get_ports pix_tvalid]
set_input_delay  0 -clock clk_reg  [get_ports reg_req]

# Clock-to-output against the flat arrivals
puts [format "%-12s %-6s %-4s %9s %9s" port corner side model flat]
set arrivals {}
foreach corner $corners {
  set flat {}
  set reference [open logs/reference_$corner.txt]
  foreach {port side time} [read $reference] {
    dict set flat $port $side $time
  }
  close $reference
  foreach port $ports {
    foreach side {max min} {
      set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side -corner $corner] 0]
      if {$path eq ""} {
        fail "$port: no $side arc at $corner"
        continue
      }
      set model [sta::time_sta_ui [$path data_arrival_time]]
      set expected [dict get $flat $port $side]
      dict set arrivals $port $side $corner $model
      puts [format "%-12s %-6s %-4s %9.1f %9.1f" $port $corner $side $model $expected]
      if {abs($model - $expected) > max(3.0, $tolerance * $expected)} {
        fail "$port $side at $corner: model $model ps, flat $expected ps"
      }
    }
  }
}

# Corners apart
# Equal arcs mean the fast model was written with the slow corner loaded.
foreach port $ports {
  foreach side {max min} {
    if {![dict exists $arrivals $port $side ss] || ![dict exists $arrivals $port $side ff]} {
      continue
    }
    set slow [dict get $arrivals $port $side ss]
    set fast [dict get $arrivals $port $side ff]
    if {$fast > 0.9 * $slow} {
      fail "$port $side: fast clock-to-output $fast ps is not below the slow one, $slow ps"
    }
  }
}

# Input windows, for the record
# Times count from the launching edge at the block's clock pin, so they
# hold the block's own tree.
puts [format "\n%-12s %-6s %9s %9s" input corner earliest latest]
foreach corner $corners {
  foreach input $inputs {
    set window {}
    foreach side {min max} {
      set path [lindex [find_timing_paths -from [get_ports $input] -path_delay $side -corner $corner] 0]
      lappend window [sta::time_sta_ui [$path data_required_time]]
    }
    puts [format "%-12s %-6s %9.1f %9.1f" $input $corner {*}$window]
  }
}

if {[llength $failures]} {
  puts "handoff-check: [llength $failures] failures"
  exit 1
}
puts "handoff-check: both models read, arcs match flat timing and the corners differ"
