// Miter of two copies of dfe_history, one of which reads an arbitrary refill_symbol in every cycle without
// a refill running, reset and the refill_start cycle included
module refill_symbol_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        accept,
  input logic        live,
  input logic        shift,
  input logic        decision_valid,
  input logic [7:0]  decision,
  input logic [38:0] fb_offset,
  input logic        move_announce,
  input logic [4:0]  move_target,
  input logic [12:0] move_offset,
  input logic        move_commit,
  input logic [15:0] u_h0_a_read_data,
  input logic [15:0] u_h0_b_read_data,
  input logic [15:0] u_h1_a_read_data,
  input logic [15:0] u_h1_b_read_data,
  input logic [15:0] u_h2_a_read_data,
  input logic [15:0] u_h2_b_read_data,
  input logic [15:0] u_h3_a_read_data,
  input logic [15:0] u_h3_b_read_data,
  input logic [13:0] arbitrary_symbol
);

  logic [13:0] kept_symbol;
  logic [13:0] free_symbol;
  logic [13:0] free_read;

  // Both copies take every input, rst_n as well, straight from the miter's free inputs, so any reset
  // sequence is covered. The macros are cut out of both, so their read data are shared inputs, and
  // their pins are outputs compared in miter.svh.
  dfe_history_cut kept (
    .clk              (clk),
    .rst_n            (rst_n),
    .accept           (accept),
    .live             (live),
    .shift            (shift),
    .decision_valid   (decision_valid),
    .decision         (decision),
    .fb_offset        (fb_offset),
    .move_announce    (move_announce),
    .move_target      (move_target),
    .move_offset      (move_offset),
    .move_commit      (move_commit),
    .test             ('0),
    .u_h0_a_read_data (u_h0_a_read_data),
    .u_h0_b_read_data (u_h0_b_read_data),
    .u_h1_a_read_data (u_h1_a_read_data),
    .u_h1_b_read_data (u_h1_b_read_data),
    .u_h2_a_read_data (u_h2_a_read_data),
    .u_h2_b_read_data (u_h2_b_read_data),
    .u_h3_a_read_data (u_h3_a_read_data),
    .u_h3_b_read_data (u_h3_b_read_data),
    .refill_symbol    (kept_symbol),
    .refill_symbol_i  (kept_symbol)
  );

  dfe_history_cut free (
    .clk              (clk),
    .rst_n            (rst_n),
    .accept           (accept),
    .live             (live),
    .shift            (shift),
    .decision_valid   (decision_valid),
    .decision         (decision),
    .fb_offset        (fb_offset),
    .move_announce    (move_announce),
    .move_target      (move_target),
    .move_offset      (move_offset),
    .move_commit      (move_commit),
    .test             ('0),
    .u_h0_a_read_data (u_h0_a_read_data),
    .u_h0_b_read_data (u_h0_b_read_data),
    .u_h1_a_read_data (u_h1_a_read_data),
    .u_h1_b_read_data (u_h1_b_read_data),
    .u_h2_a_read_data (u_h2_a_read_data),
    .u_h2_b_read_data (u_h2_b_read_data),
    .u_h3_a_read_data (u_h3_a_read_data),
    .u_h3_b_read_data (u_h3_b_read_data),
    .refill_symbol    (free_symbol),
    .refill_symbol_i  (free_read)
  );

  // The planted claim frees the register in the cycles where it is used instead
`ifdef PLANTED
  assign free_read = free.refill_active ? arbitrary_symbol : free_symbol;
`else
  assign free_read = free.refill_active ? free_symbol : arbitrary_symbol;
`endif

  `include "miter.svh"

  // same start, any state
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (state_equal && kept_symbol == free_symbol);

  // The planted claim starts with no refill running, so that its trace passes through a refill_start
`ifdef PLANTED
  always_comb
    if (first)
      assume (!kept.refill_active);
`endif

  always_comb begin
    same_outputs: assert (outputs_equal);
    same_state: assert (state_equal);
    same_symbol_in_refill: assert (!kept.refill_active || kept_symbol == free_symbol);
  end

endmodule
