# ============================================================================
# check_floorplan.tcl: placed design against the floorplan and scan targets
# ============================================================================

set build_dir $::env(BUILD_DIR)
set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
set revision  [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]

# Utilization and region density are defined at the first global placement,
# the rest on the legal placement: CHECK_PART global takes the first part
# alone, layout the rest, and all (the default) both from one database.
set part      [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "all"}]
if {$part ni {all global layout}} {
  puts "check_floorplan: unknown part $part"
  exit 1
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/[expr {$part eq "global" ? "check_floorplan_global.rpt" : "check_floorplan.rpt"}] w]

read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# A target whose miss is listed in signoff/pending under the given key is
# reported as MISS and does not fail the check; without the row it fails.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set listed {}
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} { lappend listed [lindex [split [string trim $line]] 0] }
  }
  close $handle
}

set failures 0
set listed_misses 0
proc result {ok item value limit {key ""}} {
  if {$ok} {
    set word "pass"
  } elseif {$key ne "" && $key in $::listed} {
    set word "MISS"
    incr ::listed_misses
  } else {
    set word "FAIL"
    incr ::failures
  }
  set line [format "%-4s  %-44s %-26s %s" $word $item $value $limit]
  puts $line
  puts $::report $line
}

# ============================================================================
# Targets
# ============================================================================

# Utilization at the first placement: 46% with the final netlist, which has
# 1.9% more standard-cell area than the base (run r26). Taps grow with the
# rows, not with the logic, so the base is expected at taps + (46 - taps) /
# 1.019, the taps' share being measured below; either revision may stray 1.5
# points.
set final_utilization     46.0
set final_logic_growth    1.019
set utilization_tolerance 1.5
set region_density_max    65.0
set channel_use_max       80.0

# Macro tops sit 0.8 um above a multiple of 6.9 um, at least 15 um from the
# edge, so a margin lies within one grid step of that.
set macro_grid          6.9
set macro_grid_offset   0.8
set macro_grid_slack    0.1
set margin_range        [list 15.0 [expr {15.0 + $macro_grid}]]

# Every channel holds tapped rows; the wire count below judges its width
set channel_min         14.0
set clock_corner_max    150.0
set test_corner_max     320.0
set met5_share_max      10.0
set north_row {u_bsd_delay u_ldpc_llr0 u_ldpc_llr1 u_ldpc_llr2 u_ldpc_cn0}
set south_row {u_peq_cells0 u_peq_cells1 u_ldpc_llr3 u_ldpc_llr4 u_ldpc_cn1}
set signal_layers {met1 met2 met3 met4}

