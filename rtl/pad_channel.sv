module pad_channel
  import loss_processor_pkg::*;
#(
  parameter int TRACKED_PULSES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic [SAMPLE_BITS-1:0]    adc_sample,
  input  logic [AMPLITUDE_BITS-1:0] hit_threshold,
  input  logic [TAPS*TAP_BITS-1:0]  template_taps,
  input  logic [TAP_BITS-1:0]       lead_tap,
  output logic [7:0]                dac_code,
  output logic [15:0]               baseline,
  output logic                      hit_valid,
  output logic [AMPLITUDE_BITS-1:0] hit_amplitude
);

  logic [SAMPLE_BITS-1:0] sample;
  logic signed [10:0]     corrected;
  logic signed [12:0]     shaped;
  logic signed [12:0]     residual;

  // input and dac registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      dac_code <= '0;
    end else begin
      sample <= adc_sample;
      dac_code <= baseline[15:8];
    end
  end

  baseline_restorer u_baseline_restorer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .sample        (sample),
    .residual      (residual),
    .hit           (hit_valid),
    .hit_amplitude (hit_amplitude),
    .lead_tap      (lead_tap),
    .corrected     (corrected),
    .baseline      (baseline)
  );

  shaping_filter u_shaping_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .corrected (corrected),
    .shaped    (shaped)
  );

  pileup_resolver #(
    .TRACKED_PULSES (TRACKED_PULSES)
  ) u_pileup_resolver (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .shaped        (shaped),
    .hit_threshold (hit_threshold),
    .template_taps (template_taps),
    .residual      (residual),
    .hit_valid     (hit_valid),
    .hit_amplitude (hit_amplitude)
  );

endmodule
