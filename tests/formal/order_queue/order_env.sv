// order queue bound of the eight-bank peak finder under the vote bus's record pattern
module order_env (
  input  logic        clk,
  input  logic        rst_peak,
  input  logic        start_hit,
  input  logic [2:0]  free_phase,
  input  logic        change,
  input  logic [7:0]  xr_valid,
  input  logic [71:0] xr_addr,
  input  logic [63:0] xr_cross,
  input  logic [63:0] xr_profile,
  input  logic [63:0] xr_tag,
  input  logic [23:0] marker_counts,
  input  logic        test_valid,
  input  logic [47:0] test_word,
  output logic        cand_valid,
  output logic [47:0] cand_data,
  output logic        window_done,
  output logic        started,
  output logic        legal,
  output logic        bad
);

  logic [2:0] last_phase;
  logic [2:0] phase;
  initial started = 1'b0;

  htt_peak_finder #(.NUM_BANKS(8), .ADDR_W(9)) u_peak (
    .clk           (clk),
    .scan_en       (1'b0),
    .rst_peak      (rst_peak),
    .rst_req       (1'b0),
    .xr_valid      (xr_valid),
    .xr_change     ({8{change}}),
    .xr_tag        (xr_tag),
    .xr_addr       (xr_addr),
    .xr_cross      (xr_cross),
    .xr_profile    (xr_profile),
    .marker_counts (marker_counts),
    .window_done   (window_done),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .test_stop     (rst_peak),
    .test_valid    (test_valid),
    .test_word     (test_word)
  );

  // vote phase of the records arriving in this cycle: a hit runs phases 0 to 5 on consecutive
  // cycles, and the next hit or an idle cycle follows phase 5; 7 means no hit
`ifdef FREE_PHASE
  assign phase = free_phase;
`else
  assign phase = (last_phase < 3'd5) ? last_phase + 3'd1 : (start_hit ? 3'd0 : 3'd7);
`endif

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_phase <= rst_peak ? 3'd7 : phase;
  end

  // input rules of the vote bus, and the checked bound
  always_comb begin
    legal = !(change && xr_valid != 8'd0) && !(change && u_peak.change_pending) && !(change && phase != 3'd7);
    for (int b = 0; b < 8; b++) begin
      if (xr_valid[b] && (phase == 3'd7 || xr_addr[9*b + 6 +: 3] != phase)) legal = 1'b0;
    end
    bad = u_peak.order_fill > 5'd7 || (u_peak.order_fill == 5'd7 && !u_peak.order_pop);
  end

endmodule
