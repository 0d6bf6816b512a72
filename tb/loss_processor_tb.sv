package loss_processor_bench;

  localparam int PADS = 4;
  localparam int MAX_CYCLES = 1 << 18;
  localparam int SHAPE_LENGTH = 16;
  localparam int SHAPES = 4;

  class bench_log;
    static int errors = 0;

    static function void fail(string text, int cycle);
      errors++;
      if (errors <= 10) begin
        $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
      end
      if (errors == 10) begin
        $display("BENCH FAIL: %0d errors, stopping", errors);
        $finish;
      end
    endfunction
  endclass

  // samples, markers and injection flags planned ahead, by sample index
  class stimulus_plan;
    int pulse[PADS][MAX_CYCLES];
    bit marker[MAX_CYCLES];
    bit injection[MAX_CYCLES];
    int high;
    int level[PADS];
    int change_cycle[PADS][$];
    int change_level[PADS][$];
    int unsigned random_state;

    int shape_raw[SHAPES][SHAPE_LENGTH];
    int shape_length[SHAPES];
    int shape_peak[SHAPES];
    int shape_gain[SHAPES];
    int shape_taps[SHAPES][16];

    function new(int seed);
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h2545_F491);
      if (random_state == 0) begin
        random_state = 1;
      end
      high = MAX_CYCLES - 1;
      clear(0);
    endfunction

    // own generator, so a run repeats whatever the simulator seeds
    function int unsigned next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int range(int low, int high_value);
      return low + int'(next() % unsigned'(high_value - low + 1));
    endfunction

    function void clear(int from);
      for (int s = from; s <= high; s++) begin
        for (int k = 0; k < PADS; k++) begin
          pulse[k][s] = 0;
        end
        marker[s] = 0;
        injection[s] = 0;
      end
      for (int k = 0; k < PADS; k++) begin
        change_cycle[k].delete();
        change_level[k].delete();
        level[k] = 0;
      end
      high = from;
    endfunction

    function void mark(int index);
      if (index > high) begin
        high = index;
      end
    endfunction

    // the template is the shaped pulse scaled to its peak, the lead tap the sample before it
    function void define_shape(int shape, int values[$]);
      int shaped[SHAPE_LENGTH + 2];
      int peak;
      shape_length[shape] = values.size();
      for (int i = 0; i < SHAPE_LENGTH; i++) begin
        shape_raw[shape][i] = i < values.size() ? values[i] : 0;
      end
      foreach (shaped[i]) begin
        shaped[i] = 0;
        for (int j = 0; j < 3; j++) begin
          if (i - j >= 0 && i - j < SHAPE_LENGTH) begin
            shaped[i] += (j == 1 ? 2 : 1) * shape_raw[shape][i - j];
          end
        end
      end
      peak = 0;
      foreach (shaped[i]) begin
        if (shaped[i] >= shaped[peak]) begin
          peak = i;
        end
      end
      shape_peak[shape] = peak;
      shape_gain[shape] = shaped[peak];
      for (int age = 0; age < 16; age++) begin
        int tap;
        int index;
        index = age == 0 ? peak - 1 : peak + age;
        tap = index >= 0 && index < SHAPE_LENGTH + 2 ? (1024 * shaped[index] + shaped[peak] / 2) / shaped[peak] : 0;
        shape_taps[shape][age] = tap < 0 ? 0 : tap > 1023 ? 1023 : tap;
      end
    endfunction

    function void base(int pad, int from, int value);
      change_cycle[pad].push_back(from);
      change_level[pad].push_back(value);
    endfunction

    function bit add_pulse(int pad, int peak, int scale, int shape, int now);
      int start;
      start = peak - shape_peak[shape];
      if (start <= now + 2 || start + SHAPE_LENGTH >= MAX_CYCLES) begin
        bench_log::fail($sformatf("pulse on pad %0d at sample %0d is outside the plan", pad, peak), now);
        return 0;
      end
      for (int i = 0; i < shape_length[shape]; i++) begin
        pulse[pad][start + i] += (scale * shape_raw[shape][i] + 512) >>> 10;
      end
      mark(start + shape_length[shape]);
      return 1;
    endfunction

    function void add_marker(int index);
      marker[index] = 1;
      mark(index);
    endfunction

    function void add_injection(int from, int stop);
      for (int s = from; s < stop; s++) begin
        injection[s] = 1;
      end
      mark(stop);
    endfunction

    // ADC code of one pad for sample s, called once per sample in order
    function int sample(int pad, int s);
      int value;
      while (change_cycle[pad].size() > 0 && change_cycle[pad][0] <= s) begin
        void'(change_cycle[pad].pop_front());
        level[pad] = change_level[pad].pop_front();
      end
      value = level[pad] + pulse[pad][s];
      return value < 0 ? 0 : value > 1023 ? 1023 : value;
    endfunction

    // raw scale for a shaped amplitude in a random class (thresholds 64, 160, 400)
    function int random_scale(int shape);
      int amplitude;
      case (range(0, 3))
        0: amplitude = range(45, 58);
        1: amplitude = range(72, 150);
        2: amplitude = range(175, 385);
        default: amplitude = range(420, 860);
      endcase
      return amplitude * 1024 / shape_gain[shape] / 2 * 2;
    endfunction
  endclass

endpackage

