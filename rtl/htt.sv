module htt #(
  parameter int NUM_BANKS = 12
) (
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int ADDR_W = (NUM_BANKS == 12) ? 8 : 9;

  logic                        rst_req;
  logic                        rst_link;
  logic                        rst_ring;
  logic                        rst_vote;
  logic                        rst_peak;
  logic                        rst_pipe;
  logic [NUM_BANKS-1:0]        rst_bank;
  logic                        sweep_valid;
  logic [ADDR_W-1:0]           sweep_addr;

  logic                        rec0_valid;
  logic [31:0]                 rec0_data;
  logic                        rec1_valid;
  logic [31:0]                 rec1_data;

  logic                        rec_valid;
  logic [31:0]                 rec_data;
  logic                        rec_ready;

  logic                        vb_vote;
  logic                        vb_clear;
  logic                        vb_change;
  logic [7:0]                  vb_mask;
  logic [7:0]                  vb_tag;
  logic [2:0]                  vb_thr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]                  vb_tot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_BANKS*ADDR_W-1:0] vb_addr;
  logic [NUM_BANKS-1:0]        vb_in_range;

  logic [NUM_BANKS-1:0]        xr_valid;
  logic [NUM_BANKS-1:0]        xr_change;
  logic [NUM_BANKS*8-1:0]      xr_tag;
  logic [NUM_BANKS*ADDR_W-1:0] xr_addr;
  logic [NUM_BANKS*8-1:0]      xr_cross;
  logic [NUM_BANKS*8-1:0]      xr_profile;

  logic [23:0]                 marker_counts;
  logic                        window_done;

  // the port's level, read only by the units' assertions
  assign rst_req = ~rst_n;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  htt_reset_ctrl #(
    .NUM_BANKS (NUM_BANKS),
    .ADDR_W    (ADDR_W)
  ) u_reset_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_link    (rst_link),
    .rst_ring    (rst_ring),
    .rst_vote    (rst_vote),
    .rst_peak    (rst_peak),
    .rst_pipe    (rst_pipe),
    .rst_bank    (rst_bank),
    .sweep_valid (sweep_valid),
    .sweep_addr  (sweep_addr)
  );

  htt_link_rx u_link_rx (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_link    (rst_link),
    .rst_req     (rst_req),
    .sync        (sync),
    .link0_valid (link0_valid),
    .link0_data  (link0_data),
    .link1_valid (link1_valid),
    .link1_data  (link1_data),
    .rec0_valid  (rec0_valid),
    .rec0_data   (rec0_data),
    .rec1_valid  (rec1_valid),
    .rec1_data   (rec1_data)
  );

  htt_hit_buffer u_hit_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_ring   (rst_ring),
    .rst_req    (rst_req),
    .rec0_valid (rec0_valid),
    .rec0_data  (rec0_data),
    .rec1_valid (rec1_valid),
    .rec1_data  (rec1_data),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready)
  );

  htt_vote_gen #(
    .NUM_BANKS (NUM_BANKS),
    .ADDR_W    (ADDR_W)
  ) u_vote_gen (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_vote      (rst_vote),
    .rst_req       (rst_req),
    .rst_pipe      (rst_pipe),
    .sweep_valid   (sweep_valid),
    .sweep_addr    (sweep_addr),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .window_done   (window_done),
    .marker_counts (marker_counts),
    .vb_vote       (vb_vote),
    .vb_clear      (vb_clear),
    .vb_change     (vb_change),
    .vb_mask       (vb_mask),
    .vb_tag        (vb_tag),
    .vb_thr        (vb_thr),
    .vb_tot        (vb_tot),
    .vb_addr       (vb_addr),
    .vb_in_range   (vb_in_range)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    htt_accum_bank #(
      .NUM_BANKS (NUM_BANKS),
      .ADDR_W    (ADDR_W)
    ) u_bank (
      .clk         (clk),
      .scan_en     (scan_en),
      .rst_pipe    (rst_bank[b]),
      .rst_req     (rst_req),
      .vb_vote     (vb_vote),
      .vb_clear    (vb_clear),
      .vb_change   (vb_change),
      .vb_mask     (vb_mask),
      .vb_tag      (vb_tag),
      .vb_thr      (vb_thr),
      .vb_addr     (vb_addr[b*ADDR_W +: ADDR_W]),
      .vb_in_range (vb_in_range[b]),
      .xr_valid    (xr_valid[b]),
      .xr_change   (xr_change[b]),
      .xr_tag      (xr_tag[b*8 +: 8]),
      .xr_addr     (xr_addr[b*ADDR_W +: ADDR_W]),
      .xr_cross    (xr_cross[b*8 +: 8]),
      .xr_profile  (xr_profile[b*8 +: 8])
    );
  end

  htt_peak_finder #(
    .NUM_BANKS (NUM_BANKS),
    .ADDR_W    (ADDR_W)
  ) u_peak_finder (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_peak      (rst_peak),
    .rst_req       (rst_req),
    .xr_valid      (xr_valid),
    .xr_change     (xr_change),
    .xr_tag        (xr_tag),
    .xr_addr       (xr_addr),
    .xr_cross      (xr_cross),
    .xr_profile    (xr_profile),
    .marker_counts (marker_counts),
    .window_done   (window_done),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data)
  );

endmodule
