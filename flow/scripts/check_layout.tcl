# ============================================================================
# check_layout.tcl : macros, supply connections and legal placement
# ============================================================================

# LAYOUT_DB names a saved stage (.odb), or a DEF read over LAYOUT_LEFS.
set layout $::env(LAYOUT_DB)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set problems {}

proc problem {text} {
  global problems
  lappend problems $text
  puts "FAIL  $text"
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set manufacturing_grid [$tech getManufacturingGrid]
if {$manufacturing_grid <= 0} {
  set manufacturing_grid 1
}

# The floorplan snaps macros to the site columns from the core's west edge
# and to a 48 nm grid from the die origin. The kit's manufacturing grid is
# one database unit, so this is the grid that a moved macro can miss.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_y_grid [expr {round(0.048 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "Macros: [llength $macros]"

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set x    [$box xMin]
  set y    [$box yMin]

  if {![$inst isPlaced]} {
    problem "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    problem "macro $name has orientation [$inst getOrient], not R0 or MY"
  }
  foreach corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$corner % $manufacturing_grid != 0} {
      problem "macro $name has an edge at [microns $corner], off the manufacturing grid"
      break
    }
  }
  if {($x - [$core xMin]) % $site_width != 0 || $y % $macro_y_grid != 0} {
    problem "macro $name at ([microns $x], [microns $y]) is off the macro grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      problem "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    problem "supply net $net_name is missing"
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    problem "check_power_grid -net $net_name: $message"
  }
}

# Every supply pin on a net of its own kind, counted by master
set supply_pins {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set pins {}
    foreach mterm [$master getMTerms] {
      set kind [$mterm getSigType]
      if {$kind eq "POWER" || $kind eq "GROUND"} {
        lappend pins [$mterm getName] $kind
      }
    }
    dict set supply_pins [$master getName] $pins
  }
}

set checked 0
set unconnected 0
foreach inst [$block getInsts] {
  foreach {pin kind} [dict get $supply_pins [[$inst getMaster] getName]] {
    incr checked
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} {
      set fault "unconnected"
    } elseif {[$net getSigType] ne $kind} {
      set fault "on [$net getName]"
    } else {
      continue
    }
    incr unconnected
    if {$unconnected <= 20} {
      problem "supply pin [$inst getName]/$pin is $fault"
    }
  }
}
puts "Supply pins: $checked checked, $unconnected not on a supply net of their kind"
if {$unconnected > 20} {
  problem "supply pins: [expr {$unconnected - 20}] more not on a supply net of their kind"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  problem "check_placement: $message"
} else {
  puts "check_placement: clean"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $problems] > 0} {
  puts "Layout check of [file tail $layout]: [llength $problems] problems"
  exit 1
}
puts "Layout check of [file tail $layout]: clean"
