// ============================================================================
// tb_tests_register.svh: register model and register access runs
// ============================================================================

// ============================================================================
// Register model
// ============================================================================

function automatic void shadow_reset(input bit core, input bit axil);
  foreach (register_table[k]) begin
    if ((axil && register_table[k].axil_reset) || (core && register_table[k].core_reset)) begin
      shadow[register_table[k].address]    = register_table[k].reset_value;
      uncertain[register_table[k].address] = 1'b0;
    end
  end
  if (axil) begin
    event_unknown = 8'h00;
  end
  if (core) begin
    bootstraps_counted    = 0;
    bootstrap_count_known = 1'b1;
  end
endfunction

function automatic logic [31:0] merge_strobe(input logic [31:0] old_value, input logic [31:0] data,
                                             input logic [3:0] strobe, input logic [31:0] writable);
  logic [31:0] result = old_value;
  for (int lane = 0; lane < 4; lane++) begin
    if (strobe[lane]) begin
      result[8*lane +: 8] = data[8*lane +: 8];
    end
  end
  return (result & writable) | (old_value & ~writable);
endfunction

function automatic int register_entry(input logic [7:0] address);
  foreach (register_table[k]) begin
    if (register_table[k].address == address) begin
      return k;
    end
  end
  return -1;
endfunction

function automatic bit cleared_by(input int entry, input bit core, input bit axil);
  return (core && register_table[entry].core_reset) || (axil && register_table[entry].axil_reset);
endfunction

