// Register port: the reg_clk side of the four-phase handshake.
module fwt_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,   // core out of reset, seen on this clock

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

  fwt_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // The host holds the request until it sees the acknowledge, so a request
  // that falls ends the transfer whatever the acknowledge shows.
  assign accept = reg_req && !request && !acknowledge_seen && core_ready;
  assign finish = request && !reg_req;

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
    else if (finish)
      request <= 1'b0;
    else if (accept)
      request <= 1'b1;
  end

  // ACKNOWLEDGE TO THE HOST
  // A core reset takes the acknowledge back at once. The core repeats the
  // access after its reset, and the acknowledge comes again from that.
  logic host_rst_n;

  assign host_rst_n = rst_n && core_ready;

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (finish) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (request && acknowledge_seen && !reg_ack) begin
      reg_ack   <= 1'b1;
      reg_rdata <= request_write ? 32'd0 : read_data;
    end
  end

endmodule
