// ============================================================================
// ldpc_load.sv: received LLRs into posterior memory, chunk by chunk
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
  input  logic              config_ready,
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

  // The queue rides out the chunk writer's longest stall at the input limit
  // of 2 n + 2 values in any n cycles, not a sustained four per cycle.
  localparam int FIFO_DEPTH = 32;
  localparam int CHUNK      = CHUNK_VALUES;

  typedef enum logic [2:0] {
    SECTION_IDLE,
    SECTION_INFO,
    SECTION_REPEAT,
    SECTION_KEPT,
    SECTION_FLUSH,
    SECTION_CONSTANT,
    SECTION_DONE
  } section_t;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  section_t    section;
  logic [14:0] section_left;
  logic [3:0]  fifo      [FIFO_DEPTH];
  logic [4:0]  fifo_head;
  logic [5:0]  fifo_count;
  logic [2:0]  take;
  logic [2:0]  push_count;
  logic        overflow;

  assign push_count = llr_valid ? llr_count : 3'd0;
  assign overflow   = 32'(fifo_count) - 32'(take) + 32'(push_count) > FIFO_DEPTH;
`ifdef TAKIN_FINAL

  // Replayed parity waits while the queue is nearly full
  assign queue_open = fifo_count <= 6'd20;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_count <= '0;
    end else if (start) begin
      fifo_head  <= '0;
      fifo_count <= '0;
    end else begin
      fifo_head  <= fifo_head + 5'(take);
      fifo_count <= fifo_count + 6'(push_count) - 6'(take);
    end
  end

  always_ff @(posedge clk) begin
    for (int value = 0; value < 4; value++) begin
      if (3'(value) < push_count) begin
        fifo[fifo_head + 5'(fifo_count) + 5'(value)] <= llr_data[4*value +: 4];
      end
    end
  end

  // The stream ends with the last kept parity value
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!overflow);
      if (llr_valid && llr_last) begin
`ifdef TAKIN_FINAL
        assert (section == SECTION_KEPT
                && 32'(section_left) == 32'(fifo_count) + 32'(llr_count) + 32'(extra_bits));
