`timescale 1ns / 1ps

package memfault_pkg;

  // fault placement and first wrong read
  int applied = 0;
  string first_phase = "none";
  string first_read = "";

endpackage

module memfault_sram #(
  parameter int ADDR_W = 9
) (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [ADDR_W-1:0] A_ADDR,
  input  logic [31:0]       A_DIN,
  input  logic              A_DLY,
  output logic [31:0]       A_DOUT,
  input  logic [31:0]       A_BM,
  input  logic              A_BIST_CLK,
  input  logic              A_BIST_EN,
  input  logic              A_BIST_MEN,
  input  logic              A_BIST_WEN,
  input  logic              A_BIST_REN,
  input  logic [ADDR_W-1:0] A_BIST_ADDR,
  input  logic [31:0]       A_BIST_DIN,
  input  logic [31:0]       A_BIST_BM,
  input  logic              B_CLK,
  input  logic              B_MEN,
  input  logic              B_WEN,
  input  logic              B_REN,
  input  logic [ADDR_W-1:0] B_ADDR,
  input  logic [31:0]       B_DIN,
  input  logic              B_DLY,
  output logic [31:0]       B_DOUT,
  input  logic [31:0]       B_BM,
  input  logic              B_BIST_CLK,
  input  logic              B_BIST_EN,
  input  logic              B_BIST_MEN,
  input  logic              B_BIST_WEN,
  input  logic              B_BIST_REN,
  input  logic [ADDR_W-1:0] B_BIST_ADDR,
  input  logic [31:0]       B_BIST_DIN,
  input  logic [31:0]       B_BIST_BM
);

  localparam int WORDS = 1 << ADDR_W;

  typedef enum {NONE, STUCK, COUPLING, ALIAS, PIN} kind_t;

  logic [31:0] cells [WORDS];
  logic [31:0] sound [WORDS];

  kind_t kind = NONE;
  string scope;
  int fault_word = 0;
  int fault_bit = 0;
  int fault_value = 0;
  int victim = 0;
  int target = 0;
  string edge_name = "any";
  string effect = "invert";

  logic testing = 1'b0;
  logic seen = 1'b0;
  int bist_reads = 0;

  // fault set-up

  function automatic logic path_matches(input string here, input string path);
    string wanted;
    wanted = {path, ".u_array"};
    if (here == wanted) begin
      return 1'b1;
    end
    wanted = {".", wanted};
    return here.len() > wanted.len() && here.substr(here.len() - wanted.len(), here.len() - 1) == wanted;
  endfunction

  function automatic int number(input string name, input int low, input int high);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $fatal(1, "memfault: %s takes +%s", scope, name);
    end
    if (value < low || value > high) begin
      $fatal(1, "memfault: %s takes +%s from %0d to %0d, not %0d", scope, name, low, high, value);
    end
    return value;
  endfunction

  initial begin
    string path;
    string name;

    scope = $sformatf("%m");
    if ($value$plusargs("memfault_path=%s", path) && path_matches(scope, path)) begin
      if (!$value$plusargs("memfault=%s", name)) begin
        $fatal(1, "memfault: +memfault_path without +memfault");
      end
      scope = path;
      case (name)
        "stuck": begin
          kind = STUCK;
          fault_word = number("memfault_word", 0, WORDS - 1);
          fault_bit = number("memfault_bit", 0, 31);
          fault_value = number("memfault_value", 0, 1);
          $display("memfault: %s word %0d bit %0d stuck at %0d", scope, fault_word, fault_bit, fault_value);
        end
        "coupling": begin
          kind = COUPLING;
          fault_word = number("memfault_word", 1, WORDS - 1);
          victim = number("memfault_victim", 0, fault_word - 1);
          fault_bit = number("memfault_bit", 0, 31);
          void'($value$plusargs("memfault_edge=%s", edge_name));
          void'($value$plusargs("memfault_effect=%s", effect));
          if (!(edge_name inside {"rise", "fall", "any"}) || !(effect inside {"invert", "0", "1"})) begin
            $fatal(1, "memfault: +memfault_edge is rise, fall or any and +memfault_effect invert, 0 or 1");
          end
          $display("memfault: %s bit %0d of word %0d %s when that bit of word %0d %s", scope, fault_bit, victim,
                   effect == "invert" ? "inverts" : {"is set to ", effect}, fault_word,
                   edge_name == "any" ? "changes" : {edge_name, "s"});
        end
        "alias": begin
          kind = ALIAS;
          fault_word = number("memfault_word", 0, WORDS - 1);
          target = number("memfault_target", 0, WORDS - 1);
          $display("memfault: %s address %0d reaches word %0d instead of its own", scope, fault_word, target);
        end
        "pin": begin
          kind = PIN;
          fault_bit = number("memfault_bit", 0, ADDR_W - 1);
          fault_value = number("memfault_value", 0, 1);
          $display("memfault: %s functional pin A_ADDR[%0d] stuck at %0d", scope, fault_bit, fault_value);
        end
        default: $fatal(1, "memfault: unknown fault %s", name);
      endcase
      memfault_pkg::applied++;
    end
  end

  // input select, with the stuck pin ahead of it

  logic [ADDR_W-1:0] a_pin;
  always_comb begin
    a_pin = A_ADDR;
    if (kind == PIN) begin
      a_pin[fault_bit] = fault_value[0];
    end
  end

  wire              a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire              a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire              a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire              a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDR_W-1:0] a_addr = A_BIST_EN ? A_BIST_ADDR : a_pin;
  wire [ADDR_W-1:0] a_intended = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0]       a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0]       a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  wire              b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire              b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire              b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire              b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [ADDR_W-1:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0]       b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0]       b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // array

  function automatic int entry_of(input logic [ADDR_W-1:0] address);
    return (kind == ALIAS && address == fault_word) ? target : int'(address);
  endfunction

  function automatic logic [31:0] held(input int entry, input logic [31:0] word);
    if (kind == STUCK && entry == fault_word) begin
      word[fault_bit] = fault_value[0];
    end
    return word;
  endfunction

  function automatic logic triggers(input logic previous, input logic current);
    case (edge_name)
      "rise": return previous === 1'b0 && current === 1'b1;
      "fall": return previous === 1'b1 && current === 1'b0;
      default: return previous !== current && !$isunknown({previous, current});
    endcase
  endfunction

  task automatic write_word(input logic [ADDR_W-1:0] address, input logic [ADDR_W-1:0] intended,
                            input logic [31:0] data, input logic [31:0] mask, output logic [31:0] written);
    int entry;
    logic [31:0] previous;

    written = 'x;
    if (!$isunknown(intended)) begin
      sound[intended] <= (sound[intended] & ~mask) | (data & mask);
    end
    if ($isunknown(address)) begin
      return;
    end
    entry = entry_of(address);
    previous = held(entry, cells[entry]);
    written = held(entry, (previous & ~mask) | (data & mask));
    cells[entry] <= written;
    if (kind == COUPLING && entry == fault_word && triggers(previous[fault_bit], written[fault_bit])) begin
      cells[victim][fault_bit] <= effect == "invert" ? ~cells[victim][fault_bit] : effect == "1";
    end
  endtask

  task automatic read_word(input logic [ADDR_W-1:0] address, input logic [ADDR_W-1:0] intended, input logic bist,
                           input string port, output logic [31:0] word);
    int entry;

    if ($isunknown(address)) begin
      word = 'x;
      return;
    end
    entry = entry_of(address);
    word = held(entry, cells[entry]);
    if (kind != NONE && testing) begin
      notice(intended, word, bist, port);
    end
  endtask

  // first difference from a sound macro once the test has begun

  task automatic notice(input logic [ADDR_W-1:0] address, input logic [31:0] word, input logic bist,
                        input string port);
    string where;
    int element;

    if (bist) begin
      element = bist_reads / WORDS;
      bist_reads++;
    end
    if (seen || word === sound[address]) begin
      return;
    end
    seen = 1'b1;
    if (bist && element < 10) begin
      where = $sformatf("March, element M%0d of the %s background", 1 + element % 5,
                        element < 5 ? "checkerboard" : "solid");
    end else if (bist) begin
      where = "March, after its last element";
    end else begin
      where = "functional phase";
    end
    memfault_pkg::first_phase = bist ? "march" : "functional";
    memfault_pkg::first_read = $sformatf("%s: read of word %0d through port %s gives %08h, sound %08h, lanes %08h",
                                         where, address, port, word, sound[address], word ^ sound[address]);
    $display("memfault: %s at %0.1f ns, %s", scope, $realtime, memfault_pkg::first_read);
  endtask

  always @(posedge A_BIST_EN) begin
    if (kind != NONE) begin
      testing = 1'b1;
      bist_reads = 0;
      $display("memfault: %s BIST enable rises at %0.1f ns", scope, $realtime);
    end
  end

  always @(negedge A_BIST_EN) begin
    if (kind != NONE && testing) begin
      $display("memfault: %s BIST enable falls at %0.1f ns after %0d BIST reads", scope, $realtime, bist_reads);
    end
  end

  // ports

  always @(posedge a_clk) begin
    logic [31:0] word;
    if (a_men === 1'b1 && a_wen === 1'b1) begin
      write_word(a_addr, a_intended, a_din, a_bm, word);
      if (a_ren === 1'b1) begin
        A_DOUT <= word;
      end
    end else if (a_men === 1'b1 && a_ren === 1'b1) begin
      read_word(a_addr, a_intended, A_BIST_EN === 1'b1, "A", word);
      A_DOUT <= word;
    end
  end

  always @(posedge b_clk) begin
    logic [31:0] word;
    if (b_men === 1'b1 && b_wen === 1'b1) begin
      write_word(b_addr, b_addr, b_din, b_bm, word);
      if (b_ren === 1'b1) begin
        B_DOUT <= word;
      end
    end else if (b_men === 1'b1 && b_ren === 1'b1) begin
      read_word(b_addr, b_addr, B_BIST_EN === 1'b1, "B", word);
      B_DOUT <= word;
    end
  end

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  memfault_sram #(.ADDR_W(9)) u_array (.*);

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  memfault_sram #(.ADDR_W(8)) u_array (.*);

endmodule
