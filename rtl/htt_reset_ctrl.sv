module htt_reset_ctrl #(
  parameter int NUM_BANKS = 12,
  parameter int ADDR_W = (NUM_BANKS == 12) ? 8 : 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_restart,
  output logic                 rst_link,
  output logic                 rst_ring,
  output logic                 rst_vote,
  output logic                 rst_config,
  output logic                 rst_test,
  output logic                 rst_peak,
  output logic                 rst_pipe,
  output logic [NUM_BANKS-1:0] rst_bank,
  output logic                 sweep_valid,
  output logic [ADDR_W-1:0]    sweep_addr
);

  // the sequence spans the minimum reset, so a shorter reset ends where the minimum one does
  localparam int STEP_W = ADDR_W + 1;
  localparam int SWEEP_FIRST = 4;
  localparam int DRAIN_FIRST = SWEEP_FIRST + (1 << ADDR_W);
  localparam int LAST_STEP = DRAIN_FIRST + 4 + 8 - 1;

  logic              rst_low;
  logic              port_low;
  logic              keep_config;
  logic              rst_low_last;
  logic              first_low;
  logic              restart;
  logic              held;
  logic              ended;
  logic              swept;
  logic [STEP_W-1:0] step;
  logic [STEP_W-1:0] position;
  logic              pipe_reset;
  logic              held_on;
  logic              sweep_step;

  // rst_n sample, and the memory test's restart as one more low sample
  always_ff @(posedge clk) begin
    rst_low <= ~rst_n | test_restart;
    rst_low_last <= rst_low;
    port_low <= ~rst_n;
  end

  // a restart keeps the configuration until rst_n itself is sampled low
  always_ff @(posedge clk) begin
    keep_config <= ~port_low & (keep_config | rst_low);
  end

  // the sequence also starts again whenever it ends under a low sample, so that a reset held
  // low from power-up passes every step within the minimum length from any counter state
  assign first_low = rst_low & ~rst_low_last;
  assign restart = rst_low & (~rst_low_last | ended);
  // after rst_n rises the block stays in reset until one whole sequence has run since the
  // first low sample, and a repeat under way is dropped
  assign held = rst_low | (~ended & ~swept);
  assign position = restart ? '0 : step;

  // sequence counter
  always_ff @(posedge clk) begin
    if (restart) begin
      step <= STEP_W'(1);
      ended <= 1'b0;
      if (first_low) begin
        swept <= 1'b0;
      end
    end else if (held) begin
      step <= step + STEP_W'(1);
      ended <= step >= STEP_W'(LAST_STEP);
      if (step >= STEP_W'(LAST_STEP)) begin
        swept <= 1'b1;
      end
    end else begin
      ended <= 1'b1;
    end
  end

  // Eight banks do not forward a write to a read of the same edge, so a repeat's step after which
  // the block leaves reset sends no slot, which would be written as the first vote reads its word.
  if (NUM_BANKS == 8) begin : g_sweep_held_on
    assign held_on = ~rst_n | test_restart | ~swept;
  end else begin : g_sweep_every_step
    assign held_on = 1'b1;
  end

  assign pipe_reset = held & (position < STEP_W'(SWEEP_FIRST));
  assign sweep_step = held & held_on & (position >= STEP_W'(SWEEP_FIRST)) & (position < STEP_W'(DRAIN_FIRST));

  // reset copies
  always_ff @(posedge clk) begin
    rst_link <= held;
    rst_ring <= held;
    rst_vote <= held;
    rst_config <= held & (port_low | ~(keep_config | rst_low));
    rst_test <= held;
    rst_peak <= held;
    rst_pipe <= pipe_reset;
    rst_bank <= {NUM_BANKS{pipe_reset}};
  end

  // clear sweep
  always_ff @(posedge clk) begin
    sweep_valid <= sweep_step;
    sweep_addr <= ADDR_W'(position - STEP_W'(SWEEP_FIRST));
  end

  // assertions
  // each relates the registers after an edge to the state before it, so they hold from any start
  a_low_holds_reset : assert property (@(posedge clk) rst_low |=> rst_link && rst_ring && rst_vote && rst_peak);

  a_sweep_in_reset : assert property (@(posedge clk) sweep_step |=> sweep_valid && rst_vote && rst_link && rst_peak);

  a_pipe_reset_in_reset : assert property (@(posedge clk) pipe_reset |=> rst_pipe && rst_vote && rst_link && rst_peak);

  a_leave_clean : assert property (@(posedge clk) !held |=> !rst_vote && !sweep_valid && !rst_pipe && rst_bank == '0);

  a_first_low_starts : assert property (@(posedge clk) first_low |=> !ended && !swept && step == STEP_W'(1));

endmodule
