// One 2048x39 line store, clocked only in the cycles that access it
module dmap_line_ram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [10:0]  address,
  input  logic [38:0]  write_data,
  output logic [38:0]  read_data
);

  logic ram_clk;
  logic access;

  // The chip enable comes from scan flops, which shift random data, so the
  // macro is held off while scan_en is high: no clock edge and no access.
  // The gate takes no test enable, since the macro holds no scan flops.
  assign access = chip_enable & ~test_enable;

  dmap_clock_gate u_gate (
    .clk(clk),
    .enable(access),
    .test_enable(1'b0),
    .gated_clk(ram_clk)
  );

  fakeram7_2048x39 u_ram (
    .clk(ram_clk),
    .ce_in(access),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
