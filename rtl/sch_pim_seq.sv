// PIM sequencer of one channel. Descriptors are kept in acceptance order in a
// 128-entry queue in the descriptor SRAM, and the head is read ahead into
// flops so that it is ready before its window opens. Under the window unit's
// strobes the sequencer builds the lane's all-bank commands, the same on both
// pseudo-channels, and it pops the head when the window's PREA leaves.
module sch_pim_seq (
  input  logic        clk,
  input  logic        rst,

  input  logic        desc_write,
  input  logic        desc_op,
  input  logic [14:0] desc_row,
  input  logic [5:0]  desc_column,
  input  logic [3:0]  desc_count,

  input  logic        act_strobe,
  input  logic        col_strobe,
  input  logic        pre_strobe,
  input  logic        pop,

  output logic        head_valid,
  output logic        head_op,
  output logic [3:0]  head_count,
  output logic [7:0]  fill,
  output logic        desc_freed,

  output logic [19:0] row_cmd,
  output logic [15:0] col_cmd
);

  import sch_pkg::*;

  localparam int FIELD_W = 26;

  // Descriptor queue
  logic [6:0] write_pointer_q;
  logic [6:0] read_pointer_q;
  logic [7:0] stored_q;
  logic [7:0] fill_q;
  logic       read_pending_q;
  logic       head_valid_q;
  logic       read_enable;

  assign read_enable = !head_valid_q && !read_pending_q && stored_q != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      fill_q <= '0;
      read_pending_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + {6'd0, desc_write};
      read_pointer_q <= read_pointer_q + {6'd0, read_enable};
      if (desc_write && !read_enable) begin
        stored_q <= stored_q + 8'd1;
      end else if (!desc_write && read_enable) begin
        stored_q <= stored_q - 8'd1;
      end
      if (desc_write && !pop) begin
        fill_q <= fill_q + 8'd1;
      end else if (!desc_write && pop) begin
        fill_q <= fill_q - 8'd1;
      end
      read_pending_q <= read_enable;
      if (read_pending_q) begin
        head_valid_q <= 1'b1;
      end else if (pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  // Unused data bits are tied low to spare hold buffers on the macro pins.
  logic [63:0] write_data;
  logic [63:0] read_data;

  assign write_data = {{(64 - FIELD_W){1'b0}}, desc_op, desc_row, desc_column, desc_count};

  sch_sram_128x64 u_desc_sram (
    .clk          (clk),
    .write_enable (desc_write),
    .write_address(write_pointer_q),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_address (read_pointer_q),
    .read_data    (read_data)
  );

  logic unused_read_bits;
  assign unused_read_bits = ^read_data[63:FIELD_W];

  // Head descriptor
  logic        head_op_q;
  logic [14:0] head_row_q;
  logic [5:0]  head_column_q;
  logic [3:0]  head_count_q;

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      {head_op_q, head_row_q, head_column_q, head_count_q} <= read_data[FIELD_W-1:0];
    end
  end

  assign head_valid = head_valid_q;
  assign head_op = head_op_q;
  assign head_count = head_count_q;
  assign fill = fill_q;
  assign desc_freed = pop;

  // Column offset within the burst
  logic [5:0] offset_q;

  always_ff @(posedge clk) begin
    if (rst || act_strobe) begin
      offset_q <= '0;
    end else if (col_strobe) begin
      offset_q <= offset_q + 6'd1;
    end
  end

  // All-bank commands
  logic [5:0] column;

  assign column = head_column_q + offset_q;

  always_comb begin
    row_cmd = '0;
    col_cmd = '0;
    if (act_strobe) begin
      row_cmd = {1'b0, ROW_ACTAB, 1'b0, head_row_q};
    end else if (pre_strobe) begin
      row_cmd = {1'b0, ROW_PREA, 16'd0};
    end
    if (col_strobe) begin
      col_cmd = {(head_op_q ? COL_PWR : COL_MAC), 4'd0, column, 3'd0};
    end
  end

endmodule
