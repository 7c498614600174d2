// Line buffer: forty row slots in twenty SRAMs, with the tap register behind a one-hot bank select.
module aspp_line_buffer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,

  input  logic         write_request,
  input  logic [1:0]   write_group,
  input  logic [3:0]   write_pair,
  input  logic [5:0]   write_x,
  input  logic [255:0] write_data,
  output logic         write_grant,

  input  logic         read_enable,
  input  logic [1:0]   read_group,
  input  logic [3:0]   read_pair,
  input  logic [5:0]   read_x,
  input  logic         read_half,
  output logic [127:0] read_data
);

  logic [9:0]   read_pair_hit;
  logic [9:0]   write_pair_hit;
  logic [19:0]  read_hit;
  logic [19:0]  write_hit;
  logic [19:0]  read_select;
  logic [127:0] bank_data [20];
  logic [127:0] tap_next;

  // ARBITRATION
  // The fetcher has priority; the writer's pixel waits for a cycle in which its pair is not read
  assign write_grant = ~(read_enable & (read_pair == write_pair));

  always_comb begin
    for (int p = 0; p < 10; p++) begin
      read_pair_hit[p] = read_enable & (read_pair == p[3:0]);
      write_pair_hit[p] = write_request & write_grant & (write_pair == p[3:0]);
    end
    for (int i = 0; i < 20; i++) begin
      read_hit[i] = read_pair_hit[i % 10] & (read_half == (i >= 10));
      write_hit[i] = write_pair_hit[i % 10];
    end
  end

  // BANKS
  for (genvar i = 0; i < 20; i++) begin : g_bank
    aspp_sram_256x128 u_sram (
      .clock        (clk),
      .reset        (core_reset),
      .test_enable  (test_enable),
      .chip_enable  (read_hit[i] | write_hit[i]),
      .write_enable (write_hit[i]),
      .address      (read_pair_hit[i % 10] ? {read_group, read_x} : {write_group, write_x}),
      .write_data   (write_data[128*(i / 10) +: 128]),
      .read_data    (bank_data[i])
    );
  end

  // TAP REGISTER
  // Only the registered one-hot select stands between the macros and the tap register;
  // with no bank selected (a zero tap or no read) the register takes zero
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_select <= 20'd0;
    end
    else begin
      read_select <= read_hit;
    end
  end

  always_comb begin
    tap_next = 128'd0;
    for (int i = 0; i < 20; i++) begin
      tap_next = tap_next | (bank_data[i] & {128{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    read_data <= tap_next;
  end

endmodule
