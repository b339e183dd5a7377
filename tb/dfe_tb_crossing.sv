`timescale 1ns / 1ps

// What the flops of the AXI handshake loaded at the edge that the reset sweep names. It looks inside the design, so
// it is compiled only into the simulator runs of make crossing, not into the sign-off's bench.
module dfe_tb_crossing;

  always @(posedge dfe_tb.clk)
    if (dfe_tb.cycle_now == dfe_tb.crossing_cycle) begin
      #0.001;
      dfe_tb.crossing_loaded = {dfe_tb.dut.u_regs.request, dfe_tb.dut.u_regs.request_write,
                                dfe_tb.dut.u_regs.request_address, dfe_tb.dut.u_regs.request_data,
                                dfe_tb.dut.u_regs.request_strobe, dfe_tb.dut.u_regs.acknowledge,
                                dfe_tb.dut.u_regs.response_data};
      dfe_tb.crossing_seen = 1;
    end

endmodule

bind dfe_tb dfe_tb_crossing u_crossing ();
