// Unit testbench of dmap_egress: rounding, clips, markers, hold between pixels and reset.
`timescale 1ns / 1ps

module dmap_egress_tb;
  import dmap_pkg::*;

  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic        srst = 1'b1;
  logic        out_valid = 1'b0;
  dmap_tag_t   out_tag = '0;
  logic [12:0] out_luma = '0;
  logic [12:0] out_chroma = '0;
  logic [19:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  dmap_egress dut (
    .clk(clk),
    .srst(srst),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_luma(out_luma),
    .out_chroma(out_chroma),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

  always #5 clk = ~clk;

  typedef struct {
    int   cycle;
    logic [19:0] data;
    logic user;
    logic last;
  } expected_t;

  expected_t expected[$];
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int held = 0;
  int clipped = 0;
  logic [21:0] previous = '0;
  bit in_reset = 1'b1;

  function automatic int narrow(int value);
    int code;
    code = (value + 4) >>> 3;
    if (code < 4)
      return 4;
    if (code > 1019)
      return 1019;
    return code;
  endfunction

  function automatic int sample();
    int choice;
    choice = $urandom_range(0, 3);
    if (choice == 0)
      return $urandom_range(0, 40);
    if (choice == 1)
      return $urandom_range(8140, 8191);
    return $urandom_range(0, 8191);
  endfunction

  // Inputs change 1 ns after the edge, as a register output would.
  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
    out_valid = 1'b0;
  endtask

  always @(negedge clk) begin
    if (m_axis_tvalid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected output", cycle);
        errors++;
      end else begin
        expected_t item;
        item = expected.pop_front();
        checked++;
        if (item.cycle != cycle || item.data != m_axis_tdata || item.user != m_axis_tuser || item.last != m_axis_tlast) begin
          $display("ERROR cycle %0d (expected %0d): data %h/%h user %b/%b last %b/%b", cycle, item.cycle,
                   m_axis_tdata, item.data, m_axis_tuser, item.user, m_axis_tlast, item.last);
          errors++;
        end
      end
    end else begin
      if (expected.size() > 0 && expected[0].cycle < cycle) begin
        $display("ERROR cycle %0d: output due at %0d missing", cycle, expected[0].cycle);
        errors++;
        void'(expected.pop_front());
      end
      if (!in_reset) begin
        if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} != previous) begin
          $display("ERROR cycle %0d: outputs changed while TVALID is 0", cycle);
          errors++;
        end
        held++;
      end
    end
    previous = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
  end

  initial begin
    repeat (3)
      tick();
    srst = 1'b0;
    tick();
    if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0) begin
      $display("ERROR control outputs not 0 after reset");
      errors++;
    end
    in_reset = 1'b0;
    for (int n = 0; n < 2000; n++) begin
      expected_t item;
      int luma;
      int chroma;
      int gap;
      gap = $urandom_range(1, 4);
      repeat (gap)
        tick();
      luma = sample();
      chroma = sample();
      out_valid = 1'b1;
      out_tag = dmap_tag_t'(5'($urandom()));
      out_luma = 13'(luma);
      out_chroma = 13'(chroma);
      item.cycle = cycle + LATENCY;
      item.data = {10'(narrow(chroma)), 10'(narrow(luma))};
      item.user = out_tag.sof;
      item.last = out_tag.last;
      expected.push_back(item);
      if (narrow(luma) == 4 || narrow(luma) == 1019)
        clipped++;
      // a one-cycle reset with pixels in flight drops them all
      if (n == 1000) begin
        srst = 1'b1;
        in_reset = 1'b1;
        tick();
        expected.delete();
        if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0) begin
          $display("ERROR control outputs not 0 in reset");
          errors++;
        end
        srst = 1'b0;
        tick();
        in_reset = 1'b0;
      end
    end
    repeat (5)
      tick();
    if (expected.size() != 0) begin
      $display("ERROR %0d outputs never came", expected.size());
      errors++;
    end
    if (errors == 0 && checked > 1900 && held > 500 && clipped > 100) begin
      $display("dmap_egress_tb: PASS, %0d pixels checked, %0d idle cycles held, %0d clipped", checked, held, clipped);
    end else begin
      $display("dmap_egress_tb: FAIL, %0d errors, %0d pixels checked", errors, checked);
      $fatal(1);
    end
    $finish;
  end

endmodule
