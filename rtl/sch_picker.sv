// Row and column pickers of one pseudo-channel, oldest first.
// Both pick from registered state only and register one grant each per cycle.
// The timers see a grant one cycle late, so in that cycle the grant registers
// themselves block whatever the grant could forbid. The row grant register
// also carries the after-reset PREA, the window's drain and refresh, which
// take the row slot ahead of the picker.
module sch_picker #(
  parameter int DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [7:0]           turn_age,

  input  logic [DEPTH-1:0]     col_candidate,
  input  logic [DEPTH-1:0]     row_candidate,
  input  logic [3:0]           entry_bank [DEPTH],
  input  logic [DEPTH-1:0]     entry_write,
  input  logic [DEPTH-1:0]     older [DEPTH],

  input  logic [15:0]          bank_open,
  input  logic [15:0]          row_ready,
  input  logic [15:0]          pre_ready,
  input  logic [15:0]          hit_any,
  input  logic [15:0]          capped,
  input  logic                 pim_open,

  input  logic                 act_ready,
  input  logic [3:0]           group_ready,
  input  logic                 read_ready,
  input  logic                 write_ready,
  input  logic                 short_spacing_slow,

  input  logic                 init_done,
  input  logic                 init_prea,
  input  logic                 win_hold,
  input  logic                 win_drain,
  input  logic                 col_stall,

  input  logic [15:0]          refresh_busy,
  input  logic                 refresh_running,
  input  logic                 refresh_pre,
  input  logic                 refresh_ref,
  input  logic [3:0]           refresh_bank,

  input  logic [3:0]           row_grant_bank,
  input  logic                 issue_valid,
  input  logic [3:0]           issue_bank,
  input  logic [1:0]           col_grant_group,
  input  logic                 col_grant_write,

  output logic [DEPTH-1:0]     act_grant,
  output logic [DEPTH-1:0]     pre_grant,
  output logic                 prea_grant,
  output logic                 ref_pre_grant,
  output logic                 ref_grant,
  output logic [3:0]           ref_grant_bank,
  output logic [DEPTH-1:0]     col_grant
);

  logic [DEPTH-1:0] act_grant_q;
  logic [DEPTH-1:0] pre_grant_q;
  logic             prea_grant_q;
  logic             ref_pre_grant_q;
  logic             ref_grant_q;
  logic [3:0]       ref_grant_bank_q;
  logic [DEPTH-1:0] col_grant_q;

  logic             row_granted;
  logic             act_granted;
  logic             entry_pre_granted;
  logic             col_granted;

  assign act_granted = |act_grant_q;
  assign entry_pre_granted = |pre_grant_q;
  assign row_granted = act_granted || entry_pre_granted || prea_grant_q || ref_pre_grant_q || ref_grant_q;
  assign col_granted = |col_grant_q;

  // Lag-cycle blocks from the grant registers
  // A bank that a picker PRE has just closed still looks open, so it takes
  // neither a column nor a second PRE in that cycle.
  logic [15:0]      pre_lag;
  logic [DEPTH-1:0] group_lag;
  logic [DEPTH-1:0] direction_lag;

  assign pre_lag = entry_pre_granted ? 16'd1 << row_grant_bank : 16'd0;

  // The precharge timer takes a column from the issue register, so the
  // column's bank takes no precharge until that update is in.
  logic [15:0] issue_lag;

  assign issue_lag = issue_valid ? 16'd1 << issue_bank : 16'd0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_lag
    assign group_lag[entry] = col_granted && entry_bank[entry][3:2] == col_grant_group;
    assign direction_lag[entry] = col_granted && entry_write[entry] != col_grant_write;
  end

  // Turnaround age
  // A direction whose candidates have waited TURN_AGE cycles without a grant
  // locks out the other direction until one of its own is granted. Only one
  // lock is held at a time, writes first, so the two can never wait on each
  // other.
  logic       read_waiting;
  logic       write_waiting;
  logic       read_granted;
  logic       write_granted;
  logic [7:0] read_wait_q;
  logic [7:0] write_wait_q;
  logic       write_lock_q;
  logic       read_lock_q;
  logic       write_lock_next;
  logic       read_lock_next;

  assign read_waiting = |(col_candidate & ~entry_write);
  assign write_waiting = |(col_candidate & entry_write);
  assign read_granted = col_granted && !col_grant_write;
  assign write_granted = col_granted && col_grant_write;

  always_comb begin
    if (write_lock_q) begin
      write_lock_next = !write_granted && write_waiting;
    end else begin
      write_lock_next = !read_lock_q && write_waiting && write_wait_q >= turn_age;
    end
    if (read_lock_q) begin
      read_lock_next = !read_granted && read_waiting;
    end else begin
      read_lock_next = !write_lock_q && !write_lock_next && read_waiting && read_wait_q >= turn_age;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait_q <= 8'd0;
      write_wait_q <= 8'd0;
      write_lock_q <= 1'b0;
      read_lock_q <= 1'b0;
    end else begin
      if (read_waiting && !read_granted) begin
        read_wait_q <= (read_wait_q != 8'hff) ? read_wait_q + 8'd1 : read_wait_q;
      end else begin
        read_wait_q <= 8'd0;
      end
      if (write_waiting && !write_granted) begin
        write_wait_q <= (write_wait_q != 8'hff) ? write_wait_q + 8'd1 : write_wait_q;
      end else begin
        write_wait_q <= 8'd0;
      end
      write_lock_q <= write_lock_next;
      read_lock_q <= read_lock_next;
    end
  end

  // Column eligibility
  logic [15:0]      bank_col_ok;
  logic [3:0]       group_ok;
  logic             read_ok;
  logic             write_ok;
  logic             col_open;
  logic [DEPTH-1:0] col_eligible;

  assign bank_col_ok = bank_open & row_ready & ~capped & ~refresh_busy & ~pre_lag;
  assign group_ok = group_ready;
  assign read_ok = read_ready && !write_lock_q;
  assign write_ok = write_ready && !read_lock_q;
  assign col_open = !win_drain && !pim_open && !col_stall && !prea_grant_q && !(col_granted && short_spacing_slow);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_col
    logic [3:0] bank;

    assign bank = entry_bank[entry];
    assign col_eligible[entry] = col_candidate[entry]
                               && bank_col_ok[bank]
                               && group_ok[bank[3:2]]
                               && (entry_write[entry] ? write_ok : read_ok)
                               && !group_lag[entry]
                               && !direction_lag[entry]
                               && col_open;
  end

  // Row eligibility
  logic [15:0]      bank_act_ok;
  logic [15:0]      bank_pre_ok;
  logic             act_open;
  logic             pre_open;
  logic [DEPTH-1:0] row_eligible;

  assign bank_act_ok = ~bank_open & row_ready & ~refresh_busy;
  assign bank_pre_ok = bank_open & pre_ready & ~(hit_any & ~capped) & ~refresh_busy & ~pre_lag & ~issue_lag;
  assign act_open = act_ready && !act_granted && !ref_grant_q && !win_hold && !pim_open && init_done;
  assign pre_open = !win_hold && !pim_open && !prea_grant_q && init_done;

  logic [DEPTH-1:0] act_eligible;
  logic [DEPTH-1:0] pre_eligible;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_row
    logic [3:0] bank;

    assign bank = entry_bank[entry];
    assign act_eligible[entry] = row_candidate[entry] && bank_act_ok[bank] && act_open;
    assign pre_eligible[entry] = row_candidate[entry] && bank_pre_ok[bank] && pre_open;
  end

  assign row_eligible = act_eligible | pre_eligible;

  // Oldest eligible entry
  logic [DEPTH-1:0] col_oldest;
  logic [DEPTH-1:0] row_oldest;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_oldest
    assign col_oldest[entry] = col_eligible[entry] && !(|(col_eligible & older[entry]));
    assign row_oldest[entry] = row_eligible[entry] && !(|(row_eligible & older[entry]));
  end

  // Drain of every open bank for a PIM window
  // The drain waits out a column until its precharge timer is loaded.
  logic drain;

  assign drain = win_drain
              && !refresh_running
              && !pim_open
              && |bank_open
              && &(~bank_open | pre_ready)
              && !row_granted
              && !col_granted
              && !issue_valid;

  // Row slot arbitration
  logic row_taken;

  assign row_taken = init_prea || drain || refresh_pre || refresh_ref;

  always_ff @(posedge clk) begin
    if (rst) begin
      act_grant_q <= '0;
      pre_grant_q <= '0;
      prea_grant_q <= 1'b0;
      ref_pre_grant_q <= 1'b0;
      ref_grant_q <= 1'b0;
      ref_grant_bank_q <= 4'd0;
      col_grant_q <= '0;
    end else begin
      act_grant_q <= row_taken ? '0 : row_oldest & act_eligible;
      pre_grant_q <= row_taken ? '0 : row_oldest & pre_eligible;
      prea_grant_q <= init_prea || drain;
      ref_pre_grant_q <= !init_prea && !drain && refresh_pre;
      ref_grant_q <= !init_prea && !drain && !refresh_pre && refresh_ref;
      ref_grant_bank_q <= refresh_bank;
      col_grant_q <= col_oldest;
    end
  end

  assign act_grant = act_grant_q;
  assign pre_grant = pre_grant_q;
  assign prea_grant = prea_grant_q;
  assign ref_pre_grant = ref_pre_grant_q;
  assign ref_grant = ref_grant_q;
  assign ref_grant_bank = ref_grant_bank_q;
  assign col_grant = col_grant_q;

endmodule
