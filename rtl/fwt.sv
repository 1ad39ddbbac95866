// FFT window tracker of an eight-branch DVB-T 2K diversity receiver.
module fwt #(
  parameter int ENGINES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         smp_valid,
  input  logic [159:0] smp_data,
  output logic         win_valid,
  output logic         win_first,
  output logic [159:0] win_data,
  output logic         win_refresh,
  output logic         win_update,
  input  logic [205:0] fft_in,
  output logic [205:0] fft_out,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_clk,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS
  logic [3:0] clk_group;
  logic       clk_reg;

  for (genvar g = 0; g < 4; g++) begin : g_group
    fwt_clock_mux u_clock_mux (
      .clk_func (core_clk),
      .clk_test (scan_clk[g]),
      .select   (scan_mode),
      .clk_out  (clk_group[g])
    );
  end

  fwt_clock_mux u_reg_clock_mux (
    .clk_func (reg_clk),
    .clk_test (scan_clk[3]),
    .select   (scan_mode),
    .clk_out  (clk_reg)
  );

  // RESETS
  logic rst_n;
  logic reg_rst_sync_n;
  logic core_ready;

  fwt_reset_sync u_core_reset (
    .clk       (clk_group[3]),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n)
  );

  fwt_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (reg_rst_sync_n)
  );

  // The core's reset reaches the register port as a synchronized level, in
  // both directions, so that every flop there sees it at the same edge.
  fwt_sync u_core_state (
    .clk   (clk_reg),
    .rst_n (reg_rst_sync_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // REGISTERS
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        run;
  logic        arm;
  logic [1:0]  guard;
  logic [11:0] wstart;
  logic [7:0]  kp;
  logic [7:0]  ki;
  logic [6:0]  step_limit;
  logic [31:0] threshold;
  logic        tw_we;
  logic [7:0]  tw_addr;
  logic [31:0] tw_wdata;

  fwt_reg_port u_reg_port (
    .clk             (clk_reg),
    .rst_n           (reg_rst_sync_n),
    .core_ready      (core_ready),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  logic        window_begun;
  logic [15:0] windows;
  logic        step_loaded;
  logic        sym_done;
  logic [3:0]  slot_valid;
  logic        step_valid;
  logic [7:0]  step;
  logic        refresh_active;
  logic        profiles_valid;
  logic        overrun;
  logic        held;
  logic [9:0]  q_star;
  logic [31:0] e_star;
  logic [7:0]  step_out;
  logic [10:0] run_start;
  logic [15:0] integ;

  fwt_regs u_regs (
    .clk             (clk_group[3]),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .run             (run),
    .arm             (arm),
    .guard           (guard),
    .wstart          (wstart),
    .kp              (kp),
    .ki              (ki),
    .step_limit      (step_limit),
    .threshold       (threshold),
    .tw_we           (tw_we),
    .tw_addr         (tw_addr),
    .tw_wdata        (tw_wdata),
    .window_begun    (window_begun),
    .windows         (windows),
    .slot_valid      (slot_valid),
    .step_loaded     (step_loaded),
    .refresh_active  (refresh_active),
    .profiles_valid  (profiles_valid),
    .overrun         (overrun),
    .held            (held),
    .q_star          (q_star),
    .e_star          (e_star),
    .step_out        (step_out),
    .run_start       (run_start),
    .integ           (integ)
  );

  // WINDOW CONTROLLER
  logic             sample_valid;
  logic             ring_accept;
  logic [1:0]       ring_slot;
  logic [9:0]       ring_word;
  logic             window_read;
  logic [9:0]       window_word;
  logic             window_capture;
  logic             window_select;
  logic [1:0]       window_slot;
  logic [7:0][19:0] window_sample;
  logic             start_push;
  logic [10:0]      start_value;

  fwt_window_ctrl u_window (
    .clk            (clk_group[0]),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .arm            (arm),
    .guard          (guard),
    .wstart         (wstart),
    .window_begun   (window_begun),
    .windows        (windows),
    .smp_valid      (smp_valid),
    .sample_valid   (sample_valid),
    .ring_accept    (ring_accept),
    .ring_slot      (ring_slot),
    .ring_word      (ring_word),
    .window_read    (window_read),
    .window_word    (window_word),
    .window_capture (window_capture),
    .window_select  (window_select),
    .window_slot    (window_slot),
    .window_sample  (window_sample),
    .win_valid      (win_valid),
    .win_first      (win_first),
    .win_data       (win_data),
    .start_push     (start_push),
    .start_value    (start_value),
    .step_valid     (step_valid),
    .step           (step),
    .step_loaded    (step_loaded)
  );

  // FFT BUS AND PILOT TAP
  logic         stage_valid;
  logic [1:0]   stage_phase;
  logic [10:0]  stage_carrier;
  logic         pilot_valid;
  logic [2:0]   pilot_branch;
  logic [9:0]   pilot_address;
  logic [1:0]   pilot_slot;
  logic [15:0]  pilot_data;

  fwt_bus_pipe u_bus (
    .clk           (clk_group[0]),
    .rst_n         (rst_n),
    .fft_in        (fft_in),
    .stage_valid   (stage_valid),
    .stage_phase   (stage_phase),
    .stage_carrier (stage_carrier),
    .fft_out       (fft_out)
  );

  // The pilot tap's hold register is clocked from group 2, so that group 1
  // stays within a tenth of a quarter of the scan flops.
  fwt_pilot_tap u_pilot (
    .clk           (clk_group[1]),
    .clk_hold_group (clk_group[2]),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .arm           (arm),
    .bus_valid     (stage_valid),
    .bus_phase     (stage_phase),
    .bus_carrier   (stage_carrier),
    .bus_data      (fft_out[191:0]),
    .start_push    (start_push),
    .start_value   (start_value),
    .pilot_valid   (pilot_valid),
    .pilot_branch  (pilot_branch),
    .pilot_address (pilot_address),
    .pilot_slot    (pilot_slot),
    .pilot_data    (pilot_data),
    .sym_done      (sym_done),
    .slot_valid    (slot_valid)
  );

  // BRANCH BUFFERS
  logic [7:0]       ld_start;
  logic [7:0]       ld_valid;
  logic [7:0][15:0] ld_data;

  for (genvar b = 0; b < 8; b++) begin : g_buffer
    fwt_branch_buffer #(
      .BRANCH (b)
    ) u_buffer (
      .clk            (clk_group[b % 4]),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .sample         (smp_data[20*b +: 20]),
      .sample_valid   (sample_valid),
      .ring_accept    (ring_accept),
      .ring_slot      (ring_slot),
      .ring_word      (ring_word),
      .window_read    (window_read),
      .window_word    (window_word),
      .window_capture (window_capture),
      .window_select  (window_select),
      .window_slot    (window_slot),
      .window_sample  (window_sample[b]),
      .pilot_valid    (pilot_valid),
      .pilot_branch   (pilot_branch),
      .pilot_address  (pilot_address),
      .pilot_slot     (pilot_slot),
      .pilot_data     (pilot_data),
      .ld_start       (ld_start[b]),
      .ld_valid       (ld_valid[b]),
      .ld_data        (ld_data[b])
    );
  end

  // REFRESH
  fwt_refresh #(
    .ENGINES (ENGINES)
  ) u_refresh (
    .clk_group      (clk_group),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .arm            (arm),
    .guard          (guard),
    .kp             (kp),
    .ki             (ki),
    .step_limit     (step_limit),
    .threshold      (threshold),
    .tw_we          (tw_we),
    .tw_addr        (tw_addr),
    .tw_wdata       (tw_wdata),
    .sym_done       (sym_done),
    .slot_valid     (slot_valid),
    .ld_start       (ld_start),
    .ld_valid       (ld_valid),
    .ld_data        (ld_data),
    .step_valid     (step_valid),
    .step           (step),
    .refresh_active (refresh_active),
    .profiles_valid (profiles_valid),
    .overrun        (overrun),
    .held           (held),
    .q_star         (q_star),
    .e_star         (e_star),
    .step_out       (step_out),
    .run_start      (run_start),
    .integ          (integ)
  );

  // STATUS PORTS
  always_ff @(posedge clk_group[0] or negedge rst_n) begin
    if (!rst_n) begin
      win_refresh <= 1'b0;
      win_update  <= 1'b0;
    end else begin
      win_refresh <= refresh_active;
      win_update  <= step_loaded;
    end
  end

  // SCAN
  // The chains are stitched after the floorplan.
  assign scan_out = 16'd0;

endmodule
