module threshold_tb;
  import loss_processor_pkg::*;

  typedef loss_processor_model::reference_model reference_model_t;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int TURN = 3 * 2048;
  localparam int LOADED_TURNS = 4;
  localparam int TRACKED_PULSES = 2;
  localparam int BASE_LEVEL = 120;
  localparam int SHAPE_LENGTH = 3;
  localparam int SHAPED_LENGTH = SHAPE_LENGTH + 2;
  localparam real RESET_NS = 160.0;
  localparam real REG_PERIOD_NS = 40.0;

  // a threshold written at access edge W applies from the peak decision made with sample W - 3, and
  // a read at W returns the peaks up to sample W - 6 and the accumulator seen by sample W - 1
  localparam int DECISION_LEAD = 3;
  localparam int COUNT_LAG = 6;
  localparam int ACCUMULATOR_LAG = 11;

  typedef enum int {HELD, ARMING, ARMED} permit_phase_t;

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
  logic        scan_enable;
  logic        test_mode;
  logic [7:0]  scan_in;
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
    .scan_enable       (scan_enable),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  reference_model_t model;
  int cycle;
  int errors;
  int seed;
  string test_name;
  int unsigned random_state;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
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
  real core_period_ns;
  real core_rise_ns;
  real reg_edge_ns;

  initial begin
    core_clk = 0;
    core_rise_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.333;
    end
    forever begin
      #(core_period_ns / 2.0);
      if (core_clk == 0) begin
        core_rise_ns = $realtime;
      end
      core_clk = ~core_clk;
    end
  end

  initial begin
    int phase_seed;
    real phase_ns;
    reg_clk = 0;
    reg_edge_ns = -1.0;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    phase_ns = 2.0 + real'((phase_seed * 4637 + 71) % 37000) / 1000.0;
    #(phase_ns);
    forever begin
      reg_edge_ns = $realtime;
      reg_clk = 1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // stimulus plan by sample index
  int pulse[PADS][MAX_CYCLES];
  bit marker[MAX_CYCLES];
  bit injection[MAX_CYCLES];
  int level;
  int shape_raw[SHAPE_LENGTH] = '{1024, 307, 51};
  int shape_peak;
  int shape_gain;
  int taps[TAPS + 1];

  // template from the shaped pulse
  function automatic void define_shape();
    int shaped[SHAPED_LENGTH];
    foreach (shaped[i]) begin
      shaped[i] = 0;
      for (int j = 0; j < 3; j++) begin
        if (i - j >= 0 && i - j < SHAPE_LENGTH) begin
          shaped[i] += (j == 1 ? 2 : 1) * shape_raw[i - j];
        end
      end
    end
    shape_peak = 0;
    foreach (shaped[i]) begin
      if (shaped[i] >= shaped[shape_peak]) begin
        shape_peak = i;
      end
    end
    shape_gain = shaped[shape_peak];
    for (int age = 0; age <= TAPS; age++) begin
      int index;
      int tap;
      index = age == 0 ? shape_peak - 1 : shape_peak + age;
      tap = index >= 0 && index < SHAPED_LENGTH ? (1024 * shaped[index] + shape_gain / 2) / shape_gain : 0;
      taps[age] = tap < 0 ? 0 : tap > 1023 ? 1023 : tap;
    end
  endfunction

  // pulse in a random amplitude class
  function automatic void plan_pulse(int pad, int peak);
    int amplitude;
    int scale;
    case (random_range(0, 3))
      0: amplitude = random_range(45, 58);
      1: amplitude = random_range(72, 150);
      2: amplitude = random_range(175, 385);
      default: amplitude = random_range(420, 860);
    endcase
    scale = amplitude * 1024 / shape_gain;
    if (peak - shape_peak <= cycle + 2 || peak + SHAPE_LENGTH >= MAX_CYCLES) begin
      fail($sformatf("pulse on pad %0d at sample %0d is outside the plan", pad, peak));
      return;
    end
    for (int i = 0; i < SHAPE_LENGTH; i++) begin
      pulse[pad][peak - shape_peak + i] += (scale * shape_raw[i] + 512) >>> 10;
    end
  endfunction

  function automatic int sample_of(int pad, int s);
    int value;
    value = level + pulse[pad][s];
    return value < 0 ? 0 : value > 1023 ? 1023 : value;
  endfunction

  // threshold writes scheduled for the model by access edge
  int threshold_edge[PADS][$];
  int threshold_value[PADS][$];
  int writes_at[PADS][2][3];
  int decisive[PADS][2];
  int peak_phase;
  int turn_first;

  // threshold writes reach the model
  function automatic void apply_threshold(int pad, int s, int samples[PADS]);
    loss_processor_model::pad_model with_old;
    loss_processor_model::pad_model with_new;
    int value;
    int phase;
    bit raising;
    while (threshold_edge[pad].size() > 0 && threshold_edge[pad][0] - DECISION_LEAD <= s) begin
      void'(threshold_edge[pad].pop_front());
      value = threshold_value[pad].pop_front();
      if (value == model.pads[pad].hit_threshold) begin
        continue;
      end
      raising = value > model.pads[pad].hit_threshold;
      phase = ((s - 1 - peak_phase) % 3 + 3) % 3;
      writes_at[pad][raising][phase]++;
      with_old = new model.pads[pad];
      with_old.step(samples[pad]);
      model.pads[pad].hit_threshold = value;
      with_new = new model.pads[pad];
      with_new.step(samples[pad]);
      if (with_old.hit != with_new.hit) begin
        decisive[pad][raising]++;
      end
    end
  endfunction

  // outputs after the edge of the current cycle
  bit reset_applied;
  bit model_reset_pending;
  bit memories_ready_known;
  bit zero_inputs;
  bit transfer_pending;
  logic [63:0] transfer_word;
  permit_phase_t permit_phase[2];
  int arming_deadline[2];
  int trip_completion[2][$];
  int trips_seen[2];

  function automatic void check_permit(int observed);
    loss_processor_model::crossing_t crossing;
    bit tripped;
    while (model.permit.crossings.size() > 0) begin
      crossing = model.permit.crossings.pop_front();
      if (permit_phase[crossing.injection] != HELD) begin
        trip_completion[crossing.injection].push_back(crossing.completion);
      end
    end
    for (int j = 0; j < 2; j++) begin
      logic pin;
      string name;
      pin = j == 0 ? beam_permit : injection_inhibit;
      name = j == 0 ? "beam_permit" : "injection_inhibit";
      if (pin !== 1'b0 && pin !== 1'b1) begin
        fail($sformatf("%s unknown", name));
      end
      tripped = j == 0 ? pin !== 1'b1 : pin !== 1'b0;
      case (permit_phase[j])
        HELD: begin
          if (!tripped) begin
            fail($sformatf("%s re-armed without a PERMIT_ARM write", name));
            permit_phase[j] = ARMED;
          end
        end
        ARMING: begin
          if (!tripped) begin
            permit_phase[j] = ARMED;
          end else if (observed > arming_deadline[j]) begin
            fail($sformatf("%s not re-armed by the PERMIT_ARM write", name));
            permit_phase[j] = HELD;
          end
        end
        default: begin
          if (tripped) begin
            if (trip_completion[j].size() == 0) begin
              fail($sformatf("%s tripped with no sum above its limit", name));
            end else if (observed - trip_completion[j][0] < 11 || observed - trip_completion[j][0] > 14) begin
              fail($sformatf("%s tripped %0d edges after the sample completing the crossing hit", name,
                             observed - trip_completion[j][0]));
            end else begin
              trips_seen[j]++;
            end
            trip_completion[j].delete();
            permit_phase[j] = HELD;
          end else if (trip_completion[j].size() > 0 && observed - trip_completion[j][0] > 14) begin
            fail($sformatf("%s did not trip for the hit completed at cycle %0d", name, trip_completion[j][0]));
            void'(trip_completion[j].pop_front());
          end
        end
      endcase
    end
  endfunction

  function automatic void observe_outputs();
    if (!reset_applied || model_reset_pending) begin
      return;
    end
    if (core_rst_n !== 1'b1) begin
      if (readout_valid !== 1'b0 || beam_permit !== 1'b0 || injection_inhibit !== 1'b1 || dac_baseline !== 32'h0) begin
        fail("outputs not at their reset values during core reset");
      end
      return;
    end
    for (int k = 0; k < PADS; k++) begin
      int expected;
      expected = (model.pads[k].accumulator(cycle - loss_processor_model::LEARNING_DELAY - 1) >> 8) & 8'hFF;
      if (dac_baseline[8 * k +: 8] !== 8'(expected)) begin
        fail($sformatf("dac_baseline pad %0d is %0d, model %0d", k, dac_baseline[8 * k +: 8], expected));
      end
    end
    if (readout_valid !== 1'b0 && readout_valid !== 1'b1) begin
      fail("readout_valid unknown");
    end
    check_permit(cycle);
  endfunction

  // inputs for the sample captured at the next edge
  function automatic void drive_inputs();
    int s;
    int samples[PADS];
    logic [39:0] bus;
    s = cycle + 1;
    if (s >= MAX_CYCLES) begin
      fail("run longer than the stimulus plan");
      $finish;
    end
    if (model_reset_pending) begin
      model.reset(s);
      model_reset_pending = 0;
    end
    for (int k = 0; k < PADS; k++) begin
      samples[k] = zero_inputs ? 0 : sample_of(k, s);
      bus[10 * k +: 10] = 10'(samples[k]);
    end
    adc_sample <= bus;
    turn_marker <= !zero_inputs && marker[s];
    injection_flag <= !zero_inputs && injection[s];
    foreach (samples[k]) begin
      apply_threshold(k, s, samples);
    end
    model.step(samples, !zero_inputs && marker[s], !zero_inputs && injection[s], memories_ready_known);
    transfer_pending = reset_applied && core_rst_n === 1'b1 && readout_valid === 1'b1;
    transfer_word = readout_data;
  endfunction

  always @(negedge core_clk) begin
    if (model != null && $realtime > 1.0) begin
      observe_outputs();
      drive_inputs();
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (transfer_pending && core_rst_n === 1'b1) begin
      transfer_pending = 0;
      if (model.frames.transfer(transfer_word, cycle)) begin
        fail(model.frames.message);
      end
    end
  end

  // register port requester
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    read_data = '0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for the access of 0x%03h", address));
        reg_req = 0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_req = 0;
    reg_write = 0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail("reg_ack stays high after the request fell");
        return;
      end
    end
  endtask

  // settings written while not in use
  task automatic write_setting(input logic [11:0] address, input int value);
    logic [31:0] unused;
    reg_access(1, address, value, unused);
    case (address)
      REG_FRAME_TURNS: model.frames.frame_turns = value + 1;
      REG_GAP_FIRST: model.gap_first = value;
      REG_GAP_LAST: model.gap_last = value;
      REG_CLASS_THRESHOLD_1: model.class_threshold[0] = value;
      REG_CLASS_THRESHOLD_2: model.class_threshold[1] = value;
      REG_CLASS_THRESHOLD_3: model.class_threshold[2] = value;
      REG_GAP_LIMIT_TURN: model.permit.gap_limit_turn = value;
      REG_INJ_LIMIT_TURN: model.permit.inj_limit_turn = value;
      default: begin
        if (address >= REG_PAD_BASE && address[4:0] == PAD_SAMPLE_OFFSET) begin
          model.sample_offset[(address - REG_PAD_BASE) >> 5] = value;
        end else if (address >= REG_PAD_BASE && address[4:0] >= PAD_TEMPLATE_BASE) begin
          model.pads[(address - REG_PAD_BASE) >> 5].taps[address[4:0] - PAD_TEMPLATE_BASE] = value;
        end
      end
    endcase
  endtask

  function automatic logic [11:0] pad_register(int pad, logic [4:0] offset);
    return REG_PAD_BASE + 12'(pad * 32) + 12'(offset);
  endfunction

  // The capture edge is kept 0.5 ns away from core edges, so that the access edge is known. A write
  // with a phase is moved on until its first decision falls that many samples after a peak.
  task automatic plan_access(input int ahead, input int pad_phase, output real capture_ns, output int access_edge);
    real span;
    @(posedge reg_clk);
    #(0.05);
    capture_ns = reg_edge_ns + REG_PERIOD_NS * ahead;
    forever begin
      span = (capture_ns - core_rise_ns) / core_period_ns;
      access_edge = cycle + int'($floor(span)) + 4;
      if ((span - $floor(span)) * core_period_ns >= 0.5 && ($floor(span) + 1.0 - span) * core_period_ns >= 0.5 &&
          (pad_phase < 0 || ((access_edge - DECISION_LEAD - 1 - peak_phase) % 3 + 3) % 3 == pad_phase)) begin
        break;
      end
      capture_ns += REG_PERIOD_NS;
    end
  endtask

  // the requester raises reg_req at the falling reg_clk edge before the capture
  task automatic access_at(input real capture_ns, input bit write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    #(capture_ns - REG_PERIOD_NS / 2.0 - 0.5 - $realtime);
    if (reg_ack !== 1'b0) begin
      fail("register port busy at a planned access");
    end
    reg_access(write, address, data, read_data);
  endtask

  task automatic write_threshold(input int pad, input int pad_phase, input int value);
    real capture_ns;
    int access_edge;
    logic [31:0] unused;
    plan_access(2, pad_phase, capture_ns, access_edge);
    threshold_edge[pad].push_back(access_edge);
    threshold_value[pad].push_back(value);
    access_at(capture_ns, 1, pad_register(pad, PAD_HIT_THRESHOLD), value, unused);
  endtask

  task automatic check_threshold(input int pad, input int value);
    logic [31:0] data;
    reg_access(0, pad_register(pad, PAD_HIT_THRESHOLD), 0, data);
    if (data !== 32'(value)) begin
      fail($sformatf("HIT_THRESHOLD pad %0d reads 0x%08h, expected 0x%03h", pad, data, value));
    end
  endtask

  // counters read at a known edge
  task automatic check_counters(input int pad);
    real capture_ns;
    int access_edge;
    logic [31:0] data;
    int expected;
    plan_access(1, -1, capture_ns, access_edge);
    access_at(capture_ns, 0, pad_register(pad, PAD_HIT_COUNT), 0, data);
    expected = model.pads[pad].peaks_until(access_edge - COUNT_LAG);
    if (data !== 32'(expected)) begin
      fail($sformatf("HIT_COUNT pad %0d reads %0d before edge %0d, model %0d", pad, data, access_edge, expected));
    end
    plan_access(1, -1, capture_ns, access_edge);
    access_at(capture_ns, 0, pad_register(pad, PAD_BASELINE), 0, data);
    expected = model.pads[pad].accumulator(access_edge - ACCUMULATOR_LAG);
    if (data !== 32'(expected)) begin
      fail($sformatf("BASELINE pad %0d reads %0d before edge %0d, model %0d", pad, data, access_edge, expected));
    end
  endtask

  task automatic rearm();
    logic [31:0] unused;
    for (int j = 0; j < 2; j++) begin
      if (permit_phase[j] == HELD && !model.over_limit(j, cycle)) begin
        permit_phase[j] = ARMING;
        arming_deadline[j] = MAX_CYCLES;
      end
    end
    reg_access(1, REG_PERMIT_ARM, 1, unused);
    for (int j = 0; j < 2; j++) begin
      if (permit_phase[j] == ARMING) begin
        arming_deadline[j] = cycle + 12;
      end
    end
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // power-on reset
  task automatic power_on();
    repeat (4) @(negedge core_clk);
    #1.0;
    core_rst_n = 0;
    reg_rst_n = 0;
    reset_applied = 1;
    zero_inputs = 1;
    memories_ready_known = 0;
    model_reset_pending = 1;
    permit_phase = '{HELD, HELD};
    #(RESET_NS + 23.3);
    core_rst_n = 1;
    #(11.7);
    reg_rst_n = 1;
    repeat (4) @(negedge core_clk);
  endtask

  // bring-up with thresholds at 0xFFF
  task automatic bring_up();
    logic [31:0] data;
    int polls;
    for (int k = 0; k < PADS; k++) begin
      check_threshold(k, 12'hFFF);
      write_setting(pad_register(k, PAD_SAMPLE_OFFSET), random_range(0, 15));
      for (int age = 0; age <= TAPS; age++) begin
        write_setting(pad_register(k, PAD_TEMPLATE_BASE + 5'(age)), taps[age]);
      end
    end
    write_setting(REG_CLASS_THRESHOLD_1, 64);
    write_setting(REG_CLASS_THRESHOLD_2, 160);
    write_setting(REG_CLASS_THRESHOLD_3, 400);
    write_setting(REG_GAP_FIRST, 1000);
    write_setting(REG_GAP_LAST, 1099);
    write_setting(REG_GAP_LIMIT_TURN, 20);
    write_setting(REG_INJ_LIMIT_TURN, 10);
    write_setting(REG_FRAME_TURNS, 0);
    polls = 0;
    forever begin
      reg_access(0, REG_STATUS, 0, data);
      if (data[0] === 1'b1) begin
        break;
      end
      polls++;
      if (polls > 100) begin
        fail("STATUS.ready never rose");
        break;
      end
    end
    memories_ready_known = 1;
    level = BASE_LEVEL;
    zero_inputs = 0;
    wait_until(cycle + 400);
    for (int k = 0; k < PADS; k++) begin
      if (model.pads[k].accumulator(cycle - 12) != model.pads[k].accumulator(cycle - 60)) begin
        fail($sformatf("baseline of pad %0d still moving in the model", k));
      end
    end
    rearm();
  endtask

  // threshold writes under sustained load
  task automatic run_thresholds();
    int working[4] = '{30, 60, 150, 400};
    int count[PADS];
    int next_turn;
    int load_end;
    bit raised[PADS];

    peak_phase = random_range(0, 2);
    turn_first = cycle + 300;
    for (int t = 0; t <= LOADED_TURNS + 1; t++) begin
      marker[turn_first + TURN * t] = 1;
    end
    for (int t = 0; t < LOADED_TURNS; t++) begin
      for (int slot = 0; slot < 2048; slot++) begin
        for (int k = 0; k < PADS; k++) begin
          plan_pulse(k, turn_first + TURN * t + 3 * slot + peak_phase);
        end
      end
      for (int s = turn_first + TURN * t + 3 * 500; s < turn_first + TURN * t + 3 * 540; s++) begin
        injection[s] = 1;
      end
    end
    load_end = turn_first + TURN * LOADED_TURNS;

    count = '{0, 0, 0, 0};
    raised = '{0, 0, 0, 0};
    next_turn = 1;
    wait_until(turn_first - 200);
    while (cycle < load_end - 400) begin
      for (int k = 0; k < PADS; k++) begin
        int value;
        int phase;
        phase = (count[k] / 2) % 3;
        value = raised[k] ? 12'hFFF : working[(count[k] / 6 + k) % 4];
        write_threshold(k, phase, value);
        raised[k] = !raised[k];
        count[k]++;
        if (count[k] % 8 == 0) begin
          check_threshold(k, value);
          check_counters(k);
        end
      end
      if (next_turn <= LOADED_TURNS && cycle > turn_first + TURN * next_turn + 600) begin
        rearm();
        next_turn++;
      end
    end

    for (int k = 0; k < PADS; k++) begin
      write_threshold(k, -1, 12'hFFF);
      check_counters(k);
    end
    wait_until(load_end + 600);
    rearm();
    while (model.frames.frames_checked < LOADED_TURNS + 1 && cycle < load_end + 3 * TURN) begin
      wait_until(cycle + 64);
    end
  endtask

  task automatic report_coverage();
    int decisive_total;
    decisive_total = 0;
    if (model.frames.frames_checked < LOADED_TURNS + 1) begin
      fail($sformatf("only %0d frames read out", model.frames.frames_checked));
    end
    if (model.tagged_hits < 2048) begin
      fail($sformatf("the model finds only %0d tagged hits", model.tagged_hits));
    end
    if (trips_seen[0] == 0 || trips_seen[1] == 0) begin
      fail($sformatf("trips seen: %0d gap, %0d injection", trips_seen[0], trips_seen[1]));
    end
    for (int k = 0; k < PADS; k++) begin
      for (int raising = 0; raising < 2; raising++) begin
        for (int phase = 0; phase < 3; phase++) begin
          if (writes_at[k][raising][phase] == 0) begin
            fail($sformatf("no %s write of pad %0d at phase %0d", raising ? "raising" : "lowering", k, phase));
          end
        end
        if (decisive[k][raising] == 0) begin
          fail($sformatf("no %s write of pad %0d decided the peak at its edge", raising ? "raising" : "lowering", k));
        end
        decisive_total += decisive[k][raising];
      end
    end
    $display("threshold writes %0d, deciding the peak at their edge %0d, frames %0d, tagged hits %0d, trips %0d gap %0d injection, cycles %0d",
             writes_total(), decisive_total, model.frames.frames_checked, model.tagged_hits, trips_seen[0],
             trips_seen[1], cycle);
  endtask

  function automatic int writes_total();
    int total;
    total = 0;
    foreach (writes_at[k, raising, phase]) begin
      total += writes_at[k][raising][phase];
    end
    return total;
  endfunction

  // watchdog
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.333;
    end
    #(real'(MAX_CYCLES) * period);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "threshold";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545_F491 ^ (seed * 32'h0101_0101 + 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    errors = 0;
    cycle = 0;
    level = 0;
    foreach (pulse[k, s]) begin
      pulse[k][s] = 0;
    end
    foreach (marker[s]) begin
      marker[s] = 0;
      injection[s] = 0;
    end
    define_shape();
    model = new(TRACKED_PULSES);
    core_rst_n = 1;
    reg_rst_n = 1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    adc_sample = '0;
    turn_marker = 0;
    injection_flag = 0;
    readout_ready = 1;
    scan_enable = 0;
    test_mode = 0;
    scan_in = '0;
    reset_applied = 0;
    model_reset_pending = 0;
    transfer_pending = 0;
    trips_seen = '{0, 0};
    foreach (writes_at[k, raising, phase]) begin
      writes_at[k][raising][phase] = 0;
    end
    foreach (decisive[k, raising]) begin
      decisive[k][raising] = 0;
    end
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);

    power_on();
    if (test_name == "threshold") begin
      bring_up();
      run_thresholds();
      report_coverage();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
