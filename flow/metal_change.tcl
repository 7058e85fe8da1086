# Metal-only change on the routed base layout: the patch rewires spares, and only the
# nets it touches are routed again. No cell is added, removed, resized or moved.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
read_db $::env(BASE_BUILD)/final.odb
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Cells and their places before the patch
proc cell_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_place $inst]
}

global_route -start_incremental

# The patch: "connect INSTANCE PIN NET" moves a pin to a net, made if it is new, and
# "cut INSTANCE PIN" leaves the pin on no net
set changed {}
set untouched_insts {}
set untouched_nets {}
set made 0
set file [open $::env(FLOW_DIR)/metal_change.txt]
foreach line [split [read $file] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields verb name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal change: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal change: $name has no pin $pin"
  }
  # Spares and their tie nets are dont_touch, so the flag is lifted for the edit and put back after it
  if {[$inst isDoNotTouch]} {
    dict set untouched_insts $name 1
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    if {[$old isDoNotTouch]} {
      dict set untouched_nets [$old getName] 1
      $old setDoNotTouch 0
    }
    $iterm disconnect
  }
  switch $verb {
    connect {
      if {[llength $fields] != 4} {
        error "metal change: unreadable line: $line"
      }
      set target [$block findNet $net]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $net]
        incr made
      }
      if {[$target isDoNotTouch]} {
        dict set untouched_nets $net 1
        $target setDoNotTouch 0
      }
      $iterm connect $target
      dict set changed $net 1
    }
    cut {
      if {[llength $fields] != 3} {
        error "metal change: unreadable line: $line"
      }
    }
    default {
      error "metal change: unknown step $verb"
    }
  }
}
close $file
puts "metal change: [dict size $changed] nets changed, $made of them new"
foreach name [dict keys $untouched_insts] {
  [$block findInst $name] setDoNotTouch 1
}

# Changed nets lose their wires and are routed again, the rest keep theirs
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    error "metal change: supply net $name in the patch"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "metal change: $name has no pins left and is removed"
    odb::dbNet_destroy $net
    dict unset changed $name
  }
}
# A changed net must have one driver and a load, so that a misspelt name in the patch,
# which would make a new net, can't pass
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_* $name])} {
    error "metal change: $name has $drivers drivers and $loads loads"
  }
}
foreach name [dict keys $untouched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
global_route -end_incremental -congestion_report_file $build/6_change_congestion.rpt
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $build/6_change_drc.rpt -output_maze $build/6_change_maze.log -verbose 1 \
  -droute_end_iter 6
puts "metal change: [detailed_route_num_drvs] router violations"
set antennas [check_antennas -report_file $build/6_change_antennas.rpt]
puts "metal change: $antennas nets over the antenna ratio"
if {![design_is_routed]} {
  error "metal change: the design has unrouted nets"
}

# Every cell where it was
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_place $inst]} {
    puts "metal change: $name changed"
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "metal change: $moved cells added, moved or resized"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Timing on extracted wires in every mode
extract_corners final
read_constraints
report_stage "final"
report_clock_arrivals "final"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow \
  -fields {slew cap fanout} -digits 3 > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
  -digits 3 > $build/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
report_stage "final, scan_en held"

# The paths through the changed nets
set changed_pins {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend changed_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
report_checks -path_delay max -through [get_pins $changed_pins] -group_path_count 20 -endpoint_path_count 1 \
  -scenes slow -fields {slew cap fanout} -digits 3 > $build/final_changed_setup.rpt
report_checks -path_delay min -through [get_pins $changed_pins] -group_path_count 20 -endpoint_path_count 1 \
  -scenes fast -digits 3 > $build/final_changed_hold.rpt

foreach mode {shift capture} {
  in_mode $mode {
    read_spef -corner slow $build/final_slow.spef
    read_spef -corner fast $build/final_fast.spef
  } {
    report_stage "final $mode"
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
      -digits 3 > $build/final_hold_$mode.rpt
  }
}
