// ============================================================================
// peq_top.sv: preamble pilot store, equalizer and QPSK demapper
// ============================================================================

module peq_top (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             cell_valid,
  input  logic [23:0]      cell_data,
  input  logic [14:0]      cell_index,
  input  logic [3:0]       cell_symbol,
  input  logic             cell_first,
  input  logic             cell_pilot,

  input  logic             store_request,
  input  logic [1:0]       store_write_enable,
  input  logic [1:0][8:0]  store_write_address,
  input  logic [1:0][31:0] store_write_data,
  input  logic [1:0]       store_read_enable,
  input  logic [1:0][8:0]  store_read_address,
  output logic [1:0][31:0] store_read_data,

  input  logic             cfg_start,
  input  logic [3:0]       cfg_symbol,
  input  logic [14:0]      cfg_first_cell,
  input  logic [14:0]      cfg_cells,
  input  logic [4:0]       cfg_dx,
  input  logic [1:0]       cfg_modulation,
  input  logic [1:0]       cfg_decimation,
  input  logic [12:0]      cfg_seed_first,
  input  logic [12:0]      cfg_seed_later,

  output logic             llr_valid,
  output logic [15:0]      llr_data,
  output logic [2:0]       llr_count,
  output logic             llr_last,
  output logic             busy,

  output logic             need_symbol,
  output logic [3:0]       need_tag,
  output logic [3:0]       end_symbol,
  output logic [14:0]      end_cell,
  output logic             overrun
);

  // ==========================================================================
  // Pipeline depth
  // ==========================================================================

  // Stage 0 is the input cell, stage 5 issues the memory access, whose data arrives in
  // stage 7, and stage 14 drives the output.
  localparam int STAGES = 14;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [3:0]  target_symbol;
  logic [14:0] target_cell;
  logic [14:0] target_cells;
  logic [5:0]  dx;
  logic [2:0]  spacing_shift;
  logic        spacing_third;
  logic [2:0]  keep_mask;
  logic [1:0]  decimation;
  logic [5:0]  entry_offset;
  logic        erase_cells;
  logic [12:0] seed_first;
  logic [12:0] seed_later;

  // A pilot spacing of 32 is given as cfg_dx = 0.
  logic [5:0] dx_value;

  assign dx_value = (cfg_dx == 5'd0) ? 6'd32 : {1'b0, cfg_dx};

  typedef enum logic [1:0] {
    RANGE_IDLE,
    RANGE_ARMED,
    RANGE_RUN,
    RANGE_FLUSH
  } range_state_t;

  range_state_t range_state;
  logic         configure;

  assign configure = cfg_start & (range_state == RANGE_IDLE);

  always_ff @(posedge clk) begin
    if (configure) begin
      target_symbol <= cfg_symbol;
      target_cell   <= cfg_first_cell;
      target_cells  <= cfg_cells;
      dx            <= dx_value;
      spacing_third <= (cfg_dx == 5'd3) | (cfg_dx == 5'd6) | (cfg_dx == 5'd12) | (cfg_dx == 5'd24);
      spacing_shift <= trailing_zeros(dx_value) + {1'b0, cfg_decimation};
      keep_mask     <= 3'((4'd1 << cfg_decimation) - 4'd1);
      decimation    <= cfg_decimation;
      entry_offset  <= group_offset(cfg_decimation);
      erase_cells   <= (cfg_modulation != 2'd0);
      seed_first    <= cfg_seed_first;
      seed_later    <= cfg_seed_later;
    end
  end

  // Entry g lies half a stored spacing and half a group above stored pilot g.
  function automatic logic [5:0] group_offset(input logic [1:0] level);
    case (level)
      2'd0:    group_offset = 6'd32;
      2'd1:    group_offset = 6'd48;
      2'd2:    group_offset = 6'd56;
      default: group_offset = 6'd60;
    endcase
  endfunction

  function automatic logic [2:0] trailing_zeros(input logic [5:0] value);
    if (value[0]) trailing_zeros = 3'd0;
    else if (value[1]) trailing_zeros = 3'd1;
    else if (value[2]) trailing_zeros = 3'd2;
    else if (value[3]) trailing_zeros = 3'd3;
    else if (value[4]) trailing_zeros = 3'd4;
    else if (value[5]) trailing_zeros = 3'd5;
    else trailing_zeros = 3'd0;
  endfunction

  // ==========================================================================
  // Reference sequence
  // ==========================================================================

  // Pilot reference generator, 13 bits shifted down with bits 0, 1, 3 and 4 fed back into
  // bit 12, one step per carrier. It jumps by Dx in one cycle, so only the eight spacings in
  // use are built.
  function automatic logic [12:0] reference_advance(input logic [12:0] state, input int steps);
    logic [12:0] next;
    next = state;
    for (int s = 0; s < steps; s++) begin
      next = {next[0] ^ next[1] ^ next[3] ^ next[4], next[12:1]};
    end
    return next;
  endfunction

  function automatic logic [12:0] reference_jump(input logic [12:0] state, input logic [5:0] distance);
    case (distance)
      6'd3:    reference_jump = reference_advance(state, 3);
      6'd4:    reference_jump = reference_advance(state, 4);
      6'd6:    reference_jump = reference_advance(state, 6);
      6'd8:    reference_jump = reference_advance(state, 8);
      6'd12:   reference_jump = reference_advance(state, 12);
      6'd16:   reference_jump = reference_advance(state, 16);
      6'd24:   reference_jump = reference_advance(state, 24);
      default: reference_jump = reference_advance(state, 32);
    endcase
  endfunction

  // ==========================================================================
  // Symbol tracking (stage 0)
  // ==========================================================================

  logic        symbol_active;
  logic [3:0]  symbol_tag;
  logic [14:0] pilot_count;
  logic [14:0] grid_next;
  logic [2:0]  grid_phase;
  logic [11:0] stored_count;
  logic [12:0] reference;
  logic [14:0] data_left;
  logic [14:0] data_index;
  logic        data_started;
  logic [19:0] power_sum;

  logic        cell_preamble;
  logic        first_pilot;
  logic [14:0] pilot_count_now;
  logic [14:0] grid_next_now;
  logic [2:0]  grid_phase_now;
  logic [11:0] stored_count_now;
  logic [12:0] reference_now;
  logic        grid_pilot;
  logic        keep_pilot;
  logic        group_open;
  logic        group_open_now;
  logic        group_pilot;
  logic        group_finish;
  logic        store_event;
  logic        data_cell;
  logic        data_first;
  logic        symbol_last_cell;

  logic signed [7:0] cell8_i;
  logic signed [7:0] cell8_q;
  logic signed [7:0] channel_i;
  logic signed [7:0] channel_q;
  logic [8:0]        channel_magnitude;

  assign cell_preamble = cell_valid & cell_symbol[3];
  assign first_pilot   = cell_preamble & cell_first;

  always_comb begin
    if (first_pilot) begin
      pilot_count_now  = 15'd0;
      grid_next_now    = 15'd0;
      grid_phase_now   = 3'd0;
      stored_count_now = 12'd0;
      reference_now    = (cell_symbol == 4'd8) ? seed_first : seed_later;
      group_open_now   = 1'b0;
    end else begin
      pilot_count_now  = pilot_count;
      grid_next_now    = grid_next;
      grid_phase_now   = grid_phase;
      stored_count_now = stored_count;
      reference_now    = reference;
      group_open_now   = group_open;
    end
  end

  // Pilots off the Dx grid (continual pilots) are counted but not stored. Grid pilots are
  // summed in groups of 2^decimation, each group starting at a pilot that the decimation
  // keeps. The start and the end of a group each store an estimate.
  assign grid_pilot   = cell_preamble & cell_pilot & (cell_index == grid_next_now);
  assign keep_pilot   = grid_pilot & ((grid_phase_now & keep_mask) == 3'd0) & ~stored_count_now[11];
  assign group_pilot  = keep_pilot | (grid_pilot & group_open_now);
  assign group_finish = group_pilot & ((grid_phase_now & keep_mask) == keep_mask);
  assign store_event  = keep_pilot | group_finish;
  assign data_cell  = cell_preamble & ~cell_pilot & symbol_active & (cell_symbol == symbol_tag);
  assign data_first = data_cell & ~data_started;
  assign symbol_last_cell = data_cell & (data_left == 15'd1);

  // Cells are rounded to 8 bits, and stored pilots also have their reference sign removed.
  function automatic logic signed [7:0] round_component(input logic signed [11:0] value);
    logic signed [8:0] rounded;
    rounded = 9'((13'(value) + 13'sd8) >>> 4);
    return (rounded > 9'sd127) ? 8'sd127 : rounded[7:0];
  endfunction

  assign cell8_i   = round_component(cell_data[23:12]);
  assign cell8_q   = round_component(cell_data[11:0]);
  assign channel_i = ~reference_now[0] ? cell8_i : ((cell8_i == -8'sd128) ? 8'sd127 : -cell8_i);
  assign channel_q = ~reference_now[0] ? cell8_q : ((cell8_q == -8'sd128) ? 8'sd127 : -cell8_q);
  assign channel_magnitude = 9'(channel_i[7] ? -channel_i : channel_i) + 9'(channel_q[7] ? -channel_q : channel_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_active <= 1'b0;
      symbol_tag    <= 4'd0;
      pilot_count   <= 15'd0;
      grid_next     <= 15'd0;
      grid_phase    <= 3'd0;
      stored_count  <= 12'd0;
      group_open    <= 1'b0;
      data_left     <= 15'd0;
      data_index    <= 15'd0;
      data_started  <= 1'b0;
    end else begin
      if (first_pilot) begin
        symbol_active <= 1'b1;
        symbol_tag    <= cell_symbol;
        data_index    <= 15'd0;
        data_started  <= 1'b0;
      end

      if (cell_preamble && cell_pilot) begin
        pilot_count <= pilot_count_now + 15'd1;
        data_left   <= cell_index - pilot_count_now;
        if (grid_pilot) begin
          grid_next  <= grid_next_now + {9'd0, dx};
          grid_phase <= grid_phase_now + 3'd1;
        end else begin
          grid_next  <= grid_next_now;
          grid_phase <= grid_phase_now;
        end
        stored_count <= stored_count_now + {11'd0, keep_pilot};
        group_open   <= (group_open_now | keep_pilot) & ~group_finish;
      end

      if (data_cell) begin
        data_started <= 1'b1;
        data_left    <= data_left - 15'd1;
        data_index   <= data_index + 15'd1;
        if (data_left == 15'd1) begin
          symbol_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_pilot || grid_pilot) begin
      reference <= grid_pilot ? reference_jump(reference_now, dx) : reference_now;
    end
  end

  // Pilot magnitudes are summed one cycle after the pilot arrives.
  logic [8:0] magnitude_stage;
  logic       first_stage;

  always_ff @(posedge clk) begin
    magnitude_stage <= keep_pilot ? channel_magnitude : 9'd0;
    first_stage     <= first_pilot;
    power_sum       <= (first_stage ? 20'd0 : power_sum) + {11'd0, magnitude_stage};
  end

  // ==========================================================================
  // Codeword range
  // ==========================================================================

  logic [14:0]  cells_left;
  logic [3:0]   run_symbol;
  logic         target_seen;
  logic         late_sent;
  logic         range_first;
  logic         emit;
  logic         emit_last;
  logic         erase;
  logic         memory_lost;
  logic         send_lost;

  assign range_first = data_cell & target_seen & (symbol_tag == target_symbol) & (data_index == target_cell);

  // A pilot write or cell read that meets the signaling decoder's use of the macros is lost.
  // Before the range starts the symbol is asked for again, once it has started the rest of
  // the range is sent as erasures. Pilots of other symbols are no part of the range.
  assign send_lost   = store_request & (range_state == RANGE_ARMED) &
                       ((store_event & (cell_symbol == target_symbol)) | range_first);
  assign memory_lost = store_request & (range_state == RANGE_RUN) &
                       ((store_event & (cell_symbol == run_symbol)) | emit);

  // A running range takes only the symbol after the one it has finished, not a resend.
  always_comb begin
    emit = 1'b0;
    case (range_state)
      RANGE_ARMED: emit = range_first & ~store_request;
      RANGE_RUN:   emit = data_cell & (symbol_tag == run_symbol);
      RANGE_FLUSH: emit = 1'b1;
      default:     emit = 1'b0;
    endcase
  end

  assign emit_last = emit & ((range_state == RANGE_ARMED) ? (target_cells == 15'd1) : (cells_left == 15'd1));
  assign erase     = erase_cells | (range_state == RANGE_FLUSH) | memory_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_state <= RANGE_IDLE;
      cells_left  <= 15'd0;
      run_symbol  <= 4'd8;
      target_seen <= 1'b0;
      late_sent   <= 1'b0;
      need_symbol <= 1'b0;
      need_tag    <= 4'd8;
      end_symbol  <= 4'd8;
      end_cell    <= 15'd0;
      overrun     <= 1'b0;
    end else begin
      need_symbol <= 1'b0;

      if (memory_lost) begin
        overrun <= 1'b1;
      end

      case (range_state)
        RANGE_IDLE: begin
          if (cfg_start) begin
            target_seen  <= 1'b0;
            late_sent    <= 1'b0;
            overrun      <= 1'b0;
            if (cfg_cells != 15'd0) begin
              range_state <= RANGE_ARMED;
            end
          end
        end

        // The symbol is asked for again when its first cell has already gone by, and once for
        // every send that is lost. A lost first pilot asks even while late_sent still holds
        // from the send before.
        RANGE_ARMED: begin
          if (send_lost) begin
            target_seen <= 1'b0;
            if (!late_sent || first_pilot) begin
              late_sent   <= 1'b1;
              need_symbol <= 1'b1;
              need_tag    <= target_symbol;
            end
          end else if (first_pilot && cell_symbol == target_symbol) begin
            target_seen <= 1'b1;
            late_sent   <= 1'b0;
          end else if (cell_preamble && cell_symbol == target_symbol && !target_seen && !late_sent) begin
            late_sent   <= 1'b1;
            need_symbol <= 1'b1;
            need_tag    <= target_symbol;
          end
          if (emit) begin
            cells_left  <= target_cells - 15'd1;
            run_symbol  <= symbol_tag;
            if (emit_last) begin
              range_state <= RANGE_IDLE;
            end else begin
              range_state <= RANGE_RUN;
              if (symbol_last_cell) begin
                need_symbol <= 1'b1;
                need_tag    <= symbol_tag + 4'd1;
                run_symbol  <= symbol_tag + 4'd1;
              end
            end
          end
        end

        RANGE_RUN: begin
          if (memory_lost) begin
            range_state <= RANGE_FLUSH;
          end
          if (emit) begin
            cells_left <= cells_left - 15'd1;
            if (emit_last) begin
              range_state <= RANGE_IDLE;
            end else if (symbol_last_cell) begin
              need_symbol <= 1'b1;
              need_tag    <= symbol_tag + 4'd1;
              run_symbol  <= symbol_tag + 4'd1;
            end
          end
        end

        RANGE_FLUSH: begin
          cells_left <= cells_left - 15'd1;
          if (emit_last) begin
            range_state <= RANGE_IDLE;
          end
        end

        default: begin
          range_state <= RANGE_IDLE;
        end
      endcase

      // After an overrun the end position is left as it was.
      if (emit_last && range_state != RANGE_FLUSH) begin
        if (symbol_last_cell) begin
          end_symbol <= symbol_tag + 4'd1;
          end_cell   <= 15'd0;
        end else begin
          end_symbol <= symbol_tag;
          end_cell   <= data_index + 15'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Pipeline slots
  // ==========================================================================

  // Every stage advances each cycle. A slot carries either a pilot to be written or a cell to
  // be equalized, and both reach the macros at stage 5, so reads of one symbol are issued
  // before the next symbol's pilots are written.
  logic [STAGES:1]        slot_cell;
  logic [5:1]             slot_pilot;
  logic                   slot_start;
  logic [5:1]             slot_finish;
  logic                   slot_group;
  logic [15:0]            group_value;
  logic [STAGES:1]        slot_last;
  logic [STAGES:1]        slot_erase;
  logic [13:1]            slot_scale;
  logic [11:1][15:0]      slot_data;
  logic [5:1][20:0]       slot_position;
  logic [4:1][1:0]        slot_remainder;

  logic [20:0] position_scaled;

  // Carrier position in 1/64 of the stored pilot spacing, before the division by 3
  assign position_scaled = {cell_index, 6'd0} >> spacing_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cell  <= '0;
      slot_pilot <= '0;
    end else begin
      slot_cell  <= {slot_cell[STAGES-1:1], emit};
      slot_pilot <= {slot_pilot[4:1], store_event & ~store_request};
    end
  end

  always_ff @(posedge clk) begin
    slot_last  <= {slot_last[STAGES-1:1], emit_last};
    slot_start  <= keep_pilot;
    slot_finish <= {slot_finish[4:1], group_finish};
    slot_group  <= group_pilot;
    slot_erase <= {slot_erase[STAGES-1:1], erase};
    slot_scale <= {slot_scale[12:1], data_first};

    // Cells and pilots alike keep the rounded 8 bits of I and Q.
    if (group_pilot) begin
      slot_data[1]     <= {channel_i, channel_q};
      slot_position[1] <= {9'd0, keep_pilot ? stored_count_now : stored_count_now - 12'd1};
    end else begin
      slot_data[1]     <= {cell8_i, cell8_q};
      slot_position[1] <= position_scaled;
    end
    slot_remainder[1] <= 2'd0;

    slot_data[11:3] <= slot_data[10:2];
    slot_data[2]    <= slot_group ? group_value : slot_data[1];
  end

  // ==========================================================================
  // Pilot groups (stage 1)
  // ==========================================================================

  // The sum of a group is taken here from the pilots in slot order. A group's start stores
  // its first pilot, and its end the mean of the group.
  logic signed [10:0] group_sum_i;
  logic signed [10:0] group_sum_q;
  logic signed [10:0] group_total_i;
  logic signed [10:0] group_total_q;
  logic signed [7:0]  group_mean_i;
  logic signed [7:0]  group_mean_q;

  assign group_total_i = slot_start ? 11'(signed'(slot_data[1][15:8])) : group_sum_i + 11'(signed'(slot_data[1][15:8]));
  assign group_total_q = slot_start ? 11'(signed'(slot_data[1][7:0])) : group_sum_q + 11'(signed'(slot_data[1][7:0]));
  assign group_mean_i  = 8'(group_total_i >>> decimation);
  assign group_mean_q  = 8'(group_total_q >>> decimation);
  assign group_value   = slot_finish[1] ? {group_mean_i, group_mean_q} : slot_data[1];

  always_ff @(posedge clk) begin
    if (slot_group) begin
      group_sum_i <= group_total_i;
      group_sum_q <= group_total_q;
    end
  end

  // ==========================================================================
  // Division by 3 (stages 1 to 5)
  // ==========================================================================

  // Long division, most significant bit first, split over four stages of 6, 5, 5 and 5 bits.
  function automatic logic [22:0] third_step(input logic [20:0] value, input logic [1:0] remainder,
                                             input int high, input int low);
    logic [20:0] quotient;
    logic [2:0]  partial;
    logic [1:0]  rest;
    quotient = value;
    rest     = remainder;
    for (int b = high; b >= low; b--) begin
      partial     = {rest, value[b]};
      quotient[b] = (partial >= 3'd3);
      rest        = quotient[b] ? 2'(partial - 3'd3) : partial[1:0];
    end
    return {rest, quotient};
  endfunction

  logic [4:1][22:0] third_next;

  always_comb begin
    third_next[1] = third_step(slot_position[1], slot_remainder[1], 20, 15);
    third_next[2] = third_step(slot_position[2], slot_remainder[2], 14, 10);
    third_next[3] = third_step(slot_position[3], slot_remainder[3], 9, 5);
    third_next[4] = third_step(slot_position[4], slot_remainder[4], 4, 0);
  end

  logic [5:2][20:0] position_next;
  logic [4:2][1:0]  remainder_next;

  logic [4:1] divide;

  assign divide = {4{spacing_third}} & ~slot_pilot[4:1];

  assign position_next[2]  = divide[1] ? third_next[1][20:0] : slot_position[1];
  assign position_next[3]  = divide[2] ? third_next[2][20:0] : slot_position[2];
  assign position_next[4]  = divide[3] ? third_next[3][20:0] : slot_position[3];
  assign position_next[5]  = divide[4] ? third_next[4][20:0] : slot_position[4];
  assign remainder_next[2] = divide[1] ? third_next[1][22:21] : slot_remainder[1];
  assign remainder_next[3] = divide[2] ? third_next[2][22:21] : slot_remainder[2];
  assign remainder_next[4] = divide[3] ? third_next[3][22:21] : slot_remainder[3];

  always_ff @(posedge clk) begin
    slot_position[5:2]  <= position_next;
    slot_remainder[4:2] <= remainder_next;
  end

  // ==========================================================================
  // Pilot memory (stage 5)
  // ==========================================================================

  logic [10:0] left_pilot;
  logic [10:0] right_pilot;
  logic [9:0]  even_entry;
  logic [9:0]  odd_entry;
  logic [1:0]  own_write_enable;
  logic [1:0][8:0]  own_write_address;
  logic [1:0][3:0]  own_write_mask;
  logic [1:0][15:0] own_write_value;
  logic [10:0] store_entry;
  logic [10:0] mean_entry;
  logic [15:0] store_value;
  logic [15:0] mean_value;
  logic [15:0] group_previous;
  logic [10:0] position_left;
  logic        below_offset;
  logic        before_first;
  logic [5:0]  position_weight;
  logic [1:0]  own_read_enable;
  logic [1:0][8:0]  own_read_address;
  logic        read_cell;

  logic [1:0]       memory_write_enable;
  logic [1:0][3:0]  memory_write_mask;
  logic [1:0][8:0]  memory_write_address;
  logic [1:0][31:0] memory_write_data;
  logic [1:0]       memory_read_enable;
  logic [1:0][8:0]  memory_read_address;
  logic [1:0][31:0] memory_read_data;

  // Entry p sits in macro p[0], word p[10:2], half p[1], so the pair around a cell always
  // spans both macros and each gives one read.
  assign position_left   = slot_position[5][16:6];
  assign below_offset    = slot_position[5][5:0] < entry_offset;
  assign before_first    = below_offset & (position_left == 11'd0);
  assign left_pilot      = before_first ? 11'd0 : position_left - {10'd0, below_offset};
  assign position_weight = before_first ? 6'd0 : slot_position[5][5:0] - entry_offset;
  assign right_pilot = left_pilot + 11'd1;
  assign even_entry  = left_pilot[0] ? right_pilot[10:1] : left_pilot[10:1];
  assign odd_entry   = left_pilot[0] ? left_pilot[10:1] : right_pilot[10:1];
  assign read_cell   = slot_cell[5] & ~slot_erase[5] & ~store_request;

  // A group value goes to its own entry and, averaged with the previous group's value,
  // to the entry below, which always lies in the other macro.
  assign store_entry = slot_position[5][10:0];
  assign mean_entry  = store_entry - 11'd1;
  assign store_value = slot_data[5];
  assign mean_value  = {8'((9'(signed'(group_previous[15:8])) + 9'(signed'(store_value[15:8]))) >>> 1),
                        8'((9'(signed'(group_previous[7:0])) + 9'(signed'(store_value[7:0]))) >>> 1)};

  always_ff @(posedge clk) begin
    if (slot_finish[5]) begin
      group_previous <= store_value;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (store_entry[0] == 1'(m)) begin
        own_write_enable[m]  = slot_pilot[5];
        own_write_address[m] = store_entry[10:2];
        own_write_mask[m]    = store_entry[1] ? 4'b1100 : 4'b0011;
        own_write_value[m]   = store_value;
      end else begin
        own_write_enable[m]  = slot_pilot[5] & (store_entry != 11'd0);
        own_write_address[m] = mean_entry[10:2];
        own_write_mask[m]    = mean_entry[1] ? 4'b1100 : 4'b0011;
        own_write_value[m]   = mean_value;
      end
    end
    own_read_enable     = {read_cell, read_cell};
    own_read_address[0] = even_entry[9:1];
    own_read_address[1] = odd_entry[9:1];
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (store_request) begin
        memory_write_enable[m]  = store_write_enable[m];
        memory_write_mask[m]    = 4'b1111;
        memory_write_address[m] = store_write_address[m];
        memory_write_data[m]    = store_write_data[m];
        memory_read_enable[m]   = store_read_enable[m];
        memory_read_address[m]  = store_read_address[m];
      end else begin
        memory_write_enable[m]  = own_write_enable[m];
        memory_write_mask[m]    = own_write_mask[m];
        memory_write_address[m] = own_write_address[m];
        memory_write_data[m]    = {own_write_value[m], own_write_value[m]};
        memory_read_enable[m]   = own_read_enable[m];
        memory_read_address[m]  = own_read_address[m];
      end
    end
  end

  sram_512x32 u_peq_cells0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (memory_write_enable[0]),
    .write_mask    (memory_write_mask[0]),
    .write_address (memory_write_address[0]),
    .write_data    (memory_write_data[0]),
    .read_enable   (memory_read_enable[0]),
    .read_address  (memory_read_address[0]),
    .read_data     (memory_read_data[0])
  );

  sram_512x32 u_peq_cells1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (memory_write_enable[1]),
    .write_mask    (memory_write_mask[1]),
    .write_address (memory_write_address[1]),
    .write_data    (memory_write_data[1]),
    .read_enable   (memory_read_enable[1]),
    .read_address  (memory_read_address[1]),
    .read_data     (memory_read_data[1])
  );

  assign store_read_data = memory_read_data;

  // ==========================================================================
  // Scale from the pilot magnitudes
  // ==========================================================================

  // The scale is the base-2 logarithm G of the mean stored pilot magnitude (|I| + |Q|) in
  // half steps, taken from the two leading bits of the magnitude sum and of the pilot count.
  // From G = 12 (a mean of 64, the level of unit power) up, floor(G / 2) + 4 is the final
  // shift and an odd G scales the channel by 0.75. Below 12 the correlation falls with the
  // data level as well as with the pilot level, so the shift falls by a whole step per half
  // step. G - 3 gives the LLRs of G = 14, the usual level of boosted pilots, and the shift
  // stays at 1 or more.
  logic data_first_stage;
  logic [19:0] power_final;
  logic [11:0] count_final;
  logic [4:0]  power_msb;
  logic [3:0]  count_msb;
  logic        power_half;
  logic        count_half;
  logic [6:0]  power_log;
  logic [6:0]  level_log;
  logic        level_empty;
  logic        level_low;
  logic        level_floor;
  logic [4:0]  scale_next;
  logic        odd_next;
  logic [4:0]  scale;
  logic        odd;

  always_ff @(posedge clk) begin
    data_first_stage <= data_first;
    if (data_first_stage) begin
      power_final <= power_sum;
      count_final <= stored_count;
    end
  end

  always_comb begin
    power_msb = 5'd0;
    for (int b = 0; b < 20; b++) begin
      if (power_final[b]) power_msb = 5'(b);
    end
    count_msb = 4'd0;
    for (int b = 0; b < 12; b++) begin
      if (count_final[b]) count_msb = 4'(b);
    end
    power_half = (power_msb != 5'd0) & power_final[power_msb - 5'd1];
    count_half = (count_msb != 4'd0) & count_final[count_msb - 4'd1];
  end

  assign power_log = {1'b0, power_msb, power_half} - {2'd0, count_msb, count_half};

  // G is registered ahead of the choice of shift to keep both stages shallow.
  always_ff @(posedge clk) begin
    level_log   <= power_log;
    level_empty <= (count_final == 12'd0);
  end

  assign level_low   = level_log[6] | (level_log[5:2] < 4'd3);
  assign level_floor = level_log[6] | (level_log[5:2] == 4'd0);

  always_ff @(posedge clk) begin
    if (level_empty) begin
      scale_next <= 5'd4;
      odd_next   <= 1'b0;
    end else if (level_floor) begin
      scale_next <= 5'd1;
      odd_next   <= 1'b0;
    end else if (level_low) begin
      scale_next <= {1'b0, level_log[3:0] - 4'd3};
      odd_next   <= 1'b0;
    end else begin
      scale_next <= level_log[5:1] + 5'd4;
      odd_next   <= level_log[0];
    end
    if (slot_scale[8]) begin
      odd <= odd_next;
    end
    if (slot_scale[13]) begin
      scale <= scale_next;
    end
  end

  // ==========================================================================
  // Interpolation (stages 7 to 11)
  // ==========================================================================

  logic [1:0]  half_even;
  logic [1:0]  half_odd;
  logic [1:0]  left_odd;
  logic [5:0]  weight7;
  logic [5:0]  weight_read;
  logic [15:0] even_pilot;
  logic [15:0] odd_pilot;
  logic [15:0] left_value;
  logic [15:0] right_value;

  always_ff @(posedge clk) begin
    half_even   <= {half_even[0], even_entry[0]};
    half_odd    <= {half_odd[0], odd_entry[0]};
    left_odd    <= {left_odd[0], left_pilot[0]};
    weight_read <= position_weight;
    weight7     <= weight_read;
  end

  assign even_pilot  = half_even[1] ? memory_read_data[0][31:16] : memory_read_data[0][15:0];
  assign odd_pilot   = half_odd[1]  ? memory_read_data[1][31:16] : memory_read_data[1][15:0];
  assign left_value  = left_odd[1] ? odd_pilot : even_pilot;
  assign right_value = left_odd[1] ? even_pilot : odd_pilot;

  logic signed [7:0]  left8_i;
  logic signed [7:0]  left8_q;
  logic signed [8:0]  step8_i;
  logic signed [8:0]  step8_q;
  logic [5:0]         weight8;
  logic signed [7:0]  left9_i;
  logic signed [7:0]  left9_q;
  logic signed [8:0]  step9_i;
  logic signed [8:0]  step9_q;
  logic [5:0]         weight9;
  logic signed [7:0]  left10_i;
  logic signed [7:0]  left10_q;
  logic signed [14:0] ramp10_i;
  logic signed [14:0] ramp10_q;
  logic signed [7:0]  channel11_i;
  logic signed [7:0]  channel11_q;
  logic               odd_used;

  assign odd_used = slot_scale[8] ? odd_next : odd;

  always_ff @(posedge clk) begin
    left8_i <= left_value[15:8];
    left8_q <= left_value[7:0];
    step8_i <= 9'(signed'(right_value[15:8])) - 9'(signed'(left_value[15:8]));
    step8_q <= 9'(signed'(right_value[7:0])) - 9'(signed'(left_value[7:0]));
    weight8 <= weight7;

    left9_i <= odd_used ? 8'(left8_i - (left8_i >>> 2)) : left8_i;
    left9_q <= odd_used ? 8'(left8_q - (left8_q >>> 2)) : left8_q;
    step9_i <= odd_used ? 9'(step8_i - (step8_i >>> 2)) : step8_i;
    step9_q <= odd_used ? 9'(step8_q - (step8_q >>> 2)) : step8_q;
    weight9 <= weight8;

    left10_i <= left9_i;
    left10_q <= left9_q;
    ramp10_i <= 15'(step9_i * signed'({1'b0, weight9}));
    ramp10_q <= 15'(step9_q * signed'({1'b0, weight9}));

    channel11_i <= 8'(9'(left10_i) + 9'(ramp10_i >>> 6));
    channel11_q <= 8'(9'(left10_q) + 9'(ramp10_q >>> 6));
  end

  // ==========================================================================
  // Correlation with the channel (stages 11 to 13)
  // ==========================================================================

  logic signed [7:0]  cell_i;
  logic signed [7:0]  cell_q;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;
  logic signed [16:0] metric_i;
  logic signed [16:0] metric_q;

  assign cell_i = slot_data[11][15:8];
  assign cell_q = slot_data[11][7:0];

  always_ff @(posedge clk) begin
    product_ii <= cell_i * channel11_i;
    product_qq <= cell_q * channel11_q;
    product_qi <= cell_q * channel11_i;
    product_iq <= cell_i * channel11_q;

    metric_i <= 17'(product_ii) + 17'(product_qq);
    metric_q <= 17'(product_qi) - 17'(product_iq);
  end

  // ==========================================================================
  // LLR (stages 13 and 14)
  // ==========================================================================

  logic [4:0]         scale_used;
  logic signed [16:0] shifted_i;
  logic signed [16:0] shifted_q;
  logic signed [5:0]  half_i;
  logic signed [5:0]  half_q;
  logic               high_i;
  logic               high_q;
  logic               low_i;
  logic               low_q;

  assign scale_used = slot_scale[13] ? scale_next : scale;
  assign shifted_i  = metric_i >>> (scale_used - 5'd1);
  assign shifted_q  = metric_q >>> (scale_used - 5'd1);

  // Values beyond +-15 in half steps saturate before rounding.
  always_ff @(posedge clk) begin
    half_i <= shifted_i[5:0];
    half_q <= shifted_q[5:0];
    high_i <= ~shifted_i[16] & (shifted_i[15:4] != 12'd0);
    high_q <= ~shifted_q[16] & (shifted_q[15:4] != 12'd0);
    low_i  <= shifted_i[16] & (shifted_i[15:4] != 12'hFFF);
    low_q  <= shifted_q[16] & (shifted_q[15:4] != 12'hFFF);
  end

  function automatic logic [3:0] llr_round(input logic signed [5:0] value, input logic high, input logic low);
    logic signed [6:0] rounded;
    rounded = (7'(value) + 7'sd1) >>> 1;
    if (high) begin
      llr_round = 4'd7;
    end else if (low) begin
      llr_round = 4'b1001;
    end else if (rounded > 7'sd7) begin
      llr_round = 4'd7;
    end else if (rounded < -7'sd7) begin
      llr_round = 4'b1001;
    end else begin
      llr_round = 4'(rounded);
    end
  endfunction

  // The first label bit of a QPSK cell sets the sign of Q, the second that of I.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= slot_cell[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    llr_last <= slot_last[STAGES];
    if (slot_erase[STAGES]) begin
      llr_data  <= 16'd0;
      llr_count <= erase_cells ? 3'd4 : 3'd2;
    end else begin
      llr_data  <= {8'd0, llr_round(half_i, high_i, low_i), llr_round(half_q, high_q, low_q)};
      llr_count <= 3'd2;
    end
  end

  assign busy = (range_state != RANGE_IDLE) | (slot_cell != '0) | llr_valid;

endmodule
