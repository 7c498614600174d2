// Weight memory: four 256 x 256 banks shared by the array, parameter, pooling, depthwise and window reads.
module aspp_weight_mem #(
  parameter int COLUMNS = 8
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  test_enable,

  input  logic                  window_write,
  input  logic                  window_read,
  input  logic [1:0]            window_bank,
  input  logic [7:0]            window_address,
  input  logic [255:0]          window_write_data,
  output logic                  window_read_valid,
  output logic [255:0]          window_read_data,

  input  logic                  array_valid,
  input  logic                  array_fetch,
  input  logic                  array_pair,
  input  logic [7:0]            array_address,
  output logic [64*COLUMNS-1:0] array_weights,

  input  logic                  param_read_low,
  input  logic                  param_read_high,
  input  logic                  param_side,
  input  logic [7:0]            param_address,
  output logic                  param_grant_low,
  output logic                  param_grant_high,
  output logic [255:0]          param_low_data,
  output logic [255:0]          param_high_data,

  input  logic                  pool_weight_read,
  input  logic                  pool_weight_bank,
  input  logic [7:0]            pool_weight_address,
  output logic                  pool_weight_grant,
  output logic [255:0]          pool_weight_data,

  input  logic                  pool_bias_read,
  input  logic [7:0]            pool_bias_address,
  output logic                  pool_bias_grant,
  output logic [95:0]           pool_bias_data,

  output logic                  dw_slot,
  input  logic                  dw_read,
  input  logic                  dw_bank3,
  input  logic [7:0]            dw_address,
  output logic [255:0]          dw_data
);

  logic [3:0]   window_hit;
  logic [3:0]   array_hit;
  logic [3:0]   free;
  logic [3:0]   secondary;
  logic [7:0]   secondary_address [4];
  logic [3:0]   chip_enable;
  logic [3:0]   write_enable;
  logic [7:0]   address [4];
  logic [255:0] read_data [4];

  logic         dw_take_low;
  logic         dw_take_high;
  logic         param_take [4];
  logic         pool_weight_take [2];

  logic         window_capture;
  logic [1:0]   window_bank_held;
  logic         array_capture;
  logic         array_pair_held;
  logic         param_side_held;
  logic         pool_weight_bank_held;
  logic         dw_bank3_held;
  logic [511:0] weight_word;

  // BANK USE BY THE WINDOW AND THE ARRAY
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window_hit[i] = (window_write || window_read) && window_bank == 2'(i);
      array_hit[i] = array_fetch && array_pair == (i >= 2);
      free[i] = !window_hit[i] && !array_hit[i];
    end
  end

  // SECONDARY READS
  // The depthwise unit may read bank 2 or 3 whenever the array leaves both free; the parameter
  // and pooling reads then take the bank that it does not read
  assign dw_slot = free[2] && free[3];
  assign dw_take_low = dw_slot && dw_read && !dw_bank3;
  assign dw_take_high = dw_slot && dw_read && dw_bank3;

  assign param_grant_low = param_read_low && (param_side ? free[2] && !dw_take_low : free[0]);
  assign param_grant_high = param_read_high && (param_side ? free[3] && !dw_take_high : free[1]);
  assign param_take[0] = param_grant_low && !param_side;
  assign param_take[1] = param_grant_high && !param_side;
  assign param_take[2] = param_grant_low && param_side;
  assign param_take[3] = param_grant_high && param_side;

  assign pool_weight_grant = pool_weight_read && (pool_weight_bank ? free[1] && !param_take[1] : free[0] && !param_take[0]);
  assign pool_weight_take[0] = pool_weight_grant && !pool_weight_bank;
  assign pool_weight_take[1] = pool_weight_grant && pool_weight_bank;
  assign pool_bias_grant = pool_bias_read && free[3] && !dw_take_high && !param_take[3];

  assign secondary[0] = param_take[0] || pool_weight_take[0];
  assign secondary[1] = param_take[1] || pool_weight_take[1];
  assign secondary[2] = dw_take_low || param_take[2];
  assign secondary[3] = dw_take_high || param_take[3] || pool_bias_grant;
  assign secondary_address[0] = param_take[0] ? param_address : pool_weight_address;
  assign secondary_address[1] = param_take[1] ? param_address : pool_weight_address;
  assign secondary_address[2] = dw_take_low ? dw_address : param_address;
  assign secondary_address[3] = dw_take_high ? dw_address : param_take[3] ? param_address : pool_bias_address;

  // BANKS
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chip_enable[i] = window_hit[i] || array_hit[i] || secondary[i];
      write_enable[i] = window_hit[i] && window_write;
      address[i] = window_hit[i] ? window_address : array_hit[i] ? array_address : secondary_address[i];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank
    aspp_sram_256x256 u_sram (
      .clock        (clk),
      .reset        (core_reset),
      .test_enable  (test_enable),
      .chip_enable  (chip_enable[i]),
      .write_enable (write_enable[i]),
      .address      (address[i]),
      .write_data   (window_write_data),
      .read_data    (read_data[i])
    );
  end

  // READ SELECTS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_capture <= 1'b0;
      window_read_valid <= 1'b0;
      array_capture <= 1'b0;
    end
    else begin
      window_capture <= window_read;
      window_read_valid <= window_capture;
      array_capture <= array_fetch;
    end
  end

  always_ff @(posedge clk) begin
    window_bank_held <= window_bank;
    array_pair_held <= array_pair;
    param_side_held <= param_side;
    pool_weight_bank_held <= pool_weight_bank;
    dw_bank3_held <= dw_bank3;
  end

  assign param_low_data = param_side_held ? read_data[2] : read_data[0];
  assign param_high_data = param_side_held ? read_data[3] : read_data[1];
  assign pool_weight_data = pool_weight_bank_held ? read_data[1] : read_data[0];
  // Pooling bias records keep only their bias field
  assign pool_bias_data = {read_data[3][215:192], read_data[3][151:128], read_data[3][87:64], read_data[3][23:0]};
  assign dw_data = dw_bank3_held ? read_data[3] : read_data[2];

  // ARRAY WEIGHT REGISTER
  // Window reads come only while the array is idle, so they borrow its lower half
  if (COLUMNS == 8) begin : g_word_direct
    always_ff @(posedge clk) begin
      if (!core_reset) begin
        assert (array_valid == array_fetch);
      end
    end

    always_ff @(posedge clk) begin
      if (window_capture) begin
        weight_word[255:0] <= read_data[window_bank_held];
      end
      else if (array_capture) begin
        weight_word <= array_pair_held ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
      end
    end
  end
  else begin : g_word_shift
    logic array_shift;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        array_shift <= 1'b0;
      end
      else begin
        array_shift <= array_valid && !array_fetch;
      end
    end

    // Fewer columns use a pair over several cycles, COLUMNS records a cycle
    always_ff @(posedge clk) begin
      if (window_capture) begin
        weight_word[255:0] <= read_data[window_bank_held];
      end
      else if (array_capture) begin
        weight_word <= array_pair_held ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};
      end
      else if (array_shift) begin
        weight_word <= weight_word >> (64 * COLUMNS);
      end
    end
  end

  assign array_weights = weight_word[64*COLUMNS-1:0];
  assign window_read_data = weight_word[255:0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset && dw_read) begin
      assert (dw_slot);
    end
  end

endmodule
