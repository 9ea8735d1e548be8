module binturong_core (
  input  logic [19:0] ts_data,
  input  logic        ts_clk,
  input  logic        ts_valid,
  input  logic        ts_line_start,
  input  logic        ts_shot_start,
  output logic [7:0]  depth_data,
  output logic        depth_clk,
  output logic        depth_valid,
  output logic        depth_frame_start,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_in,
  input  logic        ring_strobe,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // resets
  // the ring holds act only in functional mode, so that in test mode the
  // reset pad alone controls every domain
  logic sensor_hold;
  logic core_hold;
  logic core_reset_in;
  logic sensor_reset_in;
  logic ring_rst_n;
  logic core_rst_n;
  logic sensor_rst_n;
  logic fifo_rst_n;

  assign core_reset_in = rst_n && !(core_hold && !test_mode);
  assign sensor_reset_in = rst_n && !((core_hold || sensor_hold) && !test_mode);

  reset_sync u_reset_ring (
    .clk      (ring_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n)
  );

  reset_sync u_reset_core (
    .clk      (clk_core),
    .rst_n_in (core_reset_in),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_reset_sensor (
    .clk      (ts_clk),
    .rst_n_in (sensor_reset_in),
    .test_mode(test_mode),
    .rst_n_out(sensor_rst_n)
  );

  reset_sync u_reset_fifo_read (
    .clk      (clk_core),
    .rst_n_in (sensor_reset_in),
    .test_mode(test_mode),
    .rst_n_out(fifo_rst_n)
  );

  // sensor side
  logic        refuse;
  logic        discarding;
  logic        fifo_full;
  logic        fifo_write;
  logic [41:0] fifo_write_data;
  logic        overrun_toggle;
  logic        overrun_seen;
  logic [15:0] dropped_gray;

  ts_capture u_ts_capture (
    .ts_clk        (ts_clk),
    .rst_n         (sensor_rst_n),
    .test_enable   (scan_en),
    .ts_data       (ts_data),
    .ts_valid      (ts_valid),
    .ts_line_start (ts_line_start),
    .ts_shot_start (ts_shot_start),
    .refuse        (refuse),
    .discarding    (discarding),
    .fifo_full     (fifo_full),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_write_data),
    .overrun_toggle(overrun_toggle),
    .overrun_seen  (overrun_seen),
    .dropped_gray  (dropped_gray)
  );

  logic        fifo_empty;
  logic        fifo_read;
  logic [41:0] fifo_read_data;

  pixel_fifo u_pixel_fifo (
    .wr_clk     (ts_clk),
    .wr_rst_n   (sensor_rst_n),
    .test_enable(scan_en),
    .wr_en      (fifo_write),
    .wr_data    (fifo_write_data),
    .full       (fifo_full),
    .rd_clk     (clk_core),
    .rd_rst_n   (fifo_rst_n),
    .rd_en      (fifo_read),
    .rd_data    (fifo_read_data),
    .empty      (fifo_empty)
  );

  // register ring
  logic [9:0]  ring_window;
  logic [6:0]  ring_threshold;
  logic [7:0]  ring_shots;
  logic        cfg_busy;
  logic        bist_toggle;
  logic        bist_inject;
  logic        bist_active;
  logic        bist_done;
  logic [10:0] bist_fail;
  logic        short_shot_toggle;
  logic        short_shot_seen;
  logic        line_error_toggle;
  logic        line_error_seen;
  logic        snapshot_toggle;
  logic        snapshot_ack_toggle;
  logic [31:0] slots_hold;
  logic [31:0] pixels_hold;

  reg_ring u_reg_ring (
    .ring_clk           (ring_clk),
    .rst_n              (ring_rst_n),
    .test_enable        (scan_en),
    .ring_in            (ring_in),
    .ring_strobe        (ring_strobe),
    .ring_out           (ring_out),
    .sensor_hold        (sensor_hold),
    .core_hold          (core_hold),
    .ring_window        (ring_window),
    .ring_threshold     (ring_threshold),
    .ring_shots         (ring_shots),
    .cfg_busy           (cfg_busy),
    .bist_toggle        (bist_toggle),
    .bist_inject        (bist_inject),
    .bist_busy          (bist_active),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .short_shot_toggle  (short_shot_toggle),
    .short_shot_seen    (short_shot_seen),
    .line_error_toggle  (line_error_toggle),
    .line_error_seen    (line_error_seen),
    .overrun_toggle     (overrun_toggle),
    .overrun_seen       (overrun_seen),
    .dropped_gray       (dropped_gray),
    .snapshot_toggle    (snapshot_toggle),
    .snapshot_ack_toggle(snapshot_ack_toggle),
    .slots_hold         (slots_hold),
    .pixels_hold        (pixels_hold)
  );

  // frame control
  logic        pix_valid;
  logic [39:0] pix_data;
  logic        pix_start;
  logic [5:0]  pix_col;
  logic        early_end;
  logic        window_clear;
  logic        cfg_load;
  logic        cfg_apply;
  logic [9:0]  cfg_window;
  logic [6:0]  cfg_threshold;
  logic        path_busy;
  logic        lb_clear;
  logic [5:0]  lb_clear_addr;
  logic        vote_clear;
  logic [8:0]  vote_clear_addr;
  logic        lanes_busy;
  logic        readout_start;
  logic        readout_busy;
  logic        bist_go;
  logic        bist_busy;

  frame_control u_frame_control (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .fifo_rst_n         (fifo_rst_n),
    .test_enable        (scan_en),
    .fifo_empty         (fifo_empty),
    .fifo_data          (fifo_read_data),
    .fifo_read          (fifo_read),
    .refuse             (refuse),
    .discarding         (discarding),
    .cfg_busy           (cfg_busy),
    .ring_window        (ring_window),
    .ring_threshold     (ring_threshold),
    .ring_shots         (ring_shots),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .pix_start          (pix_start),
    .pix_col            (pix_col),
    .early_end          (early_end),
    .window_clear       (window_clear),
    .cfg_load           (cfg_load),
    .cfg_apply          (cfg_apply),
    .cfg_window         (cfg_window),
    .cfg_threshold      (cfg_threshold),
    .path_busy          (path_busy),
    .lb_clear           (lb_clear),
    .lb_clear_addr      (lb_clear_addr),
    .vote_clear         (vote_clear),
    .vote_clear_addr    (vote_clear_addr),
    .lanes_busy         (lanes_busy),
    .readout_start      (readout_start),
    .readout_busy       (readout_busy),
    .bist_toggle        (bist_toggle),
    .bist_go            (bist_go),
    .bist_busy          (bist_busy),
    .bist_active        (bist_active),
    .short_shot_toggle  (short_shot_toggle),
    .short_shot_seen    (short_shot_seen),
    .line_error_toggle  (line_error_toggle),
    .line_error_seen    (line_error_seen),
    .snapshot_toggle    (snapshot_toggle),
    .snapshot_ack_toggle(snapshot_ack_toggle),
    .slots_hold         (slots_hold),
    .pixels_hold        (pixels_hold)
  );

  // memory bist
  logic       bist_en;
  logic       bist_men;
  logic       bist_lb_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic [4:0] lb_mismatch;
  logic [5:0] vote_mismatch;

  mbist u_mbist (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .bist_go      (bist_go),
    .bist_inject  (bist_inject),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_lb_men  (bist_lb_men),
    .lb_mismatch  (lb_mismatch),
    .vote_mismatch(vote_mismatch)
  );

  // pixel path
  logic         col_valid;
  logic [199:0] col_data;
  logic         col_centre_start;

  line_buffer u_line_buffer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_start       (pix_start),
    .pix_col         (pix_col),
    .lb_clear        (lb_clear),
    .lb_clear_addr   (lb_clear_addr),
    .col_valid       (col_valid),
    .col_data        (col_data),
    .col_centre_start(col_centre_start),
    .bist_en         (bist_en),
    .bist_men        (bist_lb_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr[5:0]),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_mismatch   (lb_mismatch)
  );

  logic         centre_valid;
  logic [39:0]  centre_hits;
  logic [959:0] neighbour_hits;
  logic [5:0]   centre_row;
  logic [5:0]   centre_col;
  logic         centre_vote_ok;
  logic [9:0]   active_window;
  logic [6:0]   active_threshold;

  window u_window (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .col_valid       (col_valid),
    .col_data        (col_data),
    .col_centre_start(col_centre_start),
    .early_end       (early_end),
    .window_clear    (window_clear),
    .cfg_load        (cfg_load),
    .cfg_apply       (cfg_apply),
    .cfg_window      (cfg_window),
    .cfg_threshold   (cfg_threshold),
    .centre_valid    (centre_valid),
    .centre_hits     (centre_hits),
    .neighbour_hits  (neighbour_hits),
    .centre_row      (centre_row),
    .centre_col      (centre_col),
    .centre_vote_ok  (centre_vote_ok),
    .active_window   (active_window),
    .active_threshold(active_threshold)
  );

  logic        match_valid;
  logic        match_phase;
  logic [95:0] match_a;
  logic [95:0] match_b;
  logic [1:0]  match_hits_valid;
  logic [15:0] match_bins;
  logic [5:0]  match_row;
  logic [5:0]  match_col;
  logic        match_vote_ok;
  logic [6:0]  match_threshold;
  logic        array_busy;

  coincidence_array u_coincidence_array (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .centre_valid    (centre_valid),
    .centre_hits     (centre_hits),
    .neighbour_hits  (neighbour_hits),
    .centre_row      (centre_row),
    .centre_col      (centre_col),
    .centre_vote_ok  (centre_vote_ok),
    .active_window   (active_window),
    .active_threshold(active_threshold),
    .match_valid     (match_valid),
    .match_phase     (match_phase),
    .match_a         (match_a),
    .match_b         (match_b),
    .match_hits_valid(match_hits_valid),
    .match_bins      (match_bins),
    .match_row       (match_row),
    .match_col       (match_col),
    .match_vote_ok   (match_vote_ok),
    .match_threshold (match_threshold),
    .busy            (array_busy)
  );

  logic       vote_valid;
  logic [2:0] vote_bank;
  logic [8:0] vote_addr;
  logic [7:0] vote_bin;
  logic       scorer_busy;

  cluster_scorer u_cluster_scorer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .match_valid     (match_valid),
    .match_phase     (match_phase),
    .match_a         (match_a),
    .match_b         (match_b),
    .match_hits_valid(match_hits_valid),
    .match_bins      (match_bins),
    .match_row       (match_row),
    .match_col       (match_col),
    .match_vote_ok   (match_vote_ok),
    .match_threshold (match_threshold),
    .vote_valid      (vote_valid),
    .vote_bank       (vote_bank),
    .vote_addr       (vote_addr),
    .vote_bin        (vote_bin),
    .busy            (scorer_busy)
  );

  assign path_busy = array_busy || scorer_busy;

  // vote memory and readout
  logic       read_valid;
  logic [2:0] read_bank;
  logic [8:0] read_addr;
  logic       result_valid;
  logic [7:0] result_bin;
  logic [7:0] result_count;

  depth_vote u_depth_vote (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .vote_valid     (vote_valid),
    .vote_bank      (vote_bank),
    .vote_addr      (vote_addr),
    .vote_bin       (vote_bin),
    .vote_clear     (vote_clear),
    .vote_clear_addr(vote_clear_addr),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .result_valid   (result_valid),
    .result_bin     (result_bin),
    .result_count   (result_count),
    .lanes_busy     (lanes_busy),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_mismatch  (vote_mismatch)
  );

  logic       out_load;
  logic       out_valid;
  logic [7:0] out_data;
  logic       out_frame_start;

  readout u_readout (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .readout_start  (readout_start),
    .readout_busy   (readout_busy),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .result_valid   (result_valid),
    .result_bin     (result_bin),
    .result_count   (result_count),
    .out_load       (out_load),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_frame_start(out_frame_start)
  );

  depth_out u_depth_out (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .out_load         (out_load),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_frame_start  (out_frame_start),
    .depth_clk        (depth_clk),
    .depth_valid      (depth_valid),
    .depth_data       (depth_data),
    .depth_frame_start(depth_frame_start)
  );

endmodule
