# Trial global route of the placed design and its congestion
source $::env(FLOW_DIR)/load.tcl
load_stage 3_place.odb

# TopMetal2 belongs to the chip grid
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Metal2 carries the cells' pin access, so it keeps the most reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/3_4_congestion.rpt

# Channel use: wires that cross a cut line, against the tracks along it
write_global_route_segments $build/3_4_segments.txt
proc crossings {vertical cut} {
  global build
  set file [open $build/3_4_segments.txt]
  set found {}
  while {[gets $file line] >= 0} {
    if {[llength $line] != 6} {
      continue
    }
    lassign $line x0 y0 layer x1 y1 other
    if {$layer ne $other} {
      continue
    }
    if {$vertical && $x0 == $x1 && min($y0, $y1) < $cut && max($y0, $y1) > $cut} {
      lappend found [list [ord::dbu_to_microns $x0] $layer]
    }
    if {!$vertical && $y0 == $y1 && min($x0, $x1) < $cut && max($x0, $x1) > $cut} {
      lappend found [list [ord::dbu_to_microns $y0] $layer]
    }
  }
  close $file
  return $found
}

proc report_use {name found low high pitches} {
  set text [format "%-14s %6.1f um:" $name [expr {$high - $low}]]
  foreach {layer pitch} $pitches {
    set wires 0
    foreach crossing $found {
      lassign $crossing position on
      if {$on eq $layer && $position >= $low && $position < $high} {
        incr wires
      }
    }
    set tracks [expr {int(($high - $low) / $pitch)}]
    append text [format "  %s %d of %d tracks (%.0f%%)" $layer $wires $tracks [expr {100.0 * $wires / $tracks}]]
  }
  puts $text
}

# Macro rows and channels, from the placed SRAMs
set block [ord::get_db_block]
set core [$block getCoreArea]
set west_edge [ord::dbu_to_microns [$core xMin]]
set east_edge [ord::dbu_to_microns [$core xMax]]
set middle {}
set north_bottom [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    lappend middle [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set middle [lsort -real -index 0 $middle]
set middle_top [lindex $middle 0 3]

# North-south traffic across the middle row, cut at the spectrum SRAMs' mid-height
set found [crossings 1 [ord::microns_to_dbu [expr {([lindex $middle 0 2] + $middle_top) / 2}]]]
set vertical {Metal2 0.48 Metal4 0.48 TopMetal1 2.28}
report_use "west channel" $found $west_edge [lindex $middle 0 0] $vertical
for {set gap 1} {$gap < [llength $middle]} {incr gap} {
  report_use "middle gap $gap" $found [lindex $middle [expr {$gap - 1}] 1] [lindex $middle $gap 0] $vertical
}
report_use "over SRAMs" $found [lindex $middle 0 0] $east_edge {TopMetal1 2.28}

# East-west traffic in the central band, cut through the block's middle
set found [crossings 0 [ord::microns_to_dbu [expr {($west_edge + $east_edge) / 2}]]]
report_use "central band" $found $middle_top $north_bottom {Metal3 0.42 Metal5 0.42}

estimate_parasitics -global_routing
foreach clock {core_clk ctrl_clk} {
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  puts [format "trial route %s: WNS %.3f ns" $clock [get_property $worst slack]]
}
report_tns -digits 3
save_stage 3_4_trial_route.odb
