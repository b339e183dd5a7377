`timescale 1ns / 1ps

// Top-level testbench of dfe: replays a reference-model case (+case=NAME, +cases=DIR) or runs a reset test (+test=NAME)
module dfe_tb;

  localparam int EVENTS = 524288;
  localparam int START_CYCLE = -15;
  localparam int MIN_RESET = 8;
  localparam longint WATCHDOG_RESET_MIN = 26000;
  localparam longint WATCHDOG_SWEEP = 90000;
  localparam longint WATCHDOG_SHORT = 20000;
  localparam longint WATCHDOG_COMMIT = 200000;
  localparam int SPACING = 11;
  localparam int COMMIT_DISTANCE = 16384;
  localparam real AT_DRIVE_POINT = 100.0;
  localparam int CHAIN_GAP = 24;
  localparam int PRE_CLUSTERS = 2;
  localparam int PRE_TAPS = 16;
  localparam int FEEDBACK_TAPS = 64;

  localparam int KIND_SAMPLE = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_READ_ANY = 3;
  localparam int KIND_RESET = 4;
  localparam int KIND_CHANNEL_RESET = 5;
  localparam int KIND_END = 6;
  localparam int KIND_MBIST_START = 7;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_DATA = 2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] MU_FF = 12'h008;
  localparam logic [11:0] MU_FB = 12'h00C;
  localparam logic [11:0] ERASE = 12'h010;
  localparam logic [11:0] MOVE_MIN = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] DROPPED = 12'h01C;
  localparam logic [11:0] SYNC_IGNORED = 12'h020;
  localparam logic [11:0] MOVES = 12'h024;
  localparam logic [11:0] PENDING = 12'h028;
  localparam logic [11:0] FB_OFFSET = 12'h040;
  localparam logic [11:0] PRE_OFFSET = 12'h080;
  localparam logic [11:0] COEF_SELECT = 12'h100;
  localparam logic [11:0] COEF_DATA = 12'h104;
  localparam logic [11:0] MBIST_CONTROL = 12'h200;
  localparam logic [11:0] MBIST_STATUS = 12'h204;

  // registers that the reset tests set, with their reset and test values
  localparam int CHECKED = 7;
  localparam logic [11:0] CHECKED_ADDRESS [CHECKED] = '{CONTROL, MU_FF, MU_FB, ERASE, MOVE_MIN, COEF_SELECT, PENDING};
  localparam logic [31:0] RESET_VALUE [CHECKED] = '{32'h7, 32'h10, 32'h10, 32'h0, 32'h40, 32'h0, 32'h0};
  localparam logic [31:0] TEST_VALUE [CHECKED] = '{32'h1, 32'h0C, 32'h21, 32'h03, 32'h123, 32'h0512, 32'h2};
  localparam logic [31:0] MOVE_REQUEST = 32'h200;
  localparam logic [31:0] SWEEP_VALUE = 32'h5A;

  logic        clk = 0;
  logic        aclk = 0;
  logic        rst_n = 0;
  logic        aresetn = 0;
  logic        s_axis_tvalid = 0;
  logic [15:0] s_axis_tdata = 0;
  logic [1:0]  s_axis_tuser = 0;
  logic        m_axis_tvalid;
  logic [15:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic [9:0]  scan_out;
  logic        mbist_start = 0;
  logic        mbist_done;
  logic        mbist_fail;
  logic        mbist_holding;

  real         period_ns = 8.0;
  longint      cycle_now = START_CYCLE;
  longint      watchdog_cycle = 1000;
  string       case_name = "";
  string       case_folder = "tests/cases/";
  string       test_name = "";
  int          own_tests = 0;
  bit          replaying = 0;
  bit          registers_ready = 0;
  int          outcomes [4] = '{0, 0, 0, 0};

  // reset schedule: a reset is low in cycles start .. end-1
  longint      reset_start = START_CYCLE - 1;
  longint      reset_end = -5;
  longint      channel_reset_start = START_CYCLE - 1;
  longint      channel_reset_end = -5;
  longint      pin_start = START_CYCLE - 1;
  longint      pin_end = START_CYCLE - 1;
  int          pulses = 0;

  // case
  logic [31:0] counts [2];
  logic [63:0] timeline [EVENTS];
  int          event_count = 0;
  int          next_event = 0;
  longint      next_event_cycle = 0;
  longint      end_cycle = -1;
  longint      case_base = 0;
  int          register_start_tag = -1;
  int          clusters = 0;

  // own sample stream
  bit          stream_on = 0;
  bit          stream_drops = 0;
  bit          stream_steady = 0;
  longint      field_sync_sample = -1;
  longint      next_regular = 0;
  longint      early_cycle = -1;
  int          offered = 0;
  longint      offered_cycle = 0;
  longint      burst [$];
  logic [31:0] random_state = 32'h2545_F491;

  // AXI latencies from the push of a transfer at a drive point in the high half of aclk
  int          read_latency = 0;
  int          write_latency = 0;
  int          response_latency = 0;

  // Flops of the AXI handshake that the other clock's domain reads, as loaded at the edge that starts cycle
  // crossing_cycle: {request, request_write, request_address, request_data, request_strobe} on aclk, then
  // {acknowledge, response_data} on clk. A bench with tb/dfe_tb_crossing.sv fills them in.
  longint      crossing_cycle = -1;
  bit          crossing_seen = 0;
  logic [80:0] crossing_loaded;
  int          crossing_misses = 0;

  // other sizes for make sizes
`ifdef DFE_CLUSTERS
  dfe #(.CLUSTERS(`DFE_CLUSTERS)) dut (
