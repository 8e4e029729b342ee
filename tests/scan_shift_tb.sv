`timescale 1ns / 1ps

`ifndef DESIGN_TOP
  `define DESIGN_TOP htt
`endif

module scan_shift_tb;

  localparam real PERIOD_NS = 20.0;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic cand_valid;
  logic [47:0] cand_data;

  // The reset is synchronous and reaches no RESET_B pin. It is held inactive.
  `DESIGN_TOP dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .sync       (1'b0),
    .link0_valid(1'b0),
    .link0_data (32'd0),
    .link1_valid(1'b0),
    .link1_data (32'd0),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  string stimulus_name;
  string response_name;
  int stimulus;
  int response;
  int cycles = 0;
  logic [7:0] word;

  // one word a cycle, bit i for chain i
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $error("scan_shift_tb: +stimulus=FILE and +response=FILE are needed");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    response = $fopen(response_name, "w");
    if (stimulus == 0 || response == 0) begin
      $error("scan_shift_tb: cannot open %s or %s", stimulus_name, response_name);
      $finish;
    end

    // scan_in changes at the falling edge, scan_out is read just ahead of the rising edge
    while ($fscanf(stimulus, "%h\n", word) == 1) begin
      scan_in = word;
      #(PERIOD_NS / 2.0 - 1.0);
      $fwrite(response, "%b\n", scan_out);
      #1.0 clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
      cycles++;
    end

    $fclose(stimulus);
    $fclose(response);
    $display("scan_shift_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
