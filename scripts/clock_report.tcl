# Clock insertion delay, skew and the core_clk to ctrl_clk gap on the routed block, per corner.
# Fails where the gap passes CLOCK_GAP_NS or core_clk's spread at the registers at slow passes
# CLOCK_SPREAD_NS (0.5 ns, the target of release 1.4).

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [file normalize [setting CLOCK_DB build/flow/final.odb]]
set out [file normalize [setting CLOCK_OUT build/checks/clocks]]
set sdc [file normalize [setting FLOW_SDC constraints/func.sdc]]
set clocks {core_clk ctrl_clk}

# One corner, in a session of its own
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set_thread_count [setting FLOW_THREADS 4]

  # The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
  set stdcell_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_$stdcell_lib.lib
  foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_$sram_lib.lib
  }
  read_db $database

  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $out/clocks_$corner.spef
  if {[info commands ::clock_arrival::latencies] eq ""} {
    error "clock report: the constraints did not load the clock arrival procedures"
  }

  # Register clock pins, midway between early and late arrival as the port budgets take them
  set figures {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock $clocks {
    if {![get_property [get_clocks $clock] is_propagated]} {
      error "clock report: $clock is not propagated"
    }
    set times {}
    if {[dict exists $latencies $clock]} {
      dict for {pin corners} [dict get $latencies $clock] {
        lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
      }
    }
    dict set figures $clock registers $times
    dict set figures $clock srams {}
  }

  # SRAM clock pins, which the tree clocks ahead of the registers
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/$name]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict size $arrivals]} {
        error "clock report: no clock reaches [$inst getName]/$name"
      }
      dict for {clock corners} $arrivals {
        if {$clock in $clocks} {
          dict with figures $clock {
            lappend srams [sta::time_sta_ui [lindex [dict values $corners] 0]]
          }
        }
      }
    }
  }

  set file [open $out/clocks_$corner.figures w]
  puts $file $figures
  close $file
  exit
}

# Parasitics, extracted once and scaled per corner as sign-off scales them
set corners [setting CLOCK_CORNERS {slow typ fast}]
set limit [setting CLOCK_GAP_NS 0.1]
if {![string is double -strict $limit] || $limit <= 0} {
  error "clock report: CLOCK_GAP_NS must be a positive number of ns, not '$limit'"
}
# core_clk's spread at the registers, latest minus earliest, at the slow corner
set spread_limit [setting CLOCK_SPREAD_NS 0.5]
if {![string is double -strict $spread_limit] || $spread_limit <= 0} {
  error "clock report: CLOCK_SPREAD_NS must be a positive number of ns, not '$spread_limit'"
}
if {"slow" ni $corners} {
  error "clock report: the spread limit is judged at the slow corner, which CLOCK_CORNERS leaves out"
}
file mkdir $out
file delete -force {*}[glob -nocomplain $out/clocks_*]
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) $out
}
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) 4
}
source [file normalize [setting FLOW_DIR flow]]/load.tcl

# Hold buffers by the stage that added them
# Every repair names its hold buffers hold*, so each stage's count is the rise over the one before.
set previous 0
set stage_rows [list [list stage hold_buffers added]]
foreach stage {4_cts 5_1_grt 5_3_eco 5_4_clock final} {
  set file [file join [file dirname $database] $stage.odb]
  if {![file exists $file]} {
    error "clock report: no database $file"
  }
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $file
  set count 0
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  odb::dbDatabase_destroy $stage_db
  lappend stage_rows [list $stage $count [expr {$count - $previous}]]
  set previous $count
}

read_db $database
set build $out

# Cells of each clock's tree, by master
# Followed from the clock port through buffers, inverters and clock gates down to the sinks.
set block [ord::get_db_block]
set tree_rows [list [list clock master count]]
foreach clock $clocks {
  set counts {}
  set queue [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]
          || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} {
        continue
      }
      dict set seen [$inst getName] 1
      dict incr counts $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  foreach master [lsort [dict keys $counts]] {
    lappend tree_rows [list $clock $master [dict get $counts $master]]
  }
}

extract_corners clocks

# Corner sessions
set failures {}
foreach corner $corners {
  set ::env(CLOCK_CORNER) $corner
  set log $out/clocks_$corner.log
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [file normalize [info script]] >& $log}]} {
    set file [open $log]
    set reason [lsearch -inline -all [split [read $file] \n] {Error:*}]
    close $file
    lappend failures "$corner: the session failed, [expr {[llength $reason] ? [lindex $reason end] : "see $log"}]"
  }
  unset ::env(CLOCK_CORNER)
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Table and limits
set rows [list [list corner clock sinks count min_ns mean_ns max_ns skew_ns]]
set gaps {}
foreach corner $corners {
  if {![file exists $out/clocks_$corner.figures]} {
    if {![string match "$corner: *" [lindex $failures end]]} {
      lappend failures "$corner: no figures"
    }
    continue
  }
  set file [open $out/clocks_$corner.figures]
  set figures [read $file]
  close $file
  foreach clock $clocks {
    foreach sinks {registers srams} {
      set times [dict get $figures $clock $sinks]
      if {![llength $times]} {
        if {$sinks eq "registers"} {
          lappend failures "$corner: $clock reaches no register"
        }
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend rows [list $corner $clock $sinks [llength $times] [format %.3f $low] [format %.3f [mean $times]] \
        [format %.3f $high] [format %.3f [expr {$high - $low}]]]
      if {$corner eq "slow" && $clock eq "core_clk" && $sinks eq "registers"} {
        set spread [expr {$high - $low}]
        if {$spread > $spread_limit} {
          lappend failures [format "slow: core_clk's spread at the registers is %.3f ns (%.3f to %.3f), beyond %.3f ns" \
            $spread $low $high $spread_limit]
        }
      }
    }
  }
  set core [dict get $figures core_clk registers]
  set ctrl [dict get $figures ctrl_clk registers]
  if {[llength $core] && [llength $ctrl]} {
    set gap [expr {[mean $core] - [mean $ctrl]}]
    lappend gaps [list $corner [format %.3f $gap]]
    if {abs($gap) > $limit} {
      lappend failures [format "%s: core_clk's mean arrival minus ctrl_clk's is %.3f ns, beyond %.3f ns" $corner $gap $limit]
    }
  }
}

set file [open $out/clock_report.csv w]
foreach row $rows {
  puts $file [join $row ,]
  puts [format "%-6s %-9s %-10s %6s %8s %8s %8s %8s" {*}$row]
}
close $file
foreach {name rows} [list clock_tree_cells $tree_rows hold_buffers $stage_rows] {
  set file [open $out/$name.csv w]
  foreach row $rows {
    puts $file [join $row ,]
    puts [format "%-10s %-18s %8s" {*}$row]
  }
  close $file
}
set file [open $out/clock_gap.csv w]
puts $file "corner,core_minus_ctrl_ns,limit_ns"
foreach pair $gaps {
  lassign $pair corner gap
  puts $file "$corner,$gap,$limit"
  puts "clock report $corner: core_clk mean minus ctrl_clk mean $gap ns (limit $limit)"
}
close $file
if {[info exists spread]} {
  puts [format "clock report slow: core_clk spread at the registers %.3f ns (limit %.3f)" $spread $spread_limit]
} else {
  lappend failures "slow: no spread of core_clk at the registers was measured"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "clock report FAIL $failure"
  }
  error "clock report: [llength $failures] failures"
}
puts "clock report PASS: [llength $corners] corners in $out"
