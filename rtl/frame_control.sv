module frame_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        test_enable,

  input  logic        fifo_empty,
  input  logic [41:0] fifo_data,
  output logic        fifo_read,

  output logic        refuse,
  input  logic        discarding,

  input  logic        cfg_busy,
  input  logic [9:0]  ring_window,
  input  logic [6:0]  ring_threshold,
  input  logic [7:0]  ring_shots,

  output logic        pix_valid,
  output logic [39:0] pix_data,
  output logic        pix_start,
  output logic [5:0]  pix_col,
  output logic        early_end,
  output logic        window_clear,
  output logic        cfg_load,
  output logic        cfg_apply,
  output logic [9:0]  cfg_window,
  output logic [6:0]  cfg_threshold,
  input  logic        path_busy,
  output logic        lb_clear,
  output logic [5:0]  lb_clear_addr,

  output logic        vote_clear,
  output logic [8:0]  vote_clear_addr,
  input  logic        lanes_busy,
  output logic        readout_start,
  input  logic        readout_busy,

  input  logic        bist_toggle,
  output logic        bist_go,
  input  logic        bist_busy,
  output logic        bist_active,

  output logic        short_shot_toggle,
  input  logic        short_shot_seen,
  output logic        line_error_toggle,
  input  logic        line_error_seen,
  input  logic        snapshot_toggle,
  output logic        snapshot_ack_toggle,
  output logic [31:0] slots_hold,
  output logic [31:0] pixels_hold
);

  typedef enum logic [2:0] {
    CLEAR,
    RESUME,
    RUN,
    FLUSH,
    DRAIN,
    READOUT,
    BIST_DRAIN,
    BIST_RUN
  } state_t;

  localparam int FLUSH_PIXELS = 130;
  localparam int EMPTY_SLOTS = 128;

  // drain waits, in cycles from entering the state
  // path_busy starts behind the window, so each wait also covers the line
  // buffer and window latency of the last pixel. window_clear waits for the
  // last column still in the line buffer, so no stale column lands in the
  // cleared window.
  localparam int DRAIN_WAIT = 24;
  localparam int WINDOW_CLEAR_WAIT = 12;
  localparam int BIST_DRAIN_WAIT = 28;

  // synchronizers from the ring and the sensor side
  logic bist_sync;
  logic snapshot_sync;
  logic cfg_busy_sync;
  logic discarding_sync;

  sync_bit u_sync_bist (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_toggle),
    .q    (bist_sync)
  );

  sync_bit u_sync_snapshot (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (snapshot_toggle),
    .q    (snapshot_sync)
  );

  sync_bit u_sync_cfg_busy (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_busy),
    .q    (cfg_busy_sync)
  );

  sync_bit u_sync_discarding (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (discarding),
    .q    (discarding_sync)
  );

  // settle after reset
  // the synchronizers restart from zero, so for four cycles the last-seen
  // toggle copies follow them without raising a request
  logic [2:0] settle_count;
  logic       settled;

  assign settled = settle_count[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // fifo read side out of reset
  logic fifo_ready;

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      fifo_ready <= 1'b0;
    end else begin
      fifo_ready <= 1'b1;
    end
  end

  // ring toggles
  logic bist_seen;
  logic snapshot_seen;
  logic bist_request;
  logic snapshot_request;

  assign bist_request = settled && (bist_sync != bist_seen);
  assign snapshot_request = settled && (snapshot_sync != snapshot_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_seen     <= 1'b0;
      snapshot_seen <= 1'b0;
    end else begin
      bist_seen     <= bist_sync;
      snapshot_seen <= snapshot_sync;
    end
  end

  // slot phase
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // state register and its counters
  state_t     state;
  state_t     next_state;
  logic [9:0] clear_count;
  logic [4:0] wait_count;
  logic [7:0] flush_count;
  logic [2:0] discard_count;
  logic       quiet;
  logic       pipe_idle;
  logic       bist_pending;
  logic       cfg_applied;
  logic       resume_done;

  // shot and frame state
  logic        shot_active;
  logic        frame_started;
  logic [7:0]  ended_count;
  logic [7:0]  shots_minus_one;
  logic        latch_shots;
  logic [5:0]  next_row;
  logic [5:0]  next_col;
  logic [6:0]  empty_count;
  logic        entry_valid;
  logic        timeout;
  logic [41:0] entry;
  logic [7:0]  cfg_shots;

  // slot start decisions
  logic slot_start;
  logic run_slot;
  logic take_bist;
  logic pop_run;

  assign slot_start = ~phase;
  assign run_slot = (state == RUN) && slot_start;
  assign take_bist = run_slot && bist_pending;
  assign fifo_read = fifo_ready && !fifo_empty && ((run_slot && !bist_pending) || (state == RESUME));
  assign pop_run = fifo_read && (state == RUN);

  // entry decode in the second cycle of the slot
  logic       decode;
  logic       entry_start;
  logic       shot_pixel;
  logic       last_pixel;
  logic       early;
  logic       shot_end;
  logic       frame_end;
  logic       start_new;
  logic       emit_pixel;
  logic [5:0] emit_col_now;
  logic       line_error;
  logic       flush_slot;

  assign decode = (state == RUN) && phase;
  assign entry_start = entry_valid && entry[41];
  assign shot_pixel = entry_valid && !entry[41] && shot_active;
  assign last_pixel = shot_pixel && (next_row == 6'd47) && (next_col == 6'd63);
  assign early = (entry_start && shot_active) || timeout;
  assign shot_end = early || last_pixel;
  assign frame_end = shot_end && (ended_count >= shots_minus_one);
  assign start_new = entry_start && !frame_end;
  assign emit_pixel = start_new || shot_pixel;
  assign emit_col_now = start_new ? 6'd0 : next_col;
  assign line_error = decode && emit_pixel && (entry[40] != (emit_col_now == 6'd0));
  assign flush_slot = (state == FLUSH) && phase;

  assign pipe_idle = quiet && !path_busy && !lanes_busy;
  assign resume_done = (discard_count == 3'd4) && fifo_empty && cfg_applied;

  always_comb begin
    next_state = state;
    case (state)
      CLEAR: begin
        if (clear_count[9]) begin
          next_state = RESUME;
        end
      end
      RESUME: begin
        if (resume_done && bist_pending) begin
          next_state = BIST_DRAIN;
        end else if (resume_done) begin
          next_state = RUN;
        end
      end
      RUN: begin
        if (take_bist) begin
          next_state = BIST_DRAIN;
        end else if (decode && frame_end) begin
          next_state = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_slot && (flush_count == 8'(FLUSH_PIXELS - 1))) begin
          next_state = DRAIN;
        end
      end
      DRAIN: begin
        if ((wait_count >= 5'(DRAIN_WAIT)) && pipe_idle) begin
          next_state = READOUT;
        end
      end
      READOUT: begin
        if ((wait_count >= 5'd4) && !readout_busy) begin
          next_state = RESUME;
        end
      end
      BIST_DRAIN: begin
        if ((wait_count >= 5'(BIST_DRAIN_WAIT)) && pipe_idle) begin
          next_state = BIST_RUN;
        end
      end
      BIST_RUN: begin
        if ((wait_count >= 5'd4) && !bist_busy) begin
          next_state = RESUME;
        end
      end
      default: begin
        next_state = CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= CLEAR;
      clear_count   <= '0;
      wait_count    <= '0;
      flush_count   <= '0;
      discard_count <= '0;
      quiet         <= 1'b0;
      bist_pending  <= 1'b0;
    end else begin
      state <= next_state;

      if (state == CLEAR) begin
        clear_count <= clear_count + 10'd1;
      end

      if (next_state != state) begin
        wait_count <= '0;
      end else if (wait_count != 5'd31) begin
        wait_count <= wait_count + 5'd1;
      end

      if (state != FLUSH) begin
        flush_count <= '0;
      end else if (flush_slot) begin
        flush_count <= flush_count + 8'd1;
      end

      if (state != RESUME || !discarding_sync) begin
        discard_count <= '0;
      end else if (discard_count != 3'd4) begin
        discard_count <= discard_count + 3'd1;
      end

      quiet <= !path_busy && !lanes_busy;

      bist_pending <= (bist_pending && !((next_state == BIST_DRAIN) && (state != BIST_DRAIN))) || bist_request;
    end
  end

  // control outputs
  // the window is also cleared at the end of every frame's drain. The flush
  // leaves a partial line-buffer row whose other columns are five rows old,
  // and without the clear they would reach the centre in the next frame and
  // vote.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refuse          <= 1'b1;
      bist_active     <= 1'b0;
      bist_go         <= 1'b0;
      window_clear    <= 1'b0;
      readout_start   <= 1'b0;
      vote_clear      <= 1'b0;
      vote_clear_addr <= '0;
      lb_clear        <= 1'b0;
      lb_clear_addr   <= '0;
    end else begin
      refuse          <= next_state != RUN;
      bist_active     <= (next_state == BIST_DRAIN) || (next_state == BIST_RUN);
      bist_go         <= (state == BIST_DRAIN) && (next_state == BIST_RUN);
      window_clear    <= ((state == BIST_DRAIN) && (wait_count == 5'(WINDOW_CLEAR_WAIT))) || ((state == DRAIN) && (next_state == READOUT));
      readout_start   <= (state == DRAIN) && (next_state == READOUT);
      vote_clear      <= (state == CLEAR) && !clear_count[9];
      vote_clear_addr <= clear_count[8:0];
      lb_clear        <= (state == CLEAR) && (clear_count[9:6] == 4'd0);
      lb_clear_addr   <= clear_count[5:0];
    end
  end

  // popped entry
  // every clock gate is also open while the reset is asserted, so that gated
  // flops are reset even when a simulation starts with the reset already low
  logic entry_clk;

  clock_gate u_gate_entry (
    .clk        (clk),
    .enable     (pop_run || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= fifo_data;
    end
  end

  // empty slot timeout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      timeout     <= 1'b0;
      empty_count <= '0;
    end else begin
      entry_valid <= pop_run;
      timeout     <= 1'b0;
      if (state != RUN || pop_run) begin
        empty_count <= '0;
      end else if (run_slot && !bist_pending && shot_active) begin
        if (empty_count == 7'(EMPTY_SLOTS - 1)) begin
          empty_count <= '0;
          timeout     <= 1'b1;
        end else begin
          empty_count <= empty_count + 7'd1;
        end
      end
    end
  end

  // shot and frame bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_active       <= 1'b0;
      frame_started     <= 1'b0;
      ended_count       <= '0;
      latch_shots       <= 1'b0;
      shots_minus_one   <= '0;
      next_row          <= '0;
      next_col          <= '0;
      early_end         <= 1'b0;
      cfg_load          <= 1'b0;
    end else begin
      early_end   <= decode && early;
      cfg_load    <= decode && start_new;
      latch_shots <= decode && start_new && !frame_started;

      if (latch_shots) begin
        shots_minus_one <= (cfg_shots == 8'd0) ? 8'd0 : cfg_shots - 8'd1;
      end

      if (state != RUN) begin
        shot_active   <= 1'b0;
        frame_started <= 1'b0;
        ended_count   <= '0;
      end else if (decode) begin
        if (start_new) begin
          shot_active   <= 1'b1;
          frame_started <= 1'b1;
        end else if (shot_end) begin
          shot_active <= 1'b0;
        end
        if (shot_end && !frame_end) begin
          ended_count <= ended_count + 8'd1;
        end
      end

      // input position, continued by the flush pixels
      if (decode && start_new) begin
        next_row <= 6'd0;
        next_col <= 6'd1;
      end else if ((decode && shot_pixel) || flush_slot) begin
        next_col <= next_col + 6'd1;
        if (next_col == 6'd63) begin
          next_row <= (next_row == 6'd47) ? 6'd0 : next_row + 6'd1;
        end
      end
    end
  end

  // status events to the ring
  event_toggle u_short_shot_event (
    .clk   (clk),
    .rst_n (rst_n),
    .pulse (decode && early),
    .seen  (short_shot_seen),
    .toggle(short_shot_toggle)
  );

  event_toggle u_line_error_event (
    .clk   (clk),
    .rst_n (rst_n),
    .pulse (line_error),
    .seen  (line_error_seen),
    .toggle(line_error_toggle)
  );

  // pixel to the line buffer, issued one cycle after its decode
  // early_end leaves with the decode, so the window sees the end of a shot
  // one cycle ahead of the first pixel of the shot that ended it
  logic       emit_valid;
  logic       emit_flush;
  logic       emit_start;
  logic [5:0] emit_col;
  logic       pix_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_flush <= 1'b0;
      emit_start <= 1'b0;
      emit_col   <= '0;
      pix_valid  <= 1'b0;
      pix_start  <= 1'b0;
      pix_col    <= '0;
    end else if (phase) begin
      emit_valid <= (decode && emit_pixel) || flush_slot;
      emit_flush <= flush_slot;
      emit_start <= decode && start_new;
      emit_col   <= flush_slot ? next_col : emit_col_now;
      pix_valid  <= 1'b0;
    end else begin
      pix_valid <= emit_valid && !take_bist;
      pix_start <= emit_valid && emit_start;
      pix_col   <= emit_col;
    end
  end

  clock_gate u_gate_pix (
    .clk        (clk),
    .enable     ((slot_start && emit_valid && !take_bist) || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (pix_clk)
  );

  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data <= '0;
    end else begin
      pix_data <= emit_flush ? '1 : entry[39:0];
    end
  end

  // settings copy
  // captured only while the synchronized busy level is low, so the ring
  // registers are stable whenever they are sampled
  logic       copy_at_reset;
  logic       copy_enable;
  logic       copy_clk;

  assign copy_at_reset = settled && !cfg_applied;
  assign copy_enable = ((decode && start_new) || copy_at_reset) && !cfg_busy_sync;

  clock_gate u_gate_copy (
    .clk        (clk),
    .enable     (copy_enable || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_window    <= 10'd8;
      cfg_threshold <= 7'd4;
      cfg_shots     <= 8'd8;
    end else begin
      cfg_window    <= ring_window;
      cfg_threshold <= ring_threshold;
      cfg_shots     <= ring_shots;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_applied <= 1'b0;
      cfg_apply   <= 1'b0;
    end else begin
      cfg_apply <= copy_at_reset && !cfg_busy_sync;
      if (copy_at_reset && !cfg_busy_sync) begin
        cfg_applied <= 1'b1;
      end
    end
  end

  // performance counters
  logic        count_slot;
  logic [31:0] slots;
  logic [31:0] pixels;
  logic        counter_clk;
  logic        hold_clk;
  logic        snapshot_taken;

  assign count_slot = run_slot && !fifo_empty;

  clock_gate u_gate_counters (
    .clk        (clk),
    .enable     (count_slot || snapshot_request || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      slots  <= '0;
      pixels <= '0;
    end else if (snapshot_request) begin
      slots  <= {31'd0, count_slot};
      pixels <= {31'd0, pop_run};
    end else begin
      slots  <= slots + 32'd1;
      pixels <= pixels + {31'd0, pop_run};
    end
  end

  clock_gate u_gate_hold (
    .clk        (clk),
    .enable     (snapshot_request || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_hold  <= '0;
      pixels_hold <= '0;
    end else begin
      slots_hold  <= slots;
      pixels_hold <= pixels;
    end
  end

  // the ack follows the held values by one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_taken      <= 1'b0;
      snapshot_ack_toggle <= 1'b0;
    end else begin
      snapshot_taken <= snapshot_request;
      if (snapshot_taken) begin
        snapshot_ack_toggle <= ~snapshot_ack_toggle;
      end
    end
  end

endmodule
