module queue_overflow_tb;
  import loss_processor_pkg::*;

  typedef loss_processor_model::reference_model reference_model_t;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int TURN = 3 * 2048;
  localparam int LOADED_TURNS = 4;
  localparam int STALLED_TURNS = 3;
  localparam int TRACKED_PULSES = 2;
  localparam int BASE_LEVEL = 120;
  localparam int SHAPE_LENGTH = 3;
  localparam int SHAPED_LENGTH = SHAPE_LENGTH + 2;
  localparam int HOLD_SLOT = 700;
  localparam int HOLD_CYCLES = 300;
  localparam int COUNTER_TOP = 16'hFFFF;
  localparam int DEPOSIT = COUNTER_TOP - 101;
  localparam real RESET_NS = 160.0;
  localparam real REG_PERIOD_NS = 40.0;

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

  reference_model_t model;
  int cycle;
  int errors;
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
    reg_clk = 0;
    reg_edge_ns = -1.0;
    #(7.3);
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
    for (int i = 0; i < SHAPE_LENGTH; i++) begin
      pulse[pad][peak - shape_peak + i] += (scale * shape_raw[i] + 512) >>> 10;
    end
  endfunction

  function automatic int sample_of(int pad, int s);
    int value;
    value = level + pulse[pad][s];
    return value < 0 ? 0 : value > 1023 ? 1023 : value;
  endfunction

  // queues as the bench sees them at the push and pop ports
  int fill[PADS];
  int pushed_hits[PADS];
  int lost_hits[PADS];
  int pushed_in_turn[int];
  int lost_in_turn[int];
  int loss_cycles;
  int shared_loss_cycles;
  int lost_at_pop;
  int expected_count;
  int count_after[MAX_CYCLES];
  int lost_last;
  int gate_pulses;
  int gate_pulses_total;
  bit watching;

  always @(posedge dut.u_histogram_engine.overflow_clk) begin
    gate_pulses++;
  end

  // the tag's turn within a turn of the model's undelayed counter
  function automatic int model_turn(int tag_turn);
    int current;
    current = model.counter.turn;
    return current - (((current - tag_turn) % 512 + 512) % 512);
  endfunction

  function automatic void remove_lost_hit(int pad, int turn);
    int slot;
    int class_index;
    int key;
    slot = int'(dut.u_histogram_engine.tag_slot[SLOT_BITS * pad +: SLOT_BITS]);
    class_index = int'(dut.u_histogram_engine.tag_class[CLASS_BITS * pad +: CLASS_BITS]);
    key = slot * 4 + class_index;
    if (!model.histogram.turns.exists(turn) || !model.histogram.turns[turn].counts.exists(key) ||
        model.histogram.turns[turn].counts[key] == 0) begin
      fail($sformatf("pad %0d lost a hit of turn %0d slot %0d class %0d that the model does not hold", pad, turn, slot,
                     class_index));
      return;
    end
    model.histogram.turns[turn].counts[key]--;
  endfunction

  // Sampled a quarter period after the falling edge, so that a force made at that edge is seen,
  // and judged for the rising edge that follows.
  function automatic void watch_queues();
    logic [PADS-1:0] push;
    logic [PADS-1:0] pop;
    logic [PADS-1:0] overflow;
    logic enable;
    logic [15:0] counter;
    int lost_now;

    push = dut.u_histogram_engine.tag_valid;
    pop = dut.u_histogram_engine.pop;
    overflow = dut.u_histogram_engine.overflow;
    enable = dut.u_histogram_engine.u_overflow_clock_gate.enable;
    counter = dut.u_histogram_engine.queue_overflows;

    // gated clock and counter after the last edge
    if (gate_pulses != int'(lost_last > 0)) begin
      fail($sformatf("overflow clock gate pulsed %0d times at an edge with %0d lost hits", gate_pulses, lost_last));
    end
    gate_pulses_total += gate_pulses;
    gate_pulses = 0;
    if (counter !== 16'(expected_count)) begin
      fail($sformatf("queue_overflows holds 0x%04h, bench 0x%04h", counter, expected_count));
    end
    count_after[cycle] = expected_count;

    // pushes refused at a full queue
    lost_now = 0;
    for (int pad = 0; pad < PADS; pad++) begin
      bit refused;
      int turn;
      if (push[pad] !== 1'b0 && push[pad] !== 1'b1 || pop[pad] !== 1'b0 && pop[pad] !== 1'b1) begin
        fail($sformatf("push or pop of pad %0d unknown", pad));
        continue;
      end
      refused = push[pad] && fill[pad] == QUEUE_DEPTH;
      if (overflow[pad] !== refused) begin
        fail($sformatf("pad %0d queue overflow %b with %0d entries and push %b", pad, overflow[pad], fill[pad],
                       push[pad]));
      end
      if (pop[pad] && fill[pad] == 0) begin
        fail($sformatf("pad %0d popped from an empty queue", pad));
      end
      if (push[pad]) begin
        turn = model_turn(int'(dut.u_histogram_engine.tag_turn[TURN_BITS * pad +: TURN_BITS]));
        pushed_hits[pad]++;
        pushed_in_turn[turn] = pushed_in_turn.exists(turn) ? pushed_in_turn[turn] + 1 : 1;
        if (refused) begin
          lost_hits[pad]++;
          lost_in_turn[turn] = lost_in_turn.exists(turn) ? lost_in_turn[turn] + 1 : 1;
          lost_now++;
          lost_at_pop += int'(pop[pad]);
          remove_lost_hit(pad, turn);
        end
      end
      fill[pad] += int'(push[pad] && !refused) - int'(pop[pad]);
    end

    // gate enable for the coming edge
    if (enable !== (lost_now > 0)) begin
      fail($sformatf("overflow clock gate enable %b with %0d lost hits", enable, lost_now));
    end
    lost_last = lost_now;
    loss_cycles += int'(lost_now > 0);
    shared_loss_cycles += int'(lost_now > 1);
    expected_count = expected_count + lost_now > COUNTER_TOP ? COUNTER_TOP : expected_count + lost_now;
  endfunction

  always @(negedge core_clk) begin
    if (model != null && $realtime > 1.0) begin
      drive_inputs();
      #(core_period_ns / 4.0);
      if (watching) begin
        watch_queues();
      end
    end
  end

  // inputs for the sample captured at the next edge
  bit reset_applied;
  bit model_reset_pending;
  bit memories_ready_known;
  bit zero_inputs;
  bit transfer_pending;
  logic [63:0] transfer_word;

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
    injection_flag <= 1'b0;
    model.step(samples, !zero_inputs && marker[s], 1'b0, memories_ready_known);
    transfer_pending = reset_applied && core_rst_n === 1'b1 && readout_valid === 1'b1;
    transfer_word = readout_data;
  endfunction

  // readout words against the model, and each frame's total against the bench's queue count
  int frames_checked;
  longint frame_hits;
  int frame_report[$];

  always @(posedge core_clk) begin
    int first_turn;
    int turn_count;
    int word_index;
    cycle = cycle + 1;
    if (transfer_pending && core_rst_n === 1'b1) begin
      transfer_pending = 0;
      word_index = model.frames.word_index;
      if (model.frames.transfer(transfer_word, cycle)) begin
        fail(model.frames.message);
      end
      if (word_index == 0) begin
        frame_hits = 0;
      end else begin
        frame_hits += transfer_word[15:0];
      end
      if (word_index == 2048) begin
        first_turn = model.frames.first_turn - model.frames.turn_count;
        turn_count = model.frames.turn_count;
        check_frame(first_turn, turn_count);
      end
    end
  end

  function automatic void check_frame(int first_turn, int turn_count);
    int pushed;
    int lost;
    pushed = 0;
    lost = 0;
    for (int turn = first_turn; turn < first_turn + turn_count; turn++) begin
      pushed += pushed_in_turn.exists(turn) ? pushed_in_turn[turn] : 0;
      lost += lost_in_turn.exists(turn) ? lost_in_turn[turn] : 0;
    end
    if (frame_hits != longint'(pushed - lost)) begin
      fail($sformatf("frame of turns %0d..%0d holds %0d hits, %0d pushed less %0d lost", first_turn,
                     first_turn + turn_count - 1, frame_hits, pushed, lost));
    end
    $display("frame %0d: turns %0d..%0d, pushed %0d, lost %0d, read out %0d", frames_checked, first_turn,
             first_turn + turn_count - 1, pushed, lost, frame_hits);
    frames_checked++;
  endfunction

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

  task automatic write_setting(input logic [11:0] address, input int value);
    logic [31:0] unused;
    reg_access(1, address, value, unused);
    case (address)
      REG_FRAME_TURNS: model.frames.frame_turns = value + 1;
      REG_CLASS_THRESHOLD_1: model.class_threshold[0] = value;
      REG_CLASS_THRESHOLD_2: model.class_threshold[1] = value;
      REG_CLASS_THRESHOLD_3: model.class_threshold[2] = value;
      default: begin
        if (address >= REG_PAD_BASE && address[4:0] == PAD_HIT_THRESHOLD) begin
          model.pads[(address - REG_PAD_BASE) >> 5].hit_threshold = value;
        end else if (address >= REG_PAD_BASE && address[4:0] == PAD_SAMPLE_OFFSET) begin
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

  // The capture edge is kept 0.5 ns away from core edges, so that the access edge is known.
  task automatic plan_access(input int ahead, output real capture_ns, output int access_edge);
    real span;
    @(posedge reg_clk);
    #(0.05);
    capture_ns = reg_edge_ns + REG_PERIOD_NS * ahead;
    forever begin
      span = (capture_ns - core_rise_ns) / core_period_ns;
      access_edge = cycle + int'($floor(span)) + 4;
      if ((span - $floor(span)) * core_period_ns >= 0.5 && ($floor(span) + 1.0 - span) * core_period_ns >= 0.5) begin
        break;
      end
      capture_ns += REG_PERIOD_NS;
    end
  endtask

  // QUEUE_OVERFLOWS read at a known access edge returns the count held before that edge
  task automatic check_overflows(input string step, output int value);
    real capture_ns;
    int access_edge;
    logic [31:0] data;
    plan_access(1, capture_ns, access_edge);
    #(capture_ns - REG_PERIOD_NS / 2.0 - 0.5 - $realtime);
    reg_access(0, REG_QUEUE_OVERFLOWS, 0, data);
    value = int'(data);
    if (access_edge > cycle) begin
      fail($sformatf("%s: access edge %0d planned after the acknowledge", step, access_edge));
    end else if (data !== 32'(count_after[access_edge - 1])) begin
      fail($sformatf("%s: QUEUE_OVERFLOWS reads 0x%08h at edge %0d, bench 0x%04h", step, data, access_edge,
                     count_after[access_edge - 1]));
    end
    $display("%s: QUEUE_OVERFLOWS 0x%04h at edge %0d", step, data, access_edge);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // the merger's grant, and with it every pad's pop, held low
  task automatic hold_merger(input int first);
    wait_until(first - 1);
    @(negedge core_clk);
    force dut.u_histogram_engine.u_hit_merger.issue = 1'b0;
    wait_until(first + HOLD_CYCLES - 1);
    @(negedge core_clk);
    release dut.u_histogram_engine.u_hit_merger.issue;
  endtask

  // A value is forced into the counter for one cycle without a lost hit. The counter keeps it after
  // the release, since it is a variable that only its gated clock loads.
  task automatic deposit_count(input int value);
    @(negedge core_clk);
    force dut.u_histogram_engine.queue_overflows = 16'(value);
    expected_count = value;
    @(negedge core_clk);
    release dut.u_histogram_engine.queue_overflows;
  endtask

  task automatic power_on();
    repeat (4) @(negedge core_clk);
    #1.0;
    core_rst_n = 0;
    reg_rst_n = 0;
    reset_applied = 1;
    zero_inputs = 1;
    memories_ready_known = 0;
    model_reset_pending = 1;
    #(RESET_NS + 23.3);
    core_rst_n = 1;
    #(11.7);
    reg_rst_n = 1;
    repeat (4) @(negedge core_clk);
  endtask

  task automatic bring_up();
    logic [31:0] data;
    int polls;
    int offsets[PADS] = '{0, 5, 11, 15};
    for (int k = 0; k < PADS; k++) begin
      write_setting(pad_register(k, PAD_SAMPLE_OFFSET), offsets[k]);
      for (int age = 0; age <= TAPS; age++) begin
        write_setting(pad_register(k, PAD_TEMPLATE_BASE + 5'(age)), taps[age]);
      end
    end
    write_setting(REG_CLASS_THRESHOLD_1, 64);
    write_setting(REG_CLASS_THRESHOLD_2, 160);
    write_setting(REG_CLASS_THRESHOLD_3, 400);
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
      write_setting(pad_register(k, PAD_HIT_THRESHOLD), 30);
    end
  endtask

  // Pad k fires in the slots with slot[1:0] >= k, so that the pads lose different numbers of hits.
  int hold_start[STALLED_TURNS];
  int lost_by_hold[STALLED_TURNS];
  int first_value;
  int deposit_read;
  int middle_read;
  int top_read;
  int final_read;

  task automatic run_overflows();
    int turn_first;
    int load_end;
    int lost_before;

    turn_first = cycle + 300;
    for (int t = 0; t <= LOADED_TURNS + 1; t++) begin
      marker[turn_first + TURN * t] = 1;
    end
    for (int t = 0; t < LOADED_TURNS; t++) begin
      for (int slot = 0; slot < 2048; slot++) begin
        for (int k = 0; k < PADS; k++) begin
          if (slot % 4 >= k) begin
            plan_pulse(k, turn_first + TURN * t + 3 * slot + 1);
          end
        end
      end
    end
    load_end = turn_first + TURN * LOADED_TURNS;
    for (int t = 0; t < STALLED_TURNS; t++) begin
      hold_start[t] = turn_first + TURN * t + 3 * HOLD_SLOT;
    end

    // turn 0, from zero
    lost_before = lost_total();
    hold_merger(hold_start[0]);
    wait_until(cycle + 100);
    lost_by_hold[0] = lost_total() - lost_before;
    check_overflows("after the first hold", first_value);
    if (first_value != lost_by_hold[0]) begin
      fail($sformatf("QUEUE_OVERFLOWS %0d after %0d lost hits", first_value, lost_by_hold[0]));
    end

    // turn 1, from a value near the top, read once while the count climbs
    wait_until(hold_start[1] - 200);
    deposit_count(DEPOSIT);
    check_overflows("after the deposit", deposit_read);
    if (deposit_read != DEPOSIT) begin
      fail($sformatf("QUEUE_OVERFLOWS 0x%04h after a deposit of 0x%04h", deposit_read, DEPOSIT));
    end
    lost_before = lost_total();
    fork
      hold_merger(hold_start[1]);
      begin
        wait_until(hold_start[1] + 60);
        check_overflows("during the second hold", middle_read);
      end
    join
    wait_until(cycle + 100);
    lost_by_hold[1] = lost_total() - lost_before;
    if (lost_by_hold[1] <= 2 * (COUNTER_TOP - DEPOSIT)) begin
      fail($sformatf("the second hold lost only %0d hits, too few to hold the count at the top", lost_by_hold[1]));
    end
    if (middle_read <= DEPOSIT || middle_read >= COUNTER_TOP) begin
      fail($sformatf("the read during the second hold gave 0x%04h, not between the deposit and the top",
                     middle_read));
    end
    check_overflows("after the second hold", top_read);
    if (top_read != COUNTER_TOP) begin
      fail($sformatf("QUEUE_OVERFLOWS 0x%04h after %0d hits lost from 0x%04h", top_read, lost_by_hold[1], DEPOSIT));
    end

    // turn 2, at the top
    lost_before = lost_total();
    hold_merger(hold_start[2]);
    wait_until(cycle + 100);
    lost_by_hold[2] = lost_total() - lost_before;
    check_overflows("after the third hold", final_read);
    if (final_read != COUNTER_TOP) begin
      fail($sformatf("QUEUE_OVERFLOWS 0x%04h after a hold at the top", final_read));
    end

    // turn 3 without a hold, then every frame read out
    wait_until(load_end + 600);
    while (frames_checked < LOADED_TURNS + 1 && cycle < load_end + 3 * TURN) begin
      wait_until(cycle + 64);
    end
  endtask

  function automatic int lost_total();
    int total;
    total = 0;
    foreach (lost_hits[pad]) begin
      total += lost_hits[pad];
    end
    return total;
  endfunction

  task automatic report();
    if (frames_checked < LOADED_TURNS + 1) begin
      fail($sformatf("only %0d frames read out", frames_checked));
    end
    for (int t = 0; t < STALLED_TURNS; t++) begin
      if (lost_by_hold[t] == 0) begin
        fail($sformatf("hold %0d lost no hit", t));
      end
    end
    for (int pad = 0; pad < PADS; pad++) begin
      if (lost_hits[pad] == 0) begin
        fail($sformatf("pad %0d lost no hit", pad));
      end
      for (int other = pad + 1; other < PADS; other++) begin
        if (lost_hits[pad] == lost_hits[other]) begin
          fail($sformatf("pads %0d and %0d lost the same number of hits", pad, other));
        end
      end
    end
    if (shared_loss_cycles == 0) begin
      fail("no edge lost hits of two pads");
    end
    if (gate_pulses_total != loss_cycles) begin
      fail($sformatf("overflow clock gate pulsed %0d times for %0d edges with lost hits", gate_pulses_total,
                     loss_cycles));
    end
    $display("held %0d cycles from slot %0d of turns 0 to %0d", HOLD_CYCLES, HOLD_SLOT, STALLED_TURNS - 1);
    $display("lost per hold %0d %0d %0d", lost_by_hold[0], lost_by_hold[1], lost_by_hold[2]);
    $display("lost per pad %0d %0d %0d %0d of %0d %0d %0d %0d pushed", lost_hits[0], lost_hits[1], lost_hits[2],
             lost_hits[3], pushed_hits[0], pushed_hits[1], pushed_hits[2], pushed_hits[3]);
    $display("edges with lost hits %0d, of two or more pads %0d, lost at a pop %0d, gated clock pulses %0d",
             loss_cycles, shared_loss_cycles, lost_at_pop, gate_pulses_total);
    $display("counter 0x%04h after the first hold, deposit 0x%04h, 0x%04h during the second hold, 0x%04h after it, 0x%04h after the third",
             first_value, deposit_read, middle_read, top_read, final_read);
    $display("frames %0d, model tagged hits %0d, cycles %0d", frames_checked, model.tagged_hits, cycle);
  endtask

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
    random_state = 32'h2545_F491;
    errors = 0;
    cycle = 0;
    level = 0;
    watching = 0;
    foreach (pulse[k, s]) begin
      pulse[k][s] = 0;
    end
    foreach (marker[s]) begin
      marker[s] = 0;
    end
    fill = '{0, 0, 0, 0};
    pushed_hits = '{0, 0, 0, 0};
    lost_hits = '{0, 0, 0, 0};
    loss_cycles = 0;
    shared_loss_cycles = 0;
    lost_at_pop = 0;
    expected_count = 0;
    lost_last = 0;
    gate_pulses = 0;
    gate_pulses_total = 0;
    frames_checked = 0;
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
    reset_applied = 0;
    model_reset_pending = 0;
    transfer_pending = 0;
    $display("queue overflow, core_clk %0.3f ns", core_period_ns);

    power_on();
    gate_pulses = 0;
    watching = 1;
    bring_up();
    run_overflows();
    report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
