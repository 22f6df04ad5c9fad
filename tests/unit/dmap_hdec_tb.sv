// Unit testbench of dmap_hdec: random lines with gaps, checked against the filter formula and the fixed latency.
module dmap_hdec_tb;
  import dmap_pkg::*;

  parameter int TAPS = 8;
  localparam int LATENCY = 7;
  localparam int EDGE = TAPS + 4;

  typedef struct {
    int          cycle;
    dmap_tag_t   tag;
    logic [38:0] pixel;
    bit          check_data;
  } column_t;

  logic                 clk = 1'b0;
  logic                 srst = 1'b1;
  logic                 rgb_valid = 1'b0;
  dmap_tag_t            rgb_tag = '0;
  logic [35:0]          rgb_pixel = '0;
  logic [12*2*TAPS-1:0] cfg_hcoef = '0;
  logic                 hcol_valid;
  dmap_tag_t            hcol_tag;
  logic [38:0]          hcol_pixel;

  dmap_hdec #(.TAPS(TAPS)) dut (
    .clk(clk),
    .srst(srst),
    .test_enable(1'b0),
    .rgb_valid(rgb_valid),
    .rgb_tag(rgb_tag),
    .rgb_pixel(rgb_pixel),
    .cfg_hcoef(cfg_hcoef),
    .hcol_valid(hcol_valid),
    .hcol_tag(hcol_tag),
    .hcol_pixel(hcol_pixel)
  );

  always #5 clk = !clk;

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  column_t expected [$];
  int passed = 0;
  int failed = 0;

  function automatic int coefficient(int k);
    return int'($signed(cfg_hcoef[12*k +: 12]));
  endfunction

  // reference column
  function automatic logic [38:0] reference(logic [35:0] line [], int width, int x);
    logic [38:0] result;
    for (int c = 0; c < 3; c++) begin
      longint sum;
      longint value;
      sum = 0;
      for (int k = 0; k < 2 * TAPS; k++) begin
        int n = 2 * x + k - TAPS + 1;
        if (n < 0)
          n = 0;
        if (n > width - 1)
          n = width - 1;
        sum += longint'(coefficient(k)) * longint'(line[n][12*c +: 12]);
      end
      value = (sum + 512) >>> 10;
      if (value < 0)
        value = 0;
      if (value > 8191)
        value = 8191;
      result[13*c +: 13] = 13'(value);
    end
    return result;
  endfunction

  // output check
  column_t want;

  always @(negedge clk) begin
    if (srst) begin
      expected.delete();
    end else if ($isunknown(hcol_valid)) begin
      failed++;
      $display("cycle %0d: unknown valid", cycle);
    end else if (hcol_valid) begin
      if (expected.size() == 0) begin
        failed++;
        $display("cycle %0d: column without a slot", cycle);
      end else begin
        want = expected.pop_front();
        if (want.cycle != cycle || hcol_tag !== want.tag || (want.check_data && hcol_pixel !== want.pixel)) begin
          failed++;
          if (failed < 10)
            $display("cycle %0d: got tag %b pixel %h, expected cycle %0d tag %b pixel %h",
                     cycle, hcol_tag, hcol_pixel, want.cycle, want.tag, want.pixel);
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

  // stimulus
  task automatic idle(int cycles);
    rgb_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // Modes: 0 random, 1 black and white, 2 full scale, 3 ramp.
  function automatic logic [11:0] component(int mode, int n);
    case (mode)
      1: return ($urandom_range(0, 1) != 0) ? 12'd4095 : 12'd0;
      2: return 12'd4095;
      3: return 12'(n * 97);
      default: return 12'($urandom_range(0, 4095));
    endcase
  endfunction

  task automatic send_line(int width, bit sof, bit flush, int mode, int gap_percent);
    logic [35:0] line [];
    line = new[width];
    for (int n = 0; n < width; n++)
      line[n] = {component(mode, n), component(mode, n + 1), component(mode, n + 2)};

    for (int n = 0; n < width + EDGE; n++) begin
      if ($urandom_range(0, 99) < gap_percent)
        idle($urandom_range(1, 3));
      rgb_valid = 1'b1;
      rgb_pixel = line[n < width ? n : width - 1];
      if (flush)
        rgb_pixel = 36'({$urandom, $urandom});
      rgb_tag.sof = sof && n == 0;
      rgb_tag.sol = n == 0;
      rgb_tag.last = n == width - 1;
      rgb_tag.pad = n >= width;
      rgb_tag.flush = flush;
      if (n >= TAPS && (n - TAPS) % 2 == 0) begin
        column_t column;
        int x;
        x = (n - TAPS) / 2;
        column.cycle = cycle + LATENCY;
        column.tag.sof = sof && x == 0;
        column.tag.sol = x == 0;
        column.tag.last = x == width / 2 - 1;
        column.tag.pad = x >= width / 2;
        column.tag.flush = flush;
        column.pixel = reference(line, width, x);
        column.check_data = !flush;
        expected.push_back(column);
      end
      @(negedge clk);
    end
    idle($urandom_range(0, 6));
  endtask

  task automatic set_coefficients(int set);
    for (int k = 0; k < 2 * TAPS; k++) begin
      case (set)
        0: cfg_hcoef[12*k +: 12] = (k == TAPS - 1 || k == TAPS) ? 12'd1024 : 12'd0;
        1: cfg_hcoef[12*k +: 12] = 12'h7ff;
        2: cfg_hcoef[12*k +: 12] = 12'h800;
        3: cfg_hcoef[12*k +: 12] = 12'($signed($urandom_range(0, 1023)) - 512);
        4: cfg_hcoef[12*k +: 12] = (k == TAPS - 1 || k == TAPS) ? 12'd512 : 12'd0;
        default: cfg_hcoef[12*k +: 12] = 12'($urandom);
      endcase
    end
  endtask

  // frames
  int widths [4] = '{16, 20, 36, 24};

  initial begin
    repeat (4) @(negedge clk);
    srst = 1'b0;

    for (int set = 0; set < 8; set++) begin
      set_coefficients(set);
      for (int w = 0; w < 4; w++) begin
        for (int row = 0; row < 3; row++)
          send_line(widths[w], row == 0, 1'b0, (set + row + w) % 4, (w % 2 != 0) ? 30 : 0);
        send_line(widths[w], 1'b0, 1'b1, 0, 20);
      end

      // A reset between frames must leave no state behind.
      if (set == 4) begin
        idle(LATENCY + 2);
        srst = 1'b1;
        idle(3);
        srst = 1'b0;
        send_line(16, 1'b0, 1'b0, 0, 10);
      end
    end

    idle(LATENCY + 4);
    if (expected.size() != 0) begin
      failed += expected.size();
      $display("%0d columns never came", expected.size());
    end
    $display("TAPS %0d", TAPS);
    $display("dmap_hdec_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "dmap_hdec_tb failed");
    $finish;
  end

endmodule
