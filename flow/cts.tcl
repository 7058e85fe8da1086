# Clock trees, SRAM clock advance, inter-clock balance and timing repair
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage 3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the flops. They are hung on the
# tree afterwards at a point that clocks them early.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clocks $inst $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [dict size $sram_clocks] SRAMs taken off the tree"

# Spare flip-flops off the tree too, so that no leaf is built for them alone
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_dff_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flip-flops taken off the tree"

# Both trees. IHP's fanout limit of 8 holds on clock nets too.
# Buffers are sized for their load: buf_4 at the leaves (eight flops and 60 um of
# wire) and buf_8 on the trunks and at the roots. Left to itself the tree builder
# took buf_16 everywhere. Dummy loads are off, since they only burn power, and trunk
# repeaters go every 300 um. A buf_16 root went to each of the 20 gated nets as well,
# so the roots are buf_8 too (run r13).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -dont_use_dummy_load -distance_between_buffers 300 -repair_clock_nets -apply_ndr none

# Spare flip-flops on existing leaves
# Each spare flop's CLK joins the nearest leaf net of core_clk's trees that has room
# under the fanout limit, nearest by its closest register, so that no leaf buffer
# drives spares alone.
set leaves {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set registers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp)} $master]} {
      lappend queue [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : [string match *inv* $master] ? "Y" : "X"}]] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [$inst getLocation]
    }
  }
  if {[llength $registers] && $loads < 8} {
    dict set leaves [$net getName] [list $loads $registers]
  }
}
set hung 0
foreach inst [$block getInsts] {
  if {![string match spare_*_dff_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf loads registers
    if {$loads >= 8} {
      continue
    }
    foreach place $registers {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $name $distance]
      }
    }
  }
  if {$best eq ""} {
    error "cts: no core_clk leaf has room for [$inst getName]"
  }
  lassign $best name distance
  [$inst findITerm CLK] connect [$block findNet $name]
  dict set leaves $name [list [expr {[lindex [dict get $leaves $name] 0] + 1}] [lindex [dict get $leaves $name] 1]]
  incr hung
  if {$distance > [ord::microns_to_dbu 150]} {
    puts [format "cts: %s hangs %.0f um from its leaf %s" [$inst getName] [ord::dbu_to_microns $distance] $name]
  }
}
puts "cts: $hung spare flip-flops hung on existing core_clk leaves"

# With the registers behind gates, the free-running tree has few sinks left, spread
# over the die, and its last branches drove them over up to 1,400 um of wire (0.32 ns
# of clock slew at slow). Wires longer than 400 um get repeaters.
repair_clock_nets -max_wire_length 400

# Clock nets over the fanout limit
# The tree builder roots a small gated net with one buffer, which drove all 16 of its
# leaves on the divider's and the FIFO output's nets. Such a net's loads are split
# by position under buffers of their own, eight at most each.
set clock_nets {}
set queue [lmap port {core_clk ctrl_clk} {[$block findBTerm $port] getNet}]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|slgcp)} $master]} {
      set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set split 0
foreach net $clock_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
      -buffer_cell sg13g2_buf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    # insert_buffer numbers the names it is given, so the new net is found from a load.
    [[lindex $group 0 3] getNet] setSigType CLOCK
    incr split
  }
}
puts "cts: $split buffers split clock nets over the fanout limit"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals "tree"

# Arrivals are read from the timer's paths, which a netlist or parasitics change leaves
# empty until the next timing update.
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

# core_clk's tree from the port: each buffer output with the gate it lies under
# ("" above every gate), each gate, and each net that clocks registers directly.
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

# Register clock pins below a gate's output, through buffers and further gates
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

# Clock cells below a cell's output, itself included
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

