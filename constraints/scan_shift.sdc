# ============================================================================
# scan_shift.sdc: scan shift mode constraints of takin_l1d
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]

# The tester clock reaches axil_clk through the same divider path, so the
# 0.2 to 0.7 ns lag of the functional mode stays.
set_clock_latency -source -early 0.2 [get_clocks axil_clk]
set_clock_latency -source -late  0.7 [get_clocks axil_clk]

set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own arcs take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers and deselects every SRAM
set_case_analysis 1 [get_ports test_mode]

# Every scan register takes its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and slew
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views ask 40 ps on address and mask pins, which no cell drives;
# those pins are held to this design limit instead.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Functional pins of the core domain
set_input_delay  {*}$core -max 10.0 [get_ports {smp_valid smp_i[*] smp_q[*] fft_valid fft_cell[*] fft_index[*] fft_symbol[*] fft_first fft_pilot m_axis_tready}]
set_input_delay  {*}$core -min 0.0  [get_ports {smp_valid smp_i[*] smp_q[*] fft_valid fft_cell[*] fft_index[*] fft_symbol[*] fft_first fft_pilot m_axis_tready}]
set_output_delay {*}$core -max 10.0 [get_ports {smp_ready tim_* fft_req fft_req_symbol[*] m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core -min 0.0  [get_ports {smp_ready tim_* fft_req fft_req_symbol[*] m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]

# Scan chains 1 to 15
set_input_delay  {*}$core -max 10.0 [get_ports {scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay  {*}$core -min 0.0  [get_ports {scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[15] scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_output_delay {*}$core -min 0.0  [get_ports {scan_out[15] scan_out[14] scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8] scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]

# ----------------------------------------------------------------------------
# Ports on axil_clk
# ----------------------------------------------------------------------------

set control [at_mean_arrival axil_clk]

# Functional pins of the register domain
set_input_delay  {*}$control -max 10.0 [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay  {*}$control -min 0.0  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_output_delay {*}$control -max 10.0 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_output_delay {*}$control -min 0.0  [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

# Scan chain 0
set_input_delay  {*}$control -max 10.0 [get_ports scan_in[0]]
set_input_delay  {*}$control -min 0.0  [get_ports scan_in[0]]
set_output_delay {*}$control -max 10.0 [get_ports scan_out[0]]
set_output_delay {*}$control -min 0.0  [get_ports scan_out[0]]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# With the synchronizers bypassed the reset pins clear the registers directly
# and are held static during shift. They get an arrival at the clock edge so
# that their paths exist, and then only their wire is bounded; hold does not
# apply to an input that does not move during shift.
set_input_delay -clock clk      0.0 [get_ports rst_n]
set_input_delay -clock axil_clk 0.0 [get_ports axil_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# With scan_en held at 1 every scan flop takes its scan data pin, so a reset
# path into a functional data pin is never captured in this mode. Such paths
# run from the reset pins through the synchronous resets of the register
# interface's crossing registers and their hold buffers (-4.51 ns against
# the 10 ns bound, run r53); the floorplan check proves that every scan
# flop's scan enable is scan_en through buffers and inverter pairs only.
# They keep a bound inside the 40 ns shift cycle, since a false path would
# leave the crossings among them from clk to axil_clk unbounded.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}] \
  -to [get_pins -of_objects [get_cells -filter {ref_name =~ sky130_fd_sc_hd__s*df*}] -filter {lib_pin_name == D}]
