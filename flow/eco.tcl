# Last setup and hold repairs on the routed database, timed on extracted wires
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
set ::clock_tree_built 1
load_stage 5_2_route.odb
set block [ord::get_db_block]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
read_spef -corner slow $build/5_2_route_slow.spef
read_spef -corner fast $build/5_2_route_fast.spef
read_constraints
report_stage "eco before"

# Connections and places before the edits
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
proc cell_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_place $inst]
}

# The router follows every edit from here, the clock balance's too
global_route -start_incremental

# ctrl_clk balanced to core_clk on the extracted wires
# The clock stage balanced the two trees at the slow corner on placement estimates.
# Each delay buffer at ctrl_clk's root moves its latency by a different amount at
# slow and fast, so the count that keeps the larger of the two gaps smallest wins.
proc delay_chain {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ctrl_clk_delay_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc pin_arrival {pin corner} {
  mean_clock_arrival core_clk $corner
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals ctrl_clk $corner]]
}
set chain [delay_chain]
set gaps {}
set steps {}
foreach corner {slow fast} {
  dict set gaps $corner [expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival ctrl_clk $corner]}]
  set total 0.0
  foreach inst $chain {
    set total [expr {$total + [pin_arrival [$inst getName]/X $corner] - [pin_arrival [$inst getName]/A $corner]}]
  }
  dict set steps $corner [expr {$total / [llength $chain]}]
}
set best_change 0
set best_gap 1e9
for {set change -3} {$change <= 3} {incr change} {
  set worse 0.0
  foreach corner {slow fast} {
    set worse [expr {max($worse, abs([dict get $gaps $corner] - $change * [dict get $steps $corner]))}]
  }
  if {$worse < $best_gap - 1e-4} {
    set best_gap $worse
    set best_change $change
  }
}
puts [format "eco: ctrl_clk trails core_clk by %.3f ns slow, %.3f ns fast; %d delay buffers of %.3f / %.3f ns; change %+d" \
  [dict get $gaps slow] [dict get $gaps fast] [llength $chain] [dict get $steps slow] [dict get $steps fast] $best_change]
# The nets around each delay buffer lose their wires and are routed again.
# remove_buffers stopped here on the incremental router (GRT-0703, run r10), so a
# buffer is taken out by moving its loads to its input net in the database.
proc unroute_around {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {$best_change < 0} {
  foreach inst [lrange $chain end+[expr {$best_change + 1}] end] {
    unroute_around $inst
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
} elseif {$best_change > 0} {
  set root [[$block findBTerm ctrl_clk] getNet]
  foreach inst [delay_chain] {
    unroute_around $inst
  }
  for {set step 0} {$step < $best_change} {incr step} {
    set index [expr {[llength $chain] + $step}]
    set first [lindex [lmap inst [delay_chain] {expr {[[$inst findITerm A] getNet] eq $root ? $inst : [continue]}}] 0]
    lassign [$first getLocation] root_x root_y
    insert_buffer -net [get_nets [$root getName]] -load_pins [get_pins [$first getName]/A] -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
      -buffer_name ctrl_clk_delay_$index -net_name ctrl_clk_delayed_$index
  }
}

# Clock pads on wide leaves
# The tree stage puts one buffer at the centre of an early leaf's registers, a buf_2
# where the leaf is only a little early. Where those registers spread wide, such a
# pad drove 198 ps of clock slew at typical on the routed wires (run r20), against
# sign-off's 150 ps. A pad whose net spans over 150 um becomes a buf_4, over 400 um
# a buf_8, and the repairs below time the new arrivals.
set sizes {sg13g2_buf_2 0 sg13g2_buf_4 1 sg13g2_buf_8 2}
set upsized 0
foreach inst [$block getInsts] {
  if {![string match clock_pad_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set xs [list $x]
  set ys [list $y]
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set wanted [expr {$span > 400 ? "sg13g2_buf_8" : $span > 150 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
  set master [[$inst getMaster] getName]
  if {[dict exists $sizes $master] && [dict get $sizes $wanted] > [dict get $sizes $master]} {
    $inst swapMaster [[ord::get_db] findMaster $wanted]
    puts [format "eco: %s spans %.0f um, %s becomes %s" [$inst getName] $span $master $wanted]
    incr upsized
  }
}
puts "eco: $upsized clock pads upsized"

# Electrical repair on the extracted wires. In the release build two sg13g2_buf_1 of
# the pixel input drove 325 and 329 fF of routed wire at slow, against a limit of
# 300 fF, where the global route had estimated less.
repair_electrical 10

# Sizing and hold buffers only: new setup buffers on a routed block cost more
# rerouting than they gain.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence unbuffer,sizeup,swap
repair_timing -hold -hold_margin 0.08

# Hold paths lost 0.04 to 0.05 ns from here to the extracted layout in run r10, so
# the margin is 0.08 ns. Paths launched by ctrl_clk get 0.09, because the clock
# balance above moves ctrl_clk by 0.054 ns at fast and its root net is only an
# estimate until it is routed again. The false path scopes this one repair to them
# and is taken off at once; the constraints have no such exception.
set_false_path -hold -from [get_clocks core_clk]
repair_timing -hold -hold_margin 0.09
unset_path_exceptions -hold -from [get_clocks core_clk]

foreach mode {shift capture} {
  in_mode $mode {
    read_spef -corner slow $build/5_2_route_slow.spef
    read_spef -corner fast $build/5_2_route_fast.spef
  } {
    report_stage "eco $mode before"
    repair_timing -hold -hold_margin 0.08
  }
}

# A buffer put on an SRAM pin's net leaves its diode on the other side
add_macro_diodes eco

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires go on every net whose pins changed, or whose cells changed or moved.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_place $inst]} {
      set changed 1
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
}
puts "eco: [llength $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $build/5_3_congestion.rpt

# Diodes go in ahead of the router, which then routes the changed nets and works
# on from the previous stage's violations. Rerouted long nets can break the
# antenna rule again, so each round checks the routed wires and repairs once more.
repair_antennas sg13g2_antennanp -iterations 1

# The antenna repair leaves wires of global-route segments on the changed nets,
# and the detailed router takes them as routed. In run r10 ctrl_clk stayed open
# that way, and with more hold buffers a scan pin lost its access point (DRT-1231);
# both went away once the changed nets went to the router without wires.
set cleared 0
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: $cleared wires of changed nets cleared ahead of the router"
detailed_route -output_drc $build/5_3_route_drc.rpt -output_maze $build/5_3_maze.log -verbose 1 \
  -droute_end_iter 6
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $build/5_3_antennas.rpt]
  puts "eco: antenna round $round, $antennas nets over the ratio"
  if {$antennas == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $build/5_3_route_drc.rpt -output_maze $build/5_3_maze.log -verbose 1 \
    -droute_end_iter 6
}
puts "eco: [detailed_route_num_drvs] router violations"
save_stage 5_3_eco.odb

# Timing on extracted wires, after the database is written
extract_corners 5_3_eco
read_constraints
report_stage "eco"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow \
  -fields {slew cap fanout} -digits 3 > $build/5_3_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
  -digits 3 > $build/5_3_hold.rpt