if {$part ne "global"} {
# ============================================================================
# Outline
# ============================================================================

set width  [um [$die dx]]
set height [um [$die dy]]
result [expr {abs($width / $height - 1.5) < 0.01}] "outline 3:2, long edges north and south" \
  [format "%.2f x %.2f um" $width $height] "ratio 1.5"
set die_area [expr {$width * $height}]
result [expr {$die_area >= 5300000 && $die_area <= 5361000}] "die area" \
  [format "%.0f um2" $die_area] "5,300,000 to 5,361,000 um2"

# ============================================================================
# Macros
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

proc find_macro {wrapper} {
  set pattern [macro_pattern $wrapper]
  foreach inst [$::block getInsts] {
    if {[$inst isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 10}] "macro count" [llength $macros] "10"

# A pillar is taller than it is wide; the band lies between the pillars
proc is_flat {inst} {
  set box [$inst getBBox]
  expr {[$box dx] > [$box dy]}
}

set band_low  [um [$core yMax]]
set band_high [um [$core yMin]]
foreach north $north_row south $south_row {
  set upper [find_macro $north]
  set lower [find_macro $south]
  if {$upper eq "" || $lower eq "" || [is_flat $upper]} continue
  set band_low  [expr {min($band_low, [um [[$upper getBBox] yMin]])}]
  set band_high [expr {max($band_high, [um [[$lower getBBox] yMax]])}]
}

set column 0
set flat_count 0
foreach north $north_row south $south_row {
  incr column
  set upper [find_macro $north]
  set lower [find_macro $south]
  if {$upper eq "" || $lower eq ""} {
    result 0 "column $column macros" "missing" "$north over $south"
    continue
  }
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  set flat [expr {[is_flat $upper] && [is_flat $lower]}]
  incr flat_count $flat

  # Pillars a quarter turn, flat macros unturned, north and south rows mirror
  # images, one column each
  set want [expr {$flat ? "MX / R0" : "R90 / MYR90"}]
  result [expr {"[$upper getOrient] / [$lower getOrient]" eq $want}] \
    "column $column orientation" "[$upper getOrient] / [$lower getOrient]" $want
  result [expr {[$upper_box xMin] == [$lower_box xMin]}] "column $column rows aligned" \
    [format "%.2f / %.2f" [um [$upper_box xMin]] [um [$lower_box xMin]]] "same x"

  # Rows against the north and south edges behind a routing margin; a flat
  # macro's top edge takes the next grid line, up to one step further in
  set north_margin [expr {[um [$die yMax]] - [um [$upper_box yMax]]}]
  set south_margin [expr {[um [$lower_box yMin]] - [um [$die yMin]]}]
  lassign $margin_range low high
  set south_high [expr {$flat ? $high + $macro_grid : $high}]
  result [expr {$north_margin >= $low && $north_margin <= $high && $south_margin >= $low && $south_margin <= $south_high}] \
    "column $column edge margins" [format "%.2f / %.2f um" $north_margin $south_margin] \
    [format "%.1f to %.1f / %.1f um" $low $high $south_high]

  # Top edges on the routed grid
  foreach inst [list $upper $lower] wrapper [list $north $south] {
    set top [um [[$inst getBBox] yMax]]
    set off [expr {fmod($top - $macro_grid_offset, $macro_grid)}]
    set off [expr {min($off, $macro_grid - $off)}]
    result [expr {$off <= $macro_grid_slack}] "$wrapper top edge grid" \
      [format "%.2f um" $top] "0.8 above n x 6.9"
  }

  # A pillar's port 0 clock faces the band, a flat macro's read data the
  # middle
  set pin_name [expr {$flat ? "dout1\[0\]" : "clk0"}]
  foreach inst [list $upper $lower] side {south north} wrapper [list $north $south] {
    set pin [$inst findITerm $pin_name]
    set box [$pin getBBox]
    set centre [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    set faces [expr {$side eq "south" ? [$box yMin] < $centre : [$box yMin] > $centre}]
    set item [expr {$flat ? "$wrapper read port faces middle" : "$wrapper port 0 faces band"}]
    result $faces $item [format "%s at y %.1f" [string map {\\ {}} $pin_name] [um [$box yMin]]] "$side half"
  }
}
result [expr {$flat_count >= 1}] "flat columns beside the decoder" $flat_count ">= 1"

# Column spacing: west setback and channels
set edges {}
foreach wrapper $north_row {
  set inst [find_macro $wrapper]
  if {$inst ne ""} { lappend edges [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] }
}
if {[llength $edges] == 10} {
  set setback [expr {[lindex $edges 0] - [um [$core xMin]]}]
  result [expr {$setback >= $channel_min}] "west setback" [format "%.2f um" $setback] ">= $channel_min um"
  foreach index {1 3 5 7} {
    set gap [expr {[lindex $edges [expr {$index + 1}]] - [lindex $edges $index]}]
    result [expr {$gap >= $channel_min}] "gap of columns [expr {($index + 1) / 2}]/[expr {($index + 3) / 2}]" \
      [format "%.2f um" $gap] ">= $channel_min um"
  }
  set east [expr {[um [$die xMax]] - [lindex $edges end]}]
  result [expr {$east >= 14.0}] "east margin holds tapped rows" [format "%.2f um" $east] ">= 14 um"
}

# ============================================================================
# Keep-outs
# ============================================================================

set cells_in_keepout 0
set cells_outside_core 0
set macro_boxes [lmap inst $macros { $inst getBBox }]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr cells_outside_core
  }
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
      incr cells_in_keepout
    }
  }
}
result [expr {$cells_in_keepout == 0}] "cells on macros" $cells_in_keepout "0"

# The east margin beside the macro rows is for wires only
set east_edge 0
foreach inst $macros {
  set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
}
set band_box_low  [um [$core yMax]]
set band_box_high [um [$core yMin]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] != $east_edge} continue
  if {[um [$box yMin]] > [um [$core yMin]] + 100} {
    set band_box_high [expr {max($band_box_high, [um [$box yMin]])}]
  } else {
    set band_box_low [expr {min($band_box_low, [um [$box yMax]])}]
  }
}

