// ============================================================================
// ldpc_pkg.sv: decoder sizes and the packing of schedule steps
// ============================================================================

package ldpc_pkg;

  import ldpc_rom_pkg::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANES        = 40;
  localparam int LLR_BITS     = 4;
  localparam int WORD_BITS    = LANES * LLR_BITS;
  localparam int GROUP_WORDS  = 9;
  localparam int GROUPS       = 45;
  localparam int MACROS       = 5;
  localparam int MACRO_LANES  = LANES / MACROS;
  localparam int CHUNK_VALUES = MACRO_LANES * GROUP_WORDS;
  localparam int SLOTS        = 16;
  localparam int B_SLOTS      = 8;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [5:0]           rotation_t;

  // ==========================================================================
  // Schedule steps
  // ==========================================================================

  // A step is one cycle of the lane array: slot A carries a memory word (or a
  // group-0 register-file word), slot B a register-file word or the second
  // entry of a same-word pair. Steps are packed from the entry ROM here, at
  // elaboration.
  localparam logic [1:0] SOURCE_RF   = 2'd0;
  localparam logic [1:0] SOURCE_HOLD = 2'd1;
  localparam logic [1:0] SOURCE_PAIR = 2'd2;
  localparam logic [1:0] SOURCE_KEEP = 2'd3;

  // Rate 3/15 keeps the dual-diagonal groups 9 and 10 in the two register
  // files for the whole decode, group 10 in the hold file
  localparam logic [5:0] KEPT_GROUP      = 6'd9;
  localparam logic [5:0] KEPT_HOLD_GROUP = 6'd10;

  localparam int STEP_LIMIT  = LDPC_ENTRY_COUNT;
  localparam int LAYER_STEPS = 16;

  typedef struct packed {
    logic       early;
    logic       last;
    logic       a_valid;
    logic       a_rf;
    logic       a_hold;
    logic       a_wrap;
    logic       a_shared;
    logic [5:0] a_group;
    logic [5:0] a_quotient;
    logic [3:0] a_remainder;
    logic       b_valid;
    logic [1:0] b_source;
    logic       b_shared;
    logic [5:0] b_group;
    logic [5:0] b_quotient;
    logic [3:0] b_remainder;
  } step_t;

  localparam int STEP_BITS = $bits(step_t);

  typedef logic [STEP_BITS-1:0] step_table_t  [STEP_LIMIT];
  typedef logic [8:0]           start_table_t [LDPC_LAYER_TOTAL + 1];

  function automatic logic [5:0] entry_group(int index);
    return LDPC_ENTRY[index][LDPC_E_GROUP_LSB +: 6];
  endfunction

  function automatic logic [1:0] entry_kind(int index);
    return LDPC_ENTRY[index][LDPC_E_KIND_LSB +: 2];
  endfunction

  function automatic logic entry_flag(int index, int bit_index);
    return LDPC_ENTRY[index][bit_index];
  endfunction

  function automatic logic [16:0] entry_slot(int index);
    return {entry_flag(index, LDPC_E_SHARED_LSB), entry_group(index),
            LDPC_ENTRY[index][LDPC_E_Q_LSB +: 6], LDPC_ENTRY[index][LDPC_E_R_LSB +: 4]};
  endfunction

  // Entries that a register file serves: group 0 at 6/15, groups 9 and 10
  // at 3/15 except the wrap entry, whose missing edge only slot A knows
  function automatic logic register_entry(int code, int index);
    if (code == 1) begin
      return entry_group(index) == 6'd0;
    end
    return entry_kind(index) != LDPC_KIND_WRAP
        && (entry_group(index) == KEPT_GROUP || entry_group(index) == KEPT_HOLD_GROUP);
  endfunction

  function automatic logic [1:0] register_source(int code, int index);
    return (code == 0 && entry_group(index) == KEPT_HOLD_GROUP) ? SOURCE_KEEP : SOURCE_RF;
  endfunction

  // Entry early_entry of an adjacent pair writes, in sub-layer t, the word
  // that late_entry reads in sub-layer t + 1
  function automatic logic early_of(int early_entry, int late_entry);
    int early_word;
    int late_word;
    early_word = int'(LDPC_ENTRY[early_entry][LDPC_E_R_LSB +: 4]);
    late_word  = int'(LDPC_ENTRY[late_entry][LDPC_E_R_LSB +: 4]);
    return entry_group(early_entry) == entry_group(late_entry) && (early_word - late_word + 9) % 9 == 1;
  endfunction

  // Rate 6/15 keeps group 0 in a register file and hands the parity group of
  // layer i to layer i + 1 in a second one. The hold write (A) and the hold
  // read (B) share a step so that one memory write leaves per step. Rate 3/15
  // has no hold and keeps groups 9 and 10 in the two files instead. Every
  // 3/15 layer has at least as many memory entries as kept ones, so a kept
  // entry always finds a free slot B. Returns the step count when want < 0,
  // else step number want of the layer.
  function automatic logic [STEP_BITS-1:0] pack_layer(int code, int layer, int want);
    int   first;
    int   stop;
    int   info;
    int   count;
    int   hold_read;
    int   hold_write;
    int   group0 [LAYER_STEPS];
    int   group0_all [LAYER_STEPS];
    int   group0_count;
    int   group0_used;
    int   a_index [LAYER_STEPS];
    int   a_kind [LAYER_STEPS];
    int   b_index [LAYER_STEPS];
    int   b_kind [LAYER_STEPS];
    int   steps;
    int   target;
    logic hold_parity;
    logic [16:0] a_slot;
    logic [16:0] b_slot;
    int   order [LAYER_STEPS];
    int   order_kind [LAYER_STEPS];
    int   order_b [LAYER_STEPS];
    int   order_b_kind [LAYER_STEPS];
    int   early_entry;
    int   late_entry;
    int   early_step [LAYER_STEPS];
    int   early_at;
    int   moved_a;
    int   moved_a_kind;
    int   moved_b;
    int   moved_b_kind;
    int   moved;
    int   first_plain;
    logic adjacent;

    first          = int'(LDPC_LAYER_START[int'(LDPC_CODE_LAYER_BASE[code]) + layer]);
    stop           = int'(LDPC_LAYER_START[int'(LDPC_CODE_LAYER_BASE[code]) + layer + 1]);
    info           = int'(LDPC_CODE_INFO_GROUPS[code]);
    count          = int'(LDPC_CODE_LAYER_COUNT[code]);
    hold_parity    = code == 1;
    early_entry    = -1;
    late_entry     = -1;
    moved          = 0;
    first_plain    = 0;
    adjacent       = 1'b0;
    hold_read      = -1;
    hold_write     = -1;
    group0_count   = 0;
    group0_used    = 0;
    steps          = 0;
    for (int step = 0; step < LAYER_STEPS; step++) begin
      group0[step]     = 0;
      group0_all[step] = 0;
      a_index[step] = 0;
      a_kind[step]  = 0;
      b_index[step] = -1;
      b_kind[step]  = 0;
      order[step]        = 0;
      order_kind[step]   = 0;
      order_b[step]      = -1;
      order_b_kind[step] = 0;
      early_step[step]   = 0;
    end

    for (int index = first; index < stop; index++) begin
      if (hold_parity && entry_kind(index) == LDPC_KIND_PARITY && int'(entry_group(index)) == info + layer - 1) begin
        hold_read = index;
      end else if (hold_parity && entry_kind(index) == LDPC_KIND_PARITY && int'(entry_group(index)) == info + layer
                   && layer < count - 1) begin
        hold_write = index;
      end else if (register_entry(code, index)) begin
        group0[group0_count]     = index;
        group0_all[group0_count] = index;
        group0_count++;
      end
    end

    // a_kind: 0 memory, 1 group-0 register file, 2 hold write. The hold step
    // goes first: it writes no word that the next layer reads from memory, so
    // the reversed last sub-layer commits it after the shared words.
    if (hold_write >= 0) begin
      a_index[steps] = hold_write;
      a_kind[steps]  = 2;
      if (hold_read >= 0) begin
        b_index[steps] = hold_read;
        b_kind[steps]  = int'(SOURCE_HOLD);
      end
      steps++;
    end

    for (int index = first; index < stop; index++) begin
      if (index != hold_write && index != hold_read && !register_entry(code, index)
          && !entry_flag(index, LDPC_E_SAME_WORD_SECOND_LSB)) begin
        a_index[steps] = index;
        if (entry_flag(index, LDPC_E_SAME_WORD_FIRST_LSB)) begin
          b_index[steps] = index + 1;
          b_kind[steps]  = int'(SOURCE_PAIR);
        end
        steps++;
      end
    end

    // Adjacent pairs: sub-layer t + 1 reads through entry "late" the word that
    // sub-layer t wrote through entry "early". Reading early first and late
    // last shortens the interlock wait between the two sub-layers.
    for (int left = 0; left < LAYER_STEPS; left++) begin
      for (int right = 0; right < LAYER_STEPS; right++) begin
        if (left < steps && right < steps && left != right && a_kind[left] == 0 && a_kind[right] == 0
            && entry_group(a_index[left]) == entry_group(a_index[right]) && b_index[left] < 0 && b_index[right] < 0
            && early_of(a_index[left], a_index[right])) begin
          early_entry = a_index[left];
          late_entry  = a_index[right];
          adjacent    = 1;
        end
      end
    end
    if (adjacent) begin
      moved = 0;
      for (int step = 0; step < LAYER_STEPS; step++) begin
        if (step < steps && a_index[step] != early_entry && a_index[step] != late_entry) begin
          order[moved] = a_index[step];
          order_kind[moved] = a_kind[step];
          order_b[moved] = b_index[step];
          order_b_kind[moved] = b_kind[step];
          moved++;
        end
      end
      first_plain = 0;
      for (int step = LAYER_STEPS - 1; step > 0; step--) begin
        if (step > first_plain && step <= moved) begin
          order[step]        = order[step - 1];
          order_kind[step]   = order_kind[step - 1];
          order_b[step]      = order_b[step - 1];
          order_b_kind[step] = order_b_kind[step - 1];
        end
      end
      early_step[first_plain]   = 1;
      order[first_plain]        = early_entry;
      order_kind[first_plain]   = 0;
      order_b[first_plain]      = -1;
      order_b_kind[first_plain] = 0;
      order[moved + 1]          = late_entry;
      order_kind[moved + 1]     = 0;
      order_b[moved + 1]        = -1;
      order_b_kind[moved + 1]   = 0;
      for (int step = 0; step < LAYER_STEPS; step++) begin
        if (step < steps) begin
          a_index[step] = order[step];
          a_kind[step]  = order_kind[step];
          b_index[step] = order_b[step];
          b_kind[step]  = order_b_kind[step];
        end
      end
    end

    // The last layer has a hold read and no hold write: one group-0 entry,
    // not the early one of a pair, goes to A beside it.
    if (hold_read >= 0 && hold_write < 0) begin
      for (int entry = LAYER_STEPS - 1; entry >= 0; entry--) begin
        if (entry < group0_count) begin
          logic early;
          early = 1'b0;
          for (int other = 0; other < LAYER_STEPS; other++) begin
            if (other < group0_count && other != entry && early_of(group0[entry], group0[other])) begin
              early = 1'b1;
            end
          end
          if (!early) begin
            group0_used = entry;
          end
        end
      end
      a_index[steps] = group0[group0_used];
      a_kind[steps]  = 1;
      b_index[steps] = hold_read;
      b_kind[steps]  = int'(SOURCE_HOLD);
      steps++;
      group0[group0_used] = -1;
    end

    for (int entry = 0; entry < LAYER_STEPS; entry++) begin
      if (entry < group0_count && group0[entry] >= 0) begin
        logic early;
        logic front;
        early = 1'b0;
        for (int other = 0; other < LAYER_STEPS; other++) begin
          if (other < group0_count && other != entry && early_of(group0[entry], group0_all[other])) begin
            early = 1'b1;
          end
        end
        // A kept 3/15 entry that the next layer does not read takes the
        // first free step, so that the reversed last sub-layer writes it
        // after the shared words.
        front  = early || (code == 0 && !entry_flag(group0[entry], LDPC_E_SHARED_LSB));
        target = -1;
        for (int step = 0; step < LAYER_STEPS; step++) begin
          if (step < steps && b_index[step] < 0 && (target < 0 || !front)) begin
            target = step;
          end
        end
        if (target >= 0) begin
          b_index[target] = group0[entry];
          b_kind[target]  = int'(register_source(code, group0[entry]));
          if (early) begin
            early_step[target] = 1;
          end
        end else begin
          a_index[steps] = group0[entry];
          a_kind[steps]  = 1;
          steps++;
        end
      end
    end

    // A step carrying the early group-0 entry leads the sub-layer
    early_at = -1;
    for (int step = LAYER_STEPS - 1; step > 0; step--) begin
      if (step < steps && early_step[step] != 0 && b_kind[step] == int'(SOURCE_RF) && b_index[step] >= 0) begin
        early_at = step;
      end
    end
    if (early_at > 0) begin
      moved_a      = a_index[early_at];
      moved_a_kind = a_kind[early_at];
      moved_b      = b_index[early_at];
      moved_b_kind = b_kind[early_at];
      for (int step = LAYER_STEPS - 1; step > 0; step--) begin
        if (step <= early_at) begin
          a_index[step]    = a_index[step - 1];
          a_kind[step]     = a_kind[step - 1];
          b_index[step]    = b_index[step - 1];
          b_kind[step]     = b_kind[step - 1];
          early_step[step] = early_step[step - 1];
        end
      end
      a_index[0]    = moved_a;
      a_kind[0]     = moved_a_kind;
      b_index[0]    = moved_b;
      b_kind[0]     = moved_b_kind;
      early_step[0] = 1;
    end

    if (want < 0) begin
      return STEP_BITS'(steps);
    end
    a_slot = entry_slot(a_index[want]);
    b_slot = (b_index[want] >= 0) ? entry_slot(b_index[want]) : 17'd0;
    return {early_step[want] != 0,
            want == steps - 1,
            1'b1,
            a_kind[want] == 1,
            a_kind[want] == 2,
            entry_kind(a_index[want]) == LDPC_KIND_WRAP,
            a_slot,
            b_index[want] >= 0,
            2'(b_kind[want]),
            b_slot};
  endfunction

  function automatic step_table_t pack_steps();
    step_table_t table_out;
    int          total;
    int          steps;
    total = 0;
    for (int index = 0; index < STEP_LIMIT; index++) begin
      table_out[index] = '0;
    end
    for (int code = 0; code < 2; code++) begin
      for (int layer = 0; layer < int'(LDPC_CODE_LAYER_COUNT[code]); layer++) begin
        steps = int'(pack_layer(code, layer, -1));
        for (int step = 0; step < steps; step++) begin
          table_out[total] = pack_layer(code, layer, step);
          total++;
        end
      end
    end
    return table_out;
  endfunction

  function automatic start_table_t pack_starts();
    start_table_t table_out;
    int           total;
    int           row;
    total = 0;
    row   = 0;
    for (int code = 0; code < 2; code++) begin
      for (int layer = 0; layer < int'(LDPC_CODE_LAYER_COUNT[code]); layer++) begin
        table_out[row] = 9'(total);
        total += int'(pack_layer(code, layer, -1));
        row++;
      end
    end
    table_out[row] = 9'(total);
    return table_out;
  endfunction

  localparam step_table_t  STEP_TABLE       = pack_steps();
  localparam start_table_t LAYER_STEP_START = pack_starts();

  // ==========================================================================
  // Issued steps
  // ==========================================================================

  // One step of one sub-layer, with word addresses and lane rotations
  typedef struct packed {
    logic       early;
    logic       first;
    logic       last;
    logic       lifo;
    logic       layer_end;
    logic       a_valid;
    logic       a_rf;
    logic       a_hold;
    logic       a_absent;
    logic       a_shared;
    logic [8:0] a_address;
    logic [3:0] a_word;
    rotation_t  a_rotation;
    logic       b_valid;
    logic [1:0] b_source;
    logic       b_shared;
    logic [8:0] b_address;
    logic [3:0] b_word;
    rotation_t  b_rotation;
    logic [5:0] lanes;
  } issue_t;

endpackage
