// Two register stages of the FFT bus.
module fwt_bus_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [205:0] fft_in,
  output logic         stage_valid,    // carrier fields of the first stage
  output logic [1:0]   stage_phase,
  output logic [10:0]  stage_carrier,
  output logic [205:0] fft_out
);

  logic         first_valid;
  logic         second_valid;
  logic [204:0] first_fields;
  logic [204:0] second_fields;

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= fft_in[205];
      second_valid <= first_valid;
    end
  end

  // FIELDS
  always_ff @(posedge clk) begin
    first_fields  <= fft_in[204:0];
    second_fields <= first_fields;
  end

  assign stage_valid   = first_valid;
  assign stage_phase   = first_fields[204:203];
  assign stage_carrier = first_fields[202:192];
  assign fft_out       = {second_valid, second_fields};

endmodule
