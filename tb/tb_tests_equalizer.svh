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

// sent.hex holds the records of the bits that were sent, in the layout of records.hex. Words
// past its end keep SENT_NONE, a record type that the stream never carries, because the
// simulator may hold no unknown values.
localparam logic [35:0] SENT_NONE = '1;
logic [35:0] sent_memory [RECORD_CAPACITY];

task automatic load_sent(input string name);
  for (int k = 0; k < RECORD_CAPACITY; k++) sent_memory[k] = SENT_NONE;
  $readmemh({"tests/cases/frame/", name, "/sent.hex"}, sent_memory);
  check_count++;
  if (sent_memory[0] === SENT_NONE) begin
    fail($sformatf("case %s has no sent.hex", name));
  end
endtask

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
  while (k < RECORD_CAPACITY && sent_memory[k] !== SENT_NONE && !$isunknown(sent_memory[k]) && !sent_memory[k][32]) begin
    k++;
  end
  return k - first + 1;
endfunction

// L1-Basic bits from position on, of the sent L1-Basic record at word first of sent.hex
function automatic logic [31:0] sent_basic_bits(input int first, input int position, input int width);
  logic [31:0] value = '0;
  for (int k = position; k < position + width; k++) begin
    value = {value[30:0], sent_memory[first + 1 + k / 32][31 - k % 32]};
  end
  return value;
endfunction

