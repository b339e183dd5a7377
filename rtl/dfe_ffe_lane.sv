// Forward filter lane: select, update product, update, filter product, accumulate
module dfe_ffe_lane (
  input  logic               clk,
  input  logic signed [15:0] coefficient,
  input  logic signed [9:0]  data,
  input  logic signed [9:0]  update_data,
  input  logic signed [17:0] error,
  input  logic               update_enable,
  input  logic               add_enable,
  input  logic               first,
  output logic signed [15:0] selected_coefficient,
  output logic signed [15:0] updated_coefficient,
  output logic signed [29:0] accumulator
);

  logic signed [9:0]  selected_data;
  logic signed [9:0]  selected_update_data;
  logic signed [27:0] update_product;
  logic signed [15:0] product_coefficient;
  logic signed [9:0]  product_data;
  logic signed [27:0] rounded_product;
  logic signed [13:0] step_size;
  logic signed [16:0] raw_sum;
  logic signed [15:0] saturated_sum;
  logic signed [9:0]  updated_data;
  logic signed [25:0] filter_product;
  logic [13:0]        unused_rounding;

  // Select
  always_ff @(posedge clk) begin
    selected_coefficient <= coefficient;
    selected_data <= data;
    selected_update_data <= update_data;
  end

  // Update product
  always_ff @(posedge clk) begin
    update_product <= error * selected_update_data;
    product_coefficient <= selected_coefficient;
    product_data <= selected_data;
  end

  // Update
  assign rounded_product = update_product + 28'sd8192;
  assign step_size = rounded_product[27:14];
  assign unused_rounding = rounded_product[13:0];
  assign raw_sum = 17'(product_coefficient) + 17'(step_size);

  always_comb begin
    if (raw_sum[16] != raw_sum[15]) begin
      saturated_sum = raw_sum[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      saturated_sum = raw_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    updated_coefficient <= update_enable ? saturated_sum : product_coefficient;
    updated_data <= product_data;
  end

  // Filter product
  always_ff @(posedge clk) begin
    filter_product <= add_enable ? updated_coefficient * updated_data : 26'sd0;
  end

  // Accumulate
  always_ff @(posedge clk) begin
    accumulator <= first ? 30'(filter_product) : accumulator + 30'(filter_product);
  end

endmodule
