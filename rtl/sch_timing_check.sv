// Pseudo-channel timers: activate spacing, four-activate window, column
// spacing per bank group and read/write turnaround. Events come from the
// registered grants and the PIM pulses and are applied at the next edge, so
// every ready bit lags its grant by one cycle and the picker covers that
// cycle from its grant registers.
module sch_timing_check (
  input  logic                clk,
  input  logic                rst,
  input  sch_pkg::timing_t    timing,

  input  logic                act_event,
  input  logic                col_valid,
  input  logic [1:0]          col_group,
  input  logic                col_write,
  input  logic                pim_read,
  input  logic                pim_write,

  output logic                act_ready,
  output logic [3:0]          group_ready,
  output logic                read_ready,
  output logic                write_ready,
  output logic                short_spacing_slow
);

  function automatic logic [7:0] count_down(input logic [7:0] count);
    count_down = (count != 8'd0) ? count - 8'd1 : 8'd0;
  endfunction

  // Every timer counts two above the cycles left, so a timer that ends at 2
  // or below is ready and a command loads its parameter T unchanged. A load
  // replaces the running count only when it ends later. Comparing T with the
  // count before its decrement, and taking the ready bit from the select,
  // keeps the grant out of the compare.
  function automatic logic takes(input logic [7:0] load, input logic [7:0] count);
    takes = load >= count;
  endfunction

  function automatic logic low(input logic [7:0] count);
    low = count <= 8'd3;
  endfunction

  function automatic logic done(input logic [7:0] load);
    done = load <= 8'd2;
  endfunction

  // Activate spacing
  logic [7:0] rrd_count_q;
  logic       rrd_ready_q;
  logic       rrd_take;

  assign rrd_take = act_event && takes(timing.t_rrd, rrd_count_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      rrd_count_q <= 8'd0;
      rrd_ready_q <= 1'b1;
    end else begin
      rrd_count_q <= rrd_take ? timing.t_rrd : count_down(rrd_count_q);
      rrd_ready_q <= rrd_take ? done(timing.t_rrd) : low(rrd_count_q);
    end
  end

  // Four-activate window
  // Activates take the four slots in turn. The next activate reuses the slot
  // of the fourth one back, so it waits for that slot's window to end.
  logic [7:0] faw_count_q [4];
  logic [3:0] faw_slot_ready_next;
  logic [1:0] faw_slot_q;
  logic [1:0] faw_slot_next;
  logic       faw_ready_q;

  assign faw_slot_next = act_event ? faw_slot_q + 2'd1 : faw_slot_q;

  for (genvar slot = 0; slot < 4; slot++) begin : g_faw
    logic load;

    assign load = act_event && faw_slot_q == 2'(slot);
    assign faw_slot_ready_next[slot] = load ? done(timing.t_faw) : low(faw_count_q[slot]);

    always_ff @(posedge clk) begin
      if (rst) begin
        faw_count_q[slot] <= 8'd0;
      end else begin
        faw_count_q[slot] <= load ? timing.t_faw : count_down(faw_count_q[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      faw_slot_q <= 2'd0;
      faw_ready_q <= 1'b1;
    end else begin
      faw_slot_q <= faw_slot_next;
      faw_ready_q <= faw_slot_ready_next[faw_slot_next];
    end
  end

  assign act_ready = rrd_ready_q && faw_ready_q;

  // Column spacing per bank group
  // A PIM column counts against every bank group as a same-group column.
  logic [7:0] group_count_q [4];
  logic [3:0] group_ready_q;
  logic       group_event;
  logic       pim_column;

  assign pim_column = pim_read || pim_write;
  assign group_event = col_valid || pim_column;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic same;
    logic take;

    assign same = (col_valid && col_group == 2'(group)) || pim_column;
    assign take = group_event && (same ? takes(timing.t_ccd_l, group_count_q[group]) : takes(timing.t_ccd_s, group_count_q[group]));

    always_ff @(posedge clk) begin
      if (rst) begin
        group_count_q[group] <= 8'd0;
        group_ready_q[group] <= 1'b1;
      end else begin
        group_count_q[group] <= take ? (same ? timing.t_ccd_l : timing.t_ccd_s) : count_down(group_count_q[group]);
        group_ready_q[group] <= take ? (same ? done(timing.t_ccd_l) : done(timing.t_ccd_s)) : low(group_count_q[group]);
      end
    end
  end

  assign group_ready = group_ready_q;

  // Read/write turnaround
  logic       wtr_take;
  logic       rtw_take;
  logic [7:0] wtr_count_q;
  logic [7:0] rtw_count_q;
  logic       read_ready_q;
  logic       write_ready_q;

  assign wtr_take = ((col_valid && col_write) || pim_write) && takes(timing.t_wtr, wtr_count_q);
  assign rtw_take = ((col_valid && !col_write) || pim_read) && takes(timing.t_rtw, rtw_count_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      wtr_count_q <= 8'd0;
      rtw_count_q <= 8'd0;
      read_ready_q <= 1'b1;
      write_ready_q <= 1'b1;
    end else begin
      wtr_count_q <= wtr_take ? timing.t_wtr : count_down(wtr_count_q);
      rtw_count_q <= rtw_take ? timing.t_rtw : count_down(rtw_count_q);
      read_ready_q <= wtr_take ? done(timing.t_wtr) : low(wtr_count_q);
      write_ready_q <= rtw_take ? done(timing.t_rtw) : low(rtw_count_q);
    end
  end

  assign read_ready = read_ready_q;
  assign write_ready = write_ready_q;

  // With T_CCD_S above one the cycle after a column grant is closed to
  // every bank group. The register file floors the value at one.
  assign short_spacing_slow = |timing.t_ccd_s[7:1];

endmodule
