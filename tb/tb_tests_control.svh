// ============================================================================
// tb_tests_control.svh: frame control, signaling and command runs
// ============================================================================

// ============================================================================
// COMMAND writes without a command
// ============================================================================

// A COMMAND write whose strobed bits ask for no command is answered with OKAY and changes
// nothing. A write left without a response locks the slave, so it is reset to go on.
task automatic check_empty_commands();
  logic [31:0]  data   [3] = '{32'h0000_0008, 32'h0000_0000, 32'h0000_0001};
  logic [3:0]   strobe [3] = '{4'hF, 4'hF, 4'h2};
  axil_result_t result;
  for (int k = 0; k < 3; k++) begin
    string what = $sformatf("COMMAND write of 0x%08h with strobe 0x%h", data[k], strobe[k]);
    axil_write(REG_COMMAND, data[k], strobe[k], result);
    check_count++;
    if (!result.completed) begin
      fail($sformatf("%s asks for no command and got no response", what));
      pulse_axil_reset();
      axil_drive(AXIL_RESET_RESUME_EDGES);
      settle_after_reset(1'b0, 1'b1);
    end else if (result.response !== RESP_OKAY) begin
      fail($sformatf("%s: response %0d, expected OKAY", what, result.response));
    end
    axil_drive(6);
    check_all_registers({"after a ", what});
  end
endtask

// ============================================================================
// Control case
// ============================================================================

// The control case has three variants: 0 carries additional parity (mode 2) for variant 1,
// whose preamble is never sent, and 2 has no parity mode. Variants 0 and 2 have the same
// L1-Basic and L1-Detail sizes, so their segments ask for the same symbols.
localparam int CONTROL_VARIANTS   = 3;
localparam int CONTROL_MARGIN     = 16;
localparam int FRAME_END_CYCLES   = 20_000;
localparam int SIGNALING_CYCLES   = 14_000;
localparam int OVERRUN_LEAD       = 800;

logic [31:0] control_frames [CONTROL_VARIANTS];
logic [15:0] control_confirm;
int          replay_offset = 0;
int          frame_number  = 0;
int          counted_from  = 0;
logic [35:0] expected_words [$];

task automatic start_control_case(input int variant);
  start_frame_case("control");
  for (int k = 0; k < CONTROL_VARIANTS; k++) control_frames[k] = 'x;
  $readmemh("tests/cases/frame/control/frames.hex", control_frames);
  if ($isunknown(control_frames[CONTROL_VARIANTS - 1])) begin
    fail("case control has no frame list");
  end
  control_confirm  = control_frames[0][31:16];
  fft_variant      = variant;
  sample_rate_msps = 1.0e3 / period_ns;
  replay_offset    = 0;
  frame_number     = 0;
  counted_from     = 0;
  ready_pattern    = 0;
endtask

function automatic int variant_first_word(input int variant);
  int first = 0;
  for (int k = 0; k < variant; k++) begin
    first += variant_words(k);
  end
  return first;
endfunction

// fft_req pulses of one L1-Detail segment of variant 0 or 2, without a capture
function automatic int segment_requests();
  return int'(control_frames[2][7:0]);
endfunction

// ============================================================================
// Bootstraps
// ============================================================================

// Offers the case's samples again from sample 0, with the detector turned off and on first,
// and stops a few samples short of the detection.
task automatic replay_samples();
  write_entry(REG_CONTROL, shadow[REG_CONTROL] & ~CONTROL_DETECT);
  write_entry(REG_CONTROL, shadow[REG_CONTROL] | CONTROL_DETECT);
  clk_drive(8);
  replay_offset   = samples_accepted;
  samples_sent    = 0;
  samples_due     = 0;
  samples_enabled = 1'b1;
  while (samples_sent < int'(control_confirm) - CONTROL_MARGIN && rst_n) begin
    clk_drive();
  end
  samples_enabled = 1'b0;
endtask

// Sends the rest of the samples until the bootstrap is reported, at the case's sample
// index counted on from the samples taken before the replay
task automatic release_bootstrap(input string what, output logic [23:0] sample);
  int     reports = timing_reports;
  longint started = clk_cycle;
  sample = 24'(replay_offset + int'(case_tim_sample));
  samples_enabled = 1'b1;
  while (timing_reports == reports && clk_cycle - started < 80_000) begin
    clk_drive(16);
  end
  samples_enabled = 1'b0;
  check_count++;
  if (timing_reports == reports) begin
    fail($sformatf("%s: no bootstrap reported", what));
  end else if (timing_sample !== sample) begin
    fail($sformatf("%s: bootstrap reported at sample %0d, expected %0d", what, timing_sample, sample));
  end
