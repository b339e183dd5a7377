// Reset synchronizer with asynchronous assertion and release on the second edge
module dfe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic synced_reset_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  // Scan mode holds the stages released
  assign clear_n = reset_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign synced_reset_n = second_stage | scan_mode;

endmodule
