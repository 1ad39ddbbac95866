// Register port: the reg_clk side of the four-phase handshake.
module fwt_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,   // core out of reset, synchronized to this clock

  // host
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // core side
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // ACKNOWLEDGE
  // The synchronizer resets to 1, so that after a reset of this side alone the
  // port waits until the core has seen the old request end.
  logic acknowledge_seen;
  logic accept;
  logic finish;
  logic settled;

  fwt_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // The host holds the request until it sees the acknowledge, so a request
  // that falls ends the transfer whatever the acknowledge shows. A transfer
  // that the core acknowledged before the port sees its reset is complete,
  // so the request falls and the core does not perform it again.
  assign accept = reg_req && !request && !reg_ack && !acknowledge_seen && core_ready;
  assign finish = (request || reg_ack) && !reg_req;
  assign settled = reg_ack && !core_ready;

  // HELD REQUEST
  always_ff @(posedge clk) begin
    if (accept) begin
      request_write   <= reg_we;
      request_address <= reg_addr;
      request_data    <= reg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request <= 1'b0;
    else if (finish || settled)
      request <= 1'b0;
    else if (accept)
      request <= 1'b1;
  end

  // ACKNOWLEDGE TO THE HOST
  // Once the port sees a core reset it raises no acknowledge until the reset
  // has ended, so a request still pending is acknowledged only after the core
  // has performed it on its reset registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (finish) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (request && acknowledge_seen && !reg_ack && core_ready) begin
      reg_ack   <= 1'b1;
      reg_rdata <= request_write ? 32'd0 : read_data;
    end
  end

endmodule
