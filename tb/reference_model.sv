package loss_processor_model;

  localparam int PADS = 4;
  localparam int SLOTS = 2048;
  localparam int TAPS = 15;
  localparam int DEPTH = 1024;
  localparam int SUM_MAX = 24'hFFFFFF;

  // the accumulator seen by sample n holds the learning steps up to sample n - LEARNING_DELAY
  localparam int LEARNING_DELAY = 10;

  // a mask written at access edge W applies to hits completed by sample W - 6 or later, whose tags
  // reach the permit unit's input register after W
  localparam int MASK_LEAD = 6;

  // hits reach the model's sums five samples after their completion. The bench learns of a mask write
  // three or four cycles before its access edge, which is then still ahead of the first hit it masks.
  localparam int SUM_DELAY = 5;

  // readout timing slack used to judge whether a set was drained at a turn start
  localparam int DRAIN_MARGIN = 16;
  localparam int DRAIN_SLACK = 32;

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int saturate(int value, int bits);
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1);
  endfunction

  function automatic int ring(int index);
    return ((index % DEPTH) + DEPTH) % DEPTH;
  endfunction

  // pad channel: baseline restorer, shaping filter, resolver and peak finder
  class pad_model;
    int tracked_pulses;
    int hit_threshold;
    int taps[TAPS + 1];

    int sample_index;
    int accumulator_after[DEPTH];
    int count_after[DEPTH];
    int corrected_1;
    int corrected_2;
    int residual_1;
    int residual_2;
    bit rising_1;
    bit peak_1;
    bit peak_2;
    int hit_position[$];
    int hit_amplitude[$];
    int unsigned hit_count;

    bit hit;
    int hit_at;
    int amplitude;

    function new(int tracked);
      tracked_pulses = tracked;
      reset(0);
    endfunction

    function void reset(int next_sample);
      hit_threshold = 12'hFFF;
      foreach (taps[i]) begin
        taps[i] = 0;
      end
      sample_index = next_sample;
      foreach (accumulator_after[i]) begin
        accumulator_after[i] = 0;
        count_after[i] = 0;
      end
      corrected_1 = 0;
      corrected_2 = 0;
      residual_1 = 0;
      residual_2 = 0;
      rising_1 = 0;
      peak_1 = 0;
      peak_2 = 0;
      hit_position.delete();
      hit_amplitude.delete();
      hit_count = 0;
      hit = 0;
      hit_at = 0;
      amplitude = 0;
    endfunction

    // accumulator after the learning steps of every sample up to and including m
    function int accumulator(int m);
      return accumulator_after[ring(m)];
    endfunction

    // peaks found at positions up to and including m
    function int unsigned peaks_until(int m);
      return count_after[ring(m + 1)];
    endfunction

    function void step(int sample);
      int n;
      int corrected;
      int shaped;
      int tails;
      int early;
      int residual;
      int learning;
      bit peak;
      bit rising;

      n = sample_index;

      // baseline subtract and shaping
      corrected = sample - (accumulator(n - LEARNING_DELAY) >> 6);
      shaped = corrected + 2 * corrected_1 + corrected_2;

      // tails of tracked hits at ages 2 to 15
      tails = 0;
      foreach (hit_position[i]) begin
        int age;
        age = n - hit_position[i];
        if (age >= 2 && age <= TAPS) begin
          tails += (hit_amplitude[i] * taps[age]) >> 10;
        end
      end
      early = saturate(shaped - tails, 13);

      // decision on sample n - 1
      peak = residual_1 > hit_threshold && early < residual_1 && rising_1;
      hit = peak;
      residual = early;
      if (peak) begin
        amplitude = residual_1 > 4095 ? 4095 : residual_1;
        hit_at = n - 1;
        residual = saturate(early - ((amplitude * taps[1]) >> 10), 13);
        hit_position.push_back(n - 1);
        hit_amplitude.push_back(amplitude);
        if (hit_position.size() > tracked_pulses) begin
          void'(hit_position.pop_front());
          void'(hit_amplitude.pop_front());
        end
        hit_count++;
      end

      if (residual > residual_1) begin
        rising = 1;
      end else if (residual < residual_1) begin
        rising = 0;
      end else begin
        rising = rising_1;
      end

      // learning step of sample n - 2, less the lead product of a hit at n - 1
      learning = 0;
      if (!peak_1 && !peak_2) begin
        learning = residual_2;
        if (peak) begin
          learning -= (amplitude * taps[0]) >> 10;
        end
        learning = clamp(learning, -63, 63);
      end
      accumulator_after[ring(n - 2)] = clamp(accumulator(n - 3) + learning, 0, 65535);
      count_after[ring(n)] = hit_count;

      corrected_2 = corrected_1;
      corrected_1 = corrected;
      residual_2 = residual_1;
      residual_1 = residual;
      rising_1 = rising;
      peak_2 = peak_1;
      peak_1 = peak;
      sample_index = n + 1;
    endfunction
  endclass

  // slot and phase counter with per-sample history
  class slot_counter;
    bit valid;
    int slot;
    int phase;
    int turn;
    int instance_id;
    int unsigned marker_errors;
    int sample_index;
    bit turn_started;
    int turn_start[$];

    bit history_valid[DEPTH];
    int history_slot[DEPTH];
    int history_turn[DEPTH];
    int history_instance[DEPTH];
    bit instance_injection[DEPTH];
    int errors_after[DEPTH];

    function new();
      reset(0);
    endfunction

    function void reset(int next_sample);
      valid = 0;
      slot = 0;
      phase = 0;
      turn = -1;
      instance_id = 0;
      marker_errors = 0;
      sample_index = next_sample;
      turn_started = 0;
      turn_start.delete();
      foreach (history_valid[i]) begin
        history_valid[i] = 0;
        history_slot[i] = 0;
        history_turn[i] = 0;
        history_instance[i] = 0;
        instance_injection[i] = 0;
        errors_after[i] = 0;
      end
    endfunction

    function void start_instance();
      instance_id++;
      instance_injection[ring(instance_id)] = 0;
    endfunction

    function void start_turn();
      slot = 0;
      phase = 0;
      turn++;
      turn_started = 1;
      turn_start.push_back(sample_index);
      start_instance();
    endfunction

    function void step(bit marker, bit injection, bit enabled);
      int n;
      bit wrap;

      n = sample_index;
      turn_started = 0;
      if (!valid) begin
        if (marker && enabled) begin
          valid = 1;
          start_turn();
        end
      end else begin
        wrap = slot == SLOTS - 1 && phase == 2;
        if (marker) begin
          if (!wrap && marker_errors < 65535) begin
            marker_errors++;
          end
          start_turn();
        end else if (wrap) begin
          start_turn();
        end else if (phase == 2) begin
          phase = 0;
          slot++;
          start_instance();
        end else begin
          phase++;
        end
      end

      history_valid[ring(n)] = valid;
      history_slot[ring(n)] = slot;
      history_turn[ring(n)] = turn;
      history_instance[ring(n)] = instance_id;
      errors_after[ring(n)] = marker_errors;
      if (valid && injection) begin
        instance_injection[ring(instance_id)] = 1;
      end
      sample_index = n + 1;
    endfunction

    function int turn_start_of(int number);
      if (number < 0 || number >= turn_start.size()) begin
        return -1;
      end
      return turn_start[number];
    endfunction
  endclass

  typedef struct {
    int completion;
    int pad;
    int turn;
    int slot;
    int instance_id;
    int class_index;
    bit gap;
    bit injection;
  } tag_t;

  typedef struct {
    int completion;
    bit injection;
    bit window;
    int turn;
  } crossing_t;

  // gap and injection sums over one turn and aligned 256-turn windows
  class permit_model;
    int gap_limit_turn;
    int gap_limit_window;
    int inj_limit_turn;
    int inj_limit_window;
    int gap_turn[int];
    int gap_window[int];
    int inj_turn[int];
    int inj_window[int];
    crossing_t crossings[$];
    int pad_mask;
    int mask_edge[$];
    int mask_value[$];
    int summed_until;

    function new();
      reset();
    endfunction

    function void reset();
      gap_limit_turn = SUM_MAX;
      gap_limit_window = SUM_MAX;
      inj_limit_turn = SUM_MAX;
      inj_limit_window = SUM_MAX;
      gap_turn.delete();
      gap_window.delete();
      inj_turn.delete();
      inj_window.delete();
      crossings.delete();
      pad_mask = 0;
      mask_edge.delete();
      mask_value.delete();
      summed_until = -1;
    endfunction

    // a mask write carried out at the given edge; returns 1 when hits it applies to are already summed
    function bit schedule_mask(int access_edge, int value);
      mask_edge.push_back(access_edge);
      mask_value.push_back(value);
      return access_edge - MASK_LEAD <= summed_until;
    endfunction

    function int mask_at(int completion);
      while (mask_edge.size() > 0 && mask_edge[0] <= completion + MASK_LEAD) begin
        void'(mask_edge.pop_front());
        pad_mask = mask_value.pop_front();
      end
      return pad_mask;
    endfunction

    function void note(int completion, bit injection, bit window, int turn, int previous, int current, int limit);
      crossing_t crossing;
      if (previous <= limit && current > limit) begin
        crossing.completion = completion;
        crossing.injection = injection;
        crossing.window = window;
        crossing.turn = turn;
        crossings.push_back(crossing);
      end
    endfunction

    // hits completed in one cycle are added together
    function void add_group(tag_t group[$]);
      int gap_before_turn[int];
      int gap_before_window[int];
      int inj_before_turn[int];
      int inj_before_window[int];
      int completion;
      int mask;

      if (group.size() == 0) begin
        return;
      end
      completion = group[0].completion;
      mask = mask_at(completion);
      foreach (group[i]) begin
        int turn;
        int window;
        if (mask[group[i].pad]) begin
          continue;
        end
        turn = group[i].turn;
        window = turn >> 8;
        if (group[i].gap) begin
          if (!gap_turn.exists(turn)) gap_turn[turn] = 0;
          if (!gap_window.exists(window)) gap_window[window] = 0;
          if (!gap_before_turn.exists(turn)) gap_before_turn[turn] = gap_turn[turn];
          if (!gap_before_window.exists(window)) gap_before_window[window] = gap_window[window];
          gap_turn[turn] = clamp(gap_turn[turn] + 1, 0, SUM_MAX);
          gap_window[window] = clamp(gap_window[window] + 1, 0, SUM_MAX);
        end
        if (group[i].injection) begin
          if (!inj_turn.exists(turn)) inj_turn[turn] = 0;
          if (!inj_window.exists(window)) inj_window[window] = 0;
          if (!inj_before_turn.exists(turn)) inj_before_turn[turn] = inj_turn[turn];
          if (!inj_before_window.exists(window)) inj_before_window[window] = inj_window[window];
          inj_turn[turn] = clamp(inj_turn[turn] + 1, 0, SUM_MAX);
          inj_window[window] = clamp(inj_window[window] + 1, 0, SUM_MAX);
        end
      end
      foreach (gap_before_turn[turn]) begin
        note(completion, 0, 0, turn, gap_before_turn[turn], gap_turn[turn], gap_limit_turn);
      end
      foreach (gap_before_window[window]) begin
        note(completion, 0, 1, window << 8, gap_before_window[window], gap_window[window], gap_limit_window);
      end
      foreach (inj_before_turn[turn]) begin
        note(completion, 1, 0, turn, inj_before_turn[turn], inj_turn[turn], inj_limit_turn);
      end
      foreach (inj_before_window[window]) begin
        note(completion, 1, 1, window << 8, inj_before_window[window], inj_window[window], inj_limit_window);
      end
    endfunction
  endclass

  // sparse counts of one turn, keyed by slot * 4 + class
  class turn_histogram;
    int unsigned counts[int];
  endclass

  // tagged hits per turn and slot, summed into frame records
  class histogram_model;
    turn_histogram turns[int];

    function void reset();
      turns.delete();
    endfunction

    function void add(int turn, int slot, int class_index);
      int key;
      key = slot * 4 + class_index;
      if (!turns.exists(turn)) begin
        turns[turn] = new();
      end
      if (!turns[turn].counts.exists(key)) begin
        turns[turn].counts[key] = 0;
      end
      turns[turn].counts[key]++;
    endfunction

    function logic [63:0] record(int first_turn, int turn_count, int slot);
      longint unsigned total;
      longint unsigned per_class[4];
      logic [63:0] value;

      total = 0;
      per_class = '{0, 0, 0, 0};
      for (int turn = first_turn; turn < first_turn + turn_count; turn++) begin
        if (turns.exists(turn)) begin
          for (int c = 0; c < 4; c++) begin
            if (turns[turn].counts.exists(slot * 4 + c)) begin
              per_class[c] += turns[turn].counts[slot * 4 + c];
              total += turns[turn].counts[slot * 4 + c];
            end
          end
        end
      end
      value[15:0] = total > 65535 ? 16'hFFFF : total[15:0];
      value[27:16] = per_class[0] > 4095 ? 12'hFFF : per_class[0][11:0];
      value[39:28] = per_class[1] > 4095 ? 12'hFFF : per_class[1][11:0];
      value[51:40] = per_class[2] > 4095 ? 12'hFFF : per_class[2][11:0];
      value[63:52] = per_class[3] > 4095 ? 12'hFFF : per_class[3][11:0];
      return value;
    endfunction

    function void release_before(int turn);
      int keys[$];
      foreach (turns[t]) begin
        if (t < turn) begin
          keys.push_back(t);
        end
      end
      foreach (keys[i]) begin
        turns.delete(keys[i]);
      end
    endfunction
  endclass

  // readout frames: the header fixes the turns of a frame, and the set decisions
  // it implies are checked against the drain state seen on the stream
  class frame_model;
    slot_counter counter;
    histogram_model histogram;

    int frame_turns;
    int frame_number;
    int first_turn;
    int turn_count;
    int word_index;
    int drained_cycle[$];
    int nearly_cycle[$];
    int frames_checked;
    int overruns_seen;
    int header_latency[int];
    int loaded_from;
    int loaded_until;
    longint unsigned loaded_hits;
    longint unsigned loaded_slots;
    string message;

    function new(slot_counter counter_handle, histogram_model histogram_handle);
      counter = counter_handle;
      histogram = histogram_handle;
      frames_checked = 0;
      loaded_hits = 0;
      loaded_slots = 0;
      message = "";
      reset();
    endfunction

    function void reset();
      frame_turns = 1;
      frame_number = 0;
      first_turn = 0;
      turn_count = 0;
      word_index = 0;
      drained_cycle.delete();
      nearly_cycle.delete();
      overruns_seen = 0;
      header_latency.delete();
      loaded_from = 0;
      loaded_until = -1;
    endfunction

    function bit drained_for_sure(int frame, int cycle);
      if (frame < 0) begin
        return 1;
      end
      return drained_cycle.size() > frame && drained_cycle[frame] + DRAIN_MARGIN <= cycle;
    endfunction

    function bit busy_for_sure(int frame, int cycle);
      if (frame < 0) begin
        return 0;
      end
      return nearly_cycle.size() <= frame || nearly_cycle[frame] > cycle + DRAIN_MARGIN;
    endfunction

    function bit check_header(logic [63:0] word, int cycle);
      int turns;
      bit overrun;
      int start;

      turns = word[39:24];
      overrun = word[23];
      if (word[63:56] != 8'hA5 || word[22:0] != 0) begin
        $sformat(message, "frame %0d header %h has a bad mark or nonzero low bits", frame_number, word);
        return 1;
      end
      if (word[55:40] != frame_number[15:0]) begin
        $sformat(message, "header %h carries frame number %0d, expected %0d", word, word[55:40], frame_number);
        return 1;
      end
      if (turns < frame_turns) begin
        $sformat(message, "frame %0d has %0d turns, fewer than N = %0d", frame_number, turns, frame_turns);
        return 1;
      end
      if (counter.turn_start.size() <= first_turn + turns) begin
        $sformat(message, "frame %0d header (%0d turns from turn %0d) before its next frame started",
                 frame_number, turns, first_turn);
        return 1;
      end
      for (int j = frame_turns; j < turns; j++) begin
        start = counter.turn_start[first_turn + j];
        if (drained_for_sure(frame_number - 1, start)) begin
          $sformat(message, "frame %0d kept turn %0d (start cycle %0d) although the other set was drained",
                   frame_number, first_turn + j, start);
          return 1;
        end
      end
      start = counter.turn_start[first_turn + turns];
      if (busy_for_sure(frame_number - 1, start)) begin
        $sformat(message, "frame %0d ended at turn %0d (start cycle %0d) before the other set was drained",
                 frame_number, first_turn + turns, start);
        return 1;
      end
      if (overrun != (turns > frame_turns)) begin
        $sformat(message, "frame %0d overrun flag %0d with %0d turns for N = %0d", frame_number, overrun,
                 turns, frame_turns);
        return 1;
      end
      turn_count = turns;
      overruns_seen += turns - frame_turns;
      header_latency[first_turn] = cycle - start;
      return 0;
    endfunction

    // one word taken from the readout stream; returns 1 on a mismatch and goes on with the next word
    function bit transfer(logic [63:0] word, int cycle);
      logic [63:0] expected;
      int slot;
      bit mismatch;

      if (word_index == 0) begin
        mismatch = check_header(word, cycle);
        if (mismatch) begin
          turn_count = word[39:24] > 0 ? int'(word[39:24]) : 1;
        end
        word_index = 1;
        return mismatch;
      end
      slot = word_index - 1;
      expected = histogram.record(first_turn, turn_count, slot);
      mismatch = word !== expected;
      if (mismatch) begin
        $sformat(message, "frame %0d (turns %0d..%0d) slot %0d record %h, expected %h", frame_number,
                 first_turn, first_turn + turn_count - 1, slot, word, expected);
      end
      if (first_turn >= loaded_from && first_turn + turn_count - 1 <= loaded_until) begin
        loaded_hits += word[15:0];
        loaded_slots += turn_count;
      end
      if (slot == SLOTS - DRAIN_SLACK) begin
        nearly_cycle.push_back(cycle);
      end
      word_index++;
      if (slot == SLOTS - 1) begin
        drained_cycle.push_back(cycle);
        frames_checked++;
        histogram.release_before(first_turn + turn_count);
        first_turn += turn_count;
        frame_number++;
        word_index = 0;
      end
      return mismatch;
    endfunction
  endclass

  class reference_model;
    pad_model pads[PADS];
    slot_counter counter;
    permit_model permit;
    histogram_model histogram;
    frame_model frames;

    int sample_offset[PADS];
    int gap_first;
    int gap_last;
    int class_threshold[3];
    tag_t pending[$];
    tag_t summing[$];
    int sample_index;
    int unsigned tagged_hits;
    int unsigned untagged_hits;
    int unsigned class_hits[4];

    function new(int tracked_pulses);
      foreach (pads[k]) begin
        pads[k] = new(tracked_pulses);
      end
      counter = new();
      permit = new();
      histogram = new();
      frames = new(counter, histogram);
      tagged_hits = 0;
      untagged_hits = 0;
      class_hits = '{0, 0, 0, 0};
      reset(0);
    endfunction

    // core reset: every register to its reset value
    function void reset(int next_sample);
      foreach (pads[k]) begin
        pads[k].reset(next_sample);
        sample_offset[k] = 0;
      end
      counter.reset(next_sample);
      permit.reset();
      histogram.reset();
      frames.reset();
      gap_first = 1;
      gap_last = 0;
      class_threshold = '{12'h040, 12'h100, 12'h400};
      pending.delete();
      summing.delete();
      sample_index = next_sample;
    endfunction

    function int class_of(int amplitude);
      int count;
      count = 0;
      foreach (class_threshold[i]) begin
        if (amplitude >= class_threshold[i]) begin
          count++;
        end
      end
      return count;
    endfunction

    function void step(int samples[PADS], bit marker, bit injection, bit enabled);
      int n;
      tag_t group[$];

      n = sample_index;
      counter.step(marker, injection, enabled);

      // tag the hits decided with this sample
      foreach (pads[k]) begin
        pads[k].step(samples[k]);
        if (pads[k].hit) begin
          int q;
          q = pads[k].hit_at - sample_offset[k];
          if (q > n - DEPTH && counter.history_valid[ring(q)]) begin
            tag_t tag;
            tag.completion = n;
            tag.pad = k;
            tag.turn = counter.history_turn[ring(q)];
            tag.slot = counter.history_slot[ring(q)];
            tag.instance_id = counter.history_instance[ring(q)];
            tag.class_index = class_of(pads[k].amplitude);
            tag.gap = gap_first <= tag.slot && tag.slot <= gap_last;
            tag.injection = 0;
            pending.push_back(tag);
            tagged_hits++;
            class_hits[tag.class_index]++;
          end else begin
            untagged_hits++;
          end
        end
      end

      // the injection bit is known once the slot has ended
      while (pending.size() > 0 && pending[0].completion <= n - 3) begin
        tag_t tag;
        tag = pending.pop_front();
        tag.injection = counter.instance_injection[ring(tag.instance_id)];
        histogram.add(tag.turn, tag.slot, tag.class_index);
        summing.push_back(tag);
      end

      // the sums take hits in completion order
      while (summing.size() > 0 && summing[0].completion <= n - SUM_DELAY) begin
        tag_t tag;
        tag = summing.pop_front();
        if (group.size() > 0 && group[0].completion != tag.completion) begin
          permit.add_group(group);
          group.delete();
        end
        group.push_back(tag);
      end
      permit.add_group(group);
      permit.summed_until = n - SUM_DELAY;
      sample_index = n + 1;
    endfunction

    // whether a sum stands above its limit in a turn or window that may not be closed yet
    function bit over_limit(bit injection, int cycle);
      int limit_turn;
      int limit_window;
      limit_turn = injection ? permit.inj_limit_turn : permit.gap_limit_turn;
      limit_window = injection ? permit.inj_limit_window : permit.gap_limit_window;
      if (injection) begin
        foreach (permit.inj_turn[t]) begin
          if (permit.inj_turn[t] > limit_turn && !turn_closed(t, cycle)) return 1;
        end
        foreach (permit.inj_window[w]) begin
          if (permit.inj_window[w] > limit_window && !turn_closed(256 * w + 255, cycle)) return 1;
        end
      end else begin
        foreach (permit.gap_turn[t]) begin
          if (permit.gap_turn[t] > limit_turn && !turn_closed(t, cycle)) return 1;
        end
        foreach (permit.gap_window[w]) begin
          if (permit.gap_window[w] > limit_window && !turn_closed(256 * w + 255, cycle)) return 1;
        end
      end
      return 0;
    endfunction

    function bit turn_closed(int turn, int cycle);
      int next_start;
      next_start = counter.turn_start_of(turn + 1);
      return next_start >= 0 && next_start + 64 <= cycle;
    endfunction
  endclass

endpackage
