# ============================================================================
# cts_post.tcl : SRAM clock taps, constraints again, timing repair
# ============================================================================

set block [ord::get_db_block]
set tap_levels $::env(SRAM_CLOCK_TAP_LEVELS)

# Register tree
# Nets below the root through clock buffers and inverters, not through clock
# gates: the SRAMs take the free-running clock.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {iterm} {
  foreach candidate [[$iterm getInst] getITerms] {
    if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
      return [$candidate getNet]
    }
  }
  return ""
}

# SRAM clock taps
# Each SRAM gets a clock buffer of its own beside its clock pin, because the
# pin loads 25 fF and a long tree wire to it alone would cost some 100 ps. The
# buffer hangs on the tree net, a set number of levels above the leaves,
# whose driver is nearest, so that the SRAM clock arrives a little ahead of
# the registers that launch into it.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffers {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root  [$block findNet $root_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set candidates {}
  foreach leaf [tree_leaves $root] {
    set net $leaf
    for {set level 0} {$level < $tap_levels && [$net getName] ne $root_name} {incr level} {
      set driver [driver_of $net]
      if {$driver eq "" || [set above [input_net $driver]] eq ""} {
        break
      }
      set net $above
    }
    dict set candidates [$net getName] $net
  }

  set tap $root
  set best 1e18
  dict for {name net} $candidates {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set tap $net
    }
  }

  # Buffer on the pin side of the macro, legalized below
  set box [$inst getBBox]
  set offset [expr {3 * [$block getDbUnitsPerMicron]}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {$pin_x + $offset}]
  } else {
    set buffer_x [expr {$pin_x - $offset - [$buffer_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($buffer_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend buffers [$buffer getName]
  utl::report "SRAM clocks: $inst_name/$pin_name behind [$buffer getName] on [$tap getName],\
    driver [format %.1f [expr {$best / 1000.0}]] um away"
  incr index
}
global_connect
detailed_placement
set_dont_touch $buffers

# Constraints with the built tree
# Port budgets count from the mean clock arrival, which the constraints read
# only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
