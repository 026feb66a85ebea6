// ============================================================================
// sig_top.sv: bootstrap signaling decoder, cyclic shift by inverse FFT
// ============================================================================

module sig_top (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cell_valid,
  input  logic [23:0]       cell_data,
  input  logic [14:0]       cell_index,
  input  logic [3:0]        cell_symbol,
  input  logic              cell_first,
  input  logic              bootstrap_found,
  output logic              store_request,
  output logic [1:0]        store_write_enable,
  output logic [1:0][8:0]   store_write_address,
  output logic [1:0][31:0]  store_write_data,
  output logic [1:0]        store_read_enable,
  output logic [1:0][8:0]   store_read_address,
  input  logic [1:0][31:0]  store_read_data,
  output logic              fields_valid,
  output logic [31:0]       fields
);

  localparam logic [10:0] ZC_ROOT       = 11'd137;
  localparam logic [10:0] ZC_LENGTH     = 11'd1499;
  localparam logic [14:0] DC_INDEX      = 15'd749;
  localparam logic [14:0] LAST_INDEX    = 15'd1498;
  localparam logic [9:0]  ZERO_FIRST    = 10'd375;
  localparam logic [9:0]  ZERO_LAST     = 10'd648;
  localparam int          DRAIN_CYCLES  = 10;
  localparam int          FINAL_DRAIN   = 14;

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LOAD,
    TRANSFORM,
    FINISH
  } state_t;

  state_t      state;
  logic [1:0]  symbol;
  logic        cell_take;
  logic        cell_start;
  logic        load_done;
  logic        transform_done;
  logic [15:0] idle_cycles;
  logic        symbol_timeout;

  assign cell_take  = cell_valid && (cell_symbol < 4'd4) && (cell_index <= LAST_INDEX)
                   && ((state == WAIT) || (state == LOAD));
  assign cell_start = cell_take && cell_first;

  assign symbol_timeout = (state == WAIT) && !cell_start && (idle_cycles == 16'hFFFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      symbol        <= 2'd0;
      idle_cycles   <= 16'd0;
      store_request <= 1'b0;
    end else begin
      if (bootstrap_found) begin
        state         <= WAIT;
        idle_cycles   <= 16'd0;
        store_request <= 1'b1;
      end else begin
        case (state)
          WAIT: begin
            idle_cycles <= idle_cycles + 16'd1;
            if (cell_start) begin
              state <= LOAD;
            end else if (symbol_timeout) begin
              state <= FINISH;
            end
          end
          LOAD: begin
            if (load_done) begin
              state <= TRANSFORM;
            end
          end
          TRANSFORM: begin
            if (transform_done) begin
              idle_cycles <= 16'd0;
              state       <= (symbol == 2'd3) ? FINISH : WAIT;
            end
          end
          FINISH: begin
            state         <= IDLE;
            store_request <= 1'b0;
          end
          default: begin
          end
        endcase
      end
      if (cell_start) begin
        symbol <= cell_symbol[1:0];
      end
    end
  end

  // ==========================================================================
  // Reference generator
  // ==========================================================================

  // PN register state after 749 * symbol steps from the minor version 0 seed 0x019D
  function automatic logic [15:0] pn_seed(input logic [1:0] tag);
    case (tag)
      2'd0:    return 16'h019D;
      2'd1:    return 16'h211E;
      2'd2:    return 16'hFA9C;
      default: return 16'h282C;
    endcase
  endfunction

  function automatic logic [15:0] pn_forward(input logic [15:0] value);
    return {value[0] ^ value[1] ^ value[14] ^ value[15], value[15:1]};
  endfunction

  function automatic logic [15:0] pn_backward(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[0] ^ value[13] ^ value[14]};
  endfunction

  logic [15:0] pn_state;
  logic [15:0] pn_now;
  logic [10:0] zc_phase;
  logic [10:0] zc_step;
  logic [10:0] zc_phase_now;
  logic [10:0] zc_step_now;
  logic [11:0] zc_sum;

  assign pn_now       = cell_first ? pn_seed(cell_symbol[1:0]) : pn_state;
  assign zc_phase_now = cell_first ? 11'd0 : zc_phase;
  assign zc_step_now  = cell_first ? ZC_ROOT : zc_step;
  assign zc_sum       = {1'b0, zc_phase_now} + {1'b0, zc_step_now};

  // The lower half runs the PN register forward, the upper half runs it back.
  always_ff @(posedge clk) begin
    if (cell_take) begin
      if (cell_index < DC_INDEX) begin
        pn_state <= pn_forward(pn_now);
      end else begin
        pn_state <= pn_backward(pn_now);
      end
      zc_phase <= (zc_sum >= {1'b0, ZC_LENGTH}) ? 11'(zc_sum - {1'b0, ZC_LENGTH}) : zc_sum[10:0];
      zc_step  <= (zc_step_now >= ZC_LENGTH - ZC_ROOT) ? zc_step_now - (ZC_LENGTH - ZC_ROOT)
                                                      : zc_step_now + ZC_ROOT;
    end
  end

  // ==========================================================================
  // Cell input stage
  // ==========================================================================

  function automatic logic signed [7:0] scale_value(input logic signed [11:0] value);
    logic signed [8:0] rounded;
    rounded = 9'((13'(value) + 13'sd8) >>> 4);
    if (rounded > 9'sd127) begin
      return 8'sd127;
    end
    return rounded[7:0];
  endfunction

  logic              cell0_valid;
  logic signed [7:0] cell0_re;
  logic signed [7:0] cell0_im;
  logic [10:0]       cell0_bin;
  logic              cell0_dc;
  logic              cell0_last;
  logic              cell0_negate;
  logic [10:0]       cell0_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell0_valid <= 1'b0;
    end else begin
      cell0_valid <= cell_take;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_take) begin
      cell0_re     <= scale_value(cell_data[23:12]);
      cell0_im     <= scale_value(cell_data[11:0]);
      cell0_bin    <= cell_index[10:0] - DC_INDEX[10:0];
      cell0_dc     <= (cell_index == DC_INDEX);
      cell0_last   <= (cell_index == LAST_INDEX);
      cell0_negate <= pn_now[0] && (cell_index != DC_INDEX);
      cell0_phase  <= zc_phase_now;
    end
  end

  // Zadoff-Chu phase in 512 steps: round(phase * 512 / 1499) via 350 / 1024
  logic              cell1_valid;
  logic signed [7:0] cell1_re;
  logic signed [7:0] cell1_im;
  logic [10:0]       cell1_bin;
  logic              cell1_dc;
  logic              cell1_last;
  logic              cell1_negate;
  logic [8:0]        cell1_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell1_valid <= 1'b0;
    end else begin
      cell1_valid <= cell0_valid;
    end
  end

  always_ff @(posedge clk) begin
    cell1_re     <= cell0_re;
    cell1_im     <= cell0_im;
    cell1_bin    <= cell0_bin;
    cell1_dc     <= cell0_dc;
    cell1_last   <= cell0_last;
    cell1_negate <= cell0_negate;
    cell1_angle  <= 9'((20'(cell0_phase) * 20'd350 + 20'd512) >> 10);
  end

  // ==========================================================================
  // Transform sequencer
  // ==========================================================================

  // Word w holds values 2w (bits 15:0) and 2w + 1; it sits in bank parity(w) at w[9:1].
  function automatic logic [9:0] pair_word(input logic [3:0] stage, input logic [8:0] pair);
    logic [9:0] low_mask;
    logic [3:0] split;
    split    = (stage >= 4'd9) ? 4'd0 : 4'd9 - stage;
    low_mask = (10'd1 << split) - 10'd1;
    return (({1'b0, pair} << 1) & ~low_mask & ~(10'd1 << split)) | ({1'b0, pair} & low_mask);
  endfunction

  function automatic logic [9:0] partner_word(input logic [3:0] stage, input logic [9:0] word);
    logic [3:0] split;
    split = (stage >= 4'd9) ? 4'd0 : 4'd9 - stage;
    return word | (10'd1 << split);
  endfunction

  logic       issuing;
  logic       issue;
  logic       issue_second;
  logic [3:0] stage;
  logic [8:0] pair;
  logic [4:0] drain;
  logic       final_stage;

  assign issue       = (state == TRANSFORM) && issuing && !issue_second;
  assign final_stage = (stage == 4'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing        <= 1'b0;
      issue_second   <= 1'b0;
      stage          <= 4'd0;
      pair           <= 9'd0;
      drain          <= 5'd0;
      transform_done <= 1'b0;
    end else begin
      transform_done <= 1'b0;
      if (state != TRANSFORM) begin
        issuing      <= (state == LOAD) && load_done;
        issue_second <= 1'b0;
        stage        <= 4'd0;
        pair         <= 9'd0;
        drain        <= 5'd0;
      end else if (issuing) begin
        issue_second <= ~issue_second;
        if (issue_second) begin
          pair <= pair + 9'd1;
          if (pair == 9'd511) begin
            issuing <= 1'b0;
            drain   <= final_stage ? 5'(FINAL_DRAIN) : 5'(DRAIN_CYCLES);
          end
        end
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
        if (drain == 5'd1) begin
          if (final_stage) begin
            transform_done <= 1'b1;
          end else begin
            stage   <= stage + 4'd1;
            issuing <= 1'b1;
          end
        end
      end
    end
  end

  // Read issue
  logic [9:0] issue_word;
  logic [9:0] issue_partner;
  logic       issue_bank;

  assign issue_word    = pair_word(stage, pair);
  assign issue_partner = partner_word(stage, issue_word);
  assign issue_bank    = ^issue_word;

  always_comb begin
    store_read_enable     = {issue, issue};
    store_read_address[0] = issue_bank ? issue_partner[9:1] : issue_word[9:1];
    store_read_address[1] = issue_bank ? issue_word[9:1] : issue_partner[9:1];
  end

  // Pair pipeline to the read data
  logic       pair1_valid;
  logic       pair2_valid;
  logic       pair3_valid;
  logic [9:0] pair1_word;
  logic [9:0] pair2_word;
  logic       pair1_zero_a;
  logic       pair1_zero_b;
  logic       pair2_zero_a;
  logic       pair2_zero_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair1_valid <= 1'b0;
      pair2_valid <= 1'b0;
      pair3_valid <= 1'b0;
    end else begin
      pair1_valid <= issue;
      pair2_valid <= pair1_valid;
      pair3_valid <= pair2_valid;
    end
  end

  // Stage 0 reads of the unused carriers 750 to 1297 (words 375 to 648) are taken as zero.
  always_ff @(posedge clk) begin
    if (issue) begin
      pair1_word   <= issue_word;
      pair1_zero_a <= (stage == 4'd0) && (issue_word >= ZERO_FIRST) && (issue_word <= ZERO_LAST);
      pair1_zero_b <= (stage == 4'd0) && (issue_partner >= ZERO_FIRST) && (issue_partner <= ZERO_LAST);
    end
    if (pair1_valid) begin
      pair2_word   <= pair1_word;
      pair2_zero_a <= pair1_zero_a;
      pair2_zero_b <= pair1_zero_b;
    end
  end

  // Read capture
  logic [31:0] word_a;
  logic [31:0] word_b;

  always_ff @(posedge clk) begin
    if (pair2_valid) begin
      word_a <= pair2_zero_a ? 32'd0 : store_read_data[^pair2_word];
      word_b <= pair2_zero_b ? 32'd0 : store_read_data[~^pair2_word];
    end
  end

  // Twiddle phase: (x << stage) mod 1024 in steps of 2 pi / 2048, rounded to 512 steps
  logic [10:0] twiddle_position;
  logic [9:0]  twiddle_step;
  logic [8:0]  twiddle_angle;

  assign twiddle_position = {pair2_word, pair3_valid};
  assign twiddle_step     = 10'(twiddle_position << stage);

  always_ff @(posedge clk) begin
    if (final_stage) begin
      twiddle_angle <= 9'd0;
    end else begin
      twiddle_angle <= 9'((11'(twiddle_step) + 11'd2) >> 2);
    end
  end

  // ==========================================================================
  // Butterfly operands and shared complex multiplier
  // ==========================================================================

  logic [15:0]       value_a;
  logic [15:0]       value_b;
  logic signed [8:0] diff_re;
  logic signed [8:0] diff_im;
  logic signed [7:0] top_re;
  logic signed [7:0] top_im;

  always_comb begin
    if (final_stage) begin
      value_a = pair3_valid ? word_a[15:0] : word_b[15:0];
      value_b = pair3_valid ? word_a[31:16] : word_b[31:16];
    end else begin
      value_a = pair3_valid ? word_a[15:0] : word_a[31:16];
      value_b = pair3_valid ? word_b[15:0] : word_b[31:16];
    end
    top_re  = 8'((9'(signed'(value_a[15:8])) + 9'(signed'(value_b[15:8])) + 9'sd1) >>> 1);
    top_im  = 8'((9'(signed'(value_a[7:0])) + 9'(signed'(value_b[7:0])) + 9'sd1) >>> 1);
    diff_re = 9'(signed'(value_a[15:8])) - 9'(signed'(value_b[15:8]));
    diff_im = 9'(signed'(value_a[7:0])) - 9'(signed'(value_b[7:0]));
  end

  // Butterfly A runs in the cycle after the capture, butterfly B one cycle later.
  logic butterfly_second;
  logic butterfly;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_second <= 1'b0;
    end else begin
      butterfly_second <= pair3_valid;
    end
  end

  assign butterfly = pair3_valid || butterfly_second;

  // Cosine table shared by the reference and the twiddles
  logic [8:0]        table_angle;
  logic signed [7:0] table_cosine;
  logic signed [7:0] table_sine;

  assign table_angle = (state == TRANSFORM) ? twiddle_angle : cell1_angle;

  sig_cosine u_cosine (
    .phase  (table_angle),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // Operand registers
  logic              operand_valid;
  logic              operand_fft;
  logic              operand_second;
  logic [15:0]       operand_payload;
  logic signed [8:0] operand_re;
  logic signed [8:0] operand_im;
  logic signed [7:0] operand_cosine;
  logic signed [7:0] operand_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= butterfly || cell1_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_fft    <= butterfly;
    operand_second <= butterfly_second;
    if (butterfly) begin
      operand_re      <= diff_re;
      operand_im      <= diff_im;
      operand_cosine  <= table_cosine;
      operand_sine    <= table_sine;
      operand_payload <= {top_re, top_im};
    end else begin
      operand_re      <= 9'(cell1_re);
      operand_im      <= 9'(cell1_im);
      operand_cosine  <= cell1_negate ? -table_cosine : table_cosine;
      operand_sine    <= cell1_negate ? -table_sine : table_sine;
      operand_payload <= {3'd0, cell1_last, cell1_dc, cell1_bin};
    end
  end

  // Four real products
  logic signed [16:0] product_rc;
  logic signed [16:0] product_is;
  logic signed [16:0] product_rs;
  logic signed [16:0] product_ic;

  sig_multiplier u_multiplier_rc (
    .clk     (clk),
    .left    (operand_re),
    .right   (operand_cosine),
    .product (product_rc)
  );

  sig_multiplier u_multiplier_is (
    .clk     (clk),
    .left    (operand_im),
    .right   (operand_sine),
    .product (product_is)
  );

  sig_multiplier u_multiplier_rs (
    .clk     (clk),
    .left    (operand_re),
    .right   (operand_sine),
    .product (product_rs)
  );

  sig_multiplier u_multiplier_ic (
    .clk     (clk),
    .left    (operand_im),
    .right   (operand_cosine),
    .product (product_ic)
  );

  // Tags through the multiplier stages
  // The payload is the butterfly's top output, or the bin, DC and last flags of a cell.
  typedef struct packed {
    logic        fft;
    logic        second;
    logic [15:0] payload;
  } tag_t;

  logic [4:1] tag_valid;
  tag_t       tag1;
  tag_t       tag2;
  tag_t       tag3;
  tag_t       tag4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[3:1], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= '{operand_fft, operand_second, operand_payload};
    tag2 <= tag1;
    tag3 <= tag2;
    tag4 <= tag3;
  end

  logic [10:0] tag4_bin;
  logic        tag4_dc;
  logic        tag4_last;
  logic [15:0] tag4_top;

  assign tag4_bin  = tag4.payload[10:0];
  assign tag4_dc   = tag4.payload[11];
  assign tag4_last = tag4.payload[12];
  assign tag4_top  = tag4.payload;

  // Complex sum
  logic signed [17:0] product_re;
  logic signed [17:0] product_im;

  always_ff @(posedge clk) begin
    product_re <= 18'(product_rc) - 18'(product_is);
    product_im <= 18'(product_rs) + 18'(product_ic);
  end

  // Rounding: reference stripping keeps 7 fraction bits, butterflies 8.
  function automatic logic signed [7:0] round_product(input logic signed [17:0] value, input logic fft);
    logic signed [17:0] rounded;
    if (fft) begin
      rounded = (value + 18'sd128) >>> 8;
    end else begin
      rounded = (value + 18'sd64) >>> 7;
    end
    if (rounded > 18'sd127) begin
      return 8'sd127;
    end
    if (rounded < -18'sd128) begin
      return -8'sd128;
    end
    return rounded[7:0];
  endfunction

  logic [15:0] result;

  always_ff @(posedge clk) begin
    result <= {round_product(product_re, tag3.fft), round_product(product_im, tag3.fft)};
  end

  // ==========================================================================
  // Store writes
  // ==========================================================================

  // Cell pairing: even bins wait for the odd neighbour, so every write is a whole word.
  logic [15:0] even_value;
  logic [15:0] cell_value;
  logic        cell_write;
  logic [9:0]  cell_word;

  assign cell_value = tag4_dc ? 16'd0 : result;
  assign cell_write = tag_valid[4] && !tag4.fft && tag4_bin[0];
  assign cell_word  = tag4_bin[10:1];
  assign load_done  = cell_write && tag4_last;

  always_ff @(posedge clk) begin
    if (cell_start) begin
      even_value <= 16'd0;
    end else if (tag_valid[4] && !tag4.fft && !tag4_bin[0]) begin
      even_value <= cell_value;
    end
  end

  // Butterfly results: A is held until B completes the two words.
  logic [15:0] held_top;
  logic [15:0] held_bottom;
  logic [8:0]  write_pair;
  logic        fft_write;
  logic [9:0]  write_word;
  logic [8:0]  write_partner;
  logic        write_bank;

  always_ff @(posedge clk) begin
    if (tag_valid[4] && tag4.fft && !tag4.second) begin
      held_top    <= tag4_top;
      held_bottom <= result;
    end
  end

  assign fft_write     = tag_valid[4] && tag4.fft && tag4.second && !final_stage && (state == TRANSFORM);
  assign write_word    = pair_word(stage, write_pair);
  assign write_partner = 9'(partner_word(stage, write_word) >> 1);
  assign write_bank    = ^write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pair <= 9'd0;
    end else if (state != TRANSFORM) begin
      write_pair <= 9'd0;
    end else if (fft_write) begin
      write_pair <= write_pair + 9'd1;
    end
  end

  always_comb begin
    store_write_enable  = 2'b00;
    store_write_address = '0;
    store_write_data    = '0;
    if (fft_write) begin
      store_write_enable                  = 2'b11;
      store_write_address[write_bank]     = write_word[9:1];
      store_write_address[~write_bank]    = write_partner;
      store_write_data[write_bank]        = {tag4_top, held_top};
      store_write_data[~write_bank]       = {result, held_bottom};
    end else if (cell_write) begin
      store_write_enable[^cell_word]      = 1'b1;
      store_write_address[^cell_word]     = cell_word[9:1];
      store_write_data[^cell_word]        = {cell_value, even_value};
    end
  end

  // ==========================================================================
  // Peak search on the last stage
  // ==========================================================================

  function automatic logic [7:0] magnitude(input logic [15:0] value);
    logic [7:0] abs_re;
    logic [7:0] abs_im;
    logic [7:0] larger;
    logic [7:0] smaller;
    abs_re  = value[15] ? 8'(-signed'(value[15:8])) : value[15:8];
    abs_im  = value[7] ? 8'(-signed'(value[7:0])) : value[7:0];
    larger  = (abs_re >= abs_im) ? abs_re : abs_im;
    smaller = (abs_re >= abs_im) ? abs_im : abs_re;
    return larger + (smaller >> 2) + (smaller >> 3);
  endfunction

  logic       peak_valid;
  logic [9:0] peak_count;
  logic [7:0] top_magnitude;
  logic [7:0] bottom_magnitude;
  logic [7:0] best_top;
  logic [7:0] best_bottom;
  logic [9:0] best_top_position;
  logic [9:0] best_bottom_position;
  logic       peak_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_count <= 10'd0;
    end else begin
      peak_valid <= tag_valid[4] && tag4.fft && final_stage;
      if (state != TRANSFORM) begin
        peak_count <= 10'd0;
      end else if (peak_valid) begin
        peak_count <= peak_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    top_magnitude    <= magnitude(tag4_top);
    bottom_magnitude <= magnitude(result);
  end

  assign peak_first = (peak_count == 10'd0);

  // Output x = 2c holds the top of the c-th butterfly, x = 2c + 1 its bottom.
  always_ff @(posedge clk) begin
    if (peak_valid) begin
      if (peak_first || top_magnitude > best_top) begin
        best_top          <= top_magnitude;
        best_top_position <= peak_count;
      end
      if (peak_first || bottom_magnitude > best_bottom) begin
        best_bottom          <= bottom_magnitude;
        best_bottom_position <= peak_count;
      end
    end
  end

  // ==========================================================================
  // Shift and fields
  // ==========================================================================

  logic [10:0] merged_x;
  logic [7:0]  merged_magnitude;
  logic [10:0] peak_x;
  logic [7:0]  peak_magnitude;
  logic [10:0] peak_time;
  logic [10:0] shift;
  logic [10:0] last_shift;
  logic [7:0]  decoded;
  logic [7:0]  signaling;
  logic [23:0] signaling_bits;
  logic [7:0]  minimum_magnitude;
  logic [1:0]  expected;
  logic        in_order;

  // Merge of the two streams, lowest position first among equal magnitudes
  always_comb begin
    if (best_top > best_bottom || (best_top == best_bottom && best_top_position <= best_bottom_position)) begin
      merged_x         = {best_top_position, 1'b0};
      merged_magnitude = best_top;
    end else begin
      merged_x         = {best_bottom_position, 1'b1};
      merged_magnitude = best_bottom;
    end
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      peak_time[bit_index] = peak_x[10 - bit_index];
    end
  end

  // The peak, the shift and the fields take one drain cycle each.
  always_ff @(posedge clk) begin
    if (final_stage && drain == 5'd3) begin
      peak_x         <= merged_x;
      peak_magnitude <= merged_magnitude;
    end
    if (final_stage && drain == 5'd2) begin
      shift <= 11'd0 - peak_time;
    end
  end

  assign decoded   = 8'((shift - last_shift) >> 3);
  assign signaling = decoded ^ (decoded >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_shift        <= 11'd0;
      signaling_bits    <= 24'd0;
      minimum_magnitude <= 8'hFF;
      expected          <= 2'd0;
      in_order          <= 1'b0;
      fields_valid      <= 1'b0;
      fields            <= 32'd0;
    end else begin
      fields_valid <= 1'b0;
      if (bootstrap_found) begin
        signaling_bits    <= 24'd0;
        minimum_magnitude <= 8'hFF;
        expected          <= 2'd0;
        in_order          <= 1'b1;
      end else if (transform_done) begin
        last_shift        <= shift;
        expected          <= symbol + 2'd1;
        minimum_magnitude <= (peak_magnitude < minimum_magnitude) ? peak_magnitude : minimum_magnitude;
        if (symbol != expected) begin
          in_order <= 1'b0;
        end
        case (symbol)
          2'd1:    signaling_bits[7:0]   <= signaling;
          2'd2:    signaling_bits[15:8]  <= signaling;
          2'd3:    signaling_bits[23:16] <= signaling;
          default: begin
          end
        endcase
      end else if (symbol_timeout) begin
        // A timeout means a missing symbol, also when none came at all.
        in_order <= 1'b0;
      end else if (state == FINISH) begin
        fields_valid <= 1'b1;
        fields       <= {(in_order && expected == 2'd0) ? minimum_magnitude : 8'd0, signaling_bits};
      end
    end
  end

endmodule
