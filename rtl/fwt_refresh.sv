// Refresh side: sequencer, twiddle store, engines, merge, search and tracking loop.
module fwt_refresh #(
  parameter int ENGINES = 8
) (
  input  logic [3:0]       clk_group,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             run,
  input  logic             arm,
  input  logic [1:0]       guard,
  input  logic [7:0]       kp,
  input  logic [7:0]       ki,
  input  logic [6:0]       step_limit,
  input  logic [31:0]      threshold,
  input  logic             tw_we,
  input  logic [7:0]       tw_addr,
  input  logic [31:0]      tw_wdata,

  input  logic             sym_done,
  input  logic [3:0]       slot_valid,

  output logic [7:0]       ld_start,
  input  logic [7:0]       ld_valid,
  input  logic [7:0][15:0] ld_data,

  output logic             step_valid,
  output logic [7:0]       step,

  output logic             refresh_active,
  output logic             profiles_valid,
  output logic             overrun,
  output logic             held,
  output logic [9:0]       q_star,
  output logic [31:0]      e_star,
  output logic [7:0]       step_out,
  output logic [10:0]      run_start,
  output logic [15:0]      integ
);

  localparam int NB = 8 / ENGINES;

  // CONTROL WIRES
  logic               clear;
  logic [ENGINES-1:0] eng_clk_en;
  logic               ms_clk_en;
  logic               load_start;
  logic [3:0]         ld_slot_mask;
  logic               ld_branch_hi;
  logic [ENGINES-1:0] ld_done;
  logic               ifft_start;
  logic [ENGINES-1:0] ifft_done;
  logic               mg_start;
  logic [7:0]         ir_valid;
  logic               mg_done;
  logic [9:0]         q0;
  logic               search_last_read;

  logic [15:0]        tw_cos;
  logic [15:0]        tw_sin;
  logic               tw_swap;

  logic [ENGINES-1:0] engine_clk;
  logic               ms_clk;
  logic [ENGINES-1:0] power_valid;
  logic [7:0][31:0]   power;

  logic [41:0]        first_sum;
  logic               search_read;
  logic [9:0]         search_address;
  logic [31:0]        mg_data;
  logic               search_done;
  logic [9:0]         search_tap;
  logic [41:0]        search_energy;

  // SEQUENCER AND LOOP
  fwt_sequencer #(.ENGINES(ENGINES)) u_sequencer (
    .clk              (clk_group[3]),
    .rst_n            (rst_n),
    .run              (run),
    .arm              (arm),
    .sym_done         (sym_done),
    .slot_valid       (slot_valid),
    .refresh_active   (refresh_active),
    .profiles_valid   (profiles_valid),
    .overrun          (overrun),
    .eng_clk_en       (eng_clk_en),
    .ms_clk_en        (ms_clk_en),
    .clear            (clear),
    .ld_start         (load_start),
    .ld_slot_mask     (ld_slot_mask),
    .ld_branch_hi     (ld_branch_hi),
    .ld_done          (ld_done),
    .ifft_start       (ifft_start),
    .ifft_done        (ifft_done[0]),
    .mg_start         (mg_start),
    .ir_valid         (ir_valid),
    .mg_done          (mg_done),
    .q0               (q0),
    .run_start        (run_start),
    .search_last_read (search_last_read),
    .step_valid       (step_valid)
  );

  fwt_tracker u_tracker (
    .clk            (clk_group[3]),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .arm            (arm),
    .kp             (kp),
    .ki             (ki),
    .step_limit     (step_limit),
    .threshold      (threshold),
    .profiles_valid (profiles_valid),
    .search_done    (search_done),
    .search_tap     (search_tap),
    .search_energy  (search_energy),
    .step_valid     (step_valid),
    .step           (step),
    .held           (held),
    .q_star         (q_star),
    .e_star         (e_star),
    .step_out       (step_out),
    .run_start      (run_start),
    .integ          (integ)
  );

  // TWIDDLE STORE
  fwt_twiddle u_twiddle (
    .clk        (clk_group[2]),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .tw_we      (tw_we),
    .tw_addr    (tw_addr),
    .tw_wdata   (tw_wdata),
    .ifft_start (ifft_start),
    .tw_cos     (tw_cos),
    .tw_sin     (tw_sin),
    .tw_swap    (tw_swap)
  );

  // ENGINES
  // engine e serves branches e and e + 4 with four engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [NB-1:0]       engine_ld_start;
    logic [NB-1:0]       engine_ld_valid;
    logic [NB-1:0][15:0] engine_ld_data;
    logic [NB-1:0][31:0] engine_power;

    for (genvar k = 0; k < NB; k++) begin : g_branch
      assign ld_start[e + ENGINES * k] = engine_ld_start[k];
      assign engine_ld_valid[k] = ld_valid[e + ENGINES * k];
      assign engine_ld_data[k] = ld_data[e + ENGINES * k];
      assign power[e + ENGINES * k] = engine_power[k];
    end

    fwt_clock_gate u_gate (
      .clk         (clk_group[e % 4]),
      .enable      (eng_clk_en[e]),
      .test_enable (scan_en),
      .gated_clk   (engine_clk[e])
    );

    fwt_engine #(.NB(NB)) u_engine (
      .clk             (engine_clk[e]),
      .clk_mem         (clk_group[e % 4]),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .clear           (clear),
      .ld_start        (load_start),
      .ld_slot_mask    (ld_slot_mask),
      .ld_branch_hi    (ld_branch_hi),
      .ld_buffer_start (engine_ld_start),
      .ld_valid        (engine_ld_valid),
      .ld_data         (engine_ld_data),
      .ld_done         (ld_done[e]),
      .ifft_start      (ifft_start),
      .tw_cos          (tw_cos),
      .tw_sin          (tw_sin),
      .tw_swap         (tw_swap),
      .ifft_done       (ifft_done[e]),
      .mg_start        (mg_start),
      .mg_power        (engine_power),
      .mg_valid        (power_valid[e])
    );
  end

  // MERGE AND SEARCH
  fwt_clock_gate u_ms_gate (
    .clk         (clk_group[2]),
    .enable      (ms_clk_en),
    .test_enable (scan_en),
    .gated_clk   (ms_clk)
  );

  fwt_merge u_merge (
    .clk            (ms_clk),
    .clk_mem        (clk_group[2]),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .mg_start       (mg_start),
    .q0             (q0),
    .guard          (guard),
    .ir_valid       (ir_valid),
    .power          (power),
    .power_valid    (power_valid[0]),
    .mg_done        (mg_done),
    .first_sum      (first_sum),
    .search_read    (search_read),
    .search_address (search_address),
    .mg_data        (mg_data)
  );

  fwt_search u_search (
    .clk          (ms_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (mg_done),
    .q0           (q0),
    .guard        (guard),
    .first_sum    (first_sum),
    .read_request (search_read),
    .read_address (search_address),
    .mg_data      (mg_data),
    .last_read    (search_last_read),
    .done         (search_done),
    .best_tap     (search_tap),
    .best_energy  (search_energy)
  );

endmodule
