// Detail recovery, 3x3 luma window with cored, edge-adaptive gain. Column x of line y-1
// leaves 8 cycles after column x+1 of HD line y enters.
//
// The line store holds, at address x, Y' of the two lines above the current one and the
// chroma sample of the later one. Each arriving column reads its word, writes it back one
// line further down on the next cycle and shifts the column into a window of three store
// columns, so that column x+1 releases the window of column x through six arithmetic stages.
module dmap_detail
  import dmap_pkg::*;
(
  input  logic        clk,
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

  output logic        out_valid,
  output dmap_tag_t   out_tag,
  output logic [12:0] out_luma,
  output logic [12:0] out_chroma
);

  // |a - b| of two lumas
  function automatic logic [12:0] distance(logic [12:0] a, logic [12:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Line position of the arriving column

  logic        position_clk;
  logic [10:0] column_count;
  logic        top_line;
  logic [10:0] column_address;
  logic        line_top;

  assign column_address = ycc_tag.sol ? 11'd0 : column_count;
  assign line_top = ycc_tag.sol ? ycc_tag.sof : top_line;

  dmap_clock_gate u_position_gate (
    .clk(clk),
    .enable(ycc_valid | srst),
    .test_enable(test_enable),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (srst) begin
      column_count <= 11'd0;
      top_line <= 1'b0;
    end else begin
      column_count <= column_address + 11'd1;
      top_line <= line_top;
    end
  end

  // Stage 1: store read
  // The top line reads nothing, since its word is written from its own luma. At a line
  // start the top line flag still holds the previous line's, so entry_second marks the
  // frame's second line there, the only column where it is used.

  logic        entry_valid;
  logic        entry_clk;
  logic        entry_sol;
  logic        entry_last;
  logic        entry_pad;
  logic        entry_flush;
  logic        entry_top;
  logic        entry_second;
  logic [10:0] entry_address;
  logic [12:0] entry_luma;
  logic [12:0] entry_chroma;

  dmap_clock_gate u_entry_gate (
    .clk(clk),
    .enable(ycc_valid),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_sol <= ycc_tag.sol;
    entry_last <= ycc_tag.last;
    entry_pad <= ycc_tag.pad;
    entry_flush <= ycc_tag.flush;
    entry_top <= line_top;
    entry_second <= top_line;
    entry_address <= column_address;
    entry_luma <= ycc_luma;
    entry_chroma <= ycc_chroma;
  end

  // Line store
  // The write takes the middle luma straight from the read port, because the next column
  // can read two cycles after this one and leaves no later write slot. The pad line
  // writes nothing, as the next frame starts with a top line.

  logic        store_read;
  logic        store_write;
  logic [10:0] store_address;
  logic [38:0] store_write_data;
  logic [38:0] store_read_data;
  logic [12:0] read_above;
  logic [12:0] read_middle;
  logic [12:0] read_chroma;

  assign store_read = ycc_valid & ~ycc_tag.pad & ~line_top;
  assign store_write = entry_valid & ~entry_pad & ~entry_flush;
  assign store_address = store_write ? entry_address : column_address;
  assign read_above = store_read_data[38:26];
  assign read_middle = store_read_data[25:13];
  assign read_chroma = store_read_data[12:0];
  assign store_write_data = {entry_top ? entry_luma : read_middle, entry_luma, entry_chroma};

  dmap_line_ram u_line (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(store_read | store_write),
    .write_enable(store_write),
    .address(store_address),
    .write_data(store_write_data),
    .read_data(store_read_data)
  );

  // Stage 2: window of three store columns, next (x+1), held (x) and before (x-1)
  // The pad line repeats the middle row below, which clamps the window at the bottom.

  logic        window_valid;
  logic        window_clk;
  logic        next_present;
  logic        held_present;
  logic        next_sol;
  logic        next_last;
  logic        next_pad;
  logic        next_top;
  logic        next_second;
  logic [12:0] next_above;
  logic [12:0] next_middle;
  logic [12:0] next_below;
  logic [12:0] next_chroma;
  logic        held_sol;
  logic        held_last;
  logic        held_pad;
  logic        held_top;
  logic        held_second;
  logic [12:0] held_above;
  logic [12:0] held_middle;
  logic [12:0] held_below;
  logic [12:0] held_chroma;
  logic [12:0] before_above;
  logic [12:0] before_middle;
  logic [12:0] before_below;

  dmap_clock_gate u_window_gate (
    .clk(clk),
    .enable(entry_valid),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    next_sol <= entry_sol;
    next_last <= entry_last;
    next_pad <= entry_pad;
    next_top <= entry_top;
    next_second <= entry_second;
    next_above <= read_above;
    next_middle <= read_middle;
    next_below <= entry_flush ? read_middle : entry_luma;
    next_chroma <= read_chroma;
    held_sol <= next_sol;
    held_last <= next_last;
    held_pad <= next_pad;
    held_top <= next_top;
    held_second <= next_second;
    held_above <= next_above;
    held_middle <= next_middle;
    held_below <= next_below;
    held_chroma <= next_chroma;
    before_above <= held_above;
    before_middle <= held_middle;
    before_below <= held_below;
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      next_present <= 1'b0;
      held_present <= 1'b0;
    end else if (entry_valid) begin
      next_present <= 1'b1;
      held_present <= next_present;
    end
  end

  // Stage 3: column sums and gradients
  // A new line drops the held column; pad columns and the top line give no output.

  logic        release_column;
  logic [12:0] left_above;
  logic [12:0] left_middle;
  logic [12:0] left_below;
  logic [12:0] right_above;
  logic [12:0] right_middle;
  logic [12:0] right_below;
  logic        sums_valid;
  logic        sums_clk;
  logic        sums_first;
  logic        sums_last;
  logic [14:0] left_sum;
  logic [14:0] right_sum;
  logic [13:0] centre_sum;
  logic [12:0] sums_centre;
  logic [12:0] horizontal;
  logic [12:0] vertical;
  logic [12:0] sums_chroma;

  assign release_column = window_valid & held_present & ~next_sol & ~held_pad & ~held_top;
  assign left_above = held_sol ? held_above : before_above;
  assign left_middle = held_sol ? held_middle : before_middle;
  assign left_below = held_sol ? held_below : before_below;
  assign right_above = held_last ? held_above : next_above;
  assign right_middle = held_last ? held_middle : next_middle;
  assign right_below = held_last ? held_below : next_below;

  dmap_clock_gate u_sums_gate (
    .clk(clk),
    .enable(release_column),
    .test_enable(test_enable),
    .gated_clk(sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums_first <= held_sol & held_second;
    sums_last <= held_last;
    left_sum <= {2'b0, left_above} + {2'b0, left_middle} + {2'b0, left_below};
    right_sum <= {2'b0, right_above} + {2'b0, right_middle} + {2'b0, right_below};
    centre_sum <= {1'b0, held_above} + {1'b0, held_below};
    sums_centre <= held_middle;
    horizontal <= distance(right_middle, left_middle);
    vertical <= distance(held_below, held_above);
    sums_chroma <= held_chroma;
  end

  // Stage 4: high pass and edge decision
  // detail = (8 L - neighbours + 4) >> 3, in 18-bit two's complement before the shift

  logic        detail_valid;
  logic        detail_clk;
  logic        detail_first;
  logic        detail_last;
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 2:0 fall to the shift, and bit 17 equals bit 16 within the range
  logic [17:0] high_pass;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  // only the sign is used
  logic [15:0] edge_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] detail;
  logic        detail_edge;
  logic [12:0] detail_centre;
  logic [12:0] detail_chroma;

  assign high_pass = {2'b0, sums_centre, 3'b100} - {3'b0, left_sum} - {3'b0, right_sum} - {4'b0, centre_sum};
  assign edge_margin = {3'b0, horizontal} + {3'b0, vertical} - {2'b0, cfg_edge_thr};

  dmap_clock_gate u_detail_gate (
    .clk(clk),
    .enable(sums_valid),
    .test_enable(test_enable),
    .gated_clk(detail_clk)
  );

  always_ff @(posedge detail_clk) begin
    detail_first <= sums_first;
    detail_last <= sums_last;
    detail <= high_pass[16:3];
    detail_edge <= ~edge_margin[15];
    detail_centre <= sums_centre;
    detail_chroma <= sums_chroma;
  end

  // Stage 5: coring and gain select

  logic        cored_valid;
  logic        cored_clk;
  logic        cored_first;
  logic        cored_last;
  logic [14:0] detail_less_core;
  logic [14:0] detail_plus_core;
  logic [13:0] cored;
  logic [7:0]  cored_gain;
  logic [12:0] cored_centre;
  logic [12:0] cored_chroma;
  logic [13:0] cored_next;
  logic        above_core;
  logic        below_core;

  // The signs decide the coring: detail > CORE leaves a positive difference, and
  // detail < -CORE a negative sum.
  assign detail_less_core = {detail[13], detail} - {7'b0, cfg_core};
  assign detail_plus_core = {detail[13], detail} + {7'b0, cfg_core};
  assign above_core = ~detail_less_core[14] & (detail_less_core != 15'd0);
  assign below_core = detail_plus_core[14];

  always_comb begin
    if (above_core)
      cored_next = detail_less_core[13:0];
    else if (below_core)
      cored_next = detail_plus_core[13:0];
    else
      cored_next = 14'd0;
  end

  dmap_clock_gate u_cored_gate (
    .clk(clk),
    .enable(detail_valid),
    .test_enable(test_enable),
    .gated_clk(cored_clk)
  );

  always_ff @(posedge cored_clk) begin
    cored_first <= detail_first;
    cored_last <= detail_last;
    cored <= cored_next;
    cored_gain <= detail_edge ? cfg_gain_edge : cfg_gain_flat;
    cored_centre <= detail_centre;
    cored_chroma <= detail_chroma;
  end

  // Stage 6: gain products of the low and high gain nibbles

  logic        product_valid;
  logic        product_clk;
  logic        product_first;
  logic        product_last;
  logic [17:0] product_low;
  logic [17:0] product_high;
  logic [12:0] product_centre;
  logic [12:0] product_chroma;
  logic [17:0] cored_wide;

  assign cored_wide = {{4{cored[13]}}, cored};

  dmap_clock_gate u_product_gate (
    .clk(clk),
    .enable(cored_valid),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_first <= cored_first;
    product_last <= cored_last;
    product_low <= cored_wide * {14'b0, cored_gain[3:0]};
    product_high <= cored_wide * {14'b0, cored_gain[7:4]};
    product_centre <= cored_centre;
    product_chroma <= cored_chroma;
  end

  // Stage 7: L + ((gain * cored + 32) >> 6), summed as (64 L + gain * cored + 32) >> 6

  logic        total_valid;
  logic        total_clk;
  logic        total_first;
  logic        total_last;
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 5:0 fall to the shift
  logic [22:0] total_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] total;
  logic [12:0] total_chroma;

  assign total_next = {4'b0, product_centre, 6'b0} + {{5{product_low[17]}}, product_low}
                      + {product_high[17], product_high, 4'b0} + 23'd32;

  dmap_clock_gate u_total_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_enable),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_first <= product_first;
    total_last <= product_last;
    total <= total_next[22:6];
    total_chroma <= product_chroma;
  end

  // Stage 8: clip and output

  logic        output_clk;
  logic        output_first;
  logic        output_last;

  dmap_clock_gate u_output_gate (
    .clk(clk),
    .enable(total_valid),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_first <= total_first;
    output_last <= total_last;
    out_chroma <= total_chroma;
    if (total[16])
      out_luma <= 13'd0;
    else if (total[15:13] != 3'd0)
      out_luma <= 13'd8191;
    else
      out_luma <= total[12:0];
  end

  always_comb begin
    out_tag = '0;
    out_tag.sof = output_first;
    out_tag.last = output_last;
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (srst) begin
      entry_valid <= 1'b0;
      window_valid <= 1'b0;
      sums_valid <= 1'b0;
      detail_valid <= 1'b0;
      cored_valid <= 1'b0;
      product_valid <= 1'b0;
      total_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      entry_valid <= ycc_valid;
      window_valid <= entry_valid;
      sums_valid <= release_column;
      detail_valid <= sums_valid;
      cored_valid <= detail_valid;
      product_valid <= cored_valid;
      total_valid <= product_valid;
      out_valid <= total_valid;
    end
  end

endmodule
