// Window controller: sample accept, window starts and the lockstep window read.
module fwt_window_ctrl (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // register file
  input  logic                run,
  input  logic                arm,
  input  logic [1:0]          guard,
  input  logic [11:0]         wstart,
  output logic                window_begun,
  output logic [15:0]         windows,

  // samples and the pack position, to the buffers
  input  logic                smp_valid,
  output logic                sample_valid,
  output logic                ring_accept,
  output logic [1:0]          ring_slot,
  output logic [9:0]          ring_word,

  // window read schedule, to the buffers
  output logic                window_read,
  output logic [9:0]          window_word,
  output logic                window_capture,
  output logic                window_select,
  output logic [1:0]          window_slot,
  input  logic [7:0][19:0]    window_sample,

  // windowed samples to the port
  output logic                win_valid,
  output logic                win_first,
  output logic [159:0]        win_data,

  // start queue of the pilot tap
  output logic                start_push,
  output logic [10:0]         start_value,

  // step from the tracking loop
  input  logic                step_valid,
  input  logic [7:0]          step,
  output logic                step_loaded
);

  localparam logic [9:0]  LAST_WORD   = 10'd853;
  localparam logic [11:0] RING_LENGTH = 12'd2562;
  localparam logic [10:0] LAST_SELECT = 11'd2047;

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

  // SYMBOL LENGTH
  logic [11:0] symbol_length;

  assign symbol_length = 12'd2048 + (12'd64 << guard);

  // RUN AND ARM
  // Taken again here, because they come from the far side of the die and
  // the begin fans out wide. The whole controller sees them a cycle late.
  logic run_local;
  logic arm_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_local <= 1'b0;
      arm_local <= 1'b0;
    end else begin
      run_local <= run;
      arm_local <= arm;
    end
  end

  // SAMPLE ACCEPT
  // A re-arm inside a window counts its samples at once, but holds their
  // ring writes until the old window's last read has been issued, so that
  // the window it reads stays whole.
  logic       valid_input;
  logic       accept;
  logic       idle;
  logic [1:0] pack_slot;
  logic [9:0] pack_word;
  logic       word_complete;

  assign accept        = valid_input && run_local && !arm_local;
  assign sample_valid  = valid_input;
  assign word_complete = accept && pack_slot == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_input <= 1'b0;
      pack_slot   <= 2'd0;
      pack_word   <= 10'd0;
      ring_accept <= 1'b0;
      ring_slot   <= 2'd0;
      ring_word   <= 10'd0;
    end else begin
      valid_input <= smp_valid;
      ring_accept <= accept && (idle || window_begun);
      ring_slot   <= pack_slot;
      ring_word   <= pack_word;
      if (arm_local) begin
        pack_slot <= 2'd0;
        pack_word <= 10'd0;
      end else if (accept) begin
        if (pack_slot == 2'd2) begin
          pack_slot <= 2'd0;
          pack_word <= (pack_word == LAST_WORD) ? 10'd0 : pack_word + 10'd1;
        end else begin
          pack_slot <= pack_slot + 2'd1;
        end
      end
    end
  end

  // PENDING STEP
  logic              step_stage_valid;
  logic [7:0]        step_stage;
  logic signed [7:0] step_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_stage_valid <= 1'b0;
      step_loaded      <= 1'b0;
    end else begin
      step_stage_valid <= step_valid && !arm_local;
      step_loaded      <= step_stage_valid && !arm_local;
    end
  end

  // the step and its stage load on their valid bits
  logic clk_step;

  fwt_clock_gate u_gate_step (
    .clk (clk), .enable (step_valid || step_stage_valid || gates_open), .test_enable (scan_en),
    .gated_clk (clk_step));

  always_ff @(posedge clk_step) begin
    step_stage <= step;
    step_final <= step_stage;
  end

  // BEGIN
  // margin counts the samples written past the last one of the next window,
  // less the pending step. The symbol length comes off in the cycle after the
  // begin, while the controller is busy, to keep the begin out of the adder.
  // A completed word counts as written four cycles on, which covers the
  // broadcast, the pending register and two cycles lost at the arbiter.
  logic [3:0]         written_delay;
  logic               word_written;
  logic signed [15:0] margin;
  logic signed [11:0] pending;
  logic               begin_window;
  logic [9:0]         prepare;

  assign word_written = written_delay[3];
  assign begin_window = run_local && !arm_local && idle && !margin[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_delay <= 4'd0;
      margin        <= 16'sd0;
      pending       <= 12'sd0;
    end else if (arm_local) begin
      written_delay <= 4'd0;
      margin        <= -16'sd2048 - signed'({4'd0, wstart});
      pending       <= 12'sd0;
    end else begin
      written_delay <= {written_delay[2:0], word_complete};
      margin <= margin + (word_written ? 16'sd3 : 16'sd0)
              - (step_loaded ? 16'(step_final) : 16'sd0)
              - (prepare[0] ? signed'({4'd0, symbol_length}) : 16'sd0);
      if (begin_window)
        pending <= step_loaded ? 12'(step_final) : 12'sd0;
      else if (step_loaded)
        pending <= pending + 12'(step_final);
    end
  end

  // WINDOW STARTS
  logic [10:0] running_start;
  logic [10:0] next_start;

  assign next_start = running_start + pending[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_start <= 11'd0;
      start_push    <= 1'b0;
      start_value   <= 11'd0;
      windows       <= 16'd0;
      window_begun  <= 1'b0;
    end else begin
      start_push <= begin_window;
      if (begin_window)
        start_value <= next_start;
      if (arm_local) begin
        running_start <= 11'd0;
        windows       <= 16'd0;
        window_begun  <= 1'b0;
      end else if (begin_window) begin
        running_start <= next_start;
        windows       <= windows + 16'd1;
        window_begun  <= 1'b1;
      end
    end
  end

  // START POSITION
  // These stages run from the begin to the read, which takes their result
  // four cycles after a begin, and hold otherwise. p / 3 is p * 2731 >> 13 for every p below 8192, built as
  // (85 p << 5) + 11 p over three stages.
  logic [11:0]        ring_base;
  logic signed [13:0] start_sum;
  logic [11:0]        position;
  logic [11:0]        position_copy;
  logic [14:0]        position_five;
  logic [13:0]        position_three;
  logic [18:0]        position_85;
  logic [15:0]        position_11;
  logic [12:0]        next_base;
  logic [4:0]         digit_sum;
  logic [1:0]         residue;
  logic [1:0]         slot_early;
  logic [1:0]         slot_late;
  logic [9:0]         start_word;
  logic [1:0]         start_slot;

  // p mod 3 from the sum of its base-4 digits
  assign digit_sum = 5'(position[1:0]) + 5'(position[3:2]) + 5'(position[5:4])
                   + 5'(position[7:6]) + 5'(position[9:8]) + 5'(position[11:10]);

  always_comb begin
    case (digit_sum)
      5'd0, 5'd3, 5'd6, 5'd9, 5'd12, 5'd15, 5'd18: residue = 2'd0;
      5'd1, 5'd4, 5'd7, 5'd10, 5'd13, 5'd16:       residue = 2'd1;
      default:                                     residue = 2'd2;
    endcase
  end

  logic clk_position;

  fwt_clock_gate u_gate_position (
    .clk (clk), .enable (begin_window || (|prepare[3:0]) || gates_open), .test_enable (scan_en),
    .gated_clk (clk_position));

  always_ff @(posedge clk_position) begin
    start_sum <= 14'(ring_base) + 14'(pending);

    if (start_sum < 0)
      position <= 12'(start_sum + 14'(RING_LENGTH));
    else if (start_sum >= 14'(RING_LENGTH))
      position <= 12'(start_sum - 14'(RING_LENGTH));
    else
      position <= 12'(start_sum);

    position_copy  <= position;
    position_five  <= 15'(position) + (15'(position) << 2);
    position_three <= 14'(position) + (14'(position) << 1);
    slot_early     <= residue;
    next_base      <= 13'(position) + 13'(symbol_length);

    position_85 <= 19'(position_five) + (19'(position_five) << 4);
    position_11 <= 16'(position_three) + (16'(position_copy) << 3);
    slot_late   <= slot_early;

    start_word <= 10'(((24'(position_85) << 5) + 24'(position_11)) >> 13);
    start_slot <= slot_late;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare   <= 10'd0;
      ring_base <= 12'd0;
    end else begin
      prepare <= {prepare[8:0], begin_window};
      if (prepare[2])
        ring_base <= (next_base >= 13'(RING_LENGTH)) ? 12'(next_base - 13'(RING_LENGTH))
                                                    : next_base[11:0];
      if (arm_local)
        ring_base <= (wstart >= RING_LENGTH) ? wstart - RING_LENGTH : wstart;
    end
  end

  // READ SCHEDULE
  // Words are read every third cycle, phased so that the word of the first
  // sample arrives three cycles before the first select whatever its slot.
  logic       read_active;
  logic [1:0] read_phase;
  logic [9:0] read_word;
  logic [9:0] words_left;
  logic [1:0] first_slot;
  logic       read_now;

  assign read_now = read_active && read_phase == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_phase  <= 2'd0;
      read_word   <= 10'd0;
      words_left  <= 10'd0;
      first_slot  <= 2'd0;
    end else if (prepare[4]) begin
      read_active <= 1'b1;
      read_phase  <= (start_slot == 2'd2) ? 2'd0 : start_slot + 2'd1;
      read_word   <= start_word;
      words_left  <= (start_slot == 2'd2) ? 10'd684 : 10'd683;
      first_slot  <= start_slot;
    end else if (read_active) begin
      read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;
      if (read_now) begin
        read_word  <= (read_word == LAST_WORD) ? 10'd0 : read_word + 10'd1;
        words_left <= words_left - 10'd1;
        if (words_left == 10'd1)
          read_active <= 1'b0;
      end
    end
  end

  // SELECT SCHEDULE
  logic        select_active;
  logic [10:0] select_count;
  logic [1:0]  select_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_active <= 1'b0;
      select_count  <= 11'd0;
      select_slot   <= 2'd0;
      idle          <= 1'b1;
    end else begin
      if (begin_window)
        idle <= 1'b0;
      if (prepare[9]) begin
        select_active <= 1'b1;
        select_count  <= 11'd0;
        select_slot   <= first_slot;
      end else if (select_active) begin
        select_count <= select_count + 11'd1;
        select_slot  <= (select_slot == 2'd2) ? 2'd0 : select_slot + 2'd1;
        if (select_count == LAST_SELECT) begin
          select_active <= 1'b0;
          idle          <= 1'b1;
        end
      end
    end
  end

  // BROADCAST
  logic [1:0] capture_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read    <= 1'b0;
      window_word    <= 10'd0;
      capture_delay  <= 2'd0;
      window_capture <= 1'b0;
      window_select  <= 1'b0;
      window_slot    <= 2'd0;
    end else begin
      window_read    <= read_now;
      window_word    <= read_word;
      capture_delay  <= {capture_delay[0], read_now};
      window_capture <= capture_delay[1];
      window_select  <= select_active;
      window_slot    <= select_slot;
    end
  end

  // OUTPUT
  logic [2:0]   valid_delay;
  logic [2:0]   first_delay;
  logic [159:0] data_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 3'd0;
      first_delay <= 3'd0;
      win_valid   <= 1'b0;
      win_first   <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[1:0], select_active};
      first_delay <= {first_delay[1:0], select_active && select_count == 11'd0};
      win_valid   <= valid_delay[2];
      win_first   <= first_delay[2];
    end
  end

  // The data stage loads on its own valid or on the buffers' valid, and so
  // does win_data, so that both load zero once after a window's last sample.
  logic clk_data_stage;
  logic clk_win_data;

  fwt_clock_gate u_gate_data_stage (
    .clk (clk), .enable (valid_delay[1] || valid_delay[2] || gates_open), .test_enable (scan_en),
    .gated_clk (clk_data_stage));
  fwt_clock_gate u_gate_win_data (
    .clk (clk), .enable (valid_delay[2] || win_valid || gates_open), .test_enable (scan_en),
    .gated_clk (clk_win_data));

  always_ff @(posedge clk_data_stage) begin
    data_stage <= window_sample;
  end

  always_ff @(posedge clk_win_data or negedge rst_n) begin
    if (!rst_n)
      win_data <= 160'd0;
    else
      win_data <= data_stage;
  end

  // CHECKS
  word_split : assert property (@(posedge clk) disable iff (!rst_n)
    prepare[4] |-> start_slot <= 2'd2 && start_word <= LAST_WORD
                   && 12'(start_word) * 12'd3 + 12'(start_slot) < RING_LENGTH);

endmodule
