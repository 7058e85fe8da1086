# Detailed placement and the placed timing
source $::env(FLOW_DIR)/load.tcl
load_stage 3_3_resize.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# Every placed cell must reach the supply grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -corner slow \
  -fields {slew cap fanout} -digits 3 > $build/3_place_setup.rpt
foreach clock {core_clk ctrl_clk} {
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  puts [format "placed %s: WNS %.3f ns" $clock [get_property $worst slack]]
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
save_stage 3_place.odb
write_def $build/3_place.def
