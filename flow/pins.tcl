# ============================================================================
# pins.tcl: port sides and ranges of takin_l1d
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      stop_stage "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Clocks within 150 um of the southwest corner, where the trunk starts, and
# the resets, test and scan pins above them beside the south pillar
set_io_pin_constraint -region left:20-140 -group -order \
  -pin_names [port_names {clk axil_clk}]

set_io_pin_constraint -region left:160-300 -group -order \
  -pin_names [port_names {rst_n axil_rst_n test_mode scan_en scan_in[*] scan_out[*]}]

# The front end pins face the bootstrap detector in the north third of the
# band
proc west_range {low high} {
  format "left:%.2f-%.2f" $low $high
}
set_io_pin_constraint -region [west_range [expr {$band_high - 160.0}] [expr {$band_high - 10.0}]] -group -order \
  -pin_names [port_names {smp_valid smp_ready smp_i[*] smp_q[*] tim_valid tim_sample[*] tim_metric[*]}]

# ----------------------------------------------------------------------------
# North and south edges
# ----------------------------------------------------------------------------

# Both stand over the gap of columns 1/2: the AXI pins over the register
# interface and stream output in its north half, the FFT pins over the FFT
# capture in its south half. The stream takes the gap's west part and the
# register interface the rest. The AXI pins need both met2 and met4 across
# the gap, so they are not held as ordered groups, which take one layer.
set mouth_west [expr {[lindex $column_x 0] + [lindex $column_width 0] + 4.0}]
set mouth_east [expr {[lindex $column_x 1] - 4.0}]
set stream_east [expr {$mouth_west + 0.3 * ($mouth_east - $mouth_west)}]
proc edge_range {side low high} {
  format "%s:%.2f-%.2f" $side $low $high
}
set_io_pin_constraint -region [edge_range top $mouth_west $stream_east] \
  -pin_names [port_names {m_axis_*}]
set_io_pin_constraint -region [edge_range top [expr {$stream_east + 2.0}] $mouth_east] \
  -pin_names [port_names {s_axil_*}]

set_io_pin_constraint -region [edge_range bottom $mouth_west $mouth_east] -group -order \
  -pin_names [port_names {fft_valid fft_cell[*] fft_index[*] fft_symbol[*] fft_first fft_pilot fft_req fft_req_symbol[*]}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The final revision starts from the base revision's floorplan: its pins are
# copied from that database's DEF, shape for shape in database units. Placed
# anew, the pins of each group moved by up to 2.7 um along the edge with the
# other netlist (98 of 286, run r26), and copied by centre and size in
# microns, 119 met2 pins came out 1 nm off and stood past the die edge, where
# the router could not reach them (run r52).
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set in [open $def_file]
  set text [read $in]
  close $in
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set copied 0
  foreach {all name layer x0 y0 x1 y1 x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $section] {
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
      stop_stage "pin $name of $def_file is not in the netlist"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus FIRM
    incr copied
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$copied != $signals} {
    stop_stage "$copied pins copied from $def_file, $signals in the netlist"
  }
  puts "pins: $copied pins copied from $def_file"
}

if {[info exists ::env(PIN_SOURCE)]} {
  copy_pins $::env(PIN_SOURCE)
} else {
  place_pins -hor_layers met3 -ver_layers {met2 met4} -corner_avoidance 10 -min_distance 0.92
}
