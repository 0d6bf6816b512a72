module baseline_restorer
  import loss_processor_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic [SAMPLE_BITS-1:0]    sample,
  input  logic signed [12:0]        residual,
  input  logic                      hit,
  input  logic [AMPLITUDE_BITS-1:0] hit_amplitude,
  input  logic [TAP_BITS-1:0]       lead_tap,
  output logic signed [10:0]        corrected,
  output logic [15:0]               baseline
);

  logic                      hit_previous;
  logic                      lead_clk;
  logic                      skip;
  logic                      skip_delayed;
  logic signed [12:0]        residual_delayed;
  logic signed [12:0]        residual_aligned;
  logic [AMPLITUDE_BITS-1:0] lead;
  logic [AMPLITUDE_BITS-1:0] lead_applied;
  logic signed [13:0]        error;
  logic signed [6:0]         step;
  logic signed [6:0]         step_next;
  logic signed [17:0]        sum;

  // baseline subtract
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= '0;
    end else begin
      corrected <= $signed({1'b0, sample}) - $signed({1'b0, baseline[15:6]});
    end
  end

  // skip flag and residual delay
  // The residual waits two edges to meet the lead product of the next sample,
  // and with the step register this sets the ten-sample learning delay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_previous <= 1'b0;
      skip <= 1'b0;
      skip_delayed <= 1'b0;
      residual_delayed <= '0;
      residual_aligned <= '0;
    end else begin
      hit_previous <= hit;
      skip <= hit || hit_previous;
      skip_delayed <= skip;
      residual_delayed <= residual;
      residual_aligned <= residual_delayed;
    end
  end

  // lead product of the next sample, loaded after a hit
  clock_gate u_lead_clock_gate (
    .clk         (clk),
    .enable      (hit),
    .test_enable (test_enable),
    .gated_clk   (lead_clk)
  );

  tail_multiplier u_lead_multiplier (
    .clk       (lead_clk),
    .rst_n     (rst_n),
    .amplitude (hit_amplitude),
    .tap       (lead_tap),
    .tail      (lead)
  );

  // learning step
  // The product holds between hits and is fresh in the one cycle that
  // hit_previous selects it.
  assign lead_applied = hit_previous ? lead : '0;
  assign error = 14'(residual_aligned) - $signed({2'b00, lead_applied});

  always_comb begin
    if (skip_delayed) begin
      step_next = '0;
    end else if (error > 14'sd63) begin
      step_next = 7'sd63;
    end else if (error < -14'sd63) begin
      step_next = -7'sd63;
    end else begin
      step_next = error[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= step_next;
    end
  end

  // saturating accumulator
  assign sum = $signed({2'b00, baseline}) + 18'(step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline <= '0;
    end else if (sum[17]) begin
      baseline <= '0;
    end else if (sum[16]) begin
      baseline <= '1;
    end else begin
      baseline <= sum[15:0];
    end
  end

endmodule
