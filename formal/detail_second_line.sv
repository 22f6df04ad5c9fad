// Miter of detail recovery, release 1.2 against the unit without the second line register
module detail_second_line
  import dmap_pkg::*;
(
  input  logic        srst,
  input  logic        test_enable,
  input  logic        ycc_valid,
  input  dmap_tag_t   ycc_tag,
  input  logic [12:0] ycc_luma,
  input  logic [12:0] ycc_chroma,
  input  logic [7:0]  cfg_gain_flat,
  input  logic [7:0]  cfg_gain_edge,
  input  logic [7:0]  cfg_core,
  input  logic [13:0] cfg_edge_thr,
  input  logic [38:0] store_read_data
);

  // Clock
  // The clock gates hold latches, so the proof takes a step at each clock edge. The
  // clock toggles at every step, and the inputs may change at any step.

  (* gclk *) logic formal_clock;
  logic clk = 1'b0;
  logic first_step = 1'b1;
  logic in_reset = 1'b1;

  always @(posedge formal_clock) begin
    clk <= ~clk;
    first_step <= 1'b0;
    if (clk)
      in_reset <= 1'b0;
  end

  // Reset in the first cycle
  always_comb begin
    if (in_reset)
      assume (srst);
  end

  // Units
  logic        release_valid;
  dmap_tag_t   release_tag;
  logic [12:0] release_luma;
  logic [12:0] release_chroma;
  logic        changed_valid;
  dmap_tag_t   changed_tag;
  logic [12:0] changed_luma;
  logic [12:0] changed_chroma;

  dmap_detail_release release_unit (
    .clk(clk),
    .srst(srst),
    .test_enable(test_enable),
    .ycc_valid(ycc_valid),
    .ycc_tag(ycc_tag),
    .ycc_luma(ycc_luma),
    .ycc_chroma(ycc_chroma),
    .cfg_gain_flat(cfg_gain_flat),
    .cfg_gain_edge(cfg_gain_edge),
    .cfg_core(cfg_core),
    .cfg_edge_thr(cfg_edge_thr),
    .out_valid(release_valid),
    .out_tag(release_tag),
    .out_luma(release_luma),
    .out_chroma(release_chroma)
  );

  dmap_detail changed_unit (
    .clk(clk),
    .srst(srst),
    .test_enable(test_enable),
    .ycc_valid(ycc_valid),
    .ycc_tag(ycc_tag),
    .ycc_luma(ycc_luma),
    .ycc_chroma(ycc_chroma),
    .cfg_gain_flat(cfg_gain_flat),
    .cfg_gain_edge(cfg_gain_edge),
    .cfg_core(cfg_core),
    .cfg_edge_thr(cfg_edge_thr),
    .out_valid(changed_valid),
    .out_tag(changed_tag),
    .out_luma(changed_luma),
    .out_chroma(changed_chroma)
  );

  // Line store
  // Both line stores are black boxes that return the same word. That is sound because
  // the assertions below keep the two stores' inputs equal in every step.
  always_comb begin
    assume (release_unit.store_read_data == store_read_data);
    assume (changed_unit.store_read_data == store_read_data);
  end

  // Same state
  // Every register that both units hold starts with the same free value, because the
  // datapath registers have no reset, and must stay equal. These equalities also make
  // the proof inductive.
