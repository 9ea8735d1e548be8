module event_toggle (
  input  logic clk,
  input  logic rst_n,
  input  logic pulse,
  input  logic seen,
  output logic toggle
);

  // the toggle flips only once the ring has acknowledged its last flip. An
  // event before that is merged into the flip in flight: the ring sets the
  // bit for that flip at most 3 ring_clk cycles after the event, or set it
  // less than an acknowledge delay before, and no STATUS write can execute
  // in that delay.
  logic seen_sync;

  sync_bit u_sync_seen (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (seen),
    .q    (seen_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else if (pulse && (toggle == seen_sync)) begin
      toggle <= ~toggle;
    end
  end

endmodule
