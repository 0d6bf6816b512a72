module pileup_resolver
  import loss_processor_pkg::*;
#(
  parameter int TRACKED_PULSES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic signed [12:0]        shaped,
  input  logic [AMPLITUDE_BITS-1:0] hit_threshold,
  input  logic [TAPS*TAP_BITS-1:0]  template_taps,
  output logic signed [12:0]        residual,
  output logic                      hit_valid,
  output logic [AMPLITUDE_BITS-1:0] hit_amplitude
);

  logic [TRACKED_PULSES-1:0][AMPLITUDE_BITS-1:0] list_tails;
  logic [TRACKED_PULSES-1:0] oldest_entry;
  logic [AMPLITUDE_BITS-1:0] tail_1;
  logic [AMPLITUDE_BITS-1:0] tail_2;
  logic [AMPLITUDE_BITS-1:0] tail_3;
  logic [AMPLITUDE_BITS-1:0] list_oldest_tail;
  logic [13:0]               list_sum;
  logic signed [12:0]        replacement;
  logic signed [15:0]        list_difference;
  logic signed [15:0]        partial_difference;
  logic signed [15:0]        full_difference;
  logic signed [15:0]        partial_masked;
  logic signed [15:0]        partial_full;
  logic signed [12:0]        early_residual;
  logic signed [12:0]        early_residual_no_hit;
  logic signed [12:0]        early_residual_after_hit;
  logic signed [12:0]        early_residual_next;
  logic signed [12:0]        residual_after_hit;
  logic                      over_threshold_next;
  logic                      over_threshold;
  logic                      operand_load;
  logic                      operand_clk;
  logic [AMPLITUDE_BITS-1:0] operand;
  logic                      rising;
  logic                      rise;
  logic                      fall;
  logic                      rising_next;
  logic                      peak;
  logic                      amplitude_clk;

  function automatic logic signed [12:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd4095) begin
      return 13'sd4095;
    end else if (value < -16'sd4096) begin
      return -13'sd4096;
    end else begin
      return value[12:0];
    end
  endfunction

  // tails of list entries from age 4
  tracked_list #(
    .TRACKED_PULSES (TRACKED_PULSES)
  ) u_tracked_list (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .insert           (peak),
    .insert_amplitude (early_residual[AMPLITUDE_BITS-1:0]),
    .inserted         (hit_valid),
    .template_taps    (template_taps),
    .tails            (list_tails),
    .oldest           (oldest_entry)
  );

  // operand of the speculative tails
  // A peak needs a residual over the threshold and no peak in the cycle before,
  // so the operand loads only such a residual and holds otherwise. It has no
  // reset because a product is used only after a peak.
  clock_gate u_operand_clock_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= early_residual_next[AMPLITUDE_BITS-1:0];
  end

  // speculative tails of the candidate at ages 1 to 3
  // The low 12 bits of the early residual serve as the amplitude without a
  // clamp, because only a candidate above the threshold becomes a hit. The
  // products are used only in the cycle after a peak, so they share the
  // amplitude clock.
  tail_multiplier u_tail_1 (
    .clk       (amplitude_clk),
    .rst_n     (rst_n),
    .amplitude (operand),
    .tap       (template_taps[TAP_BITS*1-1 -: TAP_BITS]),
    .tail      (tail_1)
  );

  tail_multiplier u_tail_2 (
    .clk       (amplitude_clk),
    .rst_n     (rst_n),
    .amplitude (operand),
    .tap       (template_taps[TAP_BITS*2-1 -: TAP_BITS]),
    .tail      (tail_2)
  );

  tail_multiplier u_tail_3 (
    .clk       (amplitude_clk),
    .rst_n     (rst_n),
    .amplitude (operand),
    .tap       (template_taps[TAP_BITS*3-1 -: TAP_BITS]),
    .tail      (tail_3)
  );

  // partial residual
  // Every list entry counts unless the hit three samples back is real, which
  // then takes the place of the oldest entry through its age-3 tail.
  always_comb begin
    list_sum = '0;
    list_oldest_tail = '0;
    for (int i = 0; i < TRACKED_PULSES; i++) begin
      list_sum = list_sum + 14'(list_tails[i]);
      if (oldest_entry[i]) begin
        list_oldest_tail = list_tails[i];
      end
    end
  end

  assign replacement = hit_valid ? $signed({1'b0, list_oldest_tail}) - $signed({1'b0, tail_3}) : '0;
  assign list_difference = 16'(shaped) - $signed({2'b00, list_sum});
  assign partial_difference = list_difference + $signed({4'b0000, list_oldest_tail});
  assign full_difference = list_difference + 16'(replacement);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_masked <= '0;
      partial_full <= '0;
    end else begin
      partial_masked <= partial_difference;
      partial_full <= full_difference;
    end
  end

  // decision
  // Both outcomes of the previous decision are prepared and the registered
  // hit only selects. A hit two samples back also evicts the oldest entry.
  assign early_residual_no_hit = saturate(partial_full);
  assign early_residual_after_hit = saturate(partial_masked - $signed({4'b0000, tail_2}));
  assign early_residual_next = hit_valid ? early_residual_after_hit : early_residual_no_hit;
  assign residual_after_hit = saturate(16'(early_residual) - $signed({4'b0000, tail_1}));

  // threshold test, one cycle ahead
  // This is the only comparison with the threshold. It enables the operand and,
  // registered, qualifies the peak, so a threshold write never leaves a peak
  // without its operand.
  assign over_threshold_next = early_residual_next > $signed({1'b0, hit_threshold});
  assign operand_load = !peak && over_threshold_next;

  assign rise = early_residual > residual;
  assign fall = early_residual < residual;
  assign rising_next = rise || (rising && !fall);
  assign peak = !hit_valid && rising_next && over_threshold && early_residual_no_hit < early_residual;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_residual <= '0;
      over_threshold <= 1'b0;
      residual <= '0;
      rising <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      early_residual <= early_residual_next;
      over_threshold <= over_threshold_next;
      residual <= hit_valid ? residual_after_hit : early_residual;
      rising <= !hit_valid && rising_next;
      hit_valid <= peak;
    end
  end

  // amplitude, held from one hit to the next
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (peak),
    .test_enable (test_enable),
    .gated_clk   (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_amplitude <= '0;
    end else begin
      hit_amplitude <= early_residual[AMPLITUDE_BITS-1:0];
    end
  end

endmodule
