`timescale 1ns/1ps

module threshold_write_tb;
  import loss_processor_pkg::*;

  localparam int CYCLES = 20000;
  localparam int LIST = 2;

  // the threshold held after edge W decides the peak of sample W - 4, whose hit_valid rises at edge W + 2
  localparam int THRESHOLD_LEAD = 4;

  logic                       clk;
  logic                       rst_n;
  logic [SAMPLE_BITS-1:0]     adc_sample;
  logic [AMPLITUDE_BITS-1:0]  hit_threshold;
  logic [TAPS*TAP_BITS-1:0]   template_taps;
  logic [TAP_BITS-1:0]        lead_tap;
  logic [7:0]                 dac_code;
  logic [15:0]                baseline;
  logic                       hit_valid;
  logic [AMPLITUDE_BITS-1:0]  hit_amplitude;

  pad_channel #(
    .TRACKED_PULSES (LIST)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .adc_sample    (adc_sample),
    .hit_threshold (hit_threshold),
    .template_taps (template_taps),
    .lead_tap      (lead_tap),
    .dac_code      (dac_code),
    .baseline      (baseline),
    .hit_valid     (hit_valid),
    .hit_amplitude (hit_amplitude)
  );

  loss_processor_model::pad_model model;

  int samples[CYCLES + 8];
  int threshold_after[CYCLES + 8];
  bit model_hit[CYCLES + 8];
  int model_amplitude[CYCLES + 8];
  int errors;
  int hits;
  int writes;
  int operand_checks;
  real period_ns;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    forever begin
      #(period_ns / 2.0) clk = !clk;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("mismatch: %s", text);
    end
  endfunction

  // pulses piled up at random spacing on a noisy floor
  task automatic plan_samples();
    int t;
    for (int s = 0; s < CYCLES + 8; s++) begin
      samples[s] = 60 + $urandom_range(0, 6);
    end
    t = 40;
    while (t < CYCLES) begin
      int height;
      height = $urandom_range(20, 520);
      samples[t] += height / 3;
      samples[t + 1] += height;
      samples[t + 2] += height / 2;
      samples[t + 3] += height / 4;
      samples[t + 4] += height / 8;
      samples[t + 5] += height / 16;
      t += $urandom_range(2, 9);
    end
    for (int s = 0; s < CYCLES + 8; s++) begin
      if (samples[s] > 1023) begin
        samples[s] = 1023;
      end
    end
  endtask

  // a new threshold every one to seven edges, so writes meet every phase of a pulse
  task automatic plan_thresholds();
    int value;
    int next_write;
    value = 12'hFFF;
    next_write = 20;
    for (int t = 0; t < CYCLES + 8; t++) begin
      if (t == next_write) begin
        value = $urandom_range(0, 7) == 0 ? 12'hFFF : $urandom_range(40, 900);
        next_write = t + $urandom_range(1, 7);
        writes++;
      end
      threshold_after[t] = value;
    end
  endtask

  function automatic int expected_amplitude(int p);
    for (int q = p; q >= 0; q--) begin
      if (model_hit[q]) begin
        return model_amplitude[q];
      end
    end
    return 0;
  endfunction

  // every output after edge t against the model
  function automatic void check_edge(int t);
    int p;
    p = t - 6;
    if (p >= 0) begin
      if (hit_valid !== model_hit[p]) begin
        fail($sformatf("edge %0d: hit_valid %b for sample %0d, model %b", t, hit_valid, p, model_hit[p]));
      end
      if (hit_amplitude !== AMPLITUDE_BITS'(expected_amplitude(p))) begin
        fail($sformatf("edge %0d: hit_amplitude %0d, model %0d", t, hit_amplitude, expected_amplitude(p)));
      end
    end
    if (t >= 10 && baseline !== 16'(model.accumulator(t - 10))) begin
      fail($sformatf("edge %0d: baseline %0d, model %0d", t, baseline, model.accumulator(t - 10)));
    end
    if (t >= 11 && dac_code !== 8'(model.accumulator(t - 11) >> 8)) begin
      fail($sformatf("edge %0d: dac_code %0d, model %0d", t, dac_code, model.accumulator(t - 11) >> 8));
    end
  endfunction

  // the operand register holds the candidate in every cycle with a peak
  always @(negedge clk) begin
    if (rst_n && dut.u_pileup_resolver.peak) begin
      operand_checks++;
      if (dut.u_pileup_resolver.operand !== dut.u_pileup_resolver.early_residual[AMPLITUDE_BITS-1:0]) begin
        fail("operand differs from the early residual in a peak cycle");
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    hits = 0;
    writes = 0;
    operand_checks = 0;
    plan_samples();
    plan_thresholds();

    model = new(LIST);
    lead_tap = 10'(310 + $urandom_range(0, 40));
    model.taps[0] = lead_tap;
    for (int age = 1; age <= TAPS; age++) begin
      int tap;
      tap = (700 >> ((age - 1) / 2)) + $urandom_range(0, 30);
      template_taps[TAP_BITS*age-1 -: TAP_BITS] = TAP_BITS'(tap);
      model.taps[age] = tap;
    end
    model.hit_threshold = 12'hFFF;

    rst_n = 0;
    adc_sample = '0;
    hit_threshold = 12'hFFF;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    adc_sample = SAMPLE_BITS'(samples[0]);
    model.hit_threshold = threshold_after[THRESHOLD_LEAD - 1];
    model.step(samples[0]);

    // edge t captures sample t
    for (int t = 0; t < CYCLES; t++) begin
      @(posedge clk);
      #1;
      hit_threshold = AMPLITUDE_BITS'(threshold_after[t]);
      check_edge(t);
      adc_sample = SAMPLE_BITS'(samples[t + 1]);
      model.hit_threshold = threshold_after[t + THRESHOLD_LEAD];
      model.step(samples[t + 1]);
      if (model.hit) begin
        model_hit[model.hit_at] = 1;
        model_amplitude[model.hit_at] = model.amplitude;
        hits++;
      end
    end

    $display("threshold writes %0d, hits %0d, peak cycles checked %0d, mismatches %0d", writes, hits,
             operand_checks, errors);
    if (errors == 0 && hits > CYCLES / 20 && operand_checks > 0) begin
      $display("PASS threshold_write");
    end else begin
      $display("FAIL threshold_write");
    end
    $finish;
  end

endmodule
