# ============================================================================
# cts_post.tcl : scan order, SRAM clock taps, constraints, timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan chains in tree order
source [file join [file dirname [info script]] scan_order.tcl]

# Spare flops
# Once the tree holds them and their chains are ordered, the spare flops keep
# their low-Vt cell: the repairs below would otherwise swap them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Register tree
# Nets below the root through clock buffers and inverters, not through clock
# gates: the SRAMs take the free-running clock.
proc free_tree {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc late_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# SRAM clock taps
# Each SRAM gets a branch of two buffers off the free tree: one beside the
# driver of the tapped net, so that the tree itself sees only one more input,
# and one beside the SRAM's clock pin, which loads 25 fF. The tapped net is
# the one whose late arrival (the slow corner) puts the SRAM clock
# SRAM_CLOCK_LEAD ahead of the mean register leaf. The early edge gives the
# read path time and covers the SRAM inputs' 50 ps hold. A first guess prices
# the branch by its length, and two corrections follow from the measured
# arrivals.
set lead          $::env(SRAM_CLOCK_LEAD)
set tap_master    [[ord::get_db] findMaster $::env(SRAM_CLOCK_TAP_BUFFER)]
set pin_master    [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set branch_delay  40.0
set delay_per_dbu [expr {0.3 / $dbu}]
set reach         [expr {100 * $dbu}]

estimate_parasitics -placement

set register_sum   0.0
set register_count 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
      && [set clock [$inst findITerm CLK]] ne "NULL" && [$clock getNet] ne "NULL"} {
    set arrival [late_arrival $clock]
    if {$arrival ne "" && $arrival > 0} {
      set register_sum [expr {$register_sum + $arrival}]
      incr register_count
    }
  }
}
set register_mean [expr {$register_sum / max($register_count, 1)}]
set target [expr {$register_mean - $lead}]
utl::report [format "SRAM clocks: register leaves at %.1f on average (late), SRAM clocks aimed at %.1f" \
  $register_mean $target]

