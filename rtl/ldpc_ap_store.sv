// ============================================================================
// ldpc_ap_store.sv: one frame of additional parity in the spare words
// ============================================================================

module ldpc_ap_store
  import ldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame,
  input  logic        capture_start,
  input  logic        decode_start,
  input  logic        decode_detail,
  input  logic [15:0] values,

  input  logic        llr_valid,
  input  logic [15:0] llr_data,
  input  logic [2:0]  llr_count,
  input  logic        llr_last,

  output logic        capturing,
  output logic [13:0] combine_count,
  output logic        discarded,

  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [4:0]  write_byte,
  output logic [7:0]  write_data,

  input  logic        read_free,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  word_t       read_data,

  input  logic        feed_ready,
  output logic        feed_valid,
  output logic [15:0] feed_data,
  output logic [2:0]  feed_count
);

  localparam int FOUR_BIT_VALUES = (512 - 405) * LANES;

  typedef enum logic [1:0] {
    EMPTY,
    CAPTURING,
    CAPTURED,
    ACTIVE
  } state_t;

  state_t      state;
  logic        two_bit;
  logic [13:0] stored;
  logic [13:0] consumed;
  logic [13:0] captured_values;
  logic        capture_busy;
  logic        unused;
  logic        request_valid;
  logic [15:0] request;
  logic        advance;
  logic [14:0] available;
  logic [13:0] share;
  logic        stream_open;
  logic        stream_end;

  // A decode's share is worked out over the two cycles after its start, long
  // before the load or the configuration use it.
  assign unused    = state == CAPTURED || (state == ACTIVE && consumed < stored);
  assign available = 15'(stored) - 15'(consumed);
  assign share     = (32'(request) > 32'(available)) ? 14'(available) : 14'(request);

  always_ff @(posedge clk) begin
    if (decode_start) begin
      request <= values;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  // A capture replaces the held frame. A frame pulse hands a captured frame
  // to the decodes of the new frame and retires an active one. An L1-Basic
  // decode rewinds the frame, so that a frame decoded again takes its shares
  // from the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= EMPTY;
      two_bit       <= 1'b0;
      stored        <= '0;
      consumed      <= '0;
      combine_count <= '0;
      discarded     <= 1'b0;
      request_valid <= 1'b0;
      advance       <= 1'b0;
    end else begin
      discarded <= 1'b0;
      if (frame) begin
        case (state)
          CAPTURING: begin
            state     <= EMPTY;
            discarded <= 1'b1;
          end
          CAPTURED: begin
            state    <= ACTIVE;
            consumed <= '0;
          end
          ACTIVE: begin
            state     <= EMPTY;
            discarded <= consumed < stored;
          end
          default: begin
          end
        endcase
      end else if (capture_start) begin
        state         <= CAPTURING;
        two_bit       <= 32'(values) > FOUR_BIT_VALUES;
        discarded     <= unused;
      end else if (state == CAPTURING && !capture_busy) begin
        state  <= CAPTURED;
        stored <= captured_values;
      end

      request_valid <= decode_start && decode_detail && state == ACTIVE && !frame;
      advance       <= request_valid;
      if (decode_start) begin
        combine_count <= '0;
      end
      if (request_valid) begin
        combine_count <= share;
      end
      if (advance) begin
        consumed <= consumed + combine_count;
      end
      if (decode_start && !decode_detail) begin
        consumed <= '0;
      end
    end
  end

  // A parity stream is swallowed up to its last beat even when a frame pulse
  // abandons the capture or refuses it in its first cycle, because the
  // equalizer goes on sending it and the idle load must not see it.
  assign stream_end = llr_valid && llr_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_open <= 1'b0;
    end else if (capture_start) begin
      stream_open <= 1'b1;
    end else if (stream_end) begin
      stream_open <= 1'b0;
    end
  end

  assign capturing = state == CAPTURING || stream_open;

  // ==========================================================================
  // Capture and replay
  // ==========================================================================

  logic capture_go;
  logic source_go;
  logic source_busy;

  assign capture_go = capture_start && !frame;
  assign source_go  = request_valid && share != '0;

  // A decode starts only after the previous one has taken all its values
  always_ff @(posedge clk) begin
    if (rst_n && decode_start) begin
      assert (!source_busy);
    end
  end

  ldpc_ap_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (capture_go),
    .two_bit       (two_bit),
    .total         (values),
    .abort         (frame && state == CAPTURING),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_count     (llr_count),
    .llr_last      (llr_last),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_byte    (write_byte),
    .write_data    (write_data),
    .busy          (capture_busy),
    .stored        (captured_values)
  );

  ldpc_ap_source u_source (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (source_go),
    .two_bit      (two_bit),
    .first        (consumed),
    .count        (share),
    .llr_valid    (llr_valid),
    .llr_last     (llr_last),
    .read_free    (read_free),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .feed_ready   (feed_ready),
    .feed_valid   (feed_valid),
    .feed_data    (feed_data),
    .feed_count   (feed_count),
    .busy         (source_busy)
  );

endmodule
