// Miter of sch_pchan against a copy whose clock gate enable carries one
// mutation (the copy, sch_pchan_mut, is made at run time from rtl/ by
// formal/mutate.py). Two mutants of the draws of seeds 2 and 3 sit in this
// enable, and both leave the queue and the bank table clocked whenever
// anything in them can change:
//
//   seed 2, mutant 7    the enable loses its column grant term. A granted
//                       entry is still valid in the grant's cycle, so
//                       any_valid holds the gate open anyway.
//   seed 3, mutant 105  the enable is held high (HELD_OPEN). While the
//                       original's gate is closed no entry is valid, every
//                       bank timer has run out and no command is under way,
//                       so the extra edges change nothing that is read.
//
// Both copies start in the same state, any state, and are reset in the first
// cycle. Every input is then free, rst and scan_en included. The clock gate
// is turned into a clock enable (formalff -declockgate), and the macro's
// undefined read of a word written in the same cycle reads the same in both
// copies (setundef -zero). Outputs are asserted equal in every cycle, with
// the invariants below on the original copy. For the proof,
// formal/share_state.py lets the mutated copy read the original's registers
// and asserts its own equal to them from the second cycle on, so the proof is
// 1-inductive.
//
// With HELD_OPEN the mutated copy keeps two kinds of register of its own:
// the order bit of an entry, which follows sets_done while the entry is free
// and is rewritten at insertion, and the precharge timer, which only decides
// while its ready bit is high and its count is 2 or below. Those are asserted
// equal only where they are read. ANY_START drops the first cycle's reset,
// and the held-open gate then shows at the outputs from states that the reset
// never reaches.
//
// RELEASE_1_2 takes the release 1.2 pseudo-channel, with its row_idle and
// col_ready outputs and their registers, and win_write as one more free input.
`ifdef RELEASE_1_2
`define PCHAN_1_2_PORTS(k) .row_idle(row_idle[k]), .win_write(win_write), .col_ready(col_ready[k]),
`define PCHAN_1_2_SAME && `SAME(row_idle_q) && `SAME(col_ready_q)
`define PCHAN_1_2_OUTPUTS && row_idle[0] == row_idle[1] && col_ready[0] == col_ready[1]
`else
`define PCHAN_1_2_PORTS(k)
`define PCHAN_1_2_SAME
`define PCHAN_1_2_OUTPUTS
`endif
module pchan_gate_miter #(
  parameter int DEPTH = 12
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
    `PCHAN_1_2_PORTS(k) \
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

  sch_pchan #(.PC_INDEX(6), .QUEUE_DEPTH(DEPTH)) gold (`PCHAN_PORTS(0));
  sch_pchan_mut #(.PC_INDEX(6), .QUEUE_DEPTH(DEPTH)) gate (`PCHAN_PORTS(1));

  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  // Register pairs for the first cycle
