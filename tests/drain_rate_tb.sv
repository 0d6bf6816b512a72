module drain_rate_tb;
  import loss_processor_pkg::*;

  typedef loss_processor_model::reference_model reference_model_t;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int SHORT_CYCLES = 1 << 15;
  localparam int TURN = 3 * 2048;
  localparam int FRAMES = 3;
  localparam int DEEP_TURNS = 11;
  localparam int DEEP_CLASS_COUNT = 64;
  localparam int FRAME_WORDS = 2049;
  localparam int TRACKED_PULSES = 2;
  localparam int BASE_LEVEL = 120;
  localparam int HIT_LEVEL = 40;
  localparam int DENSE_STEP = 150;
  localparam int LEAD = 300;
  localparam int LOAD_LEAD = 3 * 64;
  localparam int SHOWN_ERRORS = 20;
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
    if (errors <= SHOWN_ERRORS) begin
      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
    end else if (errors == SHOWN_ERRORS + 1) begin
      $display("BENCH FAIL: further errors counted, not shown");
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
  real reg_edge_ns;

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.333;
    end
    forever begin
      #(core_period_ns / 2.0);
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
  int offsets[PADS];
  int largest_offset;
  string case_name;
  int seed;
  int cycle_limit;
  int frame_count;
  int frame_turns;

  function automatic int sample_of(int pad, int s);
    int value;
    value = level + pulse[pad][s];
    return value < 0 ? 0 : value > 1023 ? 1023 : value;
  endfunction

  // an impulse at every crossing and a third of it two samples later
  function automatic void plan_paired(int first, int last);
    for (int s = first; s + 2 <= last; s += 3) begin
      for (int k = 0; k < PADS; k++) begin
        int amplitude;
        amplitude = random_range(150, 600);
        pulse[k][s] += amplitude;
        pulse[k][s + 2] += amplitude / 3;
      end
    end
  endfunction

  function automatic void plan_random(int first, int last);
    for (int s = first; s <= last; s++) begin
      for (int k = 0; k < PADS; k++) begin
        if (random_range(0, 99) < 40) begin
          pulse[k][s] += random_range(50, 700);
        end
      end
    end
  endfunction

  // an impulse every second sample, the first one doubled so that the shaped level falls after
  // it; with the third tail tap equal to the first, every second sample is then a peak
  function automatic void plan_dense(int first, int last);
    for (int s = first; s <= last; s += 2) begin
      for (int k = 0; k < PADS; k++) begin
        pulse[k][s] += s == first ? 2 * DENSE_STEP : DENSE_STEP;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (model != null && $realtime > 1.0) begin
      drive_inputs();
      watch_stream();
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
    if (s >= cycle_limit) begin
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

  // frame timing as seen on the stream
  int turn_first;
  int word_index;
  int frames_read;
  bit header_seen;
  int header_edge;
  int header_latency;
  int take_edge;
  int last_edge;
  int idle_cycles;
  int first_idle_word;
  longint frame_hits;
  int cycles_min;
  int cycles_max;
  int latency_min;
  int latency_max;
  longint hits_min;
  longint hits_max;
  longint expected_hits;
  int class_three_min;
  int class_three_max;

  // the header appears in the cycle after the edge at which readout_valid rose
  function automatic void watch_stream();
    if (!reset_applied || core_rst_n !== 1'b1) begin
      return;
    end
    if (readout_valid !== 1'b0 && readout_valid !== 1'b1) begin
      fail("readout_valid unknown");
      return;
    end
    if (word_index == 0 && !header_seen && readout_valid) begin
      header_seen = 1;
      header_edge = cycle;
      header_latency = cycle - (turn_first + TURN * frame_turns * (frames_read + 1));
      if (readout_data[63:56] !== FRAME_HEADER_MARK) begin
        fail($sformatf("frame %0d begins with %h, no header mark", frames_read, readout_data));
      end
    end
    if (word_index > 0 && !readout_valid) begin
      idle_cycles++;
      if (first_idle_word < 0) begin
        first_idle_word = word_index;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (transfer_pending && core_rst_n === 1'b1) begin
      transfer_pending = 0;
      take_word(transfer_word);
    end
  end

  function automatic void take_word(logic [63:0] word);
    if (model.frames.transfer(word, cycle)) begin
      fail(model.frames.message);
    end

    if (word_index == 0) begin
      if (!header_seen) begin
        fail($sformatf("frame %0d header taken without being seen", frames_read));
      end
      if (word[63:56] !== FRAME_HEADER_MARK || word[22:0] !== '0) begin
        fail($sformatf("frame %0d header %h has a bad mark or nonzero low bits", frames_read, word));
      end
      if (word[55:40] !== 16'(frames_read)) begin
        fail($sformatf("frame number %0d out of sequence in header %h, %0d due", word[55:40], word, frames_read));
      end
      if (word[39:24] !== 16'(frame_turns) || word[23] !== 1'b0) begin
        fail($sformatf("frame %0d header %h gives %0d turns, overrun %b, expected %0d turns and no overrun",
                       frames_read, word, word[39:24], word[23], frame_turns));
      end
      take_edge = cycle;
      idle_cycles = 0;
      first_idle_word = -1;
      frame_hits = 0;
    end else begin
      frame_hits += word[15:0];
      class_three_min = word[63:52] < class_three_min ? int'(word[63:52]) : class_three_min;
      class_three_max = word[63:52] > class_three_max ? int'(word[63:52]) : class_three_max;
    end
    last_edge = cycle;
    word_index++;

    if (word_index == FRAME_WORDS) begin
      close_frame();
    end
  endfunction

  function automatic void close_frame();
    int cycles;
    cycles = last_edge - take_edge + 1;
    $display("frame %0d: header at e_n + %0d, %0d words in %0d cycles, %0d idle, hits %0d", frames_read,
             header_latency, FRAME_WORDS, cycles, idle_cycles, frame_hits);
    if (cycles != FRAME_WORDS || idle_cycles != 0) begin
      fail($sformatf("frame %0d took %0d cycles for %0d words, readout_valid low in %0d, first before word %0d",
                     frames_read, cycles, FRAME_WORDS, idle_cycles, first_idle_word));
    end
    if (expected_hits >= 0 && frame_hits != expected_hits) begin
      fail($sformatf("frame %0d holds %0d hits, the bench expects %0d", frames_read, frame_hits, expected_hits));
    end
    cycles_min = frames_read == 0 || cycles < cycles_min ? cycles : cycles_min;
    cycles_max = frames_read == 0 || cycles > cycles_max ? cycles : cycles_max;
    latency_min = frames_read == 0 || header_latency < latency_min ? header_latency : latency_min;
    latency_max = frames_read == 0 || header_latency > latency_max ? header_latency : latency_max;
    hits_min = frames_read == 0 || frame_hits < hits_min ? frame_hits : hits_min;
    hits_max = frames_read == 0 || frame_hits > hits_max ? frame_hits : hits_max;
    frames_read++;
    word_index = 0;
    header_seen = 0;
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
    if (address == REG_FRAME_TURNS) begin
      model.frames.frame_turns = value + 1;
    end else if (address >= REG_CLASS_THRESHOLD_1 && address <= REG_CLASS_THRESHOLD_3) begin
      model.class_threshold[address - REG_CLASS_THRESHOLD_1] = value;
    end else if (address >= REG_PAD_BASE && address[4:0] == PAD_HIT_THRESHOLD) begin
      model.pads[(address - REG_PAD_BASE) >> 5].hit_threshold = value;
    end else if (address >= REG_PAD_BASE && address[4:0] == PAD_SAMPLE_OFFSET) begin
      model.sample_offset[(address - REG_PAD_BASE) >> 5] = value;
    end else if (address >= REG_PAD_BASE && address[4:0] >= PAD_TEMPLATE_BASE) begin
      model.pads[(address - REG_PAD_BASE) >> 5].taps[address[4:0] - PAD_TEMPLATE_BASE] = value;
    end
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input int value);
    logic [31:0] data;
    reg_access(0, address, 0, data);
    if (data !== 32'(value)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, data, value));
    end
  endtask

  function automatic logic [11:0] pad_register(int pad, logic [4:0] offset);
    return REG_PAD_BASE + 12'(pad * 32) + 12'(offset);
  endfunction

  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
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

  // offsets and taps before the memory clear ends, thresholds once the baseline has settled
  task automatic bring_up();
    logic [31:0] data;
    int polls;
    for (int k = 0; k < PADS; k++) begin
      write_setting(pad_register(k, PAD_SAMPLE_OFFSET), offsets[k]);
      write_setting(pad_register(k, PAD_TEMPLATE_BASE), 512);
      write_setting(pad_register(k, PAD_TEMPLATE_BASE + 5'd1), 512);
      if (case_name == "dense" || case_name == "deep") begin
        write_setting(pad_register(k, PAD_TEMPLATE_BASE + 5'd3), 512);
      end
    end
    write_setting(REG_FRAME_TURNS, frame_turns - 1);

    // every hit in class 3, whose count then passes bit 6 within the frame
    if (case_name == "deep") begin
      write_setting(REG_CLASS_THRESHOLD_1, 0);
      write_setting(REG_CLASS_THRESHOLD_2, 0);
      write_setting(REG_CLASS_THRESHOLD_3, 0);
    end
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
      write_setting(pad_register(k, PAD_HIT_THRESHOLD), HIT_LEVEL);
    end
  endtask

  task automatic run_case();
    int last;
    turn_first = cycle + LEAD;
    last = turn_first + TURN * frame_count * frame_turns;
    if (last + TURN / 2 >= cycle_limit) begin
      fail($sformatf("the case needs %0d cycles, its plan holds %0d", last + TURN / 2, cycle_limit));
      $finish;
    end
    for (int t = 0; t <= frame_count * frame_turns; t++) begin
      marker[turn_first + TURN * t] = 1;
    end
    case (case_name)
      "paired": plan_paired(turn_first - LOAD_LEAD, cycle_limit - 1);
      "random": plan_random(turn_first - LOAD_LEAD, cycle_limit - 1);
      "dense", "deep": plan_dense(turn_first - LOAD_LEAD, cycle_limit - 1);
      default: ;
    endcase

    wait_until(last + 200);
    while (frames_read < frame_count && cycle < last + TURN / 2) begin
      wait_until(cycle + 64);
    end

    // nothing more on the stream until the next turn
    wait_until(cycle + 200);
    if (word_index != 0 || header_seen) begin
      fail($sformatf("%0d words of a frame after the last one expected", word_index + int'(header_seen)));
    end

    expect_register("QUEUE_OVERFLOWS", REG_QUEUE_OVERFLOWS, 0);
    expect_register("OVERRUN_COUNT", REG_OVERRUN_COUNT, 0);
    expect_register("MARKER_ERRORS", REG_MARKER_ERRORS, 0);
    expect_register("FRAME_NUMBER", REG_FRAME_NUMBER, frame_count);
  endtask

  task automatic report();
    if (frames_read < frame_count) begin
      fail($sformatf("only %0d of %0d frames read out", frames_read, frame_count));
    end
    if (frames_read == 0) begin
      return;
    end
    if (case_name == "paired" || case_name == "random" || case_name == "dense" || case_name == "deep") begin
      if (hits_min == 0) begin
        fail("a loaded frame holds no hit");
      end
    end
    if (case_name == "deep" && class_three_min < DEEP_CLASS_COUNT) begin
      fail($sformatf("a record holds a class 3 count of %0d, below the %0d that the case must reach",
                     class_three_min, DEEP_CLASS_COUNT));
    end
    $display("frame cycles min %0d max %0d over %0d frames", cycles_min, cycles_max, frames_read);
    if (latency_min == latency_max) begin
      $display("header at e_n + %0d (D = %0d)", latency_min, largest_offset);
    end else begin
      $display("header at e_n + %0d to e_n + %0d (D = %0d)", latency_min, latency_max, largest_offset);
    end
    $display("hits per frame min %0d max %0d, model tagged %0d untagged %0d, cycles %0d", hits_min, hits_max,
             model.tagged_hits, model.untagged_hits, cycle);
    $display("class 3 hits per record min %0d max %0d", class_three_min, class_three_max);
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
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "quiet";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h2545_F491;
    end
    errors = 0;
    cycle = 0;
    level = 0;
    foreach (pulse[k, s]) begin
      pulse[k][s] = 0;
    end
    foreach (marker[s]) begin
      marker[s] = 0;
    end

    // offsets, frames and expected hits by case
    offsets = '{0, 0, 0, 0};
    expected_hits = -1;
    cycle_limit = SHORT_CYCLES;
    frame_count = FRAMES;
    frame_turns = 1;
    case (case_name)
      "quiet": expected_hits = 0;
      "quiet_offset": begin
        offsets = '{0, 15, 6, 0};
        expected_hits = 0;
      end
      "paired": ;
      // pads 1 and 3 a sample later, so that their two-hit slots are the one-hit slots of
      // pads 0 and 2 and every slot takes two updates in successive cycles
      "dense": begin
        offsets = '{0, 1, 0, 1};
        expected_hits = PADS * TURN / 2;
      end
      // the dense load over one frame of eleven turns
      "deep": begin
        offsets = '{0, 1, 0, 1};
        cycle_limit = MAX_CYCLES;
        frame_count = 1;
        frame_turns = DEEP_TURNS;
        expected_hits = PADS * TURN / 2 * DEEP_TURNS;
      end
      "random": begin
        for (int k = 0; k < PADS; k++) begin
          offsets[k] = random_range(0, 15);
        end
      end
      default: begin
        $display("BENCH FAIL: unknown case %s", case_name);
        $finish;
      end
    endcase
    largest_offset = 0;
    foreach (offsets[k]) begin
      largest_offset = offsets[k] > largest_offset ? offsets[k] : largest_offset;
    end

    word_index = 0;
    frames_read = 0;
    header_seen = 0;
    class_three_min = 4095;
    class_three_max = 0;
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
    $display("drain rate, case %s, seed %0d, offsets %0d %0d %0d %0d, core_clk %0.3f ns", case_name, seed,
             offsets[0], offsets[1], offsets[2], offsets[3], core_period_ns);

    power_on();
    bring_up();
    run_case();
    report();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
