// Tracking loop: PI decision on the search result and the running start.
module fwt_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        arm,

  input  logic [7:0]  kp,
  input  logic [7:0]  ki,
  input  logic [6:0]  step_limit,
  input  logic [31:0] threshold,
  input  logic        profiles_valid,

  input  logic        search_done,
  input  logic [9:0]  search_tap,
  input  logic [41:0] search_energy,

  output logic        step_valid,
  output logic [7:0]  step,
  output logic        held,
  output logic [9:0]  q_star,
  output logic [31:0] e_star,
  output logic [7:0]  step_out,
  output logic [10:0] run_start,
  output logic [15:0] integ
);

  // GATES OPEN IN RESET
  // Every clock gate of this unit is open while the core reset is asserted
  // and at the first edge after it, so that a register without reset sees
  // a clock edge during reset, as the ungated registers do.
  logic gates_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gates_open <= 1'b1;
    else
      gates_open <= 1'b0;
  end

  logic [10:0] error_next;
  logic signed [16:0] integ_sum;
  logic signed [15:0] integ_next;

  // stage 1
  logic        decide_valid;
  logic        decide_hold;
  logic signed [10:0] error;
  logic signed [15:0] integ_new;
  logic [9:0]  decide_tap;
  logic [31:0] decide_energy;

  // stage 2
  logic        gain_valid;
  logic        gain_hold;
  logic signed [19:0] proportional;
  logic signed [24:0] integral;
  logic signed [15:0] gain_integ;
  logic [9:0]  gain_tap;
  logic [31:0] gain_energy;

  // stage 3
  logic signed [25:0] control_sum;
  logic signed [17:0] control;
  logic signed [7:0]  bound;
  logic signed [7:0]  limited;
  logic signed [7:0]  step_next;
  logic               clipped;

  assign step_out = step;

  // ERROR AND INTEGRATOR
  assign error_next = {search_tap, 1'b0} - (run_start + {run_start[9:0], 1'b0});
  assign integ_sum = 17'(signed'(integ)) + 17'(signed'(error_next));
  assign integ_next = (integ_sum > 17'sd32767) ? 16'sh7fff : (integ_sum < -17'sd32768) ? 16'sh8000 : integ_sum[15:0];

  // The decision stage loads when the search is done, and the gain stage
  // when the decision is valid.
  logic clk_decide;
  logic clk_gain;

  fwt_clock_gate u_gate_decide (
    .clk (clk), .enable (search_done || gates_open), .test_enable (scan_en), .gated_clk (clk_decide));
  fwt_clock_gate u_gate_gain (
    .clk (clk), .enable (decide_valid || gates_open), .test_enable (scan_en), .gated_clk (clk_gain));

  always_ff @(posedge clk_decide) begin
    decide_hold <= (search_energy[41:10] < threshold) || !profiles_valid;
    error <= error_next;
    integ_new <= integ_next;
    decide_tap <= search_tap;
    decide_energy <= search_energy[41:10];
  end

  // GAINS
  always_ff @(posedge clk_gain) begin
    proportional <= $signed({1'b0, kp}) * error;
    integral <= $signed({1'b0, ki}) * integ_new;
    gain_hold <= decide_hold;
    gain_integ <= integ_new;
    gain_tap <= decide_tap;
    gain_energy <= decide_energy;
  end

  // STEP
  assign control_sum = 26'(proportional) + 26'(integral) + 26'sd128;
  assign control = control_sum[25:8];
  assign bound = (step_limit > 7'd64) ? 8'sd64 : signed'({1'b0, step_limit});
  assign limited = (control > 18'(bound)) ? bound : (control < -18'(bound)) ? -bound : control[7:0];
  assign clipped = (control > 18'(bound)) || (control < -18'(bound));
  assign step_next = gain_hold ? 8'sd0 : limited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      gain_valid <= 1'b0;
      step_valid <= 1'b0;
      step <= '0;
      held <= 1'b0;
      q_star <= '0;
      e_star <= '0;
      run_start <= '0;
      integ <= '0;
    end else if (arm) begin
      decide_valid <= 1'b0;
      gain_valid <= 1'b0;
      step_valid <= 1'b0;
      step <= '0;
      held <= 1'b0;
      q_star <= '0;
      e_star <= '0;
      run_start <= '0;
      integ <= '0;
    end else begin
      decide_valid <= search_done && run;
      gain_valid <= decide_valid && run;
      step_valid <= gain_valid && run;
      if (gain_valid && run) begin
        step <= step_next;
        held <= gain_hold;
        q_star <= gain_tap;
        e_star <= gain_energy;
        run_start <= run_start + 11'(step_next);
        // no integration at the step bound, to avoid windup
        if (!gain_hold && !clipped) begin
          integ <= gain_integ;
        end
      end
    end
  end

endmodule
