// Gamut mapper unit test: table port load and read-back, then random slots checked against the trilinear formula.
module dmap_gamut_tb;
  import dmap_pkg::*;

  localparam int LATENCY = 12;

  logic clk = 1'b0;
  logic srst;
  logic slot_valid;
  dmap_tag_t slot_tag;
  logic [35:0] slot_pixel;
  logic rgb_valid;
  dmap_tag_t rgb_tag;
  logic [35:0] rgb_pixel;
  logic tbl_request;
  logic tbl_write;
  logic [4:0] tbl_r;
  logic [4:0] tbl_g;
  logic [4:0] tbl_b;
  logic [35:0] tbl_write_data;
  logic tbl_done;
  logic [35:0] tbl_read_data;

  always #5 clk = ~clk;

  dmap_gamut dut (
    .clk(clk),
    .srst(srst),
    .test_enable(1'b0),
    .slot_valid(slot_valid),
    .slot_tag(slot_tag),
    .slot_pixel(slot_pixel),
    .rgb_valid(rgb_valid),
    .rgb_tag(rgb_tag),
    .rgb_pixel(rgb_pixel),
    .tbl_request(tbl_request),
    .tbl_write(tbl_write),
    .tbl_r(tbl_r),
    .tbl_g(tbl_g),
    .tbl_b(tbl_b),
    .tbl_write_data(tbl_write_data),
    .tbl_done(tbl_done),
    .tbl_read_data(tbl_read_data)
  );

  // reference table and formula
  logic [35:0] table_model [17][17][17];

  function automatic int lerp(int a, int b, int f);
    return a + (((b - a) * f + 128) >>> 8);
  endfunction

  function automatic int entry(int r, int g, int b, int component);
    return int'(table_model[r][g][b][12*component+:12]);
  endfunction

  function automatic logic [35:0] reference(logic [35:0] pixel);
    int ir = int'(pixel[35:32]);
    int fr = int'(pixel[31:24]);
    int ib = int'(pixel[23:20]);
    int fb = int'(pixel[19:12]);
    int ig = int'(pixel[11:8]);
    int fg = int'(pixel[7:0]);
    logic [35:0] result;
    for (int component = 0; component < 3; component++) begin
      int pb [2][2];
      int pg [2];
      for (int dr = 0; dr < 2; dr++) begin
        for (int dg = 0; dg < 2; dg++) begin
          pb[dr][dg] = lerp(entry(ir + dr, ig + dg, ib, component), entry(ir + dr, ig + dg, ib + 1, component), fb);
        end
        pg[dr] = lerp(pb[dr][0], pb[dr][1], fg);
      end
      result[12*component+:12] = 12'(lerp(pg[0], pg[1], fr));
    end
    return result;
  endfunction

  // scoreboard
  typedef struct {
    longint cycle;
    dmap_tag_t tag;
    logic [35:0] pixel;
    logic [35:0] expected;
  } expected_t;

  expected_t pending [$];
  longint cycle = 0;
  int errors = 0;
  int checked = 0;
  int aligned_checked = 0;
  int flush_checked = 0;
  logic [7:0] parities_seen = '0;
  bit video_phase = 1'b0;
  bit sampled_read = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    sampled_read <= slot_valid && !slot_tag.flush;
  end

  // output and chip enable checks, between the edges
  always @(negedge clk) begin
    if (rgb_valid) begin
      if (pending.size() == 0) begin
        $error("output without a slot at cycle %0d", cycle);
        errors++;
      end else begin
        expected_t item;
        item = pending.pop_front();
        if (cycle - item.cycle != longint'(LATENCY)) begin
          $error("latency %0d, expected %0d", cycle - item.cycle, LATENCY);
          errors++;
        end
        if (rgb_tag != item.tag) begin
          $error("tag %b, expected %b", rgb_tag, item.tag);
          errors++;
        end
        if (item.tag.flush) begin
          flush_checked++;
        end else if (rgb_pixel !== item.expected) begin
          $error("pixel %h gives %h, expected %h", item.pixel, rgb_pixel, item.expected);
          errors++;
        end else begin
          checked++;
        end
      end
    end
    if (video_phase && dut.chip_enable !== {8{sampled_read}}) begin
      $error("chip enables %b after a slot with read %0d", dut.chip_enable, sampled_read);
      errors++;
    end
  end

  // table port
  task automatic table_access(input bit write, input int r, input int g, input int b, input logic [35:0] data,
                              output logic [35:0] old_value);
    int bank;
    int enables;
    int wait_cycles;
    bank = 4 * (r & 1) + 2 * (g & 1) + (b & 1);
    tbl_request = 1'b1;
    tbl_write = write;
    tbl_r = 5'(r);
    tbl_g = 5'(g);
    tbl_b = 5'(b);
    tbl_write_data = data;
    @(negedge clk);
    tbl_request = 1'b0;
    tbl_write = 1'bx;
    tbl_r = 'x;
    tbl_g = 'x;
    tbl_b = 'x;
    tbl_write_data = 'x;
    enables = 0;
    wait_cycles = 0;
    while (!tbl_done) begin
      if (dut.chip_enable != 0) begin
        if (dut.chip_enable != 8'(1 << bank)) begin
          $error("table access to bank %0d enables %b", bank, dut.chip_enable);
          errors++;
        end
        enables++;
      end
      wait_cycles++;
      if (wait_cycles > 20) begin
        $fatal(1, "no tbl_done");
      end
      @(negedge clk);
    end
    old_value = tbl_read_data;
    if (enables != (write ? 2 : 1)) begin
      $error("table access used %0d bank cycles", enables);
      errors++;
    end
    @(negedge clk);
    if (tbl_done) begin
      $error("tbl_done longer than one cycle");
      errors++;
    end
  endtask

  task automatic write_entry(int r, int g, int b, logic [35:0] data, bit check_old);
    logic [35:0] old_value;
    table_access(1'b1, r, g, b, data, old_value);
    if (check_old && old_value !== table_model[r][g][b]) begin
      $error("write of (%0d, %0d, %0d) returned %h, expected %h", r, g, b, old_value, table_model[r][g][b]);
      errors++;
    end
    table_model[r][g][b] = data;
  endtask

  task automatic read_entry(int r, int g, int b);
    logic [35:0] value;
    table_access(1'b0, r, g, b, 36'd0, value);
    if (value !== table_model[r][g][b]) begin
      $error("read of (%0d, %0d, %0d) gave %h, expected %h", r, g, b, value, table_model[r][g][b]);
      errors++;
    end
  endtask

  // video slots
  function automatic logic [11:0] random_code();
    case ($urandom_range(9))
      0: return 12'd0;
      1: return 12'd4095;
      2: return 12'($urandom_range(15)) << 8;
      3: return {4'($urandom_range(15)), 8'd255};
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic send_slot(logic [35:0] pixel, bit flush);
    expected_t item;
    slot_valid = 1'b1;
    slot_tag = 5'($urandom);
    slot_tag.flush = flush;
    slot_pixel = pixel;
    item.cycle = cycle;
    item.tag = slot_tag;
    item.pixel = pixel;
    item.expected = reference(pixel);
    pending.push_back(item);
    if (!flush) begin
      parities_seen[{pixel[32], pixel[8], pixel[20]}] = 1'b1;
    end
    @(negedge clk);
    slot_valid = 1'b0;
    slot_tag = 'x;
    slot_pixel = 'x;
  endtask

  logic [7:0] edge_fractions [7] = '{8'd0, 8'd1, 8'd127, 8'd128, 8'd129, 8'd254, 8'd255};

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check_aligned(logic [3:0] r, logic [3:0] g, logic [3:0] b);
    logic [35:0] pixel;
    pixel = {r, 8'd0, b, 8'd0, g, 8'd0};
    if (reference(pixel) !== table_model[int'(r)][int'(g)][int'(b)]) begin
      $error("reference of grid point (%0d, %0d, %0d) is not the entry", r, g, b);
      errors++;
    end
    aligned_checked++;
    send_slot(pixel, 1'b0);
  endtask

  task automatic random_slots(int count, int gap_percent, int flush_percent);
    for (int n = 0; n < count; n++) begin
      if ($urandom_range(99) < gap_percent) begin
        idle_cycles($urandom_range(3) + 1);
      end
      send_slot({random_code(), random_code(), random_code()}, $urandom_range(99) < flush_percent);
    end
  endtask

  task automatic drain();
    idle_cycles(LATENCY + 4);
    if (pending.size() != 0) begin
      $error("%0d slots never came out", pending.size());
      errors++;
      pending.delete();
    end
  endtask

  initial begin
    logic [35:0] unused_value;
    srst = 1'b1;
    slot_valid = 1'b0;
    slot_tag = '0;
    slot_pixel = '0;
    tbl_request = 1'b0;
    tbl_write = 1'b0;
    tbl_r = '0;
    tbl_g = '0;
    tbl_b = '0;
    tbl_write_data = '0;
    idle_cycles(4);
    srst = 1'b0;
    idle_cycles(2);

    // full table load, then overwrites that return the old entry
    for (int r = 0; r < 17; r++) begin
      for (int g = 0; g < 17; g++) begin
        for (int b = 0; b < 17; b++) begin
          write_entry(r, g, b, 36'({$urandom, $urandom}), 1'b0);
        end
      end
    end
    write_entry(16, 16, 16, 36'hfff_fff_fff, 1'b1);
    write_entry(0, 0, 0, 36'h000_000_000, 1'b1);
    for (int n = 0; n < 300; n++) begin
      write_entry($urandom_range(16), $urandom_range(16), $urandom_range(16), 36'({$urandom, $urandom}), 1'b1);
    end

    // read-back
    read_entry(16, 16, 16);
    read_entry(0, 0, 0);
    read_entry(16, 0, 16);
    for (int n = 0; n < 400; n++) begin
      read_entry($urandom_range(16), $urandom_range(16), $urandom_range(16));
    end
    table_access(1'b0, 8, 8, 8, 36'd0, unused_value);

    // grid points return their entries, in all eight parities
    video_phase = 1'b1;
    for (int n = 0; n < 64; n++) begin
      check_aligned(4'($urandom), 4'($urandom), 4'($urandom));
    end
    for (int r = 0; r < 2; r++) begin
      for (int g = 0; g < 2; g++) begin
        for (int b = 0; b < 2; b++) begin
          check_aligned(4'(14 + r), 4'(14 + g), 4'(14 + b));
          check_aligned(4'(r), 4'(g), 4'(b));
        end
      end
    end

    // code 4095 on every axis
    send_slot({12'd4095, 12'd4095, 12'd4095}, 1'b0);
    send_slot({12'd4095, 12'd0, 12'd0}, 1'b0);
    send_slot({12'd0, 12'd4095, 12'd0}, 1'b0);
    send_slot({12'd0, 12'd0, 12'd4095}, 1'b0);
    send_slot({12'd4095, 12'd2048, 12'd4095}, 1'b0);
    drain();

    // random slots with gaps and flush slots, then at full rate
    random_slots(20000, 30, 5);
    drain();
    random_slots(4000, 0, 0);
    random_slots(2000, 0, 50);
    drain();
    video_phase = 1'b0;

    // table changes after video, then video on the new entries
    for (int n = 0; n < 200; n++) begin
      write_entry($urandom_range(16), $urandom_range(16), $urandom_range(16), 36'({$urandom, $urandom}), 1'b1);
    end
    for (int n = 0; n < 100; n++) begin
      read_entry($urandom_range(16), $urandom_range(16), $urandom_range(16));
    end
    video_phase = 1'b1;
    random_slots(5000, 20, 5);
    drain();
    video_phase = 1'b0;

    // full-scale differences in two cells, at the edge fractions
    for (int dr = 0; dr < 2; dr++) begin
      for (int dg = 0; dg < 2; dg++) begin
        for (int db = 0; db < 2; db++) begin
          write_entry(5 + dr, 9 + dg, 2 + db, ((dr + dg + db) % 2 == 1) ? 36'hfff_000_fff : 36'h000_fff_000, 1'b1);
          write_entry(15 + dr, 15 + dg, 15 + db, (db == 1) ? 36'h000_000_000 : 36'hfff_fff_fff, 1'b1);
        end
      end
    end
    video_phase = 1'b1;
    foreach (edge_fractions[r]) begin
      foreach (edge_fractions[g]) begin
        foreach (edge_fractions[b]) begin
          send_slot({4'd5, edge_fractions[r], 4'd2, edge_fractions[b], 4'd9, edge_fractions[g]}, 1'b0);
          send_slot({4'd15, edge_fractions[r], 4'd15, edge_fractions[b], 4'd15, edge_fractions[g]}, 1'b0);
        end
      end
    end
    drain();

    if (parities_seen != 8'hff) begin
      $error("parities seen %b", parities_seen);
      errors++;
    end
    $display("dmap_gamut_tb: %0d pixels, %0d grid points, %0d flush slots checked", checked, aligned_checked,
             flush_checked);
    if (errors != 0) begin
      $fatal(1, "dmap_gamut_tb: %0d errors", errors);
    end
    $display("dmap_gamut_tb: PASS");
    $finish;
  end

endmodule
