// AXI4-Lite slave channel logic
// Serves one transfer at a time, reads and writes in turn when both wait, and hands each
// transfer to the register file on clk as a level request, held until the master takes the
// response. Every flop that feeds the request and its payload changes only on aclk edges and
// is cleared from the synchronized resets. Only the ready and valid outputs drop at once when
// a reset is asserted; a handshake is therefore recorded in a one-bit flop and acted on one
// edge later, so that a reset meeting an edge can never leave a half loaded request behind.
module dfe_axil_slave (
  input  logic        aclk,
  input  logic        aclk_rst_n,
  input  logic        aclk_datapath_rst_n,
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
  logic        bvalid_register;
  logic        rvalid_register;
  logic        address_taken;
  logic        data_taken;
  logic        cancelled;
  logic        last_read;
  logic        read_offer;
  logic        address_offer;
  logic        data_offer;
  logic        read_handshake;
  logic        address_handshake;
  logic        data_handshake;
  logic        response_handshake;
  logic        read_accepted;
  logic        address_accepted;
  logic        data_accepted;
  logic        response_accepted;
  logic        address_held;
  logic        data_held;
  logic        write_complete;
  logic        read_waiting;
  logic        write_waiting;
  logic        slave_open;
  logic        start_request;
  logic        handshake_reset;
  logic [3:0]  byte_address_unused;

  assign byte_address_unused = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // Ports
  // Ready and valid drop as soon as aresetn is asserted, and the readies of new transfers as
  // soon as rst_n is
  assign s_axil_arready = arready_register & aclk_rst_n & aclk_datapath_rst_n;
  assign s_axil_awready = awready_register & aclk_rst_n & aclk_datapath_rst_n;
  assign s_axil_wready = wready_register & aclk_rst_n & (address_taken | aclk_datapath_rst_n);
  assign s_axil_bvalid = bvalid_register & aclk_rst_n;
  assign s_axil_rvalid = rvalid_register & aclk_rst_n;

  assign read_handshake = s_axil_arvalid & s_axil_arready;
  assign address_handshake = s_axil_awvalid & s_axil_awready;
  assign data_handshake = s_axil_wvalid & s_axil_wready;
  assign response_handshake = (s_axil_bvalid & s_axil_bready) | (s_axil_rvalid & s_axil_rready);

  // Handshakes seen at the ports, one bit each, used one edge later
  always_ff @(posedge aclk) begin
    read_accepted <= read_handshake;
    address_accepted <= address_handshake;
    data_accepted <= data_handshake;
    response_accepted <= response_handshake;
  end

  // Offers: the same handshakes without the resets' gating. They close the channel and load
  // the payload, which is used only once the one-bit record above confirms the handshake.
  assign read_offer = s_axil_arvalid & arready_register;
  assign address_offer = s_axil_awvalid & awready_register;
  assign data_offer = s_axil_wvalid & wready_register;

  assign handshake_reset = aclk_datapath_reset | aclk_axi_reset;
  assign slave_open = ~handshake_reset & ~request & ~acknowledge;
  assign address_held = address_taken | address_accepted;
  assign data_held = data_taken | data_accepted;
  assign write_complete = address_held & data_held;

  // Arbitration
  // A write is requested from the first of its address and data. When a read and a write
  // both wait, the kind not served last goes first.
  assign read_waiting = s_axil_arvalid;
  assign write_waiting = s_axil_awvalid | s_axil_wvalid;

  always_comb begin
    start_request = 1'b0;
    if (state == SLAVE_READ_ADDRESS) begin
      start_request = read_accepted;
    end else if (state == SLAVE_WRITE_CHANNELS) begin
      start_request = write_complete & ~cancelled & ~aclk_datapath_reset;
    end
  end

  // Channel state
  always_ff @(posedge aclk) begin
    if (aclk_axi_reset) begin
      state <= SLAVE_IDLE;
      arready_register <= 1'b0;
      awready_register <= 1'b0;
      wready_register <= 1'b0;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      cancelled <= 1'b0;
      last_read <= 1'b0;
      bvalid_register <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
      rvalid_register <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      s_axil_rdata <= '0;
    end else begin
      case (state)
        SLAVE_IDLE: begin
          if (slave_open & read_waiting & (~write_waiting | ~last_read)) begin
            state <= SLAVE_READ_ADDRESS;
            arready_register <= 1'b1;
            last_read <= 1'b1;
          end else if (slave_open & write_waiting) begin
            state <= SLAVE_WRITE_CHANNELS;
            awready_register <= 1'b1;
            wready_register <= 1'b1;
            address_taken <= 1'b0;
            data_taken <= 1'b0;
            cancelled <= 1'b0;
            last_read <= 1'b0;
          end
        end

        SLAVE_READ_ADDRESS: begin
          arready_register <= arready_register & ~read_offer;
          if (read_accepted) begin
            state <= SLAVE_REQUEST;
          end else if (aclk_datapath_reset & ~read_offer) begin
            state <= SLAVE_IDLE;
            arready_register <= 1'b0;
          end
        end

        // A channel that was offered but not accepted opens again. Only a write with a channel
        // accepted is cancelled by rst_n: with the readies gated, both channels offered in turn can
        // keep the state here through the reset, and the write is then new after the release.
        SLAVE_WRITE_CHANNELS: begin
          awready_register <= ~address_offer & ~address_held;
          wready_register <= ~data_offer & ~data_held;
          address_taken <= address_held;
          data_taken <= data_held;
          if (aclk_datapath_reset & (address_held | data_held)) begin
            cancelled <= 1'b1;
          end
          if (write_complete & (cancelled | aclk_datapath_reset)) begin
            state <= SLAVE_RESPONSE;
            bvalid_register <= 1'b1;
            s_axil_bresp <= RESPONSE_SLVERR;
          end else if (write_complete) begin
            state <= SLAVE_REQUEST;
          end else if (aclk_datapath_reset & ~address_held & ~data_held & ~address_offer & ~data_offer) begin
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
              bvalid_register <= 1'b1;
              s_axil_bresp <= RESPONSE_SLVERR;
            end else begin
              rvalid_register <= 1'b1;
              s_axil_rresp <= RESPONSE_SLVERR;
              s_axil_rdata <= '0;
            end
          end else if (acknowledge) begin
            state <= SLAVE_RESPONSE;
            if (request_write) begin
              bvalid_register <= 1'b1;
              s_axil_bresp <= RESPONSE_OKAY;
            end else begin
              rvalid_register <= 1'b1;
              s_axil_rresp <= RESPONSE_OKAY;
              s_axil_rdata <= response_data;
            end
          end
        end

        SLAVE_RESPONSE: begin
          if ((bvalid_register & s_axil_bready) | (rvalid_register & s_axil_rready)) begin
            state <= SLAVE_IDLE;
            bvalid_register <= 1'b0;
            rvalid_register <= 1'b0;
          end
        end

        default: begin
          state <= SLAVE_IDLE;
        end
      endcase
    end
  end

  // Request level, read on clk
  // It falls once the master has taken the response, which tells the register file that a
  // read's value was delivered, or on an aclk edge by either reset.
  always_ff @(posedge aclk) begin
    if (handshake_reset) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (response_accepted) begin
      request <= 1'b0;
    end
  end

  // Request payload
  always_ff @(posedge aclk) begin
    if (read_offer & (state == SLAVE_READ_ADDRESS)) begin
      request_write <= 1'b0;
      request_address <= s_axil_araddr[11:2];
    end
    if (address_offer & (state == SLAVE_WRITE_CHANNELS)) begin
      request_write <= 1'b1;
      request_address <= s_axil_awaddr[11:2];
    end
    if (data_offer & (state == SLAVE_WRITE_CHANNELS)) begin
      request_data <= s_axil_wdata;
      request_strobe <= s_axil_wstrb;
    end
  end

endmodule
