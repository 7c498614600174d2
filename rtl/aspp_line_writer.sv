// Line writer: shapes the input beats into whole frames and writes them into the line buffer.
module aspp_line_writer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic [2:0]   in_user,

  input  logic         enable,
  input  logic [6:0]   map_width,
  input  logic [5:0]   map_height,
  input  logic [15:0]  pool_recip,
  output logic         error_short_row,
  output logic         error_long_row,
  output logic         error_dropped,
  output logic         error_early_start,
  output logic         frame_started,
  output logic         frame_open,
  output logic         input_busy,

  output logic         write_request,
  output logic [1:0]   write_group,
  output logic [3:0]   write_pair,
  output logic [5:0]   write_x,
  output logic [255:0] write_data,
  input  logic         write_grant,

  output logic [6:0]   rows_written,
  input  logic [6:0]   rows_released,
  output logic         frame_push,
  output logic [6:0]   frame_push_row,
  output logic [5:0]   frame_push_slot,
  output logic [1:0]   frame_push_camera,
  output logic [6:0]   frame_push_width,
  output logic [5:0]   frame_push_height,
  input  logic         frame_retired,

  output logic         sums_valid,
  output logic [639:0] sums,
  output logic [15:0]  sums_recip,
  input  logic         sums_ready
);

  localparam logic [6:0] SLOTS = 7'd40;

  // FRAME STATE
  logic         in_frame;       // the frame's first pixel is taken and its last is not
  logic         closing;        // open frame is being completed with zeros
  logic         start_pending;  // head beat is a frame start whose frame is loaded, waiting for its pixel's slot
  logic         start_early;    // that frame start completed the previous frame with zeros
  logic         pad_row;
  logic         discard;
  logic [5:0]   x;
  logic [5:0]   y;
  logic [6:0]   width;
  logic [5:0]   height;
  logic [15:0]  recip;
  logic [1:0]   camera;
  logic [1:0]   in_flight;

  // ROW SLOTS
  logic [6:0]   row_alloc;
  logic [6:0]   row_alloc_next;
  logic [1:0]   next_group;
  logic [3:0]   next_pair;
  logic [1:0]   row_group;
  logic [3:0]   row_pair;
  logic         slot_free;

  // PIXEL REGISTER
  logic         pixel_valid;
  logic         pixel_fresh;
  logic         pixel_first;
  logic         pixel_last;
  logic         pixel_row_end;

  // CHANNEL SUMS
  logic         sum_clock;
  logic [19:0]  sum [32];
  logic         sums_hold;
  logic         sums_send;

  // BEAT DECISIONS
  logic         head_start;
  logic         last_column;
  logic         last_row;
  logic         frame_end;
  logic         frame_begin;
  logic         fill_allowed;
  logic         drop;
  logic         count_dropped;
  logic         long_end;
  logic         early;
  logic         load_frame;
  logic         start_taken;
  logic         fill_data;
  logic         fill_zero;
  logic         fill;

  assign head_start = in_user[0] & ~start_pending;
  assign last_column = ({1'b0, x} == width - 7'd1);
  assign last_row = (y == height - 6'd1);
  assign frame_end = last_column & last_row;
  assign frame_begin = (x == 6'd0) & (y == 6'd0);

  // A frame's last pixel waits for the pooling unit, and its first for the previous sums to leave
  assign fill_allowed = ~pixel_valid
                      & (slot_free | (x != 6'd0))
                      & (~frame_end | (sums_ready & ~sums_hold))
                      & (~frame_begin | ~sums_hold);

  // A frame start is settled when it is taken: it opens its frame, counts in FRAMES_IN and, where
  // it completed the frame before, in EARLY_STARTS; or it is dropped and counted as DROPPED alone
  always_comb begin
    drop = 1'b0;
    count_dropped = 1'b0;
    long_end = 1'b0;
    early = 1'b0;
    load_frame = 1'b0;
    fill_data = 1'b0;
    fill_zero = 1'b0;
    if (~enable) begin
      // Beats still waiting are dropped, a frame start among them too
      drop = in_valid;
      count_dropped = in_valid;
      fill_zero = in_frame & closing & fill_allowed;
    end
    else if (start_pending) begin
      fill_data = in_valid & fill_allowed;
    end
    else if (~in_frame) begin
      if (in_valid & head_start) begin
        load_frame = (in_flight != 2'd2);
      end
      else if (in_valid) begin
        drop = 1'b1;
        count_dropped = 1'b1;
      end
    end
    else if (closing) begin
      // A frame start waits for the zeros; any other beat has no frame
      fill_zero = fill_allowed;
      if (in_valid & ~head_start) begin
        drop = 1'b1;
        count_dropped = 1'b1;
      end
    end
    else if (in_valid & head_start & ~(pad_row & last_row)) begin
      // The zeros of a short last row end the frame, so a frame start there waits for them
      early = 1'b1;
    end
    else if (pad_row) begin
      fill_zero = fill_allowed;
    end
    else if (discard) begin
      drop = in_valid;
      long_end = in_valid & in_last;
    end
    else begin
      fill_data = in_valid & fill_allowed;
    end
  end

  assign fill = fill_data | fill_zero;
  assign in_ready = drop | fill_data;
  assign start_taken = fill_data & start_pending;

  // STATUS.FRAME_OPEN: from the frame start's turn at the head to the frame's last pixel
  assign frame_open = in_frame | start_pending;

  // FRAME CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_frame <= 1'b0;
      closing <= 1'b0;
      start_pending <= 1'b0;
      start_early <= 1'b0;
      pad_row <= 1'b0;
      discard <= 1'b0;
      x <= 6'd0;
      y <= 6'd0;
      width <= 7'd64;
      height <= 6'd40;
      recip <= 16'd0;
      camera <= 2'd0;
      in_flight <= 2'd0;
    end
    else begin
      if (in_ready) begin
        start_pending <= 1'b0;
      end

      if (load_frame) begin
        start_pending <= 1'b1;
        closing <= 1'b0;
        pad_row <= 1'b0;
        discard <= 1'b0;
        x <= 6'd0;
        y <= 6'd0;
        width <= map_width;
        height <= map_height;
        recip <= pool_recip;
        camera <= in_user[2:1];
      end

      if (start_taken) begin
        in_frame <= 1'b1;
      end

      if (in_frame & (~enable | early)) begin
        closing <= 1'b1;
      end

      if (early) begin
        start_early <= 1'b1;
      end
      else if (~enable | start_taken) begin
        start_early <= 1'b0;
      end

      if (long_end) begin
        discard <= 1'b0;
      end

      if (fill) begin
        if (last_column) begin
          x <= 6'd0;
          pad_row <= 1'b0;
          if (last_row) begin
            y <= 6'd0;
            in_frame <= 1'b0;
            closing <= 1'b0;
            discard <= 1'b0;
          end
          else begin
            y <= y + 6'd1;
            if (fill_data & ~in_last) begin
              discard <= 1'b1;
            end
          end
        end
        else begin
          x <= x + 6'd1;
          if (fill_data & in_last) begin
            pad_row <= 1'b1;
          end
        end
      end

      if (start_taken & ~frame_retired) begin
        in_flight <= in_flight + 2'd1;
      end
      else if (frame_retired & ~start_taken) begin
        in_flight <= in_flight - 2'd1;
      end
    end
  end

  // ERROR AND FRAME PULSES
  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_short_row <= 1'b0;
      error_long_row <= 1'b0;
      error_dropped <= 1'b0;
      error_early_start <= 1'b0;
      frame_started <= 1'b0;
      frame_push <= 1'b0;
    end
    else begin
      error_short_row <= fill_data & in_last & ~last_column;
      error_long_row <= long_end;
      error_dropped <= count_dropped;
      error_early_start <= start_taken & start_early;
      frame_started <= start_taken;
      frame_push <= start_taken;
    end
  end

  // The push follows the take of the frame's first pixel, which allocated the frame's first row;
  // no pixel is taken in the push's cycle, since the pixel register is still full
  assign frame_push_row = row_alloc - 7'd1;
  assign frame_push_slot = {row_group, 3'd0} + {2'd0, row_group, 1'b0} + {2'd0, row_pair};
  assign frame_push_camera = camera;
  assign frame_push_width = width;
  assign frame_push_height = height;

  // ROW SLOTS
  assign row_alloc_next = row_alloc + {6'd0, fill & (x == 6'd0)};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_alloc <= 7'd0;
      next_group <= 2'd0;
      next_pair <= 4'd0;
      row_group <= 2'd0;
      row_pair <= 4'd0;
      slot_free <= 1'b0;
      rows_written <= 7'd0;
    end
    else begin
      row_alloc <= row_alloc_next;
      if (fill & (x == 6'd0)) begin
        row_group <= next_group;
        row_pair <= next_pair;
        if (next_pair == 4'd9) begin
          next_pair <= 4'd0;
          next_group <= next_group + 2'd1;
        end
        else begin
          next_pair <= next_pair + 4'd1;
        end
      end

      // Released rows only grow, so a count one cycle old is safe
      slot_free <= ((row_alloc_next - rows_released) < SLOTS);

      if (pixel_valid & write_grant & pixel_row_end) begin
        rows_written <= rows_written + 7'd1;
      end
    end
  end

  // PIXEL REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pixel_valid <= 1'b0;
      pixel_fresh <= 1'b0;
      pixel_first <= 1'b0;
      pixel_last <= 1'b0;
      pixel_row_end <= 1'b0;
    end
    else begin
      pixel_fresh <= fill;
      if (fill) begin
        pixel_valid <= 1'b1;
        pixel_first <= frame_begin;
        pixel_last <= frame_end;
        pixel_row_end <= last_column;
      end
      else if (write_grant) begin
        pixel_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      write_x <= x;
      write_group <= (x == 6'd0) ? next_group : row_group;
      write_pair <= (x == 6'd0) ? next_pair : row_pair;
      write_data <= fill_data ? in_data : 256'd0;
    end
  end

  assign write_request = pixel_valid;

  // CHANNEL SUMS
  // Summed in the cycle after a pixel is taken; the totals stand in the cycle of sums_valid
  aspp_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (pixel_fresh | core_reset),
    .test_enable (test_enable),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int c = 0; c < 32; c++) begin
      if (pixel_first) begin
        sum[c] <= {{12{write_data[8*c+7]}}, write_data[8*c +: 8]};
      end
      else begin
        sum[c] <= sum[c] + {{12{write_data[8*c+7]}}, write_data[8*c +: 8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sums_hold <= 1'b0;
      sums_send <= 1'b0;
    end
    else begin
      if (fill & frame_end) begin
        sums_hold <= 1'b1;
      end
      else if (sums_valid) begin
        sums_hold <= 1'b0;
      end

      if (pixel_fresh & pixel_last) begin
        sums_send <= 1'b1;
      end
      else if (sums_valid) begin
        sums_send <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill & frame_end) begin
      sums_recip <= recip;
    end
  end

  assign sums_valid = sums_send & sums_ready;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      sums[20*c +: 20] = sum[c];
    end
  end

  assign input_busy = (in_flight != 2'd0) | pixel_valid | sums_hold;

endmodule
