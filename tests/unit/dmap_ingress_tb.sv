// Unit testbench of dmap_ingress: framed video and every input error, checked cycle by cycle against a line-level model.
module dmap_ingress_tb;
  import dmap_pkg::*;

  parameter int TAPS = 8;

  localparam int EDGE = TAPS + 4;
  localparam int HALF = TAPS / 2;
  localparam int PERIOD_MAX = 65535;
  localparam int DRAIN = 128;

  // expected slot
  typedef struct {
    dmap_tag_t   tag;
    logic [35:0] pixel;
    bit          check_pixel;
    bit          generated;
  } slot_t;

  // observed line
  typedef struct {
    int start;
    bit sof;
    bit flush;
    int slots;
  } line_t;

  // The model works line by line: it schedules every pixel, fill, edge and
  // flush slot by output cycle as soon as the input that causes it is known.
  class ingress_model;
    slot_t expect_slot [int];
    bit [7:0] expect_error [int];
    int expect_period [int];
    int active_start [$];
    int active_end [$];
    line_t lines [$];

    string scenario = "";
    int now = 0;
    int failures = 0;
    int checked_slots = 0;
    int last_slot = -1000;
    int period_now = PERIOD_MAX;
    bit [7:0] seen_errors;
    int mark_line;

    bit frame_open;
    bit line_open;
    bit discard;
    bit after_last;
    bit opened;
    int width;
    int height;
    int accepted;
    int rows;
    int period;
    int line_start;
    int idle;
    int row_slot;
    int generated_end;
    int flush_end;
    logic [35:0] last_pixel;

    function void fail(string message);
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s cycle %0d: %s", scenario, now, message);
      end
    endfunction

    function void reset();
      frame_open = 1'b0;
      line_open = 1'b0;
      discard = 1'b0;
      after_last = 1'b1;
      opened = 1'b0;
      width = 16;
      height = 16;
      accepted = 0;
      rows = 0;
      period = PERIOD_MAX;
      line_start = 0;
      idle = 0;
      row_slot = -PERIOD_MAX;
      generated_end = -1;
      flush_end = -1;
      last_pixel = '0;
      expect_slot.delete();
      expect_error.delete();
      expect_period.delete();
      active_start.delete();
      active_end.delete();
      last_slot = -1000;
      period_now = PERIOD_MAX;
    endfunction

    function void put_slot(int cycle, bit sof, int col, bit flush, logic [35:0] pixel, bit generated);
      slot_t slot;
      if (expect_slot.exists(cycle)) begin
        fail($sformatf("model puts two slots in cycle %0d", cycle));
      end
      slot.tag.sof = sof;
      slot.tag.sol = (col == 0);
      slot.tag.last = (col == width - 1);
      slot.tag.pad = (col >= width);
      slot.tag.flush = flush;
      slot.pixel = pixel;
      slot.check_pixel = !flush;
      slot.generated = generated;
      expect_slot[cycle] = slot;
    endfunction

    function bit generated_at(int cycle);
      return expect_slot.exists(cycle) && expect_slot[cycle].generated;
    endfunction

    // fill, edge or flush slots on consecutive cycles up to slot W+E-1
    function void put_run(int start, int first_col, bit flush);
      int cycle = start;
      for (int col = first_col; col < width + EDGE; col++) begin
        put_slot(cycle, 1'b0, col, flush, last_pixel, 1'b1);
        cycle++;
      end
      generated_end = cycle - 1;
    endfunction

    function void close_frame(int t, int closed_rows);
      int flush_period;
      int start;
      int count;
      flush_period = (period > width + 32) ? period : width + 32;
      start = row_slot + flush_period;
      if (generated_end + 1 > start) begin
        start = generated_end + 1;
      end
      if (t + 3 > start) begin
        start = t + 3;
      end
      count = HALF + 1 + (closed_rows % 2);
      for (int i = 0; i < count; i++) begin
        put_run(start, 0, 1'b1);
        start += flush_period;
      end
      frame_open = 1'b0;
      line_open = 1'b0;
      flush_end = generated_end;
      active_end[active_end.size() - 1] = flush_end - 1;
    endfunction

    function void close_cut(int t);
      bit partial = line_open && (accepted > 0);
      if (partial) begin
        put_run(t + 3, accepted, 1'b0);
      end
      close_frame(t, rows + int'(partial));
    endfunction

    function void accept(int t, bit sof, bit last, logic [35:0] data, ref bit [7:0] errors);
      int col = accepted;
      bit at_width = (col == width - 1);
      put_slot(t + 2, sof, col, 1'b0, data, 1'b0);
      if (col == 0) begin
        row_slot = t + 2;
      end
      last_pixel = data;
      accepted++;
      if (at_width || last) begin
        if (!last) begin
          errors[ERR_LONG_LINE] = 1'b1;
          discard = 1'b1;
        end
        if (!at_width) begin
          errors[ERR_SHORT_LINE] = 1'b1;
        end
        put_run(t + 3, col + 1, 1'b0);
        rows++;
        line_open = 1'b0;
        accepted = 0;
        if (rows == height) begin
          close_frame(t, rows);
        end
      end
    endfunction

    // input of cycle t; its slot, error pulses and line period show at t + 2
    function void step(int t, bit valid, bit user, bit last, logic [35:0] data, bit run, int width_setting, int height_setting);
      bit [7:0] errors = '0;
      bit flushing = (t + 2 <= flush_end);
      bit starts_line = valid && after_last;
      bit opened_now = 1'b0;
      int measured;

      if (!valid) begin
        if (frame_open) begin
          if (line_open) begin
            errors[ERR_GAP] = 1'b1;
          end
          idle++;
          if (idle == 2 * period) begin
            errors[ERR_TIMEOUT] = 1'b1;
            close_cut(t);
          end
        end
      end else begin
        idle = 0;
        if (user && frame_open) begin
          errors[ERR_EARLY_SOF] = 1'b1;
          close_cut(t);
        end else if (user && flushing) begin
          errors[ERR_SHORT_VBLANK] = 1'b1;
        end else if (user && run) begin
          opened_now = 1'b1;
          frame_open = 1'b1;
          width = width_setting;
          height = height_setting;
          rows = 0;
          accepted = 0;
          line_open = 1'b1;
          discard = 1'b0;
          period = PERIOD_MAX;
          expect_period[t + 2] = PERIOD_MAX;
          line_start = t;
          active_start.push_back(t + 1);
          active_end.push_back(-1);
          accept(t, 1'b1, last, data, errors);
        end else if (!user && frame_open && discard) begin
          // rest of a long line
        end else if (!user && frame_open && (line_open || starts_line)) begin
          if (!line_open) begin
            measured = t - line_start;
            if (measured > PERIOD_MAX) begin
              measured = PERIOD_MAX;
            end
            period = measured;
            expect_period[t + 2] = measured;
            line_start = t;
            line_open = 1'b1;
            accepted = 0;
            if (generated_at(t + 2)) begin
              errors[ERR_SHORT_HBLANK] = 1'b1;
            end
          end
          if (generated_at(t + 2)) begin
            if (last) begin
              line_open = 1'b0;
            end
          end else begin
            accept(t, 1'b0, last, data, errors);
          end
        end else if (!user && !frame_open && starts_line && run && opened) begin
          errors[ERR_NO_SOF] = 1'b1;
        end
        if (last) begin
          discard = 1'b0;
        end
        after_last = last;
      end

      if (!run) begin
        opened = 1'b0;
      end else if (opened_now) begin
        opened = 1'b1;
      end
      if (errors != 0) begin
        expect_error[t + 2] = errors;
      end
    endfunction

    function bit busy_expected(int cycle);
      if (cycle - last_slot < DRAIN) begin
        return 1'b1;
      end
      foreach (active_start[i]) begin
        if (cycle >= active_start[i] && (active_end[i] < 0 || cycle <= active_end[i])) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // outputs of cycle t
    function void check(int cycle, logic slot_valid, dmap_tag_t slot_tag, logic [35:0] slot_pixel, logic busy, logic [15:0] line_period, logic [7:0] error_set);
      bit expected_valid = expect_slot.exists(cycle);
      bit [7:0] expected_errors = expect_error.exists(cycle) ? expect_error[cycle] : 8'd0;
      slot_t slot;

      if (slot_valid) begin
        if (slot_tag.sol) begin
          lines.push_back('{start: cycle, sof: slot_tag.sof, flush: slot_tag.flush, slots: 1});
        end else if (lines.size() > 0) begin
          lines[lines.size() - 1].slots++;
        end
      end
      seen_errors |= error_set;

      if (slot_valid !== expected_valid) begin
        fail($sformatf("slot_valid %b, expected %b", slot_valid, expected_valid));
      end
      if (expected_valid) begin
        slot = expect_slot[cycle];
        checked_slots++;
        last_slot = cycle;
        if (slot_valid && slot_tag !== slot.tag) begin
          fail($sformatf("tag %b, expected %b", slot_tag, slot.tag));
        end
        if (slot_valid && slot.check_pixel && slot_pixel !== slot.pixel) begin
          fail($sformatf("pixel %h, expected %h", slot_pixel, slot.pixel));
        end
        expect_slot.delete(cycle);
      end
      if (error_set !== expected_errors) begin
        fail($sformatf("error_set %b, expected %b", error_set, expected_errors));
      end
      expect_error.delete(cycle);
      if (expect_period.exists(cycle)) begin
        period_now = expect_period[cycle];
        expect_period.delete(cycle);
      end
      if (line_period !== 16'(period_now)) begin
        fail($sformatf("line_period %0d, expected %0d", line_period, period_now));
      end
      if (busy !== busy_expected(cycle)) begin
        fail($sformatf("busy %b, expected %b", busy, busy_expected(cycle)));
      end
    endfunction

    function void begin_scenario(string name);
      scenario = name;
      seen_errors = '0;
      mark_line = lines.size();
    endfunction

    // Checks of the observed lines alone: rows, lengths, flush count and spacing.
    function void expect_frame(int frame_rows, int flush_period, bit [7:0] errors, int first_flush_gap = -1);
      int index = mark_line;
      int previous_start = 0;
      int flushes = HALF + 1 + (frame_rows % 2);
      int first_gap = (first_flush_gap < 0) ? flush_period : first_flush_gap;
      int spacing;
      if (seen_errors !== errors) begin
        fail($sformatf("errors seen %b, expected %b", seen_errors, errors));
      end
      if (lines.size() - mark_line != frame_rows + flushes) begin
        fail($sformatf("%0d lines, expected %0d rows and %0d flush lines", lines.size() - mark_line, frame_rows, flushes));
        return;
      end
      for (int r = 0; r < frame_rows; r++) begin
        if (lines[index].flush || lines[index].sof != (r == 0) || lines[index].slots != width + EDGE) begin
          fail($sformatf("row %0d: flush %b sof %b slots %0d", r, lines[index].flush, lines[index].sof, lines[index].slots));
        end
        previous_start = lines[index].start;
        index++;
      end
      for (int f = 0; f < flushes; f++) begin
        spacing = (f == 0) ? first_gap : flush_period;
        if (!lines[index].flush || lines[index].sof || lines[index].slots != width + EDGE) begin
          fail($sformatf("flush line %0d: flush %b slots %0d", f, lines[index].flush, lines[index].slots));
        end
        if (lines[index].start - previous_start != spacing) begin
          fail($sformatf("flush line %0d starts %0d after the previous line, expected %0d", f, lines[index].start - previous_start, spacing));
        end
        previous_start = lines[index].start;
        index++;
      end
    endfunction

    function void expect_nothing(bit [7:0] errors);
      if (seen_errors !== errors) begin
        fail($sformatf("errors seen %b, expected %b", seen_errors, errors));
      end
      if (lines.size() != mark_line) begin
        fail($sformatf("%0d lines sent, expected none", lines.size() - mark_line));
      end
    endfunction
  endclass

  // clock and device
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        srst;
  logic [35:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        cfg_run;
  logic [12:0] cfg_width;
  logic [12:0] cfg_height;
  logic        slot_valid;
  dmap_tag_t   slot_tag;
  logic [35:0] slot_pixel;
  logic        busy;
  logic [15:0] line_period;
  logic [7:0]  error_set;

  dmap_ingress #(.TAPS(TAPS)) dut (
    .clk           (clk),
    .srst          (srst),
    .test_enable   (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .cfg_run       (cfg_run),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .slot_valid    (slot_valid),
    .slot_tag      (slot_tag),
    .slot_pixel    (slot_pixel),
    .busy          (busy),
    .line_period   (line_period),
    .error_set     (error_set)
  );

  int now = 0;
  always @(posedge clk) now = now + 1;

  ingress_model model = new();

  // settings driven on each tick
  bit run_request = 1'b0;
  int width_request = 16;
  int height_request = 16;
  bit checking = 1'b0;

  function automatic logic [35:0] pixel_value(int frame, int row, int col);
    return {frame[7:0], row[11:0], col[15:0]};
  endfunction

  function automatic bit [7:0] error_mask(int bit_index);
    return 8'(1 << bit_index);
  endfunction

  // One cycle: check the outputs, then drive the input of this cycle.
  task automatic tick(bit valid = 1'b0, bit user = 1'b0, bit last = 1'b0, logic [35:0] data = '0);
    @(posedge clk);
    #1;
    model.now = now;
    if (checking) begin
      model.check(now, slot_valid, slot_tag, slot_pixel, busy, line_period, error_set);
    end
    s_axis_tvalid = valid;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = valid ? data : 36'hdead0beef;
    cfg_run = run_request;
    cfg_width = 13'(width_request);
    cfg_height = 13'(height_request);
    if (checking) begin
      model.step(now, valid, user, last, data, run_request, width_request, height_request);
    end
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      tick();
    end
  endtask

  task automatic reset_device();
    checking = 1'b0;
    srst = 1'b1;
    idle(4);
    srst = 1'b0;
    idle(2);
    model.reset();
    checking = 1'b1;
  endtask

  // A line of count pixels starting at column first, then blanking up to the period.
  task automatic send_line(int frame, int row, int count, int period, bit user = 1'b0, bit last = 1'b1, int first = 0);
    for (int i = 0; i < count; i++) begin
      tick(1'b1, user && (i == 0), last && (i == count - 1), pixel_value(frame, row, first + i));
    end
    idle(period - count);
  endtask

  task automatic send_rows(int frame, int first_row, int rows, int width, int period);
    for (int row = first_row; row < first_row + rows; row++) begin
      send_line(frame, row, width, period, row == 0);
    end
  endtask

  // Idle until the framer and the model have both settled.
  task automatic drain();
    int limit = 0;
    while ((model.frame_open || model.busy_expected(now + 2) || busy) && limit < 2000000) begin
      tick();
      limit++;
    end
    idle(4);
    if (model.expect_slot.size() != 0) begin
      model.fail($sformatf("%0d expected slots never seen", model.expect_slot.size()));
    end
  endtask

  initial begin
    int vblank;

    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    cfg_run = 1'b0;
    cfg_width = 13'd16;
    cfg_height = 13'd16;
    srst = 1'b1;
    reset_device();

    // stopped channel
    model.begin_scenario("stopped");
    send_rows(1, 0, 3, 16, 60);
    drain();
    model.expect_nothing(8'd0);

    // normal frames at two line periods
    run_request = 1'b1;
    model.begin_scenario("normal LP 60");
    send_rows(2, 0, 16, 16, 60);
    idle((HALF + 3) * 60 - 60);
    model.expect_frame(16, 60, 8'd0);
    if (line_period != 16'd60) begin
      model.fail("line period not 60");
    end

    model.begin_scenario("normal LP 200");
    send_rows(3, 0, 16, 16, 200);
    drain();
    model.expect_frame(16, 200, 8'd0);

    // wide frame
    width_request = 4096;
    model.begin_scenario("W 4096");
    send_rows(4, 0, 16, 4096, 4128);
    drain();
    model.expect_frame(16, 4128, 8'd0);
    width_request = 16;

    // short line, and a flush paced by W + 32 because the lines are short
    model.begin_scenario("short line");
    for (int row = 0; row < 16; row++) begin
      send_line(5, row, (row == 5) ? 9 : 16, 60, row == 0);
    end
    drain();
    model.expect_frame(16, 60, error_mask(ERR_SHORT_LINE));

    model.begin_scenario("short lines, FP = W + 32");
    for (int row = 0; row < 16; row++) begin
      send_line(6, row, 8, 40, row == 0);
    end
    drain();
    model.expect_frame(16, 48, error_mask(ERR_SHORT_LINE));

    // long line: TLAST four pixels late
    model.begin_scenario("long line");
    for (int row = 0; row < 16; row++) begin
      send_line(7, row, (row == 3) ? 20 : 16, 60, row == 0);
    end
    drain();
    model.expect_frame(16, 60, error_mask(ERR_LONG_LINE));

    // missing TLAST: the next line is dropped, the frame ends by timeout with 15 rows
    model.begin_scenario("missing TLAST");
    for (int row = 0; row < 16; row++) begin
      send_line(8, row, 16, 60, row == 0, row != 3);
    end
    drain();
    model.expect_frame(15, 60, error_mask(ERR_LONG_LINE) | error_mask(ERR_TIMEOUT), 2 * 60 + 16);

    // gap of three cycles inside row 2
    model.begin_scenario("gap");
    for (int row = 0; row < 16; row++) begin
      if (row == 2) begin
        send_line(9, row, 6, 6, 1'b0, 1'b0);
        idle(3);
        send_line(9, row, 10, 51, 1'b0, 1'b1, 6);
      end else begin
        send_line(9, row, 16, 60, row == 0);
      end
    end
    drain();
    model.expect_frame(16, 60, error_mask(ERR_GAP));

    // Row 5 starts 5 cycles after the TLAST of row 4, with a gap of 2 cycles
    // in its dropped head, so it keeps 11 pixels and is filled.
    model.begin_scenario("short hblank");
    send_rows(10, 0, 4, 16, 60);
    send_line(10, 4, 16, 21);
    send_line(10, 5, 3, 3, 1'b0, 1'b0);
    idle(2);
    send_line(10, 5, 13, 34, 1'b0, 1'b1, 3);
    send_rows(10, 6, 10, 16, 60);
    drain();
    model.expect_frame(16, 60, error_mask(ERR_SHORT_HBLANK) | error_mask(ERR_SHORT_LINE) | error_mask(ERR_GAP));

    // Rows 7 (one pixel) and 8 fall inside the fill of row 6 and are lost, and
    // row 9 loses its head, so the frame has 14 rows and ends by timeout. The
    // short periods keep TIMEOUT away until then.
    model.begin_scenario("lines lost to short hblank");
    send_rows(11, 0, 6, 16, 60);
    send_line(11, 6, 2, 2);
    send_line(11, 7, 1, 2);
    send_line(11, 8, 16, 19);
    send_line(11, 9, 16, 50);
    send_rows(11, 10, 6, 16, 60);
    drain();
    model.expect_frame(14, 60, error_mask(ERR_SHORT_HBLANK) | error_mask(ERR_SHORT_LINE) | error_mask(ERR_TIMEOUT), 2 * 60 + 16);

    // early SOF in the middle of row 5: 6 rows, the new frame is skipped
    model.begin_scenario("early SOF mid-line");
    send_rows(12, 0, 5, 16, 60);
    send_line(12, 5, 7, 7, 1'b0, 1'b0);
    send_line(13, 0, 16, 60, 1'b1);
    send_rows(13, 1, 15, 16, 60);
    drain();
    model.expect_frame(6, 60, error_mask(ERR_EARLY_SOF) | error_mask(ERR_NO_SOF));

    // Early SOF at the start of row 7: 7 rows, odd. The flush cannot start
    // before the cycle after the closing pixel, one cycle after FP here.
    model.begin_scenario("early SOF at line start");
    send_rows(14, 0, 7, 16, 60);
    send_rows(15, 0, 16, 16, 60);
    drain();
    model.expect_frame(7, 60, error_mask(ERR_EARLY_SOF) | error_mask(ERR_NO_SOF), 60 + 1);

    // Row 7 is lost inside the fill of row 6 and a start of frame follows as
    // the fill ends, so the frame closes with 7 rows and nothing to fill. The
    // flush is paced by W + 32 because row 7 measured a period of 2.
    model.begin_scenario("early SOF after a lost line");
    send_rows(26, 0, 6, 16, 60);
    send_line(26, 6, 2, 2);
    send_line(26, 7, 16 + EDGE - 2, 16 + EDGE - 2, 1'b0, 1'b0);
    send_rows(27, 0, 2, 16, 60);
    drain();
    model.expect_frame(7, 48, error_mask(ERR_SHORT_LINE) | error_mask(ERR_SHORT_HBLANK) | error_mask(ERR_EARLY_SOF) | error_mask(ERR_NO_SOF));

    // TIMEOUT in the middle of row 3 (4 rows) and between lines after row 4 (5 rows)
    model.begin_scenario("timeout mid-line");
    send_rows(16, 0, 3, 16, 60);
    send_line(16, 3, 7, 7, 1'b0, 1'b0);
    drain();
    model.expect_frame(4, 60, error_mask(ERR_GAP) | error_mask(ERR_TIMEOUT), 2 * 60 + 16 + EDGE);

    model.begin_scenario("timeout between lines");
    send_rows(17, 0, 5, 16, 60);
    drain();
    model.expect_frame(5, 60, error_mask(ERR_TIMEOUT), 2 * 60 + 16);

    // source dies in row 0: the preset line period holds
    model.begin_scenario("timeout in row 0");
    send_line(18, 0, 5, 5, 1'b1, 1'b0);
    drain();
    model.expect_frame(1, PERIOD_MAX, error_mask(ERR_GAP) | error_mask(ERR_TIMEOUT), 2 * PERIOD_MAX + 16 + EDGE);

    // short vertical blanking: the next frame arrives during the flush and is skipped
    model.begin_scenario("short vblank");
    send_rows(19, 0, 16, 16, 60);
    send_rows(20, 0, 16, 16, 60);
    drain();
    model.expect_frame(16, 60, error_mask(ERR_SHORT_VBLANK) | error_mask(ERR_NO_SOF));

    // lines without a start of frame
    model.begin_scenario("no SOF");
    send_line(21, 1, 16, 60);
    send_line(21, 2, 16, 60);
    drain();
    model.expect_nothing(error_mask(ERR_NO_SOF));

    // RUN cleared in mid-frame: the frame ends normally, the next one is dropped silently
    model.begin_scenario("run cleared");
    send_rows(22, 0, 8, 16, 60);
    run_request = 1'b0;
    send_rows(22, 8, 8, 16, 60);
    vblank = (HALF + 3) * 60;
    idle(vblank);
    model.expect_frame(16, 60, 8'd0);
    model.begin_scenario("stopped after run cleared");
    send_rows(23, 0, 16, 16, 60);
    drain();
    model.expect_nothing(8'd0);

    // RUN set in mid-frame: rows are dropped silently up to the next start of frame
    model.begin_scenario("run set");
    send_rows(24, 0, 5, 16, 60);
    run_request = 1'b1;
    send_rows(24, 5, 11, 16, 60);
    idle(vblank);
    model.expect_nothing(8'd0);
    model.begin_scenario("first frame after run set");
    send_rows(25, 0, 16, 16, 60);
    drain();
    model.expect_frame(16, 60, 8'd0);

    // busy falls 128 cycles after the last slot
    if (busy || now - model.last_slot < DRAIN) begin
      model.fail("busy at the end");
    end

    $display("%s: TAPS %0d, %0d slots checked, %0d cycles, %0d failures", (model.failures == 0) ? "PASS" : "FAIL", TAPS, model.checked_slots, now, model.failures);
    if (model.failures != 0) begin
      $error("dmap_ingress_tb failed");
    end
    $finish;
  end

endmodule
