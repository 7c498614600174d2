// Dot-product array: COLUMNS columns on one broadcast of eight activations.
module aspp_dot_array #(
  parameter int COLUMNS = 8
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  test_enable,

  input  logic                  step_valid,
  input  logic                  step_first,
  input  logic                  step_last,
  input  logic                  step_projection,
  input  logic [63:0]           act_data,
  input  logic [63:0]           branch_data,
  input  logic [64*COLUMNS-1:0] weights,

  output logic                  acc_done,
  output logic [24*COLUMNS-1:0] acc
);

  logic        array_clock;
  logic        working;
  logic [63:0] activations;
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic        multiply_valid;
  logic        multiply_first;
  logic        multiply_last;
  logic        tree_valid;
  logic        tree_first;
  logic        tree_last;
  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic        acc_valid;
  logic        acc_first;
  logic        acc_last;

  // CLOCK GATE
  assign working = step_valid | operand_valid | multiply_valid | tree_valid | sum_valid | acc_valid | acc_done;

  aspp_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (working | core_reset),
    .test_enable (test_enable),
    .gated_clock (array_clock)
  );

  // ACTIVATION REGISTER
  always_ff @(posedge array_clock) begin
    activations <= step_projection ? branch_data : act_data;
  end

  // STEP FLAGS
  always_ff @(posedge array_clock) begin
    if (core_reset) begin
      operand_valid <= 1'b0;
      multiply_valid <= 1'b0;
      tree_valid <= 1'b0;
      sum_valid <= 1'b0;
      acc_valid <= 1'b0;
      acc_done <= 1'b0;
    end
    else begin
      operand_valid <= step_valid;
      multiply_valid <= operand_valid;
      tree_valid <= multiply_valid;
      sum_valid <= tree_valid;
      acc_valid <= sum_valid;
      acc_done <= acc_valid & acc_last;
    end
  end

  always_ff @(posedge array_clock) begin
    operand_first <= step_first;
    operand_last <= step_last;
    multiply_first <= operand_first;
    multiply_last <= operand_last;
    tree_first <= multiply_first;
    tree_last <= multiply_last;
    sum_first <= tree_first;
    sum_last <= tree_last;
    acc_first <= sum_first;
    acc_last <= sum_last;
  end

  // COLUMNS
  for (genvar c = 0; c < COLUMNS; c++) begin : u_column
    aspp_column u_mac (
      .clock       (array_clock),
      .weights     (weights[64*c +: 64]),
      .activations (activations),
      .accumulate  (acc_valid),
      .first       (acc_first),
      .acc         (acc[24*c +: 24])
    );
  end

endmodule
