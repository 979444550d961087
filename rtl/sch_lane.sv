// Command lane of one channel: output registers at the south pins and the forwarded clock
module sch_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [19:0] even_row_cmd,
  input  logic [15:0] even_col_cmd,
  input  logic [19:0] odd_row_cmd,
  input  logic [15:0] odd_col_cmd,
  input  logic [19:0] pim_row_cmd,
  input  logic [15:0] pim_col_cmd,

  output logic [71:0] lane_cmd,
  output logic        fwd_clk
);

  // Slot merge
  // The window keeps the pseudo-channels silent while the sequencer drives the
  // lane, so the three sources are simply ORed.
  logic [35:0] even_slot;
  logic [35:0] odd_slot;

  assign even_slot = {even_col_cmd | pim_col_cmd, even_row_cmd | pim_row_cmd};
  assign odd_slot = {odd_col_cmd | pim_col_cmd, odd_row_cmd | pim_row_cmd};

  // Output registers
  // Bits 2:0 of every column command are zero by definition, so those six
  // lane bits are tied low instead of registered.
  logic [32:0] even_q;
  logic [32:0] odd_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      even_q <= '0;
      odd_q <= '0;
    end else begin
      even_q <= {even_slot[35:23], even_slot[19:0]};
      odd_q <= {odd_slot[35:23], odd_slot[19:0]};
    end
  end

  assign lane_cmd = {odd_q[32:20], 3'd0, odd_q[19:0], even_q[32:20], 3'd0, even_q[19:0]};

  logic unused_column_low;
  assign unused_column_low = ^{even_slot[22:20], odd_slot[22:20]};

  // Forwarded clock
  sch_clock_gate u_fwd_gate (
    .clk        (clk),
    .enable     (!rst),
    .test_enable(scan_en),
    .gated_clk  (fwd_clk)
  );

  // Source collisions
  no_even_row_collision: assert property (@(posedge clk) disable iff (rst)
    !((|even_row_cmd) && (|pim_row_cmd)));
  no_even_col_collision: assert property (@(posedge clk) disable iff (rst)
    !((|even_col_cmd) && (|pim_col_cmd)));
  no_odd_row_collision: assert property (@(posedge clk) disable iff (rst)
    !((|odd_row_cmd) && (|pim_row_cmd)));
  no_odd_col_collision: assert property (@(posedge clk) disable iff (rst)
    !((|odd_col_cmd) && (|pim_col_cmd)));

endmodule
