// Merge: adds the eight power profiles into MG and primes the first window sum.
module fwt_merge (
  input  logic            clk,
  input  logic            clk_mem,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            clear,

  input  logic            mg_start,
  input  logic [9:0]      q0,
  input  logic [1:0]      guard,
  input  logic [7:0]      ir_valid,
  input  logic [7:0][31:0] power,
  input  logic            power_valid,
  output logic            mg_done,
  output logic [41:0]     first_sum,

  input  logic            search_read,
  input  logic [9:0]      search_address,
  output logic [31:0]     mg_data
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

  logic [9:0]  guard_taps;

  logic [7:0][31:0] power_q;
  logic        power_valid_q;
  logic [33:0] half_next [2];
  logic [33:0] half_sum [2];
  logic        half_valid;
  logic [34:0] total;
  logic [9:0]  tap;
  logic [9:0]  offset;

  logic        ram_enable;
  logic        ram_write;
  logic [9:0]  ram_address;
  logic [31:0] ram_write_data;
  logic        ram_window;                // tap within the first search window
  logic        ram_last;
  logic [31:0] ram_read_data;

  assign guard_taps = 10'd96 << guard;

  // ADDER TREE
  // the read-out powers and their half sums load on their valid bits
  logic clk_power;
  logic clk_half;

  fwt_clock_gate u_gate_power (
    .clk (clk), .enable (power_valid || gates_open), .test_enable (scan_en), .gated_clk (clk_power));
  fwt_clock_gate u_gate_half (
    .clk (clk), .enable (power_valid_q || gates_open), .test_enable (scan_en), .gated_clk (clk_half));

  always_ff @(posedge clk_power) begin
    power_q <= power;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid_q <= 1'b0;
      half_valid <= 1'b0;
    end else if (clear) begin
      power_valid_q <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      power_valid_q <= power_valid;
      half_valid <= power_valid_q;
    end
  end

  // a profile that is not valid adds zero
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_next[h] = '0;
      for (int b = 4 * h; b < 4 * h + 4; b++) begin
        half_next[h] = half_next[h] + (ir_valid[b] ? 34'(power_q[b]) : 34'd0);
      end
    end
  end

  always_ff @(posedge clk_half) begin
    half_sum <= half_next;
  end

  assign total = 35'(half_sum[0]) + 35'(half_sum[1]);
  assign offset = tap - q0;

  // MG PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_last <= 1'b0;
      tap <= '0;
      mg_done <= 1'b0;
    end else if (clear) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_last <= 1'b0;
      mg_done <= 1'b0;
    end else begin
      if (mg_start) begin
        tap <= '0;
      end else if (half_valid) begin
        tap <= tap + 10'd1;
      end
      ram_enable <= half_valid || search_read;
      ram_write <= half_valid;
      ram_last <= half_valid && (tap == 10'd1023);
      mg_done <= ram_last;                // the first sum is complete by then
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      ram_address <= tap;
      ram_write_data <= total[34:3];
      ram_window <= (offset < guard_taps);
    end else begin
      ram_address <= search_address;
      ram_window <= 1'b0;
    end
  end

  fwt_sram_1024x32 u_mg (
    .clk        (clk_mem),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ('1),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    mg_data <= ram_read_data;
  end

  // FIRST WINDOW SUM
  always_ff @(posedge clk) begin
    if (mg_start) begin
      first_sum <= '0;
    end else if (ram_enable && ram_write && ram_window) begin
      first_sum <= first_sum + 42'(ram_write_data);
    end
  end

endmodule