# The tree output of a domain, outside a cell's own subtree and with room under the
# fanout limit, whose arrival plus 0.25 ns per mm of wire comes closest to the wanted one
proc pick_feed {inst domain outputs wanted correction} {
  set input [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
  set below [clock_cells_below $inst]
  lassign [$inst getLocation] cell_x cell_y
  set best ""
  foreach candidate $outputs {
    lassign $candidate output output_domain
    # The delay cells of the chains below drive one buffer each, and are no feed.
    if {$output_domain ne $domain || [$output getNet] eq [$input getNet] || [[$output getInst] getName] in $below
        || [string match clock_delay_* [[$output getInst] getName]]} {
      continue
    }
    set loads [llength [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads >= 8} {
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
      set best [list $score $output $guess]
    }
  }
  return [list $input {*}[lrange $best 1 2]]
}

# Gated and free branches balanced to one mean
# The tree builder balances a gated net against the free-running tree only coarsely,
# and the split and the long-wire repeaters above add a level to some branches only,
# so the registers' arrivals at slow fall into groups about 0.5 ns apart (run r17).
# Each gate whose registers sit off the registers' median, and each buffer whose
# registers arrive over 0.15 ns late, is fed from another point of the tree of its own
# domain that moves its registers onto the median. A missed guess corrects the next
# round.
# The pass runs once on the built tree and once more after the SRAM taps and the
# ctrl_clk delay, which load the tree's nets and move some leaves again.
proc balance_core_clk {target stage} {
  global padded
  set corrections {}
  for {set round 0} {$round < 4} {incr round} {
    lassign [walk_core_tree] outputs gates leaves
    set domains {}
    foreach entry $outputs {
      dict set domains [[[lindex $entry 0] getInst] getName] [lindex $entry 1]
    }
    set movable {}
    dict for {name gate} $gates {
      dict set movable $name $gate
    }
    dict for {net registers} $leaves {
      set driver [driver_of [[lindex $registers 0] getNet]]
      if {$driver ne "NULL" && [dict exists $domains [$driver getName]] && ![dict exists $movable [$driver getName]]} {
        dict set movable [$driver getName] [list $driver [dict get $domains [$driver getName]]]
      }
    }
    set moved 0
    dict for {name entry} $movable {
      lassign $entry inst domain
      set times [register_times [gate_registers $inst]]
      if {![llength $times]} {
        continue
      }
      set offset [expr {[mean_of $times] - $target}]
      set is_gate [dict exists $gates $name]
      if {($is_gate && abs($offset) < 0.08) || (!$is_gate && $offset < 0.15)} {
        continue
      }
      set correction [expr {[dict exists $corrections $name] ? [dict get $corrections $name] : 0.0}]
      set input [$inst findITerm [expr {$is_gate ? "CLK" : "A"}]]
      set arrival [slow_arrival [sta_pin $input]]
      if {$arrival eq ""} {
        continue
      }
      set wanted [expr {$arrival - $offset}]
      lassign [pick_feed $inst $domain $outputs $wanted $correction] input output guess
      # A new feed must gain at least half the offset, or the cell stays where it is.
      if {$output eq "" || abs($guess - $wanted) > 0.5 * abs($offset)} {
        continue
      }
      $input disconnect
      $input connect [$output getNet]
      dict set fed $name [list $inst $input $guess $correction]
      incr moved
      update_arrivals
    }
    estimate_parasitics -placement
    update_arrivals
    if {[info exists fed]} {
      dict for {name entry} $fed {
        lassign $entry inst input guess correction
        set actual [slow_arrival [sta_pin $input]]
        if {$actual ne ""} {
          dict set corrections $name [expr {$correction + $actual - $guess}]
        }
      }
      unset fed
    }
    puts "cts: round $round fed $moved clock cells from new points"
    if {$moved == 0} {
      break
    }
  }
  report_clock_arrivals "$stage branches balanced"

  # Early leaves
  # Leaf nets whose registers still arrive more than 0.15 ns before the median get a
  # buffer in front of those registers, twice at most.
  for {set round 0} {$round < 2} {incr round} {
    lassign [walk_core_tree] outputs gates leaves
    set added 0
    dict for {name registers} $leaves {
      set times [register_times $registers]
      if {![llength $times]} {
        continue
      }
      set mean [mean_of $times]
      if {$mean > $target - 0.15} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]] / [llength $registers]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]] / [llength $registers]}]
      insert_buffer -net [get_nets $name] -load_pins [lmap iterm $registers {sta_pin $iterm}] \
        -buffer_cell [expr {$mean < $target - 0.3 ? "sg13g2_buf_4" : "sg13g2_buf_2"}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_pad_$padded -net_name clock_pad_net_$padded
      [[lindex $registers 0] getNet] setSigType CLOCK
      incr padded
      incr added
    }
    estimate_parasitics -placement
    update_arrivals
    puts "cts: round $round padded $added early leaves"
    if {$added == 0} {
      break
    }
  }
  report_clock_arrivals "$stage leaves balanced"

  # The latest leaves, for the record
  lassign [walk_core_tree] outputs gates leaves
  set late {}
  dict for {name registers} $leaves {
    set times [register_times $registers]
    if {[llength $times]} {
      lappend late [list [mean_of $times] [llength $times] $name]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $late] 0 9] {
    puts [format "cts: late leaf %.3f ns, %d registers, %s" {*}$entry]
  }

}

