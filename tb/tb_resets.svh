// ============================================================================
// tb_resets.svh: reset drivers of the testbench
// ============================================================================

int unsigned core_reset_count = 0;
int unsigned axil_reset_count = 0;

// The controller on axil_clk shares axil_rst_n, so its valid signals fall with it.
always @(negedge axil_rst_n) begin
  axil_reset_count++;
  s_axil_awvalid = 1'b0;
  s_axil_wvalid  = 1'b0;
  s_axil_arvalid = 1'b0;
end

longint core_release_cycle = -1000;

always @(negedge rst_n) begin
  core_reset_count++;
end

longint core_release_axil_edge = -1000;
longint axil_release_axil_edge = -1000;

always @(posedge rst_n) begin
  core_release_cycle     = clk_cycle;
  core_release_axil_edge = axil_cycle;
end

always @(posedge axil_rst_n) begin
  axil_release_axil_edge = axil_cycle;
end

// Hold a reset asserted for at least the given numbers of rising edges of both clocks, then
// release it at the next drive point of clk, or one clk cycle later with odd_release, so
// that the release meets both phases of axil_clk.
task automatic hold_reset(input bit core, input bit axil, input int clk_edges, input int axil_edges,
                         input bit odd_release = 1'b0);
  longint clk_start  = clk_cycle;
  longint axil_start = axil_cycle;
  if (core) begin
    rst_n = 1'b0;
  end
  if (axil) begin
    axil_rst_n = 1'b0;
  end

  // Edges counted by the clock processes; a fork here broke the coverage build of the
  // final revision's bench in Verilator 5.046 (an undeclared fork handle)
  wait (clk_cycle - clk_start >= longint'(clk_edges) && axil_cycle - axil_start >= longint'(axil_edges));
  if (odd_release) begin
    @(posedge clk);
  end
  #(drive_ns);
  if (core) begin
    rst_n = 1'b1;
  end
  if (axil) begin
    axil_rst_n = 1'b1;
  end
endtask

// Minimum lengths from the register chapter of the specification
task automatic pulse_core_reset(input bit odd_release = 1'b0);
  hold_reset(1'b1, 1'b0, CORE_RESET_CLK_EDGES, CORE_RESET_AXIL_EDGES, odd_release);
endtask

task automatic pulse_axil_reset(input bit odd_release = 1'b0);
  hold_reset(1'b0, 1'b1, AXIL_RESET_CLK_EDGES, AXIL_RESET_AXIL_EDGES, odd_release);
endtask

task automatic pulse_both_resets(input bit odd_release = 1'b0);
  hold_reset(1'b1, 1'b1, max_int(CORE_RESET_CLK_EDGES, AXIL_RESET_CLK_EDGES),
             max_int(CORE_RESET_AXIL_EDGES, AXIL_RESET_AXIL_EDGES), odd_release);
endtask

function automatic int max_int(input int a, input int b);
  return a > b ? a : b;
endfunction

// Power-on: both resets from time zero, axil_clk on the requested clk phase
task automatic power_on_reset(input bit phase = 1'b0);
  rst_n      = 1'b0;
  axil_rst_n = 1'b0;
  if (phase) begin
    divider_slip = 1'b1;
  end
  hold_reset(1'b1, 1'b1, 8, 4);
endtask
