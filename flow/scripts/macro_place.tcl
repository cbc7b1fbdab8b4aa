# ============================================================================
# macro_place.tcl : bank and ray-table macros with their keep-outs
# ============================================================================

# Each bank is a pair of 64x256 macros whose pins face a channel that holds
# the bank's logic (MY | channel | R0). Four banks sit in each side region,
# two flush with the north edge and two with the south edge, so that the
# crossbar and readout buses run in the band between the rows. The ray tables
# sit in the centre at the north, in two back-to-back pairs around a channel.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set halo         $::env(MACRO_ROWS_HALO_X)
set bank_channel 20.0
set ray_channel  20.0
set back_gap     [expr {2 * $halo}]
set x_grid       0.054
set y_grid       0.048

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]}}} $found
}

proc snap {value grid origin} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

proc put {inst x y orientation} {
  global x_grid y_grid core_x0
  set x [snap $x $x_grid $core_x0]
  set y [snap $y $y_grid 0.0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Bank macros
set bank_macros [macros_of $block fakeram7_64x256]
if {[llength $bank_macros] != 16} {
  utl::error FLW 10 "Macros: [llength $bank_macros] fakeram7_64x256 found, 16 expected."
}
set sorted_names [lsort -dictionary [lmap inst $bank_macros {$inst getName}]]
set by_name {}
foreach inst $bank_macros {
  dict set by_name [$inst getName] $inst
}

# The two macros of a bank share an ancestor in the hierarchy: the nearest one
# that groups all 16 into eight pairs is taken, else sorted neighbours pair.
set pairs {}
for {set level 1} {$level <= 3 && [dict size $pairs] == 0} {incr level} {
  set groups {}
  foreach name $sorted_names {
    set parent $name
    for {set step 0} {$step < $level} {incr step} {
      regsub {[./][^./]+$} $parent {} parent
    }
    dict lappend groups $parent [dict get $by_name $name]
  }
  if {[dict size $groups] == 8 && [lsort -unique [lmap {key members} $groups {llength $members}]] == 2} {
    set pairs $groups
  }
}
if {[dict size $pairs] == 0} {
  foreach {first second} $sorted_names {
    dict set pairs $first [list [dict get $by_name $first] [dict get $by_name $second]]
  }
}

set macro_width  [expr {double([[[lindex $bank_macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $bank_macros 0] getMaster] getHeight]) / $dbu}]
set bank_width   [expr {2 * $macro_width + $bank_channel}]
set side_width   [expr {2 * $bank_width + $back_gap}]
set north_y      [expr {$core_y1 - $macro_height}]
set south_y      $core_y0

# Bank sites: west outer and inner, then east inner and outer; north row first
set west_outer $core_x0
set west_inner [expr {$core_x0 + $bank_width + $back_gap}]
set east_inner [expr {$core_x1 - $side_width}]
set east_outer [expr {$core_x1 - $bank_width}]
set sites [list \
  $west_outer $north_y  $west_inner $north_y \
  $west_outer $south_y  $west_inner $south_y \
  $east_inner $north_y  $east_outer $north_y \
  $east_inner $south_y  $east_outer $south_y]

foreach {parent members} $pairs {x y} $sites {
  lassign $members left right
  put $left $x $y MY
  put $right [expr {$x + $macro_width + $bank_channel}] $y R0
  utl::report "Macros: bank $parent at ([format %.2f $x], [format %.2f $y])"
}

# Ray tables
set ray_macros [macros_of $block fakeram7_256x32]
if {[llength $ray_macros] != 4} {
  utl::error FLW 11 "Macros: [llength $ray_macros] fakeram7_256x32 found, 4 expected."
}
set ray_width  [expr {double([[[lindex $ray_macros 0] getMaster] getWidth]) / $dbu}]
set ray_height [expr {double([[[lindex $ray_macros 0] getMaster] getHeight]) / $dbu}]
set ray_span   [expr {4 * $ray_width + 2 * $back_gap + $ray_channel}]
set ray_x      [expr {($core_x0 + $core_x1 - $ray_span) / 2}]
set ray_y      [expr {$core_y1 - $ray_height}]
foreach inst $ray_macros orientation {R0 MY R0 MY} {
  put $inst $ray_x $ray_y $orientation
  set ray_x [expr {$ray_x + $ray_width}]
  if {$orientation eq "MY"} {
    set ray_x [expr {$ray_x + $ray_channel}]
  } else {
    set ray_x [expr {$ray_x + $back_gap}]
  }
}

# Keep-outs
# A halo keeps cells off every macro edge. Gaps that would leave rows under
# 14 um beside a macro get no taps, so they are blocked outright.
set halo_dbu [expr {round($halo * $dbu)}]
set narrow   [expr {round((14.0 + 2 * $halo) * $dbu)}]
set macros   [concat $bank_macros $ray_macros]
foreach inst $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

proc block_area {block x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]

  # Narrow gap to the next macro on the east, over their common height
  foreach other $macros {
    set other_box [$other getBBox]
    set gap [expr {[$other_box xMin] - [$box xMax]}]
    if {$gap >= 0 && $gap < $narrow && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      block_area $block [$box xMax] [expr {max($y0, [$other_box yMin])}] \
                        [$other_box xMin] [expr {min($y1, [$other_box yMax])}]
    }
  }

  # Narrow gaps to the core edges
  if {[$box xMin] - [$core xMin] < $narrow} {
    block_area $block [$core xMin] $y0 [$box xMin] $y1
  }
  if {[$core xMax] - [$box xMax] < $narrow} {
    block_area $block [$box xMax] $y0 [$core xMax] $y1
  }
  if {[$core yMax] - $y1 < $narrow} {
    block_area $block [$box xMin] $y1 [$box xMax] [$core yMax]
  }
  if {$y0 - [$core yMin] < $narrow} {
    block_area $block [$box xMin] [$core yMin] [$box xMax] $y0
  }
}

# Read-data escape
# The 256 read-data pins fill every M4 track over the lowest 12.3 um of a
# bank macro's pin edge. In the north row they face the channel mouth, where
# global routing overflowed in run r08, so cells are kept out of a strip
# beside them and of the corner below.
set escape_width [expr {round(3.0 * $dbu)}]
set escape_below [expr {round(4.0 * $dbu)}]
set escape_span  [expr {round(13.0 * $dbu)}]
foreach inst $bank_macros {
  set box [$inst getBBox]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    continue
  }
  set y0 [expr {[$box yMin] - $escape_below}]
  set y1 [expr {[$box yMin] + $escape_span}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $halo_dbu + $escape_width}]
  } else {
    set x0 [expr {[$box xMin] - $halo_dbu - $escape_width}]
    set x1 [$box xMin]
  }
  # Soft, so the taps and row ends already there stay legal
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}
