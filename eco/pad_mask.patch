release 1.3: the permit pad mask (PERMIT_PAD_MASK), made in metal on the spare cells of release 1.2
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=baseline +seed=8",
       "+test=permit +seed=9",
       "+test=markers +seed=10",
-      "+test=drain +seed=11"
+      "+test=drain +seed=11",
+      "+test=mask +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/loss_processor.sv b/rtl/loss_processor.sv
--- a/rtl/loss_processor.sv
+++ b/rtl/loss_processor.sv
@@ -50,6 +50,7 @@
   logic [LIMIT_BITS-1:0]              inj_limit_turn;
   logic [LIMIT_BITS-1:0]              inj_limit_window;
   logic                               permit_rearm;
+  logic [PADS-1:0]                    permit_pad_mask;
 
   // pad channel outputs
   logic [PADS-1:0]                    hit_valid;
@@ -170,6 +171,7 @@
     .gap_limit_window  (gap_limit_window),
     .inj_limit_turn    (inj_limit_turn),
     .inj_limit_window  (inj_limit_window),
+    .pad_mask          (permit_pad_mask),
     .rearm             (permit_rearm),
     .armed             (permit_armed),
     .beam_permit       (beam_permit),
@@ -245,6 +247,7 @@
     .inj_limit_turn   (inj_limit_turn),
     .inj_limit_window (inj_limit_window),
     .permit_rearm     (permit_rearm),
+    .permit_pad_mask  (permit_pad_mask),
     .hit_valid        (hit_valid),
     .baseline         (baseline),
     .memories_ready   (memories_ready),
diff -ruN a/rtl/loss_processor_pkg.sv b/rtl/loss_processor_pkg.sv
--- a/rtl/loss_processor_pkg.sv
+++ b/rtl/loss_processor_pkg.sv
@@ -27,6 +27,7 @@
   localparam logic [11:0] REG_GAP_LIMIT_WINDOW = 12'h00A;
   localparam logic [11:0] REG_INJ_LIMIT_TURN = 12'h00B;
   localparam logic [11:0] REG_INJ_LIMIT_WINDOW = 12'h00C;
+  localparam logic [11:0] REG_PERMIT_PAD_MASK = 12'h00D;
   localparam logic [11:0] REG_MARKER_ERRORS = 12'h010;
   localparam logic [11:0] REG_OVERRUN_COUNT = 12'h011;
   localparam logic [11:0] REG_FRAME_NUMBER = 12'h012;
diff -ruN a/rtl/permit_unit.sv b/rtl/permit_unit.sv
--- a/rtl/permit_unit.sv
+++ b/rtl/permit_unit.sv
@@ -13,6 +13,7 @@
   input  logic [LIMIT_BITS-1:0]     gap_limit_window,
   input  logic [LIMIT_BITS-1:0]     inj_limit_turn,
   input  logic [LIMIT_BITS-1:0]     inj_limit_window,
+  input  logic [PADS-1:0]           pad_mask,
   input  logic                      rearm,
   output logic                      armed,
   output logic                      beam_permit,
@@ -60,8 +61,8 @@
       clear_window <= '0;
     end else begin
       for (int pad = 0; pad < PADS; pad++) begin
-        gap_hit[pad] <= tag_valid[pad] && tag_gap[pad];
-        inj_hit[pad] <= tag_valid[pad] && tag_inj[pad];
+        gap_hit[pad] <= tag_valid[pad] && tag_gap[pad] && !pad_mask[pad];
+        inj_hit[pad] <= tag_valid[pad] && tag_inj[pad] && !pad_mask[pad];
         turn_parity[pad] <= tag_turn[TURN_BITS*pad];
         window_parity[pad] <= tag_turn[TURN_BITS*pad + 8];
       end
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -23,6 +23,7 @@
   output logic [LIMIT_BITS-1:0]          inj_limit_turn,
   output logic [LIMIT_BITS-1:0]          inj_limit_window,
   output logic                           permit_rearm,
+  output logic [PADS-1:0]                permit_pad_mask,
   input  logic [PADS-1:0]                hit_valid,
   input  logic [PADS*16-1:0]             baseline,
   input  logic                           memories_ready,
