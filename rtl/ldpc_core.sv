// ============================================================================
// ldpc_core.sv: lane array, entry slots, interlock and write-back
// ============================================================================

module ldpc_core
  import ldpc_pkg::*;
  import ldpc_cn_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  // Control
  input  logic       code,
  input  logic       restart,
  input  logic       decoding,
  input  logic [8:0] records_per_iteration,
  input  logic       first_iteration,
  input  logic       rf_fill_start,
  input  logic       rf_writeback_start,
  output logic       rf_busy,
  output logic       idle,
  output logic       unclean,

  // Steps
  input  logic       issue_valid,
  input  issue_t     issue,
  output logic       issue_ready,

  // Posterior memory
  output logic       read_enable,
  output logic [8:0] read_address,
  input  word_t      read_data,
  output logic       write_enable,
  output logic [8:0] write_address,
  output word_t      write_data
);

  localparam int EW       = LANES * EXT_BITS;
  localparam int SW       = LANES * SUM_BITS;
  localparam int MW       = LANES * $bits(minima_t);
  localparam int RW       = LANES * RECORD_BITS;
  localparam int SEGMENTS = 3;

  typedef struct packed {
    logic [EW-1:0]    ext;
    logic [LANES-1:0] negative;
  } entry_data_t;

  // ==========================================================================
  // Slots
  // ==========================================================================

  // Every issued step holds a slot from issue until its write is committed.
  // The slot's addresses form the interlock: no read of a busy word issues.
  logic [SLOTS-1:0] slot_busy;
  issue_t      slot_step    [SLOTS];
  logic [2:0]  slot_b_index [SLOTS];
  entry_data_t slot_a       [SLOTS];
  entry_data_t slot_b       [B_SLOTS];
  logic [B_SLOTS-1:0] b_slot_busy;

  logic [3:0]  allocate_index;
  logic [2:0]  allocate_b_index;
  logic        issue_fire;
  logic        hazard;
  logic        record_short;
  logic        output_full;
  logic [1:0]  records_claimed;
  logic        free_valid;
  logic [3:0]  free_index;
  logic        update_valid;
  logic [3:0]  update_slot;

  // ==========================================================================
  // Interlock
  // ==========================================================================

  function automatic logic reads_word(issue_t step, logic [8:0] address);
    logic hit;
    hit = step.a_valid && step.a_address == address;
    if (step.b_valid && step.b_address == address) begin
      hit = 1'b1;
    end
    return hit;
  endfunction

  // A register-file word is written one cycle ahead of a memory word's first
  // possible read, so a slot releases register-file readers one cycle early,
  // as its result is formed.
  logic [SLOTS-1:0] slot_rf_ready;

  always_comb begin
    hazard = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_busy[slot]) begin
        if (issue.a_valid && reads_word(slot_step[slot], issue.a_address)
            && !(issue.a_rf && slot_rf_ready[slot])) begin
          hazard = 1'b1;
        end
        if (issue.b_valid && issue.b_source != SOURCE_PAIR && reads_word(slot_step[slot], issue.b_address)
            && !((issue.b_source == SOURCE_RF || issue.b_source == SOURCE_KEEP) && slot_rf_ready[slot])) begin
          hazard = 1'b1;
        end
      end
    end
  end

  assign issue_ready = !hazard
                    && !slot_busy[allocate_index]
                    && !(issue.b_valid && b_slot_busy[allocate_b_index])
                    && !(issue.first && record_short)
                    && !(issue.last && output_full)
                    && !rf_busy;
  assign issue_fire  = issue_valid && issue_ready;

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  logic [3:0] stage_valid;
  issue_t     stage_step   [4];
  logic [3:0] stage_slot   [4];
  logic [2:0] stage_b_slot [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      allocate_index   <= '0;
      allocate_b_index <= '0;
    end else begin
      stage_valid[0] <= issue_fire;
      for (int stage = 1; stage < 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
      if (restart) begin
        allocate_index   <= '0;
        allocate_b_index <= '0;
      end else if (issue_fire) begin
        allocate_index <= allocate_index + 4'd1;
        if (issue.b_valid) begin
          allocate_b_index <= (allocate_b_index == 3'(B_SLOTS - 1)) ? 3'd0 : allocate_b_index + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      stage_step[0]   <= issue;
      stage_slot[0]   <= allocate_index;
      stage_b_slot[0] <= allocate_b_index;
    end
    for (int stage = 1; stage < 4; stage++) begin
      stage_step[stage]   <= stage_step[stage-1];
      stage_slot[stage]   <= stage_slot[stage-1];
      stage_b_slot[stage] <= stage_b_slot[stage-1];
    end
  end

  // Records popped at the lane stage are claimed from issue on
  always_comb begin
    records_claimed = '0;
    for (int stage = 0; stage < 3; stage++) begin
      if (stage_valid[stage] && stage_step[stage].first) begin
        records_claimed = records_claimed + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Slot bookkeeping
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_busy[slot] <= 1'b0;
      end
      for (int slot = 0; slot < B_SLOTS; slot++) begin
        b_slot_busy[slot] <= 1'b0;
      end
    end else begin
      if (free_valid) begin
        slot_busy[free_index] <= 1'b0;
        if (slot_step[free_index].b_valid) begin
          b_slot_busy[slot_b_index[free_index]] <= 1'b0;
        end
      end
      if (issue_fire) begin
        slot_busy[allocate_index] <= 1'b1;
        if (issue.b_valid) begin
          b_slot_busy[allocate_b_index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      slot_step[allocate_index]    <= issue;
      slot_b_index[allocate_index] <= allocate_b_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_rf_ready[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (issue_fire && allocate_index == 4'(slot)) begin
          slot_rf_ready[slot] <= 1'b0;
        end else if (update_valid && update_slot == 4'(slot)) begin
          slot_rf_ready[slot] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  // Register files: group 0 of rate 6/15 for the whole decode, and the parity
  // group that two consecutive layers share. At rate 3/15 they hold groups 9
  // and 10 (words 81 to 98) for the whole decode.
  logic       rf_write_enable;
  logic [3:0] rf_write_index;
  word_t      rf_write_data;
  logic [3:0] rf_read_index;
  word_t      rf_read_data;
  logic       hold_write_enable;
  logic [3:0] hold_write_index;
  word_t      hold_write_data;
  word_t      hold_read_data;
  word_t      rf_word;
  word_t      hold_word;

  logic       fill_active;
  logic       writeback_active;
  logic [4:0] fill_count;
  logic [4:0] writeback_count;
  logic [1:0] fill_capture;
  logic [4:0] fill_index   [2];
  logic [4:0] rf_last;
  logic [8:0] rf_base;
  logic [8:0] fill_address;
  logic       fill_to_hold;
  logic       writeback_hold;
  logic [3:0] hold_read_index;

  assign rf_last        = code ? 5'(GROUP_WORDS - 1) : 5'(2 * GROUP_WORDS - 1);
  assign rf_base        = code ? 9'd0 : 9'(KEPT_GROUP) * 9'(GROUP_WORDS);
  assign fill_to_hold   = fill_index[1] >= 5'(GROUP_WORDS);
  assign writeback_hold = writeback_count >= 5'(GROUP_WORDS);

  always_comb begin
    rf_read_index   = stage_step[1].a_rf ? stage_step[1].a_word : stage_step[1].b_word;
    hold_read_index = stage_step[1].b_word;
    if (writeback_active) begin
      rf_read_index   = 4'(writeback_count);
      hold_read_index = 4'(writeback_count - 5'(GROUP_WORDS));
    end
  end

  ldpc_regfile u_group0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (rf_write_enable),
    .write_index  (rf_write_index),
    .write_data   (rf_write_data),
    .read_index   (rf_read_index),
    .read_data    (rf_read_data)
  );

  ldpc_regfile u_hold (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (hold_write_enable),
    .write_index  (hold_write_index),
    .write_data   (hold_write_data),
    .read_index   (hold_read_index),
    .read_data    (hold_read_data)
  );

  always_ff @(posedge clk) begin
    rf_word   <= rf_read_data;
    hold_word <= hold_read_data;
  end

  always_comb begin
    read_enable  = stage_valid[0] && stage_step[0].a_valid && !stage_step[0].a_rf;
    read_address = stage_step[0].a_address;
    if (fill_active) begin
      read_enable  = 1'b1;
      read_address = fill_address;
    end
  end

  // ==========================================================================
  // Forward rotation
  // ==========================================================================

  word_t            a_source;
  word_t            b_source;
  word_t            a_rotated;
  word_t            b_rotated;
  word_t            lane_a;
  word_t            lane_b;
  logic [LANES-1:0] pair_negative [SEGMENTS];

  assign a_source = stage_step[2].a_rf ? rf_word : read_data;

  always_comb begin
    case (stage_step[2].b_source)
      SOURCE_RF:   b_source = rf_word;
      SOURCE_HOLD: b_source = hold_word;
      SOURCE_KEEP: b_source = hold_word;
      default:     b_source = read_data;
    endcase
  end

  ldpc_rotator #(.LANES(LANES), .WIDTH(LLR_BITS)) u_rotate_a (
    .data_in  (a_source),
    .amount   (stage_step[2].a_rotation),
    .data_out (a_rotated)
  );

  ldpc_rotator #(.LANES(LANES), .WIDTH(LLR_BITS)) u_rotate_b (
    .data_in  (b_source),
    .amount   (stage_step[2].b_rotation),
    .data_out (b_rotated)
  );

  always_ff @(posedge clk) begin
    lane_a <= a_rotated;
    lane_b <= b_rotated;
  end

  // Signs of the word read, kept for the change check of a same-word pair,
  // which is only possible after the merge
  logic [LANES-1:0] read_negative;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_negative[lane] <= read_data[lane*LLR_BITS + LLR_BITS - 1];
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  issue_t           lane_step;
  logic             lane_valid;
  logic [RW-1:0]    record_in;
  logic [RW-1:0]    record_current;
  logic [RW-1:0]    record_next;
  logic [RW-1:0]    fetch_record;
  logic [2:0]       fetch_count;
  logic [LANES-1:0] lane_a_valid;
  logic [LANES-1:0] lane_b_valid;
  logic [EW-1:0]    lane_a_ext;
  logic [EW-1:0]    lane_b_ext;
  logic [EW-1:0]    lane_b_old;
  logic [MW-1:0]    lane_minima;
  logic [LANES-1:0] lane_parity;
  logic [EW-1:0]    pair_old [SEGMENTS];
  logic [1:0]       minima_select;

  assign lane_valid   = stage_valid[3];
  assign lane_step    = stage_step[3];
  assign record_in    = lane_step.first ? fetch_record : record_current;
  assign record_short = (32'(fetch_count) < 32'(records_claimed) + 1);

  always_ff @(posedge clk) begin
    if (lane_valid && lane_step.first) begin
      record_current <= fetch_record;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_a_valid[lane] = lane_step.a_valid && 6'(lane) < lane_step.lanes && !(lane == 0 && lane_step.a_absent);
      lane_b_valid[lane] = lane_step.b_valid && 6'(lane) < lane_step.lanes;
    end
  end

  // Update side signals, driven by the output stages below
  issue_t           update_step;
  logic [1:0]       update_segment;
  entry_data_t      update_a;
  entry_data_t      update_b;
  logic [MW-1:0]    update_minima;
  logic [LANES-1:0] update_a_valid;
  logic [LANES-1:0] update_b_valid;
  logic [SW-1:0]    updated_a;
  logic [SW-1:0]    updated_b;
  logic [LANES-1:0] updated_flip;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ldpc_lane u_lane (
      .clk                (clk),
      .in_valid           (lane_valid),
      .in_first           (lane_step.first),
      .in_first_iteration (first_iteration),
      .in_record          (record_in[lane*RECORD_BITS +: RECORD_BITS]),
      .in_a_valid         (lane_a_valid[lane]),
      .in_a_read          (lane_a[lane*LLR_BITS +: LLR_BITS]),
      .in_b_valid         (lane_b_valid[lane]),
      .in_b_read          (lane_b[lane*LLR_BITS +: LLR_BITS]),
      .in_a_ext           (lane_a_ext[lane*EXT_BITS +: EXT_BITS]),
      .in_b_ext           (lane_b_ext[lane*EXT_BITS +: EXT_BITS]),
      .in_b_old           (lane_b_old[lane*EXT_BITS +: EXT_BITS]),
      .in_minima          (lane_minima[lane*$bits(minima_t) +: $bits(minima_t)]),
      .in_parity          (lane_parity[lane]),
      .out_minima         (update_minima[lane*$bits(minima_t) +: $bits(minima_t)]),
      .out_a_valid        (update_a_valid[lane]),
      .out_a_pair         (update_step.b_valid && update_step.b_source == SOURCE_PAIR),
      .out_a_ext          (update_a.ext[lane*EXT_BITS +: EXT_BITS]),
      .out_a_negative     (update_a.negative[lane]),
      .out_b_valid        (update_b_valid[lane]),
      .out_b_pair         (update_step.b_source == SOURCE_PAIR),
      .out_b_ext          (update_b.ext[lane*EXT_BITS +: EXT_BITS]),
      .out_b_negative     (update_b.negative[lane]),
      .out_b_old          (pair_old[update_segment][lane*EXT_BITS +: EXT_BITS]),
      .out_a_value        (updated_a[lane*SUM_BITS +: SUM_BITS]),
      .out_b_value        (updated_b[lane*SUM_BITS +: SUM_BITS]),
      .out_flip           (updated_flip[lane])
    );
  end

  entry_data_t lane_a_data;
  entry_data_t lane_b_data;

  always_comb begin
    lane_a_data.ext = lane_a_ext;
    lane_b_data.ext = lane_b_ext;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_a_data.negative[lane] = lane_a[lane*LLR_BITS + LLR_BITS - 1];
      lane_b_data.negative[lane] = lane_b[lane*LLR_BITS + LLR_BITS - 1];
    end
  end

  // Entry storage, one gated bank per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    entry_data_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid && stage_slot[3] == 4'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= lane_a_data;
    end

    assign slot_a[slot] = stored;
  end

  for (genvar slot = 0; slot < B_SLOTS; slot++) begin : g_b_slot
    logic        slot_clk;
    entry_data_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid && lane_step.b_valid && stage_b_slot[3] == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= lane_b_data;
    end

    assign slot_b[slot] = stored;
  end

  // One same-word pair per sub-layer at most; later sub-layers' pairs can
  // enter the lanes before this one's update, so the pair state rotates
  // with the minima banks.
  always_ff @(posedge clk) begin
    if (lane_valid && lane_step.b_valid && lane_step.b_source == SOURCE_PAIR) begin
      pair_old[minima_select]      <= lane_b_old;
      pair_negative[minima_select] <= read_negative;
    end
  end

  // ==========================================================================
  // Check-node records
  // ==========================================================================

  logic segment_done;

  assign segment_done = lane_valid && lane_step.last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      minima_t minima;
      minima = lane_minima[lane*$bits(minima_t) +: $bits(minima_t)];
      record_next[lane*RECORD_BITS +: RECORD_BITS] = make_record(minima.product, minima.first);
    end
  end

  ldpc_cn_store u_records (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .restart               (restart),
    .active                (decoding),
    .records_per_iteration (records_per_iteration),
    .fetch_count           (fetch_count),
    .fetch_pop             (lane_valid && lane_step.first),
    .fetch_record          (fetch_record),
    .store_valid           (segment_done),
    .store_record          (record_next)
  );

  // ==========================================================================
  // Update order
  // ==========================================================================

  // Sub-layers leave in order. The last sub-layer of a layer leaves in reverse
  // so that the words the next layer reads, read last, are written first. A
  // segment's first update may take its entry straight from the lane stage.
  // Up to three closed segments wait or update, one active and two queued,
  // because a 3/15 sub-layer of three steps closes every three cycles.
  logic [3:0]    segment_first;
  logic [MW-1:0] minima_bank [SEGMENTS];
  logic          pending_valid;
  logic [3:0]    pending_first;
  logic [3:0]    pending_last;
  logic          pending_lifo;
  logic [1:0]    pending_segment;
  logic          waiting_valid;
  logic [3:0]    waiting_first;
  logic [3:0]    waiting_last;
  logic          waiting_lifo;
  logic [1:0]    waiting_segment;
  logic          pending_take;
  logic          segment_queued;
  logic          queue_to_pending;
  logic          active_valid;
  logic [3:0]    cursor;
  logic [3:0]    cursor_stop;
  logic          cursor_down;
  logic [1:0]    active_segment;
  logic          select_valid;
  logic          select_bypass;
  logic [3:0]    select_slot;
  logic [1:0]    select_segment;
  logic          active_ends;
  logic [3:0]    new_first;
  logic [1:0]    live_segments;
  logic [1:0]    lasts_in_flight;

  assign new_first        = lane_step.first ? stage_slot[3] : segment_first;
  assign active_ends      = active_valid && cursor == cursor_stop;
  assign pending_take     = !active_valid && pending_valid;
  assign segment_queued   = segment_done && (active_valid || pending_valid);
  assign queue_to_pending = !pending_valid || (pending_take && !waiting_valid);

  always_ff @(posedge clk) begin
    if (lane_valid && lane_step.first) begin
      segment_first <= stage_slot[3];
    end
  end

  always_ff @(posedge clk) begin
    if (segment_done) begin
      minima_bank[minima_select] <= lane_minima;
    end
  end

  // Select the next update: the active segment, else the pending one, else
  // the segment closing in the lane stage this cycle
  always_comb begin
    select_valid   = 1'b0;
    select_bypass  = 1'b0;
    select_slot    = cursor;
    select_segment = active_segment;
    if (active_valid) begin
      select_valid = 1'b1;
    end else if (pending_valid) begin
      select_valid   = 1'b1;
      select_slot    = pending_lifo ? pending_last : pending_first;
      select_segment = pending_segment;
    end else if (segment_done) begin
      select_valid   = 1'b1;
      select_bypass  = lane_step.lifo || lane_step.first;
      select_slot    = lane_step.lifo ? stage_slot[3] : new_first;
      select_segment = minima_select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid   <= 1'b0;
      pending_valid  <= 1'b0;
      waiting_valid  <= 1'b0;
      minima_select  <= '0;
      cursor         <= '0;
      cursor_stop    <= '0;
      cursor_down    <= 1'b0;
      active_segment <= '0;
    end else if (restart) begin
      active_valid  <= 1'b0;
      pending_valid <= 1'b0;
      waiting_valid <= 1'b0;
      minima_select <= '0;
    end else begin
      if (segment_done) begin
        minima_select <= (minima_select == 2'(SEGMENTS - 1)) ? 2'd0 : minima_select + 2'd1;
      end

      if (active_valid) begin
        if (active_ends) begin
          active_valid <= 1'b0;
        end else begin
          cursor <= cursor_down ? cursor - 4'd1 : cursor + 4'd1;
        end
      end else if (pending_valid) begin
        active_valid   <= pending_first != pending_last;
        cursor         <= pending_lifo ? pending_last - 4'd1 : pending_first + 4'd1;
        cursor_stop    <= pending_lifo ? pending_first : pending_last;
        cursor_down    <= pending_lifo;
        active_segment <= pending_segment;
      end else if (segment_done) begin
        active_valid   <= new_first != stage_slot[3];
        cursor         <= lane_step.lifo ? stage_slot[3] - 4'd1 : new_first + 4'd1;
        cursor_stop    <= lane_step.lifo ? new_first : stage_slot[3];
        cursor_down    <= lane_step.lifo;
        active_segment <= minima_select;
      end

      pending_valid <= (pending_valid && !pending_take) || (pending_take && waiting_valid)
                    || (segment_queued && queue_to_pending);
      waiting_valid <= (waiting_valid && !pending_take) || (segment_queued && !queue_to_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (pending_take) begin
      pending_first   <= waiting_first;
      pending_last    <= waiting_last;
      pending_lifo    <= waiting_lifo;
      pending_segment <= waiting_segment;
    end
    if (segment_queued && queue_to_pending) begin
      pending_first   <= new_first;
      pending_last    <= stage_slot[3];
      pending_lifo    <= lane_step.lifo;
      pending_segment <= minima_select;
    end
    if (segment_queued && !queue_to_pending) begin
      waiting_first   <= new_first;
      waiting_last    <= stage_slot[3];
      waiting_lifo    <= lane_step.lifo;
      waiting_segment <= minima_select;
    end
  end

  always_comb begin
    lasts_in_flight = '0;
    for (int stage = 0; stage < 4; stage++) begin
      if (stage_valid[stage] && stage_step[stage].last) begin
        lasts_in_flight = lasts_in_flight + 2'd1;
      end
    end
    live_segments = 2'(active_valid) + 2'(pending_valid) + 2'(waiting_valid);
  end

  // The last sub-layer of a layer closes behind one segment at most, so that
  // its reversed writes still follow its last read by six cycles.
  assign output_full = (32'(live_segments) + 32'(lasts_in_flight)) >= (issue.layer_end ? 2 : SEGMENTS);

  // ==========================================================================
  // Posterior update
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= select_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    update_step    <= select_bypass ? lane_step : slot_step[select_slot];
    update_slot    <= select_slot;
    update_segment <= select_segment;
    update_a       <= select_bypass ? lane_a_data : slot_a[select_slot];
    update_b       <= select_bypass ? lane_b_data : slot_b[slot_b_index[select_slot]];
  end

  assign update_minima = minima_bank[update_segment];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      update_a_valid[lane] = update_step.a_valid && 6'(lane) < update_step.lanes
                          && !(lane == 0 && update_step.a_absent);
      update_b_valid[lane] = update_step.b_valid && 6'(lane) < update_step.lanes;
    end
  end

  // Results
  logic          result_valid;
  issue_t        result_step;
  logic [3:0]    result_slot;
  logic [SW-1:0] result_a;
  logic [SW-1:0] result_b;
  logic          result_flip;
  logic [1:0]    result_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= update_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    result_step    <= update_step;
    result_slot    <= update_slot;
    result_segment <= update_segment;
    result_a    <= updated_a;
    result_b    <= updated_b;
    result_flip <= updated_flip != '0;
  end

  // ==========================================================================
  // Inverse rotation and writes
  // ==========================================================================

  logic [SW-1:0] back_a;
  logic [SW-1:0] back_b;
  word_t         back_a_value;
  word_t         back_b_value;
  word_t         merged;
  rotation_t     inverse_a;
  rotation_t     inverse_b;
  logic          a_to_memory;
  logic          b_to_memory;
  logic          is_pair;
  logic          pair_flip;

  assign inverse_a = (result_step.a_rotation == '0) ? '0 : rotation_t'(LANES) - result_step.a_rotation;
  assign inverse_b = (result_step.b_rotation == '0) ? '0 : rotation_t'(LANES) - result_step.b_rotation;
  assign is_pair   = result_step.b_valid && result_step.b_source == SOURCE_PAIR;

  ldpc_rotator #(.LANES(LANES), .WIDTH(SUM_BITS)) u_return_a (
    .data_in  (result_a),
    .amount   (inverse_a),
    .data_out (back_a)
  );

  ldpc_rotator #(.LANES(LANES), .WIDTH(SUM_BITS)) u_return_b (
    .data_in  (result_b),
    .amount   (inverse_b),
    .data_out (back_b)
  );

  always_comb begin
    pair_flip = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_t sum;
      sum = sum_t'(back_a[lane*SUM_BITS +: SUM_BITS]) + sum_t'(back_b[lane*SUM_BITS +: SUM_BITS]);
      merged[lane*LLR_BITS +: LLR_BITS]       = saturate(sum);
      back_a_value[lane*LLR_BITS +: LLR_BITS] = back_a[lane*SUM_BITS +: LLR_BITS];
      back_b_value[lane*LLR_BITS +: LLR_BITS] = back_b[lane*SUM_BITS +: LLR_BITS];
      if (merged[lane*LLR_BITS + LLR_BITS - 1] != pair_negative[result_segment][lane]) begin
        pair_flip = 1'b1;
      end
    end
  end

  assign a_to_memory = result_step.a_valid && !result_step.a_rf && !result_step.a_hold;
  assign b_to_memory = result_step.b_valid && result_step.b_source == SOURCE_HOLD;
  assign free_valid  = result_valid;
  assign free_index  = result_slot;

  logic memory_write;
  logic group0_write;
  logic hold_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write <= 1'b0;
      group0_write <= 1'b0;
      hold_write   <= 1'b0;
    end else begin
      memory_write <= (result_valid && (a_to_memory || b_to_memory)) || writeback_active;
      group0_write <= (result_valid && ((result_step.a_valid && result_step.a_rf)
                                     || (result_step.b_valid && result_step.b_source == SOURCE_RF)))
                   || (fill_capture[1] && !fill_to_hold);
      hold_write   <= (result_valid && ((result_step.a_valid && result_step.a_hold)
                                     || (result_step.b_valid && result_step.b_source == SOURCE_KEEP)))
                   || (fill_capture[1] && fill_to_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_active) begin
      write_address <= rf_base + 9'(writeback_count);
      write_data    <= writeback_hold ? hold_read_data : rf_read_data;
    end else if (a_to_memory) begin
      write_address <= result_step.a_address;
      write_data    <= is_pair ? merged : back_a_value;
    end else begin
      write_address <= result_step.b_address;
      write_data    <= back_b_value;
    end
    if (fill_capture[1]) begin
      rf_write_index <= 4'(fill_index[1]);
      rf_write_data  <= read_data;
    end else if (result_step.a_valid && result_step.a_rf) begin
      rf_write_index <= result_step.a_word;
      rf_write_data  <= back_a_value;
    end else begin
      rf_write_index <= result_step.b_word;
      rf_write_data  <= back_b_value;
    end
    if (fill_capture[1]) begin
      hold_write_index <= 4'(fill_index[1] - 5'(GROUP_WORDS));
      hold_write_data  <= read_data;
    end else if (result_step.b_valid && result_step.b_source == SOURCE_KEEP) begin
      hold_write_index <= result_step.b_word;
      hold_write_data  <= back_b_value;
    end else begin
      hold_write_index <= result_step.a_word;
      hold_write_data  <= back_a_value;
    end
  end

  assign write_enable      = memory_write;
  assign rf_write_enable   = group0_write;
  assign hold_write_enable = hold_write;

  // An iteration is unclean when a row read odd parity or a value changed sign
  assign unclean = (segment_done && lane_parity != '0)
                || (result_valid && (result_flip || (is_pair && pair_flip)));

  // ==========================================================================
  // Register file fill and write-back
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active      <= 1'b0;
      writeback_active <= 1'b0;
      fill_count       <= '0;
      writeback_count  <= '0;
      fill_capture[0]  <= 1'b0;
      fill_capture[1]  <= 1'b0;
    end else begin
      fill_capture[0] <= fill_active;
      fill_capture[1] <= fill_capture[0];
      if (rf_fill_start) begin
        fill_active <= 1'b1;
        fill_count  <= '0;
      end else if (fill_active) begin
        fill_count <= fill_count + 5'd1;
        if (fill_count == rf_last) begin
          fill_active <= 1'b0;
        end
      end
      if (rf_writeback_start) begin
        writeback_active <= 1'b1;
        writeback_count  <= '0;
      end else if (writeback_active) begin
        writeback_count <= writeback_count + 5'd1;
        if (writeback_count == rf_last) begin
          writeback_active <= 1'b0;
        end
      end
    end
  end

  // The fill address is a register of its own, to keep the adder off the
  // macros' address pins.
  always_ff @(posedge clk) begin
    fill_index[0] <= fill_count;
    fill_index[1] <= fill_index[0];
    if (rf_fill_start) begin
      fill_address <= rf_base;
    end else if (fill_active) begin
      fill_address <= fill_address + 9'd1;
    end
  end

  assign rf_busy = fill_active || fill_capture[0] || fill_capture[1] || writeback_active;

  // ==========================================================================
  // Idle
  // ==========================================================================

  always_comb begin
    idle = !active_valid && !pending_valid && !waiting_valid && !update_valid && !result_valid
        && !memory_write && !group0_write && !hold_write && !rf_busy;
    for (int stage = 0; stage < 4; stage++) begin
      if (stage_valid[stage]) begin
        idle = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // No read of a word whose write is pending
  always_ff @(posedge clk) begin
    if (rst_n && issue_fire) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_busy[slot] && !(free_valid && free_index == 4'(slot))
            && !(issue.a_rf && slot_rf_ready[slot])) begin
          assert (!(issue.a_valid && reads_word(slot_step[slot], issue.a_address)));
        end
      end
    end
  end

  // No closed segment beyond the queue
  always_ff @(posedge clk) begin
    if (rst_n && segment_queued) begin
      assert (!(pending_valid && waiting_valid && !pending_take));
    end
  end

  // No word written twice in one sub-layer: a committed memory write may not
  // share its address with a busy slot of a later step of the same sub-layer
  always_ff @(posedge clk) begin
    if (rst_n && result_valid && a_to_memory) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_busy[slot] && 4'(slot) != result_slot && slot_step[slot].a_valid
            && !slot_step[slot].a_rf && !slot_step[slot].a_hold && !slot_step[slot].first
            && slot_step[slot].layer_end == result_step.layer_end) begin
          assert (slot_step[slot].a_address != result_step.a_address);
        end
      end
    end
  end

  // Write-back rule: after the last read of a layer, memory and group-0 words
  // that the next layer reads are committed first, the first three within 8
  // cycles (a 3/15 layer can share ten words with the next; those wait in the
  // interlock instead). The early entry of an adjacent pair is read first for
  // the sake of the next sub-layer and is left out.
  logic [4:0] since_layer_read;
  logic       layer_tail;
  logic       tail_private;
  logic [1:0] tail_shared;
  logic       result_shared;
  logic       result_private;

  assign result_shared  = !result_step.early && (a_to_memory && result_step.a_shared)
                       || (!result_step.early && result_step.a_valid && result_step.a_rf && result_step.a_shared)
                       || (!result_step.early && result_step.b_valid
                           && (result_step.b_source == SOURCE_RF || result_step.b_source == SOURCE_KEEP)
                           && result_step.b_shared);
  assign result_private = !result_step.early && !result_shared && (a_to_memory || b_to_memory);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_layer_read <= '0;
      layer_tail       <= 1'b0;
      tail_private     <= 1'b0;
      tail_shared      <= '0;
    end else begin
      if (issue_fire && issue.last && issue.layer_end) begin
        since_layer_read <= '0;
        layer_tail       <= 1'b1;
        tail_private     <= 1'b0;
        tail_shared      <= '0;
      end else begin
        if (result_valid && result_step.layer_end && result_shared && tail_shared != 2'd3) begin
          tail_shared <= tail_shared + 2'd1;
        end
        if (since_layer_read != 5'd31) begin
          since_layer_read <= since_layer_read + 5'd1;
        end
        if (result_valid && result_step.layer_end) begin
          if (result_private) begin
            tail_private <= 1'b1;
          end
          if (result_step.first) begin
            layer_tail <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && layer_tail && result_valid && result_step.layer_end && result_shared) begin
      assert (!tail_private);
      assert (since_layer_read <= 5'd7 || tail_shared == 2'd3);
    end
  end

endmodule
