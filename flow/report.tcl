# Stage summaries shared by the stages from the clock tree on

# Worst slack over every path group of one corner, or "none"
proc worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# Sum of the negative endpoint slacks of one corner
proc total_negative_slack {corner delay} {
  set total 0.0
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format %.3f $total]
}

proc report_stage {stage} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %s TNS %s, hold WNS %s TNS %s ns" $stage $corner \
      [worst_slack $corner max] [total_negative_slack $corner max] \
      [worst_slack $corner min] [total_negative_slack $corner min]]
  }
  foreach clock {core_clk ctrl_clk} {
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    puts [format "%s %s: setup WNS %.3f ns" $stage $clock [get_property $worst slack]]
  }
  report_design_area
}

# Mean latency of each clock's registers and the spread around it, both corners
proc report_clock_arrivals {stage} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {core_clk ctrl_clk} {
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} [dict get $latencies $clock] {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "%s %s %s: %d registers, latency mean %.3f, min %.3f, max %.3f ns" $stage $clock $corner \
        [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
}

# Another mode's constraints for the length of a script, then the flow's again. The
# parasitics are read or estimated afresh after each switch, because the SDC's loads
# are timed wrongly until they are.
proc in_mode {mode parasitics script} {
  sta::redirect_string_begin
  read_sdc $::env(FLOW_DIR)/../constraints/$mode.sdc
  set messages [sta::redirect_string_end]
  if {[regexp -nocase {not found|no match} $messages]} {
    puts -nonewline $messages
    error "constraints of $mode name an object that does not exist"
  }
  set_corner_rc
  uplevel 1 $parasitics
  uplevel 1 $script
  read_constraints
  uplevel 1 $parasitics
}
