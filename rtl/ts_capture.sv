module ts_capture (
  input  logic        ts_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [19:0] ts_data,
  input  logic        ts_valid,
  input  logic        ts_line_start,
  input  logic        ts_shot_start,
  input  logic        refuse,
  output logic        discarding,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [41:0] fifo_data,
  output logic        overrun_toggle,
  input  logic        overrun_seen,
  output logic [15:0] dropped_gray
);

  // pad registers
  logic [19:0] data_q;
  logic        valid_q;
  logic        line_q;
  logic        shot_q;

  always_ff @(posedge ts_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
      line_q  <= 1'b0;
      shot_q  <= 1'b0;
    end else begin
      data_q  <= ts_data;
      valid_q <= ts_valid;
      line_q  <= ts_line_start;
      shot_q  <= ts_shot_start;
    end
  end

  // refusal from the core
  // capture stays refused for four cycles after reset. The refuse
  // synchronizer restarts at zero and needs two of them, and the FIFO read
  // end, released from the same reset by the faster core clock, is out of
  // reset before the first write.
  logic       refuse_sync;
  logic [3:0] ready_shift;
  logic       refusing;

  sync_bit u_sync_refuse (
    .clk  (ts_clk),
    .rst_n(rst_n),
    .d    (refuse),
    .q    (refuse_sync)
  );

  always_ff @(posedge ts_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_shift <= '0;
    end else begin
      ready_shift <= {ready_shift[2:0], 1'b1};
    end
  end

  assign refusing = refuse_sync || !ready_shift[3];

  // beat decode
  logic        second_beat;
  logic        take_start;
  logic        take_beat;
  logic        complete;
  logic        overrun;
  logic        discard_beat;
  logic        discard_parity;
  logic        drop;
  logic        hold_enable;
  logic        hold_clk;
  logic [21:0] hold;

  assign take_start = valid_q && shot_q && !refusing;
  assign take_beat = valid_q && !shot_q && !refusing && !discarding;
  assign complete = take_beat && second_beat;
  assign fifo_write = complete && !fifo_full;
  assign overrun = complete && fifo_full;
  assign discard_beat = valid_q && discarding && !take_start;
  assign drop = overrun || (discard_beat && discard_parity);
  assign hold_enable = take_start || (take_beat && !second_beat);
  assign fifo_data = {hold[21:20], data_q, hold[19:0]};

  always_ff @(posedge ts_clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding     <= 1'b1;
      second_beat    <= 1'b0;
      discard_parity <= 1'b0;
    end else begin
      if (refusing || overrun) begin
        discarding <= 1'b1;
      end else if (take_start) begin
        discarding <= 1'b0;
      end

      if (refusing || complete) begin
        second_beat <= 1'b0;
      end else if (hold_enable) begin
        second_beat <= 1'b1;
      end

      if (take_start) begin
        discard_parity <= 1'b0;
      end else if (discard_beat) begin
        discard_parity <= ~discard_parity;
      end
    end
  end

  event_toggle u_overrun_event (
    .clk   (ts_clk),
    .rst_n (rst_n),
    .pulse (overrun),
    .seen  (overrun_seen),
    .toggle(overrun_toggle)
  );

  // beat 0 with its flags
  // the gates are open during reset, so the gated flops always see it
  clock_gate u_gate_hold (
    .clk        (ts_clk),
    .enable     (hold_enable || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= {shot_q, line_q, data_q};
    end
  end

  // dropped pixel count, sent as Gray code
  logic [15:0] dropped;
  logic [15:0] dropped_next;
  logic        dropped_clk;

  assign dropped_next = dropped + 16'd1;

  clock_gate u_gate_dropped (
    .clk        (ts_clk),
    .enable     (drop || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped      <= '0;
      dropped_gray <= '0;
    end else begin
      dropped      <= dropped_next;
      dropped_gray <= dropped_next ^ (dropped_next >> 1);
    end
  end

endmodule
