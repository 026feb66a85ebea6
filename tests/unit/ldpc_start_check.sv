// ============================================================================
// ldpc_start_check.sv: the decoder starts ldpc_config only while it is idle
// ============================================================================

// Every start that the decoder gives its configuration sequencer comes while
// the sequencer's ready is set, or before its first start since the reset.
// The second assertion is the invariant that makes the proof inductive.
module ldpc_start_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state,
  input logic       accept,
  input logic       config_ready
);

  localparam logic [2:0] DECODER_LOAD = 3'd1;

  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (accept) begin
      started <= 1'b1;
    end
  end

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
    assert (!accept || config_ready || !started);
    assert (state == DECODER_LOAD || config_ready || !started);
  end

endmodule

bind ldpc_top ldpc_start_check u_start_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .state        (state),
  .accept       (accept),
  .config_ready (config_ready)
);
