module lb_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        macro_clk;
  logic        access;
  logic        access_last;
  logic [63:0] macro_dout;
  logic        compare_last;
  logic        expect_last;
  logic        bist_en_last;

  // the gate stays open for the edge after an access, which loads dout
  assign access = men | bist_men;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (access | access_last),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (macro_clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN ({64{bist_data}}),
    .A_BIST_BM  ({64{1'b1}})
  );

  // read data straight from the macro pins
  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

  // bist compare, one cycle later to meet the registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_last   <= 1'b0;
      compare_last  <= 1'b0;
      expect_last   <= 1'b0;
      bist_mismatch <= 1'b0;
      bist_en_last  <= 1'b0;
    end else begin
      access_last   <= access;
      compare_last  <= bist_compare;
      expect_last   <= bist_expect;
      bist_mismatch <= compare_last & (dout != {64{expect_last}});
      bist_en_last  <= bist_en;
    end
  end

  // macro idle on the edges either side of an A_BIST_EN change
  always @(posedge clk) begin
    if (rst_n && bist_en != bist_en_last) begin
      assert (!access && !access_last)
      else $error("lb_ram: access next to an A_BIST_EN change");
    end
  end

endmodule
