// Queanbeyan-DFE: 8-VSB sparse clustered decision-feedback equalizer
module dfe #(
  parameter int CLUSTERS = 3
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        s_axis_tvalid,
  input  logic [15:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,

  output logic        m_axis_tvalid,
  output logic [15:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic clk_rst_n;
  logic aclk_rst_n;
  logic aclk_datapath_rst_n;
  logic clk_datapath_reset;
  logic clk_axi_reset;
  logic aclk_datapath_reset;
  logic aclk_axi_reset;

  dfe_clocking u_clocking (
    .clk                 (clk),
    .aclk                (aclk),
    .rst_n               (rst_n),
    .aresetn             (aresetn),
    .scan_mode           (scan_mode),
    .clk_rst_n           (clk_rst_n),
    .aclk_rst_n          (aclk_rst_n),
    .aclk_datapath_rst_n (aclk_datapath_rst_n),
    .clk_datapath_reset  (clk_datapath_reset),
    .clk_axi_reset       (clk_axi_reset),
    .aclk_datapath_reset (aclk_datapath_reset),
    .aclk_axi_reset      (aclk_axi_reset)
  );

  // The datapath is held in reset while the memory self-test runs, except in scan mode
  logic mbist_busy;
  logic datapath_rst_n;

  assign datapath_rst_n = clk_rst_n & (~mbist_busy | scan_mode);

  // Self-test controls, read data registers and results
  logic [28:0] c_test;
  logic [28:0] e_test;
  logic [26:0] d_test;
  logic [28:0] h_test;
  logic [59:0] capture_word [2];
  logic [59:0] estimate_word [2];
  logic [31:0] delay_a_word [2];
  logic [31:0] delay_b_word [2];
  logic [15:0] history_a_word [4];
  logic [15:0] history_b_word [4];
  logic        mbist_register_start;
  logic [31:0] mbist_status;
  logic [31:0] mbist_failure;
  logic [31:0] mbist_address [10];

  // Settings from the register file
  logic [2:0]  control;
  logic [7:0]  mu_ff;
  logic [7:0]  mu_fb;
  logic [4:0]  erase;
  logic [11:0] move_min;

  // Symbol timing
  logic        accept;
  logic [9:0]  sample;
  logic [1:0]  sample_flags;
  logic        live;
  logic        shift;
  logic        lane_on;
  logic        lane_live;
  logic [3:0]  lane_cycle;
  logic        psum_strobe;
  logic [1:0]  psum_flags;
  logic        drop_event;

  // Error broadcast
  logic               error_valid;
  logic               error_parity;
  logic signed [17:0] mu_ff_error;
  logic signed [20:0] mu_fb_error [4];

  // Offsets and moves
  logic signed [12:0] fb_offset [CLUSTERS];
  logic signed [12:0] pre_offset [2];
  logic               move_announce;
  logic [4:0]         move_target;
  logic signed [12:0] move_offset;
  logic               move_commit;

  // Coefficient readback
  logic        readback_request;
  logic [4:0]  readback_target;
  logic [5:0]  readback_tap;
  logic        readback_step;
  logic        ffe_readback_valid;
  logic [15:0] ffe_readback_data;
  logic        fb_readback_valid;
  logic [15:0] fb_readback_data;

  // Partial sums
  logic signed [35:0] ffe_psum;
  logic signed [35:0] fb_psum [CLUSTERS];

  dfe_input u_input (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .readback_step  (readback_step),
    .accept         (accept),
    .sample         (sample),
    .sample_flags   (sample_flags),
    .live           (live),
    .shift          (shift),
    .lane_on        (lane_on),
    .lane_live      (lane_live),
    .lane_cycle     (lane_cycle),
    .psum_strobe    (psum_strobe),
    .psum_flags     (psum_flags),
    .drop_event     (drop_event)
  );

  // Forward filter and its delay line
  logic [9:0]  cursor_head;
  logic [9:0]  pre_head [2];
  logic        pre_refill_valid;
  logic        pre_refill_cluster;
  logic [4:0]  pre_refill_entry;
  logic [9:0]  pre_refill_data;

  dfe_delay u_delay (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .accept             (accept),
    .sample             (sample),
    .shift              (shift),
    .pre_offset         (pre_offset),
    .move_announce      (move_announce),
    .move_target        (move_target),
    .move_offset        (move_offset),
    .move_commit        (move_commit),
    .cursor_head        (cursor_head),
    .pre_head           (pre_head),
    .pre_refill_valid   (pre_refill_valid),
    .pre_refill_cluster (pre_refill_cluster),
    .pre_refill_entry   (pre_refill_entry),
    .pre_refill_data    (pre_refill_data),
    .test               (d_test),
    .a_check_data       (delay_a_word),
    .b_check_data       (delay_b_word)
  );

  dfe_ffe u_ffe (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .scan_en            (scan_en),
    .control            (control),
    .shift              (shift),
    .lane_on            (lane_on),
    .lane_live          (lane_live),
    .lane_cycle         (lane_cycle),
    .cursor_head        (cursor_head),
    .pre_head           (pre_head),
    .pre_refill_valid   (pre_refill_valid),
    .pre_refill_cluster (pre_refill_cluster),
    .pre_refill_entry   (pre_refill_entry),
    .pre_refill_data    (pre_refill_data),
    .move_target        (move_target),
    .move_commit        (move_commit),
    .error_valid        (error_valid),
    .error_parity       (error_parity),
    .mu_ff_error        (mu_ff_error),
    .readback_request   (readback_request),
    .readback_target    (readback_target),
    .readback_tap       (readback_tap),
    .readback_valid     (ffe_readback_valid),
    .readback_data      (ffe_readback_data),
    .psum               (ffe_psum)
  );

  // Decision history, feedback pool and slicer
  logic        decision_valid;
  logic [7:0]  decision;
  logic [7:0]  fb_head [CLUSTERS];
  logic        fb_refill_valid;
  logic [3:0]  fb_refill_cluster;
  logic [6:0]  fb_refill_entry;
  logic [15:0] fb_refill_data;

  dfe_history #(
    .CLUSTERS (CLUSTERS)
  ) u_history (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .accept            (accept),
    .live              (live),
    .shift             (shift),
    .decision_valid    (decision_valid),
    .decision          (decision),
    .fb_offset         (fb_offset),
    .move_announce     (move_announce),
    .move_target       (move_target),
    .move_offset       (move_offset),
    .move_commit       (move_commit),
    .fb_head           (fb_head),
    .fb_refill_valid   (fb_refill_valid),
    .fb_refill_cluster (fb_refill_cluster),
    .fb_refill_entry   (fb_refill_entry),
    .fb_refill_data    (fb_refill_data),
    .test              (h_test),
    .a_check_data      (history_a_word),
    .b_check_data      (history_b_word)
  );

  dfe_feedback #(
    .CLUSTERS (CLUSTERS)
  ) u_feedback (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .scan_en           (scan_en),
    .control           (control),
    .erase             (erase),
    .shift             (shift),
    .lane_on           (lane_on),
    .lane_live         (lane_live),
    .lane_cycle        (lane_cycle),
    .fb_head           (fb_head),
    .fb_refill_valid   (fb_refill_valid),
    .fb_refill_cluster (fb_refill_cluster),
    .fb_refill_entry   (fb_refill_entry),
    .fb_refill_data    (fb_refill_data),
    .move_target       (move_target),
    .move_commit       (move_commit),
    .error_valid       (error_valid),
    .error_parity      (error_parity),
    .mu_fb_error       (mu_fb_error),
    .readback_request  (readback_request),
    .readback_target   (readback_target),
    .readback_tap      (readback_tap),
    .readback_valid    (fb_readback_valid),
    .readback_data     (fb_readback_data),
    .psum              (fb_psum)
  );

  dfe_slicer #(
    .CLUSTERS (CLUSTERS)
  ) u_slicer (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .mu_ff          (mu_ff),
    .mu_fb          (mu_fb),
    .psum_strobe    (psum_strobe),
    .psum_flags     (psum_flags),
    .ffe_psum       (ffe_psum),
    .fb_psum        (fb_psum),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .decision_valid (decision_valid),
    .decision       (decision),
    .error_valid    (error_valid),
    .error_parity   (error_parity),
    .mu_ff_error    (mu_ff_error),
    .mu_fb_error    (mu_fb_error)
  );

  // Impulse estimate and cluster placement
  logic               estimate_ready;
  logic               estimate_busy;
  logic               sync_ignored_event;
  logic               placement_read;
  logic [9:0]         placement_address;
  logic [59:0]        placement_data;
  logic               restart_capture;

  dfe_estimator u_estimator (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .accept             (accept),
    .sample             (sample),
    .sample_flags       (sample_flags),
    .restart_capture    (restart_capture),
    .estimate_ready     (estimate_ready),
    .estimate_busy      (estimate_busy),
    .sync_ignored_event (sync_ignored_event),
    .placement_read     (placement_read),
    .placement_address  (placement_address),
    .placement_data     (placement_data),
    .capture_test       (c_test),
    .estimate_test      (e_test),
    .capture_check_data (capture_word),
    .estimate_check_data (estimate_word)
  );

  logic        request_valid;
  logic [4:0]  request_target;
  logic signed [12:0] request_offset;
  logic        request_clamped;
  logic [17:0] pending_mask;
  logic        move_event;
  logic [4:0]  last_move_target;

  dfe_placement #(
    .CLUSTERS (CLUSTERS)
  ) u_placement (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .control           (control),
    .move_min          (move_min),
    .accept            (accept),
    .sample_flags      (sample_flags),
    .estimate_busy     (estimate_busy),
    .estimate_ready    (estimate_ready),
    .placement_read    (placement_read),
    .placement_address (placement_address),
    .placement_data    (placement_data),
    .restart_capture   (restart_capture),
    .request_valid     (request_valid),
    .request_target    (request_target),
    .request_offset    (request_offset),
    .request_clamped   (request_clamped),
    .pending_mask      (pending_mask),
    .fb_offset         (fb_offset),
    .pre_offset        (pre_offset),
    .move_announce     (move_announce),
    .move_target       (move_target),
    .move_offset       (move_offset),
    .move_commit       (move_commit),
    .move_event        (move_event),
    .last_move_target  (last_move_target)
  );

  // Register file and AXI4-Lite slave
  dfe_regs #(
    .CLUSTERS (CLUSTERS)
  ) u_regs (
    .clk                 (clk),
    .aclk                (aclk),
    .clk_rst_n           (clk_rst_n),
    .aclk_rst_n          (aclk_rst_n),
    .aclk_datapath_rst_n (aclk_datapath_rst_n),
    .clk_datapath_reset  (clk_datapath_reset),
    .clk_axi_reset       (clk_axi_reset),
    .aclk_datapath_reset (aclk_datapath_reset),
    .aclk_axi_reset      (aclk_axi_reset),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .control             (control),
    .mu_ff               (mu_ff),
    .mu_fb               (mu_fb),
    .erase               (erase),
    .move_min            (move_min),
    .drop_event          (drop_event),
    .sync_ignored_event  (sync_ignored_event),
    .estimate_busy       (estimate_busy),
    .move_event          (move_event),
    .last_move_target    (last_move_target),
    .pending_mask        (pending_mask),
    .fb_offset           (fb_offset),
    .pre_offset          (pre_offset),
    .request_valid       (request_valid),
    .request_target      (request_target),
    .request_offset      (request_offset),
    .request_clamped     (request_clamped),
    .readback_request    (readback_request),
    .readback_target     (readback_target),
    .readback_tap        (readback_tap),
    .readback_step       (readback_step),
    .readback_valid      (ffe_readback_valid | fb_readback_valid),
    .readback_data       (ffe_readback_data | fb_readback_data),
    .mbist_busy          (mbist_busy),
    .mbist_status        (mbist_status),
    .mbist_failure       (mbist_failure),
    .mbist_address       (mbist_address),
    .mbist_register_start (mbist_register_start)
  );

  // Memory self-test
  dfe_mbist u_mbist (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .mbist_start    (mbist_start),
    .register_start (mbist_register_start),
    .busy           (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .c_test         (c_test),
    .e_test         (e_test),
    .d_test         (d_test),
    .h_test         (h_test),
    .capture_word   (capture_word),
    .estimate_word  (estimate_word),
    .delay_a_word   (delay_a_word),
    .delay_b_word   (delay_b_word),
    .history_a_word (history_a_word),
    .history_b_word (history_b_word),
    .status_word    (mbist_status),
    .failure_word   (mbist_failure),
    .address_word   (mbist_address)
  );

endmodule
