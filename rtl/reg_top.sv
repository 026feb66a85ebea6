// ============================================================================
// reg_top.sv: AXI4-Lite register file and clock crossing
// ============================================================================

module reg_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        test_mode,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        cfg_enable,
  output logic [15:0] cfg_threshold,
  output logic [5:0]  cfg_max_iterations,
  output logic        cfg_frame_enable,
  output logic        cmd_redecode,

  input  logic        frame_busy,
  input  logic [7:0]  frame_events,
  input  logic        ldpc_done,
  input  logic [5:0]  ldpc_iterations,
  input  logic [15:0] ldpc_iteration_cycles,
  input  logic [31:0] boot_fields,
  input  logic [23:0] boot_sample,
  input  logic [7:0]  boot_metric,
  input  logic [31:0] basic_summary
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL    = 8'h04;
  localparam logic [7:0]  ADDR_STATUS     = 8'h08;
  localparam logic [7:0]  ADDR_EVENTS     = 8'h0C;
  localparam logic [7:0]  ADDR_ITERATIONS = 8'h10;
  localparam logic [7:0]  ADDR_THRESHOLD  = 8'h14;
  localparam logic [7:0]  ADDR_COMMAND    = 8'h18;
  localparam logic [7:0]  ADDR_COUNT0     = 8'h20;
  localparam logic [7:0]  ADDR_COUNT5     = 8'h34;
  localparam logic [7:0]  ADDR_LDPC       = 8'h38;
  localparam logic [7:0]  ADDR_BOOT       = 8'h3C;
  localparam logic [7:0]  ADDR_TIMING     = 8'h40;
  localparam logic [7:0]  ADDR_BASIC      = 8'h44;

  localparam logic [31:0] BLOCK_ID        = 32'h4C31_0100;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0428;
  localparam logic [5:0]  ITERATIONS_RESET = 6'd30;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Crossing resets
  // ==========================================================================

  // Both resets are asserted and released on a clock edge here, so that no register that
  // feeds the other domain clears inside that domain's setup window.
  logic axil_sync_n;
  logic core_sync_n;

  reset_sync #(.ASYNC_ASSERT(0)) u_axil_crossing_reset (
    .clk         (axil_clk),
    .reset_n_in  (axil_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (axil_sync_n)
  );

  reset_sync #(.ASYNC_ASSERT(0)) u_core_crossing_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_sync_n)
  );

  // ==========================================================================
  // Phase enable
  // ==========================================================================

  // axil_now is high in the clk cycle that ends on an edge shared with axil_clk. Registers
  // read by the axil_clk side change only when it is low, one clk period before that edge.
  logic axil_toggle;
  logic toggle_sample;
  logic toggle_previous;
  logic axil_now;

  always_ff @(posedge axil_clk) begin
    if (!axil_sync_n) begin
      axil_toggle <= 1'b0;
    end else begin
      axil_toggle <= ~axil_toggle;
    end
  end

  // The two samples have no reset, so that the phase enable keeps running through a core
  // reset and the core reset flag for the bus side never changes at a shared edge.
  always_ff @(posedge clk) begin
    toggle_sample   <= axil_toggle;
    toggle_previous <= toggle_sample;
  end

  assign axil_now = toggle_sample ^ toggle_previous;

  // ==========================================================================
  // AXI4-Lite request capture
  // ==========================================================================

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ_CORE,
    BUS_READ_WAIT,
    BUS_READ_RESPOND,
    BUS_WRITE_CORE,
    BUS_WRITE_RESPOND
  } bus_state_t;

  bus_state_t  bus_state;
  logic        write_address_full;
  logic        write_data_full;
  logic        read_address_full;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic [7:0]  read_address;
  logic        write_refused;
  logic        read_refused;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        take_write_address;
  logic        take_write_data;
  logic        take_read_address;
  logic        start_read;
  logic        start_write;
  logic        read_done;
  logic        write_done;

  assign take_write_address = awready_q & s_axil_awvalid;
  assign take_write_data    = wready_q & s_axil_wvalid;
  assign take_read_address  = arready_q & s_axil_arvalid;

  // Reads go first, so a read and a write taken in one cycle return the value before the write.
  assign start_read  = (bus_state == BUS_IDLE) & read_address_full;
  assign start_write = (bus_state == BUS_IDLE) & ~read_address_full & write_address_full & write_data_full;
  assign read_done   = rvalid_q & s_axil_rready;
  assign write_done  = bvalid_q & s_axil_bready;

  always_ff @(posedge axil_clk) begin
    if (take_write_address) begin
      write_address <= s_axil_awaddr;
    end
    if (take_write_data) begin
      write_data   <= s_axil_wdata[15:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
    if (take_read_address) begin
      read_address <= s_axil_araddr;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_sync_n) begin
      write_address_full <= 1'b0;
      write_data_full    <= 1'b0;
      read_address_full  <= 1'b0;
    end else begin
      if (take_write_address) begin
        write_address_full <= 1'b1;
      end else if (write_done) begin
        write_address_full <= 1'b0;
      end
      if (take_write_data) begin
        write_data_full <= 1'b1;
      end else if (write_done) begin
        write_data_full <= 1'b0;
      end
      if (take_read_address) begin
        read_address_full <= 1'b1;
      end else if (read_done) begin
        read_address_full <= 1'b0;
      end
    end
  end

  // Ready outputs
  // These clear on the asynchronous reset as well, so that no transfer is accepted from the
  // first moment axil_rst_n is asserted.
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else if (!axil_sync_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= ~(write_address_full | take_write_address) | write_done;
      wready_q  <= ~(write_data_full | take_write_data) | write_done;
      arready_q <= ~(read_address_full | take_read_address) | read_done;
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_arready = arready_q;

  // ==========================================================================
  // Core reset seen from the bus
  // ==========================================================================

  // The assertion comes through a synchronizer on axil_clk, up to one axil_clk cycle ahead
  // of the clk side's own copy. The release comes from the clk side, so that the bus sends
  // no request before the clk side is out of reset.
  logic core_reset_bus_n;
  logic core_in_reset;
  logic core_in_reset_bus;
  logic core_resetting;

  reset_sync #(.ASYNC_ASSERT(0)) u_core_bus_reset (
    .clk         (axil_clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_bus_n)
  );

  always_ff @(posedge clk) begin
    if (!axil_now) begin
      core_in_reset <= ~core_sync_n;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_sync_n) begin
      core_in_reset_bus <= 1'b1;
    end else begin
      core_in_reset_bus <= core_in_reset;
    end
  end

  assign core_resetting = core_in_reset_bus | ~core_reset_bus_n;

  // An access is judged at the edge that takes its address, however long it then waits for
  // its data or for the access before it.
  always_ff @(posedge axil_clk) begin
    if (!axil_sync_n) begin
      write_refused <= 1'b0;
      read_refused  <= 1'b0;
    end else begin
      if (take_write_address) begin
        write_refused <= core_resetting;
      end
      if (take_read_address) begin
        read_refused <= core_resetting;
      end
    end
  end

  // ==========================================================================
  // Bus-side registers
  // ==========================================================================

  logic        control_enable;
  logic        control_frame;
  logic [15:0] threshold;
  logic [5:0]  max_iterations;
  logic [7:0]  events;
  logic [7:0]  events_in;
  logic [2:0]  command;
  logic        write_accept;
  logic        write_command;
  logic        bus_local;
  logic [31:0] bus_local_data;

  assign write_accept = start_write & ~write_refused;

  // Only a COMMAND write that sets a command bit goes to the clk side, which answers
  // only a command that is not 0.
  assign write_command = ~write_refused & (write_address == ADDR_COMMAND) & write_strobe[0] &
                         (write_data[2:0] != 3'b000);

  always_ff @(posedge axil_clk) begin
    if (!axil_sync_n) begin
      control_enable <= 1'b0;
      control_frame  <= 1'b0;
      threshold      <= THRESHOLD_RESET;
      max_iterations <= ITERATIONS_RESET;
      command        <= 3'b000;
    end else begin
      command <= 3'b000;
      if (write_accept) begin
        case (write_address)
          ADDR_CONTROL: begin
            if (write_strobe[0]) begin
              control_enable <= write_data[0];
              control_frame  <= write_data[1];
            end
          end
          ADDR_ITERATIONS: begin
            if (write_strobe[0]) begin
              max_iterations <= write_data[5:0];
            end
          end
          ADDR_THRESHOLD: begin
            if (write_strobe[0]) begin
              threshold[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              threshold[15:8] <= write_data[15:8];
            end
          end
          ADDR_COMMAND: begin
            if (write_strobe[0]) begin
              command <= write_data[2:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Events
  always_ff @(posedge axil_clk) begin
    if (!axil_sync_n) begin
      events <= 8'h00;
    end else if (write_accept && write_address == ADDR_EVENTS && write_strobe[0]) begin
      events <= (events & ~write_data[7:0]) | events_in;
    end else begin
      events <= events | events_in;
    end
  end

  assign cfg_enable         = control_enable;
  assign cfg_frame_enable   = control_frame;
  assign cfg_threshold      = threshold;
  assign cfg_max_iterations = max_iterations;

  always_comb begin
    bus_local      = 1'b1;
    bus_local_data = 32'h0000_0000;
    case (read_address)
      ADDR_ID:         bus_local_data = BLOCK_ID;
      ADDR_CONTROL:    bus_local_data = {30'd0, control_frame, control_enable};
      ADDR_EVENTS:     bus_local_data = {24'd0, events};
      ADDR_ITERATIONS: bus_local_data = {26'd0, max_iterations};
      ADDR_THRESHOLD:  bus_local_data = {16'd0, threshold};
      ADDR_STATUS,
      ADDR_LDPC,
      ADDR_BOOT,
      ADDR_TIMING,
      ADDR_BASIC:      bus_local = 1'b0;
      default: begin
        if (read_address >= ADDR_COUNT0 && read_address <= ADDR_COUNT5 && read_address[1:0] == 2'b00) begin
          bus_local = 1'b0;
        end
      end
    endcase
  end

  // ==========================================================================
  // Bus sequencing
  // ==========================================================================

  logic        read_request;
  logic        core_read_done;
  logic [31:0] core_read_data;

  always_ff @(posedge axil_clk) begin
    if (!axil_sync_n) begin
      bus_state            <= BUS_IDLE;
      read_request         <= 1'b0;
      bresp_q              <= RESP_OKAY;
      rresp_q              <= RESP_OKAY;
      rdata_q              <= 32'h0000_0000;
    end else begin
      read_request <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (start_read) begin
            if (read_refused) begin
              rdata_q   <= 32'h0000_0000;
              rresp_q   <= RESP_SLVERR;
              bus_state <= BUS_READ_RESPOND;
            end else if (bus_local) begin
              rdata_q   <= bus_local_data;
              rresp_q   <= RESP_OKAY;
              bus_state <= BUS_READ_RESPOND;
            end else begin
              read_request         <= 1'b1;
              bus_state            <= BUS_READ_CORE;
            end
          end else if (start_write) begin
            if (write_command) begin
              bus_state <= BUS_WRITE_CORE;
            end else begin
              bresp_q   <= write_refused ? RESP_SLVERR : RESP_OKAY;
              bus_state <= BUS_WRITE_RESPOND;
            end
          end
        end

        // A command is answered once the clk side has taken it, or with SLVERR when a core
        // reset drops it.
        BUS_WRITE_CORE: begin
          if (core_read_done || core_resetting) begin
            bresp_q   <= core_read_done ? RESP_OKAY : RESP_SLVERR;
            bus_state <= BUS_WRITE_RESPOND;
          end
        end

        BUS_READ_CORE: begin
          bus_state <= BUS_READ_WAIT;
        end

        // A core reset that catches the request drops it and answers with SLVERR.
        BUS_READ_WAIT: begin
          if (core_read_done) begin
            rdata_q   <= core_read_data;
            rresp_q   <= RESP_OKAY;
            bus_state <= BUS_READ_RESPOND;
          end else if (core_resetting) begin
            rdata_q   <= 32'h0000_0000;
            rresp_q   <= RESP_SLVERR;
            bus_state <= BUS_READ_RESPOND;
          end
        end

        BUS_READ_RESPOND: begin
          if (read_done) begin
            bus_state <= BUS_IDLE;
          end
        end

        BUS_WRITE_RESPOND: begin
          if (write_done) begin
            bus_state <= BUS_IDLE;
          end
        end

        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // Response valids
  // Like the ready outputs, these clear on the asynchronous reset, so no response is given
  // from the moment axil_rst_n is asserted.
  logic write_answer;
  logic read_answer;

  assign write_answer = ((bus_state == BUS_IDLE) & start_write & ~write_command) |
                        ((bus_state == BUS_WRITE_CORE) & (core_read_done | core_resetting));
  assign read_answer  = ((bus_state == BUS_IDLE) & start_read & (read_refused | bus_local)) |
                        ((bus_state == BUS_READ_WAIT) & (core_read_done | core_resetting));

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else if (!axil_sync_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (write_answer) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
      if (read_answer) begin
        rvalid_q <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp  = bresp_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp  = rresp_q;
  assign s_axil_rdata  = rdata_q;

  // ==========================================================================
  // Core side: strobes
  // ==========================================================================

  logic clear_counters;
  logic clear_statistics;

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      cmd_redecode     <= 1'b0;
      clear_counters   <= 1'b0;
      clear_statistics <= 1'b0;
    end else begin
      cmd_redecode     <= command[2] & axil_now;
      clear_counters   <= command[0] & axil_now;
      clear_statistics <= command[1] & axil_now;
    end
  end

  // ==========================================================================
  // Core side: events
  // ==========================================================================

  // Pulses are collected every cycle and shown to the bus side for exactly one axil_clk
  // period, from an edge not shared with axil_clk to the next such edge.
  logic [7:0] events_collect;
  logic [7:0] events_shown;

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      events_collect <= 8'h00;
      events_shown   <= 8'h00;
    end else if (!axil_now) begin
      events_collect <= 8'h00;
      events_shown   <= events_collect | frame_events;
    end else begin
      events_collect <= events_collect | frame_events;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_sync_n) begin
      events_in <= 8'h00;
    end else begin
      events_in <= events_shown;
    end
  end

  // ==========================================================================
  // Core side: counters and statistics
  // ==========================================================================

  logic [5:0][15:0] counters;
  logic [5:0]       last_iterations;
  logic [15:0]      longest_cycles;

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      counters <= '0;
    end else if (clear_counters) begin
      counters <= '0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (frame_events[c]) begin
          counters[c] <= counters[c] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      last_iterations <= 6'd0;
      longest_cycles  <= 16'd0;
    end else if (clear_statistics) begin
      last_iterations <= 6'd0;
      longest_cycles  <= 16'd0;
    end else if (ldpc_done) begin
      last_iterations <= ldpc_iterations;
      if (ldpc_iteration_cycles > longest_cycles) begin
        longest_cycles <= ldpc_iteration_cycles;
      end
    end
  end

  // ==========================================================================
  // Core side: reads
  // ==========================================================================

  logic        read_pending;
  logic [31:0] read_select;
  logic [2:0]  counter_select;

  assign counter_select = read_address[4:2];

  always_comb begin
    read_select = 32'h0000_0000;
    case (read_address)
      ADDR_STATUS: read_select = {31'd0, frame_busy};
      ADDR_LDPC:   read_select = {longest_cycles, 10'd0, last_iterations};
      ADDR_BOOT:   read_select = boot_fields;
      ADDR_TIMING: read_select = {boot_metric, boot_sample};
      ADDR_BASIC:  read_select = basic_summary;
      default: begin
        if (read_address >= ADDR_COUNT0 && read_address <= ADDR_COUNT5) begin
          read_select = {16'd0, counters[counter_select]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      read_pending   <= 1'b0;
      core_read_done <= 1'b0;
      core_read_data <= 32'h0000_0000;
    end else begin
      if ((read_request || command != 3'b000) && axil_now) begin
        read_pending <= 1'b1;
      end
      if (!axil_now) begin
        core_read_done <= read_pending;
        if (read_pending) begin
          core_read_data <= read_select;
          read_pending   <= 1'b0;
        end
      end
    end
  end

endmodule
