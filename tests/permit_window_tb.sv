module permit_window_tb;
  import loss_processor_pkg::*;

  localparam real REG_PERIOD_NS = 40.0;
  localparam int WINDOW_LIMIT = 16383;
  localparam int SPIKE = 1000;
  localparam int MAX_CYCLES = 40000;

  logic        core_clk;
  logic        core_rst_n;
  logic [39:0] adc_sample;
  logic [31:0] dac_baseline;
  logic        turn_marker;
  logic        injection_flag;
  logic        beam_permit;
  logic        injection_inhibit;
  logic [63:0] readout_data;
  logic        readout_valid;
  logic        readout_ready;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  loss_processor dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .adc_sample        (adc_sample),
    .dac_baseline      (dac_baseline),
    .turn_marker       (turn_marker),
    .injection_flag    (injection_flag),
    .beam_permit       (beam_permit),
    .injection_inhibit (injection_inhibit),
    .readout_data      (readout_data),
    .readout_valid     (readout_valid),
    .readout_ready     (readout_ready),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_enable       (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  real core_period_ns;
  int  cycle;
  int  errors;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.333;
    end
    core_clk = 0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 0;
    #3.7;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle++;
      if (cycle > MAX_CYCLES) begin
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $finish;
      end
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s at cycle %0d", text, cycle);
    $error("%s", text);
  endtask

  // register port, four-phase
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("no reg_ack for 0x%03h", address));
        break;
      end
    end
    read_data = reg_rdata;
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("reg_ack stays high after 0x%03h", address));
        break;
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input int value);
    logic [31:0] unused;
    access(1'b1, address, value, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  function automatic logic [11:0] pad_register(input int pad, input logic [4:0] offset);
    return REG_PAD_BASE + 12'(32 * pad) + 12'(offset);
  endfunction

  // one spike every three samples on every pad
  task automatic spikes(input int count);
    for (int index = 0; index < 3 * count; index++) begin
      @(negedge core_clk);
      adc_sample = (index % 3 == 0) ? {PADS{10'(SPIKE)}} : '0;
    end
    @(negedge core_clk);
    adc_sample = '0;
  endtask

  // every tagged hit falls in a gap slot of the first window, so the window sum is the hit total
  task automatic check_permit(input string step, output int hits);
    logic [31:0] data;
    repeat (64) @(negedge core_clk);
    hits = 0;
    for (int pad = 0; pad < PADS; pad++) begin
      read_register(pad_register(pad, PAD_HIT_COUNT), data);
      hits += int'(data);
    end
    $display("%s: %0d hits, beam_permit %b", step, hits, beam_permit);
    if (hits > 2 * WINDOW_LIMIT + 1) begin
      fail($sformatf("%s: %0d hits, more than the run is meant to give", step, hits));
    end else if (beam_permit !== (hits <= WINDOW_LIMIT)) begin
      fail($sformatf("%s: beam_permit %b with a window sum of %0d against a limit of %0d", step, beam_permit,
                     hits, WINDOW_LIMIT));
    end
    if (injection_inhibit !== 1'b0) begin
      fail($sformatf("%s: injection_inhibit %b without injection hits", step, injection_inhibit));
    end
  endtask

  initial begin
    logic [31:0] data;
    int polls;
    int below;
    int above;

    errors = 0;
    adc_sample = '0;
    turn_marker = 0;
    injection_flag = 0;
    readout_ready = 1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    core_rst_n = 1;
    reg_rst_n = 1;

    // reset, asserted after the synchronizers have come out of it so that every register sees an edge
    #300.0;
    core_rst_n = 0;
    reg_rst_n = 0;
    #400.0;
    core_rst_n = 1;
    reg_rst_n = 1;

    // configuration, whole turn in the gap and a window limit just below bit 14 of the sum
    for (int pad = 0; pad < PADS; pad++) begin
      write_register(pad_register(pad, PAD_HIT_THRESHOLD), 100);
    end
    write_register(REG_GAP_FIRST, 0);
    write_register(REG_GAP_LAST, 2047);
    write_register(REG_GAP_LIMIT_WINDOW, WINDOW_LIMIT);
    polls = 0;
    do begin
      read_register(REG_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 100);
    if (data[0] !== 1'b1) begin
      fail("STATUS.ready never rose");
    end
    write_register(REG_PERMIT_ARM, 1);

    // first marker, the counter runs on by itself after it
    @(negedge core_clk);
    turn_marker = 1;
    @(negedge core_clk);
    turn_marker = 0;
    repeat (40) @(negedge core_clk);
    if (beam_permit !== 1'b1) begin
      fail("beam_permit low after arming");
    end

    // just below the limit, then across bit 14 of the window sum
    spikes(3900);
    check_permit("below", below);
    spikes(300);
    check_permit("above", above);
    if (below > WINDOW_LIMIT || above <= WINDOW_LIMIT) begin
      fail($sformatf("hit totals %0d and %0d do not straddle the limit", below, above));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
