// ============================================================================
// ldpc_load.sv: received LLRs into posterior memory, half chunk at a time
// ============================================================================

module ldpc_load
  import ldpc_pkg::*;
  import ldpc_rom_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [2:0]        table_index,
  input  logic [4:0]        info_groups,
  input  logic [12:0]       outer_bits,
  input  logic [GROUPS-1:0] shortened,
  input  logic [5:0]        partial_group,
  input  logic [8:0]        pad_bits,
  input  logic              padding_ready,
  input  logic              sizes_ready,
  input  logic [14:0]       repeat_bits,
  input  logic              code,
  input  logic [13:0]       kept_bits,
`ifdef TAKIN_FINAL
  input  logic [13:0]       extra_bits,
`endif

  input  logic              llr_valid,
  input  logic [15:0]       llr_data,
  input  logic [2:0]        llr_count,
  input  logic              llr_last,

  output logic [MACROS-1:0] write_enable,
  output logic [8:0]        write_address,
  output word_t             write_data,
  output logic              read_enable,
  output logic [8:0]        read_address,
  input  word_t             read_data,

`ifdef TAKIN_FINAL
  output logic              busy,
  output logic              queue_open
`else
  output logic              busy
`endif
);

  // Cursor 0 takes the even stream values (FEC bits 0 to R - 1) and cursor 1
  // the odd ones (FEC bits R to N_sent - 1), R = N_sent / 2.
  localparam int CURSORS    = 2;
  localparam int PIECE      = CHUNK_VALUES / 2;
  localparam int PIECES     = 2 * MACROS;
  localparam int HALF_LANES = MACRO_LANES / 2;

  // Cursor 1 cannot place a value before the sizes are known, 35 cycles after
  // start, so its queue also holds the values of that wait and of its seek.
  localparam int QUEUE_DEPTH [CURSORS] = '{32, 64};

  typedef enum logic [3:0] {
    SECTION_IDLE,
    SECTION_WAIT,
    SECTION_SPLIT,
    SECTION_WALK,
    SECTION_DIVIDE,
    SECTION_PLACE,
    SECTION_INFO,
    SECTION_REPEAT,
    SECTION_KEPT,
    SECTION_END
  } section_t;

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_STREAM,
    LOAD_CONSTANT,
    LOAD_DONE
  } load_t;

  load_t load_state;

  // ==========================================================================
  // Input split
  // ==========================================================================

  logic       stream_odd;
  logic       stream_done;
  logic [2:0] push_count [CURSORS];
  logic [3:0] push_value [CURSORS][4];

  always_comb begin
    for (int cursor = 0; cursor < CURSORS; cursor++) begin
      logic second;
      second = 1'(cursor) ^ stream_odd;
      push_count[cursor]    = llr_valid ? 3'((4'(llr_count) + 4'(!second)) >> 1) : 3'd0;
      push_value[cursor][0] = second ? llr_data[7:4] : llr_data[3:0];
      push_value[cursor][1] = second ? llr_data[15:12] : llr_data[11:8];
      push_value[cursor][2] = 4'd0;
      push_value[cursor][3] = 4'd0;
    end
`ifdef TAKIN_FINAL

    // Replayed parity follows the received stream and continues cursor 1
    if (stream_done) begin
      push_count[0] = 3'd0;
      push_count[1] = llr_valid ? llr_count : 3'd0;
      for (int value = 0; value < 4; value++) begin
        push_value[1][value] = llr_data[4*value +: 4];
      end
    end
