# Scan chains stitched by location: seven on core_clk flops, one on ctrl_clk flops

# Port that clocks a pin, traced back through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "scan: [[$iterm getInst] getName] has an unconnected clock"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "scan: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      default { error "scan: clock of [[$iterm getInst] getName] passes through $master" }
    }
  }
}

# Port that drives a pin through buffers only, or "" when logic comes between
proc buffered_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
        set next [[[$other getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Net on an output pin, created when the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops in a serpentine over 10-row stripes from the south edge
proc serpentine {flops} {
  set stripe [ord::microns_to_dbu 37.8]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc stitch_scan_chains {report} {
  set block [ord::get_db_block]

  # Flops by clock
  set core {}
  set ctrl {}
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    switch [clock_port [$inst findITerm CLK]] {
      core_clk { lappend core $inst }
      ctrl_clk { lappend ctrl $inst }
      default { error "scan: [$inst getName] is clocked by neither core_clk nor ctrl_clk" }
    }
    if {[string match *_rst_n [buffered_port [$inst findITerm D]]]} {
      lappend first_stages $inst
    }
  }

  # Seven core chains of equal length and one control chain
  set core [serpentine $core]
  set chains {}
  set length [expr {int(ceil([llength $core] / 7.0))}]
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  }
  lappend chains [serpentine $ctrl]

  set file [open $report w]
  set chain 0
  foreach flops $chains {
    if {[llength $flops] < 2} {
      error "scan: chain $chain has fewer than two flops"
    }
    # A chain must not end on a reset synchronizer's first stage.
    if {[lindex $flops end] in $first_stages} {
      set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach flop $flops {
      [$flop findITerm SCD] connect $previous
      set previous [output_net $flop Q]
      puts $file "$chain [$flop getName]"
    }

    # The port was tied low until now
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
    puts "scan: chain $chain, [llength $flops] flops, [clock_port [[lindex $flops 0] findITerm CLK]]"
    incr chain
  }
  close $file
}
