// March sequencer of one macro type
// Runs March C- over every background of each port in turn, then the masked-write element M6, one
// operation a cycle. The macro pins are driven from the state in the same cycle, and the read of a
// cycle reaches the collars' compare two cycles later through the compare pipeline. In M1 a two-port's
// other port reads the word below, so both ports work in one cycle on different rows.
module dfe_mbist_sequencer #(
  parameter int ADDRESS_BITS = 9,
  parameter int BACKGROUNDS = 7,
  parameter int PORTS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      active,
  output logic                      finished,
  output logic                      draining,
  output logic [2*ADDRESS_BITS+10:0] test,
  output logic [ADDRESS_BITS+8:0]   compare,
  output logic [5:0]                compared
);

  localparam logic [ADDRESS_BITS-1:0] TOP = '1;
  localparam logic [2:0] LAST_COUNT = 3'(BACKGROUNDS - 1);

  // March state
  logic                    running;
  logic                    port;
  logic [2:0]              count;
  logic [2:0]              element;
  logic [1:0]              step;
  logic [ADDRESS_BITS-1:0] address;

  logic [2:0]  background;
  logic        descending;
  logic [1:0]  last_step;
  logic        last_address;
  logic        element_done;
  logic        background_done;
  logic        port_done;

  assign background = (count == LAST_COUNT) ? 3'd0 : count + 3'd1;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_address = descending ? (address == '0) : (address == TOP);

  always_comb begin
    case (element)
      3'd0, 3'd5: last_step = 2'd0;
      3'd6: last_step = 2'd3;
      default: last_step = 2'd1;
    endcase
  end

  assign element_done = (step == last_step) & last_address;
  assign background_done = element_done & (element == ((count == LAST_COUNT) ? 3'd6 : 3'd5));
  assign port_done = background_done & (count == LAST_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      port <= 1'b0;
      count <= '0;
      element <= '0;
      step <= '0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      finished <= 1'b0;
      port <= 1'b0;
      count <= '0;
      element <= '0;
      step <= '0;
      address <= '0;
    end else if (running) begin
      if (step != last_step) begin
        step <= step + 2'd1;
      end else begin
        step <= '0;
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (!background_done) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? TOP : '0;
        end else begin
          element <= '0;
          address <= '0;
          if (!port_done) begin
            count <= count + 3'd1;
          end else begin
            count <= '0;
            if (port == 1'(PORTS - 1)) begin
              running <= 1'b0;
              finished <= 1'b1;
            end else begin
              port <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Operation of this cycle
  logic                    enable;
  logic                    write;
  logic                    read_invert;
  logic                    write_invert;
  logic                    other_read;
  logic [ADDRESS_BITS-1:0] other_address;
  logic                    a_enable;
  logic                    a_write;
  logic [ADDRESS_BITS-1:0] a_address;
  logic                    b_enable;
  logic                    b_write;
  logic [ADDRESS_BITS-1:0] b_address;
  logic [2:0]              data_background;
  logic                    data_invert;
  logic                    mask_partial;
  logic                    mask_invert;

  assign enable = running;

  always_comb begin
    write = 1'b0;
    read_invert = 1'b0;
    write_invert = 1'b0;
    case (element)
      3'd0: write = 1'b1;
      3'd1, 3'd3: begin
        write = step[0];
        write_invert = 1'b1;
      end
      3'd2, 3'd4: begin
        write = step[0];
        read_invert = 1'b1;
      end
      3'd6: begin
        write = ~step[0];
        write_invert = (step == 2'd0);
      end
      default: write = 1'b0;
    endcase
  end

  assign other_read = running & (PORTS == 2) & (element == 3'd1) & step[0] & (address != '0);
  assign other_address = address - 1'b1;

  assign a_enable = (enable & ~port) | (other_read & port);
  assign a_write = enable & ~port & write;
  assign a_address = port ? other_address : address;
  assign b_enable = (enable & port) | (other_read & ~port);
  assign b_write = enable & port & write;
  assign b_address = port ? address : other_address;

  // M6 writes ones and then zeros over the solid background, under stripe 1 and its inverse, and reads
  // stripe 1 after each write
  assign data_background = (element == 3'd6) ? 3'd0 : background;
  assign data_invert = write_invert;
  assign mask_partial = (element == 3'd6);
  assign mask_invert = (step == 2'd2);

  assign test = {active, a_enable, a_write, a_address, b_enable, b_write, b_address,
                 data_background, data_invert, mask_partial, mask_invert};

  // Compare pipeline: macro at the end of this cycle, read data register at the next edge
  logic                    issue_valid;
  logic                    issue_port;
  logic [ADDRESS_BITS-1:0] issue_address;
  logic [2:0]              issue_background;
  logic                    issue_invert;
  logic [ADDRESS_BITS+8:0] stage [2];
  logic                    main_read;

  assign main_read = enable & ~write;
  assign issue_valid = main_read | other_read;
  assign issue_port = other_read ? ~port : port;
  assign issue_address = other_read ? other_address : address;
  assign issue_background = (element == 3'd6) ? 3'd1 : background;
  assign issue_invert = other_read ? 1'b1 : read_invert;

  // The background and element of a compare stay one cycle longer, for the first failure's record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage[0] <= '0;
      stage[1] <= '0;
      compared <= '0;
    end else begin
      stage[0] <= {issue_valid, issue_port, issue_address, issue_background, issue_invert, element};
      stage[1] <= stage[0];
      compared <= {stage[1][6:4], stage[1][2:0]};
    end
  end

  assign compare = stage[1];
  assign draining = stage[0][ADDRESS_BITS+8] | stage[1][ADDRESS_BITS+8];

endmodule
