module htt_link_rx (
  input  logic        clk,
  input  logic        rst_link,
  input  logic        sync,
  input  logic        link0_valid,
  input  logic [31:0] link0_data,
  input  logic        link1_valid,
  input  logic [31:0] link1_data,
  output logic        rec0_valid,
  output logic [31:0] rec0_data,
  output logic        rec1_valid,
  output logic [31:0] rec1_data
);

  localparam int DEPTH = 16;

  logic        word_valid [2];
  logic [31:0] word [2];
  logic        sync_seen;

  logic [15:0] epoch_count;
  logic [15:0] epoch_now;
  logic [31:0] queue [2][DEPTH];
  logic [3:0]  queue_head [2];
  logic [3:0]  queue_tail [2];
  logic [4:0]  queue_fill [2];
  logic        queue_stored [2];
  logic        queue_full [2];
  logic [7:0]  errors [2];

  logic [3:0]  head_now [2];
  logic [3:0]  tail_now [2];
  logic [4:0]  fill_now [2];
  logic [4:0]  fill_next [2];
  logic [7:0]  errors_now [2];

  logic        epoch [2];
  logic        mismatch [2];
  logic        arrive [2];
  logic        accept [2];
  logic        bad [2];
  logic [31:0] entry [2];
  logic        stored [2];
  logic        head_valid [2];
  logic [31:0] head_entry [2];
  logic        head_epoch [2];
  logic        plain [2];
  logic        pop [2];
  logic        push [2];
  logic        marker;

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

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      head_now[l] = rst_link ? 4'd0 : queue_head[l];
      tail_now[l] = rst_link ? 4'd0 : queue_tail[l];
      fill_now[l] = rst_link ? 5'd0 : queue_fill[l];
      errors_now[l] = rst_link ? 8'd0 : errors[l];
    end
  end

  // decode
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      epoch[l] = word[l][31:30] == 2'b01;
      bad[l] = word_valid[l] & (word[l][31:30] == 2'b11);
      arrive[l] = word_valid[l] & (word[l][31:30] != 2'b11);
      accept[l] = arrive[l] & ~(queue_full[l] & ~rst_link);
      mismatch[l] = word[l][15:0] != epoch_now;
      entry[l] = epoch[l] ? {2'b01, 22'd0, errors_now[l]} : word[l];
    end
  end

  // queue heads
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      stored[l] = queue_stored[l] & ~rst_link;
      head_valid[l] = stored[l] | accept[l];
      head_entry[l] = stored[l] ? queue[l][queue_head[l]] : entry[l];
      head_epoch[l] = head_entry[l][31:30] == 2'b01;
      plain[l] = head_valid[l] & ~head_epoch[l];
    end
  end

  // merge
  assign marker = head_valid[0] & head_epoch[0] & head_valid[1] & head_epoch[1];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      pop[l] = plain[l] | marker;
      push[l] = accept[l] & (stored[l] | ~pop[l]);
      fill_next[l] = fill_now[l] + 5'(push[l]) - 5'(pop[l] & stored[l]);
    end
  end

  always_ff @(posedge clk) begin
    rec0_valid <= marker | plain[0] | plain[1];
    rec1_valid <= plain[0] & plain[1];
    rec1_data <= head_entry[1];
    if (marker) begin
      rec0_data <= {2'b01, 6'd0, 8'd0, head_entry[0][7:0], head_entry[1][7:0]};
    end else if (plain[0]) begin
      rec0_data <= head_entry[0];
    end else begin
      rec0_data <= head_entry[1];
    end
  end

  // skew queues
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (push[l]) begin
        queue[l][tail_now[l]] <= entry[l];
      end
      queue_tail[l] <= tail_now[l] + 4'(push[l]);
      queue_head[l] <= head_now[l] + 4'(pop[l] & stored[l]);
      queue_fill[l] <= fill_next[l];
      queue_stored[l] <= fill_next[l] != 5'd0;
      queue_full[l] <= fill_next[l] == 5'(DEPTH);
    end
  end

  // error counts and epoch count
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (bad[l] || (arrive[l] && !accept[l])) begin
        errors[l] <= errors_now[l] + 8'(errors_now[l] != 8'hff);
      end else if (accept[l] && epoch[l]) begin
        errors[l] <= {7'd0, mismatch[l]};
      end else begin
        errors[l] <= errors_now[l];
      end
    end
    epoch_count <= epoch_now + 16'(sync_seen);
  end

  // assertions
  a_second_after_first : assert property (@(posedge clk) disable iff (rst_link !== 1'b0) rec1_valid |-> rec0_valid);

  a_marker_alone : assert property (@(posedge clk) disable iff (rst_link !== 1'b0)
    (rec0_valid && rec0_data[31:30] == 2'b01) |-> !rec1_valid);

  a_fill_bound_0 : assert property (@(posedge clk) disable iff (rst_link !== 1'b0) queue_fill[0] <= 5'(DEPTH));

  a_fill_bound_1 : assert property (@(posedge clk) disable iff (rst_link !== 1'b0) queue_fill[1] <= 5'(DEPTH));

  a_flags_0 : assert property (@(posedge clk) disable iff (rst_link !== 1'b0)
    queue_stored[0] == (queue_fill[0] != 5'd0) && queue_full[0] == (queue_fill[0] == 5'(DEPTH)));

  a_flags_1 : assert property (@(posedge clk) disable iff (rst_link !== 1'b0)
    queue_stored[1] == (queue_fill[1] != 5'd0) && queue_full[1] == (queue_fill[1] == 5'(DEPTH)));

  a_epoch_waits : assert property (@(posedge clk) disable iff (rst_link !== 1'b0)
    (head_valid[0] && head_epoch[0] && !marker) |-> !pop[0]);

endmodule
