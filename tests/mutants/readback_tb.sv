`timescale 1ns / 1ps

// Idle COEF_DATA reads of dfe beside its copy with mutant 10, each read met by one sample. Planted claims:
// +planted=earlier that the mutant never answers sooner, +planted=bound a limit below the design's slowest answer.
module readback_tb;

  localparam real PERIOD_NS = 8.0;
  localparam int MIN_RESET = 8;
  localparam int WARM_SAMPLES = 1100;
  localparam int OFFSETS = 48;
  localparam int IDLE_GAP = 40;
  localparam int IDLE_LIMIT = 19;
  localparam int PLANTED_LIMIT = 17;  // one below the design's slowest answer here
  localparam longint WATCHDOG = 200000;

  localparam int CHECK_OKAY = 1;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] COEF_SELECT = 12'h100;
  localparam logic [11:0] COEF_DATA = 12'h104;

  // cursor taps 3 and 9, tap 3 of feedback cluster 0 and tap 10 of feedback cluster 1
  localparam int TAPS = 4;
  localparam logic [31:0] SELECT [TAPS] = '{32'h0000_0312, 32'h0000_0912, 32'h0000_0300, 32'h0000_0A01};

  logic        clk = 0;
  logic        aclk = 0;
  logic        rst_n = 0;
  logic        aresetn = 0;
  logic        s_axis_tvalid = 0;
  logic [15:0] s_axis_tdata = 0;
  logic [1:0]  s_axis_tuser = 0;
  longint      cycle_now = 0;
  string       planted = "";
  int          limit = IDLE_LIMIT;

  // ports of each copy
  logic        m_axis_tvalid [2];
  logic [15:0] m_axis_tdata [2];
  logic [1:0]  m_axis_tuser [2];
  logic        awvalid [2];
  logic        awready [2];
  logic [11:0] awaddr [2];
  logic        wvalid [2];
  logic        wready [2];
  logic [31:0] wdata [2];
  logic [3:0]  wstrb [2];
  logic        bvalid [2];
  logic        bready [2];
  logic [1:0]  bresp [2];
  logic        arvalid [2];
  logic        arready [2];
  logic [11:0] araddr [2];
  logic        rvalid [2];
  logic        rready [2];
  logic [31:0] rdata [2];
  logic [1:0]  rresp [2];
  logic [9:0]  scan_out [2];

  // stream
  bit          streaming = 0;
  longint      next_sample = 0;
  longint      last_sample = 0;
  int          offer_tag = -1;
  int          offer_offset = 0;
  logic [31:0] random_state = 32'h1F2E_3D4C;

  // results
  int          reads = 0;
  int          symbols = 0;
  int          earlier = 0;
  int          earlier_least = -1;
  int          earlier_most = -1;
  int          nonzero = 0;
  int          first [2] = '{-1, -1};
  int          last [2] = '{-1, -1};

  dfe original (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid[0]),
    .m_axis_tdata   (m_axis_tdata[0]),
    .m_axis_tuser   (m_axis_tuser[0]),
    .s_axil_awvalid (awvalid[0]),
    .s_axil_awready (awready[0]),
    .s_axil_awaddr  (awaddr[0]),
    .s_axil_wvalid  (wvalid[0]),
    .s_axil_wready  (wready[0]),
    .s_axil_wdata   (wdata[0]),
    .s_axil_wstrb   (wstrb[0]),
    .s_axil_bvalid  (bvalid[0]),
    .s_axil_bready  (bready[0]),
    .s_axil_bresp   (bresp[0]),
    .s_axil_arvalid (arvalid[0]),
    .s_axil_arready (arready[0]),
    .s_axil_araddr  (araddr[0]),
    .s_axil_rvalid  (rvalid[0]),
    .s_axil_rready  (rready[0]),
    .s_axil_rdata   (rdata[0]),
    .s_axil_rresp   (rresp[0]),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out[0])
  );

  dfe_mutant mutant (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid[1]),
    .m_axis_tdata   (m_axis_tdata[1]),
    .m_axis_tuser   (m_axis_tuser[1]),
    .s_axil_awvalid (awvalid[1]),
    .s_axil_awready (awready[1]),
    .s_axil_awaddr  (awaddr[1]),
    .s_axil_wvalid  (wvalid[1]),
    .s_axil_wready  (wready[1]),
    .s_axil_wdata   (wdata[1]),
    .s_axil_wstrb   (wstrb[1]),
    .s_axil_bvalid  (bvalid[1]),
    .s_axil_bready  (bready[1]),
    .s_axil_bresp   (bresp[1]),
    .s_axil_arvalid (arvalid[1]),
    .s_axil_arready (arready[1]),
    .s_axil_araddr  (araddr[1]),
    .s_axil_rvalid  (rvalid[1]),
    .s_axil_rready  (rready[1]),
    .s_axil_rdata   (rdata[1]),
    .s_axil_rresp   (rresp[1]),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out[1])
  );

  dfe_tb_axi_master u_axi_original (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .cycle         (cycle_now),
    .s_axis_tvalid (s_axis_tvalid),
    .awvalid       (awvalid[0]),
    .awready       (awready[0]),
    .awaddr        (awaddr[0]),
    .wvalid        (wvalid[0]),
    .wready        (wready[0]),
    .wdata         (wdata[0]),
    .wstrb         (wstrb[0]),
    .bvalid        (bvalid[0]),
    .bready        (bready[0]),
    .bresp         (bresp[0]),
    .arvalid       (arvalid[0]),
    .arready       (arready[0]),
    .araddr        (araddr[0]),
    .rvalid        (rvalid[0]),
    .rready        (rready[0]),
    .rdata         (rdata[0]),
    .rresp         (rresp[0])
  );

  dfe_tb_axi_master u_axi_mutant (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .cycle         (cycle_now),
    .s_axis_tvalid (s_axis_tvalid),
    .awvalid       (awvalid[1]),
    .awready       (awready[1]),
    .awaddr        (awaddr[1]),
    .wvalid        (wvalid[1]),
    .wready        (wready[1]),
    .wdata         (wdata[1]),
    .wstrb         (wstrb[1]),
    .bvalid        (bvalid[1]),
    .bready        (bready[1]),
    .bresp         (bresp[1]),
    .arvalid       (arvalid[1]),
    .arready       (arready[1]),
    .araddr        (araddr[1]),
    .rvalid        (rvalid[1]),
    .rready        (rready[1]),
    .rdata         (rdata[1]),
    .rresp         (rresp[1])
  );

  dfe_tb_symbol_monitor u_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle_now),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid[0]),
    .m_axis_tdata  (m_axis_tdata[0]),
    .m_axis_tuser  (m_axis_tuser[0])
  );

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle_now, message);
    $finish;
  endtask

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      cycle_now++;
      clk = 1;
      aclk = ~aclk;
      #(PERIOD_NS / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk)
    if (cycle_now > WATCHDOG)
      fail("watchdog");

  // both copies give the same symbols in every cycle
  always @(posedge clk) begin
    if (rst_n && (m_axis_tvalid[0] !== m_axis_tvalid[1] || m_axis_tdata[0] !== m_axis_tdata[1] ||
                  m_axis_tuser[0] !== m_axis_tuser[1]))
      fail($sformatf("symbol outputs differ: 0x%04h/%b valid %b, mutant 0x%04h/%b valid %b", m_axis_tdata[0],
                     m_axis_tuser[0], m_axis_tvalid[0], m_axis_tdata[1], m_axis_tuser[1], m_axis_tvalid[1]));
    if (m_axis_tvalid[0] === 1'b1)
      symbols++;
  end

  function automatic logic [31:0] random_next();
    random_state = {random_state[30:0], 1'b0} ^ (random_state[31] ? 32'h04C1_1DB7 : 32'h0);
    return random_state;
  endfunction

  // Samples near the 8-VSB levels, 11 or 12 cycles apart while streaming, and one a read offset cycles after its
  // address handshake.
  always @(negedge clk) begin
    logic [31:0] draw;
    bit offer;
    draw = random_next();
    offer = streaming && cycle_now >= next_sample;
    if (offer_tag >= 0 && u_axi_original.address_cycle[offer_tag] >= 0 &&
        cycle_now == u_axi_original.address_cycle[offer_tag] + offer_offset) begin
      offer = 1;
      offer_tag = -1;
    end
    s_axis_tvalid = offer;
    s_axis_tdata = {draw[21:16], 10'(32 * (2 * int'(draw[2:0]) - 7) + int'(draw[6:3]) - 8)};
    s_axis_tuser = 2'b00;
    if (offer) begin
      last_sample = cycle_now;
      next_sample = cycle_now + (draw[8] ? 12 : 11);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic align_to_aclk();
    @(negedge clk);
    if (!aclk)
      @(negedge clk);
  endtask

  // the same transfer to both copies at the same drive point
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output int tag);
    int other;
    align_to_aclk();
    u_axi_original.push(write, address, data, 4'hF, 0, 0, CHECK_OKAY, tag);
    u_axi_mutant.push(write, address, data, 4'hF, 0, 0, CHECK_OKAY, other);
    if (other != tag)
      fail("the two masters count transfers apart");
  endtask

  task automatic wait_both(input int tag);
    while (!u_axi_original.done[tag] || !u_axi_mutant.done[tag])
      @(negedge clk);
    if (u_axi_original.lost[tag] || u_axi_mutant.lost[tag])
      fail($sformatf("transfer %0d lost", tag));
  endtask

  task automatic write_both(input logic [11:0] address, input logic [31:0] data);
    int tag;
    transfer(1, address, data, tag);
    wait_both(tag);
  endtask

  // answer times in aclk cycles from the address handshake, against the bound of an idle stream
  task automatic judge_read(input int tag, input logic [31:0] select, input int offset);
    int answer [2];
    logic [31:0] value [2];
    string what;
    what = $sformatf("COEF_DATA read of select 0x%04h, sample taken %0d cycles after the handshake", select, offset + 1);
    answer[0] = int'(u_axi_original.response_cycle[tag] - u_axi_original.address_cycle[tag]) / 2;
    answer[1] = int'(u_axi_mutant.response_cycle[tag] - u_axi_mutant.address_cycle[tag]) / 2;
    value[0] = u_axi_original.read_data[tag];
    value[1] = u_axi_mutant.read_data[tag];
    for (int copy = 0; copy < 2; copy++) begin
      if (first[copy] < 0 || answer[copy] < first[copy])
        first[copy] = answer[copy];
      if (answer[copy] > last[copy])
        last[copy] = answer[copy];
      if (answer[copy] > limit)
        fail($sformatf("%s: %s answered after %0d aclk cycles, limit %0d", what, copy == 0 ? "design" : "mutant",
                       answer[copy], limit));
    end
    if (u_axi_original.address_cycle[tag] != u_axi_mutant.address_cycle[tag])
      fail($sformatf("%s: address handshakes in cycles %0d and %0d", what, u_axi_original.address_cycle[tag],
                     u_axi_mutant.address_cycle[tag]));
    if (value[0] !== value[1])
      fail($sformatf("%s: design reads 0x%08h, mutant 0x%08h", what, value[0], value[1]));
    if (value[0] != 0)
      nonzero++;
    if (answer[1] < answer[0]) begin
      earlier++;
      if (earlier_least < 0 || answer[0] - answer[1] < earlier_least)
        earlier_least = answer[0] - answer[1];
      if (answer[0] - answer[1] > earlier_most)
        earlier_most = answer[0] - answer[1];
      if (planted == "earlier")
        fail($sformatf("%s: planted claim broken, the mutant answered %0d aclk cycles earlier", what,
                       answer[0] - answer[1]));
    end
    reads++;
  endtask

  initial begin
    int tag;
    void'($value$plusargs("planted=%s", planted));
    if (planted == "bound")
      limit = PLANTED_LIMIT;
    else if (planted != "" && planted != "earlier")
      fail({"unknown planted claim ", planted});
    u_monitor.mode = u_monitor.MODE_PREDICT;
    wait_cycles(MIN_RESET);
    rst_n = 1;
    aresetn = 1;
    u_monitor.checking = 1;
    u_axi_original.checking = 1;
    u_axi_mutant.checking = 1;
    wait_cycles(4);

    transfer(0, ID, 0, tag);
    wait_both(tag);
    if (u_axi_original.read_data[tag][31:16] !== 16'hDFE0 ||
        u_axi_mutant.read_data[tag] !== u_axi_original.read_data[tag])
      fail($sformatf("ID reads 0x%08h and 0x%08h", u_axi_original.read_data[tag], u_axi_mutant.read_data[tag]));

    // fill the look-ahead and let both filters adapt
    next_sample = cycle_now + 2;
    streaming = 1;
    while (u_monitor.accepted < WARM_SAMPLES)
      @(negedge clk);
    streaming = 0;

    foreach (SELECT[index]) begin
      write_both(COEF_SELECT, SELECT[index]);
      for (int offset = 0; offset < OFFSETS; offset++) begin
        while (cycle_now - last_sample < IDLE_GAP)
          @(negedge clk);
        transfer(0, COEF_DATA, 0, tag);
        offer_offset = offset;
        offer_tag = tag;
        wait_both(tag);
        while (offer_tag >= 0)
          @(negedge clk);
        judge_read(tag, SELECT[index], offset);
      end
    end
    wait_cycles(IDLE_GAP);

    if (u_monitor.matched != u_monitor.accepted - 1024)
      fail($sformatf("%0d symbols came out for %0d samples", u_monitor.matched, u_monitor.accepted));
    $display("%0d reads, %0d with a value other than zero, equal in both; %0d symbols, equal in every cycle",
             reads, nonzero, symbols);
    $display("design answered in %0d to %0d aclk cycles, mutant in %0d to %0d (limit %0d)", first[0], last[0], first[1],
             last[1], limit);
    if (earlier > 0)
      $display("mutant earlier in %0d reads, by %0d to %0d aclk cycles", earlier, earlier_least, earlier_most);
    else
      $display("mutant never earlier");
    $display("design %s", u_axi_original.coefficient_figures());
    $display("mutant %s", u_axi_mutant.coefficient_figures());
    $display("BENCH PASS");
    $finish;
  end

endmodule
