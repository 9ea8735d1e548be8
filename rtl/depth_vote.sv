module depth_vote (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       vote_valid,
  input  logic [2:0] vote_bank,
  input  logic [8:0] vote_addr,
  input  logic [7:0] vote_bin,
  input  logic       vote_clear,
  input  logic [8:0] vote_clear_addr,
  input  logic       read_valid,
  input  logic [2:0] read_bank,
  input  logic [8:0] read_addr,
  output logic       result_valid,
  output logic [7:0] result_bin,
  output logic [7:0] result_count,
  output logic       lanes_busy,
  input  logic       bist_en,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [8:0] bist_addr,
  input  logic       bist_data,
  input  logic       bist_compare,
  input  logic       bist_expect,
  output logic [5:0] bist_mismatch
);

  localparam int LANES = 6;

  logic             read_slot;

  logic             pipe_vote;
  logic             pipe_read;
  logic             pipe_clear;
  logic [2:0]       pipe_bank;
  logic [8:0]       pipe_addr;
  logic [7:0]       pipe_bin;

  logic [LANES-1:0] issue_vote;
  logic [LANES-1:0] issue_read;
  logic             issue_clear;
  logic [8:0]       issue_addr;
  logic [7:0]       issue_bin;

  logic [LANES-1:0] lane_result_valid;
  logic [7:0]       lane_result_bin   [LANES];
  logic [7:0]       lane_result_count [LANES];
  logic [LANES-1:0] lane_busy;
  logic [7:0]       merged_bin;
  logic [7:0]       merged_count;

  // lane read slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // channel pipeline, first stage
  // votes, readout reads and clears never overlap and share one address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_vote  <= 1'b0;
      pipe_read  <= 1'b0;
      pipe_clear <= 1'b0;
      pipe_bank  <= '0;
      pipe_addr  <= '0;
      pipe_bin   <= '0;
    end else begin
      pipe_vote  <= vote_valid;
      pipe_read  <= read_valid;
      pipe_clear <= vote_clear;
      pipe_bank  <= vote_valid ? vote_bank : read_bank;
      pipe_bin   <= vote_bin;
      if (vote_valid) begin
        pipe_addr <= vote_addr;
      end else if (read_valid) begin
        pipe_addr <= read_addr;
      end else begin
        pipe_addr <= vote_clear_addr;
      end
    end
  end

  // channel pipeline, second stage with bank decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_vote  <= '0;
      issue_read  <= '0;
      issue_clear <= 1'b0;
      issue_addr  <= '0;
      issue_bin   <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        issue_vote[k] <= pipe_vote && (pipe_bank == 3'(k));
        issue_read[k] <= pipe_read && (pipe_bank == 3'(k));
      end
      issue_clear <= pipe_clear;
      issue_addr  <= pipe_addr;
      issue_bin   <= pipe_bin;
    end
  end

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    vote_lane u_vote_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .read_slot    (read_slot),
      .vote_request (issue_vote[k]),
      .read_request (issue_read[k]),
      .clear_request(issue_clear),
      .request_addr (issue_addr),
      .request_bin  (issue_bin),
      .result_valid (lane_result_valid[k]),
      .result_bin   (lane_result_bin[k]),
      .result_count (lane_result_count[k]),
      .busy         (lane_busy[k]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_mismatch(bist_mismatch[k])
    );
  end

  // readout result
  // idle lanes hold their result fields at zero and a plain OR selects
  always_comb begin
    merged_bin   = 8'h00;
    merged_count = 8'h00;
    for (int k = 0; k < LANES; k++) begin
      merged_bin   = merged_bin | lane_result_bin[k];
      merged_count = merged_count | lane_result_count[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_bin   <= '0;
      result_count <= '0;
    end else begin
      result_valid <= |lane_result_valid;
      result_bin   <= merged_bin;
      result_count <= merged_count;
    end
  end

  assign lanes_busy = pipe_vote | pipe_read | pipe_clear | (|issue_vote) | (|issue_read) | issue_clear
                    | (|lane_busy) | result_valid;

endmodule
