// Request queue of one pseudo-channel.
// Each entry keeps its bank, row, kind, columns left, ordering state and
// pick state in flops, and its payload in the payload SRAM at the address of
// its index. The candidate bits that the picker reads are registered from the
// next state, so an entry written on the edge of a bank update or of a
// retirement starts with the right row hit and hazard state.
module sch_queue #(
  parameter int DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 rst,
  input  logic [3:0]           hit_cap,

  input  logic                 ins_valid,
  input  logic                 ins_write,
  input  logic [3:0]           ins_bank,
  input  logic [14:0]          ins_row,
  input  logic [5:0]           ins_column,
  input  logic [2:0]           ins_length,
  input  logic [12:0]          ins_txid,
  input  logic [1:0]           ins_qos,
  input  logic                 ins_region,
  input  logic [7:0]           ins_tag,
  input  logic                 ins_hit,
  input  logic [7:0]           sets_done,

  input  logic                 act_valid,
  input  logic [3:0]           act_bank,
  input  logic [14:0]          act_row,
  input  logic                 close_valid,
  input  logic [3:0]           close_bank,
  input  logic                 close_all,

  input  logic [DEPTH-1:0]     row_grant,
  input  logic [DEPTH-1:0]     col_grant,

  output logic [DEPTH-1:0]     col_candidate,
  output logic [DEPTH-1:0]     row_candidate,
  output logic [3:0]           entry_bank [DEPTH],
  output logic [DEPTH-1:0]     entry_write,
  output logic [DEPTH-1:0]     older [DEPTH],
  output logic [15:0]          hit_any,
  output logic [15:0]          capped,
  output logic                 region_block,
  output logic                 any_valid,
  output logic                 none_next,

  output logic [3:0]           row_grant_bank,
  output logic [14:0]          row_grant_row,
  output logic [3:0]           col_grant_bank,
  output logic                 col_grant_write,
  output logic [2:0]           col_grant_left,
  output logic                 col_grant_last,

  output logic [12:0]          payload_txid,
  output logic [5:0]           payload_column,
  output logic [2:0]           payload_length
);

  localparam int INDEX_W = 5;

  // Entry state
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] write_q;
  logic [3:0]       bank_q [DEPTH];
  logic [14:0]      row_q [DEPTH];
  logic [2:0]       left_q [DEPTH];
  logic [DEPTH-1:0] region_q;
  logic [7:0]       tag_q [DEPTH];
  logic [DEPTH-1:0] order_ready_q;
  logic [DEPTH-1:0] row_hit_q;
  logic [DEPTH-1:0] col_candidate_q;
  logic [DEPTH-1:0] row_candidate_q;

  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] row_hit_next;
  logic [DEPTH-1:0] order_ready_next;
  logic [DEPTH-1:0] counted_next;
  logic [DEPTH-1:0] waiting_next;
  logic [3:0]       bank_next [DEPTH];

  // Free slot, lowest index first
  logic [DEPTH-1:0]   slot_onehot;
  logic [DEPTH-1:0]   insert;
  logic [INDEX_W-1:0] slot_index;

  always_comb begin
    slot_onehot = '0;
    slot_index = '0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (!valid_q[index]) begin
        slot_onehot = '0;
        slot_onehot[index] = 1'b1;
        slot_index = INDEX_W'(index);
      end
    end
  end

  assign insert = ins_valid ? slot_onehot : '0;

  // Retirement one cycle after the last column grant
  logic [DEPTH-1:0] last_column;
  logic [DEPTH-1:0] free;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_last
    assign last_column[entry] = left_q[entry] == 3'd0;
  end

  assign free = col_grant & last_column;
  assign valid_next = insert | (valid_q & ~free);

  // Conflicts of the new request with the entries
  logic [DEPTH-1:0] conflict;
  logic [DEPTH-1:0] staying;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_conflict
    assign conflict[entry] = bank_q[entry] == ins_bank && row_q[entry] == ins_row && (write_q[entry] || ins_write);
  end

  assign staying = valid_q & ~free;

  // Pairs that must keep their order, upper half only. The age matrix tells
  // which of the two waits.
  logic [DEPTH-1:0] pair_conflict_q [DEPTH];
  logic [DEPTH-1:0] pair_conflict [DEPTH];

  for (genvar low = 0; low < DEPTH; low++) begin : g_pair_low
    for (genvar high = 0; high < DEPTH; high++) begin : g_pair_high
      if (high > low) begin : g_upper
        always_ff @(posedge gated_clk) begin
          if (insert[high]) begin
            pair_conflict_q[low][high] <= conflict[low];
          end else if (insert[low]) begin
            pair_conflict_q[low][high] <= conflict[high];
          end
        end

        assign pair_conflict[low][high] = pair_conflict_q[low][high];
        assign pair_conflict[high][low] = pair_conflict_q[low][high];
      end else if (high == low) begin : g_diagonal
        assign pair_conflict[low][high] = 1'b0;
      end
    end
  end

  // Per-bank state
  logic [15:0] miss_waiting_q;
  logic [15:0] miss_waiting_next;
  logic [15:0] hit_any_q;
  logic [15:0] hit_any_next;
  logic [3:0]  hit_count_q [16];
  logic [15:0] capped_q;

  // Entry next state
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             close_here;
    logic             act_here;
    logic             hazard_next;

    assign close_here = close_all || (close_valid && bank_q[entry] == close_bank);
    assign act_here = act_valid && bank_q[entry] == act_bank;
    assign bank_next[entry] = insert[entry] ? ins_bank : bank_q[entry];

    always_comb begin
      row_hit_next[entry] = row_hit_q[entry];
      if (insert[entry]) begin
        row_hit_next[entry] = ins_hit;
      end else if (close_here) begin
        row_hit_next[entry] = 1'b0;
      end else if (act_here) begin
        row_hit_next[entry] = row_q[entry] == act_row;
      end
    end

    always_comb begin
      if (insert[entry]) begin
        order_ready_next[entry] = !ins_region || ins_tag == sets_done;
      end else begin
        order_ready_next[entry] = order_ready_q[entry] || !region_q[entry] || tag_q[entry] == sets_done;
      end
    end

    // Waits on an older conflicting entry until it retires
    assign hazard_next = insert[entry] ? |(staying & conflict) : |(staying & pair_conflict[entry] & older[entry]);

    assign counted_next[entry] = valid_next[entry] && row_hit_next[entry] && order_ready_next[entry] && !hazard_next;
    assign waiting_next[entry] = valid_next[entry] && !row_hit_next[entry] && order_ready_next[entry] && !hazard_next;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        valid_q[entry] <= 1'b0;
        col_candidate_q[entry] <= 1'b0;
        row_candidate_q[entry] <= 1'b0;
      end else begin
        valid_q[entry] <= valid_next[entry];
        col_candidate_q[entry] <= counted_next[entry];
        row_candidate_q[entry] <= waiting_next[entry];
      end
    end

    // Written at insertion, so they need no reset
    always_ff @(posedge gated_clk) begin
      order_ready_q[entry] <= order_ready_next[entry];
      row_hit_q[entry] <= row_hit_next[entry];
    end

    always_ff @(posedge gated_clk) begin
      if (insert[entry]) begin
        write_q[entry] <= ins_write;
        bank_q[entry] <= ins_bank;
        row_q[entry] <= ins_row;
        region_q[entry] <= ins_region;
        tag_q[entry] <= ins_tag;
        left_q[entry] <= ins_length;
      end else if (col_grant[entry]) begin
        left_q[entry] <= left_q[entry] - 3'd1;
      end
    end
  end

  // Age matrix, upper half: bit [low][high] is set when entry low is older
  logic [DEPTH-1:0] older_q [DEPTH];

  for (genvar low = 0; low < DEPTH; low++) begin : g_age_low
    for (genvar high = 0; high < DEPTH; high++) begin : g_age_high
      if (high > low) begin : g_upper
        always_ff @(posedge gated_clk) begin
          if (insert[high]) begin
            older_q[low][high] <= 1'b1;
          end else if (insert[low]) begin
            older_q[low][high] <= 1'b0;
          end
        end

        assign older[high][low] = older_q[low][high];
        assign older[low][high] = !older_q[low][high];
      end else if (high == low) begin : g_diagonal
        assign older[low][high] = 1'b0;
      end
    end
  end

  // Per-bank run of hits while a miss waits
  // Once HIT_CAP requests have completed on a bank while a miss to it waits
  // for a precharge, the bank is capped. Its hits then stop and no longer
  // hold it open, and the count clears when the bank closes.
  logic [3:0] col_bank_mux;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [DEPTH-1:0] in_bank;
    logic             close_bank_here;
    logic [3:0]       hit_count_next;
    logic             counting;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_member
      assign in_bank[entry] = bank_next[entry] == 4'(bank);
    end

    assign miss_waiting_next[bank] = |(in_bank & waiting_next);
    assign hit_any_next[bank] = |(in_bank & counted_next);
    assign close_bank_here = close_all || (close_valid && close_bank == 4'(bank));

    // The cap rises only on a completion, which comes a cycle after any
    // column to the bank, so it never opens a precharge in a column's lag
    // cycle.
    assign counting = col_grant_last && col_bank_mux == 4'(bank);

    always_comb begin
      hit_count_next = hit_count_q[bank];
      if (close_bank_here || !miss_waiting_q[bank]) begin
        hit_count_next = 4'd0;
      end else if (counting && hit_count_q[bank] != 4'hf) begin
        hit_count_next = hit_count_q[bank] + 4'd1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        miss_waiting_q[bank] <= 1'b0;
        hit_any_q[bank] <= 1'b0;
        hit_count_q[bank] <= 4'd0;
        capped_q[bank] <= 1'b0;
      end else begin
        miss_waiting_q[bank] <= miss_waiting_next[bank];
        hit_any_q[bank] <= hit_any_next[bank];
        hit_count_q[bank] <= hit_count_next;
        capped_q[bank] <= miss_waiting_next[bank] && !close_bank_here && (capped_q[bank] || (counting && hit_count_next >= hit_cap));
      end
    end
  end

  // Head descriptor set waits for region entries that are already in order
  logic             region_block_q;
  logic [DEPTH-1:0] region_next;

  assign region_next = ins_region ? region_q | insert : region_q & ~insert;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      region_block_q <= 1'b0;
    end else begin
      region_block_q <= |(valid_next & order_ready_next & region_next);
    end
  end

  // Granted entry fields
  always_comb begin
    row_grant_bank = '0;
    row_grant_row = '0;
    col_bank_mux = '0;
    col_grant_write = 1'b0;
    col_grant_left = '0;
    col_grant_last = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      row_grant_bank |= row_grant[entry] ? bank_q[entry] : 4'd0;
      row_grant_row |= row_grant[entry] ? row_q[entry] : 15'd0;
      col_bank_mux |= col_grant[entry] ? bank_q[entry] : 4'd0;
      col_grant_write |= col_grant[entry] && write_q[entry];
      col_grant_left |= col_grant[entry] ? left_q[entry] : 3'd0;
      col_grant_last |= col_grant[entry] && last_column[entry];
    end
  end

  assign col_grant_bank = col_bank_mux;

  // Payload SRAM
  logic [INDEX_W-1:0] read_index;
  logic [45:0]        write_data;
  logic [45:0]        read_data;

  always_comb begin
    read_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_index |= col_grant[entry] ? INDEX_W'(entry) : '0;
    end
  end

  assign write_data = {21'd0, ins_write, ins_qos, ins_length, ins_column, ins_txid};

  sch_sram_32x46 u_payload (
    .clk          (clk),
    .write_enable (|insert),
    .write_address(slot_index),
    .write_data   (write_data),
    .read_enable  (|col_grant),
    .read_address (read_index),
    .read_data    (read_data)
  );

  assign payload_txid = read_data[12:0];
  assign payload_column = read_data[18:13];
  assign payload_length = read_data[21:19];

  // Outputs
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_out
    assign entry_bank[entry] = bank_q[entry];
  end

  assign col_candidate = col_candidate_q;
  assign row_candidate = row_candidate_q;
  assign entry_write = write_q;
  assign hit_any = hit_any_q;
  assign capped = capped_q;
  assign region_block = region_block_q;
  assign any_valid = |valid_q;
  assign none_next = valid_next == '0;

endmodule
