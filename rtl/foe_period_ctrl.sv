// Averaging period controller

module foe_period_ctrl (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           beat_valid,
  input  logic           beat_sof,
  input  logic           run,
  input  logic [3:0]     avg_k,
  input  logic           restart,
  input  logic [3:0]     msb_valid,
  input  logic [3:0][4:0] msb,
  input  logic           drained,
  input  logic           estimate_end,
  output logic           slice_valid,
  output logic [6:0]     slice_addr,
  output logic           slice_first,
  output logic           slice_last,
  output logic           slice_set,
  output logic           hold,
  output logic           busy,
  output logic           start,
  output logic [4:0]     start_shift,
  output logic           start_set,
  output logic           tap_error,
  output logic           period_done,
  output logic [15:0]    estimate_cycles
);

  // Drop an estimate that cannot start by then, so that it ends before the next period can end
  // (2,048 cycles at the least) and within the 2,000-cycle bound, since it takes 1,784 cycles
  localparam logic [15:0] START_LIMIT = 16'd192;

  logic            open_q;
  logic [6:0]      beat_q;
  logic            first_q;
  logic            last_q;
  logic [10:0]     left_q;
  logic            run_q;
  logic            set_q;
  logic [7:0]      gap_q;
  logic            hold_period_q;
  logic            pending_q;
  logic            running_q;
  logic            estimate_set_q;
  logic [3:0]      msb_seen_q;
  logic            msb_all_q;
  logic [4:0]      shift_q;
  logic [3:0][4:0] msb_q;
  logic [15:0]     count_q;
  logic            beat_zero;
  logic            opening;
  logic            continuing;
  logic            missing;
  logic            gap_abandon;
  logic            abandon;
  logic            spectrum_end;
  logic            period_end;
  logic            period_end_run;
  logic [3:0]      k_clamped;
  logic [10:0]     spectra_left;
  logic [4:0]      msb_01;
  logic [4:0]      msb_23;
  logic [4:0]      msb_max;
  logic            start_late;
  logic            start_now;

  // Check the beat against the counters
  assign beat_zero = (beat_q == 7'd0);
  assign opening = beat_valid & beat_sof & ~(open_q & beat_zero);
  assign continuing = beat_valid & open_q & (beat_sof == beat_zero);
  assign missing = beat_valid & ~beat_sof & open_q & beat_zero;
  assign gap_abandon = ~beat_valid & open_q & ~beat_zero & (gap_q == 8'd255);
  assign abandon = (opening & open_q) | missing | gap_abandon;
  assign spectrum_end = continuing & (beat_q == 7'd127);
  assign period_end = spectrum_end & last_q;
  assign period_end_run = period_end & run_q;

  // Forward accepted beats to the partitions
  assign slice_valid = (opening | continuing) & ~restart;
  assign slice_addr = beat_sof ? 7'd0 : beat_q;
  assign slice_first = opening | first_q;
  assign slice_last = ~opening & last_q;
  assign slice_set = set_q;

  // Clamp k and count the spectra of a new period down from 2^k - 1
  always_comb begin
    if (avg_k < 4'(foe_pkg::K_MIN)) begin
      k_clamped = 4'(foe_pkg::K_MIN);
    end else if (avg_k > 4'(foe_pkg::K_MAX)) begin
      k_clamped = 4'(foe_pkg::K_MAX);
    end else begin
      k_clamped = avg_k;
    end
  end

  assign spectra_left = (11'd1 << k_clamped) - 11'd1;

  // Track the open period
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      open_q <= 1'b0;
      beat_q <= 7'd0;
      hold_period_q <= 1'b0;
    end else if (opening) begin
      open_q <= 1'b1;
      beat_q <= 7'd1;
      hold_period_q <= 1'b0;
    end else if (continuing) begin
      open_q <= ~period_end;
      beat_q <= beat_q + 7'd1;
      if (beat_zero && last_q && run_q) begin
        hold_period_q <= 1'b1;
      end else if (period_end) begin
        hold_period_q <= 1'b0;
      end
    end else if (abandon) begin
      open_q <= 1'b0;
      beat_q <= 7'd0;
      hold_period_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      first_q <= 1'b1;
      last_q <= 1'b0;
      left_q <= spectra_left;
      run_q <= run;
    end else if (spectrum_end) begin
      first_q <= 1'b0;
      last_q <= (left_q == 11'd1);
      left_q <= left_q - 11'd1;
    end
  end

  // Count idle cycles inside a spectrum
  always_ff @(posedge clk) begin
    if (!rst_n || restart || beat_valid || !open_q || beat_zero) begin
      gap_q <= 8'd0;
    end else begin
      gap_q <= gap_q + 8'd1;
    end
  end

  // Swap the sets only when a period completes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_q <= 1'b0;
      estimate_set_q <= 1'b0;
    end else if (period_end && !restart) begin
      set_q <= ~set_q;
      estimate_set_q <= set_q;
    end
  end

  assign tap_error = abandon & ~restart;
  assign period_done = period_end & ~restart;

  // Collect acc_msb from the four partitions, each register following its pins until it is seen
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!msb_seen_q[p]) begin
        msb_q[p] <= msb[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || period_end) begin
      msb_seen_q <= 4'd0;
    end else begin
      msb_seen_q <= msb_seen_q | msb_valid;
    end
  end

  assign msb_01 = (msb_q[0] > msb_q[1]) ? msb_q[0] : msb_q[1];
  assign msb_23 = (msb_q[2] > msb_q[3]) ? msb_q[2] : msb_q[3];
  assign msb_max = (msb_01 > msb_23) ? msb_01 : msb_23;

  // Form the shift one cycle ahead, so that the start sees it settled
  always_ff @(posedge clk) begin
    shift_q <= (msb_max > 5'd15) ? (msb_max - 5'd15) : 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || period_end) begin
      msb_all_q <= 1'b0;
    end else begin
      msb_all_q <= &msb_seen_q;
    end
  end

  // Start the estimate once the sums are complete and no early write is in flight, or drop it
  assign start_late = pending_q & (count_q >= START_LIMIT);
  assign start_now = pending_q & msb_all_q & ~running_q & drained & ~restart & ~period_end & ~start_late;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      pending_q <= 1'b0;
      running_q <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= start_now;
      if (period_end) begin
        pending_q <= run_q;
      end else if (start_now || start_late) begin
        pending_q <= 1'b0;
      end
      if (start_now) begin
        running_q <= 1'b1;
      end else if (estimate_end) begin
        running_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      start_shift <= shift_q;
      start_set <= estimate_set_q;
    end
  end

  // Count an estimate as running from the period's last beat, as EST_CYCLES does
  assign hold = hold_period_q | pending_q | running_q;
  assign busy = pending_q | running_q;

  // Count the estimate from the acceptance of the period's last beat
  always_ff @(posedge clk) begin
    if (period_end_run) begin
      count_q <= 16'd1;
    end else if (pending_q || running_q) begin
      count_q <= count_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_cycles <= 16'd0;
    end else if (estimate_end && running_q) begin
      estimate_cycles <= count_q + 16'd1;
    end
  end

  // Check that no period ends while an estimate still runs, once the reset has acted
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(period_end && running_q && !estimate_end));
    end
  end

endmodule
