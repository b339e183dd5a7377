// Reset synchronizers of both clock domains
module dfe_clocking (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  input  logic scan_mode,
  output logic clk_rst_n,
  output logic aclk_rst_n,
  output logic aclk_datapath_rst_n,
  output logic clk_datapath_reset,
  output logic clk_axi_reset,
  output logic aclk_datapath_reset,
  output logic aclk_axi_reset
);

  logic datapath_reset;
  logic axi_reset;
  logic clk_datapath_seen;
  logic clk_axi_seen;
  logic aclk_datapath_seen;
  logic aclk_axi_seen;

  // Asynchronous assertion, synchronous release
  dfe_reset_sync u_clk_reset (
    .clk            (clk),
    .reset_n        (rst_n),
    .scan_mode      (scan_mode),
    .synced_reset_n (clk_rst_n)
  );

  dfe_reset_sync u_aclk_reset (
    .clk            (aclk),
    .reset_n        (aresetn),
    .scan_mode      (scan_mode),
    .synced_reset_n (aclk_rst_n)
  );

  // rst_n on aclk, for the slave's ready outputs, which must drop at once
  dfe_reset_sync u_aclk_datapath_hold (
    .clk            (aclk),
    .reset_n        (rst_n),
    .scan_mode      (scan_mode),
    .synced_reset_n (aclk_datapath_rst_n)
  );

  // Synchronous assertion and release, for flops read across domains
  assign datapath_reset = ~rst_n;
  assign axi_reset = ~aresetn;

  dfe_sync u_clk_datapath (
    .clk (clk),
    .d   (datapath_reset),
    .q   (clk_datapath_seen)
  );

  dfe_sync u_clk_axi (
    .clk (clk),
    .d   (axi_reset),
    .q   (clk_axi_seen)
  );

  dfe_sync u_aclk_datapath (
    .clk (aclk),
    .d   (datapath_reset),
    .q   (aclk_datapath_seen)
  );

  dfe_sync u_aclk_axi (
    .clk (aclk),
    .d   (axi_reset),
    .q   (aclk_axi_seen)
  );

  assign clk_datapath_reset = clk_datapath_seen & ~scan_mode;
  assign clk_axi_reset = clk_axi_seen & ~scan_mode;
  assign aclk_datapath_reset = aclk_datapath_seen & ~scan_mode;
  assign aclk_axi_reset = aclk_axi_seen & ~scan_mode;

endmodule
