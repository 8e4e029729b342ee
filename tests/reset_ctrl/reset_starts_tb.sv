`timescale 1ns / 1ps

module reset_starts_tb;

`ifndef RESET_BANKS
  `define RESET_BANKS 12
`endif
  localparam int NUM_BANKS = `RESET_BANKS;
  localparam int ADDR_W = (NUM_BANKS == 12) ? 8 : 9;
  localparam int STEP_W = ADDR_W + 1;
  localparam int LOW_SAMPLES = (1 << ADDR_W) + 16;
  localparam int RECORDED = 2 * LOW_SAMPLES + 16;
  // rst_bank and sweep_addr each fill whole hex digits of the record
  localparam int BANK_FIELD = 4 * ((NUM_BANKS + 3) / 4);
  localparam int ADDR_FIELD = 4 * ((ADDR_W + 3) / 4);
`ifdef WITHOUT_SWEPT
  localparam int START_BITS = 3 + STEP_W;
`else
  localparam int START_BITS = 4 + STEP_W;
`endif

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_link;
  logic rst_ring;
  logic rst_vote;
  logic rst_peak;
  logic rst_pipe;
  logic [NUM_BANKS-1:0] rst_bank;
  logic sweep_valid;
  logic [ADDR_W-1:0] sweep_addr;
  logic [START_BITS-1:0] start;
`ifdef WITH_MEMORY_TEST
  logic test_restart = 1'b0;
  logic rst_config;
  logic rst_test;
`else
  logic rst_config = 1'b0;
  logic rst_test = 1'b0;
`endif

  htt_reset_ctrl #(
    .NUM_BANKS (NUM_BANKS),
    .ADDR_W    (ADDR_W)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
`ifdef WITH_MEMORY_TEST
    .test_restart (test_restart),
    .rst_config  (rst_config),
    .rst_test    (rst_test),
`endif
    .rst_link    (rst_link),
    .rst_ring    (rst_ring),
    .rst_vote    (rst_vote),
    .rst_peak    (rst_peak),
    .rst_pipe    (rst_pipe),
    .rst_bank    (rst_bank),
    .sweep_valid (sweep_valid),
    .sweep_addr  (sweep_addr)
  );

  always #5 clk = ~clk;

  // start state, from the low bits up: step, then swept, ended, rst_low_last and rst_low
  // a released register keeps the forced value until its next edge
  task automatic load_start(input int index);
    start = START_BITS'(index);
    force dut.step = start[STEP_W-1:0];
`ifdef WITHOUT_SWEPT
    force dut.ended = start[STEP_W];
    force dut.rst_low_last = start[STEP_W+1];
    force dut.rst_low = start[STEP_W+2];
`else
    force dut.swept = start[STEP_W];
    force dut.ended = start[STEP_W+1];
    force dut.rst_low_last = start[STEP_W+2];
    force dut.rst_low = start[STEP_W+3];
`endif
`ifdef WITH_MEMORY_TEST
    // These two reach rst_config alone, and only at edge 1, so they take the
    // step's two low bits instead of quadrupling the starts.
    force dut.port_low = start[0];
    force dut.keep_config = start[1];
`endif
    #1;
    release dut.step;
    release dut.ended;
    release dut.rst_low_last;
    release dut.rst_low;
`ifndef WITHOUT_SWEPT
    release dut.swept;
`endif
`ifdef WITH_MEMORY_TEST
    release dut.port_low;
    release dut.keep_config;
`endif
  endtask

  // One line a start, with the outputs of cycles 1 to RECORDED. Each start
  // follows the last cycle of the one before, so the outputs of its cycle 0
  // are left over and not recorded.
  initial begin
    int handle;
    string file;
    if (!$value$plusargs("record=%s", file)) begin
      $fatal(1, "no +record= file given");
    end
    handle = $fopen(file, "w");
    if (handle == 0) begin
      $fatal(1, "cannot write %s", file);
    end
    $fwrite(handle, "starts %0d cycles %0d banks %0d words %0d\n", 1 << START_BITS, RECORDED, NUM_BANKS, 1 << ADDR_W);
    for (int index = 0; index < (1 << START_BITS); index++) begin
      @(negedge clk);
      load_start(index);
      rst_n = 1'b0;
      $display("start %0d", index);
      $fwrite(handle, "%0d", index);
      for (int cycle = 1; cycle <= RECORDED; cycle++) begin
        @(negedge clk);
        if (cycle == LOW_SAMPLES) begin
          rst_n = 1'b1;
        end
        $fwrite(handle, " %h", {rst_link, rst_ring, rst_vote, rst_peak, rst_config, rst_test, rst_pipe, sweep_valid, 4'b0000,
                                BANK_FIELD'(rst_bank), ADDR_FIELD'(sweep_addr)});
      end
      $fwrite(handle, "\n");
    end
    $fwrite(handle, "end\n");
    $fclose(handle);
    $finish;
  end

endmodule
