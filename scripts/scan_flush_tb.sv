`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int HALF_PERIOD = 20;
  localparam int WINDOW = 256;

  logic       shift_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // shift mode: both clocks at 25 MHz in phase, resets held off
  loss_processor dut (
    .core_clk          (shift_clk),
    .core_rst_n        (1'b1),
    .adc_sample        ('0),
    .dac_baseline      (),
    .turn_marker       (1'b0),
    .injection_flag    (1'b0),
    .beam_permit       (),
    .injection_inhibit (),
    .readout_data      (),
    .readout_valid     (),
    .readout_ready     (1'b0),
    .reg_clk           (shift_clk),
    .reg_rst_n         (1'b1),
    .reg_req           (1'b0),
    .reg_write         (1'b0),
    .reg_addr          ('0),
    .reg_wdata         ('0),
    .reg_ack           (),
    .reg_rdata         (),
    .scan_enable       (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #HALF_PERIOD shift_clk = ~shift_clk;

  int expected [CHAINS];
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];

  // the lag at which a chain's output repeats its input over the whole record
  function automatic int measured_length(int chain);
    int agreeing;
    for (int lag = 1; lag + WINDOW <= sent[chain].size(); lag++) begin
      agreeing = 0;
      for (int index = 0; index + lag < seen[chain].size(); index++) begin
        agreeing += int'(seen[chain][index + lag] == sent[chain][index]);
      end
      if (agreeing == seen[chain].size() - lag) begin
        return lag;
      end
    end
    return 0;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;
    int measured;
    int mismatches;
    bit value;

    longest = 0;
    failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("FAIL scan_flush: no +length%0d", chain);
        $fatal(1);
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    cycles = 2 * longest + WINDOW;

    // a random pattern into every chain, read back before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = 1'($urandom);
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    $display("%-6s %8s %9s %10s  %s", "chain", "expected", "measured", "mismatches", "verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = measured_length(chain);
      mismatches = 0;
      for (int index = 0; index + expected[chain] < cycles; index++) begin
        mismatches += int'(seen[chain][index + expected[chain]] != sent[chain][index]);
      end
      $display("%-6d %8d %9d %10d  %s", chain, expected[chain], measured, mismatches,
               measured == expected[chain] && mismatches == 0 ? "pass" : "fail");
      failures += int'(measured != expected[chain] || mismatches != 0);
    end
    if (failures != 0) begin
      $display("FAIL scan_flush: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("PASS scan_flush: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
