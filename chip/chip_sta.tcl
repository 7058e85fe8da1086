# Timing of the routed chip on the block's Liberty model, one corner and one mode (sta)

set corner $::env(CHIP_CORNER)
set mode $::env(CHIP_MODE)
set out $::env(CHIP_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]

# The kit's library is read only for the SDC's driving cell.
puts "step kit_liberty"
read_liberty $platform/lib/$stdcell_lib.lib
puts "step block_liberty"
read_liberty $::env(CHIP_VIEWS)/ttp_$corner.lib
puts "step netlist"
read_verilog $out/chip.v
link_design ttp_chip
read_spef $out/chip_$corner.spef
puts "step sdc"
read_sdc $out/chip_${mode}_$corner.sdc

puts "step timing"
report_parasitic_annotation
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
puts "chip sta: done"
