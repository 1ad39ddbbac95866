// CLOCK GATE CENSUS
// Counts, at every clock gate, the edges of its input clock and the edges
// that it lets through (enable or test enable high at the edge), and the
// edges of core_clk at the top. scripts/census.py reads the lines that the
// final blocks print. This file is bound into the design for the census run
// alone; the bench and its bound checks are not changed.
module fwt_gate_census (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint edges = 0;
  longint passed = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable === 1'b1 || test_enable === 1'b1)
      passed <= passed + 1;
  end

  final $display("CENSUS gate %m edges %0d passed %0d", edges, passed);

endmodule

module fwt_clock_census (
  input logic clk,
  input logic rst_n
);

  longint edges = 0;
  longint after_reset = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (rst_n === 1'b1)
      after_reset <= after_reset + 1;
  end

  final $display("CENSUS clock %m edges %0d after_reset %0d", edges, after_reset);

endmodule

bind fwt_clock_gate fwt_gate_census u_census (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);

bind fwt fwt_clock_census u_census_clock (
  .clk   (core_clk),
  .rst_n (rst_n)
);
