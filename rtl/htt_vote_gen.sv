module htt_vote_gen #(
  parameter int NUM_BANKS = 12,
  parameter int ADDR_W = $clog2(48 / NUM_BANKS) + 6
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst_vote,
  input  logic                        rst_config,
  input  logic                        rst_req,
  input  logic                        rst_pipe,
  input  logic                        sweep_valid,
  input  logic [ADDR_W-1:0]           sweep_addr,
  input  logic                        rec_valid,
  input  logic [31:0]                 rec_data,
  output logic                        rec_ready,
  input  logic                        window_done,
  output logic [23:0]                 marker_counts,
  output logic                        vb_vote,
  output logic                        vb_clear,
  output logic                        vb_change,
  output logic [7:0]                  vb_mask,
  output logic [7:0]                  vb_tag,
  output logic [2:0]                  vb_thr,
  output logic [7:0]                  vb_tot,
  output logic [NUM_BANKS*ADDR_W-1:0] vb_addr,
  output logic [NUM_BANKS-1:0]        vb_in_range,
  output logic                        idle,
  input  logic                        test_slot,
  input  logic                        test_vote,
  input  logic                        test_mask_full,
  input  logic [ADDR_W-1:0]           test_addr,
  input  logic [7:0]                  test_tag
);

  localparam int PHASES = 48 / NUM_BANKS;
  localparam int PHASE_W = ADDR_W - 6;
  localparam int CLEAR_SLOTS = 1;
  localparam int CLEAR_W = $clog2(CLEAR_SLOTS + 1);

  logic                      take;
  logic                      take_hit;
  logic                      take_marker;
  logic                      take_config;

  logic [2:0]                layer;
  logic [6:0]                strip;
  logic [11:0]               fine;
  logic [7:0]                config_addr;
  logic [11:0]               config_data;

  logic                      shadow_enable;
  logic                      shadow_clk;
  logic [2:0]                shadow_threshold;
  logic [11:0]               shadow_beta_tol;
  logic [3:0]                shadow_gain;
  logic [11:0]               shadow_offset;
  logic [11:0]               shadow_delay [64];

  logic                      working_enable;
  logic                      working_clk;
  logic [2:0]                working_threshold;
  logic [11:0]               working_beta_tol;
  logic [3:0]                working_gain;
  logic [11:0]               working_offset;
  logic [11:0]               working_delay [64];

  logic [6:0]                layer_gain;
  logic signed [15:0]        anchor;
  logic signed [15:0]        base [NUM_BANKS];
  logic [7:0]                beta_mask;

  logic                      hit_clk;
  logic [7:0]                hit_mask;
  logic signed [15:0]        hit_base [NUM_BANKS];
  logic [6:0]                hit_step;
  (* keep *) logic [7:0]     hit_tot;
  logic                      hit_active;
  logic [PHASE_W-1:0]        hit_phase;
  logic [9:0]                hit_offset;
  logic                      hit_last;
  logic                      hit_active_next;
  logic [PHASE_W-1:0]        hit_phase_next;

  logic                      change_pending;
  logic                      hold_valid;
  logic                      hold_clk;
  logic [23:0]               hold_counts;
  logic                      marker_run;
  logic                      window_enable;
  logic                      window_clk;
  logic [15:0]               window_number;
  logic [CLEAR_W-1:0]        clear_left;
  logic [CLEAR_W-1:0]        clear_left_next;
  logic                      ready_next;

  logic [NUM_BANKS*ADDR_W-1:0] vote_addr;
  logic [NUM_BANKS-1:0]        vote_in_range;
  logic [ADDR_W-1:0]           clear_addr;
  logic                        forced;
  logic [ADDR_W-1:0]           forced_addr;

  // record decode
  assign take = rec_valid & rec_ready;
  assign take_hit = take & (rec_data[31:30] == 2'b00);
  assign take_marker = take & (rec_data[31:30] == 2'b01);
  assign take_config = take & (rec_data[31:30] == 2'b10);

  assign layer = rec_data[29:27];
  assign strip = rec_data[26:20];
  assign fine = rec_data[19:8];
  assign config_addr = rec_data[29:22];
  assign config_data = rec_data[11:0];

  // shadow configuration
  assign shadow_enable = take_config | rst_config;

  htt_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_enable),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst_config) begin
      shadow_threshold <= 3'd4;
      shadow_beta_tol <= 12'd64;
      shadow_gain <= 4'd4;
      shadow_offset <= 12'd0;
      for (int i = 0; i < 64; i++) begin
        shadow_delay[i] <= 12'(512 * (i % 8));
      end
    end else if (take_config) begin
      if (config_addr == 8'h00) begin
        shadow_threshold <= config_data[2:0];
      end
      if (config_addr == 8'h01) begin
        shadow_beta_tol <= config_data;
      end
      if (config_addr == 8'h02) begin
        shadow_gain <= config_data[3:0];
      end
      if (config_addr == 8'h03) begin
        shadow_offset <= config_data;
      end
      for (int i = 0; i < 64; i++) begin
        if (config_addr == 8'(8'h40 + i)) begin
          shadow_delay[i] <= config_data;
        end
      end
    end
  end

  // working configuration
  // a restart by the memory test loads the working registers from the kept shadow ones
  assign working_enable = marker_run | rst_vote;

  htt_clock_gate u_working_gate (
    .clk       (clk),
    .enable    (working_enable),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  // loads at every edge of its gated clock, which runs only for a marker or a reset
  always_ff @(posedge working_clk) begin
    if (rst_config) begin
      working_threshold <= 3'd4;
      working_beta_tol <= 12'd64;
      working_gain <= 4'd4;
      working_offset <= 12'd0;
      for (int i = 0; i < 64; i++) begin
        working_delay[i] <= 12'(512 * (i % 8));
      end
    end else begin
      working_threshold <= shadow_threshold;
      working_beta_tol <= shadow_beta_tol;
      working_gain <= shadow_gain;
      working_offset <= shadow_offset;
      working_delay <= shadow_delay;
    end
  end

  // intercept bases
  assign layer_gain = 7'(layer * working_gain);
  assign anchor = $signed({6'd0, strip, 3'd0}) + $signed({{4{working_offset[11]}}, working_offset});

  if (NUM_BANKS == 8) begin : g_gain_multiples
    logic [6:0]  gain_six;
    logic [8:0]  gain_eighteen;
    logic [8:0]  scale [NUM_BANKS];
    logic [11:0] scaled [NUM_BANKS];

    // Bank b adds (24 - 6b) x GAIN x layer. The multiples of GAIN load with the working registers, so
    // that the take cycle only multiplies a registered magnitude by the layer.
    always_ff @(posedge working_clk) begin
      if (rst_config) begin
        gain_six <= 7'd24;
        gain_eighteen <= 9'd72;
      end else begin
        gain_six <= 7'(6 * shadow_gain);
        gain_eighteen <= 9'(18 * shadow_gain);
      end
    end

    assign scale[0] = {gain_six, 2'd0};
    assign scale[1] = gain_eighteen;
    assign scale[2] = {1'd0, gain_six, 1'd0};
    assign scale[3] = {2'd0, gain_six};
    assign scale[4] = 9'd0;
    assign scale[5] = {2'd0, gain_six};
    assign scale[6] = {1'd0, gain_six, 1'd0};
    assign scale[7] = gain_eighteen;

    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        scaled[b] = layer * scale[b];
        if (b < 4) begin
          base[b] = anchor + $signed({4'd0, scaled[b]});
        end else begin
          base[b] = anchor - $signed({4'd0, scaled[b]});
        end
      end
    end
  end else begin : g_gain_product
    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        base[b] = anchor + 16'(24 - PHASES * b) * $signed({9'd0, layer_gain});
      end
    end
  end

  // beta mask
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [11:0] delay;
      logic signed [12:0] ahead;
      logic signed [12:0] behind;
      delay = working_delay[{layer, 3'(b)}];
      ahead = $signed({1'b0, fine}) - $signed({1'b0, delay});
      behind = $signed({1'b0, delay}) - $signed({1'b0, fine});
      beta_mask[b] = (ahead <= $signed({1'b0, working_beta_tol})) && (behind <= $signed({1'b0, working_beta_tol}));
    end
  end

  // hit registers
  htt_clock_gate u_hit_gate (
    .clk       (clk),
    .enable    (take_hit),
    .scan_en   (scan_en),
    .gated_clk (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_mask <= beta_mask;
    hit_base <= base;
    hit_step <= layer_gain;
    hit_tot <= rec_data[7:0];
  end

  // phase sequence
  assign hit_last = hit_phase == PHASE_W'(PHASES - 1);

  always_comb begin
    hit_active_next = hit_active & ~hit_last;
    hit_phase_next = hit_phase + PHASE_W'(1);
    if (take_hit) begin
      hit_active_next = 1'b1;
      hit_phase_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_vote) begin
      hit_active <= 1'b0;
    end else begin
      hit_active <= hit_active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_hit) begin
      hit_offset <= 10'd0;
      hit_phase <= '0;
    end else if (hit_active) begin
      hit_offset <= hit_offset + {3'd0, hit_step};
      hit_phase <= hit_phase_next;
    end
  end

  // marker and window change
  assign marker_run = (take_marker | hold_valid) & (~change_pending | window_done);

  always_ff @(posedge clk) begin
    if (rst_vote) begin
      change_pending <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      change_pending <= marker_run | (change_pending & ~window_done);
      hold_valid <= (hold_valid | take_marker) & ~marker_run;
    end
  end

  // window number and marker counts
  assign window_enable = marker_run | rst_vote;

  htt_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst_vote) begin
      window_number <= 16'd0;
      marker_counts <= 24'd0;
    end else begin
      window_number <= window_number + 16'd1;
      marker_counts <= hold_valid ? hold_counts : rec_data[23:0];
    end
  end

  // held marker counts
  htt_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (take_marker),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_counts <= rec_data[23:0];
  end

  always_comb begin
    clear_left_next = clear_left;
    if (marker_run) begin
      clear_left_next = CLEAR_W'(CLEAR_SLOTS);
    end else if (clear_left != '0) begin
      clear_left_next = clear_left - CLEAR_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_vote) begin
      clear_left <= '0;
    end else begin
      clear_left <= clear_left_next;
    end
  end

  // record acceptance
  // rec_ready ignores rst_vote, so that a record taken at the first high sample loses no cycle. In
  // reset the hit buffer, on the same copy, offers no record.
  assign ready_next = ~((hold_valid | take_marker) & ~marker_run)
                    & (~hit_active_next | hit_phase_next == PHASE_W'(PHASES - 1));

  always_ff @(posedge clk) begin
    rec_ready <= ready_next;
  end

  // vote bus
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic signed [15:0] position;
      position = hit_base[b] - $signed({6'd0, hit_offset});
      vote_addr[b*ADDR_W +: ADDR_W] = {hit_phase, position[9:4]};
      vote_in_range[b] = position >= 16'sd0 && position <= 16'sd1023;
    end
  end

  // with eight banks the bank also clears word 256 above this one in the same slot
  assign clear_addr = ADDR_W'(window_number[7:0]);

  // the reset sweep and the memory test's slots reach every bank at one address
  // a test clear slot carries the window change, so that eight banks also clear through port A
  assign forced = sweep_valid | test_slot;
  assign forced_addr = sweep_valid ? sweep_addr : test_addr;

  always_ff @(posedge clk) begin
    if (rst_pipe) begin
      vb_vote <= 1'b0;
      vb_clear <= 1'b0;
      vb_change <= 1'b0;
    end else begin
      vb_vote <= (hit_active & ~sweep_valid) | (test_slot & test_vote);
      vb_clear <= sweep_valid | (clear_left != '0) | (test_slot & ~test_vote);
      vb_change <= (~sweep_valid & (clear_left == CLEAR_W'(CLEAR_SLOTS))) | (test_slot & ~test_vote);
    end
  end

  always_ff @(posedge clk) begin
    vb_mask <= test_slot ? {8{test_mask_full}} : hit_mask;
    vb_thr <= test_slot ? 3'd0 : working_threshold;
    vb_tot <= hit_tot;
    if (forced) begin
      vb_tag <= sweep_valid ? 8'd0 : test_tag;
      vb_addr <= {NUM_BANKS{forced_addr}};
      vb_in_range <= '1;
    end else if (clear_left != '0) begin
      vb_tag <= window_number[7:0];
      vb_addr <= {NUM_BANKS{clear_addr}};
      vb_in_range <= '1;
    end else begin
      vb_tag <= window_number[7:0];
      vb_addr <= vote_addr;
      vb_in_range <= vote_in_range;
    end
  end

  // quiet when no hit, clear slot, held marker or window change is left
  assign idle = ~hit_active & (clear_left == '0) & ~hold_valid & ~change_pending;

  // assertions
`ifndef SYNTHESIS
  // A scan load may leave any state, so the checks pause from the first shift edge until a port
  // reset sampled after it has set the reset copy. rst_req holds them off until the copy is
  // defined after power-up.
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
      if (port_reset_seen && rst_vote === 1'b1) begin
        scan_loaded <= 1'b0;
      end
    end
  end

  assign checks_off = rst_vote !== 1'b0 || rst_req !== 1'b0 || scan_en !== 1'b0 || scan_loaded;

  a_bus_free : assert property (@(posedge clk) disable iff (checks_off)
    !(hit_active && clear_left != '0));

  a_hold_blocks : assert property (@(posedge clk) disable iff (checks_off)
    !(hold_valid && rec_ready));

  a_held_marker_alone : assert property (@(posedge clk) disable iff (checks_off)
    !(hold_valid && marker_run) || (clear_left == '0 && !hit_active));

  a_done_when_pending : assert property (@(posedge clk) disable iff (checks_off)
    !window_done || change_pending);

`endif

endmodule
