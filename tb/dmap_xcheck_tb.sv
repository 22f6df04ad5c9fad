// Four-state check: no control output of dmap is unknown once both resets have acted
module dmap_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.740;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [35:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [19:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dmap dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #0.123;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // +skip_reset=core or +skip_reset=apb leaves that reset out, which must make the check fail
  string skipped = "";
  bit checking = 1'b0;
  int unknown_count = 0;

  always @(posedge clk) begin
    if (checking && $isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast, scan_out})) begin
      unknown_count++;
      if (unknown_count <= 5) begin
        $error("at %0.3f ns: m_axis_tvalid %b, m_axis_tuser %b, m_axis_tlast %b, scan_out %h", $realtime,
               m_axis_tvalid, m_axis_tuser, m_axis_tlast, scan_out);
      end
    end
  end

  always @(posedge pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr})) begin
      unknown_count++;
      if (unknown_count <= 5) begin
        $error("at %0.3f ns: apb_pready %b, apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 50) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      $error("APB access to %03h never completed", address);
    end else if ($isunknown(apb_prdata)) begin
      $error("APB %s of %03h completed with PRDATA %h", write ? "write" : "read", address, apb_prdata);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped == "core") begin
      rst_n = 1'b1;
    end
    if (skipped == "apb") begin
      presetn = 1'b1;
    end
    repeat (RESET_PCLK_CYCLES) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // outputs from the first cycle after the resets, idle and then under APB traffic
    checking = 1'b1;
    repeat (4) @(negedge pclk);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h00C, 32'h0);
    apb_access(1'b1, 12'h020, 32'h0000_1234);
    apb_access(1'b0, 12'h020, 32'h0);
    apb_access(1'b1, 12'h008, 32'h1);
    apb_access(1'b0, 12'h00C, 32'h0);
    apb_access(1'b1, 12'h008, 32'h0);
    repeat (CHECK_CYCLES) @(posedge clk);

    if (unknown_count != 0) begin
      $error("%0d unknown control outputs after reset", unknown_count);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
