// Miter of dfe_history and its copy with mutant 95, the reset of refill_stage_valid[0] lost, behind the
// datapath reset synchronizer in functional mode
module history_miter (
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
  input logic [15:0] u_h3_b_read_data
);

  logic clk_rst_n;

  dfe_reset_sync u_reset (
    .clk            (clk),
    .reset_n        (rst_n),
    .scan_mode      (1'b0),
    .synced_reset_n (clk_rst_n)
  );

  // The macros are cut out of both copies, so their read data are free inputs shared by both. Outputs are
  // left open here and compared by name in miter.svh.
  dfe_history_original original (
    .clk              (clk),
    .rst_n            (clk_rst_n),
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
    .u_h3_b_read_data (u_h3_b_read_data)
  );

  dfe_history_mutant mutant (
    .clk              (clk),
    .rst_n            (clk_rst_n),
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
    .u_h3_b_read_data (u_h3_b_read_data)
  );

  `include "miter.svh"

  // same start, any state
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (state_equal && mutated_original == mutated_mutant);

  // The flop loads refill_active, which the reset holds low, at both edges that release the synchronizer.
  always_comb begin
    same_outputs: assert (outputs_equal);
    same_state: assert (state_equal);
    same_out_of_reset: assert (!clk_rst_n || mutated_original == mutated_mutant);
`ifdef PLANTED
    planted_same_in_reset: assert (mutated_original == mutated_mutant);
`endif
  end

endmodule
