module htt_mem_test_column (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_test,
  input  logic [41:0] bus_in,
  output logic [41:0] bus_out,
  input  logic [36:0] chain_in,
  output logic [36:0] chain_out
);

  logic stopped;
  logic stage_enable;
  logic stage_clk;

  // clocked while the test runs, one cycle beyond it and through a reset
  assign stage_enable = bus_in[41] | bus_out[41] | rst_test | stopped;

  htt_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // On a reset the operations stop at once and the BIST enable falls one edge later, so that the
  // macros see no operation on either side of the change, from any state of the sequencer. The
  // clear is held through the reset, which brings every collar's registers to zero.
  always_ff @(posedge stage_clk) begin
    stopped <= rst_test;
    bus_out[0] <= bus_in[0] & ~stopped;
    bus_out[31:1] <= rst_test ? 31'd0 : bus_in[31:1];
    bus_out[39:32] <= bus_in[39:32];
    bus_out[40] <= bus_in[40] | rst_test;
    bus_out[41] <= bus_in[41] & ~rst_test;
    chain_out <= chain_in;
  end

endmodule
