module loss_processor (core_clk,
    core_rst_n,
    turn_marker,
    readout_valid,
    reg_clk,
    reg_req,
    reg_ack,
    reg_write,
    reg_addr,
    reg_rdata);
 input core_clk;
 input core_rst_n;
 input turn_marker;
 output readout_valid;
 input reg_clk;
 input reg_req;
 output reg_ack;
 input reg_write;
 input [11:0] reg_addr;
 output [31:0] reg_rdata;

 wire \u_register_port.reset_done ;
 wire net1;

 sg13g2_dfrbpq_1 \u_register_port.reset_done$_DFF_PN0_  (.D(net1),
    .Q(\u_register_port.reset_done ),
    .RESET_B(core_rst_n),
    .CLK(reg_clk));
 sg13g2_tiehi tie (.L_HI(net1));
endmodule
