// One 256x128 table bank, clocked only in the cycles that access it
module dmap_table_ram (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic ram_clk;

  // The macro holds no scan flops, so its gate takes no test enable and the
  // macro is clocked only when its chip enable is set, in shift too.
  dmap_clock_gate u_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(1'b0),
    .gated_clk(ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk(ram_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
