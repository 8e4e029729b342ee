`timescale 1ns / 1ps

module htt_extra_tb;

  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 4096;
  localparam int ERROR_LIMIT = 8;
  localparam int TAIL_CYCLES = 300;
  localparam int MIN_RESET = 272;
  // cand_valid may still show a word loaded at the first two edges of a reset
  localparam int RESET_QUIET = 2;
  localparam logic [23:0] END_CYCLE = 24'hFFFFFF;
  localparam int CYCLE_LIMIT = 200000;
  localparam real SCAN_PERIOD = 20.0;
  // a tester changes the inputs this long after the start of a scan clock cycle
  localparam real SCAN_CHANGE = 2.0;
  localparam int SHIFT_WINDOWS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sync = 1'b0;
  logic link0_valid = 1'b0;
  logic [31:0] link0_data = '0;
  logic link1_valid = 1'b0;
  logic [31:0] link1_data = '0;
  logic cand_valid;
  logic [47:0] cand_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  htt dut (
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

  logic [95:0] stimulus [STIM_DEPTH];
  logic [127:0] expected [EXPECT_DEPTH];

  string test = "";
  string revision = "base";
  real period_ns = 8.3167;
  int cycle = -1;
  int next_event = 0;
  int last_event = 0;
  int next_word = 1;
  int drain = 0;
  int errors = 0;
  int words_seen = 0;
  int reset_start = -1;
  logic low_before = 1'b0;
  int all_seen_at = -1;
  logic [31:0] pattern = 32'hA5C3_0F19;

  // shift windows of the stimulus, from the first edge with scan_en high to the edge after the last
  int shift_first [SHIFT_WINDOWS];
  int shift_end [SHIFT_WINDOWS];
  int shift_count = 0;
  // outputs are not judged from the first shift edge until a later reset has acted
  logic scan_hold = 1'b0;
  int hold_until = -1;

  function automatic logic shifting(input int at);
    for (int index = 0; index < shift_count; index++) begin
      if (at >= shift_first[index] && at < shift_end[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // shift edges come at the scan clock's period, and a change between func and shift leaves one
  // scan clock cycle without a pulse, in which scan_en changes
  function automatic real clock_step(input int at);
    if (shifting(at) != shifting(at + 1)) begin
      return 2.0 * SCAN_PERIOD;
    end
    return shifting(at) ? SCAN_PERIOD : period_ns;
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

  // failure reporting

  task automatic stop_fail(input string reason);
    $display("BENCH FAIL: %s (run %s, revision %s, cycle %0d, %0d words seen)", reason, test, revision,
             cycle, words_seen);
    $error("BENCH FAIL");
    $finish;
  endtask

  task automatic report(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      stop_fail($sformatf("%0d errors", errors));
    end
  endtask

  function automatic logic [3:0] kind(input int index);
    return expected[index][127:124];
  endfunction

  // vector files

  task automatic require_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      stop_fail({"cannot read ", name});
    end
    $fclose(handle);
  endtask

  task automatic load();
    string folder;
    int index;

    if (!$value$plusargs("test=%s", test)) begin
      stop_fail("no +test=NAME given");
    end
    void'($value$plusargs("revision=%s", revision));
    case (revision)
      "base": folder = "tests/extra/";
      "respin": folder = "tests/extra/respin/";
      default: stop_fail({"unknown revision ", revision});
    endcase
    require_file({folder, test, ".stim.hex"});
    require_file({folder, test, ".exp.hex"});
    $readmemh({folder, test, ".stim.hex"}, stimulus);
    $readmemh({folder, test, ".exp.hex"}, expected);

    for (index = 0; index < STIM_DEPTH; index++) begin
      if (stimulus[index][95:72] === END_CYCLE) begin
        break;
      end
      last_event = int'(stimulus[index][95:72]);
    end
    if (index == STIM_DEPTH) begin
      stop_fail("stimulus has no end entry");
    end
    find_shifts();
    if (stimulus[0][95:72] !== 24'd0 || stimulus[0][71] !== 1'b0) begin
      stop_fail("stimulus must hold rst_n low from cycle 0");
    end

    if (kind(0) !== 4'h1) begin
      stop_fail("expected file has no header");
    end
    drain = int'(expected[0][119:96]);
    for (index = 1; index < EXPECT_DEPTH; index++) begin
      if (kind(index) === 4'hF) begin
        break;
      end
      if (kind(index) !== 4'h2 && kind(index) !== 4'h3) begin
        stop_fail($sformatf("bad expected entry %0d", index));
      end
    end
    if (index == EXPECT_DEPTH) begin
      stop_fail("expected file has no end entry");
    end
    $display("run %s, revision %s: stimulus to cycle %0d, period %0.4f ns", test, revision, last_event,
             period_ns);
  endtask

  // scan_en (flag bit 3) holds from one entry to the next, like rst_n
  task automatic find_shifts();
    logic level;

    level = 1'b0;
    for (int index = 0; stimulus[index][95:72] !== END_CYCLE; index++) begin
      if (stimulus[index][67] !== level) begin
        if (!level) begin
          if (shift_count == SHIFT_WINDOWS) begin
            stop_fail("too many shift windows");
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
      stop_fail("stimulus ends in shift");
    end
  endtask

  // inputs for the edge that ends cycle at, applied at the falling edge before it, or early in
  // the scan clock cycle before it

  task automatic apply(input int at);
    logic [95:0] item;

    pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
    item = stimulus[next_event];
    if (item[95:72] !== END_CYCLE && int'(item[95:72]) == at) begin
      rst_n = item[71];
      sync = item[70];
      link0_valid = item[69];
      link1_valid = item[68];
      link0_data = item[69] ? item[63:32] : pattern;
      link1_data = item[68] ? item[31:0] : ~pattern;
      scan_en = item[67];
      next_event++;
    end else begin
      sync = 1'b0;
      link0_valid = 1'b0;
      link1_valid = 1'b0;
      link0_data = pattern;
      link1_data = ~pattern;
    end

    // a low sample at cycle 0 or after a high one starts a reset, which lasts at least MIN_RESET
    if (!rst_n) begin
      if (at == 0 || !low_before) begin
        reset_start = at;
      end
    end else if (reset_start >= 0 && at >= reset_start + MIN_RESET) begin
      reset_start = -1;
    end
    low_before = !rst_n;

    scan_in = scan_en ? pattern[7:0] : '0;
    if (scan_en) begin
      scan_hold = 1'b1;
      hold_until = -1;
    end else if (scan_hold && !rst_n && hold_until < 0) begin
      hold_until = at + RESET_QUIET;
    end
  endtask

  // output checks

  task automatic check_word(input logic [47:0] seen);
    logic [127:0] item;
    logic [47:0] care;
    int index;
    int lsb;
    int value;
    int latency;

    if (kind(next_word) !== 4'h2) begin
      report($sformatf("word %012h with no expected entry, %0d words seen", seen, words_seen));
      return;
    end
    item = expected[next_word];
    care = '1;
    index = next_word + 1;
    while (kind(index) === 4'h3) begin
      lsb = int'(expected[index][71:66]);
      value = int'((seen >> lsb) & 48'hFF);
      care &= ~(48'hFF << lsb);
      if (value < int'(expected[index][65:58]) || value > int'(expected[index][57:50])) begin
        report($sformatf("word %0d: field at bit %0d is %0d, allowed %0d to %0d", words_seen, lsb, value,
                         expected[index][65:58], expected[index][57:50]));
      end
      index++;
    end
    if ((seen & care) !== (item[119:72] & care)) begin
      report($sformatf("word %0d is %012h, expected %012h (cause cycle %0d)", words_seen, seen, item[119:72],
                       item[71:48]));
    end
    latency = cycle - int'(item[71:48]);
    if (item[47:40] != 0 && latency > int'(item[47:40])) begin
      report($sformatf("word %0d took %0d cycles, bound %0d", words_seen, latency, item[47:40]));
    end
    if (item[23:8] != 0 && (latency < int'(item[39:24]) || latency > int'(item[23:8]))) begin
      report($sformatf("word %0d took %0d cycles, expected %0d to %0d", words_seen, latency,
                       item[39:24], item[23:8]));
    end
    words_seen++;
    next_word = index;
  endtask

  task automatic check_outputs();
    if (cycle < RESET_QUIET) begin
      return;
    end
    if (scan_hold) begin
      if (hold_until < 0 || cycle < hold_until) begin
        return;
      end
      scan_hold = 1'b0;
    end
    if ($isunknown(cand_valid)) begin
      report("cand_valid unknown");
    end else if (cand_valid) begin
      if (reset_start >= 0 && cycle >= reset_start + RESET_QUIET) begin
        report($sformatf("cand_valid high %0d cycles into a reset, word %012h", cycle - reset_start,
                         cand_data));
      end
      check_word(cand_data);
    end else if (cand_data !== '0) begin
      report($sformatf("cand_data %012h with cand_valid low", cand_data));
    end
  endtask

  // main loop

  initial begin
    load();
    apply(0);
    forever begin
      @(posedge clk);
      cycle++;
      if (shifting(cycle)) begin
        #(SCAN_CHANGE);
        if (!shifting(cycle + 1)) begin
          #(SCAN_PERIOD);
        end
      end else if (shifting(cycle + 1)) begin
        @(negedge clk);
        check_outputs();
        #(SCAN_PERIOD + SCAN_CHANGE - period_ns / 2.0);
      end else begin
        @(negedge clk);
        check_outputs();
      end
      if (cycle > CYCLE_LIMIT) begin
        stop_fail("watchdog: cycle limit");
      end
      if (stimulus[next_event][95:72] === END_CYCLE && cycle >= last_event) begin
        if (kind(next_word) === 4'h2) begin
          if (cycle > last_event + drain) begin
            stop_fail($sformatf("watchdog: expected word %0d not seen", words_seen));
          end
        end else if (all_seen_at < 0) begin
          all_seen_at = cycle;
        end else if (cycle >= all_seen_at + TAIL_CYCLES) begin
          if (errors != 0) begin
            stop_fail($sformatf("%0d errors", errors));
          end
          $display("run %s: %0d words seen", test, words_seen);
          $display("BENCH PASS");
          $finish(0);
        end
      end
      apply(cycle + 1);
    end
  end

endmodule
