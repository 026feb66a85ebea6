// ============================================================================
// l1c_top.sv: frame sequencing, L1 descrambling and record stream
// ============================================================================

module l1c_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_frame_enable,
  input  logic        cmd_redecode,

  input  logic        bootstrap_found,
  input  logic [23:0] tim_sample,
  input  logic [7:0]  tim_metric,
  input  logic        fields_valid,
  input  logic [31:0] fields,

  output logic        peq_start,
  output logic [3:0]  peq_symbol,
  output logic [14:0] peq_first_cell,
  output logic [14:0] peq_cells,
  output logic [4:0]  peq_dx,
  output logic [1:0]  peq_decimation,
  output logic [12:0] peq_seed_first,
  output logic [12:0] peq_seed_later,
  input  logic        peq_busy,
  input  logic        peq_need_symbol,
  input  logic [3:0]  peq_need_tag,
  input  logic [3:0]  peq_end_symbol,
  input  logic [14:0] peq_end_cell,
  input  logic        peq_overrun,

  output logic        fft_req,
  output logic [3:0]  fft_req_symbol,

  output logic        ldpc_start,
  output logic        ldpc_detail,
  output logic [2:0]  ldpc_mode,
  output logic [12:0] ldpc_ksig,
  input  logic        ldpc_done,
  input  logic        ldpc_converged,
  input  logic        ldpc_undecided,
  input  logic [5:0]  ldpc_iterations,
