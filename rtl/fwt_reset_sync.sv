// Reset synchronizer: asserts at once, releases after two clock edges.
module fwt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // scan takes the reset straight from the pin, through a mux cell so that
  // the reset net carries no gate-built select
  sg13g2_mux2_1 u_bypass (
    .A0 (second),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_n)
  );

endmodule
