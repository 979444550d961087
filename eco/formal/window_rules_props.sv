// The start of a PIM window against the command timing rules, on one pseudo-channel
`include "window_rules_task.svh"

module window_rules_props #(
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  // requests and descriptors from the distribution register
  input  logic             ins_valid,
  input  logic             ins_write,
  input  logic [3:0]       ins_bank,
  input  logic [14:0]      ins_row,
  input  logic [5:0]       ins_column,
  input  logic [2:0]       ins_length,
  input  logic [12:0]      ins_txid,
  input  logic [1:0]       ins_qos,
  input  logic             ins_region,
  input  logic [7:0]       ins_tag,
  input  logic             desc_write,
  input  logic             desc_op,
  input  logic [14:0]      desc_row,
  input  logic [5:0]       desc_column,
  input  logic [3:0]       desc_count,
  input  logic             col_stall,
  // registers
  input  sch_pkg::timing_t timing,
  input  logic             enable,
  input  logic [15:0]      pim_force,
  input  logic [15:0]      pim_gap,
  // the rest of the block
  input  logic [3:1]       other_head_valid,
  input  logic [3:1]       other_head_op,
  input  logic [3:1][3:0]  other_head_count,
  input  logic             normal_empty,
  input  logic             region_inflight,
  input  logic [7:1]       other_region_block,
  input  logic [7:1]       other_refresh_owed,
  input  logic [7:1]       other_win_ready,
  input  logic [7:1]       other_row_idle,
  input  logic [7:1]       other_col_ready
);

  import sch_pkg::*;

  // Only pseudo-channel 0 is modelled, with its channel's sequencer and lane,
  // wired as sch_channel wires them. The eight pseudo-channels are the same
  // RTL (PC_INDEX is read nowhere), and the window sees the other seven only
  // through the free bits below, so what holds here holds on each of them.

  // Window unit
  logic [3:0]      head_valid;
  logic [3:0]      head_op;
  logic [3:0][3:0] head_count;
  logic [7:0]      region_block;
  logic [7:0]      refresh_owed;
  logic [7:0]      win_ready;
  logic [7:0]      row_idle;
  logic [7:0]      col_ready;
  logic            win_hold;
  logic            win_drain;
  logic            act_strobe;
  logic [3:0]      col_strobe;
  logic            pre_strobe;
  logic            pop;
  logic [7:0]      pim_read;
  logic [7:0]      pim_write;
  logic [7:0]      sets_done;
  logic [31:0]     sets_done_count;
  logic            window_active;
  logic            forced_window;

  assign head_valid[3:1] = other_head_valid;
  assign head_op[3:1] = other_head_op;
  assign head_count[3:1] = other_head_count;
  assign region_block[7:1] = other_region_block;
  assign refresh_owed[7:1] = other_refresh_owed;
  assign win_ready[7:1] = other_win_ready;
  assign row_idle[7:1] = other_row_idle;
  assign col_ready[7:1] = other_col_ready;

  sch_pim_window u_window (
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .pim_force      (pim_force),
    .pim_gap        (pim_gap),
    .t_rcd          (timing.t_rcd),
    .t_ras          (timing.t_ras),
    .t_rp           (timing.t_rp),
    .t_ccd_l        (timing.t_ccd_l),
    .t_ccd_s        (timing.t_ccd_s),
    .t_rtp          (timing.t_rtp),
    .t_wr           (timing.t_wr),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_count     (head_count),
    .normal_empty   (normal_empty),
    .region_inflight(region_inflight),
    .region_block   (region_block),
    .refresh_owed   (refresh_owed),
    .win_ready      (win_ready),
`ifndef RELEASE_1_1
    .row_idle       (row_idle),
    .col_ready      (col_ready),
