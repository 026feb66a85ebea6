// ============================================================================
// ldpc_top.sv: layered min-sum decoder of the L1 signaling codes
// ============================================================================

module ldpc_top
  import ldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        cfg_start,
  input  logic        cfg_detail,
  input  logic [2:0]  cfg_mode,
  input  logic [12:0] cfg_ksig,
  input  logic [5:0]  cfg_max_iterations,

  input  logic        llr_valid,
  input  logic [15:0] llr_data,
  input  logic [2:0]  llr_count,
  input  logic        llr_last,

  input  logic        hd_request,
  output logic        hd_valid,
  input  logic        hd_ready,
  output logic [7:0]  hd_data,
  output logic [7:0]  hd_mask,
  output logic        hd_first,
  output logic        hd_last,

  output logic        done,
  output logic        converged,
  output logic        undecided,
  output logic [5:0]  iterations,
  output logic [15:0] iteration_cycles,
`ifdef TAKIN_FINAL
  output logic        busy,

  input  logic        ap_frame,
  input  logic        ap_capture,
  input  logic [15:0] cfg_ap_values,
  output logic        ap_discarded
`else
  output logic        busy
`endif
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FILL,
    ITERATE,
    WRITEBACK,
    FINISH
  } state_t;

  state_t state;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic              code;
  logic [2:0]        table_index;
  logic [4:0]        info_groups;
  logic [12:0]       ksig;
  logic [12:0]       outer_bits;
  logic [GROUPS-1:0] shortened;
  logic [5:0]        partial_group;
  logic [8:0]        pad_bits;
  logic              padding_ready;
  logic              config_ready;
  logic              sizes_ready;
  logic [14:0]       repeat_bits;
  logic [13:0]       kept_bits;
  logic [35:0]       layer_skip;
  logic [5:0]        limit_layer;
  logic [5:0]        limit_lanes;
  logic [3:0]        limit_remainder;
  logic [8:0]        records_per_iteration;
  logic [5:0]        max_iterations;
  logic              accept;
  logic              output_busy;

`ifdef TAKIN_FINAL
  logic        ap_capturing;
  logic [13:0] ap_combine_count;

  assign accept = cfg_start && state == IDLE && !output_busy && !ap_capturing;
`else
  assign accept = cfg_start && state == IDLE && !output_busy;
`endif

  ldpc_config u_config (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .start                 (accept),
    .cfg_detail            (cfg_detail),
    .cfg_mode              (cfg_mode),
    .cfg_ksig              (cfg_ksig),
    .padding_ready         (padding_ready),
    .code                  (code),
    .table_index           (table_index),
    .info_groups           (info_groups),
    .ksig                  (ksig),
    .outer_bits            (outer_bits),
    .shortened             (shortened),
    .partial_group         (partial_group),
    .pad_bits              (pad_bits),
    .ready                 (config_ready),
    .sizes_ready           (sizes_ready),
    .repeat_bits           (repeat_bits),
    .kept_bits             (kept_bits),
`ifdef TAKIN_FINAL
    .extra_kept            (ap_combine_count),
`endif
    .layer_skip            (layer_skip),
    .limit_layer           (limit_layer),
    .limit_lanes           (limit_lanes),
    .limit_remainder       (limit_remainder),
    .records_per_iteration (records_per_iteration)
  );

  always_ff @(posedge clk) begin
    if (accept) begin
      max_iterations <= cfg_max_iterations;
    end
  end

  // ==========================================================================
  // Posterior memory
  // ==========================================================================

  logic [MACROS-1:0] llr_write_enable;
  logic [8:0]        llr_write_address;
  word_t             llr_write_data;
  logic              llr_read_enable;
  logic [8:0]        llr_read_address;
  word_t             llr_read_data;
`ifdef TAKIN_FINAL
  logic [MACROS-1:0][3:0] llr_write_mask;
  logic                   ap_write_enable;
  logic [8:0]             ap_write_address;
  logic [4:0]             ap_write_byte;
  logic [7:0]             ap_write_data;
`endif

  // Lanes 8m to 8m+7 live in macro m
  sram_512x32 u_ldpc_llr0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (llr_write_enable[0]),
