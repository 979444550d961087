// Seed 3, mutant 109 drops the term !region_inflight from the window's
// set_ready. We prove on the release 1.2 RTL that the term never decides:
// region_inflight and a valid head in all four descriptor queues are never
// high in one cycle. A region request that is in flight with the tag of the
// sets done was accepted before the last descriptor of any set that is not
// done yet, and a descriptor takes two cycles longer to reach the head of its
// queue than a request takes to reach its queue and leave the in-flight check.
//
// The harness holds the intake, the four sequencers and the window, wired as
// in ontinyent_sch. The pseudo-channels are left out: every signal that they
// drive is a free input, so is every pin. The descriptor register file reads
// free data, which covers every descriptor and so every window length. The
// first cycle is a core reset.
//
// The invariants below carry the induction. Each channel holds, in its
// distribution register and its queue, one descriptor for every set that is
// accepted and not done and one for every descriptor ahead of the sets, some
// channel is never ahead, and the credits bound every count.
module region_flight (
  input  logic             clk,
  input  logic             rst,
  input  logic             noc_req_valid,
  input  logic [63:0]      noc_req_data,
  input  logic [14:0]      region_lo,
  input  logic [14:0]      region_hi,
  input  logic [7:0]       init_done,
  input  logic [7:0]       entry_freed,
  input  logic [7:0]       pchan_idle,
  input  logic             enable,
  input  logic [15:0]      pim_force,
  input  logic [15:0]      pim_gap,
  input  logic [6:0][7:0]  t_window,
  input  logic [7:0]       region_block,
  input  logic [7:0]       refresh_owed,
  input  logic [7:0]       win_ready,
  input  logic [7:0]       row_idle,
  input  logic [7:0]       col_ready
);

  logic              noc_req_ready;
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
  logic              normal_empty;
  logic              all_empty;
  logic              region_update_ok;
  logic              malformed;
  logic [3:0]        desc_freed;
  logic [7:0]        sets_done;
  logic [31:0]       sets_done_count;

  sch_intake #(.QUEUE_DEPTH(12)) u_intake (
    .clk             (clk),
    .rst             (rst),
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

  logic [3:0]      head_valid;
  logic [3:0]      head_op;
  logic [3:0][3:0] head_count;
  logic            win_hold;
  logic            win_drain;
  logic            act_strobe;
  logic [3:0]      col_strobe;
  logic            pre_strobe;
  logic            pop;
  logic [7:0]      pim_read;
  logic [7:0]      pim_write;
  logic            window_active;
  logic            forced_window;

  sch_pim_window u_pim_window (
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .pim_force      (pim_force),
    .pim_gap        (pim_gap),
    .t_rcd          (t_window[0]),
    .t_ras          (t_window[1]),
    .t_rp           (t_window[2]),
    .t_ccd_l        (t_window[3]),
    .t_ccd_s        (t_window[4]),
    .t_rtp          (t_window[5]),
    .t_wr           (t_window[6]),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_count     (head_count),
    .normal_empty   (normal_empty),
    .region_inflight(region_inflight),
    .region_block   (region_block),
    .refresh_owed   (refresh_owed),
    .win_ready      (win_ready),
    .row_idle       (row_idle),
    .col_ready      (col_ready),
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
    .window_active  (window_active),
    .forced_window  (forced_window)
  );

  for (genvar c = 0; c < 4; c++) begin : g_seq
    logic [7:0]  fill;
    logic [19:0] row_cmd;
    logic [15:0] col_cmd;

    sch_pim_seq u_seq (
      .clk        (clk),
      .rst        (rst),
      .desc_write (dist_descriptor[c]),
      .desc_op    (dist_op[c]),
      .desc_row   (dist_row[c]),
      .desc_column(dist_column[c]),
      .desc_count (dist_count[c]),
      .act_strobe (act_strobe),
      .col_strobe (col_strobe[c]),
      .pre_strobe (pre_strobe),
      .pop        (pop),
      .head_valid (head_valid[c]),
      .head_op    (head_op[c]),
      .head_count (head_count[c]),
      .fill       (fill),
      .desc_freed (desc_freed[c]),
      .row_cmd    (row_cmd),
      .col_cmd    (col_cmd)
    );
  end

  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  // Descriptors held per channel, and sets accepted and not done
  logic [7:0] pending;
  logic [3:0] channel_holds;
  logic       counts_hold;
  logic       window_holds_heads;

  assign pending = u_intake.sets_accepted_q - u_pim_window.sets_q[0];

  for (genvar c = 0; c < 4; c++) begin : g_count
    assign channel_holds[c] = u_intake.ahead_nonzero_q[c] == (u_intake.ahead_q[c] != 8'd0)
                           && {1'b0, g_seq[c].u_seq.fill_q} == {1'b0, g_seq[c].u_seq.stored_q}
                                                               + 9'(g_seq[c].u_seq.read_pending_q)
                                                               + 9'(g_seq[c].u_seq.head_valid_q)
                           && {1'b0, g_seq[c].u_seq.fill_q} + 9'(u_intake.dist_descriptor_q[c])
                              == {1'b0, pending} + {1'b0, u_intake.ahead_q[c]}
                           && {1'b0, u_intake.desc_credit_q[c]} + {1'b0, g_seq[c].u_seq.fill_q}
                              + 9'(u_intake.dist_descriptor_q[c]) == 9'd128
                           && !(g_seq[c].u_seq.read_pending_q && g_seq[c].u_seq.head_valid_q);
  end

  assign counts_hold = !(&u_intake.ahead_nonzero_q) && {1'b0, pending} <= 9'd128 && &channel_holds;

  // From the window's request until its PREA has popped the heads, the four
  // heads stay valid (states 0 IDLE, 6 RECOVER)
  assign window_holds_heads = (!u_pim_window.pre_q || u_pim_window.state_q == 3'd6)
                           && (u_pim_window.state_q == 3'd0
                               || (u_pim_window.state_q == 3'd6 && !u_pim_window.pre_q)
                               || &head_valid);

  always_comb begin
    if (first_q) begin
      assume (rst);
    end else begin
      assert (counts_hold);
      assert (window_holds_heads);
`ifdef ANY_HEAD
      assert (!(region_inflight && |head_valid));
`else
      assert (!(region_inflight && &head_valid));
`endif
    end
  end

endmodule

// The descriptor register file, its read data left undriven and made free
// by the proof script (setundef -undriven -anyseq)
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

endmodule
