# Scan flops in place of plain flops, ahead of the power grid.
# scan_replace crashes on this kit once the grid exists, so the swap is done in the database.
source $::env(FLOW_DIR)/load.tcl
load_stage 2_2_pins.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

# Every flop left must be a scan flop
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict keys $scan_twin]} {
    error "scan swap: [$inst getName] is still a plain flop"
  }
}
puts "scan swap: $swapped flops"

save_stage 2_3_scan_swap.odb
