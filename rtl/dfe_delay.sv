// Sample delay line for the forward filter
// Samples are packed three to a word into D0 and D1, which hold the last 1,536 samples as a circular
// line; the last two samples and the current one are read from registers instead. In each slot the
// heads of the next sample are read ahead, at the offset that the next sample will use, and held
// until it is accepted. After a pre-echo move the window is refilled, four samples in each of the
// three following slots.
module dfe_delay (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               accept,
  input  logic [9:0]         sample,
  input  logic               shift,
  input  logic signed [12:0] pre_offset [2],
  input  logic               move_announce,
  input  logic [4:0]         move_target,
  input  logic signed [12:0] move_offset,
  input  logic               move_commit,
  output logic [9:0]         cursor_head,
  output logic [9:0]         pre_head [2],
  output logic               pre_refill_valid,
  output logic               pre_refill_cluster,
  output logic [4:0]         pre_refill_entry,
  output logic [9:0]         pre_refill_data,
  input  logic [26:0]        test,
  output logic [31:0]        a_check_data [2],
  output logic [31:0]        b_check_data [2]
);

  localparam logic [10:0] CURSOR_DISTANCE = 11'd1008;

  logic [9:0]  previous_sample;
  logic [9:0]  older_sample;
  logic [10:0] position;
  logic [10:0] filled;
  logic [8:0]  write_word;
  logic [1:0]  write_lane;
  logic        write_enable;
  logic        write_macro;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  step;

  logic        pre_moving [2];
  logic signed [12:0] pre_next_offset [2];
  logic [10:0] pre_distance [2];
  logic        bypass [2];
  logic [1:0]  bypass_select [2];
  logic [9:0]  cursor_prefetch;
  logic [9:0]  pre_prefetch [2];

  logic        head_request;
  logic [10:0] head_distance;
  logic [1:0]  head_tag;
  logic        head_read_valid;
  logic        head_read_macro;
  logic [7:0]  head_read_address;
  logic        head_result_valid;
  logic [1:0]  head_result_tag;
  logic [9:0]  head_result_sample;

  logic        refill_active;
  logic        refill_cluster;
  logic [1:0]  refill_slot;
  logic        refill_request;
  logic [1:0]  refill_step;
  logic signed [12:0] refill_offset;
  logic [10:0] refill_base;
  logic [10:0] refill_distance;
  logic [4:0]  refill_entry;
  logic        refill_read_valid;
  logic        refill_read_macro;
  logic [7:0]  refill_read_address;
  logic [5:0]  refill_result_tag;

  logic        a_enable [2];
  logic        a_write [2];
  logic [7:0]  a_address;
  logic        b_enable [2];
  logic [31:0] a_read_data [2];
  logic [31:0] b_read_data [2];

  // Sample registers, position and fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_sample <= '0;
      older_sample <= '0;
      position <= '0;
      filled <= '0;
      write_word <= '0;
      write_lane <= '0;
    end else if (accept) begin
      previous_sample <= sample;
      older_sample <= previous_sample;
      position <= (position == 11'd1535) ? 11'd0 : position + 11'd1;
      if (filled != 11'h7ff) begin
        filled <= filled + 11'd1;
      end
      if (write_lane == 2'd2) begin
        write_lane <= 2'd0;
        write_word <= write_word + 9'd1;
      end else begin
        write_lane <= write_lane + 2'd1;
      end
    end
  end

  // Word write, one cycle after the third sample of a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_macro <= 1'b0;
      write_address <= '0;
    end else begin
      write_enable <= accept & (write_lane == 2'd2);
      write_macro <= write_word[0];
      write_address <= write_word[8:1];
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {2'b00, sample, previous_sample, older_sample};
  end

  // Slot step, 2 in the cycle after the shift edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd15;
    end else if (shift) begin
      step <= 4'd2;
    end else if (step != 4'd15) begin
      step <= step + 4'd1;
    end
  end

  // Head distances for the next sample, at the announced offset of a cluster about to move
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pre_moving[p] = move_announce && (move_target == 5'(16 + p));
      pre_next_offset[p] = pre_moving[p] ? move_offset : pre_offset[p];
      pre_distance[p] = 11'(pre_next_offset[p] + 13'sd1024);
    end
  end

  always_comb begin
    head_request = 1'b0;
    head_distance = CURSOR_DISTANCE;
    head_tag = 2'd0;
    if (step == 4'd2) begin
      head_request = 1'b1;
    end else if (step == 4'd3) begin
      head_request = pre_distance[0] > 11'd2;
      head_distance = pre_distance[0];
      head_tag = 2'd1;
    end else if (step == 4'd4) begin
      head_request = pre_distance[1] > 11'd2;
      head_distance = pre_distance[1];
      head_tag = 2'd2;
    end
  end

  // Ages 0 to 2 come from the sample registers when the next sample arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass[0] <= 1'b0;
      bypass[1] <= 1'b0;
      bypass_select[0] <= '0;
      bypass_select[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (step == 4'(3 + p)) begin
          bypass[p] <= pre_distance[p] <= 11'd2;
          bypass_select[p] <= pre_distance[p][1:0];
        end
      end
    end
  end

  dfe_delay_reader #(
    .TAG_WIDTH (2)
  ) u_head_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (head_request),
    .request_distance (head_distance),
    .request_tag      (head_tag),
    .position         (position),
    .filled           (filled),
    .read_valid       (head_read_valid),
    .read_macro       (head_read_macro),
    .read_address     (head_read_address),
    .even_data        (b_read_data[0]),
    .odd_data         (b_read_data[1]),
    .even_check       (b_check_data[0]),
    .odd_check        (b_check_data[1]),
    .result_valid     (head_result_valid),
    .result_tag       (head_result_tag),
    .result_sample    (head_result_sample)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_prefetch <= '0;
      pre_prefetch[0] <= '0;
      pre_prefetch[1] <= '0;
    end else if (head_result_valid) begin
      if (head_result_tag == 2'd0) begin
        cursor_prefetch <= head_result_sample;
      end
      if (head_result_tag == 2'd1) begin
        pre_prefetch[0] <= head_result_sample;
      end
      if (head_result_tag == 2'd2) begin
        pre_prefetch[1] <= head_result_sample;
      end
    end
  end

  // Heads, valid in the cycle after acceptance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_head <= '0;
      pre_head[0] <= '0;
      pre_head[1] <= '0;
    end else if (accept) begin
      cursor_head <= cursor_prefetch;
      for (int p = 0; p < 2; p++) begin
        if (!bypass[p]) begin
          pre_head[p] <= pre_prefetch[p];
        end else if (bypass_select[p] == 2'd0) begin
          pre_head[p] <= sample;
        end else if (bypass_select[p] == 2'd1) begin
          pre_head[p] <= previous_sample;
        end else begin
          pre_head[p] <= older_sample;
        end
      end
    end
  end

  // Refill after a pre-echo move: slot s of three writes window entries 12-3s down to 9-3s
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_active <= 1'b0;
      refill_cluster <= 1'b0;
      refill_slot <= '0;
    end else if (move_commit && (move_target[4:1] == 4'b1000)) begin
      refill_active <= 1'b1;
      refill_cluster <= move_target[0];
      refill_slot <= '0;
    end else if (shift && refill_active) begin
      if (refill_slot == 2'd2) begin
        refill_active <= 1'b0;
      end
      refill_slot <= refill_slot + 2'd1;
    end
  end

  assign refill_step = step[1:0] - 2'd2;
  assign refill_request = refill_active && (step >= 4'd2) && (step <= 4'd5);
  assign refill_offset = refill_cluster ? pre_offset[1] : pre_offset[0];
  assign refill_base = 11'(refill_offset + 13'sd1037);
  assign refill_distance = refill_base - 11'({refill_slot, 1'b0}) - 11'(refill_slot) - 11'(refill_step);
  assign refill_entry = 5'd12 - 5'({refill_slot, 1'b0}) - 5'(refill_slot) - 5'(refill_step);

  dfe_delay_reader #(
    .TAG_WIDTH (6)
  ) u_refill_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (refill_request),
    .request_distance (refill_distance),
    .request_tag      ({refill_cluster, refill_entry}),
    .position         (position),
    .filled           (filled),
    .read_valid       (refill_read_valid),
    .read_macro       (refill_read_macro),
    .read_address     (refill_read_address),
    .even_data        (a_read_data[0]),
    .odd_data         (a_read_data[1]),
    .even_check       (a_check_data[0]),
    .odd_check        (a_check_data[1]),
    .result_valid     (pre_refill_valid),
    .result_tag       (refill_result_tag),
    .result_sample    (pre_refill_data)
  );

  assign pre_refill_cluster = refill_result_tag[5];
  assign pre_refill_entry = refill_result_tag[4:0];

  // Port A writes and refill reads, port B head reads; the write edge never carries a read
  assign a_address = write_enable ? write_address : refill_read_address;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      a_write[m] = write_enable && (write_macro == 1'(m));
      a_enable[m] = a_write[m] || (refill_read_valid && (refill_read_macro == 1'(m)));
      b_enable[m] = head_read_valid && (head_read_macro == 1'(m));
    end
  end

  dfe_sram_2p_256x32 u_d0 (
    .clk          (clk),
    .a_enable     (a_enable[0]),
    .a_write      (a_write[0]),
    .a_address    (a_address),
    .a_write_data (write_data),
    .a_read_data  (a_read_data[0]),
    .b_enable     (b_enable[0]),
    .b_write      (1'b0),
    .b_address    (head_read_address),
    .b_read_data  (b_read_data[0]),
    .test         (test)
  );

  dfe_sram_2p_256x32 u_d1 (
    .clk          (clk),
    .a_enable     (a_enable[1]),
    .a_write      (a_write[1]),
    .a_address    (a_address),
    .a_write_data (write_data),
    .a_read_data  (a_read_data[1]),
    .b_enable     (b_enable[1]),
    .b_write      (1'b0),
    .b_address    (head_read_address),
    .b_read_data  (b_read_data[1]),
    .test         (test)
  );

endmodule