`ifdef TAKIN_FINAL
    .write_mask    (llr_write_mask[0]),
`else
    .write_mask    (4'hf),
`endif
    .write_address (llr_write_address),
    .write_data    (llr_write_data[31:0]),
    .read_enable   (llr_read_enable),
    .read_address  (llr_read_address),
    .read_data     (llr_read_data[31:0])
  );

  sram_512x32 u_ldpc_llr1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (llr_write_enable[1]),
`ifdef TAKIN_FINAL
    .write_mask    (llr_write_mask[1]),
`else
    .write_mask    (4'hf),
`endif
    .write_address (llr_write_address),
    .write_data    (llr_write_data[63:32]),
    .read_enable   (llr_read_enable),
    .read_address  (llr_read_address),
    .read_data     (llr_read_data[63:32])
  );

  sram_512x32 u_ldpc_llr2 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (llr_write_enable[2]),
`ifdef TAKIN_FINAL
    .write_mask    (llr_write_mask[2]),
`else
    .write_mask    (4'hf),
`endif
    .write_address (llr_write_address),
    .write_data    (llr_write_data[95:64]),
    .read_enable   (llr_read_enable),
    .read_address  (llr_read_address),
    .read_data     (llr_read_data[95:64])
  );

  sram_512x32 u_ldpc_llr3 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (llr_write_enable[3]),
`ifdef TAKIN_FINAL
    .write_mask    (llr_write_mask[3]),
`else
    .write_mask    (4'hf),
`endif
    .write_address (llr_write_address),
    .write_data    (llr_write_data[127:96]),
    .read_enable   (llr_read_enable),
    .read_address  (llr_read_address),
    .read_data     (llr_read_data[127:96])
  );

  sram_512x32 u_ldpc_llr4 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (llr_write_enable[4]),
