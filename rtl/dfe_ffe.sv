// Forward filter: cursor cluster and two pre-echo clusters on ten multiply lanes
// The error of each live symbol lands in the pending register of its parity, and the shift edge of
// symbol n moves the one holding e(n-2) into the working register. The clusters adapt and filter in
// their lanes, and the lane sums are added into the partial sum 18 cycles after acceptance. A
// readback takes a coefficient from the select stage of the lane that serves it.
module dfe_ffe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0]         control,
  input  logic               shift,
  input  logic               lane_on,
  input  logic               lane_live,
  input  logic [3:0]         lane_cycle,
  input  logic [9:0]         cursor_head,
  input  logic [9:0]         pre_head [2],
  input  logic               pre_refill_valid,
  input  logic               pre_refill_cluster,
  input  logic [4:0]         pre_refill_entry,
  input  logic [9:0]         pre_refill_data,
  input  logic [4:0]         move_target,
  input  logic               move_commit,
  input  logic               error_valid,
  input  logic               error_parity,
  input  logic signed [17:0] mu_ff_error,
  input  logic               readback_request,
  input  logic [4:0]         readback_target,
  input  logic [5:0]         readback_tap,
  output logic               readback_valid,
  output logic [15:0]        readback_data,
  output logic signed [35:0] psum
);

  localparam logic [4:0] PRE_TARGET = 5'd16;
  localparam logic [4:0] CURSOR_TARGET = 5'd18;

  logic signed [17:0] pending_error [2];
  logic signed [17:0] working_error;
  logic signed [17:0] lane_error;
  logic               symbol_parity;
  logic               adapt;

  logic               pre_clear [2];
  logic               pre_refill_write [2];

  logic signed [15:0] cursor_selected [6];
  logic signed [29:0] cursor_accumulator [6];
  logic               cursor_done;
  logic signed [15:0] pre_selected [2][2];
  logic signed [29:0] pre_accumulator [2][2];
  logic               pre_done [2];
  logic signed [35:0] lane_total;

  logic [2:0]         readback_lane;
  logic [3:0]         readback_cycle;
  logic               readback_target_forward;
  logic               readback_hit;
  logic               readback_capture;
  logic signed [15:0] readback_value;

  logic               unused_inputs;

  assign unused_inputs = (^control[2:1]) ^ pre_done[0] ^ pre_done[1];

  // Pending and working errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_error[0] <= '0;
      pending_error[1] <= '0;
      working_error <= '0;
      symbol_parity <= 1'b0;
      adapt <= 1'b0;
    end else begin
      if (error_valid) begin
        pending_error[error_parity] <= mu_ff_error;
      end
      if (shift) begin
        working_error <= pending_error[symbol_parity];
        symbol_parity <= ~symbol_parity;
        adapt <= control[0];
      end
    end
  end

  // The last lane cycle of the previous symbol can fall on the shift edge, so the multipliers
  // take the working error one cycle late, as it was in the lane cycle that selected their data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_error <= '0;
    end else begin
      lane_error <= working_error;
    end
  end

  // Clusters
  dfe_ffe_cluster #(
    .TAPS        (64),
    .LANES       (6),
    .UNITY_TAP   (16),
    .UNITY_VALUE (16'sd16384)
  ) u_cursor (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .shift                (shift),
    .head                 (cursor_head),
    .clear                (1'b0),
    .refill_write         (1'b0),
    .refill_entry         (5'd0),
    .refill_data          (10'd0),
    .lane_on              (lane_on),
    .lane_live            (lane_live),
    .lane_cycle           (lane_cycle),
    .adapt                (adapt),
    .error                (lane_error),
    .selected_coefficient (cursor_selected),
    .accumulator          (cursor_accumulator),
    .accumulator_done     (cursor_done)
  );

  for (genvar p = 0; p < 2; p++) begin : g_pre
    assign pre_clear[p] = move_commit & (move_target == PRE_TARGET + 5'(p));
    assign pre_refill_write[p] = pre_refill_valid & (pre_refill_cluster == 1'(p));

    dfe_ffe_cluster #(
      .TAPS        (16),
      .LANES       (2),
      .UNITY_TAP   (0),
      .UNITY_VALUE (16'sd0)
    ) u_pre (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .shift                (shift),
      .head                 (pre_head[p]),
      .clear                (pre_clear[p]),
      .refill_write         (pre_refill_write[p]),
      .refill_entry         (pre_refill_entry),
      .refill_data          (pre_refill_data),
      .lane_on              (lane_on),
      .lane_live            (lane_live),
      .lane_cycle           (lane_cycle),
      .adapt                (adapt),
      .error                (lane_error),
      .selected_coefficient (pre_selected[p]),
      .accumulator          (pre_accumulator[p]),
      .accumulator_done     (pre_done[p])
    );
  end

  // Partial sum
  always_comb begin
    lane_total = '0;
    for (int j = 0; j < 6; j++) begin
      lane_total = lane_total + 36'(cursor_accumulator[j]);
    end
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 2; j++) begin
        lane_total = lane_total + 36'(pre_accumulator[p][j]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum <= '0;
    end else if (cursor_done) begin
      psum <= lane_total;
    end
  end

  // Readback: the lane of tap 11j+t holds it in its select stage one cycle after lane cycle t
  always_comb begin
    readback_lane = 3'd0;
    for (int j = 1; j < 6; j++) begin
      if (readback_tap >= 6'(11 * j)) begin
        readback_lane = 3'(j);
      end
    end
  end

  assign readback_cycle = 4'(readback_tap - 6'(11 * readback_lane));
  assign readback_target_forward = (readback_target >= PRE_TARGET) && (readback_target <= CURSOR_TARGET);
  assign readback_hit = readback_request & readback_target_forward & lane_on & (lane_cycle == readback_cycle);

  always_comb begin
    readback_value = '0;
    if (readback_target == CURSOR_TARGET) begin
      for (int j = 0; j < 6; j++) begin
        if (readback_lane == 3'(j)) begin
          readback_value = cursor_selected[j];
        end
      end
    end else if (readback_lane < 3'd2) begin
      readback_value = pre_selected[readback_target[0]][readback_lane[0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_capture <= 1'b0;
      readback_valid <= 1'b0;
      readback_data <= '0;
    end else begin
      readback_capture <= readback_hit;
      readback_valid <= readback_capture & readback_request;
      readback_data <= (readback_capture & readback_request) ? readback_value : 16'd0;
    end
  end

endmodule
