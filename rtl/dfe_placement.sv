// Cluster placement
// Holds the live offsets and one pending move request per cluster. Once the estimate
// is ready it scans E0 and E1 one lag a cycle for the strongest uncovered lag and the
// strength of every cluster, then picks the automatic move. The move for a field is
// fixed at sample k_c - 1 (announce) and committed at sample k_c = k_f + 16384.
module dfe_placement #(
  parameter int CLUSTERS = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [2:0]         control,
  input  logic [11:0]        move_min,

  input  logic               accept,
  input  logic [1:0]         sample_flags,

  input  logic               estimate_busy,
  input  logic               estimate_ready,
  output logic               placement_read,
  output logic [9:0]         placement_address,
  input  logic [59:0]        placement_data,
  output logic               restart_capture,

  input  logic               request_valid,
  input  logic [4:0]         request_target,
  input  logic signed [12:0] request_offset,
  input  logic               request_clamped,
  output logic [17:0]        pending_mask,

  output logic signed [12:0] fb_offset [CLUSTERS],
  output logic signed [12:0] pre_offset [2],

  // Announce: high from cycle A+1 of sample k_c-1 through the commit cycle
  output logic               move_announce,
  output logic [4:0]         move_target,
  output logic signed [12:0] move_offset,
  output logic               move_commit,

  output logic               move_event,
  output logic [4:0]         last_move_target
);

  localparam int TARGETS = 18;
  localparam int COMMIT_DISTANCE = 16384;
  localparam int WORDS = 1024;
  localparam int FIRST_LAG = -1024;
  localparam int LAST_LAG = 4095;

  logic [3:0] inputs_unused;

  assign inputs_unused = {control[1:0], sample_flags[0], request_clamped};

  // Commit point
  logic        flag_seen;
  logic        busy_delayed;
  logic        counting;
  logic [13:0] commit_count;
  logic        sync_taken;
  logic        announce_point;
  logic        commit_point;

  assign sync_taken = flag_seen & estimate_busy & ~busy_delayed;
  assign announce_point = accept & counting & (commit_count == 14'(COMMIT_DISTANCE - 2));
  assign commit_point = accept & counting & (commit_count == 14'(COMMIT_DISTANCE - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_seen <= 1'b0;
      busy_delayed <= 1'b0;
      counting <= 1'b0;
      commit_count <= '0;
    end else begin
      flag_seen <= accept & sample_flags[1];
      busy_delayed <= estimate_busy;
      if (sync_taken) begin
        counting <= 1'b1;
        commit_count <= '0;
      end else if (commit_point) begin
        counting <= 1'b0;
      end else if (accept & counting) begin
        commit_count <= commit_count + 14'd1;
      end
    end
  end

  // Estimate scan
  logic        scan_started;
  logic        scan_reading;
  logic [9:0]  scan_word;
  logic [2:0]  scan_phase;
  logic [1:0]  read_pipe;
  logic [11:0] scan_buffer [5];
  logic [2:0]  scan_buffer_count;
  logic signed [12:0] scan_lag;

  assign placement_read = scan_reading & (scan_phase == 3'd0);
  assign placement_address = scan_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_started <= 1'b0;
      scan_reading <= 1'b0;
      scan_word <= '0;
      scan_phase <= '0;
      read_pipe <= '0;
      scan_buffer_count <= '0;
      scan_lag <= 13'(FIRST_LAG);
    end else if (!estimate_ready) begin
      scan_started <= 1'b0;
      scan_reading <= 1'b0;
      read_pipe <= '0;
      scan_buffer_count <= '0;
    end else begin
      if (!scan_started) begin
        scan_started <= 1'b1;
        scan_reading <= 1'b1;
        scan_word <= '0;
        scan_phase <= '0;
        scan_lag <= 13'(FIRST_LAG);
      end else if (scan_reading) begin
        if (scan_phase == 3'd4) begin
          scan_phase <= '0;
        end else begin
          scan_phase <= scan_phase + 3'd1;
        end
        if (scan_phase == 3'd0) begin
          scan_word <= scan_word + 10'd1;
          if (scan_word == 10'(WORDS - 1)) begin
            scan_reading <= 1'b0;
          end
        end
      end

      read_pipe <= {read_pipe[0], placement_read};
      if (read_pipe[1]) begin
        scan_buffer_count <= 3'd5;
      end else if (scan_buffer_count != 3'd0) begin
        scan_buffer_count <= scan_buffer_count - 3'd1;
      end
      if (scan_buffer_count != 3'd0) begin
        scan_lag <= scan_lag + 13'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe[1]) begin
      for (int slot = 0; slot < 5; slot++) begin
        scan_buffer[slot] <= placement_data[12*slot +: 12];
      end
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        scan_buffer[slot] <= scan_buffer[slot + 1];
      end
    end
  end

  // Window membership
  logic               member_valid;
  logic signed [12:0] member_lag;
  logic [11:0]        member_magnitude;
  logic [CLUSTERS-1:0] member_feedback;
  logic [1:0]         member_pre;
  logic               member_cursor;
  logic signed [13:0] feedback_distance [CLUSTERS];
  logic signed [13:0] pre_distance [2];

  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      feedback_distance[cluster] = 14'(scan_lag) - 14'(fb_offset[cluster]);
    end
    for (int cluster = 0; cluster < 2; cluster++) begin
      pre_distance[cluster] = 14'(scan_lag) - 14'(pre_offset[cluster]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_valid <= 1'b0;
    end else begin
      member_valid <= estimate_ready & (scan_buffer_count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    member_lag <= scan_lag;
    member_magnitude <= scan_buffer[0];
    member_cursor <= (scan_lag >= -13'sd16) & (scan_lag <= 13'sd47);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      member_feedback[cluster] <= feedback_distance[cluster][13:6] == 8'd0;
    end
    for (int cluster = 0; cluster < 2; cluster++) begin
      member_pre[cluster] <= pre_distance[cluster][13:4] == 10'd0;
    end
  end

  // Strengths and strongest uncovered lag
  logic [11:0]        feedback_strength [CLUSTERS];
  logic [11:0]        pre_strength [2];
  logic [11:0]        peak_magnitude;
  logic signed [12:0] peak_lag;
  logic               member_covered;
  logic               scan_finished;

  assign member_covered = member_cursor | (|member_feedback) | (|member_pre);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_magnitude <= '0;
      peak_lag <= '0;
      scan_finished <= 1'b0;
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        feedback_strength[cluster] <= '0;
      end
      for (int cluster = 0; cluster < 2; cluster++) begin
        pre_strength[cluster] <= '0;
      end
    end else if (!scan_started) begin
      peak_magnitude <= '0;
      peak_lag <= '0;
      scan_finished <= 1'b0;
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        feedback_strength[cluster] <= '0;
      end
      for (int cluster = 0; cluster < 2; cluster++) begin
        pre_strength[cluster] <= '0;
      end
    end else if (member_valid) begin
      if (member_lag == 13'(LAST_LAG)) begin
        scan_finished <= 1'b1;
      end
      if (!member_covered & (member_magnitude > peak_magnitude)) begin
        peak_magnitude <= member_magnitude;
        peak_lag <= member_lag;
      end
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        if (member_feedback[cluster] & (member_magnitude > feedback_strength[cluster])) begin
          feedback_strength[cluster] <= member_magnitude;
        end
      end
      for (int cluster = 0; cluster < 2; cluster++) begin
        if (member_pre[cluster] & (member_magnitude > pre_strength[cluster])) begin
          pre_strength[cluster] <= member_magnitude;
        end
      end
    end
  end

  // Automatic move choice
  logic        choosing;
  logic        automatic_ready;
  logic [3:0]  choose_index;
  logic [11:0] choose_strength;
  logic [3:0]  weakest_feedback;
  logic [11:0] weakest_feedback_strength;
  logic [4:0]  automatic_target;
  logic signed [12:0] automatic_offset;
  logic [11:0] automatic_strength;
  logic signed [12:0] feedback_first_lag;
  logic signed [12:0] pre_first_lag;
  logic        weaker_pre;

  assign feedback_first_lag = peak_lag - 13'sd8;
  assign pre_first_lag = peak_lag - 13'sd4;
  assign weaker_pre = pre_strength[1] < pre_strength[0];

  always_comb begin
    choose_strength = '0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (choose_index == 4'(cluster)) begin
        choose_strength = feedback_strength[cluster];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choosing <= 1'b0;
      automatic_ready <= 1'b0;
      choose_index <= '0;
      weakest_feedback <= '0;
      weakest_feedback_strength <= '0;
      automatic_target <= '0;
      automatic_offset <= '0;
      automatic_strength <= '0;
    end else if (!scan_started) begin
      choosing <= 1'b0;
      automatic_ready <= 1'b0;
    end else if (scan_finished & ~choosing & ~automatic_ready) begin
      choosing <= 1'b1;
      choose_index <= 4'd1;
      weakest_feedback <= '0;
      weakest_feedback_strength <= feedback_strength[0];
    end else if (choosing) begin
      if (choose_index == 4'(CLUSTERS)) begin
        choosing <= 1'b0;
        automatic_ready <= 1'b1;
        if (peak_lag >= 13'sd48) begin
          automatic_target <= {1'b0, weakest_feedback};
          automatic_strength <= weakest_feedback_strength;
          if (feedback_first_lag < 13'sd48) begin
            automatic_offset <= 13'sd48;
          end else if (feedback_first_lag > 13'sd4032) begin
            automatic_offset <= 13'sd4032;
          end else begin
            automatic_offset <= feedback_first_lag;
          end
        end else begin
          automatic_target <= {4'b1000, weaker_pre};
          automatic_strength <= weaker_pre ? pre_strength[1] : pre_strength[0];
          if (pre_first_lag < -13'sd1024) begin
            automatic_offset <= -13'sd1024;
          end else if (pre_first_lag > -13'sd32) begin
            automatic_offset <= -13'sd32;
          end else begin
            automatic_offset <= pre_first_lag;
          end
        end
      end else begin
        choose_index <= choose_index + 4'd1;
        if (choose_strength < weakest_feedback_strength) begin
          weakest_feedback <= choose_index;
          weakest_feedback_strength <= choose_strength;
        end
      end
    end
  end

  // Pending requests
  logic [TARGETS-1:0]  pending_valid;
  logic signed [12:0]  pending_fb_offset [CLUSTERS];
  logic signed [12:0]  pending_pre_offset [2];
  logic signed [12:0]  request_first_offset;
  logic [TARGETS-1:0]  target_exists;
  logic                request_any;
  logic [4:0]          request_first;
  logic                automatic_move;
  logic                announce_request;
  logic                announce_replaced;
  logic                commit_clears;

  always_comb begin
    for (int target = 0; target < TARGETS; target++) begin
      target_exists[target] = (target < CLUSTERS) | (target >= 16);
    end
  end

  always_comb begin
    request_first = '0;
    for (int target = TARGETS - 1; target >= 0; target--) begin
      if (pending_valid[target]) begin
        request_first = 5'(target);
      end
    end
  end

  assign request_any = |pending_valid;
  assign automatic_move = control[2] & automatic_ready & (peak_magnitude >= move_min) & (automatic_strength < peak_magnitude);
  assign commit_clears = commit_point & move_announce & announce_request & ~announce_replaced;
  assign pending_mask = pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      for (int target = 0; target < TARGETS; target++) begin
        if (request_valid & (request_target == 5'(target)) & target_exists[target]) begin
          pending_valid[target] <= 1'b1;
        end else if (commit_clears & (move_target == 5'(target))) begin
          pending_valid[target] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        pending_fb_offset[cluster] <= '0;
      end
      for (int cluster = 0; cluster < 2; cluster++) begin
        pending_pre_offset[cluster] <= '0;
      end
    end else if (request_valid) begin
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        if (request_target == 5'(cluster)) begin
          pending_fb_offset[cluster] <= request_offset;
        end
      end
      for (int cluster = 0; cluster < 2; cluster++) begin
        if (request_target == 5'(16 + cluster)) begin
          pending_pre_offset[cluster] <= request_offset;
        end
      end
    end
  end

  always_comb begin
    request_first_offset = '0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (request_first == 5'(cluster)) begin
        request_first_offset = pending_fb_offset[cluster];
      end
    end
    for (int cluster = 0; cluster < 2; cluster++) begin
      if (request_first == 5'(16 + cluster)) begin
        request_first_offset = pending_pre_offset[cluster];
      end
    end
  end

  // Announce and commit
  // The move is fixed at the announce so that the history and delay line can prepare
  // the refill. A request that arrives after the announce waits for the next commit point.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_announce <= 1'b0;
      move_target <= '0;
      move_offset <= '0;
      move_commit <= 1'b0;
      move_event <= 1'b0;
      last_move_target <= '0;
      restart_capture <= 1'b0;
      announce_request <= 1'b0;
      announce_replaced <= 1'b0;
    end else begin
      move_commit <= commit_point & move_announce;
      move_event <= commit_point & move_announce;
      restart_capture <= commit_point;

      // A request that reaches the placement in the announce cycle replaces the pending offset
      // that the announce takes, so it must stay pending for the next commit point
      if (announce_point) begin
        move_announce <= request_any | automatic_move;
        announce_request <= request_any;
        announce_replaced <= request_any & request_valid & (request_target == request_first);
        if (request_any) begin
          move_target <= request_first;
          move_offset <= request_first_offset;
        end else if (automatic_move) begin
          move_target <= automatic_target;
          move_offset <= automatic_offset;
        end
      end else if (move_commit) begin
        move_announce <= 1'b0;
      end else if (move_announce & request_valid & (request_target == move_target)) begin
        announce_replaced <= 1'b1;
      end

      if (commit_point & move_announce) begin
        last_move_target <= move_target;
      end
    end
  end

  // Live offsets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        fb_offset[cluster] <= 13'(48 + 64 * cluster);
      end
      pre_offset[0] <= -13'sd48;
      pre_offset[1] <= -13'sd32;
    end else if (move_commit) begin
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        if (move_target == 5'(cluster)) begin
          fb_offset[cluster] <= move_offset;
        end
      end
      for (int cluster = 0; cluster < 2; cluster++) begin
        if (move_target == 5'(16 + cluster)) begin
          pre_offset[cluster] <= move_offset;
        end
      end
    end
  end

endmodule
