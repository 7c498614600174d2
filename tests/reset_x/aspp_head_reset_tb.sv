// Four-state check that no control output is unknown once both resets have acted.
`timescale 1ns/1ps
module aspp_head_reset_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [2:0]   s_axis_tuser = '0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tuser;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;
  integer       failures = 0;

  aspp_head dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.3545 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // CONTROL OUTPUTS
  task automatic check_outputs(input string when);
    if ($isunknown(s_axis_tready)) begin
      $display("RESET-X FAIL %s: s_axis_tready unknown", when);
      failures = failures + 1;
    end
    if ($isunknown(m_axis_tvalid)) begin
      $display("RESET-X FAIL %s: m_axis_tvalid unknown", when);
      failures = failures + 1;
    end
    if ($isunknown(m_axis_tlast)) begin
      $display("RESET-X FAIL %s: m_axis_tlast unknown", when);
      failures = failures + 1;
    end
    if ($isunknown(m_axis_tuser)) begin
      $display("RESET-X FAIL %s: m_axis_tuser unknown", when);
      failures = failures + 1;
    end
    if ($isunknown(apb_pready)) begin
      $display("RESET-X FAIL %s: apb_pready unknown", when);
      failures = failures + 1;
    end
    if ($isunknown(apb_pslverr)) begin
      $display("RESET-X FAIL %s: apb_pslverr unknown", when);
      failures = failures + 1;
    end
    if ($isunknown(scan_out)) begin
      $display("RESET-X FAIL %s: scan_out unknown", when);
      failures = failures + 1;
    end
  endtask

  // SEQUENCE
  // Both resets at the specification's minimum length (4 pclk periods), from an all-unknown start
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    #40.5;
    check_outputs("in reset");
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (200) @(posedge clk);
    check_outputs("after reset");
    repeat (10) @(posedge pclk);
    check_outputs("idle");
    if (failures == 0)
      $display("RESET-X PASS");
    else
      $error("RESET-X FAIL %0d unknown outputs", failures);
    $finish;
  end

endmodule
