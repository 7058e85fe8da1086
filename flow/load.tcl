# Libraries, database and constraints shared by every stage

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set_thread_count $::env(FLOW_THREADS)

# Slow and fast corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# Cells the repair steps must not pick
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc load_stage {odb} {
  global build
  read_db $build/$odb
  read_constraints
}

# Also called after the clock tree, so that port budgets follow the built tree.
proc read_constraints {} {
  global platform dont_use
  sta::redirect_string_begin
  read_sdc $::env(FLOW_SDC)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -nocase {not found|no match} $messages]} {
    error "constraints name an object that does not exist"
  }
  source $platform/setRC.tcl
  set_dont_use $dont_use

  # The functional constraints hold scan_en low. The flow frees it, so that the
  # shift paths into the scan inputs get hold repair as well.
  unset_case_analysis [get_ports scan_en]
}

proc save_stage {odb} {
  global build
  write_db $build/$odb
}

# Runs a check and fails the stage when it printed anything
proc require_silent {what script} {
  sta::redirect_string_begin
  uplevel 1 $script
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    error "$what"
  }
}
