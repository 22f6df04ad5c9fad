// Unit testbench of dmap_matrix: random columns against the matrix and chroma filter formulas.
`timescale 1ns / 1ps

module dmap_matrix_tb;
  import dmap_pkg::*;

  localparam int LATENCY = 5;
  localparam int WIDTHS[2] = '{16, 20};
  localparam int HEIGHTS[3] = '{1, 2, 5};

  logic        clk = 1'b0;
  logic        srst = 1'b1;
  logic        vcol_valid = 1'b0;
  dmap_tag_t   vcol_tag = '0;
  logic [38:0] vcol_pixel = '0;
  logic        ycc_valid;
  dmap_tag_t   ycc_tag;
  logic [12:0] ycc_luma;
  logic [12:0] ycc_chroma;

  dmap_matrix dut (
    .clk(clk),
    .srst(srst),
    .test_enable(1'b0),
    .vcol_valid(vcol_valid),
    .vcol_tag(vcol_tag),
    .vcol_pixel(vcol_pixel),
    .ycc_valid(ycc_valid),
    .ycc_tag(ycc_tag),
    .ycc_luma(ycc_luma),
    .ycc_chroma(ycc_chroma)
  );

  always #5 clk = ~clk;

  typedef struct {
    int        cycle;
    dmap_tag_t tag;
    int        luma;
    int        chroma;
  } expected_t;

  expected_t expected[$];
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int clipped_low = 0;
  int clipped_high = 0;

  function automatic int clip(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int luma_of(int red, int green, int blue);
    return (3483 * red + 11718 * green + 1183 * blue + 8192) >>> 14;
  endfunction

  function automatic int cb_of(int red, int green, int blue);
    return clip(((-1920 * red - 6459 * green + 8379 * blue + 8192) >>> 14) + 4096, 0, 8191);
  endfunction

  function automatic int cr_of(int red, int green, int blue);
    return clip(((8379 * red - 7611 * green - 768 * blue + 8192) >>> 14) + 4096, 0, 8191);
  endfunction

  function automatic int component();
    int choice;
    choice = $urandom_range(0, 4);
    if (choice == 0)
      return 0;
    if (choice == 1)
      return 8191;
    return $urandom_range(0, 8191);
  endfunction

  // Inputs change 1 ns after the edge, as a register output would, so that the
  // simulator cannot order them before the edge they follow.
  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
    vcol_valid = 1'b0;
  endtask

  // One HD line of columns 0 to W/2+1; the expected output of column x is queued
  // when column x+1 is sent.
  task automatic send_line(int half_width, bit first, bit pad_line, int gap_low, int gap_high);
    int red[];
    int green[];
    int blue[];
    int cb[];
    int cr[];
    dmap_tag_t tags[];
    int columns;
    columns = half_width + 2;
    red = new[columns];
    green = new[columns];
    blue = new[columns];
    cb = new[columns];
    cr = new[columns];
    tags = new[columns];
    for (int x = 0; x < columns; x++) begin
      red[x] = component();
      green[x] = component();
      blue[x] = component();
      cb[x] = cb_of(red[x], green[x], blue[x]);
      cr[x] = cr_of(red[x], green[x], blue[x]);
      if (((-1920 * red[x] - 6459 * green[x] + 8379 * blue[x] + 8192) >>> 14) + 4096 < 0)
        clipped_low++;
      if (((8379 * red[x] - 7611 * green[x] - 768 * blue[x] + 8192) >>> 14) + 4096 > 8191)
        clipped_high++;
      tags[x].sof = first && x == 0;
      tags[x].sol = x == 0;
      tags[x].last = x == half_width - 1;
      tags[x].pad = x >= half_width;
      tags[x].flush = pad_line;
    end
    for (int x = 0; x < columns; x++) begin
      int gap;
      gap = $urandom_range(gap_low, gap_high);
      for (int i = 0; i < gap; i++)
        tick();
      vcol_valid = 1'b1;
      vcol_tag = tags[x];
      vcol_pixel = {13'(red[x]), 13'(blue[x]), 13'(green[x])};
      if (x > 0) begin
        expected_t item;
        int held;
        int left;
        held = x - 1;
        left = held == 0 ? 0 : held - 1;
        item.cycle = cycle + LATENCY;
        item.tag = tags[held];
        item.luma = luma_of(red[held], green[held], blue[held]);
        if (held % 2 == 0) begin
          item.chroma = (cb[left] + 2 * cb[held] + cb[x] + 2) >>> 2;
        end else begin
          int even;
          int even_left;
          even = held - 1;
          even_left = even == 0 ? 0 : even - 1;
          item.chroma = (cr[even_left] + 2 * cr[even] + cr[held] + 2) >>> 2;
        end
        expected.push_back(item);
      end
    end
  endtask

  always @(negedge clk) begin
    if (ycc_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected output", cycle);
        errors++;
      end else begin
        expected_t item;
        item = expected.pop_front();
        checked++;
        if (item.cycle != cycle || item.tag != ycc_tag || item.luma != int'(ycc_luma) || item.chroma != int'(ycc_chroma)) begin
          $display("ERROR cycle %0d (expected %0d): tag %b/%b luma %0d/%0d chroma %0d/%0d", cycle, item.cycle,
                   ycc_tag, item.tag, ycc_luma, item.luma, ycc_chroma, item.chroma);
          errors++;
        end
      end
    end else if (expected.size() > 0 && expected[0].cycle < cycle) begin
      $display("ERROR cycle %0d: output due at %0d missing", cycle, expected[0].cycle);
      errors++;
      void'(expected.pop_front());
    end
  end

  initial begin
    repeat (4)
      tick();
    srst = 1'b0;
    tick();
    for (int frame = 0; frame < 24; frame++) begin
      int half_width;
      int lines;
      int blank;
      half_width = WIDTHS[frame % 2] / 2;
      lines = HEIGHTS[(frame / 2) % 3] + 1;
      for (int y = 0; y < lines; y++) begin
        // tight spacing on odd frames: two cycles between columns and lines
        if (frame % 2 == 1)
          send_line(half_width, y == 0, y == lines - 1, 2, 2);
        else
          send_line(half_width, y == 0, y == lines - 1, 2, 5);
        blank = $urandom_range(0, 12);
        repeat (blank)
          tick();
      end
      // reset while outputs are pending; they are dropped
      if (frame == 6) begin
        send_line(half_width, 1'b1, 1'b0, 2, 3);
        srst = 1'b1;
        tick();
        expected.delete();
        repeat (3)
          tick();
        srst = 1'b0;
        tick();
      end
    end
    repeat (20)
      tick();
    if (expected.size() != 0) begin
      $display("ERROR %0d outputs never came", expected.size());
      errors++;
    end
    if (clipped_low == 0 || clipped_high == 0) begin
      $display("ERROR chroma clip not exercised (%0d low, %0d high)", clipped_low, clipped_high);
      errors++;
    end
    if (errors == 0 && checked > 800) begin
      $display("dmap_matrix_tb: PASS, %0d columns checked", checked);
    end else begin
      $display("dmap_matrix_tb: FAIL, %0d errors, %0d columns checked", errors, checked);
      $fatal(1);
    end
    $finish;
  end

endmodule
