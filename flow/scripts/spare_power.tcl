# ============================================================================
# spare_power.tcl : leakage of the spare cells at one corner
# ============================================================================

set corner $::env(SPARE_POWER_CORNER)
define_corners $corner
foreach lib $::env(SPARE_POWER_LIBS) {
  read_liberty -corner $corner $lib
}
foreach lef $::env(SPARE_POWER_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_POWER_DEF)

# Leakage needs no activity, so the constraints only give the clocks.
set ::clock_tree_built 1
read_sdc $::env(SPARE_POWER_SDC)
set_propagated_clock [all_clocks]

set spares [get_cells spare_*]
if {[llength $spares] == 0} {
  puts "spare-power: no spare cells"
  exit 1
}
puts "\n== All cells"
report_power -digits 6
puts "\n== [llength $spares] spare cells"
report_power -instances $spares -digits 6 > $::env(SPARE_POWER_INSTANCES)
set leakage 0.0
set total 0.0
set handle [open $::env(SPARE_POWER_INSTANCES)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*\S+\s+\S+\s+(\S+)\s+(\S+)\s+spare_} $line -> cell_leakage cell_total]} {
    set leakage [expr {$leakage + $cell_leakage}]
    set total [expr {$total + $cell_total}]
  }
}
close $handle
puts [format "spare cells at %s: leakage %.4g W, total %.4g W at the default activity" \
  $::env(SPARE_POWER_CORNER) $leakage $total]
