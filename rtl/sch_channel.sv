// One channel: two pseudo-channels, the PIM sequencer and the command lane
module sch_channel #(
  parameter int CHANNEL_INDEX = 0,
  parameter int QUEUE_DEPTH   = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [1:0]       dist_request,
  input  logic             dist_descriptor,
  input  logic             dist_write,
  input  logic [3:0]       dist_bank,
  input  logic [14:0]      dist_row,
  input  logic [5:0]       dist_column,
  input  logic [2:0]       dist_length,
  input  logic [12:0]      dist_txid,
  input  logic [1:0]       dist_qos,
  input  logic             dist_region,
  input  logic [7:0]       dist_tag,
  input  logic             dist_op,
  input  logic [3:0]       dist_count,

  input  sch_pkg::timing_t timing,
  input  logic [7:0]       sets_done,
  input  logic             win_hold,
  input  logic             win_drain,
  input  logic             act_strobe,
  input  logic             col_strobe,
  input  logic             pre_strobe,
  input  logic             pop,
  input  logic [1:0]       pim_read,
  input  logic [1:0]       pim_write,
  input  logic [1:0]       col_stall,

  output logic [1:0]       entry_freed,
  output logic [1:0]       idle,
  output logic [1:0]       init_done,
  output logic [1:0]       region_block,
  output logic [1:0]       win_ready,
  output logic [1:0]       refresh_owed,
  output logic             head_valid,
  output logic             head_op,
  output logic [3:0]       head_count,
  output logic [7:0]       fill,
  output logic             desc_freed,
  output logic [1:0]       col_report,
  output logic [1:0][12:0] col_txid,

  output logic [71:0]      lane_cmd,
  output logic             fwd_clk
);

  logic [1:0][19:0] row_cmd;
  logic [1:0][15:0] col_cmd;
  logic [19:0]      pim_row_cmd;
  logic [15:0]      pim_col_cmd;

  // Pseudo-channels 2n and 2n+1
  for (genvar i = 0; i < 2; i++) begin : g_pchan
    sch_pchan #(
      .PC_INDEX   (2 * CHANNEL_INDEX + i),
      .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_pchan (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .ins_valid   (dist_request[i]),
      .ins_write   (dist_write),
      .ins_bank    (dist_bank),
      .ins_row     (dist_row),
      .ins_column  (dist_column),
      .ins_length  (dist_length),
      .ins_txid    (dist_txid),
      .ins_qos     (dist_qos),
      .ins_region  (dist_region),
      .ins_tag     (dist_tag),
      .entry_freed (entry_freed[i]),
      .idle        (idle[i]),
      .init_done   (init_done[i]),
      .timing      (timing),
      .sets_done   (sets_done),
      .region_block(region_block[i]),
      .win_hold    (win_hold),
      .win_drain   (win_drain),
      .win_ready   (win_ready[i]),
      .refresh_owed(refresh_owed[i]),
      .pim_act     (act_strobe),
      .pim_pre     (pre_strobe),
      .pim_read    (pim_read[i]),
      .pim_write   (pim_write[i]),
      .col_stall   (col_stall[i]),
      .row_cmd     (row_cmd[i]),
      .col_cmd     (col_cmd[i]),
      .col_report  (col_report[i]),
      .col_txid    (col_txid[i])
    );
  end

  // PIM sequencer
  sch_pim_seq u_pim_seq (
    .clk        (clk),
    .rst        (rst),
    .desc_write (dist_descriptor),
    .desc_op    (dist_op),
    .desc_row   (dist_row),
    .desc_column(dist_column),
    .desc_count (dist_count),
    .act_strobe (act_strobe),
    .col_strobe (col_strobe),
    .pre_strobe (pre_strobe),
    .pop        (pop),
    .head_valid (head_valid),
    .head_op    (head_op),
    .head_count (head_count),
    .fill       (fill),
    .desc_freed (desc_freed),
    .row_cmd    (pim_row_cmd),
    .col_cmd    (pim_col_cmd)
  );

  // Lane
  sch_lane u_lane (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .even_row_cmd(row_cmd[0]),
    .even_col_cmd(col_cmd[0]),
    .odd_row_cmd (row_cmd[1]),
    .odd_col_cmd (col_cmd[1]),
    .pim_row_cmd (pim_row_cmd),
    .pim_col_cmd (pim_col_cmd),
    .lane_cmd    (lane_cmd),
    .fwd_clk     (fwd_clk)
  );

endmodule
