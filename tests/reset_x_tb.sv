module reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF_PS = 4_348;
  localparam int TS_HALF_PS = 5_000;
  localparam int RING_HALF_PS = 50_000;
  localparam int RESET_PS = 1_000_000;
  localparam int SETTLE_PS = 400_000;
  localparam int RUN_PS = 16_000_000;
  localparam logic [15:0] ID_VALUE = 16'hB1D2;
  localparam int REPORT_LIMIT = 10;

  logic [19:0] ts_data = '0;
  logic        ts_clk = 1'b0;
  logic        ts_valid = 1'b0;
  logic        ts_line_start = 1'b0;
  logic        ts_shot_start = 1'b0;
  wire  [7:0]  depth_data;
  wire         depth_clk;
  wire         depth_valid;
  wire         depth_frame_start;
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_strobe = 1'b0;
  wire         ring_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  binturong_chip u_chip (
    .ts_data          (ts_data),
    .ts_clk           (ts_clk),
    .ts_valid         (ts_valid),
    .ts_line_start    (ts_line_start),
    .ts_shot_start    (ts_shot_start),
    .depth_data       (depth_data),
    .depth_clk        (depth_clk),
    .depth_valid      (depth_valid),
    .depth_frame_start(depth_frame_start),
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_in          (ring_in),
    .ring_strobe      (ring_strobe),
    .ring_out         (ring_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // clocks, mutually asynchronous
  initial begin
    #1_700;
    forever #TS_HALF_PS ts_clk = ~ts_clk;
  end

  always #CORE_HALF_PS clk_core = ~clk_core;

  initial begin
    #13_100;
    forever #RING_HALF_PS ring_clk = ~ring_clk;
  end

  // control outputs
  wire [15:0] controls = {depth_valid, depth_frame_start, depth_clk, ring_out, scan_out, depth_data};

  logic checking = 1'b0;
  int   unknown_count = 0;
  int   depth_clk_edges = 0;

  always @(controls or checking or posedge clk_core) begin
    if (checking && $isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("UNKNOWN at %0t ps: depth_valid=%b depth_frame_start=%b depth_clk=%b ring_out=%b scan_out=%b depth_data=%b",
                 $time, depth_valid, depth_frame_start, depth_clk, ring_out, scan_out, depth_data);
      end
    end
  end

  always @(posedge depth_clk) begin
    depth_clk_edges++;
  end

  // read of the ID register, sampled after the falling edges that follow bits 8 to 23
  task automatic ring_read_id(output logic [15:0] value);
    logic [23:0] frame;
    frame = {1'b0, 7'h00, 16'h0000};
    for (int i = 0; i < 24; i++) begin
      @(negedge ring_clk);
      if (i >= 8) begin
        value[23 - i] = ring_out;
      end
      ring_strobe = 1'b1;
      ring_in = frame[23 - i];
    end
    @(negedge ring_clk);
    ring_strobe = 1'b0;
    ring_in = 1'b0;
  endtask

  initial begin
    logic [15:0] id;
    bit skip_reset;

    // rst_n falls after time 0 because an initial value gives the
    // asynchronous resets no edge
    skip_reset = $test$plusargs("skip_reset");
    #1_000;
    if (!skip_reset) begin
      rst_n = 1'b0;
    end

    #(SETTLE_PS - 1_000);
    checking = 1'b1;
    #(RESET_PS - SETTLE_PS);
    rst_n = 1'b1;
    $display("reset released at %0t ps", $time);

    #(RUN_PS / 2);
    ring_read_id(id);
    $display("ID read as %h", id);
    #(RUN_PS / 2);

    $display("RESULT unknown=%0d depth_clk_edges=%0d id=%h expected_id=%h", unknown_count, depth_clk_edges, id, ID_VALUE);
    $finish;
  end

endmodule
