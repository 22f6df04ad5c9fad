// Register file of the channel, in clk. Each request from the APB crossing is decoded,
// checked against the refusal rules and answered one cycle later, except the table commit
// and the table read, which go through the gamut mapper's table port and are answered the
// cycle after it reports the access done. Configuration registers sit behind clock gates
// opened by their own write strobes and by the reset.
module dmap_regs #(
  parameter int TAPS = 8
) (
  input  logic                   clk,
  input  logic                   srst,
  input  logic                   test_enable,

  input  logic                   req_valid,
  input  logic [11:0]            req_address,
  input  logic                   req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 31:30 belong to no field in any register.
  input  logic [31:0]            req_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   resp_valid,
  output logic [31:0]            resp_read_data,
  output logic                   resp_error,

  output logic                   cfg_run,
  output logic [12:0]            cfg_width,
  output logic [12:0]            cfg_height,
  output logic [12*2*TAPS-1:0]   cfg_hcoef,
  output logic [12*TAPS-1:0]     cfg_vcoef,
  output logic [7:0]             cfg_gain_flat,
  output logic [7:0]             cfg_gain_edge,
  output logic [7:0]             cfg_core,
  output logic [13:0]            cfg_edge_thr,

  input  logic                   busy,
  input  logic [15:0]            line_period,
  input  logic [7:0]             error_set,
  input  logic [31:0]            out_checksum,
  input  logic [15:0]            out_frames,
  input  logic                   out_update,

  output logic                   tbl_request,
  output logic                   tbl_write,
  output logic [4:0]             tbl_r,
  output logic [4:0]             tbl_g,
  output logic [4:0]             tbl_b,
  output logic [35:0]            tbl_write_data,
  input  logic                   tbl_done,
  input  logic [35:0]            tbl_read_data
);

  import dmap_pkg::*;

  localparam int HCOEF_COUNT = 2 * TAPS;
  localparam int VCOEF_COUNT = TAPS;
  localparam logic [31:0] ID_VALUE = 32'h444D_4150;

  // word offsets (byte address / 4)
  localparam int WORD_ID = 0;
  localparam int WORD_TAPS = 1;
  localparam int WORD_CTRL = 2;
  localparam int WORD_STATUS = 3;
  localparam int WORD_FRAME_SIZE = 4;
  localparam int WORD_LINE_PERIOD = 5;
  localparam int WORD_OUT_CHECKSUM = 6;
  localparam int WORD_OUT_FRAMES = 7;
  localparam int WORD_DETAIL_GAIN = 8;
  localparam int WORD_DETAIL_CORE = 9;
  localparam int WORD_HCOEF = 16;
  localparam int WORD_VCOEF = 40;
  localparam int WORD_TABLE_INDEX = 56;
  localparam int WORD_TABLE_GB = 57;
  localparam int WORD_TABLE_R = 58;
  localparam int WORD_TABLE_READ = 59;

  // registers
  logic                    run_q;
  logic [ERROR_BITS-1:0]   error_q;
  logic [12:0]             width_q;
  logic [12:0]             height_q;
  logic [7:0]              gain_flat_q;
  logic [7:0]              gain_edge_q;
  logic [7:0]              core_q;
  logic [13:0]             edge_threshold_q;
  logic [4:0]              index_red_q;
  logic [4:0]              index_green_q;
  logic [4:0]              index_blue_q;
  logic [11:0]             table_red_q;
  logic [11:0]             table_green_q;
  logic [11:0]             table_blue_q;

  // table access and answer
  logic                    table_busy_q;
  logic                    table_commit_q;
  logic                    table_request_q;
  logic                    resp_valid_q;
  logic [31:0]             resp_read_data_q;
  logic                    resp_error_q;

  // address decode
  logic [9:0]              word;
  logic                    aligned;
  logic                    is_id;
  logic                    is_taps;
  logic                    is_ctrl;
  logic                    is_status;
  logic                    is_frame_size;
  logic                    is_line_period;
  logic                    is_out_checksum;
  logic                    is_out_frames;
  logic                    is_detail_gain;
  logic                    is_detail_core;
  logic                    is_table_index;
  logic                    is_table_gb;
  logic                    is_table_r;
  logic                    is_table_read;
  logic [HCOEF_COUNT-1:0]  is_hcoef;
  logic [VCOEF_COUNT-1:0]  is_vcoef;
  logic                    is_config;
  logic                    is_mapped;
  logic                    is_read_only;

  assign word = req_address[11:2];
  assign aligned = req_address[1:0] == 2'd0;
  assign is_id = aligned & (word == 10'(WORD_ID));
  assign is_taps = aligned & (word == 10'(WORD_TAPS));
  assign is_ctrl = aligned & (word == 10'(WORD_CTRL));
  assign is_status = aligned & (word == 10'(WORD_STATUS));
  assign is_frame_size = aligned & (word == 10'(WORD_FRAME_SIZE));
  assign is_line_period = aligned & (word == 10'(WORD_LINE_PERIOD));
  assign is_out_checksum = aligned & (word == 10'(WORD_OUT_CHECKSUM));
  assign is_out_frames = aligned & (word == 10'(WORD_OUT_FRAMES));
  assign is_detail_gain = aligned & (word == 10'(WORD_DETAIL_GAIN));
  assign is_detail_core = aligned & (word == 10'(WORD_DETAIL_CORE));
  assign is_table_index = aligned & (word == 10'(WORD_TABLE_INDEX));
  assign is_table_gb = aligned & (word == 10'(WORD_TABLE_GB));
  assign is_table_r = aligned & (word == 10'(WORD_TABLE_R));
  assign is_table_read = aligned & (word == 10'(WORD_TABLE_READ));

  always_comb begin
    for (int k = 0; k < HCOEF_COUNT; k++) begin
      is_hcoef[k] = aligned & (word == 10'(WORD_HCOEF + k));
    end
    for (int k = 0; k < VCOEF_COUNT; k++) begin
      is_vcoef[k] = aligned & (word == 10'(WORD_VCOEF + k));
    end
  end

  assign is_config = is_frame_size | is_detail_gain | is_detail_core | (|is_hcoef) | (|is_vcoef)
                   | is_table_index | is_table_gb | is_table_r | is_table_read;
  assign is_read_only = is_id | is_taps | is_line_period | is_out_checksum | is_out_frames;
  assign is_mapped = is_config | is_read_only | is_ctrl | is_status;

  // value checks
  logic [12:0] new_width;
  logic [12:0] new_height;
  logic        width_good;
  logic        height_good;
  logic        index_good;

  assign new_width = req_write_data[12:0];
  assign new_height = req_write_data[28:16];
  assign width_good = (new_width >= 13'd16) & (new_width <= 13'd4096) & (new_width[1:0] == 2'd0);
  assign height_good = (new_height >= 13'd16) & (new_height <= 13'd4096) & ~new_height[0];
  assign index_good = (req_write_data[4:0] <= 5'd16) & (req_write_data[12:8] <= 5'd16)
                    & (req_write_data[20:16] <= 5'd16);

  // refusal
  logic idle;
  logic refuse;
  logic write;

  assign idle = ~run_q & ~busy;

  always_comb begin
    refuse = 1'b0;
    if (~is_mapped) begin
      refuse = 1'b1;
    end else if (req_write) begin
      if (is_read_only) begin
        refuse = 1'b1;
      end else if (is_config & ~idle) begin
        refuse = 1'b1;
      end else if (is_frame_size & ~(width_good & height_good)) begin
        refuse = 1'b1;
      end else if (is_table_index & ~index_good) begin
        refuse = 1'b1;
      end
    end else if (is_table_read) begin
      refuse = 1'b1;
    end
  end

  assign write = req_valid & req_write & ~refuse;

  // table access events
  logic table_start;
  logic table_end;
  logic table_load;
  logic table_advance;

  assign table_start = write & (is_table_r | is_table_read);
  assign table_end = table_busy_q & tbl_done;
  assign table_load = table_end & ~table_commit_q;
  assign table_advance = table_end & table_commit_q;

  // run and sticky errors
  // An error pulse in the same cycle as a write of 1 to its bit keeps the bit set.
  always_ff @(posedge clk) begin
    if (srst) begin
      run_q <= 1'b0;
      error_q <= '0;
    end else begin
      if (write & is_ctrl) begin
        run_q <= req_write_data[0];
      end
      if (write & is_status) begin
        error_q <= (error_q & ~req_write_data[15:8]) | error_set;
      end else begin
        error_q <= error_q | error_set;
      end
    end
  end

  // frame done event
  // A frame stored in the same cycle as a write of 1 to the bit keeps it set, so that
  // software never loses a frame that completes while it clears the last one.
  logic frame_done_q;
  logic frame_done_clear;
  logic frame_done_clk;

  assign frame_done_clear = write & is_status & req_write_data[16];

  dmap_clock_gate u_frame_done_gate (
    .clk(clk),
    .enable(out_update | frame_done_clear | srst),
    .test_enable(test_enable),
    .gated_clk(frame_done_clk)
  );

  always_ff @(posedge frame_done_clk) begin
    if (srst) begin
      frame_done_q <= 1'b0;
    end else begin
      frame_done_q <= out_update;
    end
  end

  // frame size
  logic frame_size_clk;

  dmap_clock_gate u_frame_size_gate (
    .clk(clk),
    .enable((write & is_frame_size) | srst),
    .test_enable(test_enable),
    .gated_clk(frame_size_clk)
  );

  always_ff @(posedge frame_size_clk) begin
    if (srst) begin
      width_q <= 13'd3840;
      height_q <= 13'd2160;
    end else begin
      width_q <= new_width;
      height_q <= new_height;
    end
  end

  // detail settings
  logic detail_gain_clk;
  logic detail_core_clk;

  dmap_clock_gate u_detail_gain_gate (
    .clk(clk),
    .enable((write & is_detail_gain) | srst),
    .test_enable(test_enable),
    .gated_clk(detail_gain_clk)
  );

  always_ff @(posedge detail_gain_clk) begin
    if (srst) begin
      gain_flat_q <= '0;
      gain_edge_q <= '0;
    end else begin
      gain_flat_q <= req_write_data[7:0];
      gain_edge_q <= req_write_data[15:8];
    end
  end

  dmap_clock_gate u_detail_core_gate (
    .clk(clk),
    .enable((write & is_detail_core) | srst),
    .test_enable(test_enable),
    .gated_clk(detail_core_clk)
  );

  always_ff @(posedge detail_core_clk) begin
    if (srst) begin
      core_q <= '0;
      edge_threshold_q <= '0;
    end else begin
      core_q <= req_write_data[7:0];
      edge_threshold_q <= req_write_data[29:16];
    end
  end

  // filter coefficients
  // Both filters reset to the average of the two taps around their centre.
  for (genvar k = 0; k < HCOEF_COUNT; k++) begin : g_hcoef
    logic hcoef_clk;
    logic [COEF_BITS-1:0] coefficient_q;

    dmap_clock_gate u_gate (
      .clk(clk),
      .enable((write & is_hcoef[k]) | srst),
      .test_enable(test_enable),
      .gated_clk(hcoef_clk)
    );

    always_ff @(posedge hcoef_clk) begin
      if (srst) begin
        coefficient_q <= (k == TAPS - 1 || k == TAPS) ? 12'd1024 : 12'd0;
      end else begin
        coefficient_q <= req_write_data[11:0];
      end
    end

    assign cfg_hcoef[12*k +: 12] = coefficient_q;
  end

  for (genvar k = 0; k < VCOEF_COUNT; k++) begin : g_vcoef
    logic vcoef_clk;
    logic [COEF_BITS-1:0] coefficient_q;

    dmap_clock_gate u_gate (
      .clk(clk),
      .enable((write & is_vcoef[k]) | srst),
      .test_enable(test_enable),
      .gated_clk(vcoef_clk)
    );

    always_ff @(posedge vcoef_clk) begin
      if (srst) begin
        coefficient_q <= (k == TAPS / 2 - 1 || k == TAPS / 2) ? 12'd1024 : 12'd0;
      end else begin
        coefficient_q <= req_write_data[11:0];
      end
    end

    assign cfg_vcoef[12*k +: 12] = coefficient_q;
  end

  // table index
  // After a commit the index steps b first, then g, then r, each wrapping from 16 to 0.
  logic table_index_clk;
  logic blue_wraps;
  logic green_wraps;

  assign blue_wraps = index_blue_q == 5'd16;
  assign green_wraps = index_green_q == 5'd16;

  dmap_clock_gate u_table_index_gate (
    .clk(clk),
    .enable((write & is_table_index) | table_advance | srst),
    .test_enable(test_enable),
    .gated_clk(table_index_clk)
  );

  always_ff @(posedge table_index_clk) begin
    if (srst) begin
      index_blue_q <= '0;
      index_green_q <= '0;
      index_red_q <= '0;
    end else if (table_advance) begin
      index_blue_q <= blue_wraps ? 5'd0 : index_blue_q + 5'd1;
      if (blue_wraps) begin
        index_green_q <= green_wraps ? 5'd0 : index_green_q + 5'd1;
        if (green_wraps) begin
          index_red_q <= (index_red_q == 5'd16) ? 5'd0 : index_red_q + 5'd1;
        end
      end
    end else begin
      index_blue_q <= req_write_data[4:0];
      index_green_q <= req_write_data[12:8];
      index_red_q <= req_write_data[20:16];
    end
  end

  // staged entry
  logic table_gb_clk;
  logic table_r_clk;

  dmap_clock_gate u_table_gb_gate (
    .clk(clk),
    .enable((write & is_table_gb) | table_load | srst),
    .test_enable(test_enable),
    .gated_clk(table_gb_clk)
  );

  always_ff @(posedge table_gb_clk) begin
    if (srst) begin
      table_green_q <= '0;
      table_blue_q <= '0;
    end else if (table_load) begin
      table_green_q <= tbl_read_data[11:0];
      table_blue_q <= tbl_read_data[23:12];
    end else begin
      table_green_q <= req_write_data[11:0];
      table_blue_q <= req_write_data[27:16];
    end
  end

  dmap_clock_gate u_table_r_gate (
    .clk(clk),
    .enable((write & is_table_r) | table_load | srst),
    .test_enable(test_enable),
    .gated_clk(table_r_clk)
  );

  always_ff @(posedge table_r_clk) begin
    if (srst) begin
      table_red_q <= '0;
    end else if (table_load) begin
      table_red_q <= tbl_read_data[35:24];
    end else begin
      table_red_q <= req_write_data[11:0];
    end
  end

  // table port
  // The TABLE_R write lands in the staged entry at the same edge that raises the request,
  // so the port sees the new R' from its first cycle.
  always_ff @(posedge clk) begin
    if (srst) begin
      table_busy_q <= 1'b0;
      table_commit_q <= 1'b0;
      table_request_q <= 1'b0;
    end else begin
      table_request_q <= table_start;
      if (table_start) begin
        table_busy_q <= 1'b1;
        table_commit_q <= is_table_r;
      end else if (table_end) begin
        table_busy_q <= 1'b0;
      end
    end
  end

  assign tbl_request = table_request_q;
  assign tbl_write = table_commit_q;
  assign tbl_r = index_red_q;
  assign tbl_g = index_green_q;
  assign tbl_b = index_blue_q;
  assign tbl_write_data = {table_red_q, table_blue_q, table_green_q};

  // read word
  // The selects are one-hot, so the word is an OR of gated fields rather than a priority chain.
  logic [31:0] read_word;

  always_comb begin
    read_word = {32{is_id}} & ID_VALUE;
    read_word |= {32{is_taps}} & 32'(TAPS);
    read_word |= {32{is_ctrl}} & {31'd0, run_q};
    read_word |= {32{is_status}} & {15'd0, frame_done_q, error_q, 6'd0, busy, idle};
    read_word |= {32{is_frame_size}} & {3'd0, height_q, 3'd0, width_q};
    read_word |= {32{is_line_period}} & {16'd0, line_period};
    read_word |= {32{is_out_checksum}} & out_checksum;
    read_word |= {32{is_out_frames}} & {16'd0, out_frames};
    read_word |= {32{is_detail_gain}} & {16'd0, gain_edge_q, gain_flat_q};
    read_word |= {32{is_detail_core}} & {2'd0, edge_threshold_q, 8'd0, core_q};
    for (int k = 0; k < HCOEF_COUNT; k++) begin
      read_word |= {32{is_hcoef[k]}} & {20'd0, cfg_hcoef[12*k +: 12]};
    end
    for (int k = 0; k < VCOEF_COUNT; k++) begin
      read_word |= {32{is_vcoef[k]}} & {20'd0, cfg_vcoef[12*k +: 12]};
    end
    read_word |= {32{is_table_index}} & {11'd0, index_red_q, 3'd0, index_green_q, 3'd0, index_blue_q};
    read_word |= {32{is_table_gb}} & {4'd0, table_blue_q, 4'd0, table_green_q};
    read_word |= {32{is_table_r}} & {20'd0, table_red_q};
  end

  // answer
  // A table access answers only once the port reports the access done. A refused read needs
  // no mask, because its word is already 0 (no select is set for TABLE_READ or a hole in the
  // map), which keeps the refusal logic off the read path.
  logic answer;
  logic response_clk;

  assign answer = (req_valid & ~table_start) | table_end;

  always_ff @(posedge clk) begin
    if (srst) begin
      resp_valid_q <= 1'b0;
    end else begin
      resp_valid_q <= answer;
    end
  end

  dmap_clock_gate u_response_gate (
    .clk(clk),
    .enable(req_valid | table_end),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_error_q <= req_valid & refuse;
    resp_read_data_q <= (req_valid & ~req_write) ? read_word : 32'd0;
  end

  assign resp_valid = resp_valid_q;
  assign resp_read_data = resp_read_data_q;
  assign resp_error = resp_error_q;

  // configuration out
  assign cfg_run = run_q;
  assign cfg_width = width_q;
  assign cfg_height = height_q;
  assign cfg_gain_flat = gain_flat_q;
  assign cfg_gain_edge = gain_edge_q;
  assign cfg_core = core_q;
  assign cfg_edge_thr = edge_threshold_q;

endmodule
