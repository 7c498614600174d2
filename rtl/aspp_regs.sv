// Control and status registers and the weight window, in the core domain.
module aspp_regs #(
  parameter int COLUMNS = 8
) (
  input  logic         clk,
  input  logic         core_reset,

  input  logic         request_valid,
  input  logic         request_write,
  input  logic [11:0]  request_address,
  input  logic [31:0]  request_write_data,
  input  logic [3:0]   request_strobe,
  output logic         response_valid,
  output logic [31:0]  response_read_data,
  output logic         response_error,

  output logic         enable,
  output logic [6:0]   map_width,
  output logic [5:0]   map_height,
  output logic [15:0]  pool_recip,

  input  logic         error_short_row,
  input  logic         error_long_row,
  input  logic         error_dropped,
  input  logic         error_early_start,
  input  logic         frame_started,
  input  logic         frame_done,
  input  logic         frame_open,
  input  logic         array_busy,
  input  logic         output_busy,

  output logic         window_write,
  output logic         window_read,
  output logic [1:0]   window_bank,
  output logic [7:0]   window_address,
  output logic [255:0] window_write_data,
  input  logic         window_read_valid,
  input  logic [255:0] window_read_data
);

  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL         = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
  localparam logic [11:0] ADDRESS_MAP_SIZE     = 12'h00C;
  localparam logic [11:0] ADDRESS_POOL_RECIP   = 12'h010;
  localparam logic [11:0] ADDRESS_ERROR        = 12'h014;
  localparam logic [11:0] ADDRESS_FRAMES_IN    = 12'h018;
  localparam logic [11:0] ADDRESS_FRAMES_OUT   = 12'h01C;
  localparam logic [11:0] ADDRESS_SHORT_ROWS   = 12'h020;
  localparam logic [11:0] ADDRESS_LONG_ROWS    = 12'h024;
  localparam logic [11:0] ADDRESS_DROPPED      = 12'h028;
  localparam logic [11:0] ADDRESS_EARLY_STARTS = 12'h02C;
  localparam logic [11:0] ADDRESS_WEIGHT_ADDR  = 12'h040;
  localparam logic [11:0] ADDRESS_WEIGHT_DATA  = 12'h044;

  localparam logic [31:0] ID_VALUE = {24'h415350, 8'(COLUMNS)};

  logic        frame_open_seen;
  logic        array_busy_seen;
  logic        output_busy_seen;
  logic        idle;
  logic        guard_open;

  logic [3:0]  error_bits;
  logic [15:0] frames_in;
  logic [15:0] frames_out;
  logic [15:0] short_rows;
  logic [15:0] long_rows;
  logic [15:0] dropped;
  logic [15:0] early_starts;

  logic [2:0]  weight_lane;
  logic [7:0]  weight_word;
  logic [1:0]  weight_bank;
  logic [12:0] weight_pointer;
  logic [2:0]  read_lane;
  logic        read_pending;

  logic [31:0] byte_mask;
  logic [31:0] read_value;
  logic        refused;
  logic        accepted_write;
  logic [6:0]  merged_width;
  logic [5:0]  merged_height;
  logic [15:0] merged_pool_recip;
  logic [12:0] merged_pointer;
  logic [31:0] merged_lane;
  logic        size_in_range;
  logic        write_hit_ctrl;
  logic        write_hit_map_size;
  logic        write_hit_pool_recip;
  logic        write_hit_error;
  logic        write_hit_pointer;
  logic        weight_access;
  logic        weight_store;
  logic        weight_fetch;

  // STATUS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_open_seen <= 1'b0;
      array_busy_seen <= 1'b0;
      output_busy_seen <= 1'b0;
    end
    else begin
      frame_open_seen <= frame_open;
      array_busy_seen <= array_busy;
      output_busy_seen <= output_busy;
    end
  end

  assign idle = ~(frame_open_seen | array_busy_seen | output_busy_seen);
  assign guard_open = ~enable & idle;

  // WRITE DATA
  assign byte_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
  assign weight_pointer = {weight_bank, weight_word, weight_lane};

  assign merged_width = request_strobe[0] ? request_write_data[6:0] : map_width;
  assign merged_height = request_strobe[2] ? request_write_data[21:16] : map_height;
  assign merged_pool_recip = (pool_recip & ~byte_mask[15:0]) | (request_write_data[15:0] & byte_mask[15:0]);
  assign merged_pointer = (weight_pointer & ~byte_mask[12:0]) | (request_write_data[12:0] & byte_mask[12:0]);
  assign merged_lane = (window_write_data[32*weight_lane +: 32] & ~byte_mask) | (request_write_data & byte_mask);

  assign size_in_range = (merged_width >= 7'd1) & (merged_width <= 7'd64) & (merged_height >= 6'd1) & (merged_height <= 6'd40);

  // DECODE
  always_comb begin
    read_value = '0;
    refused = 1'b0;

    case (request_address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
        refused = request_write;
      end

      ADDRESS_CTRL: begin
        read_value = {31'b0, enable};
      end

      ADDRESS_STATUS: begin
        read_value = {28'b0, output_busy_seen, array_busy_seen, frame_open_seen, idle};
        refused = request_write;
      end

      ADDRESS_MAP_SIZE: begin
        read_value = {10'b0, map_height, 9'b0, map_width};
        refused = request_write & ~(guard_open & size_in_range);
      end

      ADDRESS_POOL_RECIP: begin
        read_value = {16'b0, pool_recip};
        refused = request_write & ~guard_open;
      end

      ADDRESS_ERROR: begin
        read_value = {28'b0, error_bits};
      end

      ADDRESS_FRAMES_IN: begin
        read_value = {16'b0, frames_in};
        refused = request_write;
      end

      ADDRESS_FRAMES_OUT: begin
        read_value = {16'b0, frames_out};
        refused = request_write;
      end

      ADDRESS_SHORT_ROWS: begin
        read_value = {16'b0, short_rows};
      end

      ADDRESS_LONG_ROWS: begin
        read_value = {16'b0, long_rows};
      end

      ADDRESS_DROPPED: begin
        read_value = {16'b0, dropped};
      end

      ADDRESS_EARLY_STARTS: begin
        read_value = {16'b0, early_starts};
      end

      ADDRESS_WEIGHT_ADDR: begin
        read_value = {19'b0, weight_pointer};
      end

      ADDRESS_WEIGHT_DATA: begin
        refused = ~guard_open;
      end

      default: begin
        refused = 1'b1;
      end
    endcase
  end

  assign accepted_write = request_valid & request_write & ~refused;
  assign write_hit_ctrl = accepted_write & (request_address == ADDRESS_CTRL);
  assign write_hit_map_size = accepted_write & (request_address == ADDRESS_MAP_SIZE);
  assign write_hit_pool_recip = accepted_write & (request_address == ADDRESS_POOL_RECIP);
  assign write_hit_error = accepted_write & (request_address == ADDRESS_ERROR);
  assign write_hit_pointer = accepted_write & (request_address == ADDRESS_WEIGHT_ADDR);

  assign weight_access = request_valid & ~refused & (request_address == ADDRESS_WEIGHT_DATA);
  assign weight_store = weight_access & request_write;
  assign weight_fetch = weight_access & ~request_write;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      map_width <= 7'd64;
      map_height <= 6'd40;
      pool_recip <= 16'h001A;
    end
    else begin
      if (write_hit_ctrl && request_strobe[0]) begin
        enable <= request_write_data[0];
      end

      if (write_hit_map_size) begin
        map_width <= merged_width;
        map_height <= merged_height;
      end

      if (write_hit_pool_recip) begin
        pool_recip <= merged_pool_recip;
      end
    end
  end

  // ERROR BITS
  // A bit set by the datapath in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_bits <= '0;
    end
    else begin
      error_bits <= (error_bits & ~({4{write_hit_error & request_strobe[0]}} & request_write_data[3:0]))
                  | {error_early_start, error_dropped, error_long_row, error_short_row};
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frames_in <= '0;
      frames_out <= '0;
    end
    else begin
      if (frame_started) begin
        frames_in <= frames_in + 16'd1;
      end

      if (frame_done) begin
        frames_out <= frames_out + 16'd1;
      end
    end
  end

  // Any write clears a counter, and wins over an increment in the same cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      short_rows <= '0;
      long_rows <= '0;
      dropped <= '0;
      early_starts <= '0;
    end
    else begin
      if (accepted_write && request_address == ADDRESS_SHORT_ROWS) begin
        short_rows <= '0;
      end
      else if (error_short_row && short_rows != 16'hFFFF) begin
        short_rows <= short_rows + 16'd1;
      end

      if (accepted_write && request_address == ADDRESS_LONG_ROWS) begin
        long_rows <= '0;
      end
      else if (error_long_row && long_rows != 16'hFFFF) begin
        long_rows <= long_rows + 16'd1;
      end

      if (accepted_write && request_address == ADDRESS_DROPPED) begin
        dropped <= '0;
      end
      else if (error_dropped && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end

      if (accepted_write && request_address == ADDRESS_EARLY_STARTS) begin
        early_starts <= '0;
      end
      else if (error_early_start && early_starts != 16'hFFFF) begin
        early_starts <= early_starts + 16'd1;
      end
    end
  end

  // WEIGHT WINDOW
  // The pointer steps after every accepted WEIGHT_DATA access: lane, then word, then bank
  always_ff @(posedge clk) begin
    if (core_reset) begin
      weight_lane <= '0;
      weight_word <= '0;
      weight_bank <= '0;
    end
    else if (write_hit_pointer) begin
      weight_lane <= merged_pointer[2:0];
      weight_word <= merged_pointer[10:3];
      weight_bank <= merged_pointer[12:11];
    end
    else if (weight_access) begin
      {weight_bank, weight_word, weight_lane} <= weight_pointer + 13'd1;
    end
  end

  // Staging word, written to the memory with its lane 7
  // Each lane is a constant slice: the netlist of a slice written at a variable offset simulates
  // with every lane but lane 0 left unwritten
  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_write_data <= '0;
    end
    else if (weight_store) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (weight_lane == 3'(lane)) begin
          window_write_data[32*lane +: 32] <= merged_lane;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_write <= 1'b0;
      window_read <= 1'b0;
      read_pending <= 1'b0;
    end
    else begin
      window_write <= weight_store & (weight_lane == 3'd7);
      window_read <= weight_fetch;

      if (weight_fetch) begin
        read_pending <= 1'b1;
      end
      else if (window_read_valid) begin
        read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_bank <= '0;
      window_address <= '0;
      read_lane <= '0;
    end
    else if (weight_access) begin
      window_bank <= weight_bank;
      window_address <= weight_word;
      read_lane <= weight_lane;
    end
  end

  // RESPONSE
  // A WEIGHT_DATA read answers when the memory returns the word, every other access in the next cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_read_data <= '0;
    end
    else begin
      response_valid <= (request_valid & ~weight_fetch) | (read_pending & window_read_valid);

      if (request_valid) begin
        response_error <= refused;
      end

      if (request_valid && !weight_fetch) begin
        response_read_data <= refused ? 32'b0 : (request_write ? 32'b0 : read_value);
      end
      else if (read_pending && window_read_valid) begin
        response_read_data <= window_read_data[32*read_lane +: 32];
      end
    end
  end

endmodule
