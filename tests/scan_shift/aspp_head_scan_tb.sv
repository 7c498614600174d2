// Shifts a pseudo-random pattern through every scan chain of the netlist and checks it at the scan outputs.
`timescale 1ns/1ps
module aspp_head_scan_tb;

  localparam int CHAINS = 17;
  localparam int CHECKED_BITS = 256;
  localparam int REPORTED = 4;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [127:0]      m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic [2:0]        m_axis_tuser;
  logic              s_axis_tready;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;

  int          length [CHAINS];
  bit          invert [CHAINS];
  logic [31:0] input_state [CHAINS];
  logic [31:0] output_state [CHAINS];
  int          mismatches [CHAINS];
  int          checked [CHAINS];
  int          chains_given;
  int          cycles;
  int          failures = 0;

  aspp_head dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .s_axis_tdata  (256'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (3'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both clocks shift at 100 MHz; their chains never meet, so their phase is free
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // CHAIN LENGTHS FROM THE NETLIST
  initial begin
    int longest;

    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $error("SCAN-SHIFT FAIL: the netlist's trace gives %0d chains, the ports %0d", chains_given, CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value) || length[chain] < 1) begin
        $error("SCAN-SHIFT FAIL: no length or polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      input_state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
      output_state[chain] = input_state[chain];
      mismatches[chain] = 0;
      checked[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + CHECKED_BITS;
  end

  // SHIFT
  // After edge u the scan output holds the bit that entered at edge u - length, inverted once a flop
  initial begin
    @(negedge clk);
    for (int edges = 0; edges <= cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          logic expected;
          expected = output_state[chain][0] ^ invert[chain];
          output_state[chain] = next_state(output_state[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED)
              $display("SCAN-SHIFT chain %0d: bit %0d out after %0d edges is %b, expected %b",
                       chain, edges - length[chain], edges, scan_out[chain], expected);
          end
        end
        scan_in[chain] = input_state[chain][0];
        input_state[chain] = next_state(input_state[chain]);
      end
      @(negedge clk);
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] < CHECKED_BITS) begin
        $error("SCAN-SHIFT FAIL chain %0d: %0d of %0d bits wrong or unknown, length %0d",
               chain, mismatches[chain], checked[chain], length[chain]);
        failures++;
      end
      else
        $display("SCAN-SHIFT chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], checked[chain]);
    end
    if (failures == 0)
      $display("SCAN-SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
