// Vertical 2:1 decimator, a FIR of TAPS taps over TAPS-1 stored rows and the current row,
// with a latency of 9 cycles. Real rows are stored in a ring of line macros, and on output
// rows every macro is read at the column, one cycle before the current row is written.
// Per-row tap selects repeat row 0 above the frame and row R-1 below it. The two halves
// of the taps share TAPS/2 multipliers per component on consecutive cycles.
module dmap_vdec
  import dmap_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 srst,
  input  logic                 test_enable,
  input  logic                 hcol_valid,
  input  dmap_tag_t            hcol_tag,
  input  logic [38:0]          hcol_pixel,
  input  logic [12*TAPS-1:0]   cfg_vcoef,
  output logic                 vcol_valid,
  output dmap_tag_t            vcol_tag,
  output logic [38:0]          vcol_pixel
);

  localparam int MACROS = TAPS - 1;
  localparam int HALF = TAPS / 2;
  localparam int PAIRS = (HALF + 1) / 2;
  localparam int ROW_BITS = $clog2(HALF + 2);
  localparam int PART_BITS = 19;
  localparam int PRODUCT_BITS = 25;
  localparam int PAIR_BITS = 26;
  localparam int HALF_BITS = 28;
  localparam int SUM_BITS = 29;
  localparam logic [SUM_BITS-1:0] ROUND = SUM_BITS'(1024);

  function automatic logic [12:0] clip(input logic signed [SUM_BITS-1:0] sum);
    if (sum[SUM_BITS-1])
      return '0;
    else if (|sum[SUM_BITS-2:24])
      return '1;
    else
      return sum[23:11];
  endfunction

  // row state
  // The ring keeps row q in macro q mod MACROS. Select d names the macro that holds row r-d
  // with the frame's clamps applied, so it shifts at every row and stops at row R-1 once
  // the flush rows begin.
  logic                row_clk;
  logic [ROW_BITS-1:0] row_count;
  logic                row_odd;
  logic [ROW_BITS-1:0] flush_count;
  logic                row_output;
  logic                row_pad_line;
  logic                row_real;
  logic [MACROS-1:0]   write_ring;
  logic [MACROS-1:0]   source [1:MACROS];
  logic [ROW_BITS-1:0] next_row;
  logic                next_odd;
  logic [ROW_BITS-1:0] next_flush_count;
  logic                next_output;
  logic                next_first;
  logic                next_pad_line;

  assign next_row = hcol_tag.sof ? '0 : (row_count == ROW_BITS'(HALF + 1)) ? row_count : row_count + 1'b1;
  assign next_odd = hcol_tag.sof ? 1'b0 : !row_odd;
  assign next_flush_count = !hcol_tag.flush ? '0 : (flush_count == ROW_BITS'(HALF + 1)) ? flush_count : flush_count + 1'b1;
  assign next_output = next_row >= ROW_BITS'(HALF) && next_odd == HALF[0];
  assign next_first = next_row == ROW_BITS'(HALF);
  assign next_pad_line = next_output && next_flush_count == ROW_BITS'(HALF + 1);

  dmap_clock_gate u_row_gate (
    .clk(clk),
    .enable((hcol_valid && hcol_tag.sol) || srst),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (srst) begin
      row_count <= '0;
      row_odd <= 1'b0;
      flush_count <= '0;
      row_output <= 1'b0;
      row_pad_line <= 1'b0;
      row_real <= 1'b0;
      write_ring <= MACROS'(1);
      for (int d = 1; d <= MACROS; d++)
        source[d] <= MACROS'(1);
    end else begin
      row_count <= next_row;
      row_odd <= next_odd;
      flush_count <= next_flush_count;
      row_output <= next_output;
      row_pad_line <= next_pad_line;
      row_real <= !hcol_tag.flush;
      if (hcol_tag.sof) begin
        write_ring <= MACROS'(1);
        for (int d = 1; d <= MACROS; d++)
          source[d] <= MACROS'(1);
      end else begin
        if (row_real) begin
          write_ring <= {write_ring[MACROS-2:0], write_ring[MACROS-1]};
          source[1] <= write_ring;
        end
        for (int d = 2; d <= MACROS; d++)
          source[d] <= source[d-1];
      end
    end
  end

  // column position
  logic        column_clk;
  logic [11:0] column_count;
  logic [11:0] column;
  logic        column_output;
  logic        column_read;
  logic        column_write;

  assign column = hcol_tag.sol ? '0 : column_count;
  assign column_output = hcol_tag.sol ? next_output : row_output;
  assign column_read = hcol_valid && column_output && !hcol_tag.pad;
  assign column_write = hcol_valid && !hcol_tag.flush && !hcol_tag.pad;

  dmap_clock_gate u_column_gate (
    .clk(clk),
    .enable(hcol_valid || srst),
    .test_enable(test_enable),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (srst)
      column_count <= '0;
    else
      column_count <= column + 1'b1;
  end

  // valid pipeline
  // The emit bits follow every column of an output row, the compute bits only those that
  // read the macros. Columns come at least two cycles apart, so the two halves of one
  // column never meet the next column in a stage.
  logic              emit1;
  logic              emit2;
  logic              emit3;
  logic              emit4;
  logic              emit5;
  logic              emit6;
  logic              emit7;
  logic              emit8;
  logic              compute1;
  logic              compute2;
  logic              compute3;
  logic              write1;
  logic [MACROS-1:0] chip_enable;
  logic [MACROS-1:0] write_enable;

  always_ff @(posedge clk) begin
    if (srst) begin
      emit1 <= 1'b0;
      emit2 <= 1'b0;
      emit3 <= 1'b0;
      emit4 <= 1'b0;
      emit5 <= 1'b0;
      emit6 <= 1'b0;
      emit7 <= 1'b0;
      emit8 <= 1'b0;
      vcol_valid <= 1'b0;
      compute1 <= 1'b0;
      compute2 <= 1'b0;
      compute3 <= 1'b0;
      write1 <= 1'b0;
      chip_enable <= '0;
      write_enable <= '0;
    end else begin
      emit1 <= hcol_valid && column_output;
      emit2 <= emit1;
      emit3 <= emit2;
      emit4 <= emit3;
      emit5 <= emit4;
      emit6 <= emit5;
      emit7 <= emit6;
      emit8 <= emit7;
      vcol_valid <= emit8;
      compute1 <= column_read;
      compute2 <= compute1;
      compute3 <= compute2;
      write1 <= column_write;
      chip_enable <= {MACROS{column_read}} | ({MACROS{write1}} & write_ring);
      write_enable <= {MACROS{write1}} & write_ring;
    end
  end

  // column register
  // It also drives the macros' address and write data for the read and the write cycle.
  logic        stage1_clk;
  logic [38:0] stage1_pixel;
  logic [10:0] stage1_address;
  logic        stage1_real;
  dmap_tag_t   tag1;

  dmap_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(hcol_valid),
    .test_enable(test_enable),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_pixel <= hcol_pixel;
    stage1_address <= column[10:0];
    stage1_real <= !hcol_tag.flush;
    tag1.sof <= hcol_tag.sol && next_first;
    tag1.sol <= hcol_tag.sol;
    tag1.last <= hcol_tag.last;
    tag1.pad <= hcol_tag.pad;
    tag1.flush <= hcol_tag.sol ? next_pad_line : row_pad_line;
  end

  // line macros
  logic [38:0] read_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_line
    dmap_line_ram u_line (
      .clk(clk),
      .test_enable(test_enable),
      .chip_enable(chip_enable[m]),
      .write_enable(write_enable[m]),
      .address(stage1_address),
      .write_data(stage1_pixel),
      .read_data(read_data[m])
    );
  end

  // tap select
  // Tap k takes row r-d with d = TAPS-1-k. Only tap TAPS-1 can take the current row, and
  // on a flush row it takes row R-1 instead, which select 1 names.
  logic [38:0] tap_next [TAPS];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_next[k] = '0;
      for (int m = 0; m < MACROS; m++) begin
        if (k == TAPS - 1)
          tap_next[k] = tap_next[k] | (read_data[m] & {39{source[1][m]}});
        else
          tap_next[k] = tap_next[k] | (read_data[m] & {39{source[TAPS-1-k][m]}});
      end
    end
    if (stage1_real)
      tap_next[TAPS-1] = stage1_pixel;
  end

  // multiplier operands
  // Taps 0 to HALF-1 load the operands in the read data cycle and the rest follow one cycle
  // later from a holding register, so no select sits in front of the multipliers.
  logic        operand_clk;
  logic        second_clk;
  logic        tag_clk;
  logic [38:0] operand [HALF];
  logic [11:0] operand_coef [HALF];
  logic [38:0] second_half [HALF];
  dmap_tag_t   tag3;

  dmap_clock_gate u_operand_gate (
    .clk(clk),
    .enable(compute2 || compute3),
    .test_enable(test_enable),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int m = 0; m < HALF; m++) begin
      operand[m] <= compute3 ? second_half[m] : tap_next[m];
      operand_coef[m] <= compute3 ? cfg_vcoef[12*(HALF+m) +: 12] : cfg_vcoef[12*m +: 12];
    end
  end

  dmap_clock_gate u_second_gate (
    .clk(clk),
    .enable(compute2),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    for (int m = 0; m < HALF; m++)
      second_half[m] <= tap_next[HALF+m];
  end

  // Pad columns read no macro, so their tags take a gate of their own and their operands hold.
  dmap_clock_gate u_tag_gate (
    .clk(clk),
    .enable(emit2),
    .test_enable(test_enable),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag3 <= tag1;
  end

  // partial products
  logic                        multiply_clk;
  logic [PART_BITS-1:0]        low_part [HALF][3];
  logic signed [PART_BITS-1:0] high_part [HALF][3];
  dmap_tag_t                   tag4;

  dmap_clock_gate u_multiply_gate (
    .clk(clk),
    .enable(emit3 || emit4),
    .test_enable(test_enable),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    for (int m = 0; m < HALF; m++) begin
      for (int c = 0; c < 3; c++) begin
        low_part[m][c] <= operand[m][13*c +: 13] * operand_coef[m][5:0];
        high_part[m][c] <= $signed({1'b0, operand[m][13*c +: 13]}) * $signed(operand_coef[m][11:6]);
      end
    end
    tag4 <= tag3;
  end

  // products
  logic                           product_clk;
  logic signed [PRODUCT_BITS-1:0] product [HALF][3];
  dmap_tag_t                      tag5;

  dmap_clock_gate u_product_gate (
    .clk(clk),
    .enable(emit4 || emit5),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int m = 0; m < HALF; m++) begin
      for (int c = 0; c < 3; c++)
        product[m][c] <= {high_part[m][c], 6'b0} + PRODUCT_BITS'(low_part[m][c]);
    end
    tag5 <= tag4;
  end

  // pair sums
  logic                        pair_clk;
  logic signed [PAIR_BITS-1:0] pair_next [PAIRS][3];
  logic signed [PAIR_BITS-1:0] pair_sum [PAIRS][3];
  dmap_tag_t                   tag6;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int c = 0; c < 3; c++) begin
        pair_next[p][c] = PAIR_BITS'(product[2*p][c]);
        if (2 * p + 1 < HALF)
          pair_next[p][c] = pair_next[p][c] + PAIR_BITS'(product[2*p+1][c]);
      end
    end
  end

  dmap_clock_gate u_pair_gate (
    .clk(clk),
    .enable(emit5 || emit6),
    .test_enable(test_enable),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sum <= pair_next;
    tag6 <= tag5;
  end

  // half sums
  logic                        half_clk;
  logic signed [HALF_BITS-1:0] half_next [3];
  logic signed [HALF_BITS-1:0] half_sum [3];
  dmap_tag_t                   tag7;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      half_next[c] = '0;
      for (int p = 0; p < PAIRS; p++)
        half_next[c] = half_next[c] + HALF_BITS'(pair_sum[p][c]);
    end
  end

  dmap_clock_gate u_half_gate (
    .clk(clk),
    .enable(emit6 || emit7),
    .test_enable(test_enable),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_sum <= half_next;
    tag7 <= tag6;
  end

  // first half with the rounding half
  logic                       hold_clk;
  logic signed [SUM_BITS-1:0] first_sum [3];

  dmap_clock_gate u_hold_gate (
    .clk(clk),
    .enable(emit7),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int c = 0; c < 3; c++)
      first_sum[c] <= ROUND + SUM_BITS'(half_sum[c]);
  end

  // column sum, clip and output
  logic                       output_clk;
  logic signed [SUM_BITS-1:0] column_sum [3];

  always_comb begin
    for (int c = 0; c < 3; c++)
      column_sum[c] = first_sum[c] + SUM_BITS'(half_sum[c]);
  end

  dmap_clock_gate u_output_gate (
    .clk(clk),
    .enable(emit8),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int c = 0; c < 3; c++)
      vcol_pixel[13*c +: 13] <= clip(column_sum[c]);
    vcol_tag <= tag7;
  end

endmodule
