// ============================================================================
// undecided_count.sv: ECO patch of ldpc_output for the layouts of commit 990b32e
// ============================================================================
//
// The logic that commit 7189872 gives ldpc_output's undecided flag, cut at the
// registers that the layouts of runs r108 and r109 already hold: it replaces
// the cone in front of u_ldpc.u_output.undecided and the registers zero_word
// and zero_partial (eco/undecided_count/README.rst). Inputs are the Q nets of
// the named registers; undecided_next drives the D pin of the existing
// undecided register. zero_total is the count's new register.

module undecided_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] zero_lanes,      // u_ldpc.u_output.zero_lanes
  input  logic        zero_check,      // u_ldpc.u_output.zero_check
  input  logic        undecided,       // u_ldpc.u_output.undecided
  input  logic        hd_request,      // u_bch.hd_request
  input  logic [2:0]  ldpc_state,      // u_ldpc.state
  input  logic [2:0]  output_state,    // u_ldpc.u_output.state
  input  logic        hd_valid,        // u_ldpc.u_output.hd_valid
  output logic        undecided_next
);

  // ldpc_output's start && state == IDLE: output_start of ldpc_top is
  // hd_request && state == IDLE && !output_busy, and output_busy is
  // state != IDLE || hd_valid in ldpc_output (IDLE is 0 in both)
  logic       clear;
  logic [3:0] zero_octet [5];
  logic [5:0] zero_sum;
  logic [5:0] zero_total;
  logic [6:0] zero_next;

  assign clear = hd_request && ldpc_state == 3'd0 && output_state == 3'd0 && !hd_valid;

  always_comb begin
    for (int octet = 0; octet < 5; octet++) begin
      zero_octet[octet] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        zero_octet[octet] = zero_octet[octet] + 4'(zero_lanes[octet * 8 + lane]);
      end
    end
    zero_sum = '0;
    for (int octet = 0; octet < 5; octet++) begin
      zero_sum = zero_sum + 6'(zero_octet[octet]);
    end
    zero_next = 7'(zero_total) + 7'(zero_sum);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_total <= '0;
    end else if (clear) begin
      zero_total <= '0;
    end else if (zero_check && !undecided) begin
      zero_total <= zero_next[5:0];
    end
  end

  always_comb begin
    if (clear) begin
      undecided_next = 1'b0;
    end else if (zero_check && !undecided) begin
      undecided_next = zero_next[6];
    end else begin
      undecided_next = undecided;
    end
  end

endmodule