module loss_processor_tb;
  import loss_processor_pkg::*;

  typedef loss_processor_model::reference_model reference_model_t;
  typedef loss_processor_model::crossing_t crossing_t;

  localparam int MAX_CYCLES = loss_processor_bench::MAX_CYCLES;
  localparam int STANDARD = 0;
  localparam int SHORT = 1;
  localparam int FLAT = 2;
  localparam int LONG = 3;
  localparam int TURN = 3 * 2048;
  localparam int TRACKED_PULSES = 2;
  localparam real RESET_NS = 160.0;
  localparam real REG_PERIOD_NS = 40.0;

  typedef enum int {HELD, ARMING, ARMED} permit_phase_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_PERIODIC, READY_BURSTS} ready_mode_t;

  // ports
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

  // run settings
  string test_name;
  int seed;
  real core_period_ns;
  real reg_phase_ns;
  real reg_edge_ns;
  reference_model_t model;
  loss_processor_bench::stimulus_plan plan;
  int cycle;

  function automatic void fail(string text);
    loss_processor_bench::bench_log::fail(text, cycle);
  endfunction

  function automatic int random_range(int low, int high);
    return plan.range(low, high);
  endfunction

  // clocks
  real core_edge_ns;
  real core_rise_ns;

  initial begin
    core_clk = 0;
    core_edge_ns = 0.0;
    core_rise_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.333;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_edge_ns = $realtime;
      if (core_clk == 0) begin
        core_rise_ns = $realtime;
      end
      core_clk = ~core_clk;
    end
  end

  initial begin
    int phase_seed;
    reg_clk = 0;
    reg_edge_ns = -1.0;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    // the phase to core_clk changes with the seed and is no whole number of core periods
    reg_phase_ns = 3.0 + real'((phase_seed * 7919 + 131) % 36000) / 1000.0 + 0.0007 * real'(phase_seed % 7);
    #(reg_phase_ns);
    forever begin
      reg_edge_ns = $realtime;
      reg_clk = 1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // configuration shadow
  int cfg_offset[PADS];
  int cfg_threshold[PADS];
  int cfg_shape[PADS];
  int cfg_class[3];
  int cfg_gap_first;
  int cfg_gap_last;
  int cfg_frame_turns;
  int cfg_limit[4];

  function automatic void default_config();
    for (int k = 0; k < PADS; k++) begin
      cfg_offset[k] = 0;
      cfg_threshold[k] = 30;
      cfg_shape[k] = STANDARD;
    end
    cfg_class = '{64, 160, 400};
    cfg_gap_first = 1;
    cfg_gap_last = 0;
    cfg_frame_turns = 0;
    cfg_limit = '{24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF};
  endfunction

  bit zero_inputs;
  bit memories_ready_known;
  bit model_reset_pending;
  bit reset_applied;
  bit record_peaks;
  bit model_peak[PADS][int];

  function automatic void plan_pulse(int pad, int peak, int scale, int shape);
    void'(plan.add_pulse(pad, peak, scale, shape, cycle));
  endfunction

  // a hit of a pad whose tag falls on sample q
  function automatic void plan_hit(int pad, int q, int scale, int shape);
    void'(plan.add_pulse(pad, q + cfg_offset[pad], scale, shape, cycle));
  endfunction

  function automatic void plan_marker(int index);
    plan.add_marker(index);
  endfunction

  function automatic void plan_base(int pad, int from, int level);
    plan.base(pad, from, level);
  endfunction

  function automatic int random_scale(int shape);
    return plan.random_scale(shape);
  endfunction

  // one hit per slot on every pad, three samples apart
  function automatic void plan_sustained(int turn_start, int first_slot, int last_slot, int phase);
    for (int slot = first_slot; slot <= last_slot; slot++) begin
      for (int k = 0; k < PADS; k++) begin
        plan_hit(k, turn_start + 3 * slot + phase, random_scale(STANDARD), STANDARD);
      end
    end
  endfunction

  function automatic void plan_injection_slots(int turn_start, int first_slot, int last_slot);
    plan.add_injection(turn_start + 3 * first_slot, turn_start + 3 * (last_slot + 1));
  endfunction

  // register port requester
  int  access_request_cycle;
  int  access_ack_cycle;
  real access_ack_ns;
  int  core_reset_reg_edges;
  real core_reset_assert_ns;
  real core_reset_release_ns;

  // one requester process serves every access, which keeps the inlined code small
  typedef enum int {RAW, WRITE, READ, EXPECT} access_kind_t;
  bit           agent_request;
  access_kind_t agent_kind;
  bit           agent_write;
  logic [11:0]  agent_address;
  logic [31:0]  agent_data;
  logic [31:0]  agent_read_data;
  bit           agent_completed;

  task automatic agent_call(input access_kind_t kind, input bit write, input logic [11:0] address,
                            input logic [31:0] data);
    agent_kind = kind;
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_request = 1;
    wait (agent_request == 0);
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    agent_call(RAW, write, address, data);
    read_data = agent_read_data;
    completed = agent_completed;
  endtask

  task automatic write_register(input logic [11:0] address, input int value);
    agent_call(WRITE, 1, address, value);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    agent_call(READ, 0, address, 0);
    data = agent_read_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    agent_call(EXPECT, 0, address, expected);
  endtask

  initial begin
    agent_request = 0;
    forever begin
      wait (agent_request == 1);
      serve_access(agent_write, agent_address, agent_data, agent_read_data, agent_completed);
      if (agent_kind != RAW && !agent_completed) begin
        fail($sformatf("%s of 0x%03h did not complete", agent_write ? "write" : "read", agent_address));
      end else if (agent_kind == WRITE) begin
        mirror_write(agent_address, agent_data);
      end else if (agent_kind == EXPECT && agent_read_data !== agent_data) begin
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", agent_address, agent_read_data,
                       agent_data));
      end
      agent_request = 0;
    end
  end

  task automatic serve_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 0;
    read_data = '0;
    @(negedge reg_clk);
    while (reg_rst_n !== 1'b1 || reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1;
    access_request_cycle = cycle;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (reg_rst_n !== 1'b1) begin
        reg_req = 0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      if (waited > 400) begin
        fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
        reg_req = 0;
        return;
      end
    end
    read_data = reg_rdata;
    access_ack_cycle = cycle;
    access_ack_ns = reg_edge_ns;
    reg_req = 0;
    reg_write = 0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack !== 1'b1 || reg_rst_n !== 1'b1) begin
        break;
      end
      if (waited > 400) begin
        fail("reg_ack stays high after the request fell");
        break;
      end
    end
    completed = 1;
  endtask

  function automatic logic [31:0] register_mask(logic [11:0] address);
    if (address >= REG_PAD_BASE && address < REG_PAD_BASE + 12'h080) begin
      case (address[4:0])
        PAD_HIT_THRESHOLD: return 32'hFFF;
        PAD_SAMPLE_OFFSET: return 32'hF;
        default: return address[4:0] >= PAD_TEMPLATE_BASE ? 32'h3FF : 32'h0;
      endcase
    end
    case (address)
      REG_FRAME_TURNS: return 32'hFFF;
      REG_GAP_FIRST, REG_GAP_LAST: return 32'h7FF;
      REG_CLASS_THRESHOLD_1, REG_CLASS_THRESHOLD_2, REG_CLASS_THRESHOLD_3: return 32'hFFF;
      REG_GAP_LIMIT_TURN, REG_GAP_LIMIT_WINDOW, REG_INJ_LIMIT_TURN, REG_INJ_LIMIT_WINDOW: return 32'hFFFFFF;
      default: return 32'h0;
    endcase
  endfunction

  // a completed write reaches the model as well
  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    int value;
    value = data & register_mask(address);
    if (address >= REG_PAD_BASE && address < REG_PAD_BASE + 12'h080) begin
      int pad;
      pad = (address - REG_PAD_BASE) >> 5;
      case (address[4:0])
        PAD_HIT_THRESHOLD: model.pads[pad].hit_threshold = value;
        PAD_SAMPLE_OFFSET: begin
          if (!model.counter.valid) begin
            model.sample_offset[pad] = value;
          end
        end
        default: begin
          if (address[4:0] >= PAD_TEMPLATE_BASE) begin
            model.pads[pad].taps[address[4:0] - PAD_TEMPLATE_BASE] = value;
          end
        end
      endcase
      return;
    end
    case (address)
      REG_FRAME_TURNS: model.frames.frame_turns = value + 1;
      REG_GAP_FIRST: model.gap_first = value;
      REG_GAP_LAST: model.gap_last = value;
      REG_CLASS_THRESHOLD_1: model.class_threshold[0] = value;
      REG_CLASS_THRESHOLD_2: model.class_threshold[1] = value;
      REG_CLASS_THRESHOLD_3: model.class_threshold[2] = value;
      REG_GAP_LIMIT_TURN: model.permit.gap_limit_turn = value;
      REG_GAP_LIMIT_WINDOW: model.permit.gap_limit_window = value;
      REG_INJ_LIMIT_TURN: model.permit.inj_limit_turn = value;
      REG_INJ_LIMIT_WINDOW: model.permit.inj_limit_window = value;
      default: ;
    endcase
  endfunction

  function automatic logic [11:0] pad_register(int pad, logic [4:0] offset);
    return REG_PAD_BASE + 12'(pad * 32) + 12'(offset);
  endfunction

  // counters read during traffic: the value must be one the model held during the access
  task automatic check_hit_count(int pad);
    logic [31:0] data;
    int unsigned low;
    int unsigned high;
    read_register(pad_register(pad, PAD_HIT_COUNT), data);
    low = model.pads[pad].peaks_until(access_request_cycle - 24);
    high = model.pads[pad].peaks_until(access_ack_cycle);
    if (data < low || data > high) begin
      fail($sformatf("HIT_COUNT pad %0d reads %0d, model %0d..%0d", pad, data, low, high));
    end
  endtask

  task automatic check_baseline(int pad);
    logic [31:0] data;
    bit found;
    read_register(pad_register(pad, PAD_BASELINE), data);
    found = 0;
    for (int m = access_request_cycle - 34; m <= access_ack_cycle - loss_processor_model::LEARNING_DELAY; m++) begin
      if (model.pads[pad].accumulator(m) == int'(data)) begin
        found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("BASELINE pad %0d reads %0d, model %0d at the request and %0d at the acknowledge", pad, data,
                     model.pads[pad].accumulator(access_request_cycle - loss_processor_model::LEARNING_DELAY),
                     model.pads[pad].accumulator(access_ack_cycle - loss_processor_model::LEARNING_DELAY)));
    end
  endtask

  task automatic check_marker_errors();
    logic [31:0] data;
    int low;
    int high;
    read_register(REG_MARKER_ERRORS, data);
    low = model.counter.errors_after[loss_processor_model::ring(access_request_cycle - 24)];
    high = model.counter.errors_after[loss_processor_model::ring(access_ack_cycle)];
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("MARKER_ERRORS reads %0d, model %0d..%0d", data, low, high));
    end
  endtask

  task automatic check_queue_overflows(output int overflows);
    logic [31:0] data;
    read_register(REG_QUEUE_OVERFLOWS, data);
    overflows = data;
    if (data != 0) begin
      fail($sformatf("QUEUE_OVERFLOWS reads %0d", data));
    end
  endtask

  // frames whose headers are still to come may each add turns to the count
  task automatic check_frame_counters();
    logic [31:0] data;
    int pending_turns;
    pending_turns = model.counter.turn + 1 - model.frames.first_turn;
    read_register(REG_OVERRUN_COUNT, data);
    if (int'(data) < model.frames.overruns_seen || int'(data) > model.frames.overruns_seen + pending_turns) begin
      fail($sformatf("OVERRUN_COUNT reads %0d, frames show %0d with %0d turns not yet read out", data,
                     model.frames.overruns_seen, pending_turns));
    end
    read_register(REG_FRAME_NUMBER, data);
    if (int'(data) < model.frames.frame_number || int'(data) > model.frames.frame_number + pending_turns) begin
      fail($sformatf("FRAME_NUMBER reads %0d, %0d frames read out with %0d turns pending", data,
                     model.frames.frame_number, pending_turns));
    end
  endtask

  // cycle-level monitors
  permit_phase_t permit_phase[2];
  int arming_deadline[2];
  int trip_completion[2][$];
  int worst_latency[2];
  int trips_seen[2];
  crossing_t crossing_log[$];
  bit transfer_pending;
  logic [63:0] transfer_word;
  bit stalled_word;
  logic [63:0] stalled_data;
  ready_mode_t ready_mode;
  int ready_percent;
  int ready_period;
  int ready_run;
  bit ready_level;

  function automatic bit choose_ready(int s);
    case (ready_mode)
      READY_RANDOM: return random_range(0, 99) < ready_percent;
      READY_PERIODIC: return s % ready_period == 0;
      READY_BURSTS: begin
        if (ready_run == 0) begin
          ready_level = ~ready_level;
          ready_run = random_range(1, 24);
        end
        ready_run--;
        return ready_level;
      end
      default: return 1;
    endcase
  endfunction

  function automatic void check_permit(int observed);
    crossing_t crossing;
    bit tripped;
    while (model.permit.crossings.size() > 0) begin
      crossing = model.permit.crossings.pop_front();
      crossing_log.push_back(crossing);
      if (permit_phase[crossing.injection] != HELD) begin
        trip_completion[crossing.injection].push_back(crossing.completion);
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (j == 0 && beam_permit !== 1'b0 && beam_permit !== 1'b1 ||
          j == 1 && injection_inhibit !== 1'b0 && injection_inhibit !== 1'b1) begin
        fail("permit output unknown");
      end
      tripped = j == 0 ? beam_permit !== 1'b1 : injection_inhibit !== 1'b0;
      case (permit_phase[j])
        HELD: begin
          if (!tripped) begin
            fail($sformatf("%s re-armed without a PERMIT_ARM write", j == 0 ? "beam_permit" : "injection_inhibit"));
            permit_phase[j] = ARMED;
          end
        end
        ARMING: begin
          if (!tripped) begin
            permit_phase[j] = ARMED;
          end else if (observed > arming_deadline[j]) begin
            fail($sformatf("%s not re-armed by the PERMIT_ARM write", j == 0 ? "beam_permit" : "injection_inhibit"));
            permit_phase[j] = HELD;
          end
        end
        default: begin
          if (tripped) begin
            if (trip_completion[j].size() == 0) begin
              fail($sformatf("%s tripped with no sum above its limit", j == 0 ? "beam_permit" : "injection_inhibit"));
            end else begin
              int latency;
              latency = observed - trip_completion[j][0];
              if (latency < 11 || latency > 14) begin
                fail($sformatf("%s changed %0d edges after the sample completing the crossing hit (cycle %0d)",
                               j == 0 ? "beam_permit" : "injection_inhibit", latency, trip_completion[j][0]));
              end
              if (latency > worst_latency[j]) begin
                worst_latency[j] = latency;
              end
              trips_seen[j]++;
            end
            trip_completion[j].delete();
            permit_phase[j] = HELD;
          end else if (trip_completion[j].size() > 0 && observed - trip_completion[j][0] > 14) begin
            fail($sformatf("%s did not trip for the hit completed at cycle %0d",
                           j == 0 ? "beam_permit" : "injection_inhibit", trip_completion[j][0]));
            void'(trip_completion[j].pop_front());
          end
        end
      endcase
    end
  endfunction

  // STATUS against the pins and the permit phases, read while nothing is changing
  task automatic check_status(input bit counter_valid);
    logic [31:0] data;
    bit armed;
    read_register(REG_STATUS, data);
    armed = permit_phase[0] == ARMED && permit_phase[1] == ARMED;
    if (data[31:6] !== 0 || data[0] !== memories_ready_known || data[1] !== counter_valid ||
        data[2] !== beam_permit || data[3] !== injection_inhibit || data[4] !== armed) begin
      fail($sformatf("STATUS reads 0x%0h: ready %0d, counter_valid %0d, beam_permit %0d, injection_inhibit %0d, armed %0d expected",
                     data, memories_ready_known, counter_valid, beam_permit, injection_inhibit, armed));
    end
  endtask

  // outputs after the edge of the current cycle
  function automatic void observe_outputs();
    int observed;
    observed = cycle;
    if (!reset_applied) begin
      return;
    end
    if (core_rst_n !== 1'b1) begin
      if (readout_valid !== 1'b0) begin
        fail("readout_valid high during core reset");
      end
      if (beam_permit !== 1'b0 || injection_inhibit !== 1'b1) begin
        fail("permit outputs not held during core reset");
      end
      if (dac_baseline !== 32'h0) begin
        fail("dac_baseline not cleared by core reset");
      end
      permit_phase = '{HELD, HELD};
      trip_completion[0].delete();
      trip_completion[1].delete();
      stalled_word = 0;
      return;
    end
    if (stalled_word && (readout_valid !== 1'b1 || readout_data !== stalled_data)) begin
      fail("readout word withdrawn or changed before it was taken");
    end
    if (!model_reset_pending) begin
      for (int k = 0; k < PADS; k++) begin
        int expected;
        expected = (model.pads[k].accumulator(observed - loss_processor_model::LEARNING_DELAY - 1) >> 8) & 8'hFF;
        if (dac_baseline[8 * k +: 8] !== 8'(expected)) begin
          fail($sformatf("dac_baseline pad %0d is %0d, model %0d", k, dac_baseline[8 * k +: 8], expected));
        end
      end
      check_permit(observed);
    end
  endfunction

  // inputs for the sample captured at the next edge
  function automatic void drive_inputs();
    int s;
    int samples[PADS];
    bit marker;
    bit injection;
    bit ready;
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
      samples[k] = plan.sample(k, s);
      if (zero_inputs) begin
        samples[k] = 0;
      end
      bus[10 * k +: 10] = 10'(samples[k]);
    end
    marker = !zero_inputs && plan.marker[s];
    injection = !zero_inputs && plan.injection[s];
    adc_sample <= bus;
    turn_marker <= marker;
    injection_flag <= injection;
    model.step(samples, marker, injection, memories_ready_known);
    if (record_peaks) begin
      for (int k = 0; k < PADS; k++) begin
        if (model.pads[k].hit) begin
          model_peak[k][model.pads[k].hit_at] = 1;
        end
      end
    end

    ready = choose_ready(s);
    readout_ready <= ready;
    transfer_pending = 0;
    stalled_word = reset_applied && !ready && readout_valid === 1'b1 && core_rst_n === 1'b1;
    stalled_data = readout_data;
    if (reset_applied && ready && readout_valid === 1'b1 && core_rst_n === 1'b1) begin
      transfer_pending = 1;
      transfer_word = readout_data;
    end
  endfunction

  // nothing is judged before the first core reset
  always @(negedge core_clk) begin
    if (model != null && $realtime > 1.0) begin
      observe_outputs();
      drive_inputs();
    end
  end

  // a word counts when its edge was not overtaken by a core reset
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (transfer_pending && model != null) begin
      transfer_pending = 0;
      if (core_rst_n === 1'b1) begin
        if (model.frames.transfer(transfer_word, cycle)) begin
          fail(model.frames.message);
        end
      end
    end
  end

  // PERMIT_PAD_MASK writes reach the model at the reg_clk edge that captures the request. The write is
  // carried out at the fourth core edge after it (two synchronizer stages, decode, access), and the
  // model sums the first hit that it masks two or three cycles after the capture.
  bit mask_request_seen;
  int mask_access_edge;

  always @(posedge reg_clk) begin
    if (reg_req !== 1'b1) begin
      mask_request_seen = 0;
    end else if (!mask_request_seen && reg_write === 1'b1 && reg_addr === REG_PERMIT_PAD_MASK &&
                 reg_rst_n === 1'b1 && core_rst_n === 1'b1 && model != null) begin
      mask_request_seen = 1;
      if ($realtime - core_rise_ns < 0.1 || core_rise_ns + core_period_ns - $realtime < 0.1) begin
        fail("PERMIT_PAD_MASK request captured next to a core_clk edge");
      end
      mask_access_edge = cycle + 4;
      if (model.permit.schedule_mask(mask_access_edge, int'(reg_wdata[3:0]))) begin
        fail($sformatf("PERMIT_PAD_MASK write at edge %0d reached the model after the hits that it masks",
                       mask_access_edge));
      end
    end
  end

  // register port monitors
  always @(reg_ack) begin
    if (reset_applied && reg_rst_n === 1'b1 && $realtime != reg_edge_ns && $realtime > 0) begin
      fail("reg_ack changed between reg_clk edges");
    end
  end

  always @(posedge reg_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_reset_reg_edges++;
    end else begin
      core_reset_reg_edges = 0;
    end
  end

  always @(negedge reg_clk) begin
    if (reset_applied && reg_rst_n === 1'b0 && reg_ack !== 1'b0) begin
      fail("reg_ack high during register-port reset");
    end
    if (core_reset_reg_edges >= 3 && reg_ack !== 1'b0) begin
      fail("reg_ack high during core reset");
    end
  end

  // resets
  task automatic core_reset_assert();
    core_rst_n = 0;
    reset_applied = 1;
    core_reset_assert_ns = $realtime;
    zero_inputs = 1;
    memories_ready_known = 0;
    model_reset_pending = 1;
    plan.clear(cycle + 1);
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    core_reset_release_ns = $realtime;
  endtask

  task automatic core_reset(input real length_ns);
    core_reset_assert();
    random_delay(length_ns, length_ns);
    core_reset_release();
  endtask

  task automatic reg_reset(input real length_ns);
    reg_rst_n = 0;
    random_delay(length_ns, length_ns);
    reg_rst_n = 1;
  endtask

  // asynchronous events keep 0.2 ns away from every clock edge, so that no edge sees them in its
  // own time step
  function automatic real edge_distance(real at, real last_edge, real half_period);
    real phase;
    phase = at - last_edge - half_period * $floor((at - last_edge) / half_period);
    return phase < half_period - phase ? phase : half_period - phase;
  endfunction

  task automatic random_delay(input real low_ns, input real high_ns);
    real target;
    target = $realtime + low_ns + (high_ns - low_ns) * real'(random_range(0, 9999)) / 10000.0;
    while (edge_distance(target, core_edge_ns, core_period_ns / 2.0) < 0.2 ||
           edge_distance(target, reg_edge_ns, REG_PERIOD_NS / 2.0) < 0.2) begin
      target += 0.25;
    end
    #(target - $realtime);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // bring-up after core reset
  task automatic wait_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      read_register(REG_STATUS, data);
      if (data[0] === 1'b1) begin
        break;
      end
      polls++;
      if (polls > 100) begin
        fail("STATUS.ready never rose");
        return;
      end
    end
    memories_ready_known = 1;
  endtask

  task automatic write_template(input int pad, input int shape);
    for (int age = 0; age < 16; age++) begin
      if (model.pads[pad].taps[age] != plan.shape_taps[shape][age]) begin
        write_register(pad_register(pad, PAD_TEMPLATE_BASE + 5'(age)), plan.shape_taps[shape][age]);
      end
    end
  endtask

  // the full configuration, peak thresholds held off until the baseline has settled
  task automatic write_config();
    for (int k = 0; k < PADS; k++) begin
      write_register(pad_register(k, PAD_HIT_THRESHOLD), 12'hFFF);
      write_register(pad_register(k, PAD_SAMPLE_OFFSET), cfg_offset[k]);
      write_template(k, cfg_shape[k]);
    end
    write_register(REG_CLASS_THRESHOLD_1, cfg_class[0]);
    write_register(REG_CLASS_THRESHOLD_2, cfg_class[1]);
    write_register(REG_CLASS_THRESHOLD_3, cfg_class[2]);
    write_register(REG_GAP_FIRST, cfg_gap_first);
    write_register(REG_GAP_LAST, cfg_gap_last);
    write_register(REG_GAP_LIMIT_TURN, cfg_limit[0]);
    write_register(REG_GAP_LIMIT_WINDOW, cfg_limit[1]);
    write_register(REG_INJ_LIMIT_TURN, cfg_limit[2]);
    write_register(REG_INJ_LIMIT_WINDOW, cfg_limit[3]);
    write_register(REG_FRAME_TURNS, cfg_frame_turns);
  endtask

  task automatic settle_baseline();
    int waited;
    bit steady;
    waited = 0;
    forever begin
      wait_cycles(16);
      waited += 16;
      steady = 1;
      for (int k = 0; k < PADS; k++) begin
        if (model.pads[k].accumulator(cycle - 2) != model.pads[k].accumulator(cycle - 60) ||
            model.pads[k].residual_1 != 0) begin
          steady = 0;
        end
      end
      if (steady) begin
        break;
      end
      if (waited > 4000) begin
        fail("baseline did not settle in the model");
        break;
      end
    end
  endtask

  task automatic set_thresholds();
    for (int k = 0; k < PADS; k++) begin
      write_register(pad_register(k, PAD_HIT_THRESHOLD), cfg_threshold[k]);
    end
  endtask

  task automatic rearm();
    for (int j = 0; j < 2; j++) begin
      if (permit_phase[j] == HELD && !model.over_limit(j, cycle)) begin
        permit_phase[j] = ARMING;
        arming_deadline[j] = MAX_CYCLES;
      end
    end
    write_register(REG_PERMIT_ARM, 1);
    for (int j = 0; j < 2; j++) begin
      if (permit_phase[j] == ARMING) begin
        arming_deadline[j] = cycle + 12;
      end
    end
  endtask

  // configuration, memory clear, baseline, thresholds and arming, with the ADC held at 0 until
  // the clear is done. It runs in its own process, so the sequence is compiled once.
  bit bring_up_request;
  int bring_up_base;
  bit bring_up_arm;

  task automatic bring_up(input int base, input bit arm);
    bring_up_base = base;
    bring_up_arm = arm;
    bring_up_request = 1;
    wait (bring_up_request == 0);
  endtask

  initial begin
    bring_up_request = 0;
    forever begin
      wait (bring_up_request == 1);
      write_config();
      wait_ready();
      for (int k = 0; k < PADS; k++) begin
        plan_base(k, cycle + 2, bring_up_base);
      end
      zero_inputs = 0;
      settle_baseline();
      set_thresholds();
      if (bring_up_arm) begin
        rearm();
        wait_cycles(16);
      end
      bring_up_request = 0;
    end
  end

  // the reset pins are high while the supplies come up, so that the first
  // assertion is an edge for every asynchronously reset register, and it falls
  // between clock edges so that the outputs are judged only after it has acted
  task automatic power_on();
    wait_cycles(4);
    #1.0;
    core_rst_n = 0;
    reg_rst_n = 0;
    core_reset_assert();
    random_delay(RESET_NS, RESET_NS + 40.0);
    core_reset_release();
    random_delay(0.0, 20.0);
    reg_rst_n = 1;
    wait_cycles(4);
  endtask

  task automatic wait_frames(input int count, input int deadline);
    while (model.frames.frames_checked < count) begin
      wait_cycles(64);
      if (cycle > deadline) begin
        fail($sformatf("only %0d of %0d frames read out", model.frames.frames_checked, count));
        return;
      end
    end
  endtask

  task automatic expect_crossings(input int count);
    if (crossing_log.size() != count) begin
      fail($sformatf("model predicted %0d crossings, the case was built for %0d", crossing_log.size(), count));
    end
  endtask

  task automatic print_figures(input bit with_overflows);
    int overflows;
    if (with_overflows) begin
      check_queue_overflows(overflows);
      $display("FIGURE queue_overflows %0d", overflows);
    end
    if (trips_seen[0] > 0) begin
      $display("FIGURE permit_latency_cycles %0d", worst_latency[0]);
    end
  endtask

  task automatic finish_run();
    $display("frames checked %0d, tagged hits %0d, untagged hits %0d, trips %0d gap %0d injection, cycles %0d",
             model.frames.frames_checked, model.tagged_hits, model.untagged_hits, trips_seen[0], trips_seen[1],
             cycle);
    $display("FIGURE cycles %0d", cycle);
    if (loss_processor_bench::bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", loss_processor_bench::bench_log::errors);
    end
    $finish;
  endtask

  // sustained load with frames of one turn, gap and injection trips in every turn
  task automatic run_workload();
    int first;
    int phase;
    int loaded;
    loaded = 4;
    cfg_gap_first = 2040;
    cfg_gap_last = 2047;
    cfg_limit[0] = 20;
    cfg_limit[2] = 10;
    for (int k = 0; k < PADS; k++) begin
      cfg_offset[k] = random_range(0, 15);
    end
    bring_up(120, 1);

    phase = random_range(0, 2);
    first = cycle + 200;
    for (int t = 0; t <= loaded + 1; t++) begin
      plan_marker(first + TURN * t);
    end
    for (int t = 0; t < loaded; t++) begin
      plan_sustained(first + TURN * t, 0, 2047, phase);
      plan_injection_slots(first + TURN * t, 500, 503);
    end
    model.frames.loaded_from = 0;
    model.frames.loaded_until = loaded - 1;

    for (int t = 1; t <= loaded; t++) begin
      wait_until(first + TURN * t + 600);
      rearm();
      check_status(1);
      if (t == 2) begin
        for (int k = 0; k < PADS; k++) begin
          check_hit_count(k);
          check_baseline(k);
        end
      end
    end
    wait_frames(loaded, first + TURN * loaded + 3000);

    if (model.tagged_hits != 4 * 2048 * loaded || model.untagged_hits != 0) begin
      fail($sformatf("the model finds %0d tagged and %0d untagged hits for %0d loaded turns", model.tagged_hits,
                     model.untagged_hits, loaded));
    end
    for (int c = 0; c < 4; c++) begin
      if (model.class_hits[c] == 0) begin
        fail($sformatf("the workload produced no hit of class %0d", c));
      end
    end
    if (model.frames.loaded_slots == 0) begin
      fail("no loaded frame was read out");
    end else begin
      real per_slot;
      per_slot = real'(model.frames.loaded_hits) / real'(model.frames.loaded_slots);
      $display("FIGURE hits_per_slot %0.3f", per_slot);
    end
    print_figures(1);
    check_marker_errors();
    check_frame_counters();
  endtask

  // spike on a plateau, shaped 4 * level from three samples before the peak to age 15
  function automatic void plan_plateau(int pad, int peak, int level, int spike);
    if (peak - 3 <= cycle + 2) begin
      fail($sformatf("plateau on pad %0d at sample %0d is outside the plan", pad, peak));
      return;
    end
    for (int s = peak - 3; s <= peak + 15; s++) begin
      plan.pulse[pad][s] += s == peak - 1 ? level + spike : level;
    end
    plan.mark(peak + 16);
  endfunction

  // pad models run ahead over the plan
  loss_processor_model::pad_model ahead[PADS];
  int ahead_peaks[$];

  function automatic void run_ahead(loss_processor_model::pad_model copy, int pad, int last);
    while (copy.sample_index <= last) begin
      int value;
      value = plan.level[pad] + plan.pulse[pad][copy.sample_index];
      copy.step(value < 0 ? 0 : value > 1023 ? 1023 : value);
      if (copy.hit) begin
        ahead_peaks.push_back(copy.hit_at);
      end
    end
  endfunction

  // a hit and a probe pulse tuned on a model copy so that one count more or less of tail at the given
  // age decides the probe (a hit with above set, none without). The age-1 tail only sets whether the
  // residual rises into the next sample, so there the rise is tuned to 0 or 1 instead of the level.
  function automatic void plan_probe(int pad, int peak, int age, int height, int threshold, bit above);
    loss_processor_model::pad_model copy;
    int decision;
    int tail;
    int fixed;
    int tuned;
    int tuned_at;
    int error;
    int previous;
    int residual;
    int next;
    bit expected;

    decision = peak + (age < 2 ? 2 : age);
    tail = 2 * height * ahead[pad].taps[age] / 1024;
    if (age < 3) begin
      fixed = 4 * height / 5;
      tuned = age == 1 ? height - fixed : threshold - 2 * fixed + tail;
      tuned_at = decision;
    end else begin
      fixed = 7 * (threshold + tail) / 20;
      tuned = threshold + tail - 2 * fixed;
      tuned_at = decision - 2;
    end
    plan.pulse[pad][peak - 1] += height;
    plan.pulse[pad][decision - 1] += fixed;
    plan.pulse[pad][tuned_at] += tuned;
    plan.mark(peak + 20);
    for (int attempt = 0; attempt < 2; attempt++) begin
      copy = new ahead[pad];
      run_ahead(copy, pad, decision - 1);
      previous = copy.residual_1;
      run_ahead(copy, pad, decision);
      residual = copy.residual_1;
      error = age == 1 ? (above ? 0 : 1) - (residual - previous) : threshold + above - residual;
      plan.pulse[pad][tuned_at] += error;
      tuned += error;
    end

    // check the tuning, then keep the copy
    ahead_peaks.delete();
    copy = new ahead[pad];
    run_ahead(copy, pad, decision - 1);
    previous = copy.residual_1;
    run_ahead(copy, pad, decision);
    residual = copy.residual_1;
    run_ahead(copy, pad, decision + 1);
    next = copy.residual_1;
    expected = age == 1 ? !above : above;
    if (tuned < 0 || tuned + plan.level[pad] > 1023 || fixed + plan.level[pad] > 1023 || ahead_peaks.size() != 1 + expected ||
        ahead_peaks[0] != peak || expected && ahead_peaks[1] != decision || next >= residual ||
        age == 1 && (residual - previous != (above ? 0 : 1) || residual <= threshold) ||
        age > 1 && (residual != threshold + above || previous >= residual)) begin
      fail($sformatf("probe of pad %0d at age %0d (%0d) not tuned: residuals %0d %0d %0d, %0d hits, tuned %0d",
                     pad, age, above, previous, residual, next, ahead_peaks.size(), tuned));
    end
    ahead[pad] = copy;
  endfunction

  // the lead tap is tried at the long template's value and one above, against matching long pulses.
  // The accumulator is first nudged to the middle of its step, because the baseline loop would
  // otherwise wash out a small difference in the lead product.
  task automatic sweep_lead();
    localparam int SCALE = 500;
    int s;
    for (int variant = 0; variant < 2; variant++) begin
      for (int k = 0; k < PADS; k++) begin
        write_register(pad_register(k, PAD_TEMPLATE_BASE), plan.shape_taps[LONG][0] + variant);
      end
      s = cycle + 30;
      for (int k = 0; k < PADS; k++) begin
        int position;
        position = model.pads[k].accumulator(model.pads[k].sample_index - 3) % 64;
        plan.pulse[k][s] += (32 - position) / 4;
        plan_pulse(k, s + 20, SCALE, LONG);
      end
      wait_until(s + 80);
      for (int k = 0; k < PADS; k++) begin
        check_baseline(k);
      end
    end
  endtask

  // every tap bit is set on one pass and clear on the other, on every pad. The tap value and its
  // complement differ per pad, and from age 4 each list entry takes every probe.
  task automatic sweep_templates();
    localparam int AMPLITUDE = 1230;
    localparam int HEIGHT = 600;
    localparam int SPACING = 48;
    int level[PADS];
    int spike[PADS];
    int s;
    sweep_lead();
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < PADS; k++) begin
        write_register(pad_register(k, PAD_HIT_THRESHOLD), 12'hFFF);
      end
      for (int k = 0; k < PADS; k++) begin
        int tap;
        int peak;
        bit found;
        tap = 700 - 13 * k;
        if (pass == 1) begin
          tap = 1023 - tap;
        end

        // plateau matching the tap exactly
        found = 0;
        for (int l = AMPLITUDE * tap / 4096 - 4; l <= AMPLITUDE * tap / 4096 + 4 && !found; l++) begin
          for (int p = (AMPLITUDE - 4 * l) / 2 - 8; p <= (AMPLITUDE - 4 * l) / 2 + 8 && !found; p++) begin
            peak = 4 * l + 2 * p;
            if ((4096 * l + peak / 2) / peak == tap) begin
              level[k] = l;
              spike[k] = p;
              found = 1;
            end
          end
        end
        if (!found) begin
          fail($sformatf("no plateau gives the tap %0d", tap));
        end
        peak = 4 * level[k] + 2 * spike[k];
        write_register(pad_register(k, PAD_TEMPLATE_BASE), (1024 * (4 * level[k] + spike[k]) + peak / 2) / peak);
        for (int age = 1; age < 16; age++) begin
          write_register(pad_register(k, PAD_TEMPLATE_BASE + 5'(age)), tap);
        end
      end

      // plateaus for the lead tap
      for (int k = 0; k < PADS; k++) begin
        write_register(pad_register(k, PAD_HIT_THRESHOLD), AMPLITUDE * 4 / 5);
      end
      s = cycle + 40;
      for (int hit = 0; hit < 2; hit++) begin
        for (int k = 0; k < PADS; k++) begin
          plan_plateau(k, s + 5 * k, level[k], spike[k]);
        end
        s += 80;
      end
      wait_until(s + 40);

      // probes at age 1, then ages 2 to 15
      for (int phase = 0; phase < 2; phase++) begin
        int threshold;
        threshold = phase == 0 ? (pass == 0 ? 150 : 550) : (pass == 0 ? 600 : 950);
        for (int k = 0; k < PADS; k++) begin
          write_register(pad_register(k, PAD_HIT_THRESHOLD), threshold);
        end
        for (int k = 0; k < PADS; k++) begin
          ahead[k] = new model.pads[k];
        end
        s = cycle + 40;
        for (int age = phase == 0 ? 1 : 2; age <= (phase == 0 ? 1 : 15); age++) begin
          for (int round = 0; round < (age < 4 ? 2 : 4); round++) begin
            for (int k = 0; k < PADS; k++) begin
              plan_probe(k, s, age, HEIGHT, threshold, round % 2);
            end
            s += SPACING;
          end
        end
        wait_until(s + 40);
      end
      for (int k = 0; k < PADS; k++) begin
        check_hit_count(k);
      end
    end

    // baseline settled
    wait_cycles(200);
    for (int k = 0; k < PADS; k++) begin
      check_baseline(k);
    end
  endtask

  // residuals with hits 2, 3 and 4 samples apart, long templates, a flat top
  task automatic run_resolver();
    int first;
    int s;
    int planted[PADS][$];
    int missed;
    int pair_peak;
    int flat_peak;
    int flat_slot;
    cfg_frame_turns = 0;
    for (int k = 0; k < PADS; k++) begin
      cfg_offset[k] = random_range(0, 15);
      cfg_shape[k] = SHORT;
    end
    bring_up(120, 1);
    record_peaks = 1;

    first = cycle + 200;
    for (int t = 0; t <= 4; t++) begin
      plan_marker(first + TURN * t);
    end

    // trains 3 and 4 apart, and larger-then-smaller pairs 2 apart
    for (int k = 0; k < PADS; k++) begin
      s = first + 40;
      while (s < first + TURN - 200) begin
        if (random_range(0, 2) == 0) begin
          int larger;
          larger = random_range(240, 440);
          plan_pulse(k, s, larger, SHORT);
          plan_pulse(k, s + 2, larger * random_range(30, 55) / 100, SHORT);
          planted[k].push_back(s);
          planted[k].push_back(s + 2);
          s += 2;
        end else begin
          repeat (random_range(4, 9)) begin
            plan_pulse(k, s, random_scale(SHORT), SHORT);
            planted[k].push_back(s);
            s += random_range(3, 4);
          end
        end
        s += random_range(6, 12);
      end
    end
    // a smaller hit two samples after a larger one: 800 then 400 with T[1] = 0.75
    pair_peak = first + TURN - 120;
    plan_pulse(0, pair_peak, 334, SHORT);
    plan_pulse(0, pair_peak + 2, 166, SHORT);

    // long templates and a flat top while the next turn is quiet
    wait_until(first + TURN + 100);
    for (int k = 0; k < PADS; k++) begin
      write_register(pad_register(k, PAD_HIT_THRESHOLD), 12'hFFF);
    end
    for (int k = 0; k < PADS; k++) begin
      write_template(k, LONG);
    end
    flat_slot = random_range(600, 1400);
    write_register(REG_GAP_FIRST, flat_slot);
    write_register(REG_GAP_LAST, flat_slot);
    write_register(REG_GAP_LIMIT_TURN, 0);
    set_thresholds();
    if (cycle > first + 2 * TURN - 400) begin
      fail("reconfiguration ran into the next turn");
    end

    for (int k = 0; k < PADS; k++) begin
      s = first + 2 * TURN + 40;
      while (s < first + 3 * TURN - 200) begin
        int q;
        q = s - cfg_offset[k] - first - 2 * TURN;
        if (q < 3 * flat_slot - 40 || q > 3 * flat_slot + 40) begin
          plan_pulse(k, s, random_scale(LONG), LONG);
          planted[k].push_back(s);
        end
        s += random_range(8, 14);
      end
    end
    flat_peak = first + 2 * TURN + 3 * flat_slot + 1 + cfg_offset[1];
    plan_pulse(1, flat_peak, 200, FLAT);

    wait_frames(3, first + 3 * TURN + 3000);
    if (!model_peak[0].exists(pair_peak) || !model_peak[0].exists(pair_peak + 2)) begin
      fail("the model does not resolve the 800/400 pair");
    end
    missed = 0;
    for (int k = 0; k < PADS; k++) begin
      foreach (planted[k][i]) begin
        if (!model_peak[k].exists(planted[k][i])) begin
          missed++;
        end
      end
    end
    if (missed > 0) begin
      fail($sformatf("the model misses %0d of the planted hits", missed));
    end
    if (!model_peak[1].exists(flat_peak)) begin
      fail("the model does not find the flat top at its last sample");
    end
    expect_crossings(1);
    if (trips_seen[0] != 1) begin
      fail("the flat-top gap hit did not trip beam_permit");
    end
    for (int k = 0; k < PADS; k++) begin
      check_hit_count(k);
      check_baseline(k);
    end

    // a core reset while long pulses are tracked and no list has its first entry as the oldest, then
    // pile-up on the emptied lists
    s = cycle + 60;
    for (int k = 0; k < PADS; k++) begin
      for (int i = 0; i < 3; i++) begin
        plan_pulse(k, s + 9 * i, random_scale(LONG), LONG);
      end
    end
    wait_until(s + 24);
    for (int k = 0; k < PADS; k++) begin
      if (model.pads[k].hit_count % 3 == 2) begin
        plan_pulse(k, s + 30, random_scale(LONG), LONG);
      end
      plan_pulse(k, s + 39, random_scale(LONG), LONG);
    end
    wait_until(s + 51);
    for (int k = 0; k < PADS; k++) begin
      if (model.pads[k].hit_count % 3 == 0 || model.pads[k].peaks_until(cycle - 8) != model.pads[k].hit_count) begin
        fail($sformatf("pad %0d has %0d hits, a multiple of three or one in flight, at the core reset", k,
                       model.pads[k].hit_count));
      end
    end
    random_delay(0.0, core_period_ns);
    core_reset(RESET_NS);
    for (int k = 0; k < PADS; k++) begin
      cfg_shape[k] = LONG;
    end
    bring_up(120, 1);
    first = cycle + 200;
    plan_marker(first);
    plan_marker(first + TURN);
    for (int k = 0; k < PADS; k++) begin
      s = first + 40;
      while (s < first + TURN - 200) begin
        plan_pulse(k, s, random_scale(LONG), LONG);
        s += random_range(4, 9);
      end
    end
    wait_frames(model.frames.frames_checked + 1, first + TURN + 3000);
    for (int k = 0; k < PADS; k++) begin
      check_hit_count(k);
    end
    sweep_templates();
    print_figures(1);
  endtask

  // short turns from early markers: sums closed by the tag stages, aligned 256-turn windows
  task automatic run_turns();
    localparam int LENGTH = 96;
    localparam int TURNS = 516;
    int first;
    int phase;
    int hits[TURNS];
    int total;

    cfg_frame_turns = 4095;
    cfg_gap_first = 0;
    cfg_gap_last = 2047;
    cfg_limit[0] = 4;
    cfg_limit[1] = 260;
    cfg_offset = '{15, 9, 4, 0};
    bring_up(120, 1);

    phase = random_range(0, 2);
    first = cycle + 200;
    for (int t = 0; t < TURNS; t++) begin
      plan_marker(first + LENGTH * t);
      hits[t] = 1;
    end

    // three hits in turn 0 keep window 0 without its first turn under the limit through the two
    // hits of turn 512, so a window sum that restarts after its first turn misses the window 1 crossing
    hits[0] = 3;
    plan_hit(1, first + 3 * 8 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(2, first + 3 * 16 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(3, first + 3 * 24 + phase, random_scale(STANDARD), STANDARD);

    // exactly at the turn limit across a boundary, then one above it
    hits[2] = 4;
    plan_hit(0, first + LENGTH * 2 + 3 * 30 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(1, first + LENGTH * 2 + 3 * 30 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(0, first + LENGTH * 2 + 3 * 31 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(2, first + LENGTH * 2 + 3 * 31 + phase, random_scale(STANDARD), STANDARD);
    hits[3] = 4;
    plan_hit(0, first + LENGTH * 3 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(3, first + LENGTH * 3 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(0, first + LENGTH * 3 + 3 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(1, first + LENGTH * 3 + 3 + phase, random_scale(STANDARD), STANDARD);
    hits[6] = 5;
    plan_hit(3, first + LENGTH * 6 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(2, first + LENGTH * 6 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(1, first + LENGTH * 6 + 3 * 31 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(2, first + LENGTH * 6 + 3 * 31 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(0, first + LENGTH * 6 + 3 * 31 + phase, random_scale(STANDARD), STANDARD);

    // window 0 holds exactly 260, ending in the last slots of turn 255
    for (int t = 200; t < 211; t++) begin
      hits[t] = 0;
    end
    hits[255] = 4;
    plan_hit(1, first + LENGTH * 255 + 3 * 30 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(2, first + LENGTH * 255 + 3 * 30 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(3, first + LENGTH * 255 + 3 * 31 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(0, first + LENGTH * 255 + 3 * 31 + phase, random_scale(STANDARD), STANDARD);
    hits[256] = 4;
    plan_hit(0, first + LENGTH * 256 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(1, first + LENGTH * 256 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(0, first + LENGTH * 256 + 3 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(2, first + LENGTH * 256 + 3 + phase, random_scale(STANDARD), STANDARD);

    // window 1 crosses with the last hit of turn 511, from the pad with the largest offset
    total = 0;
    for (int t = 256; t < 511; t++) begin
      total += hits[t];
    end
    hits[511] = 261 - total;
    if (hits[511] != 3) begin
      fail("turn plan does not add up");
    end
    plan_hit(1, first + LENGTH * 511 + 3 * 30 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(2, first + LENGTH * 511 + 3 * 31 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(0, first + LENGTH * 511 + 3 * 31 + phase, random_scale(STANDARD), STANDARD);
    hits[512] = 2;
    plan_hit(0, first + LENGTH * 512 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(3, first + LENGTH * 512 + 3 + phase, random_scale(STANDARD), STANDARD);

    // steady single hits elsewhere
    total = 0;
    for (int t = 0; t < TURNS; t++) begin
      if (t < 256) begin
        total += hits[t];
      end
      if (hits[t] == 1) begin
        plan_hit(t % PADS, first + LENGTH * t + 3 * 16 + phase, random_scale(STANDARD), STANDARD);
      end
    end
    if (total != 260) begin
      fail("window plan does not add up");
    end

    wait_until(first + LENGTH * 9 + 40);
    rearm();
    wait_until(first + LENGTH * 300);
    check_marker_errors();
    wait_until(first + LENGTH * 514 + 40);
    rearm();
    wait_until(first + LENGTH * TURNS + 100);
    expect_crossings(2);
    if (trips_seen[0] != 2) begin
      fail("beam_permit did not trip exactly at the turn and window crossings");
    end
    check_marker_errors();
    print_figures(1);
  endtask

  // set swaps against hits in the first and last slots
  task automatic run_swap();
    int first;
    int phase;
    int loaded;
    loaded = 4;
    cfg_frame_turns = 0;
    cfg_offset = '{0, 15, random_range(1, 14), random_range(1, 14)};
    bring_up(120, 0);

    phase = random_range(0, 2);
    first = cycle + 200;
    for (int t = 0; t <= loaded + 1; t++) begin
      plan_marker(first + TURN * t);
    end
    for (int t = 0; t < loaded; t++) begin
      int turn_start;
      turn_start = first + TURN * t;
      for (int k = 0; k < PADS; k++) begin
        int slot;
        plan_hit(k, turn_start + phase, random_scale(STANDARD), STANDARD);
        plan_hit(k, turn_start + 3 + phase, random_scale(STANDARD), STANDARD);
        plan_hit(k, turn_start + 3 * 2046 + phase, random_scale(STANDARD), STANDARD);
        plan_hit(k, turn_start + 3 * 2047 + phase, random_scale(STANDARD), STANDARD);
        slot = 4;
        while (slot < 2040) begin
          plan_hit(k, turn_start + 3 * slot + phase, random_scale(STANDARD), STANDARD);
          slot += random_range(1, 40);
        end
      end
    end
    wait_frames(loaded, first + TURN * loaded + 3000);
    print_figures(1);
    check_frame_counters();
  endtask

  // sustained traffic of frames N = 1 over turns of the given length
  function automatic void plan_traffic(int first, int length, int turns, int loaded, int phase);
    for (int t = 0; t <= turns; t++) begin
      plan_marker(first + length * t);
    end
    for (int t = 0; t < loaded; t++) begin
      plan_sustained(first + length * t, 0, length / 3 - 1, phase);
    end
  endfunction

  // read and write transfers with a core reset in every core cycle of them
  task automatic core_reset_in_transfers();
    logic [31:0] data;
    bit completed;
    int span;
    int reference;
    bit redone;

    write_register(REG_GAP_FIRST, 12'h155);
    reference = cycle;
    read_register(REG_GAP_FIRST, data);
    span = cycle - reference + 8;

    for (int write = 0; write < 2; write++) begin
      for (int delay = 0; delay < span; delay++) begin
        logic [11:0] address;
        address = write ? REG_GAP_LAST : REG_GAP_FIRST;
        if (write) begin
          write_register(REG_GAP_LAST, 12'h111);
        end else begin
          write_register(REG_GAP_FIRST, 12'h155);
        end
        fork
          reg_access(write, address, 32'h2AA, data, completed);
          begin
            @(posedge reg_req);
            wait_cycles(delay);
            random_delay(0.0, core_period_ns);
            core_reset(RESET_NS);
          end
        join
        if (!completed) begin
          fail("transfer across a core reset did not complete");
          continue;
        end
        redone = access_ack_ns >= core_reset_release_ns;
        if (access_ack_ns >= core_reset_assert_ns + 3.0 * REG_PERIOD_NS && !redone) begin
          fail("reg_ack rose during core reset");
        end
        if (!write) begin
          logic [31:0] expected;
          expected = redone ? 32'h1 : 32'h155;
          if (data !== expected) begin
            fail($sformatf("read across core reset (delay %0d) returned 0x%0h, expected 0x%0h", delay, data,
                           expected));
          end
        end
        if (core_rst_n !== 1'b1) begin
          @(posedge core_rst_n);
        end
        expect_register(REG_ID, ID_VALUE);
        if (write) begin
          expect_register(REG_GAP_LAST, redone ? 32'h2AA : 32'h0);
        end
      end
    end
  endtask

  // core reset in mid-drain and mid-acquisition, hits on both sides of the first marker
  task automatic run_reset_core();
    localparam int LENGTH = 2520;
    int first;
    int phase;
    int checked;
    logic [31:0] data;

    cfg_frame_turns = 0;
    cfg_gap_first = 700;
    cfg_gap_last = 702;
    cfg_limit[0] = 6;
    for (int k = 0; k < PADS; k++) begin
      cfg_offset[k] = random_range(0, 15);
    end
    bring_up(120, 1);
    phase = random_range(0, 2);
    first = cycle + 200;
    plan_traffic(first, LENGTH, 6, 6, phase);

    // mid-drain: part of frame 0 is out and turn 1 is acquiring
    wait_until(first + LENGTH + 900);
    if (model.frames.word_index == 0) begin
      fail("no drain in progress for the mid-drain reset");
    end
    random_delay(0.0, core_period_ns);
    core_reset(RESET_NS);
    expect_register(REG_ID, ID_VALUE);
    read_register(REG_STATUS, data);
    if (data[1] !== 1'b0 || data[2] !== 1'b0 || data[3] !== 1'b1 || data[4] !== 1'b0) begin
      fail($sformatf("STATUS after core reset is 0x%0h", data));
    end

    // hits before the first marker go nowhere but HIT_COUNT
    bring_up(120, 1);
    first = cycle + 400;
    for (int k = 0; k < PADS; k++) begin
      for (int s = first - 300; s < first - 20; s += 3) begin
        plan_pulse(k, s + phase, random_scale(STANDARD), STANDARD);
      end
    end
    plan_traffic(first, LENGTH, 4, 3, phase);
    checked = model.frames.frames_checked;
    wait_frames(checked + 1, first + LENGTH + 3000);
    if (model.untagged_hits == 0) begin
      fail("no hit fell before the first marker");
    end
    for (int k = 0; k < PADS; k++) begin
      check_hit_count(k);
    end

    // mid-acquisition, away from any drain
    wait_until(first + 2 * LENGTH + 2300);
    random_delay(0.0, core_period_ns);
    core_reset(RESET_NS);
    bring_up(120, 1);
    first = cycle + 200;
    plan_traffic(first, LENGTH, 2, 2, phase);
    wait_frames(model.frames.frames_checked + 1, first + LENGTH + 3000);

    // a request made during core reset is carried out after it
    random_delay(0.0, 5.0);
    fork
      core_reset(RESET_NS + 200.0);
      begin
        #(30.0);
        expect_register(REG_ID, ID_VALUE);
        if (access_ack_ns < core_reset_release_ns) begin
          fail("request acknowledged during core reset");
        end
      end
    join

    core_reset_in_transfers();
    print_figures(0);
  endtask

  // transfers with a register-port reset in every reg_clk cycle of them
  task automatic reg_reset_in_transfers();
    logic [31:0] data;
    bit completed;
    int span;
    real start_ns;

    write_register(REG_INJ_LIMIT_WINDOW, 24'h055);
    start_ns = $realtime;
    read_register(REG_INJ_LIMIT_WINDOW, data);
    span = int'(($realtime - start_ns) / REG_PERIOD_NS) + 2;

    for (int write = 0; write < 2; write++) begin
      for (int delay = 0; delay < span; delay++) begin
        fork
          reg_access(write, REG_INJ_LIMIT_WINDOW, 32'h0AA, data, completed);
          begin
            @(posedge reg_req);
            repeat (delay) @(posedge reg_clk);
            random_delay(0.0, REG_PERIOD_NS);
            reg_reset(RESET_NS);
          end
        join
        read_register(REG_INJ_LIMIT_WINDOW, data);
        if (write ? data !== 32'h055 && data !== 32'h0AA : data !== 32'h055) begin
          fail($sformatf("INJ_LIMIT_WINDOW is 0x%0h after a register-port reset in a transfer", data));
        end
        write_register(REG_INJ_LIMIT_WINDOW, 24'h055);
      end
    end
    write_register(REG_INJ_LIMIT_WINDOW, cfg_limit[3]);
  endtask

  // register-port resets just after a write is captured, before the core synchronizer samples the
  // request (even attempts) and after its second sample (odd attempts)
  task automatic reg_reset_at_capture();
    logic [31:0] data;
    bit completed;
    int withdrawn;
    int carried;
    real capture_ns;
    real first_rise_ns;
    real reset_ns;

    withdrawn = 0;
    carried = 0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      write_register(REG_INJ_LIMIT_WINDOW, 24'h055);
      fork
        reg_access(1, REG_INJ_LIMIT_WINDOW, 32'h100 + attempt, data, completed);
        begin
          real low_ns;
          real high_ns;
          @(posedge reg_req);
          @(posedge reg_clk);
          capture_ns = $realtime;
          #(0.1);
          first_rise_ns = core_rise_ns > capture_ns ? core_rise_ns : core_rise_ns + core_period_ns;
          low_ns = capture_ns + 0.25;
          high_ns = first_rise_ns - 0.25;
          if (attempt % 2 != 0 || high_ns < low_ns) begin
            low_ns = first_rise_ns + core_period_ns + 0.25;
            high_ns = first_rise_ns + 2.0 * core_period_ns - 0.25;
          end
          reset_ns = low_ns + (high_ns - low_ns) * real'(random_range(0, 999)) / 1000.0;
          while (edge_distance(reset_ns, core_edge_ns, core_period_ns / 2.0) < 0.2 && reset_ns < high_ns) begin
            reset_ns += 0.1;
          end
          if (reset_ns > $realtime) begin
            #(reset_ns - $realtime);
          end
          reset_ns = $realtime;
          reg_reset(RESET_NS);
        end
      join
      if (completed) begin
        fail("a write withdrawn by a register-port reset was acknowledged");
      end
      read_register(REG_INJ_LIMIT_WINDOW, data);
      if (reset_ns < first_rise_ns) begin
        withdrawn++;
        if (data !== 32'h055) begin
          fail($sformatf("write withdrawn %0.2f ns after its capture, before the core sampled it, was carried out",
                         reset_ns - capture_ns));
        end
      end else if (reset_ns > first_rise_ns + core_period_ns) begin
        carried++;
        if (data !== 32'h100 + attempt) begin
          fail($sformatf("write withdrawn %0.2f ns after its capture, after the core synchronizer took it, was lost",
                         reset_ns - capture_ns));
        end
      end else if (data !== 32'h055 && data !== 32'h100 + attempt) begin
        fail($sformatf("INJ_LIMIT_WINDOW is 0x%0h after a write withdrawn at its capture", data));
      end
    end
    if (withdrawn < 3 || carried < 3) begin
      fail($sformatf("register-port resets at the capture: %0d before and %0d after the core sampled the request",
                     withdrawn, carried));
    end
    write_register(REG_INJ_LIMIT_WINDOW, cfg_limit[3]);
  endtask

  task automatic check_register_map();
    logic [31:0] data;
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_PERMIT_ARM, 0);
    expect_register(REG_FRAME_TURNS, 0);
    expect_register(REG_GAP_FIRST, 1);
    expect_register(REG_GAP_LAST, 0);
    expect_register(REG_CLASS_THRESHOLD_1, 12'h040);
    expect_register(REG_CLASS_THRESHOLD_2, 12'h100);
    expect_register(REG_CLASS_THRESHOLD_3, 12'h400);
    expect_register(REG_GAP_LIMIT_TURN, 24'hFFFFFF);
    expect_register(REG_GAP_LIMIT_WINDOW, 24'hFFFFFF);
    expect_register(REG_INJ_LIMIT_TURN, 24'hFFFFFF);
    expect_register(REG_INJ_LIMIT_WINDOW, 24'hFFFFFF);
    expect_register(REG_PERMIT_PAD_MASK, 0);
    expect_register(REG_MARKER_ERRORS, 0);
    expect_register(REG_OVERRUN_COUNT, 0);
    expect_register(REG_FRAME_NUMBER, 0);
    expect_register(REG_QUEUE_OVERFLOWS, 0);
    for (int k = 0; k < PADS; k++) begin
      expect_register(pad_register(k, PAD_HIT_THRESHOLD), 12'hFFF);
      expect_register(pad_register(k, PAD_SAMPLE_OFFSET), 0);
      expect_register(pad_register(k, PAD_BASELINE), 0);
      expect_register(pad_register(k, PAD_HIT_COUNT), 0);
      expect_register(pad_register(k, PAD_TEMPLATE_BASE + 5'(random_range(0, 15))), 0);
    end
    read_register(REG_STATUS, data);
    if (data[5:1] !== 5'b00100) begin
      fail($sformatf("STATUS after reset is 0x%0h", data));
    end

    // masks, read-only and unmapped addresses
    write_register(REG_FRAME_TURNS, 32'hFFFF_FFFF);
    expect_register(REG_FRAME_TURNS, 32'hFFF);
    write_register(REG_GAP_LIMIT_WINDOW, 32'hA5A5_A5A5);
    expect_register(REG_GAP_LIMIT_WINDOW, 32'hA5A5A5);
    write_register(pad_register(2, PAD_TEMPLATE_BASE + 5'd15), 32'hFFFF_FFFF);
    expect_register(pad_register(2, PAD_TEMPLATE_BASE + 5'd15), 32'h3FF);
    write_register(pad_register(1, PAD_TEMPLATE_BASE), 32'h0000_F555);
    expect_register(pad_register(1, PAD_TEMPLATE_BASE), 32'h155);
    write_register(pad_register(3, PAD_SAMPLE_OFFSET), 32'h1234_5677);
    expect_register(pad_register(3, PAD_SAMPLE_OFFSET), 32'h7);
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    write_register(REG_MARKER_ERRORS, 32'h55);
    expect_register(REG_MARKER_ERRORS, 0);
    write_register(12'h0FF, 32'h1234_5678);
    expect_register(12'h0FF, 0);
    expect_register(12'hFFF, 0);
    expect_register(pad_register(1, 5'h0F), 0);

    // back to reset values for the model
    write_register(REG_FRAME_TURNS, 0);
    write_register(REG_GAP_LIMIT_WINDOW, 24'hFFFFFF);
    write_register(pad_register(2, PAD_TEMPLATE_BASE + 5'd15), 0);
    write_register(pad_register(1, PAD_TEMPLATE_BASE), 0);
    write_register(pad_register(3, PAD_SAMPLE_OFFSET), 0);
  endtask

  // register-port reset alone in traffic and in transfers, both resets together
  task automatic run_reset_reg();
    localparam int LENGTH = 2520;
    int first;
    int phase;
    int checked;
    logic [31:0] data;
    bit completed;

    check_register_map();
    cfg_frame_turns = 0;
    for (int k = 0; k < PADS; k++) begin
      cfg_offset[k] = random_range(0, 15);
    end
    bring_up(120, 1);
    phase = random_range(0, 2);
    first = cycle + 200;
    plan_traffic(first, LENGTH, 8, 8, phase);

    // the core keeps acquiring and draining through a register-port reset
    wait_until(first + LENGTH + 600);
    fork
      reg_access(0, REG_MARKER_ERRORS, 0, data, completed);
      begin
        @(posedge reg_req);
        repeat (2) @(posedge reg_clk);
        random_delay(0.0, REG_PERIOD_NS);
        reg_reset(RESET_NS);
      end
    join
    expect_register(REG_ID, ID_VALUE);
    reg_reset_in_transfers();
    reg_reset_at_capture();
    checked = model.frames.frames_checked;
    wait_frames(checked + 1, cycle + 2 * LENGTH);
    for (int k = 0; k < PADS; k++) begin
      check_hit_count(k);
      check_baseline(k);
    end

    // both resets together from whatever state the traffic left
    wait_until(first + 5 * LENGTH + random_range(0, LENGTH - 1));
    fork
      reg_access(0, REG_STATUS, 0, data, completed);
      begin
        random_delay(0.0, 50.0);
        fork
          core_reset(RESET_NS);
          begin
            random_delay(0.0, 5.0);
            reg_reset(RESET_NS);
          end
        join
      end
    join
    expect_register(REG_ID, ID_VALUE);
    bring_up(120, 1);
    first = cycle + 200;
    plan_traffic(first, LENGTH, 2, 2, phase);
    checked = model.frames.frames_checked;
    wait_frames(checked + 1, first + LENGTH + 3000);
    print_figures(1);
    check_frame_counters();
  endtask

  // random, single-cycle and burst ready patterns, with turns short enough to overrun
  task automatic run_readout();
    localparam int LENGTH = 3072;
    localparam int TURNS = 9;
    int first;
    int phase;

    cfg_frame_turns = 0;
    for (int k = 0; k < PADS; k++) begin
      cfg_offset[k] = random_range(0, 15);
    end
    bring_up(120, 0);
    phase = random_range(0, 2);
    first = cycle + 200;
    plan_traffic(first, LENGTH, TURNS + 2, TURNS, phase);

    wait_until(first + LENGTH);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_until(first + 3 * LENGTH);
    ready_mode = READY_PERIODIC;
    ready_period = 3;
    wait_until(first + 5 * LENGTH);
    ready_mode = READY_BURSTS;
    wait_until(first + 7 * LENGTH);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    wait_until(first + 9 * LENGTH);
    ready_mode = READY_ALWAYS;
    wait_until(first + 11 * LENGTH);
    wait_cycles(2400);
    if (model.frames.frames_checked < 5) begin
      fail($sformatf("only %0d frames read out", model.frames.frames_checked));
    end
    if (model.frames.overruns_seen == 0) begin
      fail("no overrun under back-pressure");
    end
    print_figures(1);
    check_frame_counters();
  endtask

  // baseline steps under sustained load
  task automatic run_baseline();
    int first;
    int phase;
    int loaded;
    int step[PADS];
    loaded = 2;
    cfg_frame_turns = 0;
    for (int k = 0; k < PADS; k++) begin
      cfg_offset[k] = random_range(0, 15);
    end
    bring_up(120, 0);
    phase = random_range(0, 2);
    first = cycle + 200;
    plan_traffic(first, TURN, loaded + 1, loaded, phase);
    step = '{40, -35, 60, -20};
    for (int k = 0; k < PADS; k++) begin
      plan_base(k, first + 3000 + 7 * k, 120 + step[k]);
      plan_base(k, first + TURN + 3000 + 11 * k, 120 - step[k] / 2);
    end
    wait_until(first + 3100);
    for (int k = 0; k < PADS; k++) begin
      check_baseline(k);
    end
    wait_until(first + TURN + 3300);
    for (int k = 0; k < PADS; k++) begin
      check_baseline(k);
      check_hit_count(k);
    end
    wait_frames(loaded, first + TURN * loaded + 3000);
    print_figures(1);
  endtask

  // re-arm against open sums, four pads in one cycle, injection window
  task automatic run_permit();
    localparam int LENGTH = 1536;
    int first;
    int phase;
    int p;

    cfg_frame_turns = 4095;
    cfg_gap_first = 100;
    cfg_gap_last = 109;
    cfg_limit[0] = 3;
    cfg_limit[2] = 2;
    cfg_limit[3] = 7;
    cfg_offset = '{random_range(0, 15), 15, random_range(0, 15), 0};
    bring_up(120, 1);
    phase = random_range(0, 2);
    first = cycle + 200;
    for (int t = 0; t < 8; t++) begin
      plan_marker(first + LENGTH * t);
      plan_injection_slots(first + LENGTH * t, 200, 202);
    end

    // turn 0: both sums exactly at their limits
    plan_hit(0, first + 3 * 100 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(1, first + 3 * 104 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(2, first + 3 * 109 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(3, first + 3 * 200 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(1, first + 3 * 202 + phase, random_scale(STANDARD), STANDARD);

    // turn 1: four pads complete in one cycle and cross together
    p = first + LENGTH + 3 * 102 + 15;
    for (int k = 0; k < PADS; k++) begin
      plan_pulse(k, p, random_scale(STANDARD), STANDARD);
    end

    // turn 2: injection turn limit, turn 3 and 4: injection window limit
    for (int k = 0; k < 3; k++) begin
      plan_hit(k, first + 2 * LENGTH + 3 * (200 + k) + phase, random_scale(STANDARD), STANDARD);
    end
    plan_hit(3, first + 3 * LENGTH + 3 * 201 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(0, first + 3 * LENGTH + 3 * 202 + phase, random_scale(STANDARD), STANDARD);
    plan_hit(2, first + 4 * LENGTH + 3 * 200 + phase, random_scale(STANDARD), STANDARD);

    // re-arm while the turn sum is still above its limit, then after the turn closed
    wait_until(first + LENGTH + 3 * 400);
    if (permit_phase[0] != HELD) begin
      fail("beam_permit did not trip on four simultaneous gap hits");
    end
    rearm();
    wait_cycles(20);
    if (beam_permit !== 1'b0) begin
      fail("re-arm with the turn sum above its limit released beam_permit");
    end
    wait_until(first + 2 * LENGTH + 150);
    rearm();
    wait_until(first + 3 * LENGTH + 150);
    rearm();
    wait_until(first + 5 * LENGTH + 150);
    rearm();
    wait_cycles(20);
    if (injection_inhibit !== 1'b1) begin
      fail("re-arm with the window sum above its limit released injection_inhibit");
    end
    write_register(REG_INJ_LIMIT_WINDOW, 100);
    rearm();
    wait_until(first + 6 * LENGTH);
    expect_crossings(3);
    if (trips_seen[0] != 1 || trips_seen[1] != 2) begin
      fail($sformatf("trips seen: %0d gap, %0d injection, expected 1 and 2", trips_seen[0], trips_seen[1]));
    end
    print_figures(1);
  endtask

  // early, late and ignored markers under sustained load
  task automatic run_markers();
    int first;
    int phase;
    logic [31:0] data;

    cfg_frame_turns = 0;
    for (int k = 0; k < PADS; k++) begin
      cfg_offset[k] = random_range(0, 15);
    end

    // a marker during the memory clear is ignored
    plan_marker(cycle + 60);
    zero_inputs = 0;
    wait_cycles(80);
    read_register(REG_STATUS, data);
    if (data[1] !== 1'b0) begin
      fail("a marker during the memory clear made the counter valid");
    end
    bring_up(120, 0);
    expect_register(REG_MARKER_ERRORS, 0);

    phase = random_range(0, 2);
    first = cycle + 200;
    // turn 1 ends early after slot 999, turn 3 starts by the wrap alone
    plan_marker(first);
    plan_marker(first + TURN);
    plan_marker(first + TURN + 3000);
    plan_marker(first + 2 * TURN + 3000 + TURN);
    plan_sustained(first, 0, 2047, phase);
    plan_sustained(first + TURN, 0, 999, phase);
    plan_sustained(first + TURN + 3000, 0, 2047, phase);
    wait_frames(3, first + 2 * TURN + 6000);
    check_marker_errors();
    expect_register(REG_MARKER_ERRORS, 1);

    // the tag offsets are fixed once the counter runs
    write_register(pad_register(2, PAD_SAMPLE_OFFSET), cfg_offset[2] ^ 5);
    expect_register(pad_register(2, PAD_SAMPLE_OFFSET), cfg_offset[2]);

    // turns of three and then two samples, far below normal use, give updates of one slot three and
    // two cycles apart. They reach the lane 0 hold and the forwarding from W, which no normal turn does.
    first = cycle + 200;
    for (int t = 0; t < 40; t++) begin
      plan_marker(first + 3 * t);
      for (int k = 0; k < PADS; k++) begin
        plan_hit(k, first + 3 * t + 1, random_scale(STANDARD), STANDARD);
      end
    end

    // lanes drained first, so that the updates come exactly two cycles apart
    first += 200;
    for (int t = 0; t < 40; t++) begin
      plan_marker(first + 2 * t);
      plan_hit(t % 2, first + 2 * t, random_scale(STANDARD), STANDARD);
    end
    for (int t = 0; t < 32; t++) begin
      plan_marker(first + 80 + 96 * t);
    end
    wait_frames(model.frames.frames_checked + 2, first + 80 + 96 * 32 + 3000);
    print_figures(1);
    check_frame_counters();
  endtask

  // frames that end with a lone hit in their last slot and a turn marker held high for two samples,
  // once for each bank and once without the hit. The drain waits until that update has left its lane,
  // whichever lane it is in.
  task automatic run_drain();
    localparam int LAST = 800;
    localparam int TAIL = 2700;
    localparam int CASES = 5;
    int first;
    int start;
    int lone_pad;
    int phase;
    int frame_turn[CASES];
    int latency[CASES];

    cfg_frame_turns = 0;
    for (int k = 0; k < PADS; k++) begin
      cfg_offset[k] = random_range(0, 15);
    end
    bring_up(120, 0);
    lone_pad = random_range(0, PADS - 1);
    phase = random_range(0, 1);
    first = cycle + 200;

    // a first frame, so that every frame below starts with a swap
    plan_marker(first);
    start = first + 3 * LAST + 300;
    for (int index = 0; index < CASES; index++) begin
      int last;
      last = LAST + index;
      frame_turn[index] = 1 + 3 * index;
      plan_marker(start);
      for (int k = 0; k < PADS; k++) begin
        int slot;
        slot = random_range(0, 40);
        while (slot < last - 8) begin
          plan_hit(k, start + 3 * slot + random_range(0, 2), random_scale(STANDARD), STANDARD);
          slot += random_range(2, 40);
        end
      end
      if (index < 4) begin
        plan_hit(lone_pad, start + 3 * last + phase, random_scale(STANDARD), STANDARD);
      end
      plan_marker(start + 3 * (last + 1));
      plan_marker(start + 3 * (last + 1) + 1);
      start += 3 * (last + 1) + 1 + TAIL;
    end
    plan_marker(start);

    wait_frames(2 * CASES + 1, start + 3000);
    for (int index = 0; index < CASES; index++) begin
      if (!model.frames.header_latency.exists(frame_turn[index])) begin
        fail($sformatf("no header for the frame of turn %0d", frame_turn[index]));
        latency[index] = -1;
      end else begin
        latency[index] = model.frames.header_latency[frame_turn[index]];
      end
    end
    $display("header latency after the held marker, last hit in bank 0 to 3 and none: %0d %0d %0d %0d %0d",
             latency[0], latency[1], latency[2], latency[3], latency[4]);
    for (int bank = 0; bank < 4; bank++) begin
      if (latency[bank] < latency[4] + 4) begin
        fail($sformatf("readout of a frame ending with an update in bank %0d starts %0d cycles after the marker, %0d without it",
                       bank, latency[bank], latency[4]));
      end else if (latency[bank] != latency[0]) begin
        fail($sformatf("readout of a frame ending with an update in bank %0d starts %0d cycles after the marker, bank 0 %0d",
                       bank, latency[bank], latency[0]));
      end
    end
    check_marker_errors();
    print_figures(1);
    check_frame_counters();
  endtask

  // the access edge of a write whose request is captured by the reg_clk edge reg_cycles after the next
  // one, moved on by a reg_clk period while that edge lies within 0.5 ns of a core edge
  task automatic plan_access(input int reg_cycles, output real capture_ns, output int access_edge);
    real rise;
    real period;
    real span;
    @(posedge core_clk);
    rise = $realtime;
    @(posedge core_clk);
    period = $realtime - rise;
    @(posedge reg_clk);
    #(0.05);
    capture_ns = reg_edge_ns + REG_PERIOD_NS * reg_cycles;
    span = (capture_ns - core_rise_ns) / period;
    while ((span - $floor(span)) * period < 0.5 || ($floor(span) + 1.0 - span) * period < 0.5) begin
      capture_ns += REG_PERIOD_NS;
      span = (capture_ns - core_rise_ns) / period;
    end
    access_edge = cycle + int'($floor(span)) + 4;
  endtask

  // the requester raises reg_req at the falling reg_clk edge before the capture
  task automatic write_mask_at(input real capture_ns, input int access_edge, input int value);
    #(capture_ns - REG_PERIOD_NS + 0.5 - $realtime);
    write_register(REG_PERMIT_PAD_MASK, value);
    if (mask_access_edge != access_edge) begin
      fail($sformatf("PERMIT_PAD_MASK write carried out at edge %0d, planned for %0d", mask_access_edge,
                     access_edge));
    end
  endtask

  // every mask write of the mask run is placed away from core edges, so that its access edge is known
  task automatic write_mask(input int value);
    real capture_ns;
    int access_edge;
    plan_access(1, capture_ns, access_edge);
    write_mask_at(capture_ns, access_edge, value);
  endtask

  int planned_peaks[$];
  int hit_count_mark[PADS];

  // a hit completed by the given sample, whatever the pad's offset
  function automatic void plan_completion(int pad, int completion);
    plan_pulse(pad, completion - 1, random_scale(STANDARD), STANDARD);
    planned_peaks.push_back(PADS * (completion - 1) + pad);
  endfunction

  task automatic mark_hit_counts();
    logic [31:0] data;
    for (int k = 0; k < PADS; k++) begin
      read_register(pad_register(k, PAD_HIT_COUNT), data);
      hit_count_mark[k] = data;
    end
  endtask

  task automatic expect_hit_growth(input int pad, input int planted);
    logic [31:0] data;
    read_register(pad_register(pad, PAD_HIT_COUNT), data);
    if (int'(data) - hit_count_mark[pad] != planted) begin
      fail($sformatf("HIT_COUNT of pad %0d grew by %0d, %0d hits planted", pad, int'(data) - hit_count_mark[pad],
                     planted));
    end
  endtask

  // pads left out of the permit sums alone and together, mask writes at a turn boundary and inside a
  // 256-turn window, reset value and read-back. Hits are in gap and injection slots, so every counted
  // hit adds to all four sums, and the turn limits trip both outputs with the same hit.
  task automatic run_mask();
    localparam int LENGTH = 3072;
    localparam int LIMIT = 5;
    localparam int TURNS = 11;
    int first;
    int start[TURNS + 1];
    int boundary;
    int access_edge;
    real capture_ns;

    // reset value, read-back and neighbouring addresses
    expect_register(REG_PERMIT_PAD_MASK, 0);
    write_mask(32'hFFFF_FFFF);
    expect_register(REG_PERMIT_PAD_MASK, 32'hF);
    write_mask(32'h5A5A_5A5A);
    expect_register(REG_PERMIT_PAD_MASK, 32'hA);
    write_mask(32'hFFFF_FFF5);
    expect_register(REG_PERMIT_PAD_MASK, 32'h5);
    write_mask(0);
    write_register(12'h02D, 32'hF);
    write_register(pad_register(0, 5'h0D), 32'hF);
    write_register(REG_INJ_LIMIT_WINDOW, 24'h00000F);
    expect_register(REG_PERMIT_PAD_MASK, 0);
    expect_register(12'h02D, 0);
    expect_register(REG_INJ_LIMIT_WINDOW, 24'h00000F);
    write_register(REG_INJ_LIMIT_WINDOW, 24'hFFFFFF);
    expect_register(REG_ID, ID_VALUE);

    cfg_frame_turns = 0;
    cfg_gap_first = 0;
    cfg_gap_last = 2047;
    cfg_limit = '{LIMIT, 24'hFFFFFF, LIMIT, 24'hFFFFFF};
    cfg_offset = '{15, 0, 7, 15};
    bring_up(120, 1);
    record_peaks = 1;
    first = cycle + 200;
    for (int t = 0; t <= 5; t++) begin
      start[t] = first + LENGTH * t;
      plan_marker(start[t]);
    end
    for (int t = 0; t < 5; t++) begin
      plan_injection_slots(start[t], 300, 339);
    end
    plan.add_injection(start[5], start[5] + 7 * LENGTH);

    // each pad masked alone would trip both turn sums, and the other pads trip them with their last hit
    for (int k = 0; k < PADS; k++) begin
      wait_until(start[k] + 200);
      if (k > 0) begin
        rearm();
      end
      write_mask(1 << k);
      mark_hit_counts();
      for (int i = 0; i < LIMIT + 3; i++) begin
        plan_hit(k, start[k] + 3 * (300 + i) + 1, random_scale(STANDARD), STANDARD);
      end
      for (int i = 0; i <= LIMIT; i++) begin
        plan_hit((k + 1 + i % 3) % PADS, start[k] + 3 * (310 + 2 * i) + 1, random_scale(STANDARD), STANDARD);
      end
      wait_until(start[k] + 3 * 340);
      if (trips_seen[0] != k + 1 || trips_seen[1] != k + 1) begin
        fail($sformatf("with pad %0d masked the other pads tripped %0d gap and %0d injection outputs", k,
                       trips_seen[0], trips_seen[1]));
      end
      expect_hit_growth(k, LIMIT + 3);
    end

    // all four masked under a load that would trip
    wait_until(start[4] + 200);
    rearm();
    write_mask(4'hF);
    mark_hit_counts();
    for (int i = 0; i < LIMIT; i++) begin
      for (int k = 0; k < PADS; k++) begin
        plan_hit(k, start[4] + 3 * (300 + 8 * i + 2 * k) + 1, random_scale(STANDARD), STANDARD);
      end
    end
    wait_until(start[4] + 3 * 400);
    if (beam_permit !== 1'b1 || injection_inhibit !== 1'b0) begin
      fail("a load on four masked pads tripped the permit outputs");
    end
    for (int k = 0; k < PADS; k++) begin
      expect_hit_growth(k, LIMIT);
    end

    // turn boundary: pad 0 (offset 15) masked up to the write and pad 1 (offset 0) from it, with the
    // marker placed so that pad 1's first hit of the new turn is the first one masked. Pad 0's hits of
    // the old turn that arrive after the write count in the old turn and cross its limits.
    wait_until(start[5] + 200);
    write_mask(4'b0001);
    plan_hit(0, start[5] + 3 * 300 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(0, start[5] + 3 * 303 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(1, start[5] + 3 * 306 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(2, start[5] + 3 * 309 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(3, start[5] + 3 * 312 + 1, random_scale(STANDARD), STANDARD);
    wait_until(start[5] + LENGTH - 80);
    plan_access(5, capture_ns, access_edge);
    boundary = access_edge - loss_processor_model::MASK_LEAD - 1;
    if (boundary < start[5] + LENGTH - 100 || boundary > start[5] + LENGTH + 20) begin
      fail($sformatf("turn boundary at %0d, %0d samples after the turn start", boundary, boundary - start[5]));
    end
    for (int t = 6; t <= TURNS; t++) begin
      start[t] = boundary + LENGTH * (t - 6);
      plan_marker(start[t]);
    end
    plan_completion(0, access_edge - 10);
    plan_completion(1, access_edge - 9);
    plan_completion(0, access_edge - 7);
    plan_completion(1, access_edge - 6);
    plan_completion(0, access_edge - 4);
    plan_completion(0, access_edge + 6);

    // the new turn holds exactly its limit until the re-arm, then one more hit crosses it
    for (int i = 0; i < 2; i++) begin
      plan_hit(0, start[6] + 3 * (20 + 9 * i) + 1, random_scale(STANDARD), STANDARD);
      plan_hit(1, start[6] + 3 * (23 + 9 * i) + 1, random_scale(STANDARD), STANDARD);
      plan_hit(2, start[6] + 3 * (26 + 9 * i) + 1, random_scale(STANDARD), STANDARD);
    end
    plan_hit(3, start[6] + 3 * 50 + 1, random_scale(STANDARD), STANDARD);
    write_mask_at(capture_ns, access_edge, 4'b0010);
    wait_until(start[6] + 400);
    if (trips_seen[0] != 5 || trips_seen[1] != 5) begin
      fail("the old turn's hits after the mask write did not cross its limits exactly");
    end
    rearm();
    plan_hit(1, start[6] + 3 * 300 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(1, start[6] + 3 * 303 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(2, start[6] + 3 * 320 + 1, random_scale(STANDARD), STANDARD);

    // window: hits summed before the write stay, later hits of the masked pads are left out, and the
    // window limits set from the model's sums are crossed by the third hit of an unmasked pad
    wait_until(start[7] + 200);
    rearm();
    write_register(REG_GAP_LIMIT_TURN, 24'hFFFFFF);
    write_register(REG_INJ_LIMIT_TURN, 24'hFFFFFF);
    write_mask(0);
    for (int i = 0; i < 4; i++) begin
      plan_hit(2, start[7] + 3 * (300 + 3 * i) + 1, random_scale(STANDARD), STANDARD);
    end
    plan_hit(1, start[7] + 3 * 320 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(1, start[7] + 3 * 323 + 1, random_scale(STANDARD), STANDARD);
    wait_until(start[8] + 600);
    plan_access(5, capture_ns, access_edge);
    plan_completion(2, access_edge - 9);
    plan_completion(1, access_edge - 7);
    plan_completion(2, access_edge - 6);
    plan_completion(1, access_edge - 4);
    write_mask_at(capture_ns, access_edge, 4'b0110);
    for (int i = 0; i < 3; i++) begin
      plan_hit(1, start[8] + 3 * (600 + 6 * i) + 1, random_scale(STANDARD), STANDARD);
      plan_hit(2, start[8] + 3 * (603 + 6 * i) + 1, random_scale(STANDARD), STANDARD);
    end
    plan_hit(3, start[8] + 3 * 630 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(3, start[8] + 3 * 633 + 1, random_scale(STANDARD), STANDARD);
    wait_until(start[9] + 200);
    write_register(REG_GAP_LIMIT_WINDOW, model.permit.gap_window[0] + 2);
    write_register(REG_INJ_LIMIT_WINDOW, model.permit.inj_window[0] + 2);
    plan_hit(0, start[9] + 3 * 300 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(0, start[9] + 3 * 310 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(1, start[9] + 3 * 320 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(2, start[9] + 3 * 323 + 1, random_scale(STANDARD), STANDARD);
    plan_hit(0, start[9] + 3 * 340 + 1, random_scale(STANDARD), STANDARD);

    wait_frames(TURNS, start[TURNS] + 3000);
    foreach (planned_peaks[i]) begin
      if (!model_peak[planned_peaks[i] % PADS].exists(planned_peaks[i] / PADS)) begin
        fail($sformatf("the model has no hit on pad %0d at sample %0d", planned_peaks[i] % PADS,
                       planned_peaks[i] / PADS));
      end
    end
    expect_crossings(14);
    if (trips_seen[0] != 7 || trips_seen[1] != 7) begin
      fail($sformatf("trips seen: %0d gap, %0d injection, expected 7 and 7", trips_seen[0], trips_seen[1]));
    end
    if (worst_latency[0] != 11 || worst_latency[1] != 11) begin
      fail($sformatf("permit latency up to %0d (gap) and %0d (injection) edges, expected 11", worst_latency[0],
                     worst_latency[1]));
    end
    print_figures(1);

    // core reset clears the mask
    expect_register(REG_PERMIT_PAD_MASK, 4'b0110);
    core_reset(RESET_NS);
    expect_register(REG_PERMIT_PAD_MASK, 0);
  endtask

  // watchdog
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.333;
    end
    #(real'(MAX_CYCLES) * period);
    fail("watchdog expired");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    plan = new(seed);
    plan.define_shape(STANDARD, '{1024, 307, 51});
    plan.define_shape(SHORT, '{1024, 410});
    plan.define_shape(FLAT, '{1024, 512, 512});
    plan.define_shape(LONG, '{1024, 300, 250, 200, 160, 125, 95, 70, 50, 35, 24, 15, 8});
    model = new(TRACKED_PULSES);
    cycle = 0;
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
    record_peaks = 0;
    transfer_pending = 0;
    stalled_word = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_period = 1;
    ready_run = 0;
    ready_level = 0;
    core_reset_reg_edges = 0;
    core_reset_assert_ns = 0.0;
    core_reset_release_ns = 0.0;
    access_ack_ns = 0.0;
    permit_phase = '{HELD, HELD};
    worst_latency = '{0, 0};
    trips_seen = '{0, 0};
    default_config();
    $display("test %s, seed %0d, core_clk %0.3f ns, reg_clk phase %0.4f ns", test_name, seed, core_period_ns,
             reg_phase_ns);

    power_on();
    case (test_name)
      "workload": run_workload();
      "resolver": run_resolver();
      "turns": run_turns();
      "swap": run_swap();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "readout": run_readout();
      "baseline": run_baseline();
      "permit": run_permit();
      "markers": run_markers();
      "drain": run_drain();
      "mask": run_mask();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