`else
        assert (section == SECTION_KEPT && 32'(section_left) == 32'(fifo_count) + 32'(llr_count));
`endif
      end
    end
  end

  // ==========================================================================
  // Positions
  // ==========================================================================

  logic [5:0]  group;
  logic [5:0]  slot;
  logic [2:0]  chunk;
  logic [6:0]  position;
  logic [13:0] covered;
  logic        buffer_active;
  logic [1:0]  buffer_pending;
  logic [5:0]  buffer_group   [2];
  logic [2:0]  buffer_chunk   [2];
  logic [1:0]  buffer_rmw;
  logic [3:0]  buffer_data    [2][CHUNK];
  logic        chunk_open;
  logic [6:0]  run_left;
  logic        chunk_full;
  logic        section_end;
  logic [5:0]  next_info_group;
  logic [5:0]  parity_groups;
  logic [13:0] chunk_start;
  logic        need_config;
  logic [5:0]  slot_group;
  logic [5:0]  current_group;
  logic        continue_open;
  logic        next_parity;

  assign parity_groups = code ? 6'd27 : 6'd36;
  assign slot_group    = LDPC_PARITY_ORDER[int'(table_index) * 36 + int'(slot)];
  assign chunk_start   = 14'(slot) * 14'd360 + 14'(chunk) * 14'(CHUNK);
  assign need_config   = (section != SECTION_INFO) ? !config_ready : !padding_ready;
  assign current_group = (section == SECTION_INFO) ? group : slot_group;

  // A closing chunk hands over to the other buffer in the same cycle when it
  // is free and the next section can start
  assign next_parity   = section != SECTION_INFO || section_end;
  assign continue_open = !buffer_pending[!buffer_active] && (!next_parity || config_ready)
                      && !(section_end && (section == SECTION_KEPT
                                           || (section == SECTION_REPEAT && kept_bits == '0)
                                           || (repeat_bits == '0 && kept_bits == '0)));

  // First information group after the current one that carries sent bits
  always_comb begin
    next_info_group = 6'd63;
    for (int candidate = 17; candidate >= 0; candidate--) begin
      if ((group == 6'd63 || 6'(candidate) > group) && 5'(candidate) < info_groups && !shortened[candidate]) begin
        next_info_group = 6'(candidate);
      end
    end
  end

  always_comb begin
    run_left = 7'(CHUNK) - position;
    if (15'(run_left) > section_left) begin
      run_left = 7'(section_left);
    end
    take = '0;
    if ((section == SECTION_INFO || section == SECTION_REPEAT || section == SECTION_KEPT)
        && chunk_open && !need_config) begin
      take = (fifo_count < 6'd4) ? 3'(fifo_count) : 3'd4;
      if (7'(take) > run_left) begin
        take = 3'(run_left);
      end
    end
    chunk_full  = 7'(take) == run_left && chunk_open && take != '0;
    section_end = chunk_full && section_left == 15'(take);
  end

  // The four values at the head of the queue, the only ones a cycle can take
  logic [3:0] head_values [4];

  always_comb begin
    for (int value = 0; value < 4; value++) begin
      head_values[value] = fifo[fifo_head + 5'(value)];
    end
  end

  // Chunk buffers: preset to the fill value, then written in order
  always_ff @(posedge clk) begin
    if (!chunk_open && !buffer_pending[buffer_active]
        && (section == SECTION_INFO || section == SECTION_REPEAT || section == SECTION_KEPT)) begin
      for (int value = 0; value < CHUNK; value++) begin
        buffer_data[buffer_active][value] <= (section == SECTION_INFO) ? 4'd7 : 4'd0;
      end
    end
    if (chunk_full && continue_open) begin
      for (int value = 0; value < CHUNK; value++) begin
        buffer_data[!buffer_active][value] <= next_parity ? 4'd0 : 4'd7;
      end
    end
    for (int value = 0; value < CHUNK; value++) begin
      if (7'(value) >= position && 7'(value) < position + 7'(take)) begin
        buffer_data[buffer_active][value] <= head_values[2'(7'(value) - position)];
      end
    end
  end

  // ==========================================================================
  // Sections
  // ==========================================================================

  logic writer_busy;
  logic constant_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      section        <= SECTION_IDLE;
      section_left   <= '0;
      group          <= '0;
      slot           <= '0;
      chunk          <= '0;
      position       <= '0;
      covered        <= '0;
      chunk_open     <= 1'b0;
      buffer_active  <= 1'b0;
    end else if (start) begin
      section        <= SECTION_INFO;
      section_left   <= '0;
      group          <= 6'd63;
      slot           <= '0;
      chunk          <= '0;
      position       <= '0;
      covered        <= '0;
      chunk_open     <= 1'b0;
      buffer_active  <= 1'b0;
    end else begin
      case (section)
        SECTION_INFO, SECTION_REPEAT, SECTION_KEPT: begin
          if (!chunk_open) begin
            // Open the next chunk once its buffer is free
            if (!buffer_pending[buffer_active] && !need_config) begin
              chunk_open <= 1'b1;
              if (section == SECTION_INFO && group == 6'd63) begin
                section_left <= 15'(outer_bits);
                group        <= next_info_group;
                chunk        <= '0;
                position     <= '0;
                if (next_info_group == partial_group && pad_bits != '0) begin
                  chunk    <= 3'(pad_bits / 9'(CHUNK));
                  position <= 7'(pad_bits % 9'(CHUNK));
                end
              end
            end
          end else begin
            position     <= position + 7'(take);
            section_left <= section_left - 15'(take);
            if (chunk_full) begin
              chunk_open    <= continue_open;
              buffer_active <= !buffer_active;
              position      <= '0;
              if (section != SECTION_INFO) begin
                if (covered < chunk_start + 14'(CHUNK)) begin
                  covered <= chunk_start + 14'(CHUNK);
                end
              end
              if (section_end) begin
                if (section == SECTION_INFO && repeat_bits != '0) begin
                  section      <= SECTION_REPEAT;
                  section_left <= repeat_bits;
                end else if (section != SECTION_KEPT && kept_bits != '0) begin
                  section      <= SECTION_KEPT;
`ifdef TAKIN_FINAL
                  // Stored parity continues the kept parity through the
                  // punctured part and wraps into the sent part
                  section_left <= 15'(kept_bits) + 15'(extra_bits);
`else
                  section_left <= 15'(kept_bits);
`endif
                end else begin
                  section <= SECTION_FLUSH;
                end
                slot  <= '0;
                chunk <= '0;
              end else if (chunk != 3'(MACROS - 1)) begin
                chunk <= chunk + 3'd1;
              end else if (section == SECTION_INFO) begin
                group    <= next_info_group;
                chunk    <= '0;
                if (next_info_group == partial_group && pad_bits != '0) begin
                  chunk    <= 3'(pad_bits / 9'(CHUNK));
                  position <= 7'(pad_bits % 9'(CHUNK));
                end
              end else begin
                chunk <= '0;
                slot  <= (slot + 6'd1 == parity_groups) ? 6'd0 : slot + 6'd1;
              end
            end
          end
        end
        SECTION_FLUSH: begin
          if (!writer_busy && !buffer_pending[0] && !buffer_pending[1]) begin
            section <= SECTION_CONSTANT;
          end
        end
        SECTION_CONSTANT: begin
          if (constant_done) begin
            section <= SECTION_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // A chunk is handed to the writer as it closes, and its buffer is free again
  // once the writer's last word has left the buffer.
  logic       writer_active;
  logic       writer_buffer;
  logic       write_next;
  logic [3:0] writer_word;
  logic [1:0] stage_valid;
  logic [3:0] stage_word  [2];
  logic       writer_release;
  logic [31:0] chunk_word;
  logic [31:0] old_word;
  logic [31:0] sum_word;

  assign writer_release = stage_valid[1] && stage_word[1] == 4'(GROUP_WORDS - 1);
  assign writer_busy    = writer_active || stage_valid[0] || stage_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_pending[0] <= 1'b0;
      buffer_pending[1] <= 1'b0;
    end else if (start) begin
      buffer_pending[0] <= 1'b0;
      buffer_pending[1] <= 1'b0;
    end else begin
      if (writer_release) begin
        buffer_pending[writer_buffer] <= 1'b0;
      end
      if (chunk_full) begin
        buffer_pending[buffer_active] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_full) begin
      buffer_group[buffer_active] <= current_group;
      buffer_chunk[buffer_active] <= chunk;
      buffer_rmw[buffer_active]   <= section != SECTION_INFO && chunk_start < covered;
    end
  end

  // ==========================================================================
  // Chunk writer
  // ==========================================================================

  // Nine words of one macro; a chunk visited before by repeated parity is
  // read back and added with saturation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_active  <= 1'b0;
      writer_word    <= '0;
      writer_buffer  <= 1'b0;
      write_next     <= 1'b0;
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
    end else if (start) begin
      writer_active  <= 1'b0;
      writer_word    <= '0;
      writer_buffer  <= 1'b0;
      write_next     <= 1'b0;
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[0] <= writer_active;
      stage_valid[1] <= stage_valid[0];
      if (writer_active) begin
        writer_word <= writer_word + 4'd1;
        if (writer_word == 4'(GROUP_WORDS - 1)) begin
          writer_active <= 1'b0;
        end
      end else if (buffer_pending[write_next] && !stage_valid[0] && !stage_valid[1]) begin
        writer_active <= 1'b1;
        writer_word   <= '0;
        writer_buffer <= write_next;
        write_next    <= !write_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_word[0] <= writer_word;
    stage_word[1] <= stage_word[0];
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

  always_comb begin
    for (int lane = 0; lane < MACRO_LANES; lane++) begin
      chunk_word[4*lane +: 4] = buffer_data[writer_buffer][lane * GROUP_WORDS + int'(stage_word[1])];
      old_word[4*lane +: 4]   = read_data[32*int'(buffer_chunk[writer_buffer]) + 4*lane +: 4];
      sum_word[4*lane +: 4]   = add_saturated(chunk_word[4*lane +: 4], old_word[4*lane +: 4]);
    end
  end

  // ==========================================================================
  // Constant groups
  // ==========================================================================

  // Padded groups load +7 and parity never sent loads 0, whole macro words at
  // a time, once the stream has ended.
  logic [5:0]        constant_group;
  logic [3:0]        constant_word;
  logic [MACROS-1:0] constant_mask;
  logic              constant_info;
  logic [5:0]        constant_slot;

  always_comb begin
    constant_info = constant_group < 6'(info_groups);
    constant_slot = LDPC_PARITY_SLOT[int'(table_index) * 45 + int'(constant_group)];
    constant_mask = '0;
    for (int part = 0; part < MACROS; part++) begin
      if (constant_info) begin
        if (shortened[constant_group]
            || (constant_group == partial_group && 9'(CHUNK * (part + 1)) <= pad_bits)) begin
          constant_mask[part] = 1'b1;
        end
      end else if (14'(constant_slot) * 14'd360 + 14'(CHUNK * part) >= covered) begin
        constant_mask[part] = 1'b1;
      end
    end
  end

  assign constant_done = section == SECTION_CONSTANT && constant_group == 6'(GROUPS - 1)
                      && (constant_mask == '0 || constant_word == 4'(GROUP_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      constant_group <= '0;
      constant_word  <= '0;
    end else if (section != SECTION_CONSTANT) begin
      constant_group <= '0;
      constant_word  <= '0;
    end else if (constant_mask == '0 || constant_word == 4'(GROUP_WORDS - 1)) begin
      constant_group <= constant_group + 6'd1;
      constant_word  <= '0;
    end else begin
      constant_word <= constant_word + 4'd1;
    end
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  assign read_enable  = writer_active && buffer_rmw[writer_buffer];
  assign read_address = 9'(buffer_group[writer_buffer]) * 9'(GROUP_WORDS) + 9'(writer_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= '0;
      if (stage_valid[1]) begin
        write_enable[buffer_chunk[writer_buffer]] <= 1'b1;
      end else if (section == SECTION_CONSTANT && constant_mask != '0) begin
        write_enable <= constant_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      write_address <= 9'(buffer_group[writer_buffer]) * 9'(GROUP_WORDS) + 9'(stage_word[1]);
      write_data    <= {MACROS{buffer_rmw[writer_buffer] ? sum_word : chunk_word}};
    end else begin
      write_address <= 9'(constant_group) * 9'(GROUP_WORDS) + 9'(constant_word);
      write_data    <= constant_info ? {LANES{4'd7}} : '0;
    end
  end

  assign busy = section != SECTION_IDLE && section != SECTION_DONE;

endmodule
