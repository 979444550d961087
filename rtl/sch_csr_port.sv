// Register port front end on cfg_clk. A transfer is captured into flops and
// offered to the core as a request level, together with its address and data,
// which stay steady until the core's acknowledge level has come back through
// the synchronizer. The front end then pulses csr_ack with the read data,
// drops the request, and takes nothing new until the acknowledge has fallen.
module sch_csr_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  // Acknowledge synchronizer
  // The core reset, synchronized to cfg_clk, clears it as well, so that an
  // acknowledge from before a core reset is never taken.
  logic acknowledge_sync;

  sch_sync #(
    .STAGES(2)
  ) u_ack_sync (
    .clk(clk),
    .rst(rst || core_rst),
    .in (acknowledge),
    .out(acknowledge_sync)
  );

  // Handshake
  state_t      state_q;
  logic        request_q;
  logic        write_q;
  logic [13:0] address_q;
  logic [15:0] wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= 1'b0;
      rdata_q <= '0;
      case (state_q)
        IDLE: begin
          if (csr_req && !acknowledge_sync) begin
            request_q <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (acknowledge_sync && !core_rst) begin
            ack_q <= 1'b1;
            rdata_q <= write_q ? 32'd0 : acknowledge_data;
            request_q <= 1'b0;
            state_q <= WAIT_RELEASE;
          end
        end

        WAIT_RELEASE: begin
          if (!acknowledge_sync) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      write_q <= csr_we;
      address_q <= csr_addr[15:2];
      wdata_q <= csr_wdata[15:0];
    end
  end

  // No register is wider than 16 bits, so only the low half of the data crosses.
  logic unused_request_bits;
  assign unused_request_bits = ^{csr_addr[1:0], csr_wdata[31:16]};

  // csr_ack leaves straight from its flop. An acknowledge is raised only while
  // the core is out of reset, so none is seen from the edge after the core
  // reset reaches this domain.
  assign csr_ack = ack_q;
  assign csr_rdata = rdata_q;

  assign request = request_q;
  assign request_write = write_q;
  assign request_address = address_q;
  assign request_data = wdata_q;

endmodule