update_arrivals
lassign [walk_core_tree] outputs gates leaves
set target [median_of [register_times [concat {*}[dict values $leaves]]]]
puts [format "cts: core_clk registers' median at slow %.3f ns" $target]
set padded 0
balance_core_clk $target tree
# ctrl_clk balanced to core_clk
# ctrl_clk has far fewer registers, so its tree is shorter. Paths cross between the
# clocks, so buffers at its root bring its mean latency up to core_clk's.
set ctrl_net [[$block findBTerm ctrl_clk] getNet]
set root [lindex [$ctrl_net getITerms] 0]
lassign [[$root getInst] getLocation] root_x root_y
for {set step 0} {$step < 24} {incr step} {
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival ctrl_clk slow]}]
  if {$gap < 0.08} {
    break
  }
  insert_buffer -net [get_nets [$ctrl_net getName]] -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name ctrl_clk_delay_$step -net_name ctrl_clk_delayed_$step
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers on ctrl_clk, core_clk leads by %.3f ns" $step $gap]

# Buffers of the ungated core_clk tree, by output pin
set tree_outputs {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    # The tree builder's dummy loads drive nothing
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} {
      lappend tree_outputs $output
      lappend queue [$output getNet]
    }
  }
}

# SRAM clock advance
# Each SRAM gets its own buffer beside its clock pins, fed from the tree point whose
# arrival lands it about 1.2 ns ahead of the flops' mean, since at 7.692 ns the read
# takes about 6.6 ns of the period. The guess allows 0.15 ns for the buffer and
# 0.25 ns per mm of wire.
set advance 1.2
set flops_mean [mean_clock_arrival core_clk slow]
set candidates {}
foreach output $tree_outputs {
  lassign [[$output getInst] getLocation] x y
  lappend candidates [list $output [slow_arrival [sta_pin $output]] $x $y]
}
set buffer_master [$db findMaster sg13g2_buf_8]