`endif
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_odd  <= 1'b0;
      stream_done <= 1'b0;
    end else if (start) begin
      stream_odd  <= 1'b0;
      stream_done <= 1'b0;
    end else if (llr_valid && !stream_done) begin
      stream_odd  <= stream_odd ^ llr_count[0];
      stream_done <= llr_last;
    end
  end

  // ==========================================================================
  // Input queues
  // ==========================================================================

  logic [5:0] queue_head  [CURSORS];
  logic [6:0] queue_count [CURSORS];
  logic [2:0] take        [CURSORS];
  logic [3:0] head_values [CURSORS][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int cursor = 0; cursor < CURSORS; cursor++) begin
        queue_head[cursor]  <= '0;
        queue_count[cursor] <= '0;
      end
    end else if (start) begin
      for (int cursor = 0; cursor < CURSORS; cursor++) begin
        queue_head[cursor]  <= '0;
        queue_count[cursor] <= '0;
      end
    end else begin
      for (int cursor = 0; cursor < CURSORS; cursor++) begin
        queue_head[cursor]  <= (queue_head[cursor] + 6'(take[cursor])) & 6'(QUEUE_DEPTH[cursor] - 1);
        queue_count[cursor] <= queue_count[cursor] + 7'(push_count[cursor]) - 7'(take[cursor]);
      end
    end
  end

  // Four banks by index modulo 4, so that the four values at the head (the
  // only ones a cycle can take) and the values pushed in a cycle each lie in
  // different banks
  for (genvar cursor = 0; cursor < CURSORS; cursor++) begin : g_queue
    localparam int ROW_BITS = $clog2(QUEUE_DEPTH[cursor] / 4);

    logic [3:0] rows [4][2**ROW_BITS];
    logic [5:0] tail;
    logic [3:0] bank_out [4];

    assign tail = queue_head[cursor] + 6'(queue_count[cursor]);

    always_ff @(posedge clk) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [1:0] value;
        logic [5:0] index;
        value = 2'(bank) - tail[1:0];
        index = tail + 6'(value);
        if (3'(value) < push_count[cursor]) begin
          rows[bank][index[ROW_BITS+1:2]] <= push_value[cursor][value];
        end
      end
    end

    always_comb begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [1:0] value;
        logic [5:0] index;
        value = 2'(bank) - queue_head[cursor][1:0];
        index = queue_head[cursor] + 6'(value);
        bank_out[bank] = rows[bank][index[ROW_BITS+1:2]];
      end
      for (int value = 0; value < 4; value++) begin
        head_values[cursor][value] = bank_out[queue_head[cursor][1:0] + 2'(value)];
      end
    end
  end

  // ==========================================================================
  // Cursors
  // ==========================================================================

  // A piece is half of a chunk, the values of four lanes of one macro in a
  // column group, and a group holds ten pieces.
  section_t    section        [CURSORS];
  logic [14:0] section_left   [CURSORS];
  logic        section_final  [CURSORS];
  logic        section_first  [CURSORS];
  logic [5:0]  group          [CURSORS];
  logic [5:0]  slot           [CURSORS];
  logic [3:0]  piece          [CURSORS];
  logic [5:0]  position       [CURSORS];
  logic [5:0]  piece_low      [CURSORS];
  logic        piece_open     [CURSORS];
  logic        buffer_active  [CURSORS];
  logic        buffer_pending [CURSORS][2];

  logic [5:0]  run_left        [CURSORS];
  logic        piece_full      [CURSORS];
  logic        section_end     [CURSORS];
  logic        cursor_end      [CURSORS];
  logic        need_sizes      [CURSORS];
  logic        continue_open   [CURSORS];
  logic [5:0]  next_info_group [CURSORS];
  logic [5:0]  current_unit    [CURSORS];

  logic [5:0]  parity_groups;
  logic [14:0] kept_total;
  logic [3:0]  pad_piece;
  logic [5:0]  pad_position;
  logic [5:0]  constant_slot;

  assign parity_groups = code ? 6'd27 : 6'd36;
  assign pad_piece     = 4'(pad_bits / 9'(PIECE));
  assign pad_position  = 6'(pad_bits % 9'(PIECE));
`ifdef TAKIN_FINAL

  // Stored parity continues the kept parity through the punctured part and
  // wraps into the sent part
  assign kept_total = 15'(kept_bits) + 15'(extra_bits);
