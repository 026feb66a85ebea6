// ============================================================================
// ldpc_output.sv: hard-decision stream of the outer codeword
// ============================================================================

module ldpc_output
  import ldpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [4:0]        info_groups,
  input  logic [12:0]       ksig,
  input  logic [GROUPS-1:0] shortened,
  input  logic [5:0]        partial_group,
  input  logic [8:0]        pad_bits,
  output logic              busy,

  output logic              read_enable,
  output logic [8:0]        read_address,
  input  word_t             read_data,

  output logic              hd_valid,
  input  logic              hd_ready,
  output logic [7:0]        hd_data,
  output logic [7:0]        hd_mask,
  output logic              hd_first,
  output logic              hd_last,
  output logic              undecided
);

  localparam int BEATS = 360 / 8;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    SEEK,
    READ,
    STREAM
  } state_t;

  state_t       state;
  logic [4:0]   group;
  logic [3:0]   word;
  logic [5:0]   beat;
  logic [9:0]   beat_count;
  logic [9:0]   lead_beats;
  logic [9:0]   info_end;
  logic [9:0]   last_beat;
  logic         first_beat;
  logic [7:0]   previous;
  logic [359:0] signs;
  logic [1:0]   capture;
  logic [3:0]   capture_word [2];
  logic         advance;
  logic [2:0]   shift;
  logic [7:0]   below_shift;
  logic         long_code;

  assign advance     = !hd_valid || hd_ready;
  assign shift       = pad_bits[2:0];
  assign below_shift = 8'((9'd1 << shift) - 9'd1);

  // First parity beat and last beat, both fixed by the code
  assign long_code = info_groups == 5'd18;
  assign info_end  = long_code ? 10'd789 : 10'd384;
  assign last_beat = long_code ? 10'd809 : 10'd404;

  // ==========================================================================
  // Group reads
  // ==========================================================================

  assign read_enable  = state == READ && word < 4'(GROUP_WORDS);
  assign read_address = 9'(group) * 9'(GROUP_WORDS) + 9'(word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture[0] <= 1'b0;
      capture[1] <= 1'b0;
    end else begin
      capture[0] <= read_enable;
      capture[1] <= capture[0];
    end
  end

  always_ff @(posedge clk) begin
    capture_word[0] <= word;
    capture_word[1] <= capture_word[0];
    if (capture[1]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        signs[lane * GROUP_WORDS + int'(capture_word[1])] <= read_data[lane*LLR_BITS + LLR_BITS - 1];
      end
    end
  end

  // ==========================================================================
  // Undecided positions
  // ==========================================================================

  // A posterior of 0 decides its bit by the tie rule alone. The codeword is
  // undecided once 64 positions of the streamed groups end that way (LDPC
  // decoder specification, section 6.2). The lanes' zero flags are registered
  // first, off the memory's read path. Each word's count is added to a 6-bit
  // total, whose carry out (the 64th position) sets the flag and stops the
  // count.
  logic [LANES-1:0] zero_lanes;
  logic             zero_check;
  logic [5:0]       zero_sum;
  logic [5:0]       zero_total;
  logic [6:0]       zero_next;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      zero_lanes[lane] <= read_data[lane*LLR_BITS +: LLR_BITS] == '0;
    end
  end

  // Count of the word's zero flags: sums of 8 lanes, then of the 5 sums
  logic [3:0] zero_octet [LANES/8];

  always_comb begin
    for (int octet = 0; octet < LANES / 8; octet++) begin
      zero_octet[octet] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        zero_octet[octet] = zero_octet[octet] + 4'(zero_lanes[octet * 8 + lane]);
      end
    end
    zero_sum = '0;
    for (int octet = 0; octet < LANES / 8; octet++) begin
      zero_sum = zero_sum + 6'(zero_octet[octet]);
    end
    zero_next = 7'(zero_total) + 7'(zero_sum);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_check <= 1'b0;
      zero_total <= '0;
      undecided  <= 1'b0;
    end else begin
      zero_check <= capture[1];
      if (start && state == IDLE) begin
        zero_total <= '0;
        undecided  <= 1'b0;
      end else if (zero_check && !undecided) begin
        zero_total <= zero_next[5:0];
        undecided  <= zero_next[6];
      end
    end
  end

  // ==========================================================================
  // Beat data
  // ==========================================================================

  // The outer codeword starts (pad_bits mod 8) bits into a beat, so the groups
  // ahead of the partial group leave their last bits for the next beat, which
  // takes them from the previous beat's byte. The partial group's first beat
  // joins that carry to its own non-padded bits, and from there on every
  // group is byte aligned again.
  logic [7:0]  current;
  logic [15:0] pair;
  logic [7:0]  carried;
  logic [7:0]  take_carried;
  logic [7:0]  data;

  assign current = signs[8 * int'(beat) +: 8];
  assign pair    = {current, previous};
  assign carried = pair[4'd8 - 4'(shift) +: 8];

  always_comb begin
    if (6'(group) < partial_group) begin
      take_carried = 8'hff;
    end else if (6'(group) == partial_group && first_beat) begin
      take_carried = below_shift;
    end else begin
      take_carried = 8'h00;
    end
    data = (carried & take_carried) | (current & ~take_carried);
  end

  // ==========================================================================
  // Beat mask
  // ==========================================================================

  logic [7:0] mask;

  always_comb begin
    if (beat_count < lead_beats || beat_count >= info_end) begin
      mask = 8'h00;
    end else if (beat_count == lead_beats) begin
      mask = ~below_shift;
    end else begin
      mask = 8'hff;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      group      <= '0;
      word       <= '0;
      beat       <= '0;
      beat_count <= '0;
      first_beat <= 1'b0;
      hd_valid   <= 1'b0;
    end else begin
      if (hd_valid && hd_ready) begin
        hd_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state      <= LEAD;
            group      <= '0;
            beat_count <= '0;
          end
        end
        LEAD: begin
          if (beat_count == lead_beats) begin
            state <= SEEK;
          end else if (advance) begin
            hd_valid   <= 1'b1;
            beat_count <= beat_count + 10'd1;
          end
        end
        SEEK: begin
          if (shortened[6'(group)]) begin
            group <= group + 5'd1;
          end else begin
            state <= READ;
            word  <= '0;
          end
        end
        READ: begin
          if (word != 4'(GROUP_WORDS + 2)) begin
            word <= word + 4'd1;
          end else begin
            state      <= STREAM;
            beat       <= (6'(group) == partial_group) ? 6'(pad_bits[8:3]) : 6'd0;
            first_beat <= 1'b1;
          end
        end
        default: begin
          if (advance) begin
            hd_valid   <= 1'b1;
            beat_count <= beat_count + 10'd1;
            first_beat <= 1'b0;
            if (beat != 6'(BEATS - 1)) begin
              beat <= beat + 6'd1;
            end else if (beat_count == last_beat) begin
              state <= IDLE;
            end else begin
              state <= SEEK;
              group <= group + 5'd1;
            end
          end
        end
      endcase
    end
  end

  // Leading zeros stand for the information bits that shorten the outer code
  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      lead_beats <= 10'(((long_code ? 13'd6312 : 13'd3072) - ksig) >> 3);
      previous   <= '0;
    end
    if (state == LEAD && beat_count != lead_beats && advance) begin
      hd_data  <= '0;
      hd_mask  <= '0;
      hd_first <= beat_count == '0;
      hd_last  <= 1'b0;
    end
    if (state == STREAM && advance) begin
      hd_data  <= data;
      hd_mask  <= mask;
      hd_first <= beat_count == '0;
      hd_last  <= beat_count == last_beat;
      previous <= current;
    end
  end

  assign busy = state != IDLE || hd_valid;

endmodule