endtask

// Waits until the FFT engine has sent every queued symbol and no request has followed for
// the given cycles
task automatic await_engine_idle(input int extra_cycles);
  int queued;
  do begin
    while (symbols_sent != symbols_queued || fft_valid) begin
      clk_drive(64);
    end
    queued = symbols_queued;
    clk_drive(extra_cycles);
  end while (symbols_queued != queued);
endtask

// ============================================================================
// Frame ends and records
// ============================================================================

task automatic await_frame_end(input int limit, output bit ended);
  axil_result_t result;
  longint       started = clk_cycle;
  ended = 1'b0;
  while (!ended && clk_cycle - started < limit) begin
    axil_read(REG_STATUS, result);
    ended = result.completed && result.response === RESP_OKAY && result.data[0] === 1'b0;
    if (!ended) begin
      clk_drive(256);
    end
  end
endtask

// A frame that does not end holds the block until a core reset, which the run then gives
// to reach its next scenario. Frame numbers and counters start again after it.
task automatic end_hung_frame(input string what);
  note($sformatf("%s: core reset to end the frame", what));
  pulse_core_reset();
  shadow_reset(1'b1, 1'b0);
  clk_drive(16);
  frame_number = 0;
  counted_from = received_words.size();
endtask

// Appends the model's words of one variant, under the given frame number and with the
// bootstrap at the given sample
function automatic void expect_variant(input int variant, input int number, input logic [23:0] sample);
  int first = variant_first_word(variant);
  for (int k = 0; k < variant_words(variant); k++) begin
    logic [35:0] word = record_memory[first + k];
    if (k == 0 || record_memory[first + k - 1][32]) begin
      word[27:24] = 4'(number);
    end
    if (k == 2) begin
      word[23:0] = sample;
    end
    expected_words.push_back(word);
  end
endfunction

// Index of the last record's header in expected_words
function automatic int last_record_start();
  int index = expected_words.size() - 1;
  while (index > 0 && !expected_words[index - 1][32]) begin
    index--;
  end
  return index;
endfunction

// Compares the stream words from first on with expected_words, then empties it
task automatic check_expected_words(input int first, input string what);
  int received   = received_words.size() - first;
  int mismatches = 0;
  check_count++;
  if (received != expected_words.size()) begin
    fail($sformatf("%s: %0d stream words, %0d expected", what, received, expected_words.size()));
  end
  for (int k = 0; k < expected_words.size() && k < received; k++) begin
    if (received_words[first + k] !== expected_words[k]) begin
      mismatches++;
      if (mismatches <= 6 || k == expected_words.size() - 1) begin
        fail($sformatf("%s: stream word %0d is %09h (failed, type, last, data), expected %09h", what, k,
                       received_words[first + k], expected_words[k]));
      end
    end
  end
  if (mismatches > 6) begin
    fail($sformatf("%s: %0d stream words differ in all", what, mismatches));
  end
  expected_words.delete();
endtask

function automatic int trailers_since(input logic [1:0] kind, input bit failed);
  int count = 0;
  for (int k = counted_from; k < received_words.size(); k++) begin
    if (received_words[k][32] && received_words[k][34:33] == kind && received_words[k][35] == failed) begin
      count++;
    end
  end
  return count;
endfunction

