// Twiddle store: the TW table and its per-butterfly broadcast to the engines.
module fwt_twiddle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        tw_we,
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_wdata,

  input  logic        ifft_start,
  output logic [15:0] tw_cos,
  output logic [15:0] tw_sin,
  output logic        tw_swap
);

  localparam logic [12:0] LAST_BUTTERFLY = 13'd5119;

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

  logic [1:0]  slot;
  logic [12:0] butterfly;
  logic        reading;
  logic [3:0]  stage;
  logic [8:0]  index;                     // twiddle index t, quarter in bit 8
  logic        swap_pending;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic [31:0] tw_q;

  // SCHEDULE
  // The slot follows the engines' slot from ifft_start. The pair of butterfly n is read in the
  // slot 3 before its read of A, and the broadcast changes at the end of its slot 1.
  assign stage = butterfly[12:9];
  assign index = 9'((butterfly[8:0] & ((9'd1 << stage) - 9'd1)) << (4'd9 - stage));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      butterfly <= '0;
      reading <= 1'b0;
    end else if (clear) begin
      reading <= 1'b0;
    end else if (ifft_start) begin
      slot <= 2'd2;
      butterfly <= '0;
      reading <= 1'b1;
    end else begin
      slot <= slot + 2'd1;
      if (reading && slot == 2'd2) begin
        butterfly <= butterfly + 13'd1;
        reading <= (butterfly != LAST_BUTTERFLY);
      end
    end
  end

  // TW PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
    end else begin
      ram_enable <= (reading && slot == 2'd2 && !clear) || (tw_we && !reading);
    end
  end

  // The port registers load for a read or a write and hold otherwise, since
  // the macro uses them only at an access. The read data is taken at the
  // edge after a read, and the broadcast in slot 1 after that.
  logic read_issue;
  logic tw_read;
  logic tw_fresh;
  logic clk_port;
  logic clk_read;
  logic clk_broadcast;

  assign read_issue = reading && slot == 2'd2;

  fwt_clock_gate u_gate_port (
    .clk (clk), .enable (read_issue || tw_we || gates_open), .test_enable (scan_en), .gated_clk (clk_port));

  always_ff @(posedge clk_port) begin
    if (read_issue) begin
      ram_write <= 1'b0;
      ram_address <= index[7:0];
      swap_pending <= index[8];
    end else begin
      ram_write <= 1'b1;
      ram_address <= tw_addr;
    end
    ram_write_data <= tw_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_read <= 1'b0;
      tw_fresh <= 1'b0;
    end else begin
      tw_read <= ram_enable && !ram_write;
      tw_fresh <= tw_read;
    end
  end

  fwt_sram_256x32 u_tw (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ('1),
    .read_data  (ram_read_data)
  );

  fwt_clock_gate u_gate_read (
    .clk (clk), .enable (tw_read || gates_open), .test_enable (scan_en), .gated_clk (clk_read));

  always_ff @(posedge clk_read) begin
    tw_q <= ram_read_data;
  end

  // BROADCAST
  // tw_q changes only at the edge after a read, at slot 0, so a slot-1 load
  // without fresh data would reload the word it holds
  fwt_clock_gate u_gate_broadcast (
    .clk (clk), .enable ((slot == 2'd1 && tw_fresh) || gates_open), .test_enable (scan_en),
    .gated_clk (clk_broadcast));

  always_ff @(posedge clk_broadcast) begin
    tw_cos <= tw_q[31:16];
    tw_sin <= tw_q[15:0];
    tw_swap <= swap_pending;
  end

endmodule
