`timescale 1ns/1ps

module fwt_four_state_tb;

  localparam real CORE_PERIOD  = 9.009;
  localparam real REG_PERIOD   = 37.037;
  localparam int  CARRIERS     = 1705;
  localparam int  WINDOWS      = 4;
  localparam int  UPDATES      = 2;
  localparam int  CYCLE_CAP    = 150000;
  localparam int  ACK_TIMEOUT  = 120;      // reg_clk cycles

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n;
  logic         smp_valid;
  logic [159:0] smp_data;
  logic         win_valid;
  logic         win_first;
  logic [159:0] win_data;
  logic         win_refresh;
  logic         win_update;
  logic [205:0] fft_in;
  logic [205:0] fft_out;
  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         scan_mode;
  logic         scan_en;
  logic [3:0]   scan_clk;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  fwt dut (.*);

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #5.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  assign scan_mode = 1'b0;
  assign scan_en   = 1'b0;
  assign scan_clk  = 4'b0;
  assign scan_in   = 16'b0;

  // X CHECKS
  // Each side is judged once its reset has been seen low at two of its edges.
  int  cycle = 0;
  int  core_low = 0;
  int  reg_low = 0;
  bit  core_checked = 0;
  bit  reg_checked = 0;

  function automatic void fail(string message);
    $display("FOUR STATE FAIL: %s [core cycle %0d, %0.3f ns]", message, cycle, $realtime);
    $fatal(1, "four-state check failed");
  endfunction

  function automatic void check_core();
    if (!core_checked) return;
    if ($isunknown(win_valid))    fail($sformatf("win_valid is %b", win_valid));
    if ($isunknown(win_first))    fail($sformatf("win_first is %b", win_first));
    if ($isunknown(win_refresh))  fail($sformatf("win_refresh is %b", win_refresh));
    if ($isunknown(win_update))   fail($sformatf("win_update is %b", win_update));
    if ($isunknown(fft_out[205])) fail($sformatf("fft_out[205] is %b", fft_out[205]));
  endfunction

  function automatic void check_reg();
    if (reg_checked && $isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n === 1'b0 && core_low < 2) core_low++;
    if (core_low >= 2) core_checked = 1;
    check_core();
    check_reg();
    if (cycle > CYCLE_CAP) fail("run did not reach its windows and updates");
  end

  always @(negedge core_clk) begin
    check_core();
    check_reg();
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0 && reg_low < 2) reg_low++;
    if (reg_low >= 2) reg_checked = 1;
    check_reg();
  end

  // SAMPLES
  // A sample every third cycle, the shortest spacing allowed, so that
  // windows come four times faster than in operation.
  logic [63:0] sample_seed = 64'h9E37_79B9_7F4A_7C15;
  int          strobe = 0;
  bit          samples_on = 0;

  function automatic logic [63:0] next_word(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  initial begin
    smp_valid = 1'bx;
    smp_data  = 'x;
  end

  always @(negedge core_clk) begin
    if (samples_on) begin
      strobe = (strobe == 2) ? 0 : strobe + 1;
      smp_valid <= strobe == 0;
      smp_data  <= {next_word(sample_seed), next_word(sample_seed), next_word(sample_seed)};
    end
  end

  // FFT ARRAY
  // Each window returns as one symbol of carriers, one a cycle, 50 cycles
  // after its last sample, with random data.
  logic [63:0] carrier_seed = 64'hD1B5_4A32_D192_ED03;
  bit          carriers_on = 0;
  int          symbols_due[$];
  int          symbol_phase = 0;
  int          carrier = -1;
  int          windows_seen = 0;
  int          updates_seen = 0;
  bit          valid_before = 0;

  initial fft_in = 'x;

  always @(negedge core_clk) begin
    logic [205:0] bus;
    if (carriers_on) begin
      bus = {1'b0, 2'b0, 11'd0, next_word(carrier_seed), next_word(carrier_seed), next_word(carrier_seed)};
      if (carrier < 0 && symbols_due.size() > 0 && cycle >= symbols_due[0]) begin
        void'(symbols_due.pop_front());
        carrier = 0;
      end
      if (carrier >= 0) begin
        bus[205:192] = {1'b1, 2'(symbol_phase), 11'(carrier)};
        carrier++;
        if (carrier == CARRIERS) begin
          carrier = -1;
          symbol_phase = (symbol_phase + 1) % 4;
        end
      end
      fft_in <= bus;
    end
  end

  always @(posedge core_clk) begin
    if (core_checked && core_rst_n) begin
      if (valid_before && !win_valid) begin
        windows_seen++;
        symbols_due.push_back(cycle + 50);
      end
      if (win_update) updates_seen++;
      valid_before = win_valid;
    end
  end

  // REGISTER PORT
  task automatic transfer(input bit write, input logic [5:0] address, input logic [31:0] data,
                          output logic [31:0] read_value);
    int waited;
    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > ACK_TIMEOUT) fail($sformatf("no reg_ack for address %h", address));
    end while (reg_ack !== 1'b1);
    read_value = reg_rdata;
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_we    = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > ACK_TIMEOUT) fail($sformatf("reg_ack stuck after address %h", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'd0, data);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    reg_req   = 1'bx;
    reg_we    = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    core_rst_n = 1'bx;
    reg_rst_n  = 1'bx;
    #1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;

    // inputs become known halfway through the reset
    #(10 * CORE_PERIOD);
    reg_req = 1'b0;
    samples_on = 1;
    carriers_on = 1;
    #(10 * CORE_PERIOD);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    $display("[%0d] resets released", cycle);

    // twiddle table
    reg_write(6'h06, 32'd0);
    for (int k = 0; k < 256; k++)
      reg_write(6'h07, {16'($rtoi($floor(32767.0 * $cos(2.0 * 3.14159265358979 * k / 1024.0) + 0.5))),
                        16'($rtoi($floor(32767.0 * $sin(2.0 * 3.14159265358979 * k / 1024.0) + 0.5)))});
    $display("[%0d] twiddles loaded", cycle);

    // arm
    reg_write(6'h01, 32'd0);
    reg_write(6'h02, 32'd5);
    reg_write(6'h00, 32'd1);
    $display("[%0d] armed", cycle);

    wait (windows_seen >= WINDOWS && updates_seen >= UPDATES);
    $display("[%0d] %0d windows and %0d updates seen", cycle, windows_seen, updates_seen);
    reg_read(6'h08, value);
    $display("[%0d] STATUS %h", cycle, value);
    reg_read(6'h09, value);
    $display("[%0d] PEAK %h", cycle, value);
    repeat (20) @(posedge core_clk);
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
