// ============================================================================
// bsd_metric_tb.sv: peak search of bsd_metric over the whole sample index
// ============================================================================

`timescale 1ns / 1ps

module bsd_metric_tb;

  localparam int SAMPLE_CYCLES = 11;
  localparam int PEAK_TO_A     = 2551;
  localparam longint CONFIRM_AFTER = 1000;
  localparam int PEAKS         = 8;

  logic               clk;
  logic               rst_n;
  logic               start;
  logic               enabled;
  logic [15:0]        threshold;
  logic signed [24:0] corr_re;
  logic signed [24:0] corr_im;
  logic [25:0]        power;
  logic               tim_valid;
  logic [23:0]        tim_sample;
  logic [7:0]         tim_metric;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  bsd_metric u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .enabled    (enabled),
    .threshold  (threshold),
    .corr_re    (corr_re),
    .corr_im    (corr_im),
    .power      (power),
    .tim_valid  (tim_valid),
    .tim_sample (tim_sample),
    .tim_metric (tim_metric)
  );

  // ==========================================================================
  // Peaks
  // ==========================================================================

  // Sample numbers from reset, the first sample being 0. They bracket bits 22
  // and 23 of the index and its wrap at 2^24, the last of them past it. Each
  // is more than the 9,216 samples of the hold after the one before.
  localparam longint PEAK_SAMPLE [PEAKS] = '{
    5000, 4194304 - 3000, 4194304 + 12000, 8388608 - 2000,
    8388608 + 12000, 12582912 + 3000, 16777216 - 1500, 16777216 + 12000
  };

  // Metrics of the peaks, with the power at 2^16: 1024 x magnitude / power
  localparam int PEAK_METRIC [PEAKS] = '{300, 611, 417, 1000, 256, 509, 700, 333};

  longint last_sample;
  longint sample_number;
  int     detections;
  int     errors;
  logic   [23:0] want_sample [$];
  logic   [7:0]  want_metric [$];

  // Magnitude of one sample: a peak, its confirmation 1,000 samples later at
  // the same metric, or noise far under the threshold
  function automatic int magnitude_of(longint number);
    for (int index = 0; index < PEAKS; index++) begin
      if (number == PEAK_SAMPLE[index] || number == PEAK_SAMPLE[index] + CONFIRM_AFTER) begin
        return PEAK_METRIC[index] * 64;
      end
    end
    return int'(number % 97) * 8;
  endfunction

  task automatic send_sample(longint number);
    int magnitude;
    magnitude = magnitude_of(number);
    @(posedge clk);
    start   <= 1'b1;
    corr_re <= (number % 2 == 0) ? 25'(magnitude) : 25'(-magnitude - 1);
    corr_im <= '0;
    @(posedge clk);
    start <= 1'b0;
    repeat (SAMPLE_CYCLES - 2) @(posedge clk);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && tim_valid) begin
      detections++;
      if (want_sample.size() == 0) begin
        $display("FAIL detection %0d at sample %0d: none expected (%h, %0d)", detections, sample_number,
                 tim_sample, tim_metric);
        errors++;
      end else begin
        if (tim_sample !== want_sample[0] || tim_metric !== want_metric[0]) begin
          $display("FAIL detection %0d: sample %h metric %0d, expected %h %0d", detections, tim_sample,
                   tim_metric, want_sample[0], want_metric[0]);
          errors++;
        end else begin
          $display("detection %0d: sample %h metric %0d", detections, tim_sample, tim_metric);
        end
        void'(want_sample.pop_front());
        void'(want_metric.pop_front());
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors    = 0;
    detections = 0;
    rst_n     = 1'b0;
    start     = 1'b0;
    enabled   = 1'b1;
    corr_re   = '0;
    corr_im   = '0;
    power     = 26'd65536;

    // Power above 2^12 and metric at least 128, that is magnitude / power of 1/8
    threshold = 16'h0140;

    if (!$value$plusargs("last=%d", last_sample)) begin
      last_sample = PEAK_SAMPLE[PEAKS - 1] + 12000;
    end

    for (int index = 0; index < PEAKS; index++) begin
      if (PEAK_SAMPLE[index] + CONFIRM_AFTER < last_sample) begin
        want_sample.push_back(24'(PEAK_SAMPLE[index] - PEAK_TO_A));
        want_metric.push_back(PEAK_METRIC[index] > 511 ? 8'hFF : 8'(PEAK_METRIC[index] / 2));
      end
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (sample_number = 0; sample_number < last_sample && errors == 0; sample_number++) begin
      send_sample(sample_number);
      if (sample_number % 1048576 == 0) begin
        $display("sample %0d", sample_number);
      end
    end
    repeat (SAMPLE_CYCLES) @(posedge clk);

    if (want_sample.size() != 0) begin
      $display("FAIL %0d detections missing, first at %h", want_sample.size(), want_sample[0]);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS bsd_metric_tb: %0d detections over %0d samples", detections, last_sample);
    end else begin
      $display("FAIL bsd_metric_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
