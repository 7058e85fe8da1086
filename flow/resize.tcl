# Port buffers, electrical repair and setup repair at the slow and fast corners
source $::env(FLOW_DIR)/load.tcl
load_stage 3_1_global_place.odb
estimate_parasitics -placement

# A buffer at every port that switches. buffer_ports leaves out scan_mode, which the
# functional constraints hold constant, so it gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set mode_net [get_nets [[[[ord::get_db_block] findBTerm scan_mode] getNet] getName]]
insert_buffer -buffer_cell sg13g2_buf_4 -net $mode_net \
  -load_pins [get_pins -of_objects $mode_net -filter "direction == input"] \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100

report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
save_stage 3_2_resize.odb
