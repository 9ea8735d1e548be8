module depth_out (
  input  logic       clk,
  input  logic       rst_n,
  output logic       out_load,
  input  logic       out_valid,
  input  logic [7:0] out_data,
  input  logic       out_frame_start,
  output logic       depth_clk,
  output logic       depth_valid,
  output logic [7:0] depth_data,
  output logic       depth_frame_start
);

  logic depth_clk_div;
  logic divided_high;

  // forwarded clock, toggled on the falling edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_clk_div <= 1'b0;
    end else begin
      depth_clk_div <= ~depth_clk_div;
    end
  end

  assign depth_clk = depth_clk_div;

  // load phase
  // a rising clk edge that sees depth_clk_div low is followed by a depth_clk
  // rise half a cycle later and the next rising edge falls in the high phase.
  // the sample is a half-cycle path from the falling-edge flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divided_high <= 1'b0;
    end else begin
      divided_high <= depth_clk_div;
    end
  end

  assign out_load = ~divided_high;

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_valid       <= 1'b0;
      depth_data        <= '0;
      depth_frame_start <= 1'b0;
    end else if (out_load) begin
      depth_valid       <= out_valid;
      depth_data        <= out_data;
      depth_frame_start <= out_frame_start;
    end
  end

endmodule
