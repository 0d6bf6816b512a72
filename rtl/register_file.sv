module register_file
  import loss_processor_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           access_req,
  input  logic                           access_write,
  input  logic [11:0]                    access_addr,
  input  logic [31:0]                    access_wdata,
  output logic                           access_ack,
  output logic [31:0]                    access_rdata,
  output logic [PADS*AMPLITUDE_BITS-1:0] hit_threshold,
  output logic [PADS*4-1:0]              sample_offset,
  output logic [PADS*TAPS*TAP_BITS-1:0]  template_taps,
  output logic [PADS*TAP_BITS-1:0]       lead_taps,
  output logic [SLOT_BITS-1:0]           gap_first,
  output logic [SLOT_BITS-1:0]           gap_last,
  output logic [3*AMPLITUDE_BITS-1:0]    class_threshold,
  output logic [11:0]                    frame_turns,
  output logic [LIMIT_BITS-1:0]          gap_limit_turn,
  output logic [LIMIT_BITS-1:0]          gap_limit_window,
  output logic [LIMIT_BITS-1:0]          inj_limit_turn,
  output logic [LIMIT_BITS-1:0]          inj_limit_window,
  output logic                           permit_rearm,
  output logic [PADS-1:0]                permit_pad_mask,
  input  logic [PADS-1:0]                hit_valid,
  input  logic [PADS*16-1:0]             baseline,
  input  logic                           memories_ready,
  input  logic                           counter_valid,
  input  logic                           beam_permit,
  input  logic                           injection_inhibit,
  input  logic                           permit_armed,
  input  logic                           frame_overrun,
  input  logic [15:0]                    marker_errors,
  input  logic [15:0]                    overrun_count,
  input  logic [15:0]                    frame_number,
  input  logic [15:0]                    queue_overflows
);

  localparam int OFFSETS = 32;
  localparam int GROUPS = PADS + 1;

  logic                decode_enable;
  logic                decode_clk;
  logic                read_clk;
  logic                access_pending;
  logic                access_strobe;
  logic                write_select;
  logic [GROUPS-1:0]   group_select;
  logic [OFFSETS-1:0]  offset_select;
  logic [OFFSETS-1:0]  group_write [GROUPS];

  logic [31:0]         hit_count [PADS];
  logic [31:0]         register_value [GROUPS][OFFSETS];
  logic [31:0]         group_value [GROUPS];
  logic [31:0]         read_value;

  // access sequence: decode, access, acknowledge
  assign decode_enable = access_req && !access_pending && !access_ack;
  assign access_strobe = access_pending && access_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      access_pending <= decode_enable;
      access_ack <= access_req && (access_ack || access_pending);
    end
  end

  // address decode, group 0 is the global block and group 1 + k the block of pad k
  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_enable),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      group_select <= '0;
      offset_select <= '0;
    end else begin
      write_select <= access_write;
      group_select[0] <= access_addr[11:5] == 7'd0;
      for (int pad = 0; pad < PADS; pad++) begin
        group_select[pad + 1] <= (access_addr[11:7] == REG_PAD_BASE[11:7]) && (access_addr[6:5] == 2'(pad));
      end
      offset_select <= OFFSETS'(1) << access_addr[4:0];
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_write[group] = {OFFSETS{access_strobe && write_select && group_select[group]}} & offset_select;
    end
  end

  // global configuration
  config_register #(
    .WIDTH       (12),
    .RESET_VALUE (12'h000)
  ) u_frame_turns (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (group_write[0][REG_FRAME_TURNS[4:0]]),
    .data        (access_wdata[11:0]),
    .value       (frame_turns)
  );

  config_register #(
    .WIDTH       (SLOT_BITS),
    .RESET_VALUE (SLOT_BITS'(1))
  ) u_gap_first (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (group_write[0][REG_GAP_FIRST[4:0]]),
    .data        (access_wdata[SLOT_BITS-1:0]),
    .value       (gap_first)
  );

  config_register #(
    .WIDTH       (SLOT_BITS),
    .RESET_VALUE (SLOT_BITS'(0))
  ) u_gap_last (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (group_write[0][REG_GAP_LAST[4:0]]),
    .data        (access_wdata[SLOT_BITS-1:0]),
    .value       (gap_last)
  );

  config_register #(
    .WIDTH       (AMPLITUDE_BITS),
    .RESET_VALUE (AMPLITUDE_BITS'('h040))
  ) u_class_threshold_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (group_write[0][REG_CLASS_THRESHOLD_1[4:0]]),
    .data        (access_wdata[AMPLITUDE_BITS-1:0]),
    .value       (class_threshold[0 +: AMPLITUDE_BITS])
  );

  config_register #(
    .WIDTH       (AMPLITUDE_BITS),
    .RESET_VALUE (AMPLITUDE_BITS'('h100))
  ) u_class_threshold_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (group_write[0][REG_CLASS_THRESHOLD_2[4:0]]),
    .data        (access_wdata[AMPLITUDE_BITS-1:0]),
    .value       (class_threshold[AMPLITUDE_BITS +: AMPLITUDE_BITS])
  );

  config_register #(
    .WIDTH       (AMPLITUDE_BITS),
    .RESET_VALUE (AMPLITUDE_BITS'('h400))
  ) u_class_threshold_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (group_write[0][REG_CLASS_THRESHOLD_3[4:0]]),
    .data        (access_wdata[AMPLITUDE_BITS-1:0]),
    .value       (class_threshold[2*AMPLITUDE_BITS +: AMPLITUDE_BITS])
  );

  config_register #(
    .WIDTH       (LIMIT_BITS),
    .RESET_VALUE ('1)
  ) u_gap_limit_turn (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (group_write[0][REG_GAP_LIMIT_TURN[4:0]]),
    .data        (access_wdata[LIMIT_BITS-1:0]),
    .value       (gap_limit_turn)
  );

  config_register #(
    .WIDTH       (LIMIT_BITS),
    .RESET_VALUE ('1)
  ) u_gap_limit_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (group_write[0][REG_GAP_LIMIT_WINDOW[4:0]]),
    .data        (access_wdata[LIMIT_BITS-1:0]),
    .value       (gap_limit_window)
  );

  config_register #(
    .WIDTH       (LIMIT_BITS),
    .RESET_VALUE ('1)
  ) u_inj_limit_turn (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (group_write[0][REG_INJ_LIMIT_TURN[4:0]]),
    .data        (access_wdata[LIMIT_BITS-1:0]),
    .value       (inj_limit_turn)
  );

  config_register #(
    .WIDTH       (LIMIT_BITS),
    .RESET_VALUE ('1)
  ) u_inj_limit_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (group_write[0][REG_INJ_LIMIT_WINDOW[4:0]]),
    .data        (access_wdata[LIMIT_BITS-1:0]),
    .value       (inj_limit_window)
  );

  // re-arm pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permit_rearm <= 1'b0;
    end else begin
      permit_rearm <= group_write[0][REG_PERMIT_ARM[4:0]] && access_wdata[0];
    end
  end

  // permit pad mask
  // A plain enabled register on the free-running clock, since the change that added it was made
  // in metal on spare flip-flops, which have no clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permit_pad_mask <= '0;
    end else if (group_write[0][REG_PERMIT_PAD_MASK[4:0]]) begin
      permit_pad_mask <= access_wdata[PADS-1:0];
    end
  end

  // pad configuration and hit counters
  for (genvar pad = 0; pad < PADS; pad++) begin : g_pad
    config_register #(
      .WIDTH       (AMPLITUDE_BITS),
      .RESET_VALUE ('1)
    ) u_hit_threshold (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .write       (group_write[pad + 1][PAD_HIT_THRESHOLD]),
      .data        (access_wdata[AMPLITUDE_BITS-1:0]),
      .value       (hit_threshold[AMPLITUDE_BITS*pad +: AMPLITUDE_BITS])
    );

    config_register #(
      .WIDTH       (4),
      .RESET_VALUE (4'd0)
    ) u_sample_offset (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .write       (group_write[pad + 1][PAD_SAMPLE_OFFSET] && !counter_valid),
      .data        (access_wdata[3:0]),
      .value       (sample_offset[4*pad +: 4])
    );

    config_register #(
      .WIDTH       (TAP_BITS),
      .RESET_VALUE ('0)
    ) u_lead_tap (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .write       (group_write[pad + 1][PAD_TEMPLATE_BASE]),
      .data        (access_wdata[TAP_BITS-1:0]),
      .value       (lead_taps[TAP_BITS*pad +: TAP_BITS])
    );

    for (genvar tap = 1; tap <= TAPS; tap++) begin : g_tap
      config_register #(
        .WIDTH       (TAP_BITS),
        .RESET_VALUE ('0)
      ) u_template (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (group_write[pad + 1][PAD_TEMPLATE_BASE + tap]),
        .data        (access_wdata[TAP_BITS-1:0]),
        .value       (template_taps[TAPS*TAP_BITS*pad + TAP_BITS*(tap-1) +: TAP_BITS])
      );
    end

    logic count_clk;
    logic [31:0] count;

    clock_gate u_count_clock_gate (
      .clk         (clk),
      .enable      (hit_valid[pad]),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign hit_count[pad] = count;
  end

  // readable registers
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        register_value[group][offset] = '0;
      end
    end

    register_value[0][REG_ID[4:0]] = ID_VALUE;
    register_value[0][REG_STATUS[4:0]] = 32'({frame_overrun, permit_armed, injection_inhibit, beam_permit, counter_valid, memories_ready});
    register_value[0][REG_FRAME_TURNS[4:0]] = 32'(frame_turns);
    register_value[0][REG_GAP_FIRST[4:0]] = 32'(gap_first);
    register_value[0][REG_GAP_LAST[4:0]] = 32'(gap_last);
    register_value[0][REG_CLASS_THRESHOLD_1[4:0]] = 32'(class_threshold[0 +: AMPLITUDE_BITS]);
    register_value[0][REG_CLASS_THRESHOLD_2[4:0]] = 32'(class_threshold[AMPLITUDE_BITS +: AMPLITUDE_BITS]);
    register_value[0][REG_CLASS_THRESHOLD_3[4:0]] = 32'(class_threshold[2*AMPLITUDE_BITS +: AMPLITUDE_BITS]);
    register_value[0][REG_GAP_LIMIT_TURN[4:0]] = 32'(gap_limit_turn);
    register_value[0][REG_GAP_LIMIT_WINDOW[4:0]] = 32'(gap_limit_window);
    register_value[0][REG_INJ_LIMIT_TURN[4:0]] = 32'(inj_limit_turn);
    register_value[0][REG_INJ_LIMIT_WINDOW[4:0]] = 32'(inj_limit_window);
    register_value[0][REG_PERMIT_PAD_MASK[4:0]] = 32'(permit_pad_mask);
    register_value[0][REG_MARKER_ERRORS[4:0]] = 32'(marker_errors);
    register_value[0][REG_OVERRUN_COUNT[4:0]] = 32'(overrun_count);
    register_value[0][REG_FRAME_NUMBER[4:0]] = 32'(frame_number);
    register_value[0][REG_QUEUE_OVERFLOWS[4:0]] = 32'(queue_overflows);

    for (int pad = 0; pad < PADS; pad++) begin
      register_value[pad + 1][PAD_HIT_THRESHOLD] = 32'(hit_threshold[AMPLITUDE_BITS*pad +: AMPLITUDE_BITS]);
      register_value[pad + 1][PAD_SAMPLE_OFFSET] = 32'(sample_offset[4*pad +: 4]);
      register_value[pad + 1][PAD_BASELINE] = 32'(baseline[16*pad +: 16]);
      register_value[pad + 1][PAD_HIT_COUNT] = hit_count[pad];
      register_value[pad + 1][PAD_TEMPLATE_BASE] = 32'(lead_taps[TAP_BITS*pad +: TAP_BITS]);
      for (int tap = 1; tap <= TAPS; tap++) begin
        register_value[pad + 1][int'(PAD_TEMPLATE_BASE) + tap] = 32'(template_taps[TAPS*TAP_BITS*pad + TAP_BITS*(tap-1) +: TAP_BITS]);
      end
    end
  end

  // read select, one-hot and-or over the registered decode
  always_comb begin
    read_value = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_value[group] = '0;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        group_value[group] = group_value[group] | ({32{offset_select[offset]}} & register_value[group][offset]);
      end
      read_value = read_value | ({32{group_select[group]}} & group_value[group]);
    end
  end

  // held read data
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_strobe),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= read_value;
  end

endmodule
