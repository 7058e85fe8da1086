# core_clk's leaves brought back to the tree stage's band, on the routed database
#
# The tree stage balances core_clk's leaves at slow on placement estimates, to
# within 0.15 ns of the registers' median. On the routed, extracted layout of run
# r22 three leaves left that band far enough to spread the registers' arrivals
# over 0.678 ns: a pad that the tree stage had put in front of a leaf that was
# early on estimates and came out late on routed wires, a pad that the ECO
# upsized for its span and so made early, and a repeater that the tree's
# long-wire repair put on a branch that was already late. This stage measures
# every leaf on the extracted wires and moves each one that leaves the tree
# stage's band, more than 0.15 ns from the median:
#
#   * a gated branch whose registers sit off the median as a whole is fed from
#     another point of the tree of its own domain;
#   * a leaf that arrives late is fed from an earlier point of its domain;
#   * a leaf that arrives early gets a delay cell in front of its driver;
#   * a tree buffer that the new feeds leave without a load is removed.
#
# Each round is routed and extracted as sign-off extracts, in a session of its
# own: extraction drops the router's patches, so a round writes its database
# before it extracts, and the next round starts from that database. A round's
# miss against its guess corrects the next round's guess, up to three rounds.
# Hold and setup are then judged on the extracted wires in every mode and
# repaired with sizing and hold buffers, and routed once more where anything
# changed.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
set ::clock_tree_built 1

# Half-width of the band around the registers' median at slow, in ns: the tree
# stage's, which pads a leaf more than 0.15 ns early and moves a buffer whose
# registers arrive more than 0.15 ns late.
set band 0.15
# A gated branch is moved as a whole where its registers' mean is this far off.
set gate_band 0.1
set rounds 3

# ---------------------------------------------------------------------------
# Sessions: the stage runs one session per round, then one for the repairs.
if {![info exists ::env(CLOCK_ECO_STEP)]} {
  file delete -force {*}[glob -nocomplain $build/5_4_clock_*]
  set input 5_3_eco
  set met 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ::env(CLOCK_ECO_STEP) round
    set ::env(CLOCK_ECO_ROUND) $round
    set ::env(CLOCK_ECO_INPUT) $input
    set log $build/5_4_clock_r$round.log
    set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >& $log}]
    set file [open $log]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
      if {[string match "clock eco*" $line]} {
        puts $line
      }
    }
    if {$status} {
      error "clock eco: round $round failed, see $log"
    }
    if {[regexp {clock eco: round \d+ all leaves in the band} $text]} {
      set met 1
      break
    }
    set input 5_4_clock_r$round
  }
  if {!$met} {
    puts "clock eco: leaves still outside the band after $rounds rounds"
  }
  set ::env(CLOCK_ECO_STEP) repair
  set ::env(CLOCK_ECO_INPUT) $input
  set log $build/5_4_clock_repair.log
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >& $log}]
  set file [open $log]
  puts -nonewline [read $file]
  close $file
  if {$status} {
    error "clock eco: the repair session failed, see $log"
  }
  exit
}

set step $::env(CLOCK_ECO_STEP)
set input $::env(CLOCK_ECO_INPUT)
load_stage $input.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
read_spef -corner slow $build/${input}_slow.spef
read_spef -corner fast $build/${input}_fast.spef
read_constraints

# ---------------------------------------------------------------------------
# The tree, as the tree stage walks it

proc update_arrivals {} {
  sta::worst_slack_cmd max
}

# core_clk's arrival at slow, or "" where core_clk does not reach the pin
proc slow_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals core_clk slow]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
  }
  return "NULL"
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
}

