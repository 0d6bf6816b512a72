module tag_stage
  import loss_processor_pkg::*;
#(
  parameter int OFFSETS = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic [3:0]                  sample_offset,
  input  logic [OFFSETS-1:0]          line_restart,
  input  logic [OFFSETS-1:0]          line_injection,
  input  logic [OFFSETS-1:0]          line_set,
  input  logic [SLOT_BITS-1:0]        gap_first,
  input  logic [SLOT_BITS-1:0]        gap_last,
  input  logic [3*AMPLITUDE_BITS-1:0] class_threshold,
  input  logic                        hit_valid,
  input  logic [AMPLITUDE_BITS-1:0]   hit_amplitude,
  output logic                        tag_valid,
  output logic                        tag_set,
  output logic [CLASS_BITS-1:0]       tag_class,
  output logic                        tag_gap,
  output logic                        tag_inj,
  output logic                        position_valid,
  output logic [SLOT_BITS-1:0]        position_slot,
  output logic [TURN_BITS-1:0]        position_turn
);

  logic                  restart;
  logic [1:0]            phase;
  logic                  next_valid;
  logic [1:0]            next_phase;
  logic [SLOT_BITS-1:0]  next_slot;
  logic [TURN_BITS-1:0]  next_turn;
  logic [CLASS_BITS-1:0] amplitude_class;
  logic                  gap;
  logic                  turn_enable;
  logic                  turn_clk;

  assign restart = line_restart[sample_offset];

  // delayed copy of the slot counter
  always_comb begin
    next_valid = position_valid || restart;
    next_phase = phase;
    next_slot = position_slot;
    next_turn = position_turn;
    if (restart) begin
      next_phase = 2'd0;
      next_slot = '0;
      next_turn = position_valid ? position_turn + 1'b1 : '0;
    end else if (position_valid) begin
      if (phase == 2'd2) begin
        next_phase = 2'd0;
        next_slot = position_slot + 1'b1;
        if (position_slot == '1) begin
          next_turn = position_turn + 1'b1;
        end
      end else begin
        next_phase = phase + 1'b1;
      end
    end
  end

  // class and gap
  always_comb begin
    amplitude_class = '0;
    for (int level = 0; level < 3; level++) begin
      if (hit_amplitude >= class_threshold[AMPLITUDE_BITS*level +: AMPLITUDE_BITS]) begin
        amplitude_class = amplitude_class + 1'b1;
      end
    end
    gap = (next_slot >= gap_first) && (next_slot <= gap_last);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      phase <= '0;
      position_slot <= '0;
      tag_valid <= 1'b0;
      tag_set <= 1'b0;
      tag_class <= '0;
      tag_gap <= 1'b0;
      tag_inj <= 1'b0;
    end else begin
      position_valid <= next_valid;
      phase <= next_phase;
      position_slot <= next_slot;
      tag_valid <= hit_valid && next_valid;
      tag_set <= line_set[sample_offset];
      tag_class <= amplitude_class;
      tag_gap <= gap;
      tag_inj <= line_injection[sample_offset];
    end
  end

  // turn position
  assign turn_enable = restart || (position_valid && (phase == 2'd2) && (position_slot == '1));

  clock_gate u_turn_clock_gate (
    .clk         (clk),
    .enable      (turn_enable),
    .test_enable (test_enable),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_turn <= '0;
    end else begin
      position_turn <= next_turn;
    end
  end

endmodule
