// Reset synchronizer: assertion and release both follow the clock.
module aspp_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_next,
  output logic reset
);

  logic pin_reset;
  logic normal_select;
  logic stage_first;
  logic stage_second;
  logic stage_logic;

  INVx1_ASAP7_75t_L u_pin_cell (
    .A (reset_n_in),
    .Y (pin_reset)
  );

  // Assertion is synchronized too, so that clock-gate enables, synchronous
  // resets and port gates never change between clock edges
  always_ff @(posedge clock) begin
    stage_first <= pin_reset;
    stage_second <= stage_first;
  end

  // The logic's reset follows one edge after the synchronizer. Port registers
  // take the synchronizer's output as the reset of the next cycle, so a port
  // closes on the edge at which the logic enters reset and stays off the
  // reset's fanout tree
  always_ff @(posedge clock) begin
    stage_logic <= stage_second;
  end

  // TEST-MODE BYPASS
  // Kit cells kept as they are, so that synthesis cannot fold the pin into
  // other terms where holding test_mode at 0 no longer blocks it
  INVx1_ASAP7_75t_L u_test_mode_cell (
    .A (test_mode),
    .Y (normal_select)
  );

  AO22x1_ASAP7_75t_L u_logic_select_cell (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (normal_select),
    .B2 (stage_logic),
    .Y  (reset)
  );

  AO22x1_ASAP7_75t_L u_port_select_cell (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (normal_select),
    .B2 (stage_second),
    .Y  (reset_next)
  );

endmodule
