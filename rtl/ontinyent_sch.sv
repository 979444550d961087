// Four-channel HBM3 command scheduler with all-bank PIM windows
module ontinyent_sch #(
  parameter int QUEUE_DEPTH = 12
) (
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

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  // The core reset reaches cfg_clk through its own synchronizer, which keeps
  // the register port from acknowledging while the core is in reset.
  logic core_rst;
  logic cfg_rst;
  logic core_rst_cfg;

  sch_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst)
  );

  sch_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .scan_mode(scan_mode),
    .rst      (cfg_rst)
  );

  sch_reset_sync u_core_reset_cfg_sync (
    .clk      (cfg_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst_cfg)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // Register port
  logic        csr_request;
  logic        csr_request_write;
  logic [13:0] csr_request_address;
  logic [15:0] csr_request_data;
  logic        csr_acknowledge;
  logic [31:0] csr_acknowledge_data;

  sch_csr_port u_csr_port (
    .clk             (cfg_clk),
    .rst             (cfg_rst),
    .core_rst        (core_rst_cfg),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .request         (csr_request),
    .request_write   (csr_request_write),
    .request_address (csr_request_address),
    .request_data    (csr_request_data),
    .acknowledge     (csr_acknowledge),
    .acknowledge_data(csr_acknowledge_data)
  );

  sch_pkg::timing_t timing;
  logic             pim_enable;
  logic [14:0]      region_lo;
  logic [14:0]      region_hi;
  logic [15:0]      pim_force;
  logic [15:0]      pim_gap;
  logic             window_active;
  logic             all_empty;
  logic             normal_empty;
  logic             region_update_ok;
  logic             malformed;
  logic [3:0][7:0]  desc_fill;
  logic [31:0]      sets_done_count;

  sch_csr u_csr (
    .clk             (core_clk),
    .rst             (core_rst),
    .request         (csr_request),
    .request_write   (csr_request_write),
    .request_address (csr_request_address),
    .request_data    (csr_request_data),
    .acknowledge     (csr_acknowledge),
    .acknowledge_data(csr_acknowledge_data),
    .window_active   (window_active),
    .all_empty       (all_empty),
    .region_update_ok(region_update_ok),
    .malformed       (malformed),
    .desc_fill       (desc_fill),
    .sets_done_count (sets_done_count),
    .timing          (timing),
    .pim_enable      (pim_enable),
    .region_lo       (region_lo),
    .region_hi       (region_hi),
    .pim_force       (pim_force),
    .pim_gap         (pim_gap)
  );

  // Intake
  logic [7:0]        init_done;
  logic [7:0]        entry_freed;
  logic [7:0]        pchan_idle;
  logic [3:0]        desc_freed;
  logic [7:0]        sets_done;
  logic [7:0]        dist_request;
  logic [3:0]        dist_descriptor;
  logic [3:0]        dist_write;
  logic [3:0][3:0]   dist_bank;
  logic [3:0][14:0]  dist_row;
  logic [3:0][5:0]   dist_column;
  logic [3:0][2:0]   dist_length;
  logic [3:0][12:0]  dist_txid;
  logic [3:0][1:0]   dist_qos;
  logic [3:0]        dist_region;
  logic [3:0][7:0]   dist_tag;
  logic [3:0]        dist_op;
  logic [3:0][3:0]   dist_count;
  logic              region_inflight;

  sch_intake #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_intake (
    .clk             (core_clk),
    .rst             (core_rst),
    .noc_req_valid   (noc_req_valid),
    .noc_req_data    (noc_req_data),
    .noc_req_ready   (noc_req_ready),
    .region_lo       (region_lo),
    .region_hi       (region_hi),
    .init_done       (init_done),
    .entry_freed     (entry_freed),
    .pchan_idle      (pchan_idle),
    .desc_freed      (desc_freed),
    .sets_done       (sets_done),
    .dist_request    (dist_request),
    .dist_descriptor (dist_descriptor),
    .dist_write      (dist_write),
    .dist_bank       (dist_bank),
    .dist_row        (dist_row),
    .dist_column     (dist_column),
    .dist_length     (dist_length),
    .dist_txid       (dist_txid),
    .dist_qos        (dist_qos),
    .dist_region     (dist_region),
    .dist_tag        (dist_tag),
    .dist_op         (dist_op),
    .dist_count      (dist_count),
    .region_inflight (region_inflight),
    .normal_empty    (normal_empty),
    .all_empty       (all_empty),
    .region_update_ok(region_update_ok),
    .malformed       (malformed)
  );

  // PIM window
  logic [3:0]      head_valid;
  logic [3:0]      head_op;
  logic [3:0][3:0] head_count;
  logic [7:0]      region_block;
  logic [7:0]      refresh_owed;
  logic [7:0]      win_ready;
  logic            win_hold;
  logic            win_drain;
  logic            act_strobe;
  logic [3:0]      col_strobe;
  logic            pre_strobe;
  logic            pop;
  logic [7:0]      pim_read;
  logic [7:0]      pim_write;

  sch_pim_window u_pim_window (
    .clk            (core_clk),
    .rst            (core_rst),
    .enable         (pim_enable),
    .pim_force      (pim_force),
    .pim_gap        (pim_gap),
    .t_rcd          (timing.t_rcd),
    .t_ras          (timing.t_ras),
    .t_rp           (timing.t_rp),
    .t_ccd_l        (timing.t_ccd_l),
    .t_ccd_s        (timing.t_ccd_s),
    .t_rtp          (timing.t_rtp),
    .t_wr           (timing.t_wr),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_count     (head_count),
    .normal_empty   (normal_empty),
    .region_inflight(region_inflight),
    .region_block   (region_block),
    .refresh_owed   (refresh_owed),
    .win_ready      (win_ready),
    .win_hold       (win_hold),
    .win_drain      (win_drain),
    .act_strobe     (act_strobe),
    .col_strobe     (col_strobe),
    .pre_strobe     (pre_strobe),
    .pop            (pop),
    .pim_read       (pim_read),
    .pim_write      (pim_write),
    .sets_done      (sets_done),
    .sets_done_count(sets_done_count),
    .window_active  (window_active)
  );

  // Channels
  logic [7:0]       col_stall;
  logic [7:0]       col_report;
  logic [7:0][12:0] col_txid;

  sch_channel #(
    .CHANNEL_INDEX(0),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_channel0 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .dist_request   (dist_request[1:0]),
    .dist_descriptor(dist_descriptor[0]),
    .dist_write     (dist_write[0]),
    .dist_bank      (dist_bank[0]),
    .dist_row       (dist_row[0]),
    .dist_column    (dist_column[0]),
    .dist_length    (dist_length[0]),
    .dist_txid      (dist_txid[0]),
    .dist_qos       (dist_qos[0]),
    .dist_region    (dist_region[0]),
    .dist_tag       (dist_tag[0]),
    .dist_op        (dist_op[0]),
    .dist_count     (dist_count[0]),
    .timing         (timing),
    .sets_done      (sets_done),
    .win_hold       (win_hold),
    .win_drain      (win_drain),
    .act_strobe     (act_strobe),
    .col_strobe     (col_strobe[0]),
    .pre_strobe     (pre_strobe),
    .pop            (pop),
    .pim_read       (pim_read[1:0]),
    .pim_write      (pim_write[1:0]),
    .col_stall      (col_stall[1:0]),
    .entry_freed    (entry_freed[1:0]),
    .idle           (pchan_idle[1:0]),
    .init_done      (init_done[1:0]),
    .region_block   (region_block[1:0]),
    .win_ready      (win_ready[1:0]),
    .refresh_owed   (refresh_owed[1:0]),
    .head_valid     (head_valid[0]),
    .head_op        (head_op[0]),
    .head_count     (head_count[0]),
    .fill           (desc_fill[0]),
    .desc_freed     (desc_freed[0]),
    .col_report     (col_report[1:0]),
    .col_txid       (col_txid[1:0]),
    .lane_cmd       (lane0_cmd),
    .fwd_clk        (fwd_clk0)
  );

  sch_channel #(
    .CHANNEL_INDEX(1),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_channel1 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .dist_request   (dist_request[3:2]),
    .dist_descriptor(dist_descriptor[1]),
    .dist_write     (dist_write[1]),
    .dist_bank      (dist_bank[1]),
    .dist_row       (dist_row[1]),
    .dist_column    (dist_column[1]),
    .dist_length    (dist_length[1]),
    .dist_txid      (dist_txid[1]),
    .dist_qos       (dist_qos[1]),
    .dist_region    (dist_region[1]),
    .dist_tag       (dist_tag[1]),
    .dist_op        (dist_op[1]),
    .dist_count     (dist_count[1]),
    .timing         (timing),
    .sets_done      (sets_done),
    .win_hold       (win_hold),
    .win_drain      (win_drain),
    .act_strobe     (act_strobe),
    .col_strobe     (col_strobe[1]),
    .pre_strobe     (pre_strobe),
    .pop            (pop),
    .pim_read       (pim_read[3:2]),
    .pim_write      (pim_write[3:2]),
    .col_stall      (col_stall[3:2]),
    .entry_freed    (entry_freed[3:2]),
    .idle           (pchan_idle[3:2]),
    .init_done      (init_done[3:2]),
    .region_block   (region_block[3:2]),
    .win_ready      (win_ready[3:2]),
    .refresh_owed   (refresh_owed[3:2]),
    .head_valid     (head_valid[1]),
    .head_op        (head_op[1]),
    .head_count     (head_count[1]),
    .fill           (desc_fill[1]),
    .desc_freed     (desc_freed[1]),
    .col_report     (col_report[3:2]),
    .col_txid       (col_txid[3:2]),
    .lane_cmd       (lane1_cmd),
    .fwd_clk        (fwd_clk1)
  );

  sch_channel #(
    .CHANNEL_INDEX(2),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_channel2 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .dist_request   (dist_request[5:4]),
    .dist_descriptor(dist_descriptor[2]),
    .dist_write     (dist_write[2]),
    .dist_bank      (dist_bank[2]),
    .dist_row       (dist_row[2]),
    .dist_column    (dist_column[2]),
    .dist_length    (dist_length[2]),
    .dist_txid      (dist_txid[2]),
    .dist_qos       (dist_qos[2]),
    .dist_region    (dist_region[2]),
    .dist_tag       (dist_tag[2]),
    .dist_op        (dist_op[2]),
    .dist_count     (dist_count[2]),
    .timing         (timing),
    .sets_done      (sets_done),
    .win_hold       (win_hold),
    .win_drain      (win_drain),
    .act_strobe     (act_strobe),
    .col_strobe     (col_strobe[2]),
    .pre_strobe     (pre_strobe),
    .pop            (pop),
    .pim_read       (pim_read[5:4]),
    .pim_write      (pim_write[5:4]),
    .col_stall      (col_stall[5:4]),
    .entry_freed    (entry_freed[5:4]),
    .idle           (pchan_idle[5:4]),
    .init_done      (init_done[5:4]),
    .region_block   (region_block[5:4]),
    .win_ready      (win_ready[5:4]),
    .refresh_owed   (refresh_owed[5:4]),
    .head_valid     (head_valid[2]),
    .head_op        (head_op[2]),
    .head_count     (head_count[2]),
    .fill           (desc_fill[2]),
    .desc_freed     (desc_freed[2]),
    .col_report     (col_report[5:4]),
    .col_txid       (col_txid[5:4]),
    .lane_cmd       (lane2_cmd),
    .fwd_clk        (fwd_clk2)
  );

  sch_channel #(
    .CHANNEL_INDEX(3),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_channel3 (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .dist_request   (dist_request[7:6]),
    .dist_descriptor(dist_descriptor[3]),
    .dist_write     (dist_write[3]),
    .dist_bank      (dist_bank[3]),
    .dist_row       (dist_row[3]),
    .dist_column    (dist_column[3]),
    .dist_length    (dist_length[3]),
    .dist_txid      (dist_txid[3]),
    .dist_qos       (dist_qos[3]),
    .dist_region    (dist_region[3]),
    .dist_tag       (dist_tag[3]),
    .dist_op        (dist_op[3]),
    .dist_count     (dist_count[3]),
    .timing         (timing),
    .sets_done      (sets_done),
    .win_hold       (win_hold),
    .win_drain      (win_drain),
    .act_strobe     (act_strobe),
    .col_strobe     (col_strobe[3]),
    .pre_strobe     (pre_strobe),
    .pop            (pop),
    .pim_read       (pim_read[7:6]),
    .pim_write      (pim_write[7:6]),
    .col_stall      (col_stall[7:6]),
    .entry_freed    (entry_freed[7:6]),
    .idle           (pchan_idle[7:6]),
    .init_done      (init_done[7:6]),
    .region_block   (region_block[7:6]),
    .win_ready      (win_ready[7:6]),
    .refresh_owed   (refresh_owed[7:6]),
    .head_valid     (head_valid[3]),
    .head_op        (head_op[3]),
    .head_count     (head_count[3]),
    .fill           (desc_fill[3]),
    .desc_freed     (desc_freed[3]),
    .col_report     (col_report[7:6]),
    .col_txid       (col_txid[7:6]),
    .lane_cmd       (lane3_cmd),
    .fwd_clk        (fwd_clk3)
  );

  // Column reports
  sch_report u_report (
    .clk         (core_clk),
    .rst         (core_rst),
    .col_report  (col_report),
    .col_txid    (col_txid),
    .dp_col_stall(dp_col_stall),
    .dp_col_valid(dp_col_valid),
    .dp_col_tag  (dp_col_tag),
    .col_stall   (col_stall)
  );

endmodule
