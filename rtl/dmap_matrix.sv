// Matrix, R'G'B' to Y'CbCr 4:2:2. Column x leaves 5 cycles after column x+1 enters.
//
// Each HD column is converted in three stages (weighted sums in carry-save form, the
// final adds, the chroma clip) and then waits in a small column window, because the
// chroma filter at even columns needs the column after it. The arrival of column x+1
// releases column x with Cb' of x for even x, or with the Cr' kept from the even column
// before it for odd x.
module dmap_matrix
  import dmap_pkg::*;
(
  input  logic        clk,
  input  logic        srst,
  input  logic        test_enable,

  input  logic        vcol_valid,
  input  dmap_tag_t   vcol_tag,
  input  logic [38:0] vcol_pixel,

  output logic        ycc_valid,
  output dmap_tag_t   ycc_tag,
  output logic [12:0] ycc_luma,
  output logic [12:0] ycc_chroma
);

  typedef logic [28:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } pair_t;

  // component times a signed power of two, as one row of a sum
  function automatic row_t positive(logic [12:0] value, int shift);
    return row_t'({16'b0, value} << shift);
  endfunction

  // The +1 that completes each negative row is added in the constant row.
  function automatic row_t negative(logic [12:0] value, int shift);
    return ~positive(value, shift);
  endfunction

  // 3:2 carry-save step
  function automatic pair_t compress(row_t a, row_t b, row_t c);
    logic [27:0] majority;
    majority = (a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]);
    return '{sum: a ^ b ^ c, carry: {majority, 1'b0}};
  endfunction

  // Carry-save sum of 18 rows, in six levels of 3:2 steps
  function automatic pair_t reduce(row_t rows [18]);
    row_t level1 [12];
    row_t level2 [8];
    row_t level3 [6];
    row_t level4 [4];
    row_t level5 [3];
    pair_t step;
    for (int i = 0; i < 6; i++) begin
      step = compress(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
      level1[2 * i] = step.sum;
      level1[2 * i + 1] = step.carry;
    end
    for (int i = 0; i < 4; i++) begin
      step = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i] = step.sum;
      level2[2 * i + 1] = step.carry;
    end
    for (int i = 0; i < 2; i++) begin
      step = compress(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
      level3[2 * i] = step.sum;
      level3[2 * i + 1] = step.carry;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      step = compress(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
      level4[2 * i] = step.sum;
      level4[2 * i + 1] = step.carry;
    end
    step = compress(level4[0], level4[1], level4[2]);
    level5[0] = step.sum;
    level5[1] = step.carry;
    level5[2] = level4[3];
    return compress(level5[0], level5[1], level5[2]);
  endfunction

  // A sum already carries the +4096 chroma offset, so clip its bits 28:14 to 0..8191
  function automatic logic [12:0] clip_chroma(logic [14:0] value);
    if (value[14])
      return 13'd0;
    else if (value[13])
      return 13'd8191;
    else
      return value[12:0];
  endfunction

  // (left + 2 centre + right + 2) >> 2
  function automatic logic [12:0] chroma_filter(logic [12:0] left, logic [12:0] centre, logic [12:0] right);
    /* verilator lint_off UNUSEDSIGNAL */
    // the shift drops bits 1:0
    logic [14:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    total = {2'b0, left} + {1'b0, centre, 1'b0} + {2'b0, right} + 15'd2;
    return total[14:2];
  endfunction

  logic [12:0] red;
  logic [12:0] green;
  logic [12:0] blue;

  assign red = vcol_pixel[38:26];
  assign blue = vcol_pixel[25:13];
  assign green = vcol_pixel[12:0];

  // Stage 1: weighted sums in carry-save form
  // Every weight is written in signed binary digits, one row per nonzero digit. The
  // constant rows hold 8192 for rounding, the +1 of each negative row and, for chroma,
  // 4096 << 14 for the offset.

  row_t  luma_rows [18];
  row_t  cb_rows [18];
  row_t  cr_rows [18];
  pair_t luma_pair;
  pair_t cb_pair;
  pair_t cr_pair;

  always_comb begin
    luma_rows = '{default: '0};
    // 3483 R
    luma_rows[0] = positive(red, 12);
    luma_rows[1] = negative(red, 9);
    luma_rows[2] = negative(red, 7);
    luma_rows[3] = positive(red, 5);
    luma_rows[4] = negative(red, 2);
    luma_rows[5] = negative(red, 0);
    // 11718 G
    luma_rows[6] = positive(green, 14);
    luma_rows[7] = negative(green, 12);
    luma_rows[8] = negative(green, 9);
    luma_rows[9] = negative(green, 6);
    luma_rows[10] = positive(green, 3);
    luma_rows[11] = negative(green, 1);
    // 1183 B
    luma_rows[12] = positive(blue, 10);
    luma_rows[13] = positive(blue, 7);
    luma_rows[14] = positive(blue, 5);
    luma_rows[15] = negative(blue, 0);
    luma_rows[16] = 29'd8201;
  end

  always_comb begin
    cb_rows = '{default: '0};
    // -1920 R
    cb_rows[0] = negative(red, 11);
    cb_rows[1] = positive(red, 7);
    // -6459 G
    cb_rows[2] = negative(green, 13);
    cb_rows[3] = positive(green, 11);
    cb_rows[4] = negative(green, 8);
    cb_rows[5] = negative(green, 6);
    cb_rows[6] = positive(green, 2);
    cb_rows[7] = positive(green, 0);
    // 8379 B
    cb_rows[8] = positive(blue, 13);
    cb_rows[9] = positive(blue, 8);
    cb_rows[10] = negative(blue, 6);
    cb_rows[11] = negative(blue, 2);
    cb_rows[12] = negative(blue, 0);
    cb_rows[13] = 29'd67117063;
  end

  always_comb begin
    cr_rows = '{default: '0};
    // 8379 R
    cr_rows[0] = positive(red, 13);
    cr_rows[1] = positive(red, 8);
    cr_rows[2] = negative(red, 6);
    cr_rows[3] = negative(red, 2);
    cr_rows[4] = negative(red, 0);
    // -7611 G
    cr_rows[5] = negative(green, 13);
    cr_rows[6] = positive(green, 9);
    cr_rows[7] = positive(green, 6);
    cr_rows[8] = positive(green, 2);
    cr_rows[9] = positive(green, 0);
    // -768 B
    cr_rows[10] = negative(blue, 10);
    cr_rows[11] = positive(blue, 8);
    cr_rows[12] = 29'd67117061;
  end

  assign luma_pair = reduce(luma_rows);
  assign cb_pair = reduce(cb_rows);
  assign cr_pair = reduce(cr_rows);

  logic        product_valid;
  logic        product_clk;
  dmap_tag_t   product_tag;
  logic [26:0] luma_sum;
  logic [26:1] luma_carry;
  logic [28:0] cb_sum;
  logic [28:1] cb_carry;
  logic [28:0] cr_sum;
  logic [28:1] cr_carry;

  dmap_clock_gate u_product_gate (
    .clk(clk),
    .enable(vcol_valid),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  // Y' is below 2^27, so its rows are kept modulo 2^27. Bit 0 of a carry row is always 0.
  always_ff @(posedge product_clk) begin
    product_tag <= vcol_tag;
    luma_sum <= luma_pair.sum[26:0];
    luma_carry <= luma_pair.carry[26:1];
    cb_sum <= cb_pair.sum;
    cb_carry <= cb_pair.carry[28:1];
    cr_sum <= cr_pair.sum;
    cr_carry <= cr_pair.carry[28:1];
  end

  // Stage 2: carry-propagate sums

  logic        sum_valid;
  logic        sum_clk;
  dmap_tag_t   sum_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 13:0 only carry into bit 14
  logic [26:0] luma_total;
  logic [28:0] cb_total;
  logic [28:0] cr_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] sum_luma;
  logic [14:0] sum_cb;
  logic [14:0] sum_cr;

  assign luma_total = luma_sum + {luma_carry, 1'b0};
  assign cb_total = cb_sum + {cb_carry, 1'b0};
  assign cr_total = cr_sum + {cr_carry, 1'b0};

  dmap_clock_gate u_sum_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  // Y' never exceeds 8191 because its weights add up to 16384, so it needs no clip.
  always_ff @(posedge sum_clk) begin
    sum_tag <= product_tag;
    sum_luma <= luma_total[26:14];
    sum_cb <= cb_total[28:14];
    sum_cr <= cr_total[28:14];
  end

  // Stage 3: column window
  // Columns shift through next (x+1), held (x) and before (x-1, chroma only).

  logic        column_valid;
  logic        column_clk;
  logic        next_present;
  logic        held_present;
  dmap_tag_t   next_tag;
  logic        next_odd;
  logic [12:0] next_luma;
  logic [12:0] next_cb;
  logic [12:0] next_cr;
  dmap_tag_t   held_tag;
  logic        held_odd;
  logic [12:0] held_luma;
  logic [12:0] held_cb;
  logic [12:0] held_cr;
  logic [12:0] before_cb;
  logic [12:0] before_cr;

  dmap_clock_gate u_column_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(test_enable),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    next_tag <= sum_tag;
    next_odd <= sum_tag.sol ? 1'b0 : ~next_odd;
    next_luma <= sum_luma;
    next_cb <= clip_chroma(sum_cb);
    next_cr <= clip_chroma(sum_cr);
    held_tag <= next_tag;
    held_odd <= next_odd;
    held_luma <= next_luma;
    held_cb <= next_cb;
    held_cr <= next_cr;
    before_cb <= held_cb;
    before_cr <= held_cr;
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      next_present <= 1'b0;
      held_present <= 1'b0;
    end else if (sum_valid) begin
      next_present <= 1'b1;
      held_present <= next_present;
    end
  end

  // Stage 4: chroma filter
  // A new line drops the held column of the line before.

  logic        release_column;
  logic        filter_valid;
  logic        filter_clk;
  logic [12:0] left_cb;
  logic [12:0] left_cr;
  dmap_tag_t   filter_tag;
  logic        filter_odd;
  logic [12:0] filter_luma;
  logic [12:0] filter_cb;
  logic [12:0] filter_cr;

  assign release_column = column_valid & held_present & ~next_tag.sol;
  assign left_cb = held_tag.sol ? held_cb : before_cb;
  assign left_cr = held_tag.sol ? held_cr : before_cr;

  dmap_clock_gate u_filter_gate (
    .clk(clk),
    .enable(release_column),
    .test_enable(test_enable),
    .gated_clk(filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    filter_tag <= held_tag;
    filter_odd <= held_odd;
    filter_luma <= held_luma;
    filter_cb <= chroma_filter(left_cb, held_cb, next_cb);
    filter_cr <= chroma_filter(left_cr, held_cr, next_cr);
  end

  // Stage 5: output, Cb' on even columns and the kept Cr' on odd ones

  logic        output_clk;
  logic [12:0] kept_cr;

  dmap_clock_gate u_output_gate (
    .clk(clk),
    .enable(filter_valid),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    ycc_tag <= filter_tag;
    ycc_luma <= filter_luma;
    ycc_chroma <= filter_odd ? kept_cr : filter_cb;
    if (!filter_odd)
      kept_cr <= filter_cr;
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (srst) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      column_valid <= 1'b0;
      filter_valid <= 1'b0;
      ycc_valid <= 1'b0;
    end else begin
      product_valid <= vcol_valid;
      sum_valid <= product_valid;
      column_valid <= sum_valid;
      filter_valid <= release_column;
      ycc_valid <= filter_valid;
    end
  end

endmodule
