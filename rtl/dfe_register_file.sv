// Register file
// Takes one AXI transfer at a time from the slave on aclk: a request level is seen, its
// payload copied into clk flops, and the access done in the next cycle. Reads of COEF_DATA
// wait for a lane to capture the selected coefficient. The flops that the slave reads load
// only from flops that change on clk edges, and the acknowledge waits until the rst_n
// synchronizer has seen the edge at which the read value was captured. A clear-on-read
// register is cleared of what a read returned only once the master has taken that response,
// which the request's fall tells.
module dfe_register_file #(
  parameter int CLUSTERS = 8
) (
  input  logic               clk,
  input  logic               clk_rst_n,
  input  logic               clk_datapath_reset,
  input  logic               clk_axi_reset,

  input  logic               request,
  input  logic               request_write,
  input  logic [9:0]         request_address,
  input  logic [31:0]        request_data,
  input  logic [3:0]         request_strobe,
  output logic               acknowledge,
  output logic [31:0]        response_data,

  output logic [2:0]         control,
  output logic [7:0]         mu_ff,
  output logic [7:0]         mu_fb,
  output logic [4:0]         erase,
  output logic [11:0]        move_min,

  input  logic               drop_event,
  input  logic               sync_ignored_event,
  input  logic               estimate_busy,
  input  logic               move_event,
  input  logic [4:0]         last_move_target,
  input  logic [17:0]        pending_mask,
  input  logic signed [12:0] fb_offset [CLUSTERS],
  input  logic signed [12:0] pre_offset [2],

  output logic               request_valid,
  output logic [4:0]         request_target,
  output logic signed [12:0] request_offset,
  output logic               request_clamped,

  output logic               readback_request,
  output logic [4:0]         readback_target,
  output logic [5:0]         readback_tap,
  output logic               readback_step,
  input  logic               readback_valid,
  input  logic [15:0]        readback_data,

  input  logic               mbist_busy,
  input  logic [31:0]        mbist_status,
  input  logic [31:0]        mbist_failure,
  input  logic [31:0]        mbist_address [10],
  output logic               mbist_register_start
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_MU_FF = 10'h002;
  localparam logic [9:0] ADDRESS_MU_FB = 10'h003;
  localparam logic [9:0] ADDRESS_ERASE = 10'h004;
  localparam logic [9:0] ADDRESS_MOVE_MIN = 10'h005;
  localparam logic [9:0] ADDRESS_STATUS = 10'h006;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h007;
  localparam logic [9:0] ADDRESS_SYNC_IGNORED = 10'h008;
  localparam logic [9:0] ADDRESS_MOVES = 10'h009;
  localparam logic [9:0] ADDRESS_PENDING = 10'h00A;
  localparam logic [9:0] ADDRESS_FB_OFFSET = 10'h010;
  localparam logic [9:0] ADDRESS_PRE_OFFSET = 10'h020;
  localparam logic [9:0] ADDRESS_COEF_SELECT = 10'h040;
  localparam logic [9:0] ADDRESS_COEF_DATA = 10'h041;
  localparam logic [9:0] ADDRESS_MBIST_CONTROL = 10'h080;
  localparam logic [9:0] ADDRESS_MBIST_STATUS = 10'h081;
  localparam logic [9:0] ADDRESS_MBIST_FAILURE = 10'h082;
  localparam logic [9:0] ADDRESS_MBIST_ADDRESS = 10'h090;

  localparam logic [7:0] ID_VERSION = 8'h01;
  localparam logic [15:0] ID_BLOCK = 16'hDFE0;

  // The feedback step at reset keeps MU_FB times CLUSTERS at 48, the loop gain of three clusters at 16:
  // with more adapting feedback taps a larger step drifts while echoes are still uncovered
  localparam logic [7:0] MU_FB_RESET = 8'(48 / CLUSTERS);

  // Access sequence
  logic        access_start;
  logic        access_busy;
  logic        access_execute;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        access_read;
  logic        access_done;
  logic        coefficient_read;
  logic        coefficient_unused;
  logic        handshake_reset;

  assign handshake_reset = clk_datapath_reset | clk_axi_reset;
  assign access_start = request & ~acknowledge & ~access_busy & ~handshake_reset;
  assign access_read = access_execute & ~access_write;
  assign coefficient_read = access_read & (access_address == ADDRESS_COEF_DATA);
  assign access_done = (access_execute & ~coefficient_read) | (coefficient_read & coefficient_unused) |
                       (readback_request & (readback_valid | mbist_busy));

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      access_busy <= 1'b0;
      access_execute <= 1'b0;
      readback_request <= 1'b0;
    end else begin
      access_execute <= access_start;
      if (access_start) begin
        access_busy <= 1'b1;
      end else if (acknowledge & ~request) begin
        access_busy <= 1'b0;
      end
      if (coefficient_read & ~coefficient_unused) begin
        readback_request <= 1'b1;
      end else if (readback_valid | mbist_busy) begin
        readback_request <= 1'b0;
      end
    end
  end

  // Acknowledge level, read on aclk
  // rst_n can clear a register at the edge that captures its value for a read. The
  // acknowledge therefore follows three edges later, once handshake_reset shows a reset
  // asserted at that edge, and the slave then answers SLVERR instead.
  logic [2:0] response_ready;
  logic       response_taken;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      response_ready <= '0;
      acknowledge <= 1'b0;
    end else begin
      response_ready <= {response_ready[1:0], access_done};
      if (response_ready[2]) begin
        acknowledge <= 1'b1;
      end else if (~request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // No reset term: a reset that ends a read before the master takes it clears the acknowledge
  // at least two clk edges before the request's fall is seen, while a reset just after the R
  // handshake must not stop the clear
  assign response_taken = acknowledge & ~request;

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
      access_strobe <= request_strobe;
    end
  end

  assign readback_step = readback_request;

  // Settings
  logic        write_control;
  logic        write_mu_ff;
  logic        write_mu_fb;
  logic        write_erase;
  logic        write_move_min;
  logic        write_coef_select;
  logic [4:0]  coef_target;
  logic [5:0]  coef_tap;

  assign write_control = access_execute & access_write & (access_address == ADDRESS_CONTROL);
  assign write_mu_ff = access_execute & access_write & (access_address == ADDRESS_MU_FF);
  assign write_mu_fb = access_execute & access_write & (access_address == ADDRESS_MU_FB);
  assign write_erase = access_execute & access_write & (access_address == ADDRESS_ERASE);
  assign write_move_min = access_execute & access_write & (access_address == ADDRESS_MOVE_MIN);
  assign write_coef_select = access_execute & access_write & (access_address == ADDRESS_COEF_SELECT);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      control <= 3'b111;
      mu_ff <= 8'h10;
      mu_fb <= MU_FB_RESET;
      erase <= 5'h00;
      move_min <= 12'h040;
      coef_target <= '0;
      coef_tap <= '0;
    end else begin
      if (write_control & access_strobe[0]) begin
        control <= access_data[2:0];
      end
      if (write_mu_ff & access_strobe[0]) begin
        mu_ff <= access_data[7:0];
      end
      if (write_mu_fb & access_strobe[0]) begin
        mu_fb <= access_data[7:0];
      end
      if (write_erase & access_strobe[0]) begin
        erase <= access_data[4:0];
      end
      if (write_move_min & access_strobe[0]) begin
        move_min[7:0] <= access_data[7:0];
      end
      if (write_move_min & access_strobe[1]) begin
        move_min[11:8] <= access_data[11:8];
      end
      if (write_coef_select & access_strobe[0]) begin
        coef_target <= access_data[4:0];
      end
      if (write_coef_select & access_strobe[1]) begin
        coef_tap <= access_data[13:8];
      end
    end
  end

  assign readback_target = coef_target;
  assign readback_tap = coef_tap;
  // The lanes are held in reset during a self-test, so a readback then returns zero at once
  assign coefficient_unused = ((coef_target >= 5'(CLUSTERS)) & (coef_target < 5'd16)) | (coef_target > 5'd18) |
                              mbist_busy;

  // Self-test start
  assign mbist_register_start = access_execute & access_write & (access_address == ADDRESS_MBIST_CONTROL) &
                                access_strobe[0] & access_data[0];

  // Move requests
  logic        write_fb_offset;
  logic        write_pre_offset;
  logic [3:0]  offset_cluster;
  logic [11:0] fb_live;
  logic [31:0] pre_live;
  logic [31:0] strobe_mask;
  logic [11:0] fb_merged;
  logic signed [31:0] pre_merged;

  assign offset_cluster = access_address[3:0];
  assign write_fb_offset = access_execute & access_write & (access_address[9:4] == ADDRESS_FB_OFFSET[9:4]) & (offset_cluster < 4'(CLUSTERS));
  assign write_pre_offset = access_execute & access_write & (access_address[9:1] == ADDRESS_PRE_OFFSET[9:1]);

  always_comb begin
    fb_live = '0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (offset_cluster == 4'(cluster)) begin
        fb_live = fb_offset[cluster][11:0];
      end
    end
  end

  assign pre_live = 32'(pre_offset[access_address[0]]);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      strobe_mask[8*lane +: 8] = {8{access_strobe[lane]}};
    end
  end

  assign fb_merged = (access_data[11:0] & strobe_mask[11:0]) | (fb_live & ~strobe_mask[11:0]);
  assign pre_merged = (access_data & strobe_mask) | (pre_live & ~strobe_mask);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_valid <= 1'b0;
      request_clamped <= 1'b0;
    end else begin
      request_valid <= write_fb_offset | write_pre_offset;
      request_clamped <= 1'b0;
      if (write_fb_offset) begin
        request_clamped <= (fb_merged < 12'd48) | (fb_merged > 12'd4032);
      end
      if (write_pre_offset) begin
        request_clamped <= (pre_merged < -32'sd1024) | (pre_merged > -32'sd32);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_fb_offset) begin
      request_target <= {1'b0, offset_cluster};
      if (fb_merged < 12'd48) begin
        request_offset <= 13'sd48;
      end else if (fb_merged > 12'd4032) begin
        request_offset <= 13'sd4032;
      end else begin
        request_offset <= 13'(fb_merged);
      end
    end
    if (write_pre_offset) begin
      request_target <= {4'b1000, access_address[0]};
      if (pre_merged < -32'sd1024) begin
        request_offset <= -13'sd1024;
      end else if (pre_merged > -32'sd32) begin
        request_offset <= -13'sd32;
      end else begin
        request_offset <= 13'(pre_merged);
      end
    end
  end

  // Counters and status
  // A read clears only what its response returned, and only once the master has taken it, so
  // an event after the read, or a read lost to aresetn, still counts
  logic        read_status;
  logic        take_status;
  logic        take_dropped;
  logic        take_sync_ignored;
  logic        take_moves;
  logic        status_clamped;
  logic        clamp_after_read;
  logic [15:0] returned_count;
  logic [15:0] dropped_count;
  logic [15:0] dropped_left;
  logic [15:0] sync_ignored_count;
  logic [15:0] sync_ignored_left;
  logic [15:0] moves_count;
  logic [15:0] moves_left;
  logic [4:0]  moves_target;

  assign read_status = access_read & (access_address == ADDRESS_STATUS);
  assign take_status = response_taken & ~access_write & (access_address == ADDRESS_STATUS);
  assign take_dropped = response_taken & ~access_write & (access_address == ADDRESS_DROPPED);
  assign take_sync_ignored = response_taken & ~access_write & (access_address == ADDRESS_SYNC_IGNORED);
  assign take_moves = response_taken & ~access_write & (access_address == ADDRESS_MOVES);
  assign returned_count = response_data[15:0];
  assign dropped_left = dropped_count - returned_count;
  assign sync_ignored_left = sync_ignored_count - returned_count;
  assign moves_left = moves_count - returned_count;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      status_clamped <= 1'b0;
      clamp_after_read <= 1'b0;
      dropped_count <= '0;
      sync_ignored_count <= '0;
      moves_count <= '0;
      moves_target <= '0;
    end else begin
      if (request_clamped) begin
        status_clamped <= 1'b1;
      end else if (take_status & response_data[2] & ~clamp_after_read) begin
        status_clamped <= 1'b0;
      end

      if (request_clamped) begin
        clamp_after_read <= 1'b1;
      end else if (read_status) begin
        clamp_after_read <= 1'b0;
      end

      if (take_dropped) begin
        dropped_count <= dropped_left + 16'(drop_event & (dropped_left != 16'hFFFF));
      end else if (drop_event & (dropped_count != 16'hFFFF)) begin
        dropped_count <= dropped_count + 16'd1;
      end

      if (take_sync_ignored) begin
        sync_ignored_count <= sync_ignored_left + 16'(sync_ignored_event & (sync_ignored_left != 16'hFFFF));
      end else if (sync_ignored_event & (sync_ignored_count != 16'hFFFF)) begin
        sync_ignored_count <= sync_ignored_count + 16'd1;
      end

      if (take_moves) begin
        moves_count <= moves_left + 16'(move_event & (moves_left != 16'hFFFF));
        if (move_event) begin
          moves_target <= last_move_target;
        end else if (moves_left == 16'd0) begin
          moves_target <= 5'd0;
        end
      end else if (move_event) begin
        moves_target <= last_move_target;
        if (moves_count != 16'hFFFF) begin
          moves_count <= moves_count + 16'd1;
        end
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID: read_value = {ID_BLOCK, 8'(CLUSTERS), ID_VERSION};
      ADDRESS_CONTROL: read_value = {29'd0, control};
      ADDRESS_MU_FF: read_value = {24'd0, mu_ff};
      ADDRESS_MU_FB: read_value = {24'd0, mu_fb};
      ADDRESS_ERASE: read_value = {27'd0, erase};
      ADDRESS_MOVE_MIN: read_value = {20'd0, move_min};
      ADDRESS_STATUS: read_value = {29'd0, status_clamped, |pending_mask, estimate_busy};
      ADDRESS_DROPPED: read_value = {16'd0, dropped_count};
      ADDRESS_SYNC_IGNORED: read_value = {16'd0, sync_ignored_count};
      ADDRESS_MOVES: read_value = {11'd0, moves_target, moves_count};
      ADDRESS_PENDING: read_value = {14'd0, pending_mask};
      ADDRESS_COEF_SELECT: read_value = {18'd0, coef_tap, 3'd0, coef_target};
      ADDRESS_MBIST_STATUS: read_value = mbist_status;
      ADDRESS_MBIST_FAILURE: read_value = mbist_failure;
      default: begin
        if ((access_address[9:4] == ADDRESS_FB_OFFSET[9:4]) & (offset_cluster < 4'(CLUSTERS))) begin
          read_value = {20'd0, fb_live};
        end else if (access_address[9:1] == ADDRESS_PRE_OFFSET[9:1]) begin
          read_value = pre_live;
        end else if ((access_address[9:4] == ADDRESS_MBIST_ADDRESS[9:4]) & (access_address[3:0] < 4'd10)) begin
          read_value = mbist_address[access_address[3:0]];
        end
      end
    endcase
  end

  // The read value is taken first into a capture register, whose sources rst_n may clear at
  // the capture edge, and reaches response_data one edge later, from a flop that changes only
  // on clk edges
  logic [31:0] read_capture;

  always_ff @(posedge clk) begin
    if (access_read & ~coefficient_read) begin
      read_capture <= read_value;
    end else if (coefficient_read) begin
      read_capture <= '0;
    end else if (readback_request & readback_valid) begin
      read_capture <= 32'(signed'(readback_data));
    end
  end

  always_ff @(posedge clk) begin
    if (response_ready[0]) begin
      response_data <= read_capture;
    end
  end

endmodule
