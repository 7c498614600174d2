// Reset synchronizer: assertion and release both follow the clock.
module aspp_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic stage_first;
  logic stage_second;

  // Assertion is synchronized too, so that clock-gate enables, synchronous
  // resets and port gates never change between clock edges
  always_ff @(posedge clock) begin
    stage_first <= ~reset_n_in;
    stage_second <= stage_first;
  end

  // Test mode takes the pin directly, so scan can control the reset
  assign reset = test_mode ? ~reset_n_in : stage_second;

endmodule
