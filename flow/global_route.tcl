# Global route, antenna repair and repair on the routed parasitics
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb

# TopMetal2 belongs to the chip grid
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Metal2 carries the cells' pin access, so it keeps the most reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Metal4 keep-out over the SRAMs
# Their Metal4 supply pins are no obstacle to the global router, which sent wires
# across basis 2 that the detailed router could not place (over 400 shorts).
# Metal5 and TopMetal1 carry that traffic instead; finish removes the keep-outs.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Metal3 keep-out over the signal pins
# A chip route must be able to drop a via onto any pin, so no wire of the block
# may pass over one on Metal3 within a Via2 pad and Metal3's spacing (0.775 um).
# In run r10 a Metal3 wire passed over res_tdata[4]. Finish removes the keep-outs.
set metal3 [[ord::get_db_tech] findLayer Metal3]
set via_room [ord::microns_to_dbu 0.775]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbObstruction_create $block $metal3 [expr {[$box xMin] - $via_room}] [expr {[$box yMin] - $via_room}] \
        [expr {[$box xMax] + $via_room}] [expr {[$box yMax] + $via_room}]
    }
  }
}

# The clock inputs get their diodes now that the trees are built, and so do the
# SRAMs' pins, their clocks among them
add_input_diodes [clock_ports] 1
add_macro_diodes grt
fence_new_cells
detailed_placement
global_connect

pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/5_1_congestion.rpt

# The port budgets follow the mean arrival, so they are taken again on routed wires.
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_stage "global route"

# Electrical repair and hold, with the moved cells routed again
repair_electrical 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# Setup on the routed estimates, which read about 1 ns worse than the placement's
# on the deep paths of the reconstruction, projection and update arrays
# Incremental routing around this repair stopped on a routing edge whose usage had
# wrapped below zero (GRT-0229, usage 65534), so the repaired placement is routed
# again whole.
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build/5_1_congestion_setup.rpt
estimate_parasitics -global_routing
report_stage "global route setup"
repair_timing -hold -hold_margin 0.05
foreach mode {shift capture} {
  in_mode $mode {estimate_parasitics -global_routing} {
    report_stage "global route $mode"
    repair_timing -hold -hold_margin 0.05
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_hold.rpt

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build/5_1_antennas.rpt

estimate_parasitics -global_routing
report_stage "global route"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow \
  -fields {slew cap fanout} -digits 3 > $build/5_1_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
  -digits 3 > $build/5_1_hold.rpt
save_stage 5_1_grt.odb
