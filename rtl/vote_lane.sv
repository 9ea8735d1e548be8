module vote_lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       read_slot,
  input  logic       vote_request,
  input  logic       read_request,
  input  logic       clear_request,
  input  logic [8:0] request_addr,
  input  logic [7:0] request_bin,
  output logic       result_valid,
  output logic [7:0] result_bin,
  output logic [7:0] result_count,
  output logic       busy,
  input  logic       bist_en,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [8:0] bist_addr,
  input  logic       bist_data,
  input  logic       bist_compare,
  input  logic       bist_expect,
  output logic       bist_mismatch
);

  logic        gated_clk;
  logic        active;
  logic        active_last;

  logic        fetch_valid;
  logic        fetch_readout;
  logic [8:0]  fetch_addr;
  logic [7:0]  fetch_bin;
  logic        fetch_issue;

  logic        flight_valid;
  logic        flight_readout;
  logic [8:0]  flight_addr;
  logic [7:0]  flight_bin;

  logic        update_valid;
  logic        update_readout;
  logic [8:0]  update_addr;
  logic [7:0]  update_bin;

  logic        write_valid;
  logic [8:0]  write_addr;
  logic [63:0] write_data;

  logic        ram_men;
  logic [8:0]  ram_addr;
  logic [63:0] stored_word;

  logic [3:0][7:0]  stored_bin;
  logic [3:0][7:0]  stored_count;
  logic [3:0][7:0]  raised_count;
  logic [3:0]       hit;
  logic [3:0]       first_hit;
  logic [3:0]       weakest;
  logic [3:0]       leading;
  logic [3:0][15:0] merged;
  logic [15:0]      leader;

  // clock gate
  // the gate stays open for one idle edge after any activity, which gives the
  // macro an edge without access on each side of every BIST enable change
  assign busy = fetch_valid | flight_valid | update_valid | write_valid | result_valid;
  assign active = vote_request | read_request | clear_request | busy | bist_en;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active | active_last),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_last <= 1'b0;
    end else begin
      active_last <= active;
    end
  end

  // request waiting for its read edge
  // votes read only in the read slot and write three edges later, outside it.
  // readout reads come every 4 cycles and issue at once
  assign fetch_issue = fetch_valid & (fetch_readout | read_slot);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      fetch_readout <= 1'b0;
      fetch_addr    <= '0;
      fetch_bin     <= '0;
    end else if (vote_request | read_request) begin
      fetch_valid   <= 1'b1;
      fetch_readout <= read_request;
      fetch_addr    <= request_addr;
      fetch_bin     <= request_bin;
    end else if (fetch_issue) begin
      fetch_valid   <= 1'b0;
    end
  end

  // read in flight, then update
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid   <= 1'b0;
      flight_readout <= 1'b0;
      flight_addr    <= '0;
      flight_bin     <= '0;
      update_valid   <= 1'b0;
      update_readout <= 1'b0;
      update_addr    <= '0;
      update_bin     <= '0;
    end else begin
      flight_valid   <= fetch_issue;
      flight_readout <= fetch_readout;
      flight_addr    <= fetch_addr;
      flight_bin     <= fetch_bin;
      update_valid   <= flight_valid;
      update_readout <= flight_readout;
      update_addr    <= flight_addr;
      update_bin     <= flight_bin;
    end
  end

  // candidate fields
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stored_bin[i]   = stored_word[16*i+8 +: 8];
      stored_count[i] = stored_word[16*i +: 8];
      hit[i]          = (stored_count[i] != 8'd0) && (stored_bin[i] == update_bin);
    end
  end

  // count order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      weakest[i] = 1'b1;
      leading[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          weakest[i] = weakest[i] & (stored_count[i] < stored_count[j]);
          leading[i] = leading[i] & (stored_count[i] > stored_count[j]);
        end else if (j > i) begin
          weakest[i] = weakest[i] & (stored_count[i] <= stored_count[j]);
          leading[i] = leading[i] & (stored_count[i] >= stored_count[j]);
        end
      end
    end
  end

  // vote merge
  assign first_hit[0] = hit[0];
  assign first_hit[1] = hit[1] & ~hit[0];
  assign first_hit[2] = hit[2] & ~hit[1] & ~hit[0];
  assign first_hit[3] = hit[3] & ~hit[2] & ~hit[1] & ~hit[0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      raised_count[i] = (stored_count[i] == 8'hFF) ? 8'hFF : stored_count[i] + 8'd1;
      if (first_hit[i]) begin
        merged[i] = {stored_bin[i], raised_count[i]};
      end else if ((hit == 4'b0000) && weakest[i]) begin
        merged[i] = {update_bin, 8'd1};
      end else begin
        merged[i] = {stored_bin[i], stored_count[i]};
      end
    end
  end

  // leading candidate
  always_comb begin
    leader = 16'h0000;
    for (int i = 0; i < 4; i++) begin
      if (leading[i]) begin
        leader = leader | {stored_bin[i], stored_count[i]};
      end
    end
  end

  // write stage
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr  <= '0;
      write_data  <= '0;
    end else begin
      write_valid <= clear_request | update_valid;
      write_addr  <= clear_request ? request_addr : update_addr;
      if (update_valid && !update_readout) begin
        write_data <= merged;
      end else begin
        write_data <= '0;
      end
    end
  end

  // readout result
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_bin   <= '0;
      result_count <= '0;
    end else if (update_valid && update_readout) begin
      result_valid <= 1'b1;
      result_bin   <= leader[15:8];
      result_count <= leader[7:0];
    end else begin
      result_valid <= 1'b0;
      result_bin   <= '0;
      result_count <= '0;
    end
  end

  // macro port
  assign ram_men  = write_valid | fetch_issue;
  assign ram_addr = write_valid ? write_addr : fetch_addr;

  always_ff @(posedge gated_clk) begin
    assert (!rst_n || !(write_valid && fetch_issue))
      else $error("vote_lane: read and write on the same edge");
  end

  vote_ram u_vote_ram (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .men          (ram_men),
    .wen          (write_valid),
    .ren          (fetch_issue),
    .addr         (ram_addr),
    .din          (write_data),
    .dout         (stored_word),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch)
  );

endmodule
