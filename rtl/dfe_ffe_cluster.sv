// Forward filter cluster: window, coefficient banks and lanes
// The window shifts in its head at every shift edge. In lane cycle t, lane j selects tap 11j+t with
// its window data w(i) and w(i+2), updates the coefficient with the delayed error, writes it back
// into bank t and accumulates its product with the data. Bank t and the window sit behind their own
// clock gates. A move clears the coefficients and the window, and the cluster then neither adds nor
// adapts for three symbols while the delay line refills the window.
module dfe_ffe_cluster #(
  parameter int                 TAPS = 64,
  parameter int                 LANES = 6,
  parameter int                 UNITY_TAP = 0,
  parameter logic signed [15:0] UNITY_VALUE = 16'sd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               shift,
  input  logic [9:0]         head,
  input  logic               clear,
  input  logic               refill_write,
  input  logic [4:0]         refill_entry,
  input  logic [9:0]         refill_data,
  input  logic               lane_on,
  input  logic               lane_live,
  input  logic [3:0]         lane_cycle,
  input  logic               adapt,
  input  logic signed [17:0] error,
  output logic signed [15:0] selected_coefficient [LANES],
  output logic signed [29:0] accumulator [LANES],
  output logic               accumulator_done
);

  localparam int SLOTS = 11 * LANES;
  localparam int ENTRIES = TAPS + 2;

  logic signed [15:0] coefficient [SLOTS];
  logic signed [9:0]  window [ENTRIES];
  logic signed [9:0]  window_padded [SLOTS + 2];
  logic signed [9:0]  window_next [ENTRIES];
  logic               window_clock;
  logic               window_enable;
  logic               bank_clock [11];
  logic               bank_enable [11];

  logic [1:0]         refill_remaining;
  logic               filtering;

  logic signed [15:0] lane_coefficient [LANES];
  logic signed [9:0]  lane_data [LANES];
  logic signed [9:0]  lane_update_data [LANES];
  logic signed [15:0] updated_coefficient [LANES];

  logic               select_update;
  logic               select_keep;
  logic               product_keep;
  logic               select_add;
  logic               select_first;
  logic               select_last;
  logic               product_update;
  logic               product_add;
  logic               product_first;
  logic               product_last;
  logic               update_write;
  logic [3:0]         select_cycle;
  logic [3:0]         product_cycle;
  logic [3:0]         update_cycle;
  logic               update_add;
  logic               update_first;
  logic               update_last;
  logic               filter_first;
  logic               filter_last;

  // Refill count: symbols n_c to n_c+2 after a move
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_remaining <= '0;
    end else if (shift) begin
      if (clear) begin
        refill_remaining <= 2'd3;
      end else if (refill_remaining != 2'd0) begin
        refill_remaining <= refill_remaining - 2'd1;
      end
    end
  end

  assign filtering = refill_remaining == 2'd0;

  // The gates stay open during reset, so that the gated flops also clear in a simulator that sees
  // no reset edge at time zero
  assign window_enable = shift | refill_write | ~rst_n;

  dfe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  // Window
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (shift) begin
        if (i == 0) begin
          window_next[i] = head;
        end else if (clear) begin
          window_next[i] = '0;
        end else begin
          window_next[i] = window[i-1];
        end
      end else if (refill_write && (refill_entry == 5'(i))) begin
        window_next[i] = refill_data;
      end else begin
        window_next[i] = window[i];
      end
    end
  end

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        window[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        window[i] <= window_next[i];
      end
    end
  end

  // Entries past the window read zero
  for (genvar i = 0; i < SLOTS + 2; i++) begin : g_window_pad
    if (i < ENTRIES) begin : g_entry
      assign window_padded[i] = window[i];
    end else begin : g_empty
      assign window_padded[i] = '0;
    end
  end

  // Coefficient banks, one per lane cycle
  for (genvar t = 0; t < 11; t++) begin : g_bank
    assign bank_enable[t] = clear | (update_write & (update_cycle == 4'(t))) | ~rst_n;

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
            stored <= (11 * j + t == UNITY_TAP) ? UNITY_VALUE : 16'sd0;
          end else begin
            stored <= clear ? 16'sd0 : updated_coefficient[j];
          end
        end

        assign coefficient[11*j+t] = stored;
      end else begin : g_empty
        assign coefficient[11*j+t] = '0;
      end
    end
  end

  // Tap select
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_coefficient[j] = '0;
      lane_data[j] = '0;
      lane_update_data[j] = '0;
      for (int t = 0; t < 11; t++) begin
        if (lane_cycle == 4'(t)) begin
          lane_coefficient[j] = coefficient[11*j+t];
          lane_data[j] = window_padded[11*j+t];
          lane_update_data[j] = window_padded[11*j+t+2];
        end
      end
    end
  end

  // Lane control pipeline. A move cancels the write-backs still in flight, so that the last taps of
  // the symbol before it cannot land after the clear; that symbol still filters with its updates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_update <= 1'b0;
      select_keep <= 1'b0;
      product_keep <= 1'b0;
      select_add <= 1'b0;
      select_first <= 1'b0;
      select_last <= 1'b0;
      select_cycle <= '0;
      product_update <= 1'b0;
      product_add <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_cycle <= '0;
      update_write <= 1'b0;
      update_add <= 1'b0;
      update_first <= 1'b0;
      update_last <= 1'b0;
      update_cycle <= '0;
      filter_first <= 1'b0;
      filter_last <= 1'b0;
      accumulator_done <= 1'b0;
    end else begin
      select_update <= lane_on & lane_live & adapt & filtering;
      select_keep <= ~clear;
      select_add <= filtering;
      select_first <= lane_on & (lane_cycle == 4'd0);
      select_last <= lane_on & (lane_cycle == 4'd10);
      select_cycle <= lane_cycle;
      product_update <= select_update;
      product_keep <= select_keep & ~clear;
      product_add <= select_add;
      product_first <= select_first;
      product_last <= select_last;
      product_cycle <= select_cycle;
      update_write <= product_update & product_keep & ~clear;
      update_add <= product_add;
      update_first <= product_first;
      update_last <= product_last;
      update_cycle <= product_cycle;
      filter_first <= update_first;
      filter_last <= update_last;
      accumulator_done <= filter_last;
    end
  end

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    dfe_ffe_lane u_lane (
      .clk                  (clk),
      .coefficient          (lane_coefficient[j]),
      .data                 (lane_data[j]),
      .update_data          (lane_update_data[j]),
      .error                (error),
      .update_enable        (product_update),
      .add_enable           (update_add),
      .first                (filter_first),
      .selected_coefficient (selected_coefficient[j]),
      .updated_coefficient  (updated_coefficient[j]),
      .accumulator          (accumulator[j])
    );
  end

endmodule
