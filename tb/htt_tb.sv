`timescale 1ns / 1ps

module htt_tb;

  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 16384;
  localparam int MAX_ERRORS = 8;
  localparam int TAIL_CYCLES = 300;
  localparam int MIN_RESET = 272;
  // the word loaded two edges after the first low sample is shown in the reset's fourth cycle
  localparam int RESET_QUIET = 2;
  localparam logic [23:0] END_CYCLE = 24'hFFFFFF;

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
    .clk        (clk),
    .rst_n      (rst_n),
    .sync       (sync),
    .link0_valid(link0_valid),
    .link0_data (link0_data),
    .link1_valid(link1_valid),
    .link1_data (link1_data),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [95:0] stim [STIM_DEPTH];
  logic [127:0] expected [EXPECT_DEPTH];

  string test = "";
  string revision = "base";
  string folder = "";
  string append = "";
  logic appended = 1'b0;
  real period_ns = 8.3167;
  int cycle = -1;
  int stim_index = 0;
  int stim_last = 0;
  int expect_index = 1;
  int drain_cycles = 0;
  logic latency_figure = 1'b0;
  logic throughput_figure = 1'b0;
  int errors = 0;
  int matched = 0;
  int reset_since = -1;
  logic rst_n_before = 1'b0;
  int done_at = -1;
  int hits = 0;
  int first_hit = -1;
  int throughput_end = -1;
  int worst_latency = 0;
  logic [31:0] filler = 32'h5EED_1234;

  // clock

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // checks and reports

  task automatic fail_now(input string reason);
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0d words matched)", reason, test, cycle, matched);
    $error("BENCH FAIL");
    $finish;
  endtask

  task automatic mismatch(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      fail_now($sformatf("%0d errors", errors));
    end
  endtask

  function automatic logic [3:0] kind_of(input int index);
    return expected[index][127:124];
  endfunction

  // files

  task automatic file_exists(input string name, output logic ok);
    int handle;
    handle = $fopen(name, "r");
    ok = handle != 0;
    if (ok) begin
      $fclose(handle);
    end
  endtask

  task automatic read_files(input string stem);
    string stim_file;
    string expect_file;
    logic ok;
    int index;

    stim_file = {folder, stem, ".stim.hex"};
    expect_file = {folder, stem, ".exp.hex"};
    file_exists(stim_file, ok);
    if (!ok) begin
      fail_now({"cannot read ", stim_file});
    end
    file_exists(expect_file, ok);
    if (!ok) begin
      fail_now({"cannot read ", expect_file});
    end
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);

    index = 0;
    while (index < STIM_DEPTH && stim[index][95:72] !== END_CYCLE) begin
      stim_last = int'(stim[index][95:72]);
      index++;
    end
    if (index == STIM_DEPTH) begin
      fail_now("stimulus has no end entry");
    end

    if (kind_of(0) !== 4'h1) begin
      fail_now("expected file has no header");
    end
    drain_cycles = int'(expected[0][119:96]);
    latency_figure = expected[0][64];
    throughput_figure = expected[0][65];
    index = 1;
    while (index < EXPECT_DEPTH && kind_of(index) !== 4'hF) begin
      if (!(kind_of(index) inside {4'h2, 4'h3})) begin
        fail_now($sformatf("bad expected entry %0d", index));
      end
      index++;
    end
    if (index == EXPECT_DEPTH) begin
      fail_now("expected file has no end entry");
    end
  endtask

  task automatic setup();
    if (!$value$plusargs("test=%s", test)) begin
      fail_now("no +test=NAME given");
    end
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("append=%s", append));
    if (revision == "base") begin
      folder = "tests/cases/";
    end else if (revision == "respin") begin
      folder = "tests/cases/respin/";
    end else begin
      fail_now({"unknown revision ", revision});
    end
    read_files(test);
    if (stim[0][95:72] !== 24'd0 || stim[0][71] !== 1'b0) begin
      fail_now("stimulus does not hold rst_n low from cycle 0");
    end
    $display("run %s, revision %s: stimulus to cycle %0d, period %0.4f ns", test, revision, stim_last,
             period_ns);
  endtask

  // +append=NAME continues the run from TEST.NAME.stim.hex and TEST.NAME.exp.hex once its own
  // words are done. Their cycles follow the run's, and the design is not reset in between.

  task automatic continue_run();
    read_files({test, ".", append});
    if (int'(stim[0][95:72]) <= cycle) begin
      fail_now($sformatf("continuation starts at cycle %0d, not after cycle %0d", stim[0][95:72],
                         cycle));
    end
    if (latency_figure || throughput_figure) begin
      fail_now("continuation asks for a figure");
    end
    appended = 1'b1;
    stim_index = 0;
    expect_index = 1;
    done_at = -1;
    $display("run %s continued from %s.%s: stimulus from cycle %0d to %0d", test, test, append,
             stim[0][95:72], stim_last);
  endtask

  // stimulus, applied half a cycle ahead of the edge that samples it

  task automatic drive(input int next);
    logic [95:0] item;
    filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
    item = stim[stim_index];
    if (item[95:72] !== END_CYCLE && int'(item[95:72]) == next) begin
      rst_n = item[71];
      sync = item[70];
      link0_valid = item[69];
      link1_valid = item[68];
      link0_data = item[69] ? item[63:32] : filler;
      link1_data = item[68] ? item[31:0] : ~filler;
      stim_index++;
      if (rst_n && link0_valid && link0_data[31:30] == 2'b00) begin
        count_hit(next);
      end
      if (rst_n && link1_valid && link1_data[31:30] == 2'b00) begin
        count_hit(next);
      end
    end else begin
      sync = 1'b0;
      link0_valid = 1'b0;
      link1_valid = 1'b0;
      link0_data = filler;
      link1_data = ~filler;
    end

    // a low entry at cycle 0 or after a high one starts or restarts a reset of at least MIN_RESET cycles
    if (!rst_n) begin
      if (next == 0 || rst_n_before) begin
        reset_since = next;
      end
    end else if (reset_since >= 0 && next >= reset_since + MIN_RESET) begin
      reset_since = -1;
    end
    rst_n_before = rst_n;
  endtask

  task automatic count_hit(input int at);
    hits++;
    if (first_hit < 0) begin
      first_hit = at;
    end
  endtask

  // output check against the expected list, in order

  task automatic compare(input logic [47:0] seen);
    logic [127:0] item;
    logic [47:0] want;
    logic [47:0] care;
    int cause;
    int bound;
    int latency;
    int next;
    int lsb;
    int value;

    if (kind_of(expect_index) !== 4'h2) begin
      mismatch($sformatf("unexpected word %012h after %0d expected words", seen, matched));
      return;
    end
    item = expected[expect_index];
    want = item[119:72];
    cause = int'(item[71:48]);
    bound = int'(item[47:40]);
    care = '1;
    next = expect_index + 1;
    while (kind_of(next) === 4'h3) begin
      lsb = int'(expected[next][71:66]);
      value = int'((seen >> lsb) & 48'hFF);
      care &= ~(48'hFF << lsb);
      if (value < int'(expected[next][65:58]) || value > int'(expected[next][57:50])) begin
        mismatch($sformatf("word %0d field at bit %0d is %0d, outside %0d..%0d", matched, lsb,
                           value, expected[next][65:58], expected[next][57:50]));
      end
      next++;
    end
    if ((seen & care) !== (want & care)) begin
      mismatch($sformatf("word %0d is %012h, expected %012h (cause cycle %0d)", matched, seen, want,
                         cause));
    end
    latency = cycle - cause;
    if (bound != 0 && latency > bound) begin
      mismatch($sformatf("word %0d latency %0d cycles, bound %0d (cause cycle %0d)", matched,
                         latency, bound, cause));
    end
    if (item[120] && latency > worst_latency) begin
      worst_latency = latency;
    end
    if (item[121]) begin
      throughput_end = cycle;
    end
    matched++;
    expect_index = next;
  endtask

  task automatic observe();
    // the start state is random until the power-up reset has acted
    if (cycle < RESET_QUIET) begin
      return;
    end
    if ($isunknown(cand_valid)) begin
      mismatch("cand_valid unknown");
      return;
    end
    if (cand_valid) begin
      if (reset_since >= 0 && cycle >= reset_since + RESET_QUIET) begin
        mismatch($sformatf("cand_valid high in cycle %0d of a reset, word %012h", cycle - reset_since + 2,
                           cand_data));
      end
      compare(cand_data);
    end else if (cand_data !== '0) begin
      mismatch($sformatf("cand_data %012h while cand_valid is low", cand_data));
    end
  endtask

  // end of run

  task automatic finish_run();
    real mhits;

    if (errors != 0) begin
      fail_now($sformatf("%0d errors", errors));
    end
    $display("run %s: %0d words matched, %0d hits, worst latency %0d cycles", test, matched, hits,
             worst_latency);
    if (latency_figure) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    if (throughput_figure) begin
      if (throughput_end <= first_hit || first_hit < 0) begin
        fail_now("throughput interval not seen");
      end
      mhits = real'(hits) / (real'(throughput_end - first_hit) * period_ns * 1.0e-3);
      $display("FIGURE throughput_mhits %0.2f", mhits);
      throughput_figure = 1'b0;
    end
    latency_figure = 1'b0;
    if (append != "" && !appended) begin
      continue_run();
      return;
    end
    $display("BENCH PASS");
    $finish(0);
  endtask

  initial begin
    setup();
    drive(0);
    forever begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      observe();
      if (stim[stim_index][95:72] === END_CYCLE && cycle >= stim_last) begin
        if (kind_of(expect_index) !== 4'h2) begin
          if (done_at < 0) begin
            done_at = cycle;
          end else if (cycle >= done_at + TAIL_CYCLES) begin
            finish_run();
          end
        end else if (cycle > stim_last + drain_cycles) begin
          fail_now($sformatf("watchdog: expected word %0d not seen by cycle %0d", matched, cycle));
        end
      end
      drive(cycle + 1);
    end
  end

endmodule
