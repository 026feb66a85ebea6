// ============================================================================
// ldpc_tb.sv: LDPC decoder against the bit-exact model's vectors
// ============================================================================

`timescale 1ns / 1ps

module ldpc_tb;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        cfg_start = 1'b0;
  logic        cfg_detail = 1'b0;
  logic [2:0]  cfg_mode = '0;
  logic [12:0] cfg_ksig = '0;
  logic [5:0]  cfg_max_iterations = '0;
  logic        llr_valid = 1'b0;
  logic [15:0] llr_data = '0;
  logic [2:0]  llr_count = '0;
  logic        llr_last = 1'b0;
  logic        hd_request = 1'b0;
  logic        hd_valid;
  logic        hd_ready = 1'b0;
  logic [7:0]  hd_data;
  logic [7:0]  hd_mask;
  logic        hd_first;
  logic        hd_last;
  logic        done;
  logic        converged;
  logic        undecided;
  logic [5:0]  iterations;
  logic [15:0] iteration_cycles;
  logic        busy;

  initial begin
    clk = 1'b0;
    forever #6.667 clk = !clk;
  end

  ldpc_top u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .cfg_start          (cfg_start),
    .cfg_detail         (cfg_detail),
    .cfg_mode           (cfg_mode),
    .cfg_ksig           (cfg_ksig),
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
    .done               (done),
    .converged          (converged),
    .undecided          (undecided),
    .iterations         (iterations),
    .iteration_cycles   (iteration_cycles),
    .busy               (busy)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [15:0] llr_words [32768];
  logic [15:0] hd_words  [1024];
  int          passed;
  int          failed;
  int          gap_percent;
  int          seed;
  int          watchdog;
  int          lead;
  string       folder;

  string dump_name;

  // Posterior memory after a decode, one 160-bit word per line
  task automatic dump_memory(string name);
    int dump;
    dump = $fopen(name, "w");
    for (int address = 0; address < 405; address++) begin
      $fwrite(dump, "%08x%08x%08x%08x%08x\n",
              u_dut.u_ldpc_llr4.u_macro.memory[address], u_dut.u_ldpc_llr3.u_macro.memory[address],
              u_dut.u_ldpc_llr2.u_macro.memory[address], u_dut.u_ldpc_llr1.u_macro.memory[address],
              u_dut.u_ldpc_llr0.u_macro.memory[address]);
    end
    $fclose(dump);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // At most 2 n + 2 LLRs in any n consecutive cycles: a beat waits for its
  // credit, which grows by two in every cycle up to four.
  task automatic send_llrs(int count);
    int beats;
    int size;
    int credit;
    beats  = (count + 3) / 4;
    credit = 2;
    for (int beat = 0; beat < beats; beat++) begin
      size   = (beat == beats - 1) ? count - 4 * beat : 4;
      credit = (credit > 2) ? 4 : credit + 2;
      while ($urandom_range(99) < gap_percent || credit < size) begin
        @(posedge clk);
        llr_valid <= 1'b0;
        credit = (credit > 2) ? 4 : credit + 2;
      end
      @(posedge clk);
      llr_valid <= 1'b1;
      llr_data  <= llr_words[beat];
      llr_count <= 3'(size);
      llr_last  <= beat == beats - 1;
      credit = credit - size;
    end
    @(posedge clk);
    llr_valid <= 1'b0;
    llr_last  <= 1'b0;
  endtask

  task automatic collect(string name, int beats, int pass_number, output int errors);
    int received;
    int idle;
    errors   = 0;
    received = 0;
    idle     = 0;
    @(posedge clk);
    hd_request <= 1'b1;
    @(posedge clk);
    hd_request <= 1'b0;
    // Handshakes are sampled at the falling edge, between the edges that
    // move the decoder's output and this bench's ready.
    while (received < beats && idle < 1000) begin
      @(negedge clk);
      idle++;
      hd_ready = $urandom_range(99) < 75;
      #1;
      if (hd_valid && hd_ready) begin
        idle = 0;
        if ({hd_data, hd_mask} != hd_words[received]) begin
          if (errors < 5) begin
            $display("  %s pass %0d beat %0d: data %02x mask %02x, expected %04x", name, pass_number,
                     received, hd_data, hd_mask, hd_words[received]);
          end
          errors++;
        end
        if (hd_first != (received == 0) || hd_last != (received == beats - 1)) begin
          $display("  %s beat %0d: first %0d last %0d", name, received, hd_first, hd_last);
          errors++;
        end
        received++;
      end
    end
    @(negedge clk);
    hd_ready = 1'b0;
    if (received != beats) begin
      $display("  %s pass %0d: %0d of %0d beats", name, pass_number, received, beats);
      errors++;
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    int    file;
    int    number;
    int    detail;
    int    mode;
    int    ksig;
    int    limit;
    int    llr_total;
    int    beats;
    int    expected_iterations;
    int    expected_converged;
    int    expected_undecided;
    int    errors;
    int    longest;
    string comment;

    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lead=%d", lead)) begin
      lead = 4;
    end
    if (!$value$plusargs("watchdog=%d", watchdog)) begin
      watchdog = 2000000;
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/ldpc";
    end
    void'($urandom(seed));
    passed  = 0;
    failed  = 0;
    longest = 0;

    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(5);

    file = $fopen({folder, "/cases.txt"}, "r");
    if (file == 0) begin
      $display("cannot open %s/cases.txt", folder);
      $finish;
    end
    number = 0;
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h", detail, mode, ksig, limit, llr_total, beats,
                   expected_iterations, expected_converged, expected_undecided) == 9) begin
      void'($fgets(comment, file));
      $readmemh($sformatf("%s/case%0d.llr", folder, number), llr_words);
      $readmemh($sformatf("%s/case%0d.hd", folder, number), hd_words);

      @(posedge clk);
      cfg_start          <= 1'b1;
      cfg_detail         <= detail[0];
      cfg_mode           <= 3'(mode);
      cfg_ksig           <= 13'(ksig);
      cfg_max_iterations <= 6'(limit);
      @(posedge clk);
      cfg_start <= 1'b0;
      wait_cycles(lead);
      send_llrs(llr_total);

      begin
        int waited;
        waited = 0;
        while (!done && waited < watchdog) begin
          @(posedge clk);
          waited++;
        end
        if (!done) begin
          $display("case%0d: timeout", number);
        end
      end
      @(posedge clk);

      if ($value$plusargs("dump=%s", dump_name)) begin
        dump_memory($sformatf("%s%0d.hex", dump_name, number));
      end
      errors = 0;
      if (iterations != 6'(expected_iterations) || converged != expected_converged[0]) begin
        $display("case%0d: iterations %0d converged %0d, expected %0d and %0d", number, iterations,
                 converged, expected_iterations, expected_converged);
        errors++;
      end
      begin
        int hd_errors;
        collect($sformatf("case%0d", number), beats, 1, hd_errors);
        errors += hd_errors;
        if (number == 0) begin
          collect($sformatf("case%0d", number), beats, 2, hd_errors);
          errors += hd_errors;
        end
      end
      if (undecided != expected_undecided[0]) begin
        $display("case%0d: undecided %0d, expected %0d", number, undecided, expected_undecided);
        errors++;
      end
      if (32'(iteration_cycles) > longest && detail == 1 && ksig == 6312) begin
        longest = 32'(iteration_cycles);
      end
      $display("case%0d%s: %0s, %0d iterations, longest iteration %0d cycles",
               number, comment.substr(0, comment.len() - 2), errors == 0 ? "PASS" : "FAIL",
               iterations, iteration_cycles);
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
      number++;
      wait_cycles(10);
    end
    $fclose(file);
    $display("FIGURE iteration_cycles %0d", longest);
    $display("FIGURE decoder_lanes 40");
    $display("%0d passed, %0d failed", passed, failed);
    $display("%s ldpc_tb %s: %0d of %0d cases", (failed == 0 && passed > 0) ? "PASS" : "FAIL", folder, passed,
             passed + failed);
    $finish;
  end

endmodule
