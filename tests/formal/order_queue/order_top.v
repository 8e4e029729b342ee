module order_top (
  input         clk,
  input         rst_peak,
  input         start_hit,
  input  [2:0]  free_phase,
  input         change,
  input  [7:0]  xr_valid,
  input  [71:0] xr_addr,
  input  [63:0] xr_cross,
  input  [63:0] xr_profile,
  input  [63:0] xr_tag,
  input  [23:0] marker_counts,
  input         test_valid,
  input  [47:0] test_word
);
  wire cand_valid, window_done, started, legal, bad;
  wire [47:0] cand_data;

  order_env u_env (.clk(clk), .rst_peak(rst_peak), .start_hit(start_hit), .free_phase(free_phase),
    .change(change), .xr_valid(xr_valid), .xr_addr(xr_addr), .xr_cross(xr_cross),
    .xr_profile(xr_profile), .xr_tag(xr_tag), .marker_counts(marker_counts), .test_valid(test_valid),
    .test_word(test_word), .cand_valid(cand_valid), .cand_data(cand_data), .window_done(window_done),
    .started(started), .legal(legal), .bad(bad));

  always @(posedge clk) begin
    if (!started) assume (rst_peak);
    assume (legal);
    if (started && !rst_peak) assert (!bad);
  end
endmodule
