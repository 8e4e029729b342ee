module htt_mem_test_column (
  input  logic        clk,
  input  logic        rst_test,
  input  logic [40:0] bus_in,
  output logic [40:0] bus_out,
  input  logic [36:0] chain_in,
  output logic [36:0] chain_out
);

  logic stopped;

  // On a reset the operations stop at once and the BIST enable falls one edge later, so that the
  // macros see no operation on either side of the change, from any state of the sequencer.
  always_ff @(posedge clk) begin
    stopped <= rst_test;
    bus_out[0] <= bus_in[0] & ~stopped;
    bus_out[31:1] <= rst_test ? 31'd0 : bus_in[31:1];
    bus_out[40:32] <= bus_in[40:32];
    chain_out <= chain_in;
  end

endmodule
