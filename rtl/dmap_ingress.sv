// Ingress framer of the dmap channel, latency 2 cycles.
//
// The framer registers the video input and turns every row of an open frame
// into WIDTH pixel slots and TAPS + 4 edge slots, completing a short or cut
// row with copies of its last pixel. Once the frame closes it sends flush
// lines paced at the measured line period. Breaches of the input rules drop
// or fill pixels as the errors demand and raise one-cycle pulses on error_set.
module dmap_ingress
  import dmap_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic                  clk,
  input  logic                  srst,
  input  logic                  test_enable,
  input  logic [PIXEL_BITS-1:0] s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tuser,
  input  logic                  s_axis_tlast,
  input  logic                  cfg_run,
  input  logic [12:0]           cfg_width,
  input  logic [12:0]           cfg_height,
  output logic                  slot_valid,
  output dmap_tag_t             slot_tag,
  output logic [PIXEL_BITS-1:0] slot_pixel,
  output logic                  busy,
  output logic [15:0]           line_period,
  output logic [ERROR_BITS-1:0] error_set
);

  localparam int EDGE_SLOTS = TAPS + 4;
  localparam int FLUSH_EVEN = TAPS / 2 + 1;
  localparam int FLUSH_BITS = $clog2(FLUSH_EVEN + 2);
  localparam int HBLANK_MIN = 32;
  localparam int DRAIN_CYCLES = 128;

  localparam logic [12:0] EDGE_BEFORE = 13'(EDGE_SLOTS - 2);
  localparam logic [12:0] HBLANK_WIDTH = 13'(HBLANK_MIN);
  localparam logic [15:0] PERIOD_MAX = 16'hFFFF;
  localparam logic [6:0] DRAIN_LOAD = 7'(DRAIN_CYCLES - 1);

  // input register
  logic        input_clk;
  logic        input_valid;
  logic        input_user;
  logic        input_last;
  logic [PIXEL_BITS-1:0] input_data;
  logic        run;

  dmap_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= s_axis_tdata;
    input_user <= s_axis_tuser;
    input_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      input_valid <= 1'b0;
      run <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid;
      run <= cfg_run;
    end
  end

  // framer state
  logic                  frame_open;
  logic                  flush_pending;
  logic                  line_open;
  logic                  after_last;
  logic                  opened_since_run;
  logic                  tail_run;
  logic                  tail_flush;
  logic                  edge_phase;
  logic [12:0]           column;
  logic                  column_zero;
  logic                  width_reached;
  logic                  end_reached;
  logic [12:0]           row_count;
  logic [15:0]           line_count;
  logic [16:0]           idle_count;
  logic                  idle_limit;
  logic [15:0]           row_age;
  logic                  flush_due;
  logic [FLUSH_BITS-1:0] flush_remaining;
  logic [6:0]            drain_count;

  // frame size, latched at the start of frame
  logic [12:0] width_before;
  logic [12:0] end_before;
  logic [12:0] flush_floor;
  logic [12:0] height_last;

  // input events
  logic pixel;
  logic frame_start;
  logic early_sof;
  logic short_vblank;
  logic no_sof;
  logic frame_pixel;
  logic new_line;
  logic short_hblank;
  logic accept;
  logic dropped_end;
  logic gap;
  logic timeout;

  // line and frame ends
  logic row_end;
  logic short_line;
  logic long_line;
  logic height_close;
  logic cut_close;
  logic partial;
  logic cut_fill;
  logic frame_close;
  logic rows_odd;

  // generated slots
  logic flush_start;
  logic generated;
  logic emit;
  logic run_done;
  dmap_tag_t tag;

  always_comb begin
    pixel = input_valid;
    frame_start = pixel && input_user && !frame_open && !flush_pending && run;
    early_sof = pixel && input_user && frame_open;
    short_vblank = pixel && input_user && !frame_open && flush_pending;
    no_sof = pixel && !input_user && after_last && !frame_open && run && opened_since_run;
    frame_pixel = pixel && !input_user && frame_open && (line_open || after_last);
    new_line = frame_pixel && !line_open;
    short_hblank = new_line && tail_run;
    accept = (frame_pixel && !tail_run) || frame_start;
    dropped_end = frame_pixel && tail_run && input_last;
    gap = !pixel && frame_open && line_open;
    timeout = !pixel && frame_open && idle_limit;
  end

  always_comb begin
    row_end = accept && (input_last || width_reached);
    short_line = accept && input_last && !width_reached;
    long_line = accept && width_reached && !input_last;
    height_close = row_end && frame_open && (row_count == height_last);
    cut_close = early_sof || timeout;
    partial = line_open && !tail_run && !column_zero;
    cut_fill = cut_close && partial;
    frame_close = height_close || cut_close;
    rows_odd = height_close ? !row_count[0] : (row_count[0] ^ partial);
  end

  always_comb begin
    flush_start = flush_pending && !tail_run && flush_due;
    generated = tail_run || flush_start;
    emit = accept || generated;
    run_done = generated && end_reached;
  end

  always_comb begin
    tag.sof = frame_start;
    tag.sol = column_zero;
    tag.last = width_reached;
    tag.pad = edge_phase;
    tag.flush = tail_flush || flush_start;
  end

  // frame and line state
  always_ff @(posedge clk) begin
    if (srst) begin
      frame_open <= 1'b0;
    end else if (frame_start) begin
      frame_open <= 1'b1;
    end else if (frame_close) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      line_open <= 1'b0;
    end else if (cut_close || row_end || dropped_end) begin
      line_open <= 1'b0;
    end else if (frame_start || new_line) begin
      line_open <= 1'b1;
    end
  end

  // A line starts only after a TLAST, a timeout or reset, so the rest of a long line is
  // dropped up to and including its TLAST.
  always_ff @(posedge clk) begin
    if (srst) begin
      after_last <= 1'b1;
    end else if (pixel) begin
      after_last <= input_last;
    end else if (timeout) begin
      after_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      opened_since_run <= 1'b0;
    end else if (!run) begin
      opened_since_run <= 1'b0;
    end else if (frame_start) begin
      opened_since_run <= 1'b1;
    end
  end

  // slot generator
  always_ff @(posedge clk) begin
    if (srst) begin
      column <= '0;
    end else if (emit) begin
      if (run_done) begin
        column <= '0;
      end else begin
        column <= column + 13'd1;
      end
    end
  end

  // Slot positions are flags for the next column, compared a slot ahead. The
  // size registers still hold the previous frame while the opening pixel is
  // framed, but its next column is 1, which WIDTH of 16 or more never ends.
  always_ff @(posedge clk) begin
    if (srst) begin
      column_zero <= 1'b1;
      width_reached <= 1'b0;
      end_reached <= 1'b0;
    end else if (emit) begin
      column_zero <= run_done;
      width_reached <= !run_done && !frame_start && (column == width_before);
      end_reached <= !run_done && !frame_start && (column == end_before);
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      tail_run <= 1'b0;
    end else if (run_done) begin
      tail_run <= 1'b0;
    end else if (row_end || cut_fill || flush_start) begin
      tail_run <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      tail_flush <= 1'b0;
    end else if (run_done) begin
      tail_flush <= 1'b0;
    end else if (flush_start) begin
      tail_flush <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      edge_phase <= 1'b0;
    end else if (run_done) begin
      edge_phase <= 1'b0;
    end else if (emit && width_reached) begin
      edge_phase <= 1'b1;
    end
  end

  // flush
  always_ff @(posedge clk) begin
    if (srst) begin
      flush_pending <= 1'b0;
    end else if (frame_close) begin
      flush_pending <= 1'b1;
    end else if (run_done && tail_flush && (flush_remaining == '0)) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      flush_remaining <= '0;
    end else if (frame_close) begin
      flush_remaining <= FLUSH_BITS'(FLUSH_EVEN) + FLUSH_BITS'(rows_odd);
    end else if (flush_start) begin
      flush_remaining <= flush_remaining - FLUSH_BITS'(1);
    end
  end

  // Flush lines wait for max(LP, WIDTH + 32) cycles after the start of the
  // previous line, and for the end of its edge slots. The compare is made a
  // cycle ahead to keep it off the slot path, so the age starts at 2 and
  // reaches d + 1 in the d-th cycle after the start.
  logic [15:0] period_next;

  always_comb begin
    period_next = new_line ? line_count : line_period;
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      row_age <= '0;
    end else if (emit && column_zero) begin
      row_age <= 16'd2;
    end else if (row_age != PERIOD_MAX) begin
      row_age <= row_age + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      flush_due <= 1'b0;
    end else if (emit && column_zero) begin
      flush_due <= 1'b0;
    end else begin
      flush_due <= (row_age >= period_next) && (row_age >= {3'b000, flush_floor});
    end
  end

  // frame size
  logic size_clk;

  dmap_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (frame_start || srst),
    .test_enable (test_enable),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (srst) begin
      width_before <= '0;
      end_before <= '0;
      flush_floor <= '0;
      height_last <= '0;
    end else begin
      width_before <= cfg_width - 13'd2;
      end_before <= cfg_width + EDGE_BEFORE;
      flush_floor <= cfg_width + HBLANK_WIDTH;
      height_last <= cfg_height - 13'd1;
    end
  end

  // row count
  logic row_clk;

  dmap_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (frame_start || row_end || srst),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (srst) begin
      row_count <= '0;
    end else if (frame_start) begin
      row_count <= {12'd0, row_end};
    end else begin
      row_count <= row_count + 13'd1;
    end
  end

  // line period
  logic period_clk;

  dmap_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (frame_start || new_line || srst),
    .test_enable (test_enable),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk) begin
    if (srst || frame_start) begin
      line_period <= PERIOD_MAX;
    end else begin
      line_period <= line_count;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      line_count <= '0;
    end else if (frame_start || new_line) begin
      line_count <= 16'd1;
    end else if (line_count != PERIOD_MAX) begin
      line_count <= line_count + 16'd1;
    end
  end

  // TIMEOUT comes at the 2 LP-th empty cycle in a row. The count runs one
  // ahead of the empty cycles, so the equality is registered the cycle before.
  // LP changes only with a pixel, which clears the limit anyway.
  always_ff @(posedge clk) begin
    if (srst) begin
      idle_count <= 17'd2;
    end else if (pixel) begin
      idle_count <= 17'd2;
    end else if (frame_open) begin
      idle_count <= idle_count + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      idle_limit <= 1'b0;
    end else begin
      idle_limit <= !pixel && (idle_count == {line_period, 1'b0});
    end
  end

  // slot register
  logic tag_clk;
  logic pixel_clk;

  dmap_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  dmap_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge tag_clk) begin
    slot_tag <= tag;
  end

  // Fill and edge slots leave with the pixel register unchanged, so they
  // carry the last pixel taken.
  always_ff @(posedge pixel_clk) begin
    slot_pixel <= input_data;
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= emit;
    end
  end

  // errors
  always_ff @(posedge clk) begin
    if (srst) begin
      error_set <= '0;
    end else begin
      error_set[ERR_SHORT_LINE] <= short_line;
      error_set[ERR_LONG_LINE] <= long_line;
      error_set[ERR_GAP] <= gap;
      error_set[ERR_SHORT_HBLANK] <= short_hblank;
      error_set[ERR_EARLY_SOF] <= early_sof;
      error_set[ERR_TIMEOUT] <= timeout;
      error_set[ERR_SHORT_VBLANK] <= short_vblank;
      error_set[ERR_NO_SOF] <= no_sof;
    end
  end

  // busy and drain
  always_ff @(posedge clk) begin
    if (srst) begin
      drain_count <= '0;
    end else if (slot_valid) begin
      drain_count <= DRAIN_LOAD;
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 7'd1;
    end
  end

  assign busy = frame_open || flush_pending || tail_run || frame_start || slot_valid || (drain_count != '0);

endmodule
