# ============================================================================
# floorplan.tcl: outline, macros, pins, regions, grid and taps
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_physical
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_constraints $sdc_file
set_layer_models

# ============================================================================
# Outline
# ============================================================================

# The outline is set by the final revision at 46% at its first global
# placement (run r26): 1,109,684 um2 of standard cells over a free area of
# 2,412,400 um2, plus the ten macros of 2,845,385 um2 and the rows kept clear
# of the edges, gives a 3:2 die of 2835.6 x 1890.4 um. The base revision has
# 1.9% less standard-cell area and starts at about 45%.
set die_width    2835.6
set die_height   1890.4

# Rows run on a 2.72 um pitch from the die's corner, and the macros keep their
# top edges 0.8 um above a multiple of 6.9 um, which the router's grid needs:
#   south macro row  21.5 to 704.6     (704.6  = 102 x 6.9 + 0.8)
#   band             704.6 to 1187.6   (483.0 um)
#   north macro row  1187.6 to 1870.7  (1870.7 = 271 x 6.9 + 0.8)
#   margins          21.5 um south, 19.7 um north, routing only
set row_pitch    2.72
set core_west    2.76
set core_east    [expr {$die_width - $core_west}]
set core_low     [expr {6 * $row_pitch}]
set core_high    [expr {$core_low + $row_pitch * floor(($die_height - 2 * $core_low) / $row_pitch)}]
set edge_margin  21.5
set macro_grid   6.9
set macro_offset 0.8

# The rows stop 2.76 um short of the west and east edges, so the met1 rails
# do not reach the boundary and become supply pins.
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_west $core_low $core_east $core_high] \
  -site unithd
make_tracks

# ============================================================================
# Macros
# ============================================================================

# Columns west to east. A pillar column holds one macro at each edge, each a
# quarter turn (416.54 wide, 683.1 tall), with the band between them. A flat
# column holds its macros unturned (683.1 wide, 416.54 tall) against the same
# edges, which leaves 1,011.8 um between them instead of the band's 483.0 um.
# Column 3 is flat: the decoder's datapath joins every lane to every LLR word,
# and any cut through it meets 1,600 to 1,800 nets, which the band in front
# of a pillar cannot carry (runs f01 to f07).
#
# Every gap carries the pins of the pillars beside it, about 70 wires for a
# write port and 35 for a read port; a flat macro puts its port 0 controls
# and, around its edge margin, its write port into the gap at its west end.
# The gap of columns 1/2 is also the way in for the pins of the north and
# south edges: the register interface and stream output stand in its north
# half under the AXI pins, the FFT capture and the front units in its south
# half over the FFT pins. The west channel takes the clock trunk and the
# reset, test and scan pins. The 3:2 die leaves 480.8 um for the six
# channels, and the widths are derived in the floorplan document.
set pillar_width  416.54
set pillar_height 683.1
set flat_width    683.1
set flat_height   416.54
set macro_width   $pillar_width
set macro_height  $pillar_height
set column_kind   {pillar pillar flat pillar pillar}
set channel_width {34.0 126.0 120.4 120.4 50.0}

# Column positions on the 0.46 um site grid
set column_x {}
set column_width {}
set x $core_west
foreach width $channel_width kind $column_kind {
  set x [expr {0.46 * round(($x + $width) / 0.46)}]
  lappend column_x $x
  set width [expr {$kind eq "flat" ? $flat_width : $pillar_width}]
  lappend column_width $width
  set x [expr {$x + $width}]
}
if {$x > $core_east - 20.0} {
  stop_stage "columns end at $x um, beyond the core less the east margin"
}

# Both rows' top edges on the macro grid. A pillar stands on the south margin
# and hangs from the north one; a flat macro's top edge is the next grid
# line above the south margin's plus its height.
proc grid_above {value} {
  expr {$::macro_offset + $::macro_grid * ceil(($value - $::macro_offset) / $::macro_grid - 1e-9)}
}
set south_y   $edge_margin
set north_top [expr {$macro_offset + $macro_grid * floor(($die_height - 15.0 - $macro_offset) / $macro_grid)}]
set north_y   [expr {$north_top - $pillar_height}]
set flat_south_y   [expr {[grid_above [expr {$edge_margin + $flat_height}]] - $flat_height}]
set flat_north_y   [expr {$north_top - $flat_height}]
set flat_low       [expr {$flat_south_y + $flat_height}]
set flat_high      $flat_north_y
foreach top [list [expr {$south_y + $pillar_height}] $north_top $flat_low] {
  set step [expr {($top - $macro_offset) / $macro_grid}]
  if {abs($step - round($step)) > 1e-6} {
    stop_stage "macro top edge $top is off the 6.9 um grid"
  }
}

# Pillars: port 0 address and clock face the band. R90 puts them on the
# south side of a north macro, and MYR90 makes the south row its mirror
# image about the band, with port 0 on the north side. Flat macros: the read
# port (port 1, data on the macro's top edge) faces the middle, and the write
# port's data runs in the edge margin to the west end, where port 0's
# controls are. MX turns a north macro's top edge south.
set north_row {u_bsd_delay u_ldpc_llr0 u_ldpc_llr1 u_ldpc_llr2 u_ldpc_cn0}
set south_row {u_peq_cells0 u_peq_cells1 u_ldpc_llr3 u_ldpc_llr4 u_ldpc_cn1}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

proc find_macro {wrapper} {
  set found {}
  set pattern [macro_pattern $wrapper]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop_stage "[llength $found] macros match $wrapper"
  }
  return [lindex $found 0]
}

foreach row {north south} wrappers [list $north_row $south_row] {
  foreach wrapper $wrappers x $column_x kind $column_kind {
    if {$kind eq "flat"} {
      set y      [expr {$row eq "north" ? $flat_north_y : $flat_south_y}]
      set orient [expr {$row eq "north" ? "MX" : "R0"}]
    } else {
      set y      [expr {$row eq "north" ? $north_y : $south_y}]
      set orient [expr {$row eq "north" ? "R90" : "MYR90"}]
    }
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

set band_low  [expr {$south_y + $pillar_height}]
set band_high $north_y

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} { incr macro_count }
}
if {$macro_count != 10} {
  stop_stage "$macro_count macros in the netlist, 10 expected"
}
check_macros

# ============================================================================
# Rows and taps
# ============================================================================

# Taps in a checkerboard 14 um apart keep every cell within 7 um of a tap
# along both its wells, against the kit's 15 um. The vertical halo takes out
# the sliver of rows between each macro row and the core edge.
tapcell \
  -distance       14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -tap_prefix     tap_ \
  -halo_width_x   1.38 \
  -halo_width_y   5.2 \
  -row_min_width  14

# ============================================================================
# Pins
# ============================================================================

source [file dirname [info script]]/pins.tcl

# ============================================================================
# Regions
# ============================================================================

source [file dirname [info script]]/regions.tcl

# ============================================================================
# Power grid
# ============================================================================

source [file dirname [info script]]/power.tcl

check_supplies

# ============================================================================
# Results
# ============================================================================

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
