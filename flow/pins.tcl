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

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 10 -min_distance 0.92
