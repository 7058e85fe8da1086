# Floorplan: outline from the synthesized area, rows, tracks, SRAM rows and keep-outs
source $::env(FLOW_DIR)/load.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]

# Synthesis buffers go before the outline is sized; the repair steps buffer again with real wires.
remove_buffers

# One tie cell per load, so that the constant nets don't span the block
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout $tie_library/sg13g2_tiehi/L_HI

# Cell and SRAM area
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core for 46% utilization, 1.4 wide by 1 tall, on the site and row grid
set utilization 0.46
set aspect 1.4
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# The die margin leaves room for the south pins and the block's supply straps.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMs by role
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set basis [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set spectrum [instances_of RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $basis] != 3 || [llength $spectrum] != 2} {
  error "expected three basis and two spectrum SRAMs, found [llength $basis] and [llength $spectrum]"
}
set basis_width 685.49
set basis_height 219.77
set spectrum_width 416.64
set spectrum_height 191.34

proc on_grid {value} {
  return [expr {floor($value / 0.48) * 0.48}]
}

# North row: basis 0 and 1 in the corners, pins facing south into the central band
set north_y [expr {$core_y1 - $basis_height}]
place_macro -macro_name [lindex $basis 0] -location [list $core_x0 $north_y] -orientation R0
place_macro -macro_name [lindex $basis 1] \
  -location [list [on_grid [expr {$core_x1 - $basis_width}]] $north_y] -orientation R0

# Middle row: packed against the east edge, mirrored so that the pins face north.
# The pin edges line up, and the south band below takes about a quarter of the core.
set gap 20.0
set south_band [expr {round(0.24 * $core_height / $row_height) * $row_height}]
set middle_top [expr {$core_y0 + $south_band + $basis_height}]
set basis2_x [on_grid [expr {$core_x1 - $basis_width}]]
set spectrum1_x [on_grid [expr {$basis2_x - $gap - $spectrum_width}]]
set spectrum0_x [on_grid [expr {$spectrum1_x - $gap - $spectrum_width}]]
place_macro -macro_name [lindex $basis 2] \
  -location [list $basis2_x [expr {$middle_top - $basis_height}]] -orientation MX
place_macro -macro_name [lindex $spectrum 1] \
  -location [list $spectrum1_x [expr {$middle_top - $spectrum_height}]] -orientation MX
place_macro -macro_name [lindex $spectrum 0] \
  -location [list $spectrum0_x [expr {$middle_top - $spectrum_height}]] -orientation MX
foreach name [concat $basis $spectrum] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-outs: no rows within 10 um of an SRAM. This leaves room for the pin fan-out
# and closes the 20 um gaps in the middle row to cells, so their tracks stay free for
# traffic across the row.
set keepout 10.0
cut_rows -halo_width_x $keepout -halo_width_y $keepout

# The west channel carries the traffic between the south and central bands. A soft
# blockage keeps the global placer's logic out of it and still admits repair buffers.
set channel_east [ord::dbu_to_microns [[[$block findInst [lindex $spectrum 0]] getBBox] xMin]]
set west_channel [expr {$channel_east - $core_x0}]
set channel [odb::dbBlockage_create $block \
  [ord::microns_to_dbu $core_x0] \
  [ord::microns_to_dbu [expr {$middle_top - $basis_height}]] \
  [ord::microns_to_dbu [expr {$channel_east - $keepout}]] \
  [ord::microns_to_dbu $middle_top]]
$channel setSoft

# Outline record
set used [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2" $cell_area $sram_area]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height $used]
puts [format "floorplan: south band %.2f um, west channel %.2f um" $south_band $west_channel]

save_stage 2_1_floorplan.odb
