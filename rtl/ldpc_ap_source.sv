// ============================================================================
// ldpc_ap_source.sv: stored parity values replayed into the load stream
// ============================================================================

module ldpc_ap_source
  import ldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        two_bit,
  input  logic [13:0] first,
  input  logic [13:0] count,

  // End of the received stream of the codeword being loaded
  input  logic        llr_valid,
  input  logic        llr_last,

  input  logic        read_free,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  word_t       read_data,

  input  logic        feed_ready,
  output logic        feed_valid,
  output logic [15:0] feed_data,
  output logic [2:0]  feed_count,

  output logic        busy
);

  localparam int FIRST_WORD = 405;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    SEEK,
    RUN
  } phase_t;

  phase_t      phase;
  logic [13:0] skip;
  logic [13:0] remaining;
  logic [6:0]  offset;
  logic [6:0]  per_word;
  logic [6:0]  word_left;
  logic [1:0]  issue_count;
  logic        issue;

  assign per_word  = two_bit ? 7'(2 * LANES) : 7'(LANES);
  assign word_left = per_word - offset;

  // ==========================================================================
  // Reads
  // ==========================================================================

  // One read per pair of values: the held word would cost more than the
  // port cycles, which the load leaves mostly free.
  always_comb begin
    issue_count = 2'd2;
    if (word_left < 7'd2 || remaining < 14'd2) begin
      issue_count = 2'd1;
    end
  end

  assign issue       = phase == RUN && read_free && feed_ready;
  assign read_enable = issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      skip         <= '0;
      remaining    <= '0;
      offset       <= '0;
      read_address <= 9'(FIRST_WORD);
    end else if (start) begin
      phase        <= (count != '0) ? ARMED : IDLE;
      skip         <= first;
      remaining    <= count;
      read_address <= 9'(FIRST_WORD);
    end else begin
      case (phase)
        ARMED: begin
          if (llr_valid && llr_last) begin
            phase <= SEEK;
          end
        end
        SEEK: begin
          if (skip >= 14'(per_word)) begin
            skip         <= skip - 14'(per_word);
            read_address <= read_address + 9'd1;
          end else begin
            offset <= 7'(skip);
            phase  <= RUN;
          end
        end
        RUN: begin
          if (issue) begin
            remaining <= remaining - 14'(issue_count);
            offset    <= offset + 7'(issue_count);
            if (remaining == 14'(issue_count)) begin
              phase <= IDLE;
            end else if (word_left == 7'(issue_count)) begin
              offset       <= '0;
              read_address <= read_address + 9'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Values
  // ==========================================================================

  // Read data is valid two cycles after the read, before any later read
  // of the load can replace it. The word is 80 two-bit slots, and a four-bit
  // value takes two of them.
  logic [1:0] pending_valid;
  logic [6:0] pending_offset [2];
  logic [1:0] pending_count  [2];
  logic [6:0] slot;
  logic [7:0] window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid[0] <= 1'b0;
      pending_valid[1] <= 1'b0;
      feed_valid       <= 1'b0;
    end else begin
      pending_valid[0] <= issue && !start;
      pending_valid[1] <= pending_valid[0] && !start;
      feed_valid       <= pending_valid[1] && !start;
    end
  end

  always_ff @(posedge clk) begin
    pending_offset[0] <= offset;
    pending_count[0]  <= issue_count;
    pending_offset[1] <= pending_offset[0];
    pending_count[1]  <= pending_count[0];
  end

  assign slot   = two_bit ? pending_offset[1] : {pending_offset[1][5:0], 1'b0};
  assign window = read_data[2*int'(slot) +: 8];

  function automatic logic [3:0] expand(logic [1:0] code);
    case (code)
      2'b00:   return 4'd2;
      2'b01:   return 4'd6;
      2'b10:   return 4'b1110;
      default: return 4'b1010;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    feed_count <= 3'(pending_count[1]);
    if (two_bit) begin
      feed_data <= {8'd0, expand(window[3:2]), expand(window[1:0])};
    end else begin
      feed_data <= {8'd0, window};
    end
  end

  assign busy = phase != IDLE || pending_valid[0] || pending_valid[1] || feed_valid;

endmodule
