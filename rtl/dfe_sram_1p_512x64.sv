// Single-port 512x64 macro of the capture and the impulse estimate, with the self-test's multiplexer ahead of its pins
module dfe_sram_1p_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic [28:0] test
);

  // Self-test controls
  logic       test_active;
  logic       test_a_enable;
  logic       test_a_write;
  logic [8:0] test_a_address;
  logic       test_b_enable;
  logic       test_b_write;
  logic [8:0] test_b_address;
  logic [2:0] test_background;
  logic       test_invert;
  logic       test_mask_partial;
  logic       test_mask_invert;
  logic [63:0] test_data;
  logic [63:0] test_mask;

  assign {test_active, test_a_enable, test_a_write, test_a_address, test_b_enable, test_b_write,
          test_b_address, test_background, test_invert, test_mask_partial, test_mask_invert} = test;

  // Background over the full width, and stripe 1 or its inverse as the mask
  function automatic logic [63:0] stripe(input int number);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      stripe[bit_index] = bit_index[number-1];
    end
  endfunction

  localparam logic [63:0] STRIPE [1:7] = '{stripe(1), stripe(2), stripe(3), stripe(4), stripe(5), stripe(6), stripe(7)};

  assign test_data = ((test_background == 3'd0) ? '0 : STRIPE[test_background]) ^ {64{test_invert}};
  assign test_mask = test_mask_partial ? STRIPE[1] ^ {64{test_mask_invert}} : '1;

  // Pins
  // Outside the test the mask is all ones, and port B never writes, so neither needs the multiplexer.
  logic       a_pin_enable;
  logic       a_pin_write;
  logic [8:0] a_pin_address;
  logic [63:0] a_pin_data;
  logic [63:0] a_pin_mask;

  assign a_pin_enable = test_active ? test_a_enable : enable;
  assign a_pin_write = test_active ? test_a_write : write;
  assign a_pin_address = test_active ? test_a_address : address;
  assign a_pin_data = test_active ? test_data : write_data;
  assign a_pin_mask = test_mask;

  // BIST pins held off, delay select tied high as the datasheet asks
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_pin_enable),
    .A_WEN       (a_pin_write),
    .A_REN       (~a_pin_write),
    .A_ADDR      (a_pin_address),
    .A_DIN       (a_pin_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (a_pin_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
