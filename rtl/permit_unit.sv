module permit_unit
  import loss_processor_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic [PADS-1:0]           tag_valid,
  input  logic [PADS*TURN_BITS-1:0] tag_turn,
  input  logic [PADS-1:0]           tag_gap,
  input  logic [PADS-1:0]           tag_inj,
  input  logic [PADS-1:0]           position_valid,
  input  logic [PADS*TURN_BITS-1:0] position_turn,
  input  logic [LIMIT_BITS-1:0]     gap_limit_turn,
  input  logic [LIMIT_BITS-1:0]     gap_limit_window,
  input  logic [LIMIT_BITS-1:0]     inj_limit_turn,
  input  logic [LIMIT_BITS-1:0]     inj_limit_window,
  input  logic [PADS-1:0]           pad_mask,
  input  logic                      rearm,
  output logic                      armed,
  output logic                      beam_permit,
  output logic                      injection_inhibit
);

  // sums are indexed {kind, scope, parity}: kind 0 gap, 1 injection, scope 0 turn, 1 window
  localparam int SUMS = 8;

  logic [PADS-1:0]       gap_hit;
  logic [PADS-1:0]       inj_hit;
  logic [PADS-1:0]       turn_parity;
  logic [PADS-1:0]       window_parity;
  logic [TURN_BITS-1:0]  open_turn;
  logic                  turn_passed;
  logic [1:0]            clear_turn;
  logic [1:0]            clear_window;
  logic                  turn_clk;
  logic                  sum_enable;
  logic                  sum_clk;

  logic [LIMIT_BITS-1:0] sum [SUMS];
  logic [SUMS-1:0]       over_limit;
  logic                  gap_exceeded;
  logic                  inj_exceeded;
  logic                  gap_tripped;
  logic                  inj_tripped;

  // oldest open turn, closed once every valid pad position has a later turn
  always_comb begin
    turn_passed = |position_valid;
    for (int pad = 0; pad < PADS; pad++) begin
      if (position_valid[pad] && (position_turn[TURN_BITS*pad +: TURN_BITS] == open_turn)) begin
        turn_passed = 1'b0;
      end
    end
  end

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_hit <= '0;
      inj_hit <= '0;
      turn_parity <= '0;
      window_parity <= '0;
      clear_turn <= '0;
      clear_window <= '0;
    end else begin
      for (int pad = 0; pad < PADS; pad++) begin
        gap_hit[pad] <= tag_valid[pad] && tag_gap[pad] && !pad_mask[pad];
        inj_hit[pad] <= tag_valid[pad] && tag_inj[pad] && !pad_mask[pad];
        turn_parity[pad] <= tag_turn[TURN_BITS*pad];
        window_parity[pad] <= tag_turn[TURN_BITS*pad + 8];
      end
      for (int parity = 0; parity < 2; parity++) begin
        clear_turn[parity] <= turn_passed && (open_turn[0] == 1'(parity));
        clear_window[parity] <= turn_passed && (open_turn[7:0] == 8'hFF) && (open_turn[8] == 1'(parity));
      end
    end
  end

  // open turn
  clock_gate u_turn_clock_gate (
    .clk         (clk),
    .enable      (turn_passed),
    .test_enable (test_enable),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_turn <= '0;
    end else begin
      open_turn <= open_turn + 1'b1;
    end
  end

  // sum update, clocked on a counted hit or a clear
  assign sum_enable = (|gap_hit) || (|inj_hit) || (|clear_turn) || (|clear_window);

  clock_gate u_sum_clock_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  for (genvar index = 0; index < SUMS; index++) begin : g_sum
    localparam bit KIND = (index / 4) % 2 == 1;
    localparam bit SCOPE = (index / 2) % 2 == 1;
    localparam bit PARITY = index % 2 == 1;

    logic [PADS-1:0]       hits;
    logic [2:0]            count;
    logic                  clear;
    logic [3:0]            low;
    logic [LIMIT_BITS-4:0] upper;
    logic [LIMIT_BITS-4:0] upper_next;
    logic [LIMIT_BITS-1:0] total;

    always_comb begin
      count = '0;
      for (int pad = 0; pad < PADS; pad++) begin
        hits[pad] = KIND ? inj_hit[pad] : gap_hit[pad];
        if (SCOPE) begin
          hits[pad] = hits[pad] && (window_parity[pad] == PARITY);
        end else begin
          hits[pad] = hits[pad] && (turn_parity[pad] == PARITY);
        end
        count = count + 3'(hits[pad]);
      end
      clear = SCOPE ? clear_window[PARITY] : clear_turn[PARITY];

      // carry select on the upper bits keeps the late count off the long carry chain
      low = {1'b0, sum[index][2:0]} + {1'b0, count};
      upper = sum[index][LIMIT_BITS-1:3];
      upper_next = upper + 1'b1;
      if (!low[3]) begin
        total = {upper, low[2:0]};
      end else if (&upper) begin
        total = '1;
      end else begin
        total = {upper_next, low[2:0]};
      end
    end

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum[index] <= '0;
      end else if (clear) begin
        sum[index] <= LIMIT_BITS'(count);
      end else begin
        sum[index] <= total;
      end
    end
  end

  // threshold compare
  always_comb begin
    over_limit[0] = sum[0] > gap_limit_turn;
    over_limit[1] = sum[1] > gap_limit_turn;
    over_limit[2] = sum[2] > gap_limit_window;
    over_limit[3] = sum[3] > gap_limit_window;
    over_limit[4] = sum[4] > inj_limit_turn;
    over_limit[5] = sum[5] > inj_limit_turn;
    over_limit[6] = sum[6] > inj_limit_window;
    over_limit[7] = sum[7] > inj_limit_window;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_exceeded <= 1'b0;
      inj_exceeded <= 1'b0;
    end else begin
      gap_exceeded <= |over_limit[3:0];
      inj_exceeded <= |over_limit[7:4];
    end
  end

  // permit latch, an exceedance in the re-arm cycle wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      gap_tripped <= 1'b0;
      inj_tripped <= 1'b0;
    end else begin
      armed <= armed || rearm;
      gap_tripped <= gap_exceeded || (gap_tripped && !rearm);
      inj_tripped <= inj_exceeded || (inj_tripped && !rearm);
    end
  end

  // output registers at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_permit <= 1'b0;
      injection_inhibit <= 1'b1;
    end else begin
      beam_permit <= armed && !gap_tripped;
      injection_inhibit <= !armed || inj_tripped;
    end
  end

endmodule
