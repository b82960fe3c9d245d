// Configuration packet queue

module foe_cfg_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        cfg_valid,
  input  logic [63:0] cfg_data,
  output logic        cfg_ready,
  input  logic        hold,
  input  logic        pop,
  input  logic        block,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_late,
  output logic        early_pending
);

  logic [1:0][63:0] entry_q;
  logic [1:0]       late_q;
  logic [1:0]       count_q;
  logic             open_q;
  logic             ready_q;
  logic             read_q;
  logic             write_q;
  logic             hold_q;
  logic             push;
  logic             hold_rise;
  logic [1:0]       count_next;

  assign push = cfg_valid & cfg_ready;
  assign hold_rise = hold & ~hold_q;
  assign count_next = count_q + 2'(push) - 2'(pop);

  // Let the free slot at the write pointer follow the port, so that cfg_valid only moves the
  // pointers and the count and the 64 data bits see no logic in front of their registers
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (write_q == 1'(e) && count_q != 2'd2) begin
        entry_q[e] <= cfg_data;
      end
    end
  end

  // Mark packets accepted after the hold started, so only those are held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      late_q <= 2'd0;
    end else begin
      hold_q <= hold;
      for (int e = 0; e < 2; e++) begin
        if (write_q == 1'(e) && count_q != 2'd2) begin
          late_q[e] <= hold;
        end else if (hold_rise) begin
          late_q[e] <= 1'b0;
        end
      end
    end
  end

  // Close the port one edge after rst_n falls, since the queue's own reset acts two edges later
  always_ff @(posedge clk) begin
    open_q <= port_rst_n;
  end

  assign cfg_ready = ready_q & open_q;

  // Keep the ready in a register, low when full or when the head is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (pop) begin
        read_q <= ~read_q;
      end
      if (push) begin
        write_q <= ~write_q;
      end
      ready_q <= (count_next != 2'd2) & ~(block & ~pop);
    end
  end

  assign head_valid = (count_q != 2'd0);
  assign head_data = entry_q[read_q];
  assign head_late = late_q[read_q];

  // Report packets that the estimate has to wait for
  always_comb begin
    early_pending = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (!late_q[e] && (count_q == 2'd2 || (count_q == 2'd1 && read_q == 1'(e)))) begin
        early_pending = 1'b1;
      end
    end
  end

endmodule
