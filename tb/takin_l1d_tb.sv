// ============================================================================
// takin_l1d_tb.sv: self-checking top-level testbench of takin_l1d
// ============================================================================

`timescale 1ns/1ps

module takin_l1d_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name    = "registers";
  int unsigned seed         = 1;
  real         period_ns    = 13.333;
  real         lag_ns       = 0.45;
  real         drive_ns     = 1.0;
  longint      limit_cycles = 3_000_000;

  bit          run_started  = 1'b0;
  bit          test_done    = 1'b0;
  int unsigned error_count  = 0;
  int unsigned check_count  = 0;
  bit          run_finished = 1'b0;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        axil_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  logic        smp_valid  = 1'b0;
  logic        smp_ready;
  logic [11:0] smp_i      = '0;
  logic [11:0] smp_q      = '0;

  logic        tim_valid;
  logic [23:0] tim_sample;
  logic [7:0]  tim_metric;

  logic        fft_valid  = 1'b0;
  logic [23:0] fft_cell   = '0;
  logic [14:0] fft_index  = '0;
  logic [3:0]  fft_symbol = '0;
  logic        fft_first  = 1'b0;
  logic        fft_pilot  = 1'b0;
  logic        fft_req;
  logic [3:0]  fft_req_symbol;

  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [2:0]  m_axis_tuser;

  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr  = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [7:0]  s_axil_araddr  = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  takin_l1d dut (.*);

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // A run that has gone wrong this often is ended, because later checks only repeat it.
  localparam int ERROR_LIMIT = 40;

  task automatic fail(input string reason);
    error_count++;
    if (error_count <= 20) begin
      $display("BENCH FAIL %t: %s", $realtime, reason);
    end
    if (error_count >= ERROR_LIMIT && !run_finished) begin
      finish_run();
    end
  endtask

  function automatic void note(input string text);
    $display("%t: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    run_finished = 1'b1;
    if (error_count == 0) begin
      $display("checks %0d, errors 0", check_count);
      $display("BENCH PASS");
    end else begin
      $display("checks %0d, errors %0d", check_count, error_count);
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks come from one source. axil_clk toggles a fixed lag after every rising edge
  // of clk, as the clock unit's divider does; divider_slip drops one toggle to move
  // axil_clk to the other clk phase and is used only while both resets are asserted.
  bit     divider_slip = 1'b0;
  longint clk_cycle    = 0;
  longint axil_cycle   = 0;

  initial begin : clock_source
    real edge_ns;
    wait (run_started);
    edge_ns = period_ns / 2.0;
    forever begin
      #(edge_ns - $realtime);
      clk = ~clk;
      edge_ns += period_ns / 2.0;
    end
  end

  always @(posedge clk) begin
    clk_cycle++;
    if (divider_slip) begin
      divider_slip = 1'b0;
    end else begin
      axil_clk <= #(lag_ns) ~axil_clk;
    end
  end

  always @(posedge axil_clk) begin
    axil_cycle++;
  end

  // Bench drives inputs a little after each rising edge and samples outputs at the falling
  // edge before the rising edge that they meet, because a process woken by a rising edge
  // in Verilator already sees the registers that the edge loaded.
  task automatic clk_drive(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(drive_ns);
  endtask

  task automatic axil_drive(input int cycles = 1);
    repeat (cycles) @(posedge axil_clk);
    #(drive_ns);
  endtask

  // ==========================================================================
  // Parts of the bench
  // ==========================================================================

  `include "tb_register_map.svh"
  `include "tb_resets.svh"
  `include "tb_axil.svh"
  `include "tb_port_checks.svh"
  `include "tb_frame_ports.svh"
  `include "tb_tests_register.svh"
  `include "tb_tests_reset.svh"
  `include "tb_tests_frame.svh"
  `include "tb_tests_equalizer.svh"
  `include "tb_tests_control.svh"
`ifdef TAKIN_FINAL
  `include "tb_tests_parity.svh"
`endif
  `include "tb_tests_ldpc.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Each run is its own process, so that Verilator builds each as a function of its own.
`ifdef TAKIN_FINAL
  localparam string RUN_NAMES [19] = '{"workload", "decode", "backpressure", "registers", "reset_core",
                                       "reset_axil", "reset_both", "reset_sweep", "corner", "parity",
                                       "interleave", "peq_ranges", "peq_lost", "peq_weak",
                                       "signaling_failed", "held_overrun", "parity_owner", "no_information",
                                       "undecided_ties"};
`else
  localparam string RUN_NAMES [18] = '{"workload", "decode", "backpressure", "registers", "reset_core",
                                       "reset_axil", "reset_both", "reset_sweep", "corner",
                                       "interleave", "peq_ranges", "peq_lost", "peq_weak",
                                       "signaling_failed", "held_overrun", "parity_owner", "no_information",
                                       "undecided_ties"};
`endif
  localparam int REPAIR_RUNS = $size(RUN_NAMES) - 9;
  int run_number = -1;

  initial begin wait (run_number == 0); test_workload();     test_done = 1'b1; end
  initial begin wait (run_number == 1); test_decode();       test_done = 1'b1; end
  initial begin wait (run_number == 2); test_backpressure(); test_done = 1'b1; end
  initial begin wait (run_number == 3); test_registers();    test_done = 1'b1; end
  initial begin wait (run_number == 4); test_reset_core();   test_done = 1'b1; end
  initial begin wait (run_number == 5); test_reset_axil();   test_done = 1'b1; end
  initial begin wait (run_number == 6); test_reset_both();   test_done = 1'b1; end
  initial begin wait (run_number == 7); test_reset_sweep();  test_done = 1'b1; end
  initial begin wait (run_number == 8); test_corner();       test_done = 1'b1; end
`ifdef TAKIN_FINAL
  initial begin wait (run_number == 9); test_parity();       test_done = 1'b1; end
`endif
  initial begin wait (run_number == REPAIR_RUNS);     test_interleave();        test_done = 1'b1; end
  initial begin wait (run_number == REPAIR_RUNS + 1); test_peq_ranges();        test_done = 1'b1; end
  initial begin wait (run_number == REPAIR_RUNS + 2); test_peq_lost();          test_done = 1'b1; end
  initial begin wait (run_number == REPAIR_RUNS + 3); test_peq_weak();          test_done = 1'b1; end
  initial begin wait (run_number == REPAIR_RUNS + 4); test_signaling_failed();  test_done = 1'b1; end
  initial begin wait (run_number == REPAIR_RUNS + 5); test_held_overrun();      test_done = 1'b1; end
  initial begin wait (run_number == REPAIR_RUNS + 6); test_parity_owner();      test_done = 1'b1; end
  initial begin wait (run_number == REPAIR_RUNS + 7); test_no_information();    test_done = 1'b1; end
  initial begin wait (run_number == REPAIR_RUNS + 8); test_undecided_ties();    test_done = 1'b1; end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lag_ns=%f", lag_ns));
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);

    if (lag_ns < 0.2 || lag_ns > 0.7 || lag_ns >= period_ns / 2.0) begin
      fail($sformatf("axil_clk lag %0.3f ns outside 0.2 to 0.7 ns", lag_ns));
      finish_run();
    end
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, axil_clk lag %0.3f ns",
                   test_name, seed, period_ns, lag_ns));
    scan_in = 16'($urandom);
    run_started = 1'b1;

    foreach (RUN_NAMES[k]) begin
      if (test_name == RUN_NAMES[k]) begin
        run_number = k;
      end
    end
    if (run_number < 0) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    wait (test_done);

    finish_run();
  end

endmodule