`define SAME(name) (gold.name == gate.name)

  logic pairs_same;
  logic payload_same;
  logic timers_same;
  logic all_same;

  always_comb begin
    // Payload words, bits 21:0: the queue writes zero above bit 24 and never
    // reads bits 45:22 (see payload_txid, payload_column, payload_length)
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
    timers_same = 1'b1;
    for (int bank = 0; bank < 16; bank++) begin
      timers_same &= `SAME(u_banks.row_count_q[bank]) && `SAME(u_banks.pre_count_q[bank])
                  && `SAME(u_banks.open_row_q[bank]) && `SAME(u_queue.hit_count_q[bank]);
    end
    all_same = `SAME(u_queue.valid_q) && `SAME(u_queue.write_q) && `SAME(u_queue.bank_q)
            && `SAME(u_queue.row_q) && `SAME(u_queue.left_q) && `SAME(u_queue.region_q)
            && `SAME(u_queue.tag_q) && `SAME(u_queue.order_ready_q) && `SAME(u_queue.row_hit_q)
            && `SAME(u_queue.col_candidate_q) && `SAME(u_queue.row_candidate_q)
            && `SAME(u_queue.miss_waiting_q) && `SAME(u_queue.hit_any_q) && `SAME(u_queue.capped_q)
            && `SAME(u_queue.region_block_q) && pairs_same && payload_same && timers_same
            && `SAME(u_banks.open_q) && `SAME(u_banks.row_ready_q) && `SAME(u_banks.pre_ready_q)
            && `SAME(u_banks.pim_open_q)
            && `SAME(u_timing.rrd_count_q) && `SAME(u_timing.rrd_ready_q)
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
            && `SAME(issue_left_q) && `SAME(idle_q) && `SAME(win_ready_q) `PCHAN_1_2_SAME;
  end

  // Invariants of the original copy
  logic [DEPTH-1:0] valid;
  logic             candidates_valid;
  logic             grant_valid;
  logic             idle_clear;
  logic             counts_clear;
  logic             row_timers;
  logic             pre_timers;

  assign valid = gold.u_queue.valid_q;

  // A column grant names one valid entry. The picker never grants an entry in
  // two cycles running (its group lag), so a freed entry is never granted.
  assign candidates_valid = ((gold.u_queue.col_candidate_q | gold.u_queue.row_candidate_q) & ~valid) == '0;
  assign grant_valid = (gold.u_picker.col_grant_q & ~valid) == '0 && (gold.u_picker.col_grant_q & (gold.u_picker.col_grant_q - 1'b1)) == '0;
  assign idle_clear = valid != '0
                   || (gold.u_queue.miss_waiting_q == '0 && gold.u_queue.hit_any_q == '0
                       && gold.u_queue.capped_q == '0 && !gold.u_queue.region_block_q);

  // Hit counts and bank timers
  // A bank's run of hits clears a cycle after its last miss leaves, while the
  // issue register still holds the gate open. A row ready bit is high exactly
  // at count 0, and a precharge ready bit only at count 2 or below.
  always_comb begin
    counts_clear = 1'b1;
    row_timers = 1'b1;
    pre_timers = 1'b1;
    for (int bank = 0; bank < 16; bank++) begin
      counts_clear &= gold.u_queue.hit_count_q[bank] == '0 || valid != '0 || gold.issue_valid_q;
      row_timers &= gold.u_banks.row_ready_q[bank] == (gold.u_banks.row_count_q[bank] == '0);
      pre_timers &= !gold.u_banks.pre_ready_q[bank] || gold.u_banks.pre_count_q[bank] <= 8'd2;
    end
  end

  // Registers the held-open copy keeps
  logic kept_same;

  always_comb begin
    kept_same = 1'b1;
`ifdef HELD_OPEN
    for (int entry = 0; entry < DEPTH; entry++) begin
      kept_same &= !valid[entry] || `SAME(u_queue.order_ready_q[entry]);
    end
    for (int bank = 0; bank < 16; bank++) begin
      kept_same &= `SAME(u_banks.pre_count_q[bank])
                || (gold.u_banks.pre_ready_q[bank] && gate.u_banks.pre_count_q[bank] <= 8'd2);
    end
`endif
  end
`undef SAME

  // formalff -declockgate gives the gated flops the enable that the gate's
  // latch holds while clk is low, before the rising edge that every step of
  // the proof stands for. clk is read nowhere else.
  always_comb begin
    assume (!clk);
    if (first_q) begin
`ifndef ANY_START
      assume (rst);
`endif
      assume (all_same);
    end
  end

  always_comb begin
    assert (entry_freed[0] == entry_freed[1] && idle[0] == idle[1] && init_done[0] == init_done[1]
         && region_block[0] == region_block[1] && win_ready[0] == win_ready[1]
         && refresh_owed[0] == refresh_owed[1] && row_cmd[0] == row_cmd[1] && col_cmd[0] == col_cmd[1]
         && col_report[0] == col_report[1] && col_txid[0] == col_txid[1] `PCHAN_1_2_OUTPUTS);
`ifndef OUTPUTS_ONLY
    if (!first_q) begin
      assert (candidates_valid);
      assert (grant_valid);
      assert (kept_same);
`ifdef HELD_OPEN
      assert (idle_clear);
      assert (counts_clear);
      assert (row_timers);
      assert (pre_timers);
`endif
    end
`endif
  end

endmodule
