// Mutant 27: the window's drain in the picker tests !refresh_running. This
// harness holds the two units that decide both sides, sch_pim_window and one
// pseudo-channel's sch_refresh, wired as in ontinyent_sch and sch_pchan, with
// every other input free. It proves that the drain is never requested
// (win_drain) while that refresh is running, so the picker's term is never
// the one that decides and the mutant cannot change the picker's grants.
// The refresh unit is pseudo-channel 6's (u_channel3.g_pchan[0], where the
// mutant sits), on bit 6 of refresh_owed. All eight are alike, and the other
// seven bits are free: a free bit that is high only holds a window back.
// On release 1.2 (RELEASE_1_2) the window also reads row_idle and col_ready
// of the eight, which are free here as well.
module refresh_drain (
  input  logic            clk,
  input  logic            rst,
  // window inputs
  input  logic            enable,
  input  logic [15:0]     pim_force,
  input  logic [15:0]     pim_gap,
  input  logic [7:0]      t_rcd,
  input  logic [7:0]      t_ras,
  input  logic [7:0]      t_rp,
  input  logic [7:0]      t_ccd_l,
  input  logic [7:0]      t_ccd_s,
  input  logic [7:0]      t_rtp,
  input  logic [7:0]      t_wr,
  input  logic [3:0]      head_valid,
  input  logic [3:0]      head_op,
  input  logic [3:0][3:0] head_count,
  input  logic            normal_empty,
  input  logic            region_inflight,
  input  logic [7:0]      region_block,
  input  logic [6:0]      other_owed,
  input  logic [7:0]      win_ready,
`ifdef RELEASE_1_2
  input  logic [7:0]      row_idle,
  input  logic [7:0]      col_ready,
`endif
  // refresh inputs
  input  logic [15:0]     t_refi,
  input  logic            init_done,
  input  logic [15:0]     bank_open,
  input  logic [15:0]     pre_ready,
  input  logic [15:0]     row_ready,
  input  logic            row_lag,
  input  logic            issue_valid,
  input  logic [3:0]      issue_bank
);

  logic win_hold;
  logic win_drain;
  logic owed;
  logic running;

  logic        act_strobe;
  logic [3:0]  col_strobe;
  logic        pre_strobe;
  logic        pop;
  logic [7:0]  pim_read;
  logic [7:0]  pim_write;
  logic [7:0]  sets_done;
  logic [31:0] sets_done_count;
  logic        window_active;
  logic [15:0] busy_bank;
  logic        pre_request;
  logic        ref_request;
  logic [3:0]  request_bank;

  sch_pim_window u_window (
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .pim_force      (pim_force),
    .pim_gap        (pim_gap),
    .t_rcd          (t_rcd),
    .t_ras          (t_ras),
    .t_rp           (t_rp),
    .t_ccd_l        (t_ccd_l),
    .t_ccd_s        (t_ccd_s),
    .t_rtp          (t_rtp),
    .t_wr           (t_wr),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_count     (head_count),
    .normal_empty   (normal_empty),
    .region_inflight(region_inflight),
    .region_block   (region_block),
    .refresh_owed   ({other_owed[6], owed, other_owed[5:0]}),
    .win_ready      (win_ready),
`ifdef RELEASE_1_2
    .row_idle       (row_idle),
    .col_ready      (col_ready),
`endif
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
    .row_lag     (row_lag),
    .issue_valid (issue_valid),
    .issue_bank  (issue_bank),
    .busy_bank   (busy_bank),
    .pre_request (pre_request),
    .ref_request (ref_request),
    .request_bank(request_bank),
    .owed        (owed),
    .running     (running)
  );

  // The units start in any state and are reset in the first cycle. rst stays
  // free afterwards, so resets in later cycles are covered too.
  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (rst);
    end
  end

  always_comb begin
    if (!first_q) begin
`ifdef BROKEN
      // Deliberately false: refreshes fall due while a window drains.
      assert (!(win_drain && owed));
`else
      // The invariant
      assert (!(win_drain && running));
      // Steps of the argument, proved with it
      assert (u_refresh.owed_q <= 4'd8);
      assert (u_refresh.owed_any_q == (u_refresh.owed_q != 4'd0));
      assert (!running || u_refresh.owed_q != 4'd0);
      assert (u_window.state_q <= 3'd6);
      assert (win_hold == (u_window.state_q != 3'd0));
      assert (!win_drain || win_hold);
      assert (!win_hold || !running);
`endif
    end
  end

endmodule
