// Feedback lane: select, update step, update, filter product, accumulate
module dfe_fb_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic [3:0]         lane_cycle,
  input  logic signed [15:0] coefficient [11],
  input  logic [7:0]         window [13],
  input  logic [4:0]         erase,
  input  logic               adapt,
  input  logic               refill,
  input  logic signed [20:0] multiple [4],
  input  logic               accumulate,
  input  logic               first,
  output logic signed [15:0] selected_coefficient,
  output logic signed [15:0] updated_coefficient,
  output logic signed [22:0] accumulator
);

  logic               tap_exists;
  logic [7:0]         datum;
  logic [7:0]         update_datum;
  logic               erased;
  logic               update_erased;
  logic [1:0]         magnitude;
  logic [1:0]         update_magnitude;

  logic signed [15:0] select_coefficient;
  logic signed [20:0] select_multiple;
  logic               select_negate;
  logic               select_use;
  logic               select_negative;
  logic [1:0]         select_magnitude;

  logic signed [20:0] rounded_step;
  logic [9:0]         unused_rounding;
  logic signed [15:0] step_coefficient;
  logic signed [10:0] step;
  logic               step_use;
  logic               step_negative;
  logic [1:0]         step_magnitude;

  logic signed [16:0] raw_sum;
  logic               update_use;
  logic               update_negative;
  logic [1:0]         update_level;

  logic signed [18:0] shifted_coefficient;
  logic signed [18:0] product_addend;
  logic signed [18:0] product_next;
  logic signed [18:0] product;
  logic               product_use;
  logic               product_negative;

  logic signed [22:0] contribution;
  logic signed [22:0] accumulator_base;

  // Select
  assign tap_exists = 11 * LANE + 32'(lane_cycle) < 64;

  always_comb begin
    selected_coefficient = '0;
    datum = '0;
    update_datum = '0;
    for (int t = 0; t < 11; t++) begin
      if (lane_cycle == 4'(t)) begin
        selected_coefficient = coefficient[t];
        datum = window[t];
        update_datum = window[t + 2];
      end
    end
  end

  assign erased = datum[4:0] <= erase;
  assign update_erased = update_datum[4:0] <= erase;
  assign magnitude = datum[7] ? datum[6:5] : ~datum[6:5];
  assign update_magnitude = update_datum[7] ? update_datum[6:5] : ~update_datum[6:5];

  always_ff @(posedge clk) begin
    select_coefficient <= selected_coefficient;
    if (adapt && tap_exists && !update_erased) begin
      select_multiple <= multiple[update_magnitude];
      select_negate <= ~update_datum[7];
    end else begin
      select_multiple <= '0;
      select_negate <= 1'b0;
    end
    select_use <= tap_exists && !erased && !refill;
    select_negative <= ~datum[7];
    select_magnitude <= magnitude;
  end

  // Update step, (v + 512) >>> 10 with -v taken as ~v + 1
  assign rounded_step = (select_negate ? ~select_multiple : select_multiple) + (select_negate ? 21'sd513 : 21'sd512);
  assign unused_rounding = rounded_step[9:0];

  always_ff @(posedge clk) begin
    step <= rounded_step[20:10];
    step_coefficient <= select_coefficient;
    step_use <= select_use;
    step_negative <= select_negative;
    step_magnitude <= select_magnitude;
  end

  // Update with saturation
  assign raw_sum = 17'(step_coefficient) + 17'(step);

  always_ff @(posedge clk) begin
    if (raw_sum[16] != raw_sum[15]) begin
      updated_coefficient <= raw_sum[16] ? -16'sd32768 : 16'sd32767;
    end else begin
      updated_coefficient <= raw_sum[15:0];
    end
    update_use <= step_use;
    update_negative <= step_negative;
    update_level <= step_magnitude;
  end

  // Filter product by level magnitude 1, 3, 5 or 7
  always_comb begin
    shifted_coefficient = 19'(updated_coefficient) <<< update_level;
    if (update_level == 2'd0) begin
      product_addend = '0;
    end else begin
      product_addend = 19'(updated_coefficient);
    end
    if (update_level == 2'd3) begin
      product_next = shifted_coefficient - product_addend;
    end else begin
      product_next = shifted_coefficient + product_addend;
    end
  end

  always_ff @(posedge clk) begin
    product <= product_next;
    product_use <= update_use;
    product_negative <= update_negative;
  end

  // Accumulate
  assign contribution = product_use ? 23'(product) : 23'sd0;
  assign accumulator_base = first ? 23'sd0 : accumulator;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      if (product_use && product_negative) begin
        accumulator <= accumulator_base - contribution;
      end else begin
        accumulator <= accumulator_base + contribution;
      end
    end
  end

endmodule
