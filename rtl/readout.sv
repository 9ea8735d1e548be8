module readout (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       readout_start,
  output logic       readout_busy,
  output logic       read_valid,
  output logic [2:0] read_bank,
  output logic [8:0] read_addr,
  input  logic       result_valid,
  input  logic [7:0] result_bin,
  input  logic [7:0] result_count,
  input  logic       out_load,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_frame_start
);

  localparam logic [11:0] LAST_PIXEL = 12'd3071;
  localparam logic [12:0] LAST_BYTE  = 13'd6143;

  logic        issuing;
  logic        issue_wait;
  logic        issue_now;
  logic [11:0] pixel_index;

  logic        held_valid;
  logic [7:0]  held_bin;
  logic [7:0]  held_count;

  logic [12:0] byte_index;
  logic        finished;
  logic [7:0]  pending_count;
  logic        send_bin;
  logic        send_count;

  // frame control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_busy <= 1'b0;
    end else if (readout_start && !readout_busy) begin
      readout_busy <= 1'b1;
    end else if (out_load && finished) begin
      readout_busy <= 1'b0;
    end
  end

  // read requests, one pixel per two load cycles
  // reads follow the load cycles and results arrive at the byte rate
  assign issue_now = issuing & out_load & ~issue_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      issue_wait  <= 1'b0;
      pixel_index <= '0;
    end else if (readout_start && !readout_busy) begin
      issuing     <= 1'b1;
      issue_wait  <= 1'b0;
      pixel_index <= '0;
    end else begin
      if (issuing && out_load) begin
        issue_wait <= ~issue_wait;
      end
      if (issue_now) begin
        pixel_index <= pixel_index + 12'd1;
        if (pixel_index == LAST_PIXEL) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank  <= '0;
      read_addr  <= '0;
    end else begin
      read_valid <= issue_now;
      if (issue_now) begin
        read_bank <= pixel_index[11:9];
        read_addr <= pixel_index[8:0];
      end
    end
  end

  // result holding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_bin   <= '0;
      held_count <= '0;
    end else if (result_valid) begin
      held_valid <= 1'b1;
      held_bin   <= result_bin;
      held_count <= result_count;
    end else if (send_bin) begin
      held_valid <= 1'b0;
    end
  end

  // byte sequence
  assign send_bin   = readout_busy & out_load & ~finished & ~byte_index[0] & held_valid;
  assign send_count = readout_busy & out_load & ~finished & byte_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index      <= '0;
      finished        <= 1'b0;
      pending_count   <= '0;
      out_valid       <= 1'b0;
      out_data        <= '0;
      out_frame_start <= 1'b0;
    end else if (readout_start && !readout_busy) begin
      byte_index      <= '0;
      finished        <= 1'b0;
    end else if (send_bin) begin
      byte_index      <= byte_index + 13'd1;
      pending_count   <= held_count;
      out_valid       <= 1'b1;
      out_data        <= held_bin;
      out_frame_start <= (byte_index == 13'd0);
    end else if (send_count) begin
      byte_index      <= byte_index + 13'd1;
      finished        <= (byte_index == LAST_BYTE);
      out_valid       <= 1'b1;
      out_data        <= pending_count;
      out_frame_start <= 1'b0;
    end else if (out_load) begin
      finished        <= 1'b0;
      out_valid       <= 1'b0;
      out_data        <= '0;
      out_frame_start <= 1'b0;
    end
  end

endmodule