proc pick_tap {pin_x pin_y target correction} {
  global candidates
  set best ""
  foreach candidate $candidates {
    lassign $candidate output arrival x y
    # A tap keeps the kit's fanout limit of 8.
    set loads [llength [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads >= 8} {
      continue
    }
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set guess [expr {$arrival + 0.15 + 2.5e-4 * $distance + $correction}]
    set score [expr {abs($guess - $target) + 5e-5 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $output $guess]
    }
  }
  return [lrange $best 1 2]
}

set index 0
set buffers {}
dict for {sram iterms} $sram_clocks {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  lassign [pick_tap $pin_x $pin_y [expr {$flops_mean - $advance}] 0.0] tap guess
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  lassign [beside_pin [[lindex $iterms 0] getInst] [lindex $iterms 0]] buffer_x buffer_y
  $buffer setLocation [ord::microns_to_dbu $buffer_x] [ord::microns_to_dbu $buffer_y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$tap getNet]
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set buffers $sram [list $buffer $pin_x $pin_y $guess 0.0]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# The advance is aimed at 1.05 to 1.4 ns at the slow corner. Where the guess missed,
# the miss corrects it and the tap is picked again, up to five times. An SRAM far
# from any early tree point may stay nearer 0.6 ns, which its read still meets with
# the shorter spectrum access (specification, SRAM timing).
proc sram_advance {iterm corner} {
  set mean [mean_clock_arrival core_clk $corner]
  set arrivals [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise]
  return [expr {$mean - [sta::time_sta_ui [dict get $arrivals core_clk $corner]]}]
}
for {set round 0} {$round < 5} {incr round} {
  set moved 0
  dict for {sram iterms} $sram_clocks {
    lassign [dict get $buffers $sram] buffer pin_x pin_y guess correction
    set worst [tcl::mathfunc::min {*}[lmap iterm $iterms {sram_advance $iterm slow}]]
    if {$worst >= 1.05 && $worst <= 1.4} {
      continue
    }
    set correction [expr {$correction + ($flops_mean - $worst) - $guess}]
    lassign [pick_tap $pin_x $pin_y [expr {$flops_mean - $advance}] $correction] tap guess
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$tap getNet]
    dict set buffers $sram [list $buffer $pin_x $pin_y $guess $correction]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
  puts "cts: round $round moved $moved SRAM clock taps"
}
update_arrivals
lassign [walk_core_tree] outputs gates leaves
set target [median_of [register_times [concat {*}[dict values $leaves]]]]
puts [format "cts: core_clk registers' median at slow after the taps %.3f ns" $target]
balance_core_clk $target taps

# Clock buffers that drive nothing
# The branch balance feeds gates and leaves from other points of the tree, which left
# whole upper branches of the register tree without a load: 35 buffers, 33 of them
# buf_8, whose inputs still switched with the clock (run r21, on the routed layout of
# run r20). Each goes, and again for its driver if that is left without a load.
# Buffers reached from a clock port through buffers and gates
proc clock_tree_buffers {} {
  set block [ord::get_db_block]
  set found {}
  set queue [lmap port {core_clk ctrl_clk} {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [clock_output $inst]
      if {$output eq "NULL" || [dict exists $found [$inst getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        dict set found [$inst getName] 1
      }
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}
proc clock_buffer {inst} {
  global tree_buffers
  return [dict exists $tree_buffers [$inst getName]]
}
proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc remove_unloaded_clock_buffers {stage} {
  global tree_buffers
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set tree_buffers [clock_tree_buffers]
    set dead {}
    foreach inst [$block getInsts] {
      if {![clock_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || ([llength [input_loads $output]] == 0 && [llength [$output getBTerms]] == 0)} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      break
    }
    foreach inst $dead {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
  set tree_buffers [clock_tree_buffers]
  puts "cts: $removed clock buffers without a load removed ($stage)"
  estimate_parasitics -placement
  update_arrivals
}
remove_unloaded_clock_buffers tree

# Delay chains as delay cells
# The tree builder delays the free-running branches with chains of buf_8, each of
# which drives only the next: 70 of them took 1.14 mW on the workload (run r20), where
# a delay cell gives four to six times a buf_8's delay for a fifth of its power. In
# each chain the first buffer stays, since it drives the wire along the chain's path,
# and so does the last, which drives the branch. The buffers between them give way to
# delay cells beside the last one, added one at a time, the longest that does not
# overshoot, until the last buffer's output arrives within 0.03 ns of where it did at
# slow. The arrivals at every branch therefore stay as balanced above.
proc any_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "cts: no clock arrives at $pin"
}
set next {}
set linked {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]] || ![clock_buffer $inst]} {
    continue
  }
  set loads [input_loads [[$inst findITerm X] getNet]]
  if {[llength $loads] == 1 && [string match delaybuf_* [[[lindex $loads 0] getInst] getName]] && [clock_buffer [[lindex $loads 0] getInst]]} {
    dict set next [$inst getName] [[lindex $loads 0] getInst]
    dict set linked [[[lindex $loads 0] getInst] getName] 1
  }
}
set chains {}
dict for {name successor} $next {
  if {[dict exists $linked $name]} {
    continue
  }
  set between {}
  set last $successor
  while {[dict exists $next [$last getName]]} {
    lappend between $last
    set last [dict get $next [$last getName]]
  }
  if {[llength $between]} {
    lappend chains [list [$block findInst $name] $between $last]
  }
}
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
# Arrivals wanted at each chain's end, all read before any chain changes. Chains go
# from the earliest end on, so that a chain below another makes up the other's miss.
set ordered {}
foreach chain $chains {
  set end [[lindex $chain 2] getName]/X
  lappend ordered [list [any_arrival $end slow] [any_arrival $end fast] {*}$chain]
}
proc remove_inserted {inst net} {
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set delay_index 0
set replaced 0
set added 0
foreach entry [lsort -real -index 0 $ordered] {
  lassign $entry wanted_slow wanted_fast first between last
  set end [$last getName]/X
  lassign [$last getLocation] last_x last_y
  set location [list [ord::dbu_to_microns $last_x] [ord::dbu_to_microns $last_y]]
  set input [[$first findITerm X] getNet]
  foreach inst $between {
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr replaced
  }
  estimate_parasitics -placement
  update_arrivals
  # Each step tries every delay cell in front of the last buffer and keeps the one that
  # lands nearest the wanted arrival, preferring any that stays within 0.03 ns of it
  # over one that overshoots; it stops when none comes nearer than the chain already is.
  set cells {}
  while 1 {
    set now [any_arrival $end slow]
    set miss [expr {abs($now - $wanted_slow)}]
    if {$now >= $wanted_slow - 0.03} {
      break
    }
    set net [[$last findITerm A] getNet]
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [$last getName]/A] \
      -buffer_cell [lindex $delay_cells 0] -location $location \
      -buffer_name clock_delay_$delay_index -net_name clock_delay_net_$delay_index
    set new [driver_of [[$last findITerm A] getNet]]
    [[$last findITerm A] getNet] setSigType CLOCK
    set best ""
    foreach cell $delay_cells {
      $new swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      update_arrivals
      set error [expr {[any_arrival $end slow] - $wanted_slow}]
      set score [expr {$error > 0.03 ? 1.0 + $error : abs($error)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $cell [expr {abs($error)}]]
      }
    }
    lassign $best score cell error
    if {$error >= $miss} {
      remove_inserted $new $net
      estimate_parasitics -placement
      update_arrivals
      break
    }
    $new swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    update_arrivals
    lappend cells $cell
    incr delay_index
    incr added
  }
  puts [format "cts: chain %s, %d buffers to %s became %s; %s at slow %.3f for %.3f, at fast %.3f for %.3f ns" \
    [$first getName] [llength $between] [$last getName] [expr {[llength $cells] ? [join $cells ", "] : "nothing"}] \
    $end [any_arrival $end slow] $wanted_slow [any_arrival $end fast] $wanted_fast]
}
puts "cts: $replaced chain buffers became $added delay cells"
global_connect
detailed_placement
estimate_parasitics -placement
update_arrivals
report_clock_arrivals "delay cells"

# The dead buffers' loads and the chains' small misses move some leaves again (0.09
# ns early at slow in run r21), so the branch balance runs a third time, and the
# buffers that it leaves without a load go as well.
lassign [walk_core_tree] outputs gates leaves
set target [median_of [register_times [concat {*}[dict values $leaves]]]]
puts [format "cts: core_clk registers' median at slow after the delay cells %.3f ns" $target]
balance_core_clk $target chains
remove_unloaded_clock_buffers chains
global_connect
detailed_placement
estimate_parasitics -placement
update_arrivals
report_clock_arrivals "chains balanced"

dict for {sram iterms} $sram_clocks {
  foreach iterm $iterms {
    set slow [sram_advance $iterm slow]
    puts [format "cts: %s/%s ahead by %.3f ns slow, %.3f ns fast" [$sram getName] \
      [[$iterm getMTerm] getName] $slow [sram_advance $iterm fast]]
    if {$slow < 0.6 || $slow > 1.5} {
      error "cts: SRAM clock advance outside 0.6 to 1.5 ns"
    }
  }
}

# Port budgets from the built trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals "balanced"
report_stage "cts before repair"

# Setup, then hold at both corners. Hold covers every SRAM input. The setup margin
# covers the global route's pessimism, so that repair there stays short.
repair_electrical 10
repair_timing -setup -setup_margin 0.3 -repair_tns 100

# Setup repair can string dozens of unit buffers on a side path, which then
# fails itself. Every rebuffer that feeds or is fed by another one goes again.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [string match rebuffer* [$driver getName]]} {
    lappend chained [$inst getName] [$driver getName]
  }
}
set chained [lsort -unique $chained]
puts "cts: [llength $chained] chained rebuffers removed"
# remove_buffers with no names strips every buffer, the clock trees too.
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -sequence unbuffer,sizeup,swap,clone
}

# Power recovery: cells on paths with room to spare are sized down before hold repair,
# keeping the same margin as the setup repair above.
repair_timing -recover_power 100 -setup_margin 0.3

repair_timing -hold -hold_margin 0.05

# Shift and capture in their own modes. Func holds scan_en at 0 as sign-off does, so
# the scan paths are repaired here at the tester's clock and not at 130 MHz. Capture
# adds the reset pins' paths through the synchronizer bypass.
foreach mode {shift capture} {
  in_mode $mode {estimate_parasitics -placement} {
    report_stage "cts $mode"
    repair_timing -hold -hold_margin 0.05
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_arrivals "cts"
report_stage "cts"
save_stage 4_cts.odb
