`timescale 1ns / 1ps

`ifndef DESIGN_TOP
  `define DESIGN_TOP htt
`endif
`ifndef RESET_CYCLES
  `define RESET_CYCLES 272
`endif

module xcheck_tb;

  localparam real PERIOD_NS = 8.3167;
  localparam int RESET_CYCLES = `RESET_CYCLES;
  // outputs are judged from this cycle of the reset on
  localparam int KNOWN_FROM = 4;
  localparam int IDLE_CYCLES = 16;
  localparam int DRAIN_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sync = 1'b0;
  logic link0_valid = 1'b0;
  logic [31:0] link0_data = 'x;
  logic link1_valid = 1'b0;
  logic [31:0] link1_data = 'x;
  logic [7:0] scan_in = 'x;
  logic cand_valid;
  logic [47:0] cand_data;
  logic [7:0] scan_out;

  // func mode, with don't-care data driven unknown
  `DESIGN_TOP dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync       (sync),
    .link0_valid(link0_valid),
    .link0_data (link0_data),
    .link1_valid(link1_valid),
    .link1_data (link1_data),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int edges = 0;
  int errors = 0;
  int words = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    edges++;
  end

  // link words
  function automatic logic [31:0] epoch_word(input logic [15:0] number);
    return {2'b01, 14'd0, number};
  endfunction

  function automatic logic [31:0] hit_word(input logic [2:0] layer, input logic [6:0] strip, input logic [11:0] fine,
                                           input logic [7:0] tot);
    return {2'b00, layer, strip, fine, tot};
  endfunction

  // inputs change at the falling edge, half a cycle ahead of the edge that samples them
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      sync = 1'b0;
      link0_valid = 1'b0;
      link0_data = 'x;
      link1_valid = 1'b0;
      link1_data = 'x;
    end
  endtask

  task automatic send(input logic valid0, input logic [31:0] word0, input logic valid1, input logic [31:0] word1);
    @(negedge clk);
    sync = 1'b0;
    link0_valid = valid0;
    link0_data = valid0 ? word0 : 'x;
    link1_valid = valid1;
    link1_data = valid1 ? word1 : 'x;
  endtask

  task automatic pulse_sync();
    @(negedge clk);
    sync = 1'b1;
    link0_valid = 1'b0;
    link0_data = 'x;
    link1_valid = 1'b0;
    link1_data = 'x;
  endtask

  // unknown outputs, counted by check
  string checks [3] = '{"cand_valid", "scan_out with scan_en low", "cand_data with cand_valid high"};
  int unknown [3] = '{0, 0, 0};
  int first_edge [3];
  string first_value [3];

  task automatic note(input int check, input string value);
    if (unknown[check] == 0) begin
      first_edge[check] = edges;
      first_value[check] = value;
    end
    unknown[check]++;
  endtask

  // Outputs are read at the falling edge after the rising edge that loaded
  // them, and cycle k of the reset follows rising edge k.
  always @(negedge clk) begin
    if (edges >= KNOWN_FROM) begin
      if ($isunknown(cand_valid)) begin
        note(0, $sformatf("%b", cand_valid));
      end
      if ($isunknown(scan_out)) begin
        note(1, $sformatf("%b", scan_out));
      end
      if (cand_valid === 1'b1) begin
        words++;
        if ($isunknown(cand_data)) begin
          note(2, $sformatf("%h", cand_data));
        end
      end
    end
  end

  initial begin
    // minimum reset from power-up, with no high sample before it
    idle(RESET_CYCLES - 1);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck_tb: rst_n low from edge 1 to edge %0d", edges);

    // idle, then two epoch pairs around a few hits and a configuration word
    idle(IDLE_CYCLES);
    pulse_sync();
    idle(3);
    send(1'b1, epoch_word(16'd7), 1'b1, epoch_word(16'd7));
    idle(2);
    send(1'b1, hit_word(3'd0, 7'd40, 12'd512, 8'd10), 1'b0, 'x);
    send(1'b0, 'x, 1'b1, hit_word(3'd1, 7'd40, 12'd520, 8'd12));
    send(1'b1, hit_word(3'd2, 7'd41, 12'd530, 8'd9), 1'b1, hit_word(3'd3, 7'd41, 12'd540, 8'd11));
    send(1'b1, {2'b10, 8'h00, 10'd0, 12'd3}, 1'b0, 'x);
    idle(20);
    pulse_sync();
    idle(4);
    send(1'b1, epoch_word(16'd8), 1'b0, 'x);
    idle(1);
    send(1'b0, 'x, 1'b1, epoch_word(16'd8));
    idle(DRAIN_CYCLES);

    for (int check = 0; check < 3; check++) begin
      if (unknown[check] != 0) begin
        errors++;
        $display("XCHECK ERROR %s: unknown in %0d cycles, first after edge %0d (%s)", checks[check], unknown[check],
                 first_edge[check], first_value[check]);
      end
    end
    if (words == 0) begin
      errors++;
      $display("XCHECK ERROR no word came out after the link traffic, so cand_data went unchecked");
    end
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d of 4 checks failed", errors);
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS: outputs known from cycle %0d of the reset to edge %0d, %0d words checked", KNOWN_FROM, edges,
               words);
    end
    $finish;
  end

endmodule