`else
  assign kept_total = 15'(kept_bits);
`endif

  always_comb begin
    for (int cursor = 0; cursor < CURSORS; cursor++) begin
      current_unit[cursor]  = (section[cursor] == SECTION_INFO) ? group[cursor] : slot[cursor];
      need_sizes[cursor]    = (section[cursor] == SECTION_INFO) ? !padding_ready : !sizes_ready;

      // First information group after the current one that carries sent bits
      next_info_group[cursor] = 6'd63;
      for (int candidate = 17; candidate >= 0; candidate--) begin
        if ((group[cursor] == 6'd63 || 6'(candidate) > group[cursor])
            && 5'(candidate) < info_groups && !shortened[candidate]) begin
          next_info_group[cursor] = 6'(candidate);
        end
      end

      run_left[cursor] = 6'(PIECE) - position[cursor];
      if (15'(run_left[cursor]) > section_left[cursor]) begin
        run_left[cursor] = 6'(section_left[cursor]);
      end
      take[cursor] = '0;
      if ((section[cursor] == SECTION_INFO || section[cursor] == SECTION_REPEAT
           || section[cursor] == SECTION_KEPT) && piece_open[cursor] && !need_sizes[cursor]) begin
        take[cursor] = (queue_count[cursor] < 7'd4) ? 3'(queue_count[cursor]) : 3'd4;
        if (6'(take[cursor]) > run_left[cursor]) begin
          take[cursor] = 3'(run_left[cursor]);
        end
      end
      piece_full[cursor]  = 6'(take[cursor]) == run_left[cursor] && piece_open[cursor] && take[cursor] != '0;
      section_end[cursor] = piece_full[cursor] && section_left[cursor] == 15'(take[cursor]);
      cursor_end[cursor]  = section_end[cursor]
                         && (section[cursor] == SECTION_KEPT || section_final[cursor]
                             || (section[cursor] == SECTION_REPEAT && kept_bits == '0)
                             || (repeat_bits == '0 && kept_bits == '0));

      // A closing piece hands over to the other buffer in the same cycle when
      // it is free and the next section can start
      continue_open[cursor] = !buffer_pending[cursor][!buffer_active[cursor]] && !cursor_end[cursor]
                           && ((section[cursor] == SECTION_INFO && !section_end[cursor]) || sizes_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Boundary between the cursors
  // --------------------------------------------------------------------------

  // Cursor 1 finds the section, group or slot, piece and position of stream
  // value R: a walk over the information groups, or a division by 360 into
  // the permuted parity.
  logic [14:0] split;
  logic [14:0] kept_start;
  logic [14:0] sent_end;
  logic        split_adjust;
  logic [14:0] split_excess;
  logic [14:0] share_left;
  logic [14:0] seek_left;
  logic [14:0] seek_divisor;
  logic [2:0]  seek_step;
  logic [5:0]  seek_quotient;
  logic [5:0]  seek_slot;
  section_t    seek_section;
  logic [8:0]  walk_count;
  logic        walk_partial;
  logic [3:0]  place_piece;
  logic [5:0]  place_position;

  assign seek_divisor = 15'd360 << seek_step;
  assign walk_partial = next_info_group[1] == partial_group && pad_bits != '0;
  assign walk_count   = walk_partial ? 9'd360 - pad_bits : 9'd360;
  assign seek_slot    = (seek_quotient >= parity_groups) ? seek_quotient - parity_groups : seek_quotient;

  // The walk and the division leave less than 360 in seek_left
  always_comb begin
    place_piece = '0;
    for (int part = 1; part < PIECES; part++) begin
      if (9'(seek_left) >= 9'(part * PIECE)) begin
        place_piece = 4'(part);
      end
    end
    place_position = 6'(9'(seek_left) - 9'(place_piece) * 9'(PIECE));
  end

  // --------------------------------------------------------------------------
  // Sections
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int cursor = 0; cursor < CURSORS; cursor++) begin
        section[cursor]       <= SECTION_IDLE;
        section_left[cursor]  <= '0;
        section_final[cursor] <= 1'b0;
        section_first[cursor] <= 1'b0;
        group[cursor]         <= '0;
        slot[cursor]          <= '0;
        piece[cursor]         <= '0;
        position[cursor]      <= '0;
        piece_low[cursor]     <= '0;
        piece_open[cursor]    <= 1'b0;
        buffer_active[cursor] <= 1'b0;
      end
      split         <= '0;
      kept_start    <= '0;
      sent_end      <= '0;
      split_adjust  <= 1'b0;
      split_excess  <= '0;
      share_left    <= '0;
      seek_left     <= '0;
      seek_step     <= '0;
      seek_quotient <= '0;
      seek_section  <= SECTION_IDLE;
    end else if (start) begin
      for (int cursor = 0; cursor < CURSORS; cursor++) begin
        section_left[cursor]  <= '0;
        section_final[cursor] <= 1'b0;
        section_first[cursor] <= 1'b0;
        group[cursor]         <= 6'd63;
        slot[cursor]          <= '0;
        piece[cursor]         <= '0;
        position[cursor]      <= '0;
        piece_low[cursor]     <= '0;
        piece_open[cursor]    <= 1'b0;
        buffer_active[cursor] <= 1'b0;
      end
      section[0]    <= SECTION_INFO;
      section[1]    <= SECTION_WAIT;
      split_adjust  <= 1'b0;
      share_left    <= '0;
      seek_quotient <= '0;
      seek_section  <= SECTION_IDLE;
    end else begin
      for (int cursor = 0; cursor < CURSORS; cursor++) begin
        case (section[cursor])
          SECTION_INFO, SECTION_REPEAT, SECTION_KEPT: begin
            if (!piece_open[cursor]) begin
              // Open the next piece once its buffer is free
              if (!buffer_pending[cursor][buffer_active[cursor]] && !need_sizes[cursor]) begin
                piece_open[cursor] <= 1'b1;
                piece_low[cursor]  <= position[cursor];
                if (section[cursor] == SECTION_INFO && group[cursor] == 6'd63) begin
                  section_left[cursor] <= 15'(outer_bits);
                  group[cursor]        <= next_info_group[cursor];
                  piece[cursor]        <= '0;
                  position[cursor]     <= '0;
                  piece_low[cursor]    <= '0;
                  if (next_info_group[cursor] == partial_group && pad_bits != '0) begin
                    piece[cursor]     <= pad_piece;
                    position[cursor]  <= pad_position;
                    piece_low[cursor] <= pad_position;
                  end
                end
              end
            end else begin
              position[cursor]     <= position[cursor] + 6'(take[cursor]);
              section_left[cursor] <= section_left[cursor] - 15'(take[cursor]);
              if (piece_full[cursor]) begin
                piece_open[cursor]    <= continue_open[cursor];
                buffer_active[cursor] <= !buffer_active[cursor];
                position[cursor]      <= '0;
                piece_low[cursor]     <= '0;
                if (cursor_end[cursor]) begin
                  section[cursor] <= SECTION_END;
                end else if (section_end[cursor]) begin
                  if (section[cursor] == SECTION_INFO && repeat_bits != '0) begin
                    section[cursor]      <= SECTION_REPEAT;
                    section_left[cursor] <= repeat_bits;
                  end else begin
                    section[cursor]      <= SECTION_KEPT;
                    section_left[cursor] <= kept_total;
                  end
                  section_first[cursor] <= 1'b0;
                  slot[cursor]          <= '0;
                  piece[cursor]         <= '0;

                  // Cursor 0 stops at stream value R
                  if (cursor == 0) begin
                    if (section[cursor] == SECTION_INFO && repeat_bits != '0) begin
                      if (share_left - section_left[cursor] <= repeat_bits) begin
                        section_left[cursor]  <= share_left - section_left[cursor];
                        section_final[cursor] <= 1'b1;
                      end
                    end else if (share_left - section_left[cursor] <= kept_total) begin
                      section_left[cursor]  <= share_left - section_left[cursor];
                      section_final[cursor] <= 1'b1;
                    end
                  end
                end else if (piece[cursor] != 4'(PIECES - 1)) begin
                  piece[cursor] <= piece[cursor] + 4'd1;
                end else if (section[cursor] == SECTION_INFO) begin
                  group[cursor] <= next_info_group[cursor];
                  piece[cursor] <= '0;
                  if (next_info_group[cursor] == partial_group && pad_bits != '0) begin
                    piece[cursor]     <= pad_piece;
                    position[cursor]  <= pad_position;
                    piece_low[cursor] <= pad_position;
                  end
                end else begin
                  // From the wrap on, a first section counts as one from slot 0
                  piece[cursor] <= '0;
                  if (slot[cursor] + 6'd1 == parity_groups) begin
                    slot[cursor]          <= '0;
                    section_first[cursor] <= 1'b0;
                  end else begin
                    slot[cursor] <= slot[cursor] + 6'd1;
                  end
                end
              end
            end
          end
          default: begin
          end
        endcase
      end

      // Seek of cursor 1
      case (section[1])
        SECTION_WAIT: begin
          if (sizes_ready) begin
            section[1] <= SECTION_SPLIT;
            split      <= 15'((16'(outer_bits) + 16'(repeat_bits) + 16'(kept_bits)) >> 1);
            kept_start <= 15'(outer_bits) + repeat_bits;
            sent_end   <= 15'(outer_bits) + repeat_bits + kept_total;
          end
        end
        SECTION_SPLIT: begin
          seek_step <= 3'd5;
          if (split < 15'(outer_bits)) begin
            section[1]      <= SECTION_WALK;
            seek_section    <= SECTION_INFO;
            seek_left       <= split;
            section_left[1] <= 15'(outer_bits) - split;
          end else if (split < kept_start) begin
            section[1]      <= SECTION_DIVIDE;
            seek_section    <= SECTION_REPEAT;
            seek_left       <= split - 15'(outer_bits);
            section_left[1] <= kept_start - split;
          end else begin
            section[1]      <= SECTION_DIVIDE;
            seek_section    <= SECTION_KEPT;
            seek_left       <= split - kept_start;
            section_left[1] <= sent_end - split;
          end
        end
        SECTION_WALK: begin
          group[1] <= next_info_group[1];
          if (seek_left < 15'(walk_count)) begin
            section[1] <= SECTION_PLACE;
            seek_left  <= seek_left + (walk_partial ? 15'(pad_bits) : 15'd0);
          end else begin
            seek_left <= seek_left - 15'(walk_count);
          end
        end
        SECTION_DIVIDE: begin
          seek_step <= seek_step - 3'd1;
          if (seek_left >= seek_divisor) begin
            seek_left                <= seek_left - seek_divisor;
            seek_quotient[seek_step] <= 1'b1;
          end
          if (seek_step == '0) begin
            section[1] <= SECTION_PLACE;
          end
        end
        SECTION_PLACE: begin
          section[1]       <= seek_section;
          section_first[1] <= 1'b1;
          slot[1]          <= seek_slot;
          piece[1]         <= place_piece;
          position[1]      <= place_position;
        end
        default: begin
        end
      endcase

      // Cursor 0 takes R values, and ends inside the information part when R
      // falls there
      share_left   <= share_left - 15'(take[0]) + ((section[1] == SECTION_SPLIT) ? split : 15'd0);
      split_adjust <= section[1] == SECTION_SPLIT && split <= 15'(outer_bits);
      split_excess <= 15'(outer_bits) - split;
      if (split_adjust) begin
        section_left[0]  <= section_left[0] - 15'(take[0]) - split_excess;
        section_final[0] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Piece buffers
  // ==========================================================================

  logic [3:0] buffer_data  [CURSORS][2][PIECE];
  logic [5:0] buffer_unit  [CURSORS][2];
  logic [3:0] buffer_piece [CURSORS][2];
  logic [7:0] buffer_chunk [CURSORS][2];
  logic [5:0] buffer_low   [CURSORS][2];
  logic [5:0] buffer_high  [CURSORS][2];
  logic       buffer_info  [CURSORS][2];
  logic       buffer_first [CURSORS][2];
  logic [3:0] aligned      [CURSORS][4];

  // The head values turned so that value v of the piece takes aligned[v % 4]
  always_comb begin
    for (int cursor = 0; cursor < CURSORS; cursor++) begin
      for (int value = 0; value < 4; value++) begin
        aligned[cursor][value] = head_values[cursor][2'(value) - position[cursor][1:0]];
      end
    end
  end

  // Only the values from buffer_low to buffer_high - 1 are written. A piece
  // names its group (information) or slot (parity), and its chunk is numbered
  // by that and the macro.
  always_ff @(posedge clk) begin
    for (int cursor = 0; cursor < CURSORS; cursor++) begin
      for (int value = 0; value < PIECE; value++) begin
        if (6'(value) >= position[cursor] && 6'(value) < position[cursor] + 6'(take[cursor])) begin
          buffer_data[cursor][buffer_active[cursor]][value] <= aligned[cursor][value % 4];
        end
      end
      if (piece_full[cursor]) begin
        buffer_unit[cursor][buffer_active[cursor]]  <= current_unit[cursor];
        buffer_piece[cursor][buffer_active[cursor]] <= piece[cursor];
        buffer_chunk[cursor][buffer_active[cursor]] <= 8'(current_unit[cursor]) * 8'(MACROS)
                                                     + 8'(piece[cursor][3:1]);
        buffer_low[cursor][buffer_active[cursor]]   <= piece_low[cursor];
        buffer_high[cursor][buffer_active[cursor]]  <= position[cursor] + 6'(take[cursor]);
        buffer_info[cursor][buffer_active[cursor]]  <= section[cursor] == SECTION_INFO;
        buffer_first[cursor][buffer_active[cursor]] <= section_first[cursor];
      end
    end
  end

  // ==========================================================================
  // Written chunks
  // ==========================================================================

  // Cursor 0 writes the information chunks in increasing order up to R, and
  // every repeat or kept section starts at slot 0, so the chunks written
  // before are those below two marks and those of cursor 1's first section,
  // which starts at R.
  logic [7:0] info_mark;
  logic [7:0] parity_mark;
  logic [7:0] first_base;
  logic [7:0] first_mark;
  logic       first_info;

  function automatic logic chunk_written(logic info, logic [7:0] chunk_number);
    logic in_first;
    in_first = info == first_info && chunk_number >= first_base && chunk_number < first_mark;
    return in_first || (info ? chunk_number < info_mark : chunk_number < parity_mark);
  endfunction

  // ==========================================================================
  // Piece writer
  // ==========================================================================

  // Nine words of one macro per piece, from the two cursors in turn. A chunk
  // written before, by either cursor or by the other piece, is read back:
  // parity values are added with saturation, and the values outside the
  // piece's range are kept.
  logic              writer_active;
  logic              writer_cursor;
  logic              writer_buffer;
  logic              writer_rmw;
  logic              writer_info;
  logic              writer_half;
  logic [5:0]        writer_group;
  logic [2:0]        writer_chunk;
  logic [5:0]        writer_low;
  logic [5:0]        writer_high;
  logic [3:0]        writer_word;
  logic              write_next [CURSORS];
  logic              served_last;
  logic              writer_idle;
  logic              writer_release;
  logic              writer_busy;
  logic [CURSORS-1:0] writer_ready;
  logic              pick;
  logic              pick_buffer;
  logic [7:0]        pick_chunk;
  logic              pick_info;
  logic              pick_first;
  logic [5:0]        pick_unit;
  logic [5:0]        order_slot;
  logic [5:0]        order_group;
  logic [1:0]        stage_valid;
  logic [3:0]        stage_word [2];
  logic [HALF_LANES-1:0] stage_inside;
  logic [31:0]       merged_word;

  always_comb begin
    for (int cursor = 0; cursor < CURSORS; cursor++) begin
      writer_ready[cursor] = buffer_pending[cursor][write_next[cursor]];
    end
  end

  assign writer_idle    = !writer_active && !stage_valid[0] && !stage_valid[1];
  assign writer_busy    = !writer_idle;
  assign writer_release = stage_valid[1] && stage_word[1] == 4'(GROUP_WORDS - 1);
  assign pick           = writer_ready[1] && (!writer_ready[0] || !served_last);
  assign pick_buffer    = write_next[pick];
  assign pick_chunk     = buffer_chunk[pick][pick_buffer];
  assign pick_info      = buffer_info[pick][pick_buffer];
  assign pick_first     = buffer_first[pick][pick_buffer];
  assign pick_unit      = buffer_unit[pick][pick_buffer];

  // One parity order lookup serves the writer and, after the stream, the
  // constant groups
  assign order_slot  = (load_state == LOAD_CONSTANT) ? constant_slot : pick_unit;
  assign order_group = LDPC_PARITY_ORDER[int'(table_index) * 36 + int'(order_slot)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int cursor = 0; cursor < CURSORS; cursor++) begin
        buffer_pending[cursor][0] <= 1'b0;
        buffer_pending[cursor][1] <= 1'b0;
      end
    end else if (start) begin
      for (int cursor = 0; cursor < CURSORS; cursor++) begin
        buffer_pending[cursor][0] <= 1'b0;
        buffer_pending[cursor][1] <= 1'b0;
      end
    end else begin
      if (writer_release) begin
        buffer_pending[writer_cursor][writer_buffer] <= 1'b0;
      end
      for (int cursor = 0; cursor < CURSORS; cursor++) begin
        if (piece_full[cursor]) begin
          buffer_pending[cursor][buffer_active[cursor]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_active  <= 1'b0;
      writer_word    <= '0;
      writer_cursor  <= 1'b0;
      writer_buffer  <= 1'b0;
      served_last    <= 1'b1;
      write_next[0]  <= 1'b0;
      write_next[1]  <= 1'b0;
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      info_mark      <= '0;
      parity_mark    <= '0;
      first_base     <= '0;
      first_mark     <= '0;
      first_info     <= 1'b0;
    end else if (start) begin
      writer_active  <= 1'b0;
      writer_word    <= '0;
      writer_cursor  <= 1'b0;
      writer_buffer  <= 1'b0;
      served_last    <= 1'b1;
      write_next[0]  <= 1'b0;
      write_next[1]  <= 1'b0;
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      info_mark      <= '0;
      parity_mark    <= '0;
      first_base     <= '0;
      first_mark     <= '0;
      first_info     <= 1'b0;
    end else begin
      stage_valid[0] <= writer_active;
      stage_valid[1] <= stage_valid[0];
      if (writer_active) begin
        writer_word <= writer_word + 4'd1;
        if (writer_word == 4'(GROUP_WORDS - 1)) begin
          writer_active <= 1'b0;
        end
      end else if (writer_idle && writer_ready != '0) begin
        writer_active    <= 1'b1;
        writer_word      <= '0;
        writer_cursor    <= pick;
        writer_buffer    <= pick_buffer;
        served_last      <= pick;
        write_next[pick] <= !pick_buffer;
        if (pick_first) begin
          first_mark <= pick_chunk + 8'd1;
        end else if (pick_info) begin
          info_mark <= pick_chunk + 8'd1;
        end else if (pick_chunk >= parity_mark) begin
          parity_mark <= pick_chunk + 8'd1;
        end
      end

      // Cursor 1's first section starts at the chunk of R
      if (section[1] == SECTION_PLACE) begin
        first_base <= 8'((seek_section == SECTION_INFO) ? group[1] : seek_slot) * 8'(MACROS)
                    + 8'(place_piece[3:1]);
        first_mark <= 8'((seek_section == SECTION_INFO) ? group[1] : seek_slot) * 8'(MACROS)
                    + 8'(place_piece[3:1]);
        first_info <= seek_section == SECTION_INFO;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writer_idle && writer_ready != '0) begin
      writer_rmw   <= chunk_written(pick_info, pick_chunk);
      writer_info  <= pick_info;
      writer_group <= pick_info ? pick_unit : order_group;
      writer_chunk <= buffer_piece[pick][pick_buffer][3:1];
      writer_half  <= buffer_piece[pick][pick_buffer][0];
      writer_low   <= buffer_low[pick][pick_buffer];
      writer_high  <= buffer_high[pick][pick_buffer];
    end
  end

  always_ff @(posedge clk) begin
    stage_word[0] <= writer_word;
    stage_word[1] <= stage_word[0];
    for (int lane = 0; lane < HALF_LANES; lane++) begin
      stage_inside[lane] <= 6'(lane * GROUP_WORDS) + 6'(stage_word[0]) >= writer_low
                         && 6'(lane * GROUP_WORDS) + 6'(stage_word[0]) < writer_high;
    end
  end

  function automatic logic [3:0] add_saturated(logic [3:0] left, logic [3:0] right);
    logic signed [4:0] sum;
    sum = 5'(signed'(left)) + 5'(signed'(right));
    if (sum > 5'sd7) begin
      return 4'd7;
    end
    if (sum < -5'sd7) begin
      return 4'b1001;
    end
    return 4'(sum);
  endfunction

  // Outside its range a piece keeps what was written before, or loads the
  // fill value (+7 padded, 0 parity) when its chunk is written first.
  always_comb begin
    for (int lane = 0; lane < MACRO_LANES; lane++) begin
      logic [3:0] received;
      logic [3:0] stored;
      logic       in_range;
      received = buffer_data[writer_cursor][writer_buffer][(lane % HALF_LANES) * GROUP_WORDS
                                                           + int'(stage_word[1])];
      stored   = read_data[32*int'(writer_chunk) + 4*lane +: 4];
      in_range = (lane / HALF_LANES == int'(writer_half)) && stage_inside[lane % HALF_LANES];
      if (in_range) begin
        merged_word[4*lane +: 4] = (writer_rmw && !writer_info) ? add_saturated(received, stored) : received;
      end else if (writer_rmw) begin
        merged_word[4*lane +: 4] = stored;
      end else begin
        merged_word[4*lane +: 4] = writer_info ? 4'd7 : 4'd0;
      end
    end
  end

  // ==========================================================================
  // Load state
  // ==========================================================================

  logic constant_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
    end else if (start) begin
      load_state <= LOAD_STREAM;
    end else begin
      case (load_state)
        LOAD_STREAM: begin
          if (section[0] == SECTION_END && section[1] == SECTION_END && !writer_busy
              && !buffer_pending[0][0] && !buffer_pending[0][1]
              && !buffer_pending[1][0] && !buffer_pending[1][1]) begin
            load_state <= LOAD_CONSTANT;
          end
        end
        LOAD_CONSTANT: begin
          if (constant_done) begin
            load_state <= LOAD_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Constant groups
  // ==========================================================================

  // Padded groups load +7 and parity never sent loads 0, whole macro words at
  // a time, once the stream has ended. Each group is looked up in one cycle
  // and written in the next nine, which keeps the parity order lookup and the
  // written marks out of the write path.
  logic [5:0]        constant_row;
  logic              constant_lookup;
  logic [3:0]        constant_word;
  logic [7:0]        constant_base;
  logic              constant_info;
  logic [MACROS-1:0] lookup_mask;
  logic [MACROS-1:0] constant_mask;
  logic [5:0]        constant_address;
  logic              constant_fill;

  assign constant_info = constant_row < 6'(info_groups);

  always_comb begin
    lookup_mask = '0;
    for (int part = 0; part < MACROS; part++) begin
      if (constant_info) begin
        if (shortened[constant_row]
            || (constant_row == partial_group && 9'(CHUNK_VALUES * (part + 1)) <= pad_bits)) begin
          lookup_mask[part] = 1'b1;
        end
      end else if (!chunk_written(1'b0, constant_base + 8'(part))) begin
        lookup_mask[part] = 1'b1;
      end
    end
  end

  assign constant_done = load_state == LOAD_CONSTANT && constant_row == 6'(GROUPS - 1)
                      && (constant_lookup ? lookup_mask == '0 : constant_word == 4'(GROUP_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      constant_row    <= '0;
      constant_lookup <= 1'b1;
      constant_word   <= '0;
      constant_base   <= '0;
      constant_slot   <= '0;
      constant_mask   <= '0;
    end else if (load_state != LOAD_CONSTANT) begin
      constant_row    <= '0;
      constant_lookup <= 1'b1;
      constant_word   <= '0;
      constant_base   <= '0;
      constant_slot   <= '0;
      constant_mask   <= '0;
    end else if (constant_lookup) begin
      constant_mask <= lookup_mask;
      if (!constant_info) begin
        constant_base <= constant_base + 8'(MACROS);
        constant_slot <= constant_slot + 6'd1;
      end
      if (lookup_mask == '0) begin
        constant_row <= constant_row + 6'd1;
      end else begin
        constant_lookup <= 1'b0;
        constant_word   <= '0;
      end
    end else if (constant_word == 4'(GROUP_WORDS - 1)) begin
      constant_row    <= constant_row + 6'd1;
      constant_lookup <= 1'b1;
      constant_mask   <= '0;
    end else begin
      constant_word <= constant_word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (constant_lookup) begin
      constant_address <= constant_info ? constant_row : order_group;
      constant_fill    <= constant_info;
    end
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  assign read_enable  = writer_active && writer_rmw;
  assign read_address = 9'(writer_group) * 9'(GROUP_WORDS) + 9'(writer_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= '0;
      if (stage_valid[1]) begin
        write_enable[writer_chunk] <= 1'b1;
      end else if (load_state == LOAD_CONSTANT && !constant_lookup) begin
        write_enable <= constant_mask;
      end
    end
  end

  // Every macro sees the same word, and only the enabled ones take it
  logic [31:0] write_word;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      write_address <= 9'(writer_group) * 9'(GROUP_WORDS) + 9'(stage_word[1]);
      write_word    <= merged_word;
    end else begin
      write_address <= 9'(constant_address) * 9'(GROUP_WORDS) + 9'(constant_word);
      write_word    <= constant_fill ? {MACRO_LANES{4'd7}} : '0;
    end
  end

  assign write_data = {MACROS{write_word}};

`ifdef TAKIN_FINAL
  // Replayed parity waits while the queue of cursor 1 is nearly full
  assign queue_open = queue_count[1] <= 7'd20;

`endif
  assign busy = load_state == LOAD_STREAM || load_state == LOAD_CONSTANT;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Queue limits, and the boundary placed before the stream ends
  always_ff @(posedge clk) begin
    if (rst_n && !start) begin
      for (int cursor = 0; cursor < CURSORS; cursor++) begin
        assert (32'(queue_count[cursor]) + 32'(push_count[cursor]) - 32'(take[cursor])
                <= QUEUE_DEPTH[cursor]);
      end
      if (split_adjust) begin
        assert (group[0] != 6'd63 && section[0] == SECTION_INFO && section_left[0] > split_excess + 15'd4);
      end
      if (llr_valid && llr_last && !stream_done) begin
        assert (section[1] != SECTION_WAIT && section[1] != SECTION_SPLIT);
        assert (share_left == 15'(queue_count[0]) + 15'(push_count[0]));
        assert (section[1] != SECTION_KEPT
                || section_left[1] == 15'(queue_count[1]) + 15'(push_count[1]) + kept_total - 15'(kept_bits));
      end
    end
  end

endmodule
