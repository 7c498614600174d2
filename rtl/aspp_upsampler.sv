// Bilinear 4x upsampler with half-pixel centres and edge clamp, reading two stored rows at a time.
module aspp_upsampler (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,

  input  logic         row_done,
  input  logic [1:0]   row_done_slot,
  input  logic [1:0]   row_done_camera,
  input  logic [6:0]   row_done_width,
  input  logic [5:0]   row_done_height,
  input  logic [5:0]   row_done_y,
  output logic [1:0]   row_release,

  output logic [2:0]   read_top,
  output logic [2:0]   read_bottom,
  output logic [7:0]   read_address,
  input  logic [127:0] top_data,
  input  logic [127:0] bottom_data,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [2:0]   out_user,
  output logic         out_frame_last,
  input  logic         out_ready,
  input  logic [1:0]   out_held,

  output logic         upsampler_busy
);

  // Beats between the first read and their acceptance at the port. The horizontal, vertical and result
  // registers and the port's two entries hold that many, so the stages up to the horizontal one never stall.
  localparam logic [2:0] BEAT_LIMIT = 3'd5;

  // A beat's position and weights, carried down the pipeline
  typedef struct packed {
    logic [1:0] column_phase;   // j, selects the column weights
    logic [1:0] row_weight;     // b2 and b1 of the upper row's weight
    logic       last;
    logic [2:0] user;
    logic       frame_last;
  } beat_tag_t;

  logic         gated_clock;
  logic         gate_enable;

  // ROW QUEUE
  logic [2:0]   entry_valid;
  logic [1:0]   entry_camera [3];
  logic [6:0]   entry_width [3];
  logic [5:0]   entry_height [3];
  logic [5:0]   entry_y [3];
  logic         next_valid;
  logic [1:0]   next_camera;
  logic [6:0]   next_width;
  logic [5:0]   next_height;
  logic [5:0]   next_y;

  // GROUP STATE
  logic         active;
  logic [1:0]   slot;
  logic [1:0]   previous_slot;
  logic [1:0]   camera;
  logic [5:0]   last_column;
  logic         first_row;
  logic         last_row;
  logic [2:0]   row_phase;
  logic [2:0]   end_phase;
  logic [5:0]   column;
  logic [1:0]   column_phase;
  logic [1:0]   block;
  logic         second_read;

  logic [2:0]   beat_count;
  logic         beat_issue;
  logic         group_end;
  logic [5:0]   first_column;
  logic [5:0]   second_column;
  logic [1:0]   top_slot;
  logic         frame_first;
  beat_tag_t    issue_tag;

  // PIPELINE
  logic         request_first;
  logic         request_second;
  logic         fetch_first;
  logic         fetch_second;
  logic         capture_first;
  logic         capture_second;
  beat_tag_t    request_tag;
  beat_tag_t    fetch_tag;
  logic [1:0]   capture_row_weight;
  logic         capture_last;
  logic [2:0]   capture_user;
  logic         capture_frame_last;

  logic [127:0] first_top;
  logic [127:0] first_bottom;

  logic         horizontal_valid;
  logic         horizontal_move;
  logic         horizontal_last;
  logic [2:0]   horizontal_user;
  logic         horizontal_frame_last;

  logic         vertical_valid;
  logic         vertical_move;
  logic         vertical_last;
  logic [2:0]   vertical_user;
  logic         vertical_frame_last;
  logic [127:0] vertical_data;

  logic         result_valid;
  logic         result_pop;
  logic         result_last;
  logic [2:0]   result_user;
  logic         result_frame_last;

  // CLOCK GATE
  assign upsampler_busy = active | (entry_valid != 3'd0) | (beat_count != 3'd0) | request_first | request_second
                        | fetch_first | fetch_second | capture_first | capture_second | horizontal_valid | vertical_valid
                        | result_valid
                        | (row_release != 2'd0);
  assign gate_enable = upsampler_busy | row_done | core_reset;

  aspp_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // ROW QUEUE
  // Rows complete in the order of their SRAMs, and groups are emitted in the same order
  always_ff @(posedge gated_clock) begin
    if (core_reset) begin
      entry_valid <= '0;
    end
    else begin
      for (int i = 0; i < 3; i++) begin
        if (row_done && row_done_slot == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end
        else if (!active && slot == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int i = 0; i < 3; i++) begin
      if (row_done && row_done_slot == 2'(i)) begin
        entry_camera[i] <= row_done_camera;
        entry_width[i] <= row_done_width;
        entry_height[i] <= row_done_height;
        entry_y[i] <= row_done_y;
      end
    end
  end

  // Entry of the next group; slot never reaches 3
  always_comb begin
    next_valid = 1'b0;
    next_camera = '0;
    next_width = '0;
    next_height = '0;
    next_y = '0;
    for (int i = 0; i < 3; i++) begin
      if (slot == 2'(i)) begin
        next_valid = entry_valid[i];
        next_camera = entry_camera[i];
        next_width = entry_width[i];
        next_height = entry_height[i];
        next_y = entry_y[i];
      end
    end
  end

  // BEAT ORDER
  // Row phases 0 to 3 are output rows 4y-2 to 4y+1 from rows y-1 and y; the first row of a frame
  // gives only phases 2 and 3, and the last row adds phases 4 and 5 (rows 4H-2 and 4H-1)
  assign beat_issue = active & ~second_read & ((beat_count + {1'b0, out_held}) < BEAT_LIMIT);
  assign group_end = active & second_read & (block == 2'd3) & (column_phase == 2'd3) & (column == last_column)
                   & (row_phase == end_phase);

  assign first_column = column_phase[1] ? column : ((column == 6'd0) ? 6'd0 : column - 6'd1);
  assign second_column = column_phase[1] ? ((column == last_column) ? column : column + 6'd1) : column;
  assign top_slot = (first_row | row_phase[2]) ? slot : previous_slot;

  assign issue_tag.column_phase = column_phase;
  assign issue_tag.row_weight = ~row_phase[1:0];
  assign issue_tag.last = (block == 2'd3) & (column_phase == 2'd3) & (column == last_column);
  assign frame_first = first_row & (row_phase == 3'd2) & (column == 6'd0) & (column_phase == 2'd0) & (block == 2'd0);
  assign issue_tag.user = {camera & {2{frame_first}}, frame_first};
  assign issue_tag.frame_last = issue_tag.last & (row_phase == 3'd5);

  always_ff @(posedge gated_clock) begin
    if (core_reset) begin
      active <= 1'b0;
      slot <= '0;
      previous_slot <= 2'd2;
      camera <= '0;
      last_column <= '0;
      first_row <= 1'b0;
      last_row <= 1'b0;
      row_phase <= '0;
      end_phase <= '0;
      column <= '0;
      column_phase <= '0;
      block <= '0;
      second_read <= 1'b0;
      row_release <= '0;
    end
    else begin
      row_release <= '0;

      if (!active) begin
        if (next_valid) begin
          active <= 1'b1;
          camera <= next_camera;
          last_column <= 6'(next_width - 7'd1);
          first_row <= (next_y == 6'd0);
          last_row <= (next_y == next_height - 6'd1);
          row_phase <= (next_y == 6'd0) ? 3'd2 : 3'd0;
          end_phase <= (next_y == next_height - 6'd1) ? 3'd5 : 3'd3;
          column <= '0;
          column_phase <= '0;
          block <= '0;
        end
      end
      else if (beat_issue) begin
        second_read <= 1'b1;
      end
      else if (second_read) begin
        second_read <= 1'b0;
        block <= block + 2'd1;

        if (block == 2'd3) begin
          column_phase <= column_phase + 2'd1;

          if (column_phase == 2'd3) begin
            column <= (column == last_column) ? 6'd0 : column + 6'd1;

            if (column == last_column) begin
              row_phase <= row_phase + 3'd1;
            end
          end
        end

        // Release the row above, and a frame's last row with its tail
        if (group_end) begin
          active <= 1'b0;
          previous_slot <= slot;
          slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
          row_release <= {1'b0, ~first_row} + {1'b0, last_row};
        end
      end
    end
  end

  // READ REQUESTS
  always_ff @(posedge gated_clock) begin
    if (core_reset) begin
      read_top <= '0;
      read_bottom <= '0;
      read_address <= '0;
      request_first <= 1'b0;
      request_second <= 1'b0;
    end
    else begin
      request_first <= beat_issue;
      request_second <= active & second_read;

      if (beat_issue) begin
        read_top <= 3'b001 << top_slot;
        read_bottom <= 3'b001 << slot;
        read_address <= {first_column, block};
      end
      else if (active && second_read) begin
        read_address <= {second_column, block};
      end
      else begin
        read_top <= '0;
        read_bottom <= '0;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (beat_issue) begin
      request_tag <= issue_tag;
    end
  end

  // Read data reaches top_data and bottom_data two cycles after the request
  always_ff @(posedge gated_clock) begin
    if (core_reset) begin
      fetch_first <= 1'b0;
      fetch_second <= 1'b0;
      capture_first <= 1'b0;
      capture_second <= 1'b0;
    end
    else begin
      fetch_first <= request_first;
      fetch_second <= request_second;
      capture_first <= fetch_first;
      capture_second <= fetch_second;
    end
  end

  always_ff @(posedge gated_clock) begin
    fetch_tag <= request_tag;
    capture_row_weight <= fetch_tag.row_weight;
    capture_last <= fetch_tag.last;
    capture_user <= fetch_tag.user;
    capture_frame_last <= fetch_tag.frame_last;
  end

  always_ff @(posedge gated_clock) begin
    if (capture_first) begin
      first_top <= top_data;
      first_bottom <= bottom_data;
    end
  end

  // HORIZONTAL
  // Weights w and 8-w on the first and second column, w = 1 + 2 b1 + 4 b2
  assign horizontal_move = horizontal_valid & (~vertical_valid | vertical_move);

  always_ff @(posedge gated_clock) begin
    if (core_reset) begin
      horizontal_valid <= 1'b0;
    end
    else if (capture_second) begin
      horizontal_valid <= 1'b1;
    end
    else if (horizontal_move) begin
      horizontal_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (capture_second) begin
      horizontal_last <= capture_last;
      horizontal_user <= capture_user;
      horizontal_frame_last <= capture_frame_last;
    end
  end

  // Each lane keeps its own copy of the weight selects, which would otherwise drive some 300 mux inputs each
  for (genvar c = 0; c < 16; c++) begin : g_lane
    logic [1:0]         column_select;
    logic [1:0]         row_select;
    logic signed [11:0] first_top_value;
    logic signed [11:0] second_top_value;
    logic signed [11:0] first_bottom_value;
    logic signed [11:0] second_bottom_value;
    logic signed [11:0] top_sum;
    logic signed [11:0] bottom_sum;
    logic signed [11:0] horizontal_top;
    logic signed [11:0] horizontal_bottom;
    logic signed [12:0] vertical_top;
    logic signed [12:0] vertical_bottom;
    logic signed [12:0] vertical_partial;
    logic signed [11:0] vertical_heavy;
    logic signed [14:0] vertical_sum;

    always_ff @(posedge gated_clock) begin
      column_select <= {fetch_tag.column_phase[1], ~fetch_tag.column_phase[0]};
    end

    assign first_top_value = 12'(signed'(first_top[8*c +: 8]));
    assign second_top_value = 12'(signed'(top_data[8*c +: 8]));
    assign first_bottom_value = 12'(signed'(first_bottom[8*c +: 8]));
    assign second_bottom_value = 12'(signed'(bottom_data[8*c +: 8]));

    // Each row sum carries 4, so the row weights, which add to 8, bring in the 32 of the rounding
    assign top_sum = first_top_value + second_top_value
                   + ((column_select[0] ? first_top_value : second_top_value) <<< 1)
                   + ((column_select[1] ? first_top_value : second_top_value) <<< 2)
                   + 12'sd4;
    assign bottom_sum = first_bottom_value + second_bottom_value
                      + ((column_select[0] ? first_bottom_value : second_bottom_value) <<< 1)
                      + ((column_select[1] ? first_bottom_value : second_bottom_value) <<< 2)
                      + 12'sd4;

    always_ff @(posedge gated_clock) begin
      if (capture_second) begin
        horizontal_top <= top_sum;
        horizontal_bottom <= bottom_sum;
        row_select <= capture_row_weight;
      end
    end

    // VERTICAL
    // Row weights 7, 5, 3, 1, 7, 5 on the upper row for phases 0 to 5, again w = 1 + 2 b1 + 4 b2.
    // The weight-1 and weight-2 terms are summed here and the weight-4 row is added in the next stage
    assign vertical_top = 13'(horizontal_top);
    assign vertical_bottom = 13'(horizontal_bottom);

    always_ff @(posedge gated_clock) begin
      if (horizontal_move) begin
        vertical_partial <= vertical_top + vertical_bottom + ((row_select[0] ? vertical_top : vertical_bottom) <<< 1);
        vertical_heavy <= row_select[1] ? horizontal_top : horizontal_bottom;
      end
    end

    assign vertical_sum = 15'(vertical_partial) + (15'(vertical_heavy) <<< 2);
    assign vertical_data[8*c +: 8] = 8'(vertical_sum >>> 6);
  end

  // VERTICAL TAGS
  assign vertical_move = vertical_valid & (~result_valid | result_pop);

  always_ff @(posedge gated_clock) begin
    if (core_reset) begin
      vertical_valid <= 1'b0;
    end
    else if (horizontal_move) begin
      vertical_valid <= 1'b1;
    end
    else if (vertical_move) begin
      vertical_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (horizontal_move) begin
      vertical_last <= horizontal_last;
      vertical_user <= horizontal_user;
      vertical_frame_last <= horizontal_frame_last;
    end
  end

  // RESULT
  assign result_pop = result_valid & out_ready;

  always_ff @(posedge gated_clock) begin
    if (vertical_move) begin
      out_data <= vertical_data;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (core_reset) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      result_user <= '0;
      result_frame_last <= 1'b0;
      beat_count <= '0;
    end
    else begin
      if (vertical_move) begin
        result_valid <= 1'b1;
        result_last <= vertical_last;
        result_user <= vertical_user;
        result_frame_last <= vertical_frame_last;
      end
      else if (result_pop) begin
        result_valid <= 1'b0;
      end

      beat_count <= beat_count + {2'b0, beat_issue} - {2'b0, result_pop};
    end
  end

  assign out_valid = result_valid;
  assign out_last = result_last;
  assign out_user = result_user;
  assign out_frame_last = result_frame_last;

endmodule