# Units' cells stay out of it; the legalizer may leave a few repair buffers
set east_cells 0
set east_buffers 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $east_edge && ([um [$box yMin]] >= $band_box_high || [um [$box yMax]] <= $band_box_low)} {
    if {[$inst getGroup] eq "NULL"} { incr east_buffers } else { incr east_cells }
  }
}
result [expr {$east_cells == 0}] "unit cells in the east margin" "$east_cells ($east_buffers others)" "0"
result [expr {$cells_outside_core == 0}] "cells outside the core (edge margins)" $cells_outside_core "0"

set rows_in_margin 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} { incr rows_in_margin }
}
result [expr {$rows_in_margin == 0}] "rows in the edge margins" $rows_in_margin "0"

}

if {$part ne "layout"} {
# ============================================================================
# Utilization and regions
# ============================================================================

set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set tap_share [expr {100.0 * $tap_area / $free_area}]
if {$revision eq "final"} {
  set expected $final_utilization
} else {
  set expected [expr {$tap_share + ($final_utilization - $tap_share) / $final_logic_growth}]
}
set low  [format "%.1f" [expr {$expected - $utilization_tolerance}]]
set high [format "%.1f" [expr {$expected + $utilization_tolerance}]]
result [expr {$utilization >= $low && $utilization <= $high}] "utilization ($revision)" \
  [format "%.2f%% of %.0f um2" $utilization $free_area] "$low to $high% (taps [format %.2f $tap_share]%)" \
  starting_utilization
result [expr {$unplaced == 0}] "unplaced instances" $unplaced "0"

# Density of each region: member cells over the rows inside its boxes, less
# the taps there
foreach region [$block getRegions] {
  set row_area 0.0
  foreach box [$region getBoundaries] {
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      set x0 [expr {max([$box xMin], [$rbox xMin])}]
      set x1 [expr {min([$box xMax], [$rbox xMax])}]
      set y0 [expr {max([$box yMin], [$rbox yMin])}]
      set y1 [expr {min([$box yMax], [$rbox yMax])}]
      if {$x1 > $x0 && $y1 > $y0} {
        set row_area [expr {$row_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set tap [$inst getBBox]
    foreach box [$region getBoundaries] {
      if {[$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax] && [$tap yMin] >= [$box yMin] && [$tap yMax] <= [$box yMax]} {
        set row_area [expr {$row_area - [um [$tap getDX]] * [um [$tap getDY]]}]
      }
    }
  }
  set member_area 0.0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set member_area [expr {$member_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr members
    }
  }
  set density [expr {$row_area > 0 ? 100.0 * $member_area / $row_area : 100.0}]
  result [expr {$density <= $region_density_max}] "region [$region getName] density" \
    [format "%.1f%% (%d cells)" $density $members] "<= $region_density_max%"
}

}

if {$part ne "global"} {
# ============================================================================
# Pins
# ============================================================================

proc pin_side {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      west  [expr {$x - [$::die xMin]}] \
      east  [expr {[$::die xMax] - $x}] \
      south [expr {$y - [$::die yMin]}] \
      north [expr {[$::die yMax] - $y}]]
    set best ""
    foreach {side distance} $distances {
      if {$best eq "" || $distance < $nearest} { set best $side; set nearest $distance }
    }
    return [list $best [um $x] [um $y]]
  }
  return {none 0 0}
}

set expected_side {
  smp_*    west
  tim_*    west
  clk      west
  axil_clk west
  rst_n    west
  axil_rst_n west
  test_mode west
  scan_*   west
  fft_*    south
  s_axil_* north
  m_axis_* north
}

set misplaced {}
set east_pins 0
set wrong_layer {}
array set side_count {west 0 east 0 south 0 north 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [pin_side $bterm] side x y
  incr side_count($side)
  set want ""
  foreach {pattern edge} $expected_side {
    if {[string match $pattern $name]} { set want $edge; break }
  }
  if {$want eq "" || $side ne $want} { lappend misplaced "$name ($side)" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} { lappend wrong_layer "$name ($layer)" }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "signal pins on their edges" \
  "[llength $misplaced] off" [join [lrange $misplaced 0 4] ", "]
result [expr {$side_count(east) == 0}] "no pins on the east edge" $side_count(east) "0"
result [expr {[llength $wrong_layer] == 0}] "signal pins on met1 to met4" \
  "[llength $wrong_layer] above" [join [lrange $wrong_layer 0 4] ", "]

foreach clock {clk axil_clk} {
  set bterm [$block findBTerm $clock]
  lassign [pin_side $bterm] side x y
  set reach [expr {$x + $y - [um [$die xMin]] - [um [$die yMin]]}]
  result [expr {$side eq "west" && $reach <= $clock_corner_max}] "$clock near the southwest corner" \
    [format "%.1f um along the edge" $reach] "<= $clock_corner_max um"
}

# Resets, test and scan on the west edge near the southwest corner
set far_test_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rst_n|axil_rst_n|test_mode|scan_.*)$} $name]} continue
  lassign [pin_side $bterm] side x y
  set reach [expr {$x + $y - [um [$die xMin]] - [um [$die yMin]]}]
  if {$side ne "west" || $reach > $test_corner_max} { lappend far_test_pins "$name ($side, [format %.0f $reach] um)" }
}
result [expr {[llength $far_test_pins] == 0}] "resets, test and scan near the corner" \
  "[llength $far_test_pins] off" "<= $test_corner_max um: [join [lrange $far_test_pins 0 2] {, }]"

