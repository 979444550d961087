// Seed 2, mutant 8 of the draw on release 1.2: PC4's refresh drops the
// !row_lag term of its REF request, so a REF can be requested in the cycle in
// which the row grant register holds an ACT or a REF. The mutant changes the
// REF's cycle at the pins, so it is not invisible. This harness shows that the
// term never guards the refresh's own bank: while the refresh waits to issue
// its REF, no registered ACT names its bank and no REF is registered. The
// early REF then finds its bank's open bit and row timer as the later one
// would, because an ACT updates only the bank it names.
//
// sch_picker and sch_refresh are wired as in sch_pchan, every other input
// free. The queue is left out: its entry banks are free, under one assumption
// from it, that an entry's bank does not change in the cycle after its row
// grant (a bank is written only at insertion, into a free entry, and a
// granted entry is valid until its last column). BLOCK_STATE asserts the same
// for the refresh's first cycle, which is false: an ACT granted in the cycle
// that starts the refresh reaches the grant register before the busy bit.
// ACT_IN_WAIT asserts that no ACT at all is registered while the refresh
// waits, which must fail too, since that is the cycle the mutant changes.
module refresh_lag #(
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       turn_age,
  input  logic [DEPTH-1:0] col_candidate,
  input  logic [DEPTH-1:0] row_candidate,
  input  logic [3:0]       entry_bank [DEPTH],
  input  logic [DEPTH-1:0] entry_write,
  input  logic [DEPTH-1:0] older [DEPTH],
  input  logic [15:0]      bank_open,
  input  logic [15:0]      row_ready,
  input  logic [15:0]      pre_ready,
  input  logic [15:0]      hit_any,
  input  logic [15:0]      capped,
  input  logic             pim_open,
  input  logic             act_ready,
  input  logic [3:0]       group_ready,
  input  logic             read_ready,
  input  logic             write_ready,
  input  logic             short_spacing_slow,
  input  logic             init_done,
  input  logic             init_prea,
  input  logic             win_hold,
  input  logic             win_drain,
  input  logic             col_stall,
  input  logic [15:0]      t_refi,
  input  logic             issue_valid,
  input  logic [3:0]       issue_bank,
  input  logic [1:0]       col_grant_group,
  input  logic             col_grant_write
);

  logic [DEPTH-1:0] act_grant;
  logic [DEPTH-1:0] pre_grant;
  logic             prea_grant;
  logic             ref_pre_grant;
  logic             ref_grant;
  logic [3:0]       ref_grant_bank;
  logic [DEPTH-1:0] col_grant;

  logic [15:0] refresh_busy;
  logic        refresh_pre;
  logic        refresh_ref;
  logic [3:0]  refresh_bank;
  logic        refresh_owed;
  logic        refresh_running;

  // Row grant bank, as the queue gives it
  logic [3:0] row_grant_bank;

  always_comb begin
    row_grant_bank = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      row_grant_bank |= (act_grant[entry] || pre_grant[entry]) ? entry_bank[entry] : 4'd0;
    end
  end

  sch_refresh u_refresh (
    .clk         (clk),
    .rst         (rst),
    .t_refi      (t_refi),
    .init_done   (init_done),
    .win_hold    (win_hold),
    .win_drain   (win_drain),
    .bank_open   (bank_open),
    .pre_ready   (pre_ready),
    .row_ready   (row_ready),
    .row_lag     ((|act_grant) || ref_grant),
    .issue_valid (issue_valid),
    .issue_bank  (issue_bank),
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
    .turn_age          (turn_age),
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
    .init_done         (init_done),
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
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .col_grant_group   (col_grant_group),
    .col_grant_write   (col_grant_write),
    .act_grant         (act_grant),
    .pre_grant         (pre_grant),
    .prea_grant        (prea_grant),
    .ref_pre_grant     (ref_pre_grant),
    .ref_grant         (ref_grant),
    .ref_grant_bank    (ref_grant_bank),
    .col_grant         (col_grant)
  );

  // Reset in the first cycle, rst free afterwards
  logic first_q = 1'b1;
  logic [3:0] last_bank_q [DEPTH];

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
    last_bank_q <= entry_bank;
  end

  always_comb begin
    if (first_q) begin
      assume (rst);
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        assume (!act_grant[entry] || entry_bank[entry] == last_bank_q[entry]);
      end
    end
  end

  // Refresh states: IDLE, BLOCK, CLOSE, WAIT
  logic waiting;

`ifdef BLOCK_STATE
  assign waiting = u_refresh.state_q == 2'd1;
`else
  assign waiting = u_refresh.state_q == 2'd3;
`endif

  always_comb begin
    if (!first_q) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        assert (!(waiting && act_grant[entry] && entry_bank[entry] == u_refresh.bank_q));
      end
      assert (!(waiting && ref_grant));
`ifdef ACT_IN_WAIT
      assert (!(waiting && |act_grant));
`endif
`ifndef BLOCK_STATE
      // Steps of the argument
      assert (u_refresh.busy_q == (u_refresh.state_q != 2'd0 ? 16'd1 << u_refresh.bank_q : 16'd0));
`endif
    end
  end

endmodule
