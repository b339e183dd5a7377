`timescale 1ns / 1ps

// Checks mbist_done and mbist_fail against the self-test starts of the bench, and times each test
module dfe_tb_mbist_monitor (
  input  logic   clk,
  input  logic   rst_n,
  input  longint cycle,
  input  logic   mbist_start,
  input  logic   mbist_done,
  input  logic   mbist_fail,
  input  logic   m_axis_tvalid,
  output logic   holding
);

  // done rises this many clk edges after the edge that samples a start
  localparam longint DONE_EDGES = 55300;
  // edges after done in which the datapath may still be restarting
  localparam int RESTART_EDGES = 10;
  // the outputs are cleared from the synchronized rst_n
  localparam int RESET_EDGES = 2;

  bit      checking = 0;

  // the running test: started by the pin at start_edge, or by a register write in a window of cycles
  bit      running = 0;
  bit      by_pin = 0;
  longint  start_edge = 0;
  longint  register_issue = 0;
  longint  register_response = -1;
  bit      done_expected = 0;
  bit      old_done = 0;
  longint  end_edge = -1;
  logic    pin_sampled = 1;
  int      edges_in_reset = 0;

  // counts and the first finished test of the run
  int      finished = 0;
  int      ignored = 0;
  int      aborted = 0;
  realtime edge_time = 0;
  realtime edge_period = 0;
  realtime start_time = 0;
  realtime first_begin_ns = 0;
  realtime first_end_ns = 0;
  bit      first_by_pin = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: self-test monitor, edge %0d: %s", cycle, message);
    $finish;
  endtask

  // a write of 1 to MBIST_CONTROL[0], issued by the bench at the given cycle
  task automatic register_start(input longint issue);
    if (running) begin
      ignored++;
      return;
    end
    running = 1;
    by_pin = 0;
    register_issue = issue;
    register_response = -1;
    old_done = done_expected;
    done_expected = 0;
  endtask

  task automatic register_answered(input longint response);
    if (running && !by_pin && register_response < 0)
      register_response = response;
  endtask

  // Starts are sampled at the edge; the pin's sampled value is held at 1 through rst_n.
  always @(posedge clk) begin
    edge_period = $realtime - edge_time;
    edge_time = $realtime;
    if (!rst_n) begin
      if (running)
        aborted++;
      running = 0;
      done_expected = 0;
      old_done = 0;
      pin_sampled = 1;
      edges_in_reset++;
    end else begin
      edges_in_reset = 0;
      if (mbist_start && !pin_sampled) begin
        if (running) begin
          ignored++;
        end else begin
          running = 1;
          by_pin = 1;
          start_edge = cycle;
          start_time = $realtime;
          old_done = done_expected;
          done_expected = 0;
        end
      end
      pin_sampled = mbist_start;
    end
  end

  task automatic finish_test();
    longint earliest;
    longint latest;
    if (old_done && cycle - start_edge <= 2)
      fail($sformatf("mbist_done still high after the start sampled at edge %0d", start_edge));
    if (by_pin) begin
      if (cycle - start_edge != DONE_EDGES)
        fail($sformatf("mbist_done rose %0d edges after the start sampled at edge %0d, expected %0d",
                       cycle - start_edge, start_edge, DONE_EDGES));
    end else begin
      earliest = register_issue + 1 + DONE_EDGES;
      latest = register_response + DONE_EDGES;
      if (register_response < 0 || cycle < earliest || cycle > latest)
        fail($sformatf("mbist_done rose at edge %0d after a register start issued in cycle %0d, answered in %0d",
                       cycle, register_issue, register_response));
      start_time = edge_time - real'(DONE_EDGES) * edge_period;
    end
    if (finished == 0) begin
      first_begin_ns = start_time;
      first_end_ns = edge_time;
      first_by_pin = by_pin;
    end
    $display("self-test %0d done at edge %0d (%s start)", finished, cycle,
             by_pin ? $sformatf("pin, sampled at edge %0d", start_edge) : "register");
    finished++;
    running = 0;
    done_expected = 1;
    end_edge = cycle;
  endtask

  // Outputs after each edge. holding changes here so that the other checkers read it steady at the edges.
  initial holding = 0;

  always @(negedge clk) begin
    holding = running || (end_edge >= 0 && cycle <= end_edge + RESTART_EDGES);
    if (checking) begin
      if ($isunknown({mbist_done, mbist_fail}))
        fail("mbist_done or mbist_fail is unknown");
      if (!rst_n) begin
        if (edges_in_reset >= RESET_EDGES && (mbist_done || mbist_fail))
          fail("mbist_done or mbist_fail high while rst_n is asserted");
      end else if (running) begin
        // the previous test's done may stay up until the start has been taken
        if (old_done && (by_pin ? cycle <= start_edge : register_response < 0 || cycle <= register_response)) begin
          if (mbist_fail)
            fail("mbist_fail high after a fault-free test");
        end else if (mbist_done) begin
          finish_test();
        end else begin
          if (mbist_fail)
            fail("mbist_fail high during a test");
          if (by_pin && cycle >= start_edge + DONE_EDGES)
            fail($sformatf("mbist_done not risen %0d edges after the start sampled at edge %0d", DONE_EDGES, start_edge));
          if (!by_pin && register_response >= 0 && cycle > register_response + DONE_EDGES)
            fail($sformatf("mbist_done not risen after a register start answered in cycle %0d", register_response));
          if (m_axis_tvalid && (by_pin ? cycle > start_edge + 2 : register_response >= 0 && cycle > register_response + 2))
            fail("m_axis_tvalid high during a test");
        end
      end else if (done_expected) begin
        if (!mbist_done || mbist_fail)
          fail($sformatf("mbist_done %b, mbist_fail %b after a fault-free test; expected 1, 0", mbist_done, mbist_fail));
      end else if (mbist_done || mbist_fail) begin
        fail($sformatf("mbist_done %b, mbist_fail %b with no test finished since rst_n", mbist_done, mbist_fail));
      end
    end
  end

  function automatic string summary();
    return $sformatf("self-test: %0d finished, %0d starts ignored while a test ran, %0d aborted by rst_n",
                     finished, ignored, aborted);
  endfunction

  // the window of the first finished test, for power analysis
  function automatic string figures();
    string lines;
    lines = $sformatf("FIGURE mbist_begin_ns %.1f\nFIGURE mbist_end_ns %.1f", first_begin_ns, first_end_ns);
    if (first_by_pin)
      lines = {lines, $sformatf("\nFIGURE mbist_cycles %0d", DONE_EDGES)};
    return lines;
  endfunction

endmodule
