// Miter of sch_pchan against a copy whose bank table carries mutant 94 (the
// copies, sch_pchan_mut and sch_bank_table_mut, are made at run time from
// rtl/ by formal/mutate.py 94). The question needs the pseudo-channel: at the
// bank table's own ports the early ready bit shows, and what hides it (the
// after-reset PREA timed by its own counter, the picker's and refresh's wait
// for init_done) is in sch_pchan.
//
// Both copies start in the same state, any state, except bank 14's row timer
// and row ready bit, which start free in each. They are reset in the first
// cycle and then take the same inputs, all free, rst and scan_en included,
// under one assumption from the block: no request is inserted while init_done
// is low. The intake raises noc_req_ready only with every init_done high
// (sch_intake, ready_q), a taken request reaches ins_valid two edges later,
// init_done falls only at a core reset, and that reset clears the intake.
// The clock gate is turned into a clock enable (formalff -declockgate), and
// the macro's undefined read of a word written in the same cycle reads the
// same in both copies (setundef -zero).
//
// Every register pair is asserted equal except bank 14's row timer and ready
// bit. While those differ, the copies are in the after-reset wait: init_done
// low, no entry, no refresh, no picker grant, and either the after-reset PREA
// registered or every original row timer at 255 minus the PREA counter with
// its ready bit low. The outputs are asserted equal in every cycle. For the
// proof, formal/share_state.py lets the mutated copy read the original's
// registers, all but those two, and asserts each of the copy's own registers
// equal to the original's from the second cycle on (the induction of the
// miter by register correspondence, see that script). With the wait above the
// proof is then 1-inductive.
module pchan_miter #(
  parameter int DEPTH = 12,
  parameter int BANK  = 14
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

`define SAME(name) (gold.name == gate.name)

  logic [15:0] row_count_same;
  logic [15:0] row_ready_same;
  logic        pairs_same;
  logic        payload_same;
  logic        queue_same;
  logic        banks_same;
  logic        rest_same;
  logic        others_same;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      row_count_same[bank] = `SAME(u_banks.row_count_q[bank]);
      row_ready_same[bank] = `SAME(u_banks.row_ready_q[bank]);
    end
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
    queue_same = `SAME(u_queue.valid_q) && `SAME(u_queue.write_q) && `SAME(u_queue.bank_q)
              && `SAME(u_queue.row_q) && `SAME(u_queue.left_q) && `SAME(u_queue.region_q)
              && `SAME(u_queue.tag_q) && `SAME(u_queue.order_ready_q) && `SAME(u_queue.row_hit_q)
              && `SAME(u_queue.col_candidate_q) && `SAME(u_queue.row_candidate_q)
              && `SAME(u_queue.miss_waiting_q) && `SAME(u_queue.hit_any_q)
              && `SAME(u_queue.hit_count_q) && `SAME(u_queue.capped_q)
              && `SAME(u_queue.region_block_q) && pairs_same
              && payload_same;
    banks_same = `SAME(u_banks.open_q) && `SAME(u_banks.open_row_q) && `SAME(u_banks.pre_count_q)
              && `SAME(u_banks.pre_ready_q) && `SAME(u_banks.pim_open_q);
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
             && `SAME(issue_left_q) && `SAME(idle_q) && `SAME(win_ready_q);
    others_same = &(row_count_same | (16'd1 << BANK)) && &(row_ready_same | (16'd1 << BANK));
  end
`undef SAME

  // The after-reset wait, on the original copy
  logic differ;
  logic timers_at_start;
  logic waiting;

  assign differ = !row_count_same[BANK] || !row_ready_same[BANK];

  always_comb begin
    timers_at_start = gold.init_pending_q && gold.init_count_q <= 8'd254;
    for (int bank = 0; bank < 16; bank++) begin
      timers_at_start &= gold.u_banks.row_count_q[bank] == 8'd255 - gold.init_count_q
                      && !gold.u_banks.row_ready_q[bank];
    end
  end

  assign waiting = !gold.init_done_q && gold.u_refresh.state_q == '0 && gold.u_queue.valid_q == '0
                && gold.u_queue.col_candidate_q == '0 && gold.u_queue.row_candidate_q == '0
                && gold.u_picker.act_grant_q == '0 && gold.u_picker.pre_grant_q == '0
                && gold.u_picker.col_grant_q == '0 && !gold.u_picker.ref_pre_grant_q
                && !gold.u_picker.ref_grant_q && !gold.issue_valid_q
                && (gold.u_picker.prea_grant_q || timers_at_start);

  // formalff -declockgate gives the gated flops the enable that the gate's
  // latch holds while clk is low, before the rising edge that every step of
  // the proof stands for. clk is read nowhere else.
  always_comb begin
    assume (!clk);
`ifndef ANY_INSERT
    assume (!ins_valid || init_done[0]);
`endif
    if (first_q) begin
      assume (rst);
      assume (queue_same && banks_same && rest_same && others_same);
    end
  end

  always_comb begin
    assert (entry_freed[0] == entry_freed[1] && idle[0] == idle[1] && init_done[0] == init_done[1]
         && region_block[0] == region_block[1] && win_ready[0] == win_ready[1]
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
