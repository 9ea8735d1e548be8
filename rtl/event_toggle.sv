module event_toggle (
  input  logic clk,
  input  logic rst_n,
  input  logic pulse,
  input  logic seen,
  output logic toggle
);

  // the toggle flips again only once the ring has seen its last flip, so an
  // event in between is held and sent after it rather than undoing that flip
  logic seen_sync;
  logic held;

  sync_bit u_sync_seen (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (seen),
    .q    (seen_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
      held   <= 1'b0;
    end else if (toggle == seen_sync) begin
      if (pulse || held) begin
        toggle <= ~toggle;
        held   <= 1'b0;
      end
    end else if (pulse) begin
      held <= 1'b1;
    end
  end

endmodule
