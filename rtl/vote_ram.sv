module vote_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic [63:0] macro_dout;
  logic        compare_last;
  logic        expect_last;
  logic        access;
  logic        bist_en_seen;
  logic        access_seen;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN ({64{bist_data}}),
    .A_BIST_BM  ({64{1'b1}})
  );

  // read data straight from the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

  // bist compare, one cycle after the strobe to meet the registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_last  <= 1'b0;
      expect_last   <= 1'b0;
      bist_mismatch <= 1'b0;
    end else begin
      compare_last  <= bist_compare;
      expect_last   <= bist_expect;
      bist_mismatch <= compare_last && (dout != {64{expect_last}});
    end
  end

  // bist enable idle rule
  // the edge that first sees a new A_BIST_EN and the edge before it must both
  // be free of access, counting edges of the gated macro clock
  assign access = men | bist_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_seen <= 1'b0;
      access_seen  <= 1'b0;
    end else begin
      bist_en_seen <= bist_en;
      access_seen  <= access;
      if (bist_en != bist_en_seen) begin
        assert (!access && !access_seen)
          else $error("vote_ram: access next to an A_BIST_EN change");
      end
    end
  end

endmodule
