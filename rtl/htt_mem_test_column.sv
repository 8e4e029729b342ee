module htt_mem_test_column (
  input  logic        clk,
  input  logic [39:0] bus_in,
  output logic [39:0] bus_out,
  input  logic [36:0] chain_in,
  output logic [36:0] chain_out
);

  always_ff @(posedge clk) begin
    bus_out <= bus_in;
    chain_out <= chain_in;
  end

endmodule