// Counters since the last core reset against the records received since then
task automatic check_frame_counters(input int dropped, input string what);
  expect_entry(REG_STATUS,        32'h0,                                what);
  expect_entry(REG_BOOTSTRAPS,    32'(bootstraps_counted),              what);
  expect_entry(REG_DROPPED,       32'(dropped),                         what);
  expect_entry(REG_BASIC_GOOD,    32'(trailers_since(2'd1, 1'b0)),      what);
  expect_entry(REG_BASIC_FAILED,  32'(trailers_since(2'd1, 1'b1)),      what);
  expect_entry(REG_DETAIL_GOOD,   32'(trailers_since(2'd2, 1'b0)),      what);
  expect_entry(REG_DETAIL_FAILED, 32'(trailers_since(2'd2, 1'b1)),      what);
endtask

// ============================================================================
// Run: signaling_failed
// ============================================================================

// Bootstraps without symbol 1 or 3, and one without any symbol, each followed by no
// preamble. Each gives a bootstrap record of confidence 0 with tuser[2] set and a frame that
// ends, so that the next bootstrap starts a frame. A complete frame decodes after them.
task automatic test_signaling_failed();
  int          missing [3] = '{1, 3, -1};
  logic [23:0] sample;
  start_control_case(2);

  for (int scenario = 0; scenario <= $size(missing); scenario++) begin
    int    first     = received_words.size();
    int    requested = fft_requests;
    bit    ended;
    string what;

    if (scenario == $size(missing)) begin
      what            = "signaling_failed, complete frame";
      fft_boot_mask   = 4'hF;
      fft_boot_preamble = 1'b1;
    end else begin
      what            = missing[scenario] < 0 ? "signaling_failed, no bootstrap symbol" :
                        $sformatf("signaling_failed, bootstrap symbol %0d missing", missing[scenario]);
      fft_boot_mask   = missing[scenario] < 0 ? 4'h0 : 4'hF & ~(4'h1 << missing[scenario]);
      fft_boot_preamble = 1'b0;
    end
    release_bootstrap(what, sample);
    frame_number++;

    // Complete frame
    if (scenario == $size(missing)) begin
      expect_variant(2, frame_number, sample);
      wait_for_words(first + expected_words.size(), 150_000, what);
      await_frame_end(FRAME_END_CYCLES, ended);
      check_count++;
      if (!ended) begin
        fail($sformatf("%s: frame still in work after its records", what));
      end
      check_expected_words(first, what);
      break;
    end

    // The next bootstrap's samples go out while the signaling decoder waits.
    replay_samples();
    expect_variant(2, frame_number, sample);
    wait_for_words(first + 3, 150_000, what);
    check_count++;
    if (received_words.size() >= first + 3) begin
      logic [35:0] fields = received_words[first + 1];
      if (received_words[first] !== {1'b1, expected_words[0][34:0]} || fields[35:32] !== 4'b1000 ||
          received_words[first + 2] !== {1'b1, expected_words[2][34:0]}) begin
        fail($sformatf("%s: bootstrap record %09h %09h %09h, expected header %09h and timing %09h, all with tuser[2] set",
                       what, received_words[first], fields, received_words[first + 2],
                       {1'b1, expected_words[0][34:0]}, {1'b1, expected_words[2][34:0]}));
      end
      if (fields[31:24] !== 8'h00) begin
        fail($sformatf("%s: fields 0x%08h give confidence %0d, expected 0 for a failed signaling decode",
                       what, fields[31:0], fields[31:24]));
      end
      expect_entry(REG_BOOT_FIELDS, fields[31:0], what);
    end
    expected_words.delete();

    await_frame_end(FRAME_END_CYCLES, ended);
    check_count++;
    if (!ended) begin
      fail($sformatf("%s: STATUS[0] still set %0d cycles after the bootstrap record (fields 0x%08h), so the next bootstrap would be dropped",
                     what, FRAME_END_CYCLES, received_words.size() > first + 1 ? received_words[first + 1][31:0] : 32'hx));
      end_hung_frame(what);
      replay_samples();
    end
    check_count++;
    if (fft_requests != requested) begin
      fail($sformatf("%s: %0d fft_req pulses after a failed signaling decode", what, fft_requests - requested));
    end
    if (received_words.size() != first + 3) begin
      fail($sformatf("%s: %0d stream words, only the bootstrap record expected", what, received_words.size() - first));
    end
  end

  check_frame_counters(0, "signaling_failed");
  expect_entry(REG_BOOT_FIELDS, case_fields, "signaling_failed");
  note($sformatf("signaling_failed: %0d bootstraps, %0d stream words, %0d cells", timing_reports, stream_words,
                 cells_sent));
endtask

// ============================================================================
// Run: held_overrun
// ============================================================================

// Frame 1 has the stream held from before its bootstrap record until its preamble has
// passed. It must end, and the next bootstrap starts frame 2. A bootstrap found while frame
// 2's L1-Detail range runs overruns that range, and frame 2 is then decoded again in full,
// L1-Basic first. The final revision does the same with a parity capture.
task automatic test_held_overrun();
  logic [23:0] sample;
  logic [23:0] frame_sample;
  int          first;
  int          requested;
  int          sent;
  int          detail_header;
  longint      started;
  bit          ended;
  string       what;

  // Stream held across the bootstrap record
  what = "held_overrun, frame 1 held";
  start_control_case(2);
  stream_held = 1'b1;
  first       = received_words.size();
  release_bootstrap(what, sample);
  frame_number++;
  await_engine_idle(4_000);
  check_count++;
  if (received_words.size() != first) begin
    fail($sformatf("%s: %0d words taken while the stream was held", what, received_words.size() - first));
  end
  stream_held = 1'b0;
  replay_samples();
  await_frame_end(FRAME_END_CYCLES, ended);
  check_count++;
  if (!ended) begin
    fail($sformatf("%s: frame still in work after the stream was released (%0d words, %0d fft_req)", what,
                   received_words.size() - first, fft_requests));
    end_hung_frame(what);
    replay_samples();
  end

  // L1-Basic is taken from the first send of symbol 8 whatever the stream does, so frame 1
  // gives every record of the model.
  expect_variant(2, 1, sample);
  check_expected_words(first, what);

  // Frame 2, whose L1-Detail range a bootstrap overruns. The next bootstrap's samples are
  // out about 13,000 cycles before the segment asks for its symbol.
  what  = "held_overrun, frame 2 overrun";
  first = received_words.size();
  release_bootstrap(what, frame_sample);
  frame_number++;
  requested = fft_requests;
  started   = clk_cycle;
  replay_samples();
  check_count++;
  if (fft_requests != requested) begin
    fail($sformatf("%s: the segment asked for its symbol before the next bootstrap's samples were out", what));
  end
  expect_variant(2, frame_number, frame_sample);
  detail_header = last_record_start();
  while (fft_requests == requested && clk_cycle - started < 150_000) begin
    clk_drive(16);
  end
  sent = symbols_sent;
  while (symbols_sent == sent && clk_cycle - started < 150_000) begin
    clk_drive();
  end
  clk_drive(OVERRUN_LEAD);
  release_bootstrap("held_overrun, bootstrap during the L1-Detail range", sample);
  wait_for_words(first + expected_words.size(), 150_000, what);
  await_frame_end(FRAME_END_CYCLES, ended);
  check_count++;
  if (!ended) begin
    fail($sformatf("%s: frame still in work after the overrun", what));
  end

  // Every word as the model gives it, but the overrun segment's payload and trailer
  check_count++;
  if (received_words.size() - first != expected_words.size()) begin
    fail($sformatf("%s: %0d stream words, %0d expected", what, received_words.size() - first,
                   expected_words.size()));
  end
  for (int k = 0; k < expected_words.size() && first + k < received_words.size(); k++) begin
    logic [35:0] word = received_words[first + k];
    if (k == expected_words.size() - 1) begin
      if (word[35:32] !== 4'b1101 || word[31] !== 1'b1 || word[28] !== 1'b1) begin
        fail($sformatf("%s: L1-Detail trailer %09h, expected failed with the overrun bit 28", what, word));
      end
    end else if (k <= detail_header && word !== expected_words[k]) begin
      fail($sformatf("%s: stream word %0d is %09h, expected %09h", what, k, word, expected_words[k]));
    end
  end
  expected_words.delete();
  expect_register(REG_EVENTS, 32'h0000_00A2, 32'h0000_00A2, {what, ", events 1, 5 and 7"});

  // Decode again once the dropped bootstrap's symbols have passed the signaling decoder
  what  = "held_overrun, frame 2 decoded again";
  await_engine_idle(SIGNALING_CYCLES);
  first = received_words.size();
  write_entry(REG_COMMAND, COMMAND_DECODE_AGAIN);
  frame_number++;
  expect_variant(2, frame_number, frame_sample);
`ifdef TAKIN_FINAL
  replay_samples();
`endif
  wait_for_words(first + expected_words.size(), 150_000, what);
  await_frame_end(FRAME_END_CYCLES, ended);
  check_count++;
  if (!ended) begin
    fail($sformatf("%s: frame still in work after its records", what));
  end
  check_expected_words(first, what);

`ifdef TAKIN_FINAL
  // A bootstrap during the parity capture of the control case's frame 1 overruns the
  // capture's range, and the decode command must then give that frame whole. The capture
  // asks for its first symbol after the segment's two.
  what        = "held_overrun, capture overrun";
  fft_variant = 0;
  first       = received_words.size();
  release_bootstrap(what, frame_sample);
  frame_number++;
  requested = fft_requests;
  started   = clk_cycle;
  replay_samples();
  expect_variant(0, frame_number, frame_sample);
  while (fft_requests - requested <= segment_requests() && clk_cycle - started < 150_000) begin
    clk_drive(16);
  end
  sent = symbols_sent;
  while (symbols_sent == sent && clk_cycle - started < 150_000) begin
    clk_drive();
  end
  clk_drive(OVERRUN_LEAD);
  release_bootstrap("held_overrun, bootstrap during the capture", sample);
  wait_for_words(first + expected_words.size(), 150_000, what);
  await_frame_end(FRAME_END_CYCLES, ended);
  check_count++;
  if (!ended) begin
    fail($sformatf("%s: frame still in work after the overrun", what));
  end
  check_expected_words(first, what);

  what = "held_overrun, frame decoded again after the capture overrun";
  await_engine_idle(SIGNALING_CYCLES);
  first = received_words.size();
  write_entry(REG_COMMAND, COMMAND_DECODE_AGAIN);
  frame_number++;
  expect_variant(0, frame_number, frame_sample);
  wait_for_words(first + expected_words.size(), 150_000, what);
  await_frame_end(FRAME_END_CYCLES, ended);
  check_count++;
  if (!ended) begin
    fail($sformatf("%s: frame still in work after its records", what));
  end
  check_expected_words(first, what);
  check_frame_counters(2, "held_overrun");
`else
  check_frame_counters(1, "held_overrun");
`endif
  note($sformatf("held_overrun: %0d bootstraps, %0d stream words, %0d cells, %0d fft_req", timing_reports,
                 stream_words, cells_sent, fft_requests));
endtask

// ============================================================================
// Run: parity_owner
// ============================================================================

// Frame 1 carries additional parity for a frame 2 that the block never decodes, and frame 3
// has no parity mode, so it must combine nothing. In pass 1 frame 2's bootstrap comes with
// frames disabled and frame 1 is then decoded again, which must not capture. In pass 2
// frame 2's bootstrap is dropped while frame 1's L1-Detail waits for the stream, and frame 1
// must end without a capture. The base revision runs the same frames without parity.
task automatic test_parity_owner();
  logic [23:0] sample;
  logic [23:0] owner_sample;
  int          first;
  int          requested;
  int          header;
  bit          ended;
  string       what;

  start_control_case(0);

  for (int pass = 1; pass <= 2; pass++) begin
    // Frame 1 with parity for frame 2
    what        = $sformatf("parity_owner, pass %0d, frame 1", pass);
    fft_variant = 0;
    first       = received_words.size();
    release_bootstrap(what, owner_sample);
    frame_number++;
    requested = fft_requests;
    replay_samples();
    expect_variant(0, frame_number, owner_sample);

    if (pass == 1) begin
      wait_for_words(first + expected_words.size(), 150_000, what);
      await_frame_end(FRAME_END_CYCLES, ended);
      check_count++;
      if (!ended) begin
        fail($sformatf("%s: frame still in work after its records", what));
      end
      check_expected_words(first, what);
`ifdef TAKIN_FINAL
      check_count++;
      if (fft_requests - requested != int'(control_frames[0][7:0])) begin
        fail($sformatf("%s: %0d fft_req pulses for the segment and the capture, %0d expected", what,
                       fft_requests - requested, control_frames[0][7:0]));
      end
`endif

      // Frame 2's bootstrap with frames disabled is counted only
      what = "parity_owner, pass 1, frame 2 with frames disabled";
      write_entry(REG_CONTROL, shadow[REG_CONTROL] & ~CONTROL_FRAMES);
      fft_boot_preamble = 1'b0;
      first           = received_words.size();
      release_bootstrap(what, sample);
      replay_samples();
      await_engine_idle(SIGNALING_CYCLES);
      fft_boot_preamble = 1'b1;
      write_entry(REG_CONTROL, shadow[REG_CONTROL] | CONTROL_FRAMES);
      check_count++;
      if (received_words.size() != first) begin
        fail($sformatf("%s: %0d stream words", what, received_words.size() - first));
      end

      // Frame 1 again, without a share and without a capture, because frame 2's bootstrap
      // came before it
      what      = "parity_owner, pass 1, frame 1 decoded again";
      requested = fft_requests;
      write_entry(REG_COMMAND, COMMAND_DECODE_AGAIN);
      frame_number++;
      expect_variant(0, frame_number, owner_sample);
      wait_for_words(first + expected_words.size(), 150_000, what);
      await_frame_end(FRAME_END_CYCLES, ended);
      check_count++;
      if (!ended) begin
        fail($sformatf("%s: frame still in work after its records", what));
      end
      check_expected_words(first, what);
      check_count++;
      if (fft_requests - requested != 1 + segment_requests()) begin
        fail($sformatf("%s: %0d fft_req pulses, %0d expected for symbol 8 and the segment, without a capture",
                       what, fft_requests - requested, 1 + segment_requests()));
      end
    end else begin
      // The stream is held after the L1-Detail header, and the next bootstrap comes once
      // the segment's range has ended, because a bootstrap during the range overruns it.
      header = first + last_record_start();
      wait_for_words(header + 1, 150_000, what);
      stream_held = 1'b1;
      await_engine_idle(200);

      what            = "parity_owner, pass 2, frame 2 dropped";
      fft_boot_preamble = 1'b0;
      release_bootstrap(what, sample);
      replay_samples();
      await_engine_idle(SIGNALING_CYCLES);
      fft_boot_preamble = 1'b1;
      stream_held     = 1'b0;

      what = "parity_owner, pass 2, frame 1";
      wait_for_words(first + expected_words.size(), 150_000, what);
      await_frame_end(FRAME_END_CYCLES, ended);
      check_count++;
      if (!ended) begin
        fail($sformatf("%s: frame still in work after its records", what));
      end
      check_expected_words(first, what);
      check_count++;
      if (fft_requests - requested != segment_requests()) begin
        fail($sformatf("%s: %0d fft_req pulses, %0d expected for the segment alone, because a bootstrap before the capture ends the frame without one",
                       what, fft_requests - requested, segment_requests()));
      end
    end

    // Frame 3 without parity
    what        = $sformatf("parity_owner, pass %0d, frame 3", pass);
    fft_variant = 2;
    first       = received_words.size();
    release_bootstrap(what, sample);
    frame_number++;
    requested = fft_requests;
    if (pass == 1) begin
      replay_samples();
    end
    expect_variant(2, frame_number, sample);
    wait_for_words(first + expected_words.size(), 150_000, what);
    await_frame_end(FRAME_END_CYCLES, ended);
    check_count++;
    if (!ended) begin
      fail($sformatf("%s: frame still in work after its records", what));
    end
    check_expected_words(first, what);
    check_count++;
    if (fft_requests - requested != segment_requests()) begin
      fail($sformatf("%s: %0d fft_req pulses, %0d expected", what, fft_requests - requested, segment_requests()));
    end
  end

  check_frame_counters(1, "parity_owner");
  note($sformatf("parity_owner: %0d bootstraps, %0d stream words, %0d cells, %0d fft_req", timing_reports,
                 stream_words, cells_sent, fft_requests));
endtask
