module htt_accum_bank #(
  parameter int NUM_BANKS = 12,
  parameter int ADDR_W = $clog2(48 / NUM_BANKS) + 6,
  parameter int INDEX = 4
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst_pipe,
  input  logic              rst_req,
  input  logic              vb_vote,
  input  logic              vb_clear,
  input  logic              vb_change,
  input  logic [7:0]        vb_mask,
  input  logic [7:0]        vb_tag,
  input  logic [2:0]        vb_thr,
  input  logic [ADDR_W-1:0] vb_addr,
  input  logic              vb_in_range,
  output logic              xr_valid,
  output logic              xr_change,
  output logic [7:0]        xr_tag,
  output logic [ADDR_W-1:0] xr_addr,
  output logic [7:0]        xr_cross,
  output logic [7:0]        xr_profile,
  input  logic [41:0]       test_bus,
  input  logic [36:0]       chain_in,
  output logic [36:0]       chain_out,
  output logic              macro_fail
);

  logic              slot_valid;
  logic              read_enable;
  logic [ADDR_W-1:0] slot_addr;
  logic [31:0]       read_data;
  logic              pipe_enable;
  logic              pipe_clk;
  logic              capture;

  logic              read_valid;
  logic              read_vote;
  logic              read_change;
  logic [7:0]        read_mask;
  logic [7:0]        read_tag;
  logic [2:0]        read_thr;
  logic [ADDR_W-1:0] read_addr;

  logic              update_valid;
  logic              update_change;
  logic [7:0]        update_mask;
  logic [7:0]        update_cross_mask;
  logic [2:0]        update_below_thr;
  logic [3:0]        update_floor;
  logic [7:0]        update_tag;
  logic [ADDR_W-1:0] update_addr;
  logic [31:0]       read_word;
  logic              take_memory;

  logic              memory_tag_match;
  logic [23:0]       memory_counts;
  logic [23:0]       old_counts;
  logic [23:0]       new_counts;
  logic [7:0]        crossing;
  logic [7:0]        profile;
  logic [31:0]       write_data;

  logic              result_valid;
  logic [ADDR_W-1:0] result_addr;
  logic [7:0]        result_tag;

  // forwarding, which eight banks leave out
  /* verilator lint_off UNUSEDSIGNAL */
  logic              near_match;
  logic              far_match;
  logic              take_recent;
  logic              take_older;
  logic [23:0]       result_counts;
  logic [23:0]       older_counts;
  /* verilator lint_on UNUSEDSIGNAL */

  // slot entry
  assign slot_valid = (vb_vote | vb_clear) & vb_in_range;
  assign read_enable = vb_vote & vb_in_range;

  assign pipe_enable = slot_valid | read_valid | update_valid | result_valid | rst_pipe | capture;

  htt_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // word memory
  generate
    if (ADDR_W == 8) begin : g_sram_256
      htt_sram_2p_256x32 #(
        .INDEX (INDEX),
        .BANK  (1'b1)
      ) u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .rst_req      (rst_req),
        .read_enable  (read_enable),
        .read_addr    (vb_addr),
        .read_data    (read_data),
        .write_enable (update_valid),
        .write_addr   (update_addr),
        .write_data   (write_data),
        .test_bus     (test_bus),
        .compare_data (read_word),
        .chain_in     (chain_in),
        .chain_out    (chain_out),
        .fail         (macro_fail),
        .capture      (capture)
      );
      assign slot_addr = vb_addr;
    end else begin : g_sram_512
      logic low_clear;

      // A marker's clear slot clears word w on port A at its read edge and word w + 256 through the
      // pipeline. The two slots ahead of it on the bus hold phases 4 and 5 at most, which never
      // address a word below 256, so no write in flight meets the port A write.
      assign low_clear = vb_clear & vb_change;
      assign slot_addr = {vb_addr[ADDR_W-1] | low_clear, vb_addr[ADDR_W-2:0]};

      htt_sram_2p_512x32 #(
        .INDEX        (INDEX),
        .PORT_A_WRITE (1'b1),
        .BANK         (1'b1)
      ) u_sram (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_req         (rst_req),
        .read_enable     (read_enable),
        .read_addr       (vb_addr),
        .read_data       (read_data),
        .write_enable    (update_valid),
        .write_addr      (update_addr),
        .write_data      (write_data),
        .read_port_write (low_clear),
        .read_port_data  ({12'd0, vb_tag, 12'd0}),
        .test_bus        (test_bus),
        .compare_data    (read_word),
        .chain_in        (chain_in),
        .chain_out       (chain_out),
        .fail            (macro_fail),
        .capture         (capture)
      );
    end
  endgenerate

  // read stage
  always_ff @(posedge pipe_clk) begin
    if (rst_pipe) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= slot_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    read_vote <= vb_vote;
    read_change <= vb_change;
    read_mask <= vb_mask;
    read_tag <= vb_tag;
    read_thr <= vb_thr;
    read_addr <= slot_addr;
  end

  // update stage
  always_ff @(posedge pipe_clk) begin
    if (rst_pipe) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  // a clear slot gets no source and an empty mask and writes zero counts
  // a threshold of 0 sets the profile floor to 8, above every count
  always_ff @(posedge pipe_clk) begin
    update_change <= ~read_vote & read_change;
    update_mask <= read_vote ? read_mask : 8'd0;
    update_cross_mask <= (read_vote && read_thr != 3'd0) ? read_mask : 8'd0;
    update_below_thr <= read_thr - 3'd1;
    update_floor <= (read_thr == 3'd0) ? 4'd8 : {1'b0, read_thr};
    update_tag <= read_tag;
    update_addr <= read_addr;
    read_word <= read_data;
  end

  // source select and tag check
  assign memory_tag_match = read_word[19:12] == update_tag;
  assign memory_counts = {read_word[31:20], read_word[11:0]};

  if (ADDR_W == 8) begin : g_forward
    assign near_match = update_valid & (read_addr == update_addr);
    assign far_match = result_valid & (read_addr == result_addr);

    always_ff @(posedge pipe_clk) begin
      take_recent <= read_valid & read_vote & near_match & (read_tag == update_tag);
      take_older <= read_valid & read_vote & ~near_match & far_match & (read_tag == result_tag);
      take_memory <= read_valid & read_vote & ~near_match & ~far_match;
    end

    assign old_counts = ({24{take_recent}} & result_counts)
                      | ({24{take_older}} & older_counts)
                      | ({24{take_memory & memory_tag_match}} & memory_counts);

    always_ff @(posedge pipe_clk) begin
      result_counts <= new_counts;
      older_counts <= result_counts;
    end
  end else begin : g_memory_source
    // A vote takes the macro's word alone, because at eight banks no slot to that word is still
    // in flight when it reads.
    always_ff @(posedge pipe_clk) begin
      take_memory <= read_vote;
    end

    assign old_counts = {24{take_memory & memory_tag_match}} & memory_counts;
  end

  // counter update
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [2:0] count;
      count = old_counts[3*c +: 3];
      new_counts[3*c +: 3] = (update_mask[c] && count != 3'd7) ? count + 3'd1 : count;
      crossing[c] = update_cross_mask[c] & (count == update_below_thr);
      profile[c] = ({1'b0, count} >= update_floor) | crossing[c];
    end
  end

  assign write_data = {new_counts[23:12], update_tag, new_counts[11:0]};

  assign xr_tag = result_tag;
  assign xr_addr = result_addr;

  // result registers
  always_ff @(posedge pipe_clk) begin
    if (rst_pipe) begin
      result_valid <= 1'b0;
      xr_valid <= 1'b0;
      xr_change <= 1'b0;
    end else begin
      result_valid <= update_valid;
      xr_valid <= update_valid & (|crossing);
      xr_change <= update_valid & update_change;
    end
  end

  always_ff @(posedge pipe_clk) begin
    result_addr <= update_addr;
    result_tag <= update_tag;
    xr_cross <= crossing;
    xr_profile <= profile;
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
      if (port_reset_seen && rst_pipe === 1'b1) begin
        scan_loaded <= 1'b0;
      end
    end
  end

  assign checks_off = rst_pipe !== 1'b0 || rst_req !== 1'b0 || scan_en !== 1'b0 || scan_loaded;

  a_vote_or_clear : assert property (@(posedge clk) disable iff (checks_off)
    !(vb_vote && vb_clear));

  if (ADDR_W == 8) begin : g_forward_check
    a_one_source : assert property (@(posedge clk) disable iff (checks_off)
      !(take_recent && take_older) && !(take_recent && take_memory) && !(take_older && take_memory));

    a_source_in_flight : assert property (@(posedge clk) disable iff (checks_off)
      !(take_recent || take_older || take_memory) || update_valid);

    a_recent_source : assert property (@(posedge clk) disable iff (checks_off)
      !take_recent || (result_valid && result_addr == update_addr && result_tag == update_tag));

    a_older_source : assert property (@(posedge clk) disable iff (checks_off)
      !take_older || ($past(result_valid) && $past(result_addr) == update_addr && $past(result_tag) == update_tag
                      && !(result_valid && result_addr == update_addr)));

    a_memory_fresh : assert property (@(posedge clk) disable iff (checks_off)
      !take_memory || (!(result_valid && result_addr == update_addr)
                       && !($past(result_valid) && $past(result_addr) == update_addr)));
  end else begin : g_memory_check
    // Clear slots are left out, since they ignore their source, and a marker's slot to w + 256 may
    // follow a vote to that word.
    a_no_vote_in_flight : assert property (@(posedge clk) disable iff (checks_off)
      !(read_valid && read_vote && ((update_valid && read_addr == update_addr) || (result_valid && read_addr == result_addr))));
  end

  a_record_kind : assert property (@(posedge clk) disable iff (checks_off)
    !(xr_valid && xr_change));

`endif

endmodule
