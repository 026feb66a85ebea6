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

# Clocks within 150 um of the southwest corner, where the trunk starts
set_io_pin_constraint -region left:20-140 -group -order \
  -pin_names [port_names {clk axil_clk}]

# The rest of the west pins face the band, where the reset synchronizers, the
# bootstrap detector and the equalizer are: resets and scan at its south end,
# the FFT cells above them and the front end pins in its north third.
proc west_range {low high} {
  format "left:%.2f-%.2f" $low $high
}
set_io_pin_constraint -region [west_range [expr {$band_low + 10.0}] [expr {$band_low + 150.0}]] -group -order \
  -pin_names [port_names {rst_n axil_rst_n test_mode scan_en scan_in[*] scan_out[*]}]

set_io_pin_constraint -region [west_range [expr {$band_low + 170.0}] [expr {$band_high - 170.0}]] -group -order \
  -pin_names [port_names {fft_valid fft_cell[*] fft_index[*] fft_symbol[*] fft_first fft_pilot fft_req fft_req_symbol[*]}]

set_io_pin_constraint -region [west_range [expr {$band_high - 160.0}] [expr {$band_high - 10.0}]] -group -order \
  -pin_names [port_names {smp_valid smp_ready smp_i[*] smp_q[*] tim_valid tim_sample[*] tim_metric[*]}]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

# The AXI and stream pins face the output units in the band east of column 4,
# so that none of their wires runs down a gap: the register interface in the
# north half, the stream in the south half.
set east_low  [format "%.2f" [expr {$band_low + 20.0}]]
set east_mid  [format "%.2f" [expr {($band_low + $band_high) / 2.0 - 40.0}]]
set east_high [format "%.2f" [expr {$band_high - 20.0}]]
set_io_pin_constraint -region right:$east_mid-$east_high -group -order \
  -pin_names [port_names {s_axil_*}]

set_io_pin_constraint -region right:$east_low-$east_mid -group -order \
  -pin_names [port_names {m_axis_*}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The final revision starts from the base revision's floorplan: its pins are
# copied from that database's DEF. Placed anew, the pins of each group moved
# by up to 2.7 um along the edge with the other netlist (98 of 286, run r26).
proc copy_pins {def_file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set in [open $def_file]
  set text [read $in]
  close $in
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set copied 0
  foreach {all name layer x0 y0 x1 y1 x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $section] {
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {double($y + ($y0 + $y1) / 2.0) / $dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    incr copied
  }
  set signals 0
  foreach bterm [[ord::get_db_block] getBTerms] {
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
  place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10 -min_distance 0.92
}
