// Input stream port with a two-entry skid buffer and a registered ready.
module aspp_axis_in (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_reset,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tuser,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic [2:0]   out_user
);

  logic         ready;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic         read_pointer;
  logic         push;
  logic         pop;
  logic [255:0] entry_data [2];
  logic [1:0]   entry_last;
  logic [2:0]   entry_user [2];

  // PORT
  // The reset gate keeps a beat from completing on the edge at which the reset arrives
  assign s_axis_tready = ready & ~port_reset;
  assign push = s_axis_tvalid & s_axis_tready;
  assign pop = out_valid & out_ready;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end
    else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 1'b1;
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end
    else begin
      ready <= (count_next != 2'd2);
      count <= count_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // ENTRIES
  // The entry under the write pointer is free whenever ready is high, so it
  // takes the pins on every such edge and no logic sits ahead of it
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ready & (write_pointer == i[0])) begin
        entry_data[i] <= s_axis_tdata;
        entry_last[i] <= s_axis_tlast;
        entry_user[i] <= s_axis_tuser;
      end
    end
  end

  // OUTPUT
  assign out_valid = (count != 2'd0);
  assign out_data = entry_data[read_pointer];
  assign out_last = entry_last[read_pointer];
  assign out_user = entry_user[read_pointer];

endmodule
