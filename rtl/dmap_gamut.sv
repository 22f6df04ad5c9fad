// Gamut mapper, 12 cycles from slot to mapped pixel.
//
// Each slot's grid indices address one word in every one of the eight table banks, so the
// eight corners of its cell are read in one cycle, and the 36-bit slot of each word is
// selected straight into a register. The corners then pass three lerp levels (b, g, r). Each
// level swaps the bank pairs into corner order, takes the difference, sums the product with
// the low corner in carry-save form and finishes with one adder. While the channel is idle
// the table port reads one bank word and, for a write, puts it back with one slot replaced.
module dmap_gamut
  import dmap_pkg::*;
(
  input  logic        clk,
  input  logic        srst,
  input  logic        test_enable,

  input  logic        slot_valid,
  input  dmap_tag_t   slot_tag,
  input  logic [35:0] slot_pixel,

  output logic        rgb_valid,
  output dmap_tag_t   rgb_tag,
  output logic [35:0] rgb_pixel,

  input  logic        tbl_request,
  input  logic        tbl_write,
  input  logic [4:0]  tbl_r,
  input  logic [4:0]  tbl_g,
  input  logic [4:0]  tbl_b,
  input  logic [35:0] tbl_write_data,
  output logic        tbl_done,
  output logic [35:0] tbl_read_data
);

  // Carry-save product of one lerp lane, bits 19:8 only
  typedef struct packed {
    logic [11:0] sum;
    logic [11:0] carry;
    logic        round;
  } product_t;

  // bank word address of bank coordinates
  function automatic logic [7:0] word_address(logic [3:0] row, logic [3:0] column, logic [3:0] depth);
    logic [7:0] row_part;
    logic [7:0] column_part;
    logic [7:0] depth_part;
    row_part = 8'(row * 27);
    column_part = 8'(column * 3);
    depth_part = 8'(depth / 3);
    return row_part + column_part + depth_part;
  endfunction

  // one-hot slot within the word
  function automatic logic [2:0] word_slot(logic [3:0] depth);
    logic [1:0] slot;
    slot = 2'(depth % 3);
    return 3'(1) << slot;
  endfunction

  function automatic logic [35:0] select_slot(logic [107:0] word, logic [2:0] slot);
    return ({36{slot[0]}} & word[35:0]) | ({36{slot[1]}} & word[71:36]) | ({36{slot[2]}} & word[107:72]);
  endfunction

  function automatic logic [12:0] difference(logic [11:0] low, logic [11:0] high);
    return {1'b0, high} - {1'b0, low};
  endfunction

  // 3:2 compressor, sum in the upper half
  function automatic logic [39:0] compress(logic [19:0] a, logic [19:0] b, logic [19:0] c);
    logic [18:0] majority;
    majority = (a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]);
    return {a ^ b ^ c, majority, 1'b0};
  endfunction

  // low * 256 + difference * fraction + 128, reduced to two rows in four levels
  function automatic product_t lerp_product(logic [11:0] low, logic [12:0] delta, logic [7:0] fraction);
    logic [19:0] rows [9];
    logic [39:0] level1_a;
    logic [39:0] level1_b;
    logic [39:0] level1_c;
    logic [39:0] level2_a;
    logic [39:0] level2_b;
    logic [39:0] level3;
    logic [39:0] level4;
    /* verilator lint_off UNUSEDSIGNAL */
    // only the carry out is used
    logic [8:0] low_byte;
    /* verilator lint_on UNUSEDSIGNAL */
    product_t result;
    for (int k = 0; k < 8; k++) begin
      rows[k] = fraction[k] ? ({{7{delta[12]}}, delta} << k) : 20'd0;
    end
    rows[8] = {low, 8'd128};

    level1_a = compress(rows[0], rows[1], rows[2]);
    level1_b = compress(rows[3], rows[4], rows[5]);
    level1_c = compress(rows[6], rows[7], rows[8]);
    level2_a = compress(level1_a[39:20], level1_a[19:0], level1_b[39:20]);
    level2_b = compress(level1_b[19:0], level1_c[39:20], level1_c[19:0]);
    level3 = compress(level2_a[39:20], level2_a[19:0], level2_b[39:20]);
    level4 = compress(level3[39:20], level3[19:0], level2_b[19:0]);

    // The low byte is dropped by the shift, so only its carry into bit 8 is kept.
    low_byte = {1'b0, level4[27:20]} + {1'b0, level4[7:0]};
    result.sum = level4[39:28];
    result.carry = level4[19:8];
    result.round = low_byte[8];
    return result;
  endfunction

  function automatic logic [11:0] lerp_sum(product_t product);
    return product.sum + product.carry + 12'(product.round);
  endfunction

  // valid pipeline
  logic [12:1] valid;
  logic [2:1] read_valid;
  logic video_read;

  assign video_read = slot_valid & ~slot_tag.flush;

  always_ff @(posedge clk) begin
    if (srst) begin
      valid <= '0;
      read_valid <= '0;
    end else begin
      valid <= {valid[11:1], slot_valid};
      read_valid <= {read_valid[1], video_read};
    end
  end

  assign rgb_valid = valid[12];

  // clock gates
  logic address_clk;
  logic select_clk;
  logic request_clk;
  logic capture_clk;
  logic [12:2] stage_clk;

  dmap_clock_gate u_gate_address (
    .clk(clk),
    .enable(slot_valid | tbl_request),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  dmap_clock_gate u_gate_select (
    .clk(clk),
    .enable(read_valid[2]),
    .test_enable(test_enable),
    .gated_clk(select_clk)
  );

  for (genvar stage = 2; stage <= 12; stage++) begin : gen_stage_gate
    dmap_clock_gate u_gate (
      .clk(clk),
      .enable(valid[stage-1]),
      .test_enable(test_enable),
      .gated_clk(stage_clk[stage])
    );
  end

  // table port control
  logic table_reading;
  logic table_capture;
  logic table_writing;
  logic request_write;
  logic [7:0] request_bank;
  logic [2:0] request_slot;
  logic [35:0] request_data;

  always_ff @(posedge clk) begin
    if (srst) begin
      table_reading <= 1'b0;
      table_capture <= 1'b0;
      table_writing <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      table_reading <= tbl_request;
      table_capture <= table_reading;
      table_writing <= table_capture & request_write;
      tbl_done <= (table_capture & ~request_write) | table_writing;
    end
  end

  dmap_clock_gate u_gate_request (
    .clk(clk),
    .enable(tbl_request),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  dmap_clock_gate u_gate_capture (
    .clk(clk),
    .enable(table_capture),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  // table entry decode
  logic [7:0] table_bank;
  logic [7:0] table_address;
  logic [2:0] table_slot;

  assign table_bank = 8'(1) << {tbl_r[0], tbl_g[0], tbl_b[0]};
  assign table_address = word_address(tbl_r[4:1], tbl_g[4:1], tbl_b[4:1]);
  assign table_slot = word_slot(tbl_b[4:1]);

  always_ff @(posedge request_clk) begin
    request_write <= tbl_write;
    request_bank <= table_bank;
    request_slot <= table_slot;
    request_data <= tbl_write_data;
  end

  // video bank addresses
  // Bank parity p holds the corner at index + (p ^ index bit 0), whose bank coordinate is
  // index / 2 + index bit 0 for even banks and index / 2 for odd ones.
  logic [3:0] index_r;
  logic [3:0] index_g;
  logic [3:0] index_b;
  logic [3:0] row [2];
  logic [3:0] column [2];
  logic [3:0] depth [2];
  logic [7:0] video_address [8];
  logic [2:0] video_slot [2];

  assign index_r = slot_pixel[35:32];
  assign index_b = slot_pixel[23:20];
  assign index_g = slot_pixel[11:8];

  assign row[0] = {1'b0, index_r[3:1]} + 4'(index_r[0]);
  assign row[1] = {1'b0, index_r[3:1]};
  assign column[0] = {1'b0, index_g[3:1]} + 4'(index_g[0]);
  assign column[1] = {1'b0, index_g[3:1]};
  assign depth[0] = {1'b0, index_b[3:1]} + 4'(index_b[0]);
  assign depth[1] = {1'b0, index_b[3:1]};

  for (genvar bank = 0; bank < 8; bank++) begin : gen_video_address
    assign video_address[bank] = word_address(row[bank>>2], column[(bank>>1)&1], depth[bank&1]);
  end

  assign video_slot[0] = word_slot(depth[0]);
  assign video_slot[1] = word_slot(depth[1]);

  // stage 1: bank requests
  logic [7:0] chip_enable;
  logic write_enable;
  logic [7:0] bank_address [8];
  logic [107:0] write_word;
  dmap_tag_t tag_1;
  logic [7:0] fraction_r_1;
  logic [7:0] fraction_g_1;
  logic [7:0] fraction_b_1;
  logic swap_r_1;
  logic swap_g_1;
  logic swap_b_1;
  logic [2:0] slot_1 [2];

  always_ff @(posedge clk) begin
    if (srst) begin
      chip_enable <= '0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= {8{video_read}} | ({8{tbl_request}} & table_bank) | ({8{table_capture & request_write}} & request_bank);
      write_enable <= table_capture & request_write;
    end
  end

  always_ff @(posedge address_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_address[bank] <= tbl_request ? table_address : video_address[bank];
    end
    tag_1 <= slot_tag;
    fraction_r_1 <= slot_pixel[31:24];
    fraction_g_1 <= slot_pixel[7:0];
    fraction_b_1 <= slot_pixel[19:12];
    swap_r_1 <= index_r[0];
    swap_g_1 <= index_g[0];
    swap_b_1 <= index_b[0];
    slot_1 <= video_slot;
  end

  // table banks
  logic [127:0] write_data;
  logic [127:0] bank_read_data [8];

  assign write_data = {20'd0, write_word};

  dmap_table_ram u_bank0 (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(chip_enable[0]),
    .write_enable(write_enable),
    .address(bank_address[0]),
    .write_data(write_data),
    .read_data(bank_read_data[0])
  );

  dmap_table_ram u_bank1 (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(chip_enable[1]),
    .write_enable(write_enable),
    .address(bank_address[1]),
    .write_data(write_data),
    .read_data(bank_read_data[1])
  );

  dmap_table_ram u_bank2 (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(chip_enable[2]),
    .write_enable(write_enable),
    .address(bank_address[2]),
    .write_data(write_data),
    .read_data(bank_read_data[2])
  );

  dmap_table_ram u_bank3 (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(chip_enable[3]),
    .write_enable(write_enable),
    .address(bank_address[3]),
    .write_data(write_data),
    .read_data(bank_read_data[3])
  );

  dmap_table_ram u_bank4 (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(chip_enable[4]),
    .write_enable(write_enable),
    .address(bank_address[4]),
    .write_data(write_data),
    .read_data(bank_read_data[4])
  );

  dmap_table_ram u_bank5 (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(chip_enable[5]),
    .write_enable(write_enable),
    .address(bank_address[5]),
    .write_data(write_data),
    .read_data(bank_read_data[5])
  );

  dmap_table_ram u_bank6 (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(chip_enable[6]),
    .write_enable(write_enable),
    .address(bank_address[6]),
    .write_data(write_data),
    .read_data(bank_read_data[6])
  );

  dmap_table_ram u_bank7 (
    .clk(clk),
    .test_enable(test_enable),
    .chip_enable(chip_enable[7]),
    .write_enable(write_enable),
    .address(bank_address[7]),
    .write_data(write_data),
    .read_data(bank_read_data[7])
  );

  // table read-modify-write
  // Only one bank is read, so the others are masked off rather than multiplexed. The merged
  // word is registered to keep the bank outputs off the write data pins.
  logic [107:0] old_word;
  logic [107:0] merged_word;

  always_comb begin
    old_word = '0;
    for (int bank = 0; bank < 8; bank++) begin
      old_word = old_word | ({108{request_bank[bank]}} & bank_read_data[bank][107:0]);
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : gen_merge
    assign merged_word[36*slot+35:36*slot] = request_slot[slot] ? request_data : old_word[36*slot+35:36*slot];
  end

  always_ff @(posedge capture_clk) begin
    write_word <= merged_word;
    tbl_read_data <= select_slot(old_word, request_slot);
  end

  // stage 2: bank access
  dmap_tag_t tag_2;
  logic [7:0] fraction_r_2;
  logic [7:0] fraction_g_2;
  logic [7:0] fraction_b_2;
  logic swap_r_2;
  logic swap_g_2;
  logic swap_b_2;
  logic [2:0] slot_2 [8];

  always_ff @(posedge stage_clk[2]) begin
    tag_2 <= tag_1;
    fraction_r_2 <= fraction_r_1;
    fraction_g_2 <= fraction_g_1;
    fraction_b_2 <= fraction_b_1;
    swap_r_2 <= swap_r_1;
    swap_g_2 <= swap_g_1;
    swap_b_2 <= swap_b_1;
    for (int bank = 0; bank < 8; bank++) begin
      slot_2[bank] <= slot_1[bank&1];
    end
  end

  // stage 3: slot select
  // This is the critical cycle: macro access, the wire from the bank and one AND-OR level.
  // Flush slots keep the old corners, so no unknown bank output enters the datapath.
  logic [35:0] corner_3 [8];
  dmap_tag_t tag_3;
  logic [7:0] fraction_r_3;
  logic [7:0] fraction_g_3;
  logic [7:0] fraction_b_3;
  logic swap_r_3;
  logic swap_g_3;
  logic [3:0] swap_b_3;

  always_ff @(posedge select_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      corner_3[bank] <= select_slot(bank_read_data[bank][107:0], slot_2[bank]);
    end
  end

  // The swap and fraction bits of the next lerp are copied per pair, to keep each one's load
  // near 75 pins.
  always_ff @(posedge stage_clk[3]) begin
    tag_3 <= tag_2;
    fraction_r_3 <= fraction_r_2;
    fraction_g_3 <= fraction_g_2;
    fraction_b_3 <= fraction_b_2;
    swap_r_3 <= swap_r_2;
    swap_g_3 <= swap_g_2;
    swap_b_3 <= {4{swap_b_2}};
  end

  // stage 4: b swap and differences
  // Lane 3 * pair + component, pair = {bank r parity, bank g parity}, component 0 G, 1 B, 2 R.
  logic [11:0] low_4 [12];
  logic [12:0] delta_4 [12];
  dmap_tag_t tag_4;
  logic [7:0] fraction_r_4;
  logic [7:0] fraction_g_4;
  logic [7:0] fraction_b_4 [4];
  logic swap_r_4;
  logic swap_g_4;

  always_ff @(posedge stage_clk[4]) begin
    for (int pair = 0; pair < 4; pair++) begin
      for (int component = 0; component < 3; component++) begin
        logic [11:0] even;
        logic [11:0] odd;
        even = corner_3[2*pair][12*component+:12];
        odd = corner_3[2*pair+1][12*component+:12];
        low_4[3*pair+component] <= swap_b_3[pair] ? odd : even;
        delta_4[3*pair+component] <= swap_b_3[pair] ? difference(odd, even) : difference(even, odd);
      end
      fraction_b_4[pair] <= fraction_b_3;
    end
    tag_4 <= tag_3;
    fraction_r_4 <= fraction_r_3;
    fraction_g_4 <= fraction_g_3;
    swap_r_4 <= swap_r_3;
    swap_g_4 <= swap_g_3;
  end

  // stage 5: b products
  product_t product_5 [12];
  dmap_tag_t tag_5;
  logic [7:0] fraction_r_5;
  logic [7:0] fraction_g_5;
  logic swap_r_5;
  logic swap_g_5;

  always_ff @(posedge stage_clk[5]) begin
    for (int lane = 0; lane < 12; lane++) begin
      product_5[lane] <= lerp_product(low_4[lane], delta_4[lane], fraction_b_4[lane/3]);
    end
    tag_5 <= tag_4;
    fraction_r_5 <= fraction_r_4;
    fraction_g_5 <= fraction_g_4;
    swap_r_5 <= swap_r_4;
    swap_g_5 <= swap_g_4;
  end

  // stage 6: b sums
  logic [11:0] result_6 [12];
  dmap_tag_t tag_6;
  logic [7:0] fraction_r_6;
  logic [7:0] fraction_g_6;
  logic swap_r_6;
  logic [1:0] swap_g_6;

  always_ff @(posedge stage_clk[6]) begin
    for (int lane = 0; lane < 12; lane++) begin
      result_6[lane] <= lerp_sum(product_5[lane]);
    end
    tag_6 <= tag_5;
    fraction_r_6 <= fraction_r_5;
    fraction_g_6 <= fraction_g_5;
    swap_r_6 <= swap_r_5;
    swap_g_6 <= {2{swap_g_5}};
  end

  // stage 7: g swap and differences
  // Lane 3 * bank r parity + component.
  logic [11:0] low_7 [6];
  logic [12:0] delta_7 [6];
  dmap_tag_t tag_7;
  logic [7:0] fraction_r_7;
  logic [7:0] fraction_g_7 [2];
  logic swap_r_7;

  always_ff @(posedge stage_clk[7]) begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int component = 0; component < 3; component++) begin
        logic [11:0] even;
        logic [11:0] odd;
        even = result_6[6*pair+component];
        odd = result_6[6*pair+3+component];
        low_7[3*pair+component] <= swap_g_6[pair] ? odd : even;
        delta_7[3*pair+component] <= swap_g_6[pair] ? difference(odd, even) : difference(even, odd);
      end
      fraction_g_7[pair] <= fraction_g_6;
    end
    tag_7 <= tag_6;
    fraction_r_7 <= fraction_r_6;
    swap_r_7 <= swap_r_6;
  end

  // stage 8: g products
  product_t product_8 [6];
  dmap_tag_t tag_8;
  logic [7:0] fraction_r_8;
  logic swap_r_8;

  always_ff @(posedge stage_clk[8]) begin
    for (int lane = 0; lane < 6; lane++) begin
      product_8[lane] <= lerp_product(low_7[lane], delta_7[lane], fraction_g_7[lane/3]);
    end
    tag_8 <= tag_7;
    fraction_r_8 <= fraction_r_7;
    swap_r_8 <= swap_r_7;
  end

  // stage 9: g sums
  logic [11:0] result_9 [6];
  dmap_tag_t tag_9;
  logic [7:0] fraction_r_9;
  logic swap_r_9;

  always_ff @(posedge stage_clk[9]) begin
    for (int lane = 0; lane < 6; lane++) begin
      result_9[lane] <= lerp_sum(product_8[lane]);
    end
    tag_9 <= tag_8;
    fraction_r_9 <= fraction_r_8;
    swap_r_9 <= swap_r_8;
  end

  // stage 10: r swap and differences
  logic [11:0] low_10 [3];
  logic [12:0] delta_10 [3];
  dmap_tag_t tag_10;
  logic [7:0] fraction_r_10;

  always_ff @(posedge stage_clk[10]) begin
    for (int component = 0; component < 3; component++) begin
      logic [11:0] even;
      logic [11:0] odd;
      even = result_9[component];
      odd = result_9[3+component];
      low_10[component] <= swap_r_9 ? odd : even;
      delta_10[component] <= swap_r_9 ? difference(odd, even) : difference(even, odd);
    end
    tag_10 <= tag_9;
    fraction_r_10 <= fraction_r_9;
  end

  // stage 11: r products
  product_t product_11 [3];
  dmap_tag_t tag_11;

  always_ff @(posedge stage_clk[11]) begin
    for (int component = 0; component < 3; component++) begin
      product_11[component] <= lerp_product(low_10[component], delta_10[component], fraction_r_10);
    end
    tag_11 <= tag_10;
  end

  // stage 12: r sums
  always_ff @(posedge stage_clk[12]) begin
    for (int component = 0; component < 3; component++) begin
      rgb_pixel[12*component+:12] <= lerp_sum(product_11[component]);
    end
    rgb_tag <= tag_11;
  end

endmodule
