// Column reports and stall inputs at the east pins
module sch_report (
  input  logic             clk,
  input  logic             rst,

  input  logic [7:0]       col_report,
  input  logic [7:0][12:0] col_txid,
  input  logic [7:0]       dp_col_stall,

  output logic [7:0]       dp_col_valid,
  output logic [127:0]     dp_col_tag,
  output logic [7:0]       col_stall
);

  // Report registers
  // They load on the same edge as the lane registers, so each report is at
  // the east pins in the cycle its command is at the lane pins.
  logic [7:0]       valid_q;
  logic [7:0][12:0] txid_q;
  logic [7:0]       stall_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      txid_q <= '0;
      stall_q <= '0;
    end else begin
      valid_q <= col_report;
      for (int p = 0; p < 8; p++) begin
        txid_q[p] <= col_report[p] ? col_txid[p] : 13'd0;
      end
      stall_q <= dp_col_stall;
    end
  end

  // The pseudo-channel number is a constant under the valid bit, so it is
  // driven from the valid register rather than from flops of its own.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      dp_col_tag[16*p +: 16] = {txid_q[p], 3'(p) & {3{valid_q[p]}}};
    end
  end

  assign dp_col_valid = valid_q;
  assign col_stall = stall_q;

endmodule
