// LOCKSTEP OF THE ENGINES
// The loads begin together but may end apart, so only their begin is
// compared. Both checks report through the bench's fail(), which the
// bench instance of either top provides.
module fwt_lockstep_check #(
  parameter int ENGINES = 8
) (
  input logic clk,
  input logic rst_n
);

  localparam logic [1:0] LOAD    = 2'd1;   // fwt_engine mode codes
  localparam logic [1:0] IFFT    = 2'd2;
  localparam logic [1:0] READOUT = 2'd3;
  localparam int         FLAGS   = 6;

  typedef logic [FLAGS-1:0] flags_t;

  string flag_names[FLAGS] = '{"IFFT last flag ifft_last", "IFFT done flag ifft_done",
                               "read-out last flag readout_last", "load mode begin",
                               "IFFT mode", "read-out mode"};

  function automatic flags_t flags(logic [1:0] mode, logic [1:0] mode_before, logic ifft_last,
                                   logic ifft_done, logic readout_last);
    flags_t value;
    value[0] = ifft_last;
    value[1] = ifft_done;
    value[2] = readout_last;
    value[3] = mode == LOAD && mode_before != LOAD;
    value[4] = mode == IFFT;
    value[5] = mode == READOUT;
    return value;
  endfunction

  bit         started = 0;                 // the reset has acted
  logic [1:0] leader_before = '0;

  initial bench.engines_watched += ENGINES - 1;

  always @(posedge clk) begin
    if (!rst_n) started <= 1;
    leader_before <= g_engine[0].u_engine.mode;
  end

  for (genvar e = 1; e < ENGINES; e++) begin : g_follower
    logic [1:0] follower_before = '0;
    flags_t     leader;
    flags_t     follower;

    assign leader = flags(g_engine[0].u_engine.mode, leader_before, g_engine[0].u_engine.ifft_last,
                          g_engine[0].u_engine.ifft_done, g_engine[0].u_engine.readout_last);
    assign follower = flags(g_engine[e].u_engine.mode, follower_before, g_engine[e].u_engine.ifft_last,
                            g_engine[e].u_engine.ifft_done, g_engine[e].u_engine.readout_last);

    always @(posedge clk) begin
      if (started && rst_n)
        for (int f = 0; f < FLAGS; f++)
          if (follower[f] !== leader[f])
            bench.fail($sformatf("engine %0d %s is %b, engine 0's is %b", e, flag_names[f], follower[f], leader[f]));
      follower_before <= g_engine[e].u_engine.mode;
    end
  end

endmodule

// READ DATA HOLD
// A wrapper's read data changes only at a read. It is unknown until the
// first read, and again after an access with an unknown enable or write.
module fwt_read_hold_check #(
  parameter int WIDTH = 32
) (
  input logic             clk,
  input logic             enable,
  input logic             write,
  input logic [WIDTH-1:0] read_data
);

  typedef enum int {UNKNOWN, READ, WRITE, IDLE} access_t;

  access_t          previous = UNKNOWN;    // access at the last edge
  bit               defined  = 0;          // a read came before the last edge
  logic [WIDTH-1:0] data_before;           // read data before the last edge
  string            memory;
  int               cut;

  initial begin
    memory = $sformatf("%m");
    cut = memory.len() - 1;
    while (cut > 0 && memory.getc(cut) != ".") cut--;
    memory = memory.substr(0, cut - 1);
    bench.memories_watched++;
  end

  always @(posedge clk) begin
    if (defined && previous == WRITE && read_data !== data_before)
      bench.fail($sformatf("%s read_data changed from %h to %h at a write", memory, data_before, read_data));
    if (defined && previous == IDLE && read_data !== data_before)
      bench.fail($sformatf("%s read_data changed from %h to %h with no access", memory, data_before, read_data));
    if (previous == READ) defined = 1;
    if (previous == UNKNOWN) defined = 0;

    if (enable === 1'b0)                        previous = IDLE;
    else if (enable === 1'b1 && write === 1'b1) previous = WRITE;
    else if (enable === 1'b1 && write === 1'b0) previous = READ;
    else                                        previous = UNKNOWN;
    data_before = read_data;
  end

endmodule

// PILOT STORE
// Every access of a buffer's pilot area goes to the bench: each write, to be
// compared with the estimate that the bench formed as the pilot passed, and
// each load read, so that the bench knows which value every load took.
module fwt_pilot_store_check #(
  parameter int BRANCH = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        write,
  input logic [9:0]  address,
  input logic [63:0] write_data,
  input logic [63:0] write_mask
);

  initial bench.store_buffers_watched++;

  always @(posedge clk)
    if (rst_n === 1'b1 && enable === 1'b1 && address >= 10'd854) begin
      if (write === 1'b1) bench.pilot_written(BRANCH, address, write_mask, write_data);
      else                bench.pilot_loaded(BRANCH, address);
    end

endmodule

// BINDINGS
// The bench that sign-off builds must not reach inside the design, and its
// mutant runs use a flat netlist, so these checks stay out of the files that
// design.json lists. tests/run_bench.sh adds this file to both benches.
bind fwt_refresh fwt_lockstep_check #(.ENGINES(ENGINES)) u_lockstep_check (
  .clk   (clk_group[3]),
  .rst_n (rst_n)
);

bind fwt_sram_1024x64 fwt_read_hold_check #(.WIDTH(64)) u_read_hold_check (
  .clk       (clk),
  .enable    (enable),
  .write     (write),
  .read_data (read_data)
);

bind fwt_sram_1024x32 fwt_read_hold_check #(.WIDTH(32)) u_read_hold_check (
  .clk       (clk),
  .enable    (enable),
  .write     (write),
  .read_data (read_data)
);

bind fwt_sram_256x32 fwt_read_hold_check #(.WIDTH(32)) u_read_hold_check (
  .clk       (clk),
  .enable    (enable),
  .write     (write),
  .read_data (read_data)
);

bind fwt_branch_buffer fwt_pilot_store_check #(.BRANCH(BRANCH)) u_pilot_store_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .enable     (memory_enable),
  .write      (memory_write),
  .address    (memory_address),
  .write_data (memory_write_data),
  .write_mask (memory_write_mask)
);
