// ============================================================================
// ldpc_cn_store.sv: packed check-node records in two SRAM macros
// ============================================================================

module ldpc_cn_store
  import ldpc_pkg::*;
  import ldpc_cn_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic                         restart,
  input  logic                         active,
  input  logic [8:0]                   records_per_iteration,

  // Records ahead of the lanes
  output logic [2:0]                   fetch_count,
  input  logic                         fetch_pop,
  output logic [LANES*RECORD_BITS-1:0] fetch_record,

  // Records from the lanes
  input  logic                         store_valid,
  input  logic [LANES*RECORD_BITS-1:0] store_record
);

  localparam int RECORD_BYTES = LANES * RECORD_BITS / 8;
  localparam int ROWS         = 2;
  localparam int QUEUE_ROWS   = 6;
  localparam int AHEAD        = 4;

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // A record block of 80 bits starts on a 16-bit boundary, so it spans
  // exactly two 64-bit rows (both macros at one address). The rows are read
  // back to back, and a block is pushed when its second row has arrived.
  // Four blocks are kept ahead because a 3/15 sub-layer can issue in three
  // cycles, and a block takes four from its first read to the queue.
  logic [11:0] fetch_address;
  logic [8:0]  fetch_records;
  logic [1:0]  fetch_row;
  logic [1:0]  fetch_inflight;
  logic        fetch_issue;
  logic [8:0]  fetch_read_row;
  logic [1:0]  issued_valid;
  logic [1:0]  issued_slot    [2];
  logic [2:0]  issued_offset  [2];
  logic [63:0] row_data;
  logic [63:0] read_data;
  logic [127:0] window;
  logic [LANES*RECORD_BITS-1:0] fifo [AHEAD];
  logic [1:0]  fifo_head;
  logic        fifo_push;
  logic [LANES*RECORD_BITS-1:0] fifo_data;

  assign fetch_issue    = active && ((fetch_row != 2'd0) || ((32'(fetch_count) + 32'(fetch_inflight)) < AHEAD));
  assign fetch_read_row = fetch_address[11:3] + 9'(fetch_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_address  <= '0;
      fetch_records  <= '0;
      fetch_row      <= '0;
      fetch_inflight <= '0;
    end else if (restart) begin
      fetch_address  <= '0;
      fetch_records  <= '0;
      fetch_row      <= '0;
      fetch_inflight <= '0;
    end else begin
      if (fetch_issue) begin
        if (fetch_row == 2'(ROWS - 1)) begin
          fetch_row <= '0;
          if (fetch_records + 9'd1 == records_per_iteration) begin
            fetch_records <= '0;
            fetch_address <= '0;
          end else begin
            fetch_records <= fetch_records + 9'd1;
            fetch_address <= fetch_address + 12'(RECORD_BYTES);
          end
        end else begin
          fetch_row <= fetch_row + 2'd1;
        end
      end
      case ({fetch_issue && fetch_row == 2'd0, fifo_push})
        2'b10:   fetch_inflight <= fetch_inflight + 2'd1;
        2'b01:   fetch_inflight <= fetch_inflight - 2'd1;
        default: fetch_inflight <= fetch_inflight;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid[0] <= 1'b0;
      issued_valid[1] <= 1'b0;
    end else begin
      issued_valid[0] <= fetch_issue && !restart;
      issued_valid[1] <= issued_valid[0] && !restart;
    end
  end

  always_ff @(posedge clk) begin
    issued_slot[0]   <= fetch_row;
    issued_offset[0] <= fetch_address[2:0];
    issued_slot[1]   <= issued_slot[0];
    issued_offset[1] <= issued_offset[0];
  end

  always_ff @(posedge clk) begin
    if (issued_valid[1] && issued_slot[1] == 2'd0) begin
      row_data <= read_data;
    end
  end

  assign window    = {read_data, row_data} >> (8 * issued_offset[1]);
  assign fifo_push = issued_valid[1] && issued_slot[1] == 2'(ROWS - 1);
  assign fifo_data = window[LANES*RECORD_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count <= '0;
      fifo_head   <= '0;
    end else if (restart) begin
      fetch_count <= '0;
      fifo_head   <= '0;
    end else begin
      case ({fifo_push, fetch_pop})
        2'b10:   fetch_count <= fetch_count + 3'd1;
        2'b01:   fetch_count <= fetch_count - 3'd1;
        default: fetch_count <= fetch_count;
      endcase
      if (fetch_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_head + 2'(fetch_count)] <= fifo_data;
    end
  end

  assign fetch_record = fifo[fifo_head];

  // ==========================================================================
  // Store
  // ==========================================================================

  logic [11:0] store_address;
  logic [8:0]  store_records;
  logic [127:0] store_window;
  logic [15:0]  store_mask;
  logic [8:0]  queue_row  [QUEUE_ROWS];
  logic [63:0] queue_data [QUEUE_ROWS];
  logic [7:0]  queue_mask [QUEUE_ROWS];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        store_overflow;
  logic [3:0]  queue_count;
  logic        queue_write;

  assign store_window = 128'(store_record) << (8 * store_address[2:0]);
  assign store_mask   = 16'((1 << RECORD_BYTES) - 1) << store_address[2:0];

  // A row write waits while a fetch reads the same row in the same cycle.
  assign queue_write = (queue_count != 4'd0) && !(fetch_issue && queue_row[queue_head] == fetch_read_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_address <= '0;
      store_records <= '0;
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
    end else begin
      if (restart) begin
        store_address <= '0;
        store_records <= '0;
      end else if (store_valid) begin
        if (store_records + 9'd1 == records_per_iteration) begin
          store_records <= '0;
          store_address <= '0;
        end else begin
          store_records <= store_records + 9'd1;
          store_address <= store_address + 12'(RECORD_BYTES);
        end
      end
      if (store_valid) begin
        queue_tail <= (queue_tail >= 3'(QUEUE_ROWS - ROWS)) ? queue_tail - 3'(QUEUE_ROWS - ROWS) : queue_tail + 3'(ROWS);
      end
      if (queue_write) begin
        queue_head <= (queue_head == 3'(QUEUE_ROWS - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      queue_count <= queue_count + (store_valid ? 4'(ROWS) : 4'd0) - (queue_write ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      for (int row = 0; row < ROWS; row++) begin
        queue_row[(32'(queue_tail) + row) % QUEUE_ROWS]  <= store_address[11:3] + 9'(row);
        queue_data[(32'(queue_tail) + row) % QUEUE_ROWS] <= store_window[64*row +: 64];
        queue_mask[(32'(queue_tail) + row) % QUEUE_ROWS] <= store_mask[8*row +: 8];
      end
    end
  end

  assign store_overflow = store_valid && (queue_count > 4'(QUEUE_ROWS - ROWS)) && !queue_write;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!store_overflow);
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  sram_512x32 u_ldpc_cn0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (queue_write && queue_mask[queue_head][3:0] != 4'd0),
    .write_mask    (queue_mask[queue_head][3:0]),
    .write_address (queue_row[queue_head]),
    .write_data    (queue_data[queue_head][31:0]),
    .read_enable   (fetch_issue),
    .read_address  (fetch_read_row),
    .read_data     (read_data[31:0])
  );

  sram_512x32 u_ldpc_cn1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (queue_write && queue_mask[queue_head][7:4] != 4'd0),
    .write_mask    (queue_mask[queue_head][7:4]),
    .write_address (queue_row[queue_head]),
    .write_data    (queue_data[queue_head][63:32]),
    .read_enable   (fetch_issue),
    .read_address  (fetch_read_row),
    .read_data     (read_data[63:32])
  );

endmodule
