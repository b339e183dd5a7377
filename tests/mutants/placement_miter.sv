// Miter of dfe_placement and its copy with mutant 92, the reset of announce_replaced lost
module placement_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  control,
  input logic [11:0] move_min,
  input logic        accept,
  input logic [1:0]  sample_flags,
  input logic        estimate_busy,
  input logic        estimate_ready,
  input logic [59:0] placement_data,
  input logic        request_valid,
  input logic [4:0]  request_target,
  input logic [12:0] request_offset,
  input logic        request_clamped
);

  // Outputs are left open here and compared by name in miter.svh.
  dfe_placement_original original (
    .clk             (clk),
    .rst_n           (rst_n),
    .control         (control),
    .move_min        (move_min),
    .accept          (accept),
    .sample_flags    (sample_flags),
    .estimate_busy   (estimate_busy),
    .estimate_ready  (estimate_ready),
    .placement_data  (placement_data),
    .request_valid   (request_valid),
    .request_target  (request_target),
    .request_offset  (request_offset),
    .request_clamped (request_clamped)
  );

  dfe_placement_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .control         (control),
    .move_min        (move_min),
    .accept          (accept),
    .sample_flags    (sample_flags),
    .estimate_busy   (estimate_busy),
    .estimate_ready  (estimate_ready),
    .placement_data  (placement_data),
    .request_valid   (request_valid),
    .request_target  (request_target),
    .request_offset  (request_offset),
    .request_clamped (request_clamped)
  );

  `include "miter.svh"

  // same start, any state
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (state_equal && mutated_original == mutated_mutant);

  // The register is read only while move_announce is high, and the announce that raises it writes it.
  always_comb begin
    same_outputs: assert (outputs_equal);
    same_state: assert (state_equal);
    same_when_read: assert (!original.move_announce || mutated_original == mutated_mutant);
`ifdef PLANTED
    planted_same_register: assert (mutated_original == mutated_mutant);
`endif
  end

endmodule
