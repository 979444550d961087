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

  assign rst = scan_mode ? ~rst_n_in : stage_q[2];

endmodule
