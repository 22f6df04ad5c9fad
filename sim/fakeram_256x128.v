// Simulation model of the fakeram_256x128 macro: a read gives the addressed word in the
// cycle after the clock edge, and the output is unknown after a write, after an edge
// without chip enable, and, when asked, after a whole clock period without an edge.
module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire        we_in,
  input  wire [127:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [127:0] mem [0:255];
  reg [127:0] word;
  reg        word_valid;
  integer    edges;
  integer    expired;
  realtime   last_edge;
  realtime   period;
  reg        stale_check;

  // A gated clock gives the macro no edge in a cycle without access, so its last word
  // would stay on the output. With +stale_read_check a word that has seen no edge for one
  // period plus a hundredth goes unknown, just after the registers have sampled it at the
  // next edge of the free-running clock. The period is +period_ns when given, and is
  // otherwise learned from the closest pair of edges, which a macro that is never accessed
  // in two cycles in a row does not get. The check is off by default, because it needs a
  // delay that is known only at run time, which Verilator takes as zero.
  initial begin
    real period_ns;
    word_valid = 1'b0;
    edges = 0;
    expired = 0;
    period = 0.0;
    stale_check = $test$plusargs("stale_read_check");
    if ($value$plusargs("period_ns=%f", period_ns))
      period = period_ns * 1ns;
  end

  assign rd_out = (word_valid && (expired != edges || !stale_check)) ? word : {128{1'bx}};

  always @(posedge clk) begin
    if (edges > 0 && (period == 0.0 || $realtime - last_edge < period))
      period = $realtime - last_edge;
    last_edge = $realtime;
    edges = edges + 1;
    word_valid <= ce_in && !we_in;
    if (ce_in && !we_in)
      word <= mem[addr_in];
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (stale_check && period > 0.0)
      expired <= #(period * 1.01) edges;
  end

endmodule
