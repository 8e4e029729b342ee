module htt_mem_collar #(
  parameter int INDEX = 0,
  parameter int ADDR_W = 9,
  parameter bit PORT_A_WRITE = 1'b0,
  parameter bit BANK = 1'b0
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [41:0]       test_bus,
  input  logic [31:0]       compare_data,
  input  logic [36:0]       chain_in,
  output logic [36:0]       chain_out,
  output logic              fail,
  output logic              capture,
  output logic              bist_enable,
  output logic              a_memory_enable,
  output logic              a_write_enable,
  output logic              a_read_enable,
  output logic              b_memory_enable,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [31:0]       bist_data
);

  logic        bus_enable;
  logic        op_read;
  logic        op_write;
  logic        op_port_a;
  logic [8:0]  op_addr;
  logic [1:0]  op_data;
  logic        cmp_march;
  logic        cmp_bank;
  logic        cmp_high;
  logic [13:0] cmp_class;
  logic [3:0]  option_index;
  logic        option_all;
  logic [1:0]  option_lanes;
  logic        option_functional;
  logic        clear;

  logic        in_range;
  logic        write_a;
  logic        write_b;
  logic        chosen;
  logic [1:0]  invert;
  logic [31:0] expected;
  logic [31:0] difference;
  logic        compare;
  logic        fail_now;
  logic        failed;
  logic [31:0] failed_lanes;
  logic        active;
  logic        collar_enable;
  logic        collar_clk;

  assign bus_enable = test_bus[0];
  assign op_read = test_bus[1];
  assign op_write = test_bus[2];
  assign op_port_a = test_bus[3];
  assign op_addr = test_bus[12:4];
  assign op_data = test_bus[14:13];
  assign option_index = test_bus[35:32];
  assign option_all = test_bus[36];
  assign option_lanes = test_bus[38:37];
  assign option_functional = test_bus[39];
  assign clear = test_bus[40];
  assign active = test_bus[41];

  // The collar is clocked only while the test runs and until its registers have returned to
  // zero, so that it draws no clock power in operation.
  assign collar_enable = active | clear | capture | cmp_march | cmp_bank | failed;

  htt_clock_gate u_collar_gate (
    .clk       (clk),
    .enable    (collar_enable),
    .scan_en   (scan_en),
    .gated_clk (collar_clk)
  );

  // compare fields are registered here, so that the compare and the lane chain start at the macro
  always_ff @(posedge collar_clk) begin
    if (clear) begin
      cmp_march <= 1'b0;
      cmp_bank <= 1'b0;
      cmp_high <= 1'b0;
      cmp_class <= 14'd0;
    end else begin
      cmp_march <= test_bus[15];
      cmp_bank <= test_bus[16];
      cmp_high <= test_bus[17];
      cmp_class <= test_bus[31:18];
    end
  end

  // a 256-word macro skips the upper half
  assign in_range = (ADDR_W == 9) | ~op_addr[8];

  // BIST pins, held off in shift
  assign write_a = op_write & op_port_a & PORT_A_WRITE;
  assign write_b = op_write & ~write_a;

  assign bist_enable = bus_enable & ~scan_en;
  assign a_memory_enable = (op_read | write_a) & in_range & ~scan_en;
  assign a_write_enable = write_a;
  assign a_read_enable = op_read;
  assign b_memory_enable = write_b & in_range & ~scan_en;
  assign bist_addr = op_addr[ADDR_W-1:0];

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      bist_data[l] = op_data[l % 2];
    end
  end

  // opens the clock gate of the read data register for the edge after a read
  always_ff @(posedge collar_clk) begin
    capture <= op_read & in_range & ~clear;
  end

  // expected word by lane class, with the complement option
  assign chosen = option_all | (option_index == 4'(INDEX));
  assign invert = {2{chosen & (cmp_bank | ~option_functional)}} & option_lanes;

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      int lane_class;
      if (l >= 12 && l < 20) begin
        lane_class = 6 + l - 12;
      end else if (l < 12) begin
        lane_class = 2 * (l % 3) + l % 2;
      end else begin
        lane_class = 2 * ((l - 20) % 3) + l % 2;
      end
      expected[l] = cmp_class[lane_class] ^ invert[l % 2];
    end
  end

  assign difference = compare_data ^ expected;
  assign compare = (cmp_march & ((ADDR_W == 9) | ~cmp_high)) | (cmp_bank & BANK);
  assign fail_now = compare & (|difference);

  always_ff @(posedge collar_clk) begin
    if (clear) begin
      fail <= 1'b0;
    end else if (fail_now) begin
      fail <= 1'b1;
    end
  end

  // lane chain, the lowest failing index of the column wins
  // the lanes are registered first, so that the chain across the column starts from flip-flops
  always_ff @(posedge collar_clk) begin
    failed_lanes <= (fail_now && !clear) ? difference : 32'd0;
    failed <= fail_now & ~clear;
  end

  assign chain_out = chain_in[0] ? chain_in
                   : failed ? {failed_lanes, 4'(INDEX), 1'b1}
                   : 37'd0;

endmodule
