module window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         col_valid,
  input  logic [199:0] col_data,
  input  logic         col_centre_start,
  input  logic         early_end,
  input  logic         window_clear,
  input  logic         cfg_load,
  input  logic         cfg_apply,
  input  logic [9:0]   cfg_window,
  input  logic [6:0]   cfg_threshold,
  output logic         centre_valid,
  output logic [39:0]  centre_hits,
  output logic [959:0] neighbour_hits,
  output logic [5:0]   centre_row,
  output logic [5:0]   centre_col,
  output logic         centre_vote_ok,
  output logic [9:0]   active_window,
  output logic [6:0]   active_threshold
);

  localparam int SIZE = 5;
  localparam int MIDDLE = SIZE / 2;
  localparam int CENTRE = SIZE * MIDDLE + MIDDLE;
  localparam int LAST_ROW = 47;
  localparam int LAST_COL = 63;
  localparam logic [7:0] CENTRE_LAG = 8'd130;

  logic shift_clk;
  logic shift_enable;
  logic shift;

  logic [39:0] pixel [SIZE][SIZE];
  logic [1:0]  start_tag;
  logic        arriving_start;

  logic       cancelled;
  logic       cancelled_next;
  logic [7:0] lag;
  logic [7:0] lag_next;
  logic [1:0] end_delay;

  logic [9:0] pending_window;
  logic [6:0] pending_threshold;
  logic       pending_load;

  logic [4:0] row_inside;
  logic [4:0] col_inside;

  assign shift = col_valid & ~window_clear;
  assign shift_enable = col_valid | window_clear;

  clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (shift_enable),
    .test_enable(test_enable),
    .gated_clk  (shift_clk)
  );

  // shift register, column 4 takes the new column
  // window contents after reset are never scored, because every centre is
  // cancelled until the first start tag reaches the centre
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < SIZE; c++) begin
        for (int r = 0; r < SIZE; r++) begin
          pixel[c][r] <= '0;
        end
      end
      start_tag <= '0;
    end else if (window_clear) begin
      for (int c = 0; c < SIZE; c++) begin
        for (int r = 0; r < SIZE; r++) begin
          pixel[c][r] <= '1;
        end
      end
      start_tag <= '0;
    end else begin
      for (int c = 0; c < SIZE - 1; c++) begin
        for (int r = 0; r < SIZE; r++) begin
          pixel[c][r] <= pixel[c + 1][r];
        end
      end
      for (int r = 0; r < SIZE; r++) begin
        pixel[SIZE - 1][r] <= col_data[40*r +: 40];
      end
      start_tag <= {col_centre_start, start_tag[1]};
    end
  end

  assign arriving_start = start_tag[0];

  // centre position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_row <= '0;
      centre_col <= '0;
    end else if (shift) begin
      if (arriving_start) begin
        centre_row <= '0;
        centre_col <= '0;
      end else if (centre_col == 6'(LAST_COL)) begin
        centre_col <= '0;
        centre_row <= (centre_row == 6'(LAST_ROW)) ? 6'd0 : centre_row + 6'd1;
      end else begin
        centre_col <= centre_col + 6'd1;
      end
    end
  end

  // cancellation
  // the input start tags are not visible here, so an early end is delayed by
  // the two cycles of the line buffer and the next CENTRE_LAG centres are
  // taken as pending. after them the first centre with a start tag ends the
  // cancellation. a start tag that reaches the centre while the end is still
  // in end_delay belongs to the ended shot's 131st pixel before the end,
  // which votes.
  always_comb begin
    lag_next = end_delay[1] ? CENTRE_LAG : lag;
    cancelled_next = cancelled | end_delay[1];
    if (shift) begin
      if (lag_next != 8'd0) begin
        lag_next = lag_next - 8'd1;
      end else if (arriving_start) begin
        cancelled_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancelled      <= 1'b1;
      lag            <= '0;
      end_delay      <= '0;
      centre_vote_ok <= 1'b0;
    end else if (window_clear) begin
      cancelled      <= 1'b1;
      lag            <= '0;
      end_delay      <= '0;
      centre_vote_ok <= 1'b0;
    end else begin
      cancelled <= cancelled_next;
      lag       <= lag_next;
      end_delay <= {end_delay[0], early_end};
      if (shift) begin
        centre_vote_ok <= ~cancelled_next;
      end
    end
  end

  // settings, active from the centre that carries the start tag
  // the next shot's copy is loaded one cycle after cfg_load, because the
  // last pixel of a shot cut in the slot before can still bring that shot's
  // start tag to the centre in the cycle after cfg_load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_load <= 1'b0;
    end else begin
      pending_load <= cfg_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_window    <= 10'd8;
      pending_threshold <= 7'd4;
      active_window     <= 10'd8;
      active_threshold  <= 7'd4;
    end else if (cfg_apply) begin
      pending_window    <= cfg_window;
      pending_threshold <= cfg_threshold;
      active_window     <= cfg_window;
      active_threshold  <= cfg_threshold;
    end else begin
      if (pending_load) begin
        pending_window    <= cfg_window;
        pending_threshold <= cfg_threshold;
      end
      if (shift & arriving_start) begin
        active_window    <= pending_window;
        active_threshold <= pending_threshold;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= shift;
    end
  end

  // masking by centre position
  always_comb begin
    row_inside[0] = centre_row >= 6'd2;
    row_inside[1] = centre_row >= 6'd1;
    row_inside[2] = 1'b1;
    row_inside[3] = centre_row <= 6'(LAST_ROW - 1);
    row_inside[4] = centre_row <= 6'(LAST_ROW - 2);
    col_inside[0] = centre_col >= 6'd2;
    col_inside[1] = centre_col >= 6'd1;
    col_inside[2] = 1'b1;
    col_inside[3] = centre_col <= 6'(LAST_COL - 1);
    col_inside[4] = centre_col <= 6'(LAST_COL - 2);
  end

  // neighbours in row-major order, centre skipped
  always_comb begin
    for (int r = 0; r < SIZE; r++) begin
      for (int c = 0; c < SIZE; c++) begin
        if (SIZE * r + c < CENTRE) begin
          neighbour_hits[40*(SIZE*r + c) +: 40] = pixel[c][r] | {40{~(row_inside[r] & col_inside[c])}};
        end else if (SIZE * r + c > CENTRE) begin
          neighbour_hits[40*(SIZE*r + c - 1) +: 40] = pixel[c][r] | {40{~(row_inside[r] & col_inside[c])}};
        end
      end
    end
  end

  assign centre_hits = pixel[MIDDLE][MIDDLE];

endmodule
