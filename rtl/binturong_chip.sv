module binturong_chip (
  input  wire [19:0] ts_data,
  input  wire        ts_clk,
  input  wire        ts_valid,
  input  wire        ts_line_start,
  input  wire        ts_shot_start,
  output wire [7:0]  depth_data,
  output wire        depth_clk,
  output wire        depth_valid,
  output wire        depth_frame_start,
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_in,
  input  wire        ring_strobe,
  output wire        ring_out,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // core side of the pads
  wire [19:0] ts_data_p2c;
  wire        ts_clk_p2c;
  wire        ts_valid_p2c;
  wire        ts_line_start_p2c;
  wire        ts_shot_start_p2c;
  wire [7:0]  depth_data_c2p;
  wire        depth_clk_c2p;
  wire        depth_valid_c2p;
  wire        depth_frame_start_c2p;
  wire        clk_core_p2c;
  wire        rst_n_p2c;
  wire        ring_clk_p2c;
  wire        ring_in_p2c;
  wire        ring_strobe_p2c;
  wire        ring_out_c2p;
  wire        scan_en_p2c;
  wire        test_mode_p2c;
  wire [3:0]  scan_in_p2c;
  wire [3:0]  scan_out_c2p;

  // north edge
  sg13g2_IOPadIn u_pad_ts_data [19:0] (
    .pad(ts_data),
    .p2c(ts_data_p2c)
  );

  sg13g2_IOPadIn u_pad_ts_clk (
    .pad(ts_clk),
    .p2c(ts_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_ts_valid (
    .pad(ts_valid),
    .p2c(ts_valid_p2c)
  );

  sg13g2_IOPadIn u_pad_ts_line_start (
    .pad(ts_line_start),
    .p2c(ts_line_start_p2c)
  );

  sg13g2_IOPadIn u_pad_ts_shot_start (
    .pad(ts_shot_start),
    .p2c(ts_shot_start_p2c)
  );

  sg13g2_IOPadOut30mA u_pad_depth_data [7:0] (
    .pad(depth_data),
    .c2p(depth_data_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_depth_clk (
    .pad(depth_clk),
    .c2p(depth_clk_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_depth_valid (
    .pad(depth_valid),
    .c2p(depth_valid_c2p)
  );

  sg13g2_IOPadOut30mA u_pad_depth_frame_start (
    .pad(depth_frame_start),
    .c2p(depth_frame_start_c2p)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss_1 ();

  // west edge
  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss_0 ();

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_p2c)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_p2c)
  );

  // kept although nothing reads them until the flow stitches the chains
  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in [3:0] (
    .pad(scan_in),
    .p2c(scan_in_p2c)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss_1 ();

  // east edge
  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss_0 ();

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(ring_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_ring_in (
    .pad(ring_in),
    .p2c(ring_in_p2c)
  );

  sg13g2_IOPadIn u_pad_ring_strobe (
    .pad(ring_strobe),
    .p2c(ring_strobe_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_ring_out (
    .pad(ring_out),
    .c2p(ring_out_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out [3:0] (
    .pad(scan_out),
    .c2p(scan_out_c2p)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss_1 ();

  // south edge
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss_0 ();

  sg13g2_IOPadIn u_pad_clk_core (
    .pad(clk_core),
    .p2c(clk_core_p2c)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_p2c)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss_1 ();

  binturong_core u_core (
    .ts_data           (ts_data_p2c),
    .ts_clk            (ts_clk_p2c),
    .ts_valid          (ts_valid_p2c),
    .ts_line_start     (ts_line_start_p2c),
    .ts_shot_start     (ts_shot_start_p2c),
    .depth_data        (depth_data_c2p),
    .depth_clk         (depth_clk_c2p),
    .depth_valid       (depth_valid_c2p),
    .depth_frame_start (depth_frame_start_c2p),
    .clk_core          (clk_core_p2c),
    .rst_n             (rst_n_p2c),
    .ring_clk          (ring_clk_p2c),
    .ring_in           (ring_in_p2c),
    .ring_strobe       (ring_strobe_p2c),
    .ring_out          (ring_out_c2p),
    .scan_en           (scan_en_p2c),
    .test_mode         (test_mode_p2c),
    .scan_in           (scan_in_p2c),
    .scan_out          (scan_out_c2p)
  );

endmodule
