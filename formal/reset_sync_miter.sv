// Miter of sch_reset_sync against its copy with seed 3's mutant 11, the
// test-mode term's inverted pin stuck at 0. Both copies start in the same
// state and take the same pin, and their resets are asserted equal in every
// cycle. scan_mode is held low, as in functional use. With ANY_SCAN_MODE it
// is free, and the mutant shows at the first low pin in test mode.
module reset_sync_miter (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode
);

  logic rst [2];

  sch_reset_sync gold (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .scan_mode(scan_mode),
    .rst      (rst[0])
  );

  sch_reset_sync_mut gate (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .scan_mode(scan_mode),
    .rst      (rst[1])
  );

  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
`ifndef ANY_SCAN_MODE
    assume (!scan_mode);
`endif
    if (first_q) begin
      assume (gold.stage_q == gate.stage_q);
    end
  end

  always_comb begin
    assert (rst[0] == rst[1]);
    assert (gold.stage_q == gate.stage_q);
  end

endmodule
