`timescale 1ns / 1ps

// AXI4-Lite master of the testbench, one transfer at a time, with checks on the slave's side of the handshakes
module dfe_tb_axi_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  longint      cycle,
  input  logic        s_axis_tvalid,
  input  logic        datapath_held,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int OPERATIONS = 65536;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_DATA = 2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [11:0] COEF_DATA = 12'h104;
  localparam int RESPONSE_LIMIT = 10;
  localparam int COEF_IDLE_LIMIT = 19;
  localparam int COEF_PERIOD_LIMIT = 15;
  localparam int SPACING = 11;
  localparam int OPERATION_LIMIT = 4000;

  // operations, by tag
  bit          op_write [OPERATIONS];
  logic [11:0] op_address [OPERATIONS];
  logic [31:0] op_data [OPERATIONS];
  logic [3:0]  op_strobe [OPERATIONS];
  int          op_order [OPERATIONS];
  int          op_ready_delay [OPERATIONS];
  int          op_check [OPERATIONS];

  // results, by tag
  bit          done [OPERATIONS];
  bit          lost [OPERATIONS];
  bit          cut [OPERATIONS];
  logic [1:0]  response [OPERATIONS];
  logic [31:0] read_data [OPERATIONS];
  longint      address_cycle [OPERATIONS];
  longint      first_taken [OPERATIONS];
  longint      last_taken [OPERATIONS];
  longint      present_cycle [OPERATIONS];
  longint      response_cycle [OPERATIONS];

  int          waiting [$];
  int          issued = 0;
  int          finished = 0;
  bit          checking = 0;
  bit          stopped = 0;

  int          current = -1;
  bit          address_done;
  bit          data_done;
  longint      last_handshake_cycle;
  longint      start_cycle;
  int          response_edges;
  bit          response_seen;
  int          ready_count;
  longint      reset_fall_cycle = -1;
  int          edges_released = 0;

  // samples taken by the interface's rule, and the COEF_DATA answers measured against them
  localparam int TAKEN_KEPT = 256;
  longint      taken [$];
  bit          taken_pruned = 0;
  longint      ready_cycle = 0;
  int          edges_out_of_reset = 0;
  int          coef_idle_count = 0;
  int          coef_idle_first = -1;
  int          coef_idle_last = -1;
  int          coef_stream_count = 0;
  int          coef_stream_first = -1;
  int          coef_stream_last = -1;
  int          coef_stream_slack = -1;
  int          coef_held_count = 0;
  int          coef_held_last = -1;
  bit          held_at_handshake = 0;

  longint      channel_reset_cycle = -1;
  longint      current_reset_mark;

  logic        next_awvalid = 0;
  logic        next_wvalid = 0;
  logic        next_arvalid = 0;
  logic        next_bready = 0;
  logic        next_rready = 0;
  logic [11:0] next_awaddr = 0;
  logic [31:0] next_wdata = 0;
  logic [3:0]  next_wstrb = 0;
  logic [11:0] next_araddr = 0;
  logic [31:0] noise = 32'h1234_5678;

  logic        last_bvalid = 0;
  logic        last_bready = 0;
  logic [1:0]  last_bresp = 0;
  logic        last_rvalid = 0;
  logic        last_rready = 0;
  logic [1:0]  last_rresp = 0;
  logic [31:0] last_rdata = 0;

  // A train of back-to-back transfers to one address on the channels of one kind, beside the transfers above, which
  // must then be of the other kind. Each is presented at the drive point after the response to the one before.
  bit          train_write = 0;
  int          train_left = 0;
  bit          train_open = 0;
  logic [11:0] train_address = 0;
  logic [31:0] train_data = 0;
  longint      train_answers [$];

  task automatic fail(input string message);
    $display("BENCH FAIL: AXI master, cycle %0d: %s", cycle, message);
    $finish;
  endtask

  task automatic push(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                      input int order, input int ready_delay, input int check, output int tag);
    if (issued >= OPERATIONS)
      fail("too many operations");
    tag = issued;
    op_write[tag] = write;
    op_address[tag] = address;
    op_data[tag] = data;
    op_strobe[tag] = strobe;
    op_order[tag] = order;
    op_ready_delay[tag] = ready_delay;
    op_check[tag] = check;
    done[tag] = 0;
    lost[tag] = 0;
    cut[tag] = 0;
    response[tag] = 2'bxx;
    read_data[tag] = 0;
    address_cycle[tag] = -1;
    first_taken[tag] = -1;
    last_taken[tag] = -1;
    present_cycle[tag] = -1;
    response_cycle[tag] = -1;
    waiting.push_back(tag);
    issued++;
  endtask

  function automatic bit idle();
    return current < 0 && waiting.size() == 0 && !train_open && train_left == 0;
  endfunction

  // rst_n falls between two edges and counts in the cycle of the earlier
  always @(negedge rst_n)
    reset_fall_cycle = cycle;

  task automatic clear_drive(input bit writes = 1, input bit reads = 1);
    if (writes) begin
      next_awvalid = 0;
      next_wvalid = 0;
      next_bready = 0;
    end
    if (reads) begin
      next_arvalid = 0;
      next_rready = 0;
    end
  endtask

  task automatic start(input int tag);
    bit ready_now;
    current = tag;
    address_done = 0;
    data_done = 0;
    response_seen = 0;
    response_edges = 0;
    ready_count = 0;
    start_cycle = cycle;
    present_cycle[tag] = cycle;
    current_reset_mark = reset_fall_cycle;
    ready_now = op_ready_delay[tag] == 0;
    if (op_write[tag]) begin
      next_awaddr = op_address[tag];
      next_wdata = op_data[tag];
      next_wstrb = op_strobe[tag];
      next_awvalid = op_order[tag] != ORDER_DATA_FIRST;
      next_wvalid = op_order[tag] != ORDER_ADDRESS_FIRST;
      next_bready = ready_now;
    end else begin
      next_araddr = op_address[tag];
      next_arvalid = 1;
      next_rready = ready_now;
    end
  endtask

  task automatic finish_current(input logic [1:0] code, input logic [31:0] data);
    int tag = current;
    bit hit;
    response[tag] = code;
    read_data[tag] = data;
    response_cycle[tag] = cycle;
    hit = first_taken[tag] >= 0 && reset_fall_cycle >= first_taken[tag];
    cut[tag] = hit;
    done[tag] = 1;
    finished++;
    current = -1;
    clear_drive(op_write[tag], !op_write[tag]);
    if (op_check[tag] != CHECK_NONE && !hit && code != OKAY)
      fail($sformatf("%s of 0x%03h answered %0d, expected OKAY", op_write[tag] ? "write" : "read", op_address[tag], code));
    if (!op_write[tag] && op_check[tag] == CHECK_DATA && !hit && data !== op_data[tag])
      fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", op_address[tag], data, op_data[tag]));
  endtask

  // Handshakes are judged on the values before the edge, which the pins hold since the last drive point.
  always @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      if (current >= 0) begin
        lost[current] = 1;
        done[current] = 1;
        finished++;
        current = -1;
      end
      clear_drive();
      train_left = 0;
      train_open = 0;
      channel_reset_cycle = cycle;
      last_bvalid = 0;
      last_rvalid = 0;
    end else begin
      bit aw_handshake;
      bit w_handshake;
      bit b_handshake;
      bit ar_handshake;
      bit r_handshake;
      aw_handshake = awvalid && awready;
      w_handshake = wvalid && wready;
      b_handshake = bvalid && bready;
      ar_handshake = arvalid && arready;
      r_handshake = rvalid && rready;

      if (checking)
        check_slave();

      last_bvalid = bvalid;
      last_bready = bready;
      last_bresp = bresp;
      last_rvalid = rvalid;
      last_rready = rready;
      last_rresp = rresp;
      last_rdata = rdata;

      if (current >= 0 && (op_write[current] ? aw_handshake || w_handshake : ar_handshake)) begin
        if (first_taken[current] < 0)
          first_taken[current] = cycle;
        last_taken[current] = cycle;
      end

      if (current >= 0 && op_write[current]) begin
        if (aw_handshake) begin
          address_done = 1;
          address_cycle[current] = cycle;
          next_awvalid = 0;
          last_handshake_cycle = cycle;
          if (op_order[current] == ORDER_ADDRESS_FIRST)
            next_wvalid = 1;
        end
        if (w_handshake) begin
          data_done = 1;
          next_wvalid = 0;
          last_handshake_cycle = cycle;
          if (op_order[current] == ORDER_DATA_FIRST)
            next_awvalid = 1;
        end
        if (bvalid) begin
          if (!(address_done && data_done) || (aw_handshake || w_handshake))
            fail("bvalid before both write channels were taken");
          watch_response();
        end
        if (b_handshake)
          finish_current(bresp, 0);
      end else if (current >= 0) begin
        if (ar_handshake) begin
          address_done = 1;
          held_at_handshake = datapath_held;
          address_cycle[current] = cycle;
          next_arvalid = 0;
          last_handshake_cycle = cycle;
        end
        if (rvalid) begin
          if (!address_done || ar_handshake)
            fail("rvalid before the read address was taken");
          watch_response();
        end
        if (r_handshake)
          finish_current(rresp, rdata);
      end else if (checking && ((bvalid && !(train_open && train_write)) || (rvalid && !(train_open && !train_write)))) begin
        fail($sformatf("response with no transfer outstanding (bvalid %b, rvalid %b)", bvalid, rvalid));
      end

      if (train_open || train_left > 0)
        step_train(aw_handshake, w_handshake, b_handshake, ar_handshake, r_handshake);

      if (current >= 0 && cycle - start_cycle > 2 * OPERATION_LIMIT)
        fail($sformatf("%s of 0x%03h not answered after %0d aclk cycles",
                       op_write[current] ? "write" : "read", op_address[current], OPERATION_LIMIT));

      if (current < 0 && waiting.size() > 0)
        start(waiting.pop_front());
    end
  end

  task automatic step_train(input bit aw_handshake, input bit w_handshake, input bit b_handshake, input bit ar_handshake,
                            input bit r_handshake);
    if (train_write) begin
      if (aw_handshake)
        next_awvalid = 0;
      if (w_handshake)
        next_wvalid = 0;
    end else if (ar_handshake) begin
      next_arvalid = 0;
    end
    if (train_write ? b_handshake : r_handshake) begin
      if ((train_write ? bresp : rresp) != OKAY)
        fail($sformatf("transfer of a train to 0x%03h answered %0d, expected OKAY", train_address, train_write ? bresp : rresp));
      train_answers.push_back(cycle);
      train_open = 0;
      clear_drive(train_write, !train_write);
    end
    if (!train_open && train_left > 0) begin
      train_open = 1;
      train_left--;
      if (train_write) begin
        next_awaddr = train_address;
        next_wdata = train_data;
        next_wstrb = 4'hF;
        next_awvalid = 1;
        next_wvalid = 1;
        next_bready = 1;
      end else begin
        next_araddr = train_address;
        next_arvalid = 1;
        next_rready = 1;
      end
    end
  endtask

  task automatic watch_response();
    int limit;
    if (!response_seen) begin
      response_seen = 1;
      if (!op_write[current] && op_address[current][11:2] == COEF_DATA[11:2] && !held_at_handshake) begin
        check_coefficient_answer();
      end else begin
        limit = RESPONSE_LIMIT;
        if (!op_write[current] && op_address[current][11:2] == COEF_DATA[11:2]) begin
          coef_held_count++;
          if ((cycle - last_handshake_cycle) / 2 > coef_held_last)
            coef_held_last = int'((cycle - last_handshake_cycle) / 2);
        end
        if (reset_fall_cycle == current_reset_mark && (cycle - last_handshake_cycle) / 2 > limit)
          fail($sformatf("response to 0x%03h came %0d aclk cycles after the last handshake, limit %0d",
                         op_address[current], (cycle - last_handshake_cycle) / 2, limit));
      end
    end
    if (op_ready_delay[current] > 0) begin
      ready_count++;
      if (ready_count >= op_ready_delay[current]) begin
        next_bready = op_write[current];
        next_rready = !op_write[current];
      end
    end
  endtask

  // A COEF_DATA read with no sample taken between its address handshake and its answer had an idle stream and
  // gets 16 aclk cycles. Otherwise it gets 12 aclk cycles and the longest spacing that ends in that window, the
  // sample period it may have waited through, so a pause that ends in the window widens the bound.
  task automatic check_coefficient_answer();
    longint answer;
    longint period;
    longint previous;
    int limit;
    string stream;
    answer = (cycle - last_handshake_cycle) / 2;
    period = -1;
    for (int index = taken.size() - 1; index >= 0 && taken[index] > last_handshake_cycle; index--) begin
      if (taken[index] < cycle && (index > 0 || !taken_pruned)) begin
        previous = index > 0 ? taken[index - 1] : ready_cycle;
        if (taken[index] - previous > period)
          period = taken[index] - previous;
      end
    end
    if (reset_fall_cycle != current_reset_mark)
      return;
    if (period < 0) begin
      limit = COEF_IDLE_LIMIT;
      stream = "idle stream";
      coef_idle_count++;
      if (coef_idle_first < 0 || answer < coef_idle_first)
        coef_idle_first = int'(answer);
      if (answer > coef_idle_last)
        coef_idle_last = int'(answer);
    end else begin
      limit = COEF_PERIOD_LIMIT + int'(period / 2);
      stream = $sformatf("sample period %0d cycles", period);
      coef_stream_count++;
      if (coef_stream_first < 0 || answer < coef_stream_first)
        coef_stream_first = int'(answer);
      if (answer > coef_stream_last)
        coef_stream_last = int'(answer);
      if (coef_stream_slack < 0 || limit - answer < coef_stream_slack)
        coef_stream_slack = limit - int'(answer);
    end
    if (answer > limit)
      fail($sformatf("COEF_DATA answered %0d aclk cycles after the address handshake, limit %0d (%s)",
                     answer, limit, stream));
  endtask

  function automatic string coefficient_figures();
    string idle;
    string streaming;
    string held;
    if (coef_idle_count + coef_stream_count + coef_held_count == 0)
      return "COEF_DATA answers: none";
    idle = coef_idle_count == 0 ? "" :
      $sformatf(", %0d to %0d aclk cycles (limit %0d)", coef_idle_first, coef_idle_last, COEF_IDLE_LIMIT);
    streaming = coef_stream_count == 0 ? "" : $sformatf(", %0d to %0d aclk cycles, %0d or more under the limit",
                                                       coef_stream_first, coef_stream_last, coef_stream_slack);
    held = coef_held_count == 0 ? "" : $sformatf("; %0d during a self-test, %0d aclk cycles at most (limit %0d)",
                                                 coef_held_count, coef_held_last, RESPONSE_LIMIT);
    return $sformatf("COEF_DATA answers: %0d idle%s; %0d with samples%s%s", coef_idle_count, idle, coef_stream_count,
                     streaming, held);
  endfunction

  // The acceptance rule of the interface: out of reset from the third edge after rst_n rises, 11 cycles apart.
  // A self-test holds the datapath as rst_n does.
  always @(posedge clk) begin
    if (!rst_n || datapath_held) begin
      edges_out_of_reset = 0;
      taken.delete();
      taken_pruned = 0;
    end else begin
      if (edges_out_of_reset < 3) begin
        edges_out_of_reset++;
        ready_cycle = cycle;
      end
      if (edges_out_of_reset >= 3 && s_axis_tvalid && (taken.size() == 0 || cycle - taken[$] >= SPACING)) begin
        taken.push_back(cycle);
        if (taken.size() > TAKEN_KEPT) begin
          void'(taken.pop_front());
          taken_pruned = 1;
        end
      end
    end
  end

  task automatic check_slave();
    if ($isunknown({awready, wready, arready, bvalid, rvalid}))
      fail("unknown value on a ready or valid");
    // from the fall of rst_n until its release has passed the two synchronizer stages
    if ((!rst_n || edges_released < 2) && (awready || arready || (wready && !(current >= 0 && op_write[current] && address_done))))
      fail($sformatf("awready %b, arready %b, wready %b with rst_n %b (fell in cycle %0d): no transfer may be taken while rst_n holds the register file in reset",
                     awready, arready, wready, rst_n, reset_fall_cycle));
    if (bvalid && bresp != OKAY && bresp != SLVERR)
      fail($sformatf("illegal bresp %b", bresp));
    if (rvalid && rresp != OKAY && rresp != SLVERR)
      fail($sformatf("illegal rresp %b", rresp));
    if (last_bvalid && !last_bready && channel_reset_cycle < cycle - 2 && (!bvalid || bresp !== last_bresp))
      fail("bvalid or bresp changed before bready");
    if (last_rvalid && !last_rready && channel_reset_cycle < cycle - 2 && (!rvalid || rresp !== last_rresp || rdata !== last_rdata))
      fail("rvalid, rresp or rdata changed before rready");
  endtask

  // Channels are driven between edges, on the falling edge of clk within the high half of aclk. Valids fall at the
  // first falling edge of clk in aresetn, not at its assertion, so that the slave's inputs never change near an edge.
  always @(negedge clk) begin
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    if (!aresetn) begin
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
      bready = 0;
      rready = 0;
    end else if (aclk) begin
      awvalid = next_awvalid;
      wvalid = next_wvalid;
      arvalid = next_arvalid;
      bready = next_bready;
      rready = next_rready;
      awaddr = next_awvalid ? next_awaddr : noise[11:0];
      wdata = next_wvalid ? next_wdata : noise;
      wstrb = next_wvalid ? next_wstrb : noise[7:4];
      araddr = next_arvalid ? next_araddr : noise[23:12];
    end
  end

  always @(posedge aclk)
    edges_released <= !rst_n ? 0 : edges_released < 2 ? edges_released + 1 : 2;

  // while aresetn is asserted the slave must hold every ready and valid low
  always @(posedge aclk)
    if (checking && !aresetn && (awready || wready || arready || bvalid || rvalid))
      fail("a ready or valid is high while aresetn is asserted");

endmodule
