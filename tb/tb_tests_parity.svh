// ============================================================================
// tb_tests_parity.svh: additional-parity frame runs of the final revision
// ============================================================================

// frames.hex of a chain case holds one line per frame: bits 31:16 the sample of the case's
// stream that completes the detection, bit 15 set for a core reset ahead of the frame's
// bootstrap, bits 7:0 the fft_req pulses that the frame's L1-Detail segments and its
// parity capture ask for.
localparam int FRAME_CAPACITY = 16;

logic [31:0] frame_memory [FRAME_CAPACITY];

task automatic load_frames(input string name);
  for (int k = 0; k < FRAME_CAPACITY; k++) frame_memory[k] = 'x;
  $readmemh({"tests/cases/frame/", name, "/frames.hex"}, frame_memory);
  if (case_variants > FRAME_CAPACITY || $isunknown(frame_memory[case_variants - 1])) begin
    fail($sformatf("case %s has no frame list for its %0d frames", name, case_variants));
  end
endtask

// Index of the first stream word of a frame
function automatic int frame_first_word(input int frame);
  int first = 0;
  for (int k = 0; k < frame; k++) begin
    first += variant_words(k);
  end
  return first;
endfunction

// Expected records of a type from the given stream word on
function automatic int records_from(input int first_word, input logic [1:0] kind, input bit failed);
  int count = 0;
  for (int k = first_word; k < record_word_total; k++) begin
    if (record_memory[k][32] && record_memory[k][34:33] == kind && record_memory[k][35] == failed) begin
      count++;
    end
  end
  return count;
endfunction

// ============================================================================
// Run: parity
// ============================================================================

// Samples sent ahead of a frame's detection stop this many samples short of it. The case
// gives the confirming sample exactly, so a small margin is enough.
localparam int EARLY_SAMPLE_MARGIN = 16;

// Sends the case's samples from sample 0 up to shortly before the detection, with the
// detector turned off and on first. The detector holds for 9,216 samples after a
// bootstrap, longer than a case's samples last.
task automatic send_early_samples(input logic [15:0] confirm_sample);
  write_entry(REG_CONTROL, CONTROL_FRAMES);
  write_entry(REG_CONTROL, CONTROL_DETECT | CONTROL_FRAMES);
  clk_drive(8);
  samples_sent    = 0;
  samples_due     = 0;
  samples_enabled = 1'b1;
  while (samples_sent < int'(confirm_sample) - EARLY_SAMPLE_MARGIN && rst_n) begin
    clk_drive();
  end
  samples_enabled = 1'b0;
endtask

// Five frames, each from its own bootstrap, whose parity is carried in the frame before:
// 4-bit parity combined into a segment that fails without it, an announced count above
// the store that keeps 8,560 2-bit codes, a frame without parity followed by a decode
// that asks for a share, and a core reset after a capture. Each bootstrap comes from the
// case's samples sent again from sample 0, and is reported at the case's sample index
// plus the samples taken since reset. The samples of the next frame go out while a
// frame is decoded and stop short of the detection until that frame is idle, because a
// bootstrap during a frame ends the store's capture.
task automatic test_parity();
  int          words_before  = 0;
  int          reset_frame   = 0;
  logic [23:0] sample_offset = '0;
  logic [15:0] confirm_sample;
  logic [31:0] ldpc;
  int          boot_words;

  start_frame_case("parity");
  load_frames("parity");

  // Samples are offered on every cycle, so the detector's slot of 12 cycles sets the rate.
  // Every bootstrap of the run is detected from sample 0 of the case.
  sample_rate_msps = 1.0e3 / period_ns;
  confirm_sample = frame_memory[0][31:16];
  ready_pattern  = 1;
  ready_percent  = 90;

  for (int frame = 0; frame < case_variants; frame++) begin
    int     words     = variant_words(frame);
    int     requested = fft_requests;
    int     reports   = timing_reports;
    longint started   = clk_cycle;
    string  what      = $sformatf("parity, frame %0d", frame + 1);

    // Bootstrap
    if (frame > 0) begin
      fft_variant = frame;
      if (frame_memory[frame][15]) begin
        pulse_core_reset();
        shadow_reset(1'b1, 1'b0);
        reset_frame = frame;
        note($sformatf("core reset ahead of frame %0d", frame + 1));
        clk_drive(16);
        sample_offset   = 24'(samples_accepted);
        samples_sent    = 0;
        samples_due     = 0;
      end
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

    // Samples of the next frame, unless a reset comes first
    if (frame + 1 < case_variants && !frame_memory[frame + 1][15]) begin
      sample_offset = 24'(samples_accepted);
      send_early_samples(confirm_sample);
    end

    wait_for_words(words_before + words, 150_000, what);
    wait_frame_idle(what);

    // The capture of the next frame's parity follows the last segment's trailer
    check_count++;
    if (fft_requests - requested != int'(frame_memory[frame][7:0])) begin
      fail($sformatf("%s: %0d fft_req pulses for the L1-Detail segments and the parity capture, %0d expected",
                     what, fft_requests - requested, frame_memory[frame][7:0]));
    end
    words_before += words;
  end
  clk_drive(200);

  // Records of every frame, counters of the frames since the reset
  check_records("parity");
  boot_words = frame_first_word(reset_frame);
  expect_entry(REG_STATUS,        32'h0,                                             "parity");
  expect_entry(REG_BOOTSTRAPS,    32'(bootstraps_counted),                           "parity");
  expect_entry(REG_BOOTSTRAPS,    32'(case_variants - reset_frame),                  "parity");
  expect_entry(REG_DROPPED,       32'h0,                                             "parity");
  expect_entry(REG_BASIC_GOOD,    32'(records_from(boot_words, 2'd1, 1'b0)),         "parity");
  expect_entry(REG_BASIC_FAILED,  32'(records_from(boot_words, 2'd1, 1'b1)),         "parity");
  expect_entry(REG_DETAIL_GOOD,   32'(records_from(boot_words, 2'd2, 1'b0)),         "parity");
  expect_entry(REG_DETAIL_FAILED, 32'(records_from(boot_words, 2'd2, 1'b1)),         "parity");
  expect_entry(REG_BOOT_FIELDS,   case_fields,                                       "parity");
  expect_entry(REG_BOOT_TIMING,   {case_tim_metric, case_tim_sample + sample_offset}, "parity");
  read_register(REG_LDPC, ldpc);
  check_count++;
  if (ldpc[5:0] !== expected_last_iterations()) begin
    fail($sformatf("parity: LDPC register 0x%08h, last iterations %0d expected", ldpc, expected_last_iterations()));
  end
  note($sformatf("parity: %0d frames, %0d stream words, %0d cells, %0d fft_req", case_variants, stream_words,
                 cells_sent, fft_requests));
endtask
