package sch_pkg;

  localparam int NUM_PC = 8;
  localparam int NUM_CHANNELS = 4;
  localparam int NUM_BANKS = 16;
  localparam int ROW_W = 15;
  localparam int COL_W = 6;
  localparam int TXID_W = 13;
  localparam int TAG_W = 8;

  // Request kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_PIM = 2'd2;

  // Row commands, bits 18:16 when bit 19 is clear
  localparam logic [2:0] ROW_NOP = 3'd0;
  localparam logic [2:0] ROW_PRE = 3'd1;
  localparam logic [2:0] ROW_PREA = 3'd2;
  localparam logic [2:0] ROW_REF = 3'd3;
  localparam logic [2:0] ROW_ACTAB = 3'd4;

  // Column commands, bits 15:13
  localparam logic [2:0] COL_NOP = 3'd0;
  localparam logic [2:0] COL_RD = 3'd1;
  localparam logic [2:0] COL_WR = 3'd2;
  localparam logic [2:0] COL_MAC = 3'd3;
  localparam logic [2:0] COL_PWR = 3'd4;

  // Timing parameters as the register file holds them, floors applied
  typedef struct packed {
    logic [7:0] t_rcd;
    logic [7:0] t_rp;
    logic [7:0] t_ras;
    logic [7:0] t_rrd;
    logic [7:0] t_faw;
    logic [7:0] t_ccd_l;
    logic [7:0] t_ccd_s;
    logic [7:0] t_wtr;
    logic [7:0] t_rtw;
    logic [7:0] t_rtp;
    logic [7:0] t_wr;
    logic [7:0] t_rfc;
    logic [15:0] t_refi;
    logic [3:0] hit_cap;
    logic [7:0] turn_age;
  } timing_t;

endpackage
