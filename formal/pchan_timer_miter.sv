// Miter of the release 1.2 sch_pchan against a copy whose bank table carries
// a mutated after-reset timer of one bank (the copies, sch_pchan_mut and
// sch_bank_table_mut, are made at run time from the patched RTL by
// formal/mutate.py --root). Four survivors of the mutant draws are of this
// kind, numbered here as in the draws on release 1.0:
//
//   seed 2, mutant 24   bank 15's reset write of its row timer goes to bank 7,
//                       so bank 15 keeps its count through the reset
//   seed 2, mutant 107  bank 2's row timer takes its next count in reset
//                       instead of 255 (mutant 108 of the seed 2 draw on
//                       release 1.2)
//   seed 3, mutant 25   bank 6's precharge timer resets to 223 instead of 255
//                       (PRE_TIMER)
//   default draw, mutant 94
//                       bank 14's row timer takes its next count in reset
//                       instead of 255
//
// After a core reset every bank counts as open, and nothing reads a timer of
// an open bank before the after-reset PREA except the drain and the clock
// gate, which see every bank's timers alike. The PREA reloads every row
// timer, and by its cycle both precharge counts have reached zero.
//
// Both copies start in the same state, any state, except the mutated timer
// and its ready bit, which start free in each. They are reset in the first
// cycle and then take the same inputs, all free, rst and scan_en included,
// under assumptions from the block. No request is inserted while init_done is
// low (as for mutant 94, see formal/pchan_miter.sv). For the precharge timer,
// no window strobe comes while init_done is low: the window strobes only
// after it has seen win_ready from all eight pseudo-channels, win_ready needs
// init_done, and init_done falls only at a core reset, which resets the
// window as well. ANY_INSERT and ANY_PIM drop
// these assumptions, and OUTPUTS_ONLY leaves the outputs as the only
// assertion.
//
// Every register pair is asserted equal except the mutated timer and ready
// bit. While those differ, the original copy is in the after-reset wait: no
// init_done, no entry, no refresh and no picker grant but PREA, and for a row
// timer either the PREA registered or every bank open with its row timer at
// 255 minus the PREA counter and its ready bit low. For the precharge timer
// the row timers are so as well, no PREA is registered before the last cycle
// of the wait, and every precharge count of the original is 255 minus the
// PREA counter and the copy's 223 minus it, down to zero, each ready bit
// following its count a cycle later.
// The outputs are asserted equal in every cycle. formal/share_state.py then
// shares the registers for the proof, which is 1-inductive.
module pchan_timer_miter #(
  parameter int DEPTH     = 12,
  parameter int PC_INDEX  = 0,
  parameter int BANK      = 2,
  parameter bit PRE_TIMER = 1'b0,
  parameter int PRE_START = 223
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             ins_valid,
  input  logic             ins_write,
  input  logic [3:0]       ins_bank,
  input  logic [14:0]      ins_row,
  input  logic [5:0]       ins_column,
  input  logic [2:0]       ins_length,
  input  logic [12:0]      ins_txid,
  input  logic [1:0]       ins_qos,
  input  logic             ins_region,
  input  logic [7:0]       ins_tag,
  input  sch_pkg::timing_t timing,
  input  logic [7:0]       sets_done,
  input  logic             win_hold,
  input  logic             win_drain,
  input  logic             win_write,
  input  logic             pim_act,
  input  logic             pim_pre,
  input  logic             pim_read,
  input  logic             pim_write,
  input  logic             col_stall
);

  logic        entry_freed [2];
  logic        idle [2];
  logic        init_done [2];
  logic        region_block [2];
  logic        win_ready [2];
  logic        row_idle [2];
  logic        col_ready [2];
  logic        refresh_owed [2];
  logic [19:0] row_cmd [2];
  logic [15:0] col_cmd [2];
  logic        col_report [2];
  logic [12:0] col_txid [2];

