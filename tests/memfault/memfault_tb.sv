`timescale 1ns / 1ps

module memfault_tb;

`ifdef MEMFAULT_EIGHT_BANKS
  localparam int MIN_RESET = 528;
  localparam logic [15:0] MACROS = 16'h0FFF;
`else
  localparam int MIN_RESET = 272;
  localparam logic [15:0] MACROS = 16'hFFFF;
`endif
  localparam int START_CYCLE = MIN_RESET + 8;
  // hits that fill the hit buffer's ring ahead of the start word, so that its pointers no longer
  // stand at entry 0 when the test begins
  localparam int BURST_START = MIN_RESET + 8;
  localparam int WATCHDOG = 25000;
  localparam logic [31:0] START_WORD = {2'b10, 8'h20, 10'd0, 4'b1011, 8'd0};
  // no word may leave the block while it restarts
  localparam int QUIET_AFTER = MIN_RESET + 16;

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

`ifdef MEMFAULT_EIGHT_BANKS
  htt8 htt8 (
`else
  htt htt (
`endif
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

  int cycle = -1;
  int burst = 0;
  int start_cycle = START_CYCLE;
  int errors = 0;
  logic [7:0] options = '0;
  logic [47:0] results [3];
  int result_count = 0;
  int result_cycle = -1;

  logic [15:0] expect_fail = '0;
  int expect_first = 0;
  logic [31:0] expect_lanes = '0;
  logic [15:0] expect_dropped = '0;
  logic [15:0] expect_signature = '0;
  logic signature_given = 1'b0;
  string expect_phase = "none";
  string fault_path = "";

  always #(8.3167 / 2.0) clk = ~clk;

  // checks

  // phase field of result word 0: a complement on every phase fails in the March first
  function automatic logic [1:0] expected_result_phase();
    if (expect_fail == 0) begin
      return 2'd0;
    end else if (options[6:5] != 2'd0 && !options[7]) begin
      return 2'd1;
    end else if (expect_phase == "march") begin
      return 2'd1;
    end else begin
      return (expect_first < 4) ? 2'd2 : 2'd3;
    end
  endfunction

  task automatic mismatch(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("MEMFAULT PASS");
      $finish(0);
    end
    $display("MEMFAULT FAIL: %0d errors", errors);
    $error("MEMFAULT FAIL");
    $finish;
  endtask

  task automatic setup();
    int value;

    void'($value$plusargs("options=%h", options));
    void'($value$plusargs("expect_fail=%h", expect_fail));
    if ($value$plusargs("expect_first=%d", value)) begin
      expect_first = value;
    end
    void'($value$plusargs("expect_lanes=%h", expect_lanes));
    void'($value$plusargs("expect_dropped=%d", expect_dropped));
    signature_given = $value$plusargs("expect_signature=%h", expect_signature);
    void'($value$plusargs("expect_phase=%s", expect_phase));
    void'($value$plusargs("memfault_path=%s", fault_path));
    if ($value$plusargs("burst=%d", burst) && burst > 0) begin
      start_cycle = BURST_START + burst + 8;
    end
    if ((expect_fail & ~MACROS) != 0) begin
      mismatch($sformatf("expected fail bits %04h name a macro that the block does not have", expect_fail));
      finish_run();
    end
  endtask

  // stimulus, half a cycle ahead of the edge that samples it

  // a hit at fine time 256 lies 256 away from every default delay, so it votes with an empty mask
  function automatic logic [31:0] silent_hit(input int number);
    return {2'b00, 3'(number), 7'(number), 12'd256, 8'd0};
  endfunction

  task automatic drive(input int next);
    rst_n = next >= MIN_RESET;
    link0_valid = next == start_cycle;
    link0_data = next == start_cycle ? START_WORD | 32'(options) : '0;
    link1_valid = 1'b0;
    link1_data = '0;
    if (next >= BURST_START && next < BURST_START + burst) begin
      link0_valid = 1'b1;
      link0_data = silent_hit(2 * next);
      link1_valid = 1'b1;
      link1_data = silent_hit(2 * next + 1);
    end
  endtask

  // candidate port

  task automatic observe();
    if (cycle < 3) begin
      return;
    end
    if ($isunknown(cand_valid)) begin
      mismatch("cand_valid unknown");
      return;
    end
    if (!cand_valid) begin
      if (cand_data !== '0) begin
        mismatch($sformatf("cand_data %012h while cand_valid is low", cand_data));
      end
      return;
    end
    if (result_count == 3) begin
      mismatch($sformatf("word %012h while the block restarts", cand_data));
    end else if (cand_data[47:46] !== 2'b11 || cand_data[45:44] !== 2'(result_count)) begin
      mismatch($sformatf("word %012h where result word %0d is due", cand_data, result_count));
    end else if (result_count > 0 && cycle != result_cycle + result_count) begin
      mismatch($sformatf("result word %0d in cycle %0d, word 0 in cycle %0d", result_count, cycle, result_cycle));
    end else begin
      if (result_count == 0) begin
        result_cycle = cycle;
      end
      results[result_count] = cand_data;
      result_count++;
    end
  endtask

  // result

  task automatic judge();
    logic [15:0] fail = results[0][43:28];
    logic [15:0] signature = results[0][27:12];
    logic [3:0] first = results[0][11:8];
    logic any = results[0][7];
    logic [15:0] dropped = results[1][43:28];
    logic [31:0] lanes = results[2][43:12];

    $display("result: fail bits %04h, first failing macro %0d, any %0d, lanes %08h, signature %04h, dropped %0d",
             fail, first, any, lanes, signature, dropped);
    $display("result: words loaded at edges %0d to %0d, %0d to %0d edges after the start word's", result_cycle,
             result_cycle + 2, result_cycle - start_cycle, result_cycle + 2 - start_cycle);
    if ($isunknown({results[0], results[1], results[2]})) begin
      mismatch("unknown bits in the result words");
    end
    if (results[0][4:0] !== '0 || results[1][27:0] !== '0 || results[2][11:0] !== '0) begin
      mismatch("reserved bits of the result words set");
    end
    if (results[0][6:5] !== expected_result_phase()) begin
      mismatch($sformatf("phase of the first failure %0d, expected %0d", results[0][6:5], expected_result_phase()));
    end
    if (fail !== expect_fail) begin
      mismatch($sformatf("fail bits %04h, expected %04h", fail, expect_fail));
    end
    if (first !== 4'(expect_first)) begin
      mismatch($sformatf("first failing macro %0d, expected %0d", first, expect_first));
    end
    if (any !== (expect_fail != 0)) begin
      mismatch($sformatf("any-failed bit %0d with fail bits %04h expected", any, expect_fail));
    end
    if (lanes !== expect_lanes) begin
      mismatch($sformatf("failing lanes %08h, expected %08h", lanes, expect_lanes));
    end
    if (dropped !== expect_dropped) begin
      mismatch($sformatf("%0d words dropped, expected %0d", dropped, expect_dropped));
    end
    if (signature_given && signature !== expect_signature) begin
      mismatch($sformatf("signature %04h, the fault-free run's is %04h", signature, expect_signature));
    end
    if (fault_path != "" && memfault_pkg::applied != 1) begin
      mismatch($sformatf("the fault went into %0d macros, not one", memfault_pkg::applied));
    end
    if (memfault_pkg::first_phase != expect_phase) begin
      mismatch($sformatf("the faulty macro first reads a wrong word in phase %s, expected %s", memfault_pkg::first_phase,
                      expect_phase));
    end
  endtask

  initial begin
    setup();
    drive(0);
    forever begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      observe();
      if (result_count == 3 && cycle == result_cycle + 2) begin
        judge();
      end
      if (result_count == 3 && cycle >= result_cycle + 2 + QUIET_AFTER) begin
        finish_run();
      end
      if (result_count < 3 && cycle > start_cycle + WATCHDOG) begin
        mismatch($sformatf("timeout, %0d of 3 result words %0d cycles after the start word", result_count, WATCHDOG));
        finish_run();
      end
      drive(cycle + 1);
    end
  end

endmodule
