// Register file on core_clk. A request level from the register port front end
// is synchronized in, the access is performed from the front end's steady
// address and data, and an acknowledge level is raised with the read data held
// until the request falls. Writes to the PIM row region wait until the intake,
// the queues and the descriptor queues are empty. Every value is stored with
// its floor applied, so the timing outputs need no further clamping.
module sch_csr (
  input  logic             clk,
  input  logic             rst,

  input  logic             request,
  input  logic             request_write,
  input  logic [13:0]      request_address,
  input  logic [15:0]      request_data,
  output logic             acknowledge,
  output logic [31:0]      acknowledge_data,

  input  logic             window_active,
  input  logic             all_empty,
  input  logic             region_update_ok,
  input  logic             malformed,
  input  logic [3:0][7:0]  desc_fill,
  input  logic [31:0]      sets_done_count,

  output sch_pkg::timing_t timing,
  output logic             pim_enable,
  output logic [14:0]      region_lo,
  output logic [14:0]      region_hi,
  output logic [15:0]      pim_force,
  output logic [15:0]      pim_gap
);

  import sch_pkg::*;

  // Word addresses
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_STATUS = 14'h001;
  localparam logic [13:0] ADDR_MALFORMED = 14'h002;
  localparam logic [13:0] ADDR_DESC_FILL = 14'h003;
  localparam logic [13:0] ADDR_SETS_DONE = 14'h004;
  localparam logic [13:0] ADDR_T_RCD = 14'h040;
  localparam logic [13:0] ADDR_T_RP = 14'h041;
  localparam logic [13:0] ADDR_T_RAS = 14'h042;
  localparam logic [13:0] ADDR_T_RRD = 14'h043;
  localparam logic [13:0] ADDR_T_FAW = 14'h044;
  localparam logic [13:0] ADDR_T_CCD_L = 14'h045;
  localparam logic [13:0] ADDR_T_CCD_S = 14'h046;
  localparam logic [13:0] ADDR_T_WTR = 14'h047;
  localparam logic [13:0] ADDR_T_RTW = 14'h048;
  localparam logic [13:0] ADDR_T_RTP = 14'h049;
  localparam logic [13:0] ADDR_T_WR = 14'h04A;
  localparam logic [13:0] ADDR_T_RFC = 14'h04B;
  localparam logic [13:0] ADDR_T_REFI = 14'h04C;
  localparam logic [13:0] ADDR_HIT_CAP = 14'h04D;
  localparam logic [13:0] ADDR_TURN_AGE = 14'h04E;
  localparam logic [13:0] ADDR_PIM_CTRL = 14'h080;
  localparam logic [13:0] ADDR_REGION_LO = 14'h081;
  localparam logic [13:0] ADDR_REGION_HI = 14'h082;
  localparam logic [13:0] ADDR_PIM_FORCE = 14'h083;
  localparam logic [13:0] ADDR_PIM_GAP = 14'h084;

  localparam logic [31:0] ID_VALUE = 32'h5343_0001;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  // Request synchronizer
  logic request_sync;

  sch_sync #(
    .STAGES(2)
  ) u_req_sync (
    .clk(clk),
    .rst(rst),
    .in (request),
    .out(request_sync)
  );

  // Local copy of the transfer
  // The front end holds its fields steady from a cycle before the request
  // level rises, so they are taken here on every idle cycle and the copy from
  // the edge that sees the level is the one used.
  state_t      state_q;
  logic        write_q;
  logic [13:0] address_q;
  logic [15:0] data_q;

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      write_q <= request_write;
      address_q <= request_address;
      data_q <= request_data;
    end
  end

  // Access control
  logic deferred;
  logic do_write;
  logic do_read;

  assign deferred = address_q == ADDR_REGION_LO || address_q == ADDR_REGION_HI;
  assign do_read = state_q == ACCESS && !write_q;
  assign do_write = state_q == ACCESS && write_q && (!deferred || region_update_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_sync) begin
            state_q <= ACCESS;
          end
        end

        // A deferred write waits here for empty queues. If a port reset
        // withdraws its request meanwhile, the write is dropped.
        ACCESS: begin
          if (do_read || do_write) begin
            state_q <= ACKNOWLEDGE;
          end else if (!request_sync) begin
            state_q <= IDLE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // The acknowledge level crosses to cfg_clk, so it leaves from a flop of its
  // own rather than from a decode of the state, which could glitch.
  logic acknowledge_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= 1'b0;
    end else if (state_q == ACCESS && (do_read || do_write)) begin
      acknowledge_q <= 1'b1;
    end else if (state_q == ACKNOWLEDGE && !request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  assign acknowledge = acknowledge_q;

  // Registers
  timing_t     timing_q;
  logic        enable_q;
  logic [14:0] region_lo_q;
  logic [14:0] region_hi_q;
  logic [15:0] force_q;
  logic [15:0] gap_q;
  logic [15:0] malformed_q;

  function automatic logic [7:0] floor8(input logic [7:0] value, input logic [7:0] minimum);
    return value < minimum ? minimum : value;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      timing_q.t_rcd <= 8'd255;
      timing_q.t_rp <= 8'd255;
      timing_q.t_ras <= 8'd255;
      timing_q.t_rrd <= 8'd255;
      timing_q.t_faw <= 8'd255;
      timing_q.t_ccd_l <= 8'd255;
      timing_q.t_ccd_s <= 8'd255;
      timing_q.t_wtr <= 8'd255;
      timing_q.t_rtw <= 8'd255;
      timing_q.t_rtp <= 8'd255;
      timing_q.t_wr <= 8'd255;
      timing_q.t_rfc <= 8'd255;
      timing_q.t_refi <= 16'd219;
      timing_q.hit_cap <= 4'd4;
      timing_q.turn_age <= 8'd32;
      enable_q <= 1'b0;
      region_lo_q <= 15'd1;
      region_hi_q <= 15'd0;
      force_q <= 16'd1024;
      gap_q <= 16'd4096;
    end else if (do_write) begin
      case (address_q)
        ADDR_T_RCD: timing_q.t_rcd <= floor8(data_q[7:0], 8'd2);
        ADDR_T_RP: timing_q.t_rp <= floor8(data_q[7:0], 8'd2);
        ADDR_T_RAS: timing_q.t_ras <= floor8(data_q[7:0], 8'd2);
        ADDR_T_RRD: timing_q.t_rrd <= floor8(data_q[7:0], 8'd2);
        ADDR_T_FAW: timing_q.t_faw <= floor8(data_q[7:0], 8'd2);
        ADDR_T_CCD_L: timing_q.t_ccd_l <= floor8(data_q[7:0], 8'd2);
        ADDR_T_CCD_S: timing_q.t_ccd_s <= floor8(data_q[7:0], 8'd1);
        ADDR_T_WTR: timing_q.t_wtr <= floor8(data_q[7:0], 8'd2);
        ADDR_T_RTW: timing_q.t_rtw <= floor8(data_q[7:0], 8'd2);
        ADDR_T_RTP: timing_q.t_rtp <= floor8(data_q[7:0], 8'd2);
        ADDR_T_WR: timing_q.t_wr <= floor8(data_q[7:0], 8'd2);
        ADDR_T_RFC: timing_q.t_rfc <= floor8(data_q[7:0], 8'd2);
        ADDR_T_REFI: timing_q.t_refi <= data_q[15:0] < 16'd64 ? 16'd64 : data_q[15:0];
        ADDR_HIT_CAP: timing_q.hit_cap <= data_q[3:0] == 4'd0 ? 4'd1 : data_q[3:0];
        ADDR_TURN_AGE: timing_q.turn_age <= floor8(data_q[7:0], 8'd2);
        ADDR_PIM_CTRL: enable_q <= data_q[0];
        ADDR_REGION_LO: region_lo_q <= data_q[14:0];
        ADDR_REGION_HI: region_hi_q <= data_q[14:0];
        ADDR_PIM_FORCE: force_q <= data_q[15:0];
        ADDR_PIM_GAP: gap_q <= data_q[15:0];
        default: ;
      endcase
    end
  end

  // Reserved-kind counter, cleared by any write to it
  always_ff @(posedge clk) begin
    if (rst || (do_write && address_q == ADDR_MALFORMED)) begin
      malformed_q <= '0;
    end else if (malformed && malformed_q != '1) begin
      malformed_q <= malformed_q + 16'd1;
    end
  end

  // Read data
  // It is loaded only when a read is performed and then held steady under the
  // acknowledge level. It has no reset, so an acknowledge that is already in
  // the front end's synchronizer when the core is reset still carries the data
  // of the access that was done.
  logic [31:0] read_value;
  logic [31:0] read_data_q;

  always_comb begin
    case (address_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {30'd0, all_empty, window_active};
      ADDR_MALFORMED: read_value = {16'd0, malformed_q};
      ADDR_DESC_FILL: read_value = desc_fill;
      ADDR_SETS_DONE: read_value = sets_done_count;
      ADDR_T_RCD: read_value = {24'd0, timing_q.t_rcd};
      ADDR_T_RP: read_value = {24'd0, timing_q.t_rp};
      ADDR_T_RAS: read_value = {24'd0, timing_q.t_ras};
      ADDR_T_RRD: read_value = {24'd0, timing_q.t_rrd};
      ADDR_T_FAW: read_value = {24'd0, timing_q.t_faw};
      ADDR_T_CCD_L: read_value = {24'd0, timing_q.t_ccd_l};
      ADDR_T_CCD_S: read_value = {24'd0, timing_q.t_ccd_s};
      ADDR_T_WTR: read_value = {24'd0, timing_q.t_wtr};
      ADDR_T_RTW: read_value = {24'd0, timing_q.t_rtw};
      ADDR_T_RTP: read_value = {24'd0, timing_q.t_rtp};
      ADDR_T_WR: read_value = {24'd0, timing_q.t_wr};
      ADDR_T_RFC: read_value = {24'd0, timing_q.t_rfc};
      ADDR_T_REFI: read_value = {16'd0, timing_q.t_refi};
      ADDR_HIT_CAP: read_value = {28'd0, timing_q.hit_cap};
      ADDR_TURN_AGE: read_value = {24'd0, timing_q.turn_age};
      ADDR_PIM_CTRL: read_value = {31'd0, enable_q};
      ADDR_REGION_LO: read_value = {17'd0, region_lo_q};
      ADDR_REGION_HI: read_value = {17'd0, region_hi_q};
      ADDR_PIM_FORCE: read_value = {16'd0, force_q};
      ADDR_PIM_GAP: read_value = {16'd0, gap_q};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      read_data_q <= read_value;
    end
  end

  assign acknowledge_data = read_data_q;

  assign timing = timing_q;
  assign pim_enable = enable_q;
  assign region_lo = region_lo_q;
  assign region_hi = region_hi_q;
  assign pim_force = force_q;
  assign pim_gap = gap_q;

endmodule