`endif
    .win_hold       (win_hold),
    .win_drain      (win_drain),
    .act_strobe     (act_strobe),
    .col_strobe     (col_strobe),
    .pre_strobe     (pre_strobe),
    .pop            (pop),
    .pim_read       (pim_read),
    .pim_write      (pim_write),
    .sets_done      (sets_done),
    .sets_done_count(sets_done_count),
    .window_active  (window_active),
    .forced_window  (forced_window)
  );

  // Pseudo-channel 0
  logic        entry_freed;
  logic        idle;
  logic        init_done;
  logic [19:0] row_cmd;
  logic [15:0] col_cmd;
  logic        col_report;
  logic [12:0] col_txid;

  sch_pchan #(
    .PC_INDEX   (0),
    .QUEUE_DEPTH(DEPTH)
  ) u_pchan (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ins_valid   (ins_valid),
    .ins_write   (ins_write),
    .ins_bank    (ins_bank),
    .ins_row     (ins_row),
    .ins_column  (ins_column),
    .ins_length  (ins_length),
    .ins_txid    (ins_txid),
    .ins_qos     (ins_qos),
    .ins_region  (ins_region),
    .ins_tag     (ins_tag),
    .entry_freed (entry_freed),
    .idle        (idle),
    .init_done   (init_done),
    .timing      (timing),
    .sets_done   (sets_done),
    .region_block(region_block[0]),
    .win_hold    (win_hold),
    .win_drain   (win_drain),
    .win_ready   (win_ready[0]),
`ifndef RELEASE_1_1
    .row_idle    (row_idle[0]),
    .win_write   (head_op[0]),
    .col_ready   (col_ready[0]),
`endif
    .refresh_owed(refresh_owed[0]),
    .pim_act     (act_strobe),
    .pim_pre     (pre_strobe),
    .pim_read    (pim_read[0]),
    .pim_write   (pim_write[0]),
    .col_stall   (col_stall),
    .row_cmd     (row_cmd),
    .col_cmd     (col_cmd),
    .col_report  (col_report),
    .col_txid    (col_txid)
  );

  // Sequencer and lane of channel 0
  // The lane's other slot, pseudo-channel 1, is left silent.
  logic [7:0]  fill;
  logic        desc_freed;
  logic [19:0] pim_row_cmd;
  logic [15:0] pim_col_cmd;
  logic [71:0] lane_cmd;
  logic        fwd_clk;

  sch_pim_seq u_pim_seq (
    .clk        (clk),
    .rst        (rst),
`ifdef RELEASE_2_0
    .scan_en    (scan_en),
