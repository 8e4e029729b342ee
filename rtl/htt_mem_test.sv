module htt_mem_test #(
  parameter int NUM_BANKS = 12,
  parameter int ADDR_W = (NUM_BANKS == 12) ? 8 : 9,
  parameter int NUM_MACROS = 4 + NUM_BANKS
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_test,
  input  logic                  test_start,
  input  logic [7:0]            test_options,
  input  logic [6:0]            drop_add,
  input  logic                  quiet,
  output logic                  test_hold,
  output logic [41:0]           test_bus,
  input  logic [3*37-1:0]       column_chain,
  input  logic [NUM_MACROS-1:0] macro_fail,
  output logic                  ring_reset,
  output logic                  inject_valid,
  output logic                  inject_two,
  output logic [31:0]           inject_first,
  output logic [31:0]           inject_second,
  output logic                  ring_ready,
  input  logic                  rec_valid,
  input  logic [31:0]           rec_data,
  output logic                  slot_valid,
  output logic                  slot_vote,
  output logic                  slot_mask_full,
  output logic [ADDR_W-1:0]     slot_addr,
  output logic [7:0]            slot_tag,
  output logic                  result_valid,
  output logic [47:0]           result_word,
  output logic                  restart
);

  localparam logic [3:0] IDLE       = 4'd0;
  localparam logic [3:0] DRAIN      = 4'd1;
  localparam logic [3:0] SETTLE     = 4'd2;
  localparam logic [3:0] ENTRY      = 4'd3;
  localparam logic [3:0] MARCH      = 4'd4;
  localparam logic [3:0] EXIT       = 4'd5;
  localparam logic [3:0] RING_RESET = 4'd6;
  localparam logic [3:0] RING_LOAD  = 4'd7;
  localparam logic [3:0] RING_READ  = 4'd8;
  localparam logic [3:0] BANK       = 4'd9;
  localparam logic [3:0] TAIL       = 4'd10;
  localparam logic [3:0] RESULT     = 4'd11;
  localparam logic [3:0] RESTART    = 4'd12;

  localparam int BANK_WORDS = 1 << ADDR_W;
  localparam int LAST_PASS = (NUM_BANKS == 8) ? 10 : 8;
  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  logic [3:0]  state;
  logic [9:0]  count;
  logic [2:0]  element;
  logic        solid;
  logic        second_op;
  logic [3:0]  pass;
  logic        gap;
  logic [7:0]  options;

  logic [10:0] load_index;
  logic [10:0] load_left;
  logic        load_first;
  logic        load_two;
  logic [10:0] read_index;
  logic [10:0] read_left;
  logic        ring_pass;

  logic [15:0] signature;
  logic [15:0] dropped;
  logic [3:0]  ring_fail;
  logic        first_seen;
  logic [3:0]  first_index;
  logic [31:0] first_lanes;
  logic [1:0]  first_phase;
  logic [1:0]  compare_phase;

  logic        bist_request;

  // march operation of this cycle
  logic        march_read;
  logic        march_write;
  logic        march_value;
  logic [8:0]  march_addr;
  logic        march_last;
  logic        descending;

  // bank slot of this cycle
  logic        bank_vote;
  logic [8:0]  bank_addr;
  logic [7:0]  bank_tag;
  logic [2:0]  bank_count;
  logic [7:0]  bank_expected_tag;
  logic        bank_last_slot;
  logic [9:0]  bank_slots;

  logic        load_words_two;
  logic [10:0] load_step;

  logic [15:0] operation;
  logic        operation_valid;
  logic [16:0] compare_now;
  logic [16:0] compare_delay;

  logic        popped;
  logic [31:0] popped_word;
  logic [10:0] popped_index;
  logic [31:0] ring_difference;
  logic        ring_fail_now;
  logic [1:0]  ring_invert;

  logic [36:0] chain [3];
  logic        chain_valid;
  logic [3:0]  chain_index;
  logic [31:0] chain_lanes;
  logic [16:0] dropped_sum;

  // the low field bits mix n[3:2] in, so that every data pin of every macro sees both values
  function automatic logic [31:0] pattern(input logic [10:0] n);
    logic [9:0] field;
    field = {n[9:2], n[1:0] ^ n[3:2]};
    return {n[10], n[10] & n[9], ~field, field, ~field};
  endfunction

  function automatic logic [13:0] march_classes(input logic value, input logic checkerboard, input logic low);
    logic [1:0] lane;
    lane[0] = value ^ (checkerboard & low);
    lane[1] = value ^ (checkerboard & ~low);
    return {lane[1], lane[0], lane[1], lane[0], lane[1], lane[0], lane[1], lane[0],
            lane[1], lane[0], lane[1], lane[0], lane[1], lane[0]};
  endfunction

  // clocked only from the start word to the end of the restart
  logic sequence_enable;
  logic sequence_clk;

  assign sequence_enable = (state != IDLE) | test_start | rst_test;

  htt_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (sequence_enable),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  // march element decode
  assign descending = element == 3'd3 || element == 3'd4;
  assign march_read = state == MARCH && element != 3'd0 && !second_op;
  assign march_write = state == MARCH && (element == 3'd0 || (element != 3'd5 && second_op));
  assign march_value = march_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign march_addr = descending ? ~count[8:0] : count[8:0];
  assign march_last = (element == 3'd0 || element == 3'd5 || second_op) && count == 10'd511;

  // bank passes
  assign bank_slots = (pass == 4'd9) ? 10'd256 : 10'(BANK_WORDS);
  assign bank_vote = pass != 4'd9;
  assign bank_addr = 9'(count[ADDR_W-1:0]);
  assign bank_tag = (pass >= 4'd9) ? bank_addr[7:0] : bank_addr[7:0] ^ {8{bank_addr[8]}};
  assign bank_count = (pass == 4'd1 || pass == 4'd10) ? 3'd0 : 3'(pass - 4'd1);
  assign bank_expected_tag = (pass == 4'd1) ? 8'd0 : bank_tag;
  assign bank_last_slot = count == bank_slots - 10'd1;

  // hit buffer loads, two words and one in turn after a lone first
  assign load_words_two = !load_first && load_two && load_left >= 11'd2;
  assign load_step = load_words_two ? 11'd2 : 11'd1;

  // operation word for the signature
  always_comb begin
    operation_valid = 1'b0;
    operation = 16'd0;
    if (state == MARCH) begin
      operation_valid = 1'b1;
      operation = {2'b10, march_write, march_value, ~solid, 2'b00, march_addr};
    end else if (state == RING_LOAD) begin
      operation_valid = 1'b1;
      operation = {2'b01, load_words_two, 2'b00, load_index};
    end else if (state == BANK && !gap) begin
      operation_valid = 1'b1;
      operation = {2'b11, bank_vote, ~bank_vote, 3'b000, bank_addr};
    end
  end

  // compare fields of this cycle, sent one edge after the operation and registered again in the
  // collars
  always_comb begin
    compare_now = 17'd0;
    if (march_read) begin
      compare_now = {march_classes(march_value, ~solid, march_addr[0]), march_addr[8], 1'b0, 1'b1};
    end else if (state == BANK && !gap && bank_vote) begin
      compare_now = {bank_expected_tag, {2{bank_count[2]}}, {2{bank_count[1]}}, {2{bank_count[0]}}, 1'b0, 1'b1, 1'b0};
    end
  end

  // sequence
  always_ff @(posedge sequence_clk) begin
    if (rst_test) begin
      state <= IDLE;
      count <= 10'd0;
      element <= 3'd0;
      solid <= 1'b0;
      second_op <= 1'b0;
      pass <= 4'd1;
      gap <= 1'b0;
      ring_pass <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (test_start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          count <= 10'd0;
          if (quiet) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          count <= count + 10'd1;
          if (count == 10'd63) begin
            state <= ENTRY;
            count <= 10'd0;
          end
        end
        ENTRY: begin
          count <= count + 10'd1;
          if (count == 10'd3) begin
            state <= MARCH;
            count <= 10'd0;
            element <= 3'd0;
            solid <= 1'b0;
            second_op <= 1'b0;
          end
        end
        MARCH: begin
          if (element == 3'd0 || element == 3'd5 || second_op) begin
            second_op <= 1'b0;
            count <= count + 10'd1;
            if (march_last) begin
              count <= 10'd0;
              element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
              if (element == 3'd5) begin
                solid <= 1'b1;
                if (solid) begin
                  state <= EXIT;
                end
              end
            end
          end else begin
            second_op <= 1'b1;
          end
        end
        EXIT: begin
          count <= count + 10'd1;
          if (count == 10'd11) begin
            state <= RING_RESET;
            count <= 10'd0;
            ring_pass <= 1'b0;
          end
        end
        RING_RESET: begin
          state <= RING_LOAD;
        end
        RING_LOAD: begin
          if (load_left == load_step) begin
            state <= RING_READ;
          end
        end
        RING_READ: begin
          if (rec_valid && ring_ready && read_left == 11'd1) begin
            if (ring_pass) begin
              state <= BANK;
              pass <= 4'd1;
              count <= 10'd0;
              gap <= 1'b0;
            end else begin
              state <= RING_LOAD;
              ring_pass <= 1'b1;
            end
          end
        end
        BANK: begin
          count <= count + 10'd1;
          if (!gap && bank_last_slot) begin
            gap <= 1'b1;
            count <= 10'd0;
          end else if (gap && count == 10'd3) begin
            gap <= 1'b0;
            count <= 10'd0;
            pass <= pass + 4'd1;
            if (pass == 4'(LAST_PASS)) begin
              state <= TAIL;
            end
          end
        end
        TAIL: begin
          count <= count + 10'd1;
          if (count == 10'd7) begin
            state <= RESULT;
            count <= 10'd0;
          end
        end
        RESULT: begin
          count <= count + 10'd1;
          if (count == 10'd2) begin
            state <= RESTART;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // hit buffer pass counters
  always_ff @(posedge sequence_clk) begin
    if (state == RING_RESET || (state == RING_READ && read_left == 11'd1 && rec_valid && ring_ready)) begin
      load_index <= ring_pass || state == RING_READ ? 11'd1023 : 11'd2047;
      load_left <= 11'd1025;
      load_first <= 1'b1;
      load_two <= 1'b1;
      read_index <= ring_pass || state == RING_READ ? 11'd1023 : 11'd2047;
      read_left <= 11'd1025;
    end else if (state == RING_LOAD) begin
      load_index <= load_index + load_step;
      load_left <= load_left - load_step;
      load_first <= 1'b0;
      load_two <= load_first | ~load_words_two;
    end else if (state == RING_READ && rec_valid && ring_ready) begin
      read_index <= read_index + 11'd1;
      read_left <= read_left - 11'd1;
    end
  end

  // hit buffer loads and takes
  always_ff @(posedge sequence_clk) begin
    if (rst_test) begin
      ring_reset <= 1'b0;
      inject_valid <= 1'b0;
      inject_two <= 1'b0;
      ring_ready <= 1'b0;
    end else begin
      ring_reset <= state == EXIT && count == 10'd11;
      inject_valid <= state == RING_LOAD;
      inject_two <= state == RING_LOAD && load_words_two;
      ring_ready <= (state == RING_READ && !(rec_valid && ring_ready && read_left == 11'd1))
                  || (state == RING_LOAD && load_left == load_step);
    end
  end

  always_ff @(posedge sequence_clk) begin
    inject_first <= pattern(load_index);
    inject_second <= pattern(load_index + 11'd1);
  end

  // hit buffer compare at the queue head
  always_ff @(posedge sequence_clk) begin
    popped <= ~rst_test & (state == RING_READ) & rec_valid & ring_ready;
    popped_word <= rec_data;
    popped_index <= read_index;
  end

  assign ring_invert = {2{options[4] | (options[3:0] == {2'b00, popped_index[1:0]})}} & options[6:5];


  logic [31:0] popped_expected;

  assign popped_expected = pattern(popped_index);

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      ring_difference[l] = popped_word[l] ^ popped_expected[l] ^ ring_invert[l % 2];
    end
  end

  assign ring_fail_now = popped & (|ring_difference);

  // bank slots
  always_ff @(posedge sequence_clk) begin
    if (rst_test) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= state == BANK && !gap;
    end
  end

  always_ff @(posedge sequence_clk) begin
    slot_vote <= bank_vote;
    slot_mask_full <= pass <= 4'd8;
    slot_addr <= bank_addr[ADDR_W-1:0];
    slot_tag <= bank_tag;
  end

  // test bus
  assign bist_request = state == ENTRY || state == MARCH || (state == EXIT && count < 10'd4);

  always_ff @(posedge sequence_clk) begin
    compare_delay <= rst_test ? 17'd0 : compare_now;
  end

  always_ff @(posedge sequence_clk) begin
    test_bus[0] <= ~rst_test & bist_request;
    test_bus[1] <= ~rst_test & march_read;
    test_bus[2] <= ~rst_test & march_write;
    test_bus[3] <= descending;
    test_bus[12:4] <= march_addr;
    test_bus[13] <= march_value ^ (~solid & march_addr[0]);
    test_bus[14] <= march_value ^ (~solid & ~march_addr[0]);
    test_bus[31:15] <= compare_delay;
    test_bus[39:32] <= options;
    test_bus[40] <= state == ENTRY;
    test_bus[41] <= ~rst_test & (state >= ENTRY) & (state <= RESULT);
  end

  // phase of a failing compare as the lane chains bring it, the last ones within the exit or tail
  assign compare_phase = ring_fail_now ? 2'd2
                       : (state == MARCH || state == EXIT) ? 2'd1
                       : (state == BANK || state == TAIL) ? 2'd3
                       : 2'd0;

  // first failing compare, lowest column first, the hit buffer's queue compare in its phase
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      chain[c] = column_chain[c*37 +: 37];
    end
    chain_valid = 1'b0;
    chain_index = 4'd0;
    chain_lanes = 32'd0;
    for (int c = 2; c >= 0; c--) begin
      if (chain[c][0]) begin
        chain_valid = 1'b1;
        chain_index = chain[c][4:1];
        chain_lanes = chain[c][36:5];
      end
    end
    if (ring_fail_now) begin
      chain_valid = 1'b1;
      chain_index = {2'b00, popped_index[1:0]};
      chain_lanes = ring_difference;
    end
  end

  assign dropped_sum = {1'b0, dropped} + {10'd0, drop_add};

  always_ff @(posedge sequence_clk) begin
    if (state == IDLE) begin
      options <= test_options;
      signature <= 16'hffff;
      dropped <= {9'd0, drop_add};
      ring_fail <= 4'd0;
      first_seen <= 1'b0;
      first_index <= 4'd0;
      first_lanes <= 32'd0;
      first_phase <= 2'd0;
    end else begin
      if (operation_valid) begin
        signature <= {signature[14:0], 1'b0} ^ (signature[15] ? POLYNOMIAL : 16'd0) ^ operation;
      end
      if (state != TAIL && state != RESULT && state != RESTART) begin
        dropped <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
      end
      if (ring_fail_now) begin
        ring_fail[popped_index[1:0]] <= 1'b1;
      end
      if (!first_seen && chain_valid) begin
        first_seen <= 1'b1;
        first_index <= chain_index;
        first_lanes <= chain_lanes;
        first_phase <= compare_phase;
      end
    end
  end

  // result words, then the restart
  logic [15:0] fail_bits;

  assign fail_bits = 16'(macro_fail) | {12'd0, ring_fail};

  always_ff @(posedge sequence_clk) begin
    if (rst_test) begin
      result_valid <= 1'b0;
      result_word <= 48'd0;
      restart <= 1'b0;
      test_hold <= 1'b0;
    end else begin
      result_valid <= state == RESULT;
      result_word <= 48'd0;
      if (state == RESULT) begin
        case (count[1:0])
          2'd0: result_word <= {4'b1100, fail_bits, signature, first_index, first_seen, first_phase, 5'd0};
          2'd1: result_word <= {4'b1101, dropped, 28'd0};
          default: result_word <= {4'b1110, first_lanes, 12'd0};
        endcase
      end
      restart <= state == RESTART;
      test_hold <= state >= ENTRY;
    end
  end

  // assertions
`ifndef SYNTHESIS
  // A scan load may leave any state, so the checks pause from the first shift edge until the
  // reset copy has been set after it.
  bit   scan_loaded;
  logic checks_off;

  initial scan_loaded = 1'b0;

  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      scan_loaded <= 1'b1;
    end else if (rst_test === 1'b1) begin
      scan_loaded <= 1'b0;
    end
  end

  assign checks_off = rst_test !== 1'b0 || scan_en !== 1'b0 || scan_loaded;

  a_one_operation : assert property (@(posedge clk) disable iff (checks_off)
    !(march_read && march_write));

  a_hold_quiet : assert property (@(posedge clk) disable iff (checks_off)
    test_hold |-> !test_start);

`endif

endmodule
