// Single-port SRAM wrapper with its own clock gate.
module aspp_sram_256x128 (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]  address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic sram_clock;

  // Held open in reset so that the macro sees the reset cycles
  aspp_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (chip_enable | reset),
    .test_enable (test_enable),
    .gated_clock (sram_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (sram_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
