// Compare of one macro's read data registers, with its sticky fail flag and first failing address
module dfe_mbist_collar #(
  parameter int ADDRESS_BITS = 9,
  parameter int WIDTH = 60
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [ADDRESS_BITS+8:0] compare,
  input  logic [WIDTH-1:0]        a_data,
  input  logic [WIDTH-1:0]        b_data,
  output logic                    fail,
  output logic                    first_seen,
  output logic                    first_port,
  output logic [ADDRESS_BITS-1:0] first_address
);

  logic                    valid;
  logic                    port;
  logic [ADDRESS_BITS-1:0] address;
  logic [2:0]              background;
  logic                    invert;
  logic [2:0]              element;
  logic [WIDTH-1:0]        expected;
  logic [WIDTH-1:0]        data;
  logic                    fail_now;

  assign {valid, port, address, background, invert, element} = compare;

  // Background expanded over the used bits
  function automatic logic [WIDTH-1:0] stripe(input int number);
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      stripe[bit_index] = bit_index[number-1];
    end
  endfunction

  localparam logic [WIDTH-1:0] STRIPE [1:7] = '{stripe(1), stripe(2), stripe(3), stripe(4), stripe(5), stripe(6),
                                                stripe(7)};

  assign expected = ((background == 3'd0) ? '0 : STRIPE[background]) ^ {WIDTH{invert}};

  assign data = port ? b_data : a_data;
  assign fail_now = valid & (data != expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      first_seen <= 1'b0;
      first_port <= 1'b0;
      first_address <= '0;
    end else if (clear) begin
      fail <= 1'b0;
      first_seen <= 1'b0;
      first_port <= 1'b0;
      first_address <= '0;
    end else begin
      first_seen <= fail_now & ~fail;
      if (fail_now & ~fail) begin
        fail <= 1'b1;
        first_port <= port;
        first_address <= address;
      end
    end
  end

endmodule