# Supply pins on met5
set supply_pins 0
set supply_other 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met5"} { incr supply_pins } else { incr supply_other }
    }
  }
}
result [expr {$supply_pins > 0 && $supply_other == 0}] "supply pins on met5 only" \
  "$supply_pins on met5, $supply_other other" "met5"

# ============================================================================
# Wires per channel
# ============================================================================

# A channel is the gap beside a macro row. Its wires are the nets on macro
# pins that lie on the channel's edges and the ports whose nearest channel it
# is; its tracks are met2 and met4 across its width, less the power straps.
proc nearest_channel {x wests easts} {
  set best 0
  set nearest ""
  foreach west $wests east $easts index {0 1 2 3 4 5} {
    set distance [expr {abs($x - ([um $west] + [um $east]) / 2.0)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance; set best $index }
  }
  return $best
}

set met2_pitch [um [[$tech findLayer met2] getPitch]]
set met4_pitch [um [[$tech findLayer met4] getPitch]]
foreach row [list $north_row $south_row] half {north south} {
  set lefts {}
  set rights {}
  foreach wrapper $row {
    set inst [find_macro $wrapper]
    if {$inst eq ""} continue
    lappend lefts [[$inst getBBox] xMin]
    lappend rights [[$inst getBBox] xMax]
  }
  set row_low  [expr {$half eq "north" ? $band_low : [um [$die yMin]]}]
  set row_high [expr {$half eq "north" ? [um [$die yMax]] : $band_high}]
  set west_edges [concat [list [$die xMin]] $rights]
  set east_edges [concat $lefts [list [$die xMax]]]
  foreach x0 $west_edges x1 $east_edges index {0 1 2 3 4 5} {
    set nets {}
    foreach inst $macros {
      set flat [is_flat $inst]
      set mbox [$inst getBBox]
      set middle_side [expr {[um [$mbox yMin]] > [um [$core yMin]] + 100 ? [$mbox yMin] : [$mbox yMax]}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {$flat} {
          # Pins on the side facing the middle leave straight into it; the
          # rest run in the edge margin to the nearer end and into its gap
          if {[$box yMin] <= $middle_side && [$box yMax] >= $middle_side} continue
          if {[um [$mbox yMin]] < $row_low || [um [$mbox yMax]] > $row_high} continue
          set end [expr {([$box xMin] + [$box xMax]) / 2 < ([$mbox xMin] + [$mbox xMax]) / 2 ? [$mbox xMin] : [$mbox xMax]}]
          if {$end == $x1 || $end == $x0} {
            dict set nets [$net getName] 1
          }
          continue
        }
        if {[$box xMin] >= $x0 - 2000 && [$box xMax] <= $x1 + 2000 && [um [$box yMin]] >= $row_low && [um [$box yMax]] <= $row_high} {
          dict set nets [$net getName] 1
        }
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      lassign [pin_side $bterm] side x y
      if {$side eq $half && [nearest_channel $x $west_edges $east_edges] == $index} {
        dict set nets [[$bterm getNet] getName] 1
      }
      if {$side eq "west" && $index == 0 && $y >= $row_low && $y <= $row_high} {
        dict set nets [[$bterm getNet] getName] 1
      }
    }
    set channel [expr {[um $x1] - [um $x0]}]
    set straps [expr {2 * int($channel / 40.48 + 0.5)}]
    set tracks [expr {int($channel / $met2_pitch) + int($channel / $met4_pitch) - 2 * $straps}]
    set wires [dict size $nets]
    set use [expr {$tracks > 0 ? 100.0 * $wires / $tracks : 100.0}]
    set name [lindex {west 1/2 2/3 3/4 4/5 east} $index]
    result [expr {$use <= $channel_use_max}] "channel $name $half wires" \
      [format "%d of %d tracks, %.0f%%" $wires $tracks $use] "<= $channel_use_max%"
  }
}

# ============================================================================
# Routing layers and grid
# ============================================================================

# The flow's own setting, read from its placement script
set place_script [open [file join [file dirname [info script]] .. flow place.tcl]]
set text [read $place_script]
close $place_script
set layer_setting [regexp {set_routing_layers\s+-signal\s+met1-met4\s+-clock\s+met1-met4} $text]
result $layer_setting "flow routes signals on met1 to met4" \
  [expr {$layer_setting ? "met1-met4" : "other"}] "met1-met4"

set met5_area 0.0
set signal_above 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "met5"} {
        if {!$supply} { incr signal_above }
        set met5_area [expr {$met5_area + [um [$box getDX]] * [um [$box getDY]]}]
      }
    }
  }
}
set met5_share [expr {100.0 * $met5_area / ([um [$die dx]] * [um [$die dy]])}]
result [expr {$met5_share <= $met5_share_max}] "met5 taken by the grid" [format "%.2f%%" $met5_share] "<= $met5_share_max%"
result [expr {$signal_above == 0}] "signal wires on met5" $signal_above "0"

