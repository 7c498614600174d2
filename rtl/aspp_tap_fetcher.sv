// Tap fetcher: walks each pixel's dilated windows and reads their words from the line buffer.
module aspp_tap_fetcher
  import aspp_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,

  input  logic        frame_push,
  input  logic [6:0]  frame_push_row,
  input  logic [5:0]  frame_push_slot,
  input  logic [1:0]  frame_push_camera,
  input  logic [6:0]  frame_push_width,
  input  logic [5:0]  frame_push_height,
  output logic        frame_retired,
  input  logic [6:0]  rows_written,
  output logic [6:0]  rows_released,

  output logic        read_enable,
  output logic [1:0]  read_group,
  output logic [3:0]  read_pair,
  output logic [5:0]  read_x,
  output logic        read_half,

  output logic        tap_valid,
  output logic [1:0]  tap_rate,
  output logic [3:0]  tap_index,
  output logic        tap_half,
  output logic        tap_first,
  output pixel_info_t tap_info,
  input  logic        tap_advance
);

  typedef enum logic [2:0] {
    STATE_WAIT,
    STATE_ROWS,
    STATE_SLOTS,
    STATE_READY,
    STATE_TAPS
  } state_t;

  state_t      state;

  // FRAME QUEUE
  logic [1:0]  entry_valid;
  logic [6:0]  entry_row [2];
  logic [5:0]  entry_slot [2];
  logic [1:0]  entry_camera [2];
  logic [6:0]  entry_width [2];
  logic [5:0]  entry_height [2];
  logic        push_pointer;
  logic        pop_pointer;

  logic [6:0]  frame_row;
  logic [5:0]  frame_slot;
  logic [6:0]  frame_width;
  logic [5:0]  frame_height;

  // PIXEL
  logic [5:0]  x;
  logic [5:0]  y;
  logic        last_column;
  logic        last_row;
  logic [6:0]  rows_complete;
  logic [6:0]  rows_needed;
  logic        rows_ready;

  // WINDOW TABLES
  // Entry i holds row y + 6(i - 3) and column x + 6(i - 3)
  logic [6:0]  row_ok;
  logic [6:0]  row_linear [7];
  logic [1:0]  row_group [7];
  logic [3:0]  row_pair [7];
  logic [6:0]  column_ok;
  logic [5:0]  column [7];
  logic [7:0]  row_relative [7];
  logic [7:0]  column_relative [7];
  logic [5:0]  slot [7];

  // TAP SEQUENCE
  logic [1:0]  rate;
  logic [3:0]  index;
  logic        half;
  logic        tap_zero;
  logic [1:0]  next_rate;
  logic [3:0]  next_index;
  logic        next_half;
  logic [2:0]  next_row_entry;
  logic [2:0]  next_column_entry;
  logic        tap_last;

  assign frame_row = entry_row[pop_pointer];
  assign frame_slot = entry_slot[pop_pointer];
  assign frame_width = entry_width[pop_pointer];
  assign frame_height = entry_height[pop_pointer];

  // ROW READINESS
  // Rows up to min(y + 18, H - 1) of the frame must be complete
  assign rows_complete = rows_written - frame_row;
  assign rows_ready = (rows_complete >= rows_needed);

  // NEXT TAP
  // Order: rate, then tap, then half
  always_comb begin
    next_rate = rate;
    next_index = index;
    next_half = ~half;
    if (half) begin
      if (index == 4'd8) begin
        next_rate = rate + 2'd1;
        next_index = 4'd0;
      end
      else begin
        next_index = index + 4'd1;
      end
    end
    if ((state != STATE_TAPS) | tap_last) begin
      next_rate = 2'd0;
      next_index = 4'd0;
      next_half = 1'b0;
    end
  end

  always_comb begin
    case (next_index)
      4'd0, 4'd1, 4'd2: next_row_entry = 3'd2 - {1'b0, next_rate};
      4'd3, 4'd4, 4'd5: next_row_entry = 3'd3;
      default:          next_row_entry = 3'd4 + {1'b0, next_rate};
    endcase
    case (next_index)
      4'd0, 4'd3, 4'd6: next_column_entry = 3'd2 - {1'b0, next_rate};
      4'd1, 4'd4, 4'd7: next_column_entry = 3'd3;
      default:          next_column_entry = 3'd4 + {1'b0, next_rate};
    endcase
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= STATE_WAIT;
      entry_valid <= 2'd0;
      push_pointer <= 1'b0;
      pop_pointer <= 1'b0;
      x <= 6'd0;
      y <= 6'd0;
      rate <= 2'd0;
      index <= 4'd0;
      half <= 1'b0;
      tap_valid <= 1'b0;
      rows_released <= 7'd0;
      frame_retired <= 1'b0;
    end
    else begin
      frame_retired <= 1'b0;

      if (frame_push) begin
        entry_valid[push_pointer] <= 1'b1;
        push_pointer <= ~push_pointer;
      end

      case (state)
        STATE_WAIT: begin
          if (entry_valid[pop_pointer]) begin
            state <= STATE_ROWS;
          end
        end
        STATE_ROWS: begin
          state <= STATE_SLOTS;
        end
        STATE_SLOTS: begin
          state <= STATE_READY;
        end
        STATE_READY: begin
          if (rows_ready) begin
            state <= STATE_TAPS;
            tap_valid <= 1'b1;
            rate <= next_rate;
            index <= next_index;
            half <= next_half;
          end
        end
        default: begin
          if (tap_advance) begin
            rate <= next_rate;
            index <= next_index;
            half <= next_half;
            if (tap_last) begin
              tap_valid <= 1'b0;
              state <= STATE_ROWS;
              if (last_column) begin
                x <= 6'd0;
                if (last_row) begin
                  // Frame done: every row it still holds is released
                  y <= 6'd0;
                  rows_released <= frame_row + {1'b0, frame_height};
                  frame_retired <= 1'b1;
                  entry_valid[pop_pointer] <= 1'b0;
                  pop_pointer <= ~pop_pointer;
                  state <= STATE_WAIT;
                end
                else begin
                  // Centre row y was the last user of row y - 18
                  y <= y + 6'd1;
                  if (y >= 6'd18) begin
                    rows_released <= rows_released + 7'd1;
                  end
                end
              end
              else begin
                x <= x + 6'd1;
              end
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (frame_push) begin
      entry_row[push_pointer] <= frame_push_row;
      entry_slot[push_pointer] <= frame_push_slot;
      entry_camera[push_pointer] <= frame_push_camera;
      entry_width[push_pointer] <= frame_push_width;
      entry_height[push_pointer] <= frame_push_height;
    end
  end

  // WINDOW TABLES
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      row_relative[i] = {2'd0, y} + 8'(6 * i) - 8'd18;
      column_relative[i] = {2'd0, x} + 8'(6 * i) - 8'd18;
      slot[i] = (row_linear[i] >= 7'd40) ? 6'(row_linear[i] - 7'd40) : row_linear[i][5:0];
    end
  end

  // Taken while the pixel's tables are built, and held until its last tap
  always_ff @(posedge clk) begin
    if (state == STATE_ROWS) begin
      last_column <= ({1'b0, x} == frame_width - 7'd1);
      last_row <= (y == frame_height - 6'd1);
      rows_needed <= ({1'b0, y} + 7'd18 < {1'b0, frame_height}) ? {1'b0, y} + 7'd19 : {1'b0, frame_height};
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_ROWS) begin
      for (int i = 0; i < 7; i++) begin
        row_ok[i] <= ~row_relative[i][7] & (row_relative[i] < {2'd0, frame_height});
        row_linear[i] <= {1'b0, frame_slot} + row_relative[i][6:0];
        column_ok[i] <= ~column_relative[i][7] & (column_relative[i] < {1'b0, frame_width});
        column[i] <= column_relative[i][5:0];
      end
    end
    if (state == STATE_SLOTS) begin
      for (int i = 0; i < 7; i++) begin
        if (slot[i] >= 6'd30) begin
          row_group[i] <= 2'd3;
          row_pair[i] <= 4'(slot[i] - 6'd30);
        end
        else if (slot[i] >= 6'd20) begin
          row_group[i] <= 2'd2;
          row_pair[i] <= 4'(slot[i] - 6'd20);
        end
        else if (slot[i] >= 6'd10) begin
          row_group[i] <= 2'd1;
          row_pair[i] <= 4'(slot[i] - 6'd10);
        end
        else begin
          row_group[i] <= 2'd0;
          row_pair[i] <= slot[i][3:0];
        end
      end
    end
  end

  // TABLE SELECT
  // Entry 6 is the default, so that no index reads past the tables
  logic       pick_row_ok;
  logic [1:0] pick_group;
  logic [3:0] pick_pair;
  logic       pick_column_ok;
  logic [5:0] pick_column;

  always_comb begin
    pick_row_ok = row_ok[6];
    pick_group = row_group[6];
    pick_pair = row_pair[6];
    pick_column_ok = column_ok[6];
    pick_column = column[6];
    for (int i = 0; i < 6; i++) begin
      if (next_row_entry == i[2:0]) begin
        pick_row_ok = row_ok[i];
        pick_group = row_group[i];
        pick_pair = row_pair[i];
      end
      if (next_column_entry == i[2:0]) begin
        pick_column_ok = column_ok[i];
        pick_column = column[i];
      end
    end
  end

  // TAP REGISTERS
  always_ff @(posedge clk) begin
    if (((state == STATE_READY) & rows_ready) | ((state == STATE_TAPS) & tap_advance)) begin
      tap_zero <= ~(pick_row_ok & pick_column_ok);
      read_group <= pick_group;
      read_pair <= pick_pair;
      read_x <= pick_column;
    end
  end

  assign read_enable = tap_valid & ~tap_zero & tap_advance;
  assign read_half = half;

  assign tap_rate = rate;
  assign tap_index = index;
  assign tap_half = half;
  assign tap_first = (rate == 2'd0) & (index == 4'd0) & ~half;
  assign tap_last = (rate == 2'd2) & (index == 4'd8) & half;

  assign tap_info.frame_start = (x == 6'd0) & (y == 6'd0);
  assign tap_info.camera = entry_camera[pop_pointer];
  assign tap_info.width = frame_width;
  assign tap_info.height = frame_height;
  assign tap_info.x = x;
  assign tap_info.y = y;

endmodule
