# ============================================================================
# scan_order.tcl : scan chains restitched in clock tree order
# ============================================================================

# The chains stitched after placement link neighbours that hang on different
# clock gates and tree branches. Their clock paths then part near the root, so
# the 5% derates on two long branches outweigh a flop's clock-to-output and
# each link needs hold cells. Here each chain keeps its flops and its two
# ends, and its inner order follows a walk down the built tree, so that most
# links join two flops of one leaf buffer and the common path takes the
# derates off.

set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_is_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# Output net of a clock tree cell: buffers, inverters and clock gates
proc scan_tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|CKINV|INV|ICG)} $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Tree walk
# A chain is walked down the tree from its first flop, taking at each net its
# own flops and the branches that hold any, nearest first from where the
# chain stands, so that it moves on to the next leaf close by.
proc scan_members {net} {
  set chains {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_is_flop $inst]} {
      if {[info exists ::scan_chain_of([$inst getName])]} {
        dict set chains $::scan_chain_of([$inst getName]) 1
      }
    } elseif {[set output [scan_tree_output $inst]] ne ""} {
      foreach chain [dict keys [scan_members $output]] {
        dict set chains $chain 1
      }
    }
  }
  set ::scan_net_chains([$net getName]) $chains
  return $chains
}

proc scan_walk {net chain} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_is_flop $inst]} {
      set name [$inst getName]
      if {[info exists ::scan_chain_of($name)] && $::scan_chain_of($name) == $chain
          && ![info exists ::scan_pinned($name)]} {
        lappend items [list flop $inst [$inst getLocation]]
      }
    } elseif {[set output [scan_tree_output $inst]] ne ""} {
      if {[dict exists $::scan_net_chains([$output getName]) $chain]} {
        lappend items [list net $output [$inst getLocation]]
      }
    }
  }
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $items]} {incr index} {
      set distance [scan_distance $::scan_position [lindex $items $index 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind object location
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend ::scan_order $object
      set ::scan_position $location
    } else {
      scan_walk $object $chain
    }
  }
}

# Chain ends
# The port side of each chain stays as placed and repaired: the net into the
# first flop's SI, and the input behind the last flop that leads to scan_out.
proc scan_chain_ends {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  for {set depth 0} {$depth < 32 && $head eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[$iterm isInputSignal]} {
        set next [scan_tree_output $inst]
      }
    }
    if {$head eq ""} {
      if {$next eq ""} {
        utl::error FLW 40 "Scan: chain $chain has no first flop."
      }
      set net $next
    }
  }

  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  for {set depth 0} {$depth < 32 && $tail eq ""} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      utl::error FLW 41 "Scan: chain $chain has no last flop."
    }
    set inst [$driver getInst]
    if {[scan_is_flop $inst]} {
      utl::error FLW 42 "Scan: chain $chain ends on a flop without an output buffer."
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    set upstream [scan_driver [$input getNet]]
    if {$upstream ne "" && [scan_is_flop [$upstream getInst]]} {
      set tail $input
    } else {
      set net [$input getNet]
    }
  }
  return [list $head $tail]
}

# Buffers and inverters that drove nothing but scan inputs go with the old
# links.
proc scan_sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [scan_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Present chain from its first flop, through repair buffers and inverter pairs
proc scan_present {head tail} {
  set flops {}
  set net $head
  while {1} {
    set next ""
    set pending [list $net]
    while {[llength $pending] > 0 && $next eq ""} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]] && $iterm ne $tail} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      return $flops
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $tail} {
        return $flops
      }
    }
  }
}

proc scan_reorder {block clock first count} {
  set chains {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lassign [scan_chain_ends $block $chain] head tail
    set flops [scan_present $head $tail]
    foreach flop $flops {
      set ::scan_chain_of([$flop getName]) $chain
    }
    lappend chains [list $chain $head $tail $flops]
  }
  set root [[$block findBTerm $clock] getNet]
  scan_members $root

  set links 0
  foreach entry $chains {
    lassign $entry chain head tail flops
    set first_flop [lindex $flops 0]
    set last_flop  [lindex $flops end]
    array unset ::scan_pinned
    set ::scan_pinned([$first_flop getName]) 1
    set ::scan_pinned([$last_flop getName]) 1
    set ::scan_order [list $first_flop]
    set ::scan_position [$first_flop getLocation]
    scan_walk $root $chain
    lappend ::scan_order $last_flop
    if {[llength $::scan_order] != [llength $flops]} {
      utl::error FLW 43 "Scan: chain $chain has [llength $flops] flops, the tree walk found [llength $::scan_order]."
    }

    # Old links out, new links in
    set old_nets {}
    foreach flop [lrange $flops 1 end] {
      set si [$flop findITerm SI]
      dict set old_nets [[$si getNet] getName] [$si getNet]
      $si disconnect
    }
    $tail disconnect
    set previous [[$first_flop findITerm QN] getNet]
    foreach flop [lrange $::scan_order 1 end] {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr links
    }
    $tail connect $previous
    dict for {name net} $old_nets {
      if {[$block findNet $name] ne "NULL"} {
        scan_sweep $net
      }
    }
  }
  return $links
}

set core_links [scan_reorder $block clk_core 0 15]
set reg_links  [scan_reorder $block clk_reg 15 1]
utl::report "Scan: $core_links clk_core and $reg_links clk_reg scan links reordered along the clock tree"
