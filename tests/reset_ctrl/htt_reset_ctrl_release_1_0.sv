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
  logic              fresh;
  logic              restart;
  logic              active;
  logic              ended;
  logic [STEP_W-1:0] step;
  logic [STEP_W-1:0] position;
  logic              pipe_reset;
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

  // an unknown earlier sample counts as high, so the first low sample after power-up starts the sequence
  always_comb begin
    fresh = 1'b1;
    if (rst_low_last) begin
      fresh = 1'b0;
    end
  end

  assign restart = rst_low & fresh;
  assign active = restart | ~ended;
  assign position = restart ? '0 : step;

  // sequence counter
  always_ff @(posedge clk) begin
    if (restart) begin
      step <= STEP_W'(1);
      ended <= 1'b0;
    end else if (!ended) begin
      step <= step + STEP_W'(1);
      ended <= step == STEP_W'(LAST_STEP);
    end
  end

  assign pipe_reset = active & (position < STEP_W'(SWEEP_FIRST));
  assign sweep_step = active & (position >= STEP_W'(SWEEP_FIRST)) & (position < STEP_W'(DRAIN_FIRST));

  // reset copies
  always_ff @(posedge clk) begin
    rst_link <= rst_low | ~ended;
    rst_ring <= rst_low | ~ended;
    rst_vote <= rst_low | ~ended;
    rst_config <= (rst_low | ~ended) & (port_low | ~(keep_config | rst_low));
    rst_test <= rst_low | ~ended;
    rst_peak <= rst_low | ~ended;
    rst_pipe <= pipe_reset;
    rst_bank <= {NUM_BANKS{pipe_reset}};
  end

  // clear sweep
  always_ff @(posedge clk) begin
    sweep_valid <= sweep_step;
    sweep_addr <= ADDR_W'(position - STEP_W'(SWEEP_FIRST));
  end

  // assertions
  // the order of the pipeline reset and the sweep is left to the testbench, because from a random
  // power-up state the copies disagree until the first reset and an assertion here would fire then
  a_low_holds_reset : assert property (@(posedge clk) rst_low |=> rst_link && rst_ring && rst_vote && rst_peak);

  a_end_after_sweep : assert property (@(posedge clk) disable iff (rst_low) $fell(rst_vote) |-> !sweep_valid && !rst_pipe);

endmodule
