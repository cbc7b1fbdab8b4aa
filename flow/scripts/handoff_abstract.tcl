# ============================================================================
# handoff_abstract.tcl : abstract LEF of the routed block
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]
read_db $::env(HANDOFF_DB)

# M9 grid off the abstract
# Every occupied layer becomes a whole-die obstruction, which would bury the
# M9 supply pins. The M9 straps and the vias up to them are dropped from the
# session's copy only, so the abstract blocks M1 to M8, where the block's own
# straps run, and keeps the M9 pins.
set block   [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set top [expr {$via eq "NULL" ? "" : [[$via getTopLayer] getName]}]
      } else {
        set top [[$box getTechLayer] getName]
      }
      if {$top eq "M9"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Grid shapes on M9 left out: $removed"

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
handoff_header $::env(HANDOFF_LEF) "#" ""
