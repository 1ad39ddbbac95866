// Butterfly engine: pilot load, in-place IFFT and tap power of one branch at a time.
module fwt_engine #(
  parameter int NB = 1
) (
  input  logic                clk,
  input  logic                clk_mem,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                clear,

  input  logic                ld_start,
  input  logic [3:0]          ld_slot_mask,
  input  logic                ld_branch_hi,
  output logic [NB-1:0]       ld_buffer_start,
  input  logic [NB-1:0]       ld_valid,
  input  logic [NB-1:0][15:0] ld_data,
  output logic                ld_done,

  input  logic                ifft_start,
  input  logic [15:0]         tw_cos,
  input  logic [15:0]         tw_sin,
  input  logic                tw_swap,
  output logic                ifft_done,

  input  logic                mg_start,
  output logic [NB-1:0][31:0] mg_power,
  output logic                mg_valid
);

  localparam logic [9:0]  PILOTS = 10'd569;
  localparam logic [9:0]  LAST_PILOT = 10'd568;
  localparam logic [12:0] LAST_BUTTERFLY = 13'd5119;

  typedef enum logic [1:0] {IDLE, LOAD, IFFT, READOUT} mode_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] stage;
    logic [9:0] address;
  } pending_t;

  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      bitrev10[i] = value[9 - i];
    end
  endfunction

  function automatic logic [9:0] span(input logic [3:0] stage);
    return 10'd1 << stage;
  endfunction

  // address of A: j with a zero put in at bit s
  function automatic logic [9:0] address_a(input logic [8:0] j, input logic [3:0] stage);
    logic [9:0] below;
    below = span(stage) - 10'd1;
    return ({j, 1'b0} & ~{below[8:0], 1'b1}) | ({1'b0, j} & below);
  endfunction

  function automatic logic [31:0] pilot_word(input logic [15:0] pilot);
    return {{pilot[15], pilot[15:8], 7'd0}, {pilot[7], pilot[7:0], 7'd0}};
  endfunction

  function automatic logic signed [15:0] clip16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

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

  mode_t mode;
  logic  active;                          // IR of the upper branch with NB = 2
  logic  port;                            // buffer and IR of the branch in work

  // SRAM PORT
  logic [NB-1:0]  ram_enable;
  logic           ram_write;
  logic [9:0]     ram_address;
  logic [31:0]    ram_write_data;
  logic           ram_zero;               // stage-0 operand beyond the last pilot
  logic           ram_readout;
  logic [NB-1:0][31:0] ram_read_data;
  logic [NB-1:0][31:0] ir_q;

  logic [NB-1:0]  next_enable;
  logic           next_write;
  logic [9:0]     next_address;
  logic [31:0]    next_write_data;
  logic           next_zero;
  logic           next_readout;

  for (genvar k = 0; k < NB; k++) begin : g_ir
    fwt_sram_1024x32 u_ir (
      .clk        (clk_mem),
      .enable     (ram_enable[k]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .write_mask ('1),
      .read_data  (ram_read_data[k])
    );
  end

  // The read data is taken at the edge after each read, and the macro's
  // output changes at no other edge.
  logic ram_read;
  logic clk_ir;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ram_read <= 1'b0;
    else
      ram_read <= (|ram_enable) && !ram_write;
  end

  fwt_clock_gate u_gate_ir (
    .clk (clk), .enable (ram_read || gates_open), .test_enable (scan_en), .gated_clk (clk_ir));

  always_ff @(posedge clk_ir) begin
    ir_q <= ram_read_data;
  end

  // LOAD
  logic [9:0]  load_pilot;
  logic [3:0]  slot_mask;
  logic        load_last;
  logic        load_take;

  assign port = (NB == 2) && active;
  assign load_take = (mode == LOAD) && ld_valid[port];

  // The start goes straight through to the buffer, so that its first read
  // stays in the cycle after ld_start.
  for (genvar k = 0; k < NB; k++) begin : g_ld
    assign ld_buffer_start[k] = ld_start && ((NB == 1) || (ld_branch_hi == 1'(k)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pilot <= '0;
      load_last <= 1'b0;
      ld_done <= 1'b0;
    end else if (clear) begin
      load_last <= 1'b0;
      ld_done <= 1'b0;
    end else if (ld_start) begin
      load_pilot <= '0;
      load_last <= 1'b0;
      ld_done <= 1'b0;
    end else begin
      if (load_take) begin
        load_pilot <= load_pilot + 10'd1;
      end
      load_last <= load_take && (load_pilot == LAST_PILOT);
      if (load_last) begin
        ld_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ld_start) begin
      slot_mask <= ld_slot_mask;
    end
  end

  // IFFT SCHEDULE
  logic [1:0]  slot;                      // access of the current cycle: read A, read B, write A', write B'
  logic [12:0] read_bf;
  logic        read_on;
  pending_t    pending [4];
  logic        ifft_last;

  logic [3:0]  read_stage;
  logic [9:0]  read_a;
  logic [9:0]  read_address;
  logic        write_low;                 // butterfly two back, stages 0-8
  logic        write_power;               // butterfly three back, stage 9
  pending_t    writer;

  assign read_stage = read_bf[12:9];
  assign read_a = address_a(read_bf[8:0], read_stage);
  assign read_address = (slot == 2'd3) ? read_a : (read_a | span(read_stage));
  assign write_low = pending[2].valid && (pending[2].stage != 4'd9);
  assign write_power = pending[3].valid && (pending[3].stage == 4'd9);
  assign writer = write_power ? pending[3] : pending[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      read_bf <= '0;
      read_on <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        pending[i] <= '0;
      end
      ifft_last <= 1'b0;
      ifft_done <= 1'b0;
    end else if (clear) begin
      read_on <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        pending[i] <= '0;
      end
      ifft_last <= 1'b0;
      ifft_done <= 1'b0;
    end else if (ifft_start) begin
      slot <= 2'd2;
      read_bf <= '0;
      read_on <= 1'b1;
      for (int i = 0; i < 4; i++) begin
        pending[i] <= '0;
      end
      ifft_last <= 1'b0;
      ifft_done <= 1'b0;
    end else begin
      if (mode == IFFT) begin
        slot <= slot + 2'd1;
      end
      if (mode == IFFT && slot == 2'd0) begin
        pending[0] <= '{valid: read_on, stage: read_stage, address: read_a};
        for (int i = 1; i < 4; i++) begin
          pending[i] <= pending[i - 1];
        end
        if (read_on) begin
          read_bf <= read_bf + 13'd1;
          read_on <= (read_bf != LAST_BUTTERFLY);
        end
      end
      ifft_last <= (mode == IFFT) && (slot == 2'd2) && write_power && !pending[2].valid;
      ifft_done <= ifft_last;
    end
  end

  // MODE
  logic [9:0] readout_address;
  logic       readout_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      active <= 1'b0;
      readout_address <= '0;
    end else if (clear) begin
      mode <= IDLE;
    end else if (ld_start) begin
      mode <= LOAD;
      active <= (NB == 2) && ld_branch_hi;
    end else if (ifft_start) begin
      mode <= IFFT;
    end else if (mg_start) begin
      mode <= READOUT;
      readout_address <= '0;
    end else begin
      if ((mode == LOAD && load_last) || (mode == IFFT && ifft_last) || (mode == READOUT && readout_last)) begin
        mode <= IDLE;
      end
      if (mode == READOUT) begin
        readout_address <= readout_address + 10'd1;
      end
    end
  end

  assign readout_last = (readout_address == 10'd1023);

  // PORT SELECT
  always_comb begin
    next_enable = '0;
    next_write = 1'b0;
    next_address = read_address;
    next_write_data = ram_write_data;
    next_zero = 1'b0;
    next_readout = 1'b0;
    case (mode)
      LOAD: begin
        next_enable[port] = load_take;
        next_write = 1'b1;
        next_address = bitrev10(load_pilot);
        next_write_data = slot_mask[load_pilot[1:0]] ? pilot_word(ld_data[port]) : '0;
      end
      IFFT: begin
        if (slot == 2'd3 || slot == 2'd0) begin
          // a stage-0 operand beyond the last pilot is zero, so it is not read
          next_zero = (read_stage == 4'd0) && (bitrev10(read_address) >= PILOTS);
          next_enable[port] = read_on && !next_zero;
        end else begin
          next_enable[port] = write_low || write_power;
          next_write = 1'b1;
          next_address = (slot == 2'd1) ? writer.address : (writer.address | span(writer.stage));
        end
      end
      READOUT: begin
        next_enable = '1;
        next_address = readout_address;
        next_readout = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_readout <= 1'b0;
    end else if (clear) begin
      ram_enable <= '0;
      ram_readout <= 1'b0;
    end else begin
      ram_enable <= next_enable;
      ram_readout <= next_readout;
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= next_write;
    ram_address <= next_address;
    ram_zero <= next_zero;
  end

  // BUTTERFLY DATA PATH
  logic        zero_access;
  logic        zero_data;
  logic        readout_access;
  logic        readout_data;
  logic [31:0] operand;
  logic [31:0] operand_a;
  logic [31:0] operand_a_late;
  logic signed [15:0] operand_bq;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;
  logic        twiddle_swap;
  logic        swap_late;

  logic signed [15:0] mul_x [2];
  logic signed [15:0] mul_y [2];
  logic signed [23:0] part_high [2];
  logic signed [24:0] part_low [2];
  logic signed [31:0] product [2];
  logic signed [31:0] product_hold [2];

  logic signed [17:0] bw_i;
  logic signed [17:0] bw_q;
  logic [31:0] result_a;
  logic [31:0] result_b;
  logic [31:0] power;

  logic signed [32:0] real_direct;
  logic signed [32:0] real_swapped;
  logic signed [32:0] imag_direct;
  logic signed [32:0] imag_swapped;
  logic signed [18:0] sum_ai;
  logic signed [18:0] sum_aq;
  logic signed [18:0] sum_bi;
  logic signed [18:0] sum_bq;

  always_ff @(posedge clk) begin
    zero_access <= ram_zero;
    zero_data <= zero_access;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_access <= 1'b0;
      readout_data <= 1'b0;
    end else begin
      readout_access <= ram_readout;
      readout_data <= readout_access;
    end
  end

  assign operand = zero_data ? 32'd0 : ir_q[port];

  // CLOCK GATES
  // Below the engine's own gate: the butterfly registers load in one slot of
  // four, the multipliers in the IFFT, and the write data in the load and in
  // the IFFT's write-data slots.
  logic in_ifft;
  logic clk_slot0;
  logic clk_slot2;
  logic clk_slot3;
  logic clk_power;
  logic clk_multiply;
  logic clk_write_data;

  assign in_ifft = mode == IFFT;

  fwt_clock_gate u_gate_slot0 (
    .clk (clk), .enable ((in_ifft && slot == 2'd0) || gates_open), .test_enable (scan_en), .gated_clk (clk_slot0));
  fwt_clock_gate u_gate_slot2 (
    .clk (clk), .enable ((in_ifft && slot == 2'd2) || gates_open), .test_enable (scan_en), .gated_clk (clk_slot2));
  fwt_clock_gate u_gate_slot3 (
    .clk (clk), .enable ((in_ifft && slot == 2'd3) || gates_open), .test_enable (scan_en), .gated_clk (clk_slot3));

  fwt_clock_gate u_gate_power (
    .clk (clk), .enable ((in_ifft && !slot[1]) || gates_open), .test_enable (scan_en), .gated_clk (clk_power));
  fwt_clock_gate u_gate_multiply (
    .clk (clk), .enable (in_ifft || gates_open), .test_enable (scan_en), .gated_clk (clk_multiply));
  fwt_clock_gate u_gate_write_data (
    .clk (clk), .enable (mode == LOAD || (in_ifft && slot[0] != slot[1]) || gates_open), .test_enable (scan_en),
    .gated_clk (clk_write_data));

  // the store changes the broadcast once a butterfly, two cycles ahead of this load
  always_ff @(posedge clk_slot2) begin
    twiddle_cos <= tw_cos;
    twiddle_sin <= tw_sin;
    twiddle_swap <= tw_swap;
  end

  // operands: B times (C, S) in slots 3 and 0, squares of A' and B' in slots 1 and 2
  always_ff @(posedge clk_slot2) begin
    operand_a <= operand;
    operand_a_late <= operand_a;
    swap_late <= twiddle_swap;
  end

  always_ff @(posedge clk_slot3) begin
    operand_bq <= operand[15:0];
  end

  always_ff @(posedge clk_multiply) begin
    case (slot)
      2'd3: begin
        mul_x[0] <= operand[31:16];
        mul_y[0] <= twiddle_cos;
        mul_x[1] <= operand[31:16];
        mul_y[1] <= twiddle_sin;
      end
      2'd0: begin
        mul_x[0] <= operand_bq;
        mul_y[0] <= twiddle_sin;
        mul_x[1] <= operand_bq;
        mul_y[1] <= twiddle_cos;
      end
      2'd1: begin
        mul_x[0] <= result_a[31:16];
        mul_y[0] <= result_a[31:16];
        mul_x[1] <= result_a[15:0];
        mul_y[1] <= result_a[15:0];
      end
      default: begin
        mul_x[0] <= result_b[31:16];
        mul_y[0] <= result_b[31:16];
        mul_x[1] <= result_b[15:0];
        mul_y[1] <= result_b[15:0];
      end
    endcase
  end

  // multipliers, split over two stages
  always_ff @(posedge clk_multiply) begin
    for (int k = 0; k < 2; k++) begin
      part_high[k] <= mul_x[k] * $signed(mul_y[k][15:8]);
      part_low[k] <= mul_x[k] * $signed({1'b0, mul_y[k][7:0]});
      product[k] <= (32'(part_high[k]) <<< 8) + 32'(part_low[k]);
    end
  end

  // B x W, rounded. The quarter turn (C, S) = (-S', C') is applied to the sums rather than to
  // the twiddle, so that negating a table value of -32768 needs no 17-bit operand.
  assign real_direct = 33'(product_hold[0]) - 33'(product[0]) + 33'sd16384;
  assign real_swapped = 33'sd16384 - 33'(product_hold[1]) - 33'(product[1]);
  assign imag_direct = 33'(product_hold[1]) + 33'(product[1]) + 33'sd16384;
  assign imag_swapped = real_direct;

  assign sum_ai = 19'(signed'(operand_a_late[31:16])) + 19'(bw_i) + 19'sd1;
  assign sum_aq = 19'(signed'(operand_a_late[15:0])) + 19'(bw_q) + 19'sd1;
  assign sum_bi = 19'(signed'(operand_a_late[31:16])) - 19'(bw_i) + 19'sd1;
  assign sum_bq = 19'(signed'(operand_a_late[15:0])) - 19'(bw_q) + 19'sd1;

  always_ff @(posedge clk_slot2) begin
    product_hold <= product;
  end

  always_ff @(posedge clk_slot3) begin
    bw_i <= swap_late ? real_swapped[32:15] : real_direct[32:15];
    bw_q <= swap_late ? imag_swapped[32:15] : imag_direct[32:15];
  end

  always_ff @(posedge clk_slot0) begin
    result_a <= {clip16(sum_ai[18:1]), clip16(sum_aq[18:1])};
    result_b <= {clip16(sum_bi[18:1]), clip16(sum_bq[18:1])};
  end

  always_ff @(posedge clk_power) begin
    power <= product[0] + product[1];
  end

  // write data, one cycle ahead of the write
  always_ff @(posedge clk_write_data) begin
    if (mode == IFFT && slot == 2'd1) begin
      ram_write_data <= write_power ? power : result_a;
    end else if (mode == IFFT && slot == 2'd2) begin
      ram_write_data <= write_power ? power : result_b;
    end else begin
      ram_write_data <= next_write_data;
    end
  end

  // MERGE READ-OUT
  assign mg_power = ir_q;
  assign mg_valid = readout_data;

  // CHECKS
  // butterfly of the previous stage that wrote the word
  function automatic logic [12:0] last_writer(input logic [9:0] address, input logic [3:0] stage);
    logic [3:0] previous;
    logic [9:0] below;
    logic [9:0] j;
    previous = stage - 4'd1;
    below = span(previous) - 10'd1;
    j = ((address >> 1) & ~below) | (address & below);
    return {previous, j[8:0]};
  endfunction

  // a read of stage s comes after the write of that word in stage s - 1
  assert property (@(posedge clk) disable iff (!rst_n)
    (mode == IFFT && read_on && (slot == 2'd3 || slot == 2'd0) && read_stage != 4'd0)
      |-> (last_writer(read_address, read_stage) + 13'd2 < read_bf));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(load_take && load_last));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_low && write_power));

endmodule
