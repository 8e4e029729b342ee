`timescale 1ns / 1ps

module memfault_sram_tb;

  localparam int MACROS = 2;
  localparam int MAX_ERRORS = 8;
  localparam string NAMES [MACROS] = '{"memfault_sram_tb.u_wide", "memfault_sram_tb.u_narrow"};
  localparam int WORDS [MACROS] = '{512, 256};

  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [31:0] din;
    logic [31:0] bm;
  } pins_t;

  logic clk = 1'b0;
  logic bist_en [MACROS] = '{1'b0, 1'b0};
  pins_t a_pins [MACROS];
  pins_t a_bist [MACROS];
  pins_t b_pins [MACROS];
  pins_t b_bist [MACROS];
  logic [31:0] a_dout [MACROS];
  logic [31:0] b_dout [MACROS];

  int errors = 0;
  int checked = 0;

  always #5 clk = ~clk;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_wide (
    .A_CLK(clk), .A_MEN(a_pins[0].men), .A_WEN(a_pins[0].wen), .A_REN(a_pins[0].ren), .A_ADDR(a_pins[0].addr),
    .A_DIN(a_pins[0].din), .A_DLY(1'b1), .A_DOUT(a_dout[0]), .A_BM(a_pins[0].bm),
    .A_BIST_CLK(clk), .A_BIST_EN(bist_en[0]), .A_BIST_MEN(a_bist[0].men), .A_BIST_WEN(a_bist[0].wen),
    .A_BIST_REN(a_bist[0].ren), .A_BIST_ADDR(a_bist[0].addr), .A_BIST_DIN(a_bist[0].din), .A_BIST_BM(a_bist[0].bm),
    .B_CLK(clk), .B_MEN(b_pins[0].men), .B_WEN(b_pins[0].wen), .B_REN(b_pins[0].ren), .B_ADDR(b_pins[0].addr),
    .B_DIN(b_pins[0].din), .B_DLY(1'b1), .B_DOUT(b_dout[0]), .B_BM(b_pins[0].bm),
    .B_BIST_CLK(clk), .B_BIST_EN(bist_en[0]), .B_BIST_MEN(b_bist[0].men), .B_BIST_WEN(b_bist[0].wen),
    .B_BIST_REN(b_bist[0].ren), .B_BIST_ADDR(b_bist[0].addr), .B_BIST_DIN(b_bist[0].din), .B_BIST_BM(b_bist[0].bm)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_narrow (
    .A_CLK(clk), .A_MEN(a_pins[1].men), .A_WEN(a_pins[1].wen), .A_REN(a_pins[1].ren), .A_ADDR(a_pins[1].addr[7:0]),
    .A_DIN(a_pins[1].din), .A_DLY(1'b1), .A_DOUT(a_dout[1]), .A_BM(a_pins[1].bm),
    .A_BIST_CLK(clk), .A_BIST_EN(bist_en[1]), .A_BIST_MEN(a_bist[1].men), .A_BIST_WEN(a_bist[1].wen),
    .A_BIST_REN(a_bist[1].ren), .A_BIST_ADDR(a_bist[1].addr[7:0]), .A_BIST_DIN(a_bist[1].din),
    .A_BIST_BM(a_bist[1].bm),
    .B_CLK(clk), .B_MEN(b_pins[1].men), .B_WEN(b_pins[1].wen), .B_REN(b_pins[1].ren), .B_ADDR(b_pins[1].addr[7:0]),
    .B_DIN(b_pins[1].din), .B_DLY(1'b1), .B_DOUT(b_dout[1]), .B_BM(b_pins[1].bm),
    .B_BIST_CLK(clk), .B_BIST_EN(bist_en[1]), .B_BIST_MEN(b_bist[1].men), .B_BIST_WEN(b_bist[1].wen),
    .B_BIST_REN(b_bist[1].ren), .B_BIST_ADDR(b_bist[1].addr[7:0]), .B_BIST_DIN(b_bist[1].din),
    .B_BIST_BM(b_bist[1].bm)
  );

  // pin driving, half a cycle ahead of the edge

  task automatic idle();
    for (int m = 0; m < MACROS; m++) begin
      a_pins[m] = '{default: '0, bm: '1};
      a_bist[m] = '{default: '0, bm: '1};
      b_pins[m] = '{default: '0, bm: '1};
      b_bist[m] = '{default: '0, bm: '1};
    end
  endtask

  task automatic set_bist(input int m, input logic enable);
    @(negedge clk);
    idle();
    bist_en[m] = enable;
    @(negedge clk);
  endtask

  task automatic write(input int m, input logic bist, input logic port_b, input int address, input logic [31:0] data,
                       input logic [31:0] mask = '1);
    pins_t pins;
    pins = '{men: 1'b1, wen: 1'b1, ren: 1'b0, addr: address[8:0], din: data, bm: mask};
    @(negedge clk);
    idle();
    case ({bist, port_b})
      2'b00: a_pins[m] = pins;
      2'b01: b_pins[m] = pins;
      2'b10: a_bist[m] = pins;
      2'b11: b_bist[m] = pins;
    endcase
    @(negedge clk);
    idle();
  endtask

  task automatic read(input int m, input logic bist, input int address, output logic [31:0] word);
    pins_t pins;
    pins = '{men: 1'b1, wen: 1'b0, ren: 1'b1, addr: address[8:0], din: '0, bm: '1};
    @(negedge clk);
    idle();
    if (bist) begin
      a_bist[m] = pins;
    end else begin
      a_pins[m] = pins;
    end
    @(negedge clk);
    idle();
    word = a_dout[m];
  endtask

  // checks

  task automatic expect_word(input int m, input logic bist, input int address, input logic [31:0] wanted,
                             input string what);
    logic [31:0] word;
    read(m, bist, address, word);
    checked++;
    if (word !== wanted) begin
      errors++;
      $display("ERROR %s, %s read of word %0d: %08h, expected %08h (%s)", NAMES[m], bist ? "BIST" : "functional",
               address, word, wanted, what);
      if (errors >= MAX_ERRORS) begin
        finish_run();
      end
    end
  endtask

  function automatic logic [31:0] pattern(input int address, input int seed);
    return {address[8:0], ~address[8:0], address[8:0], 5'(seed)} ^ {32{seed[0]}};
  endfunction

  task automatic check_sound(input int m);
    int words = WORDS[m];
    logic [31:0] masked;

    set_bist(m, 1'b1);
    for (int a = 0; a < words; a++) write(m, 1'b1, 1'b1, a, pattern(a, 2));
    for (int a = 0; a < words; a++) expect_word(m, 1'b1, a, pattern(a, 2), "BIST write and read");
    set_bist(m, 1'b0);
    for (int a = 0; a < words; a++) write(m, 1'b0, 1'b1, a, pattern(a, 5));
    for (int a = 0; a < words; a++) expect_word(m, 1'b0, a, pattern(a, 5), "functional write and read");

    masked = pattern(7, 5);
    masked[31:16] = 16'h1234;
    write(m, 1'b0, 1'b0, 7, 32'h1234_5678, 32'hFFFF_0000);
    expect_word(m, 1'b0, 7, masked, "port A write with a bit mask");
    set_bist(m, 1'b1);
    write(m, 1'b1, 1'b0, 9, 32'hA5A5_0F0F);
    set_bist(m, 1'b0);
    expect_word(m, 1'b0, 9, 32'hA5A5_0F0F, "port A BIST write, functional read");

    write(m, 1'b1, 1'b1, 11, 32'hDEAD_BEEF);
    expect_word(m, 1'b0, 11, pattern(11, 5), "BIST pins ignored while the BIST enable is low");
    set_bist(m, 1'b1);
    write(m, 1'b0, 1'b1, 11, 32'hDEAD_BEEF);
    expect_word(m, 1'b1, 11, pattern(11, 5), "functional pins ignored while the BIST enable is high");
    set_bist(m, 1'b0);
  endtask

  function automatic int number(input string name);
    int value = 0;
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  task automatic check_stuck(input int m);
    int word = number("memfault_word");
    int index = number("memfault_bit");
    logic value = number("memfault_value") != 0;
    logic [31:0] ones = '1;
    logic [31:0] zeros = '0;

    ones[index] = value;
    zeros[index] = value;
    for (int bist = 0; bist < 2; bist++) begin
      set_bist(m, bist[0]);
      write(m, bist[0], 1'b1, word, '1);
      expect_word(m, bist[0], word, ones, "stuck cell, ones written");
      write(m, bist[0], 1'b1, word, '0);
      expect_word(m, bist[0], word, zeros, "stuck cell, zeros written");
      write(m, bist[0], 1'b1, word ^ 1, '1);
      expect_word(m, bist[0], word ^ 1, '1, "the neighbour of a stuck cell");
      write(m, bist[0], 1'b1, word ^ 1, '0);
      expect_word(m, bist[0], word ^ 1, '0, "the neighbour of a stuck cell");
    end
    set_bist(m, 1'b0);
  endtask

  task automatic check_coupling(input int m);
    int aggressor = number("memfault_word");
    int victim = number("memfault_victim");
    int index = number("memfault_bit");
    string edge_name = "any";
    string effect = "invert";
    logic from_value;
    logic [31:0] start;
    logic [31:0] after;
    logic [31:0] flip;

    void'($value$plusargs("memfault_edge=%s", edge_name));
    void'($value$plusargs("memfault_effect=%s", effect));
    from_value = edge_name == "fall";
    start = effect == "0" ? 32'hFFFF_FFFF : 32'h0000_0000;
    after = start;
    after[index] = effect == "invert" ? ~start[index] : effect == "1";
    flip = '0;
    flip[index] = 1'b1;

    write(m, 1'b0, 1'b1, aggressor, {32{from_value}});
    write(m, 1'b0, 1'b1, victim, start);
    write(m, 1'b0, 1'b1, aggressor, {32{from_value}});
    expect_word(m, 1'b0, victim, start, "aggressor rewritten with its value");
    write(m, 1'b0, 1'b1, aggressor, {32{from_value}} ^ ~flip);
    expect_word(m, 1'b0, victim, start, "other bits of the aggressor changed");
    write(m, 1'b0, 1'b1, aggressor, {32{~from_value}});
    expect_word(m, 1'b0, victim, after, "aggressor's bit changed");
    write(m, 1'b0, 1'b1, victim, start);
    write(m, 1'b0, 1'b1, aggressor, {32{from_value}});
    expect_word(m, 1'b0, victim, edge_name == "any" ? after : start, "aggressor's bit changed back");
    set_bist(m, 1'b1);
    write(m, 1'b1, 1'b1, victim, start);
    write(m, 1'b1, 1'b1, aggressor, {32{~from_value}});
    expect_word(m, 1'b1, victim, after, "aggressor's bit changed through the BIST pins");
    set_bist(m, 1'b0);
  endtask

  task automatic check_alias(input int m);
    int word = number("memfault_word");
    int target = number("memfault_target");

    for (int bist = 0; bist < 2; bist++) begin
      set_bist(m, bist[0]);
      write(m, bist[0], 1'b1, target, 32'h0BAD_0001 + bist);
      write(m, bist[0], 1'b1, word, 32'h0A1A_5000 + bist);
      expect_word(m, bist[0], target, 32'h0A1A_5000 + bist, "the aliased address wrote the target");
      write(m, bist[0], 1'b1, target, 32'h0BAD_0002 + bist);
      expect_word(m, bist[0], word, 32'h0BAD_0002 + bist, "the aliased address reads the target");
      write(m, bist[0], 1'b1, word ^ 1, 32'h600D_0000 + bist);
      expect_word(m, bist[0], word ^ 1, 32'h600D_0000 + bist, "the neighbour of the aliased address");
    end
    set_bist(m, 1'b0);
  endtask

  task automatic check_pin(input int m);
    int index = number("memfault_bit");
    int value = number("memfault_value");
    int kept = ('h15 & ~(1 << index)) | (value << index);
    int lost = kept ^ (1 << index);

    write(m, 1'b0, 1'b1, kept, 32'h0000_C0DE);
    write(m, 1'b0, 1'b1, lost, 32'h0000_F00D);
    expect_word(m, 1'b0, kept, 32'h0000_C0DE, "functional read with the pin at its stuck value");
    expect_word(m, 1'b0, lost, 32'h0000_C0DE, "functional read with the pin stuck");
    set_bist(m, 1'b1);
    expect_word(m, 1'b1, lost, 32'h0000_F00D, "BIST read past the stuck functional pin");
    write(m, 1'b1, 1'b0, lost, 32'h0000_BEAD);
    expect_word(m, 1'b1, lost, 32'h0000_BEAD, "BIST write past the stuck functional pin");
    set_bist(m, 1'b0);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("MODEL PASS: %0d reads checked, fault in %0d macro(s)", checked, memfault_pkg::applied);
      $finish(0);
    end
    $display("MODEL FAIL: %0d of %0d reads differ", errors, checked);
    $error("MODEL FAIL");
    $finish;
  endtask

  initial begin
    string path;
    string kind;
    int examined;

    idle();
    path = "";
    kind = "";
    examined = -1;
    void'($value$plusargs("memfault=%s", kind));
    if (!$value$plusargs("expect_examine=%s", path)) begin
      void'($value$plusargs("memfault_path=%s", path));
    end
    for (int m = 0; m < MACROS; m++) begin
      if (path == NAMES[m]) begin
        examined = m;
      end
    end
    if (path != "" && examined < 0) begin
      $display("ERROR no macro is named %s", path);
      errors++;
      finish_run();
    end
    repeat (2) @(negedge clk);

    for (int m = 0; m < MACROS; m++) begin
      if (m != examined) begin
        check_sound(m);
      end else begin
        case (kind)
          "stuck": check_stuck(m);
          "coupling": check_coupling(m);
          "alias": check_alias(m);
          "pin": check_pin(m);
          default: begin
            $display("ERROR unknown fault %s", kind);
            errors++;
          end
        endcase
      end
    end
    finish_run();
  end

endmodule