// BASIC as the sent L1-Basic record at word first of sent.hex would set it
function automatic logic [31:0] sent_summary(input int first);
  int         structure = int'(case_fields[23:16]);
  int         row       = structure / 5;
  logic [1:0] fft_size  = row < 7 ? 2'd0 : row < 18 ? 2'd1 : 2'd2;
  return {3'd0, 3'(structure % 5 + 1), 3'(sent_basic_bits(first, 42, 3)), 3'(sent_basic_bits(first, 45, 3)),
          2'(sent_basic_bits(first, 66, 2)), 3'(sent_basic_bits(first, 63, 3)),
          13'(sent_basic_bits(first, 50, 13)), fft_size};
endfunction

// Type, last and failed bits of a received record against the sent one: tuser[2] and tlast
// on the trailer only, tuser[2] equal to trailer bit 31
task automatic check_record_framing(input int first, input int sent_first, input string what);
  int words = record_length(sent_first);
  for (int k = 0; k < words; k++) begin
    logic [35:0] word = received_words[first + k];
    bit          last = k == words - 1;
    if (word[34:33] !== sent_memory[sent_first + k][34:33] || word[32] !== last ||
        word[35] !== (last ? word[31] : 1'b0)) begin
      fail($sformatf("%s: word %0d of the record is %09h (failed, type, last, data), type %0d and last %0d expected",
                     what, k, word, sent_memory[sent_first + k][34:33], last));
      return;
    end
  end
endtask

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
  check_record_framing(first, first, what);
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
  if (decoded && trailer[26]) begin
    fail($sformatf("%s: reported decoded with undecided bits (trailer 0x%08h)", what, trailer));
  end
  note($sformatf("%s: trailer 0x%08h, %0d payload bits other than sent, model %s", what, trailer, errors,
                 model_decoded ? "decodes it" : "does not decode it"));
endtask

// A frame whose pilots are 140 and data cells 90 per component. Each codeword must be
// decoded to the bits that were sent, or reported failed, which ends the frame and leaves
// BASIC as it was.
task automatic test_peq_weak();
  int          position = 3;
  int          segment  = 0;
  bit          decoded  = 1'b1;
  int          good [2] = '{0, 0};
  int          failed [2] = '{0, 0};
  logic [31:0] summary;
  logic [31:0] summary_before;

  start_frame_case("weak");
  load_sent("weak");
  sample_rate_msps = 1.0e3 / period_ns;
  ready_pattern    = 0;
  read_register(REG_BASIC, summary_before);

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
  expect_entry(REG_BASIC, failed[0] > 0 ? summary_before : sent_summary(3), "weak");
  read_register(REG_BASIC, summary);
  note($sformatf("weak: %0d codewords, %0d decoded, BASIC 0x%08h, %0d fft_req", segment, good[0] + good[1],
                 summary, fft_requests));
endtask

// ============================================================================
// Run: L1 cells without information
// ============================================================================

// Sent words of the case that belong to decode variant: from its bootstrap record on
function automatic int sent_variant_first(input int variant);
  int seen = -1;
  for (int k = 0; k < RECORD_CAPACITY && sent_memory[k] !== SENT_NONE; k++) begin
    if (sent_memory[k][34:33] == 2'd0 && (k == 0 || sent_memory[k - 1][32])) begin
      seen++;
      if (seen == variant) begin
        return k;
      end
    end
  end
  return -1;
endfunction

// Checks a codeword record against the sent one under the given frame number. A record that
// is not failed must carry exactly the bits sent, with BCH ok and no undecided bits.
task automatic check_sent_record(input int first, input int sent_first, input logic [3:0] number,
                                 input string what, output bit decoded, output logic [31:0] trailer);
  int          words  = record_length(sent_first);
  int          errors = 0;
  logic [35:0] header = sent_memory[sent_first];
  header[27:24] = number;
  trailer       = received_words[first + words - 1][31:0];
  decoded       = !trailer[31];
  check_count++;
  if (received_words[first] !== header) begin
    fail($sformatf("%s: header %09h, expected %09h", what, received_words[first], header));
  end
  check_record_framing(first, sent_first, what);
  for (int k = 1; k < words - 1; k++) begin
    errors += $countones(received_words[first + k][31:0] ^ sent_memory[sent_first + k][31:0]);
  end
  if (decoded && errors > 0) begin
    fail($sformatf("%s: reported decoded (trailer 0x%08h) with %0d of %0d payload bits other than sent", what,
                   trailer, errors, header[12:0]));
  end else if (decoded && (!trailer[30] || trailer[26])) begin
    fail($sformatf("%s: reported decoded with trailer 0x%08h, BCH ok and no undecided bits expected", what,
                   trailer));
  end
  note($sformatf("%s: trailer 0x%08h, %0d payload bits other than sent", what, trailer, errors));
endtask

// One decode of a level case: records against sent.hex, the end of the frame, the symbol
// requests, BASIC, the counters and the events. Decode 1 follows the bootstrap, later ones the
// decode command. A clean variant must decode, and a variant of zero cells must fail its
// L1-Basic with undecided bits.
task automatic check_level_decode(input string what, input int number, input int variant, input bit clean,
                                  input bit zero, inout int good [2], inout int failed [2]);
  int          sent_first = sent_variant_first(variant);
  int          position   = received_words.size();
  int          requested  = requested_tags.size();
  int          errors     = error_count;
  int          segment    = 0;
  bit          decoded    = 1'b1;
  bit          basic_decoded = 1'b0;
  logic [31:0] trailer;
  logic [31:0] summary_before;
  logic [35:0] boot_words [3];

  check_count++;
  if (sent_first < 0) begin
    fail($sformatf("%s: sent.hex has no records for variant %0d", what, variant));
    return;
  end
  read_register(REG_BASIC, summary_before);
  if (number > 1) begin
    write_entry(REG_EVENTS, 32'hFF);
    fft_variant = variant;
    write_entry(REG_COMMAND, COMMAND_DECODE_AGAIN);
  end

  // Bootstrap record
  wait_for_words(position + 3, 150_000, {what, ", bootstrap record"});
  if (error_count != errors) begin
    return;
  end
  for (int k = 0; k < 3; k++) begin
    boot_words[k] = sent_memory[sent_first + k];
  end
  boot_words[0][27:24] = 4'(number);
  check_count++;
  if (received_words[position] !== boot_words[0] || received_words[position + 1] !== boot_words[1] ||
      received_words[position + 2] !== boot_words[2]) begin
    fail($sformatf("%s: bootstrap record %09h %09h %09h, expected %09h %09h %09h", what, received_words[position],
                   received_words[position + 1], received_words[position + 2], boot_words[0], boot_words[1],
                   boot_words[2]));
  end
  position   += 3;
  sent_first += 3;

  // Codeword records, up to the first one that fails. A record found wrong ends the decode,
  // because the frame that follows it has no defined outcome.
  while (decoded && sent_memory[sent_first] !== SENT_NONE && sent_memory[sent_first][34:33] != 2'd0) begin
    string label = segment == 0 ? {what, ", L1-Basic"} : $sformatf("%s, L1-Detail segment %0d", what, segment - 1);
    int    words = record_length(sent_first);
    wait_for_words(position + words, 80_000, label);
    if (error_count != errors) begin
      return;
    end
    check_sent_record(position, sent_first, 4'(number), label, decoded, trailer);
    check_count++;
    if (clean && !decoded) begin
      fail($sformatf("%s: failed (trailer 0x%08h) at the normal level", label, trailer));
    end
    if (zero && segment == 0 && (decoded || !trailer[26])) begin
      fail($sformatf("%s: trailer 0x%08h, failed with undecided bits expected from cells of 0", label, trailer));
    end
    if (error_count != errors) begin
      return;
    end
    if (decoded) begin
      good[segment > 0]++;
    end else begin
      failed[segment > 0]++;
    end
    if (segment == 0) begin
      basic_decoded = decoded;
    end
    position   += words;
    sent_first += words;
    segment++;
  end

  // End of the frame
  wait_frame_idle(what);
  clk_drive(400);
  check_count++;
  if (received_words.size() != position) begin
    fail($sformatf("%s: %0d stream words after the last record checked, none expected", what,
                   received_words.size() - position));
  end
  if (!basic_decoded && number == 1 && requested_tags.size() != requested) begin
    fail($sformatf("%s: fft_req for symbol tags%s with a failed L1-Basic, none expected", what,
                   request_list(requested)));
  end else if (!basic_decoded && number > 1 && (requested_tags.size() - requested != 1 ||
                                                requests_since(requested, 4'd8) != 1)) begin
    fail($sformatf("%s: fft_req for symbol tags%s with a failed L1-Basic, symbol 8 once expected", what,
                   request_list(requested)));
  end
  expect_entry(REG_STATUS,        32'h0,          what);
  expect_entry(REG_BOOTSTRAPS,    32'd1,          what);
  expect_entry(REG_DROPPED,       32'd0,          what);
  expect_entry(REG_BASIC_GOOD,    32'(good[0]),   what);
  expect_entry(REG_BASIC_FAILED,  32'(failed[0]), what);
  expect_entry(REG_DETAIL_GOOD,   32'(good[1]),   what);
  expect_entry(REG_DETAIL_FAILED, 32'(failed[1]), what);
  expect_entry(REG_EVENTS, {26'h0, segment > 1 && !decoded, segment > 1 && decoded, !basic_decoded, basic_decoded,
                            1'b0, number == 1}, what);
  expect_entry(REG_BASIC, basic_decoded ? sent_summary(sent_variant_first(variant) + 3) : summary_before, what);
  if (basic_decoded) begin
    note($sformatf("%s: %0d codewords, L1-Basic decoded, fft_req for symbol tags%s", what, segment,
                   request_list(requested)));
  end else begin
    note($sformatf("%s: %0d codewords, L1-Basic failed, fft_req for symbol tags%s", what, segment,
                   request_list(requested)));
  end
endtask

// Decodes of a level case: variant 0 from the bootstrap, the clean variant 1 by the decode
// command, then variant 0 again, so that BASIC holds a known summary before it. A decode
// that fails a check ends the case, and the next case starts from a power-on reset.
task automatic play_level_case(input string name, input bit zero);
  int good [2]   = '{0, 0};
  int failed [2] = '{0, 0};
  int errors     = error_count;

  restart_frame_case(name);
  load_sent(name);
  sample_rate_msps = 1.0e3 / period_ns;
  ready_pattern    = 0;
  check_count++;
  if (!case_full_cells || case_variants != 2 || sent_variant_first(1) < 0) begin
    fail($sformatf("%s: case needs 12-bit cells, two variants and sent.hex", name));
    return;
  end

  check_level_decode({name, ", decode 1"}, 1, 0, 1'b0, zero, good, failed);
  samples_enabled = 1'b0;
  if (error_count == errors) begin
    check_level_decode({name, ", decode 2"}, 2, 1, 1'b1, 1'b0, good, failed);
  end
  if (error_count == errors) begin
    check_level_decode({name, ", decode 3"}, 3, 0, 1'b0, zero, good, failed);
  end
endtask

// Symbol 8 with every data cell exactly 0, then every preamble cell about 36 dB under unit
// power. No codeword may be reported decoded with bits other than those sent.
task automatic test_no_information();
  play_level_case("zero_cells", 1'b1);
  play_level_case("faint_cells", 1'b0);
endtask

// A frame at the normal level whose decoder stops at the iteration limit with a few undecided
// positions (1 in L1-Basic, 22 in L1-Detail) that the BCH decoder brings to the bits sent:
// every codeword must be delivered with the bits sent and BCH ok, and every stream word must
// be the model's.
task automatic test_undecided_ties();
  string name    = "tied_cells";
  int good [2]   = '{0, 0};
  int failed [2] = '{0, 0};
  int errors     = error_count;

  restart_frame_case(name);
  load_sent(name);
  sample_rate_msps = 1.0e3 / period_ns;
  ready_pattern    = 0;
  check_count++;
  if (!case_full_cells || case_variants != 1 || sent_variant_first(0) < 0) begin
    fail($sformatf("%s: case needs 12-bit cells, one variant and sent.hex", name));
    return;
  end
  check_level_decode({name, ", decode 1"}, 1, 0, 1'b1, 1'b0, good, failed);
  if (error_count == errors) begin
    check_records(name);
  end
endtask