`ifdef TAKIN_FINAL
  output logic        ldpc_ap_capture,
  output logic [15:0] ldpc_ap_values,
`endif

  output logic        bch_start,
  output logic        bch_code,
  input  logic        info_valid,
  output logic        info_ready,
  input  logic [7:0]  info_data,
  input  logic [7:0]  info_mask,
  input  logic        info_first,
  input  logic        info_last,
  input  logic        bch_done,
  input  logic        bch_ok,
  input  logic [4:0]  bch_corrected,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [2:0]  m_axis_tuser,

  output logic        frame_busy,
  output logic [7:0]  frame_events,
  output logic [31:0] boot_fields,
  output logic [23:0] boot_sample,
  output logic [7:0]  boot_metric,
  output logic [31:0] basic_summary
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // preamble_structure is the bootstrap symbol 3 byte of the signaling fields
  localparam int          STRUCTURE_LSB  = 16;
  localparam int          CONFIDENCE_LSB = 24;

  localparam logic [1:0]  RECORD_BOOT    = 2'd0;
  localparam logic [1:0]  RECORD_BASIC   = 2'd1;
  localparam logic [1:0]  RECORD_DETAIL  = 2'd2;

  localparam logic [12:0] BASIC_BITS     = 13'd200;
  localparam logic [15:0] BCH_PARITY     = 16'd168;

  localparam int EVENT_BOOTSTRAP = 0;
  localparam int EVENT_DROPPED   = 1;
  localparam int EVENT_BASIC_OK  = 2;
  localparam int EVENT_BASIC_BAD = 3;
  localparam int EVENT_DETAIL_OK = 4;
  localparam int EVENT_DETAIL_BAD = 5;
  localparam int EVENT_REJECTED  = 6;
  localparam int EVENT_OVERRUN   = 7;

  // ==========================================================================
  // Preamble tables
  // ==========================================================================

  // Preamble pilot spacing per row of preamble_structure / 5, with 32 coded as 0
  function automatic logic [4:0] row_dx(input logic [4:0] row);
    case (row)
      5'd0:  row_dx = 5'd16;
      5'd1:  row_dx = 5'd8;
      5'd2:  row_dx = 5'd6;
      5'd3:  row_dx = 5'd4;
      5'd4:  row_dx = 5'd3;
      5'd5:  row_dx = 5'd4;
      5'd6:  row_dx = 5'd3;
      5'd7:  row_dx = 5'd0; 
      5'd8:  row_dx = 5'd16;
      5'd9:  row_dx = 5'd12;
      5'd10: row_dx = 5'd8;
      5'd11: row_dx = 5'd6;
      5'd12: row_dx = 5'd4;
      5'd13: row_dx = 5'd3;
      5'd14: row_dx = 5'd3;
      5'd15: row_dx = 5'd4;
      5'd16: row_dx = 5'd4;
      5'd17: row_dx = 5'd3;
      5'd18: row_dx = 5'd0; 
      5'd19: row_dx = 5'd0; 
      5'd20: row_dx = 5'd24;
      5'd21: row_dx = 5'd16;
      5'd22: row_dx = 5'd12;
      5'd23: row_dx = 5'd8;
      5'd24: row_dx = 5'd6;
      5'd25: row_dx = 5'd6;
      5'd26: row_dx = 5'd8;
      5'd27: row_dx = 5'd3;
      5'd28: row_dx = 5'd8;
      default: row_dx = 5'd3;
    endcase
  endfunction

  // Pilot decimation so that at most 2,048 pilots are stored per symbol
  function automatic logic [1:0] pilot_decimation(input logic [1:0] fft, input logic [4:0] dx);
    pilot_decimation = 2'd0;
    case (fft)
      2'd0: begin
        if (dx == 5'd3) pilot_decimation = 2'd1;
      end
      2'd1: begin
        if (dx == 5'd3) pilot_decimation = 2'd2;
        else if (dx == 5'd4 || dx == 5'd6) pilot_decimation = 2'd1;
      end
      default: begin
        if (dx == 5'd3) pilot_decimation = 2'd3;
        else if (dx == 5'd6) pilot_decimation = 2'd2;
        else if (dx == 5'd8 || dx == 5'd12) pilot_decimation = 2'd1;
      end
    endcase
  endfunction

  // Reference sequence state at used carrier 0, from model/preamble.py reference_seed()
  function automatic logic [12:0] reference_seed(input logic [1:0] fft, input logic [2:0] reduction);
    reference_seed = 13'h001B;
    case ({fft, reduction})
      {2'd0, 3'd1}: reference_seed = 13'h1305;
      {2'd0, 3'd2}: reference_seed = 13'h0E03;
      {2'd0, 3'd3}: reference_seed = 13'h0234;
      {2'd0, 3'd4}: reference_seed = 13'h1A88;
      {2'd1, 3'd1}: reference_seed = 13'h0E03;
      {2'd1, 3'd2}: reference_seed = 13'h1A88;
      {2'd1, 3'd3}: reference_seed = 13'h186F;
      {2'd1, 3'd4}: reference_seed = 13'h152F;
      {2'd2, 3'd1}: reference_seed = 13'h1A88;
      {2'd2, 3'd2}: reference_seed = 13'h152F;
      {2'd2, 3'd3}: reference_seed = 13'h0936;
      {2'd2, 3'd4}: reference_seed = 13'h14D6;
      default: reference_seed = 13'h001B;
    endcase
  endfunction

  // L1-Basic cells per FEC mode (QPSK modes only are decoded)
  function automatic logic [14:0] basic_cells(input logic [2:0] mode);
    case (mode)
      3'd1:    basic_cells = 15'd3820;
      3'd2:    basic_cells = 15'd934;
      default: basic_cells = 15'd484;
    endcase
  endfunction

  // ==========================================================================
  // Frame sequencer
  // ==========================================================================

  typedef enum logic [4:0] {
    FRAME_IDLE,
    FRAME_WAIT_FIELDS,
    FRAME_STRUCTURE,
    FRAME_BOOT_HEADER,
    FRAME_BOOT_FIELDS,
    FRAME_BOOT_TIMING,
    FRAME_CODEWORD,
    FRAME_EQUALIZER,
    FRAME_HEADER,
    FRAME_DECODE,
    FRAME_PAYLOAD,
    FRAME_TRAILER,
    FRAME_NEXT,
    FRAME_SEGMENTS,
    FRAME_SEGMENT_BITS,
    FRAME_PUNCTURE,
    FRAME_PUNCTURE_SUM,
    FRAME_FEC_BITS,
    FRAME_REPEAT,
    FRAME_ROUND,
`ifdef TAKIN_FINAL
    FRAME_CELLS,
    FRAME_PARITY_SUM,
    FRAME_PARITY_CELLS,
    FRAME_PARITY_CAPTURE,
    FRAME_PARITY_EQUALIZER,
    FRAME_PARITY_WAIT
`else
    FRAME_CELLS
`endif
  } frame_state_t;

  frame_state_t frame_state;

`ifdef TAKIN_FINAL
  logic [15:0] parity_total;
  logic [16:0] parity_sum;
  logic [15:0] parity_cells;
  logic        parity_cancel;
  logic        later_bootstrap;
  logic [4:0]  parity_left;
  logic        parity_started;
  logic [1:0]  held_parity;
  logic [15:0] segment_parity;
  logic [15:0] decode_share;
`endif

  logic        replay;
  logic        have_fields;
  logic [31:0] fields_held;
  logic [23:0] sample_held;
  logic [7:0]  metric_held;
  logic [3:0]  frame_number;
  logic [7:0]  structure_rest;
  logic [4:0]  structure_row;
  logic [2:0]  basic_mode;
  logic        fields_failed;
  logic        fields_bad;
  logic [1:0]  fft_size;
  logic        detail;
  logic [4:0]  segment;
  logic [4:0]  segment_count;
  logic [2:0]  codeword_mode;
  logic [12:0] codeword_bits;
  logic        codeword_supported;
  logic [3:0]  position_symbol;
  logic [14:0] position_cell;
  logic        overrun_seen;
  logic        overrun_previous;
  logic        overrun_rise;
  logic        decoder_finished;

  // L1-Basic fields that set up L1-Detail
  logic [25:0] basic_fields;
  logic [2:0]  preamble_symbols;
  logic [2:0]  preamble_reduction;
  logic [12:0] detail_bytes;
  logic [2:0]  detail_fec;
  logic [1:0]  detail_parity;

  assign preamble_symbols   = basic_fields[25:23];
  assign preamble_reduction = basic_fields[22:20];
  assign detail_bytes       = basic_fields[17:5];
  assign detail_fec         = basic_fields[4:2];
  assign detail_parity      = basic_fields[1:0];

  // Segmentation arithmetic
  logic [16:0] work_a;
  logic [17:0] work_b;
  logic [13:0] work_count;
  logic [12:0] segment_outer;
  logic [14:0] segment_fec;
  logic [5:0]  puncture_factor;
  logic [2:0]  puncture_shift;
  logic [15:0] puncture_offset;
  logic [15:0] outer_limit;
  logic [14:0] parity_bits;
  logic [15:0] segment_size;

  always_comb begin
    segment_size    = 16'd6312;
    outer_limit     = 16'd6312;
    parity_bits     = 15'd9720;
    puncture_factor = 6'd11;
    puncture_shift  = 3'd4;
    puncture_offset = 16'd4653;
    case (codeword_mode)
      3'd1: begin
        segment_size    = 16'd2352;
        outer_limit     = 16'd3072;
        parity_bits     = 15'd12960;
        puncture_factor = 6'd7;
        puncture_shift  = 3'd1;
        puncture_offset = 16'd0;
      end
      3'd2: begin
        segment_size    = 16'd3072;
        outer_limit     = 16'd3072;
        parity_bits     = 15'd12960;
        puncture_factor = 6'd2;
        puncture_shift  = 3'd0;
        puncture_offset = 16'd6036;
      end
      default: begin
      end
    endcase
  end

  // Record handshake with the stream
  logic        push_valid;
  logic        push_ready;
  logic [31:0] push_data;
  logic        push_last;
  logic [2:0]  push_user;
  logic        payload_active;
  logic        payload_valid;
  logic [31:0] payload_word;
  logic        payload_done;
  logic        bch_finished;
  logic        bch_good;
  logic [4:0]  bch_fixed;
  logic        codeword_failed;

  logic [31:0] header_word;
  logic [31:0] trailer_word;

  assign header_word  = {4'd0, frame_number, 3'd0, codeword_mode, segment, codeword_bits};
  assign codeword_failed = ~codeword_supported | ~bch_good | overrun_seen | (ldpc_undecided & codeword_supported);
  assign trailer_word = {codeword_failed, bch_good & codeword_supported, ldpc_converged & codeword_supported,
                         overrun_seen, ~codeword_supported, ldpc_undecided & codeword_supported, 5'd0,
                         bch_fixed & {5{codeword_supported}}, 10'd0, ldpc_iterations & {6{codeword_supported}}};

  logic bootstrap_taken;
  logic codeword_overrun;

  // A confidence of 0 marks a failed signaling decode, and no preamble can be placed.
  assign fields_failed = (fields_held[STRUCTURE_LSB +: 8] >= 8'd160) | (fields_held[CONFIDENCE_LSB +: 8] == 8'd0);

  // A bootstrap found while the fields of the previous one are still awaited replaces it.
  assign bootstrap_taken = bootstrap_found & cfg_frame_enable &
                           ((frame_state == FRAME_IDLE) | (frame_state == FRAME_WAIT_FIELDS));

  // The equalizer holds overrun until it takes its next start, which comes after the
  // next codeword has cleared overrun_seen. Only the rising edge is taken, so that the
  // flag of a range that lost the macros does not fail the codeword after it.
  assign overrun_rise = peq_overrun & ~overrun_previous;
`ifdef TAKIN_FINAL
  assign codeword_overrun = overrun_rise & (frame_state != FRAME_PARITY_WAIT);
`else
  assign codeword_overrun = overrun_rise;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state     <= FRAME_IDLE;
      replay          <= 1'b0;
      have_fields     <= 1'b0;
      frame_number    <= 4'd0;
      fields_bad      <= 1'b0;
      detail          <= 1'b0;
      segment         <= 5'd0;
      segment_count   <= 5'd0;
      codeword_mode   <= 3'd0;
      codeword_bits   <= 13'd0;
      codeword_supported <= 1'b0;
      peq_start       <= 1'b0;
      ldpc_start      <= 1'b0;
      bch_start       <= 1'b0;
      fft_req         <= 1'b0;
      fft_req_symbol  <= 4'd8;
      overrun_seen    <= 1'b0;
      overrun_previous <= 1'b0;
      decoder_finished <= 1'b0;
      frame_events    <= 8'h00;
    end else begin
      peq_start    <= 1'b0;
      ldpc_start   <= 1'b0;
      bch_start    <= 1'b0;
      fft_req      <= 1'b0;
      frame_events <= 8'h00;

      frame_events[EVENT_BOOTSTRAP] <= bootstrap_found;
      frame_events[EVENT_DROPPED]   <= bootstrap_found & cfg_frame_enable & ~bootstrap_taken;
      frame_events[EVENT_REJECTED]  <= cmd_redecode & ((frame_state != FRAME_IDLE) | ~have_fields);
      frame_events[EVENT_OVERRUN]   <= codeword_overrun;

      if (peq_need_symbol) begin
        fft_req        <= 1'b1;
        fft_req_symbol <= peq_need_tag;
      end

      overrun_previous <= peq_overrun;
      if (codeword_overrun) begin
        overrun_seen <= 1'b1;
      end

      // The decoder may finish while a record still waits for the stream.
      if (ldpc_done) begin
        decoder_finished <= 1'b1;
      end

      case (frame_state)
        FRAME_IDLE: begin
          if (bootstrap_taken) begin
            replay       <= 1'b0;
            frame_number <= frame_number + 4'd1;
            frame_state  <= FRAME_WAIT_FIELDS;
          end else if (cmd_redecode && have_fields) begin
            replay       <= 1'b1;
            frame_number <= frame_number + 4'd1;
            frame_state  <= FRAME_STRUCTURE;
          end
        end

        FRAME_WAIT_FIELDS: begin
          if (fields_valid) begin
            have_fields <= 1'b1;
            frame_state <= FRAME_STRUCTURE;
          end
        end

        // Division of preamble_structure by 5, one subtraction per cycle
        FRAME_STRUCTURE: begin
          if (structure_rest >= 8'd5) begin
            frame_state <= FRAME_STRUCTURE;
          end else begin
            fields_bad         <= fields_failed;
            detail             <= 1'b0;
            segment            <= 5'd0;
            codeword_mode      <= structure_rest[2:0] + 3'd1;
            codeword_bits      <= BASIC_BITS;
            codeword_supported <= (structure_rest < 8'd3) & ~fields_failed;
            position_symbol    <= 4'd8;
            position_cell      <= 15'd0;
            if (fields_failed) begin
              frame_state <= FRAME_BOOT_HEADER;
            end else begin
              frame_state <= FRAME_CODEWORD;
            end
          end
        end

        FRAME_BOOT_HEADER: begin
          if (push_ready) begin
            frame_state <= FRAME_BOOT_FIELDS;
          end
        end

        FRAME_BOOT_FIELDS: begin
          if (push_ready) begin
            frame_state <= FRAME_BOOT_TIMING;
          end
        end

        FRAME_BOOT_TIMING: begin
          if (push_ready) begin
            if (fields_bad) begin
              frame_state <= FRAME_IDLE;
            end else begin
              frame_state <= FRAME_HEADER;
            end
          end
        end

        // L1-Basic is started ahead of the bootstrap record, because a held stream must
        // not delay it past the first send of symbol 8.
        FRAME_CODEWORD: begin
          overrun_seen     <= 1'b0;
          decoder_finished <= 1'b0;
          if (codeword_supported) begin
            ldpc_start  <= 1'b1;
            frame_state <= FRAME_EQUALIZER;
          end else if (detail) begin
            frame_state <= FRAME_HEADER;
          end else begin
            frame_state <= FRAME_BOOT_HEADER;
          end
        end

        // The equalizer starts one cycle after the decoder so that the decoder holds its
        // configuration before the first LLR arrives.
        FRAME_EQUALIZER: begin
          peq_start <= 1'b1;
          if (replay || detail) begin
            fft_req        <= 1'b1;
            fft_req_symbol <= position_symbol;
          end
          if (detail) begin
            frame_state <= FRAME_HEADER;
          end else begin
            frame_state <= FRAME_BOOT_HEADER;
          end
        end

        FRAME_HEADER: begin
          if (push_ready) begin
            if (codeword_supported) begin
              frame_state <= FRAME_DECODE;
            end else begin
              frame_state <= FRAME_TRAILER;
            end
          end
        end

        FRAME_DECODE: begin
          if (ldpc_done || decoder_finished) begin
            bch_start   <= 1'b1;
            frame_state <= FRAME_PAYLOAD;
          end
        end

        FRAME_PAYLOAD: begin
          if (payload_done && bch_finished) begin
            frame_state <= FRAME_TRAILER;
          end
        end

        FRAME_TRAILER: begin
          if (push_ready && !peq_busy) begin
            if (!detail) begin
              frame_events[EVENT_BASIC_OK]  <= ~codeword_failed;
              frame_events[EVENT_BASIC_BAD] <= codeword_failed;
            end else begin
              frame_events[EVENT_DETAIL_OK]  <= ~codeword_failed;
              frame_events[EVENT_DETAIL_BAD] <= codeword_failed;
            end
            position_symbol <= peq_end_symbol;
            position_cell   <= peq_end_cell;
            frame_state     <= FRAME_NEXT;
          end
        end

        FRAME_NEXT: begin
          if (!detail) begin
            if (codeword_failed || detail_bytes == 13'd0 || detail_fec > 3'd6) begin
              frame_state <= FRAME_IDLE;
            end else begin
              detail        <= 1'b1;
              segment       <= 5'd0;
              segment_count <= 5'd0;
              codeword_mode <= detail_fec + 3'd1;
              frame_state   <= FRAME_SEGMENTS;
            end
          end else if (segment + 5'd1 < segment_count && !codeword_failed) begin
            segment     <= segment + 5'd1;
            frame_state <= FRAME_CODEWORD;
`ifdef TAKIN_FINAL
          end else if (!codeword_failed && (detail_parity == 2'd1 || detail_parity == 2'd2)) begin
            frame_state <= FRAME_PARITY_SUM;
`endif
          end else begin
            frame_state <= FRAME_IDLE;
          end
        end

        // Number of segments: ceil(size bits / segment size)
        FRAME_SEGMENTS: begin
          if (!work_a[16] && work_a != 17'd0) begin
            segment_count <= segment_count + 5'd1;
          end else begin
            frame_state <= FRAME_SEGMENT_BITS;
          end
        end

        // Information bits per segment: 8 * ceil(size bits / (8 * segments))
        FRAME_SEGMENT_BITS: begin
          if (work_b < {2'b00, detail_bytes, 3'b000}) begin
            frame_state <= FRAME_SEGMENT_BITS;
          end else begin
            codeword_bits      <= {work_count[9:0], 3'b000};
            codeword_supported <= (codeword_mode <= 3'd3);
            frame_state        <= FRAME_PUNCTURE;
          end
        end

        FRAME_PUNCTURE: begin
          frame_state <= FRAME_PUNCTURE_SUM;
        end

        FRAME_PUNCTURE_SUM: begin
          if (work_count[5:0] == 6'd0) begin
            frame_state <= FRAME_FEC_BITS;
          end
        end

        FRAME_FEC_BITS: begin
          frame_state <= FRAME_REPEAT;
        end

        FRAME_REPEAT: begin
          frame_state <= FRAME_ROUND;
        end

        FRAME_ROUND: begin
          frame_state <= FRAME_CELLS;
        end

        FRAME_CELLS: begin
          frame_state <= FRAME_CODEWORD;
        end
`ifdef TAKIN_FINAL

        // Additional parity of the next frame follows the last segment's cells
        FRAME_PARITY_SUM: begin
          if (parity_cancel) begin
            frame_state <= FRAME_IDLE;
          end else if (parity_left == 5'd0) begin
            frame_state <= FRAME_PARITY_CELLS;
          end
        end

        FRAME_PARITY_CELLS: begin
          if (parity_cancel) begin
            frame_state <= FRAME_IDLE;
          end else begin
            frame_state <= FRAME_PARITY_CAPTURE;
          end
        end

        FRAME_PARITY_CAPTURE: begin
          if (parity_cancel) begin
            frame_state <= FRAME_IDLE;
          end else begin
            frame_state <= FRAME_PARITY_EQUALIZER;
          end
        end

        FRAME_PARITY_EQUALIZER: begin
          peq_start      <= 1'b1;
          fft_req        <= 1'b1;
          fft_req_symbol <= position_symbol;
          frame_state    <= FRAME_PARITY_WAIT;
        end

        FRAME_PARITY_WAIT: begin
          if (parity_started && !peq_busy) begin
            frame_state <= FRAME_IDLE;
          end
        end
`endif

        default: begin
          frame_state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // Arithmetic registers
  always_ff @(posedge clk) begin
    case (frame_state)
      FRAME_IDLE: begin
        if (cmd_redecode) begin
          structure_rest <= fields_held[STRUCTURE_LSB +: 8];
          structure_row  <= 5'd0;
        end
      end

      FRAME_WAIT_FIELDS: begin
        structure_rest <= fields[STRUCTURE_LSB +: 8];
        structure_row  <= 5'd0;
      end

      FRAME_STRUCTURE: begin
        if (structure_rest >= 8'd5) begin
          structure_rest <= structure_rest - 8'd5;
          structure_row  <= structure_row + 5'd1;
        end else begin
          basic_mode <= structure_rest[2:0] + 3'd1;
          peq_dx     <= row_dx(structure_row);
          if (structure_row < 5'd7) begin
            fft_size <= 2'd0;
          end else if (structure_row < 5'd18) begin
            fft_size <= 2'd1;
          end else begin
            fft_size <= 2'd2;
          end
          peq_cells <= basic_cells(structure_rest[2:0] + 3'd1);
        end
      end

      FRAME_NEXT: begin
        work_a     <= {1'b0, detail_bytes, 3'b000};
        work_b     <= 18'd0;
        work_count <= 14'd0;
      end

      FRAME_SEGMENTS: begin
        if (!work_a[16] && work_a != 17'd0) begin
          work_a <= work_a - {1'b0, segment_size};
        end
      end

      FRAME_SEGMENT_BITS: begin
        if (work_b < {2'b00, detail_bytes, 3'b000}) begin
          work_b     <= work_b + {10'd0, segment_count, 3'b000};
          work_count <= work_count + 14'd1;
        end
      end

      // N_outer = K_sig + 168, then the punctured bit count A * (K_bch - N_outer) + B,
      // with K_bch - N_outer taken as (K_bch - 168) - K_sig
      FRAME_PUNCTURE: begin
        segment_outer <= codeword_bits + 13'(BCH_PARITY);
        work_a        <= 17'd0;
        work_b        <= {2'b00, outer_limit} - {5'd0, codeword_bits};
        work_count    <= {8'd0, puncture_factor};
      end

      FRAME_PUNCTURE_SUM: begin
        if (work_count[5:0] != 6'd0) begin
          work_a     <= work_a + work_b[16:0];
          work_count <= work_count - 14'd1;
        end else begin
          work_a <= (work_a >> puncture_shift) + {1'b0, puncture_offset};
        end
      end

      // N_FEC = N_outer + N_ldpc - K_bch - N_punc, rounded up to even for QPSK
      FRAME_FEC_BITS: begin
        segment_fec    <= {2'b00, segment_outer} + parity_bits;
        work_b         <= {segment_outer[11:0], 6'd0} - {3'd0, segment_outer, 2'd0};
      end

      // Repetition of FEC mode 1: 2 * floor(61 * N_outer / 16) - 508
      FRAME_REPEAT: begin
        segment_fec    <= segment_fec - work_a[14:0];
        work_count     <= 14'((work_b + {5'd0, segment_outer}) >> 4);
      end

      FRAME_ROUND: begin
        segment_fec <= segment_fec + {14'd0, segment_fec[0]};
      end

      FRAME_CELLS: begin
        if (codeword_mode == 3'd1) begin
          peq_cells <= {1'b0, segment_fec[14:1]} + {1'b0, work_count} - 15'd254;
        end else begin
          peq_cells <= {1'b0, segment_fec[14:1]};
        end
      end
`ifdef TAKIN_FINAL

      // Two parity values per QPSK cell
      FRAME_PARITY_CELLS: begin
        peq_cells <= parity_cells[15] ? 15'h7fff : parity_cells[14:0];
      end
`endif

      default: begin
      end
    endcase
  end

`ifdef TAKIN_FINAL
  // ==========================================================================
  // Additional parity
  // ==========================================================================

  // Every segment of a frame carries K times its own cell count of parity
  // values (K = L1B_L1_Detail_additional_parity_mode, N_FEC + N_repeat being
  // two values per cell). Decodes ask for their share with the K of the last
  // capture, and the decoder combines it only when that capture belongs to
  // the frame being decoded.
  assign segment_parity = (detail_parity == 2'd2) ? {peq_cells, 1'b0} : {1'b0, peq_cells};
  assign decode_share   = (held_parity == 2'd2) ? {peq_cells, 1'b0}
                        : (held_parity == 2'd1) ? {1'b0, peq_cells} : 16'd0;
  assign ldpc_ap_values = ldpc_ap_capture ? parity_total : (detail ? decode_share : 16'd0);

  // The count saturates at 65,535 values and the request at 32,767 cells,
  // the widths of the decoder's count and of cfg_cells. The store keeps at
  // most 8,560 values, so the cut never loses a kept one.
  assign parity_sum   = {1'b0, parity_total} + {1'b0, segment_parity};
  assign parity_cells = {1'b0, parity_total[15:1]} + {15'd0, parity_total[0]};

  // Any bootstrap after the frame's own and before the capture starts belongs
  // to the frame that the parity is meant for, which was not started, so the
  // capture is not started either. This holds for a bootstrap during the
  // segments and for one before a re-decode. From the capture pulse on, the
  // decoder drops the parity itself.
  assign parity_cancel = (bootstrap_found || later_bootstrap)
                      && (frame_state == FRAME_PARITY_SUM || frame_state == FRAME_PARITY_CELLS
                          || frame_state == FRAME_PARITY_CAPTURE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_total    <= '0;
      parity_left     <= '0;
      parity_started  <= 1'b0;
      held_parity     <= 2'd0;
      later_bootstrap <= 1'b0;
      ldpc_ap_capture <= 1'b0;
    end else begin
      ldpc_ap_capture <= frame_state == FRAME_PARITY_CAPTURE && !parity_cancel;
      if (frame_state == FRAME_NEXT) begin
        parity_total <= '0;
        parity_left  <= segment_count;
      end else if (frame_state == FRAME_PARITY_SUM && parity_left != 5'd0) begin
        parity_total <= parity_sum[16] ? 16'hffff : parity_sum[15:0];
        parity_left  <= parity_left - 5'd1;
      end
      // A bootstrap that starts no frame moves the decoder's store on, so the
      // held parity no longer belongs to the frame that a re-decode repeats.
      if (frame_state == FRAME_PARITY_CAPTURE && !parity_cancel) begin
        held_parity <= detail_parity;
      end else if (bootstrap_found && !bootstrap_taken) begin
        held_parity <= 2'd0;
      end
      if (bootstrap_taken) begin
        later_bootstrap <= 1'b0;
      end else if (bootstrap_found) begin
        later_bootstrap <= 1'b1;
      end
      if (frame_state == FRAME_PARITY_EQUALIZER) begin
        parity_started <= 1'b0;
      end else if (peq_busy) begin
        parity_started <= 1'b1;
      end
    end
  end

`endif
  // Held frame data
  always_ff @(posedge clk) begin
    if (bootstrap_taken) begin
      sample_held <= tim_sample;
      metric_held <= tim_metric;
    end
    if (frame_state == FRAME_WAIT_FIELDS && fields_valid) begin
      fields_held <= fields;
    end
  end

  // Codeword configuration
  // These hold from the codeword's start until the trailer, and the units take them with
  // their start pulses.
  assign ldpc_detail    = detail;
  assign ldpc_mode      = codeword_mode;
  assign ldpc_ksig      = codeword_bits;
  assign bch_code       = detail & (codeword_mode >= 3'd3);
  assign peq_symbol     = position_symbol;
  assign peq_first_cell = position_cell;
  assign peq_decimation = pilot_decimation(fft_size, peq_dx);
  assign peq_seed_first = reference_seed(fft_size, 3'd4);
  assign peq_seed_later = reference_seed(fft_size, detail ? preamble_reduction : 3'd0);

  assign frame_busy    = (frame_state != FRAME_IDLE);
  assign boot_fields   = fields_held;
  assign boot_sample   = sample_held;
  assign boot_metric   = metric_held;

  // A failed L1-Basic leaves the summary of the last one decoded
  always_ff @(posedge clk) begin
    if (frame_state == FRAME_NEXT && !detail && !codeword_failed) begin
      basic_summary <= {3'd0, basic_mode, preamble_symbols, preamble_reduction, detail_parity, detail_fec,
                        detail_bytes, fft_size};
    end
  end

  // ==========================================================================
  // Decoded bits: descrambling and word packing
  // ==========================================================================

  logic [7:0]  beat_data;
  logic [7:0]  beat_mask;
  logic [3:0]  beat_left;
  logic        beat_last;
  logic        beat_bit;
  logic        beat_info;
  logic        flushing;
  logic [15:0] scrambler;
  logic [12:0] bit_count;
  logic [5:0]  word_fill;
  logic        word_full;
  logic        scramble_bit;
  logic        clear_bits;
  logic        shift_bit;
  logic        shift_value;
  logic        payload_done_q;

  assign payload_active = (frame_state == FRAME_PAYLOAD);
  assign info_ready     = payload_active & (beat_left == 4'd0) & ~flushing & ~payload_done_q;
  assign beat_bit       = beat_data[0];
  assign beat_info      = beat_mask[0];
  assign word_full      = (word_fill == 6'd32);

  // The scrambler advances once per eight information bits.
  always_comb begin
    case (bit_count[2:0])
      3'd0:    scramble_bit = scrambler[2];
      3'd1:    scramble_bit = scrambler[3];
      3'd2:    scramble_bit = scrambler[4];
      3'd3:    scramble_bit = scrambler[5];
      3'd4:    scramble_bit = scrambler[9];
      3'd5:    scramble_bit = scrambler[12];
      3'd6:    scramble_bit = scrambler[13];
      default: scramble_bit = scrambler[15];
    endcase
  end

  assign clear_bits  = (frame_state == FRAME_HEADER);
  assign shift_bit   = ~word_full & (((beat_left != 4'd0) & beat_info) | (flushing & (word_fill != 6'd0)));
  assign shift_value = flushing ? 1'b0 : (beat_bit ^ scramble_bit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_left      <= 4'd0;
      beat_last      <= 1'b0;
      flushing       <= 1'b0;
      word_fill      <= 6'd0;
      bit_count      <= 13'd0;
      payload_done_q <= 1'b0;
      bch_finished   <= 1'b0;
    end else begin
      if (clear_bits) begin
        beat_left      <= 4'd0;
        flushing       <= 1'b0;
        word_fill      <= 6'd0;
        bit_count      <= 13'd0;
        payload_done_q <= 1'b0;
        bch_finished   <= 1'b0;
      end else begin
        if (bch_done) begin
          bch_finished <= 1'b1;
        end

        if (info_valid && info_ready) begin
          beat_left <= 4'd8;
          beat_last <= info_last;
          if (info_first) begin
            bit_count <= 13'd0;
          end
        end else if (beat_left != 4'd0 && (!beat_info || !word_full)) begin
          beat_left <= beat_left - 4'd1;
          if (beat_left == 4'd1 && beat_last) begin
            flushing <= 1'b1;
          end
        end

        if (shift_bit && !flushing) begin
          bit_count <= bit_count + 13'd1;
        end

        if (payload_valid && push_ready) begin
          word_fill <= 6'd0;
        end else if (shift_bit) begin
          word_fill <= word_fill + 6'd1;
        end

        // The last partial word is filled with zeros, then the flush ends.
        if (flushing && word_fill == 6'd0 && !payload_valid) begin
          flushing       <= 1'b0;
          payload_done_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_bits) begin
      scrambler <= 16'h018F;
    end else if (info_valid && info_ready && info_first) begin
      scrambler <= 16'h018F;
    end else if (shift_bit && !flushing && bit_count[2:0] == 3'd7) begin
      scrambler <= scrambler[0] ? ((scrambler >> 1) ^ 16'hD31C) : (scrambler >> 1);
    end

    if (info_valid && info_ready) begin
      beat_data <= info_data;
      beat_mask <= info_mask;
    end else if (beat_left != 4'd0 && (!beat_info || !word_full)) begin
      beat_data <= beat_data >> 1;
      beat_mask <= beat_mask >> 1;
    end

    if (shift_bit) begin
      payload_word <= {payload_word[30:0], shift_value};
    end

    if (bch_done) begin
      bch_good  <= bch_ok;
      bch_fixed <= bch_corrected;
    end

    // L1-Basic bits 42 to 67: preamble symbols to L1-Detail parity mode
    if (shift_bit && !flushing && !detail && bit_count >= 13'd42 && bit_count <= 13'd67) begin
      basic_fields <= {basic_fields[24:0], shift_value};
    end
  end

  // A partial word is only sent once it has been padded to 32 bits.
  assign payload_valid = word_full;
  assign payload_done  = payload_done_q;

  // ==========================================================================
  // Record mux
  // ==========================================================================

  always_comb begin
    push_valid = 1'b0;
    push_data  = header_word;
    push_last  = 1'b0;
    push_user  = {1'b0, detail ? RECORD_DETAIL : RECORD_BASIC};
    case (frame_state)
      FRAME_BOOT_HEADER: begin
        push_valid = 1'b1;
        push_data  = {4'd0, frame_number, 11'd0, 13'd64};
        push_user  = {fields_bad, RECORD_BOOT};
      end
      FRAME_BOOT_FIELDS: begin
        push_valid = 1'b1;
        push_data  = fields_held;
        push_user  = {fields_bad, RECORD_BOOT};
      end
      FRAME_BOOT_TIMING: begin
        push_valid = 1'b1;
        push_data  = {metric_held, sample_held};
        push_last  = 1'b1;
        push_user  = {fields_bad, RECORD_BOOT};
      end
      FRAME_HEADER: begin
        push_valid = 1'b1;
      end
      FRAME_PAYLOAD: begin
        push_valid = payload_valid;
        push_data  = payload_word;
      end
      FRAME_TRAILER: begin
        push_valid = ~peq_busy;
        push_data  = trailer_word;
        push_last  = 1'b1;
        push_user  = {codeword_failed, detail ? RECORD_DETAIL : RECORD_BASIC};
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Output register slice
  // ==========================================================================

  // m_axis_tready only selects between the skid and the output registers, so its input
  // path ends one mux before a flop.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic [2:0]  skid_user;
  logic        output_open;

  assign output_open = ~m_axis_tvalid | m_axis_tready;
  assign push_ready  = ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 3'd0;
      skid_valid    <= 1'b0;
    end else begin
      if (output_open) begin
        m_axis_tvalid <= skid_valid | push_valid;
        m_axis_tlast  <= skid_valid ? skid_last : push_last;
        m_axis_tuser  <= skid_valid ? skid_user : push_user;
        skid_valid    <= 1'b0;
      end else if (push_valid && push_ready) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_open) begin
      m_axis_tdata <= skid_valid ? skid_data : push_data;
    end else if (push_valid && push_ready) begin
      skid_data <= push_data;
      skid_last <= push_last;
      skid_user <= push_user;
    end
  end

endmodule
