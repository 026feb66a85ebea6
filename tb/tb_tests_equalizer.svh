// ============================================================================
// tb_tests_equalizer.svh: equalizer range, lost-symbol and level runs
// ============================================================================

// ============================================================================
// Helpers
// ============================================================================

function automatic int requests_since(input int first, input logic [3:0] tag);
  int count = 0;
  for (int k = first; k < requested_tags.size(); k++) begin
    if (requested_tags[k] == tag) begin
      count++;
    end
  end
  return count;
endfunction

function automatic string request_list(input int first);
  string text = "";
  for (int k = first; k < requested_tags.size(); k++) begin
    text = {text, $sformatf(" %0d", requested_tags[k])};
  end
  return text == "" ? " none" : text;
endfunction

// Compares received words first to first + count - 1 with the case's records
task automatic compare_words(input int first, input int count, input string what);
  int mismatches = 0;
  check_count++;
  for (int k = first; k < first + count; k++) begin
    if (k >= received_words.size()) begin
      fail($sformatf("%s: stream word %0d missing", what, k));
      return;
    end
    if (received_words[k] !== record_memory[k]) begin
      mismatches++;
      if (mismatches <= 4) begin
        fail($sformatf("%s: stream word %0d is %09h (failed, type, last, data), expected %09h", what, k,
                       received_words[k], record_memory[k]));
      end
    end
  end
  if (mismatches > 4) begin
    fail($sformatf("%s: %0d stream words differ in all, the last is %09h, expected %09h", what, mismatches,
                   received_words[first + count - 1], record_memory[first + count - 1]));
  end
endtask

task automatic wait_for_reports(input int reports, input int limit, input string what);
  longint started = clk_cycle;
  while (timing_reports < reports && clk_cycle - started < limit) begin
    clk_drive(16);
  end
  check_count++;
  if (timing_reports < reports) begin
    fail($sformatf("%s: %0d bootstrap reports, %0d expected", what, timing_reports, reports));
  end
endtask

// ============================================================================
// Run: equalizer ranges
// ============================================================================