# Each buffer output with the gate it lies under ("" above every gate), each gate,
# and each net that clocks registers directly
proc walk_core_tree {} {
  set block [ord::get_db_block]
  set outputs {}
  set gates {}
  set leaves {}
  set queue [list [list [[$block findBTerm core_clk] getNet] ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net domain
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [clock_output $inst]
      if {$output ne "NULL"} {
        if {[$output getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
          continue
        }
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
          dict set gates [$inst getName] [list $inst $domain]
          lappend queue [list [$output getNet] [$inst getName]]
        } else {
          lappend outputs [list $output $domain]
          lappend queue [list [$output getNet] $domain]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        dict lappend leaves [$net getName] $iterm
      }
    }
  }
  return [list $outputs $gates $leaves]
}

proc gate_registers {gate} {
  set registers {}
  set queue [list [[clock_output $gate] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [clock_output [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

proc clock_cells_below {inst} {
  set found [list [$inst getName]]
  set queue [list [[clock_output $inst] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [clock_output [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found [[$iterm getInst] getName]
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median_of {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc register_times {iterms} {
  return [lmap iterm $iterms {
    set time [slow_arrival [sta_pin $iterm]]
    expr {$time eq "" ? [continue] : $time}
  }]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The tree output of a domain, outside a cell's own subtree and with room under the
# fanout limit, whose arrival plus 0.25 ns per mm of wire comes closest to the wanted
# arrival at the cell's input
proc pick_feed {inst domain outputs wanted correction} {
  set input [clock_input $inst]
  set below [clock_cells_below $inst]
  lassign [$inst getLocation] cell_x cell_y
  set best ""
  foreach candidate $outputs {
    lassign $candidate output output_domain
    if {$output_domain ne $domain || [$output getNet] eq [$input getNet] || [[$output getInst] getName] in $below
        || [string match clock_delay_* [[$output getInst] getName]]} {
      continue
    }
    if {[llength [input_loads [$output getNet]]] >= 8} {
      continue
    }
    set tap_arrival [slow_arrival [sta_pin $output]]
    if {$tap_arrival eq ""} {
      continue
    }
    lassign [[$output getInst] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $cell_x) + abs($y - $cell_y)}]]
    set guess [expr {$tap_arrival + 2.5e-4 * $distance + $correction}]
    set score [expr {abs($guess - $wanted) + 5e-5 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $output $guess $distance]
    }
  }
  return [lrange $best 1 end]
}

# Leaves with their registers' arrivals, and the registers' median, at slow
proc measure {} {
  update_arrivals
  lassign [walk_core_tree] outputs gates leaves
  set all {}
  set measured {}
  dict for {net registers} $leaves {
    set times [register_times $registers]
    if {[llength $times]} {
      dict set measured $net $times
      lappend all {*}$times
    }
  }
  return [list $outputs $gates $leaves $measured [median_of $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# Guesses of earlier rounds and what came of them, kept between sessions
set memory_file $build/5_4_clock_guesses.tcl
set guesses {}
if {[file exists $memory_file]} {
  set file [open $memory_file]
  set guesses [read $file]
  close $file
}

# ---------------------------------------------------------------------------
if {$step eq "round"} {
  set round $::env(CLOCK_ECO_ROUND)
  lassign [measure] outputs gates leaves measured median low high
  puts [format "clock eco: round %d measured %.3f to %.3f ns at slow (spread %.3f), median %.3f" \
    $round $low $high [expr {$high - $low}] $median]

  # Corrections from the last round: what each moved cell's input got against its guess
  set corrections {}
  dict for {name entry} $guesses {
    lassign $entry guess correction
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set actual [slow_arrival [sta_pin [clock_input $inst]]]
    if {$actual ne ""} {
      dict set corrections $name [expr {$correction + $actual - $guess}]
      puts [format "clock eco: %s input at %.3f ns against a guess of %.3f" $name $actual $guess]
    }
  }

  # Offsets are judged to the picosecond, as the timer prints them, so that a leaf
  # on the band's edge is not moved for a fraction of a picosecond.
  set outside {}
  set band_ps [expr {round($band * 1000)}]
  dict for {net times} $measured {
    set early [expr {round(($median - [tcl::mathfunc::min {*}$times]) * 1000)}]
    set late [expr {round(([tcl::mathfunc::max {*}$times] - $median) * 1000)}]
    if {$early > $band_ps || $late > $band_ps} {
      dict set outside $net [expr {[mean_of $times] - $median}]
    }
  }
  if {![dict size $outside]} {
    puts "clock eco: round $round all leaves in the band"
    exit
  }

  set domains {}
  foreach entry $outputs {
    dict set domains [[[lindex $entry 0] getInst] getName] [lindex $entry 1]
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  set new_guesses {}
  set handled {}
  set edits 0
  set tree_names [lmap entry $outputs {[[lindex $entry 0] getInst] getName}]

  # Gated branches that lie off the median as a whole
  dict for {name gate} $gates {
    lassign $gate inst domain
    set registers [gate_registers $inst]
    set times [register_times $registers]
    if {![llength $times]} {
      continue
    }
    set offset [expr {[mean_of $times] - $median}]
    set leaf_nets [lsort -unique [lmap iterm $registers {[$iterm getNet] getName}]]
    set off_leaves [lmap net $leaf_nets {expr {[dict exists $outside $net] ? $net : [continue]}}]
    if {![llength $off_leaves] || abs($offset) < $gate_band} {
      continue
    }
    set input [clock_input $inst]
    set arrival [slow_arrival [sta_pin $input]]
    set correction [expr {[dict exists $corrections $name] ? [dict get $corrections $name] : 0.0}]
    set wanted [expr {$arrival - $offset}]
    lassign [pick_feed $inst $domain $outputs $wanted $correction] output guess distance
    if {$output eq "" || abs($guess - $wanted) > 0.5 * abs($offset)} {
      puts [format "clock eco: gate %s off by %+.3f ns, no feed found" $name $offset]
      continue
    }
    $input disconnect
    $input connect [$output getNet]
    dict set new_guesses $name [list $guess $correction]
    foreach net $off_leaves {
      dict set handled $net 1
    }
    incr edits
    puts [format "clock eco: gate %s, %d registers off by %+.3f ns, fed from %s (%.0f um), input %.3f for %.3f ns" \
      $name [llength $times] $offset [[$output getInst] getName] $distance $guess $wanted]
  }

  # Single leaves
  set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  set delay_index 0
  while {[$block findInst clock_eco_delay_$delay_index] ne "NULL"} {
    incr delay_index
  }
  dict for {net offset} $outside {
    if {[dict exists $handled $net]} {
      continue
    }
    set driver [driver_of [$block findNet $net]]
    if {$driver eq "NULL" || ![dict exists $domains [$driver getName]]} {
      puts [format "clock eco: leaf %s off by %+.3f ns has no tree buffer to move" $net $offset]
      continue
    }
    set name [$driver getName]
    set domain [dict get $domains $name]
    set input [clock_input $driver]
    set arrival [slow_arrival [sta_pin $input]]
    set wanted [expr {$arrival - $offset}]
    set count [llength [dict get $measured $net]]
    if {$offset < 0} {
      # Early: a delay cell beside the driver, the one that lands nearest the median
      lassign [$driver getLocation] x y
      set before [[$input getNet] getName]
      insert_buffer -net [get_nets $before] -load_pins [get_pins $name/A] -buffer_cell [lindex $delay_cells 0] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_eco_delay_$delay_index -net_name clock_eco_delay_net_$delay_index
      set delay_cell [driver_of [$input getNet]]
      [$input getNet] setSigType CLOCK
      set best ""
      foreach cell $delay_cells {
        $delay_cell swapMaster [$db findMaster $cell]
        update_arrivals
        # The wire before the delay cell is the driver's old wire, so its own delay is
        # taken from the extracted arrival at the driver's input.
        set delay [expr {[slow_arrival [sta_pin $input]] - [slow_arrival [sta_pin [$delay_cell findITerm A]]]}]
        set miss [expr {abs($arrival + $delay - $wanted)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $cell $delay]
        }
      }
      lassign $best miss cell delay
      $delay_cell swapMaster [$db findMaster $cell]
      incr delay_index
      incr edits
      puts [format "clock eco: leaf %s, %d registers early by %.3f ns, %s in front of %s (+%.3f ns)" \
        $net $count [expr {-$offset}] $cell $name $delay]
      continue
    }
    # Late: an earlier feed
    set correction [expr {[dict exists $corrections $name] ? [dict get $corrections $name] : 0.0}]
    lassign [pick_feed $driver $domain $outputs $wanted $correction] output guess distance
    if {$output eq "" || abs($guess - $wanted) > 0.5 * abs($offset)} {
      puts [format "clock eco: leaf %s late by %.3f ns, no earlier feed found for %s" $net $offset $name]
      continue
    }
    $input disconnect
    $input connect [$output getNet]
    dict set new_guesses $name [list $guess $correction]
    incr edits
    puts [format "clock eco: leaf %s, %d registers late by %.3f ns, %s fed from %s (%.0f um), input %.3f for %.3f ns" \
      $net $count $offset $name [[$output getInst] getName] $distance $guess $wanted]
  }
  # A tree buffer whose only load was moved to a new feed drives nothing, yet its
  # input still switches with the clock: it goes, and so does its driver where that
  # is left without a load in turn (run r23 left clkbuf_4_15_0_core_clk_regs, a
  # buf_8, so).
  while 1 {
    set dead {}
    foreach name $tree_names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[clock_output $inst] getNet]
      if {$net eq "NULL" || ([llength [input_loads $net]] == 0 && [llength [$net getBTerms]] == 0)} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      break
    }
    foreach inst $dead {
      set net [[clock_output $inst] getNet]
      puts "clock eco: [$inst getName] ([[$inst getMaster] getName]) drives nothing and goes"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }

  if {$edits == 0} {
    puts "clock eco: round $round moved nothing, leaves stay outside the band"
    global_route -end_incremental
    exit
  }
  set file [open $memory_file w]
  puts $file $new_guesses
  close $file

  # A delay cell put on an SRAM's clock pin leaves its diode on the other side
  add_macro_diodes clock_r$round

  # Only the new cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires go on every net whose pins changed
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
  puts "clock eco: round $round reroutes [llength $rerouted] nets"
  global_route -end_incremental -congestion_report_file $build/5_4_clock_congestion.rpt
  detailed_route -output_drc $build/5_4_clock_drc.rpt -output_maze $build/5_4_clock_maze.log -verbose 1 \
    -droute_end_iter 6
  for {set pass 1} {$pass <= 3} {incr pass} {
    set antennas [check_antennas -report_file $build/5_4_clock_antennas.rpt]
    if {$antennas == 0} {
      break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $build/5_4_clock_drc.rpt -output_maze $build/5_4_clock_maze.log -verbose 1 \
      -droute_end_iter 6
  }
  puts "clock eco: round $round [detailed_route_num_drvs] router violations"
  save_stage 5_4_clock_r$round.odb
  extract_corners 5_4_clock_r$round
  read_constraints
  lassign [measure] outputs gates leaves measured median low high
  puts [format "clock eco: round %d routed %.3f to %.3f ns at slow (spread %.3f), median %.3f" \
    $round $low $high [expr {$high - $low}] $median]
  exit
}

# ---------------------------------------------------------------------------
# Repairs on the extracted wires of the last round
report_stage "clock eco before repair"
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
# The parasitics are extracted, so the margins are those that sign-off leaves:
# none for setup, 0.02 ns for hold.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence unbuffer,sizeup,swap
repair_timing -hold -hold_margin 0.02
foreach mode {shift capture} {
  in_mode $mode {
    read_spef -corner slow $build/${input}_slow.spef
    read_spef -corner fast $build/${input}_fast.spef
  } {
    repair_timing -hold -hold_margin 0.02
  }
}
add_macro_diodes clock
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $name
  }
}
puts "clock eco: repairs changed [llength $changed_cells] cells"
if {[llength $changed_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne
      [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne
          [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        set changed 1
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
  puts "clock eco: repairs reroute [llength $rerouted] nets"
  global_route -end_incremental -congestion_report_file $build/5_4_clock_congestion.rpt
  detailed_route -output_drc $build/5_4_clock_drc.rpt -output_maze $build/5_4_clock_maze.log -verbose 1 \
    -droute_end_iter 6
  for {set pass 1} {$pass <= 3} {incr pass} {
    set antennas [check_antennas -report_file $build/5_4_clock_antennas.rpt]
    if {$antennas == 0} {
      break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $build/5_4_clock_drc.rpt -output_maze $build/5_4_clock_maze.log -verbose 1 \
      -droute_end_iter 6
  }
  puts "clock eco: repairs [detailed_route_num_drvs] router violations"
} else {
  global_route -end_incremental
}
save_stage 5_4_clock.odb
extract_corners 5_4_clock
read_constraints
lassign [measure] outputs gates leaves measured median low high
puts [format "clock eco: result %.3f to %.3f ns at slow (spread %.3f), median %.3f" \
  $low $high [expr {$high - $low}] $median]
report_stage "clock eco"
report_clock_arrivals "clock eco"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow \
  -fields {slew cap fanout} -digits 3 > $build/5_4_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
  -digits 3 > $build/5_4_hold.rpt
