// Datong-FOE testbench classes

package foe_tb_pkg;

  import foe_model_pkg::*;

  // Port events reach the design's own state a few cycles after the bench sees
  // them, so a read may return a register as it stood up to LAG cycles before
  // the read was accepted.
  localparam int LAG = 24;
  localparam int MAX_ERRORS = 20;

  // An update seen up to this many edges after a restart was taken may have
  // ended before the restart reached the units (two edges in the design)
  localparam int RACE_EDGES = 4;

  // What a due estimate may do
  localparam int FATE_DUE = 0;
  localparam int FATE_MAY_DROP = 1;
  localparam int FATE_MUST_DROP = 2;

  typedef struct {
    bit valid;
    bit sof;
    beat_t data;
  } tap_item_t;

  typedef struct {
    estimate_t est;
    int period;
    longint last_beat_cycle;
    longint deadline;
    int fate;
  } pending_t;

  typedef struct {
    logic [15:0] tag;
    logic [3:0] target;
    logic [7:0] addr;
    longint accept_cycle;
    longint exec_seq;
    logic [31:0] value;
    logic [31:0] care;
    bit optional;
    bit unchecked;
    bit psum_read;
    longint psum_from;
  } reply_t;

  typedef struct {
    longint seq;
    longint cycle;
    bit by_packet;
    logic [31:0] value [16];
    logic [31:0] care [16];
  } snapshot_t;

  typedef struct {
    logic [63:0] packet;
    longint accept_cycle;
  } accepted_t;

  // Signed bins with 13 fraction bits, for messages
  function automatic string fixed_bins(logic [23:0] value);
    real in_bins = real'($signed(value)) / 8192.0;
    return $sformatf("%0.4f", in_bins);
  endfunction

  // Xorshift stream, so runs repeat on any simulator
  class foe_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = (seed == 0) ? 64'h1 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int range);
      return int'(next() % 32'(range));
    endfunction

    function bit flip();
      logic [31:0] value = next();
      return value[0];
    endfunction
  endclass

  // Spectra and packets for the block
  class foe_stimulus;
    foe_random tap_random;
    foe_random port_random;
    foe_random test_random;
    int plan_amp [BINS];
    int plan_noise;
    tap_item_t tap_queue [$];
    logic [63:0] cfg_queue [$];
    longint cfg_pushed;
    logic [15:0] next_tag;

    function new(int seed);
      tap_random = new(64'h9E37_79B9_7F4A_7C15 ^ 64'(seed));
      port_random = new(64'h94D0_49BB_1331_11EB ^ 64'(seed));
      test_random = new(64'hBF58_476D_1CE4_E5B9 ^ 64'(seed));
      cfg_pushed = 0;
      next_tag = 16'h0100;
      clear_plan();
    endfunction

    function int below(int range);
      return test_random.below(range);
    endfunction

    // Tone plan
    function void clear_plan();
      foreach (plan_amp[i]) plan_amp[i] = 0;
      plan_noise = 0;
    endfunction

    function void add_bin(int bin, int amp);
      plan_amp[wrap_bin(bin)] = amp;
    endfunction

    // Add a raised-cosine bump of five bins around a centre
    function void add_bump(real centre, real peak);
      int nearest = int'($floor(centre + 0.5));
      for (int k = nearest - 3; k <= nearest + 3; k++) begin
        real distance = real'(k) - centre;
        if (distance > -2.5 && distance < 2.5) begin
          add_bin(k, int'($floor(peak * $cos(3.14159265358979 * distance / 5.0) + 0.5)));
        end
      end
    endfunction

    // Power centroid of the tones near a bin, in signed bins
    function real centroid(real around);
      real weighted = 0.0;
      real total = 0.0;
      for (int k = 0; k < BINS; k++) begin
        if (plan_amp[k] != 0) begin
          real distance = real'(k) - around;
          real power = 4.0 * real'(plan_amp[k]) * real'(plan_amp[k]);
          while (distance >= 1024.0) distance -= 2048.0;
          while (distance < -1024.0) distance += 2048.0;
          weighted += distance * power;
          total += power;
        end
      end
      return around + weighted / total;
    endfunction

    // Make tone components with random signs plus noise, with 512 as full scale
    function beat_t make_beat(int a);
      beat_t data;
      for (int j = 0; j < BEAT_BINS; j++) begin
        int amp = plan_amp[BEAT_BINS * a + j];
        logic [31:0] noise_bits = '0;
        logic [31:0] sign_bits = '0;
        int value [4];
        if (plan_noise > 0) noise_bits = tap_random.next();
        if (amp != 0 && amp < 512) sign_bits = tap_random.next();
        for (int c = 0; c < 4; c++) begin
          int noise = 0;
          if (plan_noise > 0) noise = int'(noise_bits[8*c +: 8] % 8'(2 * plan_noise + 1)) - plan_noise;
          if (amp >= 512) value[c] = -512;
          else value[c] = (sign_bits[c] ? -amp : amp) + noise;
          if (value[c] > 511) value[c] = 511;
          if (value[c] < -512) value[c] = -512;
        end
        data[40*j +: 40] = make_bin(value[0], value[1], value[2], value[3]);
      end
      return data;
    endfunction

    // Tap queue
    function void push_idle(int cycles);
      for (int i = 0; i < cycles; i++) begin
        tap_item_t item;
        item.valid = 1'b0;
        item.sof = port_random.flip();
        item.data = '0;
        tap_queue.push_back(item);
      end
    endfunction

    // Queue one spectrum, cut short when beats is under 128
    function void push_spectrum(int beats = BEATS, bit sof = 1'b1, int gap_at = -1, int gap_cycles = 0);
      for (int a = 0; a < beats; a++) begin
        tap_item_t item;
        if (a == gap_at) push_idle(gap_cycles);
        item.valid = 1'b1;
        item.sof = (a == 0) && sof;
        item.data = make_beat(a);
        tap_queue.push_back(item);
      end
    endfunction

    function void push_spectra(int count);
      for (int s = 0; s < count; s++) push_spectrum();
    endfunction

    // A beat that belongs to no spectrum, as a source sends before a late tap_sof
    function void push_stray_beat();
      tap_item_t item;
      item.valid = 1'b1;
      item.sof = 1'b0;
      item.data = make_beat(0);
      tap_queue.push_back(item);
    endfunction

    // Packets
    function logic [63:0] make_packet(logic [3:0] op, logic [3:0] target, logic [7:0] addr, logic [15:0] tag,
                                      logic [31:0] data);
      return {op, target, addr, tag, data};
    endfunction

    function int tap_left();
      return tap_queue.size();
    endfunction

    function int cfg_left();
      return cfg_queue.size();
    endfunction

    function void send(logic [63:0] pkt);
      cfg_queue.push_back(pkt);
      cfg_pushed++;
    endfunction

    function void write_reg(int target, logic [7:0] addr, logic [31:0] data);
      send(make_packet(OP_WRITE, 4'(target), addr, 16'(below(65536)), data));
    endfunction

    function int read_reg(int target, logic [7:0] addr);
      int tag = int'(next_tag);
      next_tag++;
      send(make_packet(OP_READ, 4'(target), addr, 16'(tag), 32'(below(1 << 30))));
      return tag;
    endfunction

    // Read with the data field made from the tag, so that an added read moves
    // no later draw of the test stream
    function int read_reg_fixed(int target, logic [7:0] addr);
      int tag = int'(next_tag);
      next_tag++;
      send(make_packet(OP_READ, 4'(target), addr, 16'(tag), {~16'(tag), 16'(tag)}));
      return tag;
    endfunction

    function logic [63:0] read_packet(int target, logic [7:0] addr);
      int tag = int'(next_tag);
      next_tag++;
      return make_packet(OP_READ, 4'(target), addr, 16'(tag), 32'(below(1 << 30)));
    endfunction

    function void restart();
      send(make_packet(OP_RESTART, 4'd0, 8'(below(256)), 16'(below(65536)), 32'(below(1 << 30))));
    endfunction
  endclass

  // Shadow of the block, and every check made against it
  class foe_checker;
    string test_name;
    longint cycle;
    int errors;
    int checks_freq;
    int checks_flat;
    int checks_reply;
    int checks_smp;
    int checks_plan;
    int checks_psum;
    int psum_reads;
    int psum_skipped;

    int revision;
    int lanes;
    int k_min;
    int est_bound;
    int pass_bound;
    bit identified;

    foe_estimator estimator;
    foe_tap_tracker tracker;
    foe_registers regs;
    foe_loop_filter loop_filter;

    pending_t pending [$];
    reply_t replies [$];
    snapshot_t history [$];
    longint history_seq;
    accepted_t shadow_queue [$];
    logic [31:0] reply_value [int];
    bit reply_seen [int];

    longint cfg_accepted;
    longint last_accept_cycle;
    int periods_completed;
    int periods_abandoned;
    int updates_seen;
    int flats_seen;
    bit hold_period_open;
    longint hold_start_cycle;
    longint last_latch_write_cycle;
    longint last_held_write_cycle;
    longint last_loop_write_cycle;
    longint last_restart_cycle;
    int last_est_cycles;
    int max_est_cycles;
    estimate_t last_update;
    logic [23:0] grace_freq;
    longint grace_until;
    bit deadlines_suspended;
    longint last_end_cycle;
    int next_fate;
    int estimates_dropped;
    bit race_armed;
    bit race_open;
    longint race_until;
    pending_t race_entry;
    logic [23:0] race_y;
    logic [23:0] race_integrator;
    bit flat_unknown;
    bit follow_on;

    function new(string name);
      test_name = name;
      cycle = 0;
      errors = 0;
      checks_freq = 0;
      checks_flat = 0;
      checks_reply = 0;
      checks_smp = 0;
      checks_plan = 0;
      checks_psum = 0;
      psum_reads = 0;
      psum_skipped = 0;
      revision = 0;
      lanes = 4;
      k_min = 4;
      est_bound = 2000;
      pass_bound = 160;
      identified = 1'b0;
      estimator = new();
      tracker = new();
      regs = new(0, 4);
      loop_filter = new();
      history_seq = 0;
      cfg_accepted = 0;
      last_accept_cycle = 0;
      periods_completed = 0;
      periods_abandoned = 0;
      updates_seen = 0;
      flats_seen = 0;
      hold_period_open = 1'b0;
      hold_start_cycle = 0;
      last_latch_write_cycle = -1000;
      last_held_write_cycle = -1000;
      last_loop_write_cycle = -1000;
      last_restart_cycle = -1000;
      last_est_cycles = 0;
      max_est_cycles = 0;
      grace_freq = '0;
      grace_until = 0;
      deadlines_suspended = 1'b0;
      last_end_cycle = 0;
      next_fate = FATE_DUE;
      estimates_dropped = 0;
      race_armed = 1'b0;
      race_open = 1'b0;
      race_until = 0;
      race_y = '0;
      race_integrator = '0;
      flat_unknown = 1'b0;
      follow_on = 1'b0;
      record_snapshot(1'b1);
    endfunction

    // Report
    function void fail(string message);
      errors++;
      $display("BENCH ERROR [%0s] cycle %0d: %0s", test_name, cycle, message);
      if (errors >= MAX_ERRORS) begin
        $display("[%0s] stopping after %0d errors", test_name, errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void plan_check(bit condition, string message);
      checks_plan++;
      if (!condition) fail({"test plan: ", message});
    endfunction

    function void note(string message);
      $display("[%0s] cycle %0d: %0s", test_name, cycle, message);
    endfunction

    // Take revision and lanes from the ID registers
    function void identify(int revision_now, int lanes_now);
      revision = revision_now;
      lanes = lanes_now;
      k_min = (lanes == 4) ? 4 : 5;
      est_bound = 8000 / lanes;
      pass_bound = 640 / lanes;
      regs.revision = revision;
      regs.lanes = lanes;
      regs.k_min = k_min;
      regs.avg_k = 4'(k_min);
      estimator.mask_enable = (revision != 0);
      identified = 1'b1;
      record_snapshot(1'b1);
    endfunction

    // A flat end that met a restart leaves FLAT_COUNT and STATUS.FLAT open
    // until the test has read which came first
    function read_t read_top(logic [7:0] addr);
      read_t r = regs.read_top(addr);
      if (flat_unknown && addr == REG_FLAT_COUNT) r.care = '0;
      if (flat_unknown && addr == REG_STATUS) r.care[ST_FLAT] = 1'b0;
      return r;
    endfunction

    // Register history for reads that race port events
    function void record_snapshot(bit by_packet);
      snapshot_t entry;
      bit differs = by_packet || history.size() == 0;
      for (int a = 0; a < 16; a++) begin
        read_t r = read_top(8'(a));
        entry.value[a] = r.value;
        entry.care[a] = r.care;
        if (!differs && (history[$].value[a] != r.value || history[$].care[a] != r.care)) differs = 1'b1;
      end
      if (!differs) return;
      history_seq++;
      entry.seq = history_seq;
      entry.cycle = cycle;
      entry.by_packet = by_packet;
      history.push_back(entry);
    endfunction

    function void trim_history();
      longint keep_from = cycle - 4 * LAG;
      foreach (replies[i]) begin
        if (replies[i].accept_cycle - LAG < keep_from) keep_from = replies[i].accept_cycle - LAG;
      end
      while (history.size() > 2 && history[1].cycle < keep_from) void'(history.pop_front());
      trim_partial_sums();
    endfunction

    function void trim_partial_sums();
      longint keep_from = estimator.partial_sums.floor_index;
      foreach (replies[i]) begin
        if (replies[i].psum_read && replies[i].psum_from < keep_from) keep_from = replies[i].psum_from;
      end
      estimator.partial_sums.trim(keep_from);
    endfunction

    function void set_flat_uncertain(bit uncertain);
      regs.busy_known = !uncertain;
      regs.hold_known = !uncertain;
    endfunction

    function void end_hold();
      regs.hold = 1'b0;
      hold_period_open = 1'b0;
    endfunction

    // Everything a reset clears, taken at its first low edge
    function void reset();
      tracker.drop();
      regs.reset();
      regs.avg_k = 4'(k_min);
      foreach (estimator.mask[i]) estimator.mask[i] = 1'b0;
      estimator.partial_sums.clear();
      loop_filter.clear();
      pending.delete();
      shadow_queue.delete();
      foreach (replies[i]) replies[i].optional = 1'b1;
      hold_period_open = 1'b0;
      record_snapshot(1'b1);
    endfunction

    function void restart();
      tracker.drop();
      if (race_armed && pending.size() > 0) begin
        race_open = 1'b1;
        race_entry = pending[0];
        race_until = cycle + RACE_EDGES;
        race_y = loop_filter.y;
        race_integrator = loop_filter.integrator;
        if (race_entry.est.flat) flat_unknown = 1'b1;
        note($sformatf("restart meets the end of period %0d's estimate, either may come first", race_entry.period));
      end
      race_armed = 1'b0;
      if (pending.size() > 0) begin
        note($sformatf("restart drops the estimate of period %0d, partial sums unknown until the next estimate ends",
                       pending[0].period));
        estimator.partial_sums.lose();
      end
      pending.delete();
      set_flat_uncertain(1'b0);
      regs.busy = 1'b0;
      end_hold();
      grace_freq = loop_filter.y;
      grace_until = cycle + LAG;
      loop_filter.clear();
      regs.freq = '0;
      last_restart_cycle = cycle;
    endfunction

    // Carry out one packet as the specification does
    function void execute_packet(logic [63:0] pkt, longint accept_cycle);
      logic [3:0] op = pkt[63:60];
      logic [3:0] target = pkt[59:56];
      logic [7:0] addr = pkt[55:48];
      logic [15:0] tag = pkt[47:32];
      logic [31:0] data = pkt[31:0];

      if (!regs.valid_packet(pkt)) begin
        regs.bad_packet = 1'b1;
      end else if (op == OP_WRITE && target == 0) begin
        void'(regs.write_top(addr, data, estimator));
        if (addr == REG_CTRL || addr == REG_AVG) last_latch_write_cycle = cycle;
        if (addr == REG_LOOP) last_loop_write_cycle = cycle;
        if (regs.held_kind(pkt)) last_held_write_cycle = cycle;
      end else if (op == OP_WRITE) begin
        regs.write_partition(int'(target) - 1, addr[4:0], data, estimator);
        last_held_write_cycle = cycle;
      end else if (op == OP_READ) begin
        reply_t entry;
        read_t r;
        if (target == 0) r = read_top(addr);
        else r = regs.read_partition(int'(target) - 1, addr[4:0], estimator);
        entry.tag = tag;
        entry.target = target;
        entry.addr = addr;
        entry.accept_cycle = accept_cycle;
        entry.value = r.value;
        entry.care = r.care;
        entry.optional = 1'b0;
        entry.unchecked = !identified;
        entry.psum_read = r.psum_read;
        entry.psum_from = estimator.partial_sums.floor_index;
        record_snapshot(1'b1);
        entry.exec_seq = history[$].seq;
        replies.push_back(entry);
        return;
      end else if (op == OP_RESTART) begin
        restart();
      end
      record_snapshot(1'b1);
    endfunction

    // Carry out queued packets up to a held write
    function void drain();
      while (shadow_queue.size() > 0) begin
        if (regs.hold && regs.held_kind(shadow_queue[0].packet)) return;
        execute_packet(shadow_queue[0].packet, shadow_queue[0].accept_cycle);
        void'(shadow_queue.pop_front());
      end
    endfunction

    function void take_packet(logic [63:0] pkt, bit maybe_lost);
      accepted_t entry;
      cfg_accepted++;
      last_accept_cycle = cycle;
      if (maybe_lost) begin
        // A read taken as the reset falls may or may not be answered
        if (pkt[63:60] == OP_READ && pkt[59:56] <= 4) begin
          reply_t r;
          r.tag = pkt[47:32];
          r.target = pkt[59:56];
          r.addr = pkt[55:48];
          r.accept_cycle = cycle;
          r.exec_seq = history[$].seq;
          r.value = '0;
          r.care = '0;
          r.optional = 1'b1;
          r.unchecked = 1'b1;
          r.psum_read = 1'b0;
          r.psum_from = 0;
          replies.push_back(r);
        end
        return;
      end
      if (regs.hold && regs.held_kind(pkt) && cycle - hold_start_cycle < LAG) begin
        fail("test plan: a held write is accepted next to the start of a hold");
      end
      entry.packet = pkt;
      entry.accept_cycle = cycle;
      shadow_queue.push_back(entry);
    endfunction

    // Take one beat or one idle cycle of the tap
    function void take_tap(bit valid, bit sof, beat_t data);
      tap_event_t ev;
      if (valid) ev = tracker.take_beat(sof, data, regs.k_used(), regs.run);
      else ev = tracker.take_idle();

      if (ev.opened && cycle - last_latch_write_cycle < LAG) fail("test plan: a period opens next to a CTRL or AVG write");

      if (ev.abandoned) begin
        periods_abandoned++;
        regs.count_abandon();
        note($sformatf("period abandoned (%0s), TAP_ERRORS %0d",
                       valid ? (sof ? "misplaced tap_sof" : "tap_sof missing") : "256-cycle gap", regs.tap_errors));
        if (hold_period_open) end_hold();
      end

      if (ev.hold_start) begin
        if (cycle - last_held_write_cycle < LAG) fail("test plan: a held write lands next to the start of a hold");
        regs.hold = 1'b1;
        hold_period_open = 1'b1;
        hold_start_cycle = cycle;
      end

      if (ev.completed) begin
        periods_completed++;
        last_end_cycle = cycle;
        regs.no_period = 1'b0;
        hold_period_open = 1'b0;
        if (ev.run) begin
          pending_t p;
          p.est = estimator.estimate(tracker.sums);
          p.period = periods_completed;
          p.last_beat_cycle = cycle;
          p.deadline = cycle + est_bound;
          p.fate = next_fate;
          next_fate = FATE_DUE;
          if (follow_on) begin
            p.fate = FATE_MAY_DROP;
            p.deadline = cycle + 2 * est_bound;
          end
          pending.push_back(p);
          estimator.partial_sums.expect_passes(p.est);
          regs.busy = 1'b1;
          if (p.est.flat) set_flat_uncertain(1'b1);
          note($sformatf("period %0d complete (k %0d), expect %0s", periods_completed, ev.k, p.est.flat ?
                         "a flat estimate" : $sformatf("b %0d f %0d off %0s sh %0d", p.est.b, p.est.f,
                         fixed_bins(p.est.offset), p.est.shift)));
        end else begin
          note($sformatf("period %0d complete (k %0d), RUN was 0", periods_completed, ev.k));
        end
      end
    endfunction

    // Word that an update of a due estimate would give, the filter left as it is
    function logic [23:0] word_of(estimate_t est, logic [23:0] y, logic [23:0] integrator);
      foe_loop_filter trial = new();
      trial.y = y;
      trial.integrator = integrator;
      return trial.update(est.offset, regs.loop_reg);
    endfunction

    function bit own_word(int index, logic [23:0] freq_word);
      if (index >= pending.size() || pending[index].est.flat) return 1'b0;
      return freq_word === word_of(pending[index].est, loop_filter.y, loop_filter.integrator);
    endfunction

    // Drop a due estimate that never gave an update
    function void drop_estimate(string reason);
      note($sformatf("estimate of period %0d dropped (%0s)", pending[0].period, reason));
      estimates_dropped++;
      void'(pending.pop_front());
      estimator.partial_sums.lose();
    endfunction

    function void take_freq_valid(logic [23:0] freq_word);
      pending_t p;
      logic [23:0] expected;
      int cycles;
      if (pending.size() == 0 && race_open && !race_entry.est.flat && cycle <= race_until) begin
        take_race_update(freq_word);
        return;
      end

      // Settle the estimates that may or must be dropped ahead of this one
      while (pending.size() > 0 && pending[0].fate != FATE_DUE && !(pending[0].fate == FATE_MAY_DROP &&
             own_word(0, freq_word))) begin
        if (own_word(1, freq_word)) begin
          drop_estimate($sformatf("the update is period %0d's", pending[1].period));
          continue;
        end
        p = pending.pop_front();
        if (p.fate == FATE_MUST_DROP) begin
          fail($sformatf("period %0d: freq_valid with freq_word %06h (%0s bins), where its estimate, not started 192 cycles after its last beat and overtaken by the next period's end, must be dropped",
                         p.period, freq_word, fixed_bins(freq_word)));
        end else if (pending.size() > 0) begin
          fail($sformatf("period %0d: freq_word %06h (%0s bins) is neither the word of its own sums %06h (%0s bins) nor period %0d's %06h",
                         p.period, freq_word, fixed_bins(freq_word), word_of(p.est, loop_filter.y,
                         loop_filter.integrator), fixed_bins(p.est.offset), pending[0].period,
                         word_of(pending[0].est, loop_filter.y, loop_filter.integrator)));
        end else begin
          fail($sformatf("period %0d: freq_word %06h (%0s bins) is not the word of its own sums %06h (%0s bins)",
                         p.period, freq_word, fixed_bins(freq_word), word_of(p.est, loop_filter.y,
                         loop_filter.integrator), fixed_bins(p.est.offset)));
        end
        estimator.partial_sums.lose();
        loop_filter.y = freq_word;
        regs.count_update(freq_word, freq_word);

        // Take the estimates behind it, and those of the periods still to
        // end, late or not at all until the test clears follow_on, so that
        // the delay this update caused does not fail them again
        follow_on = 1'b1;
        foreach (pending[i]) begin
          pending[i].fate = FATE_MAY_DROP;
          pending[i].deadline = cycle + 2 * est_bound;
        end
        if (pending.size() == 0) begin
          regs.busy = 1'b0;
          end_hold();
        end
        return;
      end

      if (pending.size() == 0) begin
        fail($sformatf("freq_valid with no estimate due, freq_word %06h", freq_word));
        return;
      end
      p = pending.pop_front();
      finish_partial_sums(p.est);
      if (p.est.flat) begin
        fail("freq_valid for a period whose estimate is flat");
        set_flat_uncertain(1'b0);
        return;
      end
      if (cycle - last_loop_write_cycle < LAG) fail("test plan: LOOP written next to an update");
      expected = loop_filter.update(p.est.offset, regs.loop_reg);
      cycles = int'(cycle - p.last_beat_cycle);
      checks_freq++;
      if (freq_word !== expected) begin
        fail($sformatf("period %0d: freq_word %06h, model %06h (off %06h b %0d f %0d)", p.period, freq_word,
                       expected, p.est.offset, p.est.b, p.est.f));
        loop_filter.y = freq_word;
      end
      if (cycles > est_bound && p.fate == FATE_DUE) begin
        fail($sformatf("period %0d: estimate took %0d cycles, bound %0d", p.period, cycles, est_bound));
      end
      last_est_cycles = cycles;
      if (cycles > max_est_cycles) max_est_cycles = cycles;
      last_update = p.est;
      updates_seen++;
      regs.count_update(p.est.offset, loop_filter.y);
      regs.busy = 1'b0;
      end_hold();
      note($sformatf("period %0d freq_word %06h (%0s bins) %0d cycles after its last beat, checked", p.period,
                     freq_word, fixed_bins(freq_word), cycles));
    endfunction

    // An update that ended just before a restart acted, computed from the
    // filter as the restart found it. The restart then clears the word.
    function void take_race_update(logic [23:0] freq_word);
      logic [23:0] expected = word_of(race_entry.est, race_y, race_integrator);
      int cycles = int'(cycle - race_entry.last_beat_cycle);
      checks_freq++;
      if (freq_word !== expected) begin
        fail($sformatf("period %0d: freq_word %06h next to a restart, model %06h", race_entry.period, freq_word,
                       expected));
      end
      last_est_cycles = cycles;
      last_update = race_entry.est;
      updates_seen++;
      regs.count_update(race_entry.est.offset, expected);
      regs.freq = '0;
      grace_freq = freq_word;
      grace_until = cycle + RACE_EDGES;
      race_open = 1'b0;
      note($sformatf("period %0d freq_word %06h %0d cycles after its last beat, %0d edges after the restart was taken",
                     race_entry.period, freq_word, cycles, cycle - last_restart_cycle));
    endfunction

    function void arm_restart_race();
      race_armed = 1'b1;
    endfunction

    // The test has read whether the flat end came before the restart
    function void resolve_flat_race(bit counted);
      if (counted) begin
        flats_seen++;
        regs.count_flat();
      end
      flat_unknown = 1'b0;
      race_open = 1'b0;
      record_snapshot(1'b1);
    endfunction

    // Settle the partial sums on pass 11 of an ended estimate, and let the
    // passes of the estimates still due land from now on
    function void finish_partial_sums(estimate_t est);
      estimator.partial_sums.finish(est);
      foreach (pending[i]) estimator.partial_sums.expect_passes(pending[i].est);
    endfunction

    // Flat estimates end unseen, so they are taken at their deadline
    function void check_deadlines();
      estimate_t estimate_ended;
      if (race_open && !race_entry.est.flat && cycle > race_until) begin
        note($sformatf("no update of period %0d, the restart came first", race_entry.period));
        race_open = 1'b0;
      end
      if (deadlines_suspended || pending.size() == 0 || cycle <= pending[0].deadline) return;
      if (pending[0].fate != FATE_DUE) begin
        drop_estimate("no freq_valid by its deadline");
        if (pending.size() == 0) begin
          regs.busy = 1'b0;
          end_hold();
        end
        return;
      end
      estimate_ended = pending[0].est;
      if (pending[0].est.flat) begin
        note($sformatf("period %0d flat, no freq_valid, as expected", pending[0].period));
        checks_flat++;
        flats_seen++;
        regs.count_flat();
      end else begin
        fail($sformatf("period %0d: no freq_valid within %0d cycles of its last beat", pending[0].period, est_bound));
      end
      regs.busy = 1'b0;
      set_flat_uncertain(1'b0);
      end_hold();
      void'(pending.pop_front());
      finish_partial_sums(estimate_ended);
    endfunction

    function bit top_read_matches(reply_t entry, logic [31:0] value);
      int index;
      int j;
      int a = int'(entry.addr);
      if (((value ^ entry.value) & entry.care) == 0) return 1'b1;
      if (a > 15) return 1'b0;
      index = int'(entry.exec_seq - history[0].seq);
      if (index < 0 || index >= history.size()) return 1'b0;
      j = index;
      if (((value ^ history[j].value[a]) & history[j].care[a]) == 0) return 1'b1;
      while (j > 0 && !history[j].by_packet && history[j].cycle > entry.accept_cycle - LAG) begin
        j--;
        if (((value ^ history[j].value[a]) & history[j].care[a]) == 0) return 1'b1;
      end
      for (j = index + 1; j < history.size() && !history[j].by_packet; j++) begin
        if (((value ^ history[j].value[a]) & history[j].care[a]) == 0) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void take_reply(logic [63:0] reply, bit maybe_lost);
      reply_t entry;
      logic [15:0] tag = reply[47:32];
      logic [31:0] value = reply[31:0];
      bit known_tag = 1'b0;
      // The status output is not yet reset in the first cycles of a reset
      foreach (replies[i]) if (replies[i].tag == tag) known_tag = 1'b1;
      if (maybe_lost && !known_tag) begin
        note($sformatf("status packet %016h ignored as the reset falls", reply));
        return;
      end
      while (replies.size() > 0 && replies[0].optional && replies[0].tag != tag) begin
        note($sformatf("reply of tag %04h lost to a reset", replies[0].tag));
        void'(replies.pop_front());
      end
      if (replies.size() == 0) begin
        fail($sformatf("status packet %016h with no read outstanding", reply));
        return;
      end
      entry = replies.pop_front();
      checks_reply++;
      reply_value[int'(tag)] = value;
      reply_seen[int'(tag)] = 1'b1;
      if (reply[63:60] != 4'd2 || reply[59:56] != entry.target || reply[55:48] != entry.addr || tag != entry.tag) begin
        fail($sformatf("status packet %016h, expected header 2 %0h %02h %04h", reply, entry.target, entry.addr,
                       entry.tag));
        return;
      end
      if (entry.unchecked) begin
        if (!entry.optional && entry.addr[4:0] == 0 && value[31:16] != ID_CODE) fail($sformatf("ID reads %08h", value));
        return;
      end
      if (entry.target == 0) begin
        if (!top_read_matches(entry, value)) begin
          fail($sformatf("read of top %02h returns %08h, model %08h (care %08h)", entry.addr, value, entry.value,
                         entry.care));
        end
      end else if (entry.psum_read) begin
        check_partial_sum_read(entry, value);
      end else if (((value ^ entry.value) & entry.care) != 0) begin
        fail($sformatf("read of partition %0d addr %02h returns %08h, model %08h", entry.target - 1, entry.addr,
                       value, entry.value));
      end
    endfunction

    // Take PSUM_LO or PSUM_HI from any pass that can have landed since the read
    function void check_partial_sum_read(reply_t entry, logic [31:0] value);
      int partition = int'(entry.target) - 1;
      logic [4:0] addr = entry.addr[4:0];
      if (estimator.partial_sums.unknown_since(entry.psum_from)) begin
        psum_skipped++;
        return;
      end
      psum_reads++;
      if (!estimator.partial_sums.admits(entry.psum_from, partition, addr, value)) begin
        fail($sformatf("read of partition %0d %0s returns %08h, model %08h or a pass due since", partition,
                       addr == PREG_PSUM_LO ? "PSUM_LO" : "PSUM_HI", value, entry.value));
      end
    endfunction

    function bit partial_sums_settled();
      return estimator.partial_sums.settled();
    endfunction

    // Loop conditions in tests call methods, so the simulator reads them afresh
    function int pending_count();
      return pending.size();
    endfunction

    function int open_packets();
      return replies.size() + shadow_queue.size();
    endfunction

    // The estimate's bound assumes sts_ready is not held low, so a test that
    // holds it low suspends the deadlines and restarts them from its release
    function void suspend_deadlines(bit suspend);
      deadlines_suspended = suspend;
      if (!suspend) begin
        foreach (pending[i]) pending[i].deadline = cycle + est_bound;
      end
    endfunction

    // A due estimate that never started is replaced by the next period's
    function void drop_oldest_estimate();
      if (pending.size() < 2) begin
        fail("test plan: no newer period to replace the due estimate");
        return;
      end
      note($sformatf("estimate of period %0d never started, replaced by period %0d", pending[0].period,
                     pending[1].period));
      void'(pending.pop_front());
    endfunction

    function bit in_hold();
      return regs.hold;
    endfunction

    function int updates();
      return updates_seen;
    endfunction

    function bit has_reply(int tag);
      return reply_seen.exists(tag);
    endfunction

    // Replies still owed when the reset reaches the status output are lost
    function void drop_lost_replies();
      while (replies.size() > 0 && replies[0].optional) begin
        note($sformatf("reply of tag %04h lost to a reset", replies[0].tag));
        void'(replies.pop_front());
      end
    endfunction

    function void check_freq_word(logic [23:0] freq_word);
      if (freq_word === loop_filter.y) return;
      if (cycle <= grace_until && freq_word === grace_freq) return;
      fail($sformatf("freq_word %06h, model %06h", freq_word, loop_filter.y));
      grace_freq = freq_word;
      grace_until = cycle + 4;
    endfunction
  endclass

endpackage
