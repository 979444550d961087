// Per-bank refresh of one pseudo-channel, banks 0 to 15 in turn.
// One refresh becomes owed every T_REFI cycles, at most eight. The oldest owed
// refresh blocks its bank's columns for a cycle, precharges the bank if it is
// open, waits for T_RP and issues REF. Its row requests are always granted,
// because the picker gives them priority over everything but the after-reset
// PREA and the window's drain, which never coincide with them.
module sch_refresh (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  t_refi,
  input  logic         init_done,
  input  logic         win_hold,
  input  logic         win_drain,
  input  logic [15:0]  bank_open,
  input  logic [15:0]  pre_ready,
  input  logic [15:0]  row_ready,
  input  logic         row_lag,
  input  logic         issue_valid,
  input  logic [3:0]   issue_bank,

  output logic [15:0]  busy_bank,
  output logic         pre_request,
  output logic         ref_request,
  output logic [3:0]   request_bank,
  output logic         owed,
  output logic         running
);

  typedef enum logic [1:0] {
    IDLE,
    BLOCK,
    CLOSE,
    WAIT
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [15:0] interval_q;
  logic        interval_end;
  logic [3:0]  owed_q;
  logic [3:0]  owed_next;
  logic        owed_any_q;
  logic [3:0]  bank_q;
  logic [15:0] busy_q;
  logic        start;
  logic        target_open;
  logic        target_pre_ready;
  logic        target_row_ready;

  // Interval counter, down to zero
  assign interval_end = interval_q == 16'd0;

  always_ff @(posedge clk) begin
    if (rst || interval_end) begin
      interval_q <= t_refi - 16'd1;
    end else begin
      interval_q <= interval_q - 16'd1;
    end
  end

  // Owed count
  always_comb begin
    owed_next = owed_q;
    if (interval_end && !ref_request && owed_q != 4'd8) begin
      owed_next = owed_q + 4'd1;
    end else if (!interval_end && ref_request) begin
      owed_next = owed_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q <= 4'd0;
      owed_any_q <= 1'b0;
    end else begin
      owed_q <= owed_next;
      owed_any_q <= owed_next != 4'd0;
    end
  end

  // Sequence
  assign target_open = bank_open[bank_q];
  assign target_pre_ready = pre_ready[bank_q];
  assign target_row_ready = row_ready[bank_q];
  assign start = state_q == IDLE && owed_q != 4'd0 && init_done && !win_hold && !win_drain;
  assign pre_request = state_q == CLOSE && target_open && target_pre_ready && !(issue_valid && issue_bank == bank_q);
  assign ref_request = state_q == WAIT && !target_open && target_row_ready && !row_lag;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = BLOCK;
        end
      end
      BLOCK: begin
        state_next = CLOSE;
      end
      CLOSE: begin
        if (pre_request || !target_open) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (ref_request) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      bank_q <= 4'd0;
      busy_q <= 16'd0;
    end else begin
      state_q <= state_next;
      if (ref_request) begin
        bank_q <= bank_q + 4'd1;
      end
      busy_q <= (state_next != IDLE) ? 16'd1 << bank_q : 16'd0;
    end
  end

  assign busy_bank = busy_q;
  assign request_bank = bank_q;
  assign owed = owed_any_q;
  assign running = state_q != IDLE;

endmodule
