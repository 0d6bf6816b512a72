module slot_tagger
  import loss_processor_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           enable,
  input  logic                           turn_marker,
  input  logic                           injection_flag,
  input  logic [PADS*4-1:0]              sample_offset,
  input  logic [SLOT_BITS-1:0]           gap_first,
  input  logic [SLOT_BITS-1:0]           gap_last,
  input  logic [3*AMPLITUDE_BITS-1:0]    class_threshold,
  input  logic                           next_turn_set,
  input  logic [PADS-1:0]                hit_valid,
  input  logic [PADS*AMPLITUDE_BITS-1:0] hit_amplitude,
  output logic [PADS-1:0]                tag_valid,
  output logic [PADS*SLOT_BITS-1:0]      tag_slot,
  output logic [PADS*TURN_BITS-1:0]      tag_turn,
  output logic [PADS-1:0]                tag_set,
  output logic [PADS*CLASS_BITS-1:0]     tag_class,
  output logic [PADS-1:0]                tag_gap,
  output logic [PADS-1:0]                tag_inj,
  output logic [PADS-1:0]                position_valid,
  output logic [PADS*SLOT_BITS-1:0]      position_slot,
  output logic [PADS*TURN_BITS-1:0]      position_turn,
  output logic                           turn_start,
  output logic [TURN_BITS-1:0]           current_turn,
  output logic                           counter_valid,
  output logic [15:0]                    marker_errors
);

  // the tag stage of a pad at offset k reads the line at TAP_BASE + k
  localparam int TAP_BASE = 5;
  localparam int OFFSETS = 16;
  localparam int LINE_DEPTH = TAP_BASE + OFFSETS;

  logic                  marker_sample;
  logic                  injection_sample;
  logic [1:0]            phase;
  logic [SLOT_BITS-1:0]  slot;

  logic                  turn_end;
  logic                  restart;
  logic                  misplaced;
  logic                  start;
  logic [1:0]            next_phase;
  logic [SLOT_BITS-1:0]  next_slot;
  logic [TURN_BITS-1:0]  next_turn;
  logic                  slot_injection;
  logic                  sample_set;
  logic                  turn_clk;
  logic                  error_clk;

  logic [LINE_DEPTH-1:0] line_restart;
  logic [LINE_DEPTH-1:0] line_injection;
  logic [LINE_DEPTH-1:0] line_set;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_sample <= 1'b0;
      injection_sample <= 1'b0;
    end else begin
      marker_sample <= turn_marker;
      injection_sample <= injection_flag;
    end
  end

  // global slot, phase and turn counter
  always_comb begin
    turn_end = (slot == '1) && (phase == 2'd2);
    restart = marker_sample && (counter_valid || enable);
    misplaced = marker_sample && counter_valid && !turn_end;
    start = restart || (counter_valid && turn_end);

    next_phase = phase;
    next_slot = slot;
    if (restart) begin
      next_phase = 2'd0;
      next_slot = '0;
    end else if (counter_valid) begin
      if (phase == 2'd2) begin
        next_phase = 2'd0;
        next_slot = slot + 1'b1;
      end else begin
        next_phase = phase + 1'b1;
      end
    end

    next_turn = current_turn;
    if (restart && !counter_valid) begin
      next_turn = '0;
    end else if (start) begin
      next_turn = current_turn + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_valid <= 1'b0;
      phase <= '0;
      slot <= '0;
      turn_start <= 1'b0;
    end else begin
      counter_valid <= counter_valid || restart;
      phase <= next_phase;
      slot <= next_slot;
      turn_start <= start;
    end
  end

  // turn number
  clock_gate u_turn_clock_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_turn <= '0;
    end else begin
      current_turn <= next_turn;
    end
  end

  // misplaced markers
  clock_gate u_error_clock_gate (
    .clk         (clk),
    .enable      (misplaced),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_errors <= '0;
    end else if (marker_errors != 16'hFFFF) begin
      marker_errors <= marker_errors + 1'b1;
    end
  end

  // injection bit of the slot and set of the turn
  always_comb begin
    slot_injection = injection_sample || ((next_phase != 2'd0) && line_injection[0]);
    sample_set = start ? next_turn_set : line_set[0];
  end

  // sample line for the tag stages
  // the injection bit is also written back into the earlier samples of its slot, and from entry 2 on
  // every entry holds the OR over its whole slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_restart <= '0;
      line_injection <= '0;
      line_set <= '0;
    end else begin
      line_restart <= {line_restart[LINE_DEPTH-2:0], restart};
      line_set <= {line_set[LINE_DEPTH-2:0], sample_set};
      line_injection <= {line_injection[LINE_DEPTH-2:0], slot_injection};
      if (next_phase != 2'd0) begin
        line_injection[1] <= slot_injection;
      end
      if (next_phase == 2'd2) begin
        line_injection[2] <= slot_injection;
      end
    end
  end

  // tag stages
  for (genvar pad = 0; pad < PADS; pad++) begin : g_tag
    tag_stage #(
      .OFFSETS (OFFSETS)
    ) u_tag_stage (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .sample_offset   (sample_offset[4*pad +: 4]),
      .line_restart    (line_restart[LINE_DEPTH-1:TAP_BASE]),
      .line_injection  (line_injection[LINE_DEPTH-1:TAP_BASE]),
      .line_set        (line_set[LINE_DEPTH-1:TAP_BASE]),
      .gap_first       (gap_first),
      .gap_last        (gap_last),
      .class_threshold (class_threshold),
      .hit_valid       (hit_valid[pad]),
      .hit_amplitude   (hit_amplitude[AMPLITUDE_BITS*pad +: AMPLITUDE_BITS]),
      .tag_valid       (tag_valid[pad]),
      .tag_set         (tag_set[pad]),
      .tag_class       (tag_class[CLASS_BITS*pad +: CLASS_BITS]),
      .tag_gap         (tag_gap[pad]),
      .tag_inj         (tag_inj[pad]),
      .position_valid  (position_valid[pad]),
      .position_slot   (position_slot[SLOT_BITS*pad +: SLOT_BITS]),
      .position_turn   (position_turn[TURN_BITS*pad +: TURN_BITS])
    );
  end

  // a tag carries the position of the sample it was decided for
  assign tag_slot = position_slot;
  assign tag_turn = position_turn;

endmodule
