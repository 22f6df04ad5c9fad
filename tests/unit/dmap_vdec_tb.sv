// Unit testbench of dmap_vdec: random frames with flush rows, checked against the filter formula, the fixed latency and the macro accesses.
module dmap_vdec_tb;
  import dmap_pkg::*;

  parameter int TAPS = 8;
  localparam int LATENCY = 9;
  localparam int HALF = TAPS / 2;
  localparam int MACROS = TAPS - 1;

  typedef struct {
    int          cycle;
    dmap_tag_t   tag;
    logic [38:0] pixel;
    bit          check_data;
  } column_t;

  logic               clk = 1'b0;
  logic               srst = 1'b1;
  logic               hcol_valid = 1'b0;
  dmap_tag_t          hcol_tag = '0;
  logic [38:0]        hcol_pixel = '0;
  logic [12*TAPS-1:0] cfg_vcoef = '0;
  logic               vcol_valid;
  dmap_tag_t          vcol_tag;
  logic [38:0]        vcol_pixel;

  dmap_vdec #(.TAPS(TAPS)) dut (
    .clk(clk),
    .srst(srst),
    .test_enable(1'b0),
    .hcol_valid(hcol_valid),
    .hcol_tag(hcol_tag),
    .hcol_pixel(hcol_pixel),
    .cfg_vcoef(cfg_vcoef),
    .vcol_valid(vcol_valid),
    .vcol_tag(vcol_tag),
    .vcol_pixel(vcol_pixel)
  );

  always #5 clk = !clk;

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  column_t expected [$];
  column_t want;
  int passed = 0;
  int failed = 0;

  // macro accesses
  int reads = 0;
  int writes = 0;

  always @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (dut.chip_enable[m] && dut.write_enable[m])
        writes++;
      else if (dut.chip_enable[m])
        reads++;
    end
  end

  // output check
  always @(negedge clk) begin
    if (srst) begin
      expected.delete();
    end else if ($isunknown(vcol_valid)) begin
      failed++;
      $display("cycle %0d: unknown valid", cycle);
    end else if (vcol_valid) begin
      if (expected.size() == 0) begin
        failed++;
        $display("cycle %0d: column on a row that gives no output", cycle);
      end else begin
        want = expected.pop_front();
        if (want.cycle != cycle || vcol_tag !== want.tag || (want.check_data && vcol_pixel !== want.pixel)) begin
          failed++;
          if (failed < 10)
            $display("cycle %0d: got tag %b pixel %h, expected cycle %0d tag %b pixel %h",
                     cycle, vcol_tag, vcol_pixel, want.cycle, want.tag, want.pixel);
        end else begin
          passed++;
        end
      end
    end else if (expected.size() != 0 && expected[0].cycle <= cycle) begin
      failed++;
      $display("cycle %0d: column due at %0d missing", cycle, expected[0].cycle);
      void'(expected.pop_front());
    end
  end

  // reference column
  typedef logic [38:0] row_t [];
  row_t frame [];

  function automatic logic [38:0] reference(int rows, int y, int x);
    logic [38:0] result;
    for (int c = 0; c < 3; c++) begin
      longint sum;
      longint value;
      sum = 0;
      for (int k = 0; k < TAPS; k++) begin
        int q;
        q = 2 * y + k - HALF + 1;
        if (q < 0)
          q = 0;
        if (q > rows - 1)
          q = rows - 1;
        sum += longint'($signed(cfg_vcoef[12*k +: 12])) * longint'(frame[q][x][13*c +: 13]);
      end
      value = (sum + 1024) >>> 11;
      if (value < 0)
        value = 0;
      if (value > 8191)
        value = 8191;
      result[13*c +: 13] = 13'(value);
    end
    return result;
  endfunction

  // stimulus
  task automatic idle(int cycles);
    hcol_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // Modes: 0 random, 1 black and white, 2 full scale.
  function automatic logic [12:0] component(int mode);
    case (mode)
      1: return ($urandom_range(0, 1) != 0) ? 13'd8191 : 13'd0;
      2: return 13'd8191;
      default: return 13'($urandom_range(0, 8191));
    endcase
  endfunction

  // Columns come two cycles apart at the most, or with longer random gaps.
  task automatic send_frame(int width, int rows, int mode, bit dense);
    int columns = width / 2 + 2;
    int flush_rows = (rows % 2 == 0) ? HALF + 1 : HALF + 2;
    int pad_line = (rows + 1) / 2;
    int reads_before = reads;
    int writes_before = writes;
    int output_rows = 0;

    frame = new[rows];
    for (int r = 0; r < rows; r++) begin
      frame[r] = new[columns];
      for (int x = 0; x < columns; x++)
        frame[r][x] = {component(mode), component(mode), component(mode)};
    end

    for (int r = 0; r < rows + flush_rows; r++) begin
      bit output_row;
      int y;
      output_row = r >= HALF && (r - HALF) % 2 == 0;
      y = (r - HALF) / 2;
      if (output_row)
        output_rows++;
      for (int x = 0; x < columns; x++) begin
        idle(dense ? 1 : $urandom_range(1, 3));
        hcol_valid = 1'b1;
        hcol_pixel = (r < rows) ? frame[r][x] : 39'({$urandom, $urandom});
        hcol_tag.sof = r == 0 && x == 0;
        hcol_tag.sol = x == 0;
        hcol_tag.last = x == width / 2 - 1;
        hcol_tag.pad = x >= width / 2;
        hcol_tag.flush = r >= rows;
        if (output_row) begin
          column_t column;
          column.cycle = cycle + LATENCY;
          column.tag.sof = y == 0 && x == 0;
          column.tag.sol = x == 0;
          column.tag.last = x == width / 2 - 1;
          column.tag.pad = x >= width / 2;
          column.tag.flush = y == pad_line;
          column.check_data = x < width / 2 && y != pad_line;
          column.pixel = column.check_data ? reference(rows, y, x) : '0;
          expected.push_back(column);
        end
        @(negedge clk);
      end
      idle(dense ? 1 : $urandom_range(1, 8));
    end

    idle(4);
    if (reads - reads_before != output_rows * (width / 2) * MACROS || writes - writes_before != rows * (width / 2)) begin
      failed++;
      $display("frame %0dx%0d: %0d reads and %0d writes, expected %0d and %0d", width, rows,
               reads - reads_before, writes - writes_before, output_rows * (width / 2) * MACROS, rows * (width / 2));
    end
  endtask

  task automatic set_coefficients(int set);
    for (int k = 0; k < TAPS; k++) begin
      case (set)
        0: cfg_vcoef[12*k +: 12] = (k == HALF - 1 || k == HALF) ? 12'd1024 : 12'd0;
        1: cfg_vcoef[12*k +: 12] = (k == HALF - 1 || k == HALF) ? 12'd512 : 12'd0;
        2: cfg_vcoef[12*k +: 12] = 12'h7ff;
        3: cfg_vcoef[12*k +: 12] = 12'h800;
        4: cfg_vcoef[12*k +: 12] = 12'(k + 1);
        default: cfg_vcoef[12*k +: 12] = 12'($urandom);
      endcase
    end
  endtask

  // frames
  int widths [6] = '{16, 20, 16, 24, 36, 16};
  int heights [6] = '{6, 7, 1, 2, 12, 17};

  initial begin
    repeat (4) @(negedge clk);
    srst = 1'b0;

    for (int set = 0; set < 8; set++) begin
      set_coefficients(set);
      for (int f = 0; f < 6; f++)
        send_frame(widths[f], heights[(f + set) % 6], (set + f) % 3, f == 1);

      // A reset between frames must leave no state behind.
      if (set == 5) begin
        idle(LATENCY + 2);
        srst = 1'b1;
        idle(3);
        srst = 1'b0;
      end
    end

    idle(LATENCY + 4);
    if (expected.size() != 0) begin
      failed += expected.size();
      $display("%0d columns never came", expected.size());
    end
    $display("TAPS %0d", TAPS);
    $display("dmap_vdec_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "dmap_vdec_tb failed");
    $finish;
  end

endmodule
