// Decision history: decision n sits at position n mod 4,096, two to a word,
// and word address mod 4 selects the macro. After each accepted sample every
// cluster reads the head for the next symbol, with the announced offset for a
// cluster about to move. Port B serves the refill first and heads second, and
// port A serves heads and then the write, so ten heads on one macro still fit
// into cycles A+3 to A+9. A refill starts at the announcement, once the moving
// window has been read at its old offset for the last time, and writes 31
// words into the window by entry, counted from the window after the write.
module dfe_history #(
  parameter int CLUSTERS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               accept,
  input  logic               live,
  input  logic               shift,
  input  logic               decision_valid,
  input  logic [7:0]         decision,
  input  logic signed [12:0] fb_offset [CLUSTERS],
  input  logic               move_announce,
  input  logic [4:0]         move_target,
  input  logic signed [12:0] move_offset,
  input  logic               move_commit,
  output logic [7:0]         fb_head [CLUSTERS],
  output logic               fb_refill_valid,
  output logic [3:0]         fb_refill_cluster,
  output logic [6:0]         fb_refill_entry,
  output logic [15:0]        fb_refill_data,
  input  logic [28:0]        test,
  output logic [15:0]        a_check_data [4],
  output logic [15:0]        b_check_data [4]
);

  localparam int MACROS = 4;
  localparam int REFILL_WORDS = 31;

  logic [3:0]         slot_cycle;
  logic [12:0]        live_count;
  logic [11:0]        next_position;

  logic [11:0]        head_lag [CLUSTERS];
  logic [11:0]        head_position [CLUSTERS];
  logic               head_empty [CLUSTERS];
  logic               head_pending [CLUSTERS];
  logic [10:0]        head_word [CLUSTERS];
  logic               head_byte [CLUSTERS];
  logic               head_granted [CLUSTERS];
  logic               head_granted_a [CLUSTERS];
  logic               return_valid [2][CLUSTERS];
  logic               return_port [2][CLUSTERS];
  logic [1:0]         return_macro [2][CLUSTERS];
  logic               return_byte [2][CLUSTERS];
  logic [15:0]        return_word [CLUSTERS];

  logic               refill_start;
  logic [11:0]        refill_lag;
  logic [11:0]        refill_reference;
  logic [10:0]        refill_first_word;
  logic               refill_active;
  logic [3:0]         refill_cluster;
  logic [10:0]        refill_word;
  logic [6:0]         refill_entry;
  logic signed [13:0] refill_symbol;
  logic [4:0]         refill_left;
  logic [2:0]         refill_shifts;
  logic               refill_read;
  logic               refill_stage_valid [2];
  logic               refill_stage_read [2];
  logic [1:0]         refill_stage_macro [2];
  logic [6:0]         refill_stage_entry [2];
  logic [3:0]         refill_stage_cluster [2];

  logic [11:0]        write_position;
  logic [7:0]         write_low;
  logic               write_pending;
  logic [10:0]        write_word;
  logic [15:0]        write_data;
  logic               write_granted;

  logic               a_enable [MACROS];
  logic               a_write [MACROS];
  logic [8:0]         a_address [MACROS];
  logic [15:0]        a_read_data [MACROS];
  logic               b_enable [MACROS];
  logic [8:0]         b_address [MACROS];
  logic [15:0]        b_read_data [MACROS];
  logic [15:0]        a_data [MACROS];
  logic [15:0]        b_data [MACROS];

  logic               unused_commit;
  logic [CLUSTERS:0]  unused_offset_bits;

  assign unused_commit = move_commit;

  always_comb begin
    unused_offset_bits[CLUSTERS] = move_offset[12];
    for (int f = 0; f < CLUSTERS; f++) begin
      unused_offset_bits[f] = fb_offset[f][12];
    end
  end

  // Slot timing and symbol count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 4'd15;
      live_count <= '0;
      next_position <= '0;
    end else begin
      if (accept) begin
        slot_cycle <= 4'd1;
      end else if (slot_cycle != 4'd15) begin
        slot_cycle <= slot_cycle + 4'd1;
      end
      if (accept && live) begin
        next_position <= next_position + 12'd1;
        if (live_count != 13'd8191) begin
          live_count <= live_count + 13'd1;
        end
      end
    end
  end

  // Head requests for the next symbol
  always_comb begin
    for (int f = 0; f < CLUSTERS; f++) begin
      if (move_announce && move_target == 5'(f)) begin
        head_lag[f] = move_offset[11:0];
      end else begin
        head_lag[f] = fb_offset[f][11:0];
      end
      head_empty[f] = live_count < 13'(head_lag[f]);
      head_position[f] = next_position - head_lag[f];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < CLUSTERS; f++) begin
        head_pending[f] <= 1'b0;
      end
    end else begin
      for (int f = 0; f < CLUSTERS; f++) begin
        if (slot_cycle == 4'd2) begin
          head_pending[f] <= !head_empty[f];
        end else if (head_granted[f]) begin
          head_pending[f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < CLUSTERS; f++) begin
      if (slot_cycle == 4'd2) begin
        head_word[f] <= head_position[f][11:1];
        head_byte[f] <= head_position[f][0];
      end
    end
  end

  // Refill sequence
  assign refill_start = !refill_active && move_announce && move_target < 5'(CLUSTERS) && slot_cycle == 4'd8;
  assign refill_lag = move_offset[11:0];
  assign refill_reference = next_position - 12'd1 - refill_lag;
  assign refill_first_word = 11'((refill_reference - 12'd60 - 12'(refill_reference[0])) >> 1);
  assign refill_read = refill_active && !refill_symbol[13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_active <= 1'b0;
      refill_left <= '0;
      refill_shifts <= '0;
    end else begin
      if (refill_start) begin
        refill_active <= 1'b1;
        refill_left <= 5'(REFILL_WORDS - 1);
      end else if (refill_active) begin
        refill_active <= refill_left != 5'd0;
        refill_left <= refill_left - 5'd1;
      end
      if (refill_start) begin
        refill_shifts <= '0;
      end else if (shift && refill_shifts != 3'd7) begin
        refill_shifts <= refill_shifts + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_start) begin
      refill_cluster <= move_target[3:0];
      refill_word <= refill_first_word;
      refill_entry <= 7'd60 + 7'(refill_reference[0]);
      refill_symbol <= 14'(live_count) - 14'sd1 - 14'(refill_lag) - 14'sd60 - 14'(refill_reference[0]);
    end else if (refill_active) begin
      refill_word <= refill_word + 11'd1;
      refill_entry <= refill_entry - 7'd2;
      refill_symbol <= refill_symbol + 14'sd2;
    end
  end

  // Port grants
  always_comb begin
    for (int f = 0; f < CLUSTERS; f++) begin
      head_granted[f] = 1'b0;
      head_granted_a[f] = 1'b0;
    end
    write_granted = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      logic first_found;
      logic second_found;
      logic refill_here;
      first_found = 1'b0;
      second_found = 1'b0;
      refill_here = refill_read && refill_word[1:0] == 2'(m);
      b_enable[m] = refill_here;
      b_address[m] = refill_word[10:2];
      a_enable[m] = 1'b0;
      a_write[m] = 1'b0;
      a_address[m] = write_word[10:2];
      for (int f = 0; f < CLUSTERS; f++) begin
        if (head_pending[f] && head_word[f][1:0] == 2'(m)) begin
          if (!first_found) begin
            first_found = 1'b1;
            if (refill_here) begin
              a_enable[m] = 1'b1;
              a_address[m] = head_word[f][10:2];
              head_granted[f] = 1'b1;
              head_granted_a[f] = 1'b1;
            end else begin
              b_enable[m] = 1'b1;
              b_address[m] = head_word[f][10:2];
              head_granted[f] = 1'b1;
            end
          end else if (!second_found && !refill_here) begin
            second_found = 1'b1;
            a_enable[m] = 1'b1;
            a_address[m] = head_word[f][10:2];
            head_granted[f] = 1'b1;
            head_granted_a[f] = 1'b1;
          end
        end
      end
      if (!a_enable[m] && write_pending && write_word[1:0] == 2'(m)) begin
        a_enable[m] = 1'b1;
        a_write[m] = 1'b1;
        write_granted = 1'b1;
      end
    end
  end

  // Macros, read data registered at the pins
  dfe_sram_2p_512x16 u_h0 (
    .clk          (clk),
    .a_enable     (a_enable[0]),
    .a_write      (a_write[0]),
    .a_address    (a_address[0]),
    .a_write_data (write_data),
    .a_read_data  (a_read_data[0]),
    .b_enable     (b_enable[0]),
    .b_write      (1'b0),
    .b_address    (b_address[0]),
    .b_read_data  (b_read_data[0]),
    .test         (test)
  );

  dfe_sram_2p_512x16 u_h1 (
    .clk          (clk),
    .a_enable     (a_enable[1]),
    .a_write      (a_write[1]),
    .a_address    (a_address[1]),
    .a_write_data (write_data),
    .a_read_data  (a_read_data[1]),
    .b_enable     (b_enable[1]),
    .b_write      (1'b0),
    .b_address    (b_address[1]),
    .b_read_data  (b_read_data[1]),
    .test         (test)
  );

  dfe_sram_2p_512x16 u_h2 (
    .clk          (clk),
    .a_enable     (a_enable[2]),
    .a_write      (a_write[2]),
    .a_address    (a_address[2]),
    .a_write_data (write_data),
    .a_read_data  (a_read_data[2]),
    .b_enable     (b_enable[2]),
    .b_write      (1'b0),
    .b_address    (b_address[2]),
    .b_read_data  (b_read_data[2]),
    .test         (test)
  );

  dfe_sram_2p_512x16 u_h3 (
    .clk          (clk),
    .a_enable     (a_enable[3]),
    .a_write      (a_write[3]),
    .a_address    (a_address[3]),
    .a_write_data (write_data),
    .a_read_data  (a_read_data[3]),
    .b_enable     (b_enable[3]),
    .b_write      (1'b0),
    .b_address    (b_address[3]),
    .b_read_data  (b_read_data[3]),
    .test         (test)
  );

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      a_data[m] <= a_read_data[m];
      b_data[m] <= b_read_data[m];
    end
  end

  assign a_check_data = a_data;
  assign b_check_data = b_data;

  // Head return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < CLUSTERS; f++) begin
        return_valid[0][f] <= 1'b0;
        return_valid[1][f] <= 1'b0;
      end
    end else begin
      for (int f = 0; f < CLUSTERS; f++) begin
        return_valid[0][f] <= head_granted[f];
        return_valid[1][f] <= return_valid[0][f];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < CLUSTERS; f++) begin
      return_port[0][f] <= head_granted_a[f];
      return_macro[0][f] <= head_word[f][1:0];
      return_byte[0][f] <= head_byte[f];
      return_port[1][f] <= return_port[0][f];
      return_macro[1][f] <= return_macro[0][f];
      return_byte[1][f] <= return_byte[0][f];
    end
  end

  always_comb begin
    for (int f = 0; f < CLUSTERS; f++) begin
      if (return_port[1][f]) begin
        return_word[f] = a_data[return_macro[1][f]];
      end else begin
        return_word[f] = b_data[return_macro[1][f]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < CLUSTERS; f++) begin
        fb_head[f] <= '0;
      end
    end else begin
      for (int f = 0; f < CLUSTERS; f++) begin
        if (slot_cycle == 4'd2 && head_empty[f]) begin
          fb_head[f] <= '0;
        end else if (return_valid[1][f]) begin
          fb_head[f] <= return_byte[1][f] ? return_word[f][15:8] : return_word[f][7:0];
        end
      end
    end
  end

  // Refill return; the entry counts the shifts up to the edge that writes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_stage_valid[0] <= 1'b0;
      refill_stage_valid[1] <= 1'b0;
      fb_refill_valid <= 1'b0;
    end else begin
      refill_stage_valid[0] <= refill_active;
      refill_stage_valid[1] <= refill_stage_valid[0];
      fb_refill_valid <= refill_stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    refill_stage_read[0] <= refill_read;
    refill_stage_macro[0] <= refill_word[1:0];
    refill_stage_entry[0] <= refill_entry;
    refill_stage_cluster[0] <= refill_cluster;
    refill_stage_read[1] <= refill_stage_read[0];
    refill_stage_macro[1] <= refill_stage_macro[0];
    refill_stage_entry[1] <= refill_stage_entry[0];
    refill_stage_cluster[1] <= refill_stage_cluster[0];
    fb_refill_cluster <= refill_stage_cluster[1];
    fb_refill_entry <= refill_stage_entry[1] + 7'(refill_shifts) + 7'(shift) + 7'(accept);
    if (refill_stage_read[1]) begin
      fb_refill_data <= b_data[refill_stage_macro[1]];
    end else begin
      fb_refill_data <= '0;
    end
  end

  // Decision write, two to a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
      write_pending <= 1'b0;
    end else begin
      if (decision_valid) begin
        write_position <= write_position + 12'd1;
      end
      if (decision_valid && write_position[0]) begin
        write_pending <= 1'b1;
      end else if (write_granted) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid && !write_position[0]) begin
      write_low <= decision;
    end
    if (decision_valid && write_position[0]) begin
      write_data <= {decision, write_low};
      write_word <= write_position[11:1];
    end
  end

endmodule
