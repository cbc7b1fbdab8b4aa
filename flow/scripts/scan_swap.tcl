# ============================================================================
# scan_swap.tcl : replace every plain flop with its scan flop
# ============================================================================

# ASAP7 has scan flops only with QN. A flop with Q (DFFHQx4) becomes SDFHx4
# with an inverter behind it. The reset synchronizers stay out of the chains,
# so that a shift never resets a domain and the raw reset stays the only
# input of their first stage.
set keep_out {u_core_reset.* u_reg_reset.*}

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 1 "Scan: no net scan_en."
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])(QN?)x(\d)_(ASAP7_75t_\w+)$} $name -> edge output drive suffix]} {
    continue
  }
  set kept 0
  foreach pattern $keep_out {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  set master [$db findMaster "SDF${edge}x[expr {min($drive, 4)}]_$suffix"]
  if {$master eq "NULL"} {
    utl::error FLW 2 "Scan: no scan flop for $name."
  }

  # Connections
  set instance_name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  # Scan flop
  set flop [odb::dbInst_create $block $master $instance_name]
  [$flop findITerm CLK] connect [dict get $pins CLK]
  [$flop findITerm D] connect [dict get $pins D]
  [$flop findITerm SE] connect $scan_en
  if {$output eq "QN"} {
    if {[dict exists $pins QN]} {
      [$flop findITerm QN] connect [dict get $pins QN]
    }
  } elseif {[dict exists $pins Q]} {
    set inverter_master [$db findMaster "INVx2_$suffix"]
    set inverter [odb::dbInst_create $block $inverter_master "${instance_name}_q_inv"]
    set qn_net [odb::dbNet_create $block "${instance_name}_qn"]
    [$flop findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $pins Q]
    incr inverted
  }
  if {$dont_touch} {
    $flop setDoNotTouch 1
  }
  incr swapped
}

utl::report "Scan: $swapped flops replaced by scan flops, $inverted of them with an output inverter"
