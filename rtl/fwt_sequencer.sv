// Sequencer: runs the refresh phases and the clock enables of the engines, merge and search.
module fwt_sequencer #(
  parameter int ENGINES = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               run,
  input  logic               arm,
  input  logic               sym_done,
  input  logic [3:0]         slot_valid,

  output logic               refresh_active,
  output logic               profiles_valid,
  output logic               overrun,
  output logic [ENGINES-1:0] eng_clk_en,
  output logic               ms_clk_en,
  output logic               clear,

  output logic               ld_start,
  output logic [3:0]         ld_slot_mask,
  output logic               ld_branch_hi,
  input  logic [ENGINES-1:0] ld_done,
  output logic               ifft_start,
  input  logic               ifft_done,
  output logic               mg_start,
  output logic [7:0]         ir_valid,
  input  logic               mg_done,
  output logic [9:0]         q0,
  input  logic [10:0]        run_start,
  input  logic               search_last_read,
  input  logic               step_valid
);

  typedef enum logic [2:0] {IDLE, WAKE, LOAD, IFFT, MERGE_WAKE, MERGE, SEARCH, COMMIT} state_t;

  state_t state;
  state_t state_next;

  logic   trigger;
  logic   start;
  logic   abort;
  logic   held_trigger;
  logic   loads_done;
  logic   ld_start_late;                  // ld_done is stale for two cycles after ld_start
  logic   parity;
  logic   mask_full;
  logic   engines_on;
  logic   merge_on;
  logic [10:0] centre;

  assign trigger = sym_done && run;
  assign start = (state == IDLE) && run && (held_trigger || trigger);
  assign abort = (state != IDLE) && !run;

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: if (start) state_next = WAKE;
      WAKE: state_next = LOAD;
      LOAD: if (loads_done && !ld_start && !ld_start_late) state_next = IFFT;
      IFFT: if (ifft_done) state_next = MERGE_WAKE;
      MERGE_WAKE: state_next = MERGE;
      MERGE: if (mg_done) state_next = SEARCH;
      SEARCH: if (search_last_read) state_next = COMMIT;
      COMMIT: if (step_valid) state_next = IDLE;
      default: state_next = IDLE;
    endcase
    if (arm || abort) begin
      state_next = IDLE;
    end
  end

  assign engines_on = (state_next == WAKE) || (state_next == LOAD) || (state_next == IFFT)
                   || (state_next == MERGE_WAKE) || (state_next == MERGE);
  assign merge_on = (state_next == MERGE_WAKE) || (state_next == MERGE) || (state_next == SEARCH)
                 || (state_next == COMMIT);

  // STATE AND PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      held_trigger <= 1'b0;
      overrun <= 1'b0;
      clear <= 1'b0;
      ld_start <= 1'b0;
      ld_start_late <= 1'b0;
      ifft_start <= 1'b0;
      mg_start <= 1'b0;
      refresh_active <= 1'b0;
      loads_done <= 1'b0;
      // The gated units are clocked through the reset, so that a reset that
      // is already low at power-up still clears them at a clock edge.
      eng_clk_en <= '1;
      ms_clk_en <= 1'b1;
    end else begin
      state <= state_next;
      clear <= arm || abort;
      ld_start <= (state == WAKE) && !abort;
      ld_start_late <= ld_start;
      ifft_start <= (state == LOAD) && (state_next == IFFT);
      mg_start <= (state == MERGE_WAKE) && !abort;
      loads_done <= &ld_done;

      // a unit that is cleared gets two clock edges, the second with its SRAM enables low
      eng_clk_en <= {ENGINES{engines_on || arm || abort || clear}};
      ms_clk_en <= merge_on || arm || abort || clear;

      // high from the buffers' first load read, a cycle after ld_start, to the last MG read
      if (arm || abort) begin
        refresh_active <= 1'b0;
      end else if (ld_start) begin
        refresh_active <= 1'b1;
      end else if (state == SEARCH && search_last_read) begin
        refresh_active <= 1'b0;
      end

      // one trigger is held while a refresh runs
      overrun <= (state != IDLE) && trigger && held_trigger && !arm && !abort;
      if (arm || !run) begin
        held_trigger <= 1'b0;
      end else if (start) begin
        held_trigger <= held_trigger && trigger;
      end else if (trigger) begin
        held_trigger <= 1'b1;
      end
    end
  end

  // PROFILE FLAGS
  assign mask_full = &ld_slot_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      ld_slot_mask <= '0;
      ld_branch_hi <= 1'b0;
      ir_valid <= '0;
    end else if (arm) begin
      parity <= 1'b0;
      ld_branch_hi <= 1'b0;
      ir_valid <= '0;
    end else begin
      if (state == WAKE) begin
        ld_slot_mask <= slot_valid;
        ld_branch_hi <= (ENGINES == 4) && parity;
        parity <= ~parity;
      end
      if (state == IFFT && ifft_done) begin
        if (ENGINES == 8) begin
          ir_valid <= {8{mask_full}};
        end else if (ld_branch_hi) begin
          ir_valid[7:4] <= {4{mask_full}};
        end else begin
          ir_valid[3:0] <= {4{mask_full}};
        end
      end
    end
  end

  assign profiles_valid = &ir_valid;

  // SEARCH START
  assign centre = run_start + {run_start[9:0], 1'b0};

  always_ff @(posedge clk) begin
    q0 <= centre[10:1] + 10'd512;
  end

endmodule
