// ============================================================================
// takin_l1d.sv: ATSC 3.0 bootstrap and L1 signaling decoder top
// ============================================================================

module takin_l1d (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  output logic        tim_valid,
  output logic [23:0] tim_sample,
  output logic [7:0]  tim_metric,

  input  logic        fft_valid,
  input  logic [23:0] fft_cell,
  input  logic [14:0] fft_index,
  input  logic [3:0]  fft_symbol,
  input  logic        fft_first,
  input  logic        fft_pilot,
  output logic        fft_req,
  output logic [3:0]  fft_req_symbol,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [2:0]  m_axis_tuser,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic axil_core_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  reset_sync u_axil_reset (
    .clk         (axil_clk),
    .reset_n_in  (axil_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (axil_core_rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // FFT cell input registers
  // ==========================================================================

  logic        cell_valid;
  logic [23:0] cell_data;
  logic [14:0] cell_index;
  logic [3:0]  cell_symbol;
  logic        cell_first;
  logic        cell_pilot;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    cell_data   <= fft_cell;
    cell_index  <= fft_index;
    cell_symbol <= fft_symbol;
    cell_first  <= fft_first;
    cell_pilot  <= fft_pilot;
  end

  // ==========================================================================
  // Register interface
  // ==========================================================================

  logic        cfg_enable;
  logic [15:0] cfg_threshold;
  logic [5:0]  cfg_max_iterations;
  logic        cfg_frame_enable;
  logic        cmd_redecode;
  logic        frame_busy;
  logic [7:0]  frame_events;
  logic [31:0] boot_fields;
  logic [23:0] boot_sample;
  logic [7:0]  boot_metric;
  logic [31:0] basic_summary;
  logic        ldpc_done;
  logic [5:0]  ldpc_iterations;
  logic [15:0] ldpc_iteration_cycles;

  reg_top u_reg (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .axil_clk              (axil_clk),
    .axil_rst_n            (axil_core_rst_n),
    .test_mode             (test_mode),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .cfg_enable            (cfg_enable),
    .cfg_threshold         (cfg_threshold),
    .cfg_max_iterations    (cfg_max_iterations),
    .cfg_frame_enable      (cfg_frame_enable),
    .cmd_redecode          (cmd_redecode),
    .frame_busy            (frame_busy),
    .frame_events          (frame_events),
    .ldpc_done             (ldpc_done),
    .ldpc_iterations       (ldpc_iterations),
    .ldpc_iteration_cycles (ldpc_iteration_cycles),
    .boot_fields           (boot_fields),
    .boot_sample           (boot_sample),
    .boot_metric           (boot_metric),
    .basic_summary         (basic_summary)
  );

  // ==========================================================================
  // Bootstrap detector
  // ==========================================================================

  logic bootstrap_found;

  bsd_top u_bsd (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .cfg_enable      (cfg_enable),
    .cfg_threshold   (cfg_threshold),
    .tim_valid       (tim_valid),
    .tim_sample      (tim_sample),
    .tim_metric      (tim_metric),
    .bootstrap_found (bootstrap_found)
  );

  // ==========================================================================
  // Signaling decoder
  // ==========================================================================

  logic                  store_request;
  logic [1:0]            store_write_enable;
  logic [1:0][8:0]       store_write_address;
  logic [1:0][31:0]      store_write_data;
  logic [1:0]            store_read_enable;
  logic [1:0][8:0]       store_read_address;
  logic [1:0][31:0]      store_read_data;
  logic                  sig_fields_valid;
  logic [31:0]           sig_fields;

  sig_top u_sig (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cell_valid          (cell_valid),
    .cell_data           (cell_data),
    .cell_index          (cell_index),
    .cell_symbol         (cell_symbol),
    .cell_first          (cell_first),
    .bootstrap_found     (bootstrap_found),
    .store_request       (store_request),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .store_read_enable   (store_read_enable),
    .store_read_address  (store_read_address),
    .store_read_data     (store_read_data),
    .fields_valid        (sig_fields_valid),
    .fields              (sig_fields)
  );

  // ==========================================================================
  // Preamble equalizer
  // ==========================================================================

  logic        peq_cfg_start;
  logic [3:0]  peq_cfg_symbol;
  logic [14:0] peq_cfg_first_cell;
  logic [14:0] peq_cfg_cells;
  logic [4:0]  peq_cfg_dx;
  logic [1:0]  peq_cfg_modulation;
  logic        llr_valid;
  logic [15:0] llr_data;
  logic [2:0]  llr_count;
  logic        llr_last;
  logic        peq_busy;
  logic [1:0]  peq_cfg_decimation;
  logic [12:0] peq_cfg_seed_first;
  logic [12:0] peq_cfg_seed_later;
  logic        peq_need_symbol;
  logic [3:0]  peq_need_tag;
  logic [3:0]  peq_end_symbol;
  logic [14:0] peq_end_cell;
  logic        peq_overrun;

  peq_top u_peq (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .cell_valid          (cell_valid),
    .cell_data           (cell_data),
    .cell_index          (cell_index),
    .cell_symbol         (cell_symbol),
    .cell_first          (cell_first),
    .cell_pilot          (cell_pilot),
    .store_request       (store_request),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .store_read_enable   (store_read_enable),
    .store_read_address  (store_read_address),
    .store_read_data     (store_read_data),
    .cfg_start           (peq_cfg_start),
    .cfg_symbol          (peq_cfg_symbol),
    .cfg_first_cell      (peq_cfg_first_cell),
    .cfg_cells           (peq_cfg_cells),
    .cfg_dx              (peq_cfg_dx),
    .cfg_modulation      (peq_cfg_modulation),
    .cfg_decimation      (peq_cfg_decimation),
    .cfg_seed_first      (peq_cfg_seed_first),
    .cfg_seed_later      (peq_cfg_seed_later),
    .llr_valid           (llr_valid),
    .llr_data            (llr_data),
    .llr_count           (llr_count),
    .llr_last            (llr_last),
    .busy                (peq_busy),
    .need_symbol         (peq_need_symbol),
    .need_tag            (peq_need_tag),
    .end_symbol          (peq_end_symbol),
    .end_cell            (peq_end_cell),
    .overrun             (peq_overrun)
  );

  // ==========================================================================
  // LDPC decoder
  // ==========================================================================

  logic        ldpc_cfg_start;
  logic        ldpc_cfg_detail;
  logic [2:0]  ldpc_cfg_mode;
  logic [12:0] ldpc_cfg_ksig;
  logic        hd_request;
  logic        hd_valid;
  logic        hd_ready;
  logic [7:0]  hd_data;
  logic [7:0]  hd_mask;
  logic        hd_first;
  logic        hd_last;
  logic        ldpc_converged;
  logic        ldpc_undecided;
  logic        ldpc_busy;
`ifdef TAKIN_FINAL
  logic        ldpc_ap_capture;
  logic [15:0] ldpc_ap_values;
`endif

  ldpc_top u_ldpc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .cfg_start          (ldpc_cfg_start),
    .cfg_detail         (ldpc_cfg_detail),
    .cfg_mode           (ldpc_cfg_mode),
    .cfg_ksig           (ldpc_cfg_ksig),
    .cfg_max_iterations (cfg_max_iterations),
    .llr_valid          (llr_valid),
    .llr_data           (llr_data),
    .llr_count          (llr_count),
    .llr_last           (llr_last),
    .hd_request         (hd_request),
    .hd_valid           (hd_valid),
    .hd_ready           (hd_ready),
    .hd_data            (hd_data),
    .hd_mask            (hd_mask),
    .hd_first           (hd_first),
    .hd_last            (hd_last),
    .done               (ldpc_done),
    .converged          (ldpc_converged),
    .undecided          (ldpc_undecided),
    .iterations         (ldpc_iterations),
    .iteration_cycles   (ldpc_iteration_cycles),
`ifdef TAKIN_FINAL
    .busy               (ldpc_busy),
    .ap_frame           (bootstrap_found),
    .ap_capture         (ldpc_ap_capture),
    .cfg_ap_values      (ldpc_ap_values),
    .ap_discarded       ()
`else
    .busy               (ldpc_busy)
`endif
  );

  // ==========================================================================
  // BCH decoder
  // ==========================================================================

  logic       bch_start;
  logic       bch_cfg_code;
  logic       info_valid;
  logic       info_ready;
  logic [7:0] info_data;
  logic [7:0] info_mask;
  logic       info_first;
  logic       info_last;
  logic       bch_done;
  logic       bch_ok;
  logic [4:0] bch_corrected;

  bch_top u_bch (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (bch_start),
    .cfg_code   (bch_cfg_code),
    .hd_request (hd_request),
    .hd_valid   (hd_valid),
    .hd_ready   (hd_ready),
    .hd_data    (hd_data),
    .hd_mask    (hd_mask),
    .hd_first   (hd_first),
    .hd_last    (hd_last),
    .info_valid (info_valid),
    .info_ready (info_ready),
    .info_data  (info_data),
    .info_mask  (info_mask),
    .info_first (info_first),
    .info_last  (info_last),
    .done       (bch_done),
    .ok         (bch_ok),
    .corrected  (bch_corrected)
  );

  // ==========================================================================
  // Frame control and stream output
  // ==========================================================================

  // Frame control starts QPSK codewords only
  assign peq_cfg_modulation = 2'd0;

  l1c_top u_l1c (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_frame_enable (cfg_frame_enable),
    .cmd_redecode     (cmd_redecode),
    .bootstrap_found  (bootstrap_found),
    .tim_sample       (tim_sample),
    .tim_metric       (tim_metric),
    .fields_valid     (sig_fields_valid),
    .fields           (sig_fields),
    .peq_start        (peq_cfg_start),
    .peq_symbol       (peq_cfg_symbol),
    .peq_first_cell   (peq_cfg_first_cell),
    .peq_cells        (peq_cfg_cells),
    .peq_dx           (peq_cfg_dx),
    .peq_decimation   (peq_cfg_decimation),
    .peq_seed_first   (peq_cfg_seed_first),
    .peq_seed_later   (peq_cfg_seed_later),
    .peq_busy         (peq_busy),
    .peq_need_symbol  (peq_need_symbol),
    .peq_need_tag     (peq_need_tag),
    .peq_end_symbol   (peq_end_symbol),
    .peq_end_cell     (peq_end_cell),
    .peq_overrun      (peq_overrun),
    .fft_req          (fft_req),
    .fft_req_symbol   (fft_req_symbol),
    .ldpc_start       (ldpc_cfg_start),
    .ldpc_detail      (ldpc_cfg_detail),
    .ldpc_mode        (ldpc_cfg_mode),
    .ldpc_ksig        (ldpc_cfg_ksig),
    .ldpc_done        (ldpc_done),
    .ldpc_converged   (ldpc_converged),
    .ldpc_undecided   (ldpc_undecided),
    .ldpc_iterations  (ldpc_iterations),
`ifdef TAKIN_FINAL
    .ldpc_ap_capture  (ldpc_ap_capture),
    .ldpc_ap_values   (ldpc_ap_values),
`endif
    .bch_start        (bch_start),
    .bch_code         (bch_cfg_code),
    .info_valid       (info_valid),
    .info_ready       (info_ready),
    .info_data        (info_data),
    .info_mask        (info_mask),
    .info_first       (info_first),
    .info_last        (info_last),
    .bch_done         (bch_done),
    .bch_ok           (bch_ok),
    .bch_corrected    (bch_corrected),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .frame_busy       (frame_busy),
    .frame_events     (frame_events),
    .boot_fields      (boot_fields),
    .boot_sample      (boot_sample),
    .boot_metric      (boot_metric),
    .basic_summary    (basic_summary)
  );

endmodule
