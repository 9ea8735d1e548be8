module reg_ring (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ring_in,
  input  logic        ring_strobe,
  output logic        ring_out,

  output logic        sensor_hold,
  output logic        core_hold,
  output logic [9:0]  ring_window,
  output logic [6:0]  ring_threshold,
  output logic [7:0]  ring_shots,
  output logic        cfg_busy,

  output logic        bist_toggle,
  output logic        bist_inject,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [10:0] bist_fail,

  input  logic        short_shot_toggle,
  output logic        short_shot_seen,
  input  logic        line_error_toggle,
  output logic        line_error_seen,
  input  logic        overrun_toggle,
  output logic        overrun_seen,
  input  logic [15:0] dropped_gray,

  output logic        snapshot_toggle,
  input  logic        snapshot_ack_toggle,
  input  logic [31:0] slots_hold,
  input  logic [31:0] pixels_hold
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_WINDOW = 7'h02;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h03;
  localparam logic [6:0] ADDR_SHOTS = 7'h04;
  localparam logic [6:0] ADDR_BIST = 7'h05;
  localparam logic [6:0] ADDR_BIST_FAIL = 7'h06;
  localparam logic [6:0] ADDR_STATUS = 7'h07;
  localparam logic [6:0] ADDR_DROPPED = 7'h08;
  localparam logic [6:0] ADDR_SNAPSHOT = 7'h09;
  localparam logic [6:0] ADDR_SLOTS_LO = 7'h0A;
  localparam logic [6:0] ADDR_SLOTS_HI = 7'h0B;
  localparam logic [6:0] ADDR_PIXELS_LO = 7'h0C;
  localparam logic [6:0] ADDR_PIXELS_HI = 7'h0D;

  // ID[3:0] is the function revision
  localparam logic [15:0] ID_VALUE = 16'hB1D2;

  // frame logic clock, stopped between frames
  // the gates are also open during reset, so that gated flops are reset even
  // when a simulation starts with the reset already low
  logic frame_active;
  logic frame_clk;

  clock_gate u_gate_frame (
    .clk        (ring_clk),
    .enable     (ring_strobe || frame_active || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (frame_clk)
  );

  // frame decode
  logic [4:0]  bit_count;
  logic [22:0] frame_bits;
  logic [14:0] read_shift;
  logic        header_edge;
  logic        last_edge;
  logic        header_write;
  logic [6:0]  header_addr;
  logic        write_edge;
  logic [6:0]  frame_addr;
  logic [15:0] frame_data;
  logic [15:0] read_value;

  assign header_edge = ring_strobe && (bit_count == 5'd7);
  assign last_edge = ring_strobe && (bit_count == 5'd23);
  assign header_write = frame_bits[6];
  assign header_addr = {frame_bits[5:0], ring_in};
  assign write_edge = last_edge && frame_bits[22];
  assign frame_addr = frame_bits[21:15];
  assign frame_data = {frame_bits[14:0], ring_in};

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count    <= '0;
      frame_active <= 1'b0;
      frame_bits   <= '0;
    end else if (!ring_strobe) begin
      bit_count    <= '0;
      frame_active <= 1'b0;
    end else if (bit_count != 5'd24) begin
      bit_count    <= bit_count + 5'd1;
      frame_active <= 1'b1;
      frame_bits   <= {frame_bits[21:0], ring_in};
    end
  end

  // read data, shifted out from the header edge
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out   <= 1'b0;
      read_shift <= '0;
    end else if (header_edge) begin
      {ring_out, read_shift} <= header_write ? 16'd0 : read_value;
    end else if (ring_strobe && (bit_count >= 5'd8) && (bit_count <= 5'd22)) begin
      {ring_out, read_shift} <= {read_shift, 1'b0};
    end else begin
      ring_out   <= 1'b0;
      read_shift <= '0;
    end
  end

  // settings update in progress
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
    end else if (!ring_strobe || last_edge) begin
      cfg_busy <= 1'b0;
    end else if (header_edge) begin
      cfg_busy <= header_write && ((header_addr == ADDR_WINDOW) || (header_addr == ADDR_THRESHOLD) || (header_addr == ADDR_SHOTS));
    end
  end

  // written registers
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      sensor_hold     <= 1'b0;
      core_hold       <= 1'b0;
      ring_window     <= 10'd8;
      ring_threshold  <= 7'd4;
      ring_shots      <= 8'd8;
      bist_toggle     <= 1'b0;
      bist_inject     <= 1'b0;
      snapshot_toggle <= 1'b0;
    end else if (write_edge) begin
      case (frame_addr)
        ADDR_CONTROL: begin
          sensor_hold <= frame_data[0];
          core_hold   <= frame_data[1];
        end
        ADDR_WINDOW: begin
          ring_window <= frame_data[9:0];
        end
        ADDR_THRESHOLD: begin
          ring_threshold <= frame_data[6:0];
        end
        ADDR_SHOTS: begin
          ring_shots <= frame_data[7:0];
        end
        ADDR_BIST: begin
          bist_inject <= frame_data[1];
          if (frame_data[0]) begin
            bist_toggle <= ~bist_toggle;
          end
        end
        ADDR_SNAPSHOT: begin
          if (frame_data[0]) begin
            snapshot_toggle <= ~snapshot_toggle;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // synchronizers from the core and the sensor side
  logic        busy_sync;
  logic        short_shot_sync;
  logic        line_error_sync;
  logic        overrun_sync;
  logic        ack_sync;
  logic [15:0] dropped_sync;

  sync_bit u_sync_bist_busy (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (bist_busy),
    .q    (busy_sync)
  );

  sync_bit u_sync_short_shot (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (short_shot_toggle),
    .q    (short_shot_sync)
  );

  sync_bit u_sync_line_error (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (line_error_toggle),
    .q    (line_error_sync)
  );

  sync_bit u_sync_overrun (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (overrun_toggle),
    .q    (overrun_sync)
  );

  sync_bit u_sync_snapshot_ack (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (snapshot_ack_toggle),
    .q    (ack_sync)
  );

  sync_bit #(.WIDTH(16)) u_sync_dropped (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (dropped_gray),
    .q    (dropped_sync)
  );

  // settle while a sender is held in reset and four cycles after
  logic [2:0] core_settle;
  logic [2:0] sensor_settle;
  logic       core_settled;
  logic       sensor_settled;

  assign core_settled = core_settle[2];
  assign sensor_settled = sensor_settle[2];

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_settle   <= '0;
      sensor_settle <= '0;
    end else begin
      if (core_hold) begin
        core_settle <= '0;
      end else if (!core_settled) begin
        core_settle <= core_settle + 3'd1;
      end

      if (core_hold || sensor_hold) begin
        sensor_settle <= '0;
      end else if (!sensor_settled) begin
        sensor_settle <= sensor_settle + 3'd1;
      end
    end
  end

  // status events
  // each seen level goes back to the sending side as its acknowledge
  logic [2:0] status;
  logic [2:0] status_event;
  logic [2:0] status_clear;

  assign status_event[0] = core_settled && (short_shot_sync != short_shot_seen);
  assign status_event[1] = sensor_settled && (overrun_sync != overrun_seen);
  assign status_event[2] = core_settled && (line_error_sync != line_error_seen);
  assign status_clear = (write_edge && (frame_addr == ADDR_STATUS)) ? frame_data[2:0] : 3'd0;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_shot_seen <= 1'b0;
      line_error_seen <= 1'b0;
      overrun_seen    <= 1'b0;
      status          <= '0;
    end else begin
      short_shot_seen <= short_shot_sync;
      line_error_seen <= line_error_sync;
      overrun_seen    <= overrun_sync;
      status          <= (status & ~status_clear) | status_event;
    end
  end

  // bist result, taken when the core's busy level falls; a START write
  // clears DONE at the edge that executes it, and wins over an end of a test
  // seen at the same edge, since the test that it asks for has not run;
  // FAIL keeps the last result
  logic        busy_seen;
  logic        bist_finished;
  logic        bist_start_write;
  logic        done;
  logic [10:0] fail;

  assign bist_finished = core_settled && busy_seen && !busy_sync;
  assign bist_start_write = write_edge && (frame_addr == ADDR_BIST) && frame_data[0];

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
      done      <= 1'b0;
      fail      <= '0;
    end else begin
      busy_seen <= busy_sync;
      if (!core_settled) begin
        done <= 1'b0;
        fail <= '0;
      end else begin
        if (bist_start_write) begin
          done <= 1'b0;
        end else if (bist_finished) begin
          done <= bist_done;
        end
        if (bist_finished) begin
          fail <= bist_fail;
        end
      end
    end
  end

  // counter snapshot, taken when the core's ack changes
  logic        ack_seen;
  logic        ack_event;
  logic        snapshot_clk;
  logic [31:0] slots;
  logic [31:0] pixels;

  assign ack_event = core_settled && (ack_sync != ack_seen);

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  clock_gate u_gate_snapshot (
    .clk        (ring_clk),
    .enable     (ack_event || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slots  <= '0;
      pixels <= '0;
    end else begin
      slots  <= slots_hold;
      pixels <= pixels_hold;
    end
  end

  // dropped count back to binary
  logic [15:0] dropped;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dropped[i] = ^(dropped_sync >> i);
    end
  end

  // read multiplexer
  always_comb begin
    case (header_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {14'd0, core_hold, sensor_hold};
      ADDR_WINDOW: read_value = {6'd0, ring_window};
      ADDR_THRESHOLD: read_value = {9'd0, ring_threshold};
      ADDR_SHOTS: read_value = {8'd0, ring_shots};
      ADDR_BIST: read_value = {12'd0, bist_inject, |fail, done, busy_sync};
      ADDR_BIST_FAIL: read_value = {5'd0, fail};
      ADDR_STATUS: read_value = {13'd0, status};
      ADDR_DROPPED: read_value = dropped;
      ADDR_SLOTS_LO: read_value = slots[15:0];
      ADDR_SLOTS_HI: read_value = slots[31:16];
      ADDR_PIXELS_LO: read_value = pixels[15:0];
      ADDR_PIXELS_HI: read_value = pixels[31:16];
      default: read_value = 16'd0;
    endcase
  end

endmodule
