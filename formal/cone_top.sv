// ontinyent_sch in functional use, scan_en and scan_mode tied low. With
// SCAN_FREE both are ports, as in test mode.
module cone_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         noc_req_valid,
  input  logic [63:0]  noc_req_data,
  output logic         noc_req_ready,
  output logic [71:0]  lane0_cmd,
  output logic [71:0]  lane1_cmd,
  output logic [71:0]  lane2_cmd,
  output logic [71:0]  lane3_cmd,
  output logic         fwd_clk0,
  output logic         fwd_clk1,
  output logic         fwd_clk2,
  output logic         fwd_clk3,
  output logic [7:0]   dp_col_valid,
  output logic [127:0] dp_col_tag,
  input  logic [7:0]   dp_col_stall,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
`ifdef SCAN_FREE
  input  logic         scan_en,
  input  logic         scan_mode,
`endif
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

`ifndef SCAN_FREE
  logic scan_en;
  logic scan_mode;

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
`endif


  ontinyent_sch u_block (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .noc_req_valid(noc_req_valid),
    .noc_req_data (noc_req_data),
    .noc_req_ready(noc_req_ready),
    .lane0_cmd    (lane0_cmd),
    .lane1_cmd    (lane1_cmd),
    .lane2_cmd    (lane2_cmd),
    .lane3_cmd    (lane3_cmd),
    .fwd_clk0     (fwd_clk0),
    .fwd_clk1     (fwd_clk1),
    .fwd_clk2     (fwd_clk2),
    .fwd_clk3     (fwd_clk3),
    .dp_col_valid (dp_col_valid),
    .dp_col_tag   (dp_col_tag),
    .dp_col_stall (dp_col_stall),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
