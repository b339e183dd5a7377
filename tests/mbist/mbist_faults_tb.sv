`timescale 1ns / 1ps

// Memory self-test of dfe with one fault planted in the kit's model of one macro
module mbist_faults_tb;

  localparam real CLK_PERIOD = 8.0;
  localparam real RESET_LENGTH = 64.0;
  localparam int SYNC_EDGES = 3;
  localparam int DONE_EDGE = 55_300;
  localparam int TIMEOUT_EDGES = 200;
  localparam int MEMORIES = 10;

  localparam logic [11:0] MBIST_CONTROL = 12'h200;
  localparam logic [11:0] MBIST_STATUS = 12'h204;
  localparam logic [11:0] MBIST_FAILURE = 12'h208;
  localparam logic [11:0] MBIST_ADDRESS = 12'h240;

  // Fault kinds and pins
  localparam int NONE = 0;
  localparam int STUCK = 1;
  localparam int TRANSITION = 2;
  localparam int DECODER = 3;
  localparam int COUPLING = 4;
  localparam int DISTURB = 5;
  localparam int PIN = 6;

  localparam int ADDRESS_PIN = 0;
  localparam int DATA_PIN = 1;
  localparam int MASK_PIN = 2;

  // Core models of the macros, memory 0 to 9
  `define C0 dut.u_estimator.u_c0.u_macro
  `define C1 dut.u_estimator.u_c1.u_macro
  `define E0 dut.u_estimator.u_e0.u_macro
  `define E1 dut.u_estimator.u_e1.u_macro
  `define D0 dut.u_delay.u_d0.u_macro
  `define D1 dut.u_delay.u_d1.u_macro
  `define H0 dut.u_history.u_h0.u_macro
  `define H1 dut.u_history.u_h1.u_macro
  `define H2 dut.u_history.u_h2.u_macro
  `define H3 dut.u_history.u_h3.u_macro
  `define CORE_1P i_SRAM_1P_behavioral_bm_bist
  `define CORE_2P i_SRAM_2P_behavioral_bm_bist

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  logic        m_axis_tvalid;
  logic [15:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;

  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic [9:0]  scan_out;

  dfe dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (16'd0),
    .s_axis_tuser   (2'd0),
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

  // Case from the plusargs
  int    memory = 0;
  string start_by = "pin";
  string fault_name = "none";
  int    fault = NONE;
  int    port = 0;
  string pin_name = "";
  int    pin = ADDRESS_PIN;
  int    bit_index = 0;
  int    value = 0;
  int    word = 0;
  int    rise = 1;
  int    victim_word = 0;
  int    victim_bit = 0;
  int    effect = 0;

  int    expect_fail = -1;
  int    expect_port = 0;
  int    expect_address = 0;
  int    expect_element = 0;
  int    expect_background = 0;

  int    mismatches = 0;
  int    acted = 0;
  bit    planted = 1'b0;
  bit    pins_planted = 1'b0;

  function automatic void check(input bit good, input string what);
    if (!good) begin
      mismatches++;
      $error("%s", what);
    end
  endfunction

  initial begin
    void'($value$plusargs("memory=%d", memory));
    void'($value$plusargs("start=%s", start_by));
    void'($value$plusargs("fault=%s", fault_name));
    void'($value$plusargs("port=%d", port));
    void'($value$plusargs("pin=%s", pin_name));
    void'($value$plusargs("bit=%d", bit_index));
    void'($value$plusargs("value=%d", value));
    void'($value$plusargs("word=%d", word));
    void'($value$plusargs("rise=%d", rise));
    void'($value$plusargs("victim_word=%d", victim_word));
    void'($value$plusargs("victim_bit=%d", victim_bit));
    void'($value$plusargs("effect=%d", effect));
    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("expect_port=%d", expect_port));
    void'($value$plusargs("expect_address=%d", expect_address));
    void'($value$plusargs("expect_element=%d", expect_element));
    void'($value$plusargs("expect_background=%d", expect_background));

    case (fault_name)
      "none": fault = NONE;
      "stuck": fault = STUCK;
      "transition": fault = TRANSITION;
      "decoder": fault = DECODER;
      "coupling": fault = COUPLING;
      "disturb": fault = DISTURB;
      "pin": fault = PIN;
      default: $fatal(1, "unknown fault %s", fault_name);
    endcase
    case (pin_name)
      "", "address": pin = ADDRESS_PIN;
      "data": pin = DATA_PIN;
      "mask": pin = MASK_PIN;
      default: $fatal(1, "unknown pin %s", pin_name);
    endcase
    if (memory < 0 || memory >= MEMORIES)
      $fatal(1, "no memory %0d", memory);
    if ((fault == PIN && port == 1 || fault == DISTURB) && memory < 4)
      $fatal(1, "memory %0d has no port B", memory);
    if (expect_fail < 0)
      $fatal(1, "no expected report (+expect_fail)");
    if (start_by != "pin" && start_by != "register")
      $fatal(1, "unknown start %s", start_by);
  end

  // Words of the core models, zero-extended to 64 bits
  function automatic logic [63:0] array_word(input int index, input int address);
    case (index)
      0: return `C0.`CORE_1P.memory[address];
      1: return `C1.`CORE_1P.memory[address];
      2: return `E0.`CORE_1P.memory[address];
      3: return `E1.`CORE_1P.memory[address];
      4: return 64'(`D0.`CORE_2P.mem_arr[address]);
      5: return 64'(`D1.`CORE_2P.mem_arr[address]);
      6: return 64'(`H0.`CORE_2P.mem_arr[address]);
      7: return 64'(`H1.`CORE_2P.mem_arr[address]);
      8: return 64'(`H2.`CORE_2P.mem_arr[address]);
      default: return 64'(`H3.`CORE_2P.mem_arr[address]);
    endcase
  endfunction

  task automatic set_array_word(input int index, input int address, input logic [63:0] data);
    case (index)
      0: `C0.`CORE_1P.memory[address] = data;
      1: `C1.`CORE_1P.memory[address] = data;
      2: `E0.`CORE_1P.memory[address] = data;
      3: `E1.`CORE_1P.memory[address] = data;
      4: `D0.`CORE_2P.mem_arr[address] = data[31:0];
      5: `D1.`CORE_2P.mem_arr[address] = data[31:0];
      6: `H0.`CORE_2P.mem_arr[address] = data[15:0];
      7: `H1.`CORE_2P.mem_arr[address] = data[15:0];
      8: `H2.`CORE_2P.mem_arr[address] = data[15:0];
      default: `H3.`CORE_2P.mem_arr[address] = data[15:0];
    endcase
  endtask

  task automatic set_cell(input int index, input int address, input int position, input logic state);
    logic [63:0] data;
    data = array_word(index, address);
    data[position] = state;
    set_array_word(index, address, data);
  endtask

  // Pins of a two-port at an edge, and its port B read register
  function automatic logic [20:0] two_port_pins(input int index);
    case (index)
      4: return {`D0.A_MEN, 1'b0, `D0.A_ADDR, `D0.B_MEN, `D0.B_WEN, 1'b0, `D0.B_ADDR};
      5: return {`D1.A_MEN, 1'b0, `D1.A_ADDR, `D1.B_MEN, `D1.B_WEN, 1'b0, `D1.B_ADDR};
      6: return {`H0.A_MEN, `H0.A_ADDR, `H0.B_MEN, `H0.B_WEN, `H0.B_ADDR};
      7: return {`H1.A_MEN, `H1.A_ADDR, `H1.B_MEN, `H1.B_WEN, `H1.B_ADDR};
      8: return {`H2.A_MEN, `H2.A_ADDR, `H2.B_MEN, `H2.B_WEN, `H2.B_ADDR};
      9: return {`H3.A_MEN, `H3.A_ADDR, `H3.B_MEN, `H3.B_WEN, `H3.B_ADDR};
      default: return '0;
    endcase
  endfunction

  task automatic flip_b_read(input int index, input int position);
    case (index)
      4: `D0.`CORE_2P.dr_b_r[position] = ~`D0.`CORE_2P.dr_b_r[position];
      5: `D1.`CORE_2P.dr_b_r[position] = ~`D1.`CORE_2P.dr_b_r[position];
      6: `H0.`CORE_2P.dr_b_r[position] = ~`H0.`CORE_2P.dr_b_r[position];
      7: `H1.`CORE_2P.dr_b_r[position] = ~`H1.`CORE_2P.dr_b_r[position];
      8: `H2.`CORE_2P.dr_b_r[position] = ~`H2.`CORE_2P.dr_b_r[position];
      9: `H3.`CORE_2P.dr_b_r[position] = ~`H3.`CORE_2P.dr_b_r[position];
      default: $fatal(1, "memory %0d has no port B", index);
    endcase
  endtask

  // Faults of cells and of the port B read
  // The model writes its array and read register at the clock edge, so the bench acts 1 ns later, long
  // before the next edge samples them.
  logic [63:0] aggressor_before;
  logic [63:0] victim_before;

  task automatic plant_cells();
    case (fault)
      STUCK: set_cell(memory, word, bit_index, 1'(value));
      TRANSITION, COUPLING: set_array_word(memory, word, 'x);
      DECODER: begin
        set_array_word(memory, word, 'x);
        set_array_word(memory, victim_word, 'x);
      end
      default: ;
    endcase
    aggressor_before = array_word(memory, word);
    victim_before = array_word(memory, victim_word);
  endtask

  always @(posedge clk) begin
    logic [20:0] pins;
    logic [63:0] now;
    logic [63:0] victim;
    logic        a_enable;
    logic [8:0]  a_address;
    logic        b_enable;
    logic        b_write;
    logic [8:0]  b_address;

    if (planted && fault != NONE && fault != PIN) begin
      pins = two_port_pins(memory);
      {a_enable, a_address, b_enable, b_write, b_address} = pins;
      #1;
      case (fault)
        STUCK: begin
          now = array_word(memory, word);
          if (now[bit_index] !== 1'(value)) begin
            set_cell(memory, word, bit_index, 1'(value));
            acted++;
          end
        end

        TRANSITION: begin
          now = array_word(memory, word);
          if (aggressor_before[bit_index] === ~1'(rise) && now[bit_index] === 1'(rise)) begin
            set_cell(memory, word, bit_index, ~1'(rise));
            acted++;
          end
          aggressor_before = array_word(memory, word);
        end

        DECODER: begin
          now = array_word(memory, word);
          victim = array_word(memory, victim_word);
          if (now !== aggressor_before) begin
            set_array_word(memory, victim_word, now);
            acted++;
          end else if (victim !== victim_before) begin
            set_array_word(memory, word, victim);
            acted++;
          end
          aggressor_before = array_word(memory, word);
          victim_before = array_word(memory, victim_word);
        end

        COUPLING: begin
          now = array_word(memory, word);
          if (aggressor_before[bit_index] === ~1'(rise) && now[bit_index] === 1'(rise)) begin
            victim = array_word(memory, victim_word);
            if (effect == 2)
              set_cell(memory, victim_word, victim_bit, ~victim[victim_bit]);
            else
              set_cell(memory, victim_word, victim_bit, 1'(effect));
            acted++;
          end
          aggressor_before = array_word(memory, word);
        end

        DISTURB: begin
          if (b_enable === 1'b1 && b_write === 1'b0 && b_address == 9'(word) && a_enable === 1'b1 &&
              a_address != b_address) begin
            flip_b_read(memory, bit_index);
            acted++;
          end
        end

        default: ;
      endcase
    end
  end

  // Open pins: a bit of one port of one macro forced to the value it floats to
  `define PORT_PINS(INDEX, PORT, MACRO, ADDRESS, DATA, MASK, ADDRESS_BITS, WIDTH) \
    for (genvar j = 0; j < ADDRESS_BITS; j++) begin \
      always @(posedge pins_planted) \
        if (memory == INDEX && port == PORT && pin == ADDRESS_PIN && bit_index == j) \
          force MACRO.ADDRESS[j] = 1'(value); \
    end \
    for (genvar j = 0; j < WIDTH; j++) begin \
      always @(posedge pins_planted) begin \
        if (memory == INDEX && port == PORT && pin == DATA_PIN && bit_index == j) \
          force MACRO.DATA[j] = 1'(value); \
        if (memory == INDEX && port == PORT && pin == MASK_PIN && bit_index == j) \
          force MACRO.MASK[j] = 1'(value); \
      end \
    end

  // The wrapper's own drive of the planted pin bit, with the port's enable and write: the fault acts in a
  // cycle in which the port uses that bit and the wrapper drives it the other way.
  `define PIN_DRIVE(INDEX, PORT, WRAPPER, ENABLE, WRITE, ADDRESS, DATA, MASK) \
    if (memory == INDEX && port == PORT) \
      return {WRAPPER.ENABLE, WRAPPER.WRITE, WRAPPER.ADDRESS[bit_index], WRAPPER.DATA[bit_index], \
              WRAPPER.MASK[bit_index]};

  function automatic logic [4:0] pin_drive();
    `PIN_DRIVE(0, 0, dut.u_estimator.u_c0, a_pin_enable, a_pin_write, a_pin_address, a_pin_data, a_pin_mask)
    `PIN_DRIVE(1, 0, dut.u_estimator.u_c1, a_pin_enable, a_pin_write, a_pin_address, a_pin_data, a_pin_mask)
    `PIN_DRIVE(2, 0, dut.u_estimator.u_e0, a_pin_enable, a_pin_write, a_pin_address, a_pin_data, a_pin_mask)
    `PIN_DRIVE(3, 0, dut.u_estimator.u_e1, a_pin_enable, a_pin_write, a_pin_address, a_pin_data, a_pin_mask)
    `PIN_DRIVE(4, 0, dut.u_delay.u_d0, a_pin_enable, a_pin_write, a_pin_address, a_pin_data, a_pin_mask)
    `PIN_DRIVE(4, 1, dut.u_delay.u_d0, b_pin_enable, b_pin_write, b_pin_address, b_pin_data, b_pin_mask)
    `PIN_DRIVE(5, 0, dut.u_delay.u_d1, a_pin_enable, a_pin_write, a_pin_address, a_pin_data, a_pin_mask)
    `PIN_DRIVE(5, 1, dut.u_delay.u_d1, b_pin_enable, b_pin_write, b_pin_address, b_pin_data, b_pin_mask)
    `PIN_DRIVE(6, 0, dut.u_history.u_h0, a_pin_enable, a_pin_write, a_pin_address, a_pin_data, a_pin_mask)
    `PIN_DRIVE(6, 1, dut.u_history.u_h0, b_pin_enable, b_pin_write, b_pin_address, b_pin_data, b_pin_mask)
    `PIN_DRIVE(7, 0, dut.u_history.u_h1, a_pin_enable, a_pin_write, a_pin_address, a_pin_data, a_pin_mask)
    `PIN_DRIVE(7, 1, dut.u_history.u_h1, b_pin_enable, b_pin_write, b_pin_address, b_pin_data, b_pin_mask)
    `PIN_DRIVE(8, 0, dut.u_history.u_h2, a_pin_enable, a_pin_write, a_pin_address, a_pin_data, a_pin_mask)
    `PIN_DRIVE(8, 1, dut.u_history.u_h2, b_pin_enable, b_pin_write, b_pin_address, b_pin_data, b_pin_mask)
    `PIN_DRIVE(9, 0, dut.u_history.u_h3, a_pin_enable, a_pin_write, a_pin_address, a_pin_data, a_pin_mask)
    `PIN_DRIVE(9, 1, dut.u_history.u_h3, b_pin_enable, b_pin_write, b_pin_address, b_pin_data, b_pin_mask)
    return '0;
  endfunction

  always @(posedge clk) begin
    logic enable;
    logic write;
    logic [2:0] drive;
    if (pins_planted) begin
      {enable, write, drive} = pin_drive();
      if (enable === 1'b1 && (pin == ADDRESS_PIN || write === 1'b1) && drive[2 - pin] !== 1'(value))
        acted++;
    end
  end

  `PORT_PINS(0, 0, `C0, A_ADDR, A_DIN, A_BM, 9, 64)
  `PORT_PINS(1, 0, `C1, A_ADDR, A_DIN, A_BM, 9, 64)
  `PORT_PINS(2, 0, `E0, A_ADDR, A_DIN, A_BM, 9, 64)
  `PORT_PINS(3, 0, `E1, A_ADDR, A_DIN, A_BM, 9, 64)
  `PORT_PINS(4, 0, `D0, A_ADDR, A_DIN, A_BM, 8, 32)
  `PORT_PINS(4, 1, `D0, B_ADDR, B_DIN, B_BM, 8, 32)
  `PORT_PINS(5, 0, `D1, A_ADDR, A_DIN, A_BM, 8, 32)
  `PORT_PINS(5, 1, `D1, B_ADDR, B_DIN, B_BM, 8, 32)
  `PORT_PINS(6, 0, `H0, A_ADDR, A_DIN, A_BM, 9, 16)
  `PORT_PINS(6, 1, `H0, B_ADDR, B_DIN, B_BM, 9, 16)
  `PORT_PINS(7, 0, `H1, A_ADDR, A_DIN, A_BM, 9, 16)
  `PORT_PINS(7, 1, `H1, B_ADDR, B_DIN, B_BM, 9, 16)
  `PORT_PINS(8, 0, `H2, A_ADDR, A_DIN, A_BM, 9, 16)
  `PORT_PINS(8, 1, `H2, B_ADDR, B_DIN, B_BM, 9, 16)
  `PORT_PINS(9, 0, `H3, A_ADDR, A_DIN, A_BM, 9, 16)
  `PORT_PINS(9, 1, `H3, B_ADDR, B_DIN, B_BM, 9, 16)

  // Test outputs are never unknown once rst_n is through, and fail is low while done is
  bit watching = 1'b0;
  int unknown_edges = 0;

  always @(posedge clk) begin
    if (watching) begin
      if ($isunknown({mbist_done, mbist_fail})) begin
        unknown_edges++;
        if (unknown_edges <= 5)
          $error("mbist_done %b mbist_fail %b unknown", mbist_done, mbist_fail);
      end else if (mbist_done === 1'b0 && mbist_fail !== 1'b0) begin
        check(1'b0, "mbist_fail is high while mbist_done is low");
      end
    end
  end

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
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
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
    check(s_axil_bresp === 2'b00, $sformatf("write of %h answered %b", address, s_axil_bresp));
    #(CLK_PERIOD / 2);
    s_axil_bready = 1'b0;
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
    s_axil_rready = 1'b1;
    edges = 0;
    do begin
      @(posedge aclk);
      if (++edges > TIMEOUT_EDGES)
        $fatal(1, "no data for the read of %h in %0d aclk cycles", address, TIMEOUT_EDGES);
    end while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    check(s_axil_rresp === 2'b00, $sformatf("read of %h answered %b", address, s_axil_rresp));
    #(CLK_PERIOD / 2);
    s_axil_rready = 1'b0;
  endtask

  function automatic string memory_name(input int index);
    string names[MEMORIES] = '{"C0", "C1", "E0", "E1", "D0", "D1", "H0", "H1", "H2", "H3"};
    return (index >= 0 && index < MEMORIES) ? names[index] : "none";
  endfunction

  // Run
  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] failure;
    logic [31:0] expected;
    int edges;

    #(3.3 * CLK_PERIOD);
    rst_n = 1'b0;
    aresetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (SYNC_EDGES) @(posedge aclk);
    watching = 1'b1;
    repeat (20) @(posedge clk);
    check(mbist_done === 1'b0 && mbist_fail === 1'b0,
          $sformatf("after reset mbist_done %b mbist_fail %b, both must be low", mbist_done, mbist_fail));

    // Fault
    @(negedge clk);
    plant_cells();
    planted = 1'b1;
    pins_planted = (fault == PIN);
    @(negedge clk);

    // Start, and done at its edge
    if (start_by == "pin") begin
      mbist_start = 1'b1;
      @(posedge clk);
      edges = 0;
      while (mbist_done !== 1'b1 && edges <= DONE_EDGE + 100) begin
        @(posedge clk);
        edges++;
        #1;
        if (edges == 2)
          mbist_start = 1'b0;
      end
      check(edges == DONE_EDGE, $sformatf("mbist_done rose at edge %0d after the start, not %0d", edges, DONE_EDGE));
    end else begin
      write_register(MBIST_CONTROL, 32'h0000_0001);
      read_register(MBIST_STATUS, status);
      check(status === 32'h0000_0001, $sformatf("MBIST_STATUS reads %h during the test, not 00000001", status));
      edges = 0;
      while (mbist_done !== 1'b1 && edges <= DONE_EDGE + 100) begin
        @(posedge clk);
        edges++;
        #1;
      end
      check(mbist_done === 1'b1, "mbist_done did not rise after a start by MBIST_CONTROL");
    end
    check(mbist_fail === 1'(expect_fail),
          $sformatf("mbist_fail is %b with mbist_done, not %0d", mbist_fail, expect_fail));

    // Results
    read_register(MBIST_STATUS, status);
    expected = 32'h0000_0002;
    if (expect_fail)
      expected |= (32'd1 << (16 + memory)) | 32'h0000_0004;
    check(status === expected, $sformatf("MBIST_STATUS reads %h, not %h", status, expected));

    read_register(MBIST_FAILURE, failure);
    expected = '0;
    if (expect_fail)
      expected = {1'b1, 8'd0, 3'(expect_background), 1'b0, 3'(expect_element), 2'd0, 4'(memory),
                  1'(expect_port), 9'(expect_address)};
    check(failure === expected, $sformatf("MBIST_FAILURE reads %h, not %h", failure, expected));

    for (int index = 0; index < MEMORIES; index++) begin
      read_register(MBIST_ADDRESS + 12'(4 * index), data);
      expected = '0;
      if (expect_fail && index == memory)
        expected = {1'b1, 21'd0, 1'(expect_port), 9'(expect_address)};
      check(data === expected,
            $sformatf("MBIST_ADDRESS[%0d] (%s) reads %h, not %h", index, memory_name(index), data, expected));
    end

    $display("fault acted in %0d cycles", acted);
    $display("report: mbist_fail %b, flags %b (H3 to C0), first failure %s port %s address %0d element M%0d background %0d%s",
             mbist_fail, status[25:16], memory_name(failure[31] ? int'(failure[13:10]) : -1),
             failure[9] ? "B" : "A", failure[8:0], failure[18:16], failure[22:20],
             failure[31] ? "" : " (not valid)");
    if (mismatches == 0 && unknown_edges == 0)
      $display("PASS %s fault on %s reported as expected", fault_name, memory_name(memory));
    else
      $display("FAIL %s fault on %s: %0d mismatches, %0d edges with unknown outputs", fault_name,
               memory_name(memory), mismatches, unknown_edges);
    $finish;
  end

endmodule