`endif
    .desc_write (desc_write),
    .desc_op    (desc_op),
    .desc_row   (desc_row),
    .desc_column(desc_column),
    .desc_count (desc_count),
    .act_strobe (act_strobe),
    .col_strobe (col_strobe[0]),
    .pre_strobe (pre_strobe),
    .pop        (pop),
    .head_valid (head_valid[0]),
    .head_op    (head_op[0]),
    .head_count (head_count[0]),
    .fill       (fill),
    .desc_freed (desc_freed),
    .row_cmd    (pim_row_cmd),
    .col_cmd    (pim_col_cmd)
  );

  sch_lane u_lane (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .even_row_cmd(row_cmd),
    .even_col_cmd(col_cmd),
    .odd_row_cmd (20'd0),
    .odd_col_cmd (16'd0),
    .pim_row_cmd (pim_row_cmd),
    .pim_col_cmd (pim_col_cmd),
    .lane_cmd    (lane_cmd),
    .fwd_clk     (fwd_clk)
  );

  // Environment
  logic first_q = 1'b1;
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
    started_q <= !first_q;
  end

  sch_pkg::timing_t timing_q;

  always_ff @(posedge clk) begin
    timing_q <= timing;
  end

  // formalff -declockgate gives the gated flops the enable that the gate's
  // latch holds while clk is low, so clk is held low. The timing registers are
  // held from the first cycle on, at or above the floors that the register
  // file applies. The intake takes nothing before every pseudo-channel has
  // closed its banks after reset, so no request or descriptor arrives while
  // init_done is low.
  always_comb begin
    assume (!clk);
    assume (!scan_en);
    if (first_q) begin
      assume (rst);
    end else begin
      assume (timing == timing_q);
    end
    assume (timing.t_rcd >= 8'd2 && timing.t_rp >= 8'd2 && timing.t_ras >= 8'd2 && timing.t_rrd >= 8'd2);
    assume (timing.t_faw >= 8'd2 && timing.t_ccd_l >= 8'd2 && timing.t_ccd_s >= 8'd1);
    assume (timing.t_wtr >= 8'd2 && timing.t_rtw >= 8'd2 && timing.t_rtp >= 8'd2 && timing.t_wr >= 8'd2);
    assume (timing.t_rfc >= 8'd2 && timing.t_refi >= 16'd64 && timing.hit_cap >= 4'd1 && timing.turn_age >= 8'd2);
    assume ((!ins_valid && !desc_write) || init_done);
  end

  // Commands at the lane
  // They are counted at the lane's register inputs, one edge before the pins.
  // A row grant leaves sch_pchan on row_cmd from the picker's grant register,
  // a column leaves on col_cmd from the issue register a cycle after its grant,
  // and the sequencer decodes ACTAB, MAC, PWR and PREA from the window's strobe
  // registers in the cycle of the strobe. The lane loads all three into one
  // register with no enable, so each command is at the pins exactly one edge
  // later and every spacing counted here is the spacing at the pins.
  logic [35:0] slot;
  logic        act;
  logic        pre;
  logic        prea;
  logic        refresh;
  logic        actab;
  logic [3:0]  row_bank;
  logic        rd;
  logic        wr;
  logic        mac;
  logic        pwr;
  logic [1:0]  col_group;

  assign slot = u_lane.even_slot;
  assign act = slot[19];
  assign pre = !slot[19] && slot[18:16] == ROW_PRE;
  assign prea = !slot[19] && slot[18:16] == ROW_PREA;
  assign refresh = !slot[19] && slot[18:16] == ROW_REF;
  assign actab = !slot[19] && slot[18:16] == ROW_ACTAB;
  assign row_bank = slot[15:12];
  assign rd = slot[35:33] == COL_RD;
  assign wr = slot[35:33] == COL_WR;
  assign mac = slot[35:33] == COL_MAC;
  assign pwr = slot[35:33] == COL_PWR;
  assign col_group = slot[32:31];

  // Cycles since each command
  // A counter reads 1 in the cycle after its command and stops at LONG_AGO. A
  // core reset clears them all as if no command had been issued: the lane is
  // zero in reset, and the first command after it is the PREA 256 cycles
  // later, beyond every timing value.
  localparam logic [8:0] LONG_AGO = 9'h1ff;

  function automatic logic [8:0] aged(input logic [8:0] age);
    return age == LONG_AGO ? age : age + 9'd1;
  endfunction

  logic [8:0] since_pre_q [16];
  logic [8:0] since_ref_q [16];
  logic [8:0] activate_age_q [4];
  logic [8:0] since_group_q [4];
  logic [8:0] since_column_q;
  logic [8:0] since_normal_q;
  logic [8:0] since_all_bank_q;
  logic [8:0] since_write_q;
  logic [8:0] since_read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 16; b++) begin
        since_pre_q[b] <= LONG_AGO;
        since_ref_q[b] <= LONG_AGO;
      end
      for (int k = 0; k < 4; k++) begin
        activate_age_q[k] <= LONG_AGO;
        since_group_q[k] <= LONG_AGO;
      end
      since_column_q <= LONG_AGO;
      since_normal_q <= LONG_AGO;
      since_all_bank_q <= LONG_AGO;
      since_write_q <= LONG_AGO;
      since_read_q <= LONG_AGO;
    end else begin
      for (int b = 0; b < 16; b++) begin
        since_pre_q[b] <= prea || (pre && row_bank == 4'(b)) ? 9'd1 : aged(since_pre_q[b]);
        since_ref_q[b] <= refresh && row_bank == 4'(b) ? 9'd1 : aged(since_ref_q[b]);
      end
      activate_age_q[0] <= act || actab ? 9'd1 : aged(activate_age_q[0]);
      for (int k = 1; k < 4; k++) begin
        activate_age_q[k] <= aged(act || actab ? activate_age_q[k - 1] : activate_age_q[k]);
      end
      for (int g = 0; g < 4; g++) begin
        since_group_q[g] <= mac || pwr || ((rd || wr) && col_group == 2'(g)) ? 9'd1 : aged(since_group_q[g]);
      end
      since_column_q <= rd || wr || mac || pwr ? 9'd1 : aged(since_column_q);
      since_normal_q <= rd || wr ? 9'd1 : aged(since_normal_q);
      since_all_bank_q <= mac || pwr ? 9'd1 : aged(since_all_bank_q);
      since_write_q <= wr || pwr ? 9'd1 : aged(since_write_q);
      since_read_q <= rd || mac ? 9'd1 : aged(since_read_q);
    end
  end

  logic [8:0] t_rcd;
  logic [8:0] t_rp;
  logic [8:0] t_rrd;
  logic [8:0] t_faw;
  logic [8:0] t_ccd_l;
  logic [8:0] t_ccd_s;
  logic [8:0] t_wtr;
  logic [8:0] t_rtw;
  logic [8:0] t_rfc;

  assign t_rcd = 9'(timing.t_rcd);
  assign t_rp = 9'(timing.t_rp);
  assign t_rrd = 9'(timing.t_rrd);
  assign t_faw = 9'(timing.t_faw);
  assign t_ccd_l = 9'(timing.t_ccd_l);
  assign t_ccd_s = 9'(timing.t_ccd_s);
  assign t_wtr = 9'(timing.t_wtr);
  assign t_rtw = 9'(timing.t_rtw);
  assign t_rfc = 9'(timing.t_rfc);

`ifdef RP_RULES
  // (a) ACTAB, T_RP of each bank
  logic [15:0] rp_met;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      rp_met[b] = since_pre_q[b] >= t_rp;
    end
  end

  always_comb begin
    if (!rst && actab) begin
      rp_kept: assert (&rp_met);
    end
  end
