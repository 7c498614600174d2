// Reset synchronizer: assertion and release both follow the clock.
module aspp_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic port_reset,
  output logic reset
);

  logic stage_first;
  logic stage_second;
  logic stage_logic;

  // Assertion is synchronized too, so that clock-gate enables, synchronous
  // resets and port gates never change between clock edges
  always_ff @(posedge clock) begin
    stage_first <= ~reset_n_in;
    stage_second <= stage_first;
  end

  // The logic's reset follows one edge after the synchronizer. The port gates
  // close with the synchronizer and open with the logic, so no transfer meets
  // logic in reset, and they stay off the reset's fanout tree
  always_ff @(posedge clock) begin
    stage_logic <= stage_second;
  end

  // Test mode takes the pin directly, so scan can control the reset
  assign port_reset = test_mode ? ~reset_n_in : stage_second | stage_logic;
  assign reset = test_mode ? ~reset_n_in : stage_logic;

endmodule