`define SAME_STATE(name) \
    if (first_step) \
      assume (release_unit.name == changed_unit.name); \
    assert (release_unit.name == changed_unit.name);

  always_comb begin
    `SAME_STATE(u_position_gate.u_icg.enable_latched)
    `SAME_STATE(u_entry_gate.u_icg.enable_latched)
    `SAME_STATE(u_window_gate.u_icg.enable_latched)
    `SAME_STATE(u_sums_gate.u_icg.enable_latched)
    `SAME_STATE(u_detail_gate.u_icg.enable_latched)
    `SAME_STATE(u_cored_gate.u_icg.enable_latched)
    `SAME_STATE(u_product_gate.u_icg.enable_latched)
    `SAME_STATE(u_total_gate.u_icg.enable_latched)
    `SAME_STATE(u_output_gate.u_icg.enable_latched)
    `SAME_STATE(column_count)
    `SAME_STATE(top_line)
    `SAME_STATE(entry_valid)
    `SAME_STATE(entry_sol)
    `SAME_STATE(entry_last)
    `SAME_STATE(entry_pad)
    `SAME_STATE(entry_flush)
    `SAME_STATE(entry_top)
    `SAME_STATE(entry_address)
    `SAME_STATE(entry_luma)
    `SAME_STATE(entry_chroma)
    `SAME_STATE(window_valid)
    `SAME_STATE(next_present)
    `SAME_STATE(held_present)
    `SAME_STATE(next_sol)
    `SAME_STATE(next_last)
    `SAME_STATE(next_pad)
    `SAME_STATE(next_top)
    `SAME_STATE(next_above)
    `SAME_STATE(next_middle)
    `SAME_STATE(next_below)
    `SAME_STATE(next_chroma)
    `SAME_STATE(held_sol)
    `SAME_STATE(held_last)
    `SAME_STATE(held_pad)
    `SAME_STATE(held_top)
    `SAME_STATE(held_above)
    `SAME_STATE(held_middle)
    `SAME_STATE(held_below)
    `SAME_STATE(held_chroma)
    `SAME_STATE(before_above)
    `SAME_STATE(before_middle)
    `SAME_STATE(before_below)
    `SAME_STATE(sums_valid)
    `SAME_STATE(sums_first)
    `SAME_STATE(sums_last)
    `SAME_STATE(left_sum)
    `SAME_STATE(right_sum)
    `SAME_STATE(centre_sum)
    `SAME_STATE(sums_centre)
    `SAME_STATE(horizontal)
    `SAME_STATE(vertical)
    `SAME_STATE(sums_chroma)
    `SAME_STATE(detail_valid)
    `SAME_STATE(detail_first)
    `SAME_STATE(detail_last)
    `SAME_STATE(detail)
    `SAME_STATE(detail_edge)
    `SAME_STATE(detail_centre)
    `SAME_STATE(detail_chroma)
    `SAME_STATE(cored_valid)
    `SAME_STATE(cored_first)
    `SAME_STATE(cored_last)
    `SAME_STATE(cored)
    `SAME_STATE(cored_gain)
    `SAME_STATE(cored_centre)
    `SAME_STATE(cored_chroma)
    `SAME_STATE(product_valid)
    `SAME_STATE(product_first)
    `SAME_STATE(product_last)
    `SAME_STATE(product_low)
    `SAME_STATE(product_high)
    `SAME_STATE(product_centre)
    `SAME_STATE(product_chroma)
    `SAME_STATE(total_valid)
    `SAME_STATE(total_first)
    `SAME_STATE(total_last)
    `SAME_STATE(total)
    `SAME_STATE(total_chroma)
    `SAME_STATE(output_first)
    `SAME_STATE(output_last)
    `SAME_STATE(out_valid)
    `SAME_STATE(out_luma)
    `SAME_STATE(out_chroma)
  end

`undef SAME_STATE

  // Second line flags
  // The flags need to agree only where their column starts a line, since that is the
  // only column where they are used. Release 1.2's second_line starts free.
`define SAME_AT_LINE_START(stage) \
    if (first_step) \
      assume (!release_unit.stage``_sol || release_unit.stage``_second == changed_unit.stage``_second); \
    assert (!release_unit.stage``_sol || release_unit.stage``_second == changed_unit.stage``_second);

  always_comb begin
    `SAME_AT_LINE_START(entry)
    `SAME_AT_LINE_START(next)
    `SAME_AT_LINE_START(held)
  end

`undef SAME_AT_LINE_START

  // Outputs
  always_comb begin
    assert (changed_valid == release_valid);
    assert (changed_tag == release_tag);
    assert (changed_luma == release_luma);
    assert (changed_chroma == release_chroma);
  end

  // Line store inputs
  always_comb begin
    assert ((changed_unit.store_read | changed_unit.store_write) == (release_unit.store_read | release_unit.store_write));
    assert (changed_unit.store_write == release_unit.store_write);
    assert (changed_unit.store_address == release_unit.store_address);
    assert (changed_unit.store_write_data == release_unit.store_write_data);
  end

endmodule

// Black box of the line store macro
module dmap_line_ram (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);
endmodule
