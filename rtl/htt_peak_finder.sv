module htt_peak_finder #(
  parameter int NUM_BANKS = 12,
  parameter int ADDR_W = (NUM_BANKS == 12) ? 8 : 9
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst_peak,
  input  logic                        rst_req,
  input  logic [NUM_BANKS-1:0]        xr_valid,
  input  logic [NUM_BANKS-1:0]        xr_change,
  input  logic [NUM_BANKS*8-1:0]      xr_tag,
  input  logic [NUM_BANKS*ADDR_W-1:0] xr_addr,
  input  logic [NUM_BANKS*8-1:0]      xr_cross,
  input  logic [NUM_BANKS*8-1:0]      xr_profile,
  input  logic [23:0]                 marker_counts,
  output logic                        window_done,
  output logic                        cand_valid,
  output logic [47:0]                 cand_data,
  input  logic                        test_stop,
  input  logic                        test_valid,
  input  logic [47:0]                 test_word
);

  localparam int PHASES = 48 / NUM_BANKS;
  localparam int CROSSINGS = PHASES;
  localparam int BANK_DEPTH = CROSSINGS + 1;
  localparam int ORDER_DEPTH = 16;
  localparam int GHOSTS = 32;
  localparam int RECORD_W = ADDR_W + 16;
  localparam int PHASE_W = ADDR_W - 6;
  localparam bit DIRECT = NUM_BANKS == 8;
  localparam int SLOTS = DIRECT ? 13 : 11;

  // bank queues, head at slot 0, driven by the slots' registers
  logic                 slot_change [NUM_BANKS][BANK_DEPTH];
  logic [RECORD_W-1:0]  slot_record [NUM_BANKS][BANK_DEPTH];
  logic [2:0]           bank_fill [NUM_BANKS];
  logic [2:0]           bank_crossings [NUM_BANKS];

  // order queue, head at slot 0, driven by the slots' registers
  logic [NUM_BANKS-1:0] order_mask [ORDER_DEPTH];
  logic                 order_change [ORDER_DEPTH];
  logic [4:0]           order_fill;
  logic [NUM_BANKS-1:0] served;
  logic                 served_enable;
  logic                 served_clk;

  // service deadline
  logic [5:0]           waiting;
  logic [5:0]           backlog;
  logic [PHASE_W-1:0]   arrival_phase;
  logic [5:0]           slots_left;
  logic [3:0]           slots;

  logic                 change_in;
  logic [NUM_BANKS-1:0] room;
  logic [NUM_BANKS-1:0] keep;
  logic [3:0]           ranked;
  logic [3:0]           kept_count;
  logic [NUM_BANKS-1:0] lost;
  logic                 direct;
  logic [NUM_BANKS-1:0] direct_pick;
  logic [3:0]           lost_count;
  logic [3:0]           lost_last;
  logic                 order_push;
  logic [NUM_BANKS-1:0] order_entry;
  logic [RECORD_W-1:0]  arrival [NUM_BANKS];

  logic                 head_valid;
  logic                 head_change;
  logic [NUM_BANKS-1:0] remaining;
  logic [NUM_BANKS-1:0] pick;
  logic                 pick_last;
  logic [3:0]           pick_index;
  logic [RECORD_W-1:0]  picked;
  logic [3:0]           chosen_index;
  logic [RECORD_W-1:0]  chosen;
  logic [5:0]           picked_slope;
  logic                 take_change;
  logic                 take_record;
  logic [NUM_BANKS-1:0] bank_pop;
  logic                 order_pop;

  // arbitration register
  logic                 granted_valid;
  logic                 granted_change;
  logic [5:0]           granted_slope;
  logic [5:0]           granted_intercept;
  logic [6:0]           granted_slope_up;
  logic [6:0]           granted_slope_down;
  logic [6:0]           granted_intercept_up;
  logic [6:0]           granted_intercept_down;
  logic [7:0]           granted_cross;
  logic [7:0]           granted_profile;

  // ghost table
  logic [GHOSTS-1:0]    ghost_valid;
  logic [5:0]           ghost_slope [GHOSTS];
  logic [5:0]           ghost_intercept [GHOSTS];
  logic [7:0]           ghost_bins [GHOSTS];

  logic [GHOSTS-1:0]    near;
  logic [7:0]           shadow;
  logic [7:0]           fresh;
  logic                 found;
  logic                 send;
  logic                 ghost_lost;
  logic                 ghost_lost_last;
  logic                 window_end;
  logic [GHOSTS-1:0]    ghost_insert;

  // window state
  logic [7:0]           window_tag;
  logic                 change_pending;
  logic [7:0]           drops_old;
  logic [7:0]           drops_new;
  logic [8:0]           drops_old_sum;
  logic [8:0]           drops_new_sum;
  logic [8:0]           drops_closing;

  // suppression register, which eight banks load straight into the output register
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 held_valid;
  logic [47:0]          held_word;
  logic [2:0]           beta;
  /* verilator lint_on UNUSEDSIGNAL */

  // queue write
  assign change_in = xr_change[0];

  // every record of one cycle belongs to one phase of one hit
  always_comb begin
    arrival_phase = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      arrival_phase = arrival_phase | (xr_valid[b] ? xr_addr[b*ADDR_W + ADDR_W - 1 -: PHASE_W] : '0);
    end
  end

  // The arbiter takes one order entry's record or one window change every
  // cycle, so a record's arbitration edge is known when it arrives. Records
  // past their hit's deadline are dropped here and never take a slot. With
  // the direct take a record can go in its arrival cycle, so the head that
  // is taken in that cycle counts in the backlog too.
  assign backlog = DIRECT ? waiting : waiting - 6'(head_valid);
  assign slots_left = 6'(SLOTS) - 6'(arrival_phase) - backlog;
  assign slots = (backlog > 6'(SLOTS) - 6'(arrival_phase)) ? 4'd0 : slots_left[3:0];

  always_comb begin
    ranked = 4'd0;
    kept_count = 4'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      room[b] = xr_valid[b] & (bank_crossings[b] < 3'(CROSSINGS)) & (order_fill < 5'(ORDER_DEPTH - 1));
      keep[b] = room[b] & (ranked < slots) & ~direct_pick[b];
      ranked = ranked + 4'(room[b]);
      kept_count = kept_count + 4'(keep[b]);
      lost[b] = xr_valid[b] & ~keep[b] & ~direct_pick[b];
      arrival[b] = {xr_addr[b*ADDR_W +: ADDR_W], xr_cross[b*8 +: 8], xr_profile[b*8 +: 8]};
    end
  end

  always_comb begin
    lost_count = 4'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      lost_count = lost_count + 4'(lost[b]);
    end
  end

  // The push comes from room and slots instead of keep, which keeps the rank chain
  // out of the order gates' enables. The first bank with room is kept whenever a slot is left.
  assign order_push = change_in | ((|(room & ~direct_pick)) & (slots != 4'd0));

  // arbiter
  assign head_valid = order_fill != 5'd0;
  assign head_change = order_change[0];
  assign remaining = order_mask[0] & ~served;
  assign pick = remaining & (~remaining + NUM_BANKS'(1));
  assign pick_last = (remaining & ~pick) == '0;
  assign take_change = head_valid & head_change;
  assign take_record = head_valid & ~head_change;
  assign order_pop = take_change | (take_record & pick_last);

  always_comb begin
    pick_index = 4'd0;
    picked = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_pop[b] = take_change | (take_record & pick[b]);
      if (pick[b]) begin
        pick_index = pick_index | 4'(b);
        picked = picked | slot_record[b][0];
      end
    end
  end

  if (DIRECT) begin : g_direct
    logic [3:0]          direct_index;
    logic [RECORD_W-1:0] direct_record;

    // With nothing queued the arbiter takes the lowest bank's record straight from the bank, and the
    // other records of the cycle are queued behind it. This saves a lone hit the edge of the queue write.
    assign direct = ~head_valid & (|xr_valid);
    assign direct_pick = {NUM_BANKS{~head_valid}} & xr_valid & (~xr_valid + NUM_BANKS'(1));

    always_comb begin
      direct_index = 4'd0;
      direct_record = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (direct_pick[b]) begin
          direct_index = direct_index | 4'(b);
          direct_record = direct_record | arrival[b];
        end
      end
    end

    assign chosen_index = head_valid ? pick_index : direct_index;
    assign chosen = head_valid ? picked : direct_record;
  end else begin : g_queued
    assign direct = 1'b0;
    assign direct_pick = '0;
    assign chosen_index = pick_index;
    assign chosen = picked;
  end

  // bank queues
  // Each slot declares its own registers, and the slot arrays only read them. The sign-off RTL reader
  // flattens an array written from several generate blocks into one vector, whose bits it cannot pair
  // by name with the netlist's flip-flops.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_queue
    for (genvar e = 0; e < BANK_DEPTH; e++) begin : g_slot
      logic                change;
      logic [RECORD_W-1:0] record;
      logic                slot_write;
      logic                slot_enable;
      logic                slot_clk;

      assign slot_change[b][e] = change;
      assign slot_record[b][e] = record;
      assign slot_write = (change_in | keep[b]) & (bank_pop[b] ? bank_fill[b] == 3'(e + 1) : bank_fill[b] == 3'(e));

      htt_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_enable),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      if (e < BANK_DEPTH - 1) begin : g_shift
        assign slot_enable = slot_write | bank_pop[b];

        always_ff @(posedge slot_clk) begin
          if (slot_write) begin
            {change, record} <= {change_in, arrival[b]};
          end else begin
            {change, record} <= {slot_change[b][e+1], slot_record[b][e+1]};
          end
        end
      end else begin : g_tail
        assign slot_enable = slot_write;

        always_ff @(posedge slot_clk) begin
          {change, record} <= {change_in, arrival[b]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst_peak) begin
        bank_fill[b] <= 3'd0;
        bank_crossings[b] <= 3'd0;
      end else begin
        bank_fill[b] <= bank_fill[b] + 3'(change_in | keep[b]) - 3'(bank_pop[b]);
        bank_crossings[b] <= bank_crossings[b] + 3'(keep[b]) - 3'(take_record & pick[b]);
      end
    end
  end

  // order queue
  assign order_entry = change_in ? '1 : keep;

  for (genvar e = 0; e < ORDER_DEPTH; e++) begin : g_order
    logic [NUM_BANKS-1:0] mask;
    logic                 change;
    logic                 order_write;
    logic                 order_enable;
    logic                 order_clk;

    assign order_mask[e] = mask;
    assign order_change[e] = change;
    assign order_write = order_push & (order_pop ? order_fill == 5'(e + 1) : order_fill == 5'(e));

    htt_clock_gate u_order_gate (
      .clk       (clk),
      .enable    (order_enable),
      .scan_en   (scan_en),
      .gated_clk (order_clk)
    );

    if (e < ORDER_DEPTH - 1) begin : g_shift
      assign order_enable = order_write | order_pop;

      always_ff @(posedge order_clk) begin
        if (order_write) begin
          {mask, change} <= {order_entry, change_in};
        end else begin
          {mask, change} <= {order_mask[e+1], order_change[e+1]};
        end
      end
    end else begin : g_tail
      assign order_enable = order_write;

      always_ff @(posedge order_clk) begin
        {mask, change} <= {order_entry, change_in};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_peak) begin
      order_fill <= 5'd0;
      waiting <= 6'd0;
    end else begin
      order_fill <= order_fill + 5'(order_push) - 5'(order_pop);
      waiting <= waiting + 6'(kept_count) + 6'(change_in) - 6'(head_valid);
    end
  end

  // service mask
  assign served_enable = take_record | rst_peak;

  htt_clock_gate u_served_gate (
    .clk       (clk),
    .enable    (served_enable),
    .scan_en   (scan_en),
    .gated_clk (served_clk)
  );

  always_ff @(posedge served_clk) begin
    if (rst_peak) begin
      served <= '0;
    end else begin
      served <= pick_last ? '0 : served | pick;
    end
  end

  // arbitration register
  always_ff @(posedge clk) begin
    if (rst_peak) begin
      granted_valid <= 1'b0;
    end else begin
      granted_valid <= take_change | take_record | direct;
    end
  end

  assign picked_slope = 6'(chosen_index * PHASES) + 6'(chosen[RECORD_W-1:22]);

  // neighbouring bins formed a stage early for the ghost compare
  always_ff @(posedge clk) begin
    granted_change <= take_change;
    granted_slope <= picked_slope;
    granted_slope_up <= {1'b0, picked_slope} + 7'd1;
    granted_slope_down <= {1'b0, picked_slope} - 7'd1;
    granted_intercept <= chosen[21:16];
    granted_intercept_up <= {1'b0, chosen[21:16]} + 7'd1;
    granted_intercept_down <= {1'b0, chosen[21:16]} - 7'd1;
    granted_cross <= chosen[15:8];
    granted_profile <= chosen[7:0];
  end

  // ghost compare
  always_comb begin
    shadow = 8'd0;
    for (int g = 0; g < GHOSTS; g++) begin
      near[g] = ghost_valid[g]
              & ((ghost_slope[g] == granted_slope) | ({1'b0, ghost_slope[g]} == granted_slope_up) | ({1'b0, ghost_slope[g]} == granted_slope_down))
              & ((ghost_intercept[g] == granted_intercept) | ({1'b0, ghost_intercept[g]} == granted_intercept_up) | ({1'b0, ghost_intercept[g]} == granted_intercept_down));
      shadow = shadow | (near[g] ? ghost_bins[g] : 8'd0);
    end
  end

  // granted_profile is kept at this stage for a later change to the shadow mask
  assign fresh = granted_cross & ~shadow;
  assign found = granted_valid & ~granted_change & (fresh != 8'd0);
  assign send = found & ~ghost_valid[GHOSTS-1];
  assign ghost_lost = found & ghost_valid[GHOSTS-1];
  assign window_end = granted_valid & granted_change;

  assign ghost_insert = {GHOSTS{send}} & ~ghost_valid & {ghost_valid[GHOSTS-2:0], 1'b1};

  // ghost table
  always_ff @(posedge clk) begin
    if (rst_peak || window_end) begin
      ghost_valid <= '0;
    end else begin
      ghost_valid <= ghost_valid | ghost_insert;
    end
  end

  for (genvar g = 0; g < GHOSTS; g++) begin : g_ghost
    logic ghost_clk;

    htt_clock_gate u_ghost_gate (
      .clk       (clk),
      .enable    (ghost_insert[g]),
      .scan_en   (scan_en),
      .gated_clk (ghost_clk)
    );

    always_ff @(posedge ghost_clk) begin
      {ghost_slope[g], ghost_intercept[g], ghost_bins[g]} <= {granted_slope, granted_intercept, fresh};
    end
  end

  // drop counts, two while a window change is in flight
  // drops are added a cycle late to keep the adders off the queue and compare paths, and a change
  // arrives here two or more cycles after its records were written, so the queue drops added with it
  // are always of the new window
  assign drops_closing = {1'b0, drops_old} + 9'(ghost_lost_last);

  always_comb begin
    if (window_end) begin
      drops_old_sum = {1'b0, drops_new} + 9'(lost_last);
      drops_new_sum = 9'd0;
    end else if (change_pending) begin
      drops_old_sum = {1'b0, drops_old} + 9'(ghost_lost_last);
      drops_new_sum = {1'b0, drops_new} + 9'(lost_last);
    end else begin
      drops_old_sum = {1'b0, drops_old} + 9'(ghost_lost_last) + 9'(lost_last);
      drops_new_sum = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_peak) begin
      change_pending <= 1'b0;
      ghost_lost_last <= 1'b0;
      lost_last <= 4'd0;
      drops_old <= 8'd0;
      drops_new <= 8'd0;
      window_tag <= 8'd0;
    end else begin
      ghost_lost_last <= ghost_lost;
      lost_last <= lost_count;
      change_pending <= change_in | (change_pending & ~window_end);
      drops_old <= drops_old_sum[8] ? 8'hff : drops_old_sum[7:0];
      drops_new <= drops_new_sum[8] ? 8'hff : drops_new_sum[7:0];
      window_tag <= window_tag + 8'(window_end);
    end
  end

  if (DIRECT) begin : g_early_output
    logic [2:0] fresh_beta;

    always_ff @(posedge clk) begin
      if (rst_peak) begin
        window_done <= 1'b0;
      end else begin
        window_done <= window_end;
      end
    end

    // lowest bin sent
    always_comb begin
      fresh_beta = 3'd0;
      for (int c = 7; c >= 0; c--) begin
        if (fresh[c]) begin
          fresh_beta = 3'(c);
        end
      end
    end

    // candidate output register, loaded from the suppression stage, with zeros when idle
    always_ff @(posedge clk) begin
      cand_valid <= 1'b0;
      cand_data <= 48'd0;
      if (!rst_peak && window_end) begin
        cand_valid <= 1'b1;
        cand_data <= {2'b10, window_tag + 8'd1, marker_counts[23:16], drops_closing[8] ? 8'hff : drops_closing[7:0],
                      marker_counts[15:8], marker_counts[7:0], 6'd0};
      end else if (!rst_peak && send) begin
        cand_valid <= 1'b1;
        cand_data <= {2'b01, window_tag, granted_slope, granted_intercept, fresh_beta, granted_profile, fresh, 7'd0};
      end else if (!test_stop && test_valid) begin
        cand_valid <= 1'b1;
        cand_data <= test_word;
      end
    end
  end else begin : g_held_output
    // suppression register
    always_ff @(posedge clk) begin
      if (rst_peak) begin
        held_valid <= 1'b0;
        window_done <= 1'b0;
      end else begin
        held_valid <= send | window_end;
        window_done <= window_end;
      end
    end

    always_ff @(posedge clk) begin
      if (window_end) begin
        held_word <= {2'b10, window_tag + 8'd1, marker_counts[23:16], drops_closing[8] ? 8'hff : drops_closing[7:0],
                      marker_counts[15:8], marker_counts[7:0], 6'd0};
      end else begin
        held_word <= {2'b01, window_tag, granted_slope, granted_intercept, 3'd0, granted_profile, fresh, 7'd0};
      end
    end

    // lowest bin sent
    always_comb begin
      beta = 3'd0;
      for (int c = 7; c >= 0; c--) begin
        if (held_word[7 + c]) begin
          beta = 3'(c);
        end
      end
    end

    // candidate output register, loaded with zeros when idle
    always_ff @(posedge clk) begin
      cand_valid <= 1'b0;
      cand_data <= 48'd0;
      if (!rst_peak && held_valid) begin
        cand_valid <= 1'b1;
        cand_data <= held_word;
        if (held_word[47:46] == 2'b01) begin
          cand_data[25:23] <= beta;
        end
      end else if (!test_stop && test_valid) begin
        cand_valid <= 1'b1;
        cand_data <= test_word;
      end
    end
  end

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
      if (port_reset_seen && rst_peak === 1'b1) begin
        scan_loaded <= 1'b0;
      end
    end
  end

  assign checks_off = rst_peak !== 1'b0 || rst_req !== 1'b0 || scan_en !== 1'b0 || scan_loaded;

  a_change_everywhere : assert property (@(posedge clk) disable iff (checks_off)
    (|xr_change) |-> (&xr_change) && xr_valid == '0);

  a_one_change : assert property (@(posedge clk) disable iff (checks_off)
    change_in |-> !change_pending);

  a_change_room : assert property (@(posedge clk) disable iff (checks_off)
    change_in |-> order_fill < 5'(ORDER_DEPTH));

  a_barrier : assert property (@(posedge clk) disable iff (checks_off)
    take_change |-> remaining == '1 && served == '0);

  a_waiting : assert property (@(posedge clk) disable iff (checks_off)
    waiting <= 6'(SLOTS + 1) && (waiting == 6'd0) == (order_fill == 5'd0));

  a_pick_exists : assert property (@(posedge clk) disable iff (checks_off)
    take_record |-> remaining != '0);

  a_push_from_room : assert property (@(posedge clk) disable iff (checks_off)
    order_push == (change_in | (|keep)));

  a_direct_keeps_all : assert property (@(posedge clk) disable iff (checks_off)
    direct |-> lost == '0 && (keep | direct_pick) == xr_valid);

  a_order_bound : assert property (@(posedge clk) disable iff (checks_off)
    order_fill <= 5'(ORDER_DEPTH));

  a_ghost_order : assert property (@(posedge clk) disable iff (checks_off)
    (ghost_valid & (ghost_valid + GHOSTS'(1))) == '0);

  a_idle_zero : assert property (@(posedge clk) disable iff (checks_off) !cand_valid |-> cand_data == 48'd0);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    a_bank_room : assert property (@(posedge clk) disable iff (checks_off)
      bank_fill[b] <= 3'(BANK_DEPTH) && bank_crossings[b] <= 3'(CROSSINGS) && bank_crossings[b] <= bank_fill[b]);

    a_change_kept : assert property (@(posedge clk) disable iff (checks_off)
      change_in |-> bank_fill[b] < 3'(BANK_DEPTH));

    a_barrier_head : assert property (@(posedge clk) disable iff (checks_off)
      take_change |-> bank_fill[b] != 3'd0 && slot_change[b][0]);

    a_record_head : assert property (@(posedge clk) disable iff (checks_off)
      (take_record && pick[b]) |-> bank_fill[b] != 3'd0 && !slot_change[b][0]);

    a_record_tag : assert property (@(posedge clk) disable iff (checks_off)
      xr_valid[b] |-> xr_tag[b*8 +: 8] == window_tag + 8'(change_pending));

    a_change_tag : assert property (@(posedge clk) disable iff (checks_off)
      xr_change[b] |-> xr_tag[b*8 +: 8] == window_tag + 8'd1);
  end

`endif

endmodule