`endif

`ifdef RFC_RULES
  // (a) ACTAB, T_RFC of each bank
  // The proof takes the banks in two halves (RFC_LOW, RFC_HIGH), each with
  // the steps of its own banks, to keep each induction small.
`ifdef RFC_LOW
  localparam logic [15:0] RFC_BANKS = 16'h00ff;
`elsif RFC_HIGH
  localparam logic [15:0] RFC_BANKS = 16'hff00;
`else
  localparam logic [15:0] RFC_BANKS = 16'hffff;
`endif
  logic [15:0] rfc_met;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
`ifdef WRONG
      rfc_met[b] = !RFC_BANKS[b] || since_ref_q[b] >= t_rfc + t_rp;
`else
      rfc_met[b] = !RFC_BANKS[b] || since_ref_q[b] >= t_rfc;
`endif
    end
  end

  always_comb begin
    if (!rst && actab) begin
      rfc_kept: assert (&rfc_met);
    end
  end
`endif

`ifdef SPACING_RULES
  // (a) ACTAB, activate spacing
  always_comb begin
    if (!rst && actab) begin
      rrd_kept: assert (activate_age_q[0] >= t_rrd);
      faw_kept: assert (activate_age_q[3] >= t_faw);
    end
  end
`endif

`ifdef COLUMN_RULES
  // (b) MAC and PWR
  // An all-bank column counts against every bank group, so T_CCD_L applies
  // from the last column of each group and T_CCD_S from the last column of
  // any kind. T_RCD is asked from the last activate of either kind.
  logic [3:0] ccd_l_met;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
`ifdef WRONG
      ccd_l_met[g] = since_group_q[g] >= t_ccd_l + t_rcd;
`else
      ccd_l_met[g] = since_group_q[g] >= t_ccd_l;
`endif
    end
  end

  always_comb begin
    if (!rst && (mac || pwr)) begin
      rcd_kept: assert (activate_age_q[0] >= t_rcd);
      ccd_l_kept: assert (&ccd_l_met);
      ccd_s_kept: assert (since_column_q >= t_ccd_s);
    end
    if (!rst && mac) begin
      wtr_kept: assert (since_write_q >= t_wtr);
    end
    if (!rst && pwr) begin
      rtw_kept: assert (since_read_q >= t_rtw);
    end
  end
