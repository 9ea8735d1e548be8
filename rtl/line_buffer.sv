module line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         pix_valid,
  input  logic [39:0]  pix_data,
  input  logic         pix_start,
  input  logic [5:0]   pix_col,
  input  logic         lb_clear,
  input  logic [5:0]   lb_clear_addr,
  output logic         col_valid,
  output logic [199:0] col_data,
  output logic         col_centre_start,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  output logic [4:0]   bist_mismatch
);

  localparam int BANKS = 5;
  localparam int START_BIT = 40;

  logic        pixel_write;
  logic [2:0]  rotation;
  logic [2:0]  write_bank;
  logic [4:0]  row_select [4];
  logic        read_pending;
  logic [39:0] pixel_q;

  logic        bank_men;
  logic [5:0]  bank_addr;
  logic [63:0] bank_din;
  logic [63:0] bank_dout [BANKS];

  // rotation steps with the first pixel of every row
  assign pixel_write = pix_valid & ~lb_clear;

  always_comb begin
    write_bank = rotation;
    if (pix_col == 6'd0) begin
      write_bank = (rotation == 3'(BANKS - 1)) ? 3'd0 : rotation + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= 3'(BANKS - 1);
    end else if (pixel_write) begin
      rotation <= write_bank;
    end
  end

  // shared macro controls, a clear writes zero at its own address
  assign bank_men = pix_valid | lb_clear;
  assign bank_addr = lb_clear ? lb_clear_addr : pix_col;
  assign bank_din = lb_clear ? 64'd0 : {23'd0, pix_start, pix_data};

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    logic bank_write;

    assign bank_write = lb_clear | (pix_valid & (write_bank == 3'(i)));

    lb_ram u_lb_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .men          (bank_men),
      .wen          (bank_write),
      .ren          (~bank_write),
      .addr         (bank_addr),
      .din          (bank_din),
      .dout         (bank_dout[i]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_mismatch(bist_mismatch[i])
    );
  end

  // input row waits for the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_q      <= '0;
      read_pending <= 1'b0;
      col_valid    <= 1'b0;
    end else begin
      if (pixel_write) begin
        pixel_q <= pix_data;
      end
      read_pending <= pixel_write;
      col_valid    <= read_pending;
    end
  end

  // rows r-4 .. r-1 come from the banks after the one holding row r
  // the selects are one-hot and registered with the rotation to keep the
  // 41-bit wide muxes off the rotation arithmetic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        row_select[j] <= '0;
      end
    end else if (pixel_write) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < BANKS; i++) begin
          row_select[j][i] <= ((32'(write_bank) + 1 + j) % BANKS) == i;
        end
      end
    end
  end

  always_comb begin
    col_data = '0;
    col_centre_start = 1'b0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < BANKS; i++) begin
        col_data[40*j +: 40] = col_data[40*j +: 40] | (bank_dout[i][39:0] & {40{row_select[j][i]}});
      end
    end
    for (int i = 0; i < BANKS; i++) begin
      col_centre_start = col_centre_start | (bank_dout[i][START_BIT] & row_select[2][i]);
    end
    col_data[199:160] = pixel_q;
  end

endmodule
