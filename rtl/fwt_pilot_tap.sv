// Pilot tap: scattered pilots off the first bus stage, rotated and written to the buffers.
module fwt_pilot_tap (
  input  logic         clk,
  input  logic         clk_hold_group,     // the same clock in func, another scan group
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic         arm,

  // carrier fields of the first bus stage and data of the second
  input  logic         bus_valid,
  input  logic [1:0]   bus_phase,
  input  logic [10:0]  bus_carrier,
  input  logic [191:0] bus_data,

  // running starts of the windows issued
  input  logic         start_push,
  input  logic [10:0]  start_value,

  // pilot writes, broadcast to the buffers
  output logic         pilot_valid,
  output logic [2:0]   pilot_branch,
  output logic [9:0]   pilot_address,
  output logic [1:0]   pilot_slot,
  output logic [15:0]  pilot_data,

  // refresh trigger
  output logic         sym_done,
  output logic [3:0]   slot_valid
);

  localparam int          CARRIERS      = 1705;
  localparam logic [10:0] LAST_CARRIER  = 11'd1704;
  localparam logic [10:0] CENTRE        = 11'd852;
  localparam logic [9:0]  PILOT_BASE    = 10'd854;
  localparam logic [7:0]  THIRD_INVERSE = 8'd171;
  localparam int          STAGES        = 12;

  // w_0 to w_10 are one, w_k = w_(k-9) xor w_(k-11), and zero past the last carrier
  function automatic logic [2047:0] reference_sequence();
    logic [2047:0] sequence_bits;
    sequence_bits = '0;
    for (int k = 0; k < CARRIERS; k++)
      sequence_bits[k] = (k < 11) ? 1'b1 : sequence_bits[k-9] ^ sequence_bits[k-11];
    return sequence_bits;
  endfunction

  localparam logic [2047:0] REFERENCE = reference_sequence();

  // round(2^16 atan(2^-i) / 2 pi)
  localparam logic [16:0] ARCTANGENT [12] = '{
    17'd8192, 17'd4836, 17'd2555, 17'd1297, 17'd651, 17'd326,
    17'd163,  17'd81,   17'd41,   17'd20,   17'd10,  17'd5
  };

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

  // PILOT DETECT
  // k mod 12 from the base-4 digits of k / 4, whose sum keeps the residue mod 3
  logic [3:0]  digit_sum;
  logic [1:0]  residue;
  logic [3:0]  carrier_mod12;
  logic [3:0]  phase_offset;
  logic [10:0] last_carrier;
  logic        pilot_seen;

  assign digit_sum = 4'(bus_carrier[3:2]) + 4'(bus_carrier[5:4]) + 4'(bus_carrier[7:6])
                   + 4'(bus_carrier[9:8]) + 4'(bus_carrier[10]);

  always_comb begin
    case (digit_sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: residue = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       residue = 2'd1;
      default:                              residue = 2'd2;
    endcase
  end

  assign carrier_mod12 = {residue, bus_carrier[1:0]};
  assign phase_offset  = 4'(bus_phase) * 4'd3;

  always_comb begin
    case (bus_phase)
      2'd0:    last_carrier = 11'd1704;
      2'd1:    last_carrier = 11'd1695;
      2'd2:    last_carrier = 11'd1698;
      default: last_carrier = 11'd1701;
    endcase
  end

  assign pilot_seen = bus_valid && run && !arm && bus_carrier <= LAST_CARRIER
                   && carrier_mod12 == phase_offset;

  // A pilot is k = 12 p + 3 phase, so k / 4 less (3 phase) / 4 is exactly
  // 3 p, and p is its product with the inverse of 3 modulo 256.
  logic [7:0] triple_word;
  logic [7:0] pilot_word;

  assign triple_word = bus_carrier[9:2] - 8'(phase_offset[3:2]);
  assign pilot_word  = triple_word * THIRD_INVERSE;

  // The detect is registered, and the pilot's data is then on the second bus stage.
  logic        is_pilot;
  logic        is_last;
  logic        pilot_sign;
  logic [1:0]  pilot_phase;
  logic [10:0] pilot_carrier;
  logic [9:0]  pilot_word_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      is_pilot <= 1'b0;
    else
      is_pilot <= pilot_seen;
  end

  always_ff @(posedge clk) begin
    is_last            <= bus_carrier == last_carrier;
    pilot_sign         <= REFERENCE[bus_carrier];
    pilot_phase        <= bus_phase;
    pilot_carrier      <= bus_carrier;
    pilot_word_address <= PILOT_BASE + 10'(pilot_word);
  end

  // START QUEUE
  logic [10:0] queue [4];
  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [1:0]  queue_tail;

  // SYMBOL
  logic        in_symbol;
  logic        keep_symbol;
  logic [10:0] symbol_start;
  logic        keep_now;
  logic [10:0] start_now;

  assign keep_now   = in_symbol ? keep_symbol : queue_count != 3'd0;
  assign start_now  = in_symbol ? symbol_start : queue[queue_head];
  assign queue_pop  = is_pilot && is_last && keep_now;
  assign queue_push = start_push && queue_count != 3'd4;
  assign queue_tail = queue_head + queue_count[1:0];

  // each entry loads only when a start is pushed into it
  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic clk_entry;

    fwt_clock_gate u_gate_entry (
      .clk (clk), .enable ((queue_push && queue_tail == 2'(q)) || gates_open), .test_enable (scan_en),
      .gated_clk (clk_entry));

    logic [10:0] entry;

    always_ff @(posedge clk_entry) begin
      entry <= start_value;
    end

    assign queue[q] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head   <= 2'd0;
      queue_count  <= 3'd0;
      in_symbol    <= 1'b0;
      keep_symbol  <= 1'b0;
      symbol_start <= 11'd0;
    end else if (arm) begin
      queue_head   <= 2'd0;
      queue_count  <= 3'd0;
      in_symbol    <= 1'b0;
      keep_symbol  <= 1'b0;
    end else begin
      queue_head  <= queue_head + 2'(queue_pop);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (is_pilot) begin
        in_symbol    <= !is_last;
        keep_symbol  <= keep_now;
        symbol_start <= start_now;
      end
    end
  end

  // CAPTURE
  // Pilots of one symbol are twelve cycles apart, but the first pilot of a
  // symbol that follows at once comes four cycles after the last one. A
  // pilot that arrives while the feed still runs waits in the hold register.
  logic         capture_valid;
  logic [191:0] capture_data;
  logic [10:0]  capture_carrier;
  logic [9:0]   capture_address;
  logic [10:0]  capture_start;
  logic [1:0]   capture_slot;
  logic         capture_last;
  logic         capture_sign;
  logic         feed_active;
  logic [2:0]   feed_branch;

  logic         take;                    // a pilot of a kept symbol
  logic         capture_busy;
  logic         load_bus;
  logic         load_hold;
  logic         hold_in;
  logic         hold_valid;
  logic [191:0] hold_data;
  logic [10:0]  hold_carrier;
  logic [9:0]   hold_address;
  logic [10:0]  hold_start;
  logic [1:0]   hold_slot;
  logic         hold_last;
  logic         hold_sign;

  assign take         = is_pilot && keep_now && !arm;
  assign capture_busy = capture_valid || (feed_active && feed_branch != 3'd7);
  assign load_hold    = hold_valid && !capture_busy;
  assign load_bus     = take && !capture_busy && !hold_valid;
  assign hold_in      = take && (capture_busy || hold_valid);

  // HOLD
  logic clk_hold;

  fwt_clock_gate u_gate_hold (
    .clk (clk_hold_group), .enable (hold_in || gates_open), .test_enable (scan_en), .gated_clk (clk_hold));

  always_ff @(posedge clk_hold) begin
    hold_data    <= bus_data;
    hold_carrier <= pilot_carrier;
    hold_address <= pilot_word_address;
    hold_start   <= start_now;
    hold_slot    <= pilot_phase;
    hold_last    <= is_last;
    hold_sign    <= pilot_sign;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (arm)
      hold_valid <= 1'b0;
    else if (hold_in)
      hold_valid <= 1'b1;
    else if (load_hold)
      hold_valid <= 1'b0;
  end

  // the branches are fed from the low end as the register shifts
  logic clk_capture_data;
  logic clk_capture_tag;

  fwt_clock_gate u_gate_capture_data (
    .clk (clk), .enable (load_bus || load_hold || feed_active || gates_open), .test_enable (scan_en),
    .gated_clk (clk_capture_data));
  fwt_clock_gate u_gate_capture_tag (
    .clk (clk), .enable (load_bus || load_hold || gates_open), .test_enable (scan_en),
    .gated_clk (clk_capture_tag));

  always_ff @(posedge clk_capture_data) begin
    if (load_hold)
      capture_data <= hold_data;
    else if (load_bus)
      capture_data <= bus_data;
    else
      capture_data <= capture_data >> 24;
  end

  always_ff @(posedge clk_capture_tag) begin
    if (load_hold) begin
      capture_carrier <= hold_carrier;
      capture_address <= hold_address;
      capture_start   <= hold_start;
      capture_slot    <= hold_slot;
      capture_last    <= hold_last;
      capture_sign    <= hold_sign;
    end else begin
      capture_carrier <= pilot_carrier;
      capture_address <= pilot_word_address;
      capture_start   <= start_now;
      capture_slot    <= pilot_phase;
      capture_last    <= is_last;
      capture_sign    <= pilot_sign;
    end
  end

  // ANGLE AND ADDRESS
  logic [10:0] angle;
  logic [9:0]  address;
  logic [1:0]  slot;
  logic        last;
  logic        sign;
  logic [10:0] offset;

  assign offset = CENTRE - capture_carrier;

  logic clk_angle;

  fwt_clock_gate u_gate_angle (
    .clk (clk), .enable (capture_valid || gates_open), .test_enable (scan_en), .gated_clk (clk_angle));

  always_ff @(posedge clk_angle) begin
    angle   <= offset * capture_start;
    address <= capture_address;
    slot    <= capture_slot;
    last    <= capture_last;
    sign    <= capture_sign;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      feed_active   <= 1'b0;
      feed_branch   <= 3'd0;
    end else begin
      capture_valid <= (load_bus || load_hold) && !arm;
      if (capture_valid) begin
        feed_active <= 1'b1;
        feed_branch <= 3'd0;
      end else if (feed_active) begin
        feed_branch <= feed_branch + 3'd1;
        if (feed_branch == 3'd7)
          feed_active <= 1'b0;
      end
    end
  end

  // SIGN STRIP AND QUARTER TURN
  // Both are sign changes, so each output is one conditional negation of I or Q.
  logic signed [11:0] feed_i;
  logic signed [11:0] feed_q;
  logic               swap;
  logic               negate_x;
  logic               negate_y;
  logic signed [12:0] source_x;
  logic signed [12:0] source_y;
  logic signed [12:0] turned_x;
  logic signed [12:0] turned_y;

  assign feed_i   = capture_data[23:12];
  assign feed_q   = capture_data[11:0];
  assign swap     = angle[9];
  assign negate_x = sign ^ (angle[10] ^ angle[9]);
  assign negate_y = sign ^ angle[10];
  assign source_x = swap ? 13'(feed_q) : 13'(feed_i);
  assign source_y = swap ? 13'(feed_i) : 13'(feed_q);
  assign turned_x = negate_x ? -source_x : source_x;
  assign turned_y = negate_y ? -source_y : source_y;

  // CORDIC
  // One iteration a stage, with the write tag travelling beside the vector.
  // Each stage loads when the stage before it holds a valid vector.
  logic signed [15:0] stage_x [STAGES+1];
  logic signed [15:0] stage_y [STAGES+1];
  logic signed [16:0] stage_z [STAGES+1];
  logic [STAGES:0]    stage_valid;           // packed, since readers number an unpacked array's bits in different orders
  logic [2:0]         stage_branch [STAGES+1];
  logic [9:0]         stage_address [STAGES+1];
  logic [1:0]         stage_slot [STAGES+1];
  logic               stage_last [STAGES+1];

  logic [STAGES:0] clk_stage;

  fwt_clock_gate u_gate_stage_0 (
    .clk (clk), .enable (feed_active || gates_open), .test_enable (scan_en), .gated_clk (clk_stage[0]));

  // a counts 2^-11 of a turn and z counts 2^-16, so z starts at 32 a
  always_ff @(posedge clk_stage[0]) begin
    stage_x[0]       <= 16'(turned_x) <<< 2;
    stage_y[0]       <= 16'(turned_y) <<< 2;
    stage_z[0]       <= {3'd0, angle[8:0], 5'd0};
    stage_branch[0]  <= feed_branch;
    stage_address[0] <= address;
    stage_slot[0]    <= slot;
    stage_last[0]    <= last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid[0] <= 1'b0;
    else
      stage_valid[0] <= feed_active && !arm;
  end

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    fwt_clock_gate u_gate_stage (
      .clk (clk), .enable (stage_valid[i] || gates_open), .test_enable (scan_en), .gated_clk (clk_stage[i+1]));

    // each stage's registers sit on their own gated clock
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [16:0] z;
    logic [2:0]         branch;
    logic [9:0]         word_address;
    logic [1:0]         word_slot;
    logic               word_last;

    always_ff @(posedge clk_stage[i+1]) begin
      if (!stage_z[i][16]) begin
        x <= stage_x[i] - (stage_y[i] >>> i);
        y <= stage_y[i] + (stage_x[i] >>> i);
        z <= stage_z[i] - ARCTANGENT[i];
      end else begin
        x <= stage_x[i] + (stage_y[i] >>> i);
        y <= stage_y[i] - (stage_x[i] >>> i);
        z <= stage_z[i] + ARCTANGENT[i];
      end
      branch       <= stage_branch[i];
      word_address <= stage_address[i];
      word_slot    <= stage_slot[i];
      word_last    <= stage_last[i];
    end

    assign stage_x[i+1]       = x;
    assign stage_y[i+1]       = y;
    assign stage_z[i+1]       = z;
    assign stage_branch[i+1]  = branch;
    assign stage_address[i+1] = word_address;
    assign stage_slot[i+1]    = word_slot;
    assign stage_last[i+1]    = word_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        stage_valid[i+1] <= 1'b0;
      else
        stage_valid[i+1] <= stage_valid[i] && !arm;
    end
  end

  // ROUND AND CLIP
  function automatic logic [7:0] saturate(logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = (17'(value) + 17'sd64) >>> 7;
    if (rounded > 17'sd127)
      return 8'h7F;
    else if (rounded < -17'sd128)
      return 8'h80;
    else
      return rounded[7:0];
  endfunction

  logic output_last;
  logic clk_output;

  fwt_clock_gate u_gate_output (
    .clk (clk), .enable (stage_valid[STAGES] || gates_open), .test_enable (scan_en), .gated_clk (clk_output));

  always_ff @(posedge clk_output) begin
    pilot_branch  <= stage_branch[STAGES];
    pilot_address <= stage_address[STAGES];
    pilot_slot    <= stage_slot[STAGES];
    pilot_data    <= {saturate(stage_x[STAGES]), saturate(stage_y[STAGES])};
    output_last   <= stage_last[STAGES];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pilot_valid <= 1'b0;
    else
      pilot_valid <= stage_valid[STAGES] && !arm;
  end

  // SYMBOL DONE
  // Raised three cycles after branch 7's write leaves, when its buffer has
  // served the pending write even behind a window read.
  logic [1:0] done_delay;
  logic [1:0] done_slot [2];

  always_ff @(posedge clk) begin
    done_slot[0] <= pilot_slot;
    done_slot[1] <= done_slot[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= 2'd0;
      sym_done   <= 1'b0;
      slot_valid <= 4'd0;
    end else if (arm) begin
      done_delay <= 2'd0;
      sym_done   <= 1'b0;
      slot_valid <= 4'd0;
    end else begin
      done_delay <= {done_delay[0], pilot_valid && pilot_branch == 3'd7 && output_last};
      sym_done   <= done_delay[1];
      if (done_delay[1])
        slot_valid[done_slot[1]] <= 1'b1;
    end
  end

  // CHECKS
  hold_room : assert property (@(posedge clk) disable iff (!rst_n)
    take |-> !(hold_valid && capture_busy));
  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    start_push |-> queue_count != 3'd4);

endmodule