@@ -228,6 +229,17 @@
     end
   end
 
+  // permit pad mask
+  // A plain enabled register on the free-running clock, since the change that added it was made
+  // in metal on spare flip-flops, which have no clock gate.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      permit_pad_mask <= '0;
+    end else if (group_write[0][REG_PERMIT_PAD_MASK[4:0]]) begin
+      permit_pad_mask <= access_wdata[PADS-1:0];
+    end
+  end
+
   // pad configuration and hit counters
   for (genvar pad = 0; pad < PADS; pad++) begin : g_pad
     config_register #(
@@ -309,6 +321,7 @@
     register_value[0][REG_GAP_LIMIT_WINDOW[4:0]] = 32'(gap_limit_window);
     register_value[0][REG_INJ_LIMIT_TURN[4:0]] = 32'(inj_limit_turn);
     register_value[0][REG_INJ_LIMIT_WINDOW[4:0]] = 32'(inj_limit_window);
+    register_value[0][REG_PERMIT_PAD_MASK[4:0]] = 32'(permit_pad_mask);
     register_value[0][REG_MARKER_ERRORS[4:0]] = 32'(marker_errors);
     register_value[0][REG_OVERRUN_COUNT[4:0]] = 32'(overrun_count);
     register_value[0][REG_FRAME_NUMBER[4:0]] = 32'(frame_number);
diff -ruN a/tb/loss_processor_tb.sv b/tb/loss_processor_tb.sv
--- a/tb/loss_processor_tb.sv
+++ b/tb/loss_processor_tb.sv
@@ -818,6 +818,29 @@
     end
   end
 
