# Floorplan and scan targets, held on the placed database and the flow's settings.
# Usage: openroad -no_init -exit scripts/check_floorplan.tcl
# Databases and flow folder may be given by FLOW_CHECK_DB, FLOW_CHECK_FLOORPLAN and FLOW_DIR.

set placed_db [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "build/flow/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOW_CHECK_FLOORPLAN)] ? $::env(FLOW_CHECK_FLOORPLAN) : "build/flow/2_1_floorplan.odb"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]

set failures 0
proc item {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

# An item that cannot be read fails
proc check {name script} {
  if {[catch {uplevel 1 $script} message]} {
    item $name 0 "cannot check: $message"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization at the floorplan
check utilization {
  set db [odb::dbDatabase_create]
  odb::read_db $db $floorplan_db
  set floorplan [[$db getChip] getBlock]
  set area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set box [$floorplan getCoreArea]
  set used [expr {100.0 * $area / ([um [$box dx]] * [um [$box dy]])}]
  item utilization [expr {abs($used - 46.0) <= 1.0}] [format "%.1f%% of the core at the floorplan (46 +/- 1)" $used]
  item aspect [expr {abs([$box dx] / double([$box dy]) - 1.4) <= 0.05}] \
    [format "core %.2f x %.2f um, %.3f wide per tall (1.4 +/- 0.05)" [um [$box dx]] [um [$box dy]] [expr {[$box dx] / double([$box dy])}]]
}

# SRAMs by role
set basis {}
set spectrum {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_512x32_c2_bm_bist { lappend basis $inst }
    RM_IHPSG13_1P_512x32_c2_bm_bist { lappend spectrum $inst }
  }
}
set by_name {}
foreach inst [concat $basis $spectrum] {
  dict set by_name [$inst getName] $inst
}
set basis [lmap name [lsort -dictionary [lmap inst $basis {$inst getName}]] {dict get $by_name $name}]
set spectrum [lmap name [lsort -dictionary [lmap inst $spectrum {$inst getName}]] {dict get $by_name $name}]

check "macro orientation" {
  if {[llength $basis] != 3 || [llength $spectrum] != 2} {
    error "found [llength $basis] basis and [llength $spectrum] spectrum SRAMs"
  }
  set expected [list [lindex $basis 0] R0 [lindex $basis 1] R0 [lindex $basis 2] MX [lindex $spectrum 0] MX [lindex $spectrum 1] MX]
  set wrong {}
  foreach {inst orient} $expected {
    if {[$inst getOrient] ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  item "macro orientation" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "wrong: $wrong" : "basis 0 and 1 R0, basis 2 and spectrum 0 and 1 MX, all fixed"}]
}

check "macro rows" {
  set north [concat [lindex $basis 0] [lindex $basis 1]]
  set middle [list [lindex $spectrum 0] [lindex $spectrum 1] [lindex $basis 2]]
  set problems {}
  foreach inst $north {
    if {[[$inst getBBox] yMax] != [$core yMax]} {
      lappend problems "[$inst getName] off the north edge"
    }
  }
  if {[[[lindex $basis 0] getBBox] xMin] - [$core xMin] > [ord::microns_to_dbu 0.5]
      || [$core xMax] - [[[lindex $basis 1] getBBox] xMax] > [ord::microns_to_dbu 0.5]} {
    lappend problems "north row not in the corners"
  }
  if {[$core xMax] - [[[lindex $basis 2] getBBox] xMax] > [ord::microns_to_dbu 0.5]} {
    lappend problems "middle row not against the east edge"
  }
  set gaps {}
  for {set i 1} {$i < 3} {incr i} {
    set gap [um [expr {[[[lindex $middle $i] getBBox] xMin] - [[[lindex $middle [expr {$i - 1}]] getBBox] xMax]}]]
    lappend gaps [format %.2f $gap]
    if {$gap < 19.0 || $gap > 21.0} {
      lappend problems "middle gap of $gap um"
    }
  }
  set tops [lsort -unique [lmap inst $middle {[$inst getBBox] yMax}]]
  if {[llength $tops] != 1} {
    lappend problems "middle row pin edges not aligned"
  }
  item "macro rows" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems ", "] : "north row in the corners, middle row packed east, gaps $gaps um"}]
}

# West channel, and the keep-outs
check "west channel" {
  set width [um [expr {[[[lindex $spectrum 0] getBBox] xMin] - [$core xMin]}]]
  item "west channel" [expr {$width >= 200.0}] [format "%.1f um (at least 200)" $width]
}

