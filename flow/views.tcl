# Hand-off views of the routed block for one corner
set corner $::env(VIEW_CORNER)
set build $::env(FLOW_BUILD)
set views $build/views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $views

# One corner a session, so the fast view never carries slow delays
array set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}
read_liberty $platform/lib/$stdcell_lib($corner).lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$sram_lib($corner).lib
}
read_db $build/final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The integrator's own driver replaces the backbone driver of the sign-off constraints.
set_drive 0 [all_inputs]

# Parasitics from the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/ttp_$corner.spef
read_spef $views/ttp_$corner.spef

# The model carries the latency inside the block, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/ttp_$corner.lib

# Corner-free views, written once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/ttp.lef
  write_verilog $views/ttp.v
  file copy -force $::env(FLOW_SDC) $views/ttp_func.sdc
  file copy -force [file dirname $::env(FLOW_SDC)]/shift.sdc $views/ttp_shift.sdc
}
