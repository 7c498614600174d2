// Three projected-row SRAMs taken in rotation, with row allocation and read capture.
module aspp_row_store
  import aspp_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,

  output logic         row_free,
  input  logic         row_start,
  input  logic         row_write,
  input  logic [1:0]   row_write_block,
  input  logic [127:0] row_write_data,
  input  pixel_info_t  row_write_info,

  output logic         row_done,
  output logic [1:0]   row_done_slot,
  output logic [1:0]   row_done_camera,
  output logic [6:0]   row_done_width,
  output logic [5:0]   row_done_height,
  output logic [5:0]   row_done_y,
  input  logic [1:0]   row_release,

  input  logic [2:0]   read_top,
  input  logic [2:0]   read_bottom,
  input  logic [7:0]   read_address,
  output logic [127:0] top_data,
  output logic [127:0] bottom_data,

  output logic         row_store_busy
);

  logic [1:0]   fill_slot;         // SRAM of the row being written
  logic [1:0]   rows_held;         // rows allocated and not yet released
  logic         row_end;

  logic [2:0]   write_select;
  logic [1:0]   write_slot;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         write_row_end;

  logic [2:0]   top_select;
  logic [2:0]   bottom_select;
  logic [2:0]   chip_enable;
  logic [7:0]   address [3];
  logic [127:0] read_data [3];

  // Rows are numbered by y, so the frame-start flag is not needed here
  logic         unused_frame_start;
  assign unused_frame_start = row_write_info.frame_start;

  // ALLOCATION
  // The next row's start may come before the last writes of a row, so the SRAM being
  // written moves on with the row's last block rather than with row_start
  assign row_end = row_write & (row_write_block == 2'd3) & ({1'b0, row_write_info.x} == row_write_info.width - 7'd1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_slot <= '0;
      rows_held <= '0;
    end
    else begin
      if (row_end) begin
        fill_slot <= (fill_slot == 2'd2) ? 2'd0 : fill_slot + 2'd1;
      end

      rows_held <= rows_held + {1'b0, row_start} - row_release;
    end
  end

  // Rows are released in the order of allocation, so with fewer than three held the next row's SRAM is free
  assign row_free = (rows_held != 2'd3);

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_select <= '0;
      write_slot <= '0;
      write_row_end <= 1'b0;
    end
    else begin
      write_select[0] <= row_write & (fill_slot == 2'd0);
      write_select[1] <= row_write & (fill_slot == 2'd1);
      write_select[2] <= row_write & (fill_slot == 2'd2);
      write_slot <= fill_slot;
      write_row_end <= row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      write_address <= {row_write_info.x, row_write_block};
      write_data <= row_write_data;
    end
  end

  // Row of the last write, kept for the upsampler
  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_done_camera <= '0;
      row_done_width <= '0;
      row_done_height <= '0;
      row_done_y <= '0;
    end
    else if (row_write) begin
      row_done_camera <= row_write_info.camera;
      row_done_width <= row_write_info.width;
      row_done_height <= row_write_info.height;
      row_done_y <= row_write_info.y;
    end
  end

  assign row_done = write_row_end;
  assign row_done_slot = write_slot;

  // SRAMS
  for (genvar i = 0; i < 3; i++) begin : g_bank
    assign chip_enable[i] = write_select[i] | read_top[i] | read_bottom[i];
    assign address[i] = write_select[i] ? write_address : read_address;

    aspp_sram_256x128 u_sram (
      .clock        (clk),
      .reset        (core_reset),
      .test_enable  (test_enable),
      .chip_enable  (chip_enable[i]),
      .write_enable (write_select[i]),
      .address      (address[i]),
      .write_data   (write_data),
      .read_data    (read_data[i])
    );
  end

  // READ CAPTURE
  // The select is registered with the read, so only an AND-OR stands before the data registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      top_select <= '0;
      bottom_select <= '0;
    end
    else begin
      top_select <= read_top;
      bottom_select <= read_bottom;
    end
  end

  always_ff @(posedge clk) begin
    top_data <= ({128{top_select[0]}} & read_data[0])
              | ({128{top_select[1]}} & read_data[1])
              | ({128{top_select[2]}} & read_data[2]);
    bottom_data <= ({128{bottom_select[0]}} & read_data[0])
                 | ({128{bottom_select[1]}} & read_data[1])
                 | ({128{bottom_select[2]}} & read_data[2]);
  end

  assign row_store_busy = (rows_held != 2'd0) | (write_select != 3'd0);

endmodule
