// Memory self-test of the ten macros
// A start from the pin or the register file runs one March sequencer per macro type, all three at
// once, and holds the datapath in reset while busy. Each macro's collar compares the words in the
// datapath's read data registers and keeps its own flag and first failing address; the first failure
// over all memories is kept here. Results stay until the next start or rst_n.
module dfe_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_start,
  input  logic        register_start,
  output logic        busy,
  output logic        mbist_done,
  output logic        mbist_fail,

  output logic [28:0] c_test,
  output logic [28:0] e_test,
  output logic [26:0] d_test,
  output logic [28:0] h_test,

  input  logic [59:0] capture_word [2],
  input  logic [59:0] estimate_word [2],
  input  logic [31:0] delay_a_word [2],
  input  logic [31:0] delay_b_word [2],
  input  logic [15:0] history_a_word [4],
  input  logic [15:0] history_b_word [4],

  output logic [31:0] status_word,
  output logic [31:0] failure_word,
  output logic [31:0] address_word [10]
);

  localparam int MEMORIES = 10;

  // Start
  logic pin_sample;
  logic pin_previous;
  logic start;
  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_sample <= 1'b1;
      pin_previous <= 1'b1;
    end else begin
      pin_sample <= mbist_start;
      pin_previous <= pin_sample;
    end
  end

  assign start = ((pin_sample & ~pin_previous) | register_start) & ~busy;
  assign clear = start;

  // Sequencers
  logic [2:0]  finished;
  logic [2:0]  draining;
  logic [28:0] wide_test;
  logic [17:0] wide_compare;
  logic [16:0] delay_compare;
  logic [17:0] history_compare;
  logic [5:0]  wide_compared;
  logic [5:0]  delay_compared;
  logic [5:0]  history_compared;

  dfe_mbist_sequencer #(
    .ADDRESS_BITS (9),
    .BACKGROUNDS  (7),
    .PORTS        (1)
  ) u_wide (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .active   (busy),
    .finished (finished[0]),
    .draining (draining[0]),
    .test     (wide_test),
    .compare  (wide_compare),
    .compared (wide_compared)
  );

  dfe_mbist_sequencer #(
    .ADDRESS_BITS (8),
    .BACKGROUNDS  (6),
    .PORTS        (2)
  ) u_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .active   (busy),
    .finished (finished[1]),
    .draining (draining[1]),
    .test     (d_test),
    .compare  (delay_compare),
    .compared (delay_compared)
  );

  dfe_mbist_sequencer #(
    .ADDRESS_BITS (9),
    .BACKGROUNDS  (5),
    .PORTS        (2)
  ) u_history (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .active   (busy),
    .finished (finished[2]),
    .draining (draining[2]),
    .test     (h_test),
    .compare  (history_compare),
    .compared (history_compared)
  );

  assign c_test = wide_test;
  assign e_test = wide_test;

  // Collars, numbered C0, C1, E0, E1, D0, D1, H0 to H3
  logic [MEMORIES-1:0] fail;
  logic [MEMORIES-1:0] first_seen;
  logic [MEMORIES-1:0] first_port;
  logic [8:0]          first_address [MEMORIES];
  logic [7:0]          delay_first_address [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_wide
    dfe_mbist_collar #(
      .ADDRESS_BITS (9),
      .WIDTH        (60)
    ) u_capture (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear),
      .compare       (wide_compare),
      .a_data        (capture_word[bank]),
      .b_data        (capture_word[bank]),
      .fail          (fail[bank]),
      .first_seen    (first_seen[bank]),
      .first_port    (first_port[bank]),
      .first_address (first_address[bank])
    );

    dfe_mbist_collar #(
      .ADDRESS_BITS (9),
      .WIDTH        (60)
    ) u_estimate (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear),
      .compare       (wide_compare),
      .a_data        (estimate_word[bank]),
      .b_data        (estimate_word[bank]),
      .fail          (fail[2+bank]),
      .first_seen    (first_seen[2+bank]),
      .first_port    (first_port[2+bank]),
      .first_address (first_address[2+bank])
    );

    dfe_mbist_collar #(
      .ADDRESS_BITS (8),
      .WIDTH        (30)
    ) u_delay (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear),
      .compare       (delay_compare),
      .a_data        (delay_a_word[bank][29:0]),
      .b_data        (delay_b_word[bank][29:0]),
      .fail          (fail[4+bank]),
      .first_seen    (first_seen[4+bank]),
      .first_port    (first_port[4+bank]),
      .first_address (delay_first_address[bank])
    );

    assign first_address[4+bank] = {1'b0, delay_first_address[bank]};
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_history
    dfe_mbist_collar #(
      .ADDRESS_BITS (9),
      .WIDTH        (16)
    ) u_collar (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear),
      .compare       (history_compare),
      .a_data        (history_a_word[bank]),
      .b_data        (history_b_word[bank]),
      .fail          (fail[6+bank]),
      .first_seen    (first_seen[6+bank]),
      .first_port    (first_port[6+bank]),
      .first_address (first_address[6+bank])
    );
  end

  // Busy until every sequencer has finished and its last compare has reached the flags
  logic finishing;

  assign finishing = busy & (&finished) & ~(|draining);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (finishing) begin
      busy <= 1'b0;
      mbist_done <= 1'b1;
      mbist_fail <= |fail;
    end
  end

  // First failure over all memories, the lowest number first
  // A collar shows its first failure one cycle after the compare, with its port and address.
  logic [3:0]  failing_memory;
  logic [5:0]  failing_compared;
  logic        record_valid;
  logic [3:0]  record_memory;
  logic        record_port;
  logic [8:0]  record_address;
  logic [2:0]  record_element;
  logic [2:0]  record_background;

  always_comb begin
    failing_memory = '0;
    for (int memory = MEMORIES - 1; memory >= 0; memory--) begin
      if (first_seen[memory]) begin
        failing_memory = 4'(memory);
      end
    end
    if (failing_memory >= 4'd6) begin
      failing_compared = history_compared;
    end else if (failing_memory >= 4'd4) begin
      failing_compared = delay_compared;
    end else begin
      failing_compared = wide_compared;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_memory <= '0;
      record_port <= 1'b0;
      record_address <= '0;
      record_element <= '0;
      record_background <= '0;
    end else if (clear) begin
      record_valid <= 1'b0;
      record_memory <= '0;
      record_port <= 1'b0;
      record_address <= '0;
      record_element <= '0;
      record_background <= '0;
    end else if ((|first_seen) & ~record_valid) begin
      record_valid <= 1'b1;
      record_memory <= failing_memory;
      record_port <= first_port[failing_memory];
      record_address <= first_address[failing_memory];
      record_background <= failing_compared[5:3];
      record_element <= failing_compared[2:0];
    end
  end

  // Register words
  assign status_word = {6'd0, fail, 13'd0, |fail, mbist_done, busy};
  assign failure_word = {record_valid, 8'd0, record_background, 1'b0, record_element, 2'd0, record_memory,
                         record_port, record_address};

  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      address_word[memory] = {fail[memory], 21'd0, first_port[memory], first_address[memory]};
    end
  end

endmodule
