# ============================================================================
# cts_pre.tcl : SRAM clock pins held out of the tree
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked far
# ahead of the registers, and hold repair would then pay for the difference.
# Their clock pins leave the net here and join the register tree once it is
# built (cts_post.tcl).

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set pin_name [get_property $pin lib_pin_name]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
utl::report "SRAM clocks: [llength $::sram_clock_pins] macro clock pins held out of the tree"
