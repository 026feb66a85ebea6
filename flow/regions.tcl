# ============================================================================
# regions.tcl: placement regions of the units and SRAM capture registers
# ============================================================================

set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set band_low  [expr {$south_y + $macro_height}]
set band_high $north_y

# Channel edges west to east: west channel, four gaps, east margin
set channel_west {}
set channel_east {}
set previous $core_west
foreach x $column_x width $column_width {
  lappend channel_west $previous
  lappend channel_east $x
  set previous [expr {$x + $width}]
}
lappend channel_west $previous
lappend channel_east $core_east

# ----------------------------------------------------------------------------
# Capture strips
# ----------------------------------------------------------------------------

# Read data leaves a pillar on its west side, 140 to 535 um from its band
# end, and a flat macro on the side that faces the middle, 140 to 535 um from
# its west end, after the falling edge. The wrapper's capture registers go
# into a strip beside those pins, on the same clock leaf as the macro.
set capture_width 14.0
set capture_near  140.0
set capture_far   535.0

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# Boxes in microns; a channel box stops short of the capture strip of the
# pillar to its east.
proc channel_box {index low high} {
  set west [lindex $::channel_west $index]
  set east [lindex $::channel_east $index]
  if {$index < 5 && [lindex $::column_kind $index] eq "pillar"} {
    set east [expr {$east - $::capture_width}]
  }
  list $west $low $east $high
}

set north_low $band_high
set south_high $band_low

# A unit's boxes touch, so that its own wires need not cross a macro. The
# decoder takes the flat column's middle and the gaps on both sides of it,
# full height, and the band in front of column 4: a cut through it then
# meets about 1,000 um of open rows either way. Taking the band in front of
# column 5 as well put the decoder at 52% but stretched its wide reductions
# to -1.39 ns at placement and crowded the placement more (trial f11).
set flat_columns [lsearch -all $column_kind flat]
set first_flat [lindex $flat_columns 0]
set last_flat  [lindex $flat_columns end]
set decoder_west [lindex $channel_west $first_flat]
set decoder_east [expr {[lindex $column_x [expr {$last_flat + 1}]] + [lindex $column_width [expr {$last_flat + 1}]]}]

# The decoder also takes the east end of the band in front of column 2 from
# the BCH decoder, which has room to spare: the decoder's region started at
# 66.7% without it (run r90), and with it at 63.5% (run r93)
set decoder_band_west [expr {$decoder_west - 150.0}]

# Decoder: shifters, lanes, check-node logic and control
set unit_boxes(u_ldpc) [list [list $decoder_band_west $band_low $decoder_east $band_high]]
for {set index $first_flat} {$index <= $last_flat + 1} {incr index} {
  lappend unit_boxes(u_ldpc) [channel_box $index $north_low $core_high] [channel_box $index $core_low $south_high]
}
foreach index $flat_columns {
  set x0 [lindex $column_x $index]
  set x1 [expr {$x0 + [lindex $column_width $index]}]
  lappend unit_boxes(u_ldpc) [list $x0 $band_high $x1 [expr {$flat_high - $capture_width}]] \
    [list $x0 [expr {$flat_low + $capture_width}] $x1 $band_low]
}

# Bootstrap detector in the north third of the band in front of column 1,
# by its pins. The west channel carries only the clock trunk and wires.
set front_east  [lindex $column_x 1]
set front_split [expr {$band_high - ($band_high - $band_low) / 3.0}]
set unit_boxes(u_bsd) [list [list $core_west $front_split $front_east $band_high]]

# Reset synchronizers of the top beside the reset pins at the west end of the
# band: each reset pin has 5 ns to its synchronizer, which the east end of
# the die is too far for (run r11).
set reset_east [expr {$core_west + 40.0}]
set reset_high [expr {$band_low + 160.0}]
set unit_boxes(u_core_reset) [list [list $core_west $band_low $reset_east $reset_high]]
set unit_boxes(u_axil_reset) $unit_boxes(u_core_reset)

# Signaling decoder and equalizer over the FFT pins in the south half of the
# gap of columns 1/2 and in the rest of the band in front of column 1
set fft_high [expr {$core_low + 120.0}]
set front_boxes [list \
  [channel_box 1 $fft_high $south_high] \
  [list $reset_east $band_low $front_east $reset_high] \
  [list $core_west $reset_high $front_east $front_split]]
set unit_boxes(u_sig) $front_boxes
set unit_boxes(u_peq) $front_boxes

# The FFT capture registers of the top level stand over the FFT pins, at the
# south end of the gap
set unit_boxes(fft) [list [channel_box 1 $core_low $fft_high]]

