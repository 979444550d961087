module sch_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  // Assertion is synchronized too, so that no register sees the reset pin fall
  // between clock edges and a lane never leaves a half-reset command.
  logic [2:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], ~rst_n_in};
  end

  // In test mode the pin asserts the reset at once. An OR rather than a mux
  // keeps the pin off every path while scan_mode is held at 0, because a
  // synthesized mux can carry a consensus term from the pin.
  assign rst = stage_q[2] | (scan_mode & ~rst_n_in);

endmodule
