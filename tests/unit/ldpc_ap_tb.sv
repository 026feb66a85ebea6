// ============================================================================
// ldpc_ap_tb.sv: additional-parity capture and combining against the model
// ============================================================================

`timescale 1ns / 1ps

module ldpc_ap_tb;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        cfg_start = 1'b0;
  logic        cfg_detail = 1'b1;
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
  logic [5:0]  iterations;
  logic [15:0] iteration_cycles;
  logic        busy;
  logic        ap_frame = 1'b0;
  logic        ap_capture = 1'b0;
  logic [15:0] cfg_ap_values = '0;
  logic        ap_discarded;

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
    .undecided          (),
    .iterations         (iterations),
    .iteration_cycles   (iteration_cycles),
    .busy               (busy),
    .ap_frame           (ap_frame),
    .ap_capture         (ap_capture),
    .cfg_ap_values      (cfg_ap_values),
    .ap_discarded       (ap_discarded)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [15:0]  llr_words [32768];
  logic [15:0]  hd_words  [1024];
  logic [159:0] spare_words [107];
  int           passed;
  int           failed;
  int           gap_percent;
  int           seed;
  int           watchdog;
  int           discard_count;
  int           stray_beats;
  string        folder;

  always @(posedge clk) begin
    if (rst_n && ap_discarded) begin
      discard_count++;
    end
  end

  // Every beat must reach a decode or a capture, which hold busy until the last
  always @(posedge clk) begin
    if (rst_n && llr_valid && !busy) begin
      stray_beats++;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Two values per beat is the equalizer's rate for QPSK. A frame pulse goes
  // with beat frame_beat (counted from 1).
  task automatic send_llrs(int count, int per_beat, int frame_beat = -1);
    int beats;
    beats = (count + per_beat - 1) / per_beat;
    for (int beat = 0; beat < beats; beat++) begin
      logic [15:0] values;
      values = llr_words[beat * per_beat / 4] >> (4 * ((beat * per_beat) % 4));
      while ($urandom_range(99) < gap_percent) begin
        @(posedge clk);
        llr_valid <= 1'b0;
        ap_frame  <= 1'b0;
      end
      @(posedge clk);
      ap_frame  <= beat + 1 == frame_beat;
      llr_valid <= 1'b1;
      llr_data  <= values;
      llr_count <= (beat == beats - 1) ? 3'(count - per_beat * beat) : 3'(per_beat);
      llr_last  <= beat == beats - 1;
    end
    @(posedge clk);
    llr_valid <= 1'b0;
    llr_last  <= 1'b0;
    ap_frame  <= 1'b0;
  endtask

  task automatic pulse_frame();
    @(posedge clk);
    ap_frame <= 1'b1;
    @(posedge clk);
    ap_frame <= 1'b0;
  endtask

  task automatic wait_idle(string name);
    int waited;
    waited = 0;
    @(posedge clk);
    while (busy && waited < watchdog) begin
      @(posedge clk);
      waited++;
    end
    if (busy) begin
      $display("  %s: timeout", name);
      failed++;
    end
  endtask

  function automatic logic [159:0] spare_word(int address);
    return {u_dut.u_ldpc_llr4.u_macro.memory[address], u_dut.u_ldpc_llr3.u_macro.memory[address],
            u_dut.u_ldpc_llr2.u_macro.memory[address], u_dut.u_ldpc_llr1.u_macro.memory[address],
            u_dut.u_ldpc_llr0.u_macro.memory[address]};
  endfunction

  task automatic collect(string name, int beats, output int errors);
    int received;
    int idle;
    errors   = 0;
    received = 0;
    idle     = 0;
    @(posedge clk);
    hd_request <= 1'b1;
    @(posedge clk);
    hd_request <= 1'b0;
    while (received < beats && idle < 1000) begin
      @(negedge clk);
      idle++;
      hd_ready = $urandom_range(99) < 75;
      #1;
      if (hd_valid && hd_ready) begin
        idle = 0;
        if ({hd_data, hd_mask} != hd_words[received]) begin
          if (errors < 5) begin
            $display("  %s beat %0d: data %02x mask %02x, expected %04x", name, received, hd_data,
                     hd_mask, hd_words[received]);
          end
          errors++;
        end
        received++;
      end
    end
    @(negedge clk);
    hd_ready = 1'b0;
    if (received != beats) begin
      $display("  %s: %0d of %0d beats", name, received, beats);
      errors++;
    end
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  task automatic run_capture(int file, int line);
    int    total;
    int    words;
    int    number;
    int    errors;
    int    strays;
    int    stored;
    logic  two_bit;
    string name;
    void'($fscanf(file, "%h %h %h", total, words, number));
    name = $sformatf("line %0d capture", line);
    $readmemh($sformatf("%s/stream%0d.llr", folder, number), llr_words);
    $readmemh($sformatf("%s/stream%0d.mem", folder, number), spare_words);
    strays = stray_beats;
    @(posedge clk);
    ap_capture    <= 1'b1;
    cfg_ap_values <= 16'(total);
    @(posedge clk);
    ap_capture <= 1'b0;
    wait_cycles(3);

    // An odd count's last cell brings one more value, which the capture drops
    send_llrs(total + total % 2, 2);
    wait_idle(name);
    errors = 0;
    if (stray_beats != strays) begin
      $display("  %s: %0d beats while not busy", name, stray_beats - strays);
      errors++;
    end

    // Lanes past the last stored value keep older contents
    two_bit = total > 4280;
    stored  = two_bit ? ((total < 8560) ? total : 8560) : total;
    for (int word = 0; word < words; word++) begin
      logic [159:0] used;
      int           values;
      values = stored - word * (two_bit ? 80 : 40);
      used   = '1;
      if (values < (two_bit ? 80 : 40)) begin
        used = (160'(1) << (values * (two_bit ? 2 : 4))) - 160'(1);
      end
      if ((spare_word(405 + word) & used) != spare_words[word]) begin
        if (errors < 3) begin
          $display("  %s word %0d: %040x, expected %040x", name, 405 + word, spare_word(405 + word),
                   spare_words[word]);
        end
        errors++;
      end
    end
    $display("%s: %0s, %0d words", name, errors == 0 ? "PASS" : "FAIL", words);
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // A frame pulse with the capture or inside its stream. Nothing is checked in
  // the spare words, since the frame is dropped.
  task automatic run_abandoned(int file, int line);
    int    total;
    int    beat;
    int    number;
    int    strays;
    string name;
    void'($fscanf(file, "%h %h %h", total, beat, number));
    name = $sformatf("line %0d abandoned capture", line);
    $readmemh($sformatf("%s/stream%0d.llr", folder, number), llr_words);
    strays = stray_beats;
    @(posedge clk);
    ap_capture    <= 1'b1;
    ap_frame      <= beat == 0;
    cfg_ap_values <= 16'(total);
    @(posedge clk);
    ap_capture <= 1'b0;
    ap_frame   <= 1'b0;
    wait_cycles(3);
    send_llrs(total + total % 2, 2, beat);
    wait_idle(name);
    if (stray_beats != strays) begin
      $display("%s: FAIL, %0d beats while not busy", name, stray_beats - strays);
      failed++;
    end else begin
      $display("%s: PASS", name);
      passed++;
    end
  endtask

  task automatic run_decode(int file, int line, logic detail);
    int    mode;
    int    ksig;
    int    limit;
    int    share;
    int    llr_total;
    int    beats;
    int    expected_iterations;
    int    expected_converged;
    int    number;
    int    errors;
    int    hd_errors;
    int    strays;
    string name;
    void'($fscanf(file, "%h %h %h %h %h %h %h %h %h", mode, ksig, limit, share, llr_total, beats,
                  expected_iterations, expected_converged, number));
    name = $sformatf("line %0d decode", line);
    $readmemh($sformatf("%s/stream%0d.llr", folder, number), llr_words);
    $readmemh($sformatf("%s/stream%0d.hd", folder, number), hd_words);
    strays = stray_beats;
    @(posedge clk);
    cfg_start          <= 1'b1;
    cfg_detail         <= detail;
    cfg_mode           <= 3'(mode);
    cfg_ksig           <= 13'(ksig);
    cfg_max_iterations <= 6'(limit);
    cfg_ap_values      <= 16'(share);
    @(posedge clk);
    cfg_start <= 1'b0;
    wait_cycles(4);
    send_llrs(llr_total, 2);
    wait_idle(name);
    errors = 0;
    if (stray_beats != strays) begin
      $display("  %s: %0d beats while not busy", name, stray_beats - strays);
      errors++;
    end
    if (iterations != 6'(expected_iterations) || converged != expected_converged[0]) begin
      $display("  %s: iterations %0d converged %0d, expected %0d and %0d", name, iterations, converged,
               expected_iterations, expected_converged);
      errors++;
    end
    collect(name, beats, hd_errors);
    errors += hd_errors;
    $display("%s: %0s, %0d iterations", name, errors == 0 ? "PASS" : "FAIL", iterations);
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    int    file;
    int    line;
    int    expected;
    string command;
    string comment;

    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog=%d", watchdog)) begin
      watchdog = 2000000;
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/ldpc_ap";
    end
    void'($urandom(seed));
    passed        = 0;
    failed        = 0;
    discard_count = 0;
    stray_beats   = 0;

    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(5);

    file = $fopen({folder, "/script.txt"}, "r");
    if (file == 0) begin
      $display("cannot open %s/script.txt", folder);
      $finish;
    end
    line = 0;
    while ($fscanf(file, "%s", command) == 1) begin
      line++;
      case (command)
        "F": begin
          pulse_frame();
        end
        "R": begin
          @(posedge clk);
          rst_n <= 1'b0;
          wait_cycles(3);
          rst_n <= 1'b1;
          wait_cycles(3);
        end
        "C": begin
          run_capture(file, line);
        end
        "A": begin
          run_abandoned(file, line);
        end
        "B": begin
          run_decode(file, line, 1'b0);
        end
        "D": begin
          run_decode(file, line, 1'b1);
        end
        "X": begin
          void'($fscanf(file, "%h", expected));
          wait_cycles(2);
          if (discard_count != expected) begin
            $display("line %0d discards: FAIL, %0d counted, expected %0d", line, discard_count, expected);
            failed++;
          end else begin
            $display("line %0d discards: PASS, %0d", line, discard_count);
            passed++;
          end
        end
        default: begin
          $display("line %0d: unknown command %s", line, command);
          failed++;
        end
      endcase
      void'($fgets(comment, file));
      wait_cycles(10);
    end
    $fclose(file);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS ldpc_ap_tb: %0d checks", passed);
    end else begin
      $display("FAIL ldpc_ap_tb: %0d of %0d checks", failed, passed + failed);
    end
    $finish;
  end

endmodule
