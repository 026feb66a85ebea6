// ============================================================================
// l1c_tb.sv: unit testbench of l1c_top with decoder stand-ins
// ============================================================================

module l1c_tb;

  localparam int MAX_ITEMS = 16;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 2048;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        cfg_frame_enable;
  logic        cmd_redecode;
  logic        bootstrap_found;
  logic [23:0] tim_sample;
  logic [7:0]  tim_metric;
  logic        fields_valid;
  logic [31:0] fields;
  logic        peq_start;
  logic [3:0]  peq_symbol;
  logic [14:0] peq_first_cell;
  logic [14:0] peq_cells;
  logic [4:0]  peq_dx;
  logic [1:0]  peq_decimation;
  logic [12:0] peq_seed_first;
  logic [12:0] peq_seed_later;
  logic        peq_busy;
  logic [3:0]  peq_end_symbol;
  logic [14:0] peq_end_cell;
  logic        fft_req;
  logic [3:0]  fft_req_symbol;
  logic        ldpc_start;
  logic        ldpc_detail;
  logic [2:0]  ldpc_mode;
  logic [12:0] ldpc_ksig;
  logic        ldpc_done;
  logic        ldpc_converged;
  logic        ldpc_undecided;
  logic [5:0]  ldpc_iterations;
`ifdef TAKIN_FINAL
  logic        ldpc_ap_capture;
  logic [15:0] ldpc_ap_values;
`endif
  logic        bch_start;
  logic        bch_code;
  logic        info_valid;
  logic        info_ready;
  logic [7:0]  info_data;
  logic [7:0]  info_mask;
  logic        info_first;
  logic        info_last;
  logic        bch_done;
  logic        bch_ok;
  logic [4:0]  bch_corrected;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [2:0]  m_axis_tuser;
  logic        frame_busy;
  logic [7:0]  frame_events;
  logic [31:0] boot_fields;
  logic [23:0] boot_sample;
  logic [7:0]  boot_metric;
  logic [31:0] basic_summary;

  l1c_top u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_frame_enable (cfg_frame_enable),
    .cmd_redecode     (cmd_redecode),
    .bootstrap_found  (bootstrap_found),
    .tim_sample       (tim_sample),
    .tim_metric       (tim_metric),
    .fields_valid     (fields_valid),
    .fields           (fields),
    .peq_start        (peq_start),
    .peq_symbol       (peq_symbol),
    .peq_first_cell   (peq_first_cell),
    .peq_cells        (peq_cells),
    .peq_dx           (peq_dx),
    .peq_decimation   (peq_decimation),
    .peq_seed_first   (peq_seed_first),
    .peq_seed_later   (peq_seed_later),
    .peq_busy         (peq_busy),
    .peq_need_symbol  (1'b0),
    .peq_need_tag     (4'd0),
    .peq_end_symbol   (peq_end_symbol),
    .peq_end_cell     (peq_end_cell),
    .peq_overrun      (1'b0),
    .fft_req          (fft_req),
    .fft_req_symbol   (fft_req_symbol),
    .ldpc_start       (ldpc_start),
    .ldpc_detail      (ldpc_detail),
    .ldpc_mode        (ldpc_mode),
    .ldpc_ksig        (ldpc_ksig),
    .ldpc_done        (ldpc_done),
    .ldpc_converged   (ldpc_converged),
    .ldpc_undecided   (ldpc_undecided),
    .ldpc_iterations  (ldpc_iterations),
`ifdef TAKIN_FINAL
    .ldpc_ap_capture  (ldpc_ap_capture),
    .ldpc_ap_values   (ldpc_ap_values),
`endif
    .bch_start        (bch_start),
    .bch_code         (bch_code),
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

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ==========================================================================
  // Expectations and stand-in data
  // ==========================================================================

  int          errors;
  int          ldpc_expected;
  int          ldpc_seen;
  int          ldpc_want [MAX_ITEMS][4];
  int          capture_expected;
  int          capture_seen;
  int          capture_want [MAX_ITEMS];
  int          peq_expected;
  int          peq_seen;
  int          peq_want [MAX_ITEMS][7];
  int          fft_expected;
  int          fft_seen;
  int          fft_want [MAX_ITEMS];
  int          codeword_count;
  int          codeword_served;
  int          codeword_ok [MAX_ITEMS];
  int          codeword_undecided [MAX_ITEMS];
  int          codeword_fixed [MAX_ITEMS];
  int          codeword_iterations [MAX_ITEMS];
  int          codeword_first [MAX_ITEMS];
  int          codeword_beats [MAX_ITEMS];
  int          beat_total;
  logic [17:0] beat_value [MAX_BEATS];
  int          word_count;
  logic [35:0] word_seen [MAX_WORDS];
  int          event_count [8];
  int          tready_percent;

  // ==========================================================================
  // Checks of the configuration outputs
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && ldpc_start) begin
      if (ldpc_seen >= ldpc_expected || ldpc_detail !== 1'(ldpc_want[ldpc_seen][0]) ||
          ldpc_mode !== 3'(ldpc_want[ldpc_seen][1]) || ldpc_ksig !== 13'(ldpc_want[ldpc_seen][2])) begin
        $display("FAIL decoder start %0d: %0d %0d %0d", ldpc_seen, ldpc_detail, ldpc_mode, ldpc_ksig);
        errors = errors + 1;
      end
`ifdef TAKIN_FINAL
      if (ldpc_seen < ldpc_expected && ldpc_ap_values !== 16'(ldpc_want[ldpc_seen][3])) begin
        $display("FAIL decoder start %0d: share %0d, expected %0d", ldpc_seen, ldpc_ap_values,
                 ldpc_want[ldpc_seen][3]);
        errors = errors + 1;
      end
`endif
      ldpc_seen = ldpc_seen + 1;
    end
`ifdef TAKIN_FINAL
    if (rst_n && ldpc_ap_capture) begin
      if (capture_seen >= capture_expected || ldpc_ap_values !== 16'(capture_want[capture_seen])) begin
        $display("FAIL parity capture %0d: %0d values", capture_seen, ldpc_ap_values);
        errors = errors + 1;
      end
      capture_seen = capture_seen + 1;
    end
`endif
    if (rst_n && peq_start) begin
      if (peq_seen >= peq_expected || peq_symbol !== 4'(peq_want[peq_seen][0]) ||
          peq_first_cell !== 15'(peq_want[peq_seen][1]) || peq_cells !== 15'(peq_want[peq_seen][2]) ||
          peq_dx !== 5'(peq_want[peq_seen][3]) || peq_decimation !== 2'(peq_want[peq_seen][4]) ||
          peq_seed_first !== 13'(peq_want[peq_seen][5]) || peq_seed_later !== 13'(peq_want[peq_seen][6])) begin
        $display("FAIL equalizer start %0d: %0d %0d %0d %0d %0d %h %h", peq_seen, peq_symbol, peq_first_cell,
                 peq_cells, peq_dx, peq_decimation, peq_seed_first, peq_seed_later);
        errors = errors + 1;
      end
      peq_seen = peq_seen + 1;
    end
    if (rst_n && fft_req) begin
      if (fft_seen >= fft_expected || fft_req_symbol !== 4'(fft_want[fft_seen])) begin
        $display("FAIL symbol request %0d: %0d", fft_seen, fft_req_symbol);
        errors = errors + 1;
      end
      fft_seen = fft_seen + 1;
    end
    if (rst_n) begin
      for (int e = 0; e < 8; e++) begin
        event_count[e] = event_count[e] + int'(frame_events[e]);
      end
    end
  end

  // ==========================================================================
  // Equalizer and decoder stand-ins
  // ==========================================================================

  int peq_timer;
  int ldpc_timer;

  always @(posedge clk) begin
    ldpc_done <= 1'b0;
    if (!rst_n) begin
      peq_busy       <= 1'b0;
      peq_timer       = 0;
      ldpc_timer      = 0;
      peq_end_symbol <= 4'd8;
      peq_end_cell   <= 15'd0;
    end else begin
      if (peq_start) begin
        peq_busy       <= 1'b1;
        peq_timer       = 30;
        peq_end_symbol <= peq_symbol;
        peq_end_cell   <= peq_first_cell + peq_cells;
      end else if (peq_timer > 0) begin
        peq_timer = peq_timer - 1;
        if (peq_timer == 0) begin
          peq_busy <= 1'b0;
        end
      end
      if (ldpc_start) begin
        ldpc_timer = 50;
      end else if (ldpc_timer > 0) begin
        ldpc_timer = ldpc_timer - 1;
        if (ldpc_timer == 0) begin
          ldpc_done       <= 1'b1;
          ldpc_converged  <= 1'b1;
          ldpc_undecided  <= 1'(codeword_undecided[codeword_served]);
          ldpc_iterations <= 6'(codeword_iterations[codeword_served]);
        end
      end
    end
  end

  // Decoded bits of the next codeword after each BCH start
  int serve_beat;
  int serve_left;
  int done_timer;

  always @(posedge clk) begin
    bch_done <= 1'b0;
    if (!rst_n) begin
      info_valid <= 1'b0;
      serve_left  = 0;
      done_timer  = 0;
    end else begin
      if (info_valid && info_ready) begin
        serve_beat = serve_beat + 1;
        serve_left = serve_left - 1;
        if (serve_left == 0) begin
          info_valid <= 1'b0;
          done_timer  = 3;
        end
      end
      if (bch_start) begin
        serve_beat = codeword_first[codeword_served];
        serve_left = codeword_beats[codeword_served];
        info_valid <= 1'b1;
      end
      if (serve_left > 0) begin
        info_data  <= beat_value[serve_beat][7:0];
        info_mask  <= beat_value[serve_beat][15:8];
        info_first <= beat_value[serve_beat][16];
        info_last  <= beat_value[serve_beat][17];
      end
      if (done_timer > 0) begin
        done_timer = done_timer - 1;
        if (done_timer == 0) begin
          bch_done        <= 1'b1;
          bch_ok          <= 1'(codeword_ok[codeword_served]);
          bch_corrected   <= 5'(codeword_fixed[codeword_served]);
          codeword_served = codeword_served + 1;
        end
      end
    end
  end

  // Stream sink with random back-pressure
  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tready <= 1'b0;
    end else begin
      if (m_axis_tvalid && m_axis_tready && word_count < MAX_WORDS) begin
        word_seen[word_count] = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        word_count = word_count + 1;
      end
      m_axis_tready <= ($urandom_range(99) < tready_percent);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic pulse_cycle();
    @(posedge clk);
    bootstrap_found <= 1'b0;
    fields_valid    <= 1'b0;
    cmd_redecode    <= 1'b0;
  endtask

  initial begin
    int    handle;
    string line;
    string word;
    string path;
    string case_name;
    int    a;
    int    b;
    int    c;
    int    d;
    int    e;
    int    f;
    int    g;
    int    words_expected;
    int    cases;
    int    waited;
    int    value;
    int    event_want [8];
    bit    finished;

    errors           = 0;
    cases            = 0;
    rst_n            = 1'b0;
    cfg_frame_enable = 1'b1;
    cmd_redecode     = 1'b0;
    bootstrap_found  = 1'b0;
    fields_valid     = 1'b0;
    tready_percent   = 100;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/l1c/l1c_cases.txt";
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    finished = 0;
    while (!finished && $fgets(line, handle) != 0) begin
      word = "";
      if (line.len() >= 2 && line[0] != "#") begin
        void'($sscanf(line, "%s", word));
      end
      if (word == "case") begin
        void'($sscanf(line, "case %s", case_name));
        rst_n <= 1'b0;
        repeat (3) pulse_cycle();
        ldpc_expected   = 0;
        ldpc_seen       = 0;
        capture_expected = 0;
        capture_seen     = 0;
        peq_expected    = 0;
        peq_seen        = 0;
        fft_expected    = 0;
        fft_seen        = 0;
        codeword_count  = 0;
        codeword_served = 0;
        beat_total      = 0;
        word_count      = 0;
        words_expected  = 0;
        for (int n = 0; n < 8; n++) begin
          event_count[n] = 0;
        end
        rst_n <= 1'b1;
        pulse_cycle();
        cases++;
      end else if (word == "enable") begin
        void'($sscanf(line, "enable %d", a));
        cfg_frame_enable <= 1'(a);
        pulse_cycle();
      end else if (word == "tready") begin
        void'($sscanf(line, "tready %d", tready_percent));
      end else if (word == "expect_ldpc") begin
        d = 0;
        void'($sscanf(line, "expect_ldpc %d %d %d %d", a, b, c, d));
        ldpc_want[ldpc_expected][0] = a;
        ldpc_want[ldpc_expected][1] = b;
        ldpc_want[ldpc_expected][2] = c;
        ldpc_want[ldpc_expected][3] = d;
        ldpc_expected++;
      end else if (word == "expect_capture") begin
        void'($sscanf(line, "expect_capture %d", a));
        capture_want[capture_expected] = a;
        capture_expected++;
      end else if (word == "expect_peq") begin
        void'($sscanf(line, "expect_peq %d %d %d %d %d %d %d", a, b, c, d, e, f, g));
        peq_want[peq_expected][0] = a;
        peq_want[peq_expected][1] = b;
        peq_want[peq_expected][2] = c;
        peq_want[peq_expected][3] = d;
        peq_want[peq_expected][4] = e;
        peq_want[peq_expected][5] = f;
        peq_want[peq_expected][6] = g;
        peq_expected++;
      end else if (word == "expect_fft") begin
        void'($sscanf(line, "expect_fft %d", a));
        fft_want[fft_expected] = a;
        fft_expected++;
      end else if (word == "codeword") begin
        e = 0;
        void'($sscanf(line, "codeword %d %d %d %d %d", a, b, c, d, e));
        codeword_ok[codeword_count]         = a;
        codeword_undecided[codeword_count]  = e;
        codeword_fixed[codeword_count]      = b;
        codeword_iterations[codeword_count] = c;
        codeword_beats[codeword_count]      = d;
        codeword_first[codeword_count]      = beat_total;
        codeword_count++;
      end else if (word == "beat") begin
        void'($sscanf(line, "beat %h %h %d %d", a, b, c, d));
        beat_value[beat_total] = {1'(d), 1'(c), 8'(b), 8'(a)};
        beat_total++;
      end else if (word == "bootstrap") begin
        void'($sscanf(line, "bootstrap %d %d", a, b));
        bootstrap_found <= 1'b1;
        tim_sample      <= 24'(a);
        tim_metric      <= 8'(b);
        pulse_cycle();
      end else if (word == "fields") begin
        void'($sscanf(line, "fields %h", value));
        repeat (20) pulse_cycle();
        fields_valid <= 1'b1;
        fields       <= 32'(value);
        pulse_cycle();
      end else if (word == "gap") begin
        void'($sscanf(line, "gap %d", a));
        repeat (a) pulse_cycle();
      end else if (word == "bootstrap_at_event") begin
        // A bootstrap c cycles after event a has been counted b times
        void'($sscanf(line, "bootstrap_at_event %d %d %d", a, b, c));
        waited = 0;
        while (event_count[a] < b && waited < 400000) begin
          pulse_cycle();
          waited++;
        end
        repeat (c) pulse_cycle();
        bootstrap_found <= 1'b1;
        pulse_cycle();
      end else if (word == "redecode") begin
        cmd_redecode <= 1'b1;
        pulse_cycle();
      end else if (word == "wait_idle") begin
        repeat (2) pulse_cycle();
        waited = 0;
        while ((frame_busy || m_axis_tvalid) && waited < 400000) begin
          pulse_cycle();
          waited++;
        end
        repeat (10) pulse_cycle();
        if (frame_busy) begin
          $display("FAIL %s: frame control still busy", case_name);
          errors++;
        end
      end else if (word == "expect_word") begin
        void'($sscanf(line, "expect_word %h %d %d", value, a, b));
        if (words_expected >= word_count ||
            word_seen[words_expected] !== {3'(b), 1'(a), 32'(value)}) begin
          if (errors < 30) begin
            $display("FAIL %s word %0d: %h, expected %h", case_name, words_expected,
                     word_seen[words_expected], {3'(b), 1'(a), 32'(value)});
          end
          errors++;
        end
        words_expected++;
      end else if (word == "expect_events") begin
        void'($sscanf(line, "expect_events %d %d %d %d %d %d %d %d", event_want[0], event_want[1],
                      event_want[2], event_want[3], event_want[4], event_want[5], event_want[6],
                      event_want[7]));
        for (int n = 0; n < 8; n++) begin
          if (event_count[n] != event_want[n]) begin
            $display("FAIL %s: event %0d seen %0d times, expected %0d", case_name, n, event_count[n],
                     event_want[n]);
            errors++;
          end
        end
        if (word_count != words_expected) begin
          $display("FAIL %s: %0d stream words, expected %0d", case_name, word_count, words_expected);
          errors++;
        end
        if (ldpc_seen != ldpc_expected || peq_seen != peq_expected || fft_seen != fft_expected) begin
          $display("FAIL %s: starts %0d/%0d decoder, %0d/%0d equalizer, %0d/%0d requests", case_name,
                   ldpc_seen, ldpc_expected, peq_seen, peq_expected, fft_seen, fft_expected);
          errors++;
        end
        if (capture_seen != capture_expected) begin
          $display("FAIL %s: %0d parity captures, expected %0d", case_name, capture_seen, capture_expected);
          errors++;
        end
      end else if (word == "finish") begin
        finished = 1;
      end
    end
    $fclose(handle);

    if (errors == 0) begin
      $display("PASS l1c_tb: %0d cases", cases);
    end else begin
      $display("FAIL l1c_tb: %0d errors in %0d cases", errors, cases);
    end
    $finish;
  end

endmodule
