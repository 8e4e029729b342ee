module htt_link_rx (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_link,
  input  logic        rst_req,
  input  logic        sync,
  input  logic        link0_valid,
  input  logic [31:0] link0_data,
  input  logic        link1_valid,
  input  logic [31:0] link1_data,
  output logic        rec0_valid,
  output logic [31:0] rec0_data,
  output logic        rec1_valid,
  output logic [31:0] rec1_data,
  input  logic        inject_valid,
  input  logic        inject_two,
  input  logic [31:0] inject_first,
  input  logic [31:0] inject_second,
  output logic        test_start,
  output logic [7:0]  test_options,
  output logic [6:0]  drop_add
);

  localparam int DEPTH = 32;

  logic        word_valid [2];
  logic [31:0] word [2];
  logic        sync_seen;

  logic [15:0] epoch_count;
  logic        epoch_loaded;
  logic [15:0] epoch_now;
  logic        loaded_now;
  logic        epoch_taken;
  logic        count_enable;
  logic        count_clk;
  // packed, so that the flip-flops keep their netlist names (queue[link][32 * entry + bit])
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][31:0] queue [2];
  /* verilator lint_on MULTIDRIVEN */
  logic [DEPTH-1:0] entry_enable [2];
  logic [DEPTH-1:0] entry_clk [2];
  logic [4:0]  queue_head [2];
  logic [4:0]  queue_tail [2];
  logic [5:0]  queue_fill [2];
  logic        queue_stored [2];
  logic        queue_reserve [2];
  logic        queue_full [2];
  logic        queue_epoch [2];
  logic [15:0] queue_number [2];
  logic [7:0]  queue_errors [2];
  logic [7:0]  errors [2];
  logic [7:0]  carried [2];
  logic [7:0]  kept_errors [2];

  logic [4:0]  head_now [2];
  logic [4:0]  tail_now [2];
  logic [5:0]  fill_now [2];
  logic [5:0]  fill_next [2];
  logic        stored_next [2];
  logic        reserve_next [2];
  logic        full_next [2];
  logic [7:0]  errors_now [2];
  logic [7:0]  carried_now [2];

  logic        epoch [2];
  logic [15:0] number [2];
  logic        mismatch [2];
  logic        arrive [2];
  logic        blocked [2];
  logic        accept [2];
  logic        replace [2];
  logic [8:0]  replace_total [2];
  logic        bad [2];
  logic [31:0] entry [2];
  logic [31:0] entry_data [2];
  logic        stored [2];
  logic        head_valid [2];
  logic [31:0] head_entry [2];
  logic        head_epoch [2];
  logic [7:0]  head_errors [2];
  logic        epoch_after [2];
  logic [15:0] number_after [2];
  logic [7:0]  errors_after [2];
  logic        plain [2];
  logic        pop [2];
  logic        push [2];
  logic        drain [2];
  logic [15:0] link0_number [2];
  logic [15:0] link1_number [2];
  logic        same_from [2][2];
  logic        lower_from [2][2];
  logic        pair;
  logic        same;
  logic        link1_lower;
  logic        unequal_seen;
  logic        unequal_lower;
  logic        marker;
  logic        discard [2];
  logic [8:0]  total [2];
  logic [8:0]  total_discard [2];
  logic [7:0]  marker_errors [2];
  logic [7:0]  carried_next [2];
  logic        stopped;
  logic        halted;
  logic        flush;
  logic        start_first;
  logic        start_second;
  logic        start_take;

  // link input registers
  always_ff @(posedge clk) begin
    word_valid[0] <= link0_valid;
    word_valid[1] <= link1_valid;
    word[0] <= link0_data;
    word[1] <= link1_data;
    sync_seen <= sync;
  end

  // the reset copy falls one cycle after the first word that must be taken, so reset clears the
  // state read in this cycle and the next state is still computed from the inputs
  assign epoch_now = rst_link ? 16'd0 : epoch_count;
  assign loaded_now = ~rst_link & epoch_loaded;

  // after a memory test start the queues read as empty and take no word. A start word in the last
  // reset cycle must set stopped, so one taken earlier in the reset is ignored while rst_link is set.
  assign halted = stopped & ~rst_link;
  assign flush = rst_link | halted;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      head_now[l] = flush ? 5'd0 : queue_head[l];
      tail_now[l] = flush ? 5'd0 : queue_tail[l];
      fill_now[l] = flush ? 6'd0 : queue_fill[l];
      errors_now[l] = rst_link ? 8'd0 : errors[l];
      carried_now[l] = rst_link ? 8'd0 : carried[l];
    end
  end

  // decode
  // only an epoch word can fill the kept entry, so a full queue ends in an epoch word. A later one
  // overwrites it and takes over its error count plus one, as the merge would discard the older word.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      epoch[l] = word[l][31:30] == 2'b01;
      number[l] = word[l][15:0];
      bad[l] = word_valid[l] & (word[l][31:30] == 2'b11);
      arrive[l] = word_valid[l] & (word[l][31:30] != 2'b11);
      blocked[l] = ~epoch[l] & queue_reserve[l];
      accept[l] = arrive[l] & ~(blocked[l] & ~rst_link) & ~halted;
      replace[l] = accept[l] & epoch[l] & queue_full[l] & ~rst_link;
      replace_total[l] = {1'b0, kept_errors[l]} + {1'b0, errors_now[l]} + 9'd1;
      entry[l][31:8] = epoch[l] ? {2'b01, 6'd0, number[l]} : word[l][31:8];
      if (!epoch[l]) begin
        entry[l][7:0] = word[l][7:0];
      end else if (replace[l]) begin
        entry[l][7:0] = replace_total[l][8] ? 8'hff : replace_total[l][7:0];
      end else begin
        entry[l][7:0] = errors_now[l];
      end
    end
  end

  // epoch number check, the first epoch word after reset loads the count instead
  assign epoch_taken = (word_valid[0] & epoch[0]) | (word_valid[1] & epoch[1]);

  assign mismatch[0] = loaded_now & (number[0] != epoch_now);
  assign mismatch[1] = loaded_now ? number[1] != epoch_now : word_valid[0] & epoch[0] & (number[1] != number[0]);

  // queue heads
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      stored[l] = queue_stored[l] & ~flush;
      head_valid[l] = stored[l] | accept[l];
      head_entry[l] = stored[l] ? queue[l][queue_head[l]] : entry[l];
      head_epoch[l] = stored[l] ? queue_epoch[l] : epoch[l];
      head_errors[l] = stored[l] ? queue_errors[l] : errors_now[l];
      epoch_after[l] = queue[l][queue_head[l] + 5'd1][31:30] == 2'b01;
      number_after[l] = queue[l][queue_head[l] + 5'd1][23:8];
      errors_after[l] = queue[l][queue_head[l] + 5'd1][7:0];
      plain[l] = head_valid[l] & ~head_epoch[l];
    end
  end

  // number compare for the arriving and the stored head of each link, indexed by the stored flags
  // so that they select late
  assign link0_number[0] = number[0];
  assign link0_number[1] = queue_number[0];
  assign link1_number[0] = number[1];
  assign link1_number[1] = queue_number[1];

  always_comb begin
    for (int s0 = 0; s0 < 2; s0++) begin
      for (int s1 = 0; s1 < 2; s1++) begin
        same_from[s0][s1] = link0_number[s0] == link1_number[s1];
        lower_from[s0][s1] = $signed(link1_number[s1] - link0_number[s0]) < 16'sd0;
      end
    end
  end

  // merge, the lower of two different epoch numbers is discarded, and link 1's when they lie half
  // the range apart, where neither is lower
  assign pair = head_valid[0] & head_epoch[0] & head_valid[1] & head_epoch[1];
  assign same = same_from[stored[0]][stored[1]];
  assign link1_lower = lower_from[stored[0]][stored[1]];
  assign marker = pair & same;

  // an unequal pair waits one cycle, so that the modular compare comes from a register; both heads
  // are epoch words then and stay where they are until one is discarded
  // a pair that arrives in the last reset cycle is compared there, as one arriving a cycle later is
  assign discard[0] = unequal_seen & ~rst_link & pair & ~same & ~unequal_lower;
  assign discard[1] = unequal_seen & ~rst_link & pair & ~same & unequal_lower;

  always_ff @(posedge clk) begin
    unequal_seen <= pair & ~same & ~discard[0] & ~discard[1];
    unequal_lower <= link1_lower;
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      pop[l] = plain[l] | marker | discard[l];
      push[l] = accept[l] & ~replace[l] & (stored[l] | ~pop[l]);
      drain[l] = pop[l] & stored[l];
    end
  end

  // queue flags for the next cycle, compared on the present fill and chosen by its change
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (push[l] && !drain[l]) begin
        fill_next[l] = fill_now[l] + 6'd1;
        stored_next[l] = 1'b1;
        reserve_next[l] = fill_now[l] >= 6'(DEPTH - 2);
        full_next[l] = fill_now[l] == 6'(DEPTH - 1);
      end else if (drain[l] && !push[l]) begin
        fill_next[l] = fill_now[l] - 6'd1;
        stored_next[l] = fill_now[l] != 6'd1;
        reserve_next[l] = fill_now[l] == 6'(DEPTH);
        full_next[l] = 1'b0;
      end else begin
        fill_next[l] = fill_now[l];
        stored_next[l] = fill_now[l] != 6'd0;
        reserve_next[l] = fill_now[l] >= 6'(DEPTH - 1);
        full_next[l] = fill_now[l] == 6'(DEPTH);
      end
    end
  end

  // a discarded epoch word passes its error count, plus one for the discard itself, on to the next
  // marker of its link, so no error is lost and each still reports in the link's stream order
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      total[l] = {1'b0, carried_now[l]} + {1'b0, head_errors[l]};
      total_discard[l] = {1'b0, carried_now[l]} + {1'b0, head_errors[l]} + 9'd1;
      marker_errors[l] = total[l][8] ? 8'hff : total[l][7:0];
      carried_next[l] = total_discard[l][8] ? 8'hff : total_discard[l][7:0];
    end
  end

  // memory test start, in stream order: link 0's word ahead of it still goes on
  function automatic logic start_word(input logic [31:0] data);
    return data[31:30] == 2'b10 && data[29:22] == 8'h20 && data[11:8] == 4'b1011;
  endfunction

  assign start_first = plain[0] & start_word(head_entry[0]);
  assign start_second = plain[1] & start_word(head_entry[1]) & ~start_first;
  assign start_take = start_first | start_second;

  always_ff @(posedge clk) begin
    stopped <= start_take | halted;
    test_start <= start_take;
    test_options <= start_first ? head_entry[0][7:0] : head_entry[1][7:0];
  end

  // words behind the start, counted for the result
  always_ff @(posedge clk) begin
    if (start_take) begin
      drop_add <= 7'(fill_next[0]) + 7'(fill_next[1]) + 7'(start_first & plain[1]);
    end else if (halted) begin
      drop_add <= 7'(word_valid[0]) + 7'(word_valid[1]);
    end else begin
      drop_add <= 7'd0;
    end
  end

  // merged records, or the memory test's loads once stopped
  always_ff @(posedge clk) begin
    if (halted) begin
      rec0_valid <= inject_valid;
      rec1_valid <= inject_two;
    end else begin
      rec0_valid <= (marker | plain[0] | plain[1]) & ~(start_take & (start_first | ~plain[0]));
      rec1_valid <= plain[0] & plain[1] & ~start_take;
    end
    rec1_data <= halted ? inject_second : head_entry[1];
    if (halted) begin
      rec0_data <= inject_first;
    end else if (marker) begin
      rec0_data <= {2'b01, 6'd0, 8'd0, marker_errors[0], marker_errors[1]};
    end else if (plain[0]) begin
      rec0_data <= head_entry[0];
    end else begin
      rec0_data <= head_entry[1];
    end
  end

  // skew queues
  // every accepted word is written, so that the write waits for no merge decision, and a word that
  // leaves at once only fills a free entry because its queue is empty then
  for (genvar l = 0; l < 2; l++) begin : g_queue
    // the link's data moves in idle cycles too, so the bus into the 32 entries is held at 0
    // unless a word is accepted, to keep it from toggling their inputs
    assign entry_data[l] = entry[l] & {32{accept[l]}};

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign entry_enable[l][e] = accept[l] & (replace[l] ? queue_tail[l] == 5'(e + 1) : tail_now[l] == 5'(e));

      htt_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_enable[l][e]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[l][e])
      );

      // written as a concatenation, so that an RTL reader keeps the entries as registers rather than a
      // memory with a write clock per entry
      always_ff @(posedge entry_clk[l][e]) begin
        {queue[l][e]} <= entry_data[l];
      end
    end
  end

  // pointers and flags
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      queue_tail[l] <= tail_now[l] + 5'(push[l]);
      queue_head[l] <= head_now[l] + 5'(drain[l]);
      queue_fill[l] <= fill_next[l];
      queue_stored[l] <= stored_next[l];
      queue_reserve[l] <= reserve_next[l];
      queue_full[l] <= full_next[l];
    end
  end

  // the head's type, number and error count have registers of their own, so that the merge
  // never waits for the queue read
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (!stored[l] || (drain[l] && fill_now[l] == 6'd1)) begin
        queue_epoch[l] <= epoch[l];
        queue_number[l] <= number[l];
        queue_errors[l] <= errors_now[l];
      end else if (drain[l]) begin
        queue_epoch[l] <= epoch_after[l];
        queue_number[l] <= number_after[l];
        queue_errors[l] <= errors_after[l];
      end
    end
  end

  // error counts
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (bad[l] || (arrive[l] && !accept[l])) begin
        errors[l] <= errors_now[l] + 8'(errors_now[l] != 8'hff);
      end else if (accept[l] && epoch[l]) begin
        errors[l] <= {7'd0, mismatch[l]};
      end else begin
        errors[l] <= errors_now[l];
      end

      if (accept[l] && epoch[l]) begin
        kept_errors[l] <= entry[l][7:0];
      end

      if (discard[l]) begin
        carried[l] <= carried_next[l];
      end else if (marker) begin
        carried[l] <= 8'd0;
      end else begin
        carried[l] <= carried_now[l];
      end
    end
  end

  // epoch count
  always_ff @(posedge clk) begin
    epoch_loaded <= loaded_now | epoch_taken;
  end

  // once loaded, the count changes only on sync, so its clock runs for reset, epoch words before
  // the first load and each sync
  assign count_enable = rst_link | (epoch_loaded ? sync_seen : epoch_taken);

  htt_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (loaded_now) begin
      epoch_count <= epoch_now + 16'(sync_seen);
    end else if (word_valid[0] && epoch[0]) begin
      epoch_count <= number[0] + 16'(sync_seen);
    end else if (word_valid[1] && epoch[1]) begin
      epoch_count <= number[1] + 16'(sync_seen);
    end else begin
      epoch_count <= epoch_now;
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
      if (port_reset_seen && rst_link === 1'b1) begin
        scan_loaded <= 1'b0;
      end
    end
  end

  assign checks_off = rst_link !== 1'b0 || rst_req !== 1'b0 || scan_en !== 1'b0 || scan_loaded;

  a_second_after_first : assert property (@(posedge clk) disable iff (checks_off) rec1_valid |-> rec0_valid);

  a_marker_alone : assert property (@(posedge clk) disable iff (checks_off)
    (rec0_valid && rec0_data[31:30] == 2'b01) |-> !rec1_valid);

  a_fill_bound_0 : assert property (@(posedge clk) disable iff (checks_off) queue_fill[0] <= 6'(DEPTH));

  a_fill_bound_1 : assert property (@(posedge clk) disable iff (checks_off) queue_fill[1] <= 6'(DEPTH));

  a_flags_0 : assert property (@(posedge clk) disable iff (checks_off)
    queue_stored[0] == (queue_fill[0] != 6'd0) && queue_reserve[0] == (queue_fill[0] >= 6'(DEPTH - 1))
    && queue_full[0] == (queue_fill[0] == 6'(DEPTH)));

  a_flags_1 : assert property (@(posedge clk) disable iff (checks_off)
    queue_stored[1] == (queue_fill[1] != 6'd0) && queue_reserve[1] == (queue_fill[1] >= 6'(DEPTH - 1))
    && queue_full[1] == (queue_fill[1] == 6'(DEPTH)));

  a_epoch_waits : assert property (@(posedge clk) disable iff (checks_off)
    (head_valid[0] && head_epoch[0] && !marker && !discard[0]) |-> !pop[0]);

  a_one_outcome : assert property (@(posedge clk) disable iff (checks_off)
    $onehot0({marker, discard[0], discard[1]}));

  a_marker_same : assert property (@(posedge clk) disable iff (checks_off)
    marker |-> head_entry[0][23:8] == head_entry[1][23:8]);

  a_discard_lower_0 : assert property (@(posedge clk) disable iff (checks_off)
    discard[0] |-> $signed(head_entry[1][23:8] - head_entry[0][23:8]) > 16'sd0);

  a_discard_lower_1 : assert property (@(posedge clk) disable iff (checks_off)
    discard[1] |-> $signed(head_entry[1][23:8] - head_entry[0][23:8]) < 16'sd0);

  a_count_stays_loaded : assert property (@(posedge clk) disable iff (checks_off)
    epoch_loaded |=> epoch_loaded);

  a_count_load : assert property (@(posedge clk) disable iff (checks_off)
    (!epoch_loaded && epoch_taken) |=> epoch_count == $past(epoch[0] && word_valid[0] ? number[0] : number[1]) + 16'($past(sync_seen)));

  for (genvar l = 0; l < 2; l++) begin : g_link
    a_epoch_kept : assert property (@(posedge clk) disable iff (checks_off)
      (word_valid[l] && epoch[l] && !stopped) |-> accept[l]);

    a_reserve_kept : assert property (@(posedge clk) disable iff (checks_off)
      (accept[l] && !epoch[l]) |-> queue_fill[l] < 6'(DEPTH - 1));

    a_first_clean : assert property (@(posedge clk) disable iff (checks_off)
      (!epoch_loaded && word_valid[l] && epoch[l] && !(l == 1 && word_valid[0] && epoch[0])) |-> !mismatch[l]);

    a_head_copy : assert property (@(posedge clk) disable iff (checks_off)
      queue_stored[l] |-> queue_epoch[l] == (queue[l][queue_head[l]][31:30] == 2'b01)
      && (!queue_epoch[l] || queue[l][queue_head[l]][23:0] == {queue_number[l], queue_errors[l]}));
  end

`endif

endmodule
