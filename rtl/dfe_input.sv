// Sample acceptance and symbol timing
// A sample is taken when it comes at least 11 cycles after the last one taken, and a sooner one is
// dropped and reported. Each taken sample starts eleven lane cycles two cycles later and a valid
// bit down a fixed tail that marks its partial sums 18 cycles after acceptance. Sync flags wait in
// a queue of eight until the symbol of their own sample, 1,024 samples later, reaches the tail.
module dfe_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic [15:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        readback_step,
  output logic        accept,
  output logic [9:0]  sample,
  output logic [1:0]  sample_flags,
  output logic        live,
  output logic        shift,
  output logic        lane_on,
  output logic        lane_live,
  output logic [3:0]  lane_cycle,
  output logic        psum_strobe,
  output logic [1:0]  psum_flags,
  output logic        drop_event
);

  localparam int TAIL = 18;
  localparam int QUEUE = 8;

  logic        ready;
  logic        take;
  logic [3:0]  spacing_count;
  logic [3:0]  quiet_count;
  logic [10:0] next_number;
  logic [10:0] sample_number;
  logic        look_ahead_full;
  logic        stepping;
  logic        step_start;
  logic        last_lane_cycle;

  logic [TAIL:1]  live_tail;
  logic [1:0]     flags_tail [1:TAIL];

  logic [10:0] queue_number [QUEUE];
  logic [1:0]  queue_flags [QUEUE];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  queue_count;
  logic [3:0]  count_after_pop;
  logic        pop;
  logic        push;

  logic [5:0]  unused_tdata;

  assign unused_tdata = s_axis_tdata[15:10];

  // Acceptance and drops
  assign ready = spacing_count == 4'd0;
  assign take = s_axis_tvalid & ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      drop_event <= 1'b0;
      spacing_count <= 4'd0;
      quiet_count <= 4'd15;
    end else begin
      accept <= take;
      drop_event <= s_axis_tvalid & ~ready;
      if (take) begin
        spacing_count <= 4'd10;
      end else if (!ready) begin
        spacing_count <= spacing_count - 4'd1;
      end
      if (take) begin
        quiet_count <= 4'd0;
      end else if (quiet_count != 4'd15) begin
        quiet_count <= quiet_count + 4'd1;
      end
    end
  end

  // Sample register and numbering
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      sample_flags <= '0;
      sample_number <= '0;
      next_number <= '0;
      look_ahead_full <= 1'b0;
      live <= 1'b0;
    end else begin
      live <= take & look_ahead_full;
      if (take) begin
        sample <= s_axis_tdata[9:0];
        sample_flags <= s_axis_tuser;
        sample_number <= next_number;
        next_number <= next_number + 11'd1;
        if (next_number == 11'd1023) begin
          look_ahead_full <= 1'b1;
        end
      end
    end
  end

  // Lane counter, with stepping for a readback while the stream is idle
  assign last_lane_cycle = lane_cycle == 4'd10;
  assign step_start = readback_step & ~s_axis_tvalid & (quiet_count >= 4'd13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 1'b0;
      lane_on <= 1'b0;
      lane_live <= 1'b0;
      lane_cycle <= '0;
      stepping <= 1'b0;
    end else begin
      shift <= accept;
      if (shift) begin
        lane_on <= 1'b1;
        lane_live <= live_tail[1];
        lane_cycle <= '0;
        stepping <= 1'b0;
      end else if (lane_on && (last_lane_cycle || (stepping && s_axis_tvalid))) begin
        lane_on <= 1'b0;
        lane_live <= 1'b0;
        lane_cycle <= '0;
        stepping <= 1'b0;
      end else if (lane_on) begin
        lane_cycle <= lane_cycle + 4'd1;
      end else if (step_start) begin
        lane_on <= 1'b1;
        lane_live <= 1'b0;
        lane_cycle <= '0;
        stepping <= 1'b1;
      end
    end
  end

  // Flags queue
  assign pop = accept && (queue_count != 4'd0) && (queue_number[read_pointer] == (sample_number ^ 11'h400));
  assign count_after_pop = queue_count - {3'd0, pop};
  assign push = accept && (sample_flags != 2'd0) && (count_after_pop != 4'(QUEUE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      queue_count <= count_after_pop + {3'd0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_number[write_pointer] <= sample_number;
      queue_flags[write_pointer] <= sample_flags;
    end
  end

  // Tail pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_tail <= '0;
      for (int stage = 1; stage <= TAIL; stage++) begin
        flags_tail[stage] <= '0;
      end
    end else begin
      live_tail <= {live_tail[TAIL-1:1], live};
      flags_tail[1] <= pop ? queue_flags[read_pointer] : 2'd0;
      for (int stage = 2; stage <= TAIL; stage++) begin
        flags_tail[stage] <= flags_tail[stage-1];
      end
    end
  end

  assign psum_strobe = live_tail[TAIL];
  assign psum_flags = flags_tail[TAIL];

endmodule
