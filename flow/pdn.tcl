# Power grid: Metal1 rails, Metal5 straps over logic and SRAMs, TopMetal1 straps as the block's pins
source $::env(FLOW_DIR)/load.tcl
load_stage 2_3_scan_swap.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. TopMetal2 is left to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The Metal5 straps sit midway between two rails. Over a rail, they block the
# rail's via stack to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 75.6 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -pitch 75.6 -offset 13.6 -extend_to_boundary
# Metal1 and Metal5 both run east-west, so the rails reach the mesh through TopMetal1.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid. The SRAMs' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4.
# VDD! covers only the pin strip and VDDARRAY! the array, so the straps pitch of
# 30 um puts at least two VDD straps across each.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30 -offset 5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every SRAM supply pin must reach the grid
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
save_stage 2_4_pdn.odb
