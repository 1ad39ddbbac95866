// Branch buffer: sample ring and pilot store of one branch, with its port arbiter.
module fwt_branch_buffer #(
  parameter int BRANCH = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // samples from the port and the pack position from the window controller
  input  logic [19:0] sample,
  input  logic        sample_valid,       // sample_input holds a sample of the port
  input  logic        ring_accept,
  input  logic [1:0]  ring_slot,
  input  logic [9:0]  ring_word,

  // window read schedule, the same at all eight buffers
  input  logic        window_read,
  input  logic [9:0]  window_word,
  input  logic        window_capture,
  input  logic        window_select,
  input  logic [1:0]  window_slot,
  output logic [19:0] window_sample,

  // pilot writes, broadcast to all buffers
  input  logic        pilot_valid,
  input  logic [2:0]  pilot_branch,
  input  logic [9:0]  pilot_address,
  input  logic [1:0]  pilot_slot,
  input  logic [15:0] pilot_data,

  // pilot estimates to the engine
  input  logic        ld_start,
  output logic        ld_valid,
  output logic [15:0] ld_data
);

  localparam logic [9:0] PILOT_BASE = 10'd854;
  localparam logic [7:0] LAST_WORD = 8'd142;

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

  // SAMPLE PACKING
  logic [19:0] sample_input;
  logic [19:0] sample_aligned;
  logic [39:0] pack;
  logic        ring_complete;

  // CLOCK GATES
  // Each register group below loads only on its own condition, so its
  // clock is stopped otherwise. Every gate is open while the core reset is
  // asserted and in scan shift.
  logic clk_aligned;
  logic clk_pack_low;
  logic clk_pack_high;
  logic clk_ring;
  logic clk_pilot;
  logic clk_read;
  logic [1:0] clk_stash;
  logic clk_send;
  logic clk_window_word;
  logic clk_window_sample;

  logic        window_returned;         // the word read at the last edge is at the macro's output
  logic        window_shown;            // window_sample holds a selected sample
  logic        stash_write;
  logic [1:0]  stash_enable;

  // The port's sample is taken in every cycle: its valid arrives late in
  // the cycle, and the next stage loads only on that valid.
  always_ff @(posedge clk) begin
    sample_input <= sample;
  end

  fwt_clock_gate u_gate_aligned (
    .clk (clk), .enable (sample_valid || gates_open), .test_enable (scan_en), .gated_clk (clk_aligned));

  always_ff @(posedge clk_aligned) begin
    sample_aligned <= sample_input;
  end

  fwt_clock_gate u_gate_pack_low (
    .clk (clk), .enable ((ring_accept && ring_slot == 2'd0) || gates_open), .test_enable (scan_en),
    .gated_clk (clk_pack_low));
  fwt_clock_gate u_gate_pack_high (
    .clk (clk), .enable ((ring_accept && ring_slot == 2'd1) || gates_open), .test_enable (scan_en),
    .gated_clk (clk_pack_high));

  logic [19:0] pack_low;
  logic [19:0] pack_high;

  always_ff @(posedge clk_pack_low) begin
    pack_low <= sample_aligned;
  end

  always_ff @(posedge clk_pack_high) begin
    pack_high <= sample_aligned;
  end

  assign pack = {pack_high, pack_low};

  assign ring_complete = ring_accept && ring_slot == 2'd2;

  // PENDING WRITES
  logic        ring_pending;
  logic [9:0]  ring_address;
  logic [59:0] ring_data;
  logic        pilot_take;
  logic        pilot_pending;
  logic [9:0]  pilot_pending_address;
  logic [1:0]  pilot_pending_slot;
  logic [15:0] pilot_pending_data;
  logic        pilot_grant;
  logic        ring_grant;
  logic        load_grant;

  assign pilot_take = pilot_valid && pilot_branch == 3'(BRANCH);

  fwt_clock_gate u_gate_ring (
    .clk (clk), .enable (ring_complete || gates_open), .test_enable (scan_en), .gated_clk (clk_ring));
  fwt_clock_gate u_gate_pilot (
    .clk (clk), .enable (pilot_take || gates_open), .test_enable (scan_en), .gated_clk (clk_pilot));

  always_ff @(posedge clk_ring) begin
    ring_address <= ring_word;
    ring_data    <= {sample_aligned, pack};
  end

  always_ff @(posedge clk_pilot) begin
    pilot_pending_address <= pilot_address;
    pilot_pending_slot    <= pilot_slot;
    pilot_pending_data    <= pilot_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending  <= 1'b0;
      pilot_pending <= 1'b0;
    end else begin
      if (ring_complete)
        ring_pending <= 1'b1;
      else if (ring_grant)
        ring_pending <= 1'b0;
      if (pilot_take)
        pilot_pending <= 1'b1;
      else if (pilot_grant)
        pilot_pending <= 1'b0;
    end
  end

  // ARBITER
  logic        load_req;
  logic [7:0]  req_word;                  // 143 when no load runs
  logic [1:0]  claimed;                   // granted words not yet being sent
  logic        memory_enable;
  logic        memory_write;
  logic [9:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;
  logic [63:0] memory_read_data;

  assign pilot_grant = pilot_pending && !window_read;
  assign ring_grant  = ring_pending && !window_read && !pilot_pending;
  assign load_grant  = load_req && !window_read && !pilot_pending && !ring_pending;

  assign memory_enable = window_read || pilot_pending || ring_pending || load_req;
  assign memory_write  = !window_read && (pilot_pending || ring_pending);

  always_comb begin
    if (window_read)
      memory_address = window_word;
    else if (pilot_pending)
      memory_address = pilot_pending_address;
    else if (ring_pending)
      memory_address = ring_address;
    else
      memory_address = PILOT_BASE + 10'(req_word);
  end

  always_comb begin
    if (pilot_pending) begin
      memory_write_data = {4{pilot_pending_data}};
      memory_write_mask = 64'h0000_0000_0000_FFFF << {pilot_pending_slot, 4'd0};
    end else begin
      memory_write_data = {4'd0, ring_data};
      memory_write_mask = {64{1'b1}};
    end
  end

  fwt_sram_1024x64 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .write_mask (memory_write_mask),
    .read_data  (memory_read_data)
  );

  // READ DATA
  // Taken at the edge after each read with nothing in front of the flop,
  // because the macro's clock to output leaves under a nanosecond at the
  // slow corner. A read is a window read or a granted load read; the macro's
  // output changes at no other edge.
  logic [63:0] read_word;
  logic        load_issued;
  logic        load_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_returned <= 1'b0;
    else
      window_returned <= window_read;
  end

  fwt_clock_gate u_gate_read (
    .clk (clk), .enable (load_issued || window_returned || gates_open), .test_enable (scan_en),
    .gated_clk (clk_read));

  always_ff @(posedge clk_read) begin
    read_word <= memory_read_data;
  end

  // A new load drops the reads still in flight, which may belong to a load
  // that was cleared in the engine but ran on here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_issued   <= 1'b0;
      load_returned <= 1'b0;
    end else if (ld_start) begin
      load_issued   <= 1'b0;
      load_returned <= 1'b0;
    end else begin
      load_issued   <= load_grant;
      load_returned <= load_issued;
    end
  end

  // LOAD STREAM
  logic [63:0] stash [2];
  logic        stash_head;
  logic [1:0]  stash_count;
  logic [7:0]  send_word;
  logic [1:0]  send_slot;

  logic        sending;
  logic        word_start;
  logic        word_end;
  logic [1:0]  claimed_next;
  logic [7:0]  req_word_next;

  assign sending = stash_count != 2'd0;
  assign word_start = sending && (send_slot == 2'd0);
  assign word_end = sending && ((send_slot == 2'd3) || (send_word == LAST_WORD));
  assign claimed_next = claimed + {1'b0, load_grant} - {1'b0, word_start};
  assign req_word_next = req_word + {7'd0, load_grant};

  // At most two granted words wait to be sent. A word granted after the head starts
  // arrives no earlier than the edge that frees the head, so two stash entries are enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_req    <= 1'b0;
      req_word    <= LAST_WORD + 8'd1;
      claimed     <= '0;
      stash_head  <= 1'b0;
      stash_count <= '0;
      send_word   <= '0;
      send_slot   <= '0;
      ld_valid    <= 1'b0;
    end else if (ld_start) begin
      load_req    <= 1'b1;
      req_word    <= '0;
      claimed     <= '0;
      stash_head  <= 1'b0;
      stash_count <= '0;
      send_word   <= '0;
      send_slot   <= '0;
      ld_valid    <= 1'b0;
    end else begin
      load_req    <= (req_word_next <= LAST_WORD) && (claimed_next < 2'd2);
      req_word    <= req_word_next;
      claimed     <= claimed_next;
      stash_count <= stash_count + {1'b0, load_returned} - {1'b0, word_end};
      if (word_end) begin
        stash_head <= ~stash_head;
        send_word  <= send_word + 8'd1;
        send_slot  <= 2'd0;
      end else if (sending) begin
        send_slot <= send_slot + 2'd1;
      end
      ld_valid <= sending;
    end
  end

  // a full stash is written at its head in the same edge that frees it
  assign stash_write = load_returned;
  assign stash_enable[0] = stash_write && !(stash_head ^ stash_count[0]);
  assign stash_enable[1] = stash_write && (stash_head ^ stash_count[0]);

  for (genvar k = 0; k < 2; k++) begin : g_stash
    fwt_clock_gate u_gate_stash (
      .clk (clk), .enable (stash_enable[k] || gates_open), .test_enable (scan_en), .gated_clk (clk_stash[k]));

    logic [63:0] entry;

    always_ff @(posedge clk_stash[k]) begin
      entry <= read_word;
    end

    assign stash[k] = entry;
  end

  // ld_data is taken by the engine when ld_valid, which follows sending
  fwt_clock_gate u_gate_send (
    .clk (clk), .enable (sending || gates_open), .test_enable (scan_en), .gated_clk (clk_send));

  always_ff @(posedge clk_send) begin
    ld_data <= stash[stash_head][16 * send_slot +: 16];
  end

  // WINDOW SAMPLES
  // window_sample loads on its own valid or on the select, so that it loads
  // zero once after the last sample of a window.
  logic [59:0] window_word_data;

  fwt_clock_gate u_gate_window_word (
    .clk (clk), .enable (window_capture || gates_open), .test_enable (scan_en), .gated_clk (clk_window_word));

  always_ff @(posedge clk_window_word) begin
    window_word_data <= read_word[59:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window_shown <= 1'b0;
    else
      window_shown <= window_select;
  end

  fwt_clock_gate u_gate_window_sample (
    .clk (clk), .enable (window_select || window_shown || gates_open), .test_enable (scan_en),
    .gated_clk (clk_window_sample));

  always_ff @(posedge clk_window_sample) begin
    if (!window_select)
      window_sample <= 20'd0;
    else if (window_slot == 2'd0)
      window_sample <= window_word_data[19:0];
    else if (window_slot == 2'd1)
      window_sample <= window_word_data[39:20];
    else
      window_sample <= window_word_data[59:40];
  end

  // CHECKS
  ring_write_kept : assert property (@(posedge clk) disable iff (!rst_n)
    ring_complete |-> !ring_pending || ring_grant);
  pilot_write_kept : assert property (@(posedge clk) disable iff (!rst_n)
    pilot_take |-> !pilot_pending || pilot_grant);
  stash_kept : assert property (@(posedge clk) disable iff (!rst_n)
    !(load_returned && stash_count == 2'd2 && !word_end));

endmodule
