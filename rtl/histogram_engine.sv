module histogram_engine
  import loss_processor_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        test_enable,

  input  logic [PADS-1:0]             tag_valid,
  input  logic [PADS*SLOT_BITS-1:0]   tag_slot,
  input  logic [PADS*TURN_BITS-1:0]   tag_turn,
  input  logic [PADS-1:0]             tag_set,
  input  logic [PADS*CLASS_BITS-1:0]  tag_class,
  input  logic [PADS-1:0]             position_valid,
  input  logic [PADS*SLOT_BITS-1:0]   position_slot,
  input  logic [PADS*TURN_BITS-1:0]   position_turn,
  input  logic                        turn_start,
  input  logic [TURN_BITS-1:0]        current_turn,
  input  logic [11:0]                 frame_turns,

  output logic                        next_turn_set,
  output logic                        memories_ready,
  output logic [15:0]                 queue_overflows,
  output logic [15:0]                 overrun_count,
  output logic [15:0]                 frame_number,
  output logic                        frame_overrun,

  output logic [RECORD_BITS-1:0]      readout_data,
  output logic                        readout_valid,
  input  logic                        readout_ready
);

  localparam int BANKS = 4;

  // queue heads
  logic [PADS-1:0]                               head_valid;
  logic [PADS*SLOT_BITS-1:0]                     head_slot;
  logic [PADS*TURN_BITS-1:0]                     head_turn;
  logic [PADS-1:0]                               head_set;
  logic [PADS*CLASS_BITS-1:0]                    head_class;
  logic [PADS-1:0]                               pop;
  logic [PADS-1:0]                               overflow;
  logic [2:0]                                    overflow_hits;
  logic [16:0]                                   overflow_total;
  logic                                          overflow_clk;

  // merger output, stage R
  logic                                          frontier_valid;
  logic [SLOT_BITS-1:0]                          frontier_slot;
  logic [TURN_BITS-1:0]                          frontier_turn;
  logic                                          update_valid;
  logic                                          update_hold;
  logic [SLOT_BITS-1:0]                          update_slot;
  logic                                          update_set;
  logic [2:0]                                    update_hits;
  logic [4*3-1:0]                                update_class_hits;

  // lanes and macros, indexed by bank then set
  logic [BANKS-1:0]                              request_valid;
  logic [BANKS-1:0]                              request_hold;
  logic [BANKS-1:0][1:0]                         lane_busy;
  logic [1:0]                                    lanes_busy;
  logic [BANKS-1:0][1:0]                         maintenance_enable;
  logic [BANKS-1:0]                              maintenance_write;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]          maintenance_address;
  logic [BANKS-1:0][1:0]                         memory_enable;
  logic [BANKS-1:0][1:0]                         memory_write;
  logic [BANKS-1:0][1:0][BANK_ADDR_BITS-1:0]     memory_address;
  logic [BANKS-1:0][1:0][RECORD_BITS-1:0]        memory_wdata;
  logic [BANKS-1:0][1:0][RECORD_BITS-1:0]        memory_rdata;
  logic [BANKS-1:0][1:0][RECORD_BITS-1:0]        read_data;

  // sets, drain and output
  logic [1:0]                                    set_busy;
  logic                                          drain_start;
  logic                                          drain_set;
  logic [15:0]                                   drain_frame_number;
  logic [15:0]                                   drain_turns;
  logic                                          drain_overrun;
  logic                                          drain_done;
  logic                                          drain_valid;
  logic [RECORD_BITS-1:0]                        drain_data;
  logic                                          drain_ready;

  // hit queues
  for (genvar pad = 0; pad < PADS; pad++) begin : g_queue
    hit_queue u_hit_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .push        (tag_valid[pad]),
      .push_slot   (tag_slot[SLOT_BITS*pad +: SLOT_BITS]),
      .push_turn   (tag_turn[TURN_BITS*pad +: TURN_BITS]),
      .push_set    (tag_set[pad]),
      .push_class  (tag_class[CLASS_BITS*pad +: CLASS_BITS]),
      .pop         (pop[pad]),
      .head_valid  (head_valid[pad]),
      .head_slot   (head_slot[SLOT_BITS*pad +: SLOT_BITS]),
      .head_turn   (head_turn[TURN_BITS*pad +: TURN_BITS]),
      .head_set    (head_set[pad]),
      .head_class  (head_class[CLASS_BITS*pad +: CLASS_BITS]),
      .overflow    (overflow[pad])
    );
  end

  // lost hits, all pads
  always_comb begin
    overflow_hits = '0;
    for (int pad = 0; pad < PADS; pad++) begin
      overflow_hits = overflow_hits + 3'(overflow[pad]);
    end
  end

  assign overflow_total = {1'b0, queue_overflows} + 17'(overflow_hits);

  clock_gate u_overflow_clock_gate (
    .clk         (clk),
    .enable      (|overflow),
    .test_enable (test_enable),
    .gated_clk   (overflow_clk)
  );

  always_ff @(posedge overflow_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_overflows <= '0;
    end else begin
      queue_overflows <= overflow_total[16] ? 16'hFFFF : overflow_total[15:0];
    end
  end

  hit_merger u_hit_merger (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .head_valid        (head_valid),
    .head_slot         (head_slot),
    .head_turn         (head_turn),
    .head_set          (head_set),
    .head_class        (head_class),
    .pop               (pop),
    .position_valid    (position_valid),
    .position_slot     (position_slot),
    .position_turn     (position_turn),
    .frontier_valid    (frontier_valid),
    .frontier_slot     (frontier_slot),
    .frontier_turn     (frontier_turn),
    .update_hold       (update_hold),
    .update_valid      (update_valid),
    .update_slot       (update_slot),
    .update_set        (update_set),
    .update_hits       (update_hits),
    .update_class_hits (update_class_hits)
  );

  // bank lanes, lane b serves bank b of both sets
  assign update_hold = |request_hold;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lane
    assign request_valid[bank] = update_valid && update_slot[1:0] == 2'(bank);

    bank_lane u_bank_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_enable         (test_enable),
      .request_valid       (request_valid[bank]),
      .request_address     (update_slot[SLOT_BITS-1:2]),
      .request_set         (update_set),
      .request_hits        (update_hits),
      .request_class_hits  (update_class_hits),
      .request_hold        (request_hold[bank]),
      .maintenance_enable  (maintenance_enable[bank]),
      .maintenance_write   (maintenance_write[bank]),
      .maintenance_address (maintenance_address[bank]),
      .memory_enable       (memory_enable[bank]),
      .memory_write        (memory_write[bank]),
      .memory_address      (memory_address[bank]),
      .memory_wdata        (memory_wdata[bank]),
      .memory_rdata        (memory_rdata[bank]),
      .read_data           (read_data[bank]),
      .set_busy            (lane_busy[bank])
    );
  end

  // set A
  bank_sram bank_a0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable[0][0]),
    .write     (memory_write[0][0]),
    .addr      (memory_address[0][0]),
    .wdata     (memory_wdata[0][0]),
    .rdata     (memory_rdata[0][0])
  );

  bank_sram bank_a1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable[1][0]),
    .write     (memory_write[1][0]),
    .addr      (memory_address[1][0]),
    .wdata     (memory_wdata[1][0]),
    .rdata     (memory_rdata[1][0])
  );

  bank_sram bank_a2 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable[2][0]),
    .write     (memory_write[2][0]),
    .addr      (memory_address[2][0]),
    .wdata     (memory_wdata[2][0]),
    .rdata     (memory_rdata[2][0])
  );

  bank_sram bank_a3 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable[3][0]),
    .write     (memory_write[3][0]),
    .addr      (memory_address[3][0]),
    .wdata     (memory_wdata[3][0]),
    .rdata     (memory_rdata[3][0])
  );

  // set B
  bank_sram bank_b0 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable[0][1]),
    .write     (memory_write[0][1]),
    .addr      (memory_address[0][1]),
    .wdata     (memory_wdata[0][1]),
    .rdata     (memory_rdata[0][1])
  );

  bank_sram bank_b1 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable[1][1]),
    .write     (memory_write[1][1]),
    .addr      (memory_address[1][1]),
    .wdata     (memory_wdata[1][1]),
    .rdata     (memory_rdata[1][1])
  );

  bank_sram bank_b2 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable[2][1]),
    .write     (memory_write[2][1]),
    .addr      (memory_address[2][1]),
    .wdata     (memory_wdata[2][1]),
    .rdata     (memory_rdata[2][1])
  );

  bank_sram bank_b3 (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (memory_enable[3][1]),
    .write     (memory_write[3][1]),
    .addr      (memory_address[3][1]),
    .wdata     (memory_wdata[3][1]),
    .rdata     (memory_rdata[3][1])
  );

  // updates of each set still queued or in a lane
  // the lanes are ORed outside the loop, since Icarus cannot index a packed
  // array of vectors by a loop variable
  assign lanes_busy = lane_busy[0] | lane_busy[1] | lane_busy[2] | lane_busy[3];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      set_busy[index] = update_valid && update_set == 1'(index);
      for (int pad = 0; pad < PADS; pad++) begin
        set_busy[index] = set_busy[index] | (head_valid[pad] && head_set[pad] == 1'(index));
      end
      set_busy[index] = set_busy[index] | lanes_busy[index];
    end
  end

  set_control u_set_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .turn_start         (turn_start),
    .current_turn       (current_turn),
    .frame_turns        (frame_turns),
    .next_turn_set      (next_turn_set),
    .frontier_valid     (frontier_valid),
    .frontier_slot      (frontier_slot),
    .frontier_turn      (frontier_turn),
    .set_busy           (set_busy),
    .drain_start        (drain_start),
    .drain_set          (drain_set),
    .drain_frame_number (drain_frame_number),
    .drain_turns        (drain_turns),
    .drain_overrun      (drain_overrun),
    .drain_done         (drain_done),
    .overrun_count      (overrun_count),
    .frame_number       (frame_number),
    .frame_overrun      (frame_overrun)
  );

  frame_drain u_frame_drain (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (drain_start),
    .drain_set           (drain_set),
    .frame_number        (drain_frame_number),
    .frame_turns         (drain_turns),
    .frame_overrun       (drain_overrun),
    .done                (drain_done),
    .memories_ready      (memories_ready),
    .maintenance_enable  (maintenance_enable),
    .maintenance_write   (maintenance_write),
    .maintenance_address (maintenance_address),
    .read_data           (read_data),
    .out_valid           (drain_valid),
    .out_data            (drain_data),
    .out_ready           (drain_ready)
  );

  readout_stage u_readout_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (drain_valid),
    .in_data       (drain_data),
    .in_ready      (drain_ready),
    .readout_data  (readout_data),
    .readout_valid (readout_valid),
    .readout_ready (readout_ready)
  );

endmodule
