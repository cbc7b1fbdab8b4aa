# ============================================================================
# spare_chains.tcl : spare scan flops linked into the clk_core chains
# ============================================================================

# The chains are stitched after the first global placement, before the
# spares exist. Each spare flop is put into the chain link after the nearest
# chain flop, and the clk_core chains take as even a share of the spares as
# their count allows, so the chains stay balanced.

set block [ord::get_db_block]

proc chain_is_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# The next chain stage from a net: its kind (flop or port), its terminal
# (the flop's scan input or the port) and the net that reaches that
# terminal, which may lie behind buffers and inverters that placement put
# into the link. Cells on the way can also serve the function, so a spare is
# only ever put in at the last net.
proc chain_next {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[chain_is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $iterm $net]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm $net]
    }
  }
  if {$depth >= 32} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs  0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs [$pin getNet]
      }
    }
    if {$inputs != 1 || [llength $outputs] != 1 || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set found [chain_next [lindex $outputs 0] [expr {$depth + 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc chain_output {block flop} {
  set qn  [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $qn connect $net
  }
  return $net
}

# Chain flops by chain, traced from each clk_core scan input
set chain_count $::env(SPARE_CHAIN_COUNT)
set candidates {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [chain_next $net] kind terminal
    if {$kind ne "flop"} {
      break
    }
    set flop [$terminal getInst]
    lassign [$flop getLocation] x y
    lappend candidates [list $x $y $flop $chain]
    set net [chain_output $block $flop]
    incr length
  }
  # A spare never follows the last flop, whose link leads to the port.
  set candidates [lrange $candidates 0 end-1]
  if {$kind ne "port"} {
    set loads [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    utl::error FLW 50 "Spare chains: chain $chain breaks after $length flops at net [$net getName], loads $loads."
  }
}

# Spare flops in name order, each after its nearest chain flop whose chain
# still has room
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [chain_is_flop $inst]} {
    lappend spares [$inst getName]
  }
}
# The group count follows each unit's placement, so the spares need not
# share evenly: the first chains then take one spare more than the rest.
set spares [lsort $spares]
set base  [expr {[llength $spares] / $chain_count}]
set extra [expr {[llength $spares] % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set taken($chain) 0
  set quota($chain) [expr {$base + ($chain < $extra ? 1 : 0)}]
}

foreach name $spares {
  set spare [$block findInst $name]
  lassign [$spare getLocation] sx sy
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    lassign $candidate x y flop chain
    if {$taken($chain) >= $quota($chain)} {
      continue
    }
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  lassign $best x y flop chain

  # flop ... -> spare -> the scan input that followed flop
  lassign [chain_next [chain_output $block $flop]] kind next link
  if {$kind ne "flop"} {
    utl::error FLW 52 "Spare chains: no scan input after [$flop getName]."
  }
  $next disconnect
  [$spare findITerm SI] connect $link
  $next connect [chain_output $block $spare]
  incr taken($chain)
}

# The stitch report gives each chain's length to the scan tests.
set report_path $::env(REPORTS_DIR)/scan_chains.rpt
set handle [open $report_path]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set handle [open $report_path w]
foreach line $lines {
  if {[regexp {^chain\s+(\d+)\s+(\d+) flops(.*)$} $line -> chain length rest] && $chain < $chain_count} {
    set line [format "chain %2d  %5d flops%s" $chain [expr {$length + $taken($chain)}] $rest]
  }
  puts $handle $line
}
close $handle

utl::report "Spare chains: [llength $spares] spare flops, $base or [expr {$base + ($extra > 0)}] in each of $chain_count chains"
