`timescale 1ns/1ps

module fwt_reset_skew_tb;

  localparam real CORE_PERIOD = 9.009;
  localparam real REG_PERIOD  = 37.037;
  localparam real HOLD        = 6.4 * REG_PERIOD;   // over the four-period minimum
  localparam int  ACK_TIMEOUT = 120;                // reg_clk cycles
  localparam int  EARLY       = 0;
  localparam int  LATE        = 1;

  localparam logic [5:0] CTRL   = 6'h00;
  localparam logic [5:0] WSTART = 6'h02;
  localparam logic [5:0] STATUS = 6'h08;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n;
  logic [1:0]  core_rst_n;
  logic [1:0]  reg_req;
  logic [1:0]  reg_we;
  logic [5:0]  reg_addr [2];
  logic [31:0] reg_wdata [2];
  logic [31:0] reg_rdata [2];
  logic [1:0]  reg_ack;

  string side_name [2] = '{"dut_early", "dut_late"};

  // DESIGNS
  // Both take the same stimulus. Only the time at which core_rst_n falls
  // differs, and each has its own host so that each handshake runs on its
  // own reg_ack.
  fwt dut_early (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n[EARLY]),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .smp_valid   (1'b0),
    .smp_data    (160'd0),
    .win_valid   (),
    .win_first   (),
    .win_data    (),
    .win_refresh (),
    .win_update  (),
    .fft_in      (206'd0),
    .fft_out     (),
    .reg_req     (reg_req[EARLY]),
    .reg_we      (reg_we[EARLY]),
    .reg_addr    (reg_addr[EARLY]),
    .reg_wdata   (reg_wdata[EARLY]),
    .reg_rdata   (reg_rdata[EARLY]),
    .reg_ack     (reg_ack[EARLY]),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_clk    (4'd0),
    .scan_in     (16'd0),
    .scan_out    ()
  );

  fwt dut_late (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n[LATE]),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .smp_valid   (1'b0),
    .smp_data    (160'd0),
    .win_valid   (),
    .win_first   (),
    .win_data    (),
    .win_refresh (),
    .win_update  (),
    .fft_in      (206'd0),
    .fft_out     (),
    .reg_req     (reg_req[LATE]),
    .reg_we      (reg_we[LATE]),
    .reg_addr    (reg_addr[LATE]),
    .reg_wdata   (reg_wdata[LATE]),
    .reg_rdata   (reg_rdata[LATE]),
    .reg_ack     (reg_ack[LATE]),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_clk    (4'd0),
    .scan_in     (16'd0),
    .scan_out    ()
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #5.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ERRORS
  int errors = 0;
  int total_errors = 0;

  function automatic void error(int side, string message);
    $display("RESET SKEW ERROR %s: %s [%0.3f ns]", side_name[side], message, $realtime);
    errors++;
  endfunction

  // PORT MONITOR
  // reg_ack and reg_rdata may change only at a rising reg_clk edge, apart
  // from the asynchronous clear of the register port's own reset.
  bit      watching = 0;
  realtime last_edge = 0.0;
  bit      in_transfer [2] = '{0, 0};
  realtime ack_rise [2];
  realtime core_rise [2];

  always @(posedge reg_clk) last_edge = $realtime;

  for (genvar side = 0; side < 2; side++) begin : g_monitor
    int edges_low = 0;
    int edges_high = 0;
    bit holding = 0;
    logic ack_before = 1'b0;

    always @(reg_ack[side] or reg_rdata[side]) begin
      if (watching) begin
        if ($isunknown(reg_ack[side]))
          error(side, $sformatf("reg_ack is %b", reg_ack[side]));
        if (reg_rst_n === 1'b1 && $realtime != last_edge)
          error(side, $sformatf("reg_ack %b reg_rdata %h changed %0.3f ns after the last reg_clk edge",
                                reg_ack[side], reg_rdata[side], $realtime - last_edge));
        if (reg_ack[side] === 1'b1 && ack_before !== 1'b1) ack_rise[side] = $realtime;
      end
      ack_before = reg_ack[side];
    end

    // From the third edge after core_rst_n falls until the second edge after
    // it rises, the port must hold reg_ack and reg_rdata at 0.
    always @(posedge reg_clk) begin
      if (core_rst_n[side] === 1'b0) begin
        edges_high = 0;
        if (edges_low < 3) edges_low++;
        if (edges_low == 3) holding = 1;
      end else begin
        edges_low = 0;
        if (holding && ++edges_high == 2) holding = 0;
      end
    end

    always @(negedge reg_clk) begin
      if (watching) begin
        if ($isunknown(reg_ack[side]))
          error(side, $sformatf("reg_ack is %b", reg_ack[side]));
        if (holding && (reg_ack[side] !== 1'b0 || reg_rdata[side] !== 32'd0))
          error(side, $sformatf("reg_ack %b reg_rdata %h while the core reset is held", reg_ack[side], reg_rdata[side]));
        if (reg_ack[side] === 1'b0 && reg_rdata[side] !== 32'd0)
          error(side, $sformatf("reg_rdata %h while reg_ack is low", reg_rdata[side]));
        if (reg_ack[side] === 1'b1 && !in_transfer[side])
          error(side, "reg_ack high outside a transfer");
      end
    end
  end

  // HOST
  task automatic raise(int side, bit write, logic [5:0] address, logic [31:0] data);
    reg_we[side]    = write;
    reg_addr[side]  = address;
    reg_wdata[side] = data;
    reg_req[side]   = 1'b1;
    in_transfer[side] = 1;
  endtask

  task automatic lower(int side);
    reg_req[side]   = 1'b0;
    reg_we[side]    = 1'bx;
    reg_addr[side]  = 'x;
    reg_wdata[side] = 'x;
  endtask

  task automatic await_ack(int side, output bit seen, output logic [31:0] value);
    int waited = 0;
    seen = 0;
    value = 'x;
    do begin
      @(posedge reg_clk);
      if (++waited > ACK_TIMEOUT) begin
        error(side, $sformatf("no reg_ack for address %h", reg_addr[side]));
        return;
      end
    end while (reg_ack[side] !== 1'b1);
    seen = 1;
    value = reg_rdata[side];
  endtask

  task automatic finish(int side);
    int waited = 0;
    @(negedge reg_clk);
    lower(side);
    do begin
      @(posedge reg_clk);
      if (++waited > ACK_TIMEOUT) begin
        error(side, "reg_ack stuck high after reg_req fell");
        break;
      end
    end while (reg_ack[side] !== 1'b0);
    in_transfer[side] = 0;
  endtask

  task automatic transfer(int side, bit write, logic [5:0] address, logic [31:0] data,
                          output logic [31:0] value);
    bit seen;
    @(negedge reg_clk);
    raise(side, write, address, data);
    await_ack(side, seen, value);
    if (seen) begin
      finish(side);
    end else begin
      lower(side);
      in_transfer[side] = 0;
    end
  endtask

  task automatic write_both(logic [5:0] address, logic [31:0] data);
    logic [31:0] unused [2];
    fork
      transfer(EARLY, 1'b1, address, data, unused[EARLY]);
      transfer(LATE, 1'b1, address, data, unused[LATE]);
    join
  endtask

  task automatic check_read(logic [5:0] address, logic [31:0] expected, string name);
    logic [31:0] value [2];
    fork
      transfer(EARLY, 1'b0, address, 32'd0, value[EARLY]);
      transfer(LATE, 1'b0, address, 32'd0, value[LATE]);
    join
    for (int side = 0; side < 2; side++)
      if (value[side] !== expected)
        error(side, $sformatf("%s reads %h after the core reset, expected %h", name, value[side], expected));
  endtask

  // RUNS
  // Every run starts from both resets together.
  task automatic start_run();
    errors = 0;
    @(negedge reg_clk);
    core_rst_n = 2'b00;
    reg_rst_n  = 1'b0;
    #HOLD;
    core_rst_n = 2'b11;
    reg_rst_n  = 1'b1;
    repeat (10) @(posedge reg_clk);
  endtask

  task automatic end_run(string label);
    if (errors == 0)
      $display("%s: PASS", label);
    else
      $display("%s: FAIL (%0d errors)", label, errors);
    total_errors += errors;
  endtask

  function automatic string held_word(logic write, logic [5:0] address, logic [31:0] data);
    return $sformatf("write %b address %h data %h", write, address, data);
  endfunction

  // Scenario 1. The previous transfer is the arm. core_rst_n falls just
  // before the accepting edge in dut_early and just after it in dut_late.
  // Then the request flop of dut_early is given the value of dut_late
  // (take_request) or its held word is (not take_request), as a core reset
  // that reaches those flops at different times would leave them.
  task automatic skew_run(real skew, bit take_request, logic [5:0] address, logic [31:0] data, string name);
    string   label;
    int      accept_edges;
    realtime accept_edge;
    realtime fall [2];
    logic [31:0] unused [2];
    logic        want_request;
    logic        want_write;
    logic [5:0]  want_address;
    logic [31:0] want_data;
    bit          seen [2];

    label = $sformatf("scenario 1, %s write, %s from dut_late, core_rst_n %0.1f ns each side of the accepting edge",
                      name, take_request ? "request" : "held word", skew);
    start_run();

    // arm, counting the edges from reg_req to the request flop
    fork
      write_both(CTRL, 32'd1);
      begin
        @(posedge reg_req[LATE]);
        accept_edges = 0;
        do begin
          @(posedge reg_clk);
          #0.001;
          accept_edges++;
        end while (dut_late.u_reg_port.request !== 1'b1 && accept_edges < 20);
      end
    join
    if (accept_edges >= 20) error(LATE, "the arm was never taken into u_reg_port.request");
    repeat (10) @(posedge reg_clk);
    if ({dut_early.u_reg_port.request_write, dut_early.u_reg_port.request_address,
         dut_early.u_reg_port.request_data} !== {1'b1, CTRL, 32'd1})
      error(EARLY, $sformatf("held word before the %s write is %s, not the arm", name,
                             held_word(dut_early.u_reg_port.request_write,
                                       dut_early.u_reg_port.request_address,
                                       dut_early.u_reg_port.request_data)));

    // write with the core reset at its accepting edge
    @(negedge reg_clk);
    raise(EARLY, 1'b1, address, data);
    raise(LATE, 1'b1, address, data);
    fork
      begin
        #((accept_edges - 0.5) * REG_PERIOD - skew);
        core_rst_n[EARLY] = 1'b0;
        fall[EARLY] = $realtime;
      end
      begin
        #((accept_edges - 0.5) * REG_PERIOD + skew);
        core_rst_n[LATE] = 1'b0;
        fall[LATE] = $realtime;
        #(HOLD - 2.0 * skew);
        core_rst_n = 2'b11;
        core_rise[EARLY] = $realtime;
        core_rise[LATE] = $realtime;
      end
      begin
        repeat (accept_edges - 1) @(posedge reg_clk);
        #0.001;
        if (dut_late.u_reg_port.request !== 1'b0)
          error(LATE, "u_reg_port.request was set before the expected accepting edge");
        @(posedge reg_clk);
        accept_edge = $realtime;

        // mix just after the edge, before any other event
        #0.001;
        if (dut_late.u_reg_port.request !== 1'b1)
          error(LATE, "u_reg_port.request was not set at the expected accepting edge");
        if (take_request) begin
          want_request = dut_late.u_reg_port.request;
          want_write   = dut_early.u_reg_port.request_write;
          want_address = dut_early.u_reg_port.request_address;
          want_data    = dut_early.u_reg_port.request_data;
          force dut_early.u_reg_port.request = dut_late.u_reg_port.request;
          release dut_early.u_reg_port.request;
        end else begin
          want_request = dut_early.u_reg_port.request;
          want_write   = dut_late.u_reg_port.request_write;
          want_address = dut_late.u_reg_port.request_address;
          want_data    = dut_late.u_reg_port.request_data;
          force dut_early.u_reg_port.request_write   = dut_late.u_reg_port.request_write;
          force dut_early.u_reg_port.request_address = dut_late.u_reg_port.request_address;
          force dut_early.u_reg_port.request_data    = dut_late.u_reg_port.request_data;
          release dut_early.u_reg_port.request_write;
          release dut_early.u_reg_port.request_address;
          release dut_early.u_reg_port.request_data;
        end
        #0.001;
        if ({dut_early.u_reg_port.request, dut_early.u_reg_port.request_write,
             dut_early.u_reg_port.request_address, dut_early.u_reg_port.request_data}
            !== {want_request, want_write, want_address, want_data})
          error(EARLY, "the mixed values did not stay after release");
        $display("  dut_early after the mix: request %b, held word %s", dut_early.u_reg_port.request,
                 held_word(dut_early.u_reg_port.request_write, dut_early.u_reg_port.request_address,
                           dut_early.u_reg_port.request_data));
        $display("  dut_late after the edge: request %b, held word %s", dut_late.u_reg_port.request,
                 held_word(dut_late.u_reg_port.request_write, dut_late.u_reg_port.request_address,
                           dut_late.u_reg_port.request_data));
      end
      await_ack(EARLY, seen[EARLY], unused[EARLY]);
      await_ack(LATE, seen[LATE], unused[LATE]);
    join
    if (!(fall[EARLY] < accept_edge && accept_edge < fall[LATE]))
      error(EARLY, $sformatf("core_rst_n fell at %0.3f and %0.3f ns, not each side of the edge at %0.3f ns",
                             fall[EARLY], fall[LATE], accept_edge));

    // the host completes its transfer, then reads back
    for (int side = 0; side < 2; side++) begin
      if (seen[side] && !(ack_rise[side] > core_rise[side]))
        error(side, $sformatf("the %s write was acknowledged before the core reset ended", name));
      else if (seen[side])
        $display("  %s acknowledged the %s write %0.3f ns after core_rst_n rose", side_name[side], name,
                 ack_rise[side] - core_rise[side]);
    end
    fork
      if (seen[EARLY]) finish(EARLY); else begin lower(EARLY); in_transfer[EARLY] = 0; end
      if (seen[LATE]) finish(LATE); else begin lower(LATE); in_transfer[LATE] = 0; end
    join
    repeat (4) @(posedge reg_clk);
    check_read(CTRL, 32'd0, "CTRL");
    check_read(STATUS, 32'd0, "STATUS");
    if (address != STATUS) check_read(address, data, name);
    end_run(label);
  endtask

  // Scenario 2. A read has been acknowledged with a nonzero value, and
  // core_rst_n falls between reg_clk edges while reg_ack is high. The host
  // lowers reg_req at the falling edge after it sees reg_ack.
  task automatic ack_run(real fraction);
    string       label;
    logic [31:0] value [2];
    bit          seen [2];

    label = $sformatf("scenario 2, core_rst_n falls %0.3f ns after the edge at which the host saw reg_ack",
                      fraction * REG_PERIOD);
    start_run();
    write_both(WSTART, 32'h0000_0A5C);
    repeat (4) @(posedge reg_clk);

    @(negedge reg_clk);
    raise(EARLY, 1'b0, WSTART, 32'd0);
    raise(LATE, 1'b0, WSTART, 32'd0);
    fork
      await_ack(EARLY, seen[EARLY], value[EARLY]);
      await_ack(LATE, seen[LATE], value[LATE]);
    join
    for (int side = 0; side < 2; side++)
      if (value[side] !== 32'h0000_0A5C)
        error(side, $sformatf("WSTART read %h before the core reset, expected 00000a5c", value[side]));

    fork
      begin
        #(fraction * REG_PERIOD);
        for (int side = 0; side < 2; side++)
          if (reg_ack[side] !== 1'b1) error(side, "reg_ack was already low when core_rst_n fell");
        core_rst_n = 2'b00;
        #HOLD;
        core_rst_n = 2'b11;
      end
      if (seen[EARLY]) finish(EARLY); else begin lower(EARLY); in_transfer[EARLY] = 0; end
      if (seen[LATE]) finish(LATE); else begin lower(LATE); in_transfer[LATE] = 0; end
    join
    repeat (4) @(posedge reg_clk);
    check_read(WSTART, 32'd0, "WSTART");
    check_read(CTRL, 32'd0, "CTRL");
    end_run(label);
  endtask

  // SEQUENCE
  initial begin
    reg_req    = 2'bxx;
    reg_we     = 2'bxx;
    core_rst_n = 2'bxx;
    reg_rst_n  = 1'bx;
    #1;
    core_rst_n = 2'b00;
    reg_rst_n  = 1'b0;
    lower(EARLY);
    lower(LATE);
    #HOLD;
    core_rst_n = 2'b11;
    reg_rst_n  = 1'b1;
    watching = 1;

    skew_run(0.1, 1'b1, STATUS, 32'h0000_0600, "STATUS");
    skew_run(0.1, 1'b0, STATUS, 32'h0000_0600, "STATUS");
    skew_run(2.0, 1'b1, STATUS, 32'h0000_0600, "STATUS");
    skew_run(2.0, 1'b0, STATUS, 32'h0000_0600, "STATUS");
    skew_run(0.1, 1'b1, WSTART, 32'h0000_0A5C, "WSTART");
    skew_run(0.1, 1'b0, WSTART, 32'h0000_0A5C, "WSTART");
    ack_run(0.25);
    ack_run(0.75);

    if (total_errors == 0)
      $display("RESET SKEW PASS");
    else
      $display("RESET SKEW FAIL (%0d errors)", total_errors);
    $finish;
  end

  initial begin
    #100us;
    $display("RESET SKEW FAIL: the runs did not end within 100 us");
    $finish;
  end

endmodule
