// Impulse estimator
// Accepted samples are packed six to a word into the capture memories C0 and C1,
// circularly over 6,144 samples, and a field sync taken while idle freezes the
// capture after sample k_f + 4609. The correlator then runs 160 passes of 32 lags,
// each streaming 542 captured samples against PN511 into 32 accumulators, and
// writes |C| >> 6 five to a word into the estimate memories E0 and E1.
module dfe_estimator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        accept,
  input  logic [9:0]  sample,
  input  logic [1:0]  sample_flags,

  input  logic        restart_capture,
  output logic        estimate_ready,
  output logic        estimate_busy,
  output logic        sync_ignored_event,

  // Estimate read: word address in cycle X, placement_data valid in cycle X+2
  input  logic        placement_read,
  input  logic [9:0]  placement_address,
  output logic [59:0] placement_data,

  input  logic [28:0] capture_test,
  input  logic [28:0] estimate_test,
  output logic [59:0] capture_check_data [2],
  output logic [59:0] estimate_check_data [2]
);

  localparam int LAGS = 32;
  localparam int PASSES = 160;
  localparam int PN_LENGTH = 511;
  localparam int PASS_SAMPLES = PN_LENGTH + LAGS - 1;
  localparam int FREEZE_DISTANCE = 4609;
  localparam int FIRST_WORD_BACK = 170;

  localparam logic [2:0] CORRELATOR_IDLE = 3'd0;
  localparam logic [2:0] CORRELATOR_PRIME = 3'd1;
  localparam logic [2:0] CORRELATOR_STREAM = 3'd2;
  localparam logic [2:0] CORRELATOR_DRAIN = 3'd3;
  localparam logic [2:0] CORRELATOR_UNLOAD = 3'd4;
  localparam logic [2:0] CORRELATOR_FINISH = 3'd5;
  localparam logic [2:0] CORRELATOR_DONE = 3'd6;

  // Capture
  logic        capturing;
  logic        busy;
  logic [10:0] captured_count;
  logic [9:0]  capture_word;
  logic [2:0]  capture_slot;
  logic [9:0]  capture_buffer [6];
  logic [12:0] sync_distance;
  logic [9:0]  sync_word;
  logic [2:0]  sync_slot;
  logic        take_sync;
  logic        freeze_now;
  logic        freeze_event;
  logic        capture_store;
  logic [59:0] capture_store_data;
  logic        segment_flag_unused;

  assign take_sync = accept & sample_flags[1] & ~busy & captured_count[10];
  assign freeze_now = busy & capturing & (sync_distance == 13'(FREEZE_DISTANCE - 1));
  assign capture_store = accept & capturing & ((capture_slot == 3'd5) | freeze_now);

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      capture_store_data[10*slot +: 10] = (capture_slot == 3'(slot)) ? sample : capture_buffer[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b1;
      busy <= 1'b0;
      captured_count <= '0;
      capture_word <= '0;
      capture_slot <= '0;
      sync_distance <= '0;
      sync_word <= '0;
      sync_slot <= '0;
      freeze_event <= 1'b0;
      sync_ignored_event <= 1'b0;
    end else begin
      sync_ignored_event <= accept & sample_flags[1] & ~take_sync;
      freeze_event <= accept & freeze_now;

      if (restart_capture) begin
        capturing <= 1'b1;
        busy <= 1'b0;
        captured_count <= '0;
        capture_word <= '0;
        capture_slot <= '0;
      end else if (accept) begin
        if (capturing) begin
          if (!captured_count[10]) begin
            captured_count <= captured_count + 11'd1;
          end
          if (capture_slot == 3'd5) begin
            capture_slot <= '0;
            capture_word <= capture_word + 10'd1;
          end else begin
            capture_slot <= capture_slot + 3'd1;
          end
        end

        if (take_sync) begin
          busy <= 1'b1;
          sync_distance <= '0;
          sync_word <= capture_word;
          sync_slot <= capture_slot;
        end else if (busy & capturing) begin
          sync_distance <= sync_distance + 13'd1;
        end

        if (freeze_now) begin
          capturing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      if (accept & capturing & (capture_slot == 3'(slot))) begin
        capture_buffer[slot] <= sample;
      end
    end
  end

  assign estimate_busy = busy;
  assign segment_flag_unused = sample_flags[0];

  // Correlator control
  logic [2:0]  correlator_state;
  logic [1:0]  step_count;
  logic [7:0]  pass_count;
  logic [9:0]  pass_word;
  logic [2:0]  pass_slot;
  logic [9:0]  fetch_word;
  logic [9:0]  stream_count;
  logic [2:0]  buffer_slot;
  logic [4:0]  unload_count;
  logic [8:0]  pn_register;
  logic        correlator_fetch;
  logic [9:0]  correlator_fetch_word;
  logic [59:0] capture_read_word;

  assign correlator_fetch = ((correlator_state == CORRELATOR_PRIME) & ~step_count[1]) | ((correlator_state == CORRELATOR_STREAM) & (buffer_slot == 3'd5));
  assign correlator_fetch_word = ((correlator_state == CORRELATOR_PRIME) & (step_count == 2'd0)) ? pass_word : fetch_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlator_state <= CORRELATOR_IDLE;
      step_count <= '0;
      pass_count <= '0;
      pass_word <= '0;
      pass_slot <= '0;
      fetch_word <= '0;
      stream_count <= '0;
      buffer_slot <= '0;
      unload_count <= '0;
      pn_register <= '0;
      estimate_ready <= 1'b0;
    end else if (restart_capture) begin
      correlator_state <= CORRELATOR_IDLE;
      estimate_ready <= 1'b0;
    end else begin
      case (correlator_state)
        CORRELATOR_IDLE: begin
          if (freeze_event) begin
            correlator_state <= CORRELATOR_PRIME;
            step_count <= '0;
            pass_count <= '0;
            pass_word <= sync_word - 10'(FIRST_WORD_BACK);
            pass_slot <= sync_slot;
          end
        end

        CORRELATOR_PRIME: begin
          step_count <= step_count + 2'd1;
          stream_count <= '0;
          buffer_slot <= pass_slot;
          pn_register <= 9'b0_0000_0010;
          if (step_count == 2'd0) begin
            fetch_word <= pass_word + 10'd1;
          end else if (step_count == 2'd1) begin
            fetch_word <= fetch_word + 10'd1;
          end else if (step_count == 2'd3) begin
            correlator_state <= CORRELATOR_STREAM;
          end
        end

        CORRELATOR_STREAM: begin
          stream_count <= stream_count + 10'd1;
          pn_register <= {pn_register[7:0], pn_register[8] ^ pn_register[7] ^ pn_register[5] ^ pn_register[4] ^ pn_register[2] ^ pn_register[1]};
          if (buffer_slot == 3'd5) begin
            buffer_slot <= '0;
            fetch_word <= fetch_word + 10'd1;
          end else begin
            buffer_slot <= buffer_slot + 3'd1;
          end
          if (stream_count == 10'(PASS_SAMPLES - 1)) begin
            correlator_state <= CORRELATOR_DRAIN;
          end
        end

        CORRELATOR_DRAIN: begin
          correlator_state <= CORRELATOR_UNLOAD;
          unload_count <= '0;
        end

        CORRELATOR_UNLOAD: begin
          unload_count <= unload_count + 5'd1;
          if (unload_count == 5'(LAGS - 1)) begin
            step_count <= '0;
            pass_count <= pass_count + 8'd1;
            if (pass_count == 8'(PASSES - 1)) begin
              correlator_state <= CORRELATOR_FINISH;
            end else begin
              correlator_state <= CORRELATOR_PRIME;
            end
            if (pass_slot >= 3'd4) begin
              pass_slot <= pass_slot - 3'd4;
              pass_word <= pass_word + 10'd6;
            end else begin
              pass_slot <= pass_slot + 3'd2;
              pass_word <= pass_word + 10'd5;
            end
          end
        end

        CORRELATOR_FINISH: begin
          step_count <= step_count + 2'd1;
          if (step_count == 2'd3) begin
            correlator_state <= CORRELATOR_DONE;
            estimate_ready <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Sample stream
  logic [9:0]             word_buffer [6];
  logic [9:0]             buffer_sample;
  logic signed [9:0]      stream_sample;
  logic                   stream_valid;
  logic [LAGS-1:0]        pn_chain;
  logic [LAGS-1:0]        chain_valid;
  logic signed [18:0]     accumulator [LAGS];
  logic signed [18:0]     stream_term [LAGS];
  logic [18:0]            first_magnitude;
  logic [11:0]            magnitude;
  logic                   magnitude_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      stream_valid <= (correlator_state == CORRELATOR_STREAM) & ~restart_capture;
      magnitude_valid <= (correlator_state == CORRELATOR_UNLOAD) & ~restart_capture;
    end
  end

  always_comb begin
    buffer_sample = '0;
    for (int slot = 0; slot < 6; slot++) begin
      if (buffer_slot == 3'(slot)) begin
        buffer_sample = word_buffer[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((correlator_state == CORRELATOR_PRIME) & (step_count == 2'd3)) begin
      for (int slot = 0; slot < 6; slot++) begin
        word_buffer[slot] <= capture_read_word[10*slot +: 10];
      end
    end else if ((correlator_state == CORRELATOR_STREAM) & (buffer_slot == 3'd5)) begin
      for (int slot = 0; slot < 6; slot++) begin
        word_buffer[slot] <= capture_read_word[10*slot +: 10];
      end
    end

    if (correlator_state == CORRELATOR_PRIME) begin
      chain_valid <= '0;
    end else if (correlator_state == CORRELATOR_STREAM) begin
      stream_sample <= buffer_sample;
      pn_chain <= {pn_chain[LAGS-2:0], pn_register[8]};
      chain_valid <= {chain_valid[LAGS-2:0], stream_count < 10'(PN_LENGTH)};
    end
  end

  // Accumulators
  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      stream_term[lag] = pn_chain[lag] ? 19'(stream_sample) : -19'(stream_sample);
    end
  end

  always_ff @(posedge clk) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      if (correlator_state == CORRELATOR_PRIME) begin
        accumulator[lag] <= '0;
      end else if (correlator_state == CORRELATOR_UNLOAD) begin
        accumulator[lag] <= (lag == LAGS - 1) ? 19'sd0 : accumulator[(lag + 1) % LAGS];
      end else if (stream_valid & chain_valid[lag]) begin
        accumulator[lag] <= accumulator[lag] + stream_term[lag];
      end
    end
  end

  assign first_magnitude = accumulator[0][18] ? 19'(-accumulator[0]) : 19'(accumulator[0]);

  always_ff @(posedge clk) begin
    magnitude <= 12'(first_magnitude >> 6);
  end

  // Estimate packing
  logic [11:0] estimate_pack [4];
  logic [2:0]  estimate_slot;
  logic [9:0]  estimate_word;
  logic [1:0]  estimate_write_enable;
  logic [8:0]  estimate_write_address;
  logic [59:0] estimate_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_slot <= '0;
      estimate_word <= '0;
      estimate_write_enable <= '0;
    end else begin
      estimate_write_enable <= '0;
      if (freeze_event) begin
        estimate_slot <= '0;
        estimate_word <= '0;
      end else if (magnitude_valid) begin
        if (estimate_slot == 3'd4) begin
          estimate_slot <= '0;
          estimate_word <= estimate_word + 10'd1;
          estimate_write_enable[0] <= ~estimate_word[9];
          estimate_write_enable[1] <= estimate_word[9];
        end else begin
          estimate_slot <= estimate_slot + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      if (estimate_slot == 3'd4) begin
        estimate_write_address <= estimate_word[8:0];
        estimate_write_data <= {magnitude, estimate_pack[3], estimate_pack[2], estimate_pack[1], estimate_pack[0]};
      end else begin
        estimate_pack[estimate_slot[1:0]] <= magnitude;
      end
    end
  end

  // Capture memory ports
  logic [1:0]  capture_enable;
  logic        capture_write;
  logic [8:0]  capture_address;
  logic [59:0] capture_write_data;
  logic [63:0] capture_dout [2];
  logic [59:0] capture_read_data [2];
  logic [3:0]  capture_dout_unused [2];
  logic        capture_fetch_bank;
  logic        capture_macro_bank;
  logic        capture_macro_read;
  logic        capture_data_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= '0;
      capture_write <= 1'b0;
      capture_fetch_bank <= 1'b0;
      capture_macro_bank <= 1'b0;
      capture_macro_read <= 1'b0;
      capture_data_bank <= 1'b0;
    end else begin
      if (capture_store) begin
        capture_enable[0] <= ~capture_word[9];
        capture_enable[1] <= capture_word[9];
        capture_write <= 1'b1;
      end else if (correlator_fetch) begin
        capture_enable[0] <= ~correlator_fetch_word[9];
        capture_enable[1] <= correlator_fetch_word[9];
        capture_write <= 1'b0;
        capture_fetch_bank <= correlator_fetch_word[9];
      end else begin
        capture_enable <= '0;
        capture_write <= 1'b0;
      end

      capture_macro_read <= (|capture_enable) & ~capture_write;
      capture_macro_bank <= capture_fetch_bank;
      if (capture_macro_read) begin
        capture_data_bank <= capture_macro_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_store) begin
      capture_address <= capture_word[8:0];
      capture_write_data <= capture_store_data;
    end else if (correlator_fetch) begin
      capture_address <= correlator_fetch_word[8:0];
    end
  end

  // Read data registers at the macro pins
  // They load every cycle with no enable, so nothing sits between DOUT and the flop.
  // The macro holds DOUT between reads, and a bank flop selects the last read macro.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      capture_read_data[bank] <= capture_dout[bank][59:0];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      capture_dout_unused[bank] = capture_dout[bank][63:60];
    end
  end

  assign capture_read_word = capture_data_bank ? capture_read_data[1] : capture_read_data[0];
  assign capture_check_data = capture_read_data;

  dfe_sram_1p_512x64 u_c0 (
    .clk        (clk),
    .enable     (capture_enable[0]),
    .write      (capture_write),
    .address    (capture_address),
    .write_data ({4'd0, capture_write_data}),
    .read_data  (capture_dout[0]),
    .test       (capture_test)
  );

  dfe_sram_1p_512x64 u_c1 (
    .clk        (clk),
    .enable     (capture_enable[1]),
    .write      (capture_write),
    .address    (capture_address),
    .write_data ({4'd0, capture_write_data}),
    .read_data  (capture_dout[1]),
    .test       (capture_test)
  );

  // Estimate memory ports
  logic [1:0]  estimate_enable;
  logic [8:0]  estimate_address;
  logic [63:0] estimate_dout [2];
  logic [59:0] estimate_read_data [2];
  logic [3:0]  estimate_dout_unused [2];
  logic        estimate_macro_read;
  logic        estimate_macro_bank;
  logic        estimate_data_bank;

  assign estimate_enable[0] = estimate_write_enable[0] | (placement_read & ~placement_address[9]);
  assign estimate_enable[1] = estimate_write_enable[1] | (placement_read & placement_address[9]);
  assign estimate_address = placement_read ? placement_address[8:0] : estimate_write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_macro_read <= 1'b0;
      estimate_macro_bank <= 1'b0;
      estimate_data_bank <= 1'b0;
    end else begin
      estimate_macro_read <= placement_read;
      estimate_macro_bank <= placement_address[9];
      if (estimate_macro_read) begin
        estimate_data_bank <= estimate_macro_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      estimate_read_data[bank] <= estimate_dout[bank][59:0];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      estimate_dout_unused[bank] = estimate_dout[bank][63:60];
    end
  end

  assign placement_data = estimate_data_bank ? estimate_read_data[1] : estimate_read_data[0];
  assign estimate_check_data = estimate_read_data;

  dfe_sram_1p_512x64 u_e0 (
    .clk        (clk),
    .enable     (estimate_enable[0]),
    .write      (estimate_write_enable[0]),
    .address    (estimate_address),
    .write_data ({4'd0, estimate_write_data}),
    .read_data  (estimate_dout[0]),
    .test       (estimate_test)
  );

  dfe_sram_1p_512x64 u_e1 (
    .clk        (clk),
    .enable     (estimate_enable[1]),
    .write      (estimate_write_enable[1]),
    .address    (estimate_address),
    .write_data ({4'd0, estimate_write_data}),
    .read_data  (estimate_dout[1]),
    .test       (estimate_test)
  );

endmodule
