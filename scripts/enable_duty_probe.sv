`timescale 1ns / 1ps

// cycles with the condition true
module condition_probe #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic condition
);

  longint cycles = 0;
  longint count = 0;

  always @(posedge clk) begin
    cycles++;
    count += condition;
  end

  final $display("PROBE %m %s count %0d cycles %0d", NAME, count, cycles);

endmodule

// bit changes of a register loaded with value whenever load is true
module register_probe #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             load,
  input logic [WIDTH-1:0] value
);

  longint cycles = 0;
  longint toggles = 0;
  logic [WIDTH-1:0] held = '0;

  always @(posedge clk) begin
    cycles++;
    if (load) begin
      toggles += $countones(held ^ value);
      held = value;
    end
  end

  final $display("PROBE %m %s toggles %0d cycles %0d", NAME, toggles, cycles);

endmodule

// bit changes of value from the last cycle, counted in the cycles with the condition true
module change_probe #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             condition,
  input logic [WIDTH-1:0] value
);

  longint cycles = 0;
  longint toggles = 0;
  logic [WIDTH-1:0] last = '0;

  always @(posedge clk) begin
    cycles++;
    if (condition) begin
      toggles += $countones(last ^ value);
    end
    last = value;
  end

  final $display("PROBE %m %s toggles %0d cycles %0d", NAME, toggles, cycles);

endmodule

// bit changes of an operand forced to zero by AND gates in the cycles after the enable was false
module isolation_probe #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  longint cycles = 0;
  longint toggles = 0;
  logic             enabled = 1'b0;
  logic [WIDTH-1:0] last = '0;

  always @(posedge clk) begin
    cycles++;
    toggles += $countones(last ^ (enabled ? value : '0));
    last = enabled ? value : '0;
    enabled = enable;
  end

  final $display("PROBE %m %s toggles %0d cycles %0d", NAME, toggles, cycles);

endmodule

// multiplier operand as it is, held by the proposed enable, and held except at a peak
bind pileup_resolver register_probe #("operand", 12) u_operand_probe (
  .clk   (clk),
  .load  (1'b1),
  .value (hit_valid ? early_residual_after_hit[11:0] : early_residual_no_hit[11:0])
);

bind pileup_resolver register_probe #("operand_held", 12) u_operand_held_probe (
  .clk   (clk),
  .load  (!peak && (hit_valid ? early_residual_after_hit : early_residual_no_hit) > $signed({1'b0, hit_threshold})),
  .value (hit_valid ? early_residual_after_hit[11:0] : early_residual_no_hit[11:0])
);

bind pileup_resolver register_probe #("operand_ideal", 12) u_operand_ideal_probe (
  .clk   (clk),
  .load  (peak),
  .value (early_residual[11:0])
);

bind pileup_resolver isolation_probe #("operand_and", 12) u_operand_and_probe (
  .clk    (clk),
  .enable (!peak && (hit_valid ? early_residual_after_hit : early_residual_no_hit) > $signed({1'b0, hit_threshold})),
  .value  (early_residual[11:0])
);

bind pileup_resolver condition_probe #("operand_enable") u_operand_enable_probe (
  .clk       (clk),
  .condition (!peak && (hit_valid ? early_residual_after_hit : early_residual_no_hit) > $signed({1'b0, hit_threshold}))
);

bind pileup_resolver condition_probe #("peak") u_peak_probe (
  .clk       (clk),
  .condition (peak)
);

bind tracked_list condition_probe #("entry_live_0") u_live_0_probe (
  .clk       (clk),
  .condition (write[0] || age[0] != '0)
);

bind tracked_list condition_probe #("entry_live_1") u_live_1_probe (
  .clk       (clk),
  .condition (write[1] || age[1] != '0)
);

bind tracked_list condition_probe #("tap_nonzero") u_tap_probe (
  .clk       (clk),
  .condition (tap[0] != '0 || tap[1] != '0)
);

// memory ports
bind bank_sram condition_probe #("enable") u_enable_probe (
  .clk       (clk),
  .condition (enable)
);

bind bank_sram condition_probe #("enable_write") u_write_probe (
  .clk       (clk),
  .condition (enable && write)
);

bind bank_sram condition_probe #("enable_read") u_read_probe (
  .clk       (clk),
  .condition (enable && !write)
);

bind bank_sram condition_probe #("write_idle") u_write_idle_probe (
  .clk       (clk),
  .condition (!enable && write)
);

bind bank_sram register_probe #("read_enable_now", 1) u_read_now_probe (
  .clk   (clk),
  .load  (1'b1),
  .value (!write)
);

bind bank_sram register_probe #("read_enable_qualified", 1) u_read_qualified_probe (
  .clk   (clk),
  .load  (1'b1),
  .value (enable && !write)
);

bind bank_sram change_probe #("write_data", 64) u_write_data_probe (
  .clk       (clk),
  .condition (1'b1),
  .value     (wdata)
);

bind bank_sram change_probe #("write_data_idle", 64) u_write_data_idle_probe (
  .clk       (clk),
  .condition (!enable),
  .value     (wdata)
);

// register enables
bind set_control condition_probe #("turn_start") u_turn_start_probe (
  .clk       (clk),
  .condition (turn_start)
);

bind slot_tagger condition_probe #("start") u_start_probe (
  .clk       (clk),
  .condition (start)
);

bind slot_tagger condition_probe #("misplaced") u_misplaced_probe (
  .clk       (clk),
  .condition (misplaced)
);

bind tag_stage condition_probe #("turn_step") u_turn_step_probe (
  .clk       (clk),
  .condition (restart || (position_valid && phase == 2'd2 && position_slot == '1))
);

bind permit_unit condition_probe #("turn_passed") u_turn_passed_probe (
  .clk       (clk),
  .condition (turn_passed)
);

bind permit_unit condition_probe #("sum_change") u_sum_probe (
  .clk       (clk),
  .condition (gap_hit != '0 || inj_hit != '0 || clear_turn != '0 || clear_window != '0)
);

bind histogram_engine condition_probe #("overflow") u_overflow_probe (
  .clk       (clk),
  .condition (overflow != '0)
);
