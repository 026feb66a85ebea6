// ============================================================================
// tb_frame_ports.svh: sample source, FFT engine and record sink
// ============================================================================

// ============================================================================
// Case files
// ============================================================================

// A case is a folder of tests/cases/frame written by scripts/gen_cases.py:
//   samples.hex     one sample a line, {i[11:0], q[11:0]}
//   boot_cells.hex  bootstrap cells, {i[11:0], q[11:0]}, symbols 0 to 3 in index order
//   cells.hex       preamble cells, {i[11:4], q[11:4]}, or {i[11:0], q[11:0]} where case.hex
//                   sets the cell format, pilots in carrier order, then data cells in L1 order
//   symbols.hex     one symbol a line, {tag[7:0], variant[3:0], first cell[19:0],
//                   carriers[15:0], dx[7:0], 8'h0}; dx 0 marks a bootstrap symbol
//   records.hex     one stream word a line, {failed, type[1:0], last, data[31:0]}
//   case.hex        samples, variants, tim_sample, tim_metric, fields, record words,
//                   maximum iterations, detector threshold, and optionally the cell
//                   format (1 for 12-bit cells)
localparam int SAMPLE_CAPACITY    = 16384;
localparam int BOOT_CELL_CAPACITY = 8192;
localparam int CELL_CAPACITY      = 65536;
localparam int SYMBOL_CAPACITY    = 64;
localparam int RECORD_CAPACITY    = 4096;
localparam int CASE_FIELDS        = 9;
localparam int CASE_REQUIRED      = 8;
localparam int PERMUTATION_STEP   = 97;

logic [23:0] sample_memory    [SAMPLE_CAPACITY];
logic [23:0] boot_cell_memory [BOOT_CELL_CAPACITY];
logic [23:0] cell_memory      [CELL_CAPACITY];
logic [63:0] symbol_memory    [SYMBOL_CAPACITY];
logic [35:0] record_memory    [RECORD_CAPACITY];
logic [31:0] case_memory      [CASE_FIELDS];

int          sample_total      = 0;
int          record_word_total = 0;
int          case_variants     = 0;
logic [23:0] case_tim_sample;
logic [7:0]  case_tim_metric;
logic [31:0] case_fields;
logic [5:0]  case_max_iterations;
logic [15:0] case_threshold;
bit          case_full_cells;

task automatic load_case(input string name);
  string folder = {"tests/cases/frame/", name, "/"};
  for (int k = 0; k < SAMPLE_CAPACITY; k++)    sample_memory[k]    = 'x;
  for (int k = 0; k < SYMBOL_CAPACITY; k++)    symbol_memory[k]    = 'x;
  for (int k = 0; k < RECORD_CAPACITY; k++)    record_memory[k]    = 'x;
  for (int k = 0; k < CASE_FIELDS; k++)        case_memory[k]      = 'x;
  case_memory[CASE_REQUIRED] = '1;
  $readmemh({folder, "samples.hex"},    sample_memory);
  $readmemh({folder, "boot_cells.hex"}, boot_cell_memory);
  $readmemh({folder, "cells.hex"},      cell_memory);
  $readmemh({folder, "symbols.hex"},    symbol_memory);
  $readmemh({folder, "records.hex"},    record_memory);
  $readmemh({folder, "case.hex"},       case_memory);

  if ($isunknown(case_memory[CASE_REQUIRED - 1])) begin
    fail($sformatf("case %s is missing or incomplete", name));
    return;
  end
  sample_total        = int'(case_memory[0]);
  case_variants       = int'(case_memory[1]);
  case_tim_sample     = case_memory[2][23:0];
  case_tim_metric     = case_memory[3][7:0];
  case_fields         = case_memory[4];
  record_word_total   = int'(case_memory[5]);
  case_max_iterations = case_memory[6][5:0];
  case_threshold      = case_memory[7][15:0];
  case_full_cells     = case_memory[CASE_REQUIRED] === 32'd1;
  if (case_memory[CASE_REQUIRED] !== 32'd1 && case_memory[CASE_REQUIRED] !== '1) begin
    fail($sformatf("case %s: unknown cell format %0d", name, case_memory[CASE_REQUIRED]));
  end
  if (sample_total > SAMPLE_CAPACITY || record_word_total > RECORD_CAPACITY ||
      $isunknown(sample_memory[sample_total - 1]) || $isunknown(record_memory[record_word_total - 1])) begin
    fail($sformatf("case %s does not fit the testbench memories", name));
  end
  note($sformatf("case %s: %0d samples, %0d variants, %0d record words", name, sample_total, case_variants,
                 record_word_total));
