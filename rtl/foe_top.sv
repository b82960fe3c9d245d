// Datong-FOE top

module foe_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tap_valid,
  input  logic          tap_sof,
  input  logic [639:0]  tap_data,
  input  logic          cfg_valid,
  input  logic [63:0]   cfg_data,
  output logic          cfg_ready,
  output logic          sts_valid,
  output logic [63:0]   sts_data,
  input  logic          sts_ready,
  output logic          freq_valid,
  output logic [23:0]   freq_word,
  input  logic [1023:0] smp_in,
  output logic [1023:0] smp_out,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out
);

  // Reset
  logic rst_sync_n;

  // Tap
  logic                beat_valid;
  logic                beat_sof;
  logic                slice_valid;
  logic [6:0]          slice_addr;
  logic                slice_first;
  logic                slice_last;
  logic                slice_set;
  logic [3:0]          tap_part_valid;
  logic [3:0][6:0]     tap_part_addr;
  logic [3:0]          tap_part_first;
  logic [3:0]          tap_part_last;
  logic [3:0]          tap_part_set;
  logic [3:0][159:0]   tap_part_data;
  logic [3:0]          msb_valid;
  logic [3:0][4:0]     msb;

  // Estimate
  logic                hold;
  logic                estimate_busy;
  logic                estimate_start;
  logic [4:0]          estimate_shift;
  logic                estimate_set;
  logic                estimate_end;
  logic                tap_error;
  logic                period_done;
  logic [15:0]         estimate_cycles;
  logic                drained;
  logic                read_valid;
  logic [10:0]         read_start;
  logic [255:0]        window;
  logic                table_write_busy;
  logic                issue_valid;
  logic [6:0]          issue_addr;
  logic                issue_set;
  logic                issue_first;
  logic                issue_last;
  logic [4:0]          issue_shift;
  logic                bisection_busy;
  logic                offset_valid;
  logic [23:0]         offset;
  logic                flat_end;
  logic [15:0]         pass_cycles;
  logic [3:0]          pass_part_valid;
  logic [3:0][6:0]     pass_part_addr;
  logic [3:0]          pass_part_set;
  logic [3:0]          pass_part_first;
  logic [3:0]          pass_part_last;
  logic [3:0][4:0]     pass_part_shift;
  logic [3:0][63:0]    pass_part_weight;
  logic [3:0]          psum_valid;
  logic [3:0][40:0]    psum_data;
  logic [23:0]         last_offset;

  // Configuration
  logic                head_valid;
  logic [63:0]         head_data;
  logic                head_late;
  logic                early_pending;
  logic                pop;
  logic                block;
  logic                reg_write;
  logic [7:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [31:0]         reg_rdata;
  logic                run;
  logic [3:0]          avg_k;
  logic [3:0]          kp_shift;
  logic [3:0]          ki_shift;
  logic                ki_en;
  logic [6:0]          wt_word;
  logic [2:0]          wt_sub;
  logic                bad_packet;
  logic                restart;
  logic                stage_valid;
  logic [2:0]          stage_sub;
  logic [31:0]         stage_data;
  logic                stage_commit;
  logic [6:0]          commit_word;
  logic [3:0]          access_valid;
  logic                access_write;
  logic [4:0]          access_addr;
  logic [31:0]         access_wdata;
  logic                decoder_in_flight;
  logic                bus_busy;
  logic [3:0]          cfg_part_valid;
  logic [3:0]          cfg_part_write;
  logic [3:0][4:0]     cfg_part_addr;
  logic [3:0][31:0]    cfg_part_wdata;
  logic [3:0]          cfg_part_rvalid;
  logic [3:0][31:0]    cfg_part_rdata;
  logic                reply_valid;
  logic [31:0]         reply_data;

  foe_reset_pipe #(
    .STAGES (2)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  foe_tap_input u_tap_input (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .tap_valid   (tap_valid),
    .tap_sof     (tap_sof),
    .tap_data    (tap_data),
    .beat_valid  (beat_valid),
    .beat_sof    (beat_sof),
    .slice_valid (slice_valid),
    .slice_addr  (slice_addr),
    .slice_first (slice_first),
    .slice_last  (slice_last),
    .slice_set   (slice_set),
    .part_valid  (tap_part_valid),
    .part_addr   (tap_part_addr),
    .part_first  (tap_part_first),
    .part_last   (tap_part_last),
    .part_set    (tap_part_set),
    .part_data   (tap_part_data)
  );

  // Start an estimate only after early packets and their writes are done
  assign drained = ~early_pending & ~decoder_in_flight & ~table_write_busy & ~bus_busy;
  assign estimate_end = freq_valid | flat_end;

  foe_period_ctrl u_period_ctrl (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .beat_valid      (beat_valid),
    .beat_sof        (beat_sof),
    .run             (run),
    .avg_k           (avg_k),
    .restart         (restart),
    .msb_valid       (msb_valid),
    .msb             (msb),
    .drained         (drained),
    .estimate_end    (estimate_end),
    .slice_valid     (slice_valid),
    .slice_addr      (slice_addr),
    .slice_first     (slice_first),
    .slice_last      (slice_last),
    .slice_set       (slice_set),
    .hold            (hold),
    .busy            (estimate_busy),
    .start           (estimate_start),
    .start_shift     (estimate_shift),
    .start_set       (estimate_set),
    .tap_error       (tap_error),
    .period_done     (period_done),
    .estimate_cycles (estimate_cycles)
  );

  foe_bisection u_bisection (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .start        (estimate_start),
    .start_shift  (estimate_shift),
    .start_set    (estimate_set),
    .restart      (restart),
    .psum_valid   (psum_valid),
    .psum_data    (psum_data),
    .pass_sent    (pass_part_valid[0] & pass_part_first[0]),
    .read_valid   (read_valid),
    .read_start   (read_start),
    .pass_valid   (issue_valid),
    .pass_addr    (issue_addr),
    .pass_set     (issue_set),
    .pass_first   (issue_first),
    .pass_last    (issue_last),
    .pass_shift   (issue_shift),
    .busy         (bisection_busy),
    .offset_valid (offset_valid),
    .offset       (offset),
    .flat_end     (flat_end),
    .pass_cycles  (pass_cycles)
  );

  foe_weight_table u_weight_table (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .stage_valid   (stage_valid),
    .stage_sub     (stage_sub),
    .stage_data    (stage_data),
    .stage_commit  (stage_commit),
    .commit_word   (commit_word),
    .read_valid    (read_valid),
    .read_start    (read_start),
    .window        (window),
    .write_busy    (table_write_busy)
  );

  // Check that no commit meets a pass on the single macro port, once the reset has acted
  always_ff @(posedge clk) begin
    if (rst_n && rst_sync_n) begin
      assert (!(stage_valid && stage_commit && (read_valid || bisection_busy)));
    end
  end

  foe_pass_fanout u_pass_fanout (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .pass_valid  (issue_valid),
    .pass_addr   (issue_addr),
    .pass_set    (issue_set),
    .pass_first  (issue_first),
    .pass_last   (issue_last),
    .pass_shift  (issue_shift),
    .window      (window),
    .part_valid  (pass_part_valid),
    .part_addr   (pass_part_addr),
    .part_set    (pass_part_set),
    .part_first  (pass_part_first),
    .part_last   (pass_part_last),
    .part_shift  (pass_part_shift),
    .part_weight (pass_part_weight)
  );

  foe_loop_filter u_loop_filter (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .restart      (restart),
    .offset_valid (offset_valid),
    .offset       (offset),
    .kp_shift     (kp_shift),
    .ki_shift     (ki_shift),
    .ki_en        (ki_en),
    .freq_valid   (freq_valid),
    .freq_word    (freq_word),
    .last_offset  (last_offset)
  );

  foe_cfg_queue u_cfg_queue (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .port_rst_n    (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_ready     (cfg_ready),
    .hold          (hold),
    .pop           (pop),
    .block         (block),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_late     (head_late),
    .early_pending (early_pending)
  );

  foe_cfg_decoder u_cfg_decoder (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_late    (head_late),
    .hold         (hold),
    .pop          (pop),
    .block        (block),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .wt_word      (wt_word),
    .wt_sub       (wt_sub),
    .bad_packet   (bad_packet),
    .restart      (restart),
    .stage_valid  (stage_valid),
    .stage_sub    (stage_sub),
    .stage_data   (stage_data),
    .stage_commit (stage_commit),
    .commit_word  (commit_word),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .reply_valid  (reply_valid),
    .reply_data   (reply_data),
    .sts_valid    (sts_valid),
    .sts_data     (sts_data),
    .sts_ready    (sts_ready),
    .in_flight    (decoder_in_flight)
  );

  foe_cfg_regs u_cfg_regs (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .write           (reg_write),
    .addr            (reg_addr),
    .wdata           (reg_wdata),
    .rdata           (reg_rdata),
    .tap_error       (tap_error),
    .flat            (flat_end),
    .bad_packet      (bad_packet),
    .update          (freq_valid),
    .period_done     (period_done),
    .busy            (estimate_busy),
    .hold            (hold),
    .last_offset     (last_offset),
    .freq            (freq_word),
    .pass_cycles     (pass_cycles),
    .estimate_cycles (estimate_cycles),
    .run             (run),
    .avg_k           (avg_k),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .ki_en           (ki_en),
    .wt_word         (wt_word),
    .wt_sub          (wt_sub)
  );

  foe_part_bus u_part_bus (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .part_valid   (cfg_part_valid),
    .part_write   (cfg_part_write),
    .part_addr    (cfg_part_addr),
    .part_wdata   (cfg_part_wdata),
    .part_rvalid  (cfg_part_rvalid),
    .part_rdata   (cfg_part_rdata),
    .reply_valid  (reply_valid),
    .reply_data   (reply_data),
    .busy         (bus_busy)
  );

  // Partitions, west to east
  foe_part u_part0 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .tap_valid     (tap_part_valid[0]),
    .tap_addr      (tap_part_addr[0]),
    .tap_first     (tap_part_first[0]),
    .tap_last      (tap_part_last[0]),
    .tap_set       (tap_part_set[0]),
    .tap_data      (tap_part_data[0]),
    .acc_msb_valid (msb_valid[0]),
    .acc_msb       (msb[0]),
    .pass_valid    (pass_part_valid[0]),
    .pass_addr     (pass_part_addr[0]),
    .pass_set      (pass_part_set[0]),
    .pass_first    (pass_part_first[0]),
    .pass_last     (pass_part_last[0]),
    .pass_shift    (pass_part_shift[0]),
    .pass_weight   (pass_part_weight[0]),
    .psum_valid    (psum_valid[0]),
    .psum_data     (psum_data[0]),
    .cfg_valid     (cfg_part_valid[0]),
    .cfg_write     (cfg_part_write[0]),
    .cfg_addr      (cfg_part_addr[0]),
    .cfg_wdata     (cfg_part_wdata[0]),
    .cfg_rvalid    (cfg_part_rvalid[0]),
    .cfg_rdata     (cfg_part_rdata[0]),
    .smp_in        (smp_in[256*0 +: 256]),
    .smp_out       (smp_out[256*0 +: 256]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8*0 +: 8]),
    .scan_out      (scan_out[8*0 +: 8])
  );

  foe_part u_part1 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .tap_valid     (tap_part_valid[1]),
    .tap_addr      (tap_part_addr[1]),
    .tap_first     (tap_part_first[1]),
    .tap_last      (tap_part_last[1]),
    .tap_set       (tap_part_set[1]),
    .tap_data      (tap_part_data[1]),
    .acc_msb_valid (msb_valid[1]),
    .acc_msb       (msb[1]),
    .pass_valid    (pass_part_valid[1]),
    .pass_addr     (pass_part_addr[1]),
    .pass_set      (pass_part_set[1]),
    .pass_first    (pass_part_first[1]),
    .pass_last     (pass_part_last[1]),
    .pass_shift    (pass_part_shift[1]),
    .pass_weight   (pass_part_weight[1]),
    .psum_valid    (psum_valid[1]),
    .psum_data     (psum_data[1]),
    .cfg_valid     (cfg_part_valid[1]),
    .cfg_write     (cfg_part_write[1]),
    .cfg_addr      (cfg_part_addr[1]),
    .cfg_wdata     (cfg_part_wdata[1]),
    .cfg_rvalid    (cfg_part_rvalid[1]),
    .cfg_rdata     (cfg_part_rdata[1]),
    .smp_in        (smp_in[256*1 +: 256]),
    .smp_out       (smp_out[256*1 +: 256]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8*1 +: 8]),
    .scan_out      (scan_out[8*1 +: 8])
  );

  foe_part u_part2 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .tap_valid     (tap_part_valid[2]),
    .tap_addr      (tap_part_addr[2]),
    .tap_first     (tap_part_first[2]),
    .tap_last      (tap_part_last[2]),
    .tap_set       (tap_part_set[2]),
    .tap_data      (tap_part_data[2]),
    .acc_msb_valid (msb_valid[2]),
    .acc_msb       (msb[2]),
    .pass_valid    (pass_part_valid[2]),
    .pass_addr     (pass_part_addr[2]),
    .pass_set      (pass_part_set[2]),
    .pass_first    (pass_part_first[2]),
    .pass_last     (pass_part_last[2]),
    .pass_shift    (pass_part_shift[2]),
    .pass_weight   (pass_part_weight[2]),
    .psum_valid    (psum_valid[2]),
    .psum_data     (psum_data[2]),
    .cfg_valid     (cfg_part_valid[2]),
    .cfg_write     (cfg_part_write[2]),
    .cfg_addr      (cfg_part_addr[2]),
    .cfg_wdata     (cfg_part_wdata[2]),
    .cfg_rvalid    (cfg_part_rvalid[2]),
    .cfg_rdata     (cfg_part_rdata[2]),
    .smp_in        (smp_in[256*2 +: 256]),
    .smp_out       (smp_out[256*2 +: 256]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8*2 +: 8]),
    .scan_out      (scan_out[8*2 +: 8])
  );

  foe_part u_part3 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .tap_valid     (tap_part_valid[3]),
    .tap_addr      (tap_part_addr[3]),
    .tap_first     (tap_part_first[3]),
    .tap_last      (tap_part_last[3]),
    .tap_set       (tap_part_set[3]),
    .tap_data      (tap_part_data[3]),
    .acc_msb_valid (msb_valid[3]),
    .acc_msb       (msb[3]),
    .pass_valid    (pass_part_valid[3]),
    .pass_addr     (pass_part_addr[3]),
    .pass_set      (pass_part_set[3]),
    .pass_first    (pass_part_first[3]),
    .pass_last     (pass_part_last[3]),
    .pass_shift    (pass_part_shift[3]),
    .pass_weight   (pass_part_weight[3]),
    .psum_valid    (psum_valid[3]),
    .psum_data     (psum_data[3]),
    .cfg_valid     (cfg_part_valid[3]),
    .cfg_write     (cfg_part_write[3]),
    .cfg_addr      (cfg_part_addr[3]),
    .cfg_wdata     (cfg_part_wdata[3]),
    .cfg_rvalid    (cfg_part_rvalid[3]),
    .cfg_rdata     (cfg_part_rdata[3]),
    .smp_in        (smp_in[256*3 +: 256]),
    .smp_out       (smp_out[256*3 +: 256]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8*3 +: 8]),
    .scan_out      (scan_out[8*3 +: 8])
  );

  // Tie off the top's own chains, which the flow stitches
  assign scan_out[39:32] = 8'd0;

endmodule
