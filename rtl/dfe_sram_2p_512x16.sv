// Two-port 512x16 macro of the decision history, with the self-test's multiplexer ahead of its pins
module dfe_sram_2p_512x16 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [15:0] a_write_data,
  output logic [15:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  output logic [15:0] b_read_data,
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
  logic [15:0] test_data;
  logic [15:0] test_mask;

  assign {test_active, test_a_enable, test_a_write, test_a_address, test_b_enable, test_b_write,
          test_b_address, test_background, test_invert, test_mask_partial, test_mask_invert} = test;

  // Background over the full width, and stripe 1 or its inverse as the mask
  function automatic logic [15:0] stripe(input int number);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      stripe[bit_index] = bit_index[number-1];
    end
  endfunction

  localparam logic [15:0] STRIPE [1:7] = '{stripe(1), stripe(2), stripe(3), stripe(4), stripe(5), stripe(6), stripe(7)};

  assign test_data = ((test_background == 3'd0) ? '0 : STRIPE[test_background]) ^ {16{test_invert}};
  assign test_mask = test_mask_partial ? STRIPE[1] ^ {16{test_mask_invert}} : '1;

  // Pins
  // Outside the test the mask is all ones, and port B writes only in the test, so neither needs the multiplexer.
  logic       a_pin_enable;
  logic       a_pin_write;
  logic [8:0] a_pin_address;
  logic [15:0] a_pin_data;
  logic [15:0] a_pin_mask;
  logic       b_pin_enable;
  logic       b_pin_write;
  logic [8:0] b_pin_address;
  logic [15:0] b_pin_data;
  logic [15:0] b_pin_mask;

  assign a_pin_enable = test_active ? test_a_enable : a_enable;
  assign a_pin_write = test_active ? test_a_write : a_write;
  assign a_pin_address = test_active ? test_a_address : a_address;
  assign a_pin_data = test_active ? test_data : a_write_data;
  assign a_pin_mask = test_mask;

  assign b_pin_enable = test_active ? test_b_enable : b_enable;
  assign b_pin_write = test_active ? test_b_write : b_write;
  assign b_pin_address = test_active ? test_b_address : b_address;
  assign b_pin_data = test_data;
  assign b_pin_mask = test_mask;

  // BIST pins held off, delay select tied high as the datasheet asks
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_pin_enable),
    .A_WEN       (a_pin_write),
    .A_REN       (~a_pin_write),
    .A_ADDR      (a_pin_address),
    .A_DIN       (a_pin_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        (a_pin_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (b_pin_enable),
    .B_WEN       (b_pin_write),
    .B_REN       (~b_pin_write),
    .B_ADDR      (b_pin_address),
    .B_DIN       (b_pin_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        (b_pin_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
