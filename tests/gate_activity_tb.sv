module gate_activity_tb;
  import loss_processor_pkg::*;

  localparam int MAX_CYCLES = 40000;
  localparam int ENTRIES = gate_activity::ENTRIES;
  localparam int LANES = gate_activity::LANES;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real RESET_NS = 200.0;
  localparam int HIT_THRESHOLD = 60;
  localparam int SHAPE_LENGTH = 8;

  // the hit of sample p writes its entry at edge e_p + 6, together with hit_valid
  localparam int WRITE_LAG = 6;

  // A write at edge W loads T[4] to T[15] at W to W + 11, the zero tap at expiry (W + 12)
  // and the zero product once more (W + 13).
  localparam int FIRST_LIST_AGE = 4;
  localparam int TAIL_EDGES = TAPS - FIRST_LIST_AGE + 3;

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

  // scan_enable and test_mode stay low, so every gate follows its own enable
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

  loss_processor_model::pad_model pads[PADS];
  real core_period_ns;
  int  cycle;
  int  errors;
  int  seed;
  string test_name;
  int unsigned random_state;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at core edge %0d: %s", cycle, text);
      $error("%s", text);
    end
    if (errors == 10) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % unsigned'(high - low + 1));
  endfunction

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

  // watchdog
  initial begin
    #(real'(MAX_CYCLES) * 8.4);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // pulse plan by sample index
  int plan[PADS][MAX_CYCLES];
  int shape[SHAPE_LENGTH] = '{1024, 600, 350, 200, 120, 70, 40, 20};
  int taps[TAPS + 1];

  // template of the shaped pulse, lead tap at the sample before the peak
  function automatic void define_taps();
    int shaped[SHAPE_LENGTH + 2];
    int peak;
    foreach (shaped[i]) begin
      shaped[i] = 0;
      for (int j = 0; j < 3; j++) begin
        if (i - j >= 0 && i - j < SHAPE_LENGTH) begin
          shaped[i] += (j == 1 ? 2 : 1) * shape[i - j];
        end
      end
    end
    peak = 0;
    foreach (shaped[i]) begin
      if (shaped[i] > shaped[peak]) begin
        peak = i;
      end
    end
    for (int age = 0; age <= TAPS; age++) begin
      int at;
      at = age == 0 ? peak - 1 : peak + age;
      taps[age] = at >= 0 && at < SHAPE_LENGTH + 2 ? (1024 * shaped[at] + shaped[peak] / 2) / shaped[peak] : 0;
      if (taps[age] > 1023) begin
        taps[age] = 1023;
      end
    end
  endfunction

  // Most pulses follow the last one within 8 samples, so that entries are overwritten
  // while live. The longer gaps let entries expire.
  task automatic plan_burst(input int pad, input int first, input int last);
    int at;
    int amplitude;
    int gap;
    at = first + random_range(0, 20);
    while (at < last) begin
      amplitude = random_range(30, 220);
      for (int j = 0; j < SHAPE_LENGTH; j++) begin
        plan[pad][at + j] += (amplitude * shape[j] + 512) >> 10;
      end
      case (random_range(0, 9))
        0: gap = random_range(25, 60);
        1, 2: gap = random_range(9, 20);
        default: gap = random_range(2, 8);
      endcase
      at += gap;
    end
  endtask

  function automatic int sample_of(int pad, int s);
    return plan[pad][s] > 1023 ? 1023 : plan[pad][s];
  endfunction

  // expected activity
  int  write_edges[PADS][$];
  int  pointer[PADS];
  int  last_write[PADS][ENTRIES];
  bit  tail_paired[PADS];
  bit  tail_swapped[PADS];
  bit  first_pending[PADS];
  int  reads_before[LANES][2];
  bit  reset_at_edge;
  bit  model_in_reset;

  // counters seen at the last check
  int unsigned entry_seen[PADS][ENTRIES];
  int unsigned tail_seen[PADS][ENTRIES];
  int unsigned read_seen[LANES][2];
  int unsigned macro_seen[LANES][2];

  // what the run reached
  int writes[PADS][ENTRIES];
  int rewrites;
  int expiries;
  int first_writes;
  int reads_checked;
  bit reset_mid_ring;

  function automatic bit live(int pad, int entry);
    return last_write[pad][entry] >= 0 && cycle - last_write[pad][entry] < TAIL_EDGES;
  endfunction

  function automatic void clear_expectation();
    for (int k = 0; k < PADS; k++) begin
      write_edges[k].delete();
      pointer[k] = 0;
      first_pending[k] = 1;
      for (int i = 0; i < ENTRIES; i++) begin
        last_write[k][i] = -1;
      end
    end
    foreach (reads_before[l, m]) begin
      reads_before[l][m] = 0;
    end
  endfunction

  function automatic void check_edge();
    int unsigned delta;
    bit written[PADS];
    int entry[PADS];

    // writes of this edge, in ring order from entry 0 after reset
    for (int k = 0; k < PADS; k++) begin
      written[k] = 0;
      entry[k] = pointer[k];
      if (reset_at_edge) begin
        continue;
      end
      if (write_edges[k].size() > 0 && write_edges[k][0] < cycle) begin
        fail($sformatf("pad %0d: write planned for edge %0d was passed", k, write_edges[k][0]));
        void'(write_edges[k].pop_front());
      end
      if (write_edges[k].size() > 0 && write_edges[k][0] == cycle) begin
        void'(write_edges[k].pop_front());
        written[k] = 1;
        if (live(k, entry[k])) begin
          rewrites++;
        end
        last_write[k][entry[k]] = cycle;
        writes[k][entry[k]]++;
        pointer[k] = (pointer[k] + 1) % ENTRIES;
      end
    end

    // entry clocks, open only at the entry's write, and tail clocks, open from the write to the zero product
    for (int k = 0; k < PADS; k++) begin
      int unsigned tail_delta[ENTRIES];
      int unsigned tail_expected[ENTRIES];
      int first_entry;

      // first write after core reset, told by the amplitude clocks alone
      first_entry = -1;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (gate_activity::entry_pulses[k][i] != entry_seen[k][i]) begin
          first_entry = i;
        end
      end
      if (first_pending[k] && first_entry >= 0) begin
        first_pending[k] = 0;
        first_writes++;
        if (first_entry != 0) begin
          fail($sformatf("pad %0d: entry %0d is the first written after core reset, expected entry 0", k,
                         first_entry));
        end
      end

      for (int i = 0; i < ENTRIES; i++) begin
        bit expected;
        delta = gate_activity::entry_pulses[k][i] - entry_seen[k][i];
        entry_seen[k][i] = gate_activity::entry_pulses[k][i];
        expected = written[k] && entry[k] == i;
        if (delta != 32'(expected)) begin
          fail($sformatf("pad %0d entry %0d: amplitude clock pulsed %0d times, expected %0d", k, i, delta, expected));
        end
        tail_delta[i] = gate_activity::tail_pulses[k][i] - tail_seen[k][i];
        tail_seen[k][i] = gate_activity::tail_pulses[k][i];
        tail_expected[i] = !reset_at_edge && live(k, i);
        if (last_write[k][i] >= 0 && cycle - last_write[k][i] == TAIL_EDGES - 1) begin
          expiries++;
        end
      end

      // tail gates known only by their order are paired with the entries at the first edge that tells them apart
      if (!tail_paired[k] && tail_expected[0] != tail_expected[1]) begin
        tail_paired[k] = 1;
        tail_swapped[k] = tail_delta[0] == tail_expected[1] && tail_delta[1] == tail_expected[0];
      end
      for (int i = 0; i < ENTRIES; i++) begin
        int gate;
        gate = tail_swapped[k] ? ENTRIES - 1 - i : i;
        if (tail_delta[gate] != tail_expected[i]) begin
          fail($sformatf("pad %0d entry %0d: tail clock pulsed %0d times, expected %0d (last write at edge %0d)",
                         k, i, tail_delta[gate], tail_expected[i], last_write[k][i]));
        end
      end
    end

    // read data clocks, open exactly at the edge after a read of their macro
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < 2; m++) begin
        if (reset_at_edge) begin
          reads_before[l][m] = 0;
        end
        delta = gate_activity::read_pulses[l][m] - read_seen[l][m];
        read_seen[l][m] = gate_activity::read_pulses[l][m];
        if (delta != 32'(reads_before[l][m])) begin
          fail($sformatf("lane %0d memory %0d: read data clock pulsed %0d times after %0d reads", l, m, delta,
                         reads_before[l][m]));
        end
        reads_checked += reads_before[l][m];
        delta = gate_activity::macro_reads[l][m] - macro_seen[l][m];
        macro_seen[l][m] = gate_activity::macro_reads[l][m];
        reads_before[l][m] = reset_at_edge ? 0 : int'(delta);
      end
    end

    if (gate_activity::closed_pulses != 0) begin
      fail($sformatf("%0d gated clock edges with the enable low, first at %s", gate_activity::closed_pulses,
                     gate_activity::closed_gate));
      gate_activity::closed_pulses = 0;
    end
    if (reset_at_edge) begin
      clear_expectation();
    end
  endfunction

  // samples for the next edge, and the writes that their decisions make
  function automatic void drive_sample();
    logic [39:0] bus;
    int s;
    s = cycle + 1;
    for (int k = 0; k < PADS; k++) begin
      int value;
      value = model_in_reset ? 0 : sample_of(k, s);
      bus[10 * k +: 10] = 10'(value);
      if (model_in_reset) begin
        pads[k].reset(s);
      end
      pads[k].step(value);
      if (pads[k].hit) begin
        write_edges[k].push_back(pads[k].hit_at + WRITE_LAG);
      end
    end
    adc_sample <= bus;
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    reset_at_edge = core_rst_n !== 1'b1;
  end

  always @(negedge core_clk) begin
    if (gate_activity::armed) begin
      check_edge();
    end
    drive_sample();
  end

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

  function automatic logic [11:0] pad_register(input int pad, input logic [4:0] offset);
    return REG_PAD_BASE + 12'(32 * pad) + 12'(offset);
  endfunction

  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // settings are written while the inputs are zero, so the model takes them at once
  task automatic configure();
    logic [31:0] data;
    int polls;
    for (int k = 0; k < PADS; k++) begin
      for (int age = 0; age <= TAPS; age++) begin
        write_register(pad_register(k, PAD_TEMPLATE_BASE + 5'(age)), taps[age]);
        pads[k].taps[age] = taps[age];
      end
      write_register(pad_register(k, PAD_HIT_THRESHOLD), HIT_THRESHOLD);
      pads[k].hit_threshold = HIT_THRESHOLD;
    end
    polls = 0;
    do begin
      access(1'b0, REG_STATUS, '0, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 100);
    if (data[0] !== 1'b1) begin
      fail("STATUS.ready never rose");
    end
  endtask

  // The edge of the reset is taken 1 ns after a core edge, so that the edge itself runs as usual.
  task automatic core_reset();
    @(posedge core_clk);
    #1.0;
    core_rst_n = 0;
    model_in_reset = 1;
    #(RESET_NS);
    @(negedge core_clk);
    #1.0;
    core_rst_n = 1;
    @(negedge core_clk);
    model_in_reset = 0;
  endtask

  task automatic check_hit_counts();
    logic [31:0] data;
    for (int k = 0; k < PADS; k++) begin
      access(1'b0, pad_register(k, PAD_HIT_COUNT), '0, data);
      if (data !== 32'(pads[k].hit_count)) begin
        fail($sformatf("HIT_COUNT pad %0d reads %0d, model %0d", k, data, pads[k].hit_count));
      end
    end
  endtask

  task automatic check_reached();
    for (int k = 0; k < PADS; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (gate_activity::entry_gates[k][i] != 1 || gate_activity::tail_gates[k][i] != 1) begin
          fail($sformatf("pad %0d entry %0d: %0d amplitude and %0d tail clock gates found", k, i,
                         gate_activity::entry_gates[k][i], gate_activity::tail_gates[k][i]));
        end
        if (writes[k][i] == 0) begin
          fail($sformatf("pad %0d entry %0d never written", k, i));
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < 2; m++) begin
        if (gate_activity::read_gates[l][m] != 1 || gate_activity::macros[l][m] != 1) begin
          fail($sformatf("lane %0d memory %0d: %0d read clock gates and %0d macros found", l, m,
                         gate_activity::read_gates[l][m], gate_activity::macros[l][m]));
        end
        if (gate_activity::read_pulses[l][m] == 0) begin
          fail($sformatf("lane %0d memory %0d never read", l, m));
        end
      end
    end
    if (first_writes != 2 * PADS) begin
      fail($sformatf("%0d first writes after core reset checked, expected %0d", first_writes, 2 * PADS));
    end
    if (rewrites == 0 || expiries == 0 || !reset_mid_ring) begin
      fail($sformatf("rewrites of a live entry %0d, expiries %0d, reset in mid-ring %0d", rewrites, expiries,
                     reset_mid_ring));
    end
  endtask

  initial begin
    int first;
    int burst_end;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "activity";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h6A09_E667 ^ (seed * 32'h0101_0101);
    errors = 0;
    cycle = 0;
    rewrites = 0;
    expiries = 0;
    first_writes = 0;
    reads_checked = 0;
    reset_mid_ring = 0;
    foreach (plan[k, s]) begin
      plan[k][s] = 0;
    end
    foreach (writes[k, i]) begin
      writes[k][i] = 0;
    end
    foreach (pads[k]) begin
      pads[k] = new(ENTRIES);
    end
    define_taps();
    clear_expectation();
    adc_sample = '0;
    turn_marker = 0;
    injection_flag = 0;
    readout_ready = 1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    model_in_reset = 1;
    core_rst_n = 1;
    reg_rst_n = 1;

    if (test_name != "activity") begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end

    // power-on reset, after the synchronizers have come out of it
    #300.0;
    reg_rst_n = 0;
    core_reset();
    reg_rst_n = 1;
    foreach (entry_seen[k, i]) begin
      entry_seen[k][i] = gate_activity::entry_pulses[k][i];
      tail_seen[k][i] = gate_activity::tail_pulses[k][i];
    end
    foreach (read_seen[l, m]) begin
      read_seen[l][m] = gate_activity::read_pulses[l][m];
      macro_seen[l][m] = gate_activity::macro_reads[l][m];
    end
    for (int k = 0; k < PADS; k++) begin
      tail_paired[k] = gate_activity::tail_named[k];
      tail_swapped[k] = 0;
    end
    gate_activity::armed = 1;
    configure();

    // first marker, so that hits are tagged and the lanes read and drain
    @(negedge core_clk);
    turn_marker = 1;
    @(negedge core_clk);
    turn_marker = 0;

    // pile-up on every pad, then a core reset with every pointer at entry 1 and entries live
    first = cycle + 50;
    burst_end = first + 8000;
    for (int k = 0; k < PADS; k++) begin
      plan_burst(k, first, burst_end);
    end
    wait_until(first + 6000);
    while (cycle < burst_end) begin
      bit mid_ring;
      mid_ring = 1;
      for (int k = 0; k < PADS; k++) begin
        mid_ring &= pointer[k] == 1 && (live(k, 0) || live(k, 1));
      end
      if (mid_ring) begin
        reset_mid_ring = 1;
        break;
      end
      @(negedge core_clk);
    end
    for (int k = 0; k < PADS; k++) begin
      for (int s = cycle + 2; s < burst_end + SHAPE_LENGTH; s++) begin
        plan[k][s] = 0;
      end
    end
    core_reset();

    // after the reset, the rings start again at entry 0
    configure();
    @(negedge core_clk);
    turn_marker = 1;
    @(negedge core_clk);
    turn_marker = 0;
    first = cycle + 50;
    burst_end = first + 14000;
    for (int k = 0; k < PADS; k++) begin
      plan_burst(k, first, burst_end);
    end
    wait_until(burst_end + 200);
    check_hit_counts();
    check_reached();

    $display("writes %0d %0d %0d %0d %0d %0d %0d %0d, rewrites of a live entry %0d, expiries %0d, reads %0d, gates %0d, cycles %0d",
             writes[0][0], writes[0][1], writes[1][0], writes[1][1], writes[2][0], writes[2][1], writes[3][0],
             writes[3][1], rewrites, expiries, reads_checked, gate_activity::gates, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