+  // PERMIT_PAD_MASK writes reach the model at the reg_clk edge that captures the request. The write is
+  // carried out at the fourth core edge after it (two synchronizer stages, decode, access), and the
+  // model sums the first hit that it masks two or three cycles after the capture.
+  bit mask_request_seen;
+  int mask_access_edge;
+
+  always @(posedge reg_clk) begin
+    if (reg_req !== 1'b1) begin
+      mask_request_seen = 0;
+    end else if (!mask_request_seen && reg_write === 1'b1 && reg_addr === REG_PERMIT_PAD_MASK &&
+                 reg_rst_n === 1'b1 && core_rst_n === 1'b1 && model != null) begin
+      mask_request_seen = 1;
+      if ($realtime - core_rise_ns < 0.1 || core_rise_ns + core_period_ns - $realtime < 0.1) begin
+        fail("PERMIT_PAD_MASK request captured next to a core_clk edge");
+      end
+      mask_access_edge = cycle + 4;
+      if (model.permit.schedule_mask(mask_access_edge, int'(reg_wdata[3:0]))) begin
+        fail($sformatf("PERMIT_PAD_MASK write at edge %0d reached the model after the hits that it masks",
+                       mask_access_edge));
+      end
+    end
+  end
+
   // register port monitors
   always @(reg_ack) begin
     if (reset_applied && reg_rst_n === 1'b1 && $realtime != reg_edge_ns && $realtime > 0) begin
@@ -1903,6 +1926,7 @@
     expect_register(REG_GAP_LIMIT_WINDOW, 24'hFFFFFF);
     expect_register(REG_INJ_LIMIT_TURN, 24'hFFFFFF);
     expect_register(REG_INJ_LIMIT_WINDOW, 24'hFFFFFF);
+    expect_register(REG_PERMIT_PAD_MASK, 0);
     expect_register(REG_MARKER_ERRORS, 0);
     expect_register(REG_OVERRUN_COUNT, 0);
     expect_register(REG_FRAME_NUMBER, 0);
@@ -2296,6 +2320,260 @@
     check_frame_counters();
   endtask
 
+  // the access edge of a write whose request is captured by the reg_clk edge reg_cycles after the next
+  // one, moved on by a reg_clk period while that edge lies within 0.5 ns of a core edge
+  task automatic plan_access(input int reg_cycles, output real capture_ns, output int access_edge);
+    real rise;
+    real period;
+    real span;
+    @(posedge core_clk);
+    rise = $realtime;
+    @(posedge core_clk);
+    period = $realtime - rise;
+    @(posedge reg_clk);
+    #(0.05);
+    capture_ns = reg_edge_ns + REG_PERIOD_NS * reg_cycles;
+    span = (capture_ns - core_rise_ns) / period;
+    while ((span - $floor(span)) * period < 0.5 || ($floor(span) + 1.0 - span) * period < 0.5) begin
+      capture_ns += REG_PERIOD_NS;
+      span = (capture_ns - core_rise_ns) / period;
+    end
+    access_edge = cycle + int'($floor(span)) + 4;
+  endtask
+
+  // the requester raises reg_req at the falling reg_clk edge before the capture
+  task automatic write_mask_at(input real capture_ns, input int access_edge, input int value);
+    #(capture_ns - REG_PERIOD_NS + 0.5 - $realtime);
+    write_register(REG_PERMIT_PAD_MASK, value);
+    if (mask_access_edge != access_edge) begin
+      fail($sformatf("PERMIT_PAD_MASK write carried out at edge %0d, planned for %0d", mask_access_edge,
+                     access_edge));
+    end
+  endtask
+
+  // every mask write of the mask run is placed away from core edges, so that its access edge is known
+  task automatic write_mask(input int value);
+    real capture_ns;
+    int access_edge;
+    plan_access(1, capture_ns, access_edge);
+    write_mask_at(capture_ns, access_edge, value);
+  endtask
+
+  int planned_peaks[$];
+  int hit_count_mark[PADS];
+
+  // a hit completed by the given sample, whatever the pad's offset
+  function automatic void plan_completion(int pad, int completion);
+    plan_pulse(pad, completion - 1, random_scale(STANDARD), STANDARD);
+    planned_peaks.push_back(PADS * (completion - 1) + pad);
+  endfunction
+
+  task automatic mark_hit_counts();
+    logic [31:0] data;
+    for (int k = 0; k < PADS; k++) begin
+      read_register(pad_register(k, PAD_HIT_COUNT), data);
+      hit_count_mark[k] = data;
+    end
+  endtask
+
+  task automatic expect_hit_growth(input int pad, input int planted);
+    logic [31:0] data;
+    read_register(pad_register(pad, PAD_HIT_COUNT), data);
+    if (int'(data) - hit_count_mark[pad] != planted) begin
+      fail($sformatf("HIT_COUNT of pad %0d grew by %0d, %0d hits planted", pad, int'(data) - hit_count_mark[pad],
+                     planted));
+    end
+  endtask
+
+  // pads left out of the permit sums alone and together, mask writes at a turn boundary and inside a
+  // 256-turn window, reset value and read-back. Hits are in gap and injection slots, so every counted
+  // hit adds to all four sums, and the turn limits trip both outputs with the same hit.
+  task automatic run_mask();
+    localparam int LENGTH = 3072;
+    localparam int LIMIT = 5;
+    localparam int TURNS = 11;
+    int first;
+    int start[TURNS + 1];
+    int boundary;
+    int access_edge;
+    real capture_ns;
+
+    // reset value, read-back and neighbouring addresses
+    expect_register(REG_PERMIT_PAD_MASK, 0);
+    write_mask(32'hFFFF_FFFF);
+    expect_register(REG_PERMIT_PAD_MASK, 32'hF);
+    write_mask(32'h5A5A_5A5A);
+    expect_register(REG_PERMIT_PAD_MASK, 32'hA);
+    write_mask(32'hFFFF_FFF5);
+    expect_register(REG_PERMIT_PAD_MASK, 32'h5);
+    write_mask(0);
+    write_register(12'h02D, 32'hF);
+    write_register(pad_register(0, 5'h0D), 32'hF);
+    write_register(REG_INJ_LIMIT_WINDOW, 24'h00000F);
+    expect_register(REG_PERMIT_PAD_MASK, 0);
+    expect_register(12'h02D, 0);
+    expect_register(REG_INJ_LIMIT_WINDOW, 24'h00000F);
+    write_register(REG_INJ_LIMIT_WINDOW, 24'hFFFFFF);
+    expect_register(REG_ID, ID_VALUE);
+
+    cfg_frame_turns = 0;
+    cfg_gap_first = 0;
+    cfg_gap_last = 2047;
+    cfg_limit = '{LIMIT, 24'hFFFFFF, LIMIT, 24'hFFFFFF};
+    cfg_offset = '{15, 0, 7, 15};
+    bring_up(120, 1);
+    record_peaks = 1;
+    first = cycle + 200;
+    for (int t = 0; t <= 5; t++) begin
+      start[t] = first + LENGTH * t;
+      plan_marker(start[t]);
+    end
+    for (int t = 0; t < 5; t++) begin
+      plan_injection_slots(start[t], 300, 339);
+    end
+    plan.add_injection(start[5], start[5] + 7 * LENGTH);
+
+    // each pad masked alone would trip both turn sums, and the other pads trip them with their last hit
+    for (int k = 0; k < PADS; k++) begin
+      wait_until(start[k] + 200);
+      if (k > 0) begin
+        rearm();
+      end
+      write_mask(1 << k);
+      mark_hit_counts();
+      for (int i = 0; i < LIMIT + 3; i++) begin
+        plan_hit(k, start[k] + 3 * (300 + i) + 1, random_scale(STANDARD), STANDARD);
+      end
+      for (int i = 0; i <= LIMIT; i++) begin
+        plan_hit((k + 1 + i % 3) % PADS, start[k] + 3 * (310 + 2 * i) + 1, random_scale(STANDARD), STANDARD);
+      end
+      wait_until(start[k] + 3 * 340);
+      if (trips_seen[0] != k + 1 || trips_seen[1] != k + 1) begin
+        fail($sformatf("with pad %0d masked the other pads tripped %0d gap and %0d injection outputs", k,
+                       trips_seen[0], trips_seen[1]));
+      end
+      expect_hit_growth(k, LIMIT + 3);
+    end
+
+    // all four masked under a load that would trip
+    wait_until(start[4] + 200);
+    rearm();
+    write_mask(4'hF);
+    mark_hit_counts();
+    for (int i = 0; i < LIMIT; i++) begin
+      for (int k = 0; k < PADS; k++) begin
+        plan_hit(k, start[4] + 3 * (300 + 8 * i + 2 * k) + 1, random_scale(STANDARD), STANDARD);
+      end
+    end
+    wait_until(start[4] + 3 * 400);
+    if (beam_permit !== 1'b1 || injection_inhibit !== 1'b0) begin
+      fail("a load on four masked pads tripped the permit outputs");
+    end
+    for (int k = 0; k < PADS; k++) begin
+      expect_hit_growth(k, LIMIT);
+    end
+
+    // turn boundary: pad 0 (offset 15) masked up to the write and pad 1 (offset 0) from it, with the
+    // marker placed so that pad 1's first hit of the new turn is the first one masked. Pad 0's hits of
+    // the old turn that arrive after the write count in the old turn and cross its limits.
+    wait_until(start[5] + 200);
+    write_mask(4'b0001);
+    plan_hit(0, start[5] + 3 * 300 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(0, start[5] + 3 * 303 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(1, start[5] + 3 * 306 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(2, start[5] + 3 * 309 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(3, start[5] + 3 * 312 + 1, random_scale(STANDARD), STANDARD);
+    wait_until(start[5] + LENGTH - 80);
+    plan_access(5, capture_ns, access_edge);
+    boundary = access_edge - loss_processor_model::MASK_LEAD - 1;
+    if (boundary < start[5] + LENGTH - 100 || boundary > start[5] + LENGTH + 20) begin
+      fail($sformatf("turn boundary at %0d, %0d samples after the turn start", boundary, boundary - start[5]));
+    end
+    for (int t = 6; t <= TURNS; t++) begin
+      start[t] = boundary + LENGTH * (t - 6);
+      plan_marker(start[t]);
+    end
+    plan_completion(0, access_edge - 10);
+    plan_completion(1, access_edge - 9);
+    plan_completion(0, access_edge - 7);
+    plan_completion(1, access_edge - 6);
+    plan_completion(0, access_edge - 4);
+    plan_completion(0, access_edge + 6);
+
+    // the new turn holds exactly its limit until the re-arm, then one more hit crosses it
+    for (int i = 0; i < 2; i++) begin
+      plan_hit(0, start[6] + 3 * (20 + 9 * i) + 1, random_scale(STANDARD), STANDARD);
+      plan_hit(1, start[6] + 3 * (23 + 9 * i) + 1, random_scale(STANDARD), STANDARD);
+      plan_hit(2, start[6] + 3 * (26 + 9 * i) + 1, random_scale(STANDARD), STANDARD);
+    end
+    plan_hit(3, start[6] + 3 * 50 + 1, random_scale(STANDARD), STANDARD);
+    write_mask_at(capture_ns, access_edge, 4'b0010);
+    wait_until(start[6] + 400);
+    if (trips_seen[0] != 5 || trips_seen[1] != 5) begin
+      fail("the old turn's hits after the mask write did not cross its limits exactly");
+    end
+    rearm();
+    plan_hit(1, start[6] + 3 * 300 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(1, start[6] + 3 * 303 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(2, start[6] + 3 * 320 + 1, random_scale(STANDARD), STANDARD);
+
+    // window: hits summed before the write stay, later hits of the masked pads are left out, and the
+    // window limits set from the model's sums are crossed by the third hit of an unmasked pad
+    wait_until(start[7] + 200);
+    rearm();
+    write_register(REG_GAP_LIMIT_TURN, 24'hFFFFFF);
+    write_register(REG_INJ_LIMIT_TURN, 24'hFFFFFF);
+    write_mask(0);
+    for (int i = 0; i < 4; i++) begin
+      plan_hit(2, start[7] + 3 * (300 + 3 * i) + 1, random_scale(STANDARD), STANDARD);
+    end
+    plan_hit(1, start[7] + 3 * 320 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(1, start[7] + 3 * 323 + 1, random_scale(STANDARD), STANDARD);
+    wait_until(start[8] + 600);
+    plan_access(5, capture_ns, access_edge);
+    plan_completion(2, access_edge - 9);
+    plan_completion(1, access_edge - 7);
+    plan_completion(2, access_edge - 6);
+    plan_completion(1, access_edge - 4);
+    write_mask_at(capture_ns, access_edge, 4'b0110);
+    for (int i = 0; i < 3; i++) begin
+      plan_hit(1, start[8] + 3 * (600 + 6 * i) + 1, random_scale(STANDARD), STANDARD);
+      plan_hit(2, start[8] + 3 * (603 + 6 * i) + 1, random_scale(STANDARD), STANDARD);
+    end
+    plan_hit(3, start[8] + 3 * 630 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(3, start[8] + 3 * 633 + 1, random_scale(STANDARD), STANDARD);
+    wait_until(start[9] + 200);
+    write_register(REG_GAP_LIMIT_WINDOW, model.permit.gap_window[0] + 2);
+    write_register(REG_INJ_LIMIT_WINDOW, model.permit.inj_window[0] + 2);
+    plan_hit(0, start[9] + 3 * 300 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(0, start[9] + 3 * 310 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(1, start[9] + 3 * 320 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(2, start[9] + 3 * 323 + 1, random_scale(STANDARD), STANDARD);
+    plan_hit(0, start[9] + 3 * 340 + 1, random_scale(STANDARD), STANDARD);
+
+    wait_frames(TURNS, start[TURNS] + 3000);
+    foreach (planned_peaks[i]) begin
+      if (!model_peak[planned_peaks[i] % PADS].exists(planned_peaks[i] / PADS)) begin
+        fail($sformatf("the model has no hit on pad %0d at sample %0d", planned_peaks[i] % PADS,
+                       planned_peaks[i] / PADS));
+      end
+    end
+    expect_crossings(14);
+    if (trips_seen[0] != 7 || trips_seen[1] != 7) begin
+      fail($sformatf("trips seen: %0d gap, %0d injection, expected 7 and 7", trips_seen[0], trips_seen[1]));
+    end
+    if (worst_latency[0] != 11 || worst_latency[1] != 11) begin
+      fail($sformatf("permit latency up to %0d (gap) and %0d (injection) edges, expected 11", worst_latency[0],
+                     worst_latency[1]));
+    end
+    print_figures(1);
+
+    // core reset clears the mask
+    expect_register(REG_PERMIT_PAD_MASK, 4'b0110);
+    core_reset(RESET_NS);
+    expect_register(REG_PERMIT_PAD_MASK, 0);
+  endtask
+
   // watchdog
   initial begin
     real period;
@@ -2366,6 +2644,7 @@
       "permit": run_permit();
       "markers": run_markers();
       "drain": run_drain();
+      "mask": run_mask();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/reference_model.sv b/tb/reference_model.sv
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -9,6 +9,14 @@
   // the accumulator seen by sample n holds the learning steps up to sample n - LEARNING_DELAY
   localparam int LEARNING_DELAY = 10;
 
+  // a mask written at access edge W applies to hits completed by sample W - 6 or later, whose tags
+  // reach the permit unit's input register after W
+  localparam int MASK_LEAD = 6;
+
+  // hits reach the model's sums five samples after their completion. The bench learns of a mask write
+  // three or four cycles before its access edge, which is then still ahead of the first hit it masks.
+  localparam int SUM_DELAY = 5;
+
   // readout timing slack used to judge whether a set was drained at a turn start
   localparam int DRAIN_MARGIN = 16;
   localparam int DRAIN_SLACK = 32;
@@ -305,6 +313,10 @@
     int inj_turn[int];
     int inj_window[int];
     crossing_t crossings[$];
+    int pad_mask;
+    int mask_edge[$];
+    int mask_value[$];
+    int summed_until;
 
     function new();
       reset();
@@ -320,6 +332,25 @@
       inj_turn.delete();
       inj_window.delete();
       crossings.delete();
+      pad_mask = 0;
+      mask_edge.delete();
+      mask_value.delete();
+      summed_until = -1;
+    endfunction
+
+    // a mask write carried out at the given edge; returns 1 when hits it applies to are already summed
+    function bit schedule_mask(int access_edge, int value);
+      mask_edge.push_back(access_edge);
+      mask_value.push_back(value);
+      return access_edge - MASK_LEAD <= summed_until;
+    endfunction
+
+    function int mask_at(int completion);
+      while (mask_edge.size() > 0 && mask_edge[0] <= completion + MASK_LEAD) begin
+        void'(mask_edge.pop_front());
+        pad_mask = mask_value.pop_front();
+      end
+      return pad_mask;
     endfunction
 
     function void note(int completion, bit injection, bit window, int turn, int previous, int current, int limit);
@@ -340,14 +371,19 @@
       int inj_before_turn[int];
       int inj_before_window[int];
       int completion;
+      int mask;
 
       if (group.size() == 0) begin
         return;
       end
       completion = group[0].completion;
+      mask = mask_at(completion);
       foreach (group[i]) begin
         int turn;
         int window;
+        if (mask[group[i].pad]) begin
+          continue;
+        end
         turn = group[i].turn;
         window = turn >> 8;
         if (group[i].gap) begin
@@ -607,6 +643,7 @@
     int gap_last;
     int class_threshold[3];
     tag_t pending[$];
+    tag_t summing[$];
     int sample_index;
     int unsigned tagged_hits;
     int unsigned untagged_hits;
@@ -640,6 +677,7 @@
       gap_last = 0;
       class_threshold = '{12'h040, 12'h100, 12'h400};
       pending.delete();
+      summing.delete();
       sample_index = next_sample;
     endfunction
 
@@ -686,12 +724,19 @@
         end
       end
 
-      // the injection bit is known once the slot has ended, and the sums take hits in completion order
+      // the injection bit is known once the slot has ended
       while (pending.size() > 0 && pending[0].completion <= n - 3) begin
         tag_t tag;
         tag = pending.pop_front();
         tag.injection = counter.instance_injection[ring(tag.instance_id)];
         histogram.add(tag.turn, tag.slot, tag.class_index);
+        summing.push_back(tag);
+      end
+
+      // the sums take hits in completion order
+      while (summing.size() > 0 && summing[0].completion <= n - SUM_DELAY) begin
+        tag_t tag;
+        tag = summing.pop_front();
         if (group.size() > 0 && group[0].completion != tag.completion) begin
           permit.add_group(group);
           group.delete();
@@ -699,6 +744,7 @@
         group.push_back(tag);
       end
       permit.add_group(group);
+      permit.summed_until = n - SUM_DELAY;
       sample_index = n + 1;
     endfunction
 
