// Feedback cluster of 64 taps with its decision window and six lanes.
// The window shifts in its head once a symbol and is written word by word
// during a refill. In lane cycle t lane j updates and filters tap 11 j + t,
// and the updated coefficient returns to bank t three cycles later. A move
// clears the coefficients at the shift edge and holds the cluster out of
// the sum and the update for three symbols.
module dfe_fb_cluster #(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               adapt_enable,
  input  logic [4:0]         erase,
  input  logic               shift,
  input  logic               lane_on,
  input  logic               lane_live,
  input  logic [3:0]         lane_cycle,
  input  logic [7:0]         head,
  input  logic               refill_valid,
  input  logic [3:0]         refill_cluster,
  input  logic [6:0]         refill_entry,
  input  logic [15:0]        refill_data,
  input  logic [4:0]         move_target,
  input  logic               move_commit,
  input  logic               error_valid,
  input  logic               error_parity,
  input  logic signed [20:0] mu_fb_error [4],
  input  logic [4:0]         readback_target,
  input  logic [2:0]         readback_lane,
  output logic signed [15:0] readback_coefficient,
  output logic signed [35:0] psum
);

  localparam int TAPS = 64;
  localparam int ENTRIES = 66;
  localparam int LANES = 6;
  localparam int BANKS = 11;

  logic               commit;
  logic               clear;
  logic [1:0]         refill_count;
  logic               refill;
  logic               refill_end;
  logic               refill_write;
  logic               window_enable;
  logic               window_clock;
  logic [7:0]         window [ENTRIES];
  logic [7:0]         window_next [ENTRIES];

  logic               shift_parity;
  logic signed [20:0] pending [2][4];
  logic signed [20:0] working [4];
  logic [4:0]         symbol_erase;
  logic               symbol_adapt;

  logic               bank_enable [BANKS];
  logic               bank_clock [BANKS];
  logic signed [15:0] lane_coefficient [LANES][BANKS];
  logic [7:0]         lane_window [LANES][13];
  logic signed [15:0] selected_coefficient [LANES];
  logic signed [15:0] updated_coefficient [LANES];
  logic signed [22:0] accumulator [LANES];

  logic               lane_adapt;
  logic               select_valid;
  logic               select_first;
  logic               select_last;
  logic               select_adapt;
  logic [3:0]         select_tap;
  logic               step_valid;
  logic               step_first;
  logic               step_last;
  logic               step_adapt;
  logic [3:0]         step_tap;
  logic               update_valid;
  logic               update_first;
  logic               update_last;
  logic               update_adapt;
  logic [3:0]         update_tap;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               sum_last;
  logic signed [25:0] cluster_sum;

  // Move and refill state
  assign commit = move_commit && move_target == 5'(INDEX);
  assign clear = shift && commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_count <= '0;
    end else if (clear) begin
      refill_count <= 2'd3;
    end else if (shift && refill) begin
      refill_count <= refill_count - 2'd1;
    end
  end

  assign refill = refill_count != 2'd0;
  assign refill_end = shift && refill_count == 2'd1;

  // Window
  assign refill_write = refill_valid && refill_cluster == 4'(INDEX);
  assign window_enable = shift || refill_write;

  dfe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  // A refill word is placed relative to the window after this edge, so it
  // takes priority over the shift. Entries 64 and 65 leave a refill empty.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!shift) begin
        window_next[i] = window[i];
      end else if (i == 0) begin
        window_next[i] = head;
      end else if (i >= TAPS && refill_end) begin
        window_next[i] = '0;
      end else begin
        window_next[i] = window[i - 1];
      end
      if (refill_write && i < TAPS) begin
        if (refill_entry == 7'(i)) begin
          window_next[i] = refill_data[7:0];
        end
        if (refill_entry == 7'(i + 1)) begin
          window_next[i] = refill_data[15:8];
        end
      end
    end
  end

  always_ff @(posedge window_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      window[i] <= window_next[i];
    end
  end

  // Error registers and settings of the symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_parity <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        pending[0][k] <= '0;
        pending[1][k] <= '0;
        working[k] <= '0;
      end
      symbol_erase <= '0;
      symbol_adapt <= 1'b0;
    end else begin
      if (error_valid) begin
        pending[error_parity] <= mu_fb_error;
      end
      if (shift) begin
        shift_parity <= ~shift_parity;
        working <= pending[shift_parity];
        symbol_erase <= erase;
        symbol_adapt <= adapt_enable;
      end
    end
  end

  // Lane control pipeline
  assign lane_adapt = lane_live && symbol_adapt && !refill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      step_valid <= 1'b0;
      update_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      select_valid <= lane_on && lane_live;
      step_valid <= select_valid;
      update_valid <= step_valid;
      product_valid <= update_valid;
      sum_last <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= lane_cycle == 4'd0;
    select_last <= lane_cycle == 4'd10;
    select_adapt <= lane_adapt;
    select_tap <= lane_cycle;
    step_first <= select_first;
    step_last <= select_last;
    step_adapt <= select_adapt;
    step_tap <= select_tap;
    update_first <= step_first;
    update_last <= step_last;
    update_adapt <= step_adapt;
    update_tap <= step_tap;
    product_first <= update_first;
    product_last <= update_last;
  end

  // Lanes
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < 13; k++) begin
        if (11 * j + k < ENTRIES) begin
          lane_window[j][k] = window[11 * j + k];
        end else begin
          lane_window[j][k] = '0;
        end
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    dfe_fb_lane #(
      .LANE (j)
    ) u_lane (
      .clk                  (clk),
      .lane_cycle           (lane_cycle),
      .coefficient          (lane_coefficient[j]),
      .window               (lane_window[j]),
      .erase                (symbol_erase),
      .adapt                (lane_adapt),
      .refill               (refill),
      .multiple             (working),
      .accumulate           (product_valid),
      .first                (product_first),
      .selected_coefficient (selected_coefficient[j]),
      .updated_coefficient  (updated_coefficient[j]),
      .accumulator          (accumulator[j])
    );
  end

  // Coefficient banks; a write still in flight when a move clears the
  // cluster is dropped, since refill is already set at that point. The gates
  // stay open during reset, so that the banks clear even when the reset has
  // no falling edge, as in a simulator that starts it low.
  for (genvar t = 0; t < BANKS; t++) begin : g_bank
    assign bank_enable[t] = clear || (update_valid && update_adapt && !refill && update_tap == 4'(t)) || !rst_n;

    dfe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[t]),
      .test_enable (scan_en),
      .gated_clk   (bank_clock[t])
    );

    for (genvar j = 0; j < LANES; j++) begin : g_tap
      if (11 * j + t < TAPS) begin : g_stored
        logic signed [15:0] stored;

        always_ff @(posedge bank_clock[t] or negedge rst_n) begin
          if (!rst_n) begin
            stored <= '0;
          end else if (clear) begin
            stored <= '0;
          end else begin
            stored <= updated_coefficient[j];
          end
        end

        assign lane_coefficient[j][t] = stored;
      end else begin : g_absent
        assign lane_coefficient[j][t] = '0;
      end
    end
  end

  // Readback
  always_comb begin
    readback_coefficient = '0;
    for (int j = 0; j < LANES; j++) begin
      if (readback_target == 5'(INDEX) && readback_lane == 3'(j)) begin
        readback_coefficient = selected_coefficient[j];
      end
    end
  end

  // Partial sum
  always_comb begin
    cluster_sum = '0;
    for (int j = 0; j < LANES; j++) begin
      cluster_sum = cluster_sum + 26'(accumulator[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_last) begin
      psum <= 36'(cluster_sum) <<< 5;
    end
  end

endmodule
