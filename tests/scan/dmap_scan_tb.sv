// Shifts a known pattern through every scan chain of a dmap netlist, finds each chain's length,
// checks that no SRAM macro is clocked or enabled meanwhile, and that both resets leave the
// channel idle after the test
module dmap_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int COMPARED_BITS = 256;
  localparam string DUT_PATH = "dmap_scan_tb.dut.";

  // Both tester clocks run in phase, as the shift constraints assume.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    pclk = ~pclk;
  end

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  wire [CHAINS-1:0] scan_out;
  wire [19:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  dmap dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(36'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // macro monitors
  bind fakeram_256x128 dmap_scan_macro_monitor #(.MASTER("fakeram_256x128")) scan_monitor (.clk(clk), .ce_in(ce_in));
  bind fakeram7_2048x39 dmap_scan_macro_monitor #(.MASTER("fakeram7_2048x39")) scan_monitor (.clk(clk), .ce_in(ce_in));

  int longest = 2048;
  int scan_flops = -1;
  // The block's macro count comes from its settings (+macros=N), and a run without it fails.
  int macros = -1;
  int cycles;
  logic shifted [CHAINS][];
  logic seen [CHAINS][];

  // pattern
  // Each chain gets its own 32-bit LFSR stream, so that a chain that picks up a neighbour's
  // data cannot match at any length.
  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // The shortest delay at which the output repeats the input, with its polarity, or -1.
  function automatic int chain_length(input int chain, output logic inverted);
    for (int delay = 1; delay + COMPARED_BITS <= cycles; delay++) begin
      logic flip;
      bit matched;
      flip = seen[chain][delay] ^ shifted[chain][0];
      if ($isunknown(flip)) begin
        continue;
      end
      matched = 1'b1;
      for (int t = delay; t < cycles; t++) begin
        if (seen[chain][t] !== (shifted[chain][t - delay] ^ flip)) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        inverted = flip;
        return delay;
      end
    end
    inverted = 1'bx;
    return -1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int total;
    int shortest;
    int longest_seen;
    string problems;

    void'($value$plusargs("longest=%d", longest));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("macros=%d", macros));
    cycles = longest + COMPARED_BITS;
    foreach (state[chain]) begin
      state[chain] = 32'h9E37_79B1 ^ (32'h0101_0101 * (chain + 1));
      shifted[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // shift
    // Inputs change a quarter period after the rising edge, and the outputs are read there
    // too, so the value read in cycle t is the chain's state after t edges. Each macro's
    // chip enable is sampled at the same point, and its clock edges are counted from the first
    // shift edge on.
    repeat (4) @(posedge clk);
    #(PERIOD_NS / 4.0);
    dmap_scan_macros::shifting = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      -> dmap_scan_macros::sample;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        shifted[chain][t] = state[chain][0];
        scan_in[chain] = state[chain][0];
        state[chain] = lfsr_step(state[chain]);
      end
    end
    dmap_scan_macros::shifting = 1'b0;

    // lengths
    // Every scan flop has only QN, so a chain of N flops returns its input inverted when N is
    // odd. The lockup latch adds no cycle, and a length that differs by one shows a latch
    // that passes too early or too late.
    total = 0;
    shortest = cycles;
    longest_seen = 0;
    problems = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic inverted;
      int length;
      length = chain_length(chain, inverted);
      if (length < 0) begin
        $display("chain %0d: no length up to %0d gives scan_in back at scan_out", chain, longest);
        problems = {problems, $sformatf(" chain %0d gives no pattern back;", chain)};
        continue;
      end
      $display("chain %0d: %0d flops, output %s", chain, length, inverted ? "inverted" : "true");
      if (inverted !== 1'(length % 2)) begin
        problems = {problems, $sformatf(" chain %0d polarity does not follow its %0d flops;", chain, length)};
      end
      total += length;
      shortest = length < shortest ? length : shortest;
      longest_seen = length > longest_seen ? length : longest_seen;
    end
    if (scan_flops >= 0 && total != scan_flops) begin
      problems = {problems, $sformatf(" %0d flops shifted of the netlist's %0d;", total, scan_flops)};
    end

    // macros
    // Over the shift a macro must see no rising clock edge and no sampled chip enable, and
    // an unknown level on either counts against it. Names are given below the netlist's top.
    foreach (dmap_scan_macros::names[macro]) begin
      string name;
      int edges;
      int unknown_edges;
      int enabled;
      int unknown_enabled;
      name = dmap_scan_macros::names[macro];
      if (name.substr(0, DUT_PATH.len() - 1) == DUT_PATH) begin
        name = name.substr(DUT_PATH.len(), name.len() - 1);
      end
      edges = dmap_scan_macros::edges[macro];
      unknown_edges = dmap_scan_macros::unknown_edges[macro];
      enabled = dmap_scan_macros::enabled[macro];
      unknown_enabled = dmap_scan_macros::unknown_enabled[macro];
      $display("macro %s (%s): %0d clock edges, %0d enabled cycles, %0d rises to unknown, %0d cycles with ce_in unknown",
               name, dmap_scan_macros::masters[macro], edges, enabled, unknown_edges, unknown_enabled);
      if (edges + enabled + unknown_edges + unknown_enabled > 0) begin
        problems = {problems, $sformatf(" macro %s: %0d clock edges, %0d enabled cycles, %0d rises to unknown, %0d unknown ce_in;",
                                        name, edges, enabled, unknown_edges, unknown_enabled)};
      end
    end
    if (macros < 0) begin
      problems = {problems, " no macro count given (+macros);"};
    end else if (dmap_scan_macros::names.size() != macros) begin
      problems = {problems, $sformatf(" %0d macros found of %0d;", dmap_scan_macros::names.size(), macros)};
    end

    // after the test
    // Every register now holds shifted data, the APB handshake and RUN included, so both
    // resets are applied at their minimum length, 8 cycles of the slower clock, with both
    // clocks running. The channel must then be idle: TVALID low and STATUS.IDLE read as 1.
    // +no_reset_after_test leaves the resets out, which the check must refuse.
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    scan_en = 1'b0;
    if (!$test$plusargs("no_reset_after_test")) begin
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (8) @(posedge clk);
      #(PERIOD_NS / 4.0);
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    repeat (8) @(posedge clk);
    #(PERIOD_NS / 4.0);
    if (m_axis_tvalid !== 1'b0) begin
      problems = {problems, $sformatf(" m_axis_tvalid is %b after the test;", m_axis_tvalid)};
    end
    begin
      logic [31:0] status;
      logic error;
      int waited;
      apb_paddr = 12'h00C;
      apb_psel = 1'b1;
      @(posedge pclk);
      #(PERIOD_NS / 4.0);
      apb_penable = 1'b1;
      waited = 0;
      while (apb_pready !== 1'b1 && waited < 64) begin
        @(posedge pclk);
        #(PERIOD_NS / 4.0);
        waited++;
      end
      status = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      #(PERIOD_NS / 4.0);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (waited >= 64) begin
        problems = {problems, " the read of STATUS after the test got no PREADY in 64 pclk cycles;"};
      end else if (error !== 1'b0 || $isunknown(status) || status[0] !== 1'b1) begin
        problems = {problems, $sformatf(" the read of STATUS after the test gave %h with PSLVERR %b, not IDLE;", status, error)};
      end else begin
        $display("after the test: both resets, then STATUS reads %h (IDLE) after %0d wait cycles", status, waited);
      end
    end

    if (problems != "") begin
      $display("scan_shift: FAIL%s", problems);
    end else begin
      $display("scan_shift: PASS %0d chains of %0d to %0d flops, %0d in all, each read back at scan_out, %0d macros quiet, idle after the resets",
               CHAINS, shortest, longest_seen, total, macros);
    end
    $finish;
  end

endmodule
