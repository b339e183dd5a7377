`timescale 1ns / 1ps

// Checks the symbol stream against the expected symbols of a case, or against symbols predicted from the samples offered
module dfe_tb_symbol_monitor (
  input logic        clk,
  input logic        rst_n,
  input longint      cycle,
  input logic        s_axis_tvalid,
  input logic [1:0]  s_axis_tuser,
  input logic        m_axis_tvalid,
  input logic [15:0] m_axis_tdata,
  input logic [1:0]  m_axis_tuser,
  input logic        held
);

  localparam int SYMBOLS = 262144;
  localparam int LATENCY = 22;
  localparam int SPACING = 11;
  localparam int LOOK_AHEAD = 1024;
  localparam int PAUSE = 2 * SPACING;
  localparam int LATE = 2;
  localparam int TRUTH_LAST = 3000;

  localparam int MODE_OFF = 0;
  localparam int MODE_CASE = 1;
  localparam int MODE_PREDICT = 2;

  int          mode = MODE_OFF;
  bit          checking = 0;

  // expected symbols of a case, whose cycle 0 is bench cycle base
  logic [63:0] expected [SYMBOLS];
  int          expected_count = 0;
  longint      base = 0;

  // symbols as sent, for a case whose decisions are counted instead of compared with the model's
  logic [2:0]  truth [SYMBOLS];
  bit          truth_given = 0;
  int          wrong = 0;
  int          wrong_last = 0;

  // predicted symbols: due edge and flags
  longint      due_edge [$];
  logic [1:0]  due_flags [$];
  logic [1:0]  sample_flags [LOOK_AHEAD];
  longint      accepted = 0;
  longint      dropped = 0;
  longint      last_accept = 0;
  bit          accept_seen = 0;
  int          edges_out_of_reset = 0;

  // what came out
  int          matched = 0;
  int          latency = -1;
  longint      last_symbol_edge = 0;
  bit          symbol_seen = 0;
  logic [15:0] held_data = 0;
  logic [1:0]  held_flags = 0;
  longint      stretch_start = 0;
  int          stretch_count = 0;
  longint      best_span = 0;
  int          best_count = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: symbol monitor, edge %0d: %s", cycle, message);
    $finish;
  endtask

  task automatic take_latency(input longint edge_number, input longint accept_edge);
    int measured;
    measured = int'(edge_number - accept_edge);
    if (latency < 0)
      latency = measured;
    if (measured != latency)
      fail($sformatf("symbol %0d left %0d cycles after its sample, earlier symbols after %0d", matched, measured, latency));
    if (measured != LATENCY)
      fail($sformatf("symbol %0d left %0d cycles after its sample, the interface gives %0d", matched, measured, LATENCY));
  endtask

  task automatic count_throughput(input longint edge_number);
    if (stretch_count == 0 || edge_number - last_symbol_edge > PAUSE) begin
      stretch_start = edge_number;
      stretch_count = 0;
    end
    stretch_count++;
    if (stretch_count > best_count) begin
      best_count = stretch_count;
      best_span = edge_number - stretch_start;
    end
  endtask

  function automatic real symbol_cycles();
    return best_count > 1 ? real'(best_span) / real'(best_count - 1) : 0.0;
  endfunction

  task automatic compare_case(input longint edge_number);
    logic [63:0] word;
    longint accept_edge;
    if (matched >= expected_count)
      fail($sformatf("extra symbol 0x%04h/%b after the %0d expected", m_axis_tdata, m_axis_tuser, expected_count));
    word = expected[matched];
    accept_edge = base + longint'(word[63:32]) + 1;
    if (truth_given) begin
      if (m_axis_tuser !== word[17:16])
        fail($sformatf("symbol %0d carries flags %b, expected %b", matched, m_axis_tuser, word[17:16]));
      if (m_axis_tdata[12:10] !== truth[matched]) begin
        wrong++;
        if (matched >= expected_count - TRUTH_LAST)
          wrong_last++;
      end
    end else if (m_axis_tdata !== word[15:0] || m_axis_tuser !== word[17:16])
      fail($sformatf("symbol %0d is 0x%04h/%b, expected 0x%04h/%b (sample accepted at edge %0d)",
                     matched, m_axis_tdata, m_axis_tuser, word[15:0], word[17:16], accept_edge));
    take_latency(edge_number, accept_edge);
  endtask

  task automatic compare_prediction(input longint edge_number);
    if (due_edge.size() == 0)
      fail($sformatf("extra symbol 0x%04h/%b, none predicted", m_axis_tdata, m_axis_tuser));
    if (m_axis_tuser !== due_flags[0])
      fail($sformatf("symbol %0d carries flags %b, its sample had %b", matched, m_axis_tuser, due_flags[0]));
    take_latency(edge_number, due_edge[0] - LATENCY);
    void'(due_edge.pop_front());
    void'(due_flags.pop_front());
  endtask

  // The acceptance rule of the interface: out of reset from the third edge after rst_n rises, 11 cycles apart.
  task automatic predict(input longint edge_number);
    if (!rst_n) begin
      edges_out_of_reset = 0;
      accepted = 0;
      accept_seen = 0;
      due_edge.delete();
      due_flags.delete();
      return;
    end
    if (edges_out_of_reset < 3)
      edges_out_of_reset++;
    if (edges_out_of_reset < 3 || !s_axis_tvalid)
      return;
    if (accept_seen && edge_number - last_accept < SPACING) begin
      dropped++;
      return;
    end
    if (accepted >= LOOK_AHEAD) begin
      due_edge.push_back(edge_number + LATENCY);
      due_flags.push_back(sample_flags[accepted % LOOK_AHEAD]);
    end
    sample_flags[accepted % LOOK_AHEAD] = s_axis_tuser;
    accepted++;
    accept_seen = 1;
    last_accept = edge_number;
  endtask

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown");
      if (!rst_n && m_axis_tvalid)
        fail("m_axis_tvalid high while rst_n is asserted");
      if (m_axis_tvalid) begin
        if (symbol_seen && cycle - last_symbol_edge < SPACING)
          fail($sformatf("two symbols %0d cycles apart", cycle - last_symbol_edge));
        if (mode == MODE_CASE)
          compare_case(cycle);
        else if (mode == MODE_PREDICT)
          compare_prediction(cycle);
        count_throughput(cycle);
        matched++;
        symbol_seen = 1;
        last_symbol_edge = cycle;
        held_data = m_axis_tdata;
        held_flags = m_axis_tuser;
      end else if (rst_n) begin
        // the self-test holds the output register in reset as rst_n does
        if (held && m_axis_tdata === 0 && m_axis_tuser === 0) begin
          held_data = 0;
          held_flags = 0;
        end
        if (m_axis_tdata !== held_data || m_axis_tuser !== held_flags)
          fail($sformatf("output changed between symbols to 0x%04h/%b, held 0x%04h/%b",
                         m_axis_tdata, m_axis_tuser, held_data, held_flags));
      end
      if (!rst_n) begin
        held_data = 0;
        held_flags = 0;
      end

      if (mode == MODE_CASE && matched < expected_count && cycle > base + longint'(expected[matched][63:32]) + 1 + LATENCY + LATE)
        fail($sformatf("symbol %0d missing: its sample was accepted at edge %0d", matched,
                       base + longint'(expected[matched][63:32]) + 1));
      if (mode == MODE_PREDICT && due_edge.size() > 0 && cycle > due_edge[0] + LATE)
        fail($sformatf("symbol %0d missing: due at edge %0d", matched, due_edge[0]));
    end

    if (mode == MODE_PREDICT)
      predict(cycle);
  end

endmodule
