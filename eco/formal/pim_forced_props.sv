// PIM_FORCED (release 1.1): the forced-window pulse of sch_pim_window and the
// counter of sch_csr, each unit with every input free, rst included after the
// first cycle. The counter's forced_window input (pulse here) is free as well,
// so every pulse pattern that the window unit can make is covered. Each task of
// pim_forced.sby compiles one group of properties, chosen by its defines.
`include "pim_forced_task.svh"

module pim_forced_props (
  input  logic            clk,
  input  logic            rst,
  // register file
  input  logic            request,
  input  logic            request_write,
  input  logic [13:0]     request_address,
  input  logic [15:0]     request_data,
  input  logic            window_active,
  input  logic            all_empty,
  input  logic            region_update_ok,
  input  logic            malformed,
  input  logic            pulse,
  input  logic [3:0][7:0] desc_fill,
  input  logic [31:0]     sets_done_count,
  // window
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
  input  logic [7:0]      win_ready
);

  localparam logic [13:0] PIM_FORCED = 14'h005;

  // Register file
  logic             acknowledge;
  logic [31:0]      acknowledge_data;
  sch_pkg::timing_t timing;
  logic             pim_enable;
  logic [14:0]      region_lo;
  logic [14:0]      region_hi;
  logic [15:0]      force_value;
  logic [15:0]      gap_value;

  sch_csr u_csr (
    .clk             (clk),
    .rst             (rst),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .acknowledge_data(acknowledge_data),
    .window_active   (window_active),
    .all_empty       (all_empty),
    .region_update_ok(region_update_ok),
    .malformed       (malformed),
    .forced_window   (pulse),
    .desc_fill       (desc_fill),
    .sets_done_count (sets_done_count),
    .timing          (timing),
    .pim_enable      (pim_enable),
    .region_lo       (region_lo),
    .region_hi       (region_hi),
    .pim_force       (force_value),
    .pim_gap         (gap_value)
  );

  // Window unit
  logic        win_hold;
  logic        win_drain;
  logic        act_strobe;
  logic [3:0]  col_strobe;
  logic        pre_strobe;
  logic        pop;
  logic [7:0]  pim_read;
  logic [7:0]  pim_write;
  logic [7:0]  sets_done;
  logic [31:0] window_sets_done;
  logic        window_open;
  logic        forced_window;

  sch_pim_window u_window (
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .pim_force      (pim_force),
    .pim_gap        (pim_gap),
    .t_rcd          (t_rcd),
    .t_ras          (t_ras),
    .t_rp           (t_rp),
    .t_ccd_l        (t_ccd_l),
    .t_ccd_s        (t_ccd_s),
    .t_rtp          (t_rtp),
    .t_wr           (t_wr),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_count     (head_count),
    .normal_empty   (normal_empty),
    .region_inflight(region_inflight),
    .region_block   (region_block),
    .refresh_owed   (refresh_owed),
    .win_ready      (win_ready),
    .win_hold       (win_hold),
    .win_drain      (win_drain),
    .act_strobe     (act_strobe),
    .col_strobe     (col_strobe),
    .pre_strobe     (pre_strobe),
    .pop            (pop),
    .pim_read       (pim_read),
    .pim_write      (pim_write),
    .sets_done      (sets_done),
    .sets_done_count(window_sets_done),
    .window_active  (window_open),
    .forced_window  (forced_window)
  );

  // Count and performed accesses
  // These are read inside sch_csr. The unit copies the write flag and the
  // address of a transfer on the cycles of its own idle state, which no port
  // shows, so with free inputs only that copy tells which access is performed.
  // The task ports states the same rules from the ports alone, under the front
  // end's hold rule.
  logic [15:0] count;
  logic        clear;
  logic        read;

  assign count = u_csr.pim_forced_q;
  assign clear = u_csr.do_write && u_csr.address_q == PIM_FORCED;
  assign read = u_csr.do_read && u_csr.address_q == PIM_FORCED;

  // Count rule without a clear
  function automatic logic [15:0] step(input logic [15:0] value, input logic counted);
    return counted && value != 16'hFFFF ? value + 16'd1 : value;
  endfunction

  // Reset in the first cycle
  // The units start in any state. rst stays free afterwards, so resets in
  // later cycles are covered too.
  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (rst);
    end
  end

  // Previous cycle
  logic        rst_q;
  logic        pulse_q;
  logic        clear_q;
  logic        read_q;
  logic [15:0] count_q;
  logic        hold_q;
  logic        normal_empty_q;
  logic        acknowledge_q;
  logic        port_write_q;
  logic        port_read_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    pulse_q <= pulse;
    clear_q <= clear;
    read_q <= read;
    count_q <= count;
    hold_q <= win_hold;
    normal_empty_q <= normal_empty;
    acknowledge_q <= acknowledge;
    port_write_q <= request_write && request_address == PIM_FORCED;
    port_read_q <= !request_write && request_address == PIM_FORCED;
  end

`ifdef SATURATE
  // (1) A pulse at 0xFFFF without a clear leaves 0xFFFF
  always_comb begin
    if (!first_q && !rst_q && !clear_q && pulse_q && count_q == 16'hFFFF) begin
`ifdef WRONG
      assert (count == 16'h0000);
`else
      assert (count == 16'hFFFF);
`endif
    end
  end
`endif

`ifdef CLEAR
  // (2) A clearing write leaves 1 with a pulse in its cycle, 0 without
  always_comb begin
    if (!first_q && !rst_q && clear_q) begin
`ifdef WRONG
      assert (count == 16'd0);
`else
      assert (count == {15'd0, pulse_q});
`endif
    end
  end
`endif

`ifdef COUNT
  // (3) Without a clear, one step per pulse below 0xFFFF, else hold
  always_comb begin
    if (!first_q && !rst_q && !clear_q) begin
`ifdef WRONG
      assert (count == step(count_q, pulse));
`else
      assert (count == step(count_q, pulse_q));
`endif
    end
  end
`endif

`ifdef RESET
  // (4) Zero after a core reset
  always_comb begin
    if (!first_q && rst_q) begin
`ifdef WRONG
      assert (count == count_q);
`else
      assert (count == 16'd0);
`endif
    end
  end
`endif

`ifdef READ
  // (5) A read returns the count in bits 15:0 and zero above
  always_comb begin
    if (!first_q && read_q) begin
`ifdef WRONG
      assert (acknowledge_data == {count_q, 16'd0});
`else
      assert (acknowledge_data == {16'd0, count_q});
`endif
    end
  end
`endif

`ifdef WINDOW
  // (6) forced_window is high exactly in the cycle after a request made while
  // normal_empty is low. A request is seen at the ports as win_hold rising,
  // because the unit raises the hold on the edge that leaves IDLE and drops it
  // only on the edge that returns there (the first two assertions, proved with
  // the property).
  always_comb begin
    if (!first_q) begin
      assert (u_window.state_q <= 3'd6);
      assert (win_hold == (u_window.state_q != 3'd0));
`ifdef WRONG
      assert (forced_window == (win_hold && !hold_q));
`else
      assert (forced_window == (win_hold && !hold_q && !normal_empty_q));
`endif
    end
  end
`endif

`ifdef PORTS
  // Front end's hold rule
  // The front end changes the write flag and the address only in its idle
  // state, which it enters once the acknowledge has fallen, so never within
  // three core cycles of a high request level. The data is left free.
  logic [3:1]  request_history_q;
  logic        write_before_q;
  logic [13:0] address_before_q;

  always_ff @(posedge clk) begin
    request_history_q <= {request_history_q[2:1], request};
    write_before_q <= request_write;
    address_before_q <= request_address;
  end

  always_comb begin
    if (!first_q && (request_write != write_before_q || request_address != address_before_q)) begin
      assume (!request && request_history_q == '0);
    end
  end

  // (2), (3) and (5) at the ports
  // An access is performed in the cycle before acknowledge rises, and it is the
  // one held at the ports in that cycle.
  logic performed;

  assign performed = !first_q && !rst_q && acknowledge && !acknowledge_q;

  always_comb begin
    if (performed && port_write_q) begin
`ifdef WRONG
      assert (count == 16'd0);
`else
      assert (count == {15'd0, pulse_q});
`endif
    end
    if (!first_q && !rst_q && !(performed && port_write_q)) begin
      assert (count == step(count_q, pulse_q));
    end
    if (performed && port_read_q) begin
      assert (acknowledge_data == {16'd0, count_q});
    end
  end

  // Steps of the argument, proved with the properties
  always_comb begin
    if (!first_q) begin
      assert (u_csr.state_q != 2'd3);
      assert (acknowledge == (u_csr.state_q == 2'd2));
      assert (!u_csr.u_req_sync.stage_q[0] || request_history_q[1]);
      assert (!u_csr.u_req_sync.stage_q[1] || request_history_q[2]);
      if (u_csr.state_q == 2'd1) begin
        assert (u_csr.write_q == request_write && u_csr.address_q == request_address);
      end
    end
  end
`endif

`ifdef COVER
  // Cases the properties speak of, each reached from reset
  // The previous-cycle values are taken from the second cycle on, after the
  // reset cycle, so that no case is met in the free start state.
  logic settled_q = 1'b0;

  always_ff @(posedge clk) begin
    settled_q <= !first_q;
  end

  always_comb begin
    if (settled_q) begin
      cover (clear_q && pulse_q && count == 16'd1);
      cover (!rst_q && clear_q && !pulse_q && count_q != 16'd0);
      cover (!rst_q && !clear_q && pulse_q && count == 16'd2);
      cover (rst_q && count_q != 16'd0);
      cover (read_q && count_q != 16'd0);
      cover (!rst_q && acknowledge && !acknowledge_q && port_write_q && pulse_q);
      cover (forced_window);
      cover (u_window.request && normal_empty && u_window.forced_q);
`ifdef WRONG
      cover (count == 16'hFFFF);
`endif
    end
  end
`endif

endmodule