# Supplies: every supply pin on its net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} { incr open_supply }
  }
}
result [expr {$open_supply == 0}] "supply pins connected" $open_supply "0"

# ============================================================================
# Scan
# ============================================================================

# A scan enable reaches its pin through repair buffers and inverter pairs only
proc from_scan_enable {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} { return [expr {$inversions % 2 == 0}] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sky130_fd_sc_hd__*inv_* $master]} {
      incr inversions
    } elseif {![string match sky130_fd_sc_hd__*buf_* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set plain 0
set scan 0
set loose_enable 0
set gates 0
set loose_gates 0
set checked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(e?df)} $master]} {
    incr plain
    continue
  }
  if {[regexp {^sky130_fd_sc_hd__s(e?df)} $master]} {
    incr scan
  } elseif {[string match sky130_fd_sc_hd__sdlclkp* $master]} {
    incr gates
  } else {
    continue
  }
  set enable [[$inst findITerm SCE] getNet]
  set name [expr {$enable eq "NULL" ? "" : [$enable getName]}]
  if {![dict exists $checked $name]} {
    dict set checked $name [expr {$name ne "" && [from_scan_enable $enable]}]
  }
  if {![dict get $checked $name]} {
    if {[string match *sdlclkp* $master]} { incr loose_gates } else { incr loose_enable }
  }
}
result [expr {$plain == 0 && $scan > 0}] "flops with scan" "$scan scan, $plain plain" "all scan"
result [expr {$loose_enable == 0}] "scan enable on every scan flop" "$loose_enable off" "0"
result [expr {$loose_gates == 0}] "clock gates take scan_en" "$gates gates, $loose_gates off" "0"

set chain_ports 0
foreach index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  if {[$block findBTerm "scan_in\[$index\]"] ne "NULL" && [$block findBTerm "scan_out\[$index\]"] ne "NULL"} {
    incr chain_ports
  }
}
result [expr {$chain_ports == 16}] "scan chain ports" $chain_ports "16"

}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  set verdict "check_floorplan: $failures failed"
} elseif {$listed_misses} {
  set verdict "check_floorplan: $listed_misses missed, listed in $pending_file; all else passed"
} else {
  set verdict "check_floorplan: all passed"
}
puts $verdict
puts $report $verdict
close $report
exit [expr {$failures ? 1 : 0}]
