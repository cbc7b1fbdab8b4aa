# ============================================================================
# floorplan.tcl : die and core outline from the netlist's area
# ============================================================================

# The core holds the standard cells, counted as scan flops, and the macros at
# the starting utilization, in a 4:1 outline. With about 12,600 um2 of cells and
# 26,306 um2 of macros at 63% this is 61,800 um2, near 497 x 124 um. The height
# is rounded up to whole rows and the width to a multiple of both the site and
# the M5 pitch, and the margin of 2.16 um keeps the core origin on the row, M4
# and M5 grids. Once the outline is frozen, DIE_AREA and CORE_AREA come from
# the design configuration and this script only reports.

# The flow's first repair below runs before any stage sets the excluded cells.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um2 {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Areas
set cell_area  0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master $dbu]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF[HL]QN?x(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set edge [string index $name 3]
    set scan_master [$db findMaster "SDF${edge}x[expr {min($drive, 4)}]_$suffix"]
    if {$scan_master ne "NULL"} {
      set cell_area [expr {$cell_area + [um2 $scan_master $dbu]}]
      incr scan_flops
      continue
    }
  }
  set cell_area [expr {$cell_area + [um2 $master $dbu]}]
}

# Outline
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set margin      $::env(FLOORPLAN_MARGIN)

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} { break }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set x_step     [expr {8.0 * [$site getWidth] / $dbu}]

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {ceil(sqrt($core_target * $aspect) / $x_step) * $x_step}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]

utl::report "Floorplan: cells $cell_area um2 ($scan_flops flops counted as scan flops), macros $macro_area um2"
utl::report "Floorplan: target core [format %.0f $core_target] um2 at $utilization, aspect $aspect"

if {![env_var_exists_and_non_empty DIE_AREA]} {
  set die_width  [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_real [expr {($x1 - $x0) * ($y1 - $y0)}]
utl::report "Floorplan: die {$::env(DIE_AREA)} core {$::env(CORE_AREA)}"
utl::report [format "Floorplan: utilization %.1f%%, aspect %.2f" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_real}] [expr {($x1 - $x0) / ($y1 - $y0)}]]

# Revision field
# Each ID revision bit is one tie cell behind a buffer, so that a change of
# the metal alone can set another revision. The flow's buffer removal would
# drop the buffer, after which the tie repair gives every load pin of the bit
# a tie cell of its own, so the cells and their nets are kept. The tie repair
# still puts a new tie cell of the same name stem in place of each one.
set revision_cells 0
foreach inst [$block getInsts] {
  if {![string match {u_csr.u_revision.*} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
  incr revision_cells
}
if {$revision_cells != 16} {
  utl::error FLW 45 "Floorplan: $revision_cells revision cells, not 8 ties and 8 buffers."
}

# Overflow taps
# A repair that rebuilds a cone can give a bank overflow net another name,
# which took one of the 136 in run r16. The nets stay, as the taps that a
# metal change of the saturation report finds by name.
set taps 0
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {[regexp {^u_xbar\.bank_slice\[\d+\]\.accumulator\.(channel_add\[\d+\]\.overflow|weight_overflow)$} $name]} {
    $net setDoNotTouch 1
    incr taps
  }
}
if {$taps != 136} {
  utl::error FLW 46 "Floorplan: $taps overflow taps, not 136."
}