// Value and mask that a read of the register must show
function automatic void expected_value(input int entry, output logic [31:0] value, output logic [31:0] mask);
  logic [7:0] address = register_table[entry].address;
  value = register_table[entry].idle_value;
  mask  = register_table[entry].idle_mask;
  case (register_table[entry].access)
    ACCESS_RW: begin
      value = shadow[address];
      mask  = 32'hFFFF_FFFF;
    end
    ACCESS_W1C: begin
      value = shadow[address];
      mask  = {24'hFF_FFFF, ~event_unknown};
    end
    default: begin
    end
  endcase
  if (address == REG_BOOTSTRAPS) begin
    value = 32'(bootstraps_counted);
    mask  = bootstrap_count_known ? 32'hFFFF_FFFF : 32'hFFFF_0000;
  end else if (frame_counters_idle && register_table[entry].core_side && register_table[entry].core_reset) begin
    mask = 32'hFFFF_FFFF;
  end
endfunction

// ============================================================================
// Checked accesses through the model
// ============================================================================

// One write through the model. With cut_allowed set, a write that a reset met is excused
// (dropped, or SLVERR from core reset) and its register becomes uncertain.
task automatic write_and_model_body(input int entry, input logic [31:0] data, input logic [3:0] strobe,
                                    output axil_result_t result);
  logic [7:0]  address    = register_table[entry].address;
  logic [31:0] old_value  = shadow[address];
  logic [31:0] new_value  = old_value;
  bit          may_be_cut = cut_allowed;

  if (register_table[entry].access == ACCESS_RW) begin
    new_value = merge_strobe(old_value, data, strobe, register_table[entry].writable);
  end else if (register_table[entry].access == ACCESS_W1C) begin
    new_value = old_value & ~(strobe[0] ? {24'h0, data[7:0]} : 32'h0);
  end

  axil_write(address, data, strobe, result);
  check_count++;
  if (may_be_cut && (result.axil_reset_seen || result.core_reset_seen)) begin
    if (register_table[entry].access == ACCESS_RW || register_table[entry].access == ACCESS_W1C) begin
      if (!uncertain[address]) begin
        uncertain_old[address] = old_value;
      end
      uncertain[address]     = 1'b1;
      uncertain_new[address] = new_value;
    end
    if (result.completed && result.response !== RESP_OKAY &&
        !(result.core_reset_seen && result.response === RESP_SLVERR)) begin
      fail($sformatf("write to %s met by a reset: response %0d", register_table[entry].name, result.response));
    end
  end else if (!result.completed) begin
    fail($sformatf("write to %s did not complete", register_table[entry].name));
  end else if (result.response !== RESP_OKAY) begin
    fail($sformatf("write to %s: response %0d, expected OKAY", register_table[entry].name, result.response));
  end else begin
    shadow[address]    = new_value;
    uncertain[address] = 1'b0;
  end
endtask

// One read through the model, with the same excuses as above
task automatic read_and_model_body(input int entry, output axil_result_t result);
  logic [7:0]  address    = register_table[entry].address;
  logic [31:0] value;
  logic [31:0] mask;
  bit          may_be_cut = cut_allowed;

  axil_read(address, result);
  expected_value(entry, value, mask);
  check_count++;
  if (may_be_cut && (result.axil_reset_seen || result.core_reset_seen) &&
      (!result.completed || result.response !== RESP_OKAY)) begin
    if (result.completed && result.response === RESP_SLVERR && result.data !== 32'h0) begin
      fail($sformatf("read of %s met by rst_n: SLVERR with data 0x%08h", register_table[entry].name, result.data));
    end else if (result.completed && !(result.core_reset_seen && result.response === RESP_SLVERR)) begin
      fail($sformatf("read of %s met by a reset: response %0d", register_table[entry].name, result.response));
    end
  end else if (!result.completed) begin
    fail($sformatf("read of %s did not complete", register_table[entry].name));
  end else if (result.response !== RESP_OKAY) begin
    fail($sformatf("read of %s: response %0d, expected OKAY", register_table[entry].name, result.response));
  end else if (uncertain[address]) begin
    if ((result.data & mask) !== (uncertain_old[address] & mask) &&
        (result.data & mask) !== (uncertain_new[address] & mask)) begin
      fail($sformatf("%s reads 0x%08h after a write cut by a reset, neither old 0x%08h nor new 0x%08h",
                     register_table[entry].name, result.data, uncertain_old[address], uncertain_new[address]));
    end
    shadow[address]    = result.data;
    uncertain[address] = 1'b0;
  end else if ((result.data & mask) !== (value & mask)) begin
    fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", register_table[entry].name,
                   result.data, value, mask));
  end else if (register_table[entry].access == ACCESS_W1C) begin
    shadow[address] = result.data;
    event_unknown   = 8'h00;
  end
endtask

// Model servers: one process each, for the reason given at the channel servers
int           model_write_entry;
logic [31:0]  model_write_data;
logic [3:0]   model_write_strobe;
int unsigned  model_writes_posted = 0;
int unsigned  model_writes_done   = 0;
bit           model_write_busy    = 1'b0;
axil_result_t model_write_result;

int           model_read_entry;
int unsigned  model_reads_posted  = 0;
int unsigned  model_reads_done    = 0;
bit           model_read_busy     = 1'b0;
axil_result_t model_read_result;

initial begin : model_write_server
  wait (run_started);
  forever begin
    wait (model_writes_posted != model_writes_done);
    write_and_model_body(model_write_entry, model_write_data, model_write_strobe, model_write_result);
    model_writes_done++;
  end
end

initial begin : model_read_server
  wait (run_started);
  forever begin
    wait (model_reads_posted != model_reads_done);
    read_and_model_body(model_read_entry, model_read_result);
    model_reads_done++;
  end
end

task automatic write_and_model(input int entry, input logic [31:0] data, input logic [3:0] strobe,
                               output axil_result_t result);
  wait (!model_write_busy);
  model_write_busy   = 1'b1;
  model_write_entry  = entry;
  model_write_data   = data;
  model_write_strobe = strobe;
  model_writes_posted++;
  wait (model_writes_done == model_writes_posted);
  result           = model_write_result;
  model_write_busy = 1'b0;
endtask

task automatic read_and_model(input int entry, output axil_result_t result);
  wait (!model_read_busy);
  model_read_busy  = 1'b1;
  model_read_entry = entry;
  model_reads_posted++;
  wait (model_reads_done == model_reads_posted);
  result          = model_read_result;
  model_read_busy = 1'b0;
endtask

task automatic read_entry(input logic [7:0] address);
  axil_result_t result;
  read_and_model(register_entry(address), result);
endtask

task automatic write_entry(input logic [7:0] address, input logic [31:0] data);
  axil_result_t result;
  write_and_model(register_entry(address), data, 4'hf, result);
endtask

// Reads every register and compares the bits that the model predicts
task automatic check_all_registers(input string what);
  axil_result_t result;
  int           errors_before = error_count;
  foreach (register_table[k]) begin
    read_and_model(k, result);
  end
  if (error_count != errors_before) begin
    note($sformatf("register check %s failed", what));
  end
endtask

function automatic int random_traffic_register();
  int rw_entries [$];
  foreach (register_table[k]) begin
    if (register_table[k].access == ACCESS_RW && register_table[k].traffic) begin
      rw_entries.push_back(k);
    end
  end
  return rw_entries[$urandom_range(rw_entries.size() - 1, 0)];
endfunction

// Random writes with random strobes and checked reads over the configuration registers,
// with a read of a core-side register now and then
task automatic random_register_traffic(input int accesses);
  axil_result_t result;
  for (int n = 0; n < accesses; n++) begin
    int choice = $urandom_range(9, 0);
    if (choice < 4) begin
      int          entry = random_traffic_register();
      logic [31:0] data  = $urandom;
      if (register_table[entry].address == REG_CONTROL) begin
        data = data & ~CONTROL_DETECT;
      end
      write_and_model(entry, data, 4'($urandom_range(15, 1)), result);
    end else if (choice < 8) begin
      read_and_model(random_traffic_register(), result);
    end else begin
      read_and_model(register_entry(8'(REG_BOOTSTRAPS + 4 * $urandom_range(6, 0))), result);
    end
  end
endtask

// After a reset: registers that it clears take their reset values, and every register
// that a cut write left uncertain is read once to settle it.
task automatic settle_after_reset(input bit core, input bit axil);
  axil_result_t result;
  shadow_reset(core, axil);
  foreach (register_table[k]) begin
    if (uncertain[register_table[k].address]) begin
      read_and_model(k, result);
    end
  end
endtask

// ============================================================================
// Map checks
// ============================================================================

task automatic check_read_only_registers();
  axil_result_t result;
  foreach (register_table[k]) begin
    if (register_table[k].access == ACCESS_RO || register_table[k].access == ACCESS_WO) begin
      if (register_table[k].address != REG_COMMAND) begin
        write_and_model(k, $urandom, 4'hf, result);
      end
      read_and_model(k, result);
    end
  end
endtask

task automatic check_unmapped_addresses();
  logic [31:0] data;
  for (int address = 0; address < 256; address += 4) begin
    if (register_entry(8'(address)) < 0) begin
      write_register(8'(address), $urandom, UNMAPPED_WRITE_RESPONSE);
      read_register(8'(address), data, UNMAPPED_READ_RESPONSE);
      check_count++;
      if (data !== UNMAPPED_READ_DATA) begin
        fail($sformatf("unmapped address 0x%02h reads 0x%08h", address, data));
      end
    end
  end
endtask

// A read and a write of one register presented at the same edge: the read is served first
// and returns the old value. With gaps, the read returns the old or the new value whole.
task automatic check_read_meets_write(input bit same_edge);
  int gaps_before = axil_gap_max;
  axil_gap_max = same_edge ? 0 : 2;
  foreach (register_table[k]) begin
    if (register_table[k].access == ACCESS_RW && register_table[k].traffic) begin
      logic [7:0]   address   = register_table[k].address;
      logic [31:0]  old_value = shadow[address];
      logic [31:0]  data      = $urandom;
      logic [31:0]  new_value = merge_strobe(old_value, data, 4'hf, register_table[k].writable);
      axil_result_t write_result;
      axil_result_t read_result;
      fork
        axil_write(address, data, 4'hf, write_result);
        axil_read(address, read_result);
      join
      shadow[address] = new_value;
      check_count++;
      if (!write_result.completed || !read_result.completed) begin
        fail($sformatf("read meeting a write of %s did not complete", register_table[k].name));
      end else if (same_edge && read_result.data !== old_value) begin
        fail($sformatf("read taken with a write of %s returned 0x%08h, not the old value 0x%08h",
                       register_table[k].name, read_result.data, old_value));
      end else if (read_result.data !== old_value && read_result.data !== new_value) begin
        fail($sformatf("read meeting a write of %s returned 0x%08h, neither 0x%08h nor 0x%08h",
                       register_table[k].name, read_result.data, old_value, new_value));
      end
      read_and_model(k, read_result);
    end
  end
  axil_gap_max = gaps_before;
endtask

// Accesses while rst_n is asserted complete with SLVERR and read data 0, and writes are
// not performed
task automatic check_access_in_core_reset();
  logic [31:0] data;
  rst_n = 1'b0;
  axil_drive(CORE_RESET_WINDOW_EDGES);
  foreach (register_table[k]) begin
    if (register_table[k].address != REG_COMMAND) begin
      write_register(register_table[k].address, $urandom, RESP_SLVERR);
    end
    read_register(register_table[k].address, data, RESP_SLVERR);
    check_count++;
    if (data !== 32'h0) begin
      fail($sformatf("%s reads 0x%08h while rst_n is asserted", register_table[k].name, data));
    end
  end
  rst_n = 1'b1;
  axil_drive(CORE_RESET_WINDOW_EDGES + 1);
  shadow_reset(1'b1, 1'b0);
  check_all_registers("after accesses in core reset");
endtask

// ============================================================================
// Commands and events
// ============================================================================

// A decode command without a frame is rejected and sets event 6 once the clk side has
// acted, a few axil_clk cycles after its response.
task automatic command_rejected();
  write_entry(REG_COMMAND, COMMAND_DECODE_AGAIN);
  axil_drive(6);
  shadow[REG_EVENTS][EVENT_REJECTED] = 1'b1;
  read_entry(REG_EVENTS);
endtask

task automatic clear_events(input logic [7:0] bits);
  axil_result_t result;
  write_and_model(register_entry(REG_EVENTS), {24'h0, bits}, 4'($urandom_range(15, 0) | 1), result);
  read_entry(REG_EVENTS);
endtask

// Replays the case's samples with the detector enabled, and checks that the bootstrap is
// reported at its sample index, counted once and sets event 0. offset_cycles moves the
// stream, and so the report, by whole clk cycles.
task automatic detect_bootstrap(input int offset_cycles, output bit parity);
  int     reports_before = timing_reports;
  longint started        = clk_cycle;
  int     first_sample   = samples_accepted;

  // Random traffic may have left a low threshold, which lets noise through
  write_entry(REG_THRESHOLD, 32'h0428);
  write_entry(REG_CONTROL, CONTROL_DETECT);
  clk_drive(offset_cycles + 1);
  samples_sent    = 0;
  samples_due     = 0;
  samples_enabled = 1'b1;
  while (timing_reports == reports_before && samples_sent < sample_total) begin
    clk_drive(16);
  end
  clk_drive(2000);
  samples_enabled = 1'b0;
  parity = timing_parity;
  check_count++;
  if (timing_reports == reports_before) begin
    fail($sformatf("no bootstrap reported from the case's samples, sent from sample %0d with the detector enabled",
                   first_sample));
    return;
  end
  if (timing_sample !== 24'(first_sample + int'(case_tim_sample))) begin
    fail($sformatf("bootstrap reported at sample %0d, expected %0d (%0d samples before this stream)", timing_sample,
                   24'(first_sample + int'(case_tim_sample)), first_sample));
  end
  axil_drive(6);
  shadow[REG_EVENTS][EVENT_BOOTSTRAP] = 1'b1;
  event_unknown[EVENT_BOOTSTRAP]      = 1'b0;
  read_entry(REG_EVENTS);
  read_entry(REG_BOOTSTRAPS);
  write_entry(REG_CONTROL, shadow[REG_CONTROL] & ~CONTROL_DETECT);
endtask

// Core events on both clk parities: bootstraps are reported until each parity of the
// report cycle against axil_clk has been seen, each counted exactly once. The stream moves
// by one more clk cycle after every report.
task automatic check_event_parities();
  bit seen [2] = '{1'b0, 1'b0};
  bit parity;
  int reports = 0;
  for (int attempt = 0; attempt < 5 && !(seen[0] && seen[1]); attempt++) begin
    int reports_before = timing_reports;
    detect_bootstrap(reports, parity);
    if (timing_reports != reports_before) begin
      seen[parity] = 1'b1;
      reports++;
    end
    clear_events(8'h01);
  end
  check_count++;
  if (!(seen[0] && seen[1])) begin
    fail("bootstrap reports did not meet both clk parities");
  end

  // COMMAND writes that ask for nothing, with bootstraps counted
  check_empty_commands();

  // Clear counters, commands on both channels' timing
  write_entry(REG_COMMAND, COMMAND_CLEAR_COUNTERS);
  axil_drive(4);
  bootstraps_counted = 0;
  read_entry(REG_BOOTSTRAPS);
  command_rejected();
  clear_events(8'hFF);
  command_rejected();
  check_all_registers("after events and commands");
endtask

// ============================================================================
// Run: registers
// ============================================================================

// The run goes over the map twice, once with axil_clk on each phase of clk, with channel
// gaps both random and zero, and with core events on both clk parities.
task automatic test_registers();
  load_case("workload");
  for (int phase = 0; phase < 2; phase++) begin
    power_on_reset(1'(phase));
    if (phase == 1) begin
      note("axil_clk moved to the other clk phase");
    end
    shadow_reset(1'b1, 1'b1);

    // Reset values and read-only registers
    check_all_registers("after power-on reset");
    check_read_only_registers();
    check_unmapped_addresses();

    // Traffic with random gaps, then back to back
    axil_gap_max = 2;
    random_register_traffic(40);
    axil_gap_max = 0;
    random_register_traffic(40);
    axil_gap_max = 2;

    // Read meeting a write
    check_read_meets_write(1'b1);
    check_read_meets_write(1'b0);
    check_all_registers("after mixed traffic");

    // Accesses in core reset
    check_access_in_core_reset();

    // Core events and commands, once: the bootstraps take most of the run
    if (phase == 1) begin
      check_event_parities();
    end
  end
endtask
