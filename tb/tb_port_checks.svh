// ============================================================================
// tb_port_checks.svh: protocol and reset checks at the ports
// ============================================================================

// Every check samples at the falling edge, so a sample stands for the values that the next
// rising edge takes. A reset assertion between two samples excuses the stability rules.

// ============================================================================
// Watchdog
// ============================================================================

always @(posedge clk) begin
  if (clk_cycle > limit_cycles && !run_finished) begin
    fail($sformatf("watchdog: run still going after %0d clk cycles", limit_cycles));
    finish_run();
  end
end

// ============================================================================
// Core side: samples, timing, FFT requests, record stream
// ============================================================================

logic        stream_valid_seen   = 1'b0;
logic        stream_ready_seen   = 1'b0;
logic [31:0] stream_data_seen;
logic        stream_last_seen;
logic [2:0]  stream_user_seen;
int unsigned stream_resets_seen  = 0;
bit          tim_valid_seen      = 1'b0;
bit          fft_req_seen        = 1'b0;

// Checks start after two clk edges, so that a netlist started from random flip-flop values
// has seen its reset act.
always @(negedge clk) begin
  if (run_started && clk_cycle >= 2) begin
    // No transfer in reset
    if (!rst_n) begin
      if (smp_ready !== 1'b0) begin
        fail("smp_ready high while rst_n is asserted");
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid high while rst_n is asserted");
      end
      if (tim_valid !== 1'b0) begin
        fail("tim_valid high while rst_n is asserted");
      end
      if (fft_req !== 1'b0) begin
        fail("fft_req high while rst_n is asserted");
      end
    end

    // Known values once out of reset
    if (rst_n && core_reset_count > 0) begin
      if ($isunknown({smp_ready, m_axis_tvalid, tim_valid, fft_req})) begin
        fail("unknown value on smp_ready, m_axis_tvalid, tim_valid or fft_req");
      end
      if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser})) begin
        fail("unknown payload while m_axis_tvalid is high");
      end
    end

    // AXI4-Stream: held while valid and not ready
    if (stream_valid_seen && !stream_ready_seen && stream_resets_seen == core_reset_count && rst_n) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell before m_axis_tready");
      end else if (m_axis_tdata !== stream_data_seen || m_axis_tlast !== stream_last_seen ||
                   m_axis_tuser !== stream_user_seen) begin
        fail("m_axis payload changed while waiting for m_axis_tready");
      end
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tuser[1:0] == 2'd3) begin
      fail("m_axis_tuser carries record type 3");
    end
    stream_valid_seen  = m_axis_tvalid;
    stream_ready_seen  = m_axis_tready;
    stream_data_seen   = m_axis_tdata;
    stream_last_seen   = m_axis_tlast;
    stream_user_seen   = m_axis_tuser;
    stream_resets_seen = core_reset_count;

    // One-cycle pulses
    if (tim_valid === 1'b1 && tim_valid_seen) begin
      fail("tim_valid high for two cycles");
    end
    if (fft_req === 1'b1) begin
      if (fft_req_seen) begin
        fail("fft_req high for two cycles");
      end
      if (fft_req_symbol < 4'd8) begin
        fail($sformatf("fft_req asks for symbol tag %0d, not a preamble symbol", fft_req_symbol));
      end
    end
    tim_valid_seen = tim_valid === 1'b1;
    fft_req_seen   = fft_req === 1'b1;
  end
end

// ============================================================================
// AXI4-Lite slave
// ============================================================================

logic        write_response_seen = 1'b0;
logic        write_ready_seen    = 1'b0;
logic [1:0]  write_resp_seen;
logic        read_response_seen  = 1'b0;
logic        read_ready_seen     = 1'b0;
logic [1:0]  read_resp_seen;
logic [31:0] read_data_seen;
int unsigned axil_resets_seen    = 0;
int          write_responses         = 0;
int          write_addresses     = 0;
int          write_data_beats    = 0;
int          reads_open          = 0;

always @(negedge axil_clk) begin
  if (run_started && axil_cycle >= 2) begin
    // No transfer in reset
    if (!axil_rst_n) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
        fail("AXI4-Lite ready high while axil_rst_n is asserted");
      end
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        fail("AXI4-Lite response valid while axil_rst_n is asserted");
      end
    end

    if (axil_resets_seen != axil_reset_count) begin
      clear_request_counts();
    end

    if (axil_rst_n && axil_reset_count > 0) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
        fail("unknown value on an AXI4-Lite ready or valid");
      end

      // Held while valid and not ready
      if (axil_resets_seen == axil_reset_count) begin
        if (write_response_seen && !write_ready_seen) begin
          if (s_axil_bvalid !== 1'b1) begin
            fail("s_axil_bvalid fell before s_axil_bready");
          end else if (s_axil_bresp !== write_resp_seen) begin
            fail("s_axil_bresp changed while waiting for s_axil_bready");
          end
        end
        if (read_response_seen && !read_ready_seen) begin
          if (s_axil_rvalid !== 1'b1) begin
            fail("s_axil_rvalid fell before s_axil_rready");
          end else if (s_axil_rdata !== read_data_seen || s_axil_rresp !== read_resp_seen) begin
            fail("s_axil_rdata or s_axil_rresp changed while waiting for s_axil_rready");
          end
        end
      end

      // Responses only to accepted requests
      if (s_axil_bvalid === 1'b1 && (write_addresses <= write_responses || write_data_beats <= write_responses)) begin
        fail("s_axil_bvalid without an accepted write address and data");
      end
      if (s_axil_rvalid === 1'b1 && reads_open <= 0) begin
        fail("s_axil_rvalid without an accepted read address");
      end
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
        fail("unknown s_axil_bresp");
      end
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) begin
        fail("unknown s_axil_rdata or s_axil_rresp");
      end
    end

  end
end

// Handshakes and the values held for the checks above are taken at the clk edge just
// ahead of each rising edge of axil_clk. An access that starts in the second half of an
// axil_clk cycle drives its valid after the falling edge, so the falling edge misses it.
always @(posedge clk) begin
  if (run_started && axil_cycle >= 2 && axil_clk === 1'b0) begin
    if (axil_rst_n) begin
      if (s_axil_awvalid && s_axil_awready) begin
        write_addresses++;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_data_beats++;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_responses++;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        reads_open++;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        reads_open--;
      end
    end

    write_response_seen = s_axil_bvalid === 1'b1;
    write_ready_seen    = s_axil_bready;
    write_resp_seen     = s_axil_bresp;
    read_response_seen  = s_axil_rvalid === 1'b1;
    read_ready_seen     = s_axil_rready;
    read_resp_seen      = s_axil_rresp;
    read_data_seen      = s_axil_rdata;
    axil_resets_seen    = axil_reset_count;
  end
end

function automatic void clear_request_counts();
  write_responses      = 0;
  write_addresses  = 0;
  write_data_beats = 0;
  reads_open       = 0;
endfunction
