// Register file and AXI4-Lite slave
module dfe_regs #(
  parameter int CLUSTERS = 8
) (
  input  logic               clk,
  input  logic               aclk,
  input  logic               clk_rst_n,
  input  logic               aclk_rst_n,
  input  logic               aclk_datapath_rst_n,
  input  logic               clk_datapath_reset,
  input  logic               clk_axi_reset,
  input  logic               aclk_datapath_reset,
  input  logic               aclk_axi_reset,

  input  logic               s_axil_awvalid,
  output logic               s_axil_awready,
  input  logic [11:0]        s_axil_awaddr,
  input  logic               s_axil_wvalid,
  output logic               s_axil_wready,
  input  logic [31:0]        s_axil_wdata,
  input  logic [3:0]         s_axil_wstrb,
  output logic               s_axil_bvalid,
  input  logic               s_axil_bready,
  output logic [1:0]         s_axil_bresp,
  input  logic               s_axil_arvalid,
  output logic               s_axil_arready,
  input  logic [11:0]        s_axil_araddr,
  output logic               s_axil_rvalid,
  input  logic               s_axil_rready,
  output logic [31:0]        s_axil_rdata,
  output logic [1:0]         s_axil_rresp,

  output logic [2:0]         control,
  output logic [7:0]         mu_ff,
  output logic [7:0]         mu_fb,
  output logic [4:0]         erase,
  output logic [11:0]        move_min,

  input  logic               drop_event,
  input  logic               sync_ignored_event,
  input  logic               estimate_busy,
  input  logic               move_event,
  input  logic [4:0]         last_move_target,
  input  logic [17:0]        pending_mask,
  input  logic signed [12:0] fb_offset [CLUSTERS],
  input  logic signed [12:0] pre_offset [2],

  output logic               request_valid,
  output logic [4:0]         request_target,
  output logic signed [12:0] request_offset,
  output logic               request_clamped,

  output logic               readback_request,
  output logic [4:0]         readback_target,
  output logic [5:0]         readback_tap,
  output logic               readback_step,
  input  logic               readback_valid,
  input  logic [15:0]        readback_data,

  input  logic               mbist_busy,
  input  logic [31:0]        mbist_status,
  input  logic [31:0]        mbist_failure,
  input  logic [31:0]        mbist_address [10],
  output logic               mbist_register_start
);

  // Handshake between aclk and clk
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] response_data;

  dfe_axil_slave u_slave (
    .aclk                (aclk),
    .aclk_rst_n          (aclk_rst_n),
    .aclk_datapath_rst_n (aclk_datapath_rst_n),
    .aclk_datapath_reset (aclk_datapath_reset),
    .aclk_axi_reset      (aclk_axi_reset),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe      (request_strobe),
    .acknowledge         (acknowledge),
    .response_data       (response_data)
  );

  dfe_register_file #(
    .CLUSTERS (CLUSTERS)
  ) u_register_file (
    .clk                (clk),
    .clk_rst_n          (clk_rst_n),
    .clk_datapath_reset (clk_datapath_reset),
    .clk_axi_reset      (clk_axi_reset),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .control            (control),
    .mu_ff              (mu_ff),
    .mu_fb              (mu_fb),
    .erase              (erase),
    .move_min           (move_min),
    .drop_event         (drop_event),
    .sync_ignored_event (sync_ignored_event),
    .estimate_busy      (estimate_busy),
    .move_event         (move_event),
    .last_move_target   (last_move_target),
    .pending_mask       (pending_mask),
    .fb_offset          (fb_offset),
    .pre_offset         (pre_offset),
    .request_valid      (request_valid),
    .request_target     (request_target),
    .request_offset     (request_offset),
    .request_clamped    (request_clamped),
    .readback_request   (readback_request),
    .readback_target    (readback_target),
    .readback_tap       (readback_tap),
    .readback_step      (readback_step),
    .readback_valid     (readback_valid),
    .readback_data      (readback_data),
    .mbist_busy         (mbist_busy),
    .mbist_status       (mbist_status),
    .mbist_failure      (mbist_failure),
    .mbist_address      (mbist_address),
    .mbist_register_start (mbist_register_start)
  );

endmodule
