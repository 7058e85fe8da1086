# Signal pins on the south edge, in the pin order file's order
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pin_order.tcl
load_stage 2_1_floorplan.odb
set block [ord::get_db_block]

set order [read_pin_order $::env(FLOW_DIR)/pin_order.txt]

# Every signal port must be listed exactly once
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing [lmap port $ports {expr {$port in $order ? [continue] : $port}}]
set unknown [lmap bit $order {expr {$bit in $ports ? [continue] : $bit}}]
if {[llength $missing] || [llength $unknown] || [llength [lsort -unique $order]] != [llength $order]} {
  error "pin order: missing {$missing}, unknown {$unknown}, or a port listed twice"
}

# Even pitch on the Metal2 track grid across the core's width
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set pitch [expr {floor($core_width / [llength $order] / 0.48) * 0.48}]
set x [expr {ceil(($core_x0 + $pitch / 2) / 0.48) * 0.48}]
foreach bit $order {
  place_pin -pin_name $bit -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} \
    -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "pins: %d on the south edge at %.2f um pitch" [llength $order] $pitch]

save_stage 2_2_pins.odb
