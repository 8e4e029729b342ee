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
  localparam int NUM_MACROS = 4 + NUM_BANKS;
  localparam int HALF = NUM_BANKS / 2;

  logic                        rst_req;
  logic                        rst_link;
  logic                        rst_ring;
  logic                        rst_vote;
  logic                        rst_config;
  logic                        rst_test;
  logic                        rst_ring_all;
  logic                        rst_peak_all;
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
  logic                        vote_rec_valid;
  logic                        vote_rec_ready;
  logic                        ring_empty;
  logic                        vote_idle;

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

  logic                        test_start;
  logic [7:0]                  test_options;
  logic [6:0]                  drop_add;
  logic                        test_hold;
  logic                        test_restart;
  logic [41:0]                 test_bus;
  logic [41:0]                 column_bus [3];
  logic [36:0]                 column_last [3];
  logic [3*37-1:0]             column_chain;
  logic [NUM_MACROS-1:0]       macro_fail;
  logic [36:0]                 bank_chain [NUM_BANKS];
  logic                        ring_reset;
  logic                        inject_valid;
  logic                        inject_two;
  logic [31:0]                 inject_first;
  logic [31:0]                 inject_second;
  logic                        ring_ready;
  logic                        slot_valid;
  logic                        slot_vote;
  logic                        slot_mask_full;
  logic [ADDR_W-1:0]           slot_addr;
  logic [7:0]                  slot_tag;
  logic                        result_valid;
  logic [47:0]                 result_word;

  // the port's level, read only by the units' assertions
  assign rst_req = ~rst_n;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  htt_reset_ctrl #(
    .NUM_BANKS (NUM_BANKS),
    .ADDR_W    (ADDR_W)
  ) u_reset_ctrl (
    .clk         (clk),
    .rst_n        (rst_n),
    .test_restart (test_restart),
    .rst_link    (rst_link),
    .rst_ring    (rst_ring),
    .rst_vote    (rst_vote),
    .rst_config  (rst_config),
    .rst_test    (rst_test),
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
    .rec1_data   (rec1_data),
    .inject_valid  (inject_valid),
    .inject_two    (inject_two),
    .inject_first  (inject_first),
    .inject_second (inject_second),
    .test_start    (test_start),
    .test_options  (test_options),
    .drop_add      (drop_add)
  );

  // during the memory test the hit buffer serves the sequencer alone
  assign rst_ring_all = rst_ring | ring_reset;
  assign rec_ready = test_hold ? ring_ready : vote_rec_ready;
  assign vote_rec_valid = rec_valid & ~test_hold;

  htt_hit_buffer u_hit_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_ring   (rst_ring_all),
    .rst_req    (rst_req),
    .rec0_valid (rec0_valid),
    .rec0_data  (rec0_data),
    .rec1_valid (rec1_valid),
    .rec1_data  (rec1_data),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .empty      (ring_empty),
    .test_bus   (column_bus[0]),
    .chain_out  (column_last[0]),
    .macro_fail (macro_fail[3:0])
  );

  htt_vote_gen #(
    .NUM_BANKS (NUM_BANKS),
    .ADDR_W    (ADDR_W)
  ) u_vote_gen (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_vote      (rst_vote),
    .rst_config    (rst_config),
    .rst_req       (rst_req),
    .rst_pipe      (rst_pipe),
    .sweep_valid   (sweep_valid),
    .sweep_addr    (sweep_addr),
    .rec_valid     (vote_rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (vote_rec_ready),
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
    .vb_in_range   (vb_in_range),
    .idle           (vote_idle),
    .test_slot      (slot_valid),
    .test_vote      (slot_vote),
    .test_mask_full (slot_mask_full),
    .test_addr      (slot_addr),
    .test_tag       (slot_tag)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    // banks of each half chain their collars in index order
    logic [36:0] chain_in;

    if (b == 0 || b == HALF) begin : g_chain_start
      assign chain_in = 37'd0;
    end else begin : g_chain_next
      assign chain_in = bank_chain[b - 1];
    end

    htt_accum_bank #(
      .NUM_BANKS (NUM_BANKS),
      .ADDR_W    (ADDR_W),
      .INDEX     (4 + b)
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
      .xr_profile  (xr_profile[b*8 +: 8]),
      .test_bus    (column_bus[(b < HALF) ? 1 : 2]),
      .chain_in    (chain_in),
      .chain_out   (bank_chain[b]),
      .macro_fail  (macro_fail[4 + b])
    );
  end

  assign column_last[1] = bank_chain[HALF - 1];
  assign column_last[2] = bank_chain[NUM_BANKS - 1];

  // held in reset through the memory test, whose result words it sends
  assign rst_peak_all = rst_peak | test_hold;

  htt_peak_finder #(
    .NUM_BANKS (NUM_BANKS),
    .ADDR_W    (ADDR_W)
  ) u_peak_finder (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_peak      (rst_peak_all),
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
    .cand_data     (cand_data),
    .test_stop     (rst_peak),
    .test_valid    (result_valid),
    .test_word     (result_word)
  );

  // memory test
  for (genvar c = 0; c < 3; c++) begin : g_test_column
    htt_mem_test_column u_column (
      .clk       (clk),
      .scan_en   (scan_en),
      .rst_test  (rst_test),
      .bus_in    (test_bus),
      .bus_out   (column_bus[c]),
      .chain_in  (column_last[c]),
      .chain_out (column_chain[c*37 +: 37])
    );
  end

  htt_mem_test #(
    .NUM_BANKS (NUM_BANKS),
    .ADDR_W    (ADDR_W)
  ) u_mem_test (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_test       (rst_test),
    .test_start     (test_start),
    .test_options   (test_options),
    .drop_add       (drop_add),
    .quiet          (ring_empty & vote_idle & ~rec0_valid),
    .test_hold      (test_hold),
    .test_bus       (test_bus),
    .column_chain   (column_chain),
    .macro_fail     (macro_fail),
    .ring_reset     (ring_reset),
    .inject_valid   (inject_valid),
    .inject_two     (inject_two),
    .inject_first   (inject_first),
    .inject_second  (inject_second),
    .ring_ready     (ring_ready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .slot_valid     (slot_valid),
    .slot_vote      (slot_vote),
    .slot_mask_full (slot_mask_full),
    .slot_addr      (slot_addr),
    .slot_tag       (slot_tag),
    .result_valid   (result_valid),
    .result_word    (result_word),
    .restart        (test_restart)
  );

  // assertions
`ifndef SYNTHESIS
  // A scan load may leave any state, so the checks pause from the first shift edge until a port
  // reset sampled after it has set the memory test's reset copy.
  bit   port_low;
  bit   port_reset_seen;
  bit   scan_loaded;
  logic checks_off;

  initial scan_loaded = 1'b0;

  always @(posedge clk) begin
    port_low <= scan_en === 1'b0 && rst_req === 1'b1;
    if (scan_en !== 1'b0) begin
      port_reset_seen <= 1'b0;
      scan_loaded <= 1'b1;
    end else begin
      port_reset_seen <= port_reset_seen | port_low;
      if (port_reset_seen && rst_test === 1'b1) begin
        scan_loaded <= 1'b0;
      end
    end
  end

  assign checks_off = rst_test !== 1'b0 || rst_req !== 1'b0 || scan_en !== 1'b0 || scan_loaded;

  // The hit buffer's first pass must start at ring entry 0, so that word n lies in macro n mod 4,
  // the macro whose fail bit a difference in word n sets.
  a_ring_pass_aligned : assert property (@(posedge clk) disable iff (checks_off)
    (u_mem_test.state == 4'd7 && u_mem_test.load_first && !u_mem_test.ring_pass)
    |-> u_hit_buffer.write_pointer == 11'd0 && u_hit_buffer.read_pointer == 11'd0);

`endif

endmodule
