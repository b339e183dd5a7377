// Pool of feedback clusters and their coefficient readback
module dfe_feedback #(
  parameter int CLUSTERS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0]         control,
  input  logic [4:0]         erase,
  input  logic               shift,
  input  logic               lane_on,
  input  logic               lane_live,
  input  logic [3:0]         lane_cycle,
  input  logic [7:0]         fb_head [CLUSTERS],
  input  logic               fb_refill_valid,
  input  logic [3:0]         fb_refill_cluster,
  input  logic [6:0]         fb_refill_entry,
  input  logic [15:0]        fb_refill_data,
  input  logic [4:0]         move_target,
  input  logic               move_commit,
  input  logic               error_valid,
  input  logic               error_parity,
  input  logic signed [20:0] mu_fb_error [4],
  input  logic               readback_request,
  input  logic [4:0]         readback_target,
  input  logic [5:0]         readback_tap,
  output logic               readback_valid,
  output logic [15:0]        readback_data,
  output logic signed [35:0] psum [CLUSTERS]
);

  logic [3:0]         readback_cycle;
  logic [2:0]         readback_lane;
  logic               readback_hit;
  logic               readback_done;
  logic signed [15:0] readback_coefficient [CLUSTERS];
  logic signed [15:0] readback_selected;
  logic [1:0]         unused_control;

  assign unused_control = {control[2], control[0]};

  for (genvar f = 0; f < CLUSTERS; f++) begin : g_cluster
    dfe_fb_cluster #(
      .INDEX (f)
    ) u_cluster (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .adapt_enable         (control[1]),
      .erase                (erase),
      .shift                (shift),
      .lane_on              (lane_on),
      .lane_live            (lane_live),
      .lane_cycle           (lane_cycle),
      .head                 (fb_head[f]),
      .refill_valid         (fb_refill_valid),
      .refill_cluster       (fb_refill_cluster),
      .refill_entry         (fb_refill_entry),
      .refill_data          (fb_refill_data),
      .move_target          (move_target),
      .move_commit          (move_commit),
      .error_valid          (error_valid),
      .error_parity         (error_parity),
      .mu_fb_error          (mu_fb_error),
      .readback_target      (readback_target),
      .readback_lane        (readback_lane),
      .readback_coefficient (readback_coefficient[f]),
      .psum                 (psum[f])
    );
  end

  // Readback; targets from CLUSTERS to 15 read zero
  assign readback_cycle = 4'(readback_tap % 6'd11);
  assign readback_lane = 3'(readback_tap / 6'd11);
  assign readback_hit = readback_request && !readback_done && readback_target < 5'd16 && lane_on && lane_cycle == readback_cycle;

  always_comb begin
    readback_selected = '0;
    for (int f = 0; f < CLUSTERS; f++) begin
      readback_selected = readback_selected | readback_coefficient[f];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
      readback_data <= '0;
      readback_done <= 1'b0;
    end else begin
      readback_valid <= readback_hit;
      if (readback_hit) begin
        readback_data <= readback_selected;
      end else begin
        readback_data <= '0;
      end
      if (!readback_request) begin
        readback_done <= 1'b0;
      end else if (readback_hit) begin
        readback_done <= 1'b1;
      end
    end
  end

endmodule
