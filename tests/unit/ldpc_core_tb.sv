// ============================================================================
// ldpc_core_tb.sv: unit testbench of ldpc_core on a step program
// ============================================================================

`timescale 1ns / 1ps

module ldpc_core_tb;
  import ldpc_pkg::*;

  localparam int MAX_WORDS = 512;
  localparam int MAX_STEPS = 4096;
  localparam int MAX_ITERATIONS = 8;

  logic       clk;
  logic       rst_n;
  logic       restart;
  logic       decoding;
  logic [8:0] records_per_iteration;
  logic       first_iteration;
  logic       rf_busy;
  logic       idle;
  logic       unclean;
  logic       issue_valid;
  issue_t     issue;
  logic       issue_ready;
  logic       core_read_enable;
  logic [8:0] core_read_address;
  word_t      read_data;
  logic       core_write_enable;
  logic [8:0] core_write_address;
  word_t      core_write_data;

  initial begin
    clk = 1'b0;
    forever #6.667 clk = !clk;
  end

  ldpc_core u_dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (1'b0),
    .scan_en               (1'b0),
    .code                  (1'b1),
    .restart               (restart),
    .decoding              (decoding),
    .records_per_iteration (records_per_iteration),
    .first_iteration       (first_iteration),
    .rf_fill_start         (1'b0),
    .rf_writeback_start    (1'b0),
    .rf_busy               (rf_busy),
    .idle                  (idle),
    .unclean               (unclean),
    .issue_valid           (issue_valid),
    .issue                 (issue),
    .issue_ready           (issue_ready),
    .read_enable           (core_read_enable),
    .read_address          (core_read_address),
    .read_data             (read_data),
    .write_enable          (core_write_enable),
    .write_address         (core_write_address),
    .write_data            (core_write_data)
  );

  // ==========================================================================
  // Posterior memory
  // ==========================================================================

  // The bench loads and reads the words through the same ports while the
  // core is idle.
  logic       bench_owns;
  logic       bench_write_enable;
  logic [8:0] bench_write_address;
  word_t      bench_write_data;
  logic       bench_read_enable;
  logic [8:0] bench_read_address;
  logic       write_enable;
  logic [8:0] write_address;
  word_t      write_data;
  logic       read_enable;
  logic [8:0] read_address;

  assign write_enable  = bench_owns ? bench_write_enable : core_write_enable;
  assign write_address = bench_owns ? bench_write_address : core_write_address;
  assign write_data    = bench_owns ? bench_write_data : core_write_data;
  assign read_enable   = bench_owns ? bench_read_enable : core_read_enable;
  assign read_address  = bench_owns ? bench_read_address : core_read_address;

  for (genvar part = 0; part < MACROS; part++) begin : g_macro
    sram_512x32 u_llr (
      .clk           (clk),
      .test_mode     (1'b0),
      .write_enable  (write_enable),
      .write_mask    (4'hf),
      .write_address (write_address),
      .write_data    (write_data[32*part +: 32]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[32*part +: 32])
    );
  end

  // ==========================================================================
  // Program
  // ==========================================================================

  int          words;
  int          iterations;
  int          segments;
  int          steps;
  word_t       initial_word [MAX_WORDS];
  word_t       expected_word [MAX_ITERATIONS][MAX_WORDS];
  int          expected_clean [MAX_ITERATIONS];
  issue_t      step_list [MAX_STEPS];
  int          errors;
  int          reached;
  int          watchdog;
  bit          dirty;

  function automatic issue_t make_step(int first, int last, int lifo, int address, int rotation);
    issue_t step;
    step            = '0;
    step.first      = 1'(first);
    step.last       = 1'(last);
    step.lifo       = 1'(lifo);
    step.layer_end  = 1'(lifo);
    step.a_valid    = 1'b1;
    step.a_address  = 9'(address);
    step.a_rotation = rotation_t'(rotation);
    step.lanes      = 6'(LANES);
    return step;
  endfunction

  task automatic load_program(string path);
    int    handle;
    string line;
    string word;
    int    a;
    int    b;
    int    c;
    int    d;
    int    e;
    int    loaded;
    int    iteration;
    int    expected;
    word_t value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    loaded    = 0;
    iteration = -1;
    expected  = 0;
    steps     = 0;
    while ($fgets(line, handle) != 0) begin
      word = "";
      if (line.len() >= 2 && line[0] != "#") begin
        void'($sscanf(line, "%s", word));
      end
      if (word == "words") begin
        void'($sscanf(line, "words %d", words));
      end else if (word == "iterations") begin
        void'($sscanf(line, "iterations %d", iterations));
      end else if (word == "segments") begin
        void'($sscanf(line, "segments %d", segments));
      end else if (word == "memory") begin
        void'($sscanf(line, "memory %h", value));
        initial_word[loaded] = value;
        loaded++;
      end else if (word == "step") begin
        void'($sscanf(line, "step %d %d %d %d %d", a, b, c, d, e));
        step_list[steps] = make_step(a, b, c, d, e);
        steps++;
      end else if (word == "iteration") begin
        iteration++;
        expected = 0;
        void'($sscanf(line, "iteration %d", expected_clean[iteration]));
      end else if (word == "expect") begin
        void'($sscanf(line, "expect %h", value));
        expected_word[iteration][expected] = value;
        expected++;
      end
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Bench access to the memory
  // ==========================================================================

  // Inputs change 1 ns after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic write_word(int address, word_t value);
    next_cycle();
    bench_write_enable  = 1'b1;
    bench_write_address = 9'(address);
    bench_write_data    = value;
    next_cycle();
    bench_write_enable = 1'b0;
  endtask

  // Read data is captured two edges after the read
  task automatic check_words(int iteration);
    word_t value;
    for (int address = 0; address < words; address++) begin
      next_cycle();
      bench_read_enable  = 1'b1;
      bench_read_address = 9'(address);
      next_cycle();
      bench_read_enable = 1'b0;
      next_cycle();
      value = read_data;
      if (value !== expected_word[iteration][address]) begin
        if (errors < 20) begin
          $display("FAIL iteration %0d word %0d: %h, expected %h", iteration + 1, address, value,
                   expected_word[iteration][address]);
        end
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && decoding && unclean) begin
      dirty = 1'b1;
    end
  end

  // Reversed sub-layers of three or more steps that waited behind another's
  // update: the path this bench is built to reach
  always @(posedge clk) begin
    if (rst_n && !u_dut.active_valid && u_dut.pending_valid && u_dut.pending_lifo
        && 4'(u_dut.pending_last - u_dut.pending_first) >= 4'd2) begin
      reached++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string path;
    int    issued;
    bit    fire;

    errors                = 0;
    reached               = 0;
    rst_n                 = 1'b0;
    restart               = 1'b0;
    decoding              = 1'b0;
    first_iteration       = 1'b0;
    records_per_iteration = '0;
    issue_valid           = 1'b0;
    issue                 = '0;
    bench_owns            = 1'b1;
    bench_write_enable    = 1'b0;
    bench_write_address   = '0;
    bench_write_data      = '0;
    bench_read_enable     = 1'b0;
    bench_read_address    = '0;

    if (!$value$plusargs("case=%s", path)) begin
      path = "tests/cases/ldpc_core/ldpc_core_cases.txt";
    end
    load_program(path);

    repeat (4) next_cycle();
    rst_n = 1'b1;
    for (int address = 0; address < words; address++) begin
      write_word(address, initial_word[address]);
    end

    // Decode start as the decoder sequences it
    next_cycle();
    bench_owns            = 1'b0;
    records_per_iteration = 9'(segments);
    first_iteration       = 1'b1;
    decoding              = 1'b1;
    restart               = 1'b1;
    next_cycle();
    restart = 1'b0;

    for (int iteration = 0; iteration < iterations; iteration++) begin
      dirty  = 1'b0;
      issued = 0;
      next_cycle();
      issue_valid = 1'b1;
      issue       = step_list[0];
      watchdog = 0;
      while (issued < steps && watchdog < 100000) begin
        @(negedge clk);
        fire = issue_valid && issue_ready;
        next_cycle();
        watchdog++;
        if (fire) begin
          issued++;
          if (issued == steps) begin
            issue_valid = 1'b0;
          end else begin
            issue = step_list[issued];
          end
        end
      end

      watchdog = 0;
      next_cycle();
      while (!idle && watchdog < 1000) begin
        next_cycle();
        watchdog++;
      end
      if (issued != steps || !idle) begin
        $display("FAIL iteration %0d: %0d of %0d steps issued, idle %0d", iteration + 1, issued, steps, idle);
        errors++;
        break;
      end
      if (dirty == 1'(expected_clean[iteration])) begin
        $display("FAIL iteration %0d: unclean %0d, expected %0d", iteration + 1, dirty,
                 1 - expected_clean[iteration]);
        errors++;
      end

      bench_owns = 1'b1;
      check_words(iteration);
      next_cycle();
      bench_owns      = 1'b0;
      first_iteration = 1'b0;
    end

    if (reached == 0) begin
      $display("FAIL no reversed sub-layer waited");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ldpc_core_tb: %0d iterations of %0d steps, %0d reversed sub-layers waited", iterations,
               steps, reached);
    end else begin
      $display("FAIL ldpc_core_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
