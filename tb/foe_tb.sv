// Datong-FOE top-level testbench

`timescale 1ns/1ps

module foe_tb;

  import foe_model_pkg::*;
  import foe_tb_pkg::*;

  localparam longint WATCHDOG_CYCLES = 250000;

  // Ports
  logic clk;
  logic rst_n;
  logic tap_valid;
  logic tap_sof;
  logic [639:0] tap_data;
  logic cfg_valid;
  logic [63:0] cfg_data;
  logic cfg_ready;
  logic sts_valid;
  logic [63:0] sts_data;
  logic sts_ready;
  logic freq_valid;
  logic [23:0] freq_word;
  logic [1023:0] smp_in;
  logic [1023:0] smp_out;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  foe_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tap_valid  (tap_valid),
    .tap_sof    (tap_sof),
    .tap_data   (tap_data),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .sts_valid  (sts_valid),
    .sts_data   (sts_data),
    .sts_ready  (sts_ready),
    .freq_valid (freq_valid),
    .freq_word  (freq_word),
    .smp_in     (smp_in),
    .smp_out    (smp_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  string test_name;
  int seed;
  bit started;
  bit finished;
  foe_stimulus stim;
  foe_checker chk;
  foe_random smp_random;

  // Identity, read from the ID registers
  int revision;
  int lanes;
  int k_min;
  int est_bound;
  int pass_bound;

  // Weight tables
  logic [15:0] sine_table [BINS];
  logic [15:0] rolloff_table [BINS];
  logic [15:0] random_table [BINS];

  // Clock
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  int sts_ready_mode;
  int sts_ready_percent;

  // Drive the tap, one queue item a cycle
  always @(posedge clk) begin : tap_driver
    if (!started) begin
      tap_valid <= 1'b0;
    end else if (stim.tap_left() > 0) begin
      tap_item_t item;
      item = stim.tap_queue.pop_front();
      tap_valid <= item.valid;
      tap_sof <= item.sof;
      if (item.valid) tap_data <= item.data;
    end else begin
      tap_valid <= 1'b0;
      tap_sof <= stim.port_random.flip();
    end
  end

  // Offer packets and hold each until accepted
  always @(posedge clk) begin : cfg_driver
    if (!started) begin
      cfg_valid <= 1'b0;
    end else if (!cfg_valid || cfg_ready) begin
      if (stim.cfg_left() > 0) begin
        cfg_valid <= 1'b1;
        cfg_data <= stim.cfg_queue.pop_front();
      end else begin
        cfg_valid <= 1'b0;
        cfg_data <= {stim.port_random.next(), stim.port_random.next()};
      end
    end
  end

  // Status back-pressure
  always @(posedge clk) begin : sts_driver
    if (!started || sts_ready_mode == READY_HIGH) sts_ready <= 1'b1;
    else if (sts_ready_mode == READY_LOW) sts_ready <= 1'b0;
    else sts_ready <= stim.port_random.below(100) < sts_ready_percent;
  end

  // Sample bus traffic
  always @(posedge clk) begin : smp_driver
    logic [1023:0] word;
    if (started) begin
      for (int i = 0; i < 32; i++) word[32*i +: 32] = smp_random.next();
      smp_in <= word;
    end
  end

  // ---------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------

  // Reset phase, counted in rising edges
  int low_run;
  int high_run;
  longint release_cycle;

  // Sample bus history
  logic [1023:0] smp_delay1;
  logic [1023:0] smp_delay2;
  int smp_filled;

  // Previous status handshake
  bit sts_valid_prev;
  bit sts_ready_prev;
  logic [63:0] sts_data_prev;
  bit quiet_prev;

  // Sample every port on the rising edge
  always @(posedge clk) begin : monitor
    bit maybe_lost;
    bit quiet;
    bit beats_taken;

    if (started && !finished) begin
      chk.cycle++;

      // Track the reset phase
      if (!rst_n) begin
        low_run++;
        high_run = 0;
        if (low_run == 1) chk.reset();
      end else begin
        if (high_run == 0) release_cycle = chk.cycle;
        if (high_run < 1000) high_run++;
        low_run = 0;
      end
      maybe_lost = !rst_n && low_run <= 3;
      quiet = (!rst_n && low_run >= 4) || (rst_n && high_run <= 3);
      beats_taken = rst_n && high_run >= 3;

      // Check the sample bus, two stages and never reset
      if (smp_filled >= 2) begin
        chk.checks_smp++;
        if (smp_out !== smp_delay2) chk.fail("smp_out is not smp_in of two cycles before");
      end
      smp_delay2 = smp_delay1;
      smp_delay1 = smp_in;
      if (smp_filled < 2) smp_filled++;

      // Check the outputs held in reset
      if (quiet) begin
        if (cfg_ready !== 1'b0) chk.fail("cfg_ready is not low in reset");
        if (sts_valid !== 1'b0) chk.fail("sts_valid is not low in reset");
        if (freq_valid !== 1'b0) chk.fail("freq_valid is not low in reset");
        if (freq_word !== 24'h0) chk.fail($sformatf("freq_word %06h in reset", freq_word));
      end

      // Packets
      if (cfg_valid && cfg_ready === 1'b1) begin
        if (quiet) chk.cfg_accepted++;
        else chk.take_packet(cfg_data, maybe_lost);
      end

      // Tap
      if (beats_taken) chk.take_tap(tap_valid, tap_sof, tap_data);

      // Frequency word
      if (!quiet && !maybe_lost && freq_valid === 1'b1) chk.take_freq_valid(freq_word);

      // Status packets
      if (!quiet && sts_valid === 1'b1 && sts_ready) chk.take_reply(sts_data, maybe_lost);
      if (!quiet && !maybe_lost && !quiet_prev && sts_valid_prev && !sts_ready_prev) begin
        if (sts_valid !== 1'b1 || sts_data !== sts_data_prev) chk.fail("status packet changed before it was taken");
      end
      sts_valid_prev = (sts_valid === 1'b1);
      sts_ready_prev = sts_ready;
      sts_data_prev = sts_data;
      quiet_prev = quiet || maybe_lost;
      if (!rst_n && low_run == 4) chk.drop_lost_replies();

      // Carry out packets and close estimates
      if (!quiet && !maybe_lost) begin
        chk.check_deadlines();
        chk.drain();
        chk.check_freq_word(freq_word);
      end
      chk.record_snapshot(1'b0);
      chk.trim_history();
    end
  end

  // ---------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_packets();
    while (chk.cfg_accepted < stim.cfg_pushed) tick();
  endtask

  task automatic wait_reply(int tag, int limit = 4000);
    int waited = 0;
    while (!chk.has_reply(tag)) begin
      tick();
      waited++;
      if (waited > limit) begin
        chk.fail($sformatf("no reply to tag %04h", tag));
        return;
      end
    end
  endtask

  task automatic read_value(int target, logic [7:0] addr, output logic [31:0] value);
    int tag = stim.read_reg(target, addr);
    wait_reply(tag);
    value = chk.has_reply(tag) ? chk.reply_value[tag] : '0;
  endtask

  task automatic settle();
    wait_packets();
    while (chk.open_packets() > 0) tick();
  endtask

  // The last item leaves the queue one edge before the block takes it
  task automatic wait_tap();
    while (stim.tap_left() > 0) tick();
    tick(2);
  endtask

  task automatic wait_estimates();
    while (chk.pending_count() > 0) tick();
  endtask

  task automatic wait_updates(int count);
    while (chk.updates() < count) tick();
  endtask

  task automatic wait_quiet();
    wait_tap();
    wait_estimates();
    settle();
    tick(4);
  endtask

  // Wait until the queued tap has the given number of items left
  task automatic wait_tap_left(int items);
    while (stim.tap_left() > items) tick();
  endtask

  // Hold rst_n low for a number of rising edges
  task automatic reset_pulse(int low_edges);
    rst_n = 1'b0;
    tick(low_edges);
    rst_n = 1'b1;
  endtask

  // Write CTRL and keep the next period's first beat clear of it
  task automatic set_run(bit run);
    stim.write_reg(0, REG_CTRL, {31'b0, run});
    wait_packets();
    tick(2 * LAG);
  endtask

  // Drop a period left open by a restart or reset, with the tap idle
  task automatic close_period();
    wait_tap();
    if (chk.tracker.open) begin
      stim.restart();
      wait_packets();
      tick(2 * LAG);
    end
  endtask

  // Read every register and compare with the model
  task automatic read_all_registers();
    for (int a = 0; a <= 16; a++) void'(stim.read_reg(0, 8'(a)));
    void'(stim.read_reg(0, 8'h5A));
    void'(stim.read_reg(0, 8'hFF));
    for (int p = 1; p <= 4; p++) begin
      void'(stim.read_reg(p, {3'b000, PREG_ID}));
      void'(stim.read_reg_fixed(p, {3'b000, PREG_PSUM_LO}));
      void'(stim.read_reg_fixed(p, {3'b000, PREG_PSUM_HI}));
      void'(stim.read_reg(p, 8'h05));
      for (int i = 0; i < 16; i++) void'(stim.read_reg(p, {3'b000, PREG_MASK0} + 8'(i)));
    end
    settle();
  endtask

  // Learn revision and lanes from the ID registers
  task automatic identify();
    logic [31:0] top_id;
    logic [31:0] part_id [4];
    read_value(0, REG_ID, top_id);
    for (int p = 0; p < 4; p++) read_value(p + 1, {3'b000, PREG_ID}, part_id[p]);
    revision = int'(top_id[15:8]);
    lanes = int'(part_id[0][7:0]);
    chk.plan_check(top_id[31:16] == ID_CODE && top_id[7:0] == 0, $sformatf("top ID reads %08h", top_id));
    chk.plan_check(revision == 0 || revision == 1, $sformatf("revision %0d", revision));
    chk.plan_check(lanes == 4 || lanes == 2, $sformatf("lanes %0d", lanes));
    for (int p = 0; p < 4; p++) begin
      chk.plan_check(part_id[p] == {ID_CODE, 8'(revision), 8'(lanes)}, $sformatf("partition %0d ID reads %08h", p,
                     part_id[p]));
    end
    chk.identify(revision, lanes);
    k_min = chk.k_min;
    est_bound = chk.est_bound;
    pass_bound = chk.pass_bound;
    chk.note($sformatf("revision %0s, %0d lanes, k from %0d, estimate bound %0d cycles",
                       revision != 0 ? "final" : "base", lanes, k_min, est_bound));
  endtask

  // Load 2,048 weights through WT_ADDR and WT_DATA
  task automatic load_weights(string name);
    stim.write_reg(0, REG_WT_ADDR, 32'h0);
    for (int w = 0; w < BINS; w += 2) begin
      if (name == "sine") stim.write_reg(0, REG_WT_DATA, {sine_table[w + 1], sine_table[w]});
      else if (name == "rolloff") stim.write_reg(0, REG_WT_DATA, {rolloff_table[w + 1], rolloff_table[w]});
      else stim.write_reg(0, REG_WT_DATA, {random_table[w + 1], random_table[w]});
    end
    wait_packets();
    chk.note($sformatf("weight table %0s loaded", name));
  endtask

  // Minimum reset, identity, reset values, weights
  task automatic prologue(string table_name);
    reset_pulse(4);
    tick(4);
    identify();
    read_all_registers();
    load_weights(table_name);
    settle();
  endtask

  // Read the pass and estimate lengths after an update
  int max_pass_cycles;

  task automatic check_lengths();
    logic [31:0] pass_cycles;
    logic [31:0] est_cycles;
    read_value(0, REG_PASS_CYCLES, pass_cycles);
    read_value(0, REG_EST_CYCLES, est_cycles);
    if (pass_cycles[15:0] == 0 || pass_cycles > pass_bound) begin
      chk.fail($sformatf("PASS_CYCLES reads %0d, bound %0d", pass_cycles, pass_bound));
    end
    if (est_cycles != chk.last_est_cycles) begin
      chk.fail($sformatf("EST_CYCLES reads %0d, measured %0d at the ports", est_cycles, chk.last_est_cycles));
    end
    if (int'(pass_cycles) > max_pass_cycles) max_pass_cycles = int'(pass_cycles);
    chk.note($sformatf("PASS_CYCLES %0d, EST_CYCLES %0d (ports %0d)", pass_cycles, est_cycles, chk.last_est_cycles));
  endtask

  // Read PSUM_LO and PSUM_HI of every partition. Once no estimate is due the
  // four must be pass 11 of the last one and add up to its D.
  longint partial_read [4];

  task automatic check_partial_sums(bit must_settle);
    int tags [8];
    longint floor_before;
    psum_entry_t expected;
    longint total = 0;
    settle();
    floor_before = chk.estimator.partial_sums.floor_index;
    expected = chk.estimator.partial_sums.floor_entry();
    for (int i = 0; i < 8; i++) begin
      tags[i] = stim.read_reg_fixed(i / 2 + 1, {3'b000, (i % 2 == 0) ? PREG_PSUM_LO : PREG_PSUM_HI});
    end
    wait_reply(tags[7]);
    if (!chk.has_reply(tags[7])) return;

    // Join the halves
    for (int p = 0; p < 4; p++) begin
      logic [31:0] low = chk.reply_value[tags[2 * p]];
      logic [31:0] high = chk.reply_value[tags[2 * p + 1]];
      if (high[31:9] != {23{high[8]}}) chk.fail($sformatf("partition %0d PSUM_HI %08h is not sign-extended", p, high));
      partial_read[p] = longint'($signed({high, low}));
      total += partial_read[p];
    end

    if (!expected.known) begin
      chk.plan_check(!must_settle, "partial sums read while unknown");
      chk.note("partial sums read after a restart cut an estimate, unknown and not compared");
      return;
    end
    if (!chk.partial_sums_settled() || chk.estimator.partial_sums.floor_index != floor_before) begin
      chk.plan_check(!must_settle, "partial sums read while an estimate was due");
      chk.note("partial sums read while an estimate was due, each checked against its passes");
      return;
    end

    // Compare the whole sums
    chk.checks_psum++;
    for (int p = 0; p < 4; p++) begin
      if (partial_read[p] != expected.part[p]) begin
        chk.fail($sformatf("partition %0d partial sum %0d, model %0d", p, partial_read[p], expected.part[p]));
      end
    end
    if (total != expected.total) begin
      chk.fail($sformatf("partial sums add up to %0d, model D(%0d) %0d", total, expected.candidate, expected.total));
    end
    chk.note($sformatf("partial sums at c %0d: %0d %0d %0d %0d, D %0d, checked", expected.candidate, partial_read[0],
                       partial_read[1], partial_read[2], partial_read[3], total));
  endtask

  // Offer a packet a number of cycles after a queued beat, the one with
  // later items behind it
  task automatic offer_after_last_beat(logic [63:0] pkt, int offset, int later = 0);
    int last_beat_edge;
    int valid_edge;
    while (stim.tap_left() > later + offset + 64) tick();
    // The item popped at the next edge is taken one edge later
    last_beat_edge = stim.tap_left() - later + 1;
    valid_edge = last_beat_edge + offset;
    chk.plan_check(valid_edge >= 2, "offer too early for the queue");
    tick(valid_edge - 2);
    chk.plan_check(stim.cfg_left() == 0 && chk.cfg_accepted == stim.cfg_pushed,
                   "packet queue busy at an exact offer");
    stim.send(pkt);
  endtask

  // Offer a packet so that it is taken a number of edges from a queued beat,
  // the one with later items behind it, where the offset may be negative
  task automatic offer_near_beat(logic [63:0] pkt, int offset, int later);
    int valid_edge;
    while (stim.tap_left() - later + offset > 64) tick();
    valid_edge = stim.tap_left() - later + 1 + offset;
    chk.plan_check(valid_edge >= 2, "offer too early for the queue");
    tick(valid_edge - 2);
    chk.plan_check(stim.cfg_left() == 0 && chk.cfg_accepted == stim.cfg_pushed,
                   "packet queue busy at an exact offer");
    stim.send(pkt);
  endtask

  // Offer a packet so that it is taken at a given edge of the monitor
  task automatic offer_at_edge(logic [63:0] pkt, longint target_edge);
    chk.plan_check(chk.cycle <= target_edge - 2, $sformatf("edge %0d already passed at %0d", target_edge, chk.cycle));
    while (chk.cycle < target_edge - 2) tick();
    chk.plan_check(stim.cfg_left() == 0 && chk.cfg_accepted == stim.cfg_pushed && cfg_ready === 1'b1,
                   "packet queue busy at an exact offer");
    stim.send(pkt);
    tick(2);
    chk.plan_check(chk.last_accept_cycle == target_edge, $sformatf("packet taken at %0d, not %0d", chk.last_accept_cycle,
                   target_edge));
  endtask

  // Raise sts_ready so that the block first sees it high at a given edge
  task automatic release_status_at(longint target_edge);
    chk.plan_check(chk.cycle <= target_edge - 2, $sformatf("release edge %0d already passed at %0d", target_edge, chk.cycle));
    while (chk.cycle < target_edge - 2) tick();
    sts_ready_mode = READY_HIGH;
    chk.suspend_deadlines(1'b0);
  endtask

  task automatic wait_periods(int count);
    while (chk.periods_completed < count) tick();
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  // Sustained workload at the minimum k
  task automatic test_workload();
    real centres [8] = '{3.25, -17.6, 240.4, -611.9, 1003.7, -1010.2, 0.45, 77.05};
    prologue("sine");
    set_run(1'b1);
    for (int period = 0; period < 8; period++) begin
      stim.clear_plan();
      stim.plan_noise = 2;
      stim.add_bump(centres[period], 380.0);
      stim.add_bump(centres[period] + 300.0, 60.0);
      stim.push_spectra(1 << k_min);
      if (period == 4) stim.write_reg(0, REG_LOOP, 32'h0001_0301);
      if (period > 0) begin
        wait_updates(period);
        check_lengths();
        check_partial_sums(1'b0);
      end
      wait_tap_left(64);
    end
    wait_quiet();
    check_lengths();
    check_partial_sums(1'b1);
    chk.plan_check(chk.updates_seen == 8, $sformatf("%0d updates", chk.updates_seen));
    read_all_registers();
    $display("FIGURE pass_cycles %0d", max_pass_cycles);
    $display("FIGURE estimate_cycles %0d", chk.max_est_cycles);
    $display("FIGURE lanes %0d", lanes);
    if (max_pass_cycles * lanes > 640) chk.fail($sformatf("pass_cycles * lanes = %0d > 640", max_pass_cycles * lanes));
    if (chk.max_est_cycles * lanes > 8000) chk.fail($sformatf("estimate_cycles * lanes = %0d > 8000", chk.max_est_cycles * lanes));
  endtask

  // Fractions 0.1 to 0.9, two powers, the clip
  task automatic test_fraction();
    real centroids [11];
    real measured [2];
    int shifts [2];
    prologue("sine");
    set_run(1'b1);

    // Sweep the fraction, then repeat one centre at 1.9 times the power
    for (int period = 0; period < 11; period++) begin
      real centre = (period < 9) ? 37.0 * real'(period + 1) - 150.0 + 0.1 * real'(period + 1) : -222.3;
      stim.clear_plan();
      stim.plan_noise = 1;
      stim.add_bump(centre, period == 10 ? 414.0 : 300.0);
      centroids[period] = stim.centroid(centre);
      stim.push_spectra(1 << k_min);
    end
    for (int period = 0; period < 11; period++) begin
      wait_updates(period + 1);
      check_fraction(centroids[period], 0.02);
      if (period >= 9) begin
        measured[period - 9] = real'($signed(chk.last_update.offset)) / 8192.0;
        shifts[period - 9] = int'(chk.last_update.shift);
      end
    end
    chk.note($sformatf("power 1.9x: %0.4f at sh %0d, %0.4f at sh %0d", measured[0], shifts[0], measured[1],
                       shifts[1]));
    chk.plan_check(shifts[0] != shifts[1], "the two powers share a shift");
    if (measured[0] - measured[1] > 0.01 || measured[1] - measured[0] > 0.01) begin
      chk.fail($sformatf("estimate moves with power: %0.4f and %0.4f", measured[0], measured[1]));
    end
    wait_quiet();

    // Reload with RUN cleared, then clip at the seam with two tones
    set_run(1'b0);
    load_weights("rolloff");
    set_run(1'b1);
    clip_period(993, -989, 1.0);
    clip_period(994, -990, 0.9344);
    clip_period(990, -1023, 2.0);
    clip_period(990, -1001, 1.4);
    for (int period = 12; period <= 13; period++) begin
      wait_updates(period);
      chk.note($sformatf("q clipped to 1.5: d0 %0d d1 %0d ratio %0.3f q %0d f %0d", chk.last_update.d0,
                         chk.last_update.d1, real'(chk.last_update.d0) / real'(chk.last_update.den),
                         chk.last_update.q, chk.last_update.f));
      chk.plan_check(chk.last_update.q == Q_MAX, "q did not clip");
    end
    wait_updates(14);
    chk.note($sformatf("f clipped to -0.5: d0 %0d d1 %0d q %0d f %0d", chk.last_update.d0, chk.last_update.d1,
                       chk.last_update.q, chk.last_update.f));
    chk.plan_check(chk.last_update.f == F_MIN, "f did not clip");
    wait_updates(15);
    chk.note($sformatf("negative f: d0 %0d d1 %0d q %0d f %0d", chk.last_update.d0, chk.last_update.d1,
                       chk.last_update.q, chk.last_update.f));
    chk.plan_check(chk.last_update.f < 0 && chk.last_update.f > F_MIN, "f not negative inside the range");
    wait_quiet();
  endtask

  task automatic check_fraction(real centroid, real tolerance);
    real estimate_bins = real'($signed(chk.last_update.offset)) / 8192.0;
    real error = estimate_bins - centroid;
    $display("[%0s] centroid %0.4f, estimate %0.4f (b %0d f %0d)", test_name, centroid, estimate_bins, chk.last_update.b,
             chk.last_update.f);
    chk.plan_check(error < tolerance && error > -tolerance, $sformatf("estimate %0.4f far from centroid %0.4f",
               estimate_bins, centroid));
  endtask

  task automatic clip_period(int first, int second, real power_ratio);
    stim.clear_plan();
    stim.add_bin(first, 300);
    stim.add_bin(second, int'($floor(300.0 * $sqrt(power_ratio) + 0.5)));
    stim.push_spectra(1 << k_min);
  endtask

  // Offsets near zero, a few bins, the seam, and full-scale bins
  task automatic test_offsets();
    real centres [9] = '{0.3, -0.3, 8.2, -8.2, 1020.4, -1020.4, 5.4, 1019.8, -1023.6};
    real centroids [9];
    prologue("sine");
    set_run(1'b1);
    for (int period = 0; period < 9; period++) begin
      stim.clear_plan();
      stim.plan_noise = 1;
      stim.add_bump(centres[period], 350.0);
      centroids[period] = stim.centroid(centres[period]);
      stim.push_spectra(1 << k_min);
    end
    for (int period = 0; period < 9; period++) begin
      wait_updates(period + 1);
      check_fraction(centroids[period], 0.02);
      // Cross the seam with a proportional gain, so the error must wrap
      if (period == 4) stim.write_reg(0, REG_LOOP, 32'h0000_0001);
    end
    wait_quiet();

    // Full-scale bins, with bit 15 of the average set
    stim.clear_plan();
    stim.add_bin(700, 512);
    stim.add_bin(701, 200);
    stim.push_spectra(1 << k_min);
    stim.clear_plan();
    stim.add_bin(-300, 512);
    stim.add_bin(-301, 300);
    stim.add_bin(-299, 100);
    stim.push_spectra(1 << k_min);
    wait_updates(10);
    chk.plan_check(chk.last_update.msb >= 24 && chk.last_update.shift == chk.last_update.msb - 15,
                   "full-scale bin shift");
    wait_quiet();

    // Run k = 9 with full-scale bins in partition 2. A bin of 2^20 a spectrum
    // passes 2^28 after 256 spectra, so this is the shortest period in which the
    // banks read back sums with bit 28 set.
    stim.write_reg(0, REG_AVG, 32'h9);
    wait_packets();
    tick(2 * LAG);
    stim.clear_plan();
    stim.add_bump(9.4, 600.0);
    stim.push_spectra(1 << 9);
    wait_quiet();
    chk.plan_check(chk.last_update.msb == 29 && chk.last_update.shift == 14,
                   $sformatf("k = 9 shift: msb %0d sh %0d", chk.last_update.msb, chk.last_update.shift));
    check_partial_sums(1'b1);
    chk.plan_check(chk.updates_seen == 12, $sformatf("%0d updates", chk.updates_seen));
    read_all_registers();
  endtask

  // Early, late and missing tap_sof, and the 256-cycle gap
  task automatic test_sof();
    prologue("sine");
    set_run(1'b1);
    stim.clear_plan();
    stim.plan_noise = 2;
    stim.add_bump(12.6, 300.0);

    // Cut a spectrum at beat 40 while the last estimate runs
    stim.push_spectra(1 << k_min);
    stim.push_spectrum(40);
    stim.push_spectra(1 << k_min);
    wait_tap();
    chk.plan_check(chk.periods_abandoned == 1, "early tap_sof did not abandon");
    wait_estimates();
    void'(stim.read_reg(0, REG_STATUS));
    void'(stim.read_reg(0, REG_TAP_ERRORS));
    settle();

    // Send a stray beat where beat 0 should be, so tap_sof comes late
    stim.push_spectra((1 << k_min) - 1);
    stim.push_stray_beat();
    stim.push_spectra(1 << k_min);
    wait_tap();
    chk.plan_check(chk.periods_abandoned == 2, "late tap_sof did not abandon");
    wait_estimates();
    void'(stim.read_reg(0, REG_TAP_ERRORS));
    stim.write_reg(0, REG_STATUS, 32'h0000_0002);
    void'(stim.read_reg(0, REG_STATUS));
    settle();

    // Missing tap_sof in the middle of a period
    stim.push_spectra(3);
    stim.push_spectrum(BEATS, 1'b0);
    stim.push_spectra(1 << k_min);
    wait_tap();
    chk.plan_check(chk.periods_abandoned == 3, "missing tap_sof did not abandon");
    wait_estimates();

    // 255 idle cycles inside a spectrum and 400 between spectra keep the period
    stim.push_spectrum(BEATS, 1'b1, 70, 255);
    stim.push_idle(400);
    stim.push_spectra((1 << k_min) - 2);
    stim.push_spectrum(BEATS, 1'b1, 1, 255);
    wait_tap();
    chk.plan_check(chk.periods_abandoned == 3, "a gap under 256 cycles abandoned");
    wait_estimates();

    // 256 idle cycles inside a spectrum abandon
    stim.push_spectra(2);
    stim.push_spectrum(BEATS, 1'b1, 90, 256);
    stim.push_spectra(1 << k_min);
    wait_tap();
    chk.plan_check(chk.periods_abandoned == 4, "a 256-cycle gap did not abandon");
    wait_estimates();
    void'(stim.read_reg(0, REG_STATUS));
    void'(stim.read_reg(0, REG_TAP_ERRORS));
    stim.write_reg(0, REG_TAP_ERRORS, 32'h0);
    void'(stim.read_reg(0, REG_TAP_ERRORS));
    void'(stim.read_reg(0, REG_STATUS));
    settle();

    // With no period open, stray beats are ignored and not counted
    stim.push_stray_beat();
    stim.push_stray_beat();
    stim.push_idle(300);
    stim.push_spectra(1 << k_min);
    wait_quiet();
    chk.plan_check(chk.periods_abandoned == 4 && chk.updates_seen == 7, $sformatf("%0d abandons, %0d updates",
                   chk.periods_abandoned, chk.updates_seen));
    read_all_registers();
  endtask

  // Stage seven sub-words of word 0, alternating two tables
  logic [31:0] commit_data;

  task automatic stage_word0(int index);
    logic [15:0] word [BEAT_BINS];
    for (int j = 0; j < BEAT_BINS; j++) word[j] = (index % 2 == 0) ? rolloff_table[j] : sine_table[j];
    stim.write_reg(0, REG_WT_ADDR, 32'h0);
    for (int s = 0; s < 7; s++) stim.write_reg(0, REG_WT_DATA, {word[2 * s + 1], word[2 * s]});
    commit_data = {word[15], word[14]};
    wait_packets();
  endtask

  // Held writes and the weight commit around the period's end
  task automatic test_hold();
    int offsets [] = '{-3, -1, 0, 1, 2, 3, 4, 5, 7, 10};
    int tag;
    logic [31:0] value;
    prologue("sine");
    set_run(1'b1);
    stim.clear_plan();
    stim.plan_noise = 1;
    stim.add_bump(3.3, 300.0);

    // Offer a commit of word 0 at each offset from a period's last beat, and
    // stage the next one as soon as the held one is carried out
    stage_word0(0);
    stim.push_spectra(1 << k_min);
    for (int i = 0; i < offsets.size(); i++) begin
      int later = (i + 1 < offsets.size()) ? (1 << k_min) * BEATS : 0;
      if (later > 0) stim.push_spectra(1 << k_min);
      offer_after_last_beat(stim.make_packet(OP_WRITE, 4'd0, REG_WT_DATA, 16'h0C0C, commit_data), offsets[i], later);
      tag = stim.read_reg(0, REG_WT_ADDR);
      wait_reply(tag);
      chk.plan_check(chk.updates_seen == i + 1, "read behind the held commit answered before the update");
      chk.note($sformatf("commit offered %0d cycles from the last beat was held until the update", offsets[i]));
      if (later > 0) stage_word0(i + 1);
    end
    wait_quiet();

    // Hold AVG and partition writes with a read behind them, so that the next
    // period keeps k and the one after takes it
    stim.push_spectra(1 << k_min);
    wait_tap_left(60);
    stim.write_reg(0, REG_AVG, 32'(k_min + 1));
    stim.write_reg(2, 8'h13, 32'h0000_0000);
    tag = stim.read_reg(2, {3'b000, PREG_ID});
    stim.push_spectra(1 << k_min);
    stim.push_spectra(1 << (k_min + 1));
    wait_reply(tag);
    chk.plan_check(!chk.regs.hold && chk.updates_seen == offsets.size() + 1, "read answered inside the hold");
    wait_quiet();
    chk.plan_check(chk.regs.avg_k == 4'(k_min + 1) && chk.updates_seen == offsets.size() + 3, "held AVG write");
    stim.write_reg(0, REG_AVG, 32'(k_min));
    wait_packets();
    tick(2 * LAG);

    // The hold ends when its period is abandoned
    stim.push_spectra((1 << k_min) - 1);
    stim.push_spectrum(100);
    stim.push_spectra(1 << k_min);
    while (!chk.in_hold()) tick();
    tick(2 * LAG);
    stim.write_reg(0, REG_WT_ADDR, 32'h0000_0005);
    tag = stim.read_reg(0, REG_WT_ADDR);
    wait_reply(tag);
    chk.plan_check(chk.periods_abandoned == 1 && chk.cycle - chk.hold_start_cycle < 140, "hold did not end on the abandon");

    // The hold of the next period ends when a restart is carried out
    while (!chk.in_hold()) tick();
    tick(2 * LAG);
    stim.restart();
    stim.write_reg(0, REG_WT_ADDR, 32'h0000_0009);
    tag = stim.read_reg(0, REG_WT_ADDR);
    wait_reply(tag);
    chk.plan_check(chk.cycle - chk.hold_start_cycle < 100, "hold did not end on the restart");
    wait_tap();

    // A commit taken in one hold and still queued behind a stalled read when
    // the next hold starts counts as taken before that hold
    stage_word0(offsets.size());
    stim.push_spectra(1 << k_min);
    stim.push_spectra(1 << k_min);
    wait_tap_left((1 << k_min) * BEATS + 60);
    sts_ready_mode = READY_LOW;
    tick(2);
    void'(stim.read_reg(0, REG_ID));
    void'(stim.read_reg(0, REG_CTRL));
    stim.send(stim.make_packet(OP_WRITE, 4'd0, REG_WT_DATA, 16'h0C0D, commit_data));
    wait_updates(offsets.size() + 4);
    while (!chk.in_hold()) tick();
    tick(50);
    sts_ready_mode = READY_HIGH;
    wait_quiet();

    // Check that a period with RUN at 0 has no hold, and that RUN and k
    // written in its middle take effect at the next one
    set_run(1'b0);
    stim.push_spectra(1 << k_min);
    stim.push_spectra(1 << (k_min + 1));
    wait_tap_left((1 << (k_min + 1)) * BEATS + 3 * BEATS);
    set_run(1'b1);
    stim.write_reg(0, REG_AVG, 32'(k_min + 1));
    wait_tap_left((1 << (k_min + 1)) * BEATS + 60);
    for (int s = 0; s < 4; s++) stim.write_reg(0, REG_WT_ADDR, 32'(s));
    read_value(0, REG_STATUS, value);
    chk.plan_check(value[ST_HOLD] == 1'b0 && stim.tap_left() > (1 << (k_min + 1)) * BEATS,
                   "writes held in a period without RUN");
    wait_quiet();
    chk.plan_check(chk.updates_seen == offsets.size() + 6, $sformatf("%0d updates", chk.updates_seen));

    // Read AVG back as written, and run k = 12 as 11 with no early period end
    for (int k = 0; k < 16; k++) begin
      stim.write_reg(0, REG_AVG, 32'hFFFF_FFF0 | 32'(k));
      void'(stim.read_reg(0, REG_AVG));
    end
    stim.write_reg(0, REG_AVG, 32'hC);
    wait_packets();
    tick(2 * LAG);
    stim.push_spectra(36);
    wait_tap();
    tick(50);
    chk.plan_check(chk.pending_count() == 0 && chk.tracker.open, "k = 12 ended a period early");
    stim.restart();
    stim.write_reg(0, REG_AVG, 32'h2);
    wait_packets();

    // Reload the table with RUN cleared, and run k = 2 at the minimum
    set_run(1'b0);
    load_weights("rolloff");
    set_run(1'b1);
    stim.push_spectra(1 << k_min);
    wait_quiet();
    chk.plan_check(chk.updates_seen == offsets.size() + 7, $sformatf("%0d updates", chk.updates_seen));
    read_all_registers();
  endtask

  // rst_n alone, in traffic, in a handshake, across a pass end, and with a restart
  task automatic test_reset();
    int tag;
    int pass_beats;
    prologue("sine");

    // Leave every register away from its reset value, then let the gates close
    stim.write_reg(0, REG_CTRL, 32'h1);
    stim.write_reg(0, REG_AVG, 32'h7);
    stim.write_reg(0, REG_LOOP, 32'h0001_0503);
    stim.write_reg(0, REG_WT_ADDR, 32'h0000_0011);
    stim.write_reg(0, REG_WT_DATA, 32'h0);
    stim.send(stim.make_packet(4'd7, 4'd0, 8'h00, 16'h0, 32'h0));
    for (int p = 1; p <= 4; p++) stim.write_reg(p, 8'h1F, 32'hA5A5_0F0F);
    settle();
    read_all_registers();
    tick(60);

    // Apply the minimum reset. Beats at the first two edges after it are
    // ignored, the third is beat 0 of a period, and a packet is taken at the fourth
    rst_n = 1'b0;
    tick(3);
    stim.clear_plan();
    stim.plan_noise = 1;
    stim.add_bump(-40.2, 300.0);
    stim.push_spectrum(1);
    stim.push_spectrum(1);
    stim.push_spectra(1 << k_min);
    tick(1);
    rst_n = 1'b1;
    tag = stim.read_reg(0, REG_ID);
    tick(4);
    chk.plan_check(chk.last_accept_cycle == release_cycle + 3, $sformatf("first packet taken %0d cycles after release",
               chk.last_accept_cycle - release_cycle));
    read_all_registers();
    stim.write_reg(0, REG_CTRL, 32'h1);
    wait_tap();
    tick(20);
    void'(stim.read_reg(0, REG_STATUS));
    settle();
    chk.plan_check(chk.periods_completed == 1 && chk.regs.no_period == 0, "first period after reset not complete");
    stim.push_spectra(1 << k_min);
    wait_quiet();
    chk.plan_check(chk.updates_seen == 1, "no update after reset");

    // Reset in traffic, with an estimate running and reads in flight
    stim.push_spectra(1 << k_min);
    stim.push_spectrum();
    while (chk.pending_count() == 0) tick();
    tick(60);
    sts_ready_mode = READY_RANDOM;
    sts_ready_percent = 50;
    for (int i = 0; i < 6; i++) void'(stim.read_reg(1 + i % 4, {3'b000, PREG_ID}));
    tick(3);
    reset_pulse(4);
    sts_ready_mode = READY_HIGH;
    wait_tap();
    settle();
    tick(est_bound);
    chk.plan_check(chk.updates_seen == 1 && !chk.tracker.open, "estimate survived the reset");
    set_run(1'b1);
    stim.push_spectra(1 << k_min);
    wait_quiet();

    // Resets landing in each cycle of a read handshake
    for (int offset = 0; offset < 10; offset++) begin
      int target = offset % 2 == 0 ? 3 : 0;
      sts_ready_mode = (offset >= 6) ? READY_LOW : READY_HIGH;
      tag = stim.read_reg(target, target == 0 ? REG_AVG : {3'b000, PREG_ID});
      tick(offset);
      reset_pulse(4);
      sts_ready_mode = READY_HIGH;
      tick(8);
      void'(stim.read_reg(0, REG_ID));
      settle();
      $display("[%0s] reset %0d cycles into a read: %0s", test_name, offset, chk.has_reply(tag) ?
               "reply delivered" : "reply lost");
    end

    // Reset with the last beat of pass 0 in each pass stage, from the top's
    // fanout to the partitions' psum register, while the tap runs. That beat
    // reaches the partitions' pin registers 16 + 512 / lanes cycles after the
    // period's last beat, and offset is the stage holding it when the
    // partitions' reset first acts (0 is the pin register). Signal in every
    // partition keeps each partial sum nonzero, and each must then read 0.
    stim.clear_plan();
    stim.plan_noise = 2;
    stim.add_bump(-45.3, 250.0);
    stim.add_bump(-40.2, 300.0);
    stim.add_bump(-35.6, 200.0);
    pass_beats = 512 / lanes;
    set_run(1'b1);
    for (int offset = -4; offset <= 10; offset++) begin
      stim.push_spectra(1 << k_min);
      stim.push_spectra(2);
      while (chk.pending_count() == 0) tick();
      // rst_n falls at the next edge and acts in the partitions three edges later
      tick(16 + pass_beats + offset - 3);
      reset_pulse(4);
      for (int p = 1; p <= 4; p++) begin
        void'(stim.read_reg_fixed(p, {3'b000, PREG_PSUM_LO}));
        void'(stim.read_reg_fixed(p, {3'b000, PREG_PSUM_HI}));
      end
      tick(4);
      chk.plan_check(chk.last_accept_cycle == release_cycle + 3, $sformatf("first read taken %0d cycles after release",
                     chk.last_accept_cycle - release_cycle));
      settle();
      close_period();
      chk.plan_check(chk.updates_seen == 2, $sformatf("estimate survived a reset at pass stage %0d", offset));
      chk.note($sformatf("reset with the last beat of pass 0 at pass stage %0d, partial sums read", offset));
      set_run(1'b1);
    end

    // One whole estimate after the sweep, with every partial sum compared
    stim.push_spectra(1 << k_min);
    wait_quiet();
    check_partial_sums(1'b1);

    // A restart taken as rst_n falls, with a long reset
    stim.restart();
    tick(1);
    reset_pulse(20);
    tick(4);
    read_all_registers();
    set_run(1'b1);
    stim.push_spectra(2 << k_min);
    wait_quiet();
    chk.plan_check(chk.updates_seen == 5, $sformatf("%0d updates", chk.updates_seen));
  endtask

  // The soft restart alone, in traffic and next to rst_n
  task automatic test_restart();
    int tag;
    prologue("sine");
    stim.write_reg(0, REG_LOOP, 32'h0001_0402);
    set_run(1'b1);
    stim.clear_plan();
    stim.plan_noise = 1;
    stim.add_bump(-5.7, 300.0);

    // Two updates build up the loop filter
    stim.push_spectra(2 << k_min);
    wait_quiet();

    // Restart while idle, which clears y and the integrator and keeps the registers
    stim.restart();
    tag = stim.read_reg(0, REG_FREQ);
    wait_reply(tag);
    read_all_registers();

    // Restart one spectrum into a period, which drops it without an error
    stim.push_spectrum();
    stim.push_spectra(1 << k_min);
    wait_tap_left((1 << k_min) * BEATS + 60);
    stim.restart();
    wait_quiet();
    chk.plan_check(chk.periods_abandoned == 0 && chk.updates_seen == 3, "restart mid-period");

    // Restart with an estimate running, which then gives no update
    stim.push_spectra(1 << k_min);
    stim.push_spectra(2);
    while (chk.pending_count() == 0) tick();
    tick(400);
    stim.restart();
    wait_tap();
    tick(est_bound);
    chk.plan_check(chk.updates_seen == 3 && !chk.tracker.open, "estimate survived the restart");
    check_partial_sums(1'b0);

    // Restart behind a read held by back-pressure, and keep its reply
    sts_ready_mode = READY_LOW;
    tag = stim.read_reg(2, {3'b000, PREG_ID});
    stim.restart();
    void'(stim.read_reg(0, REG_CTRL));
    tick(30);
    sts_ready_mode = READY_HIGH;
    settle();
    chk.plan_check(chk.has_reply(tag), "reply lost across a restart");

    // Beat 0 right after the reply that follows a restart, packet right behind it
    stim.restart();
    tag = stim.read_reg(0, REG_ID);
    void'(stim.read_reg(0, REG_LOOP));
    wait_reply(tag);
    stim.push_spectra(1 << k_min);
    wait_quiet();
    chk.plan_check(chk.updates_seen == 4, "no update after a restart");
    check_partial_sums(1'b1);

    // A restart waits behind a held write, then drops the next period
    stim.push_spectra(1 << k_min);
    stim.push_spectra(1 << k_min);
    while (!chk.in_hold()) tick();
    tick(2 * LAG);
    stim.write_reg(0, REG_WT_ADDR, 32'h0);
    stim.restart();
    wait_quiet();
    close_period();
    chk.plan_check(chk.updates_seen == 5, "restart behind the held write");

    // Restart and rst_n together, in a period
    stim.push_spectra(1 << k_min);
    wait_tap_left(300);
    stim.restart();
    tick(1);
    reset_pulse(4);
    close_period();
    read_all_registers();
    stim.write_reg(0, REG_LOOP, 32'h0001_0402);
    set_run(1'b1);
    stim.push_spectra(1 << k_min);
    wait_quiet();
    chk.plan_check(chk.updates_seen == 6, "no update after restart and reset");
  endtask

  // Partition reads under back-pressure, packet rules, register fields
  task automatic test_backpressure();
    int taken;
    prologue("sine");

    // Hold sts_ready low and fill the queue with partition reads
    sts_ready_mode = READY_LOW;
    tick(2);
    for (int i = 0; i < 8; i++) void'(stim.read_reg(1 + i % 4, i < 4 ? {3'b000, PREG_ID} : {3'b000, PREG_MASK0} + 8'(i)));
    tick(60);
    taken = int'(chk.cfg_accepted - (stim.cfg_pushed - 8));
    $display("[%0s] %0d packets taken with sts_ready low", test_name, taken);
    chk.plan_check(taken >= 2 && taken <= 4, $sformatf("%0d packets taken with sts_ready held low", taken));
    chk.plan_check(cfg_ready === 1'b0, "cfg_ready high with the queue full");
    sts_ready_mode = READY_HIGH;
    settle();

    // Random back-pressure with mixed reads while periods run
    set_run(1'b1);
    stim.clear_plan();
    stim.plan_noise = 2;
    stim.add_bump(-333.3, 250.0);
    stim.push_spectra(2 << k_min);
    sts_ready_mode = READY_RANDOM;
    sts_ready_percent = 30;
    for (int i = 0; i < 300; i++) begin
      int target = stim.below(5);
      logic [7:0] addr = target == 0 ? 8'(stim.below(16)) : 8'(stim.below(32));
      if (target == 0 && (addr == REG_WT_DATA)) addr = REG_ID;
      void'(stim.read_reg(target, addr));
      if (i % 8 == 0) tick(stim.below(20));
    end
    settle();
    wait_quiet();
    sts_ready_mode = READY_HIGH;

    // A read waiting for room at the status output holds the estimate's start
    // until the next period ends, which replaces it
    stim.push_spectra(1 << k_min);
    stim.push_spectra(1 << k_min);
    wait_tap_left(((1 << k_min) + 4) * BEATS);
    sts_ready_mode = READY_LOW;
    chk.suspend_deadlines(1'b1);
    tick(2);
    void'(stim.read_reg(1, {3'b000, PREG_ID}));
    void'(stim.read_reg(0, REG_CTRL));
    wait_tap();
    tick(100);
    chk.plan_check(chk.updates_seen == 2, "an estimate started with a read waiting before it");
    chk.drop_oldest_estimate();
    sts_ready_mode = READY_HIGH;
    chk.suspend_deadlines(1'b0);
    wait_quiet();
    chk.plan_check(chk.updates_seen == 3, $sformatf("%0d updates after the waiting read", chk.updates_seen));

    // Send bad packets, which only set BAD_PACKET
    stim.send(stim.make_packet(4'd0, 4'd0, REG_CTRL, 16'h1, 32'h0));
    stim.send(stim.make_packet(4'd4, 4'd0, REG_CTRL, 16'h2, 32'h0));
    stim.send(stim.make_packet(4'd15, 4'd1, REG_ID, 16'h3, 32'h0));
    stim.send(stim.make_packet(OP_WRITE, 4'd5, REG_CTRL, 16'h4, 32'h0));
    stim.send(stim.make_packet(OP_READ, 4'd9, REG_ID, 16'h5, 32'h0));
    stim.send(stim.make_packet(OP_READ, 4'd15, REG_ID, 16'h6, 32'h0));
    void'(stim.read_reg(0, REG_STATUS));
    void'(stim.read_reg(0, REG_CTRL));
    stim.write_reg(0, REG_STATUS, 32'h0000_0008);
    void'(stim.read_reg(0, REG_STATUS));
    settle();

    // Read-only and unmapped addresses
    set_run(1'b0);
    stim.write_reg(0, REG_ID, 32'hFFFF_FFFF);
    stim.write_reg(0, REG_STATUS, 32'hFFFF_FFF1);
    stim.write_reg(0, REG_LAST_OFFSET, 32'h00AB_CDEF);
    stim.write_reg(0, REG_FREQ, 32'h0012_3456);
    stim.write_reg(0, REG_PASS_CYCLES, 32'h0000_FFFF);
    stim.write_reg(0, REG_EST_CYCLES, 32'h0000_FFFF);
    stim.write_reg(0, 8'h0E, 32'h1234_5678);
    stim.write_reg(0, 8'h80, 32'h1234_5678);
    stim.write_reg(0, REG_LOOP, 32'hFFFF_FFFF);
    stim.write_reg(0, REG_CTRL, 32'hFFFF_FFFE);
    for (int p = 1; p <= 4; p++) stim.write_reg(p, 8'h00, 32'hFFFF_FFFF);
    stim.write_reg(3, 8'h07, 32'hFFFF_FFFF);
    read_all_registers();
    for (int i = 0; i < 8; i++) void'(stim.read_reg(0, 8'(8'h0E + 8'(stim.below(242)))));
    void'(stim.read_reg(2, 8'h20));
    void'(stim.read_reg(4, 8'hE0));
    settle();

    // AVG reads back as written, 0 to 15
    for (int k = 0; k < 16; k++) begin
      stim.write_reg(0, REG_AVG, 32'hFFFF_FFF0 | 32'(k));
      void'(stim.read_reg(0, REG_AVG));
    end
    stim.write_reg(0, REG_AVG, 32'(k_min));
    settle();

    // WT_ADDR word and sub-word pointers
    stim.write_reg(0, REG_WT_ADDR, 32'h0000_077E);
    void'(stim.read_reg(0, REG_WT_ADDR));
    for (int s = 0; s < 8; s++) begin
      stim.write_reg(0, REG_WT_DATA, {sine_table[16 * 126 + 2 * s + 1], sine_table[16 * 126 + 2 * s]});
      void'(stim.read_reg(0, REG_WT_ADDR));
    end
    for (int s = 0; s < 8; s++) begin
      stim.write_reg(0, REG_WT_DATA, {sine_table[16 * 127 + 2 * s + 1], sine_table[16 * 127 + 2 * s]});
    end
    void'(stim.read_reg(0, REG_WT_ADDR));
    stim.write_reg(0, REG_WT_DATA, 32'h0);
    stim.write_reg(0, REG_WT_ADDR, 32'h0000_0001);
    void'(stim.read_reg(0, REG_WT_ADDR));
    settle();

    // Counters clear on a write
    set_run(1'b1);
    stim.push_spectra(1 << k_min);
    wait_quiet();
    void'(stim.read_reg(0, REG_ESTIMATES));
    stim.write_reg(0, REG_ESTIMATES, 32'h0);
    stim.write_reg(0, REG_FLAT_COUNT, 32'h0);
    read_all_registers();
  endtask

  // All-zero spectra, recovery, RUN inside a period
  task automatic test_flat();
    logic [23:0] word_before;
    prologue("sine");
    set_run(1'b1);

    // Normal, all-zero, normal, all-zero, back to back
    for (int period = 0; period < 4; period++) begin
      stim.clear_plan();
      if (period % 2 == 0) begin
        stim.plan_noise = 1;
        stim.add_bump(period == 0 ? 66.6 : -91.9, 300.0);
      end
      stim.push_spectra(1 << k_min);
    end
    wait_updates(1);
    word_before = chk.loop_filter.y;
    wait_tap_left(3 * (1 << k_min) * BEATS - 100);
    read_all_registers();
    wait_updates(2);
    chk.plan_check(chk.flats_seen == 1 && chk.loop_filter.y != word_before, "recovery after a flat estimate");
    wait_quiet();
    chk.plan_check(chk.flats_seen == 2 && chk.updates_seen == 2, "zero spectra gave an update");
    read_all_registers();
    stim.write_reg(0, REG_STATUS, 32'h0000_0004);
    stim.write_reg(0, REG_FLAT_COUNT, 32'h0);
    read_all_registers();

    // RUN cleared inside a period keeps that period's estimate
    stim.clear_plan();
    stim.plan_noise = 1;
    stim.add_bump(150.5, 300.0);
    stim.push_spectra(1 << k_min);
    stim.push_spectra(1 << k_min);
    wait_tap_left(1500);
    set_run(1'b0);
    wait_quiet();
    chk.plan_check(chk.updates_seen == 4, "RUN cleared mid-period stopped its estimate");

    // RUN set inside a period gives no estimate until the next one
    stim.push_spectra(1 << k_min);
    stim.push_spectra(1 << k_min);
    wait_tap_left(1500);
    set_run(1'b1);
    wait_tap();
    chk.plan_check(chk.updates_seen == 4 && chk.pending_count() == 0, "RUN set mid-period gave its estimate");
    stim.push_spectra(1 << k_min);
    wait_quiet();
    chk.plan_check(chk.updates_seen == 5, "RUN set gave no estimate");
    read_all_registers();
  endtask

  // Masked tone 128 times stronger than the signal
  bit mask_plan [BINS];

  task automatic write_mask_plan();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16; i++) begin
        logic [31:0] word;
        for (int n = 0; n < 32; n++) word[n] = mask_plan[local_to_bin(p, 32 * i + n)];
        stim.write_reg(p + 1, {3'b000, PREG_MASK0} + 8'(i), word);
      end
    end
    settle();
  endtask

  task automatic test_mask();
    real centroid;
    int tone_partition = bin_partition(520);
    int shared_bins = 0;
    prologue("sine");

    // Mask the tone and a spread of bins away from the signal
    foreach (mask_plan[k]) mask_plan[k] = ((k * 37) % 11 == 3) && (k < 1970 || k > 2000);
    for (int k = 518; k <= 525; k++) mask_plan[k] = 1'b1;
    write_mask_plan();
    read_all_registers();
    set_run(1'b1);

    // Signal near -60.4 bins and a tone at 128 times its peak power
    stim.clear_plan();
    stim.add_bump(-60.4, 45.0);
    centroid = stim.centroid(-60.4);
    for (int k = 520; k <= 523; k++) stim.add_bin(k, 509);
    for (int k = 0; k < BINS; k++) begin
      if (bin_partition(k) == tone_partition && stim.plan_amp[k] != 0 && (k < 520 || k > 523)) shared_bins++;
    end
    chk.plan_check(shared_bins == 0, $sformatf("%0d signal bins share the tone's partition", shared_bins));
    stim.push_spectra(1 << k_min);
    wait_quiet();
    if (revision != 0) begin
      $display("[%0s] masked tone: estimate %0s, signal centroid %0.4f, sh %0d", test_name,
               fixed_bins(chk.last_update.offset), centroid, chk.last_update.shift);
      chk.plan_check(chk.last_update.shift <= 2, "masked tone set the shift");
      check_fraction(centroid, 0.05);
    end

    // The tone is the only power in its partition, so that partition's
    // partial sum must be 0 while the tone is masked
    check_partial_sums(1'b1);
    if (revision != 0 && partial_read[tone_partition] != 0) begin
      chk.fail($sformatf("masked tone appears in partition %0d's partial sum %0d", tone_partition,
                         partial_read[tone_partition]));
    end
    if (revision == 0) begin
      chk.plan_check(partial_read[tone_partition] != 0, "tone without a mask adds nothing to its partition");
    end

    // Unmask and let the tone pull the estimate
    foreach (mask_plan[k]) mask_plan[k] = 1'b0;
    write_mask_plan();
    stim.push_spectra(1 << k_min);
    wait_quiet();
    $display("[%0s] unmasked tone: estimate %0s, sh %0d", test_name, fixed_bins(chk.last_update.offset),
             chk.last_update.shift);
    check_partial_sums(1'b1);
    chk.plan_check(partial_read[tone_partition] != 0, "unmasked tone adds nothing to its partition");
    read_all_registers();
    chk.plan_check(chk.updates_seen == 2, $sformatf("%0d updates", chk.updates_seen));
  endtask

  // Gaps at the period boundary, throttled beats, and k changes
  task automatic test_gap();
    int boundary_gaps [5] = '{0, 1, 3, 17, 300};
    int tag;
    prologue("sine");
    set_run(1'b1);

    // Gap between periods while the estimate runs
    for (int i = 0; i < 5; i++) begin
      stim.clear_plan();
      stim.plan_noise = 2;
      stim.add_bump(-400.0 + 97.3 * real'(i), 300.0);
      stim.push_spectra(1 << k_min);
      stim.push_idle(boundary_gaps[i]);
    end
    wait_quiet();
    chk.plan_check(chk.updates_seen == 5, $sformatf("%0d updates", chk.updates_seen));

    // Short random gaps inside spectra
    stim.clear_plan();
    stim.plan_noise = 2;
    stim.add_bump(211.1, 300.0);
    for (int s = 0; s < (1 << k_min); s++) stim.push_spectrum(BEATS, 1'b1, stim.below(BEATS), stim.below(9));
    wait_quiet();

    // k written mid-period takes effect at the next period, with drifting tones
    for (int s = 0; s < (1 << k_min) + (2 << k_min); s++) begin
      stim.clear_plan();
      stim.plan_noise = 1;
      stim.add_bump(30.0 + 0.37 * real'(s), 300.0);
      stim.push_spectrum();
    end
    wait_tap_left(((2 << k_min) + 6) * BEATS);
    stim.write_reg(0, REG_AVG, 32'(k_min + 1));
    wait_quiet();
    chk.plan_check(chk.updates_seen == 8, $sformatf("%0d updates after the k change", chk.updates_seen));

    // k below the minimum runs at the minimum
    stim.write_reg(0, REG_AVG, 32'h2);
    tag = stim.read_reg(0, REG_AVG);
    wait_reply(tag);
    tick(40);
    stim.push_spectra(1 << k_min);
    wait_quiet();
    chk.plan_check(chk.updates_seen == 9, "k = 2 not clamped to the minimum");
    read_all_registers();
  endtask

  // Random spectra, weights, gains and back-pressure
  task automatic test_random_run();
    for (int i = 0; i < BINS; i++) random_table[i] = 16'(stim.test_random.next());
    prologue("random");
    stim.write_reg(0, REG_LOOP, {15'b0, 1'b1, 4'b0, 4'(stim.below(8)), 4'b0, 4'(stim.below(6))});
    stim.write_reg(0, REG_AVG, 32'(k_min + stim.below(2)));
    set_run(1'b1);
    sts_ready_mode = READY_RANDOM;
    sts_ready_percent = 60;
    for (int period = 0; period < 6; period++) begin
      int tones = 1 + stim.below(4);
      stim.clear_plan();
      stim.plan_noise = stim.below(6);
      for (int t = 0; t < tones; t++) begin
        stim.add_bump(real'(stim.below(2048)) - 1024.0 + real'(stim.below(100)) / 100.0, real'(50 + stim.below(460)));
      end
      for (int s = 0; s < (1 << chk.regs.k_used()); s++) begin
        if (stim.below(4) == 0) stim.push_spectrum(BEATS, 1'b1, stim.below(BEATS), stim.below(40));
        else stim.push_spectrum();
      end
      while (stim.tap_left() > 0) begin
        if (stim.below(16) == 0) void'(stim.read_reg(stim.below(5), 8'(stim.below(14))));
        tick(1 + stim.below(30));
      end
    end
    wait_quiet();
    sts_ready_mode = READY_HIGH;
    read_all_registers();

    // Probe the seam with one full-scale bin at 0, where D(c) reads W[-c], so
    // that the search runs to either end and the difference is negative
    set_run(1'b0);
    stim.write_reg(0, REG_LOOP, 32'h0);
    stim.write_reg(0, REG_AVG, 32'(k_min));
    seam_weights(1'b1);
    set_run(1'b1);
    stim.clear_plan();
    stim.add_bin(0, 512);
    stim.push_spectra(1 << k_min);
    wait_quiet();
    chk.plan_check(chk.last_update.b == 1023 && chk.last_update.den < 0 && chk.last_update.f == -2048,
                   $sformatf("upper seam: b %0d den %0d f %0d", chk.last_update.b, chk.last_update.den,
                             chk.last_update.f));
    set_run(1'b0);
    seam_weights(1'b0);
    set_run(1'b1);
    stim.push_spectra(1 << k_min);
    wait_quiet();
    chk.plan_check(chk.last_update.b == -1024 && chk.last_update.den < 0 && chk.last_update.f == 10240,
                   $sformatf("lower seam: b %0d den %0d f %0d", chk.last_update.b, chk.last_update.den,
                             chk.last_update.f));
    read_all_registers();
  endtask

  // Estimates delayed by a read that waits for room at the status output
  task automatic test_late_estimate();
    prologue("rolloff");
    late_overlap();
    late_drop();
    read_all_registers();
  endtask

  // Period P's estimate starts only when sts_ready rises, and periods P+1 and
  // P+2 follow at full rate, so that P+2 overwrites P's set while P's
  // estimate could still read it. P must give the word of its own sums when
  // sts_ready returns within the start limit and no word when it returns
  // later, and P+1 and P+2 must give theirs.
  task automatic late_overlap();
    int releases [5] = '{100, 600, 1000, 1373, 1900};
    real centre = 471.25;
    int period_beats = (1 << k_min) * BEATS;
    set_run(1'b1);

    for (int i = 0; i < 5; i++) begin
      int completed = chk.periods_completed;
      int updates_before = chk.updates();
      int dropped_before = chk.estimates_dropped;
      int errors_before = chk.errors;
      longint last_beat;
      longint read_edge;
      chk.follow_on = 1'b0;

      // Shift the queue's write slot in every other round, so that the waiting read sits in each entry
      if (i % 2 == 1) begin
        void'(stim.read_reg(0, REG_ID));
        wait_packets();
        settle();
      end

      // Queue P, P+1 600 bins above and P+2 700 bins below
      stim.clear_plan();
      stim.plan_noise = 1;
      stim.add_bump(centre, 300.0);
      stim.push_spectra(1 << k_min);
      stim.clear_plan();
      stim.plan_noise = 1;
      stim.add_bump(centre + 600.0, 300.0);
      stim.push_spectra(1 << k_min);
      stim.clear_plan();
      stim.plan_noise = 1;
      stim.add_bump(centre - 700.0, 300.0);
      stim.push_spectra(1 << k_min);

      // Require P's own word for an early release and no word for a late one
      chk.next_fate = (releases[i] < 150) ? FATE_DUE : FATE_MUST_DROP;

      // Take two reads 200 cycles before P's last spectrum with sts_ready low,
      // so that the second one waits at the head of the queue
      wait_tap_left(2 * period_beats + 327 + 100);
      sts_ready_mode = READY_LOW;
      chk.suspend_deadlines(1'b1);
      offer_near_beat(stim.read_packet(0, REG_ID), -327, 2 * period_beats);
      void'(stim.read_reg(0, REG_CTRL));
      wait_packets();
      read_edge = chk.last_accept_cycle - 1;

      // Release sts_ready a set time after P's last beat
      wait_periods(completed + 1);
      last_beat = chk.last_end_cycle;
      chk.note($sformatf("period %0d ended at %0d, reads taken %0d and %0d edges before, sts_ready high from %0d (+%0d)",
                         chk.periods_completed, last_beat, last_beat - read_edge, last_beat - read_edge - 1,
                         last_beat + releases[i], releases[i]));
      release_status_at(last_beat + releases[i]);
      wait_quiet();

      chk.plan_check(chk.periods_completed == completed + 3, "three periods not complete");
      chk.note($sformatf("release at last beat + %0d: %0d updates, %0d estimates dropped, %0d errors", releases[i],
                         chk.updates() - updates_before, chk.estimates_dropped - dropped_before,
                         chk.errors - errors_before));
    end
  endtask

  // A delayed estimate that the next period's end must drop, where that
  // period latched RUN at 0. P's carrier is at -269.75 bins and P+1's at
  // 330.25 bins with four times the power, so that the two shifts differ.
  task automatic late_drop();
    int releases [3] = '{100, 300, 500};
    int period_beats = (1 << k_min) * BEATS;

    for (int i = 0; i < 3; i++) begin
      int completed = chk.periods_completed;
      int updates_before = chk.updates();
      int errors_before = chk.errors;
      longint last_beat;
      set_run(1'b1);
      chk.follow_on = 1'b0;

      // Queue P and P+1, then stop the tap
      stim.clear_plan();
      stim.plan_noise = 1;
      stim.add_bump(-269.75, 200.0);
      stim.push_spectra(1 << k_min);
      stim.clear_plan();
      stim.plan_noise = 1;
      stim.add_bump(330.25, 400.0);
      stim.push_spectra(1 << k_min);
      chk.next_fate = FATE_MUST_DROP;

      // Clear RUN in P's first spectrum, so that only P+1 latches 0
      wait_tap_left(2 * period_beats - 60);
      stim.write_reg(0, REG_CTRL, 32'h0);
      wait_packets();

      // Take two reads 200 cycles before P's last spectrum with sts_ready low
      wait_tap_left(period_beats + 327 + 100);
      sts_ready_mode = READY_LOW;
      chk.suspend_deadlines(1'b1);
      offer_near_beat(stim.read_packet(0, REG_ID), -327, period_beats);
      void'(stim.read_reg(0, REG_CTRL));
      wait_packets();

      // Release sts_ready a set time after P+1's last beat
      wait_periods(completed + 2);
      last_beat = chk.last_end_cycle;
      chk.note($sformatf("period %0d ended at %0d with RUN latched 0, sts_ready high from %0d (last beat + %0d)",
                         chk.periods_completed, last_beat, last_beat + releases[i], releases[i]));
      release_status_at(last_beat + releases[i]);
      wait_quiet();
      chk.plan_check(chk.pending_count() == 0, "an estimate still due");
      chk.note($sformatf("release at last beat + %0d: %0d updates, %0d errors", releases[i],
                         chk.updates() - updates_before, chk.errors - errors_before));
    end
  endtask

  // A restart that meets the end of an update or of a flat estimate. The
  // registers must show the whole end or none of it, EST_CYCLES included.
  task automatic test_restart_update();
    int flat_cycles;
    int update_cycles;
    int flats_before;
    int updates_before;
    logic [31:0] value;
    prologue("rolloff");
    set_run(1'b1);
    flats_before = chk.flats_seen;
    updates_before = chk.updates();

    // Measure a flat estimate and an update, undisturbed
    stim.clear_plan();
    stim.push_spectra(1 << k_min);
    stim.clear_plan();
    stim.plan_noise = 1;
    stim.add_bump(150.3, 300.0);
    stim.push_spectra(1 << k_min);
    while (chk.flats_seen == flats_before) tick();
    read_value(0, REG_EST_CYCLES, value);
    flat_cycles = int'(value[15:0]);
    wait_updates(updates_before + 1);
    check_lengths();
    update_cycles = chk.last_est_cycles;
    wait_quiet();
    chk.plan_check(flat_cycles > 0 && flat_cycles < update_cycles, $sformatf("flat estimate of %0d cycles",
                   flat_cycles));
    chk.note($sformatf("flat estimate %0d cycles, update %0d cycles", flat_cycles, update_cycles));

    // Restart taken 1 to 4 edges before freq_valid of an update that follows a flat estimate
    for (int edges = 1; edges <= 4; edges++) begin
      int completed = chk.periods_completed;
      int updates_before = chk.updates();
      logic [15:0] estimates_before;
      logic [23:0] offset_before;
      logic [31:0] estimates;
      logic [31:0] last_offset;
      logic [31:0] est_cycles;
      logic [31:0] freq;
      longint last_beat;
      bit updated;

      stim.clear_plan();
      stim.push_spectra(1 << k_min);
      stim.clear_plan();
      stim.plan_noise = 1;
      stim.add_bump(-300.6 + 91.7 * real'(edges), 300.0);
      stim.push_spectra(1 << k_min);
      wait_periods(completed + 2);
      last_beat = chk.last_end_cycle;
      estimates_before = chk.regs.estimates;
      offset_before = chk.regs.last_offset;
      read_value(0, REG_EST_CYCLES, est_cycles);
      if (est_cycles != flat_cycles) begin
        chk.fail($sformatf("EST_CYCLES reads %0d after a flat estimate, %0d before", est_cycles, flat_cycles));
      end

      chk.arm_restart_race();
      offer_at_edge(stim.make_packet(OP_RESTART, 4'd0, 8'h00, 16'h0, 32'h0), last_beat + update_cycles - edges);
      tick(20);
      updated = chk.updates() > updates_before;
      read_value(0, REG_ESTIMATES, estimates);
      read_value(0, REG_LAST_OFFSET, last_offset);
      read_value(0, REG_EST_CYCLES, est_cycles);
      read_value(0, REG_FREQ, freq);
      chk.note($sformatf("restart %0d edges before freq_valid: %0s, ESTIMATES %0d, LAST_OFFSET %06h, EST_CYCLES %0d, FREQ %06h",
                         edges, updated ? "freq_valid" : "no freq_valid", estimates, last_offset, est_cycles, freq));
      if (updated) begin
        if (estimates[15:0] != estimates_before + 16'd1 || last_offset[23:0] != chk.last_update.offset ||
            est_cycles != chk.last_est_cycles) begin
          chk.fail($sformatf("restart %0d edges before freq_valid: freq_valid pulsed, ESTIMATES %0d (was %0d), LAST_OFFSET %06h (update %06h), EST_CYCLES %0d where the update took %0d",
                             edges, estimates, estimates_before, last_offset, chk.last_update.offset, est_cycles,
                             chk.last_est_cycles));
        end
      end else begin
        if (estimates[15:0] != estimates_before || last_offset[23:0] != offset_before ||
            est_cycles != flat_cycles) begin
          chk.fail($sformatf("restart %0d edges before freq_valid: no freq_valid, but ESTIMATES %0d (was %0d), LAST_OFFSET %06h (was %06h), EST_CYCLES %0d (was %0d)",
                             edges, estimates, estimates_before, last_offset, offset_before, est_cycles,
                             flat_cycles));
        end
      end
      if (freq != 0) chk.fail($sformatf("FREQ reads %06h after a restart", freq));
      wait_quiet();
    end

    // Restart taken 1 to 4 edges before the end of a flat estimate that follows an update
    for (int edges = 1; edges <= 4; edges++) begin
      int completed = chk.periods_completed;
      int updates_before = chk.updates();
      logic [15:0] flats_before;
      logic [31:0] flat_count;
      logic [31:0] status;
      logic [31:0] est_cycles;
      longint last_beat;
      bit counted;

      stim.write_reg(0, REG_STATUS, 32'h0000_0004);
      wait_packets();
      flats_before = chk.regs.flat_count;
      stim.clear_plan();
      stim.plan_noise = 1;
      stim.add_bump(412.9 - 53.1 * real'(edges), 300.0);
      stim.push_spectra(1 << k_min);
      stim.clear_plan();
      stim.push_spectra(1 << k_min);
      wait_periods(completed + 2);
      last_beat = chk.last_end_cycle;
      chk.plan_check(chk.updates() == updates_before + 1, "no update ahead of the flat period");

      chk.arm_restart_race();
      offer_at_edge(stim.make_packet(OP_RESTART, 4'd0, 8'h00, 16'h0, 32'h0), last_beat + flat_cycles - edges);
      tick(20);
      read_value(0, REG_FLAT_COUNT, flat_count);
      read_value(0, REG_STATUS, status);
      read_value(0, REG_EST_CYCLES, est_cycles);
      counted = flat_count[15:0] != flats_before;
      chk.note($sformatf("restart %0d edges before the flat end: FLAT_COUNT %0d, STATUS.FLAT %0d, EST_CYCLES %0d",
                         edges, flat_count, status[ST_FLAT], est_cycles));
      if (counted) begin
        if (flat_count[15:0] != flats_before + 16'd1 || !status[ST_FLAT] || est_cycles != flat_cycles) begin
          chk.fail($sformatf("restart %0d edges before the flat end: FLAT_COUNT %0d (was %0d), STATUS.FLAT %0d, EST_CYCLES %0d where the flat estimate takes %0d",
                             edges, flat_count, flats_before, status[ST_FLAT], est_cycles, flat_cycles));
        end
      end else if (status[ST_FLAT] || est_cycles != chk.last_est_cycles) begin
        chk.fail($sformatf("restart %0d edges before the flat end: FLAT_COUNT %0d unchanged, but STATUS.FLAT %0d, EST_CYCLES %0d (was %0d)",
                           edges, flat_count, status[ST_FLAT], est_cycles, chk.last_est_cycles));
      end
      chk.resolve_flat_race(counted);
      wait_quiet();
    end
    read_all_registers();
  endtask

  // cfg_ready and sts_valid through resets of 4 to 9 edges. A stream of LOOP
  // writes keeps cfg_valid high, and a reply waits at the status output.
  task automatic test_reset_ready();
    prologue("sine");
    for (int low_edges = 4; low_edges <= 9; low_edges++) begin
      int waited = 0;
      longint first_low;

      // Leave a reply at the status output with sts_ready low
      sts_ready_mode = READY_LOW;
      tick(2);
      void'(stim.read_reg(0, REG_ID));
      while (sts_valid !== 1'b1 && waited < 100) begin
        tick();
        waited++;
      end
      chk.plan_check(sts_valid === 1'b1, "no reply waiting at the status output");

      // Start the write stream
      for (int i = 0; i < 40; i++) stim.write_reg(0, REG_LOOP, 32'(i % 16));
      tick(8);
      chk.plan_check(cfg_valid === 1'b1 && cfg_ready === 1'b1, "write stream not flowing");

      // Edge e of the reset is the next rising edge at each step
      rst_n = 1'b0;
      first_low = chk.cycle + 1;
      for (int e = 0; e < low_edges; e++) begin
        if (e == 1) sts_ready_mode = READY_HIGH;
        if (e >= 1 && cfg_ready !== 1'b0) begin
          chk.fail($sformatf("cfg_ready high at edge %0d, edge a%0d of a %0d-edge reset (rst_n low since %0d)%0s",
                             chk.cycle + 1, e, low_edges, first_low,
                             cfg_valid === 1'b1 ? ", so a packet is handshaken in reset and lost" : ""));
        end
        if (e >= 3 && sts_valid !== 1'b0) begin
          chk.fail($sformatf("sts_valid high at edge %0d, edge a%0d of a %0d-edge reset", chk.cycle + 1, e,
                             low_edges));
        end
        tick();
      end

      // The first packet is taken at the fourth edge with rst_n high
      rst_n = 1'b1;
      for (int e = 0; e < 4; e++) begin
        bit handshake = cfg_valid === 1'b1 && cfg_ready === 1'b1;
        if (e < 3 && handshake) chk.fail($sformatf("packet taken at edge %0d, edge %0d after release", chk.cycle + 1, e));
        if (e == 3 && !handshake) chk.fail($sformatf("no packet taken at edge %0d, the fourth with rst_n high",
                                                     chk.cycle + 1));
        tick();
      end
      chk.note($sformatf("reset of %0d edges from %0d, first packet after it taken at %0d (release %0d)", low_edges,
                         first_low, chk.last_accept_cycle, release_cycle));
      settle();
    end
    read_all_registers();
  endtask

  // Weights that send the search for a bin at 0 to one end of the range
  task automatic seam_weights(bit upper);
    logic [15:0] table_words [BINS];
    int words [] = '{0, 32, 48, 56, 60, 62, 63, 64, 65, 66, 68, 72, 80, 96};
    table_words = random_table;
    for (int step = 512; step >= 1; step /= 2) begin
      table_words[upper ? 2048 - (1024 - step) : 1024 - step] = upper ? 16'd1000 : -16'sd1000;
    end
    table_words[0] = upper ? 16'd1000 : -16'sd1000;
    table_words[1025] = 16'd100;
    table_words[1023] = -16'sd100;
    table_words[1024] = upper ? 16'd500 : -16'sd500;
    foreach (words[i]) begin
      stim.write_reg(0, REG_WT_ADDR, 32'(words[i]));
      for (int s = 0; s < 8; s++) begin
        stim.write_reg(0, REG_WT_DATA, {table_words[16 * words[i] + 2 * s + 1], table_words[16 * words[i] + 2 * s]});
      end
    end
    wait_packets();
  endtask

  // ---------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------

  initial begin : watchdog
    wait (started);
    while (chk.cycle < WATCHDOG_CYCLES && !finished) @(posedge clk);
    if (!finished) begin
      $display("BENCH ERROR [%0s] watchdog: %0d cycles", test_name, WATCHDOG_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Known state for every bench variable
    rst_n = 1'b0;
    tap_valid = 1'b0;
    tap_sof = 1'b0;
    tap_data = '0;
    cfg_valid = 1'b0;
    cfg_data = '0;
    sts_ready = 1'b1;
    smp_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    finished = 1'b0;
    revision = 0;
    lanes = 4;
    k_min = 4;
    est_bound = 2000;
    pass_bound = 160;
    sts_ready_mode = READY_HIGH;
    sts_ready_percent = 100;
    low_run = 0;
    high_run = 0;
    release_cycle = 0;
    max_pass_cycles = 0;
    smp_delay1 = '0;
    smp_delay2 = '0;
    smp_filled = 0;
    sts_valid_prev = 1'b0;
    sts_ready_prev = 1'b0;
    sts_data_prev = '0;
    quiet_prev = 1'b1;
    $readmemh("tests/cases/weights_sine.hex", sine_table);
    $readmemh("tests/cases/weights_rolloff.hex", rolloff_table);
    foreach (random_table[i]) random_table[i] = '0;
    stim = new(seed);
    chk = new(test_name);
    smp_random = new(64'hD1B5_4A32_D192_ED03 ^ 64'(seed));
    started = 1'b1;

    chk.note($sformatf("start, seed %0d, clock %0.3f ns", seed, period_ns));
    chk.plan_check(sine_table[512] == 16'h7FFF && rolloff_table[1] != 16'h0, "weight tables not read");

    case (test_name)
      "workload": test_workload();
      "fraction": test_fraction();
      "offsets": test_offsets();
      "sof": test_sof();
      "hold": test_hold();
      "reset": begin
        test_reset();
        test_reset_ready();
      end
      "restart": begin
        test_restart();
        test_restart_update();
      end
      "backpressure": begin
        test_backpressure();
        test_late_estimate();
      end
      "flat": test_flat();
      "mask": test_mask();
      "gap": test_gap();
      "random": test_random_run();
      default: chk.fail({"unknown test ", test_name});
    endcase

    wait_quiet();
    finished = 1'b1;
    chk.note($sformatf("done: %0d updates, %0d flat, %0d abandons, %0d replies, %0d partial-sum reads (%0d unknown), %0d partial-sum sets, %0d sample cycles, %0d plan checks, %0d errors",
                       chk.checks_freq, chk.checks_flat, chk.periods_abandoned, chk.checks_reply, chk.psum_reads,
                       chk.psum_skipped, chk.checks_psum, chk.checks_smp, chk.checks_plan, chk.errors));
    if (chk.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
