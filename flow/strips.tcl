# ============================================================================
# strips.tcl: met4 kept out of the strips between macro pin rows and the die
# ============================================================================
#
# Sourced by route.tcl and eco.tcl. u_ldpc_llr1 has its row of 72 met4 pins
# on its north edge, and u_ldpc_llr3 on its south edge, each facing the die's
# edge across a strip with no rows. Their inputs are driven from buffers by
# the macro's corners, up to 400 um along the strip. Sign-off's antenna
# check counts no diffusion for the met4 at such a pin, and a net whose
# met4 ran about 36 um in all (a jog of 34 um by the corner and a stub at the
# pin) read a side area ratio of 979 against 400 at u_ldpc_llr1 din0[11]
# (trial r73). 14.8 um of met4 is the most that such a net can carry there.
# Routing obstructions on met4 over the strip, from 1.5 um beyond the pin row,
# and over the corners where the buffers stand, leave the pin stubs and move
# the rest of those nets onto met1 to met3. Corners of 30 x 35 um left a
# climb of 19 um on met4 38 um west of u_ldpc_llr1 (din0[31], ratio 560,
# trial r78), so they reach 60 um out and down, and up to the macro's
# edge: a gap of 1.5 um there left a lane for a climb of 13 um on met4 along
# the macro (din0[11], ratio 454, trial r79).

set strip_min_pins     20
set strip_max_width    30.0
set strip_pin_gap      1.5
set strip_corner_width 60.0
set strip_corner_gap   0.0
set strip_corner_depth 60.0

# Boxes {x0 y0 x1 y1} in um
proc strip_boxes {} {
  global strip_min_pins strip_max_width strip_pin_gap strip_corner_width strip_corner_gap strip_corner_depth
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_x0 [expr {[$die xMin] / double($dbu)}]
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set north 0
    set south 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set on_met4 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "met4"} { set on_met4 1 }
        }
      }
      if {!$on_met4} continue
      set pin [$iterm getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
      if {abs($y - $y1) < 2.0} { incr north }
      if {abs($y - $y0) < 2.0} { incr south }
    }
    if {$north >= $strip_min_pins && $die_y1 - $y1 < $strip_max_width} {
      set corner_y [expr {$y1 - $strip_corner_depth}]
      lappend boxes [list $x0 [expr {$y1 + $strip_pin_gap}] $x1 $die_y1]
      lappend boxes [list [expr {max($die_x0, $x0 - $strip_corner_width)}] $corner_y [expr {$x0 - $strip_corner_gap}] $die_y1]
      lappend boxes [list [expr {$x1 + $strip_corner_gap}] $corner_y [expr {min($die_x1, $x1 + $strip_corner_width)}] $die_y1]
    }
    if {$south >= $strip_min_pins && $y0 - $die_y0 < $strip_max_width} {
      set corner_y [expr {$y0 + $strip_corner_depth}]
      lappend boxes [list $x0 $die_y0 $x1 [expr {$y0 - $strip_pin_gap}]]
      lappend boxes [list [expr {max($die_x0, $x0 - $strip_corner_width)}] $die_y0 [expr {$x0 - $strip_corner_gap}] $corner_y]
      lappend boxes [list [expr {$x1 + $strip_corner_gap}] $die_y0 [expr {min($die_x1, $x1 + $strip_corner_width)}] $corner_y]
    }
  }
  # No met4 macro pin may stand in or beside a box other than its own strip,
  # or the box would close its access
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set on_met4 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "met4"} { set on_met4 1 }
        }
      }
      if {!$on_met4} continue
      set pin [$iterm getBBox]
      set px [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
      set py [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
      foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        if {$px > $bx0 - 2.0 && $px < $bx1 + 2.0 && $py > $by0 - 2.0 && $py < $by1 + 2.0} {
          # A strip's own pin row lies just beyond its inner edge
          if {$px > $bx0 && $px < $bx1 && ($py < $by0 || $py > $by1)} continue
          stop_stage "strip obstruction $b stands by macro pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return $boxes
}

# The boxes in dbu, split round the grid's met4 straps: an obstruction over a
# strap is a short to the router's check (6 in the first trial, r75)
proc strip_pieces {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set keep  [expr {round(0.5 * $dbu)}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "met4"} continue
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set pieces {}
  foreach b [strip_boxes] {
    lassign [lmap value $b {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set cuts {}
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
      lappend cuts [list [expr {$sx0 - $keep}] [expr {$sx1 + $keep}]]
    }
    set from $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut c0 c1
      if {$c0 > $from} { lappend pieces [list $from $y0 [expr {min($c0, $x1)}] $y1] }
      set from [expr {max($from, $c1)}]
    }
    if {$from < $x1} { lappend pieces [list $from $y0 $x1 $y1] }
  }
  return $pieces
}

proc add_strip_obstructions {} {
  set block [ord::get_db_block]
  set met4  [[ord::get_db_tech] findLayer met4]
  set count 0
  foreach piece [strip_pieces] {
    lassign $piece x0 y0 x1 y1
    if {$x1 - $x0 < 1000} continue
    odb::dbObstruction_create $block $met4 $x0 $y0 $x1 $y1
    incr count
  }
  return $count
}

# Takes out the obstructions that add_strip_obstructions made, and no other
proc remove_strip_obstructions {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set wanted [strip_pieces]
  set count 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "met4"} continue
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $wanted} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  return $count
}