`ifdef TAKIN_FINAL
    .write_mask    (llr_write_mask[4]),
`else
    .write_mask    (4'hf),
`endif
    .write_address (llr_write_address),
    .write_data    (llr_write_data[159:128]),
    .read_enable   (llr_read_enable),
    .read_address  (llr_read_address),
    .read_data     (llr_read_data[159:128])
  );

`ifdef TAKIN_FINAL
  // ==========================================================================
  // Additional parity
  // ==========================================================================

  logic        ap_read_enable;
  logic [8:0]  ap_read_address;
  logic        ap_feed_valid;
  logic [15:0] ap_feed_data;
  logic [2:0]  ap_feed_count;
  logic        load_read_request;
  logic        load_queue_open;
  logic        load_llr_valid;
  logic [15:0] load_llr_data;
  logic [2:0]  load_llr_count;

  ldpc_ap_store u_ap (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame         (ap_frame),
    .capture_start (ap_capture && state == IDLE && !output_busy && !ap_capturing && !cfg_start),
    .decode_start  (accept),
    .decode_detail (cfg_detail),
    .values        (cfg_ap_values),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_count     (llr_count),
    .llr_last      (llr_last),
    .capturing     (ap_capturing),
    .combine_count (ap_combine_count),
    .discarded     (ap_discarded),
    .write_enable  (ap_write_enable),
    .write_address (ap_write_address),
    .write_byte    (ap_write_byte),
    .write_data    (ap_write_data),
    .read_free     (!load_read_request),
    .read_enable   (ap_read_enable),
    .read_address  (ap_read_address),
    .read_data     (llr_read_data),
    .feed_ready    (load_queue_open),
    .feed_valid    (ap_feed_valid),
    .feed_data     (ap_feed_data),
    .feed_count    (ap_feed_count)
  );

  // The received stream has ended before replayed values are fed
  assign load_llr_valid = (llr_valid && !ap_capturing) || ap_feed_valid;
  assign load_llr_data  = ap_feed_valid ? ap_feed_data : llr_data;
  assign load_llr_count = ap_feed_valid ? ap_feed_count : llr_count;

`endif
  // ==========================================================================
  // Load
  // ==========================================================================

  logic [MACROS-1:0] load_write_enable;
  logic [8:0]        load_write_address;
  word_t             load_write_data;
  logic              load_read_enable;
  logic [8:0]        load_read_address;
  logic              load_busy;

  ldpc_load u_load (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (accept),
    .table_index   (table_index),
    .info_groups   (info_groups),
    .outer_bits    (outer_bits),
    .shortened     (shortened),
    .partial_group (partial_group),
    .pad_bits      (pad_bits),
    .padding_ready (padding_ready),
    .sizes_ready   (sizes_ready),
    .repeat_bits   (repeat_bits),
    .code          (code),
    .kept_bits     (kept_bits),
`ifdef TAKIN_FINAL
    .extra_bits    (ap_combine_count),
    .llr_valid     (load_llr_valid),
    .llr_data      (load_llr_data),
    .llr_count     (load_llr_count),
    .llr_last      (llr_last && !ap_capturing),
    .write_enable  (load_write_enable),
    .write_address (load_write_address),
    .write_data    (load_write_data),
    .read_enable   (load_read_request),
`else
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_count     (llr_count),
    .llr_last      (llr_last),
    .write_enable  (load_write_enable),
    .write_address (load_write_address),
    .write_data    (load_write_data),
    .read_enable   (load_read_enable),
`endif
    .read_address  (load_read_address),
    .read_data     (llr_read_data),
`ifdef TAKIN_FINAL
    .busy          (load_busy),
    .queue_open    (load_queue_open)
`else
    .busy          (load_busy)
`endif
  );

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic   schedule_start;
  logic   schedule_running;
  logic   issue_valid;
  issue_t issue;
  logic   issue_ready;
  logic   core_restart;
  logic   first_iteration;
  logic   rf_fill_start;
  logic   rf_writeback_start;
  logic   rf_busy;
  logic   core_idle;
  logic   unclean;
  logic   core_read_enable;
  logic [8:0] core_read_address;
  logic   core_write_enable;
  logic [8:0] core_write_address;
  word_t  core_write_data;

  ldpc_schedule u_schedule (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (schedule_start),
    .code            (code),
    .shortened       (shortened),
    .layer_skip      (layer_skip),
    .limit_layer     (limit_layer),
    .limit_lanes     (limit_lanes),
    .limit_remainder (limit_remainder),
    .running         (schedule_running),
    .issue_valid     (issue_valid),
    .issue           (issue),
    .issue_ready     (issue_ready)
  );

  ldpc_core u_core (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .code                  (code),
    .restart               (core_restart),
    .decoding              (state == ITERATE),
    .records_per_iteration (records_per_iteration),
    .first_iteration       (first_iteration),
    .rf_fill_start         (rf_fill_start),
    .rf_writeback_start    (rf_writeback_start),
    .rf_busy               (rf_busy),
    .idle                  (core_idle),
    .unclean               (unclean),
    .issue_valid           (issue_valid),
    .issue                 (issue),
    .issue_ready           (issue_ready),
    .read_enable           (core_read_enable),
    .read_address          (core_read_address),
    .read_data             (llr_read_data),
    .write_enable          (core_write_enable),
    .write_address         (core_write_address),
    .write_data            (core_write_data)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  logic       output_start;
  logic       output_read_enable;
  logic [8:0] output_read_address;

  assign output_start = hd_request && state == IDLE && !output_busy;

  ldpc_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (output_start),
    .info_groups   (info_groups),
    .ksig          (ksig),
    .shortened     (shortened),
    .partial_group (partial_group),
    .pad_bits      (pad_bits),
    .busy          (output_busy),
    .read_enable   (output_read_enable),
    .read_address  (output_read_address),
    .read_data     (llr_read_data),
    .hd_valid      (hd_valid),
    .hd_ready      (hd_ready),
    .hd_data       (hd_data),
    .hd_mask       (hd_mask),
    .hd_first      (hd_first),
    .hd_last       (hd_last),
    .undecided     (undecided)
  );

  // ==========================================================================
  // Port sharing
  // ==========================================================================

`ifdef TAKIN_FINAL
  // Replay reads take the cycles in which the load does not read, and
  // captured bytes are written only while no codeword is in work.
  assign load_read_enable = load_read_request || ap_read_enable;

  always_comb begin
    llr_write_mask = {MACROS{4'hf}};
    if (state == LOAD) begin
      llr_write_enable  = load_write_enable;
      llr_write_address = load_write_address;
      llr_write_data    = load_write_data;
      llr_read_enable   = load_read_enable;
      llr_read_address  = ap_read_enable ? ap_read_address : load_read_address;
    end else if (state == IDLE) begin
      for (int part = 0; part < MACROS; part++) begin
        llr_write_enable[part] = ap_write_enable && 32'(ap_write_byte[4:2]) == part;
        llr_write_mask[part]   = 4'(1 << ap_write_byte[1:0]);
      end
      llr_write_address = ap_write_address;
      llr_write_data    = {(WORD_BITS / 8){ap_write_data}};
      llr_read_enable   = output_read_enable;
      llr_read_address  = output_read_address;
    end else begin
`else
  always_comb begin
    if (state == LOAD) begin
      llr_write_enable  = load_write_enable;
      llr_write_address = load_write_address;
      llr_write_data    = load_write_data;
      llr_read_enable   = load_read_enable;
      llr_read_address  = load_read_address;
    end else if (state == IDLE) begin
      llr_write_enable  = '0;
      llr_write_address = core_write_address;
      llr_write_data    = core_write_data;
      llr_read_enable   = output_read_enable;
      llr_read_address  = output_read_address;
    end else begin
`endif
      llr_write_enable  = {MACROS{core_write_enable}};
      llr_write_address = core_write_address;
      llr_write_data    = core_write_data;
      llr_read_enable   = core_read_enable;
      llr_read_address  = core_read_address;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic        launched;
  logic        dirty;
  logic [15:0] cycles;
  logic [5:0]  iteration_count;
  logic        iteration_end;

  assign iteration_end = state == ITERATE && launched && !schedule_start && !schedule_running
                      && !issue_valid && core_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      schedule_start     <= 1'b0;
      core_restart       <= 1'b0;
      rf_fill_start      <= 1'b0;
      rf_writeback_start <= 1'b0;
      first_iteration    <= 1'b0;
      launched           <= 1'b0;
      dirty              <= 1'b0;
      cycles             <= '0;
      iteration_count    <= '0;
      done               <= 1'b0;
      converged          <= 1'b0;
      iterations         <= '0;
      iteration_cycles   <= '0;
    end else begin
      schedule_start     <= 1'b0;
      core_restart       <= 1'b0;
      rf_fill_start      <= 1'b0;
      rf_writeback_start <= 1'b0;
      done               <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state            <= LOAD;
            converged        <= 1'b0;
            iterations       <= '0;
            iteration_cycles <= '0;
          end
        end
        LOAD: begin
          if (!load_busy && config_ready) begin
            core_restart    <= 1'b1;
            iteration_count <= '0;
            first_iteration <= 1'b1;
            state           <= FILL;
            rf_fill_start   <= 1'b1;
          end
        end
        FILL: begin
          if (!rf_fill_start && !rf_busy) begin
            if (max_iterations == '0) begin
              state              <= WRITEBACK;
              rf_writeback_start <= 1'b1;
            end else begin
              state          <= ITERATE;
              schedule_start <= 1'b1;
              launched       <= 1'b0;
              dirty          <= 1'b0;
              cycles         <= '0;
            end
          end
        end
        ITERATE: begin
          if (schedule_running) begin
            launched <= 1'b1;
          end
          if (cycles != 16'hffff) begin
            cycles <= cycles + 16'd1;
          end
          if (unclean) begin
            dirty <= 1'b1;
          end
          if (iteration_end) begin
            iteration_count <= iteration_count + 6'd1;
            iterations      <= iteration_count + 6'd1;
            first_iteration <= 1'b0;
            if (cycles > iteration_cycles) begin
              iteration_cycles <= cycles;
            end
            if (!dirty || iteration_count + 6'd1 == max_iterations) begin
              converged          <= !dirty;
              state              <= WRITEBACK;
              rf_writeback_start <= 1'b1;
            end else begin
              schedule_start <= 1'b1;
              launched       <= 1'b0;
              dirty          <= 1'b0;
              cycles         <= '0;
            end
          end
        end
        WRITEBACK: begin
          if (!rf_writeback_start && !rf_busy && core_idle) begin
            state <= FINISH;
          end
        end
        default: begin
          done  <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

`ifdef TAKIN_FINAL
  assign busy = state != IDLE || output_busy || ap_capturing;
`else
  assign busy = state != IDLE || output_busy;
`endif

endmodule
