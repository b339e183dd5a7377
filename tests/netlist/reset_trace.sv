`timescale 1ps / 1ps

// Reset ports and synchronizer outputs of the routed netlist, as RESET lines in the log
module dfe_tb_reset_trace;

  // A reset window is open from the start and from every change below until SETTLE after the last one.
  localparam time SETTLE = 100_000;

  wire rst_n = dfe_tb.rst_n;
  wire aresetn = dfe_tb.aresetn;
  wire clk_rst_n = dfe_tb.dut.\u_clocking.u_clk_reset.second_stage ;
  wire aclk_rst_n = dfe_tb.dut.\u_clocking.u_aclk_reset.second_stage ;
  wire clk_datapath_seen = dfe_tb.dut.\u_clocking.u_clk_datapath.q ;
  wire clk_axi_seen = dfe_tb.dut.\u_clocking.u_clk_axi.q ;
  wire aclk_datapath_seen = dfe_tb.dut.\u_clocking.u_aclk_datapath.q ;
  wire aclk_axi_seen = dfe_tb.dut.\u_clocking.u_aclk_axi.q ;
  // The memory self-test holds the datapath in reset while it is busy
  wire mbist_busy = dfe_tb.dut.\u_mbist.busy ;

  bit open = 1;
  time open_until = SETTLE;

  task automatic report(input string name, input logic value);
    $display("RESET %s %b %0d", name, value, $time);
    open = 1;
    open_until = $time + SETTLE;
  endtask

  initial begin
    #0;
    report("rst_n", rst_n);
    report("aresetn", aresetn);
  end

  always @(rst_n) report("rst_n", rst_n);
  always @(aresetn) report("aresetn", aresetn);
  always @(clk_rst_n) report("clk_rst_n", clk_rst_n);
  always @(aclk_rst_n) report("aclk_rst_n", aclk_rst_n);
  always @(clk_datapath_seen) report("clk_datapath_seen", clk_datapath_seen);
  always @(clk_axi_seen) report("clk_axi_seen", clk_axi_seen);
  always @(aclk_datapath_seen) report("aclk_datapath_seen", aclk_datapath_seen);
  always @(aclk_axi_seen) report("aclk_axi_seen", aclk_axi_seen);
  always @(mbist_busy) report("mbist_busy", mbist_busy);

  always @(negedge dfe_tb.clk)
    if (open && $time > open_until) begin
      open = 0;
      $display("RESET closed 0 %0d", $time);
    end

  // +reset_trace_until=PS ends a traced run there
  initial begin
    time stop_time;
    if ($value$plusargs("reset_trace_until=%d", stop_time)) begin
      #(stop_time);
      $display("RESET stop 0 %0d", $time);
      $finish;
    end
  end

endmodule

bind dfe_tb dfe_tb_reset_trace u_reset_trace ();
