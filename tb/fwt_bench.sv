`timescale 1ns/1ps

module fwt_bench #(
  parameter int    ENGINES      = 8,
  parameter string DEFAULT_TEST = "workload"
) (
  output logic         core_clk,
  output logic         core_rst_n,
  output logic         reg_clk,
  output logic         reg_rst_n,
  output logic         smp_valid,
  output logic [159:0] smp_data,
  input  logic         win_valid,
  input  logic         win_first,
  input  logic [159:0] win_data,
  input  logic         win_refresh,
  input  logic         win_update,
  output logic [205:0] fft_in,
  input  logic [205:0] fft_out,
  output logic         reg_req,
  output logic         reg_we,
  output logic [5:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_ack,
  output logic         scan_mode,
  output logic         scan_en,
  output logic [3:0]   scan_clk,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out
);

  // REGISTER MAP
  localparam logic [5:0] CTRL       = 6'h00;
  localparam logic [5:0] GUARD      = 6'h01;
  localparam logic [5:0] WSTART     = 6'h02;
  localparam logic [5:0] GAIN       = 6'h03;
  localparam logic [5:0] LIMIT      = 6'h04;
  localparam logic [5:0] THRESHOLD  = 6'h05;
  localparam logic [5:0] TW_ADDR    = 6'h06;
  localparam logic [5:0] TW_DATA    = 6'h07;
  localparam logic [5:0] STATUS     = 6'h08;
  localparam logic [5:0] PEAK       = 6'h09;
  localparam logic [5:0] ENERGY     = 6'h0A;
  localparam logic [5:0] STEP       = 6'h0B;
  localparam logic [5:0] INTEGRATOR = 6'h0C;
  localparam logic [5:0] WINDOWS    = 6'h0D;

  localparam logic [31:0] GAIN_RESET  = 32'h0000_022B;
  localparam logic [31:0] LIMIT_RESET = 32'd64;

  // LIMITS AND BENCH CONSTANTS
  localparam int  REFRESH_LIMIT   = 24576;
  localparam int  OFFSET_LIMIT    = 9;
  localparam int  CARRIERS        = 1705;
  localparam int  WINDOW_LENGTH   = 2048;
  localparam int  FIRST_OUT_LIMIT = 64;       // last sample accepted to first sample out
  localparam int  BEGIN_BAND      = 16;       // window begin to first sample out, at most
  localparam int  ACK_TIMEOUT     = 120;      // reg_clk cycles
  localparam int  STALL_LIMIT     = 150000;   // core cycles with no progress
  localparam int  FFT_GRACE       = 6;        // core cycles after core_rst_n rises
  localparam real REG_PERIOD      = 37.037;
  localparam real REG_PHASE       = 5.3;

  localparam int STROBE_OFF     = 0;
  localparam int STROBE_FREE    = 1;
  localparam int STROBE_COUNTED = 2;

  localparam int RESET_NONE = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_REG  = 2;
  localparam int RESET_BOTH = 3;

  // RUN STATE
  string  test_name;
  string  case_path;
  real    core_period = 9.009;
  real    reset_hold;
  int     errors      = 0;
  int     max_errors  = 1;
  longint cycle       = 0;
  longint last_progress = 0;
  longint cycle_cap   = 4000000;
  string  waiting_for = "start";
  int     memories_watched = 0;   // set by the bound checks, where built in
  int     engines_watched  = 0;
  bit     rearm_run   = 0;        // rearm or rearm_end, which arm again inside window reads
  bit     settle_run  = 0;        // settle, whose carriers the bench computes from the window starts
  bit     follow_run  = 0;        // follow, whose symbols come back to back on the FFT bus

  function automatic void fail(string message);
    $display("BENCH FAIL: %s [run %s, %0.3f ns, core cycle %0d]", message, test_name, $realtime, cycle);
    errors++;
    if (errors >= max_errors) $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // CASE DATA
  typedef struct packed {
    logic [1:0]  guard;
    logic [11:0] wstart;
    logic [7:0]  kp;
    logic [7:0]  ki;
    logic [6:0]  limit;
    logic [31:0] threshold;
    logic [1:0]  l0;
    int          fft_latency;
    int          carrier_period;
    int          windows;
    int          reset_kind;
    int          strobe_add;
    int          strobe_mod;
    bit          synthetic;    // pilots of the bench's own, no file records
  } segment_t;

  typedef struct packed {
    logic [9:0]  q;
    logic [31:0] energy;
    int          step;
    int          runstart;
    int          integ;
    bit          held;
  } result_t;

  segment_t     segments[$];
  int           results_needed[$];
  logic [31:0]  twiddles[256];
  int           twiddle_count = 0;
  logic [191:0] pilots[int];
  int           expected_start[int];
  result_t      expected_result[int];

  function automatic int pilot_key(int segment, int window, int pilot);
    return (segment << 20) | (window << 10) | pilot;
  endfunction

  function automatic int window_key(int segment, int window);
    return (segment << 12) | window;
  endfunction

  function automatic int symbol_length(int guard);
    return 2048 + (64 << guard);
  endfunction

  // CASE FILE READER
  typedef string words_t[$];

  function automatic words_t split(string line);
    words_t words;
    string  word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c = line.getc(i);
      if (c == " " || c == 8'd9 || c == 8'd10 || c == 8'd13) begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() > 0) words.push_back(word);
    return words;
  endfunction

  int parse_line = 0;

  function automatic longint decimal(string word);
    longint value = 0;
    bit     negative = 0;
    int     first = 0;
    if (word.len() > 0 && word.getc(0) == "-") begin
      negative = 1;
      first = 1;
    end
    if (word.len() <= first) fail($sformatf("case file line %0d: empty number", parse_line));
    for (int i = first; i < word.len(); i++) begin
      byte c = word.getc(i);
      if (c < "0" || c > "9") fail($sformatf("case file line %0d: bad decimal '%s'", parse_line, word));
      value = value * 10 + longint'(c - "0");
    end
    return negative ? -value : value;
  endfunction

  function automatic logic [63:0] hexadecimal(string word);
    logic [63:0] value = 0;
    for (int i = 0; i < word.len(); i++) begin
      byte c = word.getc(i);
      if (c >= "0" && c <= "9")      value = (value << 4) | 64'(c - "0");
      else if (c >= "a" && c <= "f") value = (value << 4) | 64'(c - "a" + 10);
      else if (c >= "A" && c <= "F") value = (value << 4) | 64'(c - "A" + 10);
      else fail($sformatf("case file line %0d: bad hex '%s'", parse_line, word));
    end
    return value;
  endfunction

  task automatic read_case(string path);
    int      fd;
    string   line;
    words_t  words;
    int      segment = -1;
    bit      open_segment = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      $finish;
    end
    forever begin
      int c;
      line = "";
      c = $fgetc(fd);
      if (c < 0) break;
      while (c >= 0 && c != 10) begin
        line = {line, string'(byte'(c))};
        c = $fgetc(fd);
      end
      parse_line++;
      words = split(line);
      if (words.size() == 0 || words[0].getc(0) == "#") continue;
      case (words[0])
        "tw": begin
          if (words.size() != 3) fail($sformatf("case file line %0d: tw needs 2 fields", parse_line));
          twiddles[decimal(words[1])] = hexadecimal(words[2]);
          twiddle_count++;
        end
        "seg": begin
          segment_t s;
          if (words.size() != 12) fail($sformatf("case file line %0d: seg needs 11 fields", parse_line));
          if (open_segment) fail($sformatf("case file line %0d: seg before end", parse_line));
          s.guard          = 2'(decimal(words[1]));
          s.wstart         = 12'(decimal(words[2]));
          s.kp             = 8'(decimal(words[3]));
          s.ki             = 8'(decimal(words[4]));
          s.limit          = 7'(decimal(words[5]));
          s.threshold      = 32'(decimal(words[6]));
          s.l0             = 2'(decimal(words[7]));
          s.fft_latency    = int'(decimal(words[8]));
          s.carrier_period = int'(decimal(words[9]));
          s.windows        = int'(decimal(words[10]));
          case (words[11])
            "none":  s.reset_kind = RESET_NONE;
            "core":  s.reset_kind = RESET_CORE;
            "both":  s.reset_kind = RESET_BOTH;
            default: fail($sformatf("case file line %0d: unknown reset '%s'", parse_line, words[11]));
          endcase
          s.strobe_add = 64;
          s.strobe_mod = 777;
          s.synthetic  = 0;
          if (s.carrier_period < 1) fail($sformatf("case file line %0d: carrier period below 1", parse_line));
          segments.push_back(s);
          results_needed.push_back(0);
          segment++;
          open_segment = 1;
        end
        "pil": begin
          logic [191:0] bus = '0;
          if (words.size() != 11 || !open_segment) fail($sformatf("case file line %0d: bad pil record", parse_line));
          for (int b = 0; b < 8; b++) bus[24*b +: 24] = 24'(hexadecimal(words[3+b]));
          pilots[pilot_key(segment, int'(decimal(words[1])), int'(decimal(words[2])))] = bus;
        end
        "win": begin
          if (words.size() != 3 || !open_segment) fail($sformatf("case file line %0d: bad win record", parse_line));
          expected_start[window_key(segment, int'(decimal(words[1])))] = int'(decimal(words[2]));
        end
        "ref": begin
          result_t r;
          string   energy;
          int      index;
          if (words.size() != 8 || !open_segment) fail($sformatf("case file line %0d: bad ref record", parse_line));
          index = int'(decimal(words[1]));
          energy = words[3];
          if (energy.len() == 9 && (energy.getc(0) == "E" || energy.getc(0) == "e")) energy = energy.substr(1, 8);
          r.q        = 10'(decimal(words[2]));
          r.energy   = 32'(hexadecimal(energy));
          r.step     = int'(decimal(words[4]));
          r.runstart = int'(decimal(words[5]));
          r.integ    = int'(decimal(words[6]));
          r.held     = decimal(words[7]) != 0;
          expected_result[window_key(segment, index)] = r;
          if (index + 1 > results_needed[segment]) results_needed[segment] = index + 1;
        end
        "end": begin
          if (!open_segment) fail($sformatf("case file line %0d: end without seg", parse_line));
          open_segment = 0;
        end
        default: fail($sformatf("case file line %0d: unknown record '%s'", parse_line, words[0]));
      endcase
    end
    $fclose(fd);
    if (open_segment) fail("case file ends inside a segment");
    if (segments.size() == 0) fail("case file has no segment");
    if (twiddle_count != 256) fail($sformatf("case file has %0d twiddle words, not 256", twiddle_count));
    note($sformatf("case %s: %0d segments, %0d pilot records", path, segments.size(), pilots.num()));
  endtask

  // SAMPLE CODING
  // Each branch carries {sample number[16:0], branch} with the upper ten
  // bits XORed with the lower ten, so every bit of the bus toggles.
  function automatic logic [19:0] sample_word(int number, int branch);
    logic [19:0] plain;
    plain = {number[16:0], branch[2:0]};
    return {plain[19:10] ^ plain[9:0], plain[9:0]};
  endfunction

  function automatic logic [159:0] sample_bus(int number);
    logic [159:0] bus;
    for (int b = 0; b < 8; b++) bus[20*b +: 20] = sample_word(number, b);
    return bus;
  endfunction

  function automatic int word_number(logic [19:0] word);
    logic [19:0] plain;
    plain = {word[19:10] ^ word[9:0], word[9:0]};
    return int'(plain[19:3]);
  endfunction

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  // Four successive xorshift words from a seed; the caller keeps the last
  // word (bits 63:0) as its next seed.
  function automatic logic [255:0] scramble(logic [63:0] seed);
    logic [255:0] words;
    logic [63:0]  state;
    state = seed;
    for (int i = 3; i >= 0; i--) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      words[64*i +: 64] = state;
    end
    return words;
  endfunction

  // CLOCKS
  // The scan run holds scan_mode at 1, stops core_clk and reg_clk, and
  // clocks every scan group, the register port included, from the bench's
  // core clock, as in capture.
  bit   scan_test = 0;
  logic core_clock;
  logic reg_clock;
  logic reg_clock_free;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = DEFAULT_TEST;
    rearm_run = test_name == "rearm" || test_name == "rearm_end";
    settle_run = test_name == "settle";
    follow_run = test_name == "follow";
    scan_test = test_name == "scan";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 9.009;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    reset_hold = 17.0 * core_period;
    if (reset_hold < 4.0 * REG_PERIOD + 0.1) reset_hold = 4.0 * REG_PERIOD + 0.1;
    core_clock = 1'b0;
    forever #(core_period / 2.0) core_clock = ~core_clock;
  end

  initial begin
    reg_clock_free = 1'b0;
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clock_free = ~reg_clock_free;
  end

  assign reg_clock = scan_test ? core_clock : reg_clock_free;
  assign core_clk  = scan_test ? 1'b0 : core_clock;
  assign reg_clk   = scan_test ? 1'b0 : reg_clock_free;
  assign scan_mode = scan_test;
  assign scan_en   = 1'b0;
  assign scan_clk  = scan_test ? {4{core_clock}} : 4'b0;
  assign scan_in   = 16'b0;

  // SAMPLE STROBE
  int           strobe_mode = STROBE_OFF;
  int           strobe_add  = 64;
  int           strobe_mod  = 777;
  int           strobe_acc  = 0;
  int           sample_count = 0;
  int           free_count  = 0;
  logic [63:0]  sample_junk = 64'h9E37_79B9_7F4A_7C15;
  longint       accept_cycle[131072];

  initial begin
    smp_valid = 1'b0;
    smp_data  = '0;
  end

  always @(negedge core_clock) begin
    logic         strobe;
    logic [255:0] junk;
    strobe = 1'b0;
    if (strobe_mode != STROBE_OFF) begin
      strobe_acc = strobe_acc + strobe_add;
      if (strobe_acc >= strobe_mod) begin
        strobe_acc = strobe_acc - strobe_mod;
        strobe = 1'b1;
      end
    end
    if (strobe && strobe_mode == STROBE_COUNTED) begin
      smp_valid <= 1'b1;
      smp_data  <= sample_bus(sample_count);
      accept_cycle[sample_count % 131072] = cycle;
      sample_count++;
      if (follow_run) follow_sample_rate();
    end else if (strobe) begin
      smp_valid <= 1'b1;
      smp_data  <= sample_bus(32'h1F000 + (free_count % 4096));
      free_count++;
    end else begin
      junk        = scramble(sample_junk);
      sample_junk = junk[63:0];
      smp_valid <= 1'b0;
      smp_data  <= junk[255:96];
    end
  end

  // FFT ARRAY MODEL
  typedef struct packed {
    int     segment;
    int     window;
    logic [1:0] phase;
    longint due;
    int     period;
    bit     synthetic;
  } symbol_t;

  symbol_t      symbol_queue[$];
  symbol_t      symbol_now;
  bit           symbol_active = 0;
  int           carrier = 0;
  longint       carrier_edge = 0;
  longint       follow_edge = 0;
  bit           junk_carriers = 0;     // valid carriers of no symbol, offered during core reset
  logic [63:0]  carrier_junk = 64'hD1B5_4A32_D192_ED03;
  int           symbols_presented = 0;
  int           missing_pilots = 0;
  bit           fft_busy = 0;

  initial fft_in = '0;

  always @(negedge core_clock) begin
    logic [205:0] bus;
    logic [255:0] junk;
    junk         = scramble(carrier_junk);
    carrier_junk = junk[63:0];
    bus = {junk_carriers, junk[255:51]};
    if (!symbol_active && symbol_queue.size() > 0
        && cycle >= symbol_queue[0].due && cycle >= follow_edge) begin
      symbol_now    = symbol_queue.pop_front();
      symbol_active = 1;
      carrier       = 0;
      carrier_edge  = cycle;
      if (follow_run) follow_begin(symbol_now);
    end
    if (follow_run && symbol_active && cycle == carrier_edge && follow_waits(symbol_now, carrier))
      carrier_edge = cycle + 1;
    if (symbol_active && cycle == carrier_edge) begin
      logic [191:0] data;
      int           pilot;
      int           gap;
      data = junk[191:0];
      if (carrier % 12 == 3 * symbol_now.phase) begin
        pilot = (carrier - 3 * symbol_now.phase) / 12;
        if (!symbol_now.synthetic) begin
          if (pilots.exists(pilot_key(symbol_now.segment, symbol_now.window, pilot)))
            data = pilots[pilot_key(symbol_now.segment, symbol_now.window, pilot)];
          else
            missing_pilots++;
          if (follow_run) follow_pilot(symbol_now, carrier, pilot, data);
        end
      end
      bus = {1'b1, symbol_now.phase, 11'(carrier), data};
      carrier++;
      gap = follow_run ? follow_gap(symbol_now, carrier) : symbol_now.period;
      carrier_edge = cycle + gap;
      follow_edge  = cycle + gap;
      if (carrier == CARRIERS) begin
        symbol_active = 0;
        symbols_presented++;
      end
    end
    fft_in <= bus;
    fft_busy = symbol_active || symbol_queue.size() > 0;
  end

  // RESETS
  int core_low_edges  = 0;   // posedges with core_rst_n low, in a row
  int core_high_edges = 0;
  bit core_started    = 0;   // initial reset has acted
  int reg_low_edges   = 0;
  int reg_high_edges  = 0;
  bit reg_started     = 0;

  initial begin
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    #1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
  end

  // SEGMENT STATE
  int     active_segment   = -1;
  bit     segment_running  = 0;
  longint run_cleared_cycle = 0;
  bit     abandon_allowed  = 1;
  int     windows_begun    = 0;
  int     windows_done     = 0;
  int     updates_seen     = 0;
  int     updates_read     = 0;
  bit     reader_enabled   = 0;
  bit     reader_busy      = 0;
  bit     overrun_allowed  = 0;
  int     previous_runstart = 0;
  int     previous_integ   = 0;
  bit     extra_symbols    = 0;   // symbols of the bench's own after the described windows

  // window and commit records of the active segment, for the start rule
  int     window_start[int];
  longint window_first_cycle[int];
  longint commit_cycle[int];
  int     commit_step[int];
  int     rule_window      = 1;   // next window whose start rule is checked
  int     rule_commit      = 0;   // first commit not yet given to a window
  int     rule_checked     = 0;
  int     commits_in_read  = 0;   // steps committed while a window was read

  function automatic void start_segment(int segment);
    segment_t s;
    s = segments[segment];
    active_segment    = segment;
    segment_running   = 1;
    strobe_add        = s.strobe_add;
    strobe_mod        = s.strobe_mod;
    strobe_acc        = 0;
    sample_count      = 0;
    strobe_mode       = STROBE_COUNTED;
    windows_begun     = 0;
    windows_done      = 0;
    updates_seen      = 0;
    updates_read      = 0;
    previous_runstart = 0;
    previous_integ    = 0;
    window_start.delete();
    window_first_cycle.delete();
    commit_cycle.delete();
    commit_step.delete();
    rule_window       = 1;
    rule_commit       = 0;
    abandon_allowed   = 0;
    reader_enabled    = 1;
    progress();
    note($sformatf("segment %0d armed: guard %0d, WSTART %0d, %0d windows described",
                   segment, s.guard, s.wstart, s.windows));
  endfunction

  // WINDOW START RULE
  // A commit within BEGIN_BAND cycles before a window's first sample may fall
  // on either side of its begin, so both readings are allowed there.
  function automatic void check_start_rule();
    while (window_start.exists(rule_window)) begin
      longint first;
      int     pending;
      int     sure_end;
      int     band_end;
      int     actual;
      bit     matched;
      first = window_first_cycle[rule_window];
      sure_end = rule_commit;
      while (commit_cycle.exists(sure_end) && commit_cycle[sure_end] < first - BEGIN_BAND) sure_end++;
      band_end = sure_end;
      while (commit_cycle.exists(band_end) && commit_cycle[band_end] < first) band_end++;
      for (int i = rule_commit; i < band_end; i++)
        if (!commit_step.exists(i)) return;
      pending = 0;
      for (int i = rule_commit; i < sure_end; i++) pending += commit_step[i];
      actual = window_start[rule_window] - window_start[rule_window - 1]
               - symbol_length(segments[active_segment].guard);
      matched = 0;
      if (actual == pending) begin
        matched = 1;
        rule_commit = sure_end;
      end else if (band_end > sure_end && actual == pending + commit_step[sure_end]) begin
        matched = 1;
        rule_commit = sure_end + 1;
      end
      if (!matched) begin
        fail($sformatf("segment %0d window %0d starts at %0d, %0d after window %0d plus Ns; the steps committed before it began sum to %0d",
                       active_segment, rule_window, window_start[rule_window], actual,
                       rule_window - 1, pending));
        rule_commit = band_end;
      end
      rule_checked++;
      rule_window++;
    end
  endfunction

  // CORE-SIDE MONITORS
  logic [205:0] fft_in_1 = '0;
  logic [205:0] fft_in_2 = '0;
  bit           window_open   = 0;
  bit           window_closed = 0;
  int           window_pos    = 0;
  int           window_base   = 0;
  int           window_index  = 0;
  int           window_segment = 0;
  bit           window_reported = 0;
  bit           refresh_open  = 0;
  bit           awaiting_update = 0;
  longint       refresh_fall  = 0;
  int           refresh_length = 0;
  int           finished_length = 0;
  bit           update_before = 0;
  int           refresh_worst = -1;
  int           offset_worst  = -1;
  int           refreshes_complete = 0;
  int           refreshes_abandoned = 0;

  function automatic void check_reset_outputs();
    if (fft_out[205]) fail("fft_out[205] high during core reset");
    if (win_valid)    fail("win_valid high during core reset");
    if (win_first)    fail("win_first high during core reset");
    if (win_refresh)  fail("win_refresh high during core reset");
    if (win_update)   fail("win_update high during core reset");
    if (win_data != '0) fail("win_data not 0 during core reset");
  endfunction

  function automatic void open_window();
    int  start;
    int  key;
    segment_t s;
    start = word_number(win_data[19:0]);
    if (!win_first) fail("win_valid rose without win_first");
    if (!segment_running && cycle > run_cleared_cycle + 32)
      fail($sformatf("a window began with RUN 0 (sample %0d)", start));
    window_open     = 1;
    window_pos      = 1;
    window_base     = start;
    window_index    = windows_begun;
    window_segment  = active_segment;
    window_reported = 0;
    if (win_data != sample_bus(start)) begin
      fail($sformatf("window %0d: first sample is not one sample of all eight branches (%h)", window_index, win_data));
      window_reported = 1;
    end
    if (active_segment >= 0) begin
      s = segments[active_segment];
      key = window_key(active_segment, window_index);
      if (expected_start.exists(key) && (expected_start[key] % 131072) != start)
        fail($sformatf("segment %0d window %0d: start expected %0d, got %0d",
                       active_segment, window_index, expected_start[key], start));
      if (window_index == 0 && start != int'(s.wstart))
        fail($sformatf("segment %0d window 0: start %0d is not WSTART %0d", active_segment, start, s.wstart));
      if (segment_running) begin
        if (start + WINDOW_LENGTH - 1 >= sample_count)
          fail($sformatf("segment %0d window %0d began before its last sample %0d was offered",
                         active_segment, window_index, start + WINDOW_LENGTH - 1));
        else if (cycle - accept_cycle[(start + WINDOW_LENGTH - 1) % 131072] > FIRST_OUT_LIMIT)
          fail($sformatf("segment %0d window %0d: first sample left %0d cycles after sample %0d was accepted",
                         active_segment, window_index,
                         cycle - accept_cycle[(start + WINDOW_LENGTH - 1) % 131072], start + WINDOW_LENGTH - 1));
      end
      window_start[window_index] = start;
      window_first_cycle[window_index] = cycle;
      if ((settle_run || follow_run) && window_index < s.windows) make_pilots(active_segment, window_index, start);
      if (follow_run) follow_start[window_index] = (start - int'(s.wstart) - window_index * symbol_length(s.guard)) & 2047;
      check_start_rule();
    end
    windows_begun++;
    progress();
  endfunction

  function automatic void close_window();
    segment_t s;
    window_open   = 0;
    window_closed = 0;
    if (rearm_run && window_segment >= 0 && window_segment != active_segment) begin
      close_old_window();
      return;
    end
    windows_done++;
    if (window_segment < 0 || window_segment != active_segment) return;
    s = segments[window_segment];
    if (window_index < s.windows || extra_symbols) begin
      symbol_t symbol;
      symbol.segment   = window_segment;
      symbol.window    = window_index;
      symbol.phase     = 2'(int'(s.l0) + window_index);
      symbol.due       = cycle + s.fft_latency;
      symbol.period    = s.carrier_period;
      symbol.synthetic = s.synthetic || window_index >= s.windows;
      if (follow_run) begin
        follow_closed[window_index] = cycle;
        symbol.due = cycle + follow_latency(window_index);
      end
      symbol_queue.push_back(symbol);
      fft_busy = 1;
    end
  endfunction

  function automatic void watch_windows();
    if (win_valid) begin
      if (window_closed) begin
        fail("win_valid stayed high after 2048 samples");
        window_closed = 0;
      end
      if (!window_open) begin
        open_window();
      end else begin
        if (win_first) fail($sformatf("win_first in the middle of window %0d, at sample %0d", window_index, window_pos));
        if (!window_reported && win_data != sample_bus(window_base + window_pos)) begin
          int branch;
          branch = 0;
          while (branch < 7 && win_data[20*branch +: 20] == sample_word(window_base + window_pos, branch)) branch++;
          fail($sformatf("window %0d sample %0d: expected sample %0d of every branch, branch %0d holds %h (%h)",
                         window_index, window_pos, window_base + window_pos, branch, win_data[20*branch +: 20],
                         win_data));
          window_reported = 1;
        end
        window_pos++;
        if (window_pos == WINDOW_LENGTH) begin
          window_open   = 0;
          window_closed = 1;
        end
      end
    end else begin
      if (window_open) begin
        fail($sformatf("window %0d ended after %0d samples", window_index, window_pos));
        window_open = 0;
      end
      if (window_closed) close_window();
      if (win_first) fail("win_first high while win_valid is low");
      if (win_data != '0) fail("win_data not 0 while win_valid is low");
    end
  endfunction

  function automatic void watch_refresh();
    if (!win_refresh && refresh_open) begin
      refresh_open    = 0;
      awaiting_update = 1;
      refresh_fall    = cycle;
      finished_length = refresh_length;
      if (refresh_length > REFRESH_LIMIT)
        fail($sformatf("refresh took %0d cycles, limit %0d", refresh_length, REFRESH_LIMIT));
    end
    if (win_update) begin
      if (update_before) fail("win_update high for more than one cycle");
      else if (!awaiting_update) fail("win_update with no refresh ended before it");
      else begin
        int offset;
        offset = int'(cycle - refresh_fall);
        if (offset > OFFSET_LIMIT) fail($sformatf("offset %0d cycles, limit %0d", offset, OFFSET_LIMIT));
        if (offset > offset_worst) offset_worst = offset;
        if (finished_length > refresh_worst) refresh_worst = finished_length;
        refreshes_complete++;
        awaiting_update = 0;
        if (segment_running) begin
          commit_cycle[updates_seen] = cycle;
          updates_seen++;
          if (window_open) commits_in_read++;
        end
        progress();
      end
    end
    update_before = win_update;
    if (win_refresh && !refresh_open) begin
      if (awaiting_update) begin
        if (!abandon_allowed) fail("a refresh began before the previous one committed its step");
        awaiting_update = 0;
        refreshes_abandoned++;
      end
      refresh_open   = 1;
      refresh_length = 0;
    end
    if (win_refresh) refresh_length++;
    if (awaiting_update && cycle - refresh_fall > OFFSET_LIMIT) begin
      if (abandon_allowed) begin
        awaiting_update = 0;
        refreshes_abandoned++;
      end else begin
        fail($sformatf("no win_update within %0d cycles of the end of a refresh", OFFSET_LIMIT));
        awaiting_update = 0;
      end
    end
  endfunction

  function automatic void drop_core_state();
    if (window_open) note($sformatf("window %0d cut by core reset at sample %0d", window_index, window_pos));
    window_open     = 0;
    window_closed   = 0;
    refresh_open    = 0;
    awaiting_update = 0;
    update_before   = 0;
  endfunction

  always @(posedge core_clock) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 2) core_started = 1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) core_high_edges++;
    end

    if (core_started) begin
      if (!core_rst_n) begin
        if (core_low_edges >= 2) check_reset_outputs();
        drop_core_state();
      end else begin
        if (core_high_edges > FFT_GRACE) begin
          if (fft_out != fft_in_2)
            fail($sformatf("fft_out %h, expected fft_in of two cycles before, %h", fft_out, fft_in_2));
        end else if (fft_out[205] && fft_out != fft_in_2) begin
          fail($sformatf("fft_out %h just after core reset, expected %h or a low valid bit", fft_out, fft_in_2));
        end
        watch_windows();
        watch_refresh();
        if (follow_run) follow_watch();
      end
    end
    if (rearm_run) record_edge();
    fft_in_2 <= fft_in_1;
    fft_in_1 <= fft_in;

    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles, waiting for %s", STALL_LIMIT, waiting_for));
      $finish;
    end
    if (cycle > cycle_cap) begin
      fail($sformatf("run longer than %0d cycles, waiting for %s", cycle_cap, waiting_for));
      $finish;
    end
  end

  // REGISTER-SIDE MONITOR
  // reg_ack and reg_rdata move only at rising reg_clk edges, but for the
  // reg reset, which clears them at once
  longint  port_edges     = 0;
  realtime port_edge_time = -1.0;
  bit      req_at_edge    = 0;   // reg_req and reg_we as the port sampled them
  bit      we_at_edge     = 0;

  always @(posedge reg_clock) begin
    port_edges++;
    port_edge_time = $realtime;
    req_at_edge    = reg_req;
    we_at_edge     = reg_we;
  end

  always @(reg_ack or reg_rdata)
    if (reg_started && reg_rst_n && !scan_test && $realtime != port_edge_time)
      fail($sformatf("reg_ack %b, reg_rdata %h changed between reg_clk edges", reg_ack, reg_rdata));

  bit ack_before = 0;
  bit req_before = 0;
  bit resets_recent = 1;

  always @(posedge reg_clock) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges >= 2) reg_started = 1;
    end else begin
      reg_low_edges = 0;
      if (reg_high_edges < 1000) reg_high_edges++;
    end
    if (reg_started) begin
      if (!reg_rst_n && reg_low_edges >= 2 && reg_ack) fail("reg_ack high during reg reset");
      if (!reg_ack && reg_rdata != '0) fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_rst_n && !resets_recent && reg_ack && !ack_before && !reg_req && !req_before)
        fail("reg_ack rose with no request");
    end
    resets_recent = !reg_rst_n || !core_rst_n;
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // REGISTER PORT HOST
  bit          port_busy = 0;
  logic [63:0] host_junk = 64'h2545_F491_4F6C_DD1D;

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  task automatic port_lock();
    while (port_busy) @(negedge reg_clock);
    port_busy = 1;
  endtask

  task automatic port_unlock();
    port_busy = 0;
  endtask

  function automatic void host_idle();
    logic [255:0] junk;
    junk      = scramble(host_junk);
    host_junk = junk[63:0];
    reg_req   = 1'b0;
    reg_we    = junk[40];
    reg_addr  = junk[37:32];
    reg_wdata = junk[31:0];
  endfunction

  // Drives one transfer; with now set it raises the request at once instead
  // of at the next falling edge, for the access right after a reset.
  task automatic transfer(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, input bit now = 0, input int arm = -1);
    int waited;
    if (!now) @(negedge reg_clock);
    else if (reg_ack) fail("reg_ack still high when the reset ended, so the handshake was not idle");
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      @(posedge reg_clock);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles (%s of address %h)",
                       ACK_TIMEOUT, access_name(we), addr));
        $finish;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    if (arm >= 0) start_segment(arm);
    @(negedge reg_clock);
    host_idle();
    waited = 0;
    do begin
      @(posedge reg_clock);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack still high %0d reg_clk cycles after the request fell", ACK_TIMEOUT));
        $finish;
      end
    end while (reg_ack);
    progress();
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    port_lock();
    transfer(1'b1, addr, data, unused);
    port_unlock();
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    port_lock();
    transfer(1'b0, addr, '0, data);
    port_unlock();
  endtask

  task automatic expect_read(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("%s: register %h expected %h, got %h", what, addr, expected, value));
  endtask

  // RESET PULSES
  // Holds the reset(s) for the minimum length and returns at the release,
  // so that the caller can raise a request in the first reg_clk cycle.
  task automatic reset_pulse(input int kind);
    if (kind & RESET_CORE) begin
      abandon_allowed = 1;
      segment_running = 0;
      run_cleared_cycle = cycle;
      if (strobe_mode == STROBE_COUNTED) strobe_mode = STROBE_FREE;
      junk_carriers = 1;
      core_rst_n = 1'b0;
    end
    if (kind & RESET_REG) begin
      host_idle();
      reg_rst_n = 1'b0;
    end
    #(reset_hold);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    junk_carriers = 0;
    progress();
  endtask

  // RESULT READER
  function automatic int sign_extend(logic [31:0] value, int bits);
    int shift;
    shift = 32 - bits;
    return (int'(value) <<< shift) >>> shift;
  endfunction

  function automatic int clip(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  int          result_q;          // search result of the last refresh read, and the start it used
  logic [31:0] result_energy;
  int          result_runstart;

  task automatic read_results(input int index);
    segment_t    s;
    logic [31:0] peak, energy, step_reg, integ_reg, status, windows_reg, peak_again;
    int          begun_before, begun_after;
    int          step, runstart, integ, error, limit, step_model, integ_model, unclipped;
    bit          held, held_model, profiles_valid;
    int          key;
    bit          coherent;
    s = segments[active_segment];
    coherent = 0;
    for (int attempt = 0; attempt < 3 && !coherent; attempt++) begin
      begun_before = windows_begun;
      reg_read(PEAK, peak);
      reg_read(ENERGY, energy);
      reg_read(STEP, step_reg);
      reg_read(INTEGRATOR, integ_reg);
      reg_read(STATUS, status);
      reg_read(WINDOWS, windows_reg);
      reg_read(PEAK, peak_again);
      begun_after = windows_begun;
      coherent = peak[31:16] == peak_again[31:16];
    end
    if (!coherent) begin
      fail($sformatf("refresh %0d: PEAK[31:16] changed during three read sets", index));
      return;
    end

    step     = sign_extend(step_reg, 8);
    runstart = int'(step_reg[26:16]);
    integ    = sign_extend(integ_reg, 16);
    held     = status[8];
    note($sformatf("refresh %0d: q* %0d, ENERGY %h, step %0d, R %0d, I %0d, held %0d, STATUS %h",
                   index, peak[9:0], energy, step, runstart, integ, held, status));

    // register fields
    if (int'(peak[31:16]) != index + 1)
      fail($sformatf("refresh %0d: PEAK[31:16] counts %0d refreshes, expected %0d", index, peak[31:16], index + 1));
    if (peak[15:10] != 0 || step_reg[15:8] != 0 || step_reg[31:27] != 0 || integ_reg[31:16] != 0
        || status[31:11] != 0 || windows_reg[31:16] != 0)
      fail($sformatf("refresh %0d: an unlisted bit reads 1 (PEAK %h, STEP %h, INTEGRATOR %h, STATUS %h, WINDOWS %h)",
                     index, peak, step_reg, integ_reg, status, windows_reg));
    if (!status[0]) fail($sformatf("refresh %0d: STATUS.RUN reads 0", index));
    if (!status[1]) fail($sformatf("refresh %0d: STATUS[1] reads 0 after a window", index));
    if (status[9] && !overrun_allowed) fail($sformatf("refresh %0d: STATUS.OVERRUN set", index));
    if (status[10]) fail($sformatf("refresh %0d: STATUS.TW_ERROR set", index));
    for (int l = (index >= 2 ? index - 2 : 0); l <= index; l++)
      if (!status[2 + ((int'(s.l0) + l) % 4)])
        fail($sformatf("refresh %0d: slot flag %0d clear after symbol %0d", index, (int'(s.l0) + l) % 4, l));
    profiles_valid = index >= (ENGINES == 4 ? 4 : 3);
    if (status[6] != profiles_valid)
      fail($sformatf("refresh %0d: STATUS[6] reads %0d, expected %0d", index, status[6], profiles_valid));
    if (int'(windows_reg[15:0]) < begun_before || int'(windows_reg[15:0]) > begun_after + 1)
      fail($sformatf("refresh %0d: WINDOWS reads %0d, %0d to %0d windows were seen", index,
                     windows_reg[15:0], begun_before, begun_after));

    // loop arithmetic from the observed search result
    limit      = s.limit > 64 ? 64 : int'(s.limit);
    held_model = !profiles_valid || energy < s.threshold;
    if (held_model) begin
      step_model  = 0;
      integ_model = previous_integ;
    end else begin
      error       = sign_extend(32'((2 * int'(peak[9:0]) - 3 * previous_runstart) & 2047), 11);
      integ_model = clip(previous_integ + error, -32768, 32767);
      unclipped   = (int'(s.kp) * error + int'(s.ki) * integ_model + 128) >>> 8;
      step_model  = clip(unclipped, -limit, limit);

      // no integration while the step is at its bound
      if (step_model != unclipped)
        integ_model = previous_integ;
    end
    if (held != held_model)
      fail($sformatf("refresh %0d: STATUS[8] held %0d, the loop rule gives %0d (ENERGY %0d, THRESHOLD %0d)",
                     index, held, held_model, energy, s.threshold));
    if (step != step_model || integ != integ_model)
      fail($sformatf("refresh %0d: step %0d and I %0d, the loop rule gives %0d and %0d from q* %0d, R %0d, I %0d",
                     index, step, integ, step_model, integ_model, peak[9:0], previous_runstart, previous_integ));
    if (runstart != ((previous_runstart + step) & 2047))
      fail($sformatf("refresh %0d: running start %0d, expected %0d + step %0d", index, runstart,
                     previous_runstart, step));

    // the case file
    key = window_key(active_segment, index);
    if (expected_result.exists(key)) begin
      result_t r;
      r = expected_result[key];
      if (peak[9:0] != r.q || energy != r.energy || step != r.step || runstart != r.runstart
          || integ != r.integ || held != r.held)
        fail($sformatf("refresh %0d: expected q* %0d ENERGY %h step %0d R %0d I %0d held %0d, got %0d %h %0d %0d %0d %0d",
                       index, r.q, r.energy, r.step, r.runstart, r.integ, r.held,
                       peak[9:0], energy, step, runstart, integ, held));
    end

    result_q            = int'(peak[9:0]);
    result_energy       = energy;
    result_runstart     = previous_runstart;
    previous_runstart   = runstart;
    previous_integ      = integ;
    commit_step[index]  = step;
    check_start_rule();
  endtask

  initial begin
    forever begin
      wait (reader_enabled && updates_seen > updates_read);
      reader_busy = 1;
      read_results(updates_read);
      if (settle_run) keep_place(updates_read);
      if (follow_run) follow_result(updates_read);
      updates_read++;
      reader_busy = 0;
    end
  end

  task automatic quiesce_reader();
    waiting_for = "the result reader";
    wait (!reader_busy && !(reader_enabled && updates_seen > updates_read));
    reader_enabled = 0;
  endtask

  // SEGMENT SEQUENCE
  function automatic void exact_twiddles();
    for (int k = 0; k < 256; k++)
      twiddles[k] = {16'($rtoi($floor(32767.0 * $cos(2.0 * 3.14159265358979 * k / 1024.0) + 0.5))),
                     16'($rtoi($floor(32767.0 * $sin(2.0 * 3.14159265358979 * k / 1024.0) + 0.5)))};
  endfunction

  task automatic load_twiddles();
    reg_write(TW_ADDR, 32'd0);
    for (int k = 0; k < 256; k++) reg_write(TW_DATA, twiddles[k]);
    expect_read(TW_ADDR, 32'd0, "TW_ADDR after 256 twiddle words");
  endtask

  task automatic arm(input int segment);
    segment_t    s;
    logic [31:0] unused;
    s = segments[segment];
    strobe_mode = STROBE_OFF;
    port_lock();
    transfer(1'b1, CTRL, 32'd1, unused, 0, segment);
    port_unlock();
  endtask

  task automatic set_up(input int segment, input bit with_twiddles);
    segment_t s;
    s = segments[segment];
    waiting_for = $sformatf("set-up of segment %0d", segment);
    if (with_twiddles) load_twiddles();
    reg_write(GUARD, 32'(s.guard));
    reg_write(WSTART, 32'(s.wstart));
    reg_write(GAIN, {16'b0, s.ki, s.kp});
    reg_write(LIMIT, 32'(s.limit));
    reg_write(THRESHOLD, s.threshold);
    arm(segment);
  endtask

  int target_windows = 0;
  int target_results = 0;

  task automatic wait_segment(input int segment);
    target_windows = segments[segment].windows;
    target_results = results_needed[segment];
    waiting_for = $sformatf("segment %0d: %0d windows, %0d refreshes", segment, target_windows, target_results);
    wait (windows_done >= target_windows && updates_read >= target_results && !fft_busy && !reader_busy);
  endtask

  // A segment that another follows is ended while a window is read and a
  // refresh runs, once its last described window has begun.
  task automatic wait_segment_end(input int segment);
    target_windows = segments[segment].windows;
    target_results = results_needed[segment];
    waiting_for = $sformatf("segment %0d: window %0d and %0d refreshes", segment,
                            target_windows - 1, target_results);
    wait (windows_begun >= target_windows && updates_read >= target_results && !reader_busy);
    waiting_for = $sformatf("segment %0d: a window read during a refresh", segment);
    wait (window_open && window_pos > 200 && refresh_open);
  endtask

  task automatic stop_segment();
    quiesce_reader();
    abandon_allowed = 1;
    reg_write(CTRL, 32'd0);
    segment_running   = 0;
    run_cleared_cycle = cycle;
    strobe_mode       = STROBE_FREE;
    waiting_for = "the last window after RUN=0";
    wait (!window_open && !window_closed);
  endtask

  // Reads GAIN in the first reg_clk cycle after a reset ends.
  task automatic access_after_reset(input logic [31:0] expected, input string what);
    logic [31:0] value;
    transfer(1'b0, GAIN, '0, value, 1);
    if (value !== expected) fail($sformatf("GAIN read right after %s: expected %h, got %h", what, expected, value));
  endtask

  task automatic segment_reset(input int kind);
    port_lock();
    reset_pulse(kind);
    access_after_reset(GAIN_RESET, kind == RESET_BOTH ? "both resets" : "core reset");
    port_unlock();
    note($sformatf("%s reset done", kind == RESET_BOTH ? "both" : "core"));
  endtask

  task automatic reg_reset_in_traffic(input string where);
    segment_t s;
    quiesce_reader();
    s = segments[active_segment];
    port_lock();
    reset_pulse(RESET_REG);
    access_after_reset({16'b0, s.ki, s.kp}, "reg reset alone");
    port_unlock();
    reader_enabled = 1;
    note($sformatf("reg reset alone %s", where));
  endtask

  task automatic final_status();
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[9]) fail("STATUS.OVERRUN set at the end of the run");
    if (status[10]) fail("STATUS.TW_ERROR set at the end of the run");
  endtask

  task automatic play_case();
    for (int segment = 0; segment < segments.size(); segment++) begin
      bit twiddles_needed;
      twiddles_needed = segment == 0;
      if (segment > 0) begin
        wait_segment_end(segment - 1);
        if (segments[segment].reset_kind == RESET_NONE) begin
          stop_segment();
        end else begin
          quiesce_reader();
          segment_reset(segments[segment].reset_kind);
          twiddles_needed = 1;
        end
      end
      extra_symbols = segment + 1 < segments.size();
      set_up(segment, twiddles_needed);
      if (test_name == "reset" && segment == 0) begin
        waiting_for = "the first refresh before the reg reset";
        wait (updates_read >= 1 && !reader_busy);
        reg_reset_in_traffic("after the first refresh");
      end
      if (test_name == "reset" && segment == 2) begin
        waiting_for = "a window read before the reg reset";
        wait (windows_begun >= 1 && window_open && window_pos > 100);
        reg_reset_in_traffic("during a window read");
      end
    end
    wait_segment(segments.size() - 1);
    quiesce_reader();
    final_status();
  endtask

  // RESET SWEEP
  // A transfer is started and a reset asserted after offset reg_clk cycles,
  // for each reset kind, for a write of WSTART and a read of GAIN. The core
  // reset is swept twice, with a host that lowers reg_req as soon as it sees
  // reg_ack and with one that holds it LATE_HOLD cycles longer.
  localparam int LATE_HOLD   = 10;   // reg_clk cycles
  localparam int QUIET_EDGES = 12;   // watched for a second reg_ack after a transfer ends

  localparam int ACK_BEFORE_FALL = 0;
  localparam int ACK_EARLY       = 1;   // first or second edge after the fall
  localparam int ACK_BARRED      = 2;
  localparam int ACK_AFTER       = 3;

  bit          sweep_watch     = 0;
  string       sweep_label;
  bit          sweep_fell      = 0;
  bit          sweep_released  = 0;
  longint      fall_mark       = 0;   // port_edges at the fall of core_rst_n
  longint      rise_mark       = 0;   // port_edges at its release
  int          sweep_acks      = 0;
  int          first_ack_kind  = ACK_BEFORE_FALL;
  int          first_ack_edge  = 0;
  logic [31:0] first_ack_data;
  logic [31:0] data_held;
  bit          held_is_read    = 0;
  bit          ack_sampled     = 0;
  bit          request_new     = 0;   // reg_req was low at an edge since the last reg_ack rose
  int          swept_transfers = 0;
  int          acks_by_kind[4] = '{0, 0, 0, 0};
  int          late_past_release = 0;

  always @(posedge core_rst_n)
    if (sweep_watch && sweep_fell && !sweep_released) begin
      sweep_released = 1;
      rise_mark      = port_edges;
    end

  function automatic string ack_kind_name(int kind);
    case (kind)
      ACK_BEFORE_FALL: return "before core_rst_n fell";
      ACK_EARLY:       return "at the first or second reg_clk edge after the fall";
      ACK_BARRED:      return "between the third edge after the fall and the second after the release";
      default:         return "after the release";
    endcase
  endfunction

  // The port is sampled at falling reg_clk edges, half a cycle after the
  // rising edge that moved it.
  always @(negedge reg_clock) begin
    if (sweep_watch) begin
      bit     after_fall;
      longint since_fall, since_rise;
      int     kind;
      after_fall = sweep_fell && port_edges > fall_mark;
      since_fall = after_fall ? port_edges - fall_mark : 0;
      since_rise = sweep_released ? port_edges - rise_mark : 0;

      if (reg_ack && !ack_sampled) begin
        if (!after_fall)                              kind = ACK_BEFORE_FALL;
        else if (since_fall <= 2 && !sweep_released)  kind = ACK_EARLY;
        else if (!sweep_released || since_rise <= 2)  kind = ACK_BARRED;
        else                                          kind = ACK_AFTER;
        if (!req_at_edge)
          fail($sformatf("%s: reg_ack rose at reg_clk edge %0d after the fall with reg_req low, a second acknowledge",
                         sweep_label, since_fall));
        else if (!request_new)
          fail($sformatf("%s: reg_ack rose again for a request it had acknowledged", sweep_label));
        if (kind == ACK_BARRED)
          fail($sformatf("%s: reg_ack rose at reg_clk edge %0d after core_rst_n fell%s, where the port raises none",
                         sweep_label, since_fall,
                         sweep_released ? $sformatf(" and %0d after the release", since_rise) : ", core still in reset"));
        if (sweep_acks == 0) begin
          first_ack_kind = kind;
          first_ack_edge = int'(since_fall);
          first_ack_data = reg_rdata;
        end
        sweep_acks++;
        request_new  = 0;
        data_held    = reg_rdata;
        held_is_read = !we_at_edge;
      end else if (reg_ack && held_is_read && reg_rdata !== data_held) begin
        fail($sformatf("%s: reg_rdata went from %h to %h at reg_clk edge %0d after the fall while reg_ack stayed high",
                       sweep_label, data_held, reg_rdata, since_fall));
        data_held = reg_rdata;
      end
      if (!reg_ack && ack_sampled && req_at_edge)
        fail($sformatf("%s: reg_ack fell at reg_clk edge %0d after the fall while the host still held reg_req",
                       sweep_label, since_fall));
      if (!req_at_edge) request_new = 1;
      ack_sampled = reg_ack;
    end
  end

  function automatic void sweep_start(string label);
    sweep_label    = label;
    sweep_fell     = 0;
    sweep_released = 0;
    sweep_acks     = 0;
    ack_sampled    = reg_ack;
    request_new    = 1;
    sweep_watch    = 1;
  endfunction

  // The host lowers reg_req hold edges after the one at which it saw reg_ack.
  function automatic void sweep_host(int hold, inout longint seen_at);
    if (seen_at < 0 && reg_req && reg_ack) seen_at = port_edges;
    if (seen_at >= 0 && reg_req && port_edges >= seen_at + hold) begin
      if (hold > 0 && sweep_released && first_ack_kind <= ACK_EARLY) late_past_release++;
      host_idle();
    end
  endfunction

  // Core reset offset cycles into the transfer. core_rst_n falls at a falling
  // reg_clk edge, so the rising edges after it are counted without doubt.
  task automatic sweep_core(input bit write, input int offset, input int hold, input string label,
                            input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] limit_value, after;
    longint      seen_at;
    int          waited;
    string       acked;

    @(negedge reg_clock);
    reg_we    = write;
    reg_addr  = write ? WSTART : GAIN;
    reg_wdata = new_value;
    reg_req   = 1'b1;
    sweep_start(label);
    seen_at = -1;
    for (int i = 0; i < offset; i++) begin
      @(negedge reg_clock);
      sweep_host(hold, seen_at);
    end

    // the reset, with the host going on
    sweep_fell = 1;
    fall_mark  = port_edges;
    fork
      reset_pulse(RESET_CORE);
    join_none
    wait (!core_rst_n);
    while (!core_rst_n) begin
      @(negedge reg_clock or posedge core_rst_n);
      if (!core_rst_n) sweep_host(hold, seen_at);
    end

    if (seen_at >= 0 && !reg_req && !reg_ack) begin
      // the transfer ended inside the reset: the next request comes at once
      transfer(1'b0, LIMIT, '0, limit_value, 1);
    end else begin
      waited = 0;
      while (seen_at < 0 || reg_req || reg_ack) begin
        @(negedge reg_clock);
        sweep_host(hold, seen_at);
        if (++waited > ACK_TIMEOUT + hold) begin
          if (seen_at < 0) fail($sformatf("%s: the held request was never acknowledged", label));
          else             fail($sformatf("%s: reg_ack stuck high after reg_req fell", label));
          $finish;
        end
      end
      repeat (QUIET_EDGES) @(negedge reg_clock);
      transfer(1'b0, LIMIT, '0, limit_value);
    end
    transfer(1'b0, write ? WSTART : GAIN, '0, after);
    sweep_watch = 0;

    // what the swept transfer did
    acked = ack_kind_name(first_ack_kind);
    if (first_ack_kind != ACK_BEFORE_FALL) acked = {acked, $sformatf(" (edge %0d)", first_ack_edge)};
    acks_by_kind[first_ack_kind]++;
    note($sformatf("%s: acknowledged %s, data %h", label, acked, first_ack_data));
    if (sweep_acks != 3)
      fail($sformatf("%s: %0d rises of reg_ack for three transfers", label, sweep_acks));
    if (limit_value !== LIMIT_RESET)
      fail($sformatf("%s: the first read after the reset returned %h, expected LIMIT %h", label, limit_value, LIMIT_RESET));
    if (first_ack_kind <= ACK_EARLY) begin
      if (!write && first_ack_data !== old_value)
        fail($sformatf("%s: read acknowledged %s returned %h, expected %h from before the reset",
                       label, acked, first_ack_data, old_value));
      if (write && after !== 32'h0)
        fail($sformatf("%s: WSTART %h after a write acknowledged %s, expected the reset value 0",
                       label, after, acked));
    end else if (first_ack_kind == ACK_AFTER) begin
      if (!write && first_ack_data !== GAIN_RESET)
        fail($sformatf("%s: read held through the reset returned %h, expected %h from the reset registers",
                       label, first_ack_data, GAIN_RESET));
      if (write && after !== new_value)
        fail($sformatf("%s: WSTART %h after the held write, expected %h", label, after, new_value));
    end
    if (!write && after !== GAIN_RESET)
      fail($sformatf("%s: GAIN %h after the reset, expected %h", label, after, GAIN_RESET));
  endtask

  task automatic sweep_one(input int kind, input bit write, input int offset, input int hold = 0);
    logic [31:0] old_value, new_value, value, rdata, after;
    bit          ack_seen;
    string       label;
    if (kind == RESET_CORE)     label = "core";
    else if (kind == RESET_REG) label = "reg";
    else                        label = "both";
    label = $sformatf("%s reset %0d cycles into a %s", label, offset, access_name(write));
    if (hold > 0) label = {label, ", late host"};
    old_value = write ? 32'(12'h100 + offset * 16 + kind + (hold > 0 ? 4 : 0))
                      : 32'(16'h4100 + offset * 16 + kind + (hold > 0 ? 4 : 0));
    new_value = write ? old_value ^ 32'h0A50 : 32'h0;
    port_lock();
    transfer(1'b1, write ? WSTART : GAIN, old_value, value);
    swept_transfers++;
    if (kind == RESET_CORE) begin
      sweep_core(write, offset, hold, label, old_value, new_value);
      port_unlock();
      return;
    end

    @(negedge reg_clock);
    reg_we    = write;
    reg_addr  = write ? WSTART : GAIN;
    reg_wdata = new_value;
    reg_req   = 1'b1;
    ack_seen  = 0;
    rdata     = '0;
    for (int i = 0; i < offset; i++) begin
      @(posedge reg_clock);
      if (!ack_seen && reg_req && reg_ack) begin
        ack_seen = 1;
        rdata = reg_rdata;
      end
      @(negedge reg_clock);
      if (ack_seen && reg_req) host_idle();
    end
    reset_pulse(kind);
    transfer(1'b0, write ? WSTART : GAIN, '0, after, 1);
    if (ack_seen && !write && rdata !== old_value)
      fail($sformatf("%s: read acknowledged before the reset returned %h, expected %h", label, rdata, old_value));
    if (kind == RESET_REG) begin
      if (write && ack_seen && after !== new_value)
        fail($sformatf("%s: WSTART %h after an acknowledged write, expected %h", label, after, new_value));
      if (write && !ack_seen && after !== new_value && after !== old_value)
        fail($sformatf("%s: WSTART %h, expected the old %h or the new %h", label, after, old_value, new_value));
      if (!write && after !== old_value)
        fail($sformatf("%s: GAIN %h after an interrupted read, expected %h", label, after, old_value));
    end else if (after !== (write ? 32'h0 : GAIN_RESET)) begin
      fail($sformatf("%s: register %h after both resets, expected its reset value", label, after));
    end
    port_unlock();
  endtask

  task automatic reset_sweep();
    waiting_for = "the reset sweep";
    reg_write(CTRL, 32'd0);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int write = 1; write >= 0; write--)
        for (int offset = 0; offset <= 13; offset++) begin
          sweep_one(kind, write[0], offset);
          if (kind == RESET_CORE) sweep_one(kind, write[0], offset, LATE_HOLD);
        end
    note($sformatf("reset sweep done: %0d transfers; under the core reset %0d acknowledged %s, %0d %s, %0d %s; %0d late hosts lowered reg_req after the release",
                   swept_transfers, acks_by_kind[ACK_BEFORE_FALL], ack_kind_name(ACK_BEFORE_FALL),
                   acks_by_kind[ACK_EARLY], ack_kind_name(ACK_EARLY), acks_by_kind[ACK_AFTER],
                   ack_kind_name(ACK_AFTER), late_past_release));

    // the sweep must reach both sides of the reset and the late host
    if (acks_by_kind[ACK_BEFORE_FALL] == 0 || acks_by_kind[ACK_AFTER] == 0)
      fail($sformatf("reset sweep: %0d transfers acknowledged before the core reset and %0d after it, both must be reached",
                     acks_by_kind[ACK_BEFORE_FALL], acks_by_kind[ACK_AFTER]));
    if (late_past_release == 0)
      fail("reset sweep: no late host held an acknowledged request past the release");
  endtask

  // REGISTER RUN
  task automatic register_checks();
    logic [31:0] value, reset_values[14], masks[14], patterns[4], stored[64];
    int          synthetic_first;
    segment_t    s;

    reset_values = '{32'h0, 32'h0, 32'h0, GAIN_RESET, LIMIT_RESET, 32'h0, 32'h0,
                     32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    masks        = '{32'h0000_0001, 32'h0000_0003, 32'h0000_0FFF, 32'h0000_FFFF, 32'h0000_007F,
                     32'hFFFF_FFFF, 32'h0000_00FF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    patterns     = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0};

    // reset values and unlisted addresses
    waiting_for = "reset values";
    for (int a = 0; a < 64; a++)
      expect_read(6'(a), a < 14 ? reset_values[a] : 32'h0, "reset value");

    // read/write fields
    waiting_for = "read/write registers";
    for (int a = GUARD; a <= TW_ADDR; a++)
      foreach (patterns[p]) begin
        reg_write(6'(a), patterns[p]);
        expect_read(6'(a), patterns[p] & masks[a], $sformatf("write %h", patterns[p]));
      end
    reg_write(CTRL, 32'hFFFF_FFFE);
    expect_read(CTRL, 32'h0, "CTRL write with RUN 0");

    // read-only registers keep their values
    for (int a = PEAK; a <= WINDOWS; a++) begin
      reg_write(6'(a), 32'hFFFF_FFFF);
      expect_read(6'(a), 32'h0, "write to a read-only register");
    end
    reg_write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0, "STATUS after a write with RUN 0");
    expect_read(TW_DATA, 32'h0, "TW_DATA read");

    // unlisted addresses ignore writes and alias nothing
    waiting_for = "unlisted addresses";
    stored = '{default: 32'h0};
    stored[GUARD]     = 32'h2;
    stored[WSTART]    = 32'h9C5;
    stored[GAIN]      = 32'h3A1B;
    stored[LIMIT]     = 32'h51;
    stored[THRESHOLD] = 32'hC0FF_EE11;
    stored[TW_ADDR]   = 32'h77;
    for (int a = GUARD; a <= TW_ADDR; a++) reg_write(6'(a), stored[a]);
    for (int a = 14; a < 64; a++) reg_write(6'(a), 32'hFFFF_FFFF);
    for (int a = 0; a < 64; a++) expect_read(6'(a), stored[a], "after writes to unlisted addresses");

    // twiddle address increments and wraps
    waiting_for = "twiddle load";
    reg_write(TW_ADDR, 32'hFD);
    for (int k = 0; k < 4; k++) reg_write(TW_DATA, 32'h1234_0000 + k);
    expect_read(TW_ADDR, 32'h01, "TW_ADDR after four words from 0xFD");
    exact_twiddles();
    load_twiddles();

    // first arm: 1/32 guard, WSTART 37, and a fast sample strobe
    s = '0;
    s.guard = 0; s.wstart = 37; s.kp = 8'h2B; s.ki = 8'h02; s.limit = 64; s.threshold = 0;
    s.l0 = 0; s.fft_latency = 10; s.carrier_period = 1; s.windows = 0; s.reset_kind = RESET_NONE;
    s.strobe_add = 1; s.strobe_mod = 4; s.synthetic = 1;
    segments.push_back(s);
    results_needed.push_back(0);
    expected_start[window_key(0, 0)] = 37;
    expected_start[window_key(0, 1)] = 37 + 2112;
    expected_start[window_key(0, 2)] = 37 + 2 * 2112;
    reg_write(GAIN, GAIN_RESET);
    reg_write(LIMIT, LIMIT_RESET);
    reg_write(THRESHOLD, 32'h0);
    set_up(0, 0);
    expect_read(CTRL, 32'h1, "CTRL after the arm");
    expect_read(STATUS, 32'h1, "STATUS after the arm");

    // twiddle write while running
    reg_write(TW_DATA, 32'hDEAD_BEEF);
    expect_read(STATUS, 32'h401, "STATUS after a twiddle write with RUN 1");
    expect_read(TW_ADDR, 32'h0, "TW_ADDR after a twiddle write with RUN 1");
    reg_write(STATUS, 32'h0);
    expect_read(STATUS, 32'h1, "STATUS after the clearing write");

    // GUARD and WSTART written while running wait for the next arm
    reg_write(GUARD, 32'h2);
    reg_write(WSTART, 32'd100);
    expect_read(GUARD, 32'h2, "GUARD written while running");
    expect_read(WSTART, 32'd100, "WSTART written while running");
    reg_write(CTRL, 32'h1);
    waiting_for = "window 1 of the first arm";
    wait (windows_begun >= 2);
    expect_read(WINDOWS, 32'd2, "WINDOWS after two windows");
    expect_read(STATUS, 32'h3, "STATUS after a window");
    stop_segment();
    expect_read(CTRL, 32'h0, "CTRL after RUN=0");
    reg_read(STATUS, value);
    if (value[0] || value[10:9] != 0) fail($sformatf("STATUS %h after RUN=0", value));
    repeat (3000) @(posedge core_clock);

    // second arm: stored GUARD and WSTART, and one carrier a cycle, so the
    // second trigger is held and the third is lost. The latency puts the
    // pilot writes and the first load under the next window read.
    s.guard = 2; s.wstart = 100; s.windows = 3; s.fft_latency = 6000;
    segments.push_back(s);
    results_needed.push_back(2);
    for (int l = 0; l < 8; l++) expected_start[window_key(1, l)] = 100 + l * 2304;
    overrun_allowed = 1;
    strobe_mode = STROBE_FREE;
    arm(1);
    waiting_for = "the third symbol of the second arm";
    wait (symbols_presented >= 3 && !symbol_active);
    repeat (60) @(posedge core_clock);
    reg_read(STATUS, value);
    if (value[10:9] != 2'b01 || !value[7] || !value[0])
      fail($sformatf("STATUS %h after a trigger was lost: OVERRUN and refresh running expected", value));
    waiting_for = "the refresh of the held trigger";
    wait (updates_read >= 2 && !reader_busy);
    repeat (2000) @(posedge core_clock);
    if (win_refresh || refresh_open) fail("a third refresh ran although its trigger was lost");
    reg_read(STATUS, value);
    if (!value[9] || value[7]) fail($sformatf("STATUS %h after the held refresh", value));
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_read(STATUS, value);
    if (value[10:9] != 0) fail($sformatf("STATUS %h after the clearing write", value));
    stop_segment();
    overrun_allowed = 0;
  endtask

  // SCAN RUN
  task automatic scan_checks();
    segment_t s;
    for (int a = 0; a < 14; a++)
      expect_read(6'(a), a == GAIN ? GAIN_RESET : a == LIMIT ? LIMIT_RESET : 32'h0, "reset value in scan mode");
    reg_write(WSTART, 32'h5A5);
    expect_read(WSTART, 32'h5A5, "WSTART in scan mode");

    s = '0;
    s.guard = 0; s.wstart = 5; s.kp = 8'h2B; s.ki = 8'h02; s.limit = 64; s.threshold = 0;
    s.fft_latency = 10; s.carrier_period = 1; s.reset_kind = RESET_NONE;
    s.strobe_add = 1; s.strobe_mod = 4; s.synthetic = 1;
    segments.push_back(s);
    results_needed.push_back(0);
    expected_start[window_key(0, 0)] = 5;
    expected_start[window_key(0, 1)] = 5 + 2112;
    set_up(0, 0);
    waiting_for = "window 1 in scan mode";
    wait (windows_begun >= 2 && window_open && window_pos > 300);
    expect_read(WINDOWS, 32'd2, "WINDOWS in scan mode");
    quiesce_reader();
    segment_reset(RESET_CORE);
    port_lock();
    reset_pulse(RESET_REG);
    access_after_reset(GAIN_RESET, "reg reset in scan mode");
    port_unlock();
    expect_read(STATUS, 32'h0, "STATUS after the core reset in scan mode");
  endtask

  // RE-ARM RUNS
  // Every segment after the first is armed again inside, or just after, a
  // window read: RUN 0, GUARD, WSTART and RUN 1 back to back through the
  // register port, with no wait for the window to end unless the plan says.
  localparam int POINT_EARLY = 0;   // sequence starts at the first sample of a window
  localparam int POINT_FIRST = 1;   // window 0, sequence starts just after its begin
  localparam int POINT_LATE  = 2;   // arm some samples before the reads pass ring word 0
  localparam int POINT_END   = 3;   // arm at an offset from the last sample of window 0
  localparam int POINT_SOON  = 4;   // next sequence right after the previous arm
  localparam int POINT_QUIET = 5;   // after the old window, before window 0 of the armed segment

  localparam int SEQUENCE_FULL = 0; // RUN 0, GUARD, WSTART, RUN 1
  localparam int SEQUENCE_BARE = 1; // RUN 0, RUN 1
  localparam int SEQUENCE_WAIT = 2; // as FULL, with a window read before RUN 1

  localparam int RING_POSITIONS = 2562;
  localparam int LATE_LEAD      = 150;  // samples from the arm to ring word 0, unless the plan says
  localparam int WAIT_CYCLES    = 2100;
  localparam int HISTORY        = 256;
  localparam int SWEEP_POINTS   = 14;   // end sweep, offsets -13 to 0
  localparam int FAST_ADD       = 1;    // strobe of the fast segments, a valid every third cycle
  localparam int FAST_MOD       = 3;

  // The window read of a ring word leads its first sample at win_data by 7
  // to 9 cycles, with the slot. Only the position reports use it.
  localparam int READ_LEAD = 8;

  // Nominal cycles from the start of a sequence to the cycle in which the
  // window controller sees the arm; the phase of reg_clk moves it by a few.
  localparam int FULL_CYCLES = 107;
  localparam int BARE_CYCLES = 41;

  typedef struct {
    int point;
    int kind;
    int offset;        // POINT_END: arm less last sample cycle; POINT_LATE: samples to ring word 0
    int window;        // POINT_EARLY, POINT_LATE: window of the old segment that the arm falls in
    int results;       // refreshes of the old segment read before the point
    bit store_next;    // write the next segment's GUARD and WSTART after the arm
    bit fast;          // the armed segment's valids come three cycles apart
  } rearm_t;

  // arm locator
  realtime reg_edge_time[8];
  int      reg_edges = 0;
  realtime edge_time[HISTORY];
  int      edge_segment[HISTORY];
  int      edge_window[HISTORY];
  int      edge_pos[HISTORY];       // samples of the window seen, -1 between windows
  int      edge_base[HISTORY];
  longint  edge_since_end[HISTORY];
  longint  window_end_cycle = 0;     // cycle of the last sample of the last window
  int      ended_segment = -1;
  int      ended_window = -1;
  bit      end_noted = 0;
  bit      arm_watch = 0;
  bit      arm_located = 0;
  longint  arm_cycle = 0;

  // re-arm records
  int      rearms = 0;
  int      rearm_segment_of[int];     // segment armed
  longint  rearm_cycle_of[int];
  int      rearm_old_segment[int];    // window being read at the arm, else -1
  int      rearm_old_window[int];
  bit      rearm_in_read[int];
  int      open_rearms[$];            // re-arms whose old window is still read
  int      samples_in_read_worst = -1;
  int      end_offsets[$];

  always @(posedge reg_clock) begin
    if (rearm_run) begin
      reg_edge_time[reg_edges % 8] = $realtime;
      reg_edges++;
    end
  end

  // The port takes a request at a reg_clk edge, the core performs it at the
  // third core_clk edge after that one, and reg_ack rises three reg_clk edges
  // after the one that took the request. The window controller sees the arm
  // in the cycle after the core performs it, and acts on it at the edge that
  // ends that cycle, which arm_cycle names.
  function automatic void locate_arm();
    realtime now;
    realtime taken;
    int      latest;
    longint  first;
    now    = $realtime;
    latest = -1;
    for (int k = reg_edges - 1; k >= 0 && k >= reg_edges - 8; k--)
      if (reg_edge_time[k % 8] < now) begin
        latest = k;
        break;
      end
    if (latest < 3) begin
      fail("arm locator: too few reg_clk edges recorded");
      return;
    end
    taken = reg_edge_time[(latest - 3) % 8];
    first = -1;
    for (longint c = cycle - HISTORY + 8; c <= cycle; c++)
      if (c >= 0 && edge_time[c % HISTORY] > taken) begin
        first = c;
        break;
      end
    if (first < 0 || first + 4 > cycle) begin
      fail("arm locator: no core_clk edge after the request was taken");
      return;
    end
    arm_cycle   = first + 4;
    arm_located = 1;
  endfunction

  function automatic void record_edge();
    int e;
    e = int'(cycle % HISTORY);
    if (window_closed && !end_noted) begin
      window_end_cycle = cycle;
      ended_segment    = window_segment;
      ended_window     = window_index;
      end_noted = 1;
      foreach (open_rearms[k]) report_end(open_rearms[k]);
      for (int k = open_rearms.size() - 1; k >= 0; k--)
        if (rearm_old_segment[open_rearms[k]] == ended_segment && rearm_old_window[open_rearms[k]] == ended_window)
          open_rearms.delete(k);
    end
    if (window_open) end_noted = 0;
    edge_time[e]      = $realtime;
    edge_segment[e]   = window_segment;
    edge_window[e]    = window_index;
    edge_base[e]      = window_base;
    edge_pos[e]       = window_open ? window_pos : (window_closed ? WINDOW_LENGTH : -1);
    edge_since_end[e] = cycle - window_end_cycle;
    if (arm_watch && reg_ack) begin
      arm_watch = 0;
      locate_arm();
    end
  endfunction

  function automatic int ring_word_of(int sample);
    return (sample % RING_POSITIONS) / 3;
  endfunction

  // sample of a window at which its reads pass ring word 0, else -1
  function automatic int crossing(int base);
    int ring;
    ring = base % RING_POSITIONS;
    return ring + WINDOW_LENGTH > RING_POSITIONS ? RING_POSITIONS - ring : -1;
  endfunction

  // Reports where the located arm came and keeps it for the close report.
  function automatic void report_arm(int segment);
    int    e, pos, base, wrap, read_pos;
    string where;
    e = int'(arm_cycle % HISTORY);
    pos  = edge_pos[e];
    base = edge_base[e];
    rearm_segment_of[rearms]  = segment;
    rearm_cycle_of[rearms]    = arm_cycle;
    rearm_in_read[rearms]     = pos > 0;
    rearm_old_segment[rearms] = rearm_in_read[rearms] ? edge_segment[e] : -1;
    rearm_old_window[rearms]  = edge_window[e];
    if (rearm_in_read[rearms]) begin
      wrap     = crossing(base);
      read_pos = pos - 1 + READ_LEAD;
      if (read_pos < WINDOW_LENGTH)
        where = $sformatf("reads at ring word %0d (sample %0d)", ring_word_of(base + read_pos), read_pos);
      else
        where = "its reads all issued";
      if (wrap > read_pos)
        where = {where, $sformatf(", its reads pass ring word 0 at sample %0d", wrap)};
      else if (wrap >= 0)
        where = {where, $sformatf(", its reads passed ring word 0 at sample %0d", wrap)};
      else
        where = {where, ", its reads do not pass ring word 0"};
      note($sformatf("re-arm %0d to segment %0d: arm at cycle %0d, window %0d of segment %0d at sample %0d (ring word %0d), %s",
                     rearms, segment, arm_cycle, edge_window[e], edge_segment[e], pos - 1,
                     ring_word_of(base + pos - 1), where));
      if (ended_segment == edge_segment[e] && ended_window == edge_window[e] && window_end_cycle >= arm_cycle)
        report_end(rearms);
      else
        open_rearms.push_back(rearms);
    end else begin
      note($sformatf("re-arm %0d to segment %0d: arm at cycle %0d, no window read, %0d cycles after the last sample of window %0d of segment %0d",
                     rearms, segment, arm_cycle, edge_since_end[e], edge_window[e], edge_segment[e]));
    end
    rearms++;
  endfunction

  // Once the window read at a re-arm has ended, the samples of the new arm
  // accepted before its last sample bound those that the ring could not take.
  function automatic void report_end(int r);
    longint last_read;
    int     count;
    string  side;
    string  samples;
    if (rearm_old_segment[r] != ended_segment || rearm_old_window[r] != ended_window) return;
    last_read = window_end_cycle - READ_LEAD;
    side = last_read >= rearm_cycle_of[r] ? "after" : "before";
    samples = "";
    if (rearm_segment_of[r] == active_segment) begin
      count = 0;
      while (count < sample_count && accept_cycle[count] < window_end_cycle) count++;
      if (count > samples_in_read_worst) samples_in_read_worst = count;
      samples = $sformatf(", %0d samples of segment %0d accepted before its last sample", count, active_segment);
    end
    end_offsets.push_back(int'(rearm_cycle_of[r] - window_end_cycle));
    note($sformatf("re-arm %0d: window %0d of segment %0d ended %0d cycles after the arm, its last read about %0d cycles %s the arm%s",
                   r, ended_window, ended_segment, window_end_cycle - rearm_cycle_of[r],
                   last_read >= rearm_cycle_of[r] ? last_read - rearm_cycle_of[r] : rearm_cycle_of[r] - last_read,
                   side, samples));
  endfunction

  // A window read at the arm still returns its symbol from the FFT array.
  function automatic void close_old_window();
    segment_t s;
    symbol_t  symbol;
    progress();
    s = segments[window_segment];
    symbol.segment   = window_segment;
    symbol.window    = window_index;
    symbol.phase     = 2'(int'(s.l0) + window_index);
    symbol.due       = cycle + s.fft_latency;
    symbol.period    = s.carrier_period;
    symbol.synthetic = 1;
    symbol_queue.push_back(symbol);
    fft_busy = 1;
  endfunction

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge core_clock);
  endtask

  // Clears RUN, writes the segment's GUARD and WSTART, and sets RUN. Returns
  // once the arm has been located.
  task automatic rearm_sequence(input int segment, input int kind);
    segment_t s;
    s = segments[segment];
    waiting_for = $sformatf("the re-arm to segment %0d", segment);
    abandon_allowed = 1;
    reg_write(CTRL, 32'd0);
    segment_running   = 0;
    run_cleared_cycle = cycle;
    strobe_mode       = STROBE_FREE;
    if (kind != SEQUENCE_BARE) begin
      reg_write(GUARD, 32'(s.guard));
      reg_write(WSTART, 32'(s.wstart));
    end
    if (kind == SEQUENCE_WAIT) wait_cycle(cycle + WAIT_CYCLES);

    // a window that ends before the arm is acknowledged returns its symbol
    extra_symbols = 1;
    arm_located = 0;
    arm_watch   = 1;
    arm(segment);
    extra_symbols = segment + 1 < segments.size();
    wait (arm_located);
    report_arm(segment);
  endtask

  // Registers restart at the arm, while the old window is still read.
  task automatic check_restart(input int segment);
    expect_read(WINDOWS, 32'h0, $sformatf("WINDOWS after the arm of segment %0d", segment));
    expect_read(STATUS, 32'h1, $sformatf("STATUS after the arm of segment %0d", segment));
    expect_read(PEAK, 32'h0, $sformatf("PEAK after the arm of segment %0d", segment));
  endtask

  // rearm: points inside a read, at the specified sample rate. Segments 0,
  // 2 and 4 are armed again in a window after window 0, whose start the
  // case gives and whose ring position follows from GUARD, segments 0 and 4
  // once their first refresh has been read. The last segment, armed between
  // windows, takes its valids three cycles apart.
  // rearm_end: two arms after the integration notes' wait, the sweep over
  // the end of a read, and a late arm into the last segment. Up to that
  // arm the segments take their valids three cycles apart, the fastest
  // the interface allows, to shorten the run. The rate moves no point.
  // The strobe is off while the arm is written, so the first sample of the
  // armed segment comes 15 or more cycles after the arm, and each of these
  // arms comes after the read or at most 16 cycles before its end.
  function automatic rearm_t rearm_plan(int segment);
    rearm_t plan;
    int     last;
    plan.point      = POINT_EARLY;
    plan.kind       = SEQUENCE_FULL;
    plan.offset     = LATE_LEAD;
    plan.window     = 0;
    plan.results    = 0;
    plan.store_next = 0;
    plan.fast       = 0;
    last = segments.size() - 1;
    case (test_name)
      "rearm":
        case (segment)
          1: begin
            plan.window     = 2;
            plan.results    = 1;
            plan.store_next = 1;
          end
          2: begin
            plan.point = POINT_LATE;
            plan.kind  = SEQUENCE_BARE;
          end
          3: begin
            plan.point  = POINT_LATE;
            plan.window = 1;
          end
          4: plan.point = POINT_FIRST;
          5: begin
            plan.window  = 1;
            plan.results = 1;
          end
          6: plan.point = POINT_SOON;
          7: begin
            plan.point = POINT_QUIET;
            plan.fast  = 1;
          end
          default: ;
        endcase
      "rearm_end": begin
        plan.fast = segment < last;
        if (segment == 1) begin
          plan.kind = SEQUENCE_WAIT;
        end else if (segment == 2) begin
          plan.point = POINT_LATE;
          plan.kind  = SEQUENCE_WAIT;
        end else if (segment > 2 && segment < last) begin
          plan.point  = POINT_END;
          plan.offset = segment + 1 - last;
        end else if (segment == last) begin
          // 100 samples before the old window's last read, which is of
          // ring word 0
          plan.point  = POINT_LATE;
          plan.offset = 100;
        end
      end
      default: fail($sformatf("no re-arm plan for run %s", test_name));
    endcase
    return plan;
  endfunction

  // Waits for window index of the active segment, which must be caught at
  // its first sample and whose reads must pass ring word 0 no earlier than
  // sample low.
  task automatic wait_wrapping_window(input int index, input int low, output int wrap);
    waiting_for = $sformatf("window %0d of segment %0d", index, active_segment);
    wait (windows_begun > index);
    wrap = crossing(window_base);
    if (!window_open || window_index != index || window_pos > 1)
      fail($sformatf("segment %0d: window %0d had begun before the bench waited for it", active_segment, index));
    else if (wrap < low)
      fail($sformatf("segment %0d window %0d: its reads pass ring word 0 at sample %0d, not at %0d or after",
                     active_segment, index, wrap, low));
  endtask

  task automatic rearm_to(input int segment);
    rearm_t   plan;
    segment_t old;
    int       wrap, index;
    longint   start, first_cycle;
    plan  = rearm_plan(segment);
    old   = segments[segment - 1];
    index = rearms;

    if (plan.results > 0) begin
      target_results = plan.results;
      waiting_for = $sformatf("segment %0d: %0d refreshes", segment - 1, target_results);
      wait (updates_read >= target_results && !reader_busy);
    end
    quiesce_reader();

    case (plan.point)
      POINT_EARLY: begin
        wait_wrapping_window(plan.window, 400, wrap);
        rearm_sequence(segment, plan.kind);
      end
      POINT_FIRST: begin
        // window 0 begins once the word that holds sample WSTART + 2047 is
        // written; start 12 cycles after its last sample is offered
        int last_of_word;
        last_of_word = 3 * ((int'(old.wstart) + WINDOW_LENGTH - 1) / 3) + 2;
        waiting_for = $sformatf("sample %0d of segment %0d", last_of_word, segment - 1);
        wait (sample_count > last_of_word);
        wait_cycle(accept_cycle[last_of_word] + 12);
        rearm_sequence(segment, plan.kind);
      end
      POINT_LATE: begin
        wait_wrapping_window(plan.window, plan.offset + 900, wrap);
        first_cycle = window_first_cycle[plan.window];
        start = first_cycle + wrap - plan.offset
                - (plan.kind == SEQUENCE_BARE ? BARE_CYCLES : FULL_CYCLES);
        wait_cycle(start);
        rearm_sequence(segment, plan.kind);
      end
      POINT_END: begin
        waiting_for = $sformatf("window 0 of segment %0d", segment - 1);
        wait (window_open && window_segment == active_segment && window_index == 0);
        first_cycle = window_first_cycle[0];
        start = first_cycle + WINDOW_LENGTH - 1 + plan.offset - FULL_CYCLES;
        wait_cycle(start);
        rearm_sequence(segment, plan.kind);
      end
      POINT_SOON: rearm_sequence(segment, plan.kind);
      POINT_QUIET: begin
        waiting_for = "the end of the window read at the last arm";
        wait (open_rearms.size() == 0);
        wait_cycle(cycle + 1000);
        rearm_sequence(segment, plan.kind);
      end
      default: ;
    endcase

    // the point must have been met
    if (plan.kind == SEQUENCE_WAIT) begin
      if (rearm_in_read[index])
        fail($sformatf("re-arm %0d came inside a window read although RUN 1 waited", index));
    end else begin
      case (plan.point)
        POINT_EARLY, POINT_FIRST:
          if (!rearm_in_read[index])
            fail($sformatf("re-arm %0d missed its point: no window was read at the arm", index));
        POINT_LATE:
          if (!rearm_in_read[index]
              || edge_pos[arm_cycle % HISTORY] - 1 + READ_LEAD >= crossing(edge_base[arm_cycle % HISTORY]))
            fail($sformatf("re-arm %0d missed its point: not before the reads pass ring word 0", index));
        POINT_SOON:
          if (!rearm_in_read[index] || rearm_old_window[index] != rearm_old_window[index - 1]
              || rearm_old_segment[index] != rearm_old_segment[index - 1])
            fail($sformatf("re-arm %0d missed its point: not in the read of re-arm %0d", index, index - 1));
        POINT_QUIET:
          if (rearm_in_read[index])
            fail($sformatf("re-arm %0d missed its point: a window was read at the arm", index));
        default: ;
      endcase
    end

    // GUARD and WSTART written during the old window's read wait for the
    // next arm
    if (plan.store_next) begin
      segment_t next;
      next = segments[segment + 1];
      reg_write(GUARD, 32'(next.guard));
      reg_write(WSTART, 32'(next.wstart));
      expect_read(GUARD, 32'(next.guard), "GUARD written after the arm");
      expect_read(WSTART, 32'(next.wstart), "WSTART written after the arm");
      if (open_rearms.size() == 0 || open_rearms[$] != index)
        fail($sformatf("re-arm %0d: the old window ended before GUARD and WSTART were written", index));
      else
        note($sformatf("GUARD %0d and WSTART %0d written during the read of window %0d of segment %0d",
                       next.guard, next.wstart, rearm_old_window[index], rearm_old_segment[index]));
    end

    // an arm that the next follows at once is not read back
    if (segment + 1 >= segments.size() || rearm_plan(segment + 1).point != POINT_SOON)
      check_restart(segment);
  endtask

  task automatic play_rearm();
    segment_t first;
    int       expected;
    first = segments[0];
    expected = test_name == "rearm" ? 8 : SWEEP_POINTS + 4;
    if (segments.size() != expected)
      fail($sformatf("case file: %0d segments, the plan of run %s has %0d", segments.size(), test_name, expected));
    foreach (segments[s]) begin
      if (segments[s].kp != first.kp || segments[s].ki != first.ki || segments[s].limit != first.limit
          || segments[s].threshold != first.threshold || segments[s].reset_kind != RESET_NONE)
        fail($sformatf("case file: segment %0d differs from segment 0 in more than GUARD and WSTART", s));

      // the model's timing holds at the specified rate, so a faster
      // segment describes at most one window
      if (rearm_plan(s).fast) begin
        if (segments[s].windows > 1)
          fail($sformatf("case file: segment %0d describes %0d windows at the fast rate", s, segments[s].windows));
        segments[s].strobe_add = FAST_ADD;
        segments[s].strobe_mod = FAST_MOD;
      end
    end
    extra_symbols = segments.size() > 1;
    set_up(0, 1);
    for (int segment = 1; segment < segments.size(); segment++)
      rearm_to(segment);

    // The end sweep must reach both sides of the last read, which comes 7
    // to 9 cycles before the last sample, and the cycles from 3 before the
    // last sample on, when idle is already high at the arm.
    if (test_name == "rearm_end") begin
      int before_read, after_read, after_idle;
      before_read = 0;
      after_read  = 0;
      after_idle  = 0;
      foreach (end_offsets[k]) begin
        if (end_offsets[k] >= -16 && end_offsets[k] <= -10) before_read++;
        if (end_offsets[k] >= -6 && end_offsets[k] <= -4) after_read++;
        if (end_offsets[k] >= -3 && end_offsets[k] <= 0) after_idle++;
      end
      if (before_read == 0 || after_read == 0 || after_idle == 0)
        fail($sformatf("end sweep: %0d, %0d and %0d arms 10 to 16, 4 to 6 and 0 to 3 cycles before the last sample",
                       before_read, after_read, after_idle));
    end
    wait_segment(segments.size() - 1);
    quiesce_reader();
    final_status();
  endtask

  function automatic void rearm_summary();
    int    in_read;
    string offsets;
    in_read = 0;
    for (int r = 0; r < rearms; r++) if (rearm_in_read[r]) in_read++;
    offsets = "";
    foreach (end_offsets[k]) offsets = {offsets, $sformatf(" %0d", end_offsets[k])};
    note($sformatf("%0d re-arms, %0d inside a window read, arm cycle less last sample cycle:%s",
                   rearms, in_read, offsets));
    if (samples_in_read_worst >= 0) $display("FIGURE rearm_samples_in_read %0d", samples_in_read_worst);
  endfunction

  // SETTLE RUN
  // One arm per guard with a single path, the bench standing in for the FFT
  // array: each scattered pilot carries its branch gain, reference sign and
  // boost, turned by the path's offset d' from that window's own start.
  localparam int  SETTLE_DECISIONS = 16;
  localparam real PILOT_LEVEL      = 1000.0;   // bus LSB, before branch gain and boost
  localparam real NOISE_LEVEL      = 3.0;      // bus LSB, uniform on either side of 0
  localparam real PI               = 3.14159265358979;

  localparam logic [63:0] SEED_START = 64'h6A09_E667_F3BC_C909;

  logic [63:0] settle_seed = SEED_START;
  bit          reference_bit[CARRIERS];
  real         path_delay;          // window 0's start to the useful part, in samples
  real         gain_re[8];
  real         gain_im[8];
  longint      running_total = 0;   // the steps read so far, not wrapped
  real         place_after[int];    // d' of the windows that take decision n

  function automatic int settle_windows();
    return (ENGINES == 4 ? 4 : 3) + SETTLE_DECISIONS;
  endfunction

  function automatic real uniform();
    logic [255:0] words;
    words       = scramble(settle_seed);
    settle_seed = words[63:0];
    return real'(longint'(words[255:224])) / 4294967296.0;
  endfunction

  function automatic logic [11:0] bus_value(real value);
    return 12'(clip($rtoi($floor(value + 0.5)), -2048, 2047));
  endfunction

  function automatic void make_reference();
    for (int k = 0; k < CARRIERS; k++)
      reference_bit[k] = k < 11 ? 1'b1 : reference_bit[k - 9] ^ reference_bit[k - 11];
  endfunction

  function automatic real offset_in(int window, int start);
    segment_t s;
    s = segments[active_segment];
    return path_delay + real'(int'(s.wstart) + window * symbol_length(s.guard) - start);
  endfunction

  // pilots of one window, from the start it was read from
  function automatic void make_pilots(int segment, int window, int start);
    segment_t     s;
    logic [191:0] bus;
    int           phase, pilot;
    real          place, angle, amplitude, c, sn, re, im;
    s     = segments[segment];
    phase = (int'(s.l0) + window) % 4;
    place = offset_in(window, start);
    pilot = 0;
    for (int k = 3 * phase; k < CARRIERS; k += 12) begin
      // a forward FFT: the path's offset turns carrier k by -2 pi (k - 852) d' / 2048
      angle     = -2.0 * PI * real'(k - 852) * place / 2048.0;
      c         = $cos(angle);
      sn        = $sin(angle);
      amplitude = (reference_bit[k] ? -4.0 : 4.0) / 3.0 * PILOT_LEVEL;
      for (int b = 0; b < 8; b++) begin
        re = amplitude * (gain_re[b] * c - gain_im[b] * sn) + NOISE_LEVEL * (2.0 * uniform() - 1.0);
        im = amplitude * (gain_re[b] * sn + gain_im[b] * c) + NOISE_LEVEL * (2.0 * uniform() - 1.0);
        bus[24*b +: 24] = {bus_value(re), bus_value(im)};
      end
      pilots[pilot_key(segment, window, pilot)] = bus;
      pilot++;
    end
  endfunction

  function automatic void keep_place(int index);
    if (!commit_step.exists(index)) return;
    running_total += commit_step[index];
    place_after[index] = path_delay - real'(running_total);
  endfunction

  // Waits for the window that takes the last decision, then checks where
  // the path sits: within G/8 + 8 of G/2 after the last four decisions and
  // in the windows that take them, and inside the guard in every window
  // after the last eight.
  task automatic settle_place(input int segment);
    segment_t s;
    int       guard, needed, last, half, band;
    longint   settled_from, guarded_from;
    real      place, lowest, highest;
    string    decided, windowed;
    bit       placed, guarded;
    s      = segments[segment];
    guard  = 64 << s.guard;
    needed = settle_windows();
    last   = needed - 1;
    half   = guard / 2;
    band   = guard / 8 + 8;

    waiting_for = $sformatf("guard %0d: %0d refreshes", s.guard, needed);
    wait (updates_read >= needed && !reader_busy);
    if (!commit_cycle.exists(last) || !commit_cycle.exists(last - 7)) begin
      fail($sformatf("guard %0d: commits of decisions %0d to %0d missing", s.guard, last - 7, last));
      return;
    end
    waiting_for = $sformatf("guard %0d: the window that takes decision %0d", s.guard, last);
    while (!(windows_begun > 0 && window_first_cycle.exists(windows_begun - 1)
             && window_first_cycle[windows_begun - 1] > commit_cycle[last] + BEGIN_BAND))
      @(posedge core_clock);

    decided = "";
    placed  = 1;
    for (int n = last - 3; n <= last; n++) begin
      place = place_after.exists(n) ? place_after[n] : -9999.0;
      decided = {decided, $sformatf(" %0.2f", place)};
      if (place < half - band || place > half + band) placed = 0;
    end

    settled_from = commit_cycle[last - 3] + BEGIN_BAND;
    guarded_from = commit_cycle[last - 7] + BEGIN_BAND;
    windowed = "";
    lowest   = 1.0e9;
    highest  = -1.0e9;
    guarded  = 1;
    for (int l = 0; l < windows_begun; l++) begin
      if (!window_first_cycle.exists(l) || window_first_cycle[l] <= guarded_from) continue;
      place = offset_in(l, window_start[l]);
      if (place < lowest) lowest = place;
      if (place > highest) highest = place;
      if (place <= 0.0 || place >= real'(guard)) guarded = 0;
      if (window_first_cycle[l] > settled_from) begin
        windowed = {windowed, $sformatf(" %0d:%0.2f", l, place)};
        if (place < half - band || place > half + band) placed = 0;
      end
    end
    note($sformatf("settle guard %0d: path %0.2f after window 0; d' after decisions %0d-%0d:%s; in windows%s; %0.2f to %0.2f in the windows after decision %0d; band %0d +- %0d",
                   s.guard, path_delay, last - 3, last, decided, windowed, lowest, highest, last - 7, half, band));
    if (!placed)
      fail($sformatf("guard %0d: the settled path is not %0d +- %0d samples after the window start:%s;%s",
                     s.guard, half, band, decided, windowed));
    if (!guarded)
      fail($sformatf("guard %0d: the path leaves the guard (0 to %0d) after decision %0d, d' %0.2f to %0.2f",
                     s.guard, guard, last - 7, lowest, highest));
  endtask

  task automatic settle_checks();
    segment_t s;
    int       seed;
    if ($value$plusargs("seed=%d", seed)) settle_seed ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    make_reference();
    exact_twiddles();
    load_twiddles();
    expect_read(GAIN, GAIN_RESET, "GAIN before the first arm");
    expect_read(LIMIT, LIMIT_RESET, "LIMIT before the first arm");
    expect_read(THRESHOLD, 32'h0, "THRESHOLD before the first arm");

    for (int guard = 0; guard < 4; guard++) begin
      // path and branch gains
      path_delay = real'(32 << guard) - 300.0 + 600.0 * uniform();
      for (int b = 0; b < 8; b++) begin
        real magnitude, angle;
        magnitude  = 0.8 + 0.4 * uniform();
        angle      = 2.0 * PI * uniform();
        gain_re[b] = magnitude * $cos(angle);
        gain_im[b] = magnitude * $sin(angle);
      end

      // GAIN, LIMIT and THRESHOLD keep their reset values
      s = '0;
      s.guard          = 2'(guard);
      s.wstart         = 12'(200 + $rtoi(600.0 * uniform()));
      s.kp             = GAIN_RESET[7:0];
      s.ki             = GAIN_RESET[15:8];
      s.limit          = LIMIT_RESET[6:0];
      s.threshold      = 32'h0;
      s.l0             = 2'($rtoi(4.0 * uniform()));
      s.fft_latency    = guard % 2 == 0 ? 200 : 3000;
      s.carrier_period = guard % 2 == 0 ? 1 : 12;
      s.windows        = settle_windows();
      s.reset_kind     = RESET_NONE;
      s.strobe_add     = 64;
      s.strobe_mod     = 777;
      s.synthetic      = 0;
      segments.push_back(s);
      results_needed.push_back(settle_windows());
      running_total = 0;
      place_after.delete();
      extra_symbols = 0;
      note($sformatf("guard %0d: path %0.2f samples after window 0's start, first phase %0d, carrier period %0d, FFT latency %0d cycles",
                     guard, path_delay, s.l0, s.carrier_period, s.fft_latency));

      waiting_for = $sformatf("set-up of guard %0d", guard);
      reg_write(GUARD, 32'(guard));
      reg_write(WSTART, 32'(s.wstart));
      arm(guard);
      settle_place(guard);
      stop_segment();
    end
    final_status();
  endtask

  // FOLLOW RUN
  // One arm at the 1/32 guard with a single path, in which the FFT array
  // returns symbols back to back across the phase 3 to 0 and 0 to 1
  // boundaries, so the first pilot of a symbol comes four cycles after the
  // last pilot of the one before. The symbol before a boundary comes late and
  // holds its last pilot until the next window has left. The bench forms
  // every estimate and each refresh's profile sum from the plan's arithmetic.
  localparam int FOLLOW_WINDOWS   = 7;
  localparam int LATE_TAIL        = 0;      // late, slow, last pilot waits for the next window
  localparam int AT_ONCE_TAIL     = 1;      // right after the symbol before, then spread out, last pilot waits
  localparam int AT_ONCE          = 2;      // right after the symbol before, a carrier a cycle
  localparam int LATE             = 3;      // late and slow
  localparam int FOLLOW_LATENCY   = 19000;  // last sample of the window to the first carrier
  localparam int FAST_CARRIERS    = 600;
  localparam int SPREAD_PERIOD    = 20;
  localparam int CARRIER_DEADLINE = 20000;
  localparam int TRIGGER_DELAY    = 32;
  localparam int WRITE_LATENCY    = 64;     // a pilot on fft_in to its last buffer write, at most
  localparam int LOAD_SPAN        = 1000;   // first load access to the last, at most
  localparam int TAPS             = 1024;
  localparam int PILOTS           = 569;

  localparam int CORDIC_ANGLES[12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  typedef struct packed {
    longint cycle;
    int     window;
    int     phase;
  } passed_t;

  int          follow_plan[FOLLOW_WINDOWS] = '{LATE_TAIL, AT_ONCE_TAIL, AT_ONCE, LATE,
                                              LATE_TAIL, AT_ONCE_TAIL, AT_ONCE};
  int          follow_start[int];          // running start of each window
  longint      follow_closed[int];         // cycle after the last sample of each window
  longint      follow_trigger_of[int];     // last pilot of each symbol plus 32
  passed_t     follow_triggers[$];
  longint      first_end[4] = '{-1, -1, -1, -1};   // first last pilot of each phase
  passed_t     recent_pilots[$];
  longint      tail_cycle  = -1;           // last pilot of a symbol before a boundary
  int          tail_window = -1;
  int          boundaries[4] = '{0, 0, 0, 0};
  int          symbols_ended = 0;
  longint      flag_due[$];
  int          flag_reads = 0;

  // reference pilot store and profiles
  // Arrays that are read before every element is written start at fixed
  // values, because the gate-level runs fill the bench's own variables too.
  logic [15:0] store[8][PILOTS];
  longint      profile[8][TAPS];
  bit          profile_valid[8]                   = '{default: 0};
  int          profile_from[8]                    = '{default: 0};
  longint      work_re[TAPS];
  longint      work_im[TAPS];
  longint      sum_of[FOLLOW_WINDOWS + 4][TAPS];
  int          sources[FOLLOW_WINDOWS + 4]        = '{default: 0};   // refreshes whose profiles the merge added
  bit          merged[FOLLOW_WINDOWS + 4]         = '{default: 0};
  bit          overlapped[FOLLOW_WINDOWS + 4]     = '{default: 0};
  int          overlap_window[FOLLOW_WINDOWS + 4] = '{default: -1};

  // pilot area at the buffers, where the bound checks are built in
  typedef struct packed {
    longint      cycle;
    int          pilot;
    logic [15:0] value;
  } write_t;

  int          store_buffers_watched = 0;
  write_t      writes_due[8][$];
  logic [15:0] shadow[8][PILOTS];
  logic [15:0] loaded[8][PILOTS];
  int          words_loaded[8]                  = '{default: -1};   // -1 between loads
  int          load_of[8]                       = '{default: 0};    // refresh of each buffer's load
  longint      first_read[8]                    = '{default: 0};
  longint      rise_of[FOLLOW_WINDOWS + 4]      = '{default: 0};
  int          loads_done[FOLLOW_WINDOWS + 4]   = '{default: 0};
  logic [3:0]  flags_of[FOLLOW_WINDOWS + 4]     = '{default: 0};
  bit          flags_unsure[FOLLOW_WINDOWS + 4] = '{default: 0};
  int          writes_checked = 0;
  int          pilots_sent    = 0;

  // refresh starts
  bit          refresh_was  = 0;
  bit          update_was   = 0;
  bit          seq_running  = 0;
  bit          seq_held     = 0;
  longint      rise_due     = -1;
  longint      rise_also    = -1;          // a trigger between the fall and the commit
  int          rise_symbol  = -1;
  int          held_symbol  = -1;
  int          rises        = 0;
  longint      rise_cycle   = -1;
  int          compared[$];
  int          not_compared[$];

  function automatic int last_pilot_of(int phase);
    return phase == 0 ? 1704 : 1692 + 3 * phase;
  endfunction

  function automatic bit tail_kind(int window);
    return window < FOLLOW_WINDOWS && (follow_plan[window] == LATE_TAIL || follow_plan[window] == AT_ONCE_TAIL);
  endfunction

  function automatic longint follow_latency(int window);
    if (window >= FOLLOW_WINDOWS) return 0;
    return follow_plan[window] == LATE_TAIL || follow_plan[window] == LATE ? FOLLOW_LATENCY : 0;
  endfunction

  // cycles before carrier next
  function automatic int follow_gap(symbol_t symbol, int next);
    if (symbol.window >= FOLLOW_WINDOWS) return 1;
    if (tail_kind(symbol.window) && next > last_pilot_of(symbol.phase)) return 1;
    case (follow_plan[symbol.window])
      LATE_TAIL, LATE: return 2 + next % 2;
      AT_ONCE_TAIL:    return next < FAST_CARRIERS ? 1 : SPREAD_PERIOD;
      default:         return 1;
    endcase
  endfunction

  function automatic bit follow_waits(symbol_t symbol, int next);
    return tail_kind(symbol.window) && next == last_pilot_of(symbol.phase) && windows_done < symbol.window + 2;
  endfunction

  function automatic bit could_be_valid(int phase, longint at);
    return first_end[phase] >= 0 && first_end[phase] <= at;
  endfunction

  function automatic void follow_sample_rate();
    int n;
    n = sample_count - 1;
    if (n >= 1 && accept_cycle[n % 131072] - accept_cycle[(n - 1) % 131072] < 3)
      fail($sformatf("samples %0d and %0d less than three cycles apart", n - 1, n));
    if (n >= 2047 && accept_cycle[n % 131072] - accept_cycle[(n - 2047) % 131072] + 1 <= 22500)
      fail($sformatf("samples %0d to %0d, 2,048 valids, within 22,500 cycles", n - 2047, n));
  endfunction

  function automatic void follow_begin(symbol_t symbol);
    longint last_sample;
    if (!follow_closed.exists(symbol.window)) begin
      fail($sformatf("symbol %0d began before its window ended", symbol.window));
      return;
    end
    last_sample = follow_closed[symbol.window] - 1;
    if (cycle <= last_sample || cycle - last_sample > CARRIER_DEADLINE)
      fail($sformatf("symbol %0d: first carrier %0d cycles after the last sample of its window, outside 1 to %0d",
                     symbol.window, cycle - last_sample, CARRIER_DEADLINE));
  endfunction

  // SIGN STRIP AND ROTATION
  function automatic int wrapped(int value, int bits);
    return (value <<< (32 - bits)) >>> (32 - bits);
  endfunction

  function automatic logic [15:0] pilot_estimate(int k, logic [11:0] i12, logic [11:0] q12, int runstart);
    int i0, q0, angle, x, y, z, turned;
    i0 = sign_extend(32'(i12), 12);
    q0 = sign_extend(32'(q12), 12);
    if (reference_bit[k]) begin
      i0 = -i0;
      q0 = -q0;
    end
    angle = ((852 - k) * runstart) % 2048;
    if (angle < 0) angle += 2048;
    x = 4 * i0;
    y = 4 * q0;
    case (angle >> 9)
      1: begin turned = x; x = -y; y = turned; end
      2: begin x = -x; y = -y; end
      3: begin turned = x; x = y; y = -turned; end
      default: ;
    endcase
    z = (angle % 512) * 32;
    for (int i = 0; i < 12; i++) begin
      if (z >= 0) begin
        turned = x - (y >>> i);
        y      = y + (x >>> i);
        z      = z - CORDIC_ANGLES[i];
      end else begin
        turned = x + (y >>> i);
        y      = y - (x >>> i);
        z      = z + CORDIC_ANGLES[i];
      end
      x = wrapped(turned, 16);
      y = wrapped(y, 16);
      z = wrapped(z, 17);
    end
    return {8'(clip((x + 64) >>> 7, -128, 127)), 8'(clip((y + 64) >>> 7, -128, 127))};
  endfunction

  // PILOTS AS THEY PASS
  function automatic void follow_pilot(symbol_t symbol, int k, int pilot, logic [191:0] data);
    int phase;
    phase = int'(symbol.phase);
    for (int b = 0; b < 8; b++) begin
      store[b][k / 3] = pilot_estimate(k, data[24*b + 12 +: 12], data[24*b +: 12], follow_start[symbol.window]);
      if (store_buffers_watched > 0) writes_due[b].push_back('{cycle, k / 3, store[b][k / 3]});
    end
    pilots_sent++;

    // boundary as planned
    if (pilot == 0 && tail_window >= 0 && symbol.window == tail_window + 1) begin
      if (cycle - tail_cycle != 4)
        fail($sformatf("symbol %0d: first pilot %0d cycles after the last pilot of symbol %0d, not 4",
                       symbol.window, cycle - tail_cycle, tail_window));
      else
        boundaries[(phase + 3) % 4]++;
      tail_window = -1;
    end

    // write during the last load
    if (rises > 0 && cycle <= rise_cycle + LOAD_SPAN && could_be_valid(phase, rise_cycle)
        && !overlapped[rises - 1]) begin
      overlapped[rises - 1]     = 1;
      overlap_window[rises - 1] = symbol.window;
    end
    while (recent_pilots.size() > 0 && recent_pilots[0].cycle < cycle - WRITE_LATENCY) void'(recent_pilots.pop_front());
    recent_pilots.push_back('{cycle, symbol.window, phase});

    if (k == last_pilot_of(phase)) begin
      follow_trigger_of[symbol.window] = cycle + TRIGGER_DELAY;
      follow_triggers.push_back('{cycle + TRIGGER_DELAY, symbol.window, phase});
      flag_due.push_back(cycle);
      if (first_end[phase] < 0) first_end[phase] = cycle;
      if (tail_kind(symbol.window) && symbol.window + 1 < FOLLOW_WINDOWS) begin
        tail_cycle  = cycle;
        tail_window = symbol.window;
      end
      symbols_ended++;
    end
  endfunction

  // REFERENCE REFRESH
  function automatic int bit_reversed(int value);
    int reversed;
    reversed = 0;
    for (int i = 0; i < 10; i++) reversed |= ((value >> i) & 1) << (9 - i);
    return reversed;
  endfunction

  function automatic longint clip16(longint value);
    return value < -32768 ? -32768 : (value > 32767 ? 32767 : value);
  endfunction

  function automatic void transform(int branch, logic [3:0] flags, bit as_loaded);
    for (int a = 0; a < TAPS; a++) begin
      work_re[a] = 0;
      work_im[a] = 0;
    end
    for (int m = 0; m < PILOTS; m++) begin
      logic [15:0] field;
      field = !flags[m % 4] ? 16'h0 : (as_loaded ? loaded[branch][m] : store[branch][m]);
      work_re[bit_reversed(m)] = longint'(sign_extend(32'(field[15:8]), 8)) * 128;
      work_im[bit_reversed(m)] = longint'(sign_extend(32'(field[7:0]), 8)) * 128;
    end
    for (int s = 0; s < 10; s++)
      for (int j = 0; j < 512; j++) begin
        int     h, a, b, t;
        longint c, sn, wr, wi, ar, ai;
        h = 1 << s;
        a = ((j >> s) << (s + 1)) | (j & (h - 1));
        b = a + h;
        t = (j & (h - 1)) << (9 - s);
        if (t < 256) begin
          c  = longint'(sign_extend(32'(twiddles[t][31:16]), 16));
          sn = longint'(sign_extend(32'(twiddles[t][15:0]), 16));
        end else begin
          c  = -longint'(sign_extend(32'(twiddles[t - 256][15:0]), 16));
          sn = longint'(sign_extend(32'(twiddles[t - 256][31:16]), 16));
        end
        wr = (work_re[b] * c - work_im[b] * sn + 16384) >>> 15;
        wi = (work_re[b] * sn + work_im[b] * c + 16384) >>> 15;
        ar = work_re[a];
        ai = work_im[a];
        work_re[a] = clip16((ar + wr + 1) >>> 1);
        work_im[a] = clip16((ai + wi + 1) >>> 1);
        work_re[b] = clip16((ar - wr + 1) >>> 1);
        work_im[b] = clip16((ai - wi + 1) >>> 1);
      end
    for (int a = 0; a < TAPS; a++) profile[branch][a] = work_re[a] * work_re[a] + work_im[a] * work_im[a];
  endfunction

  // Profiles from the store as it stands at the load start. A load that a
  // pilot write may overlap is marked, because it may read either value of
  // that word.
  function automatic void follow_load_begins();
    int          index;
    logic [3:0]  flags;
    index = rises;
    rises++;
    rise_cycle = cycle;
    if (index >= FOLLOW_WINDOWS + 4) begin
      fail($sformatf("refresh %0d: more refreshes than symbols", index));
      return;
    end
    foreach (recent_pilots[i])
      if (recent_pilots[i].cycle >= cycle - WRITE_LATENCY && !overlapped[index]
          && !(follow_trigger_of.exists(recent_pilots[i].window) && follow_trigger_of[recent_pilots[i].window] <= cycle)
          && could_be_valid(recent_pilots[i].phase, cycle)) begin
        overlapped[index]     = 1;
        overlap_window[index] = recent_pilots[i].window;
      end
    for (int p = 0; p < 4; p++) begin
      flags[p] = first_end[p] >= 0 && first_end[p] + TRIGGER_DELAY <= cycle;
      if (first_end[p] + TRIGGER_DELAY > cycle && first_end[p] <= cycle) flags_unsure[index] = 1;
    end

    flags_of[index] = flags;
    rise_of[index]  = cycle;
    if (store_buffers_watched == 0) begin
      for (int b = 0; b < 8; b++)
        if (served(b, index)) begin
          transform(b, flags, 0);
          profile_valid[b] = &flags;
          profile_from[b]  = index;
        end
      follow_merge(index);
    end
    note($sformatf("refresh %0d: load begins, slot flags %b%s", index, flags,
                   overlapped[index] ? $sformatf(", pilots of symbol %0d pass meanwhile", overlap_window[index]) : ""));
  endfunction

  function automatic bit served(int branch, int index);
    return ENGINES == 8 || (branch < 4) == (index % 2 == 0);
  endfunction

  function automatic void follow_merge(int index);
    sources[index] = 0;
    for (int t = 0; t < TAPS; t++) sum_of[index][t] = 0;
    for (int b = 0; b < 8; b++)
      if (profile_valid[b]) begin
        sources[index] |= 1 << profile_from[b];
        for (int t = 0; t < TAPS; t++) sum_of[index][t] += profile[b][t];
      end
    for (int t = 0; t < TAPS; t++) sum_of[index][t] = sum_of[index][t] >>> 3;
    merged[index] = 1;
  endfunction

  // A write must be the next estimate due at that buffer, in word, slot and
  // value. A load read takes the word as the writes seen so far left it.
  function automatic void pilot_written(int branch, logic [9:0] address, logic [63:0] mask, logic [63:0] data);
    int     slot, pilot;
    write_t due;
    if (!follow_run) return;
    slot = -1;
    for (int s = 0; s < 4; s++) if (mask == 64'hFFFF << (16 * s)) slot = s;
    if (slot < 0) begin
      fail($sformatf("buffer %0d: pilot area write of word %0d with mask %h", branch, address, mask));
      return;
    end
    pilot = 4 * (int'(address) - 854) + slot;
    if (writes_due[branch].size() == 0) begin
      fail($sformatf("buffer %0d: write of pilot %0d (word %0d, slot %0d) with no pilot sent", branch, pilot, address, slot));
      return;
    end
    due = writes_due[branch].pop_front();
    if (pilot != due.pilot || data[16*slot +: 16] != due.value)
      fail($sformatf("buffer %0d: pilot write to word %0d slot %0d of %h, expected word %0d slot %0d of %h (pilot %0d, sent at cycle %0d)",
                     branch, address, slot, data[16*slot +: 16], 854 + due.pilot / 4, due.pilot % 4, due.value,
                     due.pilot, due.cycle));
    else if (cycle - due.cycle > WRITE_LATENCY)
      fail($sformatf("buffer %0d: pilot %0d written %0d cycles after it was sent", branch, pilot, cycle - due.cycle));
    shadow[branch][pilot] = data[16*slot +: 16];
    writes_checked++;
  endfunction

  // The first read of a load reaches the macro a cycle before win_refresh
  // is seen high, so a load belongs to the refresh that rises within a few
  // cycles of its first read.
  function automatic void pilot_loaded(int branch, logic [9:0] address);
    int word;
    if (!follow_run) return;
    word = int'(address) - 854;
    if (words_loaded[branch] < 0 && word == 0) begin
      load_of[branch]      = rises > 0 && cycle - rise_cycle <= 4 ? rises - 1 : rises;
      words_loaded[branch] = 0;
      first_read[branch]   = cycle;
      if (!served(branch, load_of[branch]))
        fail($sformatf("buffer %0d: load for refresh %0d, which does not serve it", branch, load_of[branch]));
    end
    if (words_loaded[branch] < 0 || word != words_loaded[branch]) begin
      fail($sformatf("buffer %0d: load read of word %0d, expected %s", branch, address,
                     words_loaded[branch] < 0 ? "word 854" : $sformatf("word %0d", 854 + words_loaded[branch])));
      return;
    end
    for (int s = 0; s < 4; s++) if (4 * word + s < PILOTS) loaded[branch][4 * word + s] = shadow[branch][4 * word + s];
    words_loaded[branch]++;
    if (words_loaded[branch] < (PILOTS + 3) / 4) return;

    // this buffer's load has ended
    words_loaded[branch] = -1;
    if (load_of[branch] >= rises || first_read[branch] < rise_of[load_of[branch]] - 4
        || first_read[branch] > rise_of[load_of[branch]] + 4 || cycle - rise_of[load_of[branch]] > LOAD_SPAN) begin
      fail($sformatf("buffer %0d: load from cycle %0d to %0d, not within %0d cycles of a rise of win_refresh",
                     branch, first_read[branch], cycle, LOAD_SPAN));
      return;
    end
    transform(branch, flags_of[load_of[branch]], 1);
    profile_valid[branch] = &flags_of[load_of[branch]];
    profile_from[branch]  = load_of[branch];
    loads_done[load_of[branch]]++;
    if (loads_done[load_of[branch]] == ENGINES) follow_merge(load_of[branch]);
  endfunction

  function automatic void follow_search(int index, int runstart, output int q, output logic [31:0] energy);
    int     origin, taps;
    longint window, best;
    origin = ((((3 * runstart) % 2048) >> 1) + 512) % TAPS;
    taps   = 3 * (64 << segments[active_segment].guard) / 2;
    window = 0;
    for (int i = 0; i < taps; i++) window += sum_of[index][(origin + i) % TAPS];
    best = window;
    q    = origin;
    for (int n = 1; n < TAPS; n++) begin
      window = (window + sum_of[index][(origin + n + taps - 1) % TAPS] - sum_of[index][(origin + n - 1) % TAPS])
               & ((longint'(1) << 42) - 1);
      if (window > best) begin
        best = window;
        q    = (origin + n) % TAPS;
      end
    end
    energy = 32'(best >> 10);
  endfunction

  // With four engines a profile from a marked load is merged again by the
  // next refresh, so that refresh is not compared either.
  function automatic void follow_result(int index);
    int          q, mixed;
    logic [31:0] energy;
    mixed = -1;
    if (index >= rises || !merged[index]) begin
      fail($sformatf("refresh %0d: its result was read but its load was not seen whole", index));
      return;
    end
    for (int r = 0; r <= index && r < FOLLOW_WINDOWS + 4; r++)
      if (sources[index][r] && (flags_unsure[r] || (overlapped[r] && store_buffers_watched == 0))) mixed = r;
    if (mixed >= 0 && flags_unsure[mixed]) begin
      note($sformatf("refresh %0d: q* and ENERGY not compared, a slot flag was being set at the start of the load of refresh %0d",
                     index, mixed));
      not_compared.push_back(index);
      return;
    end
    if (mixed >= 0) begin
      note($sformatf("refresh %0d: q* and ENERGY not compared, pilots of symbol %0d were written during the load of refresh %0d",
                     index, overlap_window[mixed], mixed));
      not_compared.push_back(index);
      return;
    end
    follow_search(index, result_runstart, q, energy);
    if (q != result_q || energy != result_energy)
      fail($sformatf("refresh %0d: q* %0d ENERGY %h, the pilots sent give %0d %h (search from R %0d)",
                     index, result_q, result_energy, q, energy, result_runstart));
    else
      compared.push_back(index);
  endfunction

  // REFRESH STARTS
  // win_refresh rises 32 cycles after a last pilot when the sequencer is
  // idle, else the trigger is held and its refresh rises two cycles after
  // the commit.
  function automatic void follow_watch();
    bit rise, update;
    rise   = win_refresh && !refresh_was;
    update = win_update && !update_was;
    refresh_was = win_refresh;
    update_was  = win_update;

    if (update) begin
      seq_running = 0;
      if (seq_held) begin
        seq_held    = 0;
        rise_due    = cycle + 2;
        rise_symbol = held_symbol;
      end
    end

    while (follow_triggers.size() > 0 && follow_triggers[0].cycle <= cycle) begin
      passed_t trigger;
      trigger = follow_triggers.pop_front();
      if (seq_running || rise_due >= 0) begin
        if (seq_held)
          fail($sformatf("symbol %0d: trigger at cycle %0d while the one of symbol %0d is held",
                         trigger.window, trigger.cycle, held_symbol));
        seq_held    = 1;
        held_symbol = trigger.window;
        if (seq_running && !win_refresh) rise_also = trigger.cycle;
      end else begin
        rise_due    = trigger.cycle;
        rise_symbol = trigger.window;
      end
    end

    if (rise) begin
      if (cycle == rise_due) begin
        rise_due = -1;
      end else if (cycle == rise_also) begin
        rise_also = -1;
        seq_held  = 0;
      end else begin
        fail($sformatf("win_refresh rose at cycle %0d with no trigger due (next expected at %0d)", cycle, rise_due));
      end
      seq_running = 1;
      follow_load_begins();
    end else if (rise_due >= 0 && cycle >= rise_due) begin
      fail($sformatf("symbol %0d: win_refresh did not rise at cycle %0d", rise_symbol, rise_due));
      rise_due = -1;
    end
    if (rise_also >= 0 && cycle > rise_also) rise_also = -1;
  endfunction

  // SLOT FLAGS
  // STATUS is read after each symbol's last pilot. A flag whose symbol ended
  // more than WRITE_LATENCY cycles before the request must be set, and none
  // may be set before its first symbol has ended.
  task automatic follow_flags();
    logic [31:0] status;
    longint      asked;
    logic [3:0]  needed, allowed;
    forever begin
      wait (flag_due.size() > 0);
      wait_cycle(flag_due[0] + WRITE_LATENCY + 1);
      void'(flag_due.pop_front());
      asked = cycle;
      reg_read(STATUS, status);
      for (int p = 0; p < 4; p++) begin
        needed[p]  = first_end[p] >= 0 && first_end[p] + WRITE_LATENCY < asked;
        allowed[p] = first_end[p] >= 0 && first_end[p] <= cycle;
      end
      if ((status[5:2] & needed) != needed || (status[5:2] & ~allowed) != 0)
        fail($sformatf("STATUS slot flags %b after %0d symbols, expected %b (and at most %b)",
                       status[5:2], flag_reads + 1, needed, allowed));
      flag_reads++;
    end
  endtask

  task automatic follow_checks();
    segment_t s;
    int       expected[4];
    string    listed;
    make_reference();
    exact_twiddles();

    // a single path near the middle of the guard
    path_delay = 32.0 + 40.0 * (2.0 * uniform() - 1.0);
    for (int b = 0; b < 8; b++) begin
      real magnitude, angle;
      magnitude  = 0.8 + 0.4 * uniform();
      angle      = 2.0 * PI * uniform();
      gain_re[b] = magnitude * $cos(angle);
      gain_im[b] = magnitude * $sin(angle);
    end

    // GAIN, LIMIT and THRESHOLD at their reset values
    s = '0;
    s.guard          = 0;
    s.wstart         = 12'(200 + $rtoi(400.0 * uniform()));
    s.kp             = GAIN_RESET[7:0];
    s.ki             = GAIN_RESET[15:8];
    s.limit          = LIMIT_RESET[6:0];
    s.threshold      = 32'h0;
    s.l0             = 3;
    s.fft_latency    = 0;
    s.carrier_period = 1;
    s.windows        = FOLLOW_WINDOWS;
    s.reset_kind     = RESET_NONE;
    s.strobe_add     = 64;
    s.strobe_mod     = 777;
    s.synthetic      = 0;
    segments.push_back(s);
    results_needed.push_back(FOLLOW_WINDOWS);
    extra_symbols = 0;
    note($sformatf("follow: path %0.2f samples after window 0's start, WSTART %0d", path_delay, s.wstart));

    fork
      follow_flags();
    join_none
    set_up(0, 1);
    wait_segment(0);
    quiesce_reader();
    final_status();

    // what the run must have shown
    expected = '{0, 0, 0, 0};
    for (int w = 0; w + 1 < FOLLOW_WINDOWS; w++)
      if (tail_kind(w)) expected[(int'(s.l0) + w) % 4]++;
    if (boundaries != expected)
      fail($sformatf("boundaries met: %0d from phase 0, %0d from phase 3; planned %0d and %0d",
                     boundaries[0], boundaries[3], expected[0], expected[3]));
    if (symbols_ended != FOLLOW_WINDOWS || rises != FOLLOW_WINDOWS || flag_reads != FOLLOW_WINDOWS)
      fail($sformatf("%0d symbols ended, %0d refreshes began, %0d flag reads; %0d of each expected",
                     symbols_ended, rises, flag_reads, FOLLOW_WINDOWS));
    for (int w = 0; w < FOLLOW_WINDOWS; w++)
      if ((follow_plan[w] == AT_ONCE || follow_plan[w] == LATE) && overlapped[w])
        fail($sformatf("refresh %0d: pilots of symbol %0d passed during its load, which the plan keeps clear",
                       w, overlap_window[w]));
    if (memories_watched > 0 && store_buffers_watched != 8)
      fail($sformatf("the bound checks are built in, but the pilot area is watched at %0d buffers", store_buffers_watched));
    if (store_buffers_watched > 0) begin
      for (int b = 0; b < 8; b++)
        if (writes_due[b].size() != 0)
          fail($sformatf("buffer %0d: %0d pilots sent were never written, the first pilot %0d at cycle %0d",
                         b, writes_due[b].size(), writes_due[b][0].pilot, writes_due[b][0].cycle));
      if (writes_checked != 8 * pilots_sent)
        fail($sformatf("%0d pilot writes checked, %0d pilots sent to 8 buffers", writes_checked, pilots_sent));
      note($sformatf("follow: %0d pilot writes checked at %0d buffers, and every load read seen", writes_checked,
                     store_buffers_watched));
    end else begin
      note({"follow: the pilot area is not watched in this build, so these checks were not made: ",
            "each pilot write at each buffer (word, slot, value, at most 64 cycles after its pilot), ",
            "the order and span of each load, and q* and ENERGY on a refresh whose load a pilot write may meet"});
    end
    listed = "";
    foreach (compared[i]) listed = {listed, $sformatf(" %0d", compared[i])};
    listed = {listed, "; not compared:"};
    foreach (not_compared[i]) listed = {listed, $sformatf(" %0d", not_compared[i])};
    note($sformatf("follow: %0d boundaries from phase 3 and %0d from phase 0 with the next pilot 4 cycles later; q* and ENERGY compared on refreshes%s",
                   boundaries[3], boundaries[0], listed));
  endtask

  // RUN PARTS
  // With +then=follow the regs run goes on with the follow sequence. Both
  // resets come between the two and the bench state of regs is dropped, so
  // that follow starts as it does on its own.
  string then_name = "";

  task automatic prepare_part();
    if (test_name == "regs" || test_name == "scan") begin
      cycle_cap = cycle + 400000;
    end else if (settle_run) begin
      cycle_cap = cycle + 200000;
      for (int guard = 0; guard < 4; guard++)
        cycle_cap += longint'(settle_windows() + 5) * symbol_length(guard) * 13 + 40000;
    end else if (follow_run) begin
      cycle_cap = cycle + 240000 + longint'(FOLLOW_WINDOWS + 5) * symbol_length(0) * 13;
    end else begin
      longint estimate;
      if (!$value$plusargs("case=%s", case_path)) case_path = {"tests/cases/", test_name, ".txt"};
      read_case(case_path);
      // LIMIT values over 64 act as 64, so the file's results must hold with 127
      if (test_name == "bigsteps")
        foreach (segments[s])
          if (segments[s].limit == 64) begin
            segments[s].limit = 127;
            note($sformatf("segment %0d: LIMIT written as 127", s));
          end
      estimate = 0;
      foreach (segments[s])
        estimate += longint'(segments[s].windows + 5) * symbol_length(segments[s].guard) * 13 + 40000;
      cycle_cap = cycle + estimate + 200000;
    end
  endtask

  task automatic play_part();
    case (test_name)
      "regs": register_checks();
      "scan": scan_checks();
      "settle": settle_checks();
      "follow": follow_checks();
      "reset": begin
        play_case();
        reset_sweep();
      end
      default: if (rearm_run) play_rearm(); else play_case();
    endcase

    note($sformatf("%0d refreshes complete, %0d abandoned, worst %0d refresh cycles and %0d offset cycles",
                   refreshes_complete, refreshes_abandoned, refresh_worst, offset_worst));
    note($sformatf("start rule checked on %0d windows, %0d steps committed during a window read",
                   rule_checked, commits_in_read));
    note($sformatf("bound checks: read data hold at %0d memories, lockstep at %0d engines",
                   memories_watched, engines_watched));
    if (missing_pilots > 0) fail($sformatf("%0d scattered pilots had no pil record", missing_pilots));
    if (test_name == "workload") begin
      if (refresh_worst < 0) fail("no refresh completed, so no figures");
      $display("FIGURE refresh_cycles %0d", refresh_worst);
      $display("FIGURE offset_cycles %0d", offset_worst);
    end
    if (rearm_run) rearm_summary();
  endtask

  // Every register must read its reset value after both resets, so that
  // nothing the first part wrote reaches the next.
  task automatic next_part();
    logic [31:0] reset_values[14];
    reset_values = '{32'h0, 32'h0, 32'h0, GAIN_RESET, LIMIT_RESET, 32'h0, 32'h0,
                     32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    note($sformatf("%s done with %0d errors, both resets before %s", test_name, errors, then_name));

    // FFT array and reader idle
    waiting_for = "the FFT array model before the resets";
    wait (!fft_busy && !symbol_active);
    quiesce_reader();

    segment_reset(RESET_BOTH);
    foreach (reset_values[a]) expect_read(6'(a), reset_values[a], "reset value after both resets");

    // bench state of the first part
    segments.delete();
    results_needed.delete();
    expected_start.delete();
    expected_result.delete();
    pilots.delete();
    symbol_queue.delete();
    symbols_presented   = 0;
    missing_pilots      = 0;
    active_segment      = -1;
    windows_begun       = 0;
    windows_done        = 0;
    updates_seen        = 0;
    updates_read        = 0;
    previous_runstart   = 0;
    previous_integ      = 0;
    overrun_allowed     = 0;
    extra_symbols       = 0;
    refreshes_complete  = 0;
    refreshes_abandoned = 0;
    refresh_worst       = -1;
    offset_worst        = -1;
    rule_checked        = 0;
    commits_in_read     = 0;
    settle_seed         = SEED_START;

    test_name  = then_name;
    follow_run = 1;
    prepare_part();
    progress();
  endtask

  // MAIN
  initial begin
    #2;
    void'($value$plusargs("then=%s", then_name));
    if (then_name != "" && (test_name != "regs" || then_name != "follow")) begin
      fail($sformatf("+then=%s after run %s: only follow after regs is provided", then_name, test_name));
      $finish;
    end
    prepare_part();

    // initial reset, with samples and carriers offered
    strobe_mode = STROBE_FREE;
    junk_carriers = 1;
    host_idle();
    #(reset_hold);
    port_lock();
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    junk_carriers = 0;
    access_after_reset(GAIN_RESET, "the first reset");
    port_unlock();
    progress();

    play_part();
    if (then_name != "") begin
      next_part();
      play_part();
    end
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
