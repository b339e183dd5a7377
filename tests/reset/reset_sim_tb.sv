`timescale 1ns / 1ps

// Four-state reset of dfe from an unknown state: no control output may be unknown once the resets are through
module reset_sim_tb;

  localparam real CLK_PERIOD = 8.0;
  localparam real RESET_LENGTH = 64.0;
  localparam int SYNC_EDGES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int LONG_TRAFFIC_CYCLES = 12000;
  localparam int SAMPLE_SPACING = 11;
  localparam int TIMEOUT_EDGES = 200;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] MU_FF = 12'h008;
  localparam logic [11:0] ERASE = 12'h010;
  localparam logic [11:0] DROPPED = 12'h01C;
  localparam logic [11:0] COEF_SELECT = 12'h100;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        aresetn = 1'bx;

  logic        s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata = 'x;
  logic [1:0]  s_axis_tuser = 'x;
  logic        m_axis_tvalid;
  logic [15:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;

  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = 'x;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0]  s_axil_wstrb = 'x;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = 'x;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic [9:0]  scan_out;

  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  bit checking = 1'b0;
  bit traffic = 1'b0;
  int unknown_edges = 0;
  int edges_checked = 0;
  int symbols = 0;
  int transfers = 0;

  dfe dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Clocks
  // aclk is toggled in the same step as every rising edge of clk, so both edges fall in one time slot.
  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      clk = 1'b1;
      aclk = ~aclk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  // Control outputs at every edge of clk
  wire [17:0] control = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                         m_axis_tvalid, scan_out, mbist_done, mbist_fail};

  always @(posedge clk or negedge clk) begin
    if (checking) begin
      edges_checked++;
      if ($isunknown(control)) begin
        unknown_edges++;
        if (unknown_edges <= 10)
          $error("unknown control output at %s edge: awready %b wready %b arready %b bvalid %b rvalid %b tvalid %b scan_out %b mbist_done %b mbist_fail %b",
                 clk ? "rising" : "falling", s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                 s_axil_rvalid, m_axis_tvalid, scan_out, mbist_done, mbist_fail);
      end
    end
  end

  always @(posedge clk)
    if (checking && m_axis_tvalid === 1'b1)
      symbols++;

  // Samples, one every SAMPLE_SPACING cycles while traffic runs
  initial begin
    automatic int count = 0;
    forever begin
      @(negedge clk);
      count++;
      if (traffic && count % SAMPLE_SPACING == 0) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {6'd0, 10'($urandom)};
        s_axis_tuser = 2'd0;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 'x;
        s_axis_tuser = 'x;
      end
    end
  end

  task automatic wait_aclk_edges(input int count);
    repeat (count) @(posedge aclk);
  endtask

  // Both resets asserted for their minimum length, in the given order and offset, then the synchronizers' delay
  task automatic reset_both(input real offset);
    checking = 1'b0;
    if (offset >= 0.0) begin
      aresetn = 1'b0;
      #(offset);
      rst_n = 1'b0;
      #(RESET_LENGTH - offset);
      aresetn = 1'b1;
      #(offset);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      #(-offset);
      aresetn = 1'b0;
      #(RESET_LENGTH + offset);
      rst_n = 1'b1;
      #(-offset);
      aresetn = 1'b1;
    end
    wait_aclk_edges(SYNC_EDGES);
    checking = 1'b1;
  endtask

  // AXI4-Lite transfers, changed half a clk period after the rising edge of aclk
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int edges = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1'b1;
      #(CLK_PERIOD / 2);
      if (address_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
      end
      if (++edges > TIMEOUT_EDGES)
        $fatal(1, "write of %h not taken in %0d aclk cycles", address, TIMEOUT_EDGES);
    end
    s_axil_bready = 1'b1;
    edges = 0;
    do begin
      @(posedge aclk);
      if (++edges > TIMEOUT_EDGES)
        $fatal(1, "no response to the write of %h in %0d aclk cycles", address, TIMEOUT_EDGES);
    end while (s_axil_bvalid !== 1'b1);
    #(CLK_PERIOD / 2);
    s_axil_bready = 1'b0;
    transfers++;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int edges = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge aclk);
      if (++edges > TIMEOUT_EDGES)
        $fatal(1, "read of %h not taken in %0d aclk cycles", address, TIMEOUT_EDGES);
    end while (s_axil_arready !== 1'b1);
    #(CLK_PERIOD / 2);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    s_axil_rready = 1'b1;
    edges = 0;
    do begin
      @(posedge aclk);
      if (++edges > TIMEOUT_EDGES)
        $fatal(1, "no data for the read of %h in %0d aclk cycles", address, TIMEOUT_EDGES);
    end while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    #(CLK_PERIOD / 2);
    s_axil_rready = 1'b0;
    transfers++;
  endtask

  task automatic run_traffic(input int cycles);
    logic [31:0] data;
    longint stop = $time + cycles * CLK_PERIOD;
    traffic = 1'b1;
    read_register(ID, data);
    if (data[31:16] !== 16'hDFE0)
      $error("ID reads %h", data);
    write_register(MU_FF, 32'h0000_000C);
    read_register(MU_FF, data);
    if (data !== 32'h0000_000C)
      $error("MU_FF reads %h after a write of 0000000C", data);
    write_register(ERASE, 32'h0000_0003);
    write_register(COEF_SELECT, 32'h0000_0102);
    while ($time < stop) begin
      read_register(DROPPED, data);
      write_register(CONTROL, 32'h0000_0007);
    end
    traffic = 1'b0;
  endtask

  initial begin
    // Power-up with unknown resets, then both together
    #(3.3 * CLK_PERIOD);
    reset_both(0.0);
    repeat (IDLE_CYCLES) @(posedge clk);
    run_traffic(LONG_TRAFFIC_CYCLES);

    // Again in the middle of traffic, off the edges, aresetn first and then rst_n first
    fork
      run_traffic(TRAFFIC_CYCLES);
      begin
        #(101.7 * CLK_PERIOD);
        reset_both(13.1);
      end
    join_any
    disable fork;
    traffic = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    #(2.1 * CLK_PERIOD);
    reset_both(-29.7);
    repeat (IDLE_CYCLES) @(posedge clk);
    run_traffic(TRAFFIC_CYCLES);

    $display("%0d clock edges checked, %0d failed, %0d symbols, %0d register transfers", edges_checked,
             unknown_edges, symbols, transfers);
    if (unknown_edges == 0)
      $display("PASS no unknown control output after reset");
    $finish;
  end

endmodule
