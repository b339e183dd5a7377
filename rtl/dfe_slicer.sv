// Sum, slicer, output register and error broadcast
module dfe_slicer #(
  parameter int CLUSTERS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         mu_ff,
  input  logic [7:0]         mu_fb,
  input  logic               psum_strobe,
  input  logic [1:0]         psum_flags,
  input  logic signed [35:0] ffe_psum,
  input  logic signed [35:0] fb_psum [CLUSTERS],
  output logic               m_axis_tvalid,
  output logic [15:0]        m_axis_tdata,
  output logic [1:0]         m_axis_tuser,
  output logic               decision_valid,
  output logic [7:0]         decision,
  output logic               error_valid,
  output logic               error_parity,
  output logic signed [17:0] mu_ff_error,
  output logic signed [20:0] mu_fb_error [4]
);

  logic               sum_valid;
  logic [1:0]         sum_flags;
  logic signed [35:0] total;
  logic signed [35:0] total_next;

  logic signed [36:0] rounded;
  logic signed [22:0] scaled;
  logic signed [9:0]  soft_symbol_next;
  logic signed [3:0]  coarse;
  logic [2:0]         level_next;
  logic [5:0]         fraction;
  logic [5:0]         distance;
  logic [9:0]         outer_distance;
  logic [4:0]         reliability_next;
  logic signed [9:0]  error_next;
  logic [13:0]        unused_rounding;

  logic               slice_valid;
  logic [1:0]         slice_flags;
  logic signed [9:0]  soft_symbol;
  logic [2:0]         level;
  logic [4:0]         reliability;
  logic signed [9:0]  error;

  logic               product_valid;
  logic signed [17:0] mu_ff_product;
  logic signed [17:0] mu_fb_product;
  logic               parity;
  logic signed [8:0]  mu_ff_signed;
  logic signed [8:0]  mu_fb_signed;

  // Sum of partial sums
  always_comb begin
    total_next = ffe_psum;
    for (int f = 0; f < CLUSTERS; f++) begin
      total_next = total_next + fb_psum[f];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= psum_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (psum_strobe) begin
      total <= total_next;
      sum_flags <= psum_flags;
    end
  end

  // Soft symbol
  assign rounded = 37'(total) + 37'sd8192;
  assign scaled = rounded[36:14];
  assign unused_rounding = rounded[13:0];

  always_comb begin
    if (scaled > 23'sd511) begin
      soft_symbol_next = 10'sd511;
    end else if (scaled < -23'sd512) begin
      soft_symbol_next = -10'sd512;
    end else begin
      soft_symbol_next = scaled[9:0];
    end
  end

  // Slice
  assign coarse = soft_symbol_next[9:6];

  always_comb begin
    if (coarse < -4'sd4) begin
      level_next = 3'd0;
    end else if (coarse > 4'sd3) begin
      level_next = 3'd7;
    end else begin
      level_next = 3'(coarse + 4'sd4);
    end
  end

  // Reliability
  assign fraction = soft_symbol_next[5:0];
  assign distance = fraction[5] ? 6'd0 - fraction : fraction;

  always_comb begin
    if (soft_symbol_next >= 10'sd192) begin
      outer_distance = 10'(soft_symbol_next - 10'sd192);
    end else if (soft_symbol_next < -10'sd192) begin
      outer_distance = 10'(-10'sd192 - soft_symbol_next);
    end else begin
      outer_distance = 10'(distance);
    end
    if (outer_distance > 10'd31) begin
      reliability_next = 5'd31;
    end else begin
      reliability_next = outer_distance[4:0];
    end
  end

  // Error against the decided level, 32 L = 64 q - 224
  assign error_next = 10'(11'({level_next, 6'd0}) - 11'sd224 - 11'(soft_symbol_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      slice_flags <= sum_flags;
      soft_symbol <= soft_symbol_next;
      level <= level_next;
      reliability <= reliability_next;
      error <= error_next;
    end
  end

  // Output register and decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= '0;
      decision_valid <= 1'b0;
      decision <= '0;
      product_valid <= 1'b0;
    end else begin
      m_axis_tvalid <= slice_valid;
      decision_valid <= slice_valid;
      product_valid <= slice_valid;
      if (slice_valid) begin
        m_axis_tdata <= {reliability[4:2], level, soft_symbol};
        m_axis_tuser <= slice_flags;
        decision <= {level, reliability};
      end
    end
  end

  // Step size products
  assign mu_ff_signed = {1'b0, mu_ff};
  assign mu_fb_signed = {1'b0, mu_fb};

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      mu_ff_product <= mu_ff_signed * error;
      mu_fb_product <= mu_fb_signed * error;
    end
  end

  // Error broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_parity <= 1'b0;
      parity <= 1'b0;
    end else begin
      error_valid <= product_valid;
      if (product_valid) begin
        error_parity <= parity;
        parity <= ~parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      mu_ff_error <= mu_ff_product;
      mu_fb_error[0] <= 21'(mu_fb_product);
      mu_fb_error[1] <= 21'(mu_fb_product) + (21'(mu_fb_product) <<< 1);
      mu_fb_error[2] <= 21'(mu_fb_product) + (21'(mu_fb_product) <<< 2);
      mu_fb_error[3] <= (21'(mu_fb_product) <<< 3) - 21'(mu_fb_product);
    end
  end

endmodule