`define PCHAN_PORTS(k) \
    .clk         (clk), \
    .rst         (rst), \
    .scan_en     (scan_en), \
    .ins_valid   (ins_valid), \
    .ins_write   (ins_write), \
    .ins_bank    (ins_bank), \
    .ins_row     (ins_row), \
    .ins_column  (ins_column), \
    .ins_length  (ins_length), \
    .ins_txid    (ins_txid), \
    .ins_qos     (ins_qos), \
    .ins_region  (ins_region), \
    .ins_tag     (ins_tag), \
    .entry_freed (entry_freed[k]), \
    .idle        (idle[k]), \
    .init_done   (init_done[k]), \
    .timing      (timing), \
    .sets_done   (sets_done), \
    .region_block(region_block[k]), \
    .win_hold    (win_hold), \
    .win_drain   (win_drain), \
    .win_ready   (win_ready[k]), \
    .row_idle    (row_idle[k]), \
    .win_write   (win_write), \
    .col_ready   (col_ready[k]), \
    .refresh_owed(refresh_owed[k]), \
    .pim_act     (pim_act), \
    .pim_pre     (pim_pre), \
    .pim_read    (pim_read), \
    .pim_write   (pim_write), \
    .col_stall   (col_stall), \
    .row_cmd     (row_cmd[k]), \
    .col_cmd     (col_cmd[k]), \
    .col_report  (col_report[k]), \
    .col_txid    (col_txid[k])

  sch_pchan #(.PC_INDEX(PC_INDEX), .QUEUE_DEPTH(DEPTH)) gold (`PCHAN_PORTS(0));
  sch_pchan_mut #(.PC_INDEX(PC_INDEX), .QUEUE_DEPTH(DEPTH)) gate (`PCHAN_PORTS(1));

  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

