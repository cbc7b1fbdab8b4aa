# ============================================================================
# spares.tcl : spare cell groups placed by unit region
# ============================================================================

# Runs after global placement. Each unit's cells are queried for where they
# sit, and the unit gets one group for every SPARE_CELLS_PER_GROUP of its
# cells, at the median points of an equal-count grid over them. A bank's
# groups sit instead at the median drivers of each quarter of its channel
# overflow nets, the taps of a change that reports saturation. Inputs are
# tied low and outputs left open. Gates and ties are dont_touch. The flops
# are scan flops, linked into the chains after this script, and stay free
# until the tree is built, because the tree builder stops on a dont_touch
# sink.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Units in the order they are matched: name, fewest groups, prefixes
set regions {
  bank0     4 {u_xbar.bank_slice[0].}
  bank1     4 {u_xbar.bank_slice[1].}
  bank2     4 {u_xbar.bank_slice[2].}
  bank3     4 {u_xbar.bank_slice[3].}
  bank4     4 {u_xbar.bank_slice[4].}
  bank5     4 {u_xbar.bank_slice[5].}
  bank6     4 {u_xbar.bank_slice[6].}
  bank7     4 {u_xbar.bank_slice[7].}
  crossbar  1 {u_xbar.}
  lanes     1 {u_lanes.}
  scheduler 1 {u_bin_sched.}
  ingress   1 {u_ingress. u_ray_table.}
  readout   1 {u_readout.}
  csr       2 {u_csr. u_reg_port. u_core_reset. u_reg_reset.}
}

# Cells of every group
set group_cells {
  INVx2_ASAP7_75t_L    2
  BUFx4f_ASAP7_75t_L   2
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  AND2x2_ASAP7_75t_L   2
  OR2x2_ASAP7_75t_L    2
  AO22x1_ASAP7_75t_L   1
  OA21x2_ASAP7_75t_L   1
  XOR2x1_ASAP7_75t_L   1
  AND4x1_ASAP7_75t_L   1
  OR4x1_ASAP7_75t_L    2
  OR5x1_ASAP7_75t_L    1
  SDFHx1_ASAP7_75t_L   3
  TIEHIx1_ASAP7_75t_L  1
}

set per_group   $::env(SPARE_CELLS_PER_GROUP)
set tie_fanout  $::env(SPARE_TIE_FANOUT)
set tie_master  [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set clock_net   [$block findNet $::env(SPARE_CLOCK_NET)]
if {$clock_net eq "NULL"} {
  utl::error FLW 40 "Spares: no net $::env(SPARE_CLOCK_NET)."
}

# Scan enable as the swapped flops have it
set scan_enable_net "NULL"
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set scan_enable_net [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable_net eq "NULL"} {
  utl::error FLW 44 "Spares: no scan enable net."
}

# Cell centres by region
foreach {region minimum prefixes} $regions {
  set ::spare_points($region) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![$master isCoreAutoPlaceable]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {region minimum prefixes} $regions {
    set match 0
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set match 1
        break
      }
    }
    if {$match} {
      set box [$inst getBBox]
      lappend ::spare_points($region) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                            [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}

# Equal-count slices of a point list along one axis
proc spare_slices {points axis count} {
  set sorted [lsort -integer -index $axis $points]
  set total  [llength $sorted]
  set slices {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend slices [lrange $sorted $first $last]
  }
  return $slices
}

proc spare_median {points axis} {
  set sorted [lsort -integer -index $axis $points]
  lindex $sorted [expr {[llength $sorted] / 2}] $axis
}

# Overflow taps of the banks by channel quarter
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {![regexp {^u_xbar\.bank_slice\[(\d+)\]\.accumulator\.channel_add\[(\d+)\]\.overflow$} $name -> bank channel]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend ::spare_taps(bank$bank,[expr {$channel / 4}]) \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Group points
set groups {}
foreach {region minimum prefixes} $regions {
  set points $::spare_points($region)
  if {[llength $points] == 0} {
    utl::error FLW 41 "Spares: region $region has no cells."
  }

  if {[string match bank* $region]} {
    for {set quarter 0} {$quarter < 4} {incr quarter} {
      if {![info exists ::spare_taps($region,$quarter)]} {
        utl::error FLW 43 "Spares: no overflow taps in $region, quarter $quarter."
      }
      set taps $::spare_taps($region,$quarter)
      lappend groups [list $region $quarter [spare_median $taps 0] [spare_median $taps 1]]
    }
    continue
  }

  # Columns across the wider side, rows within each column
  set count [expr {max($minimum, round([llength $points] / double($per_group)))}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width  [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set columns [expr {max(1, min($count, round(sqrt($count * double($width) / $height))))}]
  set rows    [expr {int(ceil($count / double($columns)))}]
  set index 0
  foreach column [spare_slices $points 0 $columns] {
    foreach cell_group [spare_slices $column 1 $rows] {
      lappend groups [list $region $index [spare_median $cell_group 0] [spare_median $cell_group 1]]
      incr index
    }
  }
}

# Cells of one group, their inputs tied low in runs of tie_fanout pins
set spare_count 0
foreach group $groups {
  lassign $group region index x y
  set prefix "spare_${region}_${index}"
  set kinds $group_cells

  set tie_index 0
  set tied      $tie_fanout
  set serial    0
  foreach {master_name count} $kinds {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 42 "Spares: no master $master_name."
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set kind [string tolower [lindex [split $master_name _] 0]]
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$serial"]
      incr serial
      incr spare_count
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED

      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK {
            $iterm connect $clock_net
            continue
          }
          SE {
            $iterm connect $scan_enable_net
            continue
          }
          SI {
            continue
          }
        }
        if {$tied == $tie_fanout} {
          set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$tie_index"]
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $block "${prefix}_low_$tie_index"]
          [$tie findITerm L] connect $tie_net
          $tie setDoNotTouch 1
          incr tie_index
          incr spare_count
          set tied 0
        }
        $iterm connect $tie_net
        incr tied
      }

      if {[string match SDF* $master_name]} {
        continue
      }
      $inst setDoNotTouch 1
    }
  }
}

global_connect

puts "Spares: [llength $groups] groups, $spare_count cells"
foreach group $groups {
  lassign $group region index x y
  puts [format "Spares: group %-10s %2d at %8.2f %8.2f" $region $index \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
