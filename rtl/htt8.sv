module htt8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync,
  input  logic        link0_valid,
  input  logic [31:0] link0_data,
  input  logic        link1_valid,
  input  logic [31:0] link1_data,
  output logic        cand_valid,
  output logic [47:0] cand_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  htt #(
    .NUM_BANKS (8)
  ) u_htt (
    .clk         (clk),
    .rst_n       (rst_n),
    .sync        (sync),
    .link0_valid (link0_valid),
    .link0_data  (link0_data),
    .link1_valid (link1_valid),
    .link1_data  (link1_data),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
