// PIM window control for the whole block. When the head descriptor set has
// its waits met and no pseudo-channel owes a refresh, a window is requested
// either because normal traffic is idle or because the set has waited
// PIM_FORCE cycles and PIM_GAP cycles have passed since the last window. The
// unit then holds and drains every pseudo-channel, waits until all eight
// report win_ready, and strobes the four sequencers in lockstep through
// ACTAB, the column commands and PREA, releasing traffic T_RP after the PREA.
module sch_pim_window (
  input  logic            clk,
  input  logic            rst,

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
  input  logic [7:0]      refresh_owed,
  input  logic [7:0]      win_ready,

  output logic            win_hold,
  output logic            win_drain,
  output logic            act_strobe,
  output logic [3:0]      col_strobe,
  output logic            pre_strobe,
  output logic            pop,
  output logic [7:0]      pim_read,
  output logic [7:0]      pim_write,
  output logic [7:0]      sets_done,
  output logic [31:0]     sets_done_count,
  output logic            window_active
);

  // win_ready is registered in the pseudo-channels and may not yet show a
  // grant made on the edge that raised win_hold, so it is trusted only this
  // many cycles after the hold.
  localparam logic [7:0] SETTLE_CYCLES = 8'd4;

  // Cycles from a PREA strobe until sets_done is settled in every queue's
  // region_block and in the intake's in-flight check
  localparam logic [2:0] QUIET_CYCLES = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    WAIT_READY,
    ACTIVATE,
    COLUMNS,
    TAIL,
    RECOVER
  } state_t;

  state_t state_q;

  // Window request
  logic        set_ready;
  logic        waits_met;
  logic        request;
  logic [15:0] force_count_q;
  logic [15:0] gap_count_q;
  logic        forced_q;
  logic [2:0]  quiet_q;
  logic        pre_q;

  assign set_ready = (&head_valid) && !(|region_block) && !region_inflight;
  assign waits_met = set_ready && !(|refresh_owed) && enable;
  // The force and gap limits are compared a cycle late, off the request path.
  always_ff @(posedge clk) begin
    if (rst) begin
      forced_q <= 1'b0;
    end else begin
      forced_q <= force_count_q >= pim_force && gap_count_q >= pim_gap;
    end
  end
  assign request = state_q == IDLE && quiet_q == '0 && waits_met && (normal_empty || forced_q);

  // After a set completes, the next set is not considered until the new
  // sets_done has reached every queue's registered region_block.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_q <= '0;
    end else if (pre_q) begin
      quiet_q <= QUIET_CYCLES;
    end else if (quiet_q != '0) begin
      quiet_q <= quiet_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state_q != IDLE || !set_ready) begin
      force_count_q <= '0;
    end else if (force_count_q != '1) begin
      force_count_q <= force_count_q + 16'd1;
    end
  end

  // After reset no window has run, so the gap starts out long enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_count_q <= '1;
    end else if (state_q != IDLE) begin
      gap_count_q <= '0;
    end else if (gap_count_q != '1) begin
      gap_count_q <= gap_count_q + 16'd1;
    end
  end

  // Burst shape and waits
  // The head descriptors and timing registers are steady long before a window
  // opens, so the burst length and every wait minus one are registered here.
  // This keeps the compare trees and the timing registers' fan-out off the
  // sequencing path. An all-bank column counts against every bank group, so
  // both column spacings apply.
  logic [3:0] longest;
  logic       any_write;
  logic [3:0] longest_q;

  always_comb begin
    longest = '0;
    any_write = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (head_count[c] > longest) begin
        longest = head_count[c];
      end
      any_write = any_write | head_op[c];
    end
  end

  logic [7:0] rcd_wait_q;
  logic [7:0] ras_wait_q;
  logic [7:0] rp_wait_q;
  logic [7:0] column_wait_q;
  logic [7:0] tail_wait_q;

  always_ff @(posedge clk) begin
    longest_q <= longest;
    rcd_wait_q <= t_rcd - 8'd1;
    ras_wait_q <= t_ras - 8'd1;
    rp_wait_q <= t_rp - 8'd1;
    column_wait_q <= (t_ccd_l > t_ccd_s ? t_ccd_l : t_ccd_s) - 8'd1;
    tail_wait_q <= (any_write && t_wr > t_rtp ? t_wr : t_rtp) - 8'd1;
  end

  // Sequence
  // delay_q counts down to the next strobe, which is set on the edge after it
  // reads zero, so a load of T - 1 spaces two strobes by T cycles.
  logic [7:0] delay_q;
  logic [7:0] ras_q;
  logic [3:0] index_q;
  logic       ready_q;
  logic       hold_q;
  logic       drain_q;
  logic       act_q;
  logic [3:0] col_q;
  logic       last_column;

  assign last_column = index_q == longest_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= &win_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      delay_q <= '0;
      ras_q <= '0;
      index_q <= '0;
      hold_q <= 1'b0;
      drain_q <= 1'b0;
      act_q <= 1'b0;
      col_q <= '0;
      pre_q <= 1'b0;
    end else begin
      act_q <= 1'b0;
      col_q <= '0;
      pre_q <= 1'b0;
      if (delay_q != '0) begin
        delay_q <= delay_q - 8'd1;
      end
      if (ras_q != '0) begin
        ras_q <= ras_q - 8'd1;
      end

      case (state_q)
        IDLE: begin
          if (request) begin
            hold_q <= 1'b1;
            delay_q <= SETTLE_CYCLES - 8'd1;
            state_q <= SETTLE;
          end
        end

        SETTLE: begin
          drain_q <= 1'b1;
          if (delay_q == '0) begin
            state_q <= WAIT_READY;
          end
        end

        WAIT_READY: begin
          if (ready_q) begin
            act_q <= 1'b1;
            delay_q <= rcd_wait_q;
            ras_q <= ras_wait_q;
            index_q <= '0;
            state_q <= ACTIVATE;
          end
        end

        ACTIVATE, COLUMNS: begin
          if (delay_q == '0) begin
            for (int c = 0; c < 4; c++) begin
              col_q[c] <= (index_q <= head_count[c]);
            end
            index_q <= index_q + 4'd1;
            if (last_column) begin
              delay_q <= tail_wait_q;
              state_q <= TAIL;
            end else begin
              delay_q <= column_wait_q;
              state_q <= COLUMNS;
            end
          end
        end

        TAIL: begin
          if (delay_q == '0 && ras_q == '0) begin
            pre_q <= 1'b1;
            delay_q <= rp_wait_q;
            state_q <= RECOVER;
          end
        end

        RECOVER: begin
          if (delay_q == '0) begin
            hold_q <= 1'b0;
            drain_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Completed sets
  // A set counts as done on the edge that puts its PREA at the lane pins, and
  // the four heads are popped on the same edge. The count runs in bytes with
  // registered carries, which is safe because two PREA strobes are always
  // more than two cycles apart.
  logic [3:0][7:0] sets_q;
  logic [2:0]      byte_full_q;
  logic [3:0]      carry;
  logic [7:0]      sets_done_q;

  assign carry[0] = pre_q;
  assign carry[1] = pre_q && byte_full_q[0];
  assign carry[2] = pre_q && (&byte_full_q[1:0]);
  assign carry[3] = pre_q && (&byte_full_q[2:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      sets_q <= '0;
      byte_full_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (carry[k]) begin
          sets_q[k] <= sets_q[k] + 8'd1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        byte_full_q[k] <= &sets_q[k];
      end
    end
  end

  // The copy that reaches every queue is a cycle behind the count, which
  // keeps its large fan-out off the counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      sets_done_q <= '0;
    end else begin
      sets_done_q <= sets_q[0];
    end
  end

  assign win_hold = hold_q;
  assign win_drain = drain_q;
  assign act_strobe = act_q;
  assign col_strobe = col_q;
  assign pre_strobe = pre_q;
  assign pop = pre_q;
  assign sets_done = sets_done_q;
  assign sets_done_count = sets_q;
  assign window_active = hold_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pim_read[2*c] = col_q[c] && !head_op[c];
      pim_read[2*c+1] = col_q[c] && !head_op[c];
      pim_write[2*c] = col_q[c] && head_op[c];
      pim_write[2*c+1] = col_q[c] && head_op[c];
    end
  end

endmodule
