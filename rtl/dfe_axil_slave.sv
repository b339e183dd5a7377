// AXI4-Lite slave channel logic
// Serves one transfer at a time, a read before a write when both wait, and hands each
// transfer to the register file on clk as a level request held until the acknowledge.
// A transfer starts only with both handshake ends idle and rst_n out of effect. A
// transfer that rst_n meets after any of its channels was taken completes with SLVERR.
module dfe_axil_slave (
  input  logic        aclk,
  input  logic        aclk_rst_n,
  input  logic        aclk_datapath_reset,
  input  logic        aclk_axi_reset,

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

  // Handshake with the register file
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [2:0] SLAVE_IDLE = 3'd0;
  localparam logic [2:0] SLAVE_READ_ADDRESS = 3'd1;
  localparam logic [2:0] SLAVE_WRITE_CHANNELS = 3'd2;
  localparam logic [2:0] SLAVE_REQUEST = 3'd3;
  localparam logic [2:0] SLAVE_RESPONSE = 3'd4;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic [2:0]  state;
  logic        arready_register;
  logic        awready_register;
  logic        wready_register;
  logic        address_taken;
  logic        data_taken;
  logic        read_handshake;
  logic        address_handshake;
  logic        data_handshake;
  logic        slave_open;
  logic        start_request;
  logic        write_complete;
  logic        cancelled;
  logic        handshake_reset;
  logic [3:0]  byte_address_unused;

  assign byte_address_unused = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // Ready outputs are flops, gated off while rst_n is in effect
  assign s_axil_arready = arready_register & ~aclk_datapath_reset;
  assign s_axil_awready = awready_register & ~aclk_datapath_reset;
  assign s_axil_wready = wready_register & (address_taken | ~aclk_datapath_reset);

  assign read_handshake = s_axil_arvalid & s_axil_arready;
  assign address_handshake = s_axil_awvalid & s_axil_awready;
  assign data_handshake = s_axil_wvalid & s_axil_wready;
  assign handshake_reset = aclk_datapath_reset | aclk_axi_reset;
  assign slave_open = ~handshake_reset & ~request & ~acknowledge;
  assign write_complete = (address_taken | address_handshake) & (data_taken | data_handshake);

  always_comb begin
    start_request = 1'b0;
    if (state == SLAVE_READ_ADDRESS) begin
      start_request = read_handshake;
    end else if (state == SLAVE_WRITE_CHANNELS) begin
      start_request = write_complete & ~cancelled & ~aclk_datapath_reset;
    end
  end

  // Channel state
  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      state <= SLAVE_IDLE;
      arready_register <= 1'b0;
      awready_register <= 1'b0;
      wready_register <= 1'b0;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      cancelled <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      s_axil_rdata <= '0;
    end else begin
      case (state)
        SLAVE_IDLE: begin
          if (slave_open & s_axil_arvalid) begin
            state <= SLAVE_READ_ADDRESS;
            arready_register <= 1'b1;
          end else if (slave_open & (s_axil_awvalid | s_axil_wvalid)) begin
            state <= SLAVE_WRITE_CHANNELS;
            awready_register <= 1'b1;
            wready_register <= 1'b1;
            address_taken <= 1'b0;
            data_taken <= 1'b0;
            cancelled <= 1'b0;
          end
        end

        SLAVE_READ_ADDRESS: begin
          if (read_handshake) begin
            state <= SLAVE_REQUEST;
            arready_register <= 1'b0;
          end else if (aclk_datapath_reset) begin
            state <= SLAVE_IDLE;
            arready_register <= 1'b0;
          end
        end

        SLAVE_WRITE_CHANNELS: begin
          if (address_handshake) begin
            awready_register <= 1'b0;
            address_taken <= 1'b1;
          end
          if (data_handshake) begin
            wready_register <= 1'b0;
            data_taken <= 1'b1;
          end
          if (aclk_datapath_reset) begin
            cancelled <= 1'b1;
          end
          if (write_complete & (cancelled | aclk_datapath_reset)) begin
            state <= SLAVE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= RESPONSE_SLVERR;
          end else if (write_complete) begin
            state <= SLAVE_REQUEST;
          end else if (aclk_datapath_reset & ~address_taken & ~data_taken & ~address_handshake & ~data_handshake) begin
            state <= SLAVE_IDLE;
            awready_register <= 1'b0;
            wready_register <= 1'b0;
            cancelled <= 1'b0;
          end
        end

        SLAVE_REQUEST: begin
          if (aclk_datapath_reset) begin
            state <= SLAVE_RESPONSE;
            if (request_write) begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= RESPONSE_SLVERR;
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp <= RESPONSE_SLVERR;
              s_axil_rdata <= '0;
            end
          end else if (aclk_axi_reset) begin
            state <= SLAVE_IDLE;
          end else if (acknowledge) begin
            state <= SLAVE_RESPONSE;
            if (request_write) begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= RESPONSE_OKAY;
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp <= RESPONSE_OKAY;
              s_axil_rdata <= response_data;
            end
          end
        end

        SLAVE_RESPONSE: begin
          if (s_axil_bvalid & s_axil_bready) begin
            state <= SLAVE_IDLE;
            s_axil_bvalid <= 1'b0;
          end
          if (s_axil_rvalid & s_axil_rready) begin
            state <= SLAVE_IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= SLAVE_IDLE;
        end
      endcase
    end
  end

  // Request level, read on clk: cleared on an aclk edge by either reset
  always_ff @(posedge aclk) begin
    if (handshake_reset) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (acknowledge) begin
      request <= 1'b0;
    end
  end

  // Request payload
  always_ff @(posedge aclk) begin
    if (read_handshake & (state == SLAVE_READ_ADDRESS)) begin
      request_write <= 1'b0;
      request_address <= s_axil_araddr[11:2];
    end
    if (address_handshake & (state == SLAVE_WRITE_CHANNELS)) begin
      request_write <= 1'b1;
      request_address <= s_axil_awaddr[11:2];
    end
    if (data_handshake & (state == SLAVE_WRITE_CHANNELS)) begin
      request_data <= s_axil_wdata;
      request_strobe <= s_axil_wstrb;
    end
  end

endmodule
