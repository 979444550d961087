// Request intake at the north edge. The port register takes the pins straight
// into flops, and the decode stage behind it steers each request into its
// channel's distribution register, which the queues write at the next edge.
// Ready comes from a flop and stays high only while every queue has credit for
// all requests that can still be on their way, so an accepted request never
// waits here. The unit also counts complete descriptor sets, which gives each
// region request its ordering tag.
module sch_intake #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              noc_req_valid,
  input  logic [63:0]       noc_req_data,
  output logic              noc_req_ready,

  input  logic [14:0]       region_lo,
  input  logic [14:0]       region_hi,

  input  logic [7:0]        init_done,
  input  logic [7:0]        entry_freed,
  input  logic [7:0]        pchan_idle,
  input  logic [3:0]        desc_freed,
  input  logic [7:0]        sets_done,

  output logic [7:0]        dist_request,
  output logic [3:0]        dist_descriptor,
  output logic [3:0]        dist_write,
  output logic [3:0][3:0]   dist_bank,
  output logic [3:0][14:0]  dist_row,
  output logic [3:0][5:0]   dist_column,
  output logic [3:0][2:0]   dist_length,
  output logic [3:0][12:0]  dist_txid,
  output logic [3:0][1:0]   dist_qos,
  output logic [3:0]        dist_region,
  output logic [3:0][7:0]   dist_tag,
  output logic [3:0]        dist_op,
  output logic [3:0][3:0]   dist_count,

  output logic              region_inflight,
  output logic              normal_empty,
  output logic              all_empty,
  output logic              region_update_ok,
  output logic              malformed
);

  import sch_pkg::*;

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int DESC_DEPTH = 128;

  // Credit held back for requests not yet charged: the port register, the
  // request taken on the edge where ready falls, and the one after it.
  localparam int RESERVE = 3;

  // Port register
  // The pins load their flops with no gate in front, which leaves the whole
  // budget inside the block to the wire. The valid pin is qualified one stage
  // later by the ready value it was sampled under. The kind is loaded twice,
  // once for the control decode and once for the field multiplexers of the
  // four columns.
  logic         valid_pin_q;
  logic         ready_seen_q;
  logic         port_valid;
  logic [63:16] port_data_q;
  logic [1:0]   port_kind_q;
  logic         ready_q;

  always_ff @(posedge clk) begin
    valid_pin_q <= noc_req_valid;
    port_data_q <= noc_req_data[63:16];
    port_kind_q <= noc_req_data[63:62];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= ready_q;
    end
  end

  assign port_valid = valid_pin_q && ready_seen_q;

  logic unused_reserved_bits;
  assign unused_reserved_bits = ^noc_req_data[15:0];

  // Decode
  logic [1:0]  kind;
  logic        is_request;
  logic        is_descriptor;
  logic        is_reserved;
  logic [2:0]  request_pc;
  logic [1:0]  desc_channel;
  logic [14:0] request_row;
  logic [14:0] row;
  logic [5:0]  column;
  logic        in_region;

  assign kind = port_data_q[63:62];
  assign is_request = port_valid && (port_kind_q == KIND_READ || port_kind_q == KIND_WRITE);
  assign is_descriptor = port_valid && port_kind_q == KIND_PIM;
  assign is_reserved = port_valid && port_kind_q == 2'd3;
  assign request_pc = port_data_q[61:59];
  assign desc_channel = port_data_q[61:60];
  assign request_row = port_data_q[54:40];
  assign row = kind[1] ? port_data_q[57:43] : request_row;
  assign column = kind[1] ? port_data_q[42:37] : port_data_q[39:34];
  assign in_region = request_row >= region_lo && request_row <= region_hi;

  logic [7:0] request_charge;
  logic [3:0] desc_charge;

  always_comb begin
    request_charge = '0;
    desc_charge = '0;
    request_charge[request_pc] = is_request;
    desc_charge[desc_channel] = is_descriptor;
  end

  // Complete sets
  // ahead_q counts a channel's descriptors that are not yet part of a complete
  // set. A set completes on the descriptor that leaves no channel at zero.
  // The nonzero flags are kept in flops to keep the zero tests off the decode
  // path.
  logic [3:0][7:0] ahead_q;
  logic [3:0]      ahead_nonzero_q;
  logic [7:0]      sets_accepted_q;
  logic            set_complete;

  assign set_complete = is_descriptor && (&(ahead_nonzero_q | desc_charge));

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_q <= '0;
      ahead_nonzero_q <= '0;
      sets_accepted_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (desc_charge[c] && !set_complete) begin
          ahead_q[c] <= ahead_q[c] + 8'd1;
          ahead_nonzero_q[c] <= 1'b1;
        end else if (!desc_charge[c] && set_complete) begin
          ahead_q[c] <= ahead_q[c] - 8'd1;
          ahead_nonzero_q[c] <= ahead_q[c] != 8'd1;
        end
      end
      if (set_complete) begin
        sets_accepted_q <= sets_accepted_q + 8'd1;
      end
    end
  end

  // Credits
  logic [7:0][CREDIT_W-1:0] queue_credit_q;
  logic [3:0][7:0]          desc_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < 8; q++) begin
        queue_credit_q[q] <= CREDIT_W'(QUEUE_DEPTH);
      end
      for (int c = 0; c < 4; c++) begin
        desc_credit_q[c] <= 8'(DESC_DEPTH);
      end
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (entry_freed[q] && !request_charge[q]) begin
          queue_credit_q[q] <= queue_credit_q[q] + CREDIT_W'(1);
        end else if (!entry_freed[q] && request_charge[q]) begin
          queue_credit_q[q] <= queue_credit_q[q] - CREDIT_W'(1);
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (desc_freed[c] && !desc_charge[c]) begin
          desc_credit_q[c] <= desc_credit_q[c] + 8'd1;
        end else if (!desc_freed[c] && desc_charge[c]) begin
          desc_credit_q[c] <= desc_credit_q[c] - 8'd1;
        end
      end
    end
  end

  logic credits_ok;
  logic descs_drained;

  always_comb begin
    credits_ok = 1'b1;
    descs_drained = 1'b1;
    for (int q = 0; q < 8; q++) begin
      if (queue_credit_q[q] < CREDIT_W'(RESERVE)) begin
        credits_ok = 1'b0;
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (desc_credit_q[c] < 8'(RESERVE)) begin
        credits_ok = 1'b0;
      end
      if (desc_credit_q[c] != 8'(DESC_DEPTH)) begin
        descs_drained = 1'b0;
      end
    end
  end

  // Ready
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= credits_ok && (&init_done);
    end
  end

  assign noc_req_ready = ready_q;

  // Distribution registers
  // Only the valid bits are reset. The fields load on every cycle and are
  // meaningful only under a valid bit.
  logic [7:0] dist_request_q;
  logic [3:0] dist_descriptor_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dist_request_q <= '0;
      dist_descriptor_q <= '0;
    end else begin
      dist_request_q <= request_charge;
      dist_descriptor_q <= desc_charge;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      dist_write[c] <= kind[0];
      dist_bank[c] <= port_data_q[58:55];
      dist_row[c] <= row;
      dist_column[c] <= column;
      dist_length[c] <= port_data_q[33:31];
      dist_txid[c] <= port_data_q[30:18];
      dist_qos[c] <= port_data_q[17:16];
      dist_region[c] <= in_region;
      dist_tag[c] <= sets_accepted_q;
      dist_op[c] <= port_data_q[58];
      dist_count[c] <= port_data_q[36:33];
    end
  end

  assign dist_request = dist_request_q;
  assign dist_descriptor = dist_descriptor_q;

  // Region requests on their way
  // A region request is tracked from the port register until one cycle after
  // its queue write, when the queue's own registered region_block covers it.
  // sets_done is compared from a local copy, one cycle behind, which the
  // window allows for after each set.
  logic [7:0] sets_done_q;
  logic       region_dist_q;
  logic [7:0] region_dist_tag_q;
  logic       region_written_q;
  logic [7:0] region_written_tag_q;
  logic       region_inflight_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sets_done_q <= '0;
      region_dist_q <= 1'b0;
      region_written_q <= 1'b0;
      region_inflight_q <= 1'b0;
    end else begin
      sets_done_q <= sets_done;
      region_dist_q <= is_request && in_region;
      region_written_q <= region_dist_q;
      region_inflight_q <= (is_request && in_region && sets_accepted_q == sets_done_q)
                         || (region_dist_q && region_dist_tag_q == sets_done_q)
                         || (region_written_q && region_written_tag_q == sets_done_q);
    end
  end

  always_ff @(posedge clk) begin
    region_dist_tag_q <= sets_accepted_q;
    region_written_tag_q <= region_dist_tag_q;
  end

  assign region_inflight = region_inflight_q;

  // Empty status
  logic dist_any_q;
  logic normal_empty_q;
  logic all_empty_q;
  logic malformed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dist_any_q <= 1'b0;
      normal_empty_q <= 1'b0;
      all_empty_q <= 1'b0;
      malformed_q <= 1'b0;
    end else begin
      dist_any_q <= is_request || is_descriptor;
      normal_empty_q <= !port_valid && !dist_any_q && (&pchan_idle);
      all_empty_q <= !port_valid && !dist_any_q && (&pchan_idle) && descs_drained;
      malformed_q <= is_reserved;
    end
  end

  assign normal_empty = normal_empty_q;
  assign all_empty = all_empty_q;
  assign malformed = malformed_q;

  // A request in the port register is decoded against the region registers in
  // this cycle, so a deferred region write must also wait for it.
  assign region_update_ok = all_empty_q && !port_valid;

endmodule
