`timescale 1ns / 1ps

// rising clock edges of a macro in each joint state of its enables
module memory_state_probe (
  input logic clk,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  string scope;
  longint cycles = 0;
  longint count [8] = '{default: 0};

  initial scope = $sformatf("%m");

  always @(posedge clk) begin
    cycles++;
    count[{memory_enable, write_enable, read_enable}]++;
  end

  final begin
    for (int state = 0; state < 8; state++) begin
      $display("PROBE %s state_%b%b%b count %0d cycles %0d", scope, state[2], state[1], state[0], count[state], cycles);
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_state_probe u_state_probe (
  .clk           (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);
