// ============================================================================
// tb_tests_ldpc.svh: L1 bit order and LDPC iteration length runs
// ============================================================================

// One iteration at 40 lanes in every mode and amount of parity
localparam int ITERATION_CYCLE_LIMIT = 1400;

// Reads LDPC[31:16] after a frame, checks it against the limit and keeps the largest
task automatic check_iteration_cycles(input string what, inout int longest);
  logic [31:0] ldpc;
  read_register(REG_LDPC, ldpc);
  check_count++;
  note($sformatf("%s: longest iteration %0d cycles", what, ldpc[31:16]));
  if (int'(ldpc[31:16]) > ITERATION_CYCLE_LIMIT) begin
    fail($sformatf("%s: LDPC[31:16] is %0d cycles, more than %0d", what, ldpc[31:16], ITERATION_CYCLE_LIMIT));
  end
  if (int'(ldpc[31:16]) > longest) begin
    longest = int'(ldpc[31:16]);
  end
endtask

// Forgets the words, reports and requests of the case before, so that the next case starts
// its checks from the power-on reset that start_frame_case gives
task automatic restart_frame_case(input string name);
  samples_enabled = 1'b0;
  clk_drive(16);
  received_words.delete();
  stream_words   = 0;
  stream_records = 0;
  timing_reports = 0;
  fft_requests   = 0;
  cells_sent     = 0;
  start_frame_case(name);
endtask

// ============================================================================
// Run: interleave
// ============================================================================

// Trailer of the first L1-Basic record in a list of stream words
function automatic logic [35:0] basic_trailer(input logic [35:0] words [$]);
  foreach (words[k]) begin
    if (words[k][32] && words[k][34:33] == 2'd1) begin
      return words[k];
    end
  end
  return 'x;
endfunction

// A clean frame for each QPSK L1-Basic mode, each with an L1-Detail segment of the same
// mode, on a flat channel without noise. Cell r of every codeword carries FEC bits r and
// R + r. A case whose words differ is reported in one line with its L1-Basic trailer, so
// that every mode is reported before the run's error limit.
task automatic test_interleave();
  for (int mode = 1; mode <= 3; mode++) begin
    string       what = $sformatf("interleave, L1-Basic mode %0d", mode);
    logic [35:0] expected [$];
    int          differ = 0;

    restart_frame_case($sformatf("interleave_%0d", mode));
    sample_rate_msps = 1.0e3 / period_ns;
    ready_pattern    = 0;
    wait_for_words(record_word_total, 150_000, what);
    samples_enabled = 1'b0;
    wait_frame_idle(what);
    clk_drive(200);

    for (int k = 0; k < record_word_total; k++) begin
      expected.push_back(record_memory[k]);
      if (k >= received_words.size() || received_words[k] !== record_memory[k]) begin
        differ++;
      end
    end
    check_count++;
    if (differ > 0 || received_words.size() != record_word_total) begin
      fail($sformatf("%s: L1-Basic trailer %09h, expected %09h; %0d of %0d stream words differ or are missing, %0d received",
                     what, basic_trailer(received_words), basic_trailer(expected), differ, record_word_total,
                     received_words.size()));
      continue;
    end
    check_frame_results(what, 1, 0);
  end
endtask

`ifdef TAKIN_FINAL

// ============================================================================
// Full store combined at 3/15
// ============================================================================

// Frame 1 captures 10,164 values for an L1-Detail segment of mode 2 with K_sig 3,072
// (5,082 cells), of which the store keeps 8,560. After a clear of the statistics, frame 2
// combines them into the same segment, the largest 3/15 iteration that parity can reach.
// LDPC[31:16] is read after each frame. The samples of frame 2 go out while frame 1 is
// decoded and stop short of its detection, as in the parity run.
task automatic play_full_store(inout int longest);
  int          words_before  = 0;
  logic [23:0] sample_offset = '0;
  logic [15:0] confirm_sample;
  logic [31:0] ldpc;

  restart_frame_case("full_store");
  load_frames("full_store");
  sample_rate_msps = 1.0e3 / period_ns;
  confirm_sample   = frame_memory[0][31:16];
  ready_pattern    = 0;

  for (int frame = 0; frame < case_variants; frame++) begin
    int     words     = variant_words(frame);
    int     requested = fft_requests;
    int     reports   = timing_reports;
    longint started   = clk_cycle;
    string  what      = $sformatf("full store, frame %0d", frame + 1);

    // Bootstrap
    if (frame > 0) begin
      fft_variant     = frame;
      samples_enabled = 1'b1;
    end
    record_memory[words_before + 2][23:0] = case_tim_sample + sample_offset;
    while (timing_reports == reports && clk_cycle - started < 150_000) begin
      clk_drive(16);
    end
    samples_enabled = 1'b0;
    check_count++;
    if (timing_reports == reports) begin
      fail($sformatf("%s: no bootstrap reported", what));
    end

    if (frame + 1 < case_variants) begin
      sample_offset = 24'(samples_accepted);
      send_early_samples(confirm_sample);
    end

    wait_for_words(words_before + words, 150_000, what);
    wait_frame_idle(what);
    check_count++;
    if (fft_requests - requested != int'(frame_memory[frame][7:0])) begin
      fail($sformatf("%s: %0d fft_req pulses for the L1-Detail segment and the parity capture, %0d expected",
                     what, fft_requests - requested, frame_memory[frame][7:0]));
    end
    check_iteration_cycles(what, longest);
    if (frame + 1 < case_variants) begin
      write_entry(REG_COMMAND, COMMAND_CLEAR_STATISTICS);
    end
    words_before += words;
  end
  clk_drive(200);

  // Records and counters of both frames
  check_records("full store");
  expect_entry(REG_STATUS,        32'h0,                                              "full store");
  expect_entry(REG_BOOTSTRAPS,    32'(case_variants),                                 "full store");
  expect_entry(REG_DROPPED,       32'h0,                                              "full store");
  expect_entry(REG_BASIC_GOOD,    32'(records_from(0, 2'd1, 1'b0)),                   "full store");
  expect_entry(REG_BASIC_FAILED,  32'(records_from(0, 2'd1, 1'b1)),                   "full store");
  expect_entry(REG_DETAIL_GOOD,   32'(records_from(0, 2'd2, 1'b0)),                   "full store");
  expect_entry(REG_DETAIL_FAILED, 32'(records_from(0, 2'd2, 1'b1)),                   "full store");
  expect_entry(REG_BOOT_FIELDS,   case_fields,                                        "full store");
  expect_entry(REG_BOOT_TIMING,   {case_tim_metric, case_tim_sample + sample_offset}, "full store");
  read_register(REG_LDPC, ldpc);
  check_count++;
  if (ldpc[5:0] !== expected_last_iterations()) begin
    fail($sformatf("full store: LDPC register 0x%08h, last iterations %0d expected", ldpc,
                   expected_last_iterations()));
  end
  note($sformatf("full store: %0d frames, %0d stream words, %0d cells, %0d fft_req", case_variants, stream_words,
                 cells_sent, fft_requests));
endtask

`endif
