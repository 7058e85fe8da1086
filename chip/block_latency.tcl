# Clock latency of the SDC's reference registers, from the block's netlist and parasitics (sta)

set corner $::env(CHIP_CORNER)
set views $::env(CHIP_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stdcell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set sram_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/$stdcell_lib.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$sram_lib.lib
}
read_verilog $views/ttp.v
link_design ttp
read_spef $views/ttp_$corner.spef
read_sdc $::env(CHIP_BLOCK_SDC)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# The latency is counted from the first pin after the clock port on the register's clock
# path, because at chip level the reference is the block's clock pin, which already carries
# the driving cell's delay.
proc internal_latency {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    error "no $min_max arrival at [get_full_name $pin]"
  }
  set entry [lindex [$path pins] end-1]
  set entry_path [sta::vertex_worst_arrival_path_rf [lindex [$entry vertices] 0] rise $min_max]
  return [list [get_full_name $entry] [sta::time_sta_ui [expr {[$path arrival] - [$entry_path arrival]}]]]
}

# CHIP_REFERENCES holds pairs: register clock pin, clock
foreach {name clock} $::env(CHIP_REFERENCES) {
  set pin [get_pins $name]
  lassign [internal_latency $pin min] entry early
  lassign [internal_latency $pin max] entry late
  puts [format "latency %s %s %.4f %.4f %s" $clock $name $early $late $entry]
}
puts "block latency: done"
