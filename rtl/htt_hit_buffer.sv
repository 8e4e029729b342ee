module htt_hit_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_ring,
  input  logic        rst_req,
  input  logic        rec0_valid,
  input  logic [31:0] rec0_data,
  input  logic        rec1_valid,
  input  logic [31:0] rec1_data,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  input  logic        rec_ready,
  output logic        empty,
  input  logic [41:0] test_bus,
  output logic [36:0] chain_out,
  output logic [3:0]  macro_fail
);

  localparam int ENTRIES = 2048;
  localparam int RESERVE = 16;
  localparam int CONFIG_RESERVE = 8;
  localparam int QUEUE_DEPTH = 4;

  logic [10:0] write_pointer;
  logic [10:0] write_next;
  logic [1:0]  second_macro;
  logic [10:0] read_pointer;
  logic [11:0] used;
  logic [11:0] used_next;
  logic        ring_stored;
  logic        reserve_only;
  logic        reserve_near;
  logic        config_only;
  logic        config_near;
  logic        ring_stored_next;
  logic        reserve_only_next;
  logic        reserve_near_next;
  logic        config_only_next;
  logic        config_near_next;
  logic [1:0]  grow;
  logic [7:0]  drop_count;

  logic        read_valid;
  logic [1:0]  read_macro;
  logic        select_valid;
  logic [1:0]  select_macro;
  /* verilator lint_off MULTIDRIVEN */
  logic [31:0] pin_data [4];
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]  pin_enable;
  logic [3:0]  pin_clk;

  /* verilator lint_off MULTIDRIVEN */
  logic [31:0] queue [QUEUE_DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [QUEUE_DEPTH-1:0] queue_one;
  logic [QUEUE_DEPTH-1:0] queue_two;
  logic [QUEUE_DEPTH-1:0] queue_enable;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [2:0]  queue_fill;
  logic [2:0]  queue_fill_next;
  logic        queue_held;

  logic        first_valid;
  logic        second_valid;
  logic        first_marker;
  logic        first_config;
  logic        second_config;
  logic        first_room;
  logic        second_room;
  logic [31:0] first_word;
  logic        idle;
  logic        write_first;
  logic        write_second;
  logic [1:0]  drops;
  logic        fetch;
  logic        push_one;
  logic        push_two;
  logic [31:0] push_one_word;
  logic        pop;

  logic        macro_read [4];
  logic        macro_write [4];
  logic [8:0]  macro_write_row [4];
  logic [31:0] macro_write_word [4];
  logic [31:0] macro_read_word [4];
  logic [3:0]  capture;
  logic [36:0] chain [5];

  // incoming records
  assign first_valid = rec0_valid & ~rst_ring;
  assign second_valid = rec1_valid & ~rst_ring;
  assign first_marker = rec0_data[31:30] == 2'b01;
  assign first_config = rec0_data[31:30] == 2'b10;
  assign second_config = rec1_data[31:30] == 2'b10;
  assign first_word = first_marker ? {rec0_data[31:24], drop_count, rec0_data[15:0]} : rec0_data;

  // bypass when nothing is stored or in flight
  assign idle = ~ring_stored & ~read_valid & ~select_valid & ~queue_held;
  assign empty = idle;

  // ring admission, hits held off at 16 free entries and configuration words at 8
  // the near flags are one entry earlier and apply to a second record behind a written first
  assign first_room = first_config ? ~config_only : ~reserve_only;
  assign second_room = second_config ? ~(write_first ? config_near : config_only)
                                     : ~(write_first ? reserve_near : reserve_only);
  assign write_first = ~idle & first_valid & (first_marker | first_room);
  assign write_second = ~idle & second_valid & second_room;
  assign drops = {1'b0, ~idle & first_valid & ~write_first} + {1'b0, ~idle & second_valid & ~write_second};
  assign write_next = write_pointer + 11'd1;

  // a second record behind a dropped first takes the first one's entry
  assign second_macro = write_first ? write_next[1:0] : write_pointer[1:0];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_write[m] = (write_first & (write_pointer[1:0] == 2'(m))) | (write_second & (second_macro == 2'(m)));
      macro_write_row[m] = (write_pointer[1:0] == 2'(m)) ? write_pointer[10:2] : write_next[10:2];
      macro_write_word[m] = (write_first & (write_pointer[1:0] == 2'(m))) ? first_word : rec1_data;
    end
  end

  // ring reads, issued while the output queue has room for every word in flight
  assign fetch = ring_stored & ((queue_fill + 3'(read_valid) + 3'(select_valid)) < 3'(QUEUE_DEPTH));

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_read[m] = fetch & (read_pointer[1:0] == 2'(m));
    end
  end

  // ring macros, with the memory test's collars chained in index order
  assign chain[0] = 37'd0;
  assign chain_out = chain[4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    htt_sram_2p_512x32 #(
      .INDEX (m)
    ) u_sram (
      .clk             (clk),
      .scan_en         (scan_en),
      .rst_req         (rst_req),
      .read_enable     (macro_read[m]),
      .read_addr       (read_pointer[10:2]),
      .read_data       (macro_read_word[m]),
      .write_enable    (macro_write[m]),
      .write_addr      (macro_write_row[m]),
      .write_data      (macro_write_word[m]),
      .read_port_write (1'b0),
      .read_port_data  (32'd0),
      .test_bus        (test_bus),
      .compare_data    (pin_data[m]),
      .chain_in        (chain[m]),
      .chain_out       (chain[m + 1]),
      .fail            (macro_fail[m]),
      .capture         (capture[m])
    );
  end

  // ring count and flags for the next cycle, formed from the present count and chosen by its change
  assign grow = 2'(write_first) + 2'(write_second);

  always_comb begin
    if (grow == 2'd0 && fetch) begin
      used_next = used - 12'd1;
      ring_stored_next = used != 12'd1;
      reserve_only_next = used >= 12'(ENTRIES - RESERVE + 1);
      reserve_near_next = used >= 12'(ENTRIES - RESERVE);
      config_only_next = used >= 12'(ENTRIES - CONFIG_RESERVE + 1);
      config_near_next = used >= 12'(ENTRIES - CONFIG_RESERVE);
    end else if (grow == 2'(fetch)) begin
      used_next = used;
      ring_stored_next = used != 12'd0;
      reserve_only_next = used >= 12'(ENTRIES - RESERVE);
      reserve_near_next = used >= 12'(ENTRIES - RESERVE - 1);
      config_only_next = used >= 12'(ENTRIES - CONFIG_RESERVE);
      config_near_next = used >= 12'(ENTRIES - CONFIG_RESERVE - 1);
    end else if (grow == 2'd1 || fetch) begin
      used_next = used + 12'd1;
      ring_stored_next = 1'b1;
      reserve_only_next = used >= 12'(ENTRIES - RESERVE - 1);
      reserve_near_next = used >= 12'(ENTRIES - RESERVE - 2);
      config_only_next = used >= 12'(ENTRIES - CONFIG_RESERVE - 1);
      config_near_next = used >= 12'(ENTRIES - CONFIG_RESERVE - 2);
    end else begin
      used_next = used + 12'd2;
      ring_stored_next = 1'b1;
      reserve_only_next = used >= 12'(ENTRIES - RESERVE - 2);
      reserve_near_next = used >= 12'(ENTRIES - RESERVE - 3);
      config_only_next = used >= 12'(ENTRIES - CONFIG_RESERVE - 2);
      config_near_next = used >= 12'(ENTRIES - CONFIG_RESERVE - 3);
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (rst_ring) begin
      write_pointer <= 11'd0;
      read_pointer <= 11'd0;
      used <= 12'd0;
      ring_stored <= 1'b0;
      reserve_only <= 1'b0;
      reserve_near <= 1'b0;
      config_only <= 1'b0;
      config_near <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 11'(grow);
      read_pointer <= read_pointer + 11'(fetch);
      used <= used_next;
      ring_stored <= ring_stored_next;
      reserve_only <= reserve_only_next;
      reserve_near <= reserve_near_next;
      config_only <= config_only_next;
      config_near <= config_near_next;
    end
  end

  // drop count, handed on with each marker
  always_ff @(posedge clk) begin
    if (rst_ring) begin
      drop_count <= 8'd0;
    end else if (first_valid && first_marker) begin
      drop_count <= 8'd0;
    end else if ({1'b0, drop_count} + {7'd0, drops} > 9'd255) begin
      drop_count <= 8'hff;
    end else begin
      drop_count <= drop_count + {6'd0, drops};
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (rst_ring) begin
      read_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      read_valid <= fetch;
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= read_pointer[1:0];
    select_macro <= read_macro;
  end

  // read data registered at the macro pins
  for (genvar m = 0; m < 4; m++) begin : g_pin
    assign pin_enable[m] = (read_valid & (read_macro == 2'(m))) | capture[m];

    htt_clock_gate u_pin_gate (
      .clk       (clk),
      .enable    (pin_enable[m]),
      .scan_en   (scan_en),
      .gated_clk (pin_clk[m])
    );

    // written as a concatenation, so that an RTL reader keeps the registers apart rather than a memory
    // with a write clock per entry
    always_ff @(posedge pin_clk[m]) begin
      {pin_data[m]} <= macro_read_word[m];
    end
  end

  // output queue, head at slot 0
  // the head flag has a register of its own to keep the path into the vote generator short
  assign push_one = idle ? first_valid & ~rec_ready : select_valid;
  assign push_two = idle & second_valid;
  assign push_one_word = idle ? first_word : pin_data[select_macro];
  assign pop = queue_held & rec_ready;
  assign queue_fill_next = queue_fill + 3'(push_one) + 3'(push_two) - 3'(pop);

  always_comb begin
    rec_valid = queue_held | (idle & first_valid);
    rec_data = queue_held ? queue[0] : first_word;
  end

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_one[e] = push_one & (pop ? queue_fill == 3'(e + 1) : queue_fill == 3'(e));
      queue_two[e] = push_two & (e == (push_one ? 1 : 0));
      queue_enable[e] = queue_one[e] | queue_two[e] | (pop & (e < QUEUE_DEPTH - 1));
    end
  end

  // a slot's clock runs only when it loads, so the last branch below the top slot is the shift on a pop
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    htt_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (queue_enable[e]),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[e])
    );

    if (e < QUEUE_DEPTH - 1) begin : g_shift
      always_ff @(posedge queue_clk[e]) begin
        if (queue_one[e]) begin
          {queue[e]} <= push_one_word;
        end else if (queue_two[e]) begin
          {queue[e]} <= rec1_data;
        end else begin
          {queue[e]} <= queue[e + 1];
        end
      end
    end else begin : g_top
      always_ff @(posedge queue_clk[e]) begin
        {queue[e]} <= push_one_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ring) begin
      queue_fill <= 3'd0;
      queue_held <= 1'b0;
    end else begin
      queue_fill <= queue_fill_next;
      queue_held <= queue_fill_next != 3'd0;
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
      if (port_reset_seen && rst_ring === 1'b1) begin
        scan_loaded <= 1'b0;
      end
    end
  end

  assign checks_off = rst_ring !== 1'b0 || rst_req !== 1'b0 || scan_en !== 1'b0 || scan_loaded;

  a_ring_no_overwrite : assert property (@(posedge clk) disable iff (checks_off)
    used + 12'(write_first) + 12'(write_second) <= 12'(ENTRIES));

  a_marker_room : assert property (@(posedge clk) disable iff (checks_off)
    (first_valid && first_marker && !idle) |-> used < 12'(ENTRIES));

  a_marker_written : assert property (@(posedge clk) disable iff (checks_off)
    (first_valid && first_marker) |-> write_first || idle);

  a_read_after_write : assert property (@(posedge clk) disable iff (checks_off)
    fetch |-> used != 12'd0);

  a_ring_flags : assert property (@(posedge clk) disable iff (checks_off)
    ring_stored == (used != 12'd0) && reserve_only == (used >= 12'(ENTRIES - RESERVE)) && reserve_near == (used >= 12'(ENTRIES - RESERVE - 1)));

  a_config_flags : assert property (@(posedge clk) disable iff (checks_off)
    config_only == (used >= 12'(ENTRIES - CONFIG_RESERVE)) && config_near == (used >= 12'(ENTRIES - CONFIG_RESERVE - 1)));

  a_hit_room_first : assert property (@(posedge clk) disable iff (checks_off)
    (write_first && rec0_data[31:30] == 2'b00) |-> used < 12'(ENTRIES - RESERVE));

  a_hit_room_second : assert property (@(posedge clk) disable iff (checks_off)
    (write_second && rec1_data[31:30] == 2'b00) |-> used + 12'(write_first) < 12'(ENTRIES - RESERVE));

  a_config_room_first : assert property (@(posedge clk) disable iff (checks_off)
    (write_first && first_config) |-> used < 12'(ENTRIES - CONFIG_RESERVE));

  a_config_room_second : assert property (@(posedge clk) disable iff (checks_off)
    (write_second && second_config) |-> used + 12'(write_first) < 12'(ENTRIES - CONFIG_RESERVE));

  a_drop_at_limit_first : assert property (@(posedge clk) disable iff (checks_off)
    (!idle && first_valid && !write_first) |-> used >= 12'(ENTRIES - (first_config ? CONFIG_RESERVE : RESERVE)));

  a_drop_at_limit_second : assert property (@(posedge clk) disable iff (checks_off)
    (!idle && second_valid && !write_second)
    |-> used + 12'(write_first) >= 12'(ENTRIES - (second_config ? CONFIG_RESERVE : RESERVE)));

  a_queue_room : assert property (@(posedge clk) disable iff (checks_off)
    queue_fill + 3'(push_one) + 3'(push_two) <= 3'(QUEUE_DEPTH) + 3'(pop));

  a_direct_alone : assert property (@(posedge clk) disable iff (checks_off)
    (idle && first_valid) |-> queue_fill == 3'd0 && push_one == !rec_ready);

  a_held_flag : assert property (@(posedge clk) disable iff (checks_off)
    queue_held == (queue_fill != 3'd0));

  a_second_after_first : assert property (@(posedge clk) disable iff (checks_off)
    rec1_valid |-> rec0_valid);

  a_marker_alone : assert property (@(posedge clk) disable iff (checks_off)
    (rec0_valid && first_marker) |-> !rec1_valid);

  for (genvar m = 0; m < 4; m++) begin : g_write_place
    a_write_place : assert property (@(posedge clk) disable iff (checks_off)
      macro_write[m] == ((grow != 2'd0 && write_pointer[1:0] == 2'(m)) || (grow == 2'd2 && write_next[1:0] == 2'(m))));
  end

`endif

endmodule
