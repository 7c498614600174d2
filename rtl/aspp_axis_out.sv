// Output stream port: a two-entry skid buffer at the east edge.
module aspp_axis_out (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         reset_next,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [2:0]   in_user,
  input  logic         in_frame_last,
  output logic         in_ready,
  output logic [1:0]   held,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,

  output logic         frame_done,
  output logic         axis_out_busy
);

  logic         main_valid;
  logic [127:0] main_data;
  logic         main_last;
  logic [2:0]   main_user;
  logic         main_frame_last;

  logic         spare_valid;
  logic [127:0] spare_data;
  logic         spare_last;
  logic [2:0]   spare_user;
  logic         spare_frame_last;

  logic         accept;
  logic         take;
  logic         main_load;
  logic         main_valid_next;
  logic         port_valid;

  // m_axis_tready only steers these registers; the upstream ready is the empty spare entry
  assign accept = m_axis_tvalid & m_axis_tready;
  assign take = in_valid & in_ready;
  assign main_load = ~main_valid | accept;
  assign in_ready = ~spare_valid;

  always_comb begin
    if (core_reset) begin
      main_valid_next = 1'b0;
    end
    else if (main_load) begin
      main_valid_next = spare_valid | take;
    end
    else begin
      main_valid_next = main_valid;
    end
  end

  always_ff @(posedge clk) begin
    main_valid <= main_valid_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      main_last <= 1'b0;
      main_user <= '0;
      main_frame_last <= 1'b0;
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
      spare_user <= '0;
      spare_frame_last <= 1'b0;
    end
    else if (main_load) begin
      if (spare_valid) begin
        main_last <= spare_last;
        main_user <= spare_user;
        main_frame_last <= spare_frame_last;
        spare_valid <= 1'b0;
      end
      else begin
        main_last <= in_last;
        main_user <= in_user;
        main_frame_last <= in_frame_last;
      end
    end
    else if (take) begin
      spare_valid <= 1'b1;
      spare_last <= in_last;
      spare_user <= in_user;
      spare_frame_last <= in_frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= spare_valid ? spare_data : in_data;
    end
    else if (take) begin
      spare_data <= in_data;
    end
  end

  // FRAME DONE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_done <= 1'b0;
    end
    else begin
      frame_done <= accept & main_frame_last;
    end
  end

  // PORT
  // TVALID comes straight from a register, a copy of main_valid that is cleared
  // from the edge at which the logic enters reset
  always_ff @(posedge clk) begin
    port_valid <= main_valid_next & ~reset_next;
  end

  assign m_axis_tvalid = port_valid;
  assign m_axis_tdata = main_data;
  assign m_axis_tlast = main_last;
  assign m_axis_tuser = main_user;

  assign held = {1'b0, main_valid} + {1'b0, spare_valid};
  assign axis_out_busy = main_valid | spare_valid;

endmodule
