`timescale 1ns / 1ps

// Shifts a pseudo-random pattern through every scan chain of the stitched netlist
module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 64;
  localparam real PERIOD = 40.0;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;
  int failures = 0;

  logic [MAX_LENGTH*2+EXTRA-1:0] sent [CHAINS];
  logic [MAX_LENGTH*2+EXTRA-1:0] seen [CHAINS];
  logic [31:0] lfsr [CHAINS];

  dfe dut (
    .clk            (shift_clock),
    .aclk           (shift_clock),
    .rst_n          (1'b1),
    .aresetn        (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (16'd0),
    .s_axis_tuser   (2'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bready  (1'b0),
    .s_axil_arvalid (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_rready  (1'b0),
    .m_axis_tvalid  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .s_axil_awready (),
    .s_axil_wready  (),
    .s_axil_bvalid  (),
    .s_axil_bresp   (),
    .s_axil_arready (),
    .s_axil_rvalid  (),
    .s_axil_rdata   (),
    .s_axil_rresp   ()
  );

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Lag at which the output repeats the input from the first bit to the last, or -1
  function automatic int find_lag(int chain);
    for (int lag = 1; lag < cycles - EXTRA; lag++) begin
      bit match = 1'b1;
      for (int cycle = lag; cycle < cycles && match; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle-lag] ^ inverted[chain]))
          match = 1'b0;
      end
      if (match)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    automatic int longest = 0;

    // Chain lengths traced from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d", chain);
      inverted[chain] = $value$plusargs($sformatf("inverted%0d=%%d", chain), value) ? value[0] : 1'b0;
      if (length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d: %0d flops, more than %0d", chain, length[chain], MAX_LENGTH);
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    cycles = 2 * longest + EXTRA;

    // Shift
    // The output is read just before the input changes, both half a period from the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = next_state(lfsr[chain]);
      end
    end

    // Lag and unknown bits of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int lag = find_lag(chain);
      automatic int unknown = 0;
      automatic int wrong = 0;
      automatic int unknown_before = 0;
      automatic string out = lag < 0 ? "never comes out" : $sformatf("comes out after %0d cycles", lag);

      for (int cycle = 0; cycle < length[chain] && cycle < cycles; cycle++)
        if ($isunknown(seen[chain][cycle]))
          unknown_before++;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen[chain][cycle]))
          unknown++;
        else if (seen[chain][cycle] !== (sent[chain][cycle-length[chain]] ^ inverted[chain]))
          wrong++;
      end
      $display("chain %0d: %0d flops, pattern %s, unknown bits %0d before and %0d after the flush, %0d wrong of %0d",
               chain, length[chain], out, unknown_before, unknown, wrong, cycles - length[chain]);
      if (lag != length[chain] || unknown != 0 || wrong != 0) begin
        $error("chain %0d broken: %0d flops traced, pattern %s", chain, length[chain], out);
        failures++;
      end
    end

    if (failures == 0)
      $display("PASS scan shift through %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
