# Worst setup and hold paths of one stage database, sorted into the groups that the
# specification budgets, at both corners, from estimated parasitics

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "4_cts.odb"}]
read_db $::env(FLOW_BUILD)/$stage
set ::clock_tree_built [expr {![string match 3_* $stage] && ![string match 2_* $stage]}]
read_constraints
if {[string match 5_* $stage] || [string match final* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc group_of {from to} {
  if {[string match *A_DOUT* $from] || [string match *B_DOUT* $from] || [string match *u_macro/A_CLK $from] || [string match *u_macro/B_CLK $from]} {
    return sram_read
  }
  if {[string match */GATE $to]} {
    return clock_gate_enable
  }
  if {[string match *u_macro/* $to]} {
    return sram_input
  }
  if {[string first / $from] < 0} {
    return input
  }
  if {[string first / $to] < 0} {
    return output
  }
  return register
}

foreach corner {slow fast} {
  foreach delay {max min} {
    set groups {}
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max 0.3] {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set group [group_of $from $to]
      dict lappend groups $group [list $slack $from $to]
    }
    dict for {group paths} $groups {
      set paths [lsort -real -index 0 $paths]
      set failing [llength [lmap path $paths {expr {[lindex $path 0] < 0 ? 1 : [continue]}}]]
      puts [format "paths %s %s %-18s %5d under 0.3 ns, %5d failing, worst %.3f" $corner $delay $group \
        [llength $paths] $failing [lindex $paths 0 0]]
      foreach path [lrange $paths 0 4] {
        puts [format "    %.3f  %s -> %s" {*}$path]
      }
    }
  }
}
