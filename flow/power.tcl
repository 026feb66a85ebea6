# ============================================================================
# power.tcl: supply nets, straps and block pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The SRAM supplies vccd1 and vssd1 join the core supplies
add_global_connection -net VDD -power  -pin_pattern {^VPWR$}
add_global_connection -net VDD -power  -pin_pattern {^VPB$}
add_global_connection -net VDD -power  -pin_pattern {^vccd1$}
add_global_connection -net VSS -ground -pin_pattern {^VGND$}
add_global_connection -net VSS -ground -pin_pattern {^VNB$}
add_global_connection -net VSS -ground -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Macro supply stripes
# ----------------------------------------------------------------------------

# After the quarter turn each SRAM has horizontal met4 supply stripes near its
# short edges. The row's met5 ground strap lies over the ground stripe at the
# band end and its power strap over the power stripe at the far end, so one
# strap of each net serves the five macros of a row.
proc supply_stripes {inst net} {
  set transform [$inst getTransform]
  set found {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $net} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} continue
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        if {[$rect dx] > [$rect dy]} {
          lappend found [list [$rect yMin] [$rect yMax]]
        }
      }
    }
  }
  return $found
}

proc row_strap {wrapper net end} {
  set inst [find_macro $wrapper]
  set stripes [supply_stripes $inst $net]
  if {[llength $stripes] == 0} {
    stop_stage "no horizontal met4 $net stripe on $wrapper"
  }
  set band   [expr {double([lindex $::band_edges 0] + [lindex $::band_edges 1]) / 2 * $::dbu}]
  set ranked [lsort -real -index 0 [lmap stripe $stripes {
    lassign $stripe low high
    list [expr {abs(($low + $high) / 2.0 - $band)}] $low $high
  }]]
  if {$end eq "band"} {
    return [lrange [lindex $ranked 0] 1 2]
  }
  return [lrange [lindex $ranked end] 1 2]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_edges [list [expr {$south_y + $macro_height}] $north_y]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The met5 straps are the block's supply pins, the rest of met5 is the chip's
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# met4 straps run over the band and the channels; the macros' own met4 keeps
# them off the macros. A pair every 40.48 um (44 tracks) takes 8% of met4.
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 40.48 -offset 13.8 -spacing 18.64

# Two straps per macro row, over the macros' supply stripes, one pair in the
# band. Offsets give the strap's centre line, and the pitch only has to
# exceed the core so that each call draws one strap.
set single [expr {2 * $die_height}]
set strap_count 0
foreach row [list $north_row $south_row] {
  set wrapper [lindex $row 0]
  foreach net {VSS VDD} pin {vssd1 vccd1} end {band far} {
    lassign [row_strap $wrapper $pin $end] low high
    set width  [expr {double($high - $low) / $dbu}]
    set offset [expr {double($low + $high) / 2 / $dbu - $core_low}]
    add_pdn_stripe -grid core -layer met5 -width $width -pitch $single -offset $offset -nets $net
    incr strap_count
  }
}

# A flat macro's supply stripes run north to south along its short edges, so
# any strap across it meets them: one pair in each flat row.
# The chip's met5 meets the straps only at the block's east and west edges,
# so each strap is fed at its ends and drops most at its middle. Fed so, two
# straps of W um carrying a rail's 83 mA over the die drop about 0.42 / W
# volts, and more where the load sits in the middle of the strap: the
# decoder's current enters the band strap near its centre, and a mesh model
# of the placement read 3.4% on VDD with 10 um band straps. Each rail gets
# 20 um in the band and 5 um in each flat row, with the row straps' 1.74 um
# besides (33.5 um a rail, 3.2% of met5 in all).
set flat_strap 5.0
set band_strap 20.0
if {"flat" in $column_kind} {
  foreach low [list $flat_south_y $flat_north_y] {
    foreach net {VDD VSS} fraction {0.35 0.65} {
      add_pdn_stripe -grid core -layer met5 -width $flat_strap -pitch $single \
        -offset [expr {0.01 * round(100 * ($low + $fraction * $flat_height - $core_low))}] -nets $net
      incr strap_count
    }
  }
}

set band_middle [expr {([lindex $band_edges 0] + [lindex $band_edges 1]) / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $band_strap -pitch $single \
  -offset [expr {$band_middle - 13.0 - $core_low}] -nets VDD
add_pdn_stripe -grid core -layer met5 -width $band_strap -pitch $single \
  -offset [expr {$band_middle + 13.0 - $core_low}] -nets VSS

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
