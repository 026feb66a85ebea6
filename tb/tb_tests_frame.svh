// ============================================================================
// tb_tests_frame.svh: frame runs from samples and cells to records
// ============================================================================

localparam int DECODER_LANES = 40;

// ============================================================================
// Frame steps
// ============================================================================

// Configures the block for the case and starts the sample stream from sample 0
task automatic start_frame_case(input string name);
  load_case(name);
  power_on_reset(1'($urandom_range(1, 0)));
  shadow_reset(1'b1, 1'b1);
  frame_counters_idle = 1'b0;
  write_entry(REG_THRESHOLD, {16'h0, case_threshold});
  write_entry(REG_ITERATIONS, {26'h0, case_max_iterations});
  write_entry(REG_CONTROL, CONTROL_DETECT | CONTROL_FRAMES);
  fft_variant     = 0;
  fft_engine_on   = 1'b1;
  samples_sent    = 0;
  samples_due     = 0;
  samples_enabled = 1'b1;
endtask

// Waits until the stream has carried the expected number of words, or fails after the
// given number of clk cycles without a new word
task automatic wait_for_words(input int words, input int quiet_limit, input string what);
  int     last_count = stream_words;
  longint last_cycle = clk_cycle;
  while (stream_words < words) begin
    clk_drive(64);
    if (stream_words != last_count) begin
      last_count = stream_words;
      last_cycle = clk_cycle;
    end else if (clk_cycle - last_cycle > quiet_limit) begin
      fail($sformatf("%s: stream stopped at %0d of %0d words", what, stream_words, words));
      return;
    end
  end
endtask

// Waits until STATUS shows no frame in work
task automatic wait_frame_idle(input string what);
  axil_result_t result;
  for (int poll = 0; poll < 2000; poll++) begin
    axil_read(REG_STATUS, result);
    if (result.completed && result.response === RESP_OKAY && result.data[0] == 1'b0) begin
      return;
    end
    axil_drive(16);
  end
  fail($sformatf("%s: frame still in work", what));
endtask

// Number of expected records of a type, good or failed
function automatic int expected_records(input logic [1:0] kind, input bit failed);
  int count = 0;
  for (int k = 0; k < record_word_total; k++) begin
    if (record_memory[k][32] && record_memory[k][34:33] == kind && record_memory[k][35] == failed) begin
      count++;
    end
  end
  return count;
endfunction

// Iterations of the last decoded codeword, from the last trailer of the case
function automatic logic [5:0] expected_last_iterations();
  for (int k = record_word_total - 1; k >= 0; k--) begin
    if (record_memory[k][32] && record_memory[k][34:33] != 2'd0) begin
      return record_memory[k][5:0];
    end
  end
  return 6'd0;
endfunction

task automatic expect_entry(input logic [7:0] address, input logic [31:0] value, input string what);
  expect_register(address, value, 32'hFFFF_FFFF, what);
endtask

// Checks the records, the timing report and the registers after the case's frames
task automatic check_frame_results(input string what, input int frames, input int dropped);
  logic [31:0] ldpc;
  check_records(what);
  check_count++;
  if (timing_reports != 1) begin
    fail($sformatf("%s: %0d bootstrap reports, 1 expected", what, timing_reports));
  end else if (timing_sample !== case_tim_sample || timing_metric !== case_tim_metric) begin
    fail($sformatf("%s: bootstrap at sample %0d metric %0d, expected sample %0d metric %0d", what,
                   timing_sample, timing_metric, case_tim_sample, case_tim_metric));
  end

  expect_entry(REG_STATUS,        32'h0,                                 what);
  expect_entry(REG_BOOTSTRAPS,    32'(timing_reports),                   what);
  expect_entry(REG_DROPPED,       32'(dropped),                          what);
  expect_entry(REG_BASIC_GOOD,    32'(expected_records(2'd1, 1'b0)),     what);
  expect_entry(REG_BASIC_FAILED,  32'(expected_records(2'd1, 1'b1)),     what);
  expect_entry(REG_DETAIL_GOOD,   32'(expected_records(2'd2, 1'b0)),     what);
  expect_entry(REG_DETAIL_FAILED, 32'(expected_records(2'd2, 1'b1)),     what);
  expect_entry(REG_BOOT_FIELDS,   case_fields,                           what);
  expect_entry(REG_BOOT_TIMING,   {case_tim_metric, case_tim_sample},    what);
  expect_register(REG_EVENTS, {24'h0, 2'b00, expected_records(2'd2, 1'b1) > 0, expected_records(2'd2, 1'b0) > 0,
                               expected_records(2'd1, 1'b1) > 0, expected_records(2'd1, 1'b0) > 0,
                               dropped > 0, 1'b1}, 32'hFFFF_FFFF, what);
  read_register(REG_LDPC, ldpc);
  check_count++;
  if (ldpc[5:0] !== expected_last_iterations() || ldpc[15:6] !== 10'h0) begin
    fail($sformatf("%s: LDPC register 0x%08h, last iterations %0d expected", what, ldpc,
                   expected_last_iterations()));
  end
  if (ldpc[31:16] == 16'h0) begin
    fail($sformatf("%s: LDPC register holds no iteration length", what));
  end
  note($sformatf("%s: %0d frames, %0d stream words, %0d samples (%0d stalled cycles), %0d cells, %0d fft_req",
                 what, frames, stream_words, samples_sent, sample_stall_cycles, cells_sent, fft_requests));
endtask

// Runs every variant of the loaded case: the first from the bootstrap, the others by the
// decode command once the previous frame is idle
task automatic run_variants(input string what);
  int words_before = 0;
  for (int variant = 0; variant < case_variants; variant++) begin
    int words = variant_words(variant);
    if (variant > 0) begin
      wait_frame_idle(what);
      fft_variant = variant;
      write_entry(REG_COMMAND, COMMAND_DECODE_AGAIN);
    end
    wait_for_words(words_before + words, 150_000, $sformatf("%s, decode %0d", what, variant + 1));
    words_before += words;
    samples_enabled = 1'b0;
  end
  wait_frame_idle(what);
  clk_drive(200);
endtask

// Stream words of one decode: from its bootstrap record to the next one
function automatic int variant_words(input int variant);
  int seen  = -1;
  int count = 0;
  for (int k = 0; k < record_word_total; k++) begin
    if (record_memory[k][34:33] == 2'd0 && (k == 0 || record_memory[k - 1][32])) begin
      seen++;
    end
    if (seen == variant) begin
      count++;
    end
  end
  return count;
endfunction

// ============================================================================
// Run: workload
// ============================================================================

// One frame at the sample and cell rates of the ports: an L1-Basic codeword and one
// unshortened 6/15 L1-Detail segment (K_sig 6,312). The final revision then plays two
// frames that combine a full parity store at 3/15. The longest iteration is the largest
// LDPC[31:16] of the frames.
task automatic test_workload();
  int longest = 0;
  start_frame_case("workload");
  ready_pattern = 0;
  run_variants("workload");
  check_frame_results("workload", 1, 0);
  check_iteration_cycles("workload", longest);
`ifdef TAKIN_FINAL
  play_full_store(longest);
`endif
  $display("FIGURE iteration_cycles %0d", longest);
  $display("FIGURE decoder_lanes %0d", DECODER_LANES);
endtask

// ============================================================================
// Run: decode
// ============================================================================

// L1-Basic in FEC mode 1 and L1-Detail at the shortening and puncturing limits of modes 1
// to 3, with channel noise, decoded four times through the decode command
task automatic test_decode();
  start_frame_case("decode");
  ready_pattern = 1;
  ready_percent = 80;
  run_variants("decode");
  check_frame_results("decode", case_variants, 0);
endtask

// ============================================================================
// Run: corner
// ============================================================================

// A 32K preamble with Dx 3, which the equalizer stores at decimation 3. The first decode
// ends in a failed L1-Detail segment of mode 3, whose payload follows every rounding of the
// same-word pairs; the second needs seven BCH corrections in L1-Basic and decodes mode 1
// with its kept parity ending four rows into a layer.
task automatic test_corner();
  start_frame_case("corner");
  ready_pattern = 1;
  ready_percent = 90;
  run_variants("corner");
  check_frame_results("corner", case_variants, 0);
endtask

// ============================================================================
// Run: back-pressure
// ============================================================================

// The workload frame with m_axis_tready held low for long stretches: every word arrives
// once and in order, and the stream stays stable while held.
task automatic test_backpressure();
  start_frame_case("workload");
  ready_pattern = 2;
  run_variants("backpressure");
  check_frame_results("backpressure", 1, 0);
  note($sformatf("backpressure: %0d cycles with a word held", stream_stall_cycles));
  check_count++;
  if (stream_stall_cycles < 1000) begin
    fail("back-pressure run held the stream for fewer than 1,000 cycles");
  end
endtask
