module coincidence_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         centre_valid,
  input  logic [39:0]  centre_hits,
  input  logic [959:0] neighbour_hits,
  input  logic [5:0]   centre_row,
  input  logic [5:0]   centre_col,
  input  logic         centre_vote_ok,
  input  logic [9:0]   active_window,
  input  logic [6:0]   active_threshold,
  output logic         match_valid,
  output logic         match_phase,
  output logic [95:0]  match_a,
  output logic [95:0]  match_b,
  output logic [1:0]   match_hits_valid,
  output logic [15:0]  match_bins,
  output logic [5:0]   match_row,
  output logic [5:0]   match_col,
  output logic         match_vote_ok,
  output logic [6:0]   match_threshold,
  output logic         busy
);

  localparam int HITS = 96;
  localparam int COPIES = 8;
  localparam int HITS_PER_COPY = HITS / COPIES;
  localparam logic [9:0] NO_HIT = 10'h3FF;
  localparam logic [10:0] TOP_HIT = 11'd1022;

  logic load_clk;
  logic bound_clk;
  logic match_clk;

  logic bound_valid;
  logic bound_phase;
  logic second_phase;
  logic bound_enable;

  logic [959:0] neighbour_q;
  logic [19:0]  late_hits_q;
  logic [9:0]   window_q;
  logic [5:0]   row_q;
  logic [5:0]   col_q;
  logic         vote_ok_q;
  logic [6:0]   threshold_q;

  logic [19:0] pair_hits;
  logic [9:0]  pair_window;
  logic [9:0]  low_next [2];
  logic [9:0]  high_next [2];
  logic [10:0] sum [2];
  logic [10:0] difference [2];

  logic [9:0]  bound_low_a [COPIES];
  logic [9:0]  bound_high_a [COPIES];
  logic [9:0]  bound_low_b [COPIES];
  logic [9:0]  bound_high_b [COPIES];
  logic [1:0]  bound_hits_valid;
  logic [15:0] bound_bins;

  logic [95:0] match_a_next;
  logic [95:0] match_b_next;

  // clock gates
  assign bound_enable = centre_valid | second_phase;

  clock_gate u_load_gate (
    .clk        (clk),
    .enable     (centre_valid),
    .test_enable(test_enable),
    .gated_clk  (load_clk)
  );

  clock_gate u_bound_gate (
    .clk        (clk),
    .enable     (bound_enable),
    .test_enable(test_enable),
    .gated_clk  (bound_clk)
  );

  clock_gate u_match_gate (
    .clk        (clk),
    .enable     (bound_valid),
    .test_enable(test_enable),
    .gated_clk  (match_clk)
  );

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_phase <= 1'b0;
      bound_valid  <= 1'b0;
      bound_phase  <= 1'b0;
      match_valid  <= 1'b0;
    end else begin
      second_phase <= centre_valid;
      bound_valid  <= bound_enable;
      bound_phase  <= second_phase;
      match_valid  <= bound_valid;
    end
  end

  assign busy = centre_valid | bound_valid | match_valid;

  // centre capture
  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_q <= '0;
      late_hits_q <= '0;
      window_q    <= '0;
      row_q       <= '0;
      col_q       <= '0;
      vote_ok_q   <= 1'b0;
      threshold_q <= '0;
    end else begin
      neighbour_q <= neighbour_hits;
      late_hits_q <= centre_hits[39:20];
      window_q    <= active_window;
      row_q       <= centre_row;
      col_q       <= centre_col;
      vote_ok_q   <= centre_vote_ok;
      threshold_q <= active_threshold;
    end
  end

  // centre bounds
  assign pair_hits = second_phase ? late_hits_q : centre_hits[19:0];
  assign pair_window = second_phase ? window_q : active_window;

  // an invalid centre hit gets low = 3FF and high = 0, so it matches nothing
  // high saturates at 1022, so an invalid neighbour never falls inside
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sum[h] = {1'b0, pair_hits[10*h +: 10]} + {1'b0, pair_window};
      difference[h] = {1'b0, pair_hits[10*h +: 10]} - {1'b0, pair_window};
      if (pair_hits[10*h +: 10] == NO_HIT) begin
        low_next[h] = NO_HIT;
        high_next[h] = '0;
      end else begin
        low_next[h] = difference[h][10] ? 10'd0 : difference[h][9:0];
        high_next[h] = (sum[h] > TOP_HIT) ? TOP_HIT[9:0] : sum[h][9:0];
      end
    end
  end

  // replicated bound registers, each copy serving HITS_PER_COPY comparators
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge bound_clk or negedge rst_n) begin
      if (!rst_n) begin
        bound_low_a[c]  <= '0;
        bound_high_a[c] <= '0;
        bound_low_b[c]  <= '0;
        bound_high_b[c] <= '0;
      end else begin
        bound_low_a[c]  <= low_next[0];
        bound_high_a[c] <= high_next[0];
        bound_low_b[c]  <= low_next[1];
        bound_high_b[c] <= high_next[1];
      end
    end
  end

  always_ff @(posedge bound_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_hits_valid <= '0;
      bound_bins       <= '0;
    end else begin
      bound_hits_valid[0] <= pair_hits[9:0] != NO_HIT;
      bound_hits_valid[1] <= pair_hits[19:10] != NO_HIT;
      bound_bins          <= {pair_hits[19:12], pair_hits[9:2]};
    end
  end

  // comparators
  always_comb begin
    for (int m = 0; m < HITS; m++) begin
      match_a_next[m] = (neighbour_q[10*m +: 10] >= bound_low_a[m / HITS_PER_COPY])
                      & (neighbour_q[10*m +: 10] <= bound_high_a[m / HITS_PER_COPY]);
      match_b_next[m] = (neighbour_q[10*m +: 10] >= bound_low_b[m / HITS_PER_COPY])
                      & (neighbour_q[10*m +: 10] <= bound_high_b[m / HITS_PER_COPY]);
    end
  end

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_phase      <= 1'b0;
      match_a          <= '0;
      match_b          <= '0;
      match_hits_valid <= '0;
      match_bins       <= '0;
      match_row        <= '0;
      match_col        <= '0;
      match_vote_ok    <= 1'b0;
      match_threshold  <= '0;
    end else begin
      match_phase      <= bound_phase;
      match_a          <= match_a_next;
      match_b          <= match_b_next;
      match_hits_valid <= bound_hits_valid;
      match_bins       <= bound_bins;
      match_row        <= row_q;
      match_col        <= col_q;
      match_vote_ok    <= vote_ok_q;
      match_threshold  <= threshold_q;
    end
  end

endmodule
