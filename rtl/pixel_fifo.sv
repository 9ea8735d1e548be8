module pixel_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [41:0] wr_data,
  output logic        full,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic [41:0] rd_data,
  output logic        empty
);

  localparam int DEPTH = 8;

  logic [41:0] words [DEPTH];

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray_next;
  logic [3:0] rd_gray_sync;
  logic       push;
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] rd_bin_next;
  logic [3:0] rd_gray_next;
  logic [3:0] wr_gray_sync;
  logic       pop;

  // write pointer

  sync_bit #(.WIDTH(4)) u_sync_rd_gray (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_sync)
  );

  assign push = wr_en && !full;
  assign wr_bin_next = wr_bin + {3'd0, push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      full    <= 1'b0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      full    <= wr_gray_next == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
    end
  end

  // storage, one clock gate per entry, open during reset
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [41:0] word;

    clock_gate u_gate (
      .clk        (wr_clk),
      .enable     ((push && (wr_bin[2:0] == 3'(i))) || !wr_rst_n),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        word <= '0;
      end else begin
        word <= wr_data;
      end
    end

    assign words[i] = word;
  end

  // read pointer
  sync_bit #(.WIDTH(4)) u_sync_wr_gray (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_sync)
  );

  assign pop = rd_en && !empty;
  assign rd_bin_next = rd_bin + {3'd0, pop};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
      empty   <= 1'b1;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_gray_next;
      empty   <= rd_gray_next == wr_gray_sync;
    end
  end

  // the reader registers this word in the cycle it pops
  assign rd_data = words[rd_bin[2:0]];

endmodule
