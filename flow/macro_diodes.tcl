# Antenna diodes at the SRAMs' pins
#
# The router's antenna check takes an SRAM input's gate area and its own wire from
# the SRAM's LEF. The kit's antenna rules on the GDS, with the gates and wire inside
# the SRAMs counted and a driver counted for a layer only where that layer or a
# lower one joins it to the gate, put SRAM inputs over the limit that the router's
# check passed. By the LEF, an SRAM input's own wire alone comes to a ratio of up
# to 178 of the limit of 200, and a piece of route at the pin that joins its driver
# only through a higher metal counts against that small gate without the driver.
# An output pin's driver stands inside the SRAM, so a gate that an SRAM drives is
# guarded alike. `make antenna-strict` measures the rule that way on the GDS.
#
# add_macro_diodes gives every SRAM signal input and every cell input that an SRAM
# output drives an sg13g2_antennanp on its net, beside the pin, unless such a diode
# already lies within the reach below. A diode that joins the pin's net on Metal1
# and Metal2 close by leaves no long piece of route without one. Stages call it
# again after their edits, since a buffer put on such a net leaves the diode on the
# other side. The new cells are placed near the pin; the caller legalizes them.

# Reach, in um of Manhattan distance from the pin to the diode's centre. An SRAM
# input's diode is put just outside the 10 um keep-out, straight out from the pin
# (beside_pin, 12 um), and a gate's on the gate's pin. Along an SRAM's pin edge the
# pins stand about 1 to 2 um apart, each with a diode and most with a buffer, so
# legalizing spreads those cells over about five rows: on the placed database the
# SRAM inputs' diodes came 12 to 42 um from their pins and the gates' 2 to 17 um.
# Within 45 um a piece of route that the diode doesn't yet join adds at most about
# 45 ratio on the SRAMs' smallest input gate (0.20 um2) at Metal3's width.
set macro_diode_reach {sram 45.0 gate 20.0}

# The SRAM pins and the cell pins that want a diode: a list of
# {kind inst iterm net} with kind sram or gate
proc macro_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list sram $inst $iterm $net]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && ![[$cell getMaster] isBlock]
              && [[$cell getMaster] getName] ne "sg13g2_antennanp"} {
            lappend targets [list gate $cell $load $net]
          }
        }
      }
    }
  }
  return $targets
}

# The pin's place in dbu
proc macro_diode_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "macro diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  return [list $x $y]
}

# The diode on the net nearest the pin, as {distance_um inst}, or {} with none
proc macro_diode_nearest {net x y} {
  set best {}
  foreach other [$net getITerms] {
    set cell [$other getInst]
    if {[[$cell getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [$cell getLocation] cx cy
    set master [$cell getMaster]
    set cx [expr {$cx + [$master getWidth] / 2}]
    set cy [expr {$cy + [$master getHeight] / 2}]
    set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cell]
    }
  }
  return $best
}

# Targets without a diode in reach, as {kind inst iterm net distance}
proc macro_diode_missing {} {
  global macro_diode_reach
  set missing {}
  foreach target [macro_diode_targets] {
    lassign $target kind inst iterm net
    lassign [macro_diode_pin_xy $iterm] x y
    set nearest [macro_diode_nearest $net $x $y]
    if {$nearest eq "" || [lindex $nearest 0] > [dict get $macro_diode_reach $kind]} {
      lappend missing [list $kind $inst $iterm $net [expr {$nearest eq "" ? "none" : [lindex $nearest 0]}]]
    }
  }
  return $missing
}

# Adds the missing diodes, named macro_diode_<tag>_<n>; returns how many
proc add_macro_diodes {tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set counts {sram 0 gate 0}
  set index 0
  foreach item [macro_diode_missing] {
    lassign $item kind inst iterm net
    if {$kind eq "sram"} {
      lassign [beside_pin $inst $iterm] x y
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
    } else {
      lassign [macro_diode_pin_xy $iterm] x y
    }
    while {[$block findInst macro_diode_${tag}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_${tag}_$index]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict incr counts $kind
  }
  puts "macro diodes ($tag): [dict get $counts sram] at SRAM inputs, [dict get $counts gate] at gates that SRAMs drive"
  return [expr {[dict get $counts sram] + [dict get $counts gate]}]
}
