// Open rows and timers of the 16 banks of one pseudo-channel.
// Every event comes from a registered grant, or from a PIM pulse with the
// same timing, and is applied at the next edge. Each bank has a row timer
// (T_RCD while open, T_RP or T_RFC while closed) and a precharge timer
// (T_RAS, T_RTP, T_WR), each with a registered ready bit.
module sch_bank_table (
  input  logic                clk,
  input  logic                rst,
  input  sch_pkg::timing_t    timing,

  input  logic                act_valid,
  input  logic [3:0]          act_bank,
  input  logic [14:0]         act_row,
  input  logic                pre_valid,
  input  logic [3:0]          pre_bank,
  input  logic                prea_valid,
  input  logic                ref_valid,
  input  logic [3:0]          ref_bank,
  input  logic                col_valid,
  input  logic [3:0]          col_bank,
  input  logic                col_write,
  input  logic                pim_act,
  input  logic                pim_pre,
  input  logic                pim_read,
  input  logic                pim_write,

  input  logic [3:0]          lookup_bank,
  input  logic [14:0]         lookup_row,
  output logic                lookup_hit,

  output logic [15:0]         bank_open,
  output logic [15:0]         row_ready,
  output logic [15:0]         pre_ready,
  output logic                pim_open,
  output logic                timers_running
);

  logic [15:0]       open_q;
  logic [15:0]       open_next;
  logic [14:0]       open_row_q [16];
  logic [7:0]        row_count_q [16];
  logic [7:0]        pre_count_q [16];
  logic [15:0]       row_ready_q;
  logic [15:0]       pre_ready_q;
  logic              pim_open_q;
  logic              pim_open_next;

  // Row timer loads
  // A row timer loads T - 2 on the edge after the grant, so its ready bit
  // rises in time for a grant T cycles after the first. T_RCD loads T - 3
  // because a column reaches the pins a cycle after a row command.
  function automatic logic [7:0] minus(input logic [7:0] value, input logic [7:0] amount);
    minus = (value > amount) ? value - amount : 8'd0;
  endfunction

  logic [7:0] load_rcd;
  logic [7:0] load_rcd_all;
  logic [7:0] load_rp;
  logic [7:0] load_rfc;

  assign load_rcd = minus(timing.t_rcd, 8'd3);
  assign load_rcd_all = minus(timing.t_rcd, 8'd2);
  assign load_rp = minus(timing.t_rp, 8'd2);
  assign load_rfc = minus(timing.t_rfc, 8'd2);

  logic column_write;

  assign column_write = (col_valid && col_write) || pim_write;

  // PIM window state
  always_comb begin
    pim_open_next = pim_open_q;
    if (pim_act) begin
      pim_open_next = 1'b1;
    end
    if (pim_pre) begin
      pim_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pim_open_q <= 1'b0;
    end else begin
      pim_open_q <= pim_open_next;
    end
  end

  // Per-bank state
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic       act_here;
    logic       pre_here;
    logic       ref_here;
    logic       col_here;
    logic [7:0] row_count_next;
    logic [7:0] pre_count_next;

    assign act_here = act_valid && act_bank == 4'(bank);
    assign pre_here = (pre_valid && pre_bank == 4'(bank)) || prea_valid || pim_pre;
    assign ref_here = ref_valid && ref_bank == 4'(bank);
    assign col_here = (col_valid && col_bank == 4'(bank)) || pim_read || pim_write;

    always_comb begin
      open_next[bank] = open_q[bank];
      if (act_here || pim_act) begin
        open_next[bank] = 1'b1;
      end
      if (pre_here) begin
        open_next[bank] = 1'b0;
      end
    end

    // Row timer
    // The ready bits come from the event selects, not from the next count,
    // to keep the grant decode short.
    logic row_load;
    logic row_load_zero;
    logic row_count_low;

    assign row_count_low = row_count_q[bank][7:1] == 7'd0;

    always_comb begin
      row_load = 1'b1;
      if (ref_here) begin
        row_count_next = load_rfc;
        row_load_zero = load_rfc == 8'd0;
      end else if (pre_here) begin
        row_count_next = load_rp;
        row_load_zero = load_rp == 8'd0;
      end else if (act_here) begin
        row_count_next = load_rcd;
        row_load_zero = load_rcd == 8'd0;
      end else if (pim_act) begin
        row_count_next = load_rcd_all;
        row_load_zero = load_rcd_all == 8'd0;
      end else begin
        row_load = 1'b0;
        row_count_next = (row_count_q[bank] != 8'd0) ? row_count_q[bank] - 8'd1 : 8'd0;
        row_load_zero = 1'b0;
      end
    end

    // Precharge timer
    // It runs two above the cycles left, ready at 2 or below, so it loads T
    // unchanged and compares T with the count without a subtractor. A column
    // reaches it from the issue register, a cycle after the grant, and the
    // picker holds the bank's precharge until then. A load only replaces a
    // count that ends sooner.
    logic pre_take;
    logic pre_count_low;
    logic extend_read;
    logic extend_write;

    assign pre_count_low = pre_count_q[bank] <= 8'd3;
    assign extend_read = timing.t_rtp >= pre_count_q[bank];
    assign extend_write = timing.t_wr >= pre_count_q[bank];
    assign pre_take = col_here && (column_write ? extend_write : extend_read);

    always_comb begin
      if (act_here || pim_act) begin
        pre_count_next = timing.t_ras;
      end else if (pre_take) begin
        pre_count_next = column_write ? timing.t_wr : timing.t_rtp;
      end else begin
        pre_count_next = (pre_count_q[bank] != 8'd0) ? pre_count_q[bank] - 8'd1 : 8'd0;
      end
    end

    // After reset every bank counts as open with its timers at their maximum.
    always_ff @(posedge clk) begin
      if (rst) begin
        open_q[bank] <= 1'b1;
        row_count_q[bank] <= 8'd255;
        pre_count_q[bank] <= 8'd255;
        row_ready_q[bank] <= 1'b0;
        pre_ready_q[bank] <= 1'b0;
      end else begin
        open_q[bank] <= open_next[bank];
        row_count_q[bank] <= row_count_next;
        pre_count_q[bank] <= pre_count_next;
        row_ready_q[bank] <= row_load ? row_load_zero : row_count_low;
        if (act_here || pim_act) begin
          pre_ready_q[bank] <= timing.t_ras <= 8'd2;
        end else if (pre_take) begin
          pre_ready_q[bank] <= column_write ? timing.t_wr <= 8'd2 : timing.t_rtp <= 8'd2;
        end else begin
          pre_ready_q[bank] <= pre_count_low;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (act_here) begin
        open_row_q[bank] <= act_row;
      end
    end
  end

  // Row hit of an entry written at this edge
  logic [14:0] lookup_open_row;
  logic        lookup_open;

  assign lookup_open_row = (act_valid && act_bank == lookup_bank) ? act_row : open_row_q[lookup_bank];
  assign lookup_open = open_next[lookup_bank];
  assign lookup_hit = lookup_open && !pim_open_next && lookup_open_row == lookup_row;

  assign bank_open = open_q;
  assign row_ready = row_ready_q;
  assign pre_ready = pre_ready_q;
  assign pim_open = pim_open_q;
  assign timers_running = !(&row_ready_q) || !(&pre_ready_q);

endmodule
