# ============================================================================
# scan_stitch.tcl : sixteen scan chains ordered by placement
# ============================================================================

# Chain 15 holds the clk_reg flops and chains 0 to 14 the clk_core flops, so
# no chain crosses a clock. The flops are ordered along a serpentine over
# vertical strips and cut into chains of equal length. The scan flops have
# only QN, so each chain inverts at every stage.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_count 15
set strip      [expr {10 * $dbu}]

# Clock root through buffers, inverters and clock gates
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc single_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set inst [driver_of $net]
    if {$inst eq ""} {
      return ""
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# First stage of a synchronizer: its D comes from a flop of another clock.
proc captures_other_clock {flop} {
  set own [clock_root [[$flop findITerm CLK] getNet]]
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      return 0
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      return [expr {[clock_root [$clock_pin getNet]] ne $own}]
    }
    set input [single_input $inst]
    if {$input eq "" || [string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Scan flops by clock
set core_flops {}
set reg_flops  {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk_core { lappend core_flops $inst }
    clk_reg  { lappend reg_flops $inst }
    default  { utl::error FLW 30 "Scan: [$inst getName] has clock root '$root'." }
  }
}

proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    set along  [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc split_even {flops count} {
  set total  [llength $flops]
  set chains {}
  set start  0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    lappend chains [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $chains
}

set chains [split_even [serpentine $core_flops $strip] $core_count]
lappend chains [serpentine $reg_flops $strip]

# Output net of a flop, made if the flop had no load
proc output_net {block flop} {
  set qn  [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $qn connect $net
  }
  return $net
}

# Port nets
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 31 "Scan: no port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The buffers and tie cell that held a scan output at 0 are taken away.
proc remove_constant {net} {
  while {[set inst [driver_of $net]] ne ""} {
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    if {$input eq "NULL" || [llength [$input getITerms]] > 1 || [llength [$input getBTerms]] > 0} {
      return
    }
    set net $input
  }
}

# Stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]

  # A synchronizer's first stage must not drive the scan output.
  set last [expr {[llength $flops] - 1}]
  if {[captures_other_clock [lindex $flops $last]]} {
    for {set index [expr {$last - 1}]} {$index > 0} {incr index -1} {
      if {![captures_other_clock [lindex $flops $index]]} {
        set moved [lindex $flops $index]
        set flops [lreplace $flops $index $index [lindex $flops $last]]
        lset flops $last $moved
        break
      }
    }
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop]
  }

  set out_net [port_net $block "scan_out\[$chain\]"]
  remove_constant $out_net
  regexp {_(ASAP7_75t_\w+)$} [[[lindex $flops end] getMaster] getName] -> suffix
  set buffer_master [[ord::get_db] findMaster BUFx2_$suffix]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  puts $report [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
utl::report "Scan: [llength $core_flops] clk_core flops in $core_count chains, [llength $reg_flops] clk_reg flops in one"
