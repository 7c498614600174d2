// One dot-product column: eight INT8 products, an adder tree and a 24-bit accumulator.
module aspp_column (
  input  logic               clock,
  input  logic [63:0]        weights,
  input  logic [63:0]        activations,
  input  logic               accumulate,
  input  logic               first,
  output logic signed [23:0] acc
);

  logic signed [7:0]  weight [8];
  logic signed [7:0]  activation [8];
  logic signed [7:0]  weight_operand [8];
  logic signed [7:0]  activation_operand [8];
  logic signed [15:0] product [8];
  logic signed [16:0] pair_sum [4];
  logic signed [18:0] sum;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      weight[k] = weights[8*k +: 8];
      activation[k] = activations[8*k +: 8];
    end
  end

  // OPERANDS
  // Registered next to the multipliers, so that the multiply starts from a local register and not
  // from the weight memory's word or the activation broadcast
  always_ff @(posedge clock) begin
    for (int k = 0; k < 8; k++) begin
      weight_operand[k] <= weight[k];
      activation_operand[k] <= activation[k];
    end
  end

  // MULTIPLY
  always_ff @(posedge clock) begin
    for (int k = 0; k < 8; k++) begin
      product[k] <= weight_operand[k] * activation_operand[k];
    end
  end

  // ADDER TREE
  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      pair_sum[i] <= product[2*i] + product[2*i+1];
    end
  end

  always_ff @(posedge clock) begin
    sum <= 19'(pair_sum[0]) + 19'(pair_sum[1]) + 19'(pair_sum[2]) + 19'(pair_sum[3]);
  end

  // ACCUMULATE
  always_ff @(posedge clock) begin
    if (accumulate) begin
      acc <= first ? 24'(sum) : acc + 24'(sum);
    end
  end

endmodule
