# Chip-level trial layout: the block, a row of chip pins below it, a TopMetal2 grid and the routed signal nets

set out $::env(CHIP_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4

read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(CHIP_LEF)
read_verilog $out/ttp_chip.v
link_design ttp_chip

# Floorplan
# Every offset is a multiple of the Metal2 pitch (0.48 um) and the Metal3 pitch (0.42 um),
# so the block's pins stay on the routing tracks. The gap below the block is also a multiple
# of the global router's 7.2 um cell, because with the block's edge inside a cell the router
# counts the pin corridors of the abstract as blocked and reports overflow.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set master [[$block findInst block] getMaster]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set margin 40.32
set gap 50.4
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$gap + $block_height + $margin}]
$block setDieArea [odb::new_Rect 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
$block setCoreArea [odb::new_Rect [expr {round($margin * $dbu)}] [expr {round($gap * $dbu)}] \
  [expr {round(($margin + $block_width) * $dbu)}] [expr {round(($gap + $block_height) * $dbu)}]]

# FIRM is what the database calls DEF's FIXED.
place_inst -name block -origin [list $margin $gap] -orientation R0 -status FIRM

make_tracks

# Chip pins
# Each chip pin sits on the die's south edge straight below its block pin, with the same width.
set table [open $::env(CHIP_PIN_TABLE)]
set pins 0
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign $line name direction x1 x2 depth
  set x [expr {$margin + 0.5 * ($x1 + $x2)}]
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.5] -pin_size [list [expr {$x2 - $x1}] 1.0] \
    -force_to_die_boundary -placed_status
  incr pins
}
close $table
puts "chip: $pins chip pins placed"

# Supply grid
add_global_connection -net VDD -inst_pattern {^block$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^block$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TopMetal2 straps run east to west across the block, each net every 200 um, VDD from
# 50 um and VSS from 150 um above its south edge. pdngen takes the offset to the first
# strap's centre and the spacing from edge to edge.
# The strap width is our own choice, since the notes give none.
set strap_width 10.0
define_pdn_grid -macro -name block_grid -instances block -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid block_grid -layer TopMetal2 -width $strap_width -pitch 200.0 \
  -offset 50.0 -spacing [expr {100.0 - $strap_width}] -starts_with POWER
add_pdn_connect -grid block_grid -layers {TopMetal1 TopMetal2}
pdngen

# Signal routing
set_routing_layers -signal Metal2-Metal5
pin_access
global_route -verbose -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
write_db $out/chip.odb
write_def $out/chip.def
write_verilog $out/chip.v

# Parasitics as sign-off extracts them
# Cut resistances are the technology LEF's. The nominal SPEF is scaled per corner afterwards.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/chip_nominal.spef
puts "chip: routed and extracted"
