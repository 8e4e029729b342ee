`timescale 1ns / 1ps

module htt8_tb;

  localparam int STIM_WORDS = 65536;
  localparam int EXPECT_WORDS = 16384;
  localparam int WINDOWS = 4096;
  localparam int ERROR_LIMIT = 8;
  localparam int QUIET_TAIL = 300;
  localparam int MIN_RESET = 528;
  // cand_valid is low from the second edge after the first low sample of a reset
  localparam int RESET_DELAY = 2;
  localparam logic [23:0] LAST_ENTRY = 24'hFFFFFF;
  localparam real SCAN_PERIOD = 20.0;
  // a tester changes the inputs this long after the start of a scan clock cycle
  localparam real SCAN_CHANGE = 2.0;
  localparam int SHIFT_WINDOWS = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sync = 1'b0;
  logic        link0_valid = 1'b0;
  logic [31:0] link0_data = '0;
  logic        link1_valid = 1'b0;
  logic [31:0] link1_data = '0;
  logic        cand_valid;
  logic [47:0] cand_data;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  htt8 dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sync        (sync),
    .link0_valid (link0_valid),
    .link0_data  (link0_data),
    .link1_valid (link1_valid),
    .link1_data  (link1_data),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic [95:0]  stimulus [STIM_WORDS];
  logic [127:0] expected [EXPECT_WORDS];

  string test_name = "";
  string folder = "";
  string continuation = "";
  logic continued = 1'b0;
  string revision = "base";
  real period_ns = 8.3167;

  int edge_count = -1;
  int next_entry = 0;
  int last_stimulus = 0;
  int next_word = 1;
  int words_seen = 0;
  int drain = 0;
  int errors = 0;
  int finished_at = -1;

  // reset state as the stimulus drives it
  logic rst_n_last = 1'b1;
  int reset_start = -1;

  // link windows, for the sustained rate
  int link_window [2] = '{0, 0};
  int window_hits [WINDOWS] = '{default: 0};
  int status_words = 0;
  int hits_driven = 0;
  int rate_start = -1;
  int rate_start_window = -1;
  int rate_end = -1;
  int rate_end_window = -1;

  logic print_latency = 1'b0;
  logic print_rate = 1'b0;
  int worst_latency = 0;
  logic [31:0] noise = 32'hC0DE_5A17;

  // shift windows of the stimulus, from the first edge with scan_en high to the edge after the last
  int shift_first [SHIFT_WINDOWS];
  int shift_end [SHIFT_WINDOWS];
  int shift_count = 0;
  // outputs are not judged from the first shift edge until a later reset has acted
  logic scan_hold = 1'b0;
  int hold_until = -1;

  function automatic logic shifting(input int cycle);
    for (int index = 0; index < shift_count; index++) begin
      if (cycle >= shift_first[index] && cycle < shift_end[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // shift edges come at the scan clock's period, and a change between func and shift leaves one
  // scan clock cycle without a pulse, in which scan_en changes
  function automatic real clock_step(input int cycle);
    if (shifting(cycle) != shifting(cycle + 1)) begin
      return 2.0 * SCAN_PERIOD;
    end
    return shifting(cycle) ? SCAN_PERIOD : period_ns;
  endfunction

  initial begin
    int rising;
    real high;

    void'($value$plusargs("period_ns=%f", period_ns));
    rising = -1;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      rising++;
      high = shifting(rising) ? SCAN_PERIOD / 2.0 : period_ns / 2.0;
      #(high) clk = 1'b0;
      #(clock_step(rising) - high);
    end
  end

  // failures

  task automatic stop(input string reason);
    $display("BENCH FAIL: %s (run %s, revision %s, edge %0d, %0d words seen)", reason, test_name,
             revision, edge_count, words_seen);
    $error("BENCH FAIL");
    $finish;
  endtask

  task automatic complain(input string text);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, text);
    if (errors >= ERROR_LIMIT) begin
      stop($sformatf("%0d errors", errors));
    end
  endtask

  function automatic logic [3:0] kind(input int index);
    return expected[index][127:124];
  endfunction

  // vector files

  task automatic need_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      stop({"cannot read ", name});
    end
    $fclose(handle);
  endtask

  task automatic read_pair(input string stem);
    int index;

    need_file({folder, stem, ".stim.hex"});
    need_file({folder, stem, ".exp.hex"});
    $readmemh({folder, stem, ".stim.hex"}, stimulus);
    $readmemh({folder, stem, ".exp.hex"}, expected);

    index = 0;
    while (index < STIM_WORDS && stimulus[index][95:72] !== LAST_ENTRY) begin
      if ($isunknown(stimulus[index])) begin
        stop($sformatf("stimulus entry %0d unreadable", index));
      end
      if (index > 0 && stimulus[index][95:72] <= stimulus[index - 1][95:72]) begin
        stop($sformatf("stimulus entry %0d out of order", index));
      end
      last_stimulus = int'(stimulus[index][95:72]);
      index++;
    end
    if (index == STIM_WORDS) begin
      stop("stimulus has no last entry");
    end
    find_shifts();

    if (kind(0) !== 4'h1) begin
      stop("expected file has no header");
    end
    drain = int'(expected[0][119:96]);
    print_latency = expected[0][64];
    print_rate = expected[0][65];
    index = 1;
    while (index < EXPECT_WORDS && kind(index) !== 4'hF) begin
      if (kind(index) !== 4'h2 && kind(index) !== 4'h3) begin
        stop($sformatf("expected entry %0d unreadable", index));
      end
      index++;
    end
    if (index == EXPECT_WORDS) begin
      stop("expected file has no last entry");
    end
    $display("run %s, revision %s: stimulus to cycle %0d, %0d expected entries, period %0.4f ns",
             stem, revision, last_stimulus, index - 1, period_ns);
  endtask

  // scan_en (flag bit 3) holds from one entry to the next, like rst_n
  task automatic find_shifts();
    logic level;

    level = 1'b0;
    shift_count = 0;
    for (int index = 0; stimulus[index][95:72] !== LAST_ENTRY; index++) begin
      if (stimulus[index][67] !== level) begin
        if (!level) begin
          if (shift_count == SHIFT_WINDOWS) begin
            stop("too many shift windows");
          end
          shift_first[shift_count] = int'(stimulus[index][95:72]);
        end else begin
          shift_end[shift_count] = int'(stimulus[index][95:72]);
          shift_count++;
        end
        level = stimulus[index][67];
      end
    end
    if (level) begin
      stop("stimulus ends in shift");
    end
  endtask

  task automatic load_vectors();
    if (!$value$plusargs("test=%s", test_name)) begin
      stop("no +test=NAME");
    end
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("append=%s", continuation));
    case (revision)
      "base": folder = "tests/cases/htt8/";
      "respin": folder = "tests/cases/htt8/respin/";
      default: stop({"unknown revision ", revision});
    endcase
    read_pair(test_name);
    if (stimulus[0][95:72] !== 24'd0 || stimulus[0][71] !== 1'b0) begin
      stop("stimulus must hold rst_n low from cycle 0");
    end
  endtask

  // +append=NAME goes on from TEST.NAME.stim.hex and TEST.NAME.exp.hex once the run's own words
  // are done. Their cycles follow the run's, and the design is not reset in between.

  task automatic continue_run();
    read_pair({test_name, ".", continuation});
    if (int'(stimulus[0][95:72]) <= edge_count) begin
      stop($sformatf("continuation starts at cycle %0d, not after edge %0d", stimulus[0][95:72],
                     edge_count));
    end
    if (print_latency || print_rate) begin
      stop("continuation asks for a figure");
    end
    continued = 1'b1;
    next_entry = 0;
    next_word = 1;
    finished_at = -1;
  endtask

  // stimulus, applied at the falling edge ahead of the rising edge that samples it

  task automatic count_word(input int link, input logic [31:0] word);
    if (word[31:30] == 2'b01) begin
      link_window[link]++;
    end
    if (word[31:30] == 2'b00) begin
      hits_driven++;
      if (link_window[link] < WINDOWS) begin
        window_hits[link_window[link]]++;
      end
    end
  endtask

  task automatic apply(input int cycle);
    logic [95:0] entry;

    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    entry = stimulus[next_entry];
    sync = 1'b0;
    link0_valid = 1'b0;
    link1_valid = 1'b0;
    link0_data = noise;
    link1_data = ~noise;
    if (entry[95:72] !== LAST_ENTRY && int'(entry[95:72]) == cycle) begin
      rst_n = entry[71];
      sync = entry[70];
      link0_valid = entry[69];
      link1_valid = entry[68];
      if (entry[69]) begin
        link0_data = entry[63:32];
      end
      if (entry[68]) begin
        link1_data = entry[31:0];
      end
      scan_en = entry[67];
      next_entry++;
    end
    scan_in = scan_en ? noise[7:0] : '0;

    // a low sample at cycle 0, or after a high one, starts a reset that ends at the first high
    // sample at least MIN_RESET cycles later
    if (!rst_n) begin
      if (cycle == 0 || rst_n_last) begin
        reset_start = cycle;
        link_window = '{0, 0};
        window_hits = '{default: 0};
        status_words = 0;
      end
    end else if (reset_start >= 0 && cycle >= reset_start + MIN_RESET) begin
      reset_start = -1;
    end
    rst_n_last = rst_n;

    if (scan_en) begin
      scan_hold = 1'b1;
      hold_until = -1;
    end else if (scan_hold && !rst_n && hold_until < 0) begin
      hold_until = cycle + RESET_DELAY;
    end

    if (reset_start < 0) begin
      if (link0_valid) begin
        count_word(0, link0_data);
      end
      if (link1_valid) begin
        count_word(1, link1_data);
      end
    end
  endtask

  // words at the candidate port, against the expected list in order

  task automatic check_format(input logic [47:0] word);
    if (word[47:46] == 2'b01) begin
      if (word[6:0] != 7'd0) begin
        complain($sformatf("candidate %012h has bits 6:0 set", word));
      end
      if (word[14:7] == 8'd0 || (word[14:7] & ~word[22:15]) != 8'd0) begin
        complain($sformatf("candidate %012h sends bins outside its profile", word));
      end
      if (word[14:7] != 8'd0 && !word[5'd7 + 5'(word[25:23])]) begin
        complain($sformatf("candidate %012h beta bin not in bins sent", word));
      end
      if (word[14:7] & ((8'd1 << word[25:23]) - 8'd1)) begin
        complain($sformatf("candidate %012h beta bin not the lowest sent", word));
      end
    end else if (word[47:46] == 2'b10) begin
      if (word[5:0] != 6'd0) begin
        complain($sformatf("status word %012h has bits 5:0 set", word));
      end
    end else if (word[47:46] == 2'b11) begin
      check_result(word);
    end else begin
      complain($sformatf("word %012h of type %0d", word, word[47:46]));
    end
  endtask

  // result words of the memory test, which counts twelve macros
  task automatic check_result(input logic [47:0] word);
    case (word[45:44])
      2'b00: begin
        if (word[4:0] != 5'd0 || word[43:40] != 4'd0 || word[11:8] > 4'd11) begin
          complain($sformatf("result word %012h sets a bit that must be 0", word));
        end else if (word[7] != (word[39:28] != 12'd0) || word[7] != (word[6:5] != 2'b00)) begin
          complain($sformatf("result word %012h: failed flag against fail bits or phase", word));
        end else if (word[7] ? !word[6'd28 + 6'(word[11:8])] : word[11:8] != 4'd0) begin
          complain($sformatf("result word %012h: first failing macro without its fail bit", word));
        end
      end
      2'b01: begin
        if (word[27:0] != 28'd0) begin
          complain($sformatf("result word %012h sets a bit that must be 0", word));
        end
      end
      2'b10: begin
        if (word[11:0] != 12'd0) begin
          complain($sformatf("result word %012h sets a bit that must be 0", word));
        end
      end
      default: complain($sformatf("result word %012h has code 4'b1111", word));
    endcase
  endtask

  task automatic check_word(input logic [47:0] word);
    logic [127:0] item;
    logic [47:0] care;
    int after;
    int position;
    int field;
    int latency;

    check_format(word);
    if (kind(next_word) !== 4'h2) begin
      complain($sformatf("word %012h after the last of %0d expected", word, words_seen));
      return;
    end
    item = expected[next_word];
    care = '1;
    after = next_word + 1;
    while (kind(after) === 4'h3) begin
      position = int'(expected[after][71:66]);
      field = int'(word[position +: 8]);
      care[position +: 8] = 8'h00;
      if (field < int'(expected[after][65:58]) || field > int'(expected[after][57:50])) begin
        complain($sformatf("word %0d: field at bit %0d is %0d, range %0d to %0d", words_seen,
                           position, field, expected[after][65:58], expected[after][57:50]));
      end
      after++;
    end
    if ((word & care) !== (item[119:72] & care)) begin
      complain($sformatf("word %0d is %012h, expected %012h (cause cycle %0d)", words_seen, word,
                         item[119:72], item[71:48]));
    end

    latency = edge_count - int'(item[71:48]);
    if (item[47:40] != 8'd0 && latency > int'(item[47:40])) begin
      complain($sformatf("word %0d after %0d cycles, bound %0d (cause cycle %0d)", words_seen,
                         latency, item[47:40], item[71:48]));
    end
    if (item[23:8] != 16'd0 && (latency < int'(item[39:24]) || latency > int'(item[23:8]))) begin
      complain($sformatf("word %0d after %0d cycles, expected %0d to %0d (cause cycle %0d)",
                         words_seen, latency, item[39:24], item[23:8], item[71:48]));
    end
    if (item[120] && latency > worst_latency) begin
      worst_latency = latency;
    end

    if (word[47:46] == 2'b10) begin
      status_words++;
    end
    if (item[122]) begin
      rate_start = edge_count;
      rate_start_window = status_words;
    end
    if (item[121]) begin
      rate_end = edge_count;
      rate_end_window = status_words;
    end

    words_seen++;
    next_word = after;
  endtask

  // scan_out is left unchecked, because the chains drive it in the netlists
  task automatic observe();
    if (scan_hold) begin
      if (hold_until < 0 || edge_count < hold_until) begin
        return;
      end
      scan_hold = 1'b0;
    end
    if ($isunknown(cand_valid)) begin
      complain("cand_valid unknown");
      return;
    end
    if (!cand_valid) begin
      if (cand_data !== '0) begin
        complain($sformatf("cand_data %012h without cand_valid", cand_data));
      end
      return;
    end
    if (reset_start >= 0 && edge_count >= reset_start + RESET_DELAY) begin
      complain($sformatf("cand_valid in reset, %0d edges after its first low sample, word %012h",
                         edge_count - reset_start, cand_data));
    end
    check_word(cand_data);
  endtask

  // figures

  task automatic report_rate();
    int window_count;
    int hits;
    real mhits;

    // the windows between the two status words are voted back to back from a full ring
    if (rate_start < 0 || rate_end <= rate_start) begin
      stop("sustained-rate interval not seen");
    end
    window_count = rate_end_window - rate_start_window;
    if (link_window[0] != link_window[1] || rate_end_window > link_window[0]) begin
      stop("links out of step in the sustained-rate run");
    end
    hits = 0;
    for (int w = rate_start_window; w < rate_end_window; w++) begin
      hits += window_hits[w];
    end
    mhits = real'(hits) / (real'(rate_end - rate_start) * period_ns * 1.0e-3);
    $display("sustained rate: %0d hits of %0d windows in %0d cycles", hits, window_count,
             rate_end - rate_start);
    $display("FIGURE throughput_mhits %0.3f", mhits);
  endtask

  task automatic finish_run();
    if (errors != 0) begin
      stop($sformatf("%0d errors", errors));
    end
    $display("run %s: %0d words, %0d hits driven, worst latency %0d cycles", test_name, words_seen,
             hits_driven, worst_latency);
    if (print_latency) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    if (print_rate) begin
      report_rate();
    end
    if (continuation != "" && !continued) begin
      print_latency = 1'b0;
      print_rate = 1'b0;
      continue_run();
      return;
    end
    $display("BENCH PASS");
    $finish(0);
  endtask

  initial begin
    load_vectors();
    apply(0);
    forever begin
      @(posedge clk);
      edge_count++;
      if (shifting(edge_count)) begin
        #(SCAN_CHANGE);
        if (!shifting(edge_count + 1)) begin
          #(SCAN_PERIOD);
        end
      end else begin
        @(negedge clk);
        // judge nothing before the power-up reset has acted
        if (edge_count >= RESET_DELAY) begin
          observe();
        end
        if (shifting(edge_count + 1)) begin
          #(SCAN_PERIOD + SCAN_CHANGE - period_ns / 2.0);
        end
      end
      if (stimulus[next_entry][95:72] === LAST_ENTRY && edge_count >= last_stimulus) begin
        if (kind(next_word) === 4'h2) begin
          if (edge_count > last_stimulus + drain) begin
            stop($sformatf("watchdog: expected word %0d not seen", words_seen));
          end
        end else if (finished_at < 0) begin
          finished_at = edge_count;
        end else if (edge_count >= finished_at + QUIET_TAIL) begin
          finish_run();
        end
      end
      apply(edge_count + 1);
    end
  end

endmodule
