# Fill, final database, DEF and netlist, and timing on extracted wires
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/identification.tcl
set ::clock_tree_built 1
load_stage 5_4_clock.odb

# Revision field wiring, drawn in the box that the router kept out of. The router's
# checker runs here, in a session that has not routed, since it stops on the new via
# after detailed_route in the same session (DRT-0108).
identification_wire
identification_check $build/final_identification_drc.rpt

# The routing keep-outs over the SRAMs and the pins have served their purpose
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {Metal3 Metal4}} {
    odb::dbObstruction_destroy $obstruction
  }
}

# The platform's fill list holds decap cells, which break M1.b beside routed wires.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_antennas -report_file $build/final_antennas.rpt
if {![design_is_routed]} {
  error "finish: the design has unrouted nets"
}

save_stage final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extraction drops the router's patches, so it comes after the database is written.
extract_corners final
read_constraints

report_stage "final"
report_clock_arrivals "final"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow \
  -fields {slew cap fanout} -digits 3 > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
  -digits 3 > $build/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt

# Scan shift and capture on the same wires
foreach mode {shift capture} {
  in_mode $mode {
    read_spef -corner slow $build/final_slow.spef
    read_spef -corner fast $build/final_fast.spef
  } {
    report_stage "final $mode"
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
      -digits 3 > $build/final_hold_$mode.rpt
  }
}
