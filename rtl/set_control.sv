module set_control
  import loss_processor_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 turn_start,
  input  logic [TURN_BITS-1:0] current_turn,
  input  logic [11:0]          frame_turns,
  output logic                 next_turn_set,

  input  logic                 frontier_valid,
  input  logic [SLOT_BITS-1:0] frontier_slot,
  input  logic [TURN_BITS-1:0] frontier_turn,
  input  logic [1:0]           set_busy,

  output logic                 drain_start,
  output logic                 drain_set,
  output logic [15:0]          drain_frame_number,
  output logic [15:0]          drain_turns,
  output logic                 drain_overrun,
  input  logic                 drain_done,

  output logic [15:0]          overrun_count,
  output logic [15:0]          frame_number,
  output logic                 frame_overrun
);

  logic                 acquire_set;
  logic [15:0]          acquire_turns;
  logic                 started_set;
  logic                 swap;
  logic                 frame_full;
  logic                 other_drained;
  logic                 drain_waiting;
  logic [TURN_BITS-1:0] drain_turn;
  logic [TURN_BITS-1:0] turn_difference;
  logic                 boundary_passed;
  logic                 drain_ready;
  logic                 header_clk;
  logic                 frame_clk;

  // the slot tagger latched next_turn_set, as seen before the turn_start edge, for the new turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_set <= 1'b0;
    end else begin
      started_set <= next_turn_set;
    end
  end

  assign swap = turn_start & (started_set != acquire_set);
  assign frame_full = acquire_turns > {4'd0, frame_turns};

  // frames, turns and overruns
  clock_gate u_frame_clock_gate (
    .clk         (clk),
    .enable      (turn_start),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_set <= 1'b0;
      acquire_turns <= '0;
      frame_overrun <= 1'b0;
      frame_number <= '0;
      overrun_count <= '0;
      drain_turn <= '0;
    end else if (swap) begin
      acquire_set <= started_set;
      acquire_turns <= 16'd1;
      frame_overrun <= 1'b0;
      frame_number <= frame_number + 16'd1;
      drain_turn <= current_turn;
    end else begin
      if (~&acquire_turns) begin
        acquire_turns <= acquire_turns + 16'd1;
      end
      if (frame_full) begin
        frame_overrun <= 1'b1;
        if (~&overrun_count) begin
          overrun_count <= overrun_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_turn_set <= 1'b0;
    end else begin
      next_turn_set <= (frame_full & other_drained) ? ~acquire_set : acquire_set;
    end
  end

  // header of the finished frame
  clock_gate u_header_clock_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    drain_frame_number <= frame_number;
    drain_turns <= acquire_turns;
    drain_overrun <= frame_overrun;
  end

  // drain start once every pad has passed slot 0 of the new frame's first turn
  // and no update of the finished set is queued or in a lane
  assign turn_difference = frontier_turn - drain_turn;
  assign boundary_passed = frontier_valid
                         & ((frontier_turn == drain_turn) ? (frontier_slot != '0)
                                                          : ~turn_difference[TURN_BITS-1]);
  assign drain_set = ~acquire_set;
  assign drain_ready = drain_waiting & boundary_passed & ~set_busy[drain_set];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_drained <= 1'b1;
      drain_waiting <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= drain_ready;
      if (swap) begin
        other_drained <= 1'b0;
        drain_waiting <= 1'b1;
      end else begin
        if (drain_ready) begin
          drain_waiting <= 1'b0;
        end
        if (drain_done) begin
          other_drained <= 1'b1;
        end
      end
    end
  end

endmodule
