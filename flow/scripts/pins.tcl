# ============================================================================
# pins.tcl : pin sides from the data flow
# ============================================================================

# The pixel stream enters on the north edge and the BEV stream leaves on the
# south edge, both over the centre between the bank regions. Clocks, resets,
# the register port and scan use the west edge in the band between the bank
# rows.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Centre and band from the bank macros
set centre_x0 [$die xMin]
set centre_x1 [$die xMax]
set band_y0   [$die yMin]
set band_y1   [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle_x} {
    set centre_x0 [expr {max($centre_x0, [$box xMax])}]
  } else {
    set centre_x1 [expr {min($centre_x1, [$box xMin])}]
  }
  if {[$box yMax] < $middle_y} {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  } else {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  }
}
set margin [expr {2 * $dbu}]
proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set north "top:[um [expr {$centre_x0 + $margin}]]-[um [expr {$centre_x1 - $margin}]]"
set south "bottom:[um [expr {$centre_x0 + $margin}]]-[um [expr {$centre_x1 - $margin}]]"
set west  "left:[um [expr {$band_y0 + $margin}]]-[um [expr {$band_y1 - $margin}]]"

# Sides
set pixel_ports   [get_ports pix_*]
set bev_ports     [get_ports bev_*]
set control_ports [get_ports {clk_core rst_core_n clk_reg rst_reg_n reg_* scan_*}]
set_io_pin_constraint -pin_names $pixel_ports   -region $north
set_io_pin_constraint -pin_names $bev_ports     -region $south
set_io_pin_constraint -pin_names $control_ports -region $west
utl::report "Pins: north $north, south $south, west $west"

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set sided [expr {[llength $pixel_ports] + [llength $bev_ports] + [llength $control_ports]}]
if {$sided != $signal_ports} {
  utl::error FLW 20 "Pins: [expr {$signal_ports - $sided}] ports have no side."
}