endtask

// Widens an 8-bit component v of a case to 12 bits, x = 16 v + r with r at random in -8 to 7,
// which the equalizer's rounding, floor((x + 8) / 16), takes back to v. For v = -128, r is
// kept to 0 to 7 so that x stays in range.
function automatic logic [11:0] widen_component(input logic [7:0] value);
  int low   = value == 8'h80 ? int'($urandom_range(7, 0)) : int'($urandom_range(15, 0)) - 8;
  int whole = int'($signed(value)) * 16 + low;
  return whole[11:0];
endfunction

// ============================================================================
// Sample source
// ============================================================================

// The front end delivers 6.144 Msps on average. Samples that the block does not take at once
// wait in the front end's buffer; the source then offers them back to back.
real         sample_rate_msps = 6.144;
int          samples_sent     = 0;
int          samples_due      = 0;
bit          samples_enabled  = 1'b0;
bit          random_samples   = 1'b0;
int          samples_accepted = 0;

// Samples are counted from reset, as tim_sample counts them
always @(negedge rst_n) begin
  samples_accepted = 0;
end
longint      sample_stall_cycles = 0;

initial begin : sample_source
  automatic real credit = 0.0;
  wait (run_started);
  forever begin
    if (!samples_enabled) begin
      wait (samples_enabled);
    end
    clk_drive();
    if (!samples_enabled || !rst_n) begin
      smp_valid = 1'b0;
      smp_i     = 12'($urandom);
      smp_q     = 12'($urandom);
      credit    = 0.0;
      continue;
    end
    credit += sample_rate_msps * period_ns * 1.0e-3;
    if (credit >= 1.0) begin
      credit -= 1.0;
      samples_due++;
    end
    if (samples_sent < samples_due && random_samples) begin
      smp_valid = 1'b1;
      smp_i     = 12'($urandom);
      smp_q     = 12'($urandom);
    end else if (samples_sent < samples_due && samples_sent < sample_total) begin
      smp_valid = 1'b1;
      {smp_i, smp_q} = sample_memory[samples_sent];
    end else begin
      smp_valid = 1'b0;
      smp_i     = 12'($urandom);
      smp_q     = 12'($urandom);
    end
    @(negedge clk);
    if (smp_valid && smp_ready) begin
      samples_sent++;
      samples_accepted++;
    end else if (smp_valid) begin
      sample_stall_cycles++;
    end
  end
end

// ============================================================================
// Symbol timing
// ============================================================================

// timing_parity is 1 when the report leaves on a clk edge shared with axil_clk. Each report
// counts in BOOTSTRAPS and sets event 0, which the register model follows.
int          timing_reports = 0;
logic [23:0] timing_sample;
logic [7:0]  timing_metric;
longint      timing_cycle;
bit          timing_parity;

