module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bist_go,
  input  logic        bist_inject,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [10:0] bist_fail,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_expect,
  output logic        bist_lb_men,
  input  logic [4:0]  lb_mismatch,
  input  logic [5:0]  vote_mismatch
);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } phase_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       gated_clk;
  phase_t     phase;
  logic [2:0] wait_count;
  logic       inject;

  logic [2:0] element;
  logic [8:0] address;
  logic       second;
  logic       descending;
  logic       step_write;
  logic       step_expect;
  logic       address_done;
  logic       element_done;

  logic       read_issued;
  logic       read_expect;
  logic       read_lb;
  logic       compare_lb;
  logic       register_vote;
  logic       register_lb;
  logic       check_vote;
  logic       check_lb;

  // clock gate
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (bist_go | bist_busy),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // march c- element decode
  // elements 3 and 4 run downwards. elements 0 and 5 make one access per
  // address, the others a read followed by a write
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign step_write   = (element == 3'd0) || (second && (element != LAST_ELEMENT));
  assign step_expect  = (element == LAST_ELEMENT) ? inject : ~element[0];
  assign address_done = (element == 3'd0) || (element == LAST_ELEMENT) || second;
  assign element_done = descending ? (address == 9'd0) : (address == 9'd511);

  // sequence
  // at least two cycles without access on each side of every bist_en edge
  // keep the macros idle on the edges around the A_BIST_EN change
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      wait_count <= '0;
      inject     <= 1'b0;
      element    <= '0;
      address    <= '0;
      second     <= 1'b0;
      bist_busy  <= 1'b0;
      bist_done  <= 1'b0;
      bist_en    <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          // bist_inject is a ring level written before the start request and
          // held through the run, which is why it is taken without a synchronizer
          if (bist_go) begin
            phase      <= ENTER;
            wait_count <= '0;
            inject     <= bist_inject;
            bist_busy  <= 1'b1;
          end
        end
        ENTER: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd1) begin
            bist_en <= 1'b1;
          end
          if (wait_count == 3'd2) begin
            phase   <= MARCH;
            element <= '0;
            address <= '0;
            second  <= 1'b0;
          end
        end
        MARCH: begin
          if (!address_done) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_done) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == LAST_ELEMENT) begin
              phase      <= LEAVE;
              wait_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
            end
          end
        end
        LEAVE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            bist_en <= 1'b0;
          end
          if (wait_count == 3'd5) begin
            phase     <= IDLE;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // broadcast access
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men    <= 1'b0;
      bist_lb_men <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
      read_expect <= 1'b0;
    end else if (phase == MARCH) begin
      bist_men    <= 1'b1;
      bist_lb_men <= (address[8:6] == 3'd0);
      bist_wen    <= step_write;
      bist_ren    <= ~step_write;
      bist_addr   <= address;
      bist_data   <= element[0];
      read_expect <= step_expect;
    end else begin
      bist_men    <= 1'b0;
      bist_lb_men <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
    end
  end

  assign read_issued = bist_men & bist_ren;
  assign read_lb     = bist_lb_men & bist_ren;

  // compare pipeline
  // bist_compare marks the cycle after the read edge. the wrappers compare
  // their registered read data one cycle later and register the mismatch, so
  // the mismatch bits of a read issued in cycle k are sampled at the end of k+3
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_compare  <= 1'b0;
      bist_expect   <= 1'b0;
      compare_lb    <= 1'b0;
      register_vote <= 1'b0;
      register_lb   <= 1'b0;
      check_vote    <= 1'b0;
      check_lb      <= 1'b0;
    end else begin
      bist_compare  <= read_issued;
      bist_expect   <= read_expect;
      compare_lb    <= read_lb;
      register_vote <= bist_compare;
      register_lb   <= compare_lb;
      check_vote    <= register_vote;
      check_lb      <= register_lb;
    end
  end

  // fail bits, cleared at the start of a run
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if ((phase == IDLE) && bist_go) begin
      bist_fail <= '0;
    end else begin
      bist_fail[4:0]  <= bist_fail[4:0] | (lb_mismatch & {5{check_lb}});
      bist_fail[10:5] <= bist_fail[10:5] | (vote_mismatch & {6{check_vote}});
    end
  end

endmodule