`endif

`ifndef PROPERTY_ONLY
  // Steps of the proof
  // The state of the window and the pseudo-channel that the rules rest on,
  // each proved with them.
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SETTLE = 3'd1;
  localparam logic [2:0] WAIT_READY = 3'd2;
  localparam logic [2:0] ACTIVATE = 3'd3;
  localparam logic [2:0] COLUMNS = 3'd4;
  localparam logic [2:0] TAIL = 3'd5;
  localparam logic [2:0] RECOVER = 3'd6;

  logic [2:0]         state;
  logic               open_window;
  logic [7:0]         column_wait;
  logic [15:0]        bank_open;
  logic [15:0]        row_ready;
  logic [7:0]         row_count [16];
  logic               refresh_running;
  logic               col_granted;
  logic               issue_valid;
  logic [2*DEPTH+2:0] row_grants;
  logic [DEPTH-1:0]   col_grants;
  logic               quiet;

  assign state = u_window.state_q;
  assign open_window = (state == ACTIVATE || state == COLUMNS || state == TAIL) && !u_window.act_q;
  assign column_wait = (timing.t_ccd_l > timing.t_ccd_s ? timing.t_ccd_l : timing.t_ccd_s) - 8'd1;
  assign bank_open = u_pchan.u_banks.open_q;
  assign row_ready = u_pchan.u_banks.row_ready_q;
  assign refresh_running = u_pchan.u_refresh.state_q != 2'd0;
  assign col_granted = |u_pchan.u_picker.col_grant_q;
  assign issue_valid = u_pchan.issue_valid_q;
  assign row_grants = {u_pchan.u_picker.act_grant_q, u_pchan.u_picker.pre_grant_q, u_pchan.u_picker.prea_grant_q,
                       u_pchan.u_picker.ref_pre_grant_q, u_pchan.u_picker.ref_grant_q};
  assign col_grants = u_pchan.u_picker.col_grant_q;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    assign row_count[b] = u_pchan.u_banks.row_count_q[b];
  end

  // row_idle as the window reads it, trusted once the hold is up
  logic idle_reported;

  assign idle_reported = (u_pchan.row_idle_q && state == SETTLE && u_window.delay_q <= 8'd2)
                      || (u_window.row_idle_q && state == SETTLE && u_window.delay_q <= 8'd1)
                      || state == WAIT_READY;

  // Nothing left to wait for, as win_ready reports it a cycle later
  assign quiet = init_done && !refresh_running && !u_pchan.u_banks.pim_open_q && bank_open == '0
              && row_ready == '1 && u_pchan.act_ready && !u_pchan.row_granted && !col_granted && !issue_valid;

  // A timer count and the cycles since its command, against a wait
  function automatic logic covers(input logic [7:0] count, input logic [8:0] ago, input logic [9:0] wait_cycles);
    return 10'(count) + 10'(ago) >= wait_cycles;
  endfunction

  // Window
  always_comb begin
    if (!first_q) begin
      assert (state <= RECOVER);
      assert (win_hold == (state != IDLE));
      assert (win_drain == (state >= WAIT_READY));
      assert (state != SETTLE || u_window.delay_q <= 8'd3);
      assert (!act_strobe || (state == ACTIVATE && u_window.delay_q == timing.t_rcd - 8'd1));
      assert (col_strobe == '0 || state == COLUMNS || state == TAIL);
      assert (!pre_strobe || state == RECOVER);
      assert (state != ACTIVATE || u_window.index_q == 4'd0);
      assert (started_q || state == IDLE);
      assert (u_window.rcd_wait_q == timing.t_rcd - 8'd1);
      assert (u_window.column_wait_q == column_wait);
      assert (state < SETTLE || state > TAIL || (u_pim_seq.head_valid_q && !u_pim_seq.read_pending_q));
    end
  end

  // Pseudo-channel
  always_comb begin
    if (!first_q) begin
      assert (!u_pchan.init_pending_q || (!init_done && bank_open == '1 && u_pchan.init_count_q <= 8'd254
                                       && !u_pchan.row_granted && !col_granted && !issue_valid));
      assert (init_done || (!win_ready[0] && !u_window.ready_q && state == IDLE));
      assert (init_done || (u_pchan.u_queue.valid_q == '0 && u_pim_seq.stored_q == '0
                         && !u_pim_seq.head_valid_q && !u_pim_seq.read_pending_q));
      assert ((u_pchan.u_queue.row_candidate_q & ~u_pchan.u_queue.valid_q) == '0);
      assert ((u_pchan.u_queue.col_candidate_q & ~u_pchan.u_queue.valid_q) == '0);
      assert ((row_grants & (row_grants - 1'b1)) == '0);
      assert ((col_grants & (col_grants - 1'b1)) == '0);
      for (int b = 0; b < 16; b++) begin
        assert (!row_ready[b] || row_count[b] == 8'd0);
      end
      assert (!u_pchan.u_timing.rrd_ready_q || u_pchan.u_timing.rrd_count_q <= 8'd2);
      assert (!u_pchan.u_timing.faw_ready_q || u_pchan.u_timing.faw_count_q[u_pchan.u_timing.faw_slot_q] <= 8'd2);

      // Row grants
      assert (!u_pchan.act_valid || !bank_open[u_pchan.row_grant_bank]);
      assert (!u_pchan.pre_valid || bank_open[u_pchan.pre_bank]);
      assert (!u_pchan.ref_grant || (!refresh_running && !bank_open[u_pchan.ref_grant_bank]
                                  && u_pchan.ref_grant_bank == u_pchan.u_refresh.bank_q - 4'd1));
      assert (!u_pchan.ref_pre_grant || (u_pchan.u_refresh.state_q == 2'd3
                                      && u_pchan.ref_grant_bank == u_pchan.u_refresh.bank_q));
      assert (!u_pchan.prea_grant || !refresh_running);
      assert (!u_pchan.prea_grant || (!init_done && bank_open == '1) || (state == WAIT_READY && !win_ready[0]));

      // Refresh
      assert (!refresh_running || (init_done && state <= SETTLE));
      assert (u_pchan.u_refresh.busy_q == (refresh_running ? 16'd1 << u_pchan.u_refresh.bank_q : 16'd0));
      assert (u_pchan.u_refresh.state_q < 2'd2 || !(u_pchan.act_valid || |u_pchan.pre_grant)
           || u_pchan.row_grant_bank != u_pchan.u_refresh.bank_q);

      // Held by the window
      assert (u_pchan.u_banks.pim_open_q == (open_window || pre_strobe));
      assert (!open_window || bank_open == '1);
      assert (state != RECOVER || bank_open == (pre_strobe ? 16'hffff : 16'h0000));
      assert (state < ACTIVATE || !u_pchan.row_granted);
      assert (state < ACTIVATE || (!col_granted && !issue_valid));
      assert (!win_ready[0] || !(state == WAIT_READY || (state == SETTLE && u_window.delay_q <= 8'd2)) || quiet);
      assert (!(state == WAIT_READY && u_window.ready_q) || quiet);
      assert (!act_strobe || quiet);
      assert (!idle_reported || (!refresh_running && !u_pchan.ref_grant && !u_pchan.ref_pre_grant));
      assert (!idle_reported || state == WAIT_READY || !u_pchan.row_granted);
    end
  end

  // Ready as reported, plus the cycle that win_ready takes
  logic waited;

  assign waited = (win_ready[0] && (state == SETTLE || state == WAIT_READY)) || (state == WAIT_READY && u_window.ready_q);

`ifdef RP_RULES
  // T_RP of each bank
  always_comb begin
    if (!first_q) begin
      for (int b = 0; b < 16; b++) begin
        assert (bank_open[b] || covers(row_count[b], since_pre_q[b], 10'(t_rp) - 10'd1));
      end
      if (waited) begin
        assert (&rp_met);
      end
      if (u_pchan.act_valid) begin
        assert (since_pre_q[u_pchan.row_grant_bank] >= t_rp);
      end
      if (u_pchan.ref_grant) begin
        assert (since_pre_q[u_pchan.ref_grant_bank] >= t_rp);
      end
    end
  end
`endif

`ifdef RFC_RULES
  // T_RFC of each bank
  always_comb begin
    if (!first_q) begin
      for (int b = 0; b < 16; b++) begin
        if (RFC_BANKS[b]) begin
          assert (bank_open[b] ? rfc_met[b] : covers(row_count[b], since_ref_q[b], 10'(t_rfc) - 10'd1));
        end
      end
      if (waited) begin
        assert (&rfc_met);
      end
      if (u_pchan.act_valid) begin
        assert (rfc_met[u_pchan.row_grant_bank]);
      end
      if (u_pchan.prea_grant || idle_reported) begin
        assert (&(bank_open | rfc_met));
      end
    end
  end
`endif

`ifdef SPACING_RULES
  // Activate spacing
  logic [1:0] faw_slot;

  assign faw_slot = u_pchan.u_timing.faw_slot_q;

  always_comb begin
    if (!first_q) begin
      if (waited) begin
        assert (activate_age_q[0] >= t_rrd && activate_age_q[3] >= t_faw);
      end
      assert (covers(u_pchan.u_timing.rrd_count_q, activate_age_q[0], 10'(t_rrd) + 10'd1));
      for (int k = 0; k < 4; k++) begin
        assert (covers(u_pchan.u_timing.faw_count_q[2'(faw_slot + 2'd3 - 2'(k))], activate_age_q[k], 10'(t_faw) + 10'd1));
      end
    end
  end
`endif

`ifdef COLUMN_RULES
  // Column rules
  // A normal column reaches the timers from its grant, a cycle before it is
  // at the slot, so in its issue cycle it counts as no cycles ago.
  logic [7:0] group_count [4];
  logic [7:0] longest_group;
  logic       issue_write;
  logic [1:0] issue_group;
  logic       head_write;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_count[g] = u_pchan.u_timing.group_count_q[g];
  end

  assign issue_write = u_pchan.issue_write_q;
  assign issue_group = u_pchan.issue_bank_q[3:2];
  assign head_write = u_pim_seq.head_op_q;

  always_comb begin
    longest_group = group_count[0];
    for (int g = 1; g < 4; g++) begin
      if (group_count[g] > longest_group) begin
        longest_group = group_count[g];
      end
    end
  end

  always_comb begin
    if (!first_q) begin
      for (int g = 0; g < 4; g++) begin
        assert (covers(group_count[g], issue_valid && issue_group == 2'(g) ? 9'd0 : since_group_q[g], 10'(t_ccd_l)));
        assert (!u_pchan.u_timing.group_ready_q[g] || group_count[g] <= 8'd2);
        assert (since_group_q[g] >= since_column_q);
      end
      assert (covers(longest_group, issue_valid ? 9'd0 : since_normal_q, 10'(t_ccd_s)));
      assert (since_column_q == (since_normal_q < since_all_bank_q ? since_normal_q : since_all_bank_q));
      assert (!started_q || u_window.tail_wait_q >= column_wait);
      assert (state == COLUMNS || state == TAIL || since_all_bank_q >= t_ccd_s);
      assert (covers(u_pchan.u_timing.wtr_count_q, issue_valid && issue_write ? 9'd0 : since_write_q, 10'(t_wtr)));
      assert (covers(u_pchan.u_timing.rtw_count_q, issue_valid && !issue_write ? 9'd0 : since_read_q, 10'(t_rtw)));
      assert (!u_pchan.u_timing.read_ready_q || u_pchan.u_timing.wtr_count_q <= 8'd2);
      assert (!u_pchan.u_timing.write_ready_q || u_pchan.u_timing.rtw_count_q <= 8'd2);
`ifndef RELEASE_1_1
      if ((col_ready[0] && (state == WAIT_READY || state == ACTIVATE)) || (state == ACTIVATE && u_window.column_ready_q)) begin
        for (int g = 0; g < 4; g++) begin
          assert (since_group_q[g] >= t_ccd_l - 9'd1);
        end
        assert (since_normal_q >= t_ccd_s - 9'd1);
        assert (head_write || since_write_q >= t_wtr - 9'd1);
        assert (!head_write || since_read_q >= t_rtw - 9'd1);
      end
      if (state == ACTIVATE && u_window.column_ready_q) begin
        assert (&ccd_l_met && since_normal_q >= t_ccd_s);
        assert (head_write || since_write_q >= t_wtr);
        assert (!head_write || since_read_q >= t_rtw);
      end
`endif
      if (state == ACTIVATE) begin
        assert (covers(u_window.delay_q, act_strobe ? 9'd0 : activate_age_q[0], 10'(t_rcd) - 10'd1));
      end
      if (state == COLUMNS || state == TAIL) begin
        assert (covers(u_window.delay_q, col_strobe[0] ? 9'd0 : since_all_bank_q, 10'(column_wait)));
        assert (activate_age_q[0] >= t_rcd && since_normal_q >= t_ccd_s);
        assert (col_strobe[0] || since_normal_q >= since_all_bank_q);
        for (int g = 0; g < 4; g++) begin
          assert (col_strobe[0] || since_group_q[g] == since_all_bank_q);
        end
        assert (head_write || since_write_q >= t_wtr);
        assert (!head_write || since_read_q >= t_rtw);
      end
    end
  end
`endif
`endif

endmodule
