// Miter of sch_queue against a copy with one mutation (mutant 19 and its
// bad-input variant; the copy, sch_queue_mut, is made at run time from
// rtl/sch_queue.sv by formal/mutate.py). Both copies start in the same state,
// any state, except the mutated bank's row-hit counter, which starts free in
// each. They are reset in the first cycle and then take the same inputs, all
// free, rst included. clk and gated_clk are one clock here: when the pseudo-
// channel's gate is closed its enable terms hold ins_valid and col_grant low,
// so the payload SRAM on clk is idle and nothing changes in either copy.
// The undefined read of a word written in the same cycle reads the same in
// both copies (setundef -zero in the script).
//
// Every register pair is asserted equal, and the mutated counter equal or
// cleared on the next edge. The outputs are asserted equal in every cycle.
// For the proof, formal/share_state.py lets the mutated copy read the
// original's registers, all but the mutated counter, and asserts each of the
// copy's own registers equal to the original's from the second cycle on (the
// induction of the miter by register correspondence, see that script). The
// pair assertions below then hold trivially, and the proof is 1-inductive.
module queue_miter #(
  parameter int DEPTH = 12,
  parameter int BANK  = 14
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       hit_cap,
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
  input  logic             ins_hit,
  input  logic [7:0]       sets_done,
  input  logic             act_valid,
  input  logic [3:0]       act_bank,
  input  logic [14:0]      act_row,
  input  logic             close_valid,
  input  logic [3:0]       close_bank,
  input  logic             close_all,
  input  logic [DEPTH-1:0] row_grant,
  input  logic [DEPTH-1:0] col_grant
);

  // Outputs of each copy, [0] the original and [1] the mutant
  logic [DEPTH-1:0] col_candidate [2];
  logic [DEPTH-1:0] row_candidate [2];
  logic [3:0]       entry_bank [2][DEPTH];
  logic [DEPTH-1:0] entry_write [2];
  logic [DEPTH-1:0] older [2][DEPTH];
  logic [15:0]      hit_any [2];
  logic [15:0]      capped [2];
  logic             region_block [2];
  logic             any_valid [2];
  logic             none_next [2];
  logic [3:0]       row_grant_bank [2];
  logic [14:0]      row_grant_row [2];
  logic [3:0]       col_grant_bank [2];
  logic             col_grant_write [2];
  logic [2:0]       col_grant_left [2];
  logic             col_grant_last [2];
  logic [12:0]      payload_txid [2];
  logic [5:0]       payload_column [2];
  logic [2:0]       payload_length [2];

`define QUEUE_PORTS(k) \
    .clk            (clk), \
    .gated_clk      (clk), \
    .rst            (rst), \
    .hit_cap        (hit_cap), \
    .ins_valid      (ins_valid), \
    .ins_write      (ins_write), \
    .ins_bank       (ins_bank), \
    .ins_row        (ins_row), \
    .ins_column     (ins_column), \
    .ins_length     (ins_length), \
    .ins_txid       (ins_txid), \
    .ins_qos        (ins_qos), \
    .ins_region     (ins_region), \
    .ins_tag        (ins_tag), \
    .ins_hit        (ins_hit), \
    .sets_done      (sets_done), \
    .act_valid      (act_valid), \
    .act_bank       (act_bank), \
    .act_row        (act_row), \
    .close_valid    (close_valid), \
    .close_bank     (close_bank), \
    .close_all      (close_all), \
    .row_grant      (row_grant), \
    .col_grant      (col_grant), \
    .col_candidate  (col_candidate[k]), \
    .row_candidate  (row_candidate[k]), \
    .entry_bank     (entry_bank[k]), \
    .entry_write    (entry_write[k]), \
    .older          (older[k]), \
    .hit_any        (hit_any[k]), \
    .capped         (capped[k]), \
    .region_block   (region_block[k]), \
    .any_valid      (any_valid[k]), \
    .none_next      (none_next[k]), \
    .row_grant_bank (row_grant_bank[k]), \
    .row_grant_row  (row_grant_row[k]), \
    .col_grant_bank (col_grant_bank[k]), \
    .col_grant_write(col_grant_write[k]), \
    .col_grant_left (col_grant_left[k]), \
    .col_grant_last (col_grant_last[k]), \
    .payload_txid   (payload_txid[k]), \
    .payload_column (payload_column[k]), \
    .payload_length (payload_length[k])

  sch_queue #(.DEPTH(DEPTH)) gold (`QUEUE_PORTS(0));
  sch_queue_mut #(.DEPTH(DEPTH)) gate (`QUEUE_PORTS(1));

  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  // Register pairs, every register of the unit
`define SAME(name) (gold.name == gate.name)

  logic [15:0] counter_same;
  logic        pairs_same;
  logic        payload_same;
  logic        regs_same;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      counter_same[bank] = `SAME(hit_count_q[bank]);
    end
    // Payload words, bits 21:0: the queue writes zero above bit 24 and never
    // reads bits 45:22 (see payload_txid, payload_column, payload_length)
    payload_same = `SAME(u_payload.u_macro.rdata_out[21:0]);
    for (int word = 0; word < 32; word++) begin
      payload_same &= `SAME(u_payload.u_macro.memory[word][21:0]);
    end
    pairs_same = 1'b1;
    for (int low = 0; low < DEPTH; low++) begin
      for (int high = low + 1; high < DEPTH; high++) begin
        pairs_same &= `SAME(pair_conflict_q[low][high]) && `SAME(older_q[low][high]);
      end
    end
    regs_same = `SAME(valid_q) && `SAME(write_q) && `SAME(bank_q) && `SAME(row_q)
             && `SAME(left_q) && `SAME(region_q) && `SAME(tag_q) && `SAME(order_ready_q)
             && `SAME(row_hit_q) && `SAME(col_candidate_q) && `SAME(row_candidate_q)
             && `SAME(miss_waiting_q) && `SAME(hit_any_q) && `SAME(capped_q)
             && `SAME(region_block_q) && pairs_same
             && payload_same;
  end

  logic [15:0] other_banks;

  assign other_banks = ~(16'd1 << BANK);

  always_comb begin
    if (first_q) begin
      assume (rst);
      assume (regs_same);
      assume (&(counter_same | ~other_banks));
    end
  end

`undef SAME

  always_comb begin
    assert (col_candidate[0] == col_candidate[1] && row_candidate[0] == row_candidate[1]
         && entry_bank[0] == entry_bank[1] && entry_write[0] == entry_write[1]
         && older[0] == older[1] && hit_any[0] == hit_any[1] && capped[0] == capped[1]
         && region_block[0] == region_block[1] && any_valid[0] == any_valid[1]
         && none_next[0] == none_next[1] && row_grant_bank[0] == row_grant_bank[1]
         && row_grant_row[0] == row_grant_row[1] && col_grant_bank[0] == col_grant_bank[1]
         && col_grant_write[0] == col_grant_write[1] && col_grant_left[0] == col_grant_left[1]
         && col_grant_last[0] == col_grant_last[1] && payload_txid[0] == payload_txid[1]
         && payload_column[0] == payload_column[1] && payload_length[0] == payload_length[1]);
`ifndef OUTPUTS_ONLY
    if (!first_q) begin
      assert (regs_same);
      assert (&(counter_same | ~other_banks));
      assert (counter_same[BANK] || !gold.miss_waiting_q[BANK]);
    end
`endif
  end

endmodule
