# Sessions of the views check, one step each (CHECK_STEP), run by scripts/check_views.py

set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set sram_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(FLOW_THREADS)
}

proc read_corner_liberty {corner args} {
  global platform sram_dir srams stdcell_lib sram_lib
  read_liberty {*}$args $platform/lib/[dict get $stdcell_lib $corner].lib
  foreach sram $srams {
    read_liberty {*}$args $sram_dir/lib/${sram}_[dict get $sram_lib $corner].lib
  }
}

# CHECK_PORTS holds triples: direction, port, clock
proc set_port_delays {} {
  foreach {direction port clock} $::env(CHECK_PORTS) {
    if {$direction eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
  }
}

# Setup and hold at an input and clock to output, as write_timing_model measures them:
# the setup is the data delay less the capture clock's latency plus the register's
# setup time, the hold is the latency less the data delay plus the hold time, both
# against the rising edge, and the output delay counts from the rising edge.
proc report_port_figures {} {
  foreach {direction port clock} $::env(CHECK_PORTS) {
    set figures [expr {$direction eq "input" ? {setup max hold min} : {clock_to_output max}}]
    foreach {figure delay} $figures {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set from [list -${edge}_from [get_ports $port] -rise_to [get_clocks $clock]]
        } else {
          set from [list -rise_from [get_clocks $clock] -${edge}_to [get_ports $port]]
        }
        set paths [find_timing_paths {*}$from -path_delay $delay]
        if {![llength $paths]} {
          puts "figure $figure $port $edge none"
          continue
        }
        set path [lindex $paths 0]
        switch $figure {
          setup {
            set value [expr {[$path data_arrival_time] - [$path target_clk_delay] + [$path margin]}]
          }
          hold {
            set value [expr {[$path target_clk_delay] - [$path data_arrival_time] + [$path margin]}]
          }
          default {
            set value [$path data_arrival_time]
          }
        }
        puts [format "figure %s %s %s %.5f" $figure $port $edge [sta::time_sta_ui $value]]
        report_checks {*}$from -path_delay $delay -format full_clock_expanded -digits 4
      }
    }
  }
}

switch $step {
  own {
    # The block's own timing: the written SDC without port delays, drivers, loads or
    # derates, because the model has none of them
    set corner $::env(CHECK_CORNER)
    read_corner_liberty $corner
    read_db $::env(CHECK_ODB)
    read_sdc $::env(CHECK_SDC)
    set_load $::env(CHECK_LOAD) [all_outputs]
    set_port_delays
    read_spef $views/ttp_$corner.spef
    report_port_figures
  }

  model {
    set corner $::env(CHECK_CORNER)
    read_liberty $views/ttp_$corner.lib
    read_verilog $::env(CHECK_WRAPPER)
    link_design ttp_wrapper
    foreach clock {core_clk ctrl_clk} {
      create_clock -name $clock -period 10 [get_ports $clock]
      set_propagated_clock [get_clocks $clock]
    }
    set_load $::env(CHECK_LOAD) [all_outputs]
    set_port_delays
    report_port_figures
  }

  netlist {
    set corner $::env(CHECK_CORNER)
    read_corner_liberty $corner
    read_verilog $views/ttp.v
    link_design ttp
    puts "figure instances [llength [get_cells *]]"

    # Antenna diodes, and the inputs that have one on their net
    set diodes [get_cells -quiet * -filter "ref_name == sg13g2_antennanp"]
    set protected 0
    foreach port [all_inputs] {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"} {
          incr protected
          break
        }
      }
    }
    puts "figure diodes [llength $diodes]"
    puts "figure inputs_with_diode $protected"
    puts "figure ports [llength [get_ports *]]"
    if {$::env(CHECK_SPEF) ne ""} {
      read_spef $::env(CHECK_SPEF)

      # A driver without loads has no wire and no parasitics, which is fine
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set report [sta::redirect_string_end]
      puts $report
      set loaded {}
      set unloaded 0
      foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
          continue
        }
        if {[string first / $name] >= 0} {
          set net [get_nets -quiet -of_objects [get_pins $name]]
        } else {
          set net [get_nets -quiet [get_full_name [get_ports $name]]]
        }
        set loads {}
        if {$net ne "" && $net ne "NULL"} {
          set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
          lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
        }
        if {[llength $loads]} {
          lappend loaded $name
        } else {
          incr unloaded
        }
      }
      puts "figure unannotated_unloaded $unloaded"
      puts "figure unannotated_loaded [llength $loaded]"
      puts "unannotated drivers with loads: [lrange $loaded 0 9]"
    }
    read_sdc $::env(CHECK_SDC)
    puts "figure clocks [llength [all_clocks]]"
    foreach {figure delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay] 0]
      puts [format "figure %s_slack %.6f" $figure [get_property $path slack]]
      report_checks -path_delay $delay -format full_clock_expanded -digits 4
    }
  }

  lef {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $views/ttp.lef
    set master [[ord::get_db] findMaster ttp]
    puts "figure masters [llength [[lindex [[ord::get_db] getLibs] end] getMasters]]"
    puts "figure pins [llength [$master getMTerms]]"
    puts [format "figure width %.3f" [ord::dbu_to_microns [$master getWidth]]]
    puts [format "figure height %.3f" [ord::dbu_to_microns [$master getHeight]]]
  }

  slacks {
    # A mode's worst paths at both corners, with either SDC
    define_corners slow fast
    read_corner_liberty slow -corner slow
    read_corner_liberty fast -corner fast
    read_db $::env(CHECK_ODB)
    read_spef -corner slow $views/ttp_slow.spef
    read_spef -corner fast $views/ttp_fast.spef
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    foreach corner {slow fast} {
      foreach delay {max min} {
        foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 20 \
            -endpoint_path_count 1] {
          puts [format "figure %s %s %s %.5f" $corner $delay [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
        }
      }
    }
  }

  default {
    error "check_views: unknown step $step"
  }
}
