# ============================================================================
# eco.tcl : saturation flag and revision 0x02 from spares, metal only
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc base_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the base layout"
  }
  return $net
}

proc base_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base layout"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no cell driver"
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

# A spare is free while its inputs hang on the tie nets of its group: a gate
# then drives nothing, and a flop only its scan link.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if {$name in {CLK SE SI}} {
        continue
      }
      if {![string match spare_*_low_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

proc take_spare {master point} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::spares $master] {
    if {[dict exists $::used [$inst getName]] || ![spare_is_free $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master"
  }
  dict set ::used [$best getName] 1
  return $best
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set used    {}
set touched {}
set nets    {}
set gates   {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Spares, tie nets, revision cells and overflow taps are dont_touch in the
# base, so each is released for its own edit and kept again after it.
proc with_released {objects body} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  uplevel 1 $body
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  with_released [list $inst $old $net] {
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  if {$old ne "NULL"} {
    touch $old
  }
  touch $net
}

# A signal is a base net by name, or the output of a gate placed before.
proc signal {name} {
  if {[dict exists $::nets $name]} {
    return [dict get $::nets $name]
  }
  base_net $name
}

# Place one gate of the change on the nearest free spare of its kind.
# anchors: base instances or gates placed before, whose centroid is the aim.
proc gate {label master inputs output anchors} {
  set points {}
  foreach anchor $anchors {
    if {[dict exists $::gates $anchor]} {
      lappend points [centre [dict get $::gates $anchor]]
    } else {
      lappend points [centre [base_inst $anchor]]
    }
  }
  set aim [centroid $points]
  set inst [take_spare ${master}_ASAP7_75t_L $aim]
  dict set ::gates $label $inst

  foreach {pin name} $inputs {
    connect $inst $pin [signal $name]
  }

  # A flop keeps its scan link net, which the function then also reads.
  set out [$inst findITerm $output]
  set net [$out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_$label]
    with_released [list $inst] {
      $out connect $net
    }
  }
  touch $net
  dict set ::nets $label $net

  lassign [centre $inst] x y
  lassign $aim ax ay
  puts $::report [format "%-22s %-10s %-34s %8s %8s %7s" $label $master [$inst getName] [um $x] [um $y] \
    [um [expr {abs($x - $ax) + abs($y - $ay)}]]]
  return $inst
}

# ----------------------------------------------------------------------------
# Global routing, opened for the changes
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -start_incremental

puts $report [format "%-22s %-10s %-34s %8s %8s %7s" Gate Kind Spare "x (um)" "y (um)" "off"]

# ----------------------------------------------------------------------------
# Clamp registers of each bank
# ----------------------------------------------------------------------------

for {set bank 0} {$bank < 8} {incr bank} {
  set prefix u_xbar.bank_slice\[$bank\].accumulator
  set enable [[[base_inst $prefix.write_gate.gate] findITerm ENA] getNet]
  set enable [$enable getName]

  for {set group 0} {$group < 4} {incr group} {
    set taps {}
    set drivers {}
    foreach pin {A B C D} channel [list [expr {4 * $group}] [expr {4 * $group + 1}] \
                                        [expr {4 * $group + 2}] [expr {4 * $group + 3}]] {
      set net $prefix.channel_add\[$channel\].overflow
      lappend taps $pin $net
      lappend drivers [[driver_inst [base_net $net]] getName]
    }
    gate bank${bank}_any_$group   OR4x1   $taps                                 Y  $drivers
    gate bank${bank}_write_$group AND2x2  [list A $enable B bank${bank}_any_$group] Y [list bank${bank}_any_$group]
    gate bank${bank}_hit_$group   SDFHx1  [list D bank${bank}_write_$group]       QN [list bank${bank}_write_$group]
  }

  set weight $prefix.weight_overflow
  set weight_driver [[driver_inst [base_net $weight]] getName]
  gate bank${bank}_write_4 AND2x2 [list A $enable B $weight]       Y  [list $weight_driver]
  gate bank${bank}_hit_4   SDFHx1 [list D bank${bank}_write_4]     QN [list bank${bank}_write_4]

  gate bank${bank}_none_low AND4x1 [list A bank${bank}_hit_0 B bank${bank}_hit_1 C bank${bank}_hit_2 D bank${bank}_hit_3] \
    Y [list bank${bank}_hit_0 bank${bank}_hit_1 bank${bank}_hit_2 bank${bank}_hit_3]
  gate bank${bank}_none_all AND2x2 [list A bank${bank}_none_low B bank${bank}_hit_4] \
    Y [list bank${bank}_none_low bank${bank}_hit_4]
  gate bank${bank}_clamped SDFHx1 [list D bank${bank}_none_all] QN [list bank${bank}_none_all]
}


# ----------------------------------------------------------------------------
# Saturation flag and STATUS read in the CSR
# ----------------------------------------------------------------------------

# Base nets of the CSR that the change reads, found by their function in the
# base netlist and proved by the equivalence check of the changed layout.
set address_high  u_csr._0260_
set address_low_n {u_csr._0230_ u_csr._0231_ u_csr._0232_}
set address_0     _1723_
set write_finish  u_csr._0408_
set read_finish   net8939
set write_bit_2   _1737_
set status_2      u_csr._0289_
set status_flop   {u_csr.core_rdata[2]$_DFFE_PP_}
set reset_copies  {net9213 net9148 net14609 net9158 net9216 net9230 net9259 net9299}

proc attach {label pin name} {
  connect [dict get $::gates $label] $pin [signal $name]
}

set csr_anchor [list $status_flop {u_csr.access_addr[0]$_DFFE_PP_} {u_csr.access_write$_DFFE_PP_}]

gate csr_address_1 AND4x1 [list A $address_high B [lindex $address_low_n 0] C [lindex $address_low_n 1] \
                                D [lindex $address_low_n 2]] Y $csr_anchor
gate csr_clear     AND4x1 [list A $write_finish B csr_address_1 C $address_0 D $write_bit_2] Y \
  [list csr_address_1 {u_csr.access_wdata[2]$_DFFE_PP_}]
gate csr_saturated SDFHx1 {} QN $csr_anchor
gate csr_keep      NOR2x1 [list A csr_saturated B csr_clear] Y [list csr_saturated csr_clear]
gate csr_any_low   OR5x1  [list A bank0_clamped B bank1_clamped C bank2_clamped D bank3_clamped E bank4_clamped] Y \
  [list csr_saturated]
gate csr_any_high  OR4x1  [list A bank5_clamped B bank6_clamped C bank7_clamped D csr_keep] Y [list csr_keep]

set reset ""
foreach name $reset_copies {
  set distance [expr {abs([lindex [centre [driver_inst [base_net $name]]] 0] - [lindex [centre [dict get $gates csr_saturated]] 0])}]
  if {$reset eq "" || $distance < $reset_distance} {
    set reset $name
    set reset_distance $distance
  }
}
gate csr_next      OA21x2 [list A1 csr_any_low A2 csr_any_high B $reset] Y [list csr_saturated]
attach csr_saturated D csr_next

gate csr_flag      INVx2  [list A csr_saturated] Y [list csr_saturated]
gate csr_select    AND2x2 [list A csr_address_1 B $address_0] Y [list csr_address_1]
gate csr_read      AND2x2 [list A $read_finish B csr_flag] Y [list csr_flag $status_flop]
gate csr_status    AND2x2 [list A csr_select B csr_read] Y [list csr_select csr_read]
gate csr_data      OR2x2  [list A $status_2 B csr_status] Y [list $status_flop]
connect [base_inst $status_flop] D [dict get $nets csr_data]


# ----------------------------------------------------------------------------
# Repeaters on the clamp nets
# ----------------------------------------------------------------------------

# Each bank's clamp register sits about 200 to 260 um from the flag. The
# wires are resistive, so a spare buffer of the register's own group takes
# the load, and further buffers are taken near equal steps along the line.
set repeater_span [expr {$::env(ECO_REPEATER_SPAN) * $dbu}]

proc repeat {label sink pin} {
  set source [dict get $::gates $label]
  set target [dict get $::gates $sink]
  lassign [centre $source] x0 y0
  lassign [centre $target] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {int(ceil(double($distance) / $::repeater_span))}]
  set input $label
  for {set step 0} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set aim [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    set buffer ${label}_repeat_$step
    set inst [take_spare BUFx4f_ASAP7_75t_L $aim]
    dict set ::gates $buffer $inst
    connect $inst A [signal $input]
    set net [odb::dbNet_create $::block eco_$buffer]
    with_released [list $inst] {
      [$inst findITerm Y] connect $net
    }
    touch $net
    dict set ::nets $buffer $net
    lassign [centre $inst] x y
    lassign $aim ax ay
    puts $::report [format "%-22s %-10s %-34s %8s %8s %7s" $buffer BUFx4f [$inst getName] [um $x] [um $y] \
      [um [expr {abs($x - $ax) + abs($y - $ay)}]]]
    set input $buffer
  }
  attach $sink $pin $input
}

foreach bank {0 1 2 3 4} pin {A B C D E} {
  repeat bank${bank}_clamped csr_any_low $pin
}
foreach bank {5 6 7} pin {A B C} {
  repeat bank${bank}_clamped csr_any_high $pin
}

# ----------------------------------------------------------------------------
# Revision 0x02
# ----------------------------------------------------------------------------

# Bits 0 and 1 trade tie cells: the buffer of bit 0 now reads the low tie of
# bit 1, and the buffer of bit 1 the high tie of bit 0.
set revision u_csr.u_revision.tie
set tie_high [base_net "$revision\[0\].u_bit._1_"]
set tie_low  [base_net "$revision\[1\].u_bit._1_"]
connect [base_inst "$revision\[0\].u_bit._3_"] A $tie_low
connect [base_inst "$revision\[1\].u_bit._3_"] A $tie_high
puts $report "\nRevision bit 0 reads [$tie_low getName], bit 1 reads [$tie_high getName]"

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# Spares keep their names in the layout. The RTL register that each spare
# flop now holds is listed, so that the equivalence check can pair them.
set registers [open $::env(ECO_REGISTERS) w]
for {set bank 0} {$bank < 8} {incr bank} {
  for {set group 0} {$group <= 4} {incr group} {
    puts $registers "[[dict get $gates bank${bank}_hit_$group] getName] u_xbar.bank_slice\[$bank\].accumulator.clamp_hit\[$group\]"
  }
  puts $registers "[[dict get $gates bank${bank}_clamped] getName] u_xbar.bank_slice\[$bank\].accumulator.clamp_none"
}
puts $registers "[[dict get $gates csr_saturated] getName] u_csr.saturated"
close $registers

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

puts $report "\nNets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "  $name"
}
close $report

global_route -end_incremental -verbose

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -drc_report_iter_step 5

if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
