// ============================================================================
// tb_tests_ldpc.svh: L1 bit order run
// ============================================================================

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
