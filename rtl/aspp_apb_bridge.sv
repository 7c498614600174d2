// APB4 slave on pclk that passes each transfer to the core through a four-phase handshake.
module aspp_apb_bridge (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_port_reset,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_reset,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,
  input  logic        response_valid,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_ACKNOWLEDGE,
    APB_WAIT_RELEASE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  apb_state_t  apb_state;
  core_state_t core_state;

  logic        request_level;
  logic        request_sync;
  logic        acknowledge_level;
  logic        acknowledge_sync;
  logic        core_reset_sync;

  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic [3:0]  held_strobe;
  logic        held_write;

  logic [31:0] held_read_data;
  logic        held_error;

  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        transfer_pending;
  logic        core_take;

  // Protection is ignored, and a transfer is taken from its setup phase on
  logic unused_inputs;
  assign unused_inputs = ^{apb_pprot, apb_penable};

  // SYNCHRONIZERS
  aspp_sync u_acknowledge_sync (
    .clock    (pclk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  aspp_sync u_core_reset_sync (
    .clock    (pclk),
    .data_in  (core_reset),
    .data_out (core_reset_sync)
  );

  aspp_sync u_request_sync (
    .clock    (clk),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // PCLK SIDE
  // A selected transfer that has not been answered yet
  assign transfer_pending = apb_psel & ~ready;

  // Held for the core across an APB reset, so a request it has seen completes unchanged
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && transfer_pending && !core_reset_sync) begin
      held_address <= apb_paddr;
      held_write_data <= apb_pwdata;
      held_strobe <= apb_pstrb;
      held_write <= apb_pwrite;
    end
  end

  // After an APB reset the bridge waits for the acknowledge of an access the core may still finish
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_state <= APB_WAIT_RELEASE;
      request_level <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
    end
    else begin
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= '0;

      case (apb_state)
        APB_IDLE: begin
          if (transfer_pending) begin
            if (core_reset_sync) begin
              ready <= 1'b1;
              error <= 1'b1;
            end
            else begin
              request_level <= 1'b1;
              apb_state <= APB_WAIT_ACKNOWLEDGE;
            end
          end
        end

        APB_WAIT_ACKNOWLEDGE: begin
          if (core_reset_sync) begin
            request_level <= 1'b0;
            ready <= 1'b1;
            error <= 1'b1;
            apb_state <= APB_WAIT_RELEASE;
          end
          else if (acknowledge_sync) begin
            request_level <= 1'b0;
            ready <= 1'b1;
            error <= held_error;
            read_data <= held_read_data;
            apb_state <= APB_WAIT_RELEASE;
          end
        end

        default: begin
          if (!acknowledge_sync) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  assign apb_pready = ready & ~apb_port_reset;
  assign apb_pslverr = error;
  assign apb_prdata = read_data;

  // CORE SIDE
  // After a core reset a request that is still raised is ignored until it has been seen low
  assign core_take = (core_state == CORE_IDLE) & request_sync;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_state <= CORE_WAIT_LOW;
      acknowledge_level <= 1'b0;
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= core_take;

      case (core_state)
        CORE_WAIT_LOW: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_IDLE: begin
          if (request_sync) begin
            core_state <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (response_valid) begin
            acknowledge_level <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end
        end

        default: begin
          if (!request_sync) begin
            acknowledge_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, taken once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (core_take) begin
      request_address <= held_address;
      request_write_data <= held_write_data;
      request_strobe <= held_strobe;
      request_write <= held_write;
    end
  end

  // Response, stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY && response_valid) begin
      held_read_data <= response_read_data;
      held_error <= response_error;
    end
  end

endmodule
