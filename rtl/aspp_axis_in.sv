// Input stream port: pin registers, a two-entry buffer behind them and a ready register that counts credits.
module aspp_axis_in (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         reset_next,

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
  logic         ready_next;
  logic         port_ready;

  // PIN REGISTERS
  logic         capture_valid;
  logic [255:0] capture_data;
  logic         capture_last;
  logic [2:0]   capture_user;

  // BUFFER
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic         read_pointer;
  logic         pop;
  logic [255:0] entry_data [2];
  logic [1:0]   entry_last;
  logic [2:0]   entry_user [2];

  // PORT
  // TREADY comes straight from a register. Its reset gate sits ahead of it and
  // takes the reset of the next cycle, so no beat completes on the edge at
  // which the logic enters reset
  always_ff @(posedge clk) begin
    port_ready <= ready_next & ~reset_next;
  end

  assign s_axis_tready = port_ready;

  // PIN REGISTERS
  // The pins go straight into registers, so the stream's short budget inside the block
  // holds no logic; only the valid bit has the handshake gate ahead of it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
    end
    else begin
      capture_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= s_axis_tdata;
    capture_last <= s_axis_tlast;
    capture_user <= s_axis_tuser;
  end

  // BUFFER
  // Every captured beat is written into the buffer. With the buffer empty the captured
  // beat is also its head, so it can leave in the cycle after the handshake
  assign pop = out_valid & out_ready;
  assign count_next = count + {1'b0, capture_valid} - {1'b0, pop};

  // Ready is a credit from internal state only: a beat accepted under it lands in the pin
  // registers one edge later and in the buffer the edge after, so it is raised only when the
  // buffer after this edge, plus a beat that the current ready may still let in, leaves an entry
  assign ready_next = core_reset | ((count_next + {1'b0, ready}) < 2'd2);

  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end
    else begin
      count <= count_next;
      if (capture_valid) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (capture_valid & (write_pointer == i[0])) begin
        entry_data[i] <= capture_data;
        entry_last[i] <= capture_last;
        entry_user[i] <= capture_user;
      end
    end
  end

  // OUTPUT
  assign out_valid = capture_valid | (count != 2'd0);
  assign out_data = (count == 2'd0) ? capture_data : entry_data[read_pointer];
  assign out_last = (count == 2'd0) ? capture_last : entry_last[read_pointer];
  assign out_user = (count == 2'd0) ? capture_user : entry_user[read_pointer];

endmodule