`define SAME(name) (gold.name == gate.name)

  logic [15:0] row_count_same;
  logic [15:0] row_ready_same;
  logic [15:0] pre_count_same;
  logic [15:0] pre_ready_same;
  logic [15:0] mutated;
  logic        pairs_same;
  logic        payload_same;
  logic        queue_same;
  logic        banks_same;
  logic        rest_same;
  logic        others_same;

  assign mutated = 16'd1 << BANK;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      row_count_same[bank] = `SAME(u_banks.row_count_q[bank]);
      row_ready_same[bank] = `SAME(u_banks.row_ready_q[bank]);
      pre_count_same[bank] = `SAME(u_banks.pre_count_q[bank]);
      pre_ready_same[bank] = `SAME(u_banks.pre_ready_q[bank]);
    end
    // Payload words, bits 21:0, which are all that the queue reads
    payload_same = `SAME(u_queue.u_payload.u_macro.rdata_out[21:0]);
    for (int word = 0; word < 32; word++) begin
      payload_same &= `SAME(u_queue.u_payload.u_macro.memory[word][21:0]);
    end
    pairs_same = 1'b1;
    for (int low = 0; low < DEPTH; low++) begin
      for (int high = low + 1; high < DEPTH; high++) begin
        pairs_same &= `SAME(u_queue.pair_conflict_q[low][high]) && `SAME(u_queue.older_q[low][high]);
      end
    end
    queue_same = `SAME(u_queue.valid_q) && `SAME(u_queue.write_q) && `SAME(u_queue.bank_q)
              && `SAME(u_queue.row_q) && `SAME(u_queue.left_q) && `SAME(u_queue.region_q)
              && `SAME(u_queue.tag_q) && `SAME(u_queue.order_ready_q) && `SAME(u_queue.row_hit_q)
              && `SAME(u_queue.col_candidate_q) && `SAME(u_queue.row_candidate_q)
              && `SAME(u_queue.miss_waiting_q) && `SAME(u_queue.hit_any_q)
              && `SAME(u_queue.hit_count_q) && `SAME(u_queue.capped_q)
              && `SAME(u_queue.region_block_q) && pairs_same
              && payload_same;
    banks_same = `SAME(u_banks.open_q) && `SAME(u_banks.open_row_q) && `SAME(u_banks.pim_open_q);
    rest_same = `SAME(u_timing.rrd_count_q) && `SAME(u_timing.rrd_ready_q)
             && `SAME(u_timing.faw_count_q) && `SAME(u_timing.faw_slot_q) && `SAME(u_timing.faw_ready_q)
             && `SAME(u_timing.group_count_q) && `SAME(u_timing.group_ready_q)
             && `SAME(u_timing.wtr_count_q) && `SAME(u_timing.rtw_count_q)
             && `SAME(u_timing.read_ready_q) && `SAME(u_timing.write_ready_q)
             && `SAME(u_picker.act_grant_q) && `SAME(u_picker.pre_grant_q) && `SAME(u_picker.prea_grant_q)
             && `SAME(u_picker.ref_pre_grant_q) && `SAME(u_picker.ref_grant_q)
             && `SAME(u_picker.ref_grant_bank_q) && `SAME(u_picker.col_grant_q)
             && `SAME(u_picker.read_wait_q) && `SAME(u_picker.write_wait_q)
             && `SAME(u_picker.write_lock_q) && `SAME(u_picker.read_lock_q)
             && `SAME(u_refresh.state_q) && `SAME(u_refresh.interval_q) && `SAME(u_refresh.owed_q)
             && `SAME(u_refresh.owed_any_q) && `SAME(u_refresh.bank_q) && `SAME(u_refresh.busy_q)
             && `SAME(init_count_q) && `SAME(init_pending_q) && `SAME(init_done_q)
             && `SAME(issue_valid_q) && `SAME(issue_write_q) && `SAME(issue_bank_q)
             && `SAME(issue_left_q) && `SAME(idle_q) && `SAME(win_ready_q)
             && `SAME(row_idle_q) && `SAME(col_ready_q);
    if (PRE_TIMER) begin
      others_same = &row_count_same && &row_ready_same
                 && &(pre_count_same | mutated) && &(pre_ready_same | mutated);
    end else begin
      others_same = &(row_count_same | mutated) && &(row_ready_same | mutated)
                 && &pre_count_same && &pre_ready_same;
    end
  end
`undef SAME

  // The after-reset wait, on the original copy
  logic [7:0] count;
  logic       differ;
  logic       quiet;
  logic       row_timers_at_start;
  logic       pre_timers_at_start;
  logic       waiting;

  assign count = gold.init_count_q;

  always_comb begin
    if (PRE_TIMER) begin
      differ = !pre_count_same[BANK] || !pre_ready_same[BANK];
    end else begin
      differ = !row_count_same[BANK] || !row_ready_same[BANK];
    end
  end

  always_comb begin
    row_timers_at_start = gold.init_pending_q && count <= 8'd254 && gold.u_banks.open_q == '1;
    pre_timers_at_start = gold.init_pending_q && count <= 8'd254 && gold.u_banks.open_q == '1;
    for (int bank = 0; bank < 16; bank++) begin
      row_timers_at_start &= gold.u_banks.row_count_q[bank] == 8'd255 - count
                          && !gold.u_banks.row_ready_q[bank];
      pre_timers_at_start &= gold.u_banks.pre_count_q[bank] == 8'd255 - count
                          && gold.u_banks.pre_ready_q[bank] == (count >= 8'd253);
    end
    // Before every precharge timer is ready, neither the drain nor the
    // after-reset counter can have granted PREA
    pre_timers_at_start &= !gold.u_picker.prea_grant_q || count == 8'd254;
    pre_timers_at_start &= gate.u_banks.pre_count_q[BANK] == (count <= 8'(PRE_START) ? 8'(PRE_START) - count : 8'd0)
                        && gate.u_banks.pre_ready_q[BANK] == (count >= 8'(PRE_START - 2));
  end

  assign quiet = !gold.init_done_q && gold.u_refresh.state_q == '0 && gold.u_queue.valid_q == '0
              && gold.u_queue.col_candidate_q == '0 && gold.u_queue.row_candidate_q == '0
              && gold.u_picker.act_grant_q == '0 && gold.u_picker.pre_grant_q == '0
              && gold.u_picker.col_grant_q == '0 && !gold.u_picker.ref_pre_grant_q
              && !gold.u_picker.ref_grant_q && !gold.issue_valid_q;

  assign waiting = quiet && (PRE_TIMER ? pre_timers_at_start && row_timers_at_start
                                       : gold.u_picker.prea_grant_q || row_timers_at_start);

  // formalff -declockgate gives the gated flops the enable that the gate's
  // latch holds while clk is low, before the rising edge that every step of
  // the proof stands for. clk is read nowhere else.
  always_comb begin
    assume (!clk);
`ifndef ANY_INSERT
    assume (!ins_valid || init_done[0]);
`endif
`ifndef ANY_PIM
    if (PRE_TIMER) begin
      assume (!(pim_act || pim_pre || pim_read || pim_write) || init_done[0]);
    end
`endif
    if (first_q) begin
      assume (rst);
      assume (queue_same && banks_same && rest_same && others_same);
    end
  end

  always_comb begin
    assert (entry_freed[0] == entry_freed[1] && idle[0] == idle[1] && init_done[0] == init_done[1]
         && region_block[0] == region_block[1] && win_ready[0] == win_ready[1]
         && row_idle[0] == row_idle[1] && col_ready[0] == col_ready[1]
         && refresh_owed[0] == refresh_owed[1] && row_cmd[0] == row_cmd[1] && col_cmd[0] == col_cmd[1]
         && col_report[0] == col_report[1] && col_txid[0] == col_txid[1]);
`ifndef OUTPUTS_ONLY
    if (!first_q) begin
      assert (queue_same && banks_same && rest_same && others_same);
      assert (!differ || waiting);
    end
`endif
  end

endmodule
