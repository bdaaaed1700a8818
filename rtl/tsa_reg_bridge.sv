// Register bridge: the port's request/acknowledge exchange on reg_clk, carried
// to the main domain by a four-phase handshake.
module tsa_reg_bridge (
  input  logic        reg_clk,
  input  logic        reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // The acknowledge synchronizer has no reset, so it still shows an
  // acknowledge that a reset of this domain cut short.
  logic acknowledge_sync;

  tsa_sync u_acknowledge_sync (
    .clk(reg_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // After a reset the main side may still answer the request that the reset
  // dropped, within about four clk cycles. We wait for the acknowledge to be
  // seen low on three edges in a row before taking a request, so that late
  // answer can't complete a new one.
  logic [1:0] settle;
  logic       ready;

  assign ready = settle[1] && !acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      settle <= '0;
    end else if (!settle[1]) begin
      settle <= acknowledge_sync ? 2'b00 : {settle[0], 1'b1};
    end
  end

  // One access at a time. The master still holds the finished request while
  // reg_ack is high, but the acknowledge is then still seen high, so ready
  // keeps it from being taken again.
  logic        take;
  logic        done;
  logic        port_ack;
  logic [31:0] port_data;

  assign take = reg_req && !request && ready;
  assign done = request && acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request <= 1'b0;
      port_ack <= 1'b0;
      port_data <= '0;
    end else begin
      port_ack <= done;
      if (take) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end
      if (done && !request_write) begin
        port_data <= read_data;
      end
    end
  end

  // The synchronized reset masks the outputs, so an acknowledge raised on the
  // edge at which the reset arrives never reaches the port.
  assign reg_ack = port_ack && !reset;
  assign reg_rdata = reset ? '0 : port_data;

  always_ff @(posedge reg_clk) begin
    if (take) begin
      request_write <= reg_write;
      request_address <= reg_addr[11:2];
      request_data <= reg_wdata;
    end
  end

endmodule
