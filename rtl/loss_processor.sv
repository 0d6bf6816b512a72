module loss_processor
  import loss_processor_pkg::*;
#(
  parameter int TRACKED_PULSES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [39:0] adc_sample,
  output logic [31:0] dac_baseline,

  input  logic        turn_marker,
  input  logic        injection_flag,
  output logic        beam_permit,
  output logic        injection_inhibit,

  output logic [63:0] readout_data,
  output logic        readout_valid,
  input  logic        readout_ready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_reset_n;
  logic reg_reset_n;
  logic test_enable;

  // configuration
  logic [PADS*AMPLITUDE_BITS-1:0]     hit_threshold;
  logic [PADS*4-1:0]                  sample_offset;
  logic [PADS*TAPS*TAP_BITS-1:0]      template_taps;
  logic [PADS*TAP_BITS-1:0]           lead_taps;
  logic [SLOT_BITS-1:0]               gap_first;
  logic [SLOT_BITS-1:0]               gap_last;
  logic [3*AMPLITUDE_BITS-1:0]        class_threshold;
  logic [11:0]                        frame_turns;
  logic [LIMIT_BITS-1:0]              gap_limit_turn;
  logic [LIMIT_BITS-1:0]              gap_limit_window;
  logic [LIMIT_BITS-1:0]              inj_limit_turn;
  logic [LIMIT_BITS-1:0]              inj_limit_window;
  logic                               permit_rearm;
  logic [PADS-1:0]                    permit_pad_mask;

  // pad channel outputs
  logic [PADS-1:0]                    hit_valid;
  logic [PADS*AMPLITUDE_BITS-1:0]     hit_amplitude;
  logic [PADS*16-1:0]                 baseline;

  // tags and tag stage positions
  logic [PADS-1:0]                    tag_valid;
  logic [PADS*SLOT_BITS-1:0]          tag_slot;
  logic [PADS*TURN_BITS-1:0]          tag_turn;
  logic [PADS-1:0]                    tag_set;
  logic [PADS*CLASS_BITS-1:0]         tag_class;
  logic [PADS-1:0]                    tag_gap;
  logic [PADS-1:0]                    tag_inj;
  logic [PADS-1:0]                    position_valid;
  logic [PADS*SLOT_BITS-1:0]          position_slot;
  logic [PADS*TURN_BITS-1:0]          position_turn;
  logic                               turn_start;
  logic [TURN_BITS-1:0]               current_turn;
  logic                               counter_valid;
  logic [15:0]                        marker_errors;

  // histogram engine status
  logic                               next_turn_set;
  logic                               memories_ready;
  logic [15:0]                        queue_overflows;
  logic [15:0]                        overrun_count;
  logic [15:0]                        frame_number;
  logic                               frame_overrun;
  logic                               permit_armed;

  // register access, core side
  logic                               access_req;
  logic                               access_write;
  logic [11:0]                        access_addr;
  logic [31:0]                        access_wdata;
  logic                               access_ack;
  logic [31:0]                        access_rdata;

  // resets and test
  assign test_enable = scan_enable | test_mode;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  // scan ports are stitched by the flow
  assign scan_out = '0;

  // pad channels, one above each group of south pins
  for (genvar pad = 0; pad < PADS; pad++) begin : g_pad
    pad_channel #(
      .TRACKED_PULSES (TRACKED_PULSES)
    ) u_pad_channel (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .test_enable   (test_enable),
      .adc_sample    (adc_sample[SAMPLE_BITS*pad +: SAMPLE_BITS]),
      .hit_threshold (hit_threshold[AMPLITUDE_BITS*pad +: AMPLITUDE_BITS]),
      .template_taps (template_taps[TAPS*TAP_BITS*pad +: TAPS*TAP_BITS]),
      .lead_tap      (lead_taps[TAP_BITS*pad +: TAP_BITS]),
      .dac_code      (dac_baseline[8*pad +: 8]),
      .baseline      (baseline[16*pad +: 16]),
      .hit_valid     (hit_valid[pad]),
      .hit_amplitude (hit_amplitude[AMPLITUDE_BITS*pad +: AMPLITUDE_BITS])
    );
  end

  slot_tagger u_slot_tagger (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (test_enable),
    .enable          (memories_ready),
    .turn_marker     (turn_marker),
    .injection_flag  (injection_flag),
    .sample_offset   (sample_offset),
    .gap_first       (gap_first),
    .gap_last        (gap_last),
    .class_threshold (class_threshold),
    .next_turn_set   (next_turn_set),
    .hit_valid       (hit_valid),
    .hit_amplitude   (hit_amplitude),
    .tag_valid       (tag_valid),
    .tag_slot        (tag_slot),
    .tag_turn        (tag_turn),
    .tag_set         (tag_set),
    .tag_class       (tag_class),
    .tag_gap         (tag_gap),
    .tag_inj         (tag_inj),
    .position_valid  (position_valid),
    .position_slot   (position_slot),
    .position_turn   (position_turn),
    .turn_start      (turn_start),
    .current_turn    (current_turn),
    .counter_valid   (counter_valid),
    .marker_errors   (marker_errors)
  );

  permit_unit u_permit_unit (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_enable       (test_enable),
    .tag_valid         (tag_valid),
    .tag_turn          (tag_turn),
    .tag_gap           (tag_gap),
    .tag_inj           (tag_inj),
    .position_valid    (position_valid),
    .position_turn     (position_turn),
    .gap_limit_turn    (gap_limit_turn),
    .gap_limit_window  (gap_limit_window),
    .inj_limit_turn    (inj_limit_turn),
    .inj_limit_window  (inj_limit_window),
    .pad_mask          (permit_pad_mask),
    .rearm             (permit_rearm),
    .armed             (permit_armed),
    .beam_permit       (beam_permit),
    .injection_inhibit (injection_inhibit)
  );

  histogram_engine u_histogram_engine (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .test_enable     (test_enable),
    .tag_valid       (tag_valid),
    .tag_slot        (tag_slot),
    .tag_turn        (tag_turn),
    .tag_set         (tag_set),
    .tag_class       (tag_class),
    .position_valid  (position_valid),
    .position_slot   (position_slot),
    .position_turn   (position_turn),
    .turn_start      (turn_start),
    .current_turn    (current_turn),
    .frame_turns     (frame_turns),
    .next_turn_set   (next_turn_set),
    .memories_ready  (memories_ready),
    .queue_overflows (queue_overflows),
    .overrun_count   (overrun_count),
    .frame_number    (frame_number),
    .frame_overrun   (frame_overrun),
    .readout_data    (readout_data),
    .readout_valid   (readout_valid),
    .readout_ready   (readout_ready)
  );

  register_port u_register_port (
    .reg_clk       (reg_clk),
    .reg_reset_n   (reg_reset_n),
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata)
  );

  register_file u_register_file (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .access_req       (access_req),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .hit_threshold    (hit_threshold),
    .sample_offset    (sample_offset),
    .template_taps    (template_taps),
    .lead_taps        (lead_taps),
    .gap_first        (gap_first),
    .gap_last         (gap_last),
    .class_threshold  (class_threshold),
    .frame_turns      (frame_turns),
    .gap_limit_turn   (gap_limit_turn),
    .gap_limit_window (gap_limit_window),
    .inj_limit_turn   (inj_limit_turn),
    .inj_limit_window (inj_limit_window),
    .permit_rearm     (permit_rearm),
    .permit_pad_mask  (permit_pad_mask),
    .hit_valid        (hit_valid),
    .baseline         (baseline),
    .memories_ready   (memories_ready),
    .counter_valid    (counter_valid),
    .beam_permit      (beam_permit),
    .injection_inhibit(injection_inhibit),
    .permit_armed     (permit_armed),
    .frame_overrun    (frame_overrun),
    .marker_errors    (marker_errors),
    .overrun_count    (overrun_count),
    .frame_number     (frame_number),
    .queue_overflows  (queue_overflows)
  );

endmodule
