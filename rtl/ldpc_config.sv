// ============================================================================
// ldpc_config.sv: shortening, repetition and puncturing of one codeword
// ============================================================================

module ldpc_config
  import ldpc_pkg::*;
  import ldpc_rom_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic               cfg_detail,
  input  logic [2:0]         cfg_mode,
  input  logic [12:0]        cfg_ksig,

  // Code and padding, valid with padding_ready
  output logic               padding_ready,
  output logic               code,
  output logic [2:0]         table_index,
  output logic [4:0]         info_groups,
  output logic [12:0]        ksig,
  output logic [12:0]        outer_bits,
  output logic [GROUPS-1:0]  shortened,
  output logic [5:0]         partial_group,
  output logic [8:0]         pad_bits,

  // Repetition and puncturing, valid when ready
  output logic               ready,
  output logic               sizes_ready,
  output logic [14:0]        repeat_bits,
  output logic [13:0]        kept_bits,
`ifdef TAKIN_FINAL
  input  logic [13:0]        extra_kept,
`endif
  output logic [35:0]        layer_skip,
  output logic [5:0]         limit_layer,
  output logic [5:0]         limit_lanes,
  output logic [3:0]         limit_remainder,
  output logic [8:0]         records_per_iteration
);

  // ==========================================================================
  // Mode tables
  // ==========================================================================

  logic [3:0] mode_index;
  logic [3:0] mode_entry;
  logic [3:0] bits_per_cell;
  logic [5:0] a_numerator;
  logic [3:0] a_shift;
  logic [13:0] b_constant;
  logic        repeats;
  logic [6:0]  c_numerator;
  logic [3:0]  c_shift;
  logic signed [12:0] d_constant;
  logic [13:0]  parity_bits;

  always_ff @(posedge clk) begin
    if (start) begin
      mode_index <= (cfg_detail ? 4'd7 : 4'd0) + 4'(cfg_mode) - 4'd1;
      ksig       <= cfg_ksig;
      outer_bits <= cfg_ksig + 13'd168;
    end
  end

  // An invalid mode reads entry 0. A read past the tables' end would leave
  // code and table_index undefined into the load, and synthesis may then
  // resolve each use of them differently.
  assign mode_entry = (mode_index < 4'($size(LDPC_MODE_CODE))) ? mode_index : '0;

  assign code          = LDPC_MODE_CODE[mode_entry];
  assign table_index   = LDPC_MODE_TABLE[mode_entry];
  assign bits_per_cell = LDPC_MODE_BITS_PER_CELL[mode_entry];
  assign a_numerator   = LDPC_MODE_A_NUM[mode_entry];
  assign a_shift       = LDPC_MODE_A_SHIFT[mode_entry];
  assign b_constant    = LDPC_MODE_B[mode_entry];
  assign repeats       = LDPC_MODE_REPEAT[mode_entry];
  assign c_numerator   = LDPC_MODE_C_NUM[mode_entry];
  assign c_shift       = LDPC_MODE_C_SHIFT[mode_entry];
  assign d_constant    = LDPC_MODE_D[mode_entry];
  assign info_groups   = code ? 5'd18 : 5'd9;
  assign parity_bits   = code ? 14'd9720 : 14'd12960;

  // ==========================================================================
  // Padding
  // ==========================================================================

  // Rank of every information group in each shortening order, at elaboration
  typedef logic [4:0] rank_table_t [8 * 18];

  function automatic rank_table_t shortening_ranks();
    rank_table_t ranks;
    for (int index = 0; index < 8 * 18; index++) begin
      ranks[index] = 5'd31;
    end
    for (int table_number = 0; table_number < 8; table_number++) begin
      for (int position = 0; position < 18; position++) begin
        if (table_number >= 3 || position < 9) begin
          ranks[table_number * 18 + int'(LDPC_SHORTENING_ORDER[table_number * 18 + position])] = 5'(position);
        end
      end
    end
    return ranks;
  endfunction

  localparam rank_table_t SHORTENING_RANK = shortening_ranks();

  logic [12:0] pad;
  logic [4:0]  pad_groups;
  logic [12:0] pad_whole;

  assign pad = (code ? 13'd6480 : 13'd3240) - outer_bits;

  always_comb begin
    pad_groups = '0;
    for (int count = 1; count < 18; count++) begin
      if (pad >= 13'(360 * count)) begin
        pad_groups = 5'(count);
      end
    end
    pad_whole = 13'(pad_groups) * 13'd360;
  end

  always_ff @(posedge clk) begin
    pad_bits      <= 9'(pad - pad_whole);
    partial_group <= 6'(LDPC_SHORTENING_ORDER[int'(table_index) * 18 + int'(pad_groups)]);
    for (int group = 0; group < GROUPS; group++) begin
      shortened[group] <= group < 18 && 32'(group) < 32'(info_groups)
                       && SHORTENING_RANK[int'(table_index) * 18 + group] < pad_groups;
    end
  end

  // ==========================================================================
  // Repetition and puncturing
  // ==========================================================================

  // A small sequencer shares one shift-add multiplier and one restoring
  // divider over the formulas of ATSC A/322 section 6.5.
  typedef enum logic [3:0] {
    IDLE,
    PUNCTURE_PRODUCT,
    FEC_DIVIDE,
    REPEAT_PRODUCT,
    KEPT_DIVIDE,
    LIMIT_DIVIDE,
    LAYERS,
    DONE
  } phase_t;

  phase_t      phase;
  logic [4:0]  delay;
  logic [23:0] product;
  logic [23:0] multiplicand;
  logic [6:0]  multiplier;
  logic [3:0]  count;
  logic [14:0] remainder;
  logic [13:0] quotient;
  logic [14:0] dividend;
  logic [8:0]  divisor;
  logic [14:0] puncture_temp;
  logic [13:0] puncture;
`ifdef TAKIN_FINAL
  // Stored parity can fill every punctured group, 36 of 36
  logic [5:0]  kept_groups;
`else
  logic [4:0]  kept_groups;
`endif
  logic [8:0]  kept_rest;
  logic [14:0] trial;
`ifdef TAKIN_FINAL
  logic [13:0] unfilled;

  // Punctured rows filled by stored parity are kept. The difference is
  // registered because puncture holds for several cycles before its use.
  always_ff @(posedge clk) begin
    unfilled <= (extra_kept >= puncture) ? 14'd0 : puncture - extra_kept;
  end
`endif

  assign trial = {remainder[13:0], dividend[14]} - 15'(divisor);

  // repeat_bits and kept_bits hold from the kept division on, well before ready
  assign sizes_ready = ready || phase == KEPT_DIVIDE || phase == LIMIT_DIVIDE
                    || phase == LAYERS || phase == DONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= IDLE;
      ready         <= 1'b0;
      padding_ready <= 1'b0;
      delay         <= '0;
      count         <= '0;
    end else if (start) begin
      phase         <= PUNCTURE_PRODUCT;
      ready         <= 1'b0;
      padding_ready <= 1'b0;
      delay         <= 5'd2;
    end else if (delay != '0) begin
      delay <= delay - 5'd1;
      if (delay == 5'd1) begin
        padding_ready <= 1'b1;
        count         <= 4'd7;
      end
    end else begin
      case (phase)
        PUNCTURE_PRODUCT, REPEAT_PRODUCT: begin
          if (count != '0) begin
            count <= count - 4'd1;
          end else begin
            count <= 4'd15;
            phase <= (phase == PUNCTURE_PRODUCT) ? FEC_DIVIDE : KEPT_DIVIDE;
          end
        end
        FEC_DIVIDE: begin
          if (count != '0) begin
            count <= count - 4'd1;
          end else begin
            count <= 4'd7;
            phase <= REPEAT_PRODUCT;
          end
        end
        KEPT_DIVIDE, LIMIT_DIVIDE: begin
          if (count != '0) begin
            count <= count - 4'd1;
          end else if (phase == KEPT_DIVIDE) begin
            count <= 4'd15;
            phase <= LIMIT_DIVIDE;
          end else begin
            phase <= LAYERS;
          end
        end
        LAYERS: begin
          phase <= DONE;
        end
        DONE: begin
          ready <= 1'b1;
          phase <= IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!start && delay == 5'd1) begin
      product      <= '0;
      multiplicand <= 24'(pad);
      multiplier   <= 7'(a_numerator);
    end else if (!start && delay == '0) begin
      case (phase)
        PUNCTURE_PRODUCT: begin
          if (count != '0) begin
            product      <= product + (multiplier[0] ? multiplicand : 24'd0);
            multiplicand <= multiplicand << 1;
            multiplier   <= multiplier >> 1;
          end else begin
            puncture_temp <= 15'(product >> a_shift) + 15'(b_constant);
            dividend      <= 15'(outer_bits) + 15'(parity_bits) - (15'(product >> a_shift) + 15'(b_constant));
            divisor       <= 9'(bits_per_cell);
            remainder     <= '0;
          end
        end
        FEC_DIVIDE: begin
          if (count != '0) begin
            dividend <= dividend << 1;
            if (!trial[14]) begin
              remainder <= trial;
            end else begin
              remainder <= {remainder[13:0], dividend[14]};
            end
          end else begin
            // N_punc = N_punc_temp - (N_FEC - N_FEC_temp)
            puncture     <= 14'(puncture_temp - ((remainder == '0) ? 15'd0 : 15'(bits_per_cell) - remainder));
            product      <= '0;
            multiplicand <= 24'(outer_bits);
            multiplier   <= c_numerator;
          end
        end
        REPEAT_PRODUCT: begin
          if (count != '0) begin
            product      <= product + (multiplier[0] ? multiplicand : 24'd0);
            multiplicand <= multiplicand << 1;
            multiplier   <= multiplier >> 1;
          end else begin
            repeat_bits <= repeats ? 15'({product >> c_shift, 1'b0}) + 15'(d_constant) : '0;
            kept_bits   <= parity_bits - puncture;
`ifdef TAKIN_FINAL
            dividend    <= 15'(parity_bits - unfilled);
`else
            dividend    <= 15'(parity_bits - puncture);
`endif
            divisor     <= 9'd360;
            remainder   <= '0;
            quotient    <= '0;
          end
        end
        KEPT_DIVIDE, LIMIT_DIVIDE: begin
          if (count != '0) begin
            dividend <= dividend << 1;
            quotient <= {quotient[12:0], !trial[14]};
            if (!trial[14]) begin
              remainder <= trial;
            end else begin
              remainder <= {remainder[13:0], dividend[14]};
            end
          end else if (phase == KEPT_DIVIDE) begin
`ifdef TAKIN_FINAL
            kept_groups <= 6'(quotient);
`else
            kept_groups <= 5'(quotient);
`endif
            kept_rest   <= 9'(remainder);
            dividend    <= remainder;
            divisor     <= 9'd9;
            remainder   <= '0;
            quotient    <= '0;
          end else begin
            limit_lanes     <= 6'(quotient);
            limit_remainder <= 4'(remainder);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Skipped and limited layers
  // ==========================================================================

  // At rate 3/15 a layer from 3 on owns degree-1 group 9 + layer. It is
  // skipped when that group is fully punctured, and limited to its first
  // kept rows when the kept parity ends inside it.
  logic [35:0] skip_next;
  logic [5:0]  limit_next;
  logic [8:0]  kept_layers;

  always_comb begin
    skip_next   = '0;
    limit_next  = 6'd63;
    kept_layers = '0;
    for (int layer = 0; layer < 36; layer++) begin
      logic [5:0] slot;
      slot = LDPC_PARITY_SLOT[int'(table_index) * 45 + 9 + layer];
      if (!code && layer >= 3) begin
        if (slot > 6'(kept_groups) || (slot == 6'(kept_groups) && kept_rest == '0)) begin
          skip_next[layer] = 1'b1;
        end else if (slot == 6'(kept_groups)) begin
          limit_next = 6'(layer);
        end
      end
      if (32'(layer) < (code ? 27 : 36) && !skip_next[layer]) begin
        kept_layers = kept_layers + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LAYERS) begin
      layer_skip            <= skip_next;
      limit_layer           <= limit_next;
      records_per_iteration <= 9'(kept_layers * 9);
      if (limit_next != 6'd63 && limit_lanes == '0) begin
        records_per_iteration <= 9'(kept_layers * 9) - 9'd9 + 9'(limit_remainder);
      end
    end
  end

endmodule
