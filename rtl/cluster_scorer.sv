module cluster_scorer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        match_valid,
  input  logic        match_phase,
  input  logic [95:0] match_a,
  input  logic [95:0] match_b,
  input  logic [1:0]  match_hits_valid,
  input  logic [15:0] match_bins,
  input  logic [5:0]  match_row,
  input  logic [5:0]  match_col,
  input  logic        match_vote_ok,
  input  logic [6:0]  match_threshold,
  output logic        vote_valid,
  output logic [2:0]  vote_bank,
  output logic [8:0]  vote_addr,
  output logic [7:0]  vote_bin,
  output logic        busy
);

  localparam int GROUPS = 6;
  localparam int GROUP_SIZE = 16;

  logic        part_valid;
  logic        part_phase;
  logic [4:0]  part_a [GROUPS];
  logic [4:0]  part_b [GROUPS];
  logic [1:0]  part_hits_valid;
  logic [15:0] part_bins;
  logic [5:0]  part_row;
  logic [5:0]  part_col;
  logic        part_vote_ok;
  logic [6:0]  part_threshold;

  logic        count_valid;
  logic        count_phase;
  logic [6:0]  count_a;
  logic [6:0]  count_b;
  logic [1:0]  count_hits_valid;
  logic [15:0] count_bins;
  logic [5:0]  count_row;
  logic [5:0]  count_col;
  logic        count_vote_ok;
  logic [6:0]  count_threshold;

  logic [4:0] part_a_next [GROUPS];
  logic [4:0] part_b_next [GROUPS];
  logic [6:0] count_a_next;
  logic [6:0] count_b_next;

  logic       a_above_b;
  logic       kept_above_a;
  logic       kept_above_b;
  logic       a_passes;
  logic       b_passes;

  logic       pair_exists;
  logic       pair_first;
  logic [6:0] pair_count;
  logic [7:0] pair_bin;
  logic       pair_passes;
  logic       kept_above_pair;

  logic       kept_exists;
  logic [6:0] kept_count;
  logic [7:0] kept_bin;
  logic       kept_passes;

  logic       best_kept;
  logic       best_passes;
  logic [7:0] best_bin;
  logic       vote_next;

  // partial counts, 16 matches per group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      part_a_next[g] = '0;
      part_b_next[g] = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        part_a_next[g] = part_a_next[g] + 5'(match_a[GROUP_SIZE*g + i]);
        part_b_next[g] = part_b_next[g] + 5'(match_b[GROUP_SIZE*g + i]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid      <= 1'b0;
      part_phase      <= 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        part_a[g] <= '0;
        part_b[g] <= '0;
      end
      part_hits_valid <= '0;
      part_bins       <= '0;
      part_row        <= '0;
      part_col        <= '0;
      part_vote_ok    <= 1'b0;
      part_threshold  <= '0;
    end else begin
      part_valid      <= match_valid;
      part_phase      <= match_phase;
      for (int g = 0; g < GROUPS; g++) begin
        part_a[g] <= part_a_next[g];
        part_b[g] <= part_b_next[g];
      end
      part_hits_valid <= match_hits_valid;
      part_bins       <= match_bins;
      part_row        <= match_row;
      part_col        <= match_col;
      part_vote_ok    <= match_vote_ok;
      part_threshold  <= match_threshold;
    end
  end

  // full counts
  always_comb begin
    count_a_next = '0;
    count_b_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      count_a_next = count_a_next + 7'(part_a[g]);
      count_b_next = count_b_next + 7'(part_b[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid      <= 1'b0;
      count_phase      <= 1'b0;
      count_a          <= '0;
      count_b          <= '0;
      count_hits_valid <= '0;
      count_bins       <= '0;
      count_row        <= '0;
      count_col        <= '0;
      count_vote_ok    <= 1'b0;
      count_threshold  <= '0;
    end else begin
      count_valid      <= part_valid;
      count_phase      <= part_phase;
      count_a          <= count_a_next;
      count_b          <= count_b_next;
      count_hits_valid <= part_hits_valid;
      count_bins       <= part_bins;
      count_row        <= part_row;
      count_col        <= part_col;
      count_vote_ok    <= part_vote_ok;
      count_threshold  <= part_threshold;
    end
  end

  // strongest valid hit, lowest index on ties
  // every count comparison runs in parallel to keep this stage short
  assign a_above_b = count_a >= count_b;
  assign kept_above_a = kept_count >= count_a;
  assign kept_above_b = kept_count >= count_b;
  assign a_passes = count_a >= count_threshold;
  assign b_passes = count_b >= count_threshold;

  assign pair_exists = count_hits_valid[0] | count_hits_valid[1];
  assign pair_first = count_hits_valid[0] & (~count_hits_valid[1] | a_above_b);
  assign pair_count = pair_first ? count_a : count_b;
  assign pair_bin = pair_first ? count_bins[7:0] : count_bins[15:8];
  assign pair_passes = pair_first ? a_passes : b_passes;
  assign kept_above_pair = pair_first ? kept_above_a : kept_above_b;

  assign best_kept = kept_exists & (~pair_exists | kept_above_pair);
  assign best_passes = best_kept ? kept_passes : (pair_exists & pair_passes);
  assign best_bin = best_kept ? kept_bin : pair_bin;

  assign vote_next = count_valid & count_phase & count_vote_ok & best_passes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_exists <= 1'b0;
      kept_count  <= '0;
      kept_bin    <= '0;
      kept_passes <= 1'b0;
    end else if (count_valid & ~count_phase) begin
      kept_exists <= pair_exists;
      kept_count  <= pair_count;
      kept_bin    <= pair_bin;
      kept_passes <= pair_exists & pair_passes;
    end
  end

  // vote request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid <= 1'b0;
    end else begin
      vote_valid <= vote_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_bank <= '0;
      vote_addr <= '0;
      vote_bin  <= '0;
    end else if (vote_next) begin
      vote_bank <= count_row[5:3];
      vote_addr <= {count_row[2:0], count_col};
      vote_bin  <= best_bin;
    end
  end

  assign busy = part_valid | count_valid | vote_valid;

endmodule
