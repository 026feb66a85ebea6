// ============================================================================
// ldpc_repeat_check.sv: repetition count load of the mutant in ldpc_config
// ============================================================================

// The mutant of ldpc_config that holds !start && delay == '0 at 1 for
// repeat_bits loads the count under mutated_load in place of original_load,
// both written as the sequencer's branches read. The first assertion says
// that the two agree in every state reached under the assumption, so the
// mutant can change no register and no output. The assumption is what
// ldpc_start_check.sv proves of the decoder, and the other assertions are the
// invariants that make the proof inductive.
module ldpc_repeat_check (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       ready,
  input logic [3:0] phase,
  input logic [4:0] delay,
  input logic [3:0] count
);

  localparam logic [3:0] PHASE_IDLE     = 4'd0;
  localparam logic [3:0] PHASE_PUNCTURE = 4'd1;
  localparam logic [3:0] PHASE_REPEAT   = 4'd3;

  logic started;
  logic original_load;
  logic mutated_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  assign original_load = !(!start && delay == 5'd1) && (!start && delay == '0)
                      && phase == PHASE_REPEAT && count == '0;
  assign mutated_load  = !(!start && delay == 5'd1) && phase == PHASE_REPEAT && count == '0;

  // Every run starts in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @(posedge clk) begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  always @(posedge clk) begin
    assume (!start || ready || !started);
    assert (original_load == mutated_load);
    assert (!ready || (phase == PHASE_IDLE && delay == '0));
    assert (started || (phase == PHASE_IDLE && delay == '0));
    assert (delay == '0 || phase == PHASE_PUNCTURE);
  end

endmodule

bind ldpc_config ldpc_repeat_check u_repeat_check (
  .clk   (clk),
  .rst_n (rst_n),
  .start (start),
  .ready (ready),
  .phase (phase),
  .delay (delay),
  .count (count)
);
