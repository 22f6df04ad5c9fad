// Unit testbench of dmap_detail: random frames against the window, coring and gain formulas.
`timescale 1ns / 1ps

module dmap_detail_tb;
  import dmap_pkg::*;

  localparam int LATENCY = 8;
  localparam int WIDTHS[2] = '{16, 20};
  localparam int HEIGHTS[3] = '{1, 2, 5};

  logic        clk = 1'b0;
  logic        srst = 1'b1;
  logic        ycc_valid = 1'b0;
  dmap_tag_t   ycc_tag = '0;
  logic [12:0] ycc_luma = '0;
  logic [12:0] ycc_chroma = '0;
  logic [7:0]  gain_flat = '0;
  logic [7:0]  gain_edge = '0;
  logic [7:0]  core = '0;
  logic [13:0] edge_thr = '0;
  logic        out_valid;
  dmap_tag_t   out_tag;
  logic [12:0] out_luma;
  logic [12:0] out_chroma;

  dmap_detail dut (
    .clk(clk),
    .srst(srst),
    .test_enable(1'b0),
    .ycc_valid(ycc_valid),
    .ycc_tag(ycc_tag),
    .ycc_luma(ycc_luma),
    .ycc_chroma(ycc_chroma),
    .cfg_gain_flat(gain_flat),
    .cfg_gain_edge(gain_edge),
    .cfg_core(core),
    .cfg_edge_thr(edge_thr),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_luma(out_luma),
    .out_chroma(out_chroma)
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
  int edge_count = 0;
  int flat_count = 0;
  int cored_count = 0;
  int clipped_low = 0;
  int clipped_high = 0;

  // frame under test, lines 0 to Yh (the pad line)
  int luma[6][11];
  int chroma[6][11];

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int window(int y, int x, int j, int i, int lines, int half_width);
    return luma[clamp(y + j, 0, lines - 1)][clamp(x + i, 0, half_width - 1)];
  endfunction

  function automatic int edge_of(int y, int x, int lines, int half_width);
    return absolute(window(y, x, 0, 1, lines, half_width) - window(y, x, 0, -1, lines, half_width))
           + absolute(window(y, x, 1, 0, lines, half_width) - window(y, x, -1, 0, lines, half_width));
  endfunction

  function automatic int output_of(int y, int x, int lines, int half_width);
    int high_pass;
    int detail;
    int cored;
    int gain;
    int value;
    high_pass = 9 * window(y, x, 0, 0, lines, half_width);
    for (int j = -1; j <= 1; j++)
      for (int i = -1; i <= 1; i++)
        high_pass -= window(y, x, j, i, lines, half_width);
    detail = (high_pass + 4) >>> 3;
    if (detail > int'(core))
      cored = detail - int'(core);
    else if (detail < -int'(core))
      cored = detail + int'(core);
    else
      cored = 0;
    gain = edge_of(y, x, lines, half_width) >= int'(edge_thr) ? int'(gain_edge) : int'(gain_flat);
    value = window(y, x, 0, 0, lines, half_width) + ((gain * cored + 32) >>> 6);
    return clamp(value, 0, 8191);
  endfunction

  // Inputs change 1 ns after the edge, as a register output would, so that the
  // simulator cannot order them before the edge they follow.
  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
    ycc_valid = 1'b0;
  endtask

  // Luma of one frame: 0 full range, 1 smooth with small detail, 2 extremes
  task automatic make_frame(int lines, int half_width, int mode);
    int base;
    base = $urandom_range(500, 7700);
    for (int y = 0; y <= lines; y++)
      for (int x = 0; x <= half_width; x++) begin
        if (mode == 0)
          luma[y][x] = $urandom_range(0, 8191);
        else if (mode == 1)
          luma[y][x] = base + $urandom_range(0, 120) - 60;
        else
          luma[y][x] = $urandom_range(0, 1) ? 8191 - $urandom_range(0, 20) : $urandom_range(0, 20);
        chroma[y][x] = $urandom_range(0, 8191);
      end
  endtask

  task automatic choose_settings(int lines, int half_width, int mode);
    int y;
    int x;
    gain_flat = 8'($urandom_range(0, 1) ? $urandom_range(0, 96) : $urandom_range(0, 255));
    gain_edge = 8'($urandom_range(0, 1) ? $urandom_range(0, 96) : $urandom_range(0, 255));
    core = mode == 1 ? 8'($urandom_range(0, 24)) : 8'($urandom_range(0, 255));
    // a threshold at the edge value of a random pixel splits the frame
    y = $urandom_range(0, lines - 1);
    x = $urandom_range(0, half_width - 1);
    edge_thr = 14'(edge_of(y, x, lines, half_width) + $urandom_range(0, 1));
  endtask

  task automatic send_frame(int lines, int half_width, int gap_low, int gap_high);
    for (int y = 0; y <= lines; y++) begin
      int blank;
      for (int x = 0; x <= half_width; x++) begin
        int gap;
        gap = $urandom_range(gap_low, gap_high);
        repeat (gap)
          tick();
        ycc_valid = 1'b1;
        ycc_tag = '0;
        ycc_tag.sof = y == 0 && x == 0;
        ycc_tag.sol = x == 0;
        ycc_tag.last = x == half_width - 1;
        ycc_tag.pad = x == half_width;
        ycc_tag.flush = y == lines;
        ycc_luma = 13'(luma[y][x]);
        ycc_chroma = 13'(chroma[y][x]);
        if (y > 0 && x > 0) begin
          expected_t item;
          int column;
          int row;
          int high_pass;
          column = x - 1;
          row = y - 1;
          item.cycle = cycle + LATENCY;
          item.tag = '0;
          item.tag.sof = row == 0 && column == 0;
          item.tag.last = column == half_width - 1;
          item.luma = output_of(row, column, lines, half_width);
          item.chroma = chroma[row][column];
          expected.push_back(item);
          if (edge_of(row, column, lines, half_width) >= int'(edge_thr))
            edge_count++;
          else
            flat_count++;
          high_pass = 9 * window(row, column, 0, 0, lines, half_width);
          for (int j = -1; j <= 1; j++)
            for (int i = -1; i <= 1; i++)
              high_pass -= window(row, column, j, i, lines, half_width);
          if (absolute((high_pass + 4) >>> 3) <= int'(core))
            cored_count++;
          if (item.luma == 0)
            clipped_low++;
          if (item.luma == 8191)
            clipped_high++;
        end
      end
      blank = $urandom_range(gap_low, gap_high + 10);
      repeat (blank)
        tick();
    end
  endtask

  always @(negedge clk) begin
    if (out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected output", cycle);
        errors++;
      end else begin
        expected_t item;
        item = expected.pop_front();
        checked++;
        if (item.cycle != cycle || item.tag != out_tag || item.luma != int'(out_luma) || item.chroma != int'(out_chroma)) begin
          $display("ERROR cycle %0d (expected %0d): tag %b/%b luma %0d/%0d chroma %0d/%0d", cycle, item.cycle,
                   out_tag, item.tag, out_luma, item.luma, out_chroma, item.chroma);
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
    for (int frame = 0; frame < 36; frame++) begin
      int half_width;
      int lines;
      int mode;
      half_width = WIDTHS[frame % 2] / 2;
      lines = HEIGHTS[(frame / 2) % 3];
      mode = (frame / 6) % 3;
      make_frame(lines, half_width, mode);
      choose_settings(lines, half_width, mode);
      // odd frames at the closest spacing of columns
      if (frame % 2 == 1)
        send_frame(lines, half_width, 2, 2);
      else
        send_frame(lines, half_width, 2, 5);
      // settings change only once the frame has left
      repeat (LATENCY + 2)
        tick();
      // reset with outputs pending, then start again with a new frame
      if (frame == 17) begin
        make_frame(lines, half_width, 0);
        send_frame(1, half_width, 2, 3);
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
    if (edge_count < 50 || flat_count < 50 || cored_count < 20 || clipped_low < 5 || clipped_high < 5) begin
      $display("ERROR weak coverage: %0d edge, %0d flat, %0d cored, %0d clipped low, %0d clipped high",
               edge_count, flat_count, cored_count, clipped_low, clipped_high);
      errors++;
    end
    if (errors == 0 && checked > 700) begin
      $display("dmap_detail_tb: PASS, %0d pixels checked (%0d edge, %0d flat, %0d cored, %0d clipped low, %0d high)",
               checked, edge_count, flat_count, cored_count, clipped_low, clipped_high);
    end else begin
      $display("dmap_detail_tb: FAIL, %0d errors, %0d pixels checked", errors, checked);
      $fatal(1);
    end
    $finish;
  end

endmodule