# Free tree nets with their late arrival and driver place
proc tap_candidates {block root_name} {
  set candidates {}
  foreach net [free_tree [$block findNet $root_name]] {
    set driver [driver_of $net]
    if {$driver eq "" || [string match sram_clock* [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net [late_arrival $driver] $x $y]
  }
  return $candidates
}

# Net whose arrival plus the branch comes nearest the aim. A branch longer
# than the reach grows slow and soft, so a net beyond it only counts by its
# extra length.
proc best_tap {candidates pin_x pin_y offset target delay_per_dbu reach} {
  set best ""
  set best_error 1e18
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set error [expr {abs($arrival + $offset + $delay_per_dbu * $distance - $target)
                     + max(0, $distance - $reach)}]
    if {$error < $best_error} {
      set best_error $error
      set best $candidate
    }
  }
  return $best
}

proc place_tap {tap_buffer candidate} {
  lassign $candidate net arrival x y
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $tap_buffer setLocation $x $y
  $tap_buffer setPlacementStatus PLACED
}

set taps {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates [tap_candidates $block $root_name]
  set tap [best_tap $candidates $pin_x $pin_y $branch_delay $target $delay_per_dbu $reach]

  set tap_buffer [odb::dbInst_create $block $tap_master "sram_clock_tap_$index"]
  set branch [odb::dbNet_create $block "sram_clock_branch_$index"]
  $branch setSigType CLOCK
  [$tap_buffer findITerm Y] connect $branch
  place_tap $tap_buffer $tap

  # Pin buffer on the pin side of the macro
  set box [$inst getBBox]
  set offset [expr {3 * $dbu}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {$pin_x + $offset}]
  } else {
    set buffer_x [expr {$pin_x - $offset - [$pin_master getWidth]}]
  }
  set pin_buffer [odb::dbInst_create $block $pin_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$pin_buffer findITerm A] connect $branch
  [$pin_buffer findITerm Y] connect $net
  $iterm connect $net
  $pin_buffer setLocation [expr {int($buffer_x)}] [expr {int($pin_y)}]
  $pin_buffer setPlacementStatus PLACED
  lappend taps [list $tap_buffer $pin_buffer $iterm $candidates $pin_x $pin_y]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Corrections from the measured arrivals
for {set round 0} {$round < 2} {incr round} {
  foreach entry $taps {
    lassign $entry tap_buffer pin_buffer iterm candidates pin_x pin_y
    set tap     [[$tap_buffer findITerm A] getNet]
    set arrival [late_arrival [driver_of $tap]]
    lassign [[[driver_of $tap] getInst] getLocation] x y
    set branch [expr {[late_arrival $iterm] - $arrival - $delay_per_dbu * (abs($x - $pin_x) + abs($y - $pin_y))}]
    set better [best_tap $candidates $pin_x $pin_y $branch $target $delay_per_dbu $reach]
    if {[[lindex $better 0] getName] ne [$tap getName]} {
      place_tap $tap_buffer $better
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

set buffers {}
set early {}
foreach entry $taps {
  lassign $entry tap_buffer pin_buffer iterm
  set tap [[$tap_buffer findITerm A] getNet]
  set arrival [late_arrival $iterm]
  lappend early [expr {$register_mean - $arrival}]
  utl::report [format "SRAM clocks: %s/%s on %s, %.1f late (%+.1f against the leaves)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$tap getName] \
    $arrival [expr {$arrival - $register_mean}]]
  lappend buffers [$tap_buffer getName] [$pin_buffer getName]
}
set early [lsort -real $early]
utl::report [format "SRAM clocks: %.1f to %.1f ahead of the leaves at the slow corner" \
  [lindex $early 0] [lindex $early end]]
set_dont_touch $buffers

# Constraints with the built tree
# Port budgets count from the mean clock arrival, which the constraints read
# only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Pixel input hold margin
# The pixel inputs run from the north pins to the ingress registers, and
# their fast hold fell by up to 14 ps between the repair and the routed
# block, more than HOLD_SLACK_MARGIN. Their minimum input delay is taken
# PIXEL_HOLD_MARGIN earlier for the repairs here and after global route,
# which read this stage's constraints.
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(PIXEL_HOLD_MARGIN)}] \
  [get_ports pix_* -filter "direction == input"]

estimate_parasitics -placement

# Clock-path slew
# The flow leaves out the clock-path transition limit of 80 ps, and routing
# raised the slew at clock inputs by 12 to 25 ps over this estimate in run
# r16. The buffer that drives a tree buffer or clock gate whose clock input
# reads over CLOCK_SLEW_AIM here is therefore made one size stronger, in up
# to three rounds. The clock gates themselves keep their size, because
# stronger gates moved the gated registers and more than doubled the hold
# buffers in run r16. The SRAM branches are dont_touch and stay.
set stronger {
  BUFx4_ASAP7_75t_L  BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L  BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set clock_inputs {}
foreach inst [get_cells *] {
  if {[string match clkbuf_* [get_name $inst]]} {
    lappend clock_inputs [get_pins -of_objects $inst -filter "direction == input"]
  } elseif {[string match ICG* [get_property $inst ref_name]]} {
    lappend clock_inputs [get_pins [get_name $inst]/CLK]
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set upsized {}
  foreach input $clock_inputs {
    set slew [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall])}]
    if {$slew <= $::env(CLOCK_SLEW_AIM)} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_cell [get_cells -of_objects $driver]
    set driver_master [get_property $driver_cell ref_name]
    if {![dict exists $stronger $driver_master] || [lsearch $upsized [get_name $driver_cell]] >= 0
        || [[$block findInst [get_full_name $driver_cell]] isDoNotTouch]} {
      continue
    }
    utl::report [format "Clock slew: round %d, %s at %.1f ps, %s from %s to %s" $round [get_full_name $input] \
      $slew [get_name $driver_cell] $driver_master [dict get $stronger $driver_master]]
    replace_cell $driver_cell [dict get $stronger $driver_master]
    lappend upsized [get_name $driver_cell]
  }
  if {[llength $upsized] == 0} {
    break
  }
  estimate_parasitics -placement
}

# Repair
# The restitched scan links and the SRAM clock branches are new wires, so
# slew and length are repaired ahead of timing. Case analysis holds scan_en
# constant and the repair then leaves its net alone, which left 80 clock-gate
# SE pins over the slew limit at sign-off, so the hold is lifted for this
# repair. The cells' slew limit sits on their outputs only, and sign-off
# holds every input to it as well, so the same limit is set on the design.
set_max_transition $::env(PIN_SLEW_LIMIT) [current_design]
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