always @(negedge clk) begin
  if (run_started && rst_n && tim_valid === 1'b1) begin
    timing_reports++;
    timing_sample = tim_sample;
    timing_metric = tim_metric;
    timing_cycle  = clk_cycle;
    timing_parity = axil_clk;
    bootstraps_counted++;
    event_unknown[EVENT_BOOTSTRAP] = 1'b1;
    note($sformatf("bootstrap reported at sample %0d, metric %0d, clk parity %0d", tim_sample, tim_metric,
                   timing_parity));
  end
end

// ============================================================================
// FFT engine
// ============================================================================

// After a bootstrap report the engine sends bootstrap symbols 0 to 3 and then the preamble
// symbols of the current variant, and every symbol asked for on fft_req after that. Symbols
// go out whole, one cell a cycle, in the order they were queued.
//
// Optional behaviours, all off by default: fft_cell_gap idle cycles after each preamble cell,
// fft_hold_requests keeps the symbols asked for until the next bootstrap report and then
// sends them ahead of its bootstrap symbols, fft_boot_preamble 0 sends a bootstrap's symbols
// 0 to 3 without a preamble, fft_boot_mask leaves out bootstrap symbols that the air did not
// carry, and fft_symbol3_gap shortens the gap after bootstrap symbol 3.
bit          fft_engine_on     = 1'b0;
logic [3:0]  fft_boot_mask     = 4'hF;
int          fft_variant       = 0;
int          fft_first_delay   = 600;
int          fft_bootstrap_gap = 11_500;
int          fft_symbol3_gap   = 11_500;
int          fft_preamble_gap  = 64;
int          fft_request_delay = 150;
int          fft_cell_gap      = 0;
bit          fft_hold_requests = 1'b0;
bit          fft_boot_preamble = 1'b1;
bit          fft_send_notes    = 1'b0;
int          cells_sent        = 0;
int          symbols_sent      = 0;
int          symbols_queued    = 0;
int          fft_requests      = 0;
longint      fft_next_cycle    = 0;
logic [3:0]  symbol_queue [$];
logic [3:0]  requested_tags [$];
logic [3:0]  held_tags [$];

function automatic int find_symbol(input logic [3:0] tag, input int variant);
  for (int k = 0; k < SYMBOL_CAPACITY; k++) begin
    if (!$isunknown(symbol_memory[k]) && symbol_memory[k][63:56] == {4'd0, tag} &&
        (tag < 4'd8 || int'(symbol_memory[k][55:52]) == variant)) begin
      return k;
    end
  end
  return -1;
endfunction

function automatic int variant_symbols(input int variant);
  int count = 0;
  while (find_symbol(4'(8 + count), variant) >= 0 && count < 8) begin
    count++;
  end
  return count;
endfunction

always @(negedge clk) begin
  if (run_started && rst_n && fft_engine_on) begin
    if (tim_valid === 1'b1) begin
      fft_next_cycle = clk_cycle + fft_first_delay;
      fft_hold_requests = 1'b0;
      while (held_tags.size() > 0) begin
        symbol_queue.push_back(held_tags.pop_front());
        symbols_queued++;
      end
      for (int tag = 0; tag < 4; tag++) begin
        if (fft_boot_mask[tag]) begin
          symbol_queue.push_back(4'(tag));
          symbols_queued++;
        end
      end
      for (int tag = 0; tag < variant_symbols(fft_variant) && fft_boot_preamble; tag++) begin
        symbol_queue.push_back(4'(8 + tag));
        symbols_queued++;
      end
    end
    if (fft_req === 1'b1) begin
      fft_requests++;
      requested_tags.push_back(fft_req_symbol);
      if (fft_hold_requests) begin
        held_tags.push_back(fft_req_symbol);
      end else begin
        symbol_queue.push_back(fft_req_symbol);
        symbols_queued++;
        if (fft_next_cycle < clk_cycle + fft_request_delay) begin
          fft_next_cycle = clk_cycle + fft_request_delay;
        end
      end
      note($sformatf("fft_req for symbol tag %0d", fft_req_symbol));
    end
  end
end

always @(negedge rst_n) begin
  symbols_queued -= symbol_queue.size();
  symbol_queue.delete();
  held_tags.delete();
end

initial begin : fft_engine
  wait (run_started);
  forever begin
    if (symbols_queued == symbols_sent) begin
      wait (symbols_queued != symbols_sent);
    end
    clk_drive();
    if (fft_engine_on && rst_n && symbol_queue.size() > 0 && clk_cycle >= fft_next_cycle) begin
      automatic logic [3:0] tag = symbol_queue.pop_front();
      if (fft_send_notes) begin
        note($sformatf("symbol tag %0d sent from clk cycle %0d", tag, clk_cycle));
      end
      send_symbol(tag, fft_variant);
      fft_next_cycle = clk_cycle + (tag == 4'd3 ? fft_symbol3_gap : tag < 4'd4 ? fft_bootstrap_gap : fft_preamble_gap);
    end
  end
end

// Sends one symbol, starting at a drive point of clk and returning at the drive point after
// its last cell. Preamble pilots sit on the grid of dx, and data cell j of a symbol with D
// data carriers on data carrier (97 j) mod D, as scripts/gen_cases.py placed them.
task automatic send_symbol(input logic [3:0] tag, input int variant);
  int entry = find_symbol(tag, variant);
  int first_cell;
  int carriers;
  int dx;
  int pilots;
  int data;
  symbols_sent++;
  if (entry < 0) begin
    fail($sformatf("case has no cells for symbol tag %0d of variant %0d", tag, variant));
    return;
  end
  first_cell = int'(symbol_memory[entry][51:32]);
  carriers   = int'(symbol_memory[entry][31:16]);
  dx         = int'(symbol_memory[entry][15:8]);
  pilots     = dx == 0 ? 0 : (carriers - 1) / dx + 1;
  data       = carriers - pilots;
  for (int k = 0; k < carriers && rst_n; k++) begin
    fft_valid  = 1'b1;
    fft_symbol = tag;
    fft_first  = k == 0;
    if (dx == 0) begin
      fft_pilot = 1'b0;
      fft_index = 15'(k);
      fft_cell  = boot_cell_memory[first_cell + k];
    end else begin
      logic [23:0] word = cell_memory[first_cell + k];
      int          slot = ((k - pilots) * PERMUTATION_STEP) % (data == 0 ? 1 : data);
      fft_pilot = k < pilots;
      fft_index = k < pilots ? 15'(k * dx) : 15'((slot / (dx - 1)) * dx + slot % (dx - 1) + 1);
      fft_cell  = case_full_cells ? word : {widen_component(word[15:8]), widen_component(word[7:0])};
    end
    cells_sent++;
    clk_drive();
    if (dx != 0 && fft_cell_gap > 0) begin
      fft_valid = 1'b0;
      clk_drive(fft_cell_gap);
    end
  end
  fft_valid  = 1'b0;
  fft_first  = 1'b0;
  fft_pilot  = 1'b0;
  fft_symbol = 4'($urandom);
  fft_index  = 15'($urandom);
  fft_cell   = 24'($urandom);
endtask

// ============================================================================
// Record sink
// ============================================================================

// Ready patterns: 0 always ready, 1 random with the given percentage, 2 stalls of 20 to 3,000
// cycles between stretches 75% ready. stream_held holds m_axis_tready low over any pattern.
int          ready_pattern   = 0;
bit          stream_held     = 1'b0;
int          ready_percent   = 100;
int          stream_words    = 0;
int          stream_records  = 0;
longint      stream_stall_cycles = 0;
logic [35:0] received_words [$];

initial begin : record_sink
  automatic int stall = 0;
  wait (run_started);
  forever begin
    clk_drive();
    case (ready_pattern)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = $urandom_range(99, 0) < ready_percent;
      default: begin
        if (stall > 0) begin
          stall--;
          m_axis_tready = 1'b0;
        end else if ($urandom_range(127, 0) == 0) begin
          stall = $urandom_range(3000, 20);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = $urandom_range(3, 0) != 0;
        end
      end
    endcase
    if (stream_held) begin
      m_axis_tready = 1'b0;
    end
    @(negedge clk);
    if (rst_n && m_axis_tvalid === 1'b1) begin
      if (m_axis_tready) begin
        received_words.push_back({m_axis_tuser[2], m_axis_tuser[1:0], m_axis_tlast, m_axis_tdata});
        stream_words++;
        if (m_axis_tlast) begin
          stream_records++;
        end
      end else begin
        stream_stall_cycles++;
      end
    end
  end
end

// Compares the words received so far with the case's records, word by word
task automatic check_records(input string what);
  int compared = received_words.size() < record_word_total ? received_words.size() : record_word_total;
  int mismatches = 0;
  check_count++;
  if (received_words.size() != record_word_total) begin
    fail($sformatf("%s: %0d stream words received, %0d expected", what, received_words.size(),
                   record_word_total));
  end
  for (int k = 0; k < compared; k++) begin
    if (received_words[k] !== record_memory[k]) begin
      mismatches++;
      if (mismatches <= 8) begin
        fail($sformatf("%s: stream word %0d is %09h (failed, type, last, data), expected %09h", what, k,
                       received_words[k], record_memory[k]));
      end
    end
  end
  if (mismatches > 8) begin
    fail($sformatf("%s: %0d stream words differ in all", what, mismatches));
  end
endtask