check "keep-outs" {
  set keepout [ord::microns_to_dbu 10.0]
  set intruders 0
  foreach inst [concat $basis $spectrum] {
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < [$box xMax] + $keepout && [$area xMax] > [$box xMin] - $keepout
          && [$area yMin] < [$box yMax] + $keepout && [$area yMax] > [$box yMin] - $keepout} {
        incr intruders
      }
    }
  }
  set channel 0
  set left [[[lindex $spectrum 0] getBBox] xMin]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] <= [$core xMin] && [$area xMax] >= $left - $keepout
        && [$area yMax] >= [[[lindex $spectrum 0] getBBox] yMax]} {
      set channel 1
    }
  }
  item "keep-outs" [expr {$intruders == 0 && $channel}] \
    "rows within 10 um of an SRAM: $intruders, soft blockage over the west channel: [expr {$channel ? "yes" : "no"}]"
}

# Pins
source $flow_dir/pin_order.tcl
check "pin side" {
  set order [read_pin_order $flow_dir/pin_order.txt]
  set off_south {}
  set positions {}
  set signals {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend signals [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend off_south "[$bterm getName] ([llength $pins] pins)"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box yMin] != [$die yMin] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
      lappend off_south [$bterm getName]
    }
    dict set positions [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  item "pin side" [expr {[llength $off_south] == 0}] \
    [expr {[llength $off_south] ? "off the south edge: [lrange $off_south 0 9]" : "[llength $signals] signal pins on the south edge"}]

  set unlisted [lmap name $signals {expr {$name in $order ? [continue] : $name}}]
  set missing [lmap name $order {expr {$name in $signals ? [continue] : $name}}]
  set disorder {}
  set previous -1
  foreach name $order {
    if {[dict exists $positions $name]} {
      set x [dict get $positions $name]
      if {$x <= $previous} {
        lappend disorder $name
      }
      set previous $x
    }
  }
  item "pin order" [expr {[llength $unlisted] == 0 && [llength $missing] == 0 && [llength $disorder] == 0}] \
    "[llength $order] in the file, unlisted: [llength $unlisted], missing: [llength $missing], out of order: [lrange $disorder 0 4]"
}

# Scan chains, traced from each scan_in port to its scan_out port
proc loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[loads $next]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_port {net {through {A}}} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        foreach pin $through {
          if {[$inst findITerm $pin] ne "NULL" && [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} {
            set next [[$inst findITerm $pin] getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

check "scan chains" {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set stitched 0
  set problems {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set clocks {}
    set length 0
    set last ""
    while {1} {
      set next [lsearch -all -inline -glob [lmap load [loads $net] {
        expr {[string match *dbBTerm* $load] ? "port [$load getName]" : "[[$load getMTerm] getName] $load"}
      }] {SCD *}]
      set out [lsearch -all -inline -glob [lmap load [loads $net] {
        expr {[string match *dbBTerm* $load] ? [$load getName] : ""}
      }] "scan_out*"]
      if {[llength $out] == 1 && [llength $next] == 0} {
        if {[lindex $out 0] ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends at [lindex $out 0]"
        }
        break
      }
      if {[llength $next] != 1} {
        lappend problems "chain $chain breaks after $length flops ([llength $next] scan loads)"
        break
      }
      set flop [[lindex $next 0 1] getInst]
      lappend clocks [driver_port [[$flop findITerm CLK] getNet] {A CLK}]
      set last $flop
      incr length
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL" || $length > $scan_flops} {
        lappend problems "chain $chain breaks at [$flop getName]"
        break
      }
    }
    incr stitched $length
    lappend lengths $length
    set clocks [lsort -unique $clocks]
    set expected [expr {$chain == 7 ? "ctrl_clk" : "core_clk"}]
    if {$clocks ne $expected} {
      lappend problems "chain $chain clocked by {$clocks}, not $expected"
    }
    if {$last ne "" && [string match *_rst_n [driver_port [[$last findITerm D] getNet]]]} {
      lappend problems "chain $chain ends on a synchronizer's first stage"
    }
  }
  if {$stitched != $scan_flops} {
    lappend problems "$stitched of $scan_flops scan flops in chains"
  }
  item "scan chains" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "8 chains of $lengths flops, 0 to 6 on core_clk, 7 on ctrl_clk"}]
}

# Routing layers: the flow routes up to TopMetal1 and draws nothing on TopMetal2
check "routing layers" {
  set settings {}
  foreach script [glob $flow_dir/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
        lappend settings [file tail $script] $arguments
      }
    }
    close $file
  }
  set wrong {}
  foreach {script arguments} $settings {
    foreach {option range} $arguments {
      if {[lindex [split $range -] end] ne "TopMetal1"} {
        lappend wrong "$script $option $range"
      }
    }
  }
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          incr shapes
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          incr shapes
        }
      }
    }
  }
  item "routing layers" [expr {[llength $settings] > 0 && [llength $wrong] == 0 && $shapes == 0}] \
    "[expr {[llength $settings] / 2}] routing settings, top layer TopMetal1: [expr {[llength $wrong] ? "no ($wrong)" : "yes"}], shapes on TopMetal2: $shapes"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
