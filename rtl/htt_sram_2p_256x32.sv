module htt_sram_2p_256x32 #(
  parameter int INDEX = 0,
  parameter bit PORT_A_WRITE = 1'b0,
  parameter bit BANK = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_req,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [41:0] test_bus,
  input  logic [31:0] compare_data,
  input  logic [36:0] chain_in,
  output logic [36:0] chain_out,
  output logic        fail,
  output logic        capture
);

  logic [31:0] unused_write_port_data;
  logic        bist_enable;
  logic        a_bist_memory_enable;
  logic        a_bist_write_enable;
  logic        a_bist_read_enable;
  logic        b_bist_memory_enable;
  logic [7:0]  bist_addr;
  logic [31:0] bist_data;
  logic        a_memory_enable;
  logic        a_write_enable;
  logic [31:0] a_data;

  htt_mem_collar #(
    .INDEX        (INDEX),
    .ADDR_W       (8),
    .PORT_A_WRITE (PORT_A_WRITE),
    .BANK         (BANK)
  ) u_collar (
    .clk             (clk),
    .scan_en         (scan_en),
    .test_bus        (test_bus),
    .compare_data    (compare_data),
    .chain_in        (chain_in),
    .chain_out       (chain_out),
    .fail            (fail),
    .capture         (capture),
    .bist_enable     (bist_enable),
    .a_memory_enable (a_bist_memory_enable),
    .a_write_enable  (a_bist_write_enable),
    .a_read_enable   (a_bist_read_enable),
    .b_memory_enable (b_bist_memory_enable),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data)
  );

  assign a_memory_enable = read_enable;
  assign a_write_enable = 1'b0;
  assign a_data = 32'd0;

  // the datasheet requires DLY tied high on both ports
  // the BIST clocks take the port's own clock, and the BIST bit masks are tied high
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_memory_enable),
    .A_WEN       (a_write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (a_bist_memory_enable),
    .A_BIST_WEN  (a_bist_write_enable),
    .A_BIST_REN  (a_bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (PORT_A_WRITE ? bist_data : 32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_write_port_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (b_bist_memory_enable),
    .B_BIST_WEN  (b_bist_memory_enable),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // assertions
`ifndef SYNTHESIS
  // Every memory enable must be low at the edge before, at and after a change of the BIST enable,
  // as the datasheet asks. The check starts once the block has been out of reset with the BIST
  // enable low, since a power-up state may break it before the first reset takes hold. A scan load
  // may leave any state too, so the check stops at the first edge with scan_en high and starts
  // again in the same way after the next port reset.
  logic any_enable;
  bit   armed;
  bit   scan_loaded;

  assign any_enable = a_memory_enable | write_enable | a_bist_memory_enable | b_bist_memory_enable;

  initial begin
    armed = 1'b0;
    scan_loaded = 1'b0;
  end

  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      armed <= 1'b0;
      scan_loaded <= 1'b1;
    end else if (rst_req === 1'b1) begin
      scan_loaded <= 1'b0;
    end else if (!scan_loaded && rst_req === 1'b0 && bist_enable === 1'b0) begin
      armed <= 1'b1;
    end
  end

  a_bist_enable_quiet : assert property (@(posedge clk) disable iff (!armed || scan_en !== 1'b0)
    ($past(bist_enable) !== bist_enable) |-> !any_enable && !$past(any_enable));

  a_bist_enable_after : assert property (@(posedge clk) disable iff (!armed || scan_en !== 1'b0)
    $past($past(bist_enable) !== $past(bist_enable, 2)) |-> !any_enable);

`endif

endmodule
