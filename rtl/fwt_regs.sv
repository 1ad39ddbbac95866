// Register file on the core clock, with the core side of the register handshake.
module fwt_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // transfer from the register port
  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // controls
  output logic        run,
  output logic        arm,
  output logic [1:0]  guard,        // latched at the arm
  output logic [11:0] wstart,
  output logic [7:0]  kp,
  output logic [7:0]  ki,
  output logic [6:0]  step_limit,
  output logic [31:0] threshold,
  output logic        tw_we,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_wdata,

  // window controller and pilot tap
  input  logic        window_begun,
  input  logic [15:0] windows,
  input  logic [3:0]  slot_valid,
  input  logic        step_loaded,

  // refresh side
  input  logic        refresh_active,
  input  logic        profiles_valid,
  input  logic        overrun,
  input  logic        held,
  input  logic [9:0]  q_star,
  input  logic [31:0] e_star,
  input  logic [7:0]  step_out,
  input  logic [10:0] run_start,
  input  logic [15:0] integ
);

  localparam logic [5:0] CTRL       = 6'h00;
  localparam logic [5:0] GUARD      = 6'h01;
  localparam logic [5:0] WSTART     = 6'h02;
  localparam logic [5:0] GAIN       = 6'h03;
  localparam logic [5:0] LIMIT      = 6'h04;
  localparam logic [5:0] THRESHOLD  = 6'h05;
  localparam logic [5:0] TW_ADDR    = 6'h06;
  localparam logic [5:0] TW_DATA    = 6'h07;
  localparam logic [5:0] STATUS     = 6'h08;
  localparam logic [5:0] PEAK       = 6'h09;
  localparam logic [5:0] ENERGY     = 6'h0A;
  localparam logic [5:0] STEP       = 6'h0B;
  localparam logic [5:0] INTEGRATOR = 6'h0C;
  localparam logic [5:0] WINDOWS    = 6'h0D;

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

  // HANDSHAKE
  logic request_seen;
  logic access;
  logic write_access;

  fwt_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign access       = request_seen && !acknowledge;
  assign write_access = access && request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else if (access)
      acknowledge <= 1'b1;
    else if (!request_seen)
      acknowledge <= 1'b0;
  end

  // CONTROL REGISTERS
  // run, arm and tw_we stay on the group clock: arm and tw_we clear
  // themselves in the cycle after a write. The settings change only at a
  // write, and their clock runs only then.
  logic [1:0] guard_setting;
  logic [7:0] tw_next;
  logic       tw_take;
  logic       clk_settings;
  logic       clk_tw_word;

  assign tw_take = write_access && request_address == TW_DATA && !run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run           <= 1'b0;
      arm           <= 1'b0;
      guard         <= 2'd0;
      tw_we         <= 1'b0;
    end else begin
      arm   <= 1'b0;
      tw_we <= 1'b0;
      if (write_access) begin
        case (request_address)
          CTRL: begin
            run <= request_data[0];
            if (request_data[0] && !run) begin
              arm   <= 1'b1;
              guard <= guard_setting;
            end
          end
          TW_DATA: begin
            if (!run)
              tw_we <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  fwt_clock_gate u_gate_settings (
    .clk (clk), .enable (write_access || gates_open), .test_enable (scan_en), .gated_clk (clk_settings));

  always_ff @(posedge clk_settings or negedge rst_n) begin
    if (!rst_n) begin
      guard_setting <= 2'd0;
      wstart        <= 12'd0;
      kp            <= 8'h2B;
      ki            <= 8'h02;
      step_limit    <= 7'd64;
      threshold     <= 32'd0;
      tw_next       <= 8'd0;
    end else if (write_access) begin
      case (request_address)
        GUARD:     guard_setting <= request_data[1:0];
        WSTART:    wstart <= request_data[11:0];
        GAIN: begin
          kp <= request_data[7:0];
          ki <= request_data[15:8];
        end
        LIMIT:     step_limit <= request_data[6:0];
        THRESHOLD: threshold <= request_data;
        TW_ADDR:   tw_next <= request_data[7:0];
        TW_DATA: begin
          if (!run)
            tw_next <= tw_next + 8'd1;
        end
        default: ;
      endcase
    end
  end

  fwt_clock_gate u_gate_tw_word (
    .clk (clk), .enable (tw_take || gates_open), .test_enable (scan_en), .gated_clk (clk_tw_word));

  always_ff @(posedge clk_tw_word) begin
    tw_addr  <= tw_next;
    tw_wdata <= request_data;
  end

  // STATUS FLAGS
  logic overrun_flag;
  logic tw_error;
  logic status_clear;

  assign status_clear = write_access && request_address == STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
      tw_error     <= 1'b0;
    end else begin
      if (overrun)
        overrun_flag <= 1'b1;
      else if (status_clear)
        overrun_flag <= 1'b0;
      if (write_access && request_address == TW_DATA && run)
        tw_error <= 1'b1;
      else if (status_clear)
        tw_error <= 1'b0;
    end
  end

  // RESULTS
  logic [9:0]  peak_tap;
  logic [15:0] refreshes;
  logic [31:0] energy;
  logic [7:0]  last_step;
  logic [10:0] last_start;
  logic [15:0] integrator;
  logic        last_held;
  logic        clk_results;

  // the results change only at an arm or a loaded step
  fwt_clock_gate u_gate_results (
    .clk (clk), .enable (arm || step_loaded || gates_open), .test_enable (scan_en), .gated_clk (clk_results));

  always_ff @(posedge clk_results or negedge rst_n) begin
    if (!rst_n) begin
      peak_tap   <= 10'd0;
      refreshes  <= 16'd0;
      energy     <= 32'd0;
      last_step  <= 8'd0;
      last_start <= 11'd0;
      integrator <= 16'd0;
      last_held  <= 1'b0;
    end else if (arm) begin
      peak_tap   <= 10'd0;
      refreshes  <= 16'd0;
      energy     <= 32'd0;
      last_step  <= 8'd0;
      last_start <= 11'd0;
      integrator <= 16'd0;
      last_held  <= 1'b0;
    end else if (step_loaded) begin
      peak_tap   <= q_star;
      refreshes  <= refreshes + 16'd1;
      energy     <= e_star;
      last_step  <= step_out;
      last_start <= run_start;
      integrator <= integ;
      last_held  <= held;
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      CTRL:       read_value = {31'd0, run};
      GUARD:      read_value = {30'd0, guard_setting};
      WSTART:     read_value = {20'd0, wstart};
      GAIN:       read_value = {16'd0, ki, kp};
      LIMIT:      read_value = {25'd0, step_limit};
      THRESHOLD:  read_value = threshold;
      TW_ADDR:    read_value = {24'd0, tw_next};
      STATUS:     read_value = {21'd0, tw_error, overrun_flag, last_held, refresh_active,
                                profiles_valid, slot_valid, window_begun, run};
      PEAK:       read_value = {refreshes, 6'd0, peak_tap};
      ENERGY:     read_value = energy;
      STEP:       read_value = {5'd0, last_start, 8'd0, last_step};
      INTEGRATOR: read_value = {16'd0, integrator};
      WINDOWS:    read_value = {16'd0, windows};
      default:    read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !request_write)
      read_data <= read_value;
  end

endmodule