# Register interface and frame control with the stream output in the north
# half of the gap of columns 1/2, under the AXI pins. The frame control
# sequences the front units and the bootstrap detector, whose band the gap
# opens onto.
set unit_boxes(u_reg) [list [channel_box 1 $north_low $core_high]]
set unit_boxes(u_l1c) $unit_boxes(u_reg)

# BCH decoder in the band in front of column 2, between the decoder and the
# frame control: in the band east of the decoder its result reached the
# frame control 2 mm away 0.11 ns late at placement (trial f10a).
set unit_boxes(u_bch) [list [list $front_east $band_low $decoder_band_west $band_high]]

# Units that share boxes share one region
set region_units {
  decoder    {u_ldpc}
  bootstrap  {u_bsd}
  front      {u_sig u_peq}
  interface  {u_reg u_l1c}
  bch        {u_bch}
  fft        {fft}
  reset      {u_core_reset u_axil_reset}
}

# ----------------------------------------------------------------------------
# Capture regions
# ----------------------------------------------------------------------------

foreach wrapper [concat $north_row $south_row] {
  set macro [find_macro $wrapper]
  set wrapper_path($wrapper) [join [lrange [split [$macro getName] .] 0 end-1] .]
  set box [$macro getBBox]
  set xmin [expr {double([$box xMin]) / $dbu}]
  set ymin [expr {double([$box yMin]) / $dbu}]
  set xmax [expr {double([$box xMax]) / $dbu}]
  set ymax [expr {double([$box yMax]) / $dbu}]
  if {$xmax - $xmin > $ymax - $ymin} {
    set x0 [expr {$xmin + $capture_near}]
    set x1 [expr {$xmin + $capture_far}]
    if {$wrapper in $north_row} {
      set capture_boxes($wrapper) [list [list $x0 [expr {$ymin - $capture_width}] $x1 $ymin]]
    } else {
      set capture_boxes($wrapper) [list [list $x0 $ymax $x1 [expr {$ymax + $capture_width}]]]
    }
    continue
  }
  set x0 [expr {$xmin - $capture_width}]
  set x1 $xmin
  if {$wrapper in $north_row} {
    set y0 [expr {$ymin + $capture_near}]
    set y1 [expr {$ymin + $capture_far}]
  } else {
    set y0 [expr {$ymax - $capture_far}]
    set y1 [expr {$ymax - $capture_near}]
  }
  set capture_boxes($wrapper) [list [list $x0 $y0 $x1 $y1]]
}

# ----------------------------------------------------------------------------
# Regions and groups
# ----------------------------------------------------------------------------

proc make_region {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region \
      [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  }
  return [odb::dbGroup_create $region $name]
}

foreach {name units} $region_units {
  set group($name) [make_region $name $unit_boxes([lindex $units 0])]
  foreach unit $units {
    set group_of_unit($unit) $group($name)
  }
}
foreach wrapper [array names capture_boxes] {
  set group(capture_$wrapper) [make_region capture_$wrapper $capture_boxes($wrapper)]
}

# The east margin is only as wide as the write port of column 5 needs and
# faces no pins, so it is kept free of cells: with the output units in it,
# its wires overfilled it (run r06). The blockage is soft because its rows
# keep their taps.
# The gap of columns 4/5 between its capture strips is kept free the same
# way: it carries the write wires of column 4 and the read wires of column 5.
foreach box [list [channel_box 5 $north_low $core_high] [channel_box 5 $core_low $south_high] \
                  [channel_box 4 $north_low $core_high] [channel_box 4 $core_low $south_high]] {
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

# Members by instance name: the wrapper's capture registers first, then the
# reset synchronizer or the unit, with the macros, taps and other top-level
# cells left out.
set members 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set name [$inst getName]
  set target ""
  foreach wrapper [array names capture_boxes] {
    if {[string first "$wrapper_path($wrapper)." $name] == 0} {
      set target $group(capture_$wrapper)
      break
    }
  }
  if {$target eq "" && [regexp {^cell_(valid|data|index|symbol|first|pilot)} $name]} {
    set target $group_of_unit(fft)
  }
  if {$target eq ""} {
    set unit [lindex [split $name .] 0]
    if {![info exists group_of_unit($unit)]} {
      set unit [unit_of $name]
    }
    if {[info exists group_of_unit($unit)]} {
      set target $group_of_unit($unit)
    }
  }
  if {$target ne ""} {
    $target addInst $inst
    incr members
  }
}
puts "regions: $members instances in [llength [array names group]] regions"
