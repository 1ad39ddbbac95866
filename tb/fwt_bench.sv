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
    end
    if (symbol_active && cycle == carrier_edge) begin
      logic [191:0] data;
      int           pilot;
      data = junk[191:0];
      if (carrier % 12 == 3 * symbol_now.phase) begin
        pilot = (carrier - 3 * symbol_now.phase) / 12;
        if (!symbol_now.synthetic) begin
          if (pilots.exists(pilot_key(symbol_now.segment, symbol_now.window, pilot)))
            data = pilots[pilot_key(symbol_now.segment, symbol_now.window, pilot)];
          else
            missing_pilots++;
        end
      end
      bus = {1'b1, symbol_now.phase, 11'(carrier), data};
      carrier++;
      carrier_edge = cycle + symbol_now.period;
      follow_edge  = cycle + symbol_now.period;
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
      check_start_rule();
    end
    windows_begun++;
    progress();
  endfunction

  function automatic void close_window();
    segment_t s;
    window_open   = 0;
    window_closed = 0;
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
      end
    end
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

  task automatic read_results(input int index);
    segment_t    s;
    logic [31:0] peak, energy, step_reg, integ_reg, status, windows_reg, peak_again;
    int          begun_before, begun_after;
    int          step, runstart, integ, error, limit, step_model, integ_model, gt, unclipped;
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
    gt         = 96 << s.guard;
    limit      = s.limit > 64 ? 64 : int'(s.limit);
    held_model = !profiles_valid || energy < s.threshold;
    if (held_model) begin
      step_model  = 0;
      integ_model = previous_integ;
    end else begin
      error       = sign_extend(32'((2 * int'(peak[9:0]) + gt - 3 * previous_runstart) & 2047), 11);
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
  // for each reset kind, for a write of WSTART and a read of GAIN.
  task automatic sweep_one(input int kind, input bit write, input int offset);
    logic [31:0] old_value, new_value, value, rdata, after;
    bit          ack_seen, ack_in_reset;
    int          waited;
    string       label;
    if (kind == RESET_CORE)     label = "core";
    else if (kind == RESET_REG) label = "reg";
    else                        label = "both";
    label = $sformatf("%s reset %0d cycles into a %s", label, offset, access_name(write));
    old_value = write ? 32'(12'h100 + offset * 16 + kind) : 32'(16'h4100 + offset * 16 + kind);
    new_value = write ? old_value ^ 32'h0A50 : 32'h0;
    port_lock();
    transfer(1'b1, write ? WSTART : GAIN, old_value, value);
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
    ack_in_reset = 0;
    waited       = 0;
    if (kind == RESET_CORE && !ack_seen) begin
      // the request stays held through the core reset
      fork
        reset_pulse(kind);
        begin
          while (!core_rst_n || !ack_seen) begin
            @(posedge reg_clock);
            if (reg_ack && !ack_seen) begin
              ack_seen = 1;
              ack_in_reset = !core_rst_n;
              rdata = reg_rdata;
            end
            if (core_rst_n && !ack_seen) begin
              waited++;
              if (waited > ACK_TIMEOUT) begin
                fail($sformatf("%s: the held request was never acknowledged", label));
                $finish;
              end
            end
          end
        end
      join
      if (ack_in_reset) fail($sformatf("%s: reg_ack rose while the core was in reset", label));
      @(negedge reg_clock);
      host_idle();
      waited = 0;
      while (reg_ack) begin
        @(posedge reg_clock);
        if (++waited > ACK_TIMEOUT) begin
          fail($sformatf("%s: reg_ack stuck high", label));
          $finish;
        end
      end
      if (!write && rdata !== GAIN_RESET)
        fail($sformatf("%s: read held through the reset returned %h, expected %h from the reset registers",
                       label, rdata, GAIN_RESET));
      transfer(1'b0, write ? WSTART : GAIN, '0, after);
      if (write && after !== new_value)
        fail($sformatf("%s: WSTART %h after the held write, expected %h", label, after, new_value));
    end else begin
      reset_pulse(kind);
      transfer(1'b0, write ? WSTART : GAIN, '0, after, 1);
      if (ack_seen && !write && rdata !== old_value)
        fail($sformatf("%s: read acknowledged before the reset returned %h, expected %h", label, rdata, old_value));
      case (kind)
        RESET_CORE: if (after !== (write ? 32'h0 : GAIN_RESET))
          fail($sformatf("%s: register %h after a completed transfer and a core reset, expected its reset value",
                         label, after));
        RESET_REG: begin
          if (write && ack_seen && after !== new_value)
            fail($sformatf("%s: WSTART %h after an acknowledged write, expected %h", label, after, new_value));
          if (write && !ack_seen && after !== new_value && after !== old_value)
            fail($sformatf("%s: WSTART %h, expected the old %h or the new %h", label, after, old_value, new_value));
          if (!write && after !== old_value)
            fail($sformatf("%s: GAIN %h after an interrupted read, expected %h", label, after, old_value));
        end
        default: if (after !== (write ? 32'h0 : GAIN_RESET))
          fail($sformatf("%s: register %h after both resets, expected its reset value", label, after));
      endcase
    end
    port_unlock();
  endtask

  task automatic reset_sweep();
    waiting_for = "the reset sweep";
    reg_write(CTRL, 32'd0);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int write = 1; write >= 0; write--)
        for (int offset = 0; offset <= 13; offset++)
          sweep_one(kind, write[0], offset);
    note("reset sweep done: 84 transfers");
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
    for (int k = 0; k < 256; k++)
      twiddles[k] = {16'($rtoi($floor(32767.0 * $cos(2.0 * 3.14159265358979 * k / 1024.0) + 0.5))),
                     16'($rtoi($floor(32767.0 * $sin(2.0 * 3.14159265358979 * k / 1024.0) + 0.5)))};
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

  // MAIN
  initial begin
    #2;
    if (test_name == "regs" || test_name == "scan") begin
      cycle_cap = 400000;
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
      cycle_cap = estimate + 200000;
    end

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

    case (test_name)
      "regs": register_checks();
      "scan": scan_checks();
      "reset": begin
        play_case();
        reset_sweep();
      end
      default: play_case();
    endcase

    note($sformatf("%0d refreshes complete, %0d abandoned, worst %0d refresh cycles and %0d offset cycles",
                   refreshes_complete, refreshes_abandoned, refresh_worst, offset_worst));
    note($sformatf("start rule checked on %0d windows, %0d steps committed during a window read",
                   rule_checked, commits_in_read));
    if (missing_pilots > 0) fail($sformatf("%0d scattered pilots had no pil record", missing_pilots));
    if (test_name == "workload") begin
      if (refresh_worst < 0) fail("no refresh completed, so no figures");
      $display("FIGURE refresh_cycles %0d", refresh_worst);
      $display("FIGURE offset_cycles %0d", offset_worst);
    end
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