`else
  dfe dut (
`endif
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

  dfe_tb_axi_master u_axi (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .cycle         (cycle_now),
    .s_axis_tvalid (s_axis_tvalid),
    .datapath_held (mbist_holding),
    .awvalid       (s_axil_awvalid),
    .awready       (s_axil_awready),
    .awaddr        (s_axil_awaddr),
    .wvalid        (s_axil_wvalid),
    .wready        (s_axil_wready),
    .wdata         (s_axil_wdata),
    .wstrb         (s_axil_wstrb),
    .bvalid        (s_axil_bvalid),
    .bready        (s_axil_bready),
    .bresp         (s_axil_bresp),
    .arvalid       (s_axil_arvalid),
    .arready       (s_axil_arready),
    .araddr        (s_axil_araddr),
    .rvalid        (s_axil_rvalid),
    .rready        (s_axil_rready),
    .rdata         (s_axil_rdata),
    .rresp         (s_axil_rresp)
  );

  dfe_tb_symbol_monitor u_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle_now),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .held          (mbist_holding)
  );

  dfe_tb_mbist_monitor u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle_now),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .m_axis_tvalid (m_axis_tvalid),
    .holding       (mbist_holding)
  );

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle_now, message);
    $finish;
  endtask

  // aclk comes from the same process as clk, so that both rise in the same time step.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle_now++;
      clk = 1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk)
    if (cycle_now > watchdog_cycle)
      fail($sformatf("watchdog: still running at cycle %0d", watchdog_cycle));

  function automatic logic [31:0] random_next();
    random_state = {random_state[30:0], 1'b0} ^ (random_state[31] ? 32'h04C1_1DB7 : 32'h0);
    return random_state;
  endfunction

  // sample stream, resets and case events, driven on the falling edge of clk
  always @(negedge clk) begin
    logic [31:0] noise;
    noise = random_next();
    s_axis_tvalid = 0;
    if (!replaying) begin
      s_axis_tdata = noise[15:0];
      s_axis_tuser = noise[17:16];
    end

    while (replaying && next_event < event_count && next_event_cycle == cycle_now) begin
      apply_event(timeline[next_event]);
      next_event++;
      if (next_event < event_count)
        next_event_cycle += longint'(timeline[next_event][63:48]);
    end

    if (stream_on)
      drive_stream();
    if (burst.size() > 0 && burst[0] == cycle_now) begin
      s_axis_tvalid = 1;
      void'(burst.pop_front());
    end

    rst_n = !(cycle_now >= reset_start && cycle_now < reset_end);
    aresetn = !(cycle_now >= channel_reset_start && cycle_now < channel_reset_end);
    mbist_start = cycle_now >= pin_start && cycle_now < pin_end;

    if (register_start_tag >= 0 && u_axi.done[register_start_tag]) begin
      if (u_axi.lost[register_start_tag])
        fail("self-test start by MBIST_CONTROL lost");
      u_mbist.register_answered(u_axi.response_cycle[register_start_tag]);
      register_start_tag = -1;
    end
  end

  task automatic apply_event(input logic [63:0] word);
    int kind;
    int tag;
    logic [11:0] address;
    logic [31:0] data;
    kind = int'(word[47:44]);
    address = word[43:32];
    data = word[31:0];
    case (kind)
      KIND_SAMPLE: begin
        s_axis_tvalid = 1;
        s_axis_tdata = data[15:0];
        s_axis_tuser = data[17:16];
      end
      KIND_WRITE: begin
        u_axi.push(1, address, data, 4'hF, 0, 0, CHECK_OKAY, tag);
        if (address[11:2] == MBIST_CONTROL[11:2] && data[0]) begin
          if (!u_mbist.running)
            register_start_tag = tag;
          u_mbist.register_start(cycle_now);
        end
      end
      KIND_READ:
        u_axi.push(0, address, data, 4'hF, 0, 0, CHECK_DATA, tag);
      KIND_READ_ANY:
        u_axi.push(0, address, data, 4'hF, 0, 0, CHECK_OKAY, tag);
      KIND_RESET: begin
        reset_start = cycle_now;
        reset_end = cycle_now + longint'(data);
      end
      KIND_CHANNEL_RESET: begin
        channel_reset_start = cycle_now;
        channel_reset_end = cycle_now + longint'(data);
      end
      KIND_END:
        end_cycle = cycle_now + longint'(data);
      KIND_MBIST_START: begin
        pin_start = cycle_now;
        pin_end = cycle_now + longint'(data);
      end
      default:
        fail($sformatf("timeline event %0d has unknown kind %0d", next_event, kind));
    endcase
  endtask

  // Samples near the 8-VSB levels, mostly 11 or 12 cycles apart, now and then one too soon (dropped) or a pause;
  // a steady stream is 11 cycles apart throughout.
  task automatic drive_stream();
    logic [31:0] draw;
    int level;
    int spacing;
    logic [9:0] value;
    if (cycle_now >= next_regular) begin
      draw = random_next();
      level = 2 * int'(draw[2:0]) - 7;
      value = 10'(level * 32 + int'(draw[6:3]) - 8);
      s_axis_tvalid = 1;
      s_axis_tdata = {draw[21:16], value};
      s_axis_tuser = 2'b00;
      if (offered % 400 == 7)
        s_axis_tuser = 2'b01;
      if (offered == field_sync_sample)
        s_axis_tuser = 2'b10;
      offered++;
      offered_cycle = cycle_now;
      case (draw[12:8]) inside
        [0:19]:  spacing = 11;
        [20:27]: spacing = 12;
        [28:30]: spacing = 13 + int'(draw[14:13]);
        default: spacing = 40;
      endcase
      next_regular = cycle_now + (stream_steady ? SPACING : spacing);
      early_cycle = (stream_drops && draw[19:16] == 0) ? cycle_now + 1 + (int'(draw[25:22]) % 10) : -1;
      // a steady stream drops every fifth sample, 3 cycles after the one before
      if (stream_steady)
        early_cycle = stream_drops && offered % 5 == 0 ? cycle_now + 3 : -1;
    end else if (cycle_now == early_cycle) begin
      s_axis_tvalid = 1;
    end
  endtask

  // AXI tasks
  task automatic wait_operation(input int tag);
    while (!u_axi.done[tag])
      @(negedge clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                input int order = 0);
    int tag;
    u_axi.push(1, address, data, strobe, order, 0, CHECK_OKAY, tag);
    wait_operation(tag);
    if (u_axi.lost[tag])
      fail($sformatf("write of 0x%03h lost", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int tag;
    u_axi.push(0, address, 0, 4'hF, 0, 0, CHECK_OKAY, tag);
    wait_operation(tag);
    if (u_axi.lost[tag])
      fail($sformatf("read of 0x%03h lost", address));
    data = u_axi.read_data[tag];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle_now < target)
      @(negedge clk);
  endtask

  // a falling edge of clk in the high half of aclk, so that the master starts at the next aclk edge
  task automatic align_to_aclk();
    @(negedge clk);
    if (!aclk)
      @(negedge clk);
  endtask

  task automatic wait_axi_idle();
    while (!u_axi.idle())
      @(negedge clk);
  endtask

  // Resets at a drive point in the future: rst_n from start, aresetn from start + skew, each for length cycles.
  task automatic schedule_resets(input bit datapath, input bit channel, input longint start, input int skew, input int length,
                                 output longint release_cycle);
    longint datapath_start;
    longint channel_start;
    datapath_start = start + (skew < 0 ? -skew : 0);
    channel_start = start + (skew > 0 ? skew : 0);
    release_cycle = start;
    if (datapath) begin
      reset_start = datapath_start;
      reset_end = datapath_start + length;
      release_cycle = reset_end;
    end
    if (channel) begin
      channel_reset_start = channel_start;
      channel_reset_end = channel_start + length;
      if (channel_reset_end > release_cycle)
        release_cycle = channel_reset_end;
    end
  endtask

  task automatic pulse_resets(input bit datapath, input bit channel, input int skew, input string what);
    longint release_cycle;
    int tag;
    logic [31:0] data;
    align_to_aclk();
    schedule_resets(datapath, channel, cycle_now + 1, skew, MIN_RESET, release_cycle);
    wait_cycle(release_cycle);
    u_axi.push(0, ID, 0, 4'hF, 0, 0, CHECK_OKAY, tag);
    wait_operation(tag);
    data = u_axi.read_data[tag];
    if (u_axi.lost[tag] || data[31:16] !== 16'hDFE0)
      fail($sformatf("%s: the read started in the first cycle after the reset returned 0x%08h", what, data));
  endtask

  // register checks
  task automatic check_identity();
    logic [31:0] data;
    read_register(ID, data);
    clusters = int'(data[15:8]);
    if (data[31:16] !== 16'hDFE0 || data[7:0] !== 8'h01 || clusters < 3 || clusters > 10)
      fail($sformatf("ID reads 0x%08h", data));
  endtask

  task automatic check_reset_values(input string what);
    for (int index = 0; index < CHECKED; index++)
      expect_register(CHECKED_ADDRESS[index], RESET_VALUE[index], what);
    expect_register(STATUS, 0, what);
    for (int cluster = 0; cluster < clusters; cluster++)
      expect_register(FB_OFFSET + 12'(4 * cluster), 32'(48 + 64 * cluster), what);
    expect_register(PRE_OFFSET, 32'hFFFF_FFD0, what);
    expect_register(PRE_OFFSET + 12'h4, 32'hFFFF_FFE0, what);
  endtask

  task automatic set_test_values();
    for (int index = 0; index < CHECKED - 1; index++)
      write_register(CHECKED_ADDRESS[index], TEST_VALUE[index]);
    write_register(FB_OFFSET + 12'h4, MOVE_REQUEST);
  endtask

  task automatic check_test_values(input string what, input logic [31:0] pending = TEST_VALUE[CHECKED - 1]);
    for (int index = 0; index < CHECKED - 1; index++)
      expect_register(CHECKED_ADDRESS[index], TEST_VALUE[index], what);
    expect_register(PENDING, pending, what);
  endtask

  // main
  initial begin
    s_axis_tvalid = 0;
    rst_n = 0;
    aresetn = 0;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_folder));
    if (case_folder.len() > 0 && case_folder[case_folder.len() - 1] != "/")
      case_folder = {case_folder, "/"};
    void'($value$plusargs("test=%s", test_name));
    if (case_name != "")
      run_case();
    else if (test_name != "")
      run_tests();
    else
      fail("give +case=NAME[,NAME...] or +test=NAME[,NAME...]");
  end

  // Own tests, given as a list with commas; both resets separate one test from the next.
  task automatic run_tests();
    int from = 0;
    string name;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        name = test_name.substr(from, index - 1);
        from = index + 1;
        case (name)
          "reset_min": run_reset_min();
          "reset_sweep": run_reset_sweep(1, 1);
          "reset_sweep_read": run_reset_sweep(1, 0);
          "reset_sweep_write": run_reset_sweep(0, 1);
          "announce": run_announce();
          "clear_on_read": run_clear_on_read();
          "fairness": run_fairness();
          "reset_write_offer": run_reset_write_offer();
          "read_taken_reset": run_read_taken_reset();
          default: begin
            fail({"no test ", name, ": reset_min, reset_sweep, reset_sweep_read, reset_sweep_write, announce, ",
                  "clear_on_read, fairness, reset_write_offer or read_taken_reset"});
            wait_cycles(1);
          end
        endcase
      end
    wait_cycles(40);
    $display("%0d cycles", cycle_now);
    finish_run(0);
  endtask

  // Latency from the push of a transfer at a drive point in the high half of aclk to its last handshake, slave idle
  task automatic probe_latency(input bit write, input logic [11:0] address, input logic [31:0] data, output int latency);
    longint launch;
    int tag;
    wait_axi_idle();
    align_to_aclk();
    launch = cycle_now;
    u_axi.push(write, address, data, 4'hF, 0, 0, CHECK_OKAY, tag);
    wait_operation(tag);
    if (u_axi.lost[tag])
      fail($sformatf("probe of 0x%03h lost", address));
    latency = int'(u_axi.last_taken[tag] - launch);
  endtask

  // Offset writes that meet the commit point of their own cluster, with CONTROL = 3 and samples 11 cycles apart.
  // Feedback cluster 1 has a request pending, and another write to it ends its last handshake a number of clk
  // edges from the edge that accepts sample k_c - 1. Answered OKAY, it must commit at this commit point or stay
  // pending and commit at the next, never be lost. Each offset takes a commit point, so the offsets from
  // +announce_from to +announce_to are bisected between the last that commits at once and the first that waits,
  // or swept one by one with +announce_every. A write to cluster 2 at the first that waits follows.
  task automatic run_announce();
    int first = -14;
    int last = 10;
    bit every = $test$plusargs("announce_every");
    int low;
    int high;
    int offset;
    int round = 0;
    int moves = 0;
    logic [31:0] waiting;
    logic [31:0] value;
    logic [31:0] feedback_one;
    logic [31:0] feedback_two;
    logic [31:0] pending;
    string swept = "";
    void'($value$plusargs("announce_from=%d", first));
    void'($value$plusargs("announce_to=%d", last));
    start_own_test(WATCHDOG_COMMIT * (every ? last - first + 4 : $clog2(last - first + 3) + 3));

    write_register(CONTROL, 3);
    waiting = 1000;
    probe_latency(1, FB_OFFSET + 12'h4, waiting, write_latency);
    expect_register(PENDING, 2, "PENDING after FB_OFFSET[1] <- 1000");
    stream_steady = 1;
    next_regular = cycle_now + 3;
    stream_on = 1;
    field_sync_sample = 1100;
    wait_cycles(SPACING * 2);

    low = first - 1;
    high = last + 1;
    offset = first - 1;
    while (every ? offset < last : high - low > 1) begin
      offset = every ? offset + 1 : (low + high) / 2;
      value = 32'(2000 + 8 * round);
      announce_round(1, offset, value, feedback_one, feedback_two, pending);
      moves++;
      swept = {swept, $sformatf(" %0d", offset)};
      if (feedback_one === value && pending === 0) begin
        $display("announce: FB_OFFSET[1] <- %0d %0d edges from sample k_c - 1 commits at once", value, offset);
        if (offset > low)
          low = offset;
        waiting = 32'(1000 + 8 * round);
        write_register(FB_OFFSET + 12'h4, waiting);
      end else if (feedback_one === waiting && pending === 2) begin
        $display("announce: FB_OFFSET[1] <- %0d %0d edges from sample k_c - 1 waits for the next commit point", value,
                 offset);
        if (offset < high)
          high = offset;
        waiting = value;
      end else begin
        fail({$sformatf("FB_OFFSET[1] <- %0d with its last handshake %0d clk edges from the edge that accepts ", value,
                        offset),
              $sformatf("sample k_c - 1: after the commit FB_OFFSET[1] reads %0d and PENDING 0x%0h; ", feedback_one,
                        pending),
              $sformatf("a write answered OKAY must commit at this commit point (%0d, PENDING 0) ", value),
              $sformatf("or wait for the next (%0d, PENDING 0x2)", waiting)});
      end
      round++;
    end
    $display("announce: offsets swept:%s; the last committing at once %s, the first waiting %s", swept,
             low >= first ? $sformatf("%0d", low) : "none", high <= last ? $sformatf("%0d", high) : "none");

    // a request for another cluster at the same point waits behind cluster 1's
    offset = high <= last ? high : last;
    announce_round(2, offset, 3000, feedback_one, feedback_two, pending);
    moves++;
    if (feedback_one !== waiting || feedback_two !== 176 || pending !== 4)
      fail({$sformatf("FB_OFFSET[2] <- 3000 %0d edges from sample k_c - 1 with FB_OFFSET[1] <- %0d pending: ", offset,
                      waiting),
            $sformatf("after the commit FB_OFFSET[1] reads %0d, FB_OFFSET[2] %0d and PENDING 0x%0h, ", feedback_one,
                      feedback_two, pending),
            $sformatf("expected %0d, 176 and 0x4: requests for other clusters wait", waiting)});
    announce_round(-1, 0, 0, feedback_one, feedback_two, pending);
    moves++;
    if (feedback_two !== 3000 || pending !== 0)
      fail($sformatf("at the next commit point FB_OFFSET[2] reads %0d and PENDING 0x%0h, expected 3000 and 0",
                     feedback_two, pending));
    $display("announce: FB_OFFSET[2] <- 3000 at the same point waits and commits at the next commit point");

    // a read of MOVES that aresetn cuts
    probe_latency(0, ID, 0, read_latency);
    check_cut_read(MOVES, 3.0, 32'h001F_FFFF, {11'd0, 5'd2, 16'(moves)});
    $display("announce: %0d commit points, %0d cycles", moves, cycle_now);
  endtask

  // One commit point. The field sync goes on a sample at least 1,100 after the last commit point, chosen so that the
  // edge that accepts sample k_c - 1 lies offset edges after an aclk edge, and a write to feedback cluster `cluster`
  // (none below 0) ends its last handshake there. Both feedback offsets and PENDING are read after the commit.
  task automatic announce_round(input int cluster, input int offset, input logic [31:0] value,
                                output logic [31:0] feedback_one, output logic [31:0] feedback_two,
                                output logic [31:0] pending);
    longint field;
    longint accept;
    int tag;
    field = field_sync_sample;
    accept = offered_cycle + SPACING * (field - offered + 1) + SPACING * (COMMIT_DISTANCE - 1) + 1;
    if ((accept + offset) % 2 != 0) begin
      field++;
      accept += SPACING;
    end
    field_sync_sample = field;
    if (cluster >= 0) begin
      wait_cycle(accept + offset - write_latency);
      u_axi.push(1, FB_OFFSET + 12'(4 * cluster), value, 4'hF, 0, 0, CHECK_OKAY, tag);
      wait_operation(tag);
      if (u_axi.lost[tag] || u_axi.last_taken[tag] != accept + offset)
        fail($sformatf("the write to FB_OFFSET[%0d] ended its last handshake in cycle %0d, not %0d", cluster,
                       u_axi.last_taken[tag], accept + offset));
    end
    wait_cycle(accept + SPACING + 30 * SPACING);
    read_register(FB_OFFSET + 12'h4, feedback_one);
    read_register(FB_OFFSET + 12'h8, feedback_two);
    read_register(PENDING, pending);
    field_sync_sample = field + COMMIT_DISTANCE + 1100;
  endtask

  // A read of a clear-on-read register whose response aresetn cuts, falling delay ns after the address handshake,
  // then a read after the release. Together they must return count, the second alone when the first is lost.
  task automatic check_cut_read(input logic [11:0] address, input real delay, input logic [31:0] mask,
                                input logic [31:0] count);
    longint launch;
    longint release_cycle;
    int tag;
    logic [31:0] first;
    logic [31:0] second;
    wait_axi_idle();
    align_to_aclk();
    launch = cycle_now;
    schedule_resets(0, 1, launch + read_latency + 1, 0, MIN_RESET, release_cycle);
    fall_after(0, 1, (read_latency - 0.5) * period_ns + delay);
    u_axi.push(0, address, 0, 4'hF, 0, 0, CHECK_NONE, tag);
    wait_operation(tag);
    if (u_axi.address_cycle[tag] != launch + read_latency)
      fail($sformatf("the read of 0x%03h took its address in cycle %0d, not %0d", address, u_axi.address_cycle[tag],
                     launch + read_latency));
    first = u_axi.lost[tag] ? 0 : u_axi.read_data[tag] & mask;
    wait_cycle(release_cycle + 2);
    read_register(address, second);
    second &= mask;
    if ((u_axi.lost[tag] ? second : first) !== count || (!u_axi.lost[tag] && second !== 0))
      fail({$sformatf("0x%03h read after a read of it that aresetn cut %.0f ns after its address handshake ", address,
                      delay),
            $sformatf("(%s) returns 0x%0h, expected 0x%0h: ", u_axi.lost[tag] ? "lost" : $sformatf("returned 0x%0h", first),
                      second, u_axi.lost[tag] ? count : 0),
            "a read whose response is lost must not clear what it did not return"});
  endtask

  // Clear-on-read registers under reads that aresetn cuts 1 to 7 ns after their address handshake: DROPPED from
  // samples dropped, SYNC_IGNORED from field syncs in the first 1,024 samples and STATUS[2] from clamped offset
  // writes. Then a drop in each cycle around a read of DROPPED, which must count once, to that read or the next.
  task automatic run_clear_on_read();
    longint dropped_base;
    int ignored = 0;
    longint launch;
    int response_offset;
    int tag;
    logic [31:0] first;
    logic [31:0] second;
    int switched = -3;
    start_own_test(WATCHDOG_SHORT);
    dropped_base = u_monitor.dropped;
    probe_latency(0, ID, 0, read_latency);
    stream_steady = 1;
    next_regular = cycle_now + 3;
    stream_on = 1;

    for (int delay = 1; delay <= 7; delay++) begin
      stream_drops = 1;
      wait_cycles(SPACING * 10);
      stream_drops = 0;
      field_sync_sample = offered + 1;
      ignored++;
      write_register(FB_OFFSET, 0);
      wait_cycles(40);
      check_cut_read(DROPPED, delay, 32'hFFFF, 32'(u_monitor.dropped - dropped_base));
      dropped_base = u_monitor.dropped;
      check_cut_read(SYNC_IGNORED, delay, 32'hFFFF, 32'(ignored));
      ignored = 0;
      check_cut_read(STATUS, delay, 4, 4);
    end
    $display("clear-on-read: DROPPED, SYNC_IGNORED and STATUS[2] kept through reads cut by aresetn 1 to 7 ns after the address");

    // one drop a read, from 2 edges before its address handshake to 2 edges after its response
    stream_on = 0;
    wait_cycles(40);
    align_to_aclk();
    launch = cycle_now;
    u_axi.push(0, DROPPED, 0, 4'hF, 0, 0, CHECK_OKAY, tag);
    wait_operation(tag);
    response_offset = int'(u_axi.response_cycle[tag] - launch) - read_latency;
    for (int after = -2; after <= response_offset + 2; after++) begin
      wait_axi_idle();
      wait_cycles(20);
      align_to_aclk();
      launch = cycle_now + 4;
      burst.push_back(launch + read_latency + after - 4);
      burst.push_back(launch + read_latency + after - 1);
      wait_cycle(launch);
      u_axi.push(0, DROPPED, 0, 4'hF, 0, 0, CHECK_OKAY, tag);
      wait_operation(tag);
      first = u_axi.read_data[tag];
      wait_cycles(10);
      read_register(DROPPED, second);
      if (first + second != 1 || (switched > -3 && first != 0))
        fail({$sformatf("a drop %0d edges after the address handshake of a read of DROPPED counts %0d times ", after,
                        first),
              $sformatf("to that read and %0d times to the next; ", second),
              "an event in the cycle of a read counts towards the next read, and so does a later one"});
      if (second == 1 && switched == -3)
        switched = after;
    end
    $display("clear-on-read: a drop up to %0d edges after the address handshake of a read of DROPPED counts to it, %s",
             switched - 1, "later ones to the next read");
  endtask

  // Clear-on-read registers under reads whose response the master takes, with aresetn falling from 0.5 ns before
  // (the read is lost) to 12 ns after the edge of the R handshake: DROPPED from samples dropped, SYNC_IGNORED from
  // field syncs in the first 1,024 samples and STATUS[2] from clamped offset writes, then MOVES from two commit
  // points, each with an offset request.
  task automatic run_read_taken_reset();
    real delays [8] = '{0.5, 2.0, 4.0, 6.0, 7.9, 8.5, 12.0, -0.5};
    real move_delays [2] = '{0.5, 7.9};
    longint dropped_base;
    longint launch;
    longint field;
    int tag;
    start_own_test(WATCHDOG_SHORT + 2 * WATCHDOG_COMMIT);
    dropped_base = u_monitor.dropped;
    wait_axi_idle();
    align_to_aclk();
    launch = cycle_now;
    u_axi.push(0, ID, 0, 4'hF, 0, 0, CHECK_OKAY, tag);
    wait_operation(tag);
    response_latency = int'(u_axi.response_cycle[tag] - launch);
    stream_steady = 1;
    next_regular = cycle_now + 3;
    stream_on = 1;

    foreach (delays[index]) begin
      stream_drops = 1;
      wait_cycles(SPACING * 10);
      check_taken_read(DROPPED, delays[index], 32'hFFFF, 32'(u_monitor.dropped - dropped_base));
      dropped_base = u_monitor.dropped;

      // Past 1,024 samples from the reset a field sync would be taken instead.
      if (u_monitor.accepted > 900)
        fail("too many samples for field syncs to be ignored");
      field_sync_sample = offered + 1;
      wait_cycles(SPACING * 3);
      check_taken_read(SYNC_IGNORED, delays[index], 32'hFFFF, 1);

      write_register(FB_OFFSET, 0);
      check_taken_read(STATUS, delays[index], 4, 4);
    end
    $display("read taken before aresetn: DROPPED, SYNC_IGNORED and STATUS[2] cleared once with aresetn %s",
             "from 0.5 ns before to 12 ns after the R handshake");

    // A field sync taken after 1,024 samples, and a request that commits at its commit point. rst_n first empties
    // the queue of flagged samples, which the field syncs above have filled.
    pulse_resets(1, 0, 0, "rst_n before the commit points");
    foreach (move_delays[index]) begin
      field = offered + 1100;
      field_sync_sample = field;
      write_register(FB_OFFSET + 12'(4 * index), 32'(1000 + 64 * index));
      while (offered < field + COMMIT_DISTANCE + 4)
        @(negedge clk);
      check_taken_read(MOVES, move_delays[index], 32'h001F_FFFF, {11'd0, 5'(index), 16'd1});
    end
    $display("read taken before aresetn: MOVES cleared once with aresetn 0.5 and 7.9 ns after the R handshake, %0d cycles",
             cycle_now);
  endtask

  // A read of a clear-on-read register with aresetn falling delay ns after the edge at which the master takes its
  // response (before that edge if negative, which loses the read) and low for 64 ns, then a read after the release.
  // Drops go on until 5 samples after the release. The two reads must return the count and those drops once: a read
  // that the master took clears what it returned, and a lost one clears nothing.
  task automatic check_taken_read(input logic [11:0] address, input real delay, input logic [31:0] mask,
                                  input logic [31:0] count);
    longint launch;
    longint dropped_before;
    int tag;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] total;
    if (count == 0)
      fail($sformatf("no event to read from 0x%03h", address));
    dropped_before = u_monitor.dropped;
    wait_axi_idle();
    align_to_aclk();
    launch = cycle_now;
    pulse_after(0, 1, (response_latency - 0.5) * period_ns + delay, 64.0);
    u_axi.push(0, address, 0, 4'hF, 0, 0, CHECK_NONE, tag);
    wait_operation(tag);
    if (!u_axi.lost[tag] && u_axi.response_cycle[tag] != launch + response_latency)
      fail($sformatf("the read of 0x%03h was answered in cycle %0d, not %0d", address, u_axi.response_cycle[tag],
                     launch + response_latency));
    if (u_axi.lost[tag] == (delay > 0))
      fail($sformatf("the read of 0x%03h with aresetn falling %s its R handshake was %s", address, side(delay),
                     answer(tag)));
    first = u_axi.lost[tag] ? 0 : u_axi.read_data[tag] & mask;
    wait_pulses();
    wait_cycles(SPACING * 5);
    stream_drops = 0;
    wait_cycles(SPACING * 2);
    read_register(address, second);
    second &= mask;
    total = address == DROPPED ? count + 32'(u_monitor.dropped - dropped_before) : count;
    if ((!u_axi.lost[tag] && first < count) || first + second !== total)
      fail({$sformatf("0x%03h read with aresetn falling %s the edge of its R handshake ", address, side(delay)),
            $sformatf("(%s), then after the release returns 0x%0h; expected 0x%0h: ",
                      u_axi.lost[tag] ? "lost" : $sformatf("returned 0x%0h", first), second, total - first),
            "a read whose response the master took must clear what it returned, and a lost read nothing"});
  endtask

  // A write presented 4 clk edges after the first of back-to-back reads, with its channels in each order, then a
  // read among back-to-back writes. With a write and a read both waiting the slave serves them in turn, so the
  // waiting transfer must be answered before the second transfer of the train after it is presented.
  task automatic run_fairness();
    start_own_test(WATCHDOG_SHORT);
    for (int order = 0; order < 3; order++)
      meet_train(0, MBIST_STATUS, 1, MU_FB, TEST_VALUE[2], order);
    meet_train(1, MU_FF, 0, MU_FB, TEST_VALUE[2], 0);
  endtask

  task automatic meet_train(input bit train_write, input logic [11:0] train_address, input bit write,
                            input logic [11:0] address, input logic [31:0] data, input int order);
    int tag;
    int served = 0;
    string what;
    what = $sformatf("%s of 0x%03h (order %0d) among back-to-back %ss of 0x%03h", write ? "write" : "read", address, order,
                     train_write ? "write" : "read", train_address);
    wait_axi_idle();
    align_to_aclk();
    u_axi.train_write = train_write;
    u_axi.train_address = train_address;
    u_axi.train_data = RESET_VALUE[1];
    u_axi.train_answers.delete();
    u_axi.train_left = 60;
    wait_cycles(4);
    u_axi.push(write, address, data, 4'hF, order, 0, write ? CHECK_OKAY : CHECK_DATA, tag);
    wait_operation(tag);
    u_axi.train_left = 0;
    foreach (u_axi.train_answers[index])
      if (u_axi.train_answers[index] > u_axi.present_cycle[tag] && u_axi.train_answers[index] < u_axi.response_cycle[tag])
        served++;
    if (served > 1)
      fail({$sformatf("%s, presented in cycle %0d: %0d of the train were answered before its response ", what,
                      u_axi.present_cycle[tag], served),
            $sformatf("in cycle %0d; with a write and a read both waiting the slave serves them in turn, ",
                      u_axi.response_cycle[tag]),
            "so a waiting transfer comes after at most one more of the other kind"});
    else
      $display("fairness: %s answered after %0d of the train", what, served);
  endtask

  // Replay of reference-model cases, given as a list with commas. Both resets separate one case from the next as
  // at power-up, and the next case counts its cycles from case_base.
  task automatic run_case();
    int from = 0;
    int number = 0;
    for (int index = 0; index <= case_name.len(); index++)
      if (index == case_name.len() || case_name[index] == ",") begin
        replay_case(case_name.substr(from, index - 1), number > 0);
        from = index + 1;
        number++;
      end
    finish_run(case_name == "workload");
  endtask

  task automatic replay_case(input string name, input bit chained);
    string folder;
    int file;
    longint event_cycle;
    folder = {case_folder, name, "/"};
    file = $fopen({folder, "count.hex"}, "r");
    // $finish takes effect at the end of the time step, so the run waits after a failure rather than reach its
    // pass line
    if (file == 0) begin
      fail({"no case ", folder});
      wait_cycles(1);
      return;
    end
    $fclose(file);

    // both resets as at power-up, with case_base even so that aclk keeps its phase
    if (chained) begin
      wait_axi_idle();
      case_base = cycle_now + CHAIN_GAP;
      case_base += case_base % 2;
      reset_start = case_base + START_CYCLE - 1;
      reset_end = case_base - 5;
      channel_reset_start = reset_start;
      channel_reset_end = reset_end;
    end

    $readmemh({folder, "count.hex"}, counts);
    event_count = int'(counts[0]);
    u_monitor.expected_count = int'(counts[1]);
    u_monitor.matched = 0;
    u_monitor.base = case_base;
    if (event_count < 1 || event_count > EVENTS || u_monitor.expected_count > u_monitor.SYMBOLS)
      fail($sformatf("case %s has %0d events and %0d symbols", name, event_count, u_monitor.expected_count));
    $readmemh({folder, "timeline.hex"}, timeline, 0, event_count - 1);
    if (u_monitor.expected_count > 0)
      $readmemh({folder, "expected.hex"}, u_monitor.expected, 0, u_monitor.expected_count - 1);
    file = $fopen({folder, "truth.hex"}, "r");
    u_monitor.truth_given = file != 0;
    u_monitor.wrong = 0;
    u_monitor.wrong_last = 0;
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "truth.hex"}, u_monitor.truth, 0, u_monitor.expected_count - 1);
    end

    event_cycle = case_base;
    for (int index = 0; index < event_count; index++) begin
      if (index > 0)
        event_cycle += longint'(timeline[index][63:48]);
      if (int'(timeline[index][47:44]) == KIND_END)
        watchdog_cycle = event_cycle + longint'(timeline[index][31:0]) + 200;
    end
    if (int'(timeline[event_count - 1][47:44]) != KIND_END)
      fail($sformatf("case %s does not end with an end event", name));
    end_cycle = -1;
    next_event = 0;
    next_event_cycle = case_base + longint'(timeline[0][63:48]);
    $display("case %s: %0d events, %0d symbols, %0d cycles%s", name, event_count, u_monitor.expected_count,
             watchdog_cycle - 200 - case_base, chained ? $sformatf(", from cycle %0d", case_base) : "");

    if (!chained) begin
      u_monitor.mode = u_monitor.MODE_CASE;
      replaying = 1;
      wait_cycle(-5);
      u_monitor.checking = 1;
      u_axi.checking = 1;
      u_mbist.checking = 1;
    end
    wait_cycle(case_base);

    while (end_cycle < 0 || cycle_now < end_cycle)
      @(negedge clk);
    if (u_monitor.matched != u_monitor.expected_count)
      fail($sformatf("%0d of %0d symbols came out", u_monitor.matched, u_monitor.expected_count));
    if (!u_axi.idle())
      fail("AXI transfers still running at the end");
    $display("%0d symbols, %0d AXI transfers, %0d cycles", u_monitor.matched, u_axi.finished, cycle_now - case_base);
    check_echo_lags(folder);
    if (u_monitor.truth_given)
      count_wrong_decisions();
  endtask

  // A case with truth.hex lists the symbols sent, and none of the last decisions may differ from them.
  task automatic count_wrong_decisions();
    logic [31:0] data;
    read_register(ID, data);
    $display("%0d feedback clusters: %0d of the last %0d decisions differ from the symbols sent, %0d of all %0d",
             data[15:8], u_monitor.wrong_last, u_monitor.TRUTH_LAST, u_monitor.wrong, u_monitor.matched);
    if (u_monitor.wrong_last > 0) begin
      fail({$sformatf("%0d of the last %0d decisions are wrong with %0d feedback clusters: ", u_monitor.wrong_last,
                      u_monitor.TRUTH_LAST, data[15:8]),
            "from its reset settings the equalizer must converge at every accepted size on a channel that the plan ",
            "size equalizes"});
      wait_cycles(1);
    end
  endtask

  // A case with lags.hex lists echo lags that the automatic placement must have covered by its end. Each offset is
  // read back and every listed lag must lie within the taps of a pre-echo or feedback cluster.
  task automatic check_echo_lags(input string folder);
    int file;
    logic [31:0] word;
    int lags [$];
    int feedback_first [$];
    int pre_first [PRE_CLUSTERS];
    int matched;
    string holder;
    string offsets;
    logic [31:0] data;
    file = $fopen({folder, "lags.hex"}, "r");
    if (file == 0)
      return;
    while ($fscanf(file, "%h", word) == 1)
      lags.push_back(int'(word));
    $fclose(file);
    if (lags.size() == 0) begin
      fail({folder, "lags.hex holds no lag"});
      wait_cycles(1);
    end

    watchdog_cycle = cycle_now + 1000;
    read_register(ID, data);
    clusters = int'(data[15:8]);
    for (int cluster = 0; cluster < clusters; cluster++) begin
      read_register(FB_OFFSET + 12'(4 * cluster), data);
      feedback_first.push_back(int'(data));
    end
    for (int cluster = 0; cluster < PRE_CLUSTERS; cluster++) begin
      read_register(PRE_OFFSET + 12'(4 * cluster), data);
      pre_first[cluster] = int'(data);
    end
    offsets = "";
    foreach (feedback_first[cluster])
      offsets = {offsets, $sformatf("feedback %0d at %0d, ", cluster, feedback_first[cluster])};
    foreach (pre_first[cluster])
      offsets = {offsets, $sformatf("pre-echo %0d at %0d, ", cluster, pre_first[cluster])};
    $display("offsets: %s", offsets.substr(0, offsets.len() - 3));

    matched = 0;
    foreach (lags[index]) begin
      holder = "";
      foreach (feedback_first[cluster])
        if (lags[index] >= feedback_first[cluster] && lags[index] < feedback_first[cluster] + FEEDBACK_TAPS)
          holder = $sformatf("feedback cluster %0d from lag %0d", cluster, feedback_first[cluster]);
      foreach (pre_first[cluster])
        if (lags[index] >= pre_first[cluster] && lags[index] < pre_first[cluster] + PRE_TAPS)
          holder = $sformatf("pre-echo cluster %0d from lag %0d", cluster, pre_first[cluster]);
      if (holder != "")
        matched++;
      $display("echo lag %0d: %s", lags[index], holder == "" ? "no cluster" : holder);
    end
    $display("FIGURE echo_lags_matched %0d", matched);
    if (matched < lags.size()) begin
      fail($sformatf("%0d of %0d echo lags lie under a cluster", matched, lags.size()));
      wait_cycles(1);
    end
  endtask

  task automatic finish_run(input bit throughput);
    $display("%s", u_axi.coefficient_figures());
    $display("%s", u_mbist.summary());
    if (u_mbist.finished > 0)
      $display("%s", u_mbist.figures());
    if (u_monitor.latency >= 0)
      $display("FIGURE latency_cycles %0d", u_monitor.latency);
    else
      $display("no symbol came out, so no latency figure");
    if (throughput)
      $display("FIGURE symbol_cycles %.2f", u_monitor.symbol_cycles());
    $display("BENCH PASS");
    $finish;
  endtask

  // Own tests start from the shortest reset of both, then check registers, AXI and symbols from the samples offered.
  // A later test in a list starts after both resets again.
  task automatic start_own_test(input longint watchdog);
    longint release_cycle;
    if (own_tests++ == 0) begin
      reset_end = START_CYCLE + MIN_RESET;
      channel_reset_end = START_CYCLE + MIN_RESET;
      u_monitor.mode = u_monitor.MODE_PREDICT;
      wait_cycle(START_CYCLE + MIN_RESET);
      u_monitor.checking = 1;
      u_axi.checking = 1;
      u_mbist.checking = 1;
      wait_cycle(0);
    end else begin
      stream_on = 0;
      wait_axi_idle();
      wait_cycles(40);
      schedule_resets(1, 1, cycle_now + 1, 0, MIN_RESET, release_cycle);
      wait_cycle(release_cycle + 15);
    end
    watchdog_cycle = cycle_now + watchdog;
    stream_drops = 0;
    stream_steady = 0;
    field_sync_sample = -1;
    offered = 0;
    registers_ready = 0;
    check_identity();
  endtask

  task automatic wait_symbols(input int count);
    while (u_monitor.matched < count)
      @(negedge clk);
  endtask

  task automatic run_reset_min();
    logic [31:0] data;
    int tag;
    longint release_cycle;
    longint dropped_before;
    start_own_test(WATCHDOG_RESET_MIN);
    check_reset_values("after the first reset");
    $display("registers at reset values after the first reset, %0d feedback clusters", clusters);

    // idle readback and unmapped addresses
    write_register(COEF_SELECT, 32'h0000_1012);
    expect_register(COEF_DATA, 32'h0000_4000, "cursor tap 16 after reset");
    write_register(COEF_SELECT, 32'h0000_0012);
    expect_register(COEF_DATA, 0, "cursor tap 0 after reset");
    write_register(COEF_SELECT, 32'h0000_1010);
    expect_register(COEF_DATA, 0, "pre-echo tap 16");
    write_register(COEF_SELECT, 32'h0000_0F19);
    expect_register(COEF_DATA, 0, "unused target");
    expect_register(12'h0FC, 0, "unmapped address");
    if (clusters < 16)
      expect_register(FB_OFFSET + 12'(4 * clusters), 0, "feedback offset beyond the last cluster");
    write_register(ID, 32'h1234_5678);
    write_register(12'h0F0, 32'hFFFF_FFFF);
    expect_register(ID, {16'hDFE0, 8'(clusters), 8'h01}, "ID after a write");
    expect_register(12'h0F0, 0, "unmapped address after a write");

    // write strobes and field widths
    write_register(MOVE_MIN, 32'h0000_0ABC, 4'b0001);
    expect_register(MOVE_MIN, 32'h0000_00BC, "MOVE_MIN after a byte 0 write");
    write_register(MOVE_MIN, 32'hFFFF_F5FF, 4'b0010, 1);
    expect_register(MOVE_MIN, 32'h0000_05BC, "MOVE_MIN after a byte 1 write");
    write_register(ERASE, 32'hFFFF_FFFF, 4'hF, 2);
    expect_register(ERASE, 32'h0000_001F, "ERASE after writing ones");

    // move requests and status
    set_test_values();
    check_test_values("after the test values were written");
    write_register(FB_OFFSET + 12'h8, 32'd10);
    write_register(PRE_OFFSET, 32'hFFFF_FF00);
    expect_register(PENDING, 32'h0001_0006, "PENDING after three requests");
    expect_register(STATUS, 32'h0000_0006, "STATUS after a clamped request");
    expect_register(STATUS, 32'h0000_0002, "STATUS read again");
    expect_register(FB_OFFSET + 12'h4, 32'd112, "live offset of feedback cluster 1 with a request pending");

    // stream with drops, a field sync too early to take, and segment syncs
    stream_drops = 1;
    field_sync_sample = 100;
    next_regular = cycle_now + 5;
    stream_on = 1;
    wait_cycles(300);
    write_register(COEF_SELECT, 32'h0000_1012);
    expect_register(COEF_DATA, 32'h0000_4000, "cursor tap 16 while the look-ahead fills");
    write_register(COEF_SELECT, TEST_VALUE[5]);
    wait_symbols(40);
    stream_drops = 0;
    wait_cycles(30);
    expect_register(DROPPED, 32'(u_monitor.dropped), "DROPPED");
    expect_register(DROPPED, 0, "DROPPED read again");
    expect_register(SYNC_IGNORED, 1, "SYNC_IGNORED");
    expect_register(SYNC_IGNORED, 0, "SYNC_IGNORED read again");
    $display("%0d symbols, %0d samples dropped, latency %0d", u_monitor.matched, u_monitor.dropped, u_monitor.latency);

    // aresetn alone in mid-stream, once idle and once with a read in flight
    wait_cycles(7);
    pulse_resets(0, 1, 0, "aresetn alone");
    check_test_values("after aresetn alone", 32'h0001_0006);
    u_axi.push(0, MOVE_MIN, 0, 4'hF, 0, 2, CHECK_NONE, tag);
    wait_cycles(6);
    pulse_resets(0, 1, 0, "aresetn during a read");
    wait_operation(tag);
    check_test_values("after aresetn during a read", 32'h0001_0006);
    wait_symbols(u_monitor.matched + 30);
    $display("aresetn alone: %0d symbols, latency %0d", u_monitor.matched, u_monitor.latency);

    // rst_n alone in mid-stream, with a write in flight
    u_axi.push(1, ERASE, 32'h11, 4'hF, 0, 0, CHECK_NONE, tag);
    while (u_axi.address_cycle[tag] < 0)
      @(negedge clk);
    pulse_resets(1, 0, 0, "rst_n alone");
    wait_operation(tag);
    if (u_axi.lost[tag] || (u_axi.response[tag] !== OKAY && u_axi.response[tag] !== SLVERR))
      fail("the write cut by rst_n was not answered OKAY or SLVERR");
    check_reset_values("after rst_n alone");
    $display("rst_n alone: write answered %0d, registers at reset values", u_axi.response[tag]);

    // both, in either order
    set_test_values();
    pulse_resets(1, 1, 0, "both resets together");
    check_reset_values("after both resets together");
    set_test_values();
    pulse_resets(1, 1, 3, "rst_n, then aresetn");
    check_reset_values("after rst_n, then aresetn");
    set_test_values();
    pulse_resets(1, 1, -5, "aresetn, then rst_n");
    check_reset_values("after aresetn, then rst_n");
    $display("both resets in three orders: registers at reset values");

    // Samples at the first two edges after rst_n rises are ignored, the third is taken and the fourth dropped.
    stream_on = 0;
    wait_cycles(20);
    expect_register(DROPPED, 0, "DROPPED before the release test");
    dropped_before = u_monitor.dropped;
    align_to_aclk();
    schedule_resets(1, 0, cycle_now + 1, 0, MIN_RESET, release_cycle);
    for (longint offset = -1; offset <= 3; offset++)
      burst.push_back(release_cycle + offset);
    wait_cycle(release_cycle + 20);
    if (u_monitor.dropped - dropped_before != 1 || u_monitor.accepted != 1)
      fail("prediction of the samples around the release of rst_n");
    expect_register(DROPPED, 1, "DROPPED after samples at the release of rst_n");
    $display("samples at the release of rst_n: taken from the third edge on");

    // rst_n falls 1 ns after an aclk edge with the slave idle, as a read and then a write are presented
    present_in_reset(0, DROPPED, 0);
    present_in_reset(1, MU_FB, TEST_VALUE[2]);
    expect_register(MU_FB, TEST_VALUE[2], "MU_FB after a write held off by rst_n");
    $display("a read and a write presented as rst_n falls: taken after its release");
  endtask

  // Resets delay ns from now, off the drive points; a schedule must hold them from its next drive point on.
  task automatic fall_after(input bit datapath, input bit channel, input real delay);
    fork
      begin
        #(delay);
        if (datapath)
          rst_n = 0;
        if (channel)
          aresetn = 0;
      end
    join_none
  endtask

  // Resets that fall delay ns from now and rise length ns later, at any point of the clock. From the fall the schedule
  // holds them low at the drive points, and from the rise high. pulses counts those not yet risen.
  task automatic pulse_after(input bit datapath, input bit channel, input real delay, input real length);
    pulses++;
    fork
      begin
        #(delay);
        if (datapath) begin
          rst_n = 0;
          reset_start = cycle_now;
          reset_end = watchdog_cycle + 1;
        end
        if (channel) begin
          aresetn = 0;
          channel_reset_start = cycle_now;
          channel_reset_end = watchdog_cycle + 1;
        end
        #(length);
        if (datapath) begin
          rst_n = 1;
          reset_end = cycle_now;
        end
        if (channel) begin
          aresetn = 1;
          channel_reset_end = cycle_now;
        end
        pulses--;
      end
    join_none
  endtask

  task automatic wait_pulses();
    while (pulses > 0)
      @(negedge clk);
  endtask

  // A transfer presented as rst_n falls must wait until the release has passed the synchronizers (the master's
  // ready check), and then complete.
  task automatic present_in_reset(input bit write, input logic [11:0] address, input logic [31:0] data);
    longint release_cycle;
    int tag;
    wait_axi_idle();
    align_to_aclk();
    schedule_resets(1, 0, cycle_now + 2, 0, MIN_RESET, release_cycle);
    fall_after(1, 0, 1.5 * period_ns + 1.0);
    u_axi.push(write, address, data, 4'hF, 0, 0, CHECK_NONE, tag);
    wait_operation(tag);
    if (u_axi.lost[tag] || u_axi.response[tag] !== OKAY || (!write && u_axi.read_data[tag] !== data))
      fail($sformatf("%s of 0x%03h presented as rst_n fell answered %0d with 0x%08h, expected OKAY after the release",
                     write ? "write" : "read", address, u_axi.response[tag], u_axi.read_data[tag]));
  endtask

  // Names are returned as strings, not as ternaries of literals, which Verilator pads to one width.
  function automatic string answer(input int tag);
    if (u_axi.lost[tag])
      return "lost";
    if (u_axi.response[tag] === OKAY)
      return "OKAY";
    if (u_axi.response[tag] === SLVERR)
      return "SLVERR";
    return $sformatf("%b", u_axi.response[tag]);
  endfunction

  function automatic string side(input real offset);
    if (offset < 0)
      return $sformatf("%.1f ns before", -offset);
    return $sformatf("%.1f ns after", offset);
  endfunction

  // Transfers offered to the idle slave as rst_n falls for 72 ns. One the slave took nothing of before the fall is a
  // new transfer: after the release it must complete OKAY and take effect. A write with a channel taken before the
  // fall must answer SLVERR, and MOVE_MIN then holds its reset value.
  task automatic run_reset_write_offer();
    real falls [3] = '{3.0, -3.0, 13.0};
    int address_edges [9] = '{0, 0, 0, 0, 0, 1, 2, 3, 4};
    int data_edges [9] = '{2, 0, 1, 3, 4, 0, 0, 0, 0};
    int taken_address [4] = '{0, 0, 3, 8};
    int taken_data [4] = '{3, 8, 0, 0};
    int tag;
    logic [31:0] value = 32'h100;
    start_own_test(WATCHDOG_SHORT);

    foreach (falls[index]) begin
      foreach (address_edges[order]) begin
        value++;
        offer_around_reset(1, address_edges[order], data_edges[order], falls[index], 0, MOVE_MIN, value, tag);
        check_offer(tag, $sformatf("write of MOVE_MIN with AWVALID from edge %0d and WVALID from edge %0d, %s %s edge 0",
                                   address_edges[order], data_edges[order], "rst_n falling", side(falls[index])), 0,
                    value);
      end

      // a read, with MOVE_MIN away from its reset value before the fall
      write_register(MOVE_MIN, TEST_VALUE[4]);
      offer_around_reset(0, 0, 0, falls[index], 0, MOVE_MIN, 0, tag);
      check_offer(tag, $sformatf("read of MOVE_MIN with ARVALID from edge 0, rst_n falling %s edge 0", side(falls[index])),
                  0, RESET_VALUE[4]);
    end
    $display("reset write offer: writes and reads offered as rst_n falls, nothing taken before it, %s",
             "complete OKAY after the release");

    // one channel taken before the fall, the other offered during the reset or after the release
    foreach (taken_address[order]) begin
      offer_around_reset(1, taken_address[order], taken_data[order], 0, 1, MOVE_MIN, TEST_VALUE[4], tag);
      check_offer(tag, $sformatf("write of MOVE_MIN with AWVALID from edge %0d and WVALID from edge %0d, %s",
                                 taken_address[order], taken_data[order], "rst_n falling 3 ns after the first handshake"),
                  1, RESET_VALUE[4]);
    end
    $display("reset write offer: writes with a channel taken before rst_n fell answer SLVERR");
  endtask

  // A transfer offered to the idle slave around a 72 ns pulse of rst_n. Edges count from edge 0, the first at which
  // the slave sees a valid. AWVALID or ARVALID rises for edge address_edge and WVALID for edge data_edge, each held
  // until taken. rst_n falls fall ns after edge 0, or with taken_first 3 ns after the edge of the first handshake.
  task automatic offer_around_reset(input bit write, input int address_edge, input int data_edge, input real fall,
                                    input bit taken_first, input logic [11:0] address, input logic [31:0] data,
                                    output int tag);
    int last_edge = address_edge > data_edge ? address_edge : data_edge;
    bit pulsed = !taken_first;
    wait_axi_idle();
    align_to_aclk();
    u_axi.push(write, address, data, 4'hF, 0, 0, CHECK_NONE, tag);

    // The master starts the transfer at the next aclk edge and sets the pins for edge 0 at the drive point after it,
    // so a later channel is held back just after that edge.
    @(posedge aclk);
    #1;
    if (write) begin
      u_axi.next_awvalid = address_edge == 0;
      u_axi.next_wvalid = data_edge == 0;
    end
    if (!taken_first)
      pulse_after(1, 0, 2 * period_ns + fall - 1.0, 72.0);
    for (int step = 0; step < last_edge || !pulsed; step++) begin
      @(posedge aclk);
      #1;
      if (!pulsed && u_axi.first_taken[tag] >= 0) begin
        pulse_after(1, 0, 2.0, 72.0);
        pulsed = 1;
      end
      if (write && address_edge == step + 1)
        u_axi.next_awvalid = 1;
      if (write && data_edge == step + 1)
        u_axi.next_wvalid = 1;
    end
    wait_operation(tag);
    wait_pulses();
  endtask

  task automatic check_offer(input int tag, input string what, input bit taken_first, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0] expected = OKAY;
    string wanted = "OKAY";
    string rule = "the slave took nothing before rst_n fell, so this is a new transfer";
    if (taken_first) begin
      expected = SLVERR;
      wanted = "SLVERR";
      rule = "a transfer that the slave had accepted when rst_n fell completes with SLVERR";
    end
    if ((u_axi.first_taken[tag] >= 0 && u_axi.first_taken[tag] <= u_axi.reset_fall_cycle) != taken_first)
      fail($sformatf("%s: first handshake in cycle %0d with rst_n falling in cycle %0d, which the case does not allow",
                     what, u_axi.first_taken[tag], u_axi.reset_fall_cycle));
    if (u_axi.op_write[tag]) begin
      read_register(MOVE_MIN, data);
      what = {what, ": answered ", answer(tag), ", then MOVE_MIN reads"};
    end else begin
      data = u_axi.read_data[tag];
      what = {what, ": answered ", answer(tag), " with"};
    end
    if (u_axi.lost[tag] || u_axi.response[tag] !== expected || data !== value)
      fail($sformatf("%s 0x%0h; expected %s and 0x%0h: %s", what, data, wanted, value, rule));
  endtask

  // A reset pulse at every clk cycle from the address handshake of one transfer until its response, over a read,
  // a write or a read and then a write.
  task automatic run_reset_sweep(input bit read, input bit write);
    start_own_test(WATCHDOG_SWEEP * (int'(read) + 2 * int'(write)));
    stream_drops = 1;
    next_regular = cycle_now + 3;
    stream_on = 1;
    crossing_misses = 0;
    if (read)
      sweep_edges(0, 0);
    if (write) begin
      sweep_edges(1, 0);
      sweep_edges(1, 1);
    end
    if (crossing_misses > 0)
      fail($sformatf("%0d edges where a flop read in the other clock's domain loads differently with the reset before and after them",
                     crossing_misses));
    if (read)
      sweep_transfer(0);
    if (write)
      sweep_transfer(1);
    stream_on = 0;
  endtask

  task automatic sweep_transfer(input bit write);
    string transfer = write ? "write" : "read";
    int first_offset;
    int last_offset;
    int iterations;
    int kinds [3] = '{2, 1, 3};
    outcomes = '{0, 0, 0, 0};
    probe_transfer(write, first_offset, last_offset);
    $display("%s: address taken %0d, response taken %0d cycles after the request", transfer, first_offset, last_offset);
    first_offset -= 2;
    last_offset += 1;

    iterations = 0;
    foreach (kinds[index]) begin
      if (kinds[index] == 1) begin
        wait_symbols(u_monitor.matched + 30);
        $display("aresetn sweep done, %0d symbols, latency %0d", u_monitor.matched, u_monitor.latency);
      end
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        sweep_once(write, kinds[index], offset, offset % 3);
        iterations++;
      end
    end
    $display("%0d resets swept over a %s, %0d cycles: %0d answered before the reset, %0d cut by rst_n, %0d lost, %0d taken after",
             iterations, transfer, cycle_now, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
  endtask

  // Resets within 1 ns of each edge from the last handshake of a transfer to 4 edges later: before it, at it and
  // after it. "At" is 10 ps either side, because a zero-delay simulation orders the events of one instant at will. A
  // flop that the other clock's domain reads must load the same at that edge whichever side of it the reset falls,
  // or a reset there could leave it half loaded. The flops on aclk are held to aresetn and those on clk to rst_n, the
  // reset that clears their own side.
  task automatic sweep_edges(input bit write, input int order);
    real shifts [6] = '{-0.75, -0.25, -0.01, 0.01, 0.25, 0.75};
    int kinds [2] = '{2, 1};
    int last_offset;
    int tag;
    longint launch;
    logic [80:0] mask;
    logic [80:0] reference;
    real reference_shift;
    bit aclk_side;
    int misses = crossing_misses;
    string transfer = write ? $sformatf("write (order %0d)", order) : "read";
    set_test_values();
    registers_ready = 1;
    wait_axi_idle();
    align_to_aclk();
    launch = cycle_now;
    u_axi.push(write, MU_FB, write ? SWEEP_VALUE : 0, 4'hF, order, 0, CHECK_NONE, tag);
    wait_operation(tag);
    last_offset = int'(u_axi.last_taken[tag] - launch);

    foreach (kinds[kind]) begin
      aclk_side = kinds[kind] == 2;
      mask = aclk_side ? {{48{1'b1}}, 33'd0} : {48'd0, {33{1'b1}}};
      for (int offset = last_offset + 4; offset >= last_offset; offset--) begin
        foreach (shifts[index]) begin
          crossing_seen = 0;
          sweep_once(write, kinds[kind], offset, order, shifts[index]);
          if (!crossing_seen)
            continue;
          if (index == 0) begin
            reference = crossing_loaded;
            reference_shift = shifts[index];
          end else if ((crossing_loaded & mask) !== (reference & mask)) begin
            $display("BENCH FAIL: cycle %0d: %s near the edge %0d cycles into a %s: %s with the reset %.2f ns from the edge, %s",
                     cycle_now, aclk_side ? "aresetn" : "rst_n", offset, transfer, crossing_fields(reference, aclk_side),
                     reference_shift, {$sformatf("%s with it %.2f ns from it; ", crossing_fields(crossing_loaded, aclk_side),
                                                 shifts[index]),
                                       "a flop read in the other clock's domain must load the same whichever side of an ",
                                       "edge a reset falls, or it can be left half loaded"});
            crossing_misses++;
            break;
          end
        end
      end
    end
    $display("%s: resets within 1 ns of the edges %0d to %0d cycles after the push, %s", transfer, last_offset,
             last_offset + 4, crossing_seen ? $sformatf("%0d edges load differently", crossing_misses - misses) :
             "flops read across the clock domains unchecked without tb/dfe_tb_crossing.sv");
  endtask

  function automatic string crossing_fields(input logic [80:0] loaded, input bit aclk_side);
    if (aclk_side)
      return $sformatf("request %b, request_write %b, request_address 0x%03h, request_data 0x%08h, request_strobe 0x%h",
                       loaded[80], loaded[79], loaded[78:69], loaded[68:37], loaded[36:33]);
    return $sformatf("acknowledge %b, response_data 0x%08h", loaded[32], loaded[31:0]);
  endfunction

  task automatic probe_transfer(input bit write, output int first_offset, output int last_offset);
    longint launch;
    int tag;
    first_offset = 1 << 30;
    last_offset = 0;
    set_test_values();
    for (int order = 0; order < (write ? 3 : 1); order++) begin
      wait_axi_idle();
      align_to_aclk();
      launch = cycle_now;
      u_axi.push(write, MU_FB, write ? SWEEP_VALUE : TEST_VALUE[2], 4'hF, order, 3, CHECK_DATA, tag);
      wait_operation(tag);
      if (u_axi.lost[tag])
        fail("probe transfer lost");
      if (int'(u_axi.address_cycle[tag] - launch) < first_offset)
        first_offset = int'(u_axi.address_cycle[tag] - launch);
      if (int'(u_axi.response_cycle[tag] - launch) > last_offset)
        last_offset = int'(u_axi.response_cycle[tag] - launch);
    end
    write_register(MU_FB, TEST_VALUE[2]);
    registers_ready = 1;
  endtask

  // kind: 1 rst_n, 2 aresetn, 3 both. The resets fall at the drive point of cycle launch + offset, or shift ns from
  // the edge that starts that cycle.
  task automatic sweep_once(input bit write, input int kind, input int offset, input int order,
                            input real shift = AT_DRIVE_POINT);
    bit datapath;
    bit channel;
    bit fine = shift != AT_DRIVE_POINT;
    int skew;
    longint launch;
    longint release_cycle;
    longint first_reset;
    longint datapath_fall;
    int tag;
    int check_tag;
    bit cleared;
    bit ambiguous;
    logic [31:0] after;
    logic [31:0] data;
    string what;
    string transfer = write ? "write" : "read";
    string reset_name = kind == 1 ? "rst_n" : kind == 2 ? "aresetn" : "both";
    datapath = kind != 2;
    channel = kind != 1;
    case (offset % 5)
      0: skew = 0;
      1: skew = 1;
      2: skew = -1;
      3: skew = 3;
      default: skew = -5;
    endcase
    if (kind != 3 || fine)
      skew = 0;
    what = fine ? $sformatf("%s reset %.2f ns from the edge %0d cycles into a %s (order %0d)", reset_name, shift, offset,
                            transfer, order) :
                  $sformatf("%s reset %0d cycles into a %s (skew %0d, order %0d)", reset_name, offset, transfer, skew, order);

    // the last write and read before the swept transfer are always the same
    if (!registers_ready)
      set_test_values();
    if (write || fine)
      write_register(MU_FB, TEST_VALUE[2]);
    if (fine)
      read_register(ID, data);
    registers_ready = !datapath;

    wait_axi_idle();
    align_to_aclk();
    launch = cycle_now;
    schedule_resets(datapath, channel, launch + offset, skew, MIN_RESET, release_cycle);
    first_reset = launch + offset;
    datapath_fall = reset_start;
    if (fine) begin
      fall_after(datapath, channel, (offset - 0.5) * period_ns + shift);
      crossing_cycle = launch + offset;
      if (shift < 0) begin
        first_reset--;
        datapath_fall--;
      end
    end
    u_axi.push(write, MU_FB, write ? SWEEP_VALUE : 0, 4'hF, write ? order : 0, 3, CHECK_NONE, tag);
    wait_cycle(release_cycle);
    u_axi.push(0, MU_FB, 0, 4'hF, 0, 0, CHECK_NONE, check_tag);
    wait_operation(tag);
    wait_operation(check_tag);

    // what the swept transfer may have done
    cleared = datapath;
    ambiguous = 0;
    after = write ? SWEEP_VALUE : TEST_VALUE[2];
    if (u_axi.lost[tag]) begin
      outcomes[2]++;
      if (!channel)
        fail({what, ": transfer lost without aresetn"});
      ambiguous = write && !datapath;
      after = TEST_VALUE[2];
    end else if (u_axi.response_cycle[tag] <= first_reset) begin
      outcomes[0]++;
      if (u_axi.response[tag] !== OKAY)
        fail({what, ": transfer answered before the reset was not OKAY"});
      if (!write && u_axi.read_data[tag] !== TEST_VALUE[2])
        fail($sformatf("%s: read returned 0x%08h before the reset", what, u_axi.read_data[tag]));
    end else if (datapath && u_axi.first_taken[tag] >= 0 && u_axi.first_taken[tag] <= datapath_fall) begin
      outcomes[1]++;
      if (u_axi.response[tag] !== OKAY && u_axi.response[tag] !== SLVERR)
        fail({what, ": transfer cut by rst_n not answered OKAY or SLVERR"});
      if (!write && u_axi.response[tag] === OKAY && u_axi.read_data[tag] !== TEST_VALUE[2])
        fail($sformatf("%s: read cut by rst_n returned 0x%08h with OKAY", what, u_axi.read_data[tag]));
    end else begin
      outcomes[3]++;
      if (u_axi.response[tag] !== OKAY)
        fail({what, ": transfer taken after the reset was not OKAY"});
      cleared = 0;
      if (!write && u_axi.read_data[tag] !== (datapath ? RESET_VALUE[2] : TEST_VALUE[2]))
        fail($sformatf("%s: read taken after the reset returned 0x%08h", what, u_axi.read_data[tag]));
    end
    if (!write || cleared)
      after = datapath ? RESET_VALUE[2] : TEST_VALUE[2];
    if (write && !cleared && !u_axi.lost[tag])
      after = SWEEP_VALUE;

    // the read that started in the first cycle after the reset
    if (u_axi.lost[check_tag] || u_axi.response[check_tag] !== OKAY)
      fail({what, ": the read started after the reset was not answered OKAY"});
    data = u_axi.read_data[check_tag];
    if (!(data === after || (ambiguous && data === SWEEP_VALUE)))
      fail($sformatf("%s: MU_FB reads 0x%08h after the reset, expected 0x%08h", what, data, after));

    expect_register(MOVE_MIN, datapath ? RESET_VALUE[4] : TEST_VALUE[4], what);
    expect_register(COEF_SELECT, datapath ? RESET_VALUE[5] : TEST_VALUE[5], what);
    expect_register(PENDING, datapath ? RESET_VALUE[6] : TEST_VALUE[6], what);
  endtask

endmodule
