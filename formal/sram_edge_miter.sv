// Miter of a register-file wrapper against its copy whose write clock is
// inverted (seed 3's mutant 13 on sch_sram_32x46, seed 4's mutant 15 on
// sch_sram_128x64 with DESCRIPTOR), both with the simulation model of the
// macro. Every step of the proof is a point in time and clk is free, so the
// copy writes at each falling edge and the original at each rising edge.
//
// In the block every pin of both register files is driven from flops on the
// rising edge of core_clk, or of the gated clock that rises with it, with no
// path from a block input (formal/pin_cones.py), so the pins hold from one
// rising edge to the next. The miter's launch flops stand for those. The
// copy then writes at the falling edge what the original writes at the next
// rising edge, and a read at that edge of the word being written is
// undefined in both copies (setundef -zero reads it the same in both). With
// ANY_EDGE the pins come straight from free inputs, which may change while
// clk is low, and the copy writes other data.
//
// Both copies start equal with clk high. The proof follows one word of any
// address: while clk is high the two copies hold it equal, and while clk is
// low the copy holds the original's with the launched write applied. Read
// data of that word are asserted equal, and so, over every address, are all
// read data. OUTPUTS_ONLY leaves out the assertion on the word itself.
`ifdef DESCRIPTOR
`define SRAM sch_sram_128x64
`define SRAM_MUT sch_sram_128x64_mut
`define ADDRESS 7
`define WIDTH 64
`else
`define SRAM sch_sram_32x46
`define SRAM_MUT sch_sram_32x46_mut
`define ADDRESS 5
`define WIDTH 46
`endif

module sram_edge_miter (
  input  logic                clk,
  input  logic                write_enable,
  input  logic [`ADDRESS-1:0] write_address,
  input  logic [`WIDTH-1:0]   write_data,
  input  logic                read_enable,
  input  logic [`ADDRESS-1:0] read_address
);

  // Launch flops
  logic                write_enable_q;
  logic [`ADDRESS-1:0] write_address_q;
  logic [`WIDTH-1:0]   write_data_q;
  logic                read_enable_q;
  logic [`ADDRESS-1:0] read_address_q;

  always_ff @(posedge clk) begin
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
    read_enable_q <= read_enable;
    read_address_q <= read_address;
  end

  logic                pin_write_enable;
  logic [`ADDRESS-1:0] pin_write_address;
  logic [`WIDTH-1:0]   pin_write_data;
  logic                pin_read_enable;
  logic [`ADDRESS-1:0] pin_read_address;

`ifdef ANY_EDGE
  assign pin_write_enable = write_enable;
  assign pin_write_address = write_address;
  assign pin_write_data = write_data;
  assign pin_read_enable = read_enable;
  assign pin_read_address = read_address;
`else
  assign pin_write_enable = write_enable_q;
  assign pin_write_address = write_address_q;
  assign pin_write_data = write_data_q;
  assign pin_read_enable = read_enable_q;
  assign pin_read_address = read_address_q;
`endif

  logic [`WIDTH-1:0] read_data [2];

  `SRAM gold (
    .clk          (clk),
    .write_enable (pin_write_enable),
    .write_address(pin_write_address),
    .write_data   (pin_write_data),
    .read_enable  (pin_read_enable),
    .read_address (pin_read_address),
    .read_data    (read_data[0])
  );

  `SRAM_MUT gate (
    .clk          (clk),
    .write_enable (pin_write_enable),
    .write_address(pin_write_address),
    .write_data   (pin_write_data),
    .read_enable  (pin_read_enable),
    .read_address (pin_read_address),
    .read_data    (read_data[1])
  );

  // One word, any word: the solver picks its address, which never changes.
  // The copies are compared on that word, and on read data that came from it.
  logic [`ADDRESS-1:0] word_q;
  logic [`WIDTH-1:0]   gold_word;
  logic [`WIDTH-1:0]   gate_word;
  logic                word_same;
  logic                word_written;

  always_ff @(posedge clk) begin
    word_q <= word_q;
  end

  assign gold_word = gold.u_macro.memory[word_q];
  assign gate_word = gate.u_macro.memory[word_q];
  assign word_same = gate_word == gold_word;
  assign word_written = gate_word == ((pin_write_enable && pin_write_address == word_q) ? pin_write_data : gold_word);

  // Address of the read that the read data hold
  logic                read_seen_q;
  logic [`ADDRESS-1:0] read_word_q;

  always_ff @(posedge clk) begin
    if (pin_read_enable) begin
      read_seen_q <= 1'b1;
      read_word_q <= pin_read_address;
    end
  end

  // Start, up to the first falling edge
  logic first_q = 1'b1;

  always_ff @(negedge clk) begin
    first_q <= 1'b0;
  end

  always_comb begin
    if (first_q) begin
      assume (clk);
      assume (!read_seen_q && word_same && read_data[0] == read_data[1]);
    end
  end

  always_comb begin
    assert (!read_seen_q || read_word_q != word_q || read_data[0] == read_data[1]);
    assert (read_seen_q || read_data[0] == read_data[1]);
`ifndef OUTPUTS_ONLY
    assert (clk ? word_same : word_written);
`endif
  end

endmodule
