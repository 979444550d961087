// One pseudo-channel: queue, bank table, timing checker, picker and refresh.
// A row grant leaves on row_cmd straight from the grant register. A column
// grant reads the payload SRAM at the next edge and leaves on col_cmd in the
// cycle after, built from the read data and a registered copy of the grant.
// The queue and bank table sit behind a clock gate that opens for entries,
// running timers, an insertion, any command of the last cycle and reset.
module sch_pchan #(
  parameter int PC_INDEX    = 0,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     ins_valid,
  input  logic                     ins_write,
  input  logic [3:0]               ins_bank,
  input  logic [14:0]              ins_row,
  input  logic [5:0]               ins_column,
  input  logic [2:0]               ins_length,
  input  logic [12:0]              ins_txid,
  input  logic [1:0]               ins_qos,
  input  logic                     ins_region,
  input  logic [7:0]               ins_tag,
  output logic                     entry_freed,
  output logic                     idle,
  output logic                     init_done,
  input  sch_pkg::timing_t         timing,
  input  logic [7:0]               sets_done,
  output logic                     region_block,
  input  logic                     win_hold,
  input  logic                     win_drain,
  output logic                     win_ready,
  output logic                     refresh_owed,
  input  logic                     pim_act,
  input  logic                     pim_pre,
  input  logic                     pim_read,
  input  logic                     pim_write,
  input  logic                     col_stall,
  output logic [19:0]              row_cmd,
  output logic [15:0]              col_cmd,
  output logic                     col_report,
  output logic [12:0]              col_txid
);

  import sch_pkg::*;

  localparam int DEPTH = QUEUE_DEPTH;

  // Queue outputs
  logic [DEPTH-1:0] col_candidate;
  logic [DEPTH-1:0] row_candidate;
  logic [3:0]       entry_bank [DEPTH];
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] older [DEPTH];
  logic [15:0]      hit_any;
  logic [15:0]      capped;
  logic             any_valid;
  logic             none_next;
  logic [3:0]       row_grant_bank;
  logic [14:0]      row_grant_row;
  logic [3:0]       col_grant_bank;
  logic             col_grant_write;
  logic [2:0]       col_grant_left;
  logic             col_grant_last;
  logic [12:0]      payload_txid;
  logic [5:0]       payload_column;
  logic [2:0]       payload_length;

  // Bank table outputs
  logic [15:0] bank_open;
  logic [15:0] row_ready;
  logic [15:0] pre_ready;
  logic        pim_open;
  logic        timers_running;
  logic        ins_hit;

  // Timing checker outputs
  logic       act_ready;
  logic [3:0] group_ready;
  logic       read_ready;
  logic       write_ready;
  logic       short_spacing_slow;

  // Picker grants
  logic [DEPTH-1:0] act_grant;
  logic [DEPTH-1:0] pre_grant;
  logic             prea_grant;
  logic             ref_pre_grant;
  logic             ref_grant;
  logic [3:0]       ref_grant_bank;
  logic [DEPTH-1:0] col_grant;

  // Refresh outputs
  logic [15:0] refresh_busy;
  logic        refresh_pre;
  logic        refresh_ref;
  logic [3:0]  refresh_bank;
  logic        refresh_running;

  // Events of the registered grants
  logic       act_valid;
  logic       pre_valid;
  logic [3:0] pre_bank;
  logic       row_granted;
  logic       col_granted;

  // Column grant copy for the cycle after the SRAM read
  logic       issue_valid_q;
  logic       issue_write_q;
  logic [3:0] issue_bank_q;
  logic [2:0] issue_left_q;

  assign act_valid = |act_grant;
  assign pre_valid = (|pre_grant) || ref_pre_grant;
  assign pre_bank = ref_pre_grant ? ref_grant_bank : row_grant_bank;
  assign row_granted = act_valid || pre_valid || prea_grant || ref_grant;
  assign col_granted = |col_grant;

  // After-reset precharge
  // Every bank is taken to be open after reset. The PREA is registered 255
  // cycles after the reset ends and is at the pins one cycle later.
  logic [7:0] init_count_q;
  logic       init_pending_q;
  logic       init_prea;
  logic       init_done_q;

  assign init_prea = init_pending_q && init_count_q == 8'd254;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count_q <= 8'd0;
      init_pending_q <= 1'b1;
      init_done_q <= 1'b0;
    end else begin
      if (init_pending_q) begin
        init_count_q <= init_count_q + 8'd1;
      end
      if (init_prea) begin
        init_pending_q <= 1'b0;
      end
      if (!init_pending_q && !row_granted && &(~bank_open & row_ready)) begin
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  // Clock gate of the queue and bank table
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = rst
                    || ins_valid
                    || any_valid
                    || timers_running
                    || row_granted
                    || col_granted
                    || issue_valid_q
                    || pim_act
                    || pim_pre
                    || pim_read
                    || pim_write;

  sch_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  sch_queue #(
    .DEPTH(DEPTH)
  ) u_queue (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst            (rst),
    .hit_cap        (timing.hit_cap),
    .ins_valid      (ins_valid),
    .ins_write      (ins_write),
    .ins_bank       (ins_bank),
    .ins_row        (ins_row),
    .ins_column     (ins_column),
    .ins_length     (ins_length),
    .ins_txid       (ins_txid),
    .ins_qos        (ins_qos),
    .ins_region     (ins_region),
    .ins_tag        (ins_tag),
    .ins_hit        (ins_hit),
    .sets_done      (sets_done),
    .act_valid      (act_valid),
    .act_bank       (row_grant_bank),
    .act_row        (row_grant_row),
    .close_valid    (pre_valid),
    .close_bank     (pre_bank),
    .close_all      (prea_grant || pim_pre || pim_act),
    .row_grant      (act_grant | pre_grant),
    .col_grant      (col_grant),
    .col_candidate  (col_candidate),
    .row_candidate  (row_candidate),
    .entry_bank     (entry_bank),
    .entry_write    (entry_write),
    .older          (older),
    .hit_any        (hit_any),
    .capped         (capped),
    .region_block   (region_block),
    .any_valid      (any_valid),
    .none_next      (none_next),
    .row_grant_bank (row_grant_bank),
    .row_grant_row  (row_grant_row),
    .col_grant_bank (col_grant_bank),
    .col_grant_write(col_grant_write),
    .col_grant_left (col_grant_left),
    .col_grant_last (col_grant_last),
    .payload_txid   (payload_txid),
    .payload_column (payload_column),
    .payload_length (payload_length)
  );

  sch_bank_table u_banks (
    .clk           (gated_clk),
    .rst           (rst),
    .timing        (timing),
    .act_valid     (act_valid),
    .act_bank      (row_grant_bank),
    .act_row       (row_grant_row),
    .pre_valid     (pre_valid),
    .pre_bank      (pre_bank),
    .prea_valid    (prea_grant),
    .ref_valid     (ref_grant),
    .ref_bank      (ref_grant_bank),
    .col_valid     (issue_valid_q),
    .col_bank      (issue_bank_q),
    .col_write     (issue_write_q),
    .pim_act       (pim_act),
    .pim_pre       (pim_pre),
    .pim_read      (pim_read),
    .pim_write     (pim_write),
    .lookup_bank   (ins_bank),
    .lookup_row    (ins_row),
    .lookup_hit    (ins_hit),
    .bank_open     (bank_open),
    .row_ready     (row_ready),
    .pre_ready     (pre_ready),
    .pim_open      (pim_open),
    .timers_running(timers_running)
  );

  sch_timing_check u_timing (
    .clk               (clk),
    .rst               (rst),
    .timing            (timing),
    .act_event         (act_valid || pim_act),
    .col_valid         (col_granted),
    .col_group         (col_grant_bank[3:2]),
    .col_write         (col_grant_write),
    .pim_read          (pim_read),
    .pim_write         (pim_write),
    .act_ready         (act_ready),
    .group_ready       (group_ready),
    .read_ready        (read_ready),
    .write_ready       (write_ready),
    .short_spacing_slow(short_spacing_slow)
  );

  sch_refresh u_refresh (
    .clk         (clk),
    .rst         (rst),
    .t_refi      (timing.t_refi),
    .init_done   (init_done_q),
    .win_hold    (win_hold),
    .win_drain   (win_drain),
    .bank_open   (bank_open),
    .pre_ready   (pre_ready),
    .row_ready   (row_ready),
    .row_lag     (act_valid || ref_grant),
    .issue_valid (issue_valid_q),
    .issue_bank  (issue_bank_q),
    .busy_bank   (refresh_busy),
    .pre_request (refresh_pre),
    .ref_request (refresh_ref),
    .request_bank(refresh_bank),
    .owed        (refresh_owed),
    .running     (refresh_running)
  );

  sch_picker #(
    .DEPTH(DEPTH)
  ) u_picker (
    .clk               (clk),
    .rst               (rst),
    .turn_age          (timing.turn_age),
    .col_candidate     (col_candidate),
    .row_candidate     (row_candidate),
    .entry_bank        (entry_bank),
    .entry_write       (entry_write),
    .older             (older),
    .bank_open         (bank_open),
    .row_ready         (row_ready),
    .pre_ready         (pre_ready),
    .hit_any           (hit_any),
    .capped            (capped),
    .pim_open          (pim_open),
    .act_ready         (act_ready),
    .group_ready       (group_ready),
    .read_ready        (read_ready),
    .write_ready       (write_ready),
    .short_spacing_slow(short_spacing_slow),
    .init_done         (init_done_q),
    .init_prea         (init_prea),
    .win_hold          (win_hold),
    .win_drain         (win_drain),
    .col_stall         (col_stall),
    .refresh_busy      (refresh_busy),
    .refresh_running   (refresh_running),
    .refresh_pre       (refresh_pre),
    .refresh_ref       (refresh_ref),
    .refresh_bank      (refresh_bank),
    .row_grant_bank    (row_grant_bank),
    .issue_valid       (issue_valid_q),
    .issue_bank        (issue_bank_q),
    .col_grant_group   (col_grant_bank[3:2]),
    .col_grant_write   (col_grant_write),
    .act_grant         (act_grant),
    .pre_grant         (pre_grant),
    .prea_grant        (prea_grant),
    .ref_pre_grant     (ref_pre_grant),
    .ref_grant         (ref_grant),
    .ref_grant_bank    (ref_grant_bank),
    .col_grant         (col_grant)
  );

  // Row command
  always_comb begin
    row_cmd = 20'd0;
    if (act_valid) begin
      row_cmd = {1'b1, row_grant_bank, row_grant_row};
    end else if (pre_valid) begin
      row_cmd = {1'b0, ROW_PRE, pre_bank, 12'd0};
    end else if (prea_grant) begin
      row_cmd = {1'b0, ROW_PREA, 16'd0};
    end else if (ref_grant) begin
      row_cmd = {1'b0, ROW_REF, ref_grant_bank, 12'd0};
    end
  end

  // Column command, one cycle after the SRAM read
  logic [2:0] issue_offset;
  logic [5:0] issue_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= col_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (col_granted) begin
      issue_write_q <= col_grant_write;
      issue_bank_q <= col_grant_bank;
      issue_left_q <= col_grant_left;
    end
  end

  assign issue_offset = payload_length - issue_left_q;
  assign issue_column = payload_column + 6'(issue_offset);

  always_comb begin
    col_cmd = 16'd0;
    col_txid = 13'd0;
    if (issue_valid_q) begin
      col_cmd = {issue_write_q ? COL_WR : COL_RD, issue_bank_q, issue_column, 3'd0};
      col_txid = payload_txid;
    end
  end

  assign col_report = issue_valid_q;
  assign entry_freed = col_grant_last;

  // Status to the intake and the window
  logic idle_q;
  logic win_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b1;
      win_ready_q <= 1'b0;
    end else begin
      idle_q <= none_next;
      win_ready_q <= init_done_q
                  && !refresh_running
                  && !pim_open
                  && &(~bank_open & row_ready)
                  && act_ready
                  && !row_granted
                  && !col_granted
                  && !issue_valid_q;
    end
  end

  assign idle = idle_q;
  assign win_ready = win_ready_q;

endmodule
