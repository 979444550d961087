// Miter of sch_csr_port against a copy whose read data register also loads in
// the idle state (seed 4, mutant 13 of the draw on release 1.2; the copy,
// sch_csr_port_mut, is made at run time by formal/mutate.py s4_13). The draw
// sets bit 0 of the state to 1 in the compare that selects the register's
// load, so the load condition reads "IDLE or WAIT_ACK" instead of WAIT_ACK.
// ack_q is loaded only in WAIT_ACK, so in every cycle with csr_ack high both
// copies loaded csr_rdata from the same data, and the mutant differs only
// while csr_ack is low, where the interface leaves csr_rdata undefined.
//
// Both copies start in the same state, any state, are reset in the first
// cycle and then take the same inputs, all free: rst, core_rst, the requester's
// pins and the core's acknowledge and read data, which stands for any timing
// of the core domain. Every register but rdata_q is asserted equal, with every
// output but csr_rdata, and csr_rdata is asserted equal while csr_ack is high.
// RDATA_ALWAYS asserts csr_rdata equal in every cycle instead, which must
// fail.
module csr_port_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  logic        csr_ack [2];
  logic [31:0] csr_rdata [2];
  logic        request [2];
  logic        request_write [2];
  logic [13:0] request_address [2];
  logic [15:0] request_data [2];

`define PORT_PINS(k) \
    .clk             (clk), \
    .rst             (rst), \
    .core_rst        (core_rst), \
    .csr_req         (csr_req), \
    .csr_we          (csr_we), \
    .csr_addr        (csr_addr), \
    .csr_wdata       (csr_wdata), \
    .csr_ack         (csr_ack[k]), \
    .csr_rdata       (csr_rdata[k]), \
    .request         (request[k]), \
    .request_write   (request_write[k]), \
    .request_address (request_address[k]), \
    .request_data    (request_data[k]), \
    .acknowledge     (acknowledge), \
    .acknowledge_data(acknowledge_data)

  sch_csr_port gold (`PORT_PINS(0));
  sch_csr_port_mut gate (`PORT_PINS(1));

  logic first_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
  end

`define SAME(name) (gold.name == gate.name)

  logic state_same;

  assign state_same = `SAME(state_q) && `SAME(request_q) && `SAME(write_q) && `SAME(address_q)
                   && `SAME(wdata_q) && `SAME(ack_q) && `SAME(u_ack_sync.stage_q);
`undef SAME

  always_comb begin
    if (first_q) begin
      assume (rst);
      assume (state_same && gold.rdata_q == gate.rdata_q);
    end
  end

  always_comb begin
    assert (csr_ack[0] == csr_ack[1] && request[0] == request[1] && request_write[0] == request_write[1]
         && request_address[0] == request_address[1] && request_data[0] == request_data[1]);
`ifdef RDATA_ALWAYS
    assert (csr_rdata[0] == csr_rdata[1]);
`else
    assert (!csr_ack[0] || csr_rdata[0] == csr_rdata[1]);
    assert (state_same);
`endif
  end

endmodule