// Two decodes of the ranges case, both with a segment that runs from symbol 8 into symbol 9.
// In the first, cells come in every fifth cycle, so L1-Basic is decoded while the first
// send of symbol 8 still arrives. The segment's start then asks for symbol 8 twice, and the
// second resend of symbol 8 arrives where the segment needs symbol 9, which must not be
// taken as its continuation. In the second, started by the decode command, the segment
// starts on the last data cell of symbol 8 and must ask for symbol 9 at once.
task automatic test_peq_ranges();
  int first_words = 0;
  int requested   = 0;

  start_frame_case("ranges");
  sample_rate_msps = 1.0e3 / period_ns;
  ready_pattern    = 1;
  ready_percent    = 90;

  // Segment past the end of symbol 8, symbol 8 sent twice. The cells go back to one a cycle
  // once both requests are in, to keep the run short.
  fft_cell_gap = 4;
  first_words  = variant_words(0);
  while (fft_requests < 2 && clk_cycle < 200_000) begin
    clk_drive(16);
  end
  fft_cell_gap = 0;
  wait_for_words(first_words, 150_000, "ranges, decode 1");
  samples_enabled = 1'b0;
  wait_frame_idle("ranges, decode 1");
  compare_words(0, first_words, "ranges, decode 1");
  note($sformatf("ranges, decode 1: fft_req for symbol tags%s", request_list(0)));
  check_count++;
  if (requests_since(0, 4'd8) < 2) begin
    fail($sformatf("ranges, decode 1: symbol 8 asked for %0d times, the case needs two sends after the segment's start",
                   requests_since(0, 4'd8)));
  end
  if (requests_since(0, 4'd9) == 0) begin
    fail("ranges, decode 1: no fft_req for symbol 9");
  end

  // Segment from the last data cell of symbol 8
  fft_cell_gap = 0;
  fft_variant  = 1;
  requested    = fft_requests;
  write_entry(REG_COMMAND, COMMAND_DECODE_AGAIN);
  wait_for_words(first_words + variant_words(1), 80_000, "ranges, decode 2");
  note($sformatf("ranges, decode 2: fft_req for symbol tags%s", request_list(requested)));
  check_count++;
  if (requests_since(requested, 4'd9) == 0) begin
    fail("ranges, decode 2: no fft_req for symbol 9 after the segment started on the last data cell of symbol 8");
  end
  wait_frame_idle("ranges, decode 2");
  clk_drive(200);
  check_frame_results("ranges", 2, 0);
endtask

// ============================================================================
// Run: symbol lost twice
// ============================================================================

// Frame A asks for symbol 8 for its segment, and the engine keeps it until bootstrap B,
// which arrives during the frame and is dropped, but whose signaling decoder still takes
// the equalizer's macros. Symbol 8 then comes 600 cycles after B's report and again right
// after B's symbol 3, both while the macros are taken, so both lose their pilots. Each
// loss must ask for symbol 8 again, until a send finds the macros free.
task automatic test_peq_lost();
  int          confirm;
  int          words_before;
  longint      started;
  logic [31:0] ldpc;

  start_frame_case("lost");
  sample_rate_msps = 1.0e3 / period_ns;
  ready_pattern    = 0;
  fft_send_notes   = 1'b1;

  // Frame A, and B's samples up to shortly before its detection
  wait_for_reports(1, 100_000, "lost, bootstrap A");
  fft_hold_requests = 1'b1;
  samples_enabled   = 1'b0;
  confirm = samples_sent;
  write_entry(REG_CONTROL, CONTROL_FRAMES);
  write_entry(REG_CONTROL, CONTROL_DETECT | CONTROL_FRAMES);
  clk_drive(8);
  samples_sent    = 0;
  samples_due     = 0;
  samples_enabled = 1'b1;
  while (samples_sent < confirm - 16) begin
    clk_drive();
  end
  samples_enabled = 1'b0;

  // The segment's request, held
  started = clk_cycle;
  while (fft_requests == 0 && clk_cycle - started < 100_000) begin
    clk_drive(16);
  end
  check_count++;
  if (fft_requests != 1 || requested_tags[0] != 4'd8) begin
    fail($sformatf("lost: fft_req for symbol tags%s, symbol 8 expected for the segment", request_list(0)));
    return;
  end

  // Bootstrap B: its symbols 0 to 3 follow the held symbol 8, and the next symbol comes right
  // after symbol 3
  fft_boot_preamble = 1'b0;
  fft_symbol3_gap   = fft_preamble_gap;
  samples_enabled   = 1'b1;
  wait_for_reports(2, 20_000, "lost, bootstrap B");
  samples_enabled = 1'b0;

  words_before = variant_words(0);
  wait_for_words(words_before, 90_000, "lost");
  note($sformatf("lost: fft_req for symbol tags%s", request_list(0)));
  check_count++;
  if (requests_since(0, 4'd8) < 3) begin
    fail($sformatf("lost: symbol 8 asked for %0d times, at least 3 expected (segment, and each send that lost its pilots)",
                   requests_since(0, 4'd8)));
  end
  wait_frame_idle("lost");
  clk_drive(200);

  check_records("lost");
  expect_entry(REG_STATUS,        32'h0,                             "lost");
  expect_entry(REG_BOOTSTRAPS,    32'd2,                             "lost");
  expect_entry(REG_DROPPED,       32'd1,                             "lost");
  expect_entry(REG_BASIC_GOOD,    32'd1,                             "lost");
  expect_entry(REG_BASIC_FAILED,  32'd0,                             "lost");
  expect_entry(REG_DETAIL_GOOD,   32'd1,                             "lost");
  expect_entry(REG_DETAIL_FAILED, 32'd0,                             "lost");
  expect_entry(REG_BOOT_FIELDS,   case_fields,                       "lost");
  expect_entry(REG_BOOT_TIMING,   {case_tim_metric, case_tim_sample}, "lost");
  expect_entry(REG_EVENTS,        32'h17,                            "lost");
  read_register(REG_LDPC, ldpc);
  check_count++;
  if (ldpc[5:0] !== expected_last_iterations()) begin
    fail($sformatf("lost: LDPC register 0x%08h, last iterations %0d expected", ldpc, expected_last_iterations()));
  end
  note($sformatf("lost: %0d stream words, %0d cells, %0d fft_req", stream_words, cells_sent, fft_requests));
endtask

// ============================================================================
// Run: weak preamble
// ============================================================================

// sent.hex holds the records of the bits that were sent, in the layout of records.hex
logic [35:0] sent_memory [RECORD_CAPACITY];

// Payload bits of a received record that differ from those sent
function automatic int payload_errors(input int first, input int words);
  int errors = 0;
  for (int k = first + 1; k < first + words - 1; k++) begin
    errors += $countones(received_words[k][31:0] ^ sent_memory[k][31:0]);
  end
  return errors;
endfunction

function automatic int record_length(input int first);
  int k = first;
  while (k < RECORD_CAPACITY && !$isunknown(sent_memory[k]) && !sent_memory[k][32]) begin
    k++;
  end
  return k - first + 1;
endfunction

// Checks one codeword record. The model's record is taken whole when it gave the bits that
// were sent; otherwise the record must be failed or carry the bits that were sent. Returns 1
// when the record was decoded.
task automatic check_weak_record(input int first, input string what, output bit decoded);
  int          words        = record_length(first);
  int          errors       = payload_errors(first, words);
  logic [31:0] trailer      = received_words[first + words - 1][31:0];
  bit          model_decoded = !record_memory[first + words - 1][35];
  check_count++;
  decoded = !trailer[31];
  for (int k = first; k < first + words - 1; k++) begin
    if (record_memory[k] !== sent_memory[k]) begin
      model_decoded = 1'b0;
    end
  end
  if (received_words[first] !== sent_memory[first]) begin
    fail($sformatf("%s: header %09h, expected %09h", what, received_words[first], sent_memory[first]));
  end else if (model_decoded) begin
    compare_words(first, words, what);
  end else if (decoded && errors > 0) begin
    fail($sformatf("%s: reported decoded (trailer 0x%08h) with %0d of %0d payload bits other than sent", what,
                   trailer, errors, sent_memory[first][12:0]));
  end else if (decoded && !trailer[30]) begin
    fail($sformatf("%s: reported decoded without BCH ok (trailer 0x%08h)", what, trailer));
  end
  note($sformatf("%s: trailer 0x%08h, %0d payload bits other than sent, model %s", what, trailer, errors,
                 model_decoded ? "decodes it" : "does not decode it"));
endtask

// A frame whose pilots are 140 and data cells 90 per component. Each codeword must be
// decoded to the bits that were sent, or reported failed, which ends the frame.
task automatic test_peq_weak();
  int          position = 3;
  int          segment  = 0;
  bit          decoded  = 1'b1;
  int          good [2] = '{0, 0};
  int          failed [2] = '{0, 0};
  logic [31:0] summary;

  start_frame_case("weak");
  for (int k = 0; k < RECORD_CAPACITY; k++) sent_memory[k] = 'x;
  $readmemh("tests/cases/frame/weak/sent.hex", sent_memory);
  sample_rate_msps = 1.0e3 / period_ns;
  ready_pattern    = 0;

  // Records one by one, ending at the first record that fails a check
  wait_for_words(position, 150_000, "weak, bootstrap record");
  compare_words(0, position, "weak, bootstrap record");
  while (decoded && position < record_word_total && error_count == 0) begin
    string what = segment == 0 ? "weak, L1-Basic" : $sformatf("weak, L1-Detail segment %0d", segment - 1);
    wait_for_words(position + record_length(position), 80_000, what);
    if (error_count != 0) begin
      return;
    end
    check_weak_record(position, what, decoded);
    if (decoded) begin
      good[segment > 0]++;
    end else begin
      failed[segment > 0]++;
    end
    position += record_length(position);
    segment++;
  end
  if (error_count != 0) begin
    return;
  end
  samples_enabled = 1'b0;
  wait_frame_idle("weak");
  clk_drive(200);

  check_count++;
  if (received_words.size() != position) begin
    fail($sformatf("weak: %0d stream words, %0d expected", received_words.size(), position));
  end
  if (failed[0] > 0 && fft_requests != 0) begin
    fail($sformatf("weak: fft_req for symbol tags%s after a failed L1-Basic", request_list(0)));
  end
  expect_entry(REG_STATUS,        32'h0,            "weak");
  expect_entry(REG_BOOTSTRAPS,    32'd1,            "weak");
  expect_entry(REG_BASIC_GOOD,    32'(good[0]),     "weak");
  expect_entry(REG_BASIC_FAILED,  32'(failed[0]),   "weak");
  expect_entry(REG_DETAIL_GOOD,   32'(good[1]),     "weak");
  expect_entry(REG_DETAIL_FAILED, 32'(failed[1]),   "weak");
  expect_entry(REG_EVENTS, {26'h0, failed[1] > 0, good[1] > 0, failed[0] > 0, good[0] > 0, 2'b01}, "weak");
  read_register(REG_BASIC, summary);
  note($sformatf("weak: %0d codewords, %0d decoded, BASIC 0x%08h, %0d fft_req", segment, good[0] + good[1],
                 summary, fft_requests));
endtask
