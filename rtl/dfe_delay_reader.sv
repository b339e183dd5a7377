// Delay-line read pipeline for one port of D0 and D1
// A request names a sample by its distance back from the next sample to come. The sample position
// in the circular line is divided by three to give word and lane, the word is read from D0 (even
// words) or D1 (odd words), and the lane is taken from the registered read data four cycles on.
// A distance beyond the samples accepted since reset returns zero.
module dfe_delay_reader #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 request,
  input  logic [10:0]          request_distance,
  input  logic [TAG_WIDTH-1:0] request_tag,
  input  logic [10:0]          position,
  input  logic [10:0]          filled,
  output logic                 read_valid,
  output logic                 read_macro,
  output logic [7:0]           read_address,
  input  logic [31:0]          even_data,
  input  logic [31:0]          odd_data,
  output logic [31:0]          even_check,
  output logic [31:0]          odd_check,
  output logic                 result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [9:0]           result_sample
);

  localparam logic [10:0] LINE = 11'd1536;

  logic                 locate_valid;
  logic                 locate_zero;
  logic [10:0]          locate_position;
  logic [TAG_WIDTH-1:0] locate_tag;
  logic [10:0]          back_position;
  logic [20:0]          third_product;
  logic [8:0]           word;
  logic [10:0]          word_start;
  logic [10:0]          lane_offset;

  logic [1:0]           read_lane;
  logic                 read_zero;
  logic [TAG_WIDTH-1:0] read_tag;

  logic                 wait_valid;
  logic                 wait_macro;
  logic [1:0]           wait_lane;
  logic                 wait_zero;
  logic [TAG_WIDTH-1:0] wait_tag;

  logic                 capture_valid;
  logic                 capture_macro;
  logic [1:0]           capture_lane;
  logic                 capture_zero;
  logic [TAG_WIDTH-1:0] capture_tag;
  logic [31:0]          even_word;
  logic [31:0]          odd_word;
  logic [31:0]          chosen_word;

  logic                 unused_bits;

  // Position in the circular line
  assign back_position = (position >= request_distance) ? (position - request_distance) : (position + LINE - request_distance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locate_valid <= 1'b0;
    end else begin
      locate_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    locate_position <= back_position;
    locate_zero <= request_distance > filled;
    locate_tag <= request_tag;
  end

  // Word and lane: floor(v * 683 / 2048) equals floor(v / 3) for every v below 1,536
  assign third_product = 21'(locate_position) * 21'd683;
  assign word = third_product[19:11];
  assign word_start = 11'(word) + 11'({word, 1'b0});
  assign lane_offset = locate_position - word_start;
  assign unused_bits = third_product[20] ^ (^third_product[10:0]) ^ (^lane_offset[10:2]) ^ (^chosen_word[31:30]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_macro <= 1'b0;
      read_address <= '0;
    end else begin
      read_valid <= locate_valid;
      read_macro <= word[0];
      read_address <= word[8:1];
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= lane_offset[1:0];
    read_zero <= locate_zero;
    read_tag <= locate_tag;
  end

  // Macro access cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      capture_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      wait_valid <= read_valid;
      capture_valid <= wait_valid;
      result_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_macro <= read_macro;
    wait_lane <= read_lane;
    wait_zero <= read_zero;
    wait_tag <= read_tag;
  end

  // Read data goes straight into registers at the macro pins
  always_ff @(posedge clk) begin
    even_word <= even_data;
    odd_word <= odd_data;
    capture_macro <= wait_macro;
    capture_lane <= wait_lane;
    capture_zero <= wait_zero;
    capture_tag <= wait_tag;
  end

  // Lane select
  assign chosen_word = capture_macro ? odd_word : even_word;
  assign even_check = even_word;
  assign odd_check = odd_word;

  always_ff @(posedge clk) begin
    result_tag <= capture_tag;
    if (capture_zero) begin
      result_sample <= '0;
    end else if (capture_lane == 2'd2) begin
      result_sample <= chosen_word[29:20];
    end else if (capture_lane == 2'd1) begin
      result_sample <= chosen_word[19:10];
    end else begin
      result_sample <= chosen_word[9:0];
    end
  end

endmodule
