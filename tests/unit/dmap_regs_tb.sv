// Unit testbench of dmap_apb and dmap_regs against a register model, with a table port stub.
`timescale 1ns / 1ps

module dmap_regs_tb;
  import dmap_pkg::*;

  parameter int TAPS = 8;

  localparam int HCOEF_COUNT = 2 * TAPS;
  localparam int ENTRIES = 17 * 17 * 17;
  localparam int TIMEOUT = 2000;

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] TAPS_REG = 12'h004;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] FRAME_SIZE = 12'h010;
  localparam logic [11:0] LINE_PERIOD = 12'h014;
  localparam logic [11:0] OUT_CHECKSUM = 12'h018;
  localparam logic [11:0] OUT_FRAMES = 12'h01C;
  localparam logic [11:0] DETAIL_GAIN = 12'h020;
  localparam logic [11:0] DETAIL_CORE = 12'h024;
  localparam logic [11:0] HCOEF = 12'h040;
  localparam logic [11:0] VCOEF = 12'h0A0;
  localparam logic [11:0] TABLE_INDEX = 12'h0E0;
  localparam logic [11:0] TABLE_GB = 12'h0E4;
  localparam logic [11:0] TABLE_R = 12'h0E8;
  localparam logic [11:0] TABLE_READ = 12'h0EC;

  // clocks
  realtime clk_half = 0.37;
  realtime pclk_half = 5.0;
  logic    clk = 1'b0;
  logic    pclk = 1'b0;

  always #(clk_half) clk = ~clk;
  always #(pclk_half) pclk = ~pclk;

  // resets, synchronized as in the top
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic srst;
  logic core_reset_in_pclk;
  logic preset;
  logic apb_reset_in_clk;

  dmap_reset_sync u_core_reset_clk (.clk(clk), .reset_n(rst_n), .reset(srst));
  dmap_reset_sync u_core_reset_pclk (.clk(pclk), .reset_n(rst_n), .reset(core_reset_in_pclk));
  dmap_reset_sync u_apb_reset_pclk (.clk(pclk), .reset_n(presetn), .reset(preset));
  dmap_reset_sync u_apb_reset_clk (.clk(clk), .reset_n(presetn), .reset(apb_reset_in_clk));

  // APB
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // crossing to the register file
  logic        req_valid;
  logic [11:0] req_address;
  logic        req_write;
  logic [31:0] req_write_data;
  logic        resp_valid;
  logic [31:0] resp_read_data;
  logic        resp_error;

  // register file
  logic                 cfg_run;
  logic [12:0]          cfg_width;
  logic [12:0]          cfg_height;
  logic [12*2*TAPS-1:0] cfg_hcoef;
  logic [12*TAPS-1:0]   cfg_vcoef;
  logic [7:0]           cfg_gain_flat;
  logic [7:0]           cfg_gain_edge;
  logic [7:0]           cfg_core;
  logic [13:0]          cfg_edge_thr;
  logic                 busy = 1'b0;
  logic [15:0]          line_period = 16'hFFFF;
  logic [31:0]          out_checksum = 32'hC0DE_F00D;
  logic [15:0]          out_frames = 16'h0123;
  logic                 out_update;
  logic [7:0]           error_drive = '0;
  logic [7:0]           error_set;
  logic                 tbl_request;
  logic                 tbl_write;
  logic [4:0]           tbl_r;
  logic [4:0]           tbl_g;
  logic [4:0]           tbl_b;
  logic [35:0]          tbl_write_data;
  logic                 tbl_done = 1'b0;
  logic [35:0]          tbl_read_data = '0;

  dmap_apb u_apb (
    .pclk(pclk), .clk(clk), .preset(preset), .srst(srst),
    .core_reset_in_pclk(core_reset_in_pclk), .apb_reset_in_clk(apb_reset_in_clk),
    .test_enable(1'b0),
    .apb_paddr(paddr), .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite),
    .apb_pwdata(pwdata), .apb_prdata(prdata), .apb_pready(pready), .apb_pslverr(pslverr),
    .req_valid(req_valid), .req_address(req_address), .req_write(req_write),
    .req_write_data(req_write_data), .resp_valid(resp_valid), .resp_read_data(resp_read_data),
    .resp_error(resp_error)
  );

  dmap_regs #(.TAPS(TAPS)) u_regs (
    .clk(clk), .srst(srst), .test_enable(1'b0),
    .req_valid(req_valid), .req_address(req_address), .req_write(req_write),
    .req_write_data(req_write_data), .resp_valid(resp_valid), .resp_read_data(resp_read_data),
    .resp_error(resp_error),
    .cfg_run(cfg_run), .cfg_width(cfg_width), .cfg_height(cfg_height), .cfg_hcoef(cfg_hcoef),
    .cfg_vcoef(cfg_vcoef), .cfg_gain_flat(cfg_gain_flat), .cfg_gain_edge(cfg_gain_edge),
    .cfg_core(cfg_core), .cfg_edge_thr(cfg_edge_thr),
    .busy(busy), .line_period(line_period), .error_set(error_set),
    .out_checksum(out_checksum), .out_frames(out_frames), .out_update(out_update),
    .tbl_request(tbl_request), .tbl_write(tbl_write), .tbl_r(tbl_r), .tbl_g(tbl_g),
    .tbl_b(tbl_b), .tbl_write_data(tbl_write_data), .tbl_done(tbl_done),
    .tbl_read_data(tbl_read_data)
  );

  int   failures = 0;
  logic checking = 1'b0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %0t: %s", $realtime, message);
    if (failures > 20) begin
      $fatal(1, "too many failures");
    end
  endfunction

  // error pulses
  // A pulse can also be tied to the cycle in which the register file takes a STATUS write.
  logic       clash_armed = 1'b0;
  logic [7:0] clash_bits = '0;

  assign error_set = error_drive
                   | ({8{clash_armed & req_valid & req_write & (req_address == STATUS)}} & clash_bits);

  // frame done pulses
  // out_update pulses alone, at random, or in the cycle in which the register file takes a
  // STATUS read or write, or in the cycle after a STATUS write. A cycle model follows
  // STATUS.FRAME_DONE from the same signals, and each STATUS read must show the model's bit
  // as it was in the cycle of the read's request.
  logic update_drive = 1'b0;
  logic update_random = 1'b0;
  logic update_on_read = 1'b0;
  logic update_on_write = 1'b0;
  logic update_after_write = 1'b0;
  logic status_written = 1'b0;
  logic model_done = 1'b0;
  logic done_at_read = 1'b0;
  logic status_read;
  logic status_write;

  assign status_read = req_valid & ~req_write & (req_address == STATUS);
  assign status_write = req_valid & req_write & (req_address == STATUS);
  logic update_chance = 1'b0;

  always @(posedge clk) begin
    update_chance <= update_random & ($urandom_range(0, 3) == 0);
  end

  assign out_update = update_drive | update_chance
                    | (update_on_read & status_read) | (update_on_write & status_write)
                    | (update_after_write & status_written);

  always @(posedge clk) begin
    status_written <= status_write;
    if (status_read) begin
      done_at_read <= model_done;
    end
    if (srst) begin
      model_done <= 1'b0;
    end else if (out_update) begin
      model_done <= 1'b1;
    end else if (status_write & req_write_data[16]) begin
      model_done <= 1'b0;
    end
  end

  // table stub
  // Answers each port request after one to six cycles with the entry's old value.
  logic [35:0] stub_table [ENTRIES];
  logic        stub_busy = 1'b0;
  logic        stub_write = 1'b0;
  int          stub_entry = 0;
  logic [35:0] stub_data = '0;
  int          stub_countdown = 0;
  int          stub_requests = 0;

  function automatic int entry(input logic [4:0] r, input logic [4:0] g, input logic [4:0] b);
    return (int'(r) * 17 + int'(g)) * 17 + int'(b);
  endfunction

  always @(posedge clk) begin
    tbl_done <= 1'b0;
    if (srst || !checking) begin
      stub_busy <= 1'b0;
    end else if (tbl_request) begin
      if (stub_busy) begin
        fail("table request while the port is busy");
      end
      if (cfg_run || busy) begin
        fail("table request while not idle");
      end
      if (tbl_r > 16 || tbl_g > 16 || tbl_b > 16) begin
        fail("table index out of range");
      end
      stub_busy <= 1'b1;
      stub_write <= tbl_write;
      stub_entry <= entry(tbl_r, tbl_g, tbl_b);
      stub_data <= tbl_write_data;
      stub_countdown <= $urandom_range(1, 6);
      stub_requests <= stub_requests + 1;
    end else if (stub_busy) begin
      stub_countdown <= stub_countdown - 1;
      if (stub_countdown == 1) begin
        tbl_done <= 1'b1;
        tbl_read_data <= stub_table[stub_entry];
        if (stub_write) begin
          stub_table[stub_entry] <= stub_data;
        end
        stub_busy <= 1'b0;
      end
    end
  end

  // protocol monitors
  logic last_pready = 1'b0;
  logic run_written = 1'b0;

  always @(posedge pclk) begin
    if (checking & pslverr & ~pready) begin
      fail("PSLVERR without PREADY");
    end
    if (checking & pready & last_pready) begin
      fail("PREADY high for two cycles");
    end
    if (checking & u_apb.request_q & ~u_apb.busy_q) begin
      fail("request up with no access held");
    end
    last_pready <= pready;
  end

  always @(posedge clk) begin
    if (checking & resp_valid & stub_busy) begin
      fail("answer before the table access ended");
    end
    if (checking & u_apb.accept & u_apb.acknowledge_q) begin
      fail("held response reloaded under a raised acknowledge");
    end
    if (checking & run_written & ~srst & u_regs.idle) begin
      fail("IDLE still high the cycle after RUN was set");
    end
    run_written <= req_valid & req_write & (req_address == CTRL) & req_write_data[0];
  end

  // register model
  logic        model_run;
  logic [7:0]  model_errors;
  logic [12:0] model_width;
  logic [12:0] model_height;
  logic [7:0]  model_gain_flat;
  logic [7:0]  model_gain_edge;
  logic [7:0]  model_core;
  logic [13:0] model_edge_thr;
  logic [11:0] model_hcoef [HCOEF_COUNT];
  logic [11:0] model_vcoef [TAPS];
  logic [4:0]  model_b;
  logic [4:0]  model_g;
  logic [4:0]  model_r;
  logic [11:0] model_red;
  logic [11:0] model_green;
  logic [11:0] model_blue;
  logic [35:0] model_table [ENTRIES];

  function automatic void model_reset();
    model_run = 1'b0;
    model_errors = '0;
    model_width = 13'd3840;
    model_height = 13'd2160;
    model_gain_flat = '0;
    model_gain_edge = '0;
    model_core = '0;
    model_edge_thr = '0;
    for (int k = 0; k < HCOEF_COUNT; k++) begin
      model_hcoef[k] = (k == TAPS - 1 || k == TAPS) ? 12'd1024 : 12'd0;
    end
    for (int k = 0; k < TAPS; k++) begin
      model_vcoef[k] = (k == TAPS / 2 - 1 || k == TAPS / 2) ? 12'd1024 : 12'd0;
    end
    model_b = '0;
    model_g = '0;
    model_r = '0;
    model_red = '0;
    model_green = '0;
    model_blue = '0;
  endfunction

  function automatic logic is_hcoef(input logic [11:0] address);
    return address >= HCOEF && address < HCOEF + 12'(4 * HCOEF_COUNT) && address[1:0] == 2'd0;
  endfunction

  function automatic logic is_vcoef(input logic [11:0] address);
    return address >= VCOEF && address < VCOEF + 12'(4 * TAPS) && address[1:0] == 2'd0;
  endfunction

  function automatic logic is_config(input logic [11:0] address);
    return address inside {FRAME_SIZE, DETAIL_GAIN, DETAIL_CORE, TABLE_INDEX, TABLE_GB, TABLE_R,
                           TABLE_READ} || is_hcoef(address) || is_vcoef(address);
  endfunction

  function automatic logic is_mapped(input logic [11:0] address);
    return address inside {ID, TAPS_REG, CTRL, STATUS, LINE_PERIOD, OUT_CHECKSUM, OUT_FRAMES}
           || is_config(address);
  endfunction

  function automatic logic model_idle();
    return ~model_run & ~busy;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    logic [31:0] word = '0;
    case (address)
      ID: word = 32'h444D4150;
      TAPS_REG: word = 32'(TAPS);
      CTRL: word = {31'd0, model_run};
      STATUS: word = {16'd0, model_errors, 6'd0, busy, model_idle()};
      FRAME_SIZE: word = {3'd0, model_height, 3'd0, model_width};
      LINE_PERIOD: word = {16'd0, line_period};
      OUT_CHECKSUM: word = out_checksum;
      OUT_FRAMES: word = {16'd0, out_frames};
      DETAIL_GAIN: word = {16'd0, model_gain_edge, model_gain_flat};
      DETAIL_CORE: word = {2'd0, model_edge_thr, 8'd0, model_core};
      TABLE_INDEX: word = {11'd0, model_r, 3'd0, model_g, 3'd0, model_b};
      TABLE_GB: word = {4'd0, model_blue, 4'd0, model_green};
      TABLE_R: word = {20'd0, model_red};
      default: begin
        if (is_hcoef(address)) begin
          word = {20'd0, model_hcoef[(address - HCOEF) >> 2]};
        end
        if (is_vcoef(address)) begin
          word = {20'd0, model_vcoef[(address - VCOEF) >> 2]};
        end
      end
    endcase
    return word;
  endfunction

  function automatic logic model_refuses(input logic [11:0] address, input logic write,
                                         input logic [31:0] data);
    logic [12:0] width = data[12:0];
    logic [12:0] height = data[28:16];
    if (!is_mapped(address)) begin
      return 1'b1;
    end
    if (!write) begin
      return address == TABLE_READ;
    end
    if (address inside {ID, TAPS_REG, LINE_PERIOD, OUT_CHECKSUM, OUT_FRAMES}) begin
      return 1'b1;
    end
    if (is_config(address) && !model_idle()) begin
      return 1'b1;
    end
    if (address == FRAME_SIZE) begin
      if (width < 16 || width > 4096 || width % 4 != 0 || height < 16 || height > 4096
          || height % 2 != 0) begin
        return 1'b1;
      end
    end
    if (address == TABLE_INDEX) begin
      if (data[4:0] > 16 || data[12:8] > 16 || data[20:16] > 16) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void model_advance();
    if (model_b == 16) begin
      model_b = 0;
      if (model_g == 16) begin
        model_g = 0;
        model_r = (model_r == 16) ? 5'd0 : model_r + 5'd1;
      end else begin
        model_g = model_g + 5'd1;
      end
    end else begin
      model_b = model_b + 5'd1;
    end
  endfunction

  // Applies an accepted write to the model.
  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      CTRL: model_run = data[0];
      STATUS: model_errors = model_errors & ~data[15:8];
      FRAME_SIZE: begin
        model_width = data[12:0];
        model_height = data[28:16];
      end
      DETAIL_GAIN: begin
        model_gain_flat = data[7:0];
        model_gain_edge = data[15:8];
      end
      DETAIL_CORE: begin
        model_core = data[7:0];
        model_edge_thr = data[29:16];
      end
      TABLE_INDEX: begin
        model_b = data[4:0];
        model_g = data[12:8];
        model_r = data[20:16];
      end
      TABLE_GB: begin
        model_green = data[11:0];
        model_blue = data[27:16];
      end
      TABLE_R: begin
        model_red = data[11:0];
        model_table[entry(model_r, model_g, model_b)] = {model_red, model_blue, model_green};
        model_advance();
      end
      TABLE_READ: begin
        {model_red, model_blue, model_green} = model_table[entry(model_r, model_g, model_b)];
      end
      default: begin
        if (is_hcoef(address)) begin
          model_hcoef[(address - HCOEF) >> 2] = data[11:0];
        end
        if (is_vcoef(address)) begin
          model_vcoef[(address - VCOEF) >> 2] = data[11:0];
        end
      end
    endcase
  endfunction

  task automatic check_outputs();
    if (cfg_run !== model_run || cfg_width !== model_width || cfg_height !== model_height
        || cfg_gain_flat !== model_gain_flat || cfg_gain_edge !== model_gain_edge
        || cfg_core !== model_core || cfg_edge_thr !== model_edge_thr) begin
      fail("configuration outputs differ from the model");
    end
    for (int k = 0; k < HCOEF_COUNT; k++) begin
      if (cfg_hcoef[12*k +: 12] !== model_hcoef[k]) begin
        fail($sformatf("cfg_hcoef[%0d] = %0d, expected %0d", k, cfg_hcoef[12*k +: 12], model_hcoef[k]));
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      if (cfg_vcoef[12*k +: 12] !== model_vcoef[k]) begin
        fail($sformatf("cfg_vcoef[%0d] = %0d, expected %0d", k, cfg_vcoef[12*k +: 12], model_vcoef[k]));
      end
    end
  endtask

  // APB master
  // Called just after a pclk edge, since the clock gate models take their enables on the
  // falling edge. Drops the access when presetn falls, as a master under the same reset would.
  int last_wait_cycles;
  int completion_count = 0;

  task automatic transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output logic completed);
    int cycles = 0;
    psel <= 1'b1;
    penable <= 1'b0;
    paddr <= address;
    pwrite <= write;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    completed = 1'b0;
    read_data = '0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      if (pready) begin
        completed = 1'b1;
        read_data = prdata;
        error = pslverr;
        completion_count++;
        break;
      end
      if (!presetn) begin
        break;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        $fatal(1, "APB access to 0x%03h hangs", address);
      end
    end
    last_wait_cycles = cycles;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  logic [31:0] last_status = '0;

  // One access checked against the model, which is then updated.
  task automatic access(input logic [11:0] address, input logic write, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    logic        completed;
    logic        refused = model_refuses(address, write, data);
    logic [31:0] expected = refused ? 32'd0 : model_read(address);
    transfer(address, write, data, read_data, error, completed);
    if (!write && !refused && address == STATUS) begin
      expected[16] = done_at_read;
      last_status = read_data;
    end
    if (!completed) begin
      fail("access abandoned outside an APB reset");
    end
    if (error !== refused) begin
      fail($sformatf("%s 0x%03h data 0x%08h: PSLVERR %0d, expected %0d",
                     write ? "write" : "read", address, data, error, refused));
    end
    if (!write && read_data !== expected) begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, read_data, expected));
    end
    if (write && !refused) begin
      model_write(address, data);
    end
    if (write && address == STATUS && clash_armed) begin
      model_errors |= clash_bits;
    end
  endtask

  // test plans
  // Each test fills a list of steps, which one task then runs.
  typedef enum int {
    STEP_READ,
    STEP_WRITE,
    STEP_BUSY,
    STEP_ERRORS,
    STEP_CLASH,
    STEP_LINE_PERIOD,
    STEP_OUTPUT,
    STEP_CHECK,
    STEP_MARK,
    STEP_COUNT,
    STEP_TABLE,
    STEP_UPDATE,
    STEP_UPDATE_MODE,
    STEP_DONE,
    STEP_APB_RESET
  } action_t;

  typedef struct {
    action_t     action;
    logic [11:0] address;
    logic [31:0] data;
  } step_t;

  step_t plan[$];
  int    marked_requests = 0;

  function automatic void read(input logic [11:0] address);
    plan.push_back('{STEP_READ, address, 32'd0});
  endfunction

  function automatic void write(input logic [11:0] address, input logic [31:0] data);
    plan.push_back('{STEP_WRITE, address, data});
  endfunction

  function automatic void step(input action_t action, input logic [31:0] data);
    plan.push_back('{action, 12'd0, data});
  endfunction

  // The last STATUS read must show FRAME_DONE as given, for the reason named.
  string done_reasons[$];

  function automatic void expect_done(input logic value, input string reason);
    step(STEP_DONE, {31'd0, value});
    done_reasons.push_back(reason);
  endfunction

  task automatic execute();
    while (plan.size() > 0) begin
      step_t next = plan.pop_front();
      case (next.action)
        STEP_READ, STEP_WRITE: begin
          access(next.address, next.action == STEP_WRITE, next.data);
        end
        STEP_BUSY: begin
          @(posedge clk);
          busy <= next.data[0];
          @(posedge clk);
          @(posedge pclk);
        end
        STEP_ERRORS: begin
          @(posedge clk);
          error_drive <= next.data[7:0];
          @(posedge clk);
          error_drive <= 8'h00;
          model_errors |= next.data[7:0];
          @(posedge pclk);
        end
        STEP_CLASH: begin
          clash_bits = next.data[7:0];
          clash_armed = |next.data[7:0];
        end
        STEP_LINE_PERIOD: begin
          @(posedge clk);
          line_period <= next.data[15:0];
          @(posedge clk);
          @(posedge pclk);
        end
        STEP_OUTPUT: begin
          @(posedge clk);
          out_checksum <= next.data;
          out_frames <= ~next.data[31:16];
          @(posedge clk);
          @(posedge pclk);
        end
        STEP_CHECK: begin
          check_outputs();
        end
        STEP_UPDATE: begin
          @(posedge clk);
          update_drive <= 1'b1;
          @(posedge clk);
          update_drive <= 1'b0;
          @(posedge pclk);
        end
        STEP_UPDATE_MODE: begin
          @(posedge clk);
          update_on_read <= next.data[0];
          update_on_write <= next.data[1];
          update_after_write <= next.data[2];
          update_random <= next.data[3];
          @(posedge pclk);
        end
        STEP_DONE: begin
          string reason = done_reasons.pop_front();
          if (last_status[16] !== next.data[0]) begin
            fail($sformatf("STATUS read: FRAME_DONE %b, expected %b %s", last_status[16], next.data[0], reason));
          end
        end
        STEP_APB_RESET: begin
          presetn = 1'b0;
          #(reset_length());
          presetn = 1'b1;
          idle_pclk(4);
          @(posedge pclk);
        end
        STEP_MARK: begin
          marked_requests = stub_requests;
        end
        STEP_COUNT: begin
          if (stub_requests - marked_requests != int'(next.data)) begin
            fail($sformatf("%0d table port requests, expected %0d", stub_requests - marked_requests,
                           next.data));
          end
        end
        default: begin
          for (int i = 0; i < ENTRIES; i++) begin
            if (stub_table[i] !== model_table[i]) begin
              fail($sformatf("table entry %0d is 0x%09h, expected 0x%09h", i, stub_table[i],
                             model_table[i]));
            end
          end
        end
      endcase
    end
  endtask

  task automatic idle_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic idle_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Resets last at least eight cycles of the slower clock.
  function automatic realtime reset_length();
    realtime slow = (clk_half > pclk_half) ? clk_half : pclk_half;
    return 16 * slow + $urandom_range(0, 4) * pclk_half;
  endfunction

  task automatic full_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_length());
    rst_n = 1'b1;
    presetn = 1'b1;
    idle_pclk(4);
    idle_clk(4);
    @(posedge pclk);
    model_reset();
    checking = 1'b1;
  endtask

  // reset values, and every address of the map
  function automatic void plan_reset_values();
    for (int word = 0; word < 1024; word++) begin
      read(12'(4 * word));
    end
    step(STEP_CHECK, 0);
  endfunction

  function automatic void plan_read_write();
    write(DETAIL_GAIN, $urandom());
    write(DETAIL_CORE, $urandom());
    write(TABLE_GB, $urandom());
    write(TABLE_INDEX, {11'd0, 5'd4, 3'd7, 5'd16, 3'd7, 5'd9});
    for (int k = 0; k < HCOEF_COUNT; k++) begin
      write(HCOEF + 12'(4 * k), $urandom());
    end
    for (int k = 0; k < TAPS; k++) begin
      write(VCOEF + 12'(4 * k), $urandom());
    end
    write(FRAME_SIZE, {3'($urandom()), 13'd16, 3'($urandom()), 13'd4096});
    write(FRAME_SIZE, {3'd0, 13'd4096, 3'd0, 13'd16});
    write(FRAME_SIZE, {3'd0, 13'd1082, 3'd0, 13'd1924});
    for (int word = 0; word < 64; word++) begin
      read(12'(4 * word));
    end
    step(STEP_CHECK, 0);
  endfunction

  function automatic void plan_refusals();
    int bad_widths[12] = '{0, 4, 12, 14, 15, 17, 18, 4097, 4098, 4100, 8188, 8191};
    int bad_heights[10] = '{0, 2, 14, 15, 17, 2161, 4095, 4097, 4098, 8190};

    // unaligned and unmapped
    for (int offset = 1; offset < 4; offset++) begin
      read(ID + 12'(offset));
      write(CTRL + 12'(offset), 32'h1);
      write(DETAIL_GAIN + 12'(offset), 32'hFFFF);
      write(HCOEF + 12'(offset), 32'h123);
    end
    write(HCOEF + 12'(4 * HCOEF_COUNT), 32'h5);
    write(VCOEF + 12'(4 * TAPS), 32'h5);
    write(12'h028, 32'h5);
    write(12'hFFC, 32'h5);

    // read-only and write-only
    write(ID, 32'h0);
    write(TAPS_REG, 32'hF);
    write(LINE_PERIOD, 32'h1234);
    write(OUT_CHECKSUM, 32'h0);
    write(OUT_FRAMES, 32'h1);
    read(TABLE_READ);

    // values
    foreach (bad_widths[i]) begin
      write(FRAME_SIZE, {3'd0, 13'd1080, 3'd0, 13'(bad_widths[i])});
    end
    foreach (bad_heights[i]) begin
      write(FRAME_SIZE, {3'd0, 13'(bad_heights[i]), 3'd0, 13'd1920});
    end
    for (int value = 17; value < 32; value += 7) begin
      write(TABLE_INDEX, {11'd0, 5'(value), 3'd0, 5'd0, 3'd0, 5'd0});
      write(TABLE_INDEX, {11'd0, 5'd0, 3'd0, 5'(value), 3'd0, 5'd0});
      write(TABLE_INDEX, {11'd0, 5'd0, 3'd0, 5'd0, 3'd0, 5'(value)});
    end
    write(TABLE_INDEX, 32'hFFE0_E0F0);
    write(TABLE_INDEX, 32'hFFF0_F0F0);
    read(FRAME_SIZE);
    read(TABLE_INDEX);

    // configuration while running, then while a frame is still busy
    write(CTRL, 32'h1);
    for (int round = 0; round < 2; round++) begin
      write(FRAME_SIZE, {3'd0, 13'd1080, 3'd0, 13'd1920});
      write(DETAIL_GAIN, 32'h1111);
      write(DETAIL_CORE, 32'h2222);
      write(HCOEF, 32'h333);
      write(VCOEF + 12'(4 * (TAPS - 1)), 32'h444);
      write(TABLE_INDEX, 32'h0);
      write(TABLE_GB, 32'h5);
      write(TABLE_R, 32'h6);
      write(TABLE_READ, 32'h0);
      read(STATUS);
      read(TABLE_GB);
      read(TABLE_R);
      read(FRAME_SIZE);
      write(CTRL, 32'h0);
      step(STEP_BUSY, 1);
    end
    step(STEP_BUSY, 0);
    read(STATUS);
    step(STEP_CHECK, 0);
  endfunction

  // random addresses, directions and data, weighted towards the map
  function automatic void plan_random(input int count);
    for (int i = 0; i < count; i++) begin
      logic [11:0] address = ($urandom_range(0, 3) == 0) ? 12'($urandom()) : 12'($urandom_range(0, 63) * 4);
      logic [31:0] data = $urandom();
      if (address == CTRL) begin
        data[0] = ($urandom_range(0, 3) == 0);
      end
      if (address == FRAME_SIZE && $urandom_range(0, 1) == 1) begin
        data[12:0] = 13'($urandom_range(4, 1024) * 4);
        data[28:16] = 13'($urandom_range(8, 2048) * 2);
      end
      if (address == TABLE_INDEX && $urandom_range(0, 1) == 1) begin
        data[4:0] = 5'($urandom_range(0, 16));
        data[12:8] = 5'($urandom_range(0, 16));
        data[20:16] = 5'($urandom_range(0, 16));
      end
      if ($urandom_range(0, 1) == 1) begin
        write(address, data);
      end else begin
        read(address);
      end
    end
    write(CTRL, 32'h0);
    step(STEP_CHECK, 0);
  endfunction

  function automatic void plan_status();
    // sticky bits and write 1 to clear
    step(STEP_ERRORS, 32'hA5);
    read(STATUS);
    step(STEP_ERRORS, 32'h18);
    write(STATUS, 32'h0000_2103);
    read(STATUS);
    write(STATUS, 32'hFFFF_FFFF);
    read(STATUS);

    // a pulse in the cycle of the clearing write keeps its bit
    step(STEP_ERRORS, 32'hFF);
    step(STEP_CLASH, 32'h3C);
    write(STATUS, 32'h0000_FF00);
    step(STEP_CLASH, 0);
    read(STATUS);
    step(STEP_CLASH, 32'h81);
    write(STATUS, 32'h0000_8100);
    step(STEP_CLASH, 0);
    read(STATUS);
    write(STATUS, 32'h0000_FF00);
    read(STATUS);

    // IDLE and FRAME
    step(STEP_BUSY, 1);
    read(STATUS);
    step(STEP_BUSY, 0);
    write(CTRL, 32'h1);
    read(STATUS);
    read(CTRL);
    step(STEP_BUSY, 1);
    read(STATUS);
    write(CTRL, 32'h0);
    read(STATUS);
    step(STEP_BUSY, 0);
    read(STATUS);
    step(STEP_LINE_PERIOD, $urandom());
    read(LINE_PERIOD);
    for (int k = 0; k < 2; k++) begin
      step(STEP_OUTPUT, $urandom());
      read(OUT_FRAMES);
      read(OUT_CHECKSUM);
      write(OUT_CHECKSUM, $urandom());
      read(OUT_CHECKSUM);
    end
  endfunction

  // FRAME_DONE, with out_update placed on the cycles of STATUS accesses
  function automatic void plan_frame_done();
    // set by a pulse, kept by writes of 0 and of the other bits, cleared by a write of 1
    read(STATUS);
    expect_done(1'b0, "after the reset");
    step(STEP_UPDATE, 0);
    read(STATUS);
    expect_done(1'b1, "after a pulse of out_update");
    write(STATUS, 32'h0000_0000);
    read(STATUS);
    expect_done(1'b1, "after a write of 0");
    write(STATUS, 32'hFFFE_FFFF);
    read(STATUS);
    expect_done(1'b1, "after a write of 1 to every other bit");
    write(STATUS, 32'h0001_0000);
    read(STATUS);
    expect_done(1'b0, "after a write of 1 alone");
    write(STATUS, 32'h0001_0000);
    read(STATUS);
    expect_done(1'b0, "after a second write of 1");

    // a read taken in the cycle of the pulse shows the old bit, and the next read shows it set
    step(STEP_UPDATE_MODE, 32'h1);
    read(STATUS);
    step(STEP_UPDATE_MODE, 32'h0);
    expect_done(1'b0, "in a read taken in the cycle of out_update");
    read(STATUS);
    expect_done(1'b1, "in the read after the one taken in the cycle of out_update");

    // a write of 1 in the cycle of the pulse leaves the bit set, from set and from clear
    step(STEP_UPDATE_MODE, 32'h2);
    write(STATUS, 32'h0001_0000);
    step(STEP_UPDATE_MODE, 32'h0);
    read(STATUS);
    expect_done(1'b1, "after a write of 1 in the cycle of out_update, from set");
    write(STATUS, 32'h0001_0000);
    read(STATUS);
    expect_done(1'b0, "after a write of 1 alone");
    step(STEP_UPDATE_MODE, 32'h2);
    write(STATUS, 32'h0001_FF00);
    step(STEP_UPDATE_MODE, 32'h0);
    read(STATUS);
    expect_done(1'b1, "after a write of 1 in the cycle of out_update, from clear");

    // a pulse in the cycle after a write of 1 sets the bit again
    step(STEP_UPDATE_MODE, 32'h4);
    write(STATUS, 32'h0001_0000);
    step(STEP_UPDATE_MODE, 32'h0);
    read(STATUS);
    expect_done(1'b1, "after out_update in the cycle after a write of 1");

    // presetn leaves the bit, and srst clears it
    step(STEP_APB_RESET, 0);
    read(STATUS);
    expect_done(1'b1, "after an APB reset");

    // pulses at random against STATUS accesses, checked by the cycle model alone
    step(STEP_UPDATE_MODE, 32'h8);
    for (int i = 0; i < 60; i++) begin
      if ($urandom_range(0, 1) == 1) begin
        write(STATUS, {15'd0, 1'($urandom()), 16'($urandom())});
      end else begin
        read(STATUS);
      end
    end
    step(STEP_UPDATE_MODE, 32'h0);
    step(STEP_UPDATE, 0);
  endfunction

  function automatic void plan_commit();
    write(TABLE_GB, $urandom());
    write(TABLE_R, $urandom());
    read(TABLE_INDEX);
  endfunction

  function automatic void plan_read_entry(input logic [4:0] r, input logic [4:0] g, input logic [4:0] b);
    write(TABLE_INDEX, {11'd0, r, 3'd0, g, 3'd0, b});
    write(TABLE_READ, $urandom());
    read(TABLE_GB);
    read(TABLE_R);
    read(TABLE_INDEX);
  endfunction

  function automatic void plan_table();
    step(STEP_MARK, 0);

    // a run of entries from the start, and across each wrap of the index
    write(TABLE_INDEX, 0);
    for (int i = 0; i < 20; i++) begin
      plan_commit();
    end
    write(TABLE_INDEX, {11'd0, 5'd3, 3'd0, 5'd15, 3'd0, 5'd15});
    for (int i = 0; i < 20; i++) begin
      plan_commit();
    end
    write(TABLE_INDEX, {11'd0, 5'd16, 3'd0, 5'd16, 3'd0, 5'd15});
    for (int i = 0; i < 3; i++) begin
      plan_commit();
    end

    // read back, which leaves the index alone
    plan_read_entry(0, 0, 0);
    plan_read_entry(0, 1, 2);
    plan_read_entry(3, 16, 16);
    plan_read_entry(4, 0, 1);
    plan_read_entry(16, 16, 16);
    plan_read_entry(9, 9, 9);
    step(STEP_COUNT, 43 + 6);

    // the staged entry reads back at any time, and table accesses wait for idle
    write(CTRL, 1);
    read(TABLE_GB);
    read(TABLE_R);
    write(TABLE_READ, 0);
    write(TABLE_R, 0);
    write(CTRL, 0);
    step(STEP_COUNT, 43 + 6);
    step(STEP_TABLE, 0);
  endfunction

  // after a reset, normal operation again
  function automatic void plan_after_reset();
    write(DETAIL_GAIN, $urandom());
    read(DETAIL_GAIN);
    write(TABLE_GB, $urandom());
    write(TABLE_R, $urandom());
    read(TABLE_INDEX);
    read(STATUS);
    step(STEP_CHECK, 0);
  endfunction

  // reset sweeps

  // The access that a reset meets: a write, a read or a table commit.
  typedef enum int {KIND_WRITE, KIND_READ, KIND_COMMIT} kind_t;
  typedef enum int {RESET_CORE, RESET_APB, RESET_BOTH} reset_t;

  int normal_cycles;

  // Runs one access with a reset starting `delay` after its setup phase, checks that the
  // access ended by the rules and that the first accesses after the reset work, and brings
  // the model to what the reset left.
  task automatic reset_case(input kind_t kind, input reset_t which, input realtime delay);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic        error;
    logic        completed;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int          commit_index;
    logic [35:0] old_entry;
    logic [35:0] new_entry;
    realtime     fall_time = -1.0;
    realtime     done_time = -1.0;
    logic        core = (which != RESET_APB);
    logic        apb = (which != RESET_CORE);
    realtime     length = reset_length();
    logic [31:0] word;
    logic [11:0] check_address;

    case (kind)
      KIND_WRITE: begin
        address = DETAIL_GAIN;
        data = {16'd0, 16'($urandom())};
      end
      KIND_READ: begin
        address = DETAIL_CORE;
        data = 0;
      end
      default: begin
        address = TABLE_R;
        data = {20'd0, 12'($urandom())};
      end
    endcase
    old_word = model_read(address);
    new_word = data;
    commit_index = entry(model_r, model_g, model_b);
    old_entry = model_table[commit_index];
    new_entry = {data[11:0], model_blue, model_green};

    fork
      begin
        transfer(address, kind != KIND_READ, data, read_data, error, completed);
        done_time = $realtime;
      end
      begin
        @(posedge pclk);
        #(delay);
        fall_time = $realtime;
        if (core) rst_n = 1'b0;
        if (apb) presetn = 1'b0;
        #(length);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join

    // the interrupted access
    if (completed) begin
      if (!error && kind == KIND_READ && read_data !== old_word) begin
        fail("read that beat the reset returned a wrong word");
      end
      if (error && read_data !== 0) begin
        fail("refused read returned a word");
      end
      if (core && !apb && done_time > fall_time + 8.0 * pclk_half) begin
        fail($sformatf("access ended %.1f ns after rst_n fell", done_time - fall_time));
      end
    end else if (!apb) begin
      fail("access abandoned without an APB reset");
    end

    // The first access starts in the cycle after the reset ends. Behind a core reset it
    // may be refused while the release crosses into pclk, and the next ones must pass.
    @(posedge pclk);
    check_address = core ? ID : (kind == KIND_COMMIT ? TABLE_INDEX : address);
    for (int tries = 0; tries < 5; tries++) begin
      transfer(check_address, 1'b0, 0, word, error, completed);
      if (!completed) begin
        fail("access after the reset abandoned");
      end
      if (!error) begin
        break;
      end
      if (!core) begin
        fail("first access after the APB reset refused");
      end
      if (word !== 0) begin
        fail("refused read after a core reset returned a word");
      end
      if (tries == 4) begin
        fail("no access goes through after the core reset");
      end
    end

    if (core) begin
      if (word !== 32'h444D4150) begin
        fail("first read after the core reset returned a wrong ID");
      end
      model_reset();
    end else begin
      // an abandoned write may or may not have taken effect
      if (kind == KIND_WRITE) begin
        if (word !== old_word && word !== new_word) begin
          fail("abandoned write left a third value");
        end
        model_gain_flat = word[7:0];
        model_gain_edge = word[15:8];
      end
      if (kind == KIND_READ && word !== old_word) begin
        fail("read after the APB reset returned a wrong word");
      end
      // an abandoned commit happened whole or not at all
      if (kind == KIND_COMMIT) begin
        logic [4:0] b = model_b;
        logic [4:0] g = model_g;
        logic [4:0] r = model_r;
        model_advance();
        if (word[4:0] == model_b && word[12:8] == model_g && word[20:16] == model_r) begin
          model_red = data[11:0];
          if (stub_table[commit_index] !== new_entry) begin
            fail("abandoned commit advanced the index without writing the entry");
          end
        end else begin
          model_b = b;
          model_g = g;
          model_r = r;
          if (word !== {11'd0, r, 3'd0, g, 3'd0, b}) begin
            fail("abandoned commit left a third index");
          end
          if (stub_table[commit_index] !== old_entry) begin
            fail("abandoned commit wrote the entry without advancing the index");
          end
        end
        read(TABLE_R);
      end
    end

    // an entry whose commit met the reset is old or new
    if (kind == KIND_COMMIT) begin
      if (stub_table[commit_index] !== old_entry && stub_table[commit_index] !== new_entry) begin
        fail("commit met by a reset left a third entry");
      end
      model_table[commit_index] = stub_table[commit_index];
    end

    plan_after_reset();
  endtask

  // An access that starts while rst_n is low ends at once with PSLVERR.
  task automatic reset_access();
    logic [31:0] read_data;
    logic        error;
    logic        completed;
    rst_n = 1'b0;
    idle_clk(3);
    idle_pclk(3);
    for (int i = 0; i < 2; i++) begin
      transfer(i == 0 ? ID : DETAIL_GAIN, i == 1, 32'hFFFF, read_data, error, completed);
      if (!completed || !error || read_data !== 0 || last_wait_cycles != 0) begin
        fail("access during the core reset did not end at once with PSLVERR");
      end
    end
    #(reset_length());
    rst_n = 1'b1;
    idle_pclk(4);
    idle_clk(4);
    @(posedge pclk);
    model_reset();
    read(DETAIL_GAIN);
    read(ID);
    read(STATUS);
    expect_done(1'b0, "after a core reset");
  endtask

  task automatic run_phase(input string name, input realtime clk_period);
    int start = failures;
    int steps;
    clk_half = clk_period / 2.0;
    full_reset();

    for (int test = 0; test < 8; test++) begin
      case (test)
        0: plan_reset_values();
        1: plan_read_write();
        2: plan_refusals();
        3: plan_random(300);
        4: plan_status();
        5: plan_table();
        6: plan_frame_done();
        default: reset_access();
      endcase
      execute();
      if (test == 7) begin
        normal_cycles = last_wait_cycles + 3;
      end
    end

    // a reset in every cycle of an access, at three phases of pclk
    // The sweep runs past the longest access, a commit whose port answers after six cycles.
    steps = 3 * (normal_cycles + 3 + int'(7.0 * clk_half / pclk_half + 1.0));
    for (int which = 0; which < 3; which++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int index = 0; index < steps; index++) begin
          reset_case(kind_t'(kind), reset_t'(which), index * 2.0 * pclk_half / 3.0);
          execute();
        end
      end
    end

    $display("%s: clk %.2f ns, pclk %.1f ns, access %0d pclk cycles, %0d failures",
             name, clk_period, 2.0 * pclk_half, normal_cycles, failures - start);
  endtask

  // main

  initial begin
    logic [35:0] value;
    for (int i = 0; i < ENTRIES; i++) begin
      value = {$urandom(), 4'($urandom())};
      stub_table[i] = value;
      model_table[i] = value;
    end
    model_reset();

    run_phase("clk fast", 0.74);
    run_phase("clk slow", 61.3);
    run_phase("clk near pclk", 9.7);
    run_phase("clk fast again", 0.74);

    if (failures == 0) begin
      $display("PASS dmap_regs_tb TAPS=%0d, %0d accesses", TAPS, completion_count);
    end else begin
      $fatal(1, "dmap_regs_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
