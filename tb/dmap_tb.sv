// Top-level testbench of dmap: runs tests/cases/<test>/scenario.txt, then that of each +then case, and checks them against expected.hex and registers.txt
module dmap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // registers
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_TAPS = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_SIZE = 12'h010;
  localparam logic [11:0] ADDRESS_OUT_CHECKSUM = 12'h018;
  localparam logic [11:0] ADDRESS_OUT_FRAMES = 12'h01C;
  localparam logic [11:0] ADDRESS_DETAIL_GAIN = 12'h020;
  localparam logic [11:0] ADDRESS_TABLE_INDEX = 12'h0E0;
  localparam logic [11:0] ADDRESS_TABLE_GB = 12'h0E4;
  localparam logic [11:0] ADDRESS_TABLE_R = 12'h0E8;
  localparam logic [11:0] ADDRESS_TABLE_READ = 12'h0EC;
  localparam logic [31:0] ID_VALUE = 32'h444D4150;
  localparam logic [31:0] FRAME_DONE = 32'h0001_0000;
  localparam int TABLE_ENTRIES = 4913;
  localparam int HEIGHT_RESET = 2160;

  // scenario commands
  localparam int OP_PCLK = 0;
  localparam int OP_APB_WRITE = 1;
  localparam int OP_APB_READ = 2;
  localparam int OP_LOAD_TABLE = 3;
  localparam int OP_CHECK_TABLE = 4;
  localparam int OP_IDLE = 5;
  localparam int OP_LINE = 6;
  localparam int OP_FRAME = 7;
  localparam int OP_WORKLOAD = 8;
  localparam int OP_WAIT_IDLE = 9;
  localparam int OP_RESET_CORE = 10;
  localparam int OP_RESET_APB = 11;
  localparam int OP_RESET_BOTH = 12;
  localparam int OP_STATUS = 13;
  localparam int OP_READ_REGISTERS = 14;
  localparam int OP_READ_REGISTERS_AFTER_FRAME = 15;
  localparam int OP_STATUS_AFTER_FRAME = 16;
  localparam int OP_CLEAR_AT_FRAME_END = 17;

  // limits of the bench itself
  localparam int APB_WAIT_LIMIT = 200;
  localparam int LATENCY_MARGIN = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [35:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [19:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dmap dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  function automatic real plusarg_period();
    string text;
    real value;
    value = 0.740;
    if ($value$plusargs("period_ns=%s", text)) begin
      void'($sscanf(text, "%f", value));
    end
    return value > 0.0 ? value : 0.740;
  endfunction

  real period_ns = plusarg_period();
  real pclk_period_ns = 10.0;

  initial begin
    real clk_high;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // The APB clock starts off the core clock's edges and reads its period every cycle, so
  // pclk_ps can change it between commands.
  initial begin
    real pclk_high;
    #0.123;
    forever begin
      pclk_high = $floor(pclk_period_ns * 500.0) / 1000.0;
      #(pclk_period_ns - pclk_high) pclk = 1'b1;
      #(pclk_high) pclk = 1'b0;
    end
  end

  longint cycle = 0;
  longint pclk_count = 0;
  int current_source_line = 0;
  int dut_taps = 0;
  real power_from_ns = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The bench drives its inputs an eighth of a period after each rising edge and takes the
  // DUT's outputs as sampled at the edge. Driving at the edge would race the DUT, because a
  // non-blocking assignment in an initial block runs as a blocking one in Verilator,
  // and driving at the falling edge would race the clock gate models, which latch there.
  logic apb_sampled_ready = 1'b0;
  logic apb_sampled_error = 1'b0;
  logic [31:0] apb_sampled_data = '0;
  real pclk_rise_ns = 0.0;

  // A transfer's wait states end at the edge that samples PREADY high, or at the last edge that
  // the bench waits for. The master sleeps until then instead of waking at every edge.
  bit apb_waiting = 1'b0;
  longint apb_setup_edge = 0;
  event apb_wait_over;

  always @(posedge pclk) begin
    pclk_count <= pclk_count + 1;
    pclk_rise_ns = $realtime;
    apb_sampled_ready <= apb_pready;
    apb_sampled_error <= apb_pslverr;
    apb_sampled_data <= apb_prdata;
    if (apb_waiting && $isunknown(apb_pready)) begin
      fail($sformatf("apb_pready is %b at pclk edge %0d, in the access phase of a transfer to %03h", apb_pready,
                     pclk_count + 1, apb_paddr));
    end
    if (apb_waiting && (apb_pready === 1'b1 || pclk_count + 1 - apb_setup_edge > APB_WAIT_LIMIT)) begin
      -> apb_wait_over;
    end
  end

  task automatic clk_step();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(pclk_period_ns / 8.0);
  endtask

  // result
  function automatic void fail(input string message);
    $display("%s", message);
    $display("at %0.3f ns, scenario line %0d", $realtime, current_source_line);
    $display("BENCH FAIL");
    $fatal(1);
  endfunction

  // pixel generator, the same as the reference model's
  function automatic logic [11:0] pixel_component(input int unsigned x, input int unsigned y,
                                                  input int unsigned seed, input int unsigned k);
    int unsigned ramp;
    int unsigned hash;
    int value;
    ramp = (x * (3 + k) + y * (5 + 2 * k) + seed * 131) % 3504 + 256;
    hash = x * 32'h9E3779B1 + y * 32'h85EBCA77 + seed * 32'hC2B2AE3D + k * 32'h27D4EB2F;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    value = int'(ramp) + int'(hash & 32'd63) - 32;
    if (value < 0) begin
      value = 0;
    end
    if (value > 4095) begin
      value = 4095;
    end
    return value[11:0];
  endfunction

  function automatic logic [35:0] pixel_word(input int unsigned x, input int unsigned y,
                                             input int unsigned seed);
    return {pixel_component(x, y, seed, 2), pixel_component(x, y, seed, 1),
            pixel_component(x, y, seed, 0)};
  endfunction

  // text parsing
  // Spaces are compared by code, because not every simulator reads the escapes "\t" and "\r".
  function automatic bit is_space(input byte character);
    return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
  endfunction

  function automatic void split_words(input string text, ref string words[$]);
    int start;
    int position;
    words.delete();
    start = -1;
    for (position = 0; position < text.len(); position++) begin
      if (text.getc(position) == "#") begin
        break;
      end
      if (is_space(text.getc(position))) begin
        if (start >= 0) begin
          words.push_back(text.substr(start, position - 1));
        end
        start = -1;
      end else if (start < 0) begin
        start = position;
      end
    end
    if (start >= 0) begin
      words.push_back(text.substr(start, position - 1));
    end
  endfunction

  function automatic bit parse_number(input string text, output longint value);
    logic [63:0] number;
    int count;
    number = '0;
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      count = $sscanf(text.substr(2, text.len() - 1), "%h", number);
      value = longint'(number);
    end else begin
      count = $sscanf(text, "%d", value);
    end
    return count == 1;
  endfunction

  // scenario, parsed whole before it runs
  int command_op[$];
  longint command_argument[$][5];
  string command_text[$];
  int command_source_line[$];
  int line_count[$];
  int line_tlast_at[$];
  int line_tuser_at[$];
  int line_gap_at[$];
  int line_gap_cycles[$];
  bit line_sof[$];
  int core_reset_thresholds[$];
  int register_reads = 0;
  real watchdog_ns = 0.0;

  // Cases of one run follow each other, so each case's frames and resets are numbered on from
  // the starts of frame of the cases before it.
  int case_sofs_base = 0;

  function automatic bit parse_flags(input string text, input longint width, output int count,
                                     output int tlast_at, output int tuser_at, output int gap_at,
                                     output int gap_cycles, output bit sof);
    string items[$];
    string item;
    int start;
    int equals;
    int colon;
    longint first;
    longint second;
    count = int'(width);
    tlast_at = int'(width) - 1;
    tuser_at = -1;
    gap_at = -1;
    gap_cycles = 0;
    sof = 1'b0;
    if (text == "-") begin
      return 1'b1;
    end
    start = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text.getc(position) == ",") begin
        items.push_back(text.substr(start, position - 1));
        start = position + 1;
      end
    end
    foreach (items[index]) begin
      item = items[index];
      equals = -1;
      colon = -1;
      for (int position = 0; position < item.len(); position++) begin
        if (item.getc(position) == "=" && equals < 0) begin
          equals = position;
        end
        if (item.getc(position) == ":") begin
          colon = position;
        end
      end
      if (item == "sof") begin
        sof = 1'b1;
      end else if (item == "notlast") begin
        tlast_at = -1;
      end else if (equals > 0 && item.substr(0, equals - 1) == "len") begin
        if (!parse_number(item.substr(equals + 1, item.len() - 1), first)) return 1'b0;
        count = int'(first);
        tlast_at = int'(first) - 1;
      end else if (equals > 0 && item.substr(0, equals - 1) == "cut") begin
        if (!parse_number(item.substr(equals + 1, item.len() - 1), first)) return 1'b0;
        count = int'(first);
        tlast_at = -1;
      end else if (equals > 0 && item.substr(0, equals - 1) == "tuser") begin
        if (!parse_number(item.substr(equals + 1, item.len() - 1), first)) return 1'b0;
        tuser_at = int'(first);
      end else if (equals > 0 && colon > equals && item.substr(0, equals - 1) == "gap") begin
        if (!parse_number(item.substr(equals + 1, colon - 1), first)) return 1'b0;
        if (!parse_number(item.substr(colon + 1, item.len() - 1), second)) return 1'b0;
        gap_at = int'(first);
        gap_cycles = int'(second);
      end else begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic load_scenario(input string path);
    int file;
    int source_line;
    int sofs;
    int expected_words;
    int op;
    string text;
    string words[$];
    longint arguments[5];
    int count;
    int tlast_at;
    int tuser_at;
    int gap_at;
    int gap_cycles;
    bit sof;
    real pclk_ns;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    source_line = 0;
    sofs = 0;
    pclk_ns = 10.0;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) begin
        break;
      end
      source_line++;
      split_words(text, words);
      if (words.size() == 0) begin
        continue;
      end
      case (words[0])
        "pclk_ps": begin op = OP_PCLK; expected_words = 2; end
        "apb_write": begin op = OP_APB_WRITE; expected_words = 4; end
        "apb_read": begin op = OP_APB_READ; expected_words = 5; end
        "load_table": begin op = OP_LOAD_TABLE; expected_words = 2; end
        "check_table": begin op = OP_CHECK_TABLE; expected_words = 3; end
        "idle": begin op = OP_IDLE; expected_words = 2; end
        "line": begin op = OP_LINE; expected_words = 5; end
        "frame": begin op = OP_FRAME; expected_words = 6; end
        "run_workload": begin op = OP_WORKLOAD; expected_words = 6; end
        "wait_idle": begin op = OP_WAIT_IDLE; expected_words = 2; end
        "reset_core": begin op = OP_RESET_CORE; expected_words = 2; end
        "reset_apb": begin op = OP_RESET_APB; expected_words = 2; end
        "reset_both": begin op = OP_RESET_BOTH; expected_words = 2; end
        "status": begin op = OP_STATUS; expected_words = 3; end
        "read_output_registers": begin op = OP_READ_REGISTERS; expected_words = 1; end
        "read_output_registers_after_frame": begin op = OP_READ_REGISTERS_AFTER_FRAME; expected_words = 1; end
        "status_after_frame": begin op = OP_STATUS_AFTER_FRAME; expected_words = 3; end
        "clear_at_frame_end": begin op = OP_CLEAR_AT_FRAME_END; expected_words = 2; end
        default: fail($sformatf("%s line %0d: unknown command %s", path, source_line, words[0]));
      endcase
      if (words.size() != expected_words) begin
        fail($sformatf("%s line %0d: %s takes %0d arguments", path, source_line, words[0],
                       expected_words - 1));
      end
      foreach (arguments[index]) begin
        arguments[index] = 0;
      end
      for (int index = 1; index < words.size(); index++) begin
        if (op == OP_LOAD_TABLE || (op == OP_CHECK_TABLE && index == 1) || (op == OP_LINE && index == 4)) begin
          continue;
        end
        if (!parse_number(words[index], arguments[index - 1])) begin
          fail($sformatf("%s line %0d: bad number %s", path, source_line, words[index]));
        end
      end
      count = 0;
      tlast_at = -1;
      tuser_at = -1;
      gap_at = -1;
      gap_cycles = 0;
      sof = 1'b0;
      if (op == OP_LINE) begin
        if (!parse_flags(words[4], arguments[0], count, tlast_at, tuser_at, gap_at, gap_cycles, sof)) begin
          fail($sformatf("%s line %0d: bad flags %s", path, source_line, words[4]));
        end
        if (sof && count > 0) sofs++;
        if (tuser_at >= 0 && tuser_at < count && !(sof && tuser_at == 0)) sofs++;
        watchdog_ns += (count + gap_cycles) * period_ns;
      end
      if (op == OP_FRAME || op == OP_WORKLOAD) begin
        if (arguments[0] < 4 || arguments[1] < 1 || arguments[3] < arguments[0]) begin
          fail($sformatf("%s line %0d: bad frame timing", path, source_line));
        end
        sofs++;
        watchdog_ns += (arguments[1] + arguments[4]) * arguments[3] * period_ns;
      end
      if (op == OP_RESET_CORE || op == OP_RESET_BOTH) begin
        core_reset_thresholds.push_back(case_sofs_base + sofs);
      end
      // From release 1.5 on every STATUS read of a scenario must compare FRAME_DONE.
      if (((op == OP_STATUS || op == OP_STATUS_AFTER_FRAME) && (arguments[0] & FRAME_DONE) == 0) ||
          (op == OP_APB_READ && 12'(arguments[0]) == ADDRESS_STATUS && (arguments[2] & FRAME_DONE) == 0)) begin
        fail($sformatf("%s line %0d: the STATUS read leaves FRAME_DONE (bit 16) out of its mask", path, source_line));
      end
      // Each register read takes the next line of registers.txt.
      if (op == OP_READ_REGISTERS || op == OP_READ_REGISTERS_AFTER_FRAME) begin
        arguments[0] = longint'(register_reads);
        register_reads++;
      end
      case (op)
        OP_PCLK: pclk_ns = real'(arguments[0]) / 1000.0;
        OP_IDLE, OP_WAIT_IDLE: watchdog_ns += arguments[0] * period_ns;
        OP_APB_WRITE, OP_APB_READ, OP_STATUS: watchdog_ns += 20 * pclk_ns;
        OP_READ_REGISTERS, OP_READ_REGISTERS_AFTER_FRAME: watchdog_ns += 60 * pclk_ns;
        OP_STATUS_AFTER_FRAME, OP_CLEAR_AT_FRAME_END: watchdog_ns += 40 * pclk_ns;
        OP_LOAD_TABLE: watchdog_ns += (2 * TABLE_ENTRIES + 1) * 20 * pclk_ns;
        OP_CHECK_TABLE: watchdog_ns += 4 * TABLE_ENTRIES * 20 * pclk_ns;
        OP_RESET_CORE, OP_RESET_APB, OP_RESET_BOTH: watchdog_ns += (arguments[0] + 4) * pclk_ns;
        default: ;
      endcase
      command_op.push_back(op);
      command_argument.push_back(arguments);
      command_text.push_back(words.size() > 1 ? words[1] : "");
      command_source_line.push_back(source_line);
      line_count.push_back(count);
      line_tlast_at.push_back(tlast_at);
      line_tuser_at.push_back(tuser_at);
      line_gap_at.push_back(gap_at);
      line_gap_cycles.push_back(gap_cycles);
      line_sof.push_back(sof);
    end
    $fclose(file);
    $display("scenario %s: %0d commands, %0d starts of frame", path, command_op.size(), sofs);
    case_sofs_base += sofs;
  endtask

  // expected output
  logic [21:0] expected_word[$];
  int expected_frame[$];
  int expected_line[$];
  int expected_column[$];
  int frame_expected_count[int];

  task automatic load_expected(input string path, input int frame_base);
    int file;
    int frame;
    int line;
    int column;
    int source_line;
    string text;
    string words[$];
    logic [63:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    frame = -1;
    line = 0;
    column = 0;
    source_line = 0;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) begin
        break;
      end
      source_line++;
      if (text.len() > 0 && text.getc(0) == "#") begin
        if ($sscanf(text, "# frame %d", value) == 1) begin
          frame = frame_base + int'(value);
          line = 0;
          column = 0;
          if (!frame_expected_count.exists(frame)) begin
            frame_expected_count[frame] = 0;
          end
        end
        continue;
      end
      split_words(text, words);
      if (words.size() == 0) begin
        continue;
      end
      if (words.size() != 1 || $sscanf(words[0], "%h", value) != 1 || value >= 64'h40_0000) begin
        fail($sformatf("%s line %0d: bad transfer", path, source_line));
      end
      if (frame < 0) begin
        fail($sformatf("%s line %0d: transfer before the first frame header", path, source_line));
      end
      expected_word.push_back(value[21:0]);
      expected_frame.push_back(frame);
      expected_line.push_back(line);
      expected_column.push_back(column);
      frame_expected_count[frame]++;
      column++;
      if (value[20]) begin
        line++;
        column = 0;
      end
    end
    $fclose(file);
    $display("expected %s: %0d transfers in %0d frames", path, expected_word.size(),
             frame_expected_count.num());
  endtask

  // expected output registers, one line for each register read of the scenario
  logic [15:0] register_frames[$];
  logic [31:0] register_checksum[$];

  function automatic bit is_hex_digits(input string text, input int length);
    byte character;
    if (text.len() != length) begin
      return 1'b0;
    end
    for (int position = 0; position < length; position++) begin
      character = text.getc(position);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic load_registers(input string path);
    int file;
    int source_line;
    string text;
    string words[$];
    logic [63:0] frames;
    logic [63:0] checksum;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    source_line = 0;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) begin
        break;
      end
      source_line++;
      if (source_line == 1 && (text.len() == 0 || text.getc(0) != "#")) begin
        fail($sformatf("%s line 1: no header comment", path));
      end
      if (text.len() > 0 && text.getc(0) == "#") begin
        continue;
      end
      split_words(text, words);
      if (words.size() == 0) begin
        continue;
      end
      if (words.size() != 2 || !is_hex_digits(words[0], 4) || !is_hex_digits(words[1], 8) ||
          $sscanf(words[0], "%h", frames) != 1 || $sscanf(words[1], "%h", checksum) != 1) begin
        fail($sformatf("%s line %0d: expected OUT_FRAMES as 4 and OUT_CHECKSUM as 8 hex digits", path,
                       source_line));
      end
      register_frames.push_back(frames[15:0]);
      register_checksum.push_back(checksum[31:0]);
    end
    $fclose(file);
    if (source_line == 0) begin
      fail($sformatf("%s is empty", path));
    end
    if (register_frames.size() != register_reads) begin
      fail($sformatf("%s holds %0d register lines for the scenario's %0d register reads", path,
                     register_frames.size(), register_reads));
    end
    $display("registers %s: %0d reads", path, register_reads);
  endtask

  // output monitor
  int expected_index = 0;
  int received_count = 0;
  int dropped_count = 0;
  int resets_started = 0;
  int sofs_sent = 0;
  int core_low_edges = 0;
  longint core_fall_cycle = 0;
  int output_column = 0;
  int output_line_resets = 0;
  int held_line_resets = 0;
  int first_accesses_refused = 0;
  bit armed = 1'b0;
  bit dropping_cut_frame = 1'b0;
  bit cut_frame_seen = 1'b0;
  bit have_last = 1'b0;
  bit last_valid = 1'b0;
  logic [21:0] last_word = '0;

  // workload measurement
  bit measuring = 1'b0;
  int measure_frame = -1;
  int measure_period = 0;
  int measure_count = 0;
  longint row_start[];
  longint row_active[];
  longint excess_reference = 0;
  bit excess_known = 1'b0;
  longint latency_max = 0;
  longint latency_excess_first = 0;
  bit latency_excess_first_known = 1'b0;

  // output checksum, from the words as they leave
  int output_height = HEIGHT_RESET;
  bit crc_open = 1'b0;
  int crc_line = 0;
  logic [31:0] crc_value = '0;
  logic [15:0] own_frames = '0;
  logic [31:0] own_checksum = '0;
  int core_resets = 0;
  longint complete_frames = 0;
  real complete_ns = 0.0;
  int last_lines_started = 0;
  bit crc_line_start = 1'b0;

  // FRAME_DONE, from the frames that the bench counts
  // complete_frames at the last core reset or the start of the last accepted write of 1 to
  // bit 16. The bench counts too many frames, never too few, so a set bit with no frame
  // counted since then is always an error.
  longint frame_done_base = 0;
  string frame_done_base_event = "start";
  logic [31:0] last_status_write = '0;
  int frame_done_clears_before = 0;
  int frame_done_clears_after = 0;
  int frame_done_overlaps = 0;


  // CRC-32 of IEEE 802.3, reflected: each word is shifted in from bit 0
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [19:0] data, input int bits);
    for (int index = 0; index < bits; index++) begin
      if ((crc[0] ^ data[index]) == 1'b1) begin
        crc = (crc >> 1) ^ 32'hEDB88320;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic void crc_self_test();
    logic [31:0] crc;
    string text;
    logic [19:0] words[4] = '{20'h80040, 20'h80040, 20'h803AC, 20'h803AC};
    text = "123456789";
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < text.len(); index++) begin
      crc = crc_update(crc, 20'(text.getc(index)), 8);
    end
    if (~crc != 32'hCBF43926) begin
      fail($sformatf("bench CRC of \"123456789\" is %08h, not cbf43926", ~crc));
    end
    crc = 32'hFFFFFFFF;
    foreach (words[index]) begin
      crc = crc_update(crc, words[index], 20);
    end
    if (~crc != 32'hB4E50370) begin
      fail($sformatf("bench CRC of the four example words is %08h, not b4e50370", ~crc));
    end
  endfunction

  // A frame counts once HEIGHT/2 lines have left since its TUSER with no core reset between.
  // A frame that the source cut short in its last two rows looks the same at the output, so
  // the bench compares its own figure only where its count and the model's agree.
  function automatic bit track_checksum(input logic [21:0] word);
    if (word[21]) begin
      crc_open = 1'b1;
      crc_line = 0;
      crc_value = 32'hFFFFFFFF;
      crc_line_start = 1'b1;
    end
    if (!crc_open) begin
      return 1'b0;
    end
    if (crc_line_start && crc_line == output_height / 2 - 1) begin
      last_lines_started++;
    end
    crc_line_start = word[20];
    crc_value = crc_update(crc_value, word[19:0], 20);
    if (!word[20]) begin
      return 1'b0;
    end
    if (crc_line < output_height / 2 - 1) begin
      crc_line++;
      return 1'b0;
    end
    crc_open = 1'b0;
    own_frames++;
    own_checksum = ~crc_value;
    return 1'b1;
  endfunction

  // From here on TVALID, TUSER and TLAST stay 0 and TDATA holds until the next transfer.
  function automatic void reset_reached();
    int threshold;
    armed = 1'b1;
    have_last = 1'b1;
    last_word = {2'b00, m_axis_tdata};
    last_valid = 1'b0;
    output_column = 0;
    dropping_cut_frame = 1'b0;
    cut_frame_seen = 1'b0;
    threshold = sofs_sent;
    if (expected_index < expected_word.size() && expected_frame[expected_index] < threshold) begin
      if (expected_line[expected_index] == 0 && expected_column[expected_index] == 0) begin
        fail($sformatf("frame %0d missing before a core reset: received %0d of %0d transfers",
                       expected_frame[expected_index], expected_index, expected_word.size()));
      end else begin
        fail($sformatf("core reset cut frame %0d at line %0d column %0d, but expected.hex holds it",
                       expected_frame[expected_index], expected_line[expected_index],
                       expected_column[expected_index]));
      end
    end
  endfunction

  function automatic string reset_output_message(input string name, input logic value);
    return $sformatf("%s is %b at cycle %0d, clk edge %0d of the core reset that fell in cycle %0d; expected 0 from edge 5",
                     name, value, cycle, core_low_edges, core_fall_cycle);
  endfunction

  function automatic void measure_latency(input int line, input int column);
    longint latency;
    longint excess;
    if (2 * line >= row_start.size()) begin
      fail($sformatf("workload line %0d has no input row", line));
    end
    latency = cycle - (row_start[2 * line] + 2 * column);
    excess = latency - longint'(dut_taps / 2 + 2) * measure_period;
    if (!excess_known) begin
      excess_reference = excess;
      excess_known = 1'b1;
    end
    if (excess != excess_reference) begin
      fail($sformatf("latency of pixel (%0d, %0d) is %0d cycles, (TAPS/2+2) line periods plus %0d; pixel (0, 0) had plus %0d",
                     column, line, latency, excess, excess_reference));
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    measure_count++;
  endfunction

  function automatic string next_transfer_place();
    if (dropping_cut_frame) begin
      return "part of a frame cut by a core reset";
    end
    if (expected_index >= expected_word.size()) begin
      return $sformatf("none, all %0d have been received", expected_word.size());
    end
    return $sformatf("frame %0d line %0d column %0d (transfer %0d)", expected_frame[expected_index],
                     expected_line[expected_index], expected_column[expected_index], expected_index);
  endfunction

  function automatic void take_transfer(input logic [21:0] word);
    int threshold;
    received_count++;
    if (word[21]) begin
      dropping_cut_frame = 1'b0;
      threshold = resets_started < core_reset_thresholds.size() ? core_reset_thresholds[resets_started] : -1;
      if (threshold >= 0 && (expected_index >= expected_word.size() || expected_frame[expected_index] >= threshold)) begin
        if (cut_frame_seen) begin
          fail($sformatf("second output frame with no expected frame before the next core reset (%0d transfers received)",
                         received_count));
        end
        cut_frame_seen = 1'b1;
        dropping_cut_frame = 1'b1;
      end
    end
    if (dropping_cut_frame) begin
      dropped_count++;
      return;
    end
    if (expected_index >= expected_word.size()) begin
      fail($sformatf("extra transfer %06h after all %0d expected ones", word, expected_word.size()));
    end
    if (word !== expected_word[expected_index]) begin
      $display("mismatch in frame %0d line %0d column %0d: expected %06h, received %06h (transfer %0d)",
               expected_frame[expected_index], expected_line[expected_index],
               expected_column[expected_index], expected_word[expected_index], word, expected_index);
      fail("output differs from the model");
    end
    if (measuring && expected_frame[expected_index] == measure_frame) begin
      measure_latency(expected_line[expected_index], expected_column[expected_index]);
    end
    expected_index++;
  endfunction

  always @(posedge clk) begin
    logic [21:0] word;
    word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (!rst_n) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end
    if (core_low_edges == 1) begin
      core_fall_cycle = cycle;
      crc_open = 1'b0;
      own_frames = '0;
      own_checksum = '0;
      output_height = HEIGHT_RESET;
      core_resets++;
      frame_done_base = complete_frames;
      frame_done_base_event = "core reset";
      frame_done_reset();
    end
    if (core_low_edges == 5) begin
      reset_reached();
    end
    if (armed) begin
      if (core_low_edges >= 1 && core_low_edges <= 4) begin
        if (m_axis_tvalid) begin
          dropped_count++;
        end
      end else if (core_low_edges > 4) begin
        // Edge 5 is the first to sample the outputs as they are four cycles after the fall,
        // wherever in its cycle rst_n fell.
        assert (m_axis_tvalid === 1'b0) else fail(reset_output_message("m_axis_tvalid", m_axis_tvalid));
        assert (m_axis_tuser === 1'b0) else fail(reset_output_message("m_axis_tuser", m_axis_tuser));
        assert (m_axis_tlast === 1'b0) else fail(reset_output_message("m_axis_tlast", m_axis_tlast));
        if (word !== last_word) begin
          fail($sformatf("m_axis_tdata changed from %05h to %05h at cycle %0d, during a core reset",
                         last_word[19:0], m_axis_tdata, cycle));
        end
      end else begin
        // Outside a core reset TVALID is known in every cycle, and a transfer carries no
        // unknown bit, so that an unknown pixel fails where it leaves.
        if ($isunknown(m_axis_tvalid)) begin
          fail($sformatf("m_axis_tvalid is %b at cycle %0d, outside a core reset; the next expected transfer is %s",
                         m_axis_tvalid, cycle, next_transfer_place()));
        end
        if (m_axis_tvalid && $isunknown(word)) begin
          fail($sformatf("unknown bits in a transfer at cycle %0d: m_axis_tuser %b, m_axis_tlast %b, m_axis_tdata %05h; the expected transfer is %s",
                         cycle, m_axis_tuser, m_axis_tlast, m_axis_tdata, next_transfer_place()));
        end
        if (m_axis_tvalid) begin
          if (last_valid) begin
            fail("m_axis_tvalid high in two consecutive cycles");
          end
          take_transfer(word);
          if (track_checksum(word)) begin
            complete_frames++;
            complete_ns = $realtime;
          end
          last_word = word;
          have_last = 1'b1;
          output_column = m_axis_tlast ? 0 : output_column + 1;
        end else if (have_last && word !== last_word) begin
          fail($sformatf("output changed from %06h to %06h while m_axis_tvalid was low", last_word, word));
        end
      end
      last_valid = m_axis_tvalid && core_low_edges == 0;
    end
  end

  // video source
  logic [35:0] idle_data = 36'h5_3C2A_9B17;
  bit apb_at_edge = 1'b0;

  bit source_quiet = 1'b0;

  function automatic logic [35:0] next_noise(input logic [35:0] data);
    return {data[34:0], data[35] ^ data[24]};
  endfunction

  // After the first idle cycle the noise comes from this block, so that an idle stretch is
  // one delay instead of a wake-up in every cycle. It drives TDATA at the clock edge with a
  // non-blocking assignment, as a register would, and only while TVALID is already 0.
  always @(posedge clk) begin
    if (source_quiet) begin
      idle_data <= next_noise(idle_data);
      s_axis_tdata <= next_noise(idle_data);
    end
  end

  task automatic idle_cycles(input longint count);
    if (count > 0) begin
      clk_step();
      idle_data = next_noise(idle_data);
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = idle_data;
    end
    if (count > 1) begin
      source_quiet = 1'b1;
      #(real'(count - 1) * period_ns);
      source_quiet = 1'b0;
    end
    apb_at_edge = 1'b0;
  endtask

  // A pixel driven after a rising edge is taken at the next one, the cycle that the monitor
  // counts as the counter's present value.
  task automatic send_line(input int y, input int seed, input int count, input int tlast_at,
                           input bit sof, input int tuser_at, input int gap_at, input int gap_cycles,
                           output longint first_cycle, output longint last_cycle);
    bit user;
    first_cycle = -1;
    last_cycle = -1;
    for (int x = 0; x < count; x++) begin
      user = (sof && x == 0) || x == tuser_at;
      clk_step();
      s_axis_tvalid = 1'b1;
      s_axis_tdata = pixel_word(x, y, seed);
      s_axis_tuser = user;
      s_axis_tlast = x == tlast_at;
      if (x == 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
      if (user) begin
        sofs_sent++;
      end
      if (x == gap_at) begin
        idle_cycles(gap_cycles);
      end
    end
    apb_at_edge = 1'b0;
  endtask

  task automatic send_frame(input int width, input int height, input int seed, input int period,
                            input int vblank, input bit measure);
    longint first_cycle;
    longint last_cycle;
    for (int y = 0; y < height; y++) begin
      send_line(y, seed, width, width - 1, y == 0, -1, -1, 0, first_cycle, last_cycle);
      if (measure) begin
        row_start[y] = first_cycle;
        row_active[y] = last_cycle - first_cycle + 1;
      end
      if (measure && y == dut_taps / 2 + 2) begin
        power_from_ns = $realtime;
      end
      idle_cycles(period - width);
    end
    idle_cycles(longint'(vblank) * period);
  endtask

  // The source goes quiet before any command that is not video.
  task automatic quiet_video();
    if (s_axis_tvalid) begin
      idle_cycles(1);
    end
  endtask

  // APB master
  // A completed transfer carries no unknown bit in PSLVERR or PRDATA, writes and refusals included.
  function automatic void check_apb_response(input bit write, input logic [11:0] address);
    if ($isunknown({apb_sampled_error, apb_sampled_data})) begin
      fail($sformatf("APB %s of %03h completed with PSLVERR %b, PRDATA %08h", write ? "write" : "read", address,
                     apb_sampled_error, apb_sampled_data));
    end
  endfunction

  // FRAME_DONE against OUT_FRAMES, at the ports
  // The bit and OUT_FRAMES change in the same clk cycle, so the bench follows OUT_FRAMES at the
  // last write of 1 to bit 16 or core reset. Where that value is known, a STATUS read with the
  // bit set means that a later OUT_FRAMES read shows another count, and an OUT_FRAMES read with
  // another count means that a later STATUS read shows the bit set. The ports cannot show the
  // exact cycle of the set, nor which of a write of 1 and a store came first when the write
  // lands within the few cycles of the APB crossing around the store. The register file's unit
  // testbench checks those cycle by cycle.
  int apb_resets = 0;
  bit frame_done_count_known = 1'b0;
  logic [15:0] frame_done_count = '0;
  bit frame_done_seen_set = 1'b0;
  bit frame_done_count_moved = 1'b0;
  bit frames_read_known = 1'b0;
  logic [15:0] frames_read_value = '0;
  longint frames_read_count = 0;
  int frames_read_resets = 0;
  int frame_done_pairs = 0;

  always @(negedge presetn) begin
    apb_resets++;
  end

  function automatic void frame_done_reset();
    frame_done_count_known = 1'b1;
    frame_done_count = '0;
    frame_done_seen_set = 1'b0;
    frame_done_count_moved = 1'b0;
    frames_read_known = 1'b0;
  endfunction

  function automatic void frame_done_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                            input logic [31:0] read_data, input bit error, input bit reset_met,
                                            input longint frames_at_setup);
    if (write && address == ADDRESS_STATUS && !error) begin
      last_status_write = data;
    end
    if (error) begin
      return;
    end
    if (reset_met) begin
      if (write && address == ADDRESS_STATUS && data[16]) begin
        frame_done_count_known = 1'b0;
      end
      return;
    end

    // A write of 1 keeps the count known where no frame has left since the last OUT_FRAMES read began.
    if (write && address == ADDRESS_STATUS && data[16]) begin
      frame_done_count_known = frames_read_known && frames_read_resets == core_resets &&
                               frames_read_count == complete_frames;
      frame_done_count = frames_read_value;
      frame_done_seen_set = 1'b0;
      frame_done_count_moved = 1'b0;
    end

    if (!write && address == ADDRESS_OUT_FRAMES) begin
      frames_read_known = 1'b1;
      frames_read_value = read_data[15:0];
      frames_read_count = frames_at_setup;
      frames_read_resets = core_resets;
      if (frame_done_count_known && frame_done_seen_set && read_data[15:0] == frame_done_count) begin
        fail($sformatf("OUT_FRAMES reads %04h after a STATUS read with FRAME_DONE set, the same count as at the last %s",
                       read_data[15:0], frame_done_base_event));
      end
      if (frame_done_count_known && frame_done_seen_set) begin
        frame_done_pairs++;
      end
      if (frame_done_count_known && read_data[15:0] != frame_done_count) begin
        frame_done_count_moved = 1'b1;
      end
    end

    if (!write && address == ADDRESS_STATUS && frame_done_count_known) begin
      if (frame_done_count_moved) begin
        frame_done_pairs++;
      end
      if (frame_done_count_moved && read_data[16] !== 1'b1) begin
        fail($sformatf("STATUS read: FRAME_DONE 0 (STATUS %08h), but an OUT_FRAMES read before it showed %04h, not the %04h of the last %s; last STATUS write %08h",
                       read_data, frames_read_value, frame_done_count, frame_done_base_event, last_status_write));
      end
      if (read_data[16] === 1'b1) begin
        frame_done_seen_set = 1'b1;
      end
    end
  endfunction

  // The transfer's setup starts at once: the next pclk edge takes it.
  task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit error, output int waits);
    longint frames_at_setup;
    int core_resets_at_setup;
    int apb_resets_at_setup;
    bit reset_at_setup;
    frames_at_setup = complete_frames;
    core_resets_at_setup = core_resets;
    apb_resets_at_setup = apb_resets;
    reset_at_setup = rst_n !== 1'b1 || presetn !== 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    pclk_step();
    apb_penable = 1'b1;
    apb_setup_edge = pclk_count;
    apb_waiting = 1'b1;
    @(apb_wait_over);
    apb_waiting = 1'b0;
    #(pclk_period_ns / 8.0);
    waits = int'(pclk_count - apb_setup_edge);
    if (waits > APB_WAIT_LIMIT || apb_sampled_ready !== 1'b1) begin
      fail($sformatf("APB %s of %03h: no PREADY after %0d cycles", write ? "write" : "read", address,
                     APB_WAIT_LIMIT));
    end
    check_apb_response(write, address);
    read_data = apb_sampled_data;
    error = apb_sampled_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    frame_done_access(write, address, data, read_data, error,
                      reset_at_setup || rst_n !== 1'b1 || presetn !== 1'b1 || core_resets != core_resets_at_setup ||
                      apb_resets != apb_resets_at_setup, frames_at_setup);
  endtask

  // An access set up before the first pclk edge after a core reset alone starts while the reset
  // is still seen in pclk, so it must end at once: PSLVERR, PRDATA 0 and no wait state.
  longint core_release_edge = -1;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
    bit after_core_reset;
    if (!apb_at_edge) begin
      pclk_step();
    end
    after_core_reset = pclk_count == core_release_edge;
    core_release_edge = -1;
    apb_cycle(write, address, data, read_data, error, waits);
    apb_at_edge = 1'b1;
    if (after_core_reset && (waits != 1 || error !== 1'b1 || read_data !== 32'h0)) begin
      fail($sformatf("APB %s of %03h in the first pclk cycle after a core reset: %0d wait states, PSLVERR %0d, PRDATA %08h",
                     write ? "write" : "read", address, waits - 1, error, read_data));
    end
    if (after_core_reset) begin
      first_accesses_refused++;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expected_error);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, read_data, error, waits);
    if (error !== expected_error) begin
      fail($sformatf("APB write %03h = %08h: PSLVERR %0d, expected %0d", address, data, error, expected_error));
    end
    if (read_data !== 32'h0) begin
      fail($sformatf("APB write %03h = %08h: PRDATA %08h, expected 0", address, data, read_data));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected_data,
                          input logic [31:0] mask, input bit expected_error, output logic [31:0] read_data);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, read_data, error, waits);
    if (error !== expected_error) begin
      fail($sformatf("APB read %03h: PSLVERR %0d, expected %0d", address, error, expected_error));
    end
    if (address == ADDRESS_STATUS && mask[16] && read_data[16] !== expected_data[16]) begin
      fail($sformatf("STATUS read: FRAME_DONE %b, expected %b (STATUS %08h); %0d frames sent whole since the last %s, last STATUS write %08h",
                     read_data[16], expected_data[16], read_data, complete_frames - frame_done_base,
                     frame_done_base_event, last_status_write));
    end
    if ((read_data & mask) !== (expected_data & mask)) begin
      fail($sformatf("APB read %03h: %08h under mask %08h, expected %08h", address, read_data, mask,
                     expected_data & mask));
    end
  endtask

  function automatic void check_frame_done_seen(input logic [31:0] data, input string place);
    if (data[16] === 1'b1 && complete_frames == frame_done_base) begin
      fail($sformatf("%s: STATUS %08h has FRAME_DONE set, but no complete frame has left since the last core reset or write of 1 to bit 16",
                     place, data));
    end
  endfunction

  // An accepted write of 1 to bit 16 restarts the count from the frames counted before it began.
  function automatic void note_status_write(input logic [11:0] address, input logic [31:0] data, input bit error,
                                            input longint frames_before);
    if (address == ADDRESS_STATUS && data[16] && !error) begin
      frame_done_base = frames_before;
      frame_done_base_event = "write of 1 to bit 16";
    end
  endfunction

  // tables
  string table_names[$];
  logic [35:0] table_entries[$];

  task automatic find_table(input string name, output int base);
    int file;
    int count;
    int source_line;
    string path;
    string text;
    string words[$];
    logic [63:0] value;
    foreach (table_names[index]) begin
      if (table_names[index] == name) begin
        base = index * TABLE_ENTRIES;
        return;
      end
    end
    path = {case_folder(), "tables/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    base = table_names.size() * TABLE_ENTRIES;
    count = 0;
    source_line = 0;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) begin
        break;
      end
      source_line++;
      split_words(text, words);
      if (words.size() == 0) begin
        continue;
      end
      if (words.size() != 1 || $sscanf(words[0], "%h", value) != 1 || value >= 64'h10_0000_0000) begin
        fail($sformatf("%s line %0d: bad entry", path, source_line));
      end
      if (count < TABLE_ENTRIES) begin
        table_entries.push_back(value[35:0]);
      end
      count++;
    end
    $fclose(file);
    if (count != TABLE_ENTRIES) begin
      fail($sformatf("%s holds %0d entries, not %0d", path, count, TABLE_ENTRIES));
    end
    table_names.push_back(name);
  endtask

  function automatic logic [31:0] table_index_value(input int index);
    int r;
    int g;
    int b;
    r = index / 289;
    g = (index / 17) % 17;
    b = index % 17;
    return (32'(r) << 16) | (32'(g) << 8) | 32'(b);
  endfunction

  task automatic load_table(input string name);
    int base;
    logic [35:0] entry;
    find_table(name, base);
    apb_write(ADDRESS_TABLE_INDEX, 32'h0, 1'b0);
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      entry = table_entries[base + index];
      apb_write(ADDRESS_TABLE_GB, {4'h0, entry[23:12], 4'h0, entry[11:0]}, 1'b0);
      apb_write(ADDRESS_TABLE_R, {20'h0, entry[35:24]}, 1'b0);
    end
  endtask

  task automatic check_table(input string name, input int stride);
    int base;
    logic [35:0] entry;
    logic [31:0] read_data;
    find_table(name, base);
    if (stride < 1) begin
      fail("check_table needs a stride of at least 1");
    end
    for (int index = 0; index < TABLE_ENTRIES; index += stride) begin
      entry = table_entries[base + index];
      apb_write(ADDRESS_TABLE_INDEX, table_index_value(index), 1'b0);
      apb_write(ADDRESS_TABLE_READ, 32'h0, 1'b0);
      apb_read(ADDRESS_TABLE_GB, {4'h0, entry[23:12], 4'h0, entry[11:0]}, 32'hFFFF_FFFF, 1'b0, read_data);
      apb_read(ADDRESS_TABLE_R, {20'h0, entry[35:24]}, 32'hFFFF_FFFF, 1'b0, read_data);
    end
  endtask

  // design size, read from the TAPS register
  task automatic read_taps();
    logic [31:0] read_data;
    apb_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0, read_data);
    apb_read(ADDRESS_TAPS, 32'h0, 32'h0, 1'b0, read_data);
    dut_taps = int'(read_data);
    if (dut_taps < 4 || dut_taps > 10 || dut_taps % 2 != 0) begin
      fail($sformatf("TAPS register reads %0d", dut_taps));
    end
  endtask

  // workload: throughput, latency and the power window
  task automatic run_workload(input int width, input int height, input int seed, input int period,
                              input int vblank);
    int lines;
    longint expected_pixels;
    longint bound;
    real active_us;
    quiet_video();
    if (dut_taps == 0) begin
      read_taps();
    end
    row_start = new[height];
    row_active = new[height];
    measure_frame = sofs_sent;
    measure_period = period;
    measure_count = 0;
    excess_known = 1'b0;
    latency_max = 0;
    measuring = 1'b1;
    send_frame(width, height, seed, period, vblank, 1'b1);
    measuring = 1'b0;
    lines = (height + 1) / 2;
    expected_pixels = longint'(width / 2) * lines;
    if (!frame_expected_count.exists(measure_frame) || frame_expected_count[measure_frame] != expected_pixels) begin
      fail($sformatf("expected.hex holds no full output for workload frame %0d", measure_frame));
    end
    if (measure_count != expected_pixels) begin
      fail($sformatf("workload frame %0d: %0d of %0d output pixels arrived during its blanking",
                     measure_frame, measure_count, expected_pixels));
    end
    bound = longint'(dut_taps / 2 + 2) * period + LATENCY_MARGIN;

    // Every output pixel has matched by now, so every row counts.
    active_us = 0.0;
    foreach (row_active[y]) begin
      active_us += real'(row_active[y]) * period_ns / 1000.0;
    end
    $display("FIGURE mpixels_per_s %0.1f", real'(height) * real'(width) / active_us);
    $display("FIGURE latency_slack_cycles %0d", bound - latency_max);
    $display("FIGURE power_from_ns %0.1f", power_from_ns);
    $display("FIGURE power_to_ns %0.1f",
             power_from_ns + real'(height - dut_taps / 2 - 2) * real'(period) * period_ns);
    $display("workload frame %0d: latency (TAPS/2+2) x %0d + %0d cycles, at most %0d allowed",
             measure_frame, period, excess_reference, bound);
    if (latency_max > bound) begin
      fail($sformatf("latency %0d cycles exceeds the bound of %0d", latency_max, bound));
    end
    if (latency_excess_first_known && excess_reference != latency_excess_first) begin
      fail($sformatf("latency beyond the line periods is %0d cycles here and was %0d in the first workload frame",
                     excess_reference, latency_excess_first));
    end
    latency_excess_first = excess_reference;
    latency_excess_first_known = 1'b1;
  endtask

  // Resets from the scenario fall just after a pclk edge. A core reset ordered while an output
  // line leaves falls instead just after a clk edge that starts one of its pixels, so that
  // m_axis_tvalid is 1 as rst_n drops. It then runs to the next pclk edge before the count
  // starts, so it is never shorter than asked and releases on a pclk edge like the others.
  task automatic scenario_reset(input bit core, input bit apb, input int length, input bit counted);
    bit in_line;
    quiet_video();
    in_line = core && armed && output_column > 0;
    if (in_line) begin
      if (m_axis_tvalid !== 1'b1) begin
        clk_step();
      end
      if (m_axis_tvalid !== 1'b1) begin
        fail($sformatf("no HD pixel in cycle %0d, inside an output line after column %0d", cycle,
                       output_column - 1));
      end
      if (m_axis_tlast === 1'b0) begin
        output_line_resets++;
      end
      $display("core reset at cycle %0d falls on HD pixel %0d of an output line, m_axis_tvalid %b, m_axis_tlast %b",
               cycle, output_column, m_axis_tvalid, m_axis_tlast);
    end else if (!apb_at_edge) begin
      pclk_step();
    end
    if (core && !apb && armed && !in_line && m_axis_tvalid === 1'b0 && m_axis_tlast === 1'b1) begin
      held_line_resets++;
      $display("core reset at cycle %0d falls while the output holds the TLAST of a line", cycle);
    end
    if (core && counted) begin
      resets_started++;
    end
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    if (in_line) begin
      pclk_step();
    end
    repeat (length) pclk_step();
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_at_edge = 1'b1;
    core_release_edge = core && !apb ? pclk_count : -1;
  endtask

  // Output registers: three reads, OUT_FRAMES, OUT_CHECKSUM and OUT_FRAMES again, compared with
  // the model's line in registers.txt and with the bench's own CRC when both count alike.
  localparam int REGISTERS_IDLE = 0;
  localparam int REGISTERS_ARMED = 1;
  localparam int REGISTERS_READING = 2;
  int register_state = REGISTERS_IDLE;
  int register_reads_done = 0;
  int register_reads_own = 0;
  bit previous_known = 1'b0;
  bit previous_compared = 1'b0;
  logic [15:0] previous_own = '0;
  logic [15:0] previous_model = '0;
  int previous_resets = 0;

  task automatic output_register_reads(input bit at_once, output logic [31:0] values[3]);
    logic [11:0] addresses[3];
    bit error;
    int waits;
    addresses = '{ADDRESS_OUT_FRAMES, ADDRESS_OUT_CHECKSUM, ADDRESS_OUT_FRAMES};
    foreach (addresses[index]) begin
      if (at_once) begin
        apb_cycle(1'b0, addresses[index], 32'h0, values[index], error, waits);
      end else begin
        apb_transfer(1'b0, addresses[index], 32'h0, values[index], error, waits);
      end
      if (error !== 1'b0) begin
        fail($sformatf("APB read %03h of the output registers: PSLVERR %0d", addresses[index], error));
      end
    end
  endtask

  function automatic void check_output_registers(input int index, input int source_line, input logic [31:0] values[3],
                                                 input bit own_valid, input logic [15:0] frames,
                                                 input logic [31:0] checksum, input int resets);
    string place;
    logic [15:0] model_frames;
    bit alike;
    place = $sformatf("output registers of scenario line %0d", source_line);
    model_frames = register_frames[index];
    if (values[0] !== values[2]) begin
      fail($sformatf("%s: OUT_FRAMES read %08h before OUT_CHECKSUM and %08h after it", place, values[0],
                     values[2]));
    end
    if (values[0] !== {16'h0, register_frames[index]} || values[1] !== register_checksum[index]) begin
      fail($sformatf("%s: OUT_FRAMES %08h, OUT_CHECKSUM %08h; the model gives %04h %08h", place, values[0],
                     values[1], register_frames[index], register_checksum[index]));
    end
    register_reads_done++;

    // The bench can only count too many frames, never too few. So where both counts grew alike
    // since the last read, with no core reset between, their last frames are the same one.
    alike = frames == model_frames;
    if (previous_known && resets == previous_resets && frames - previous_own == model_frames - previous_model) begin
      alike = alike || frames != previous_own || previous_compared;
    end
    alike = alike && own_valid;
    previous_known = own_valid;
    previous_compared = alike;
    previous_own = frames;
    previous_model = model_frames;
    previous_resets = resets;
    if (!alike) begin
      $display("%s: %04h %08h as the model; the bench counts %0d complete frames, so its own CRC is not compared",
               place, values[0][15:0], values[1], frames);
      return;
    end
    if (values[1] !== checksum) begin
      fail($sformatf("%s: OUT_CHECKSUM %08h, but the bench's CRC of the last complete output frame is %08h", place,
                     values[1], checksum));
    end
    register_reads_own++;
    $display("%s: %04h %08h as the model and the bench's own CRC", place, values[0][15:0], values[1]);
  endfunction

  task automatic read_output_registers(input int index);
    logic [31:0] values[3];
    logic [15:0] frames;
    logic [31:0] checksum;
    int resets;
    frames = own_frames;
    checksum = own_checksum;
    resets = core_resets;
    output_register_reads(1'b0, values);
    check_output_registers(index, current_source_line, values, armed, frames, checksum, resets);
  endtask

  // The first read's PSEL rises 1 ps after the clk edge that sampled the frame's last pixel,
  // so that the next pclk edge takes it. The video commands go on meanwhile.
  task automatic armed_register_reads(input int index, input int source_line, input longint start);
    logic [31:0] values[3];
    logic [15:0] frames;
    logic [31:0] checksum;
    int resets;
    wait (complete_frames > start);
    register_state = REGISTERS_READING;
    frames = own_frames;
    checksum = own_checksum;
    resets = core_resets;
    if (pclk_rise_ns + pclk_period_ns - $realtime < 0.002) begin
      fail($sformatf("armed reads of scenario line %0d: a pclk edge falls within 2 ps of the frame's end", source_line));
    end
    #0.001;
    output_register_reads(1'b1, values);
    $display("output frame ended at %0.3f ns, armed reads of scenario line %0d ended at %0.3f ns", complete_ns,
             source_line, $realtime);
    check_output_registers(index, source_line, values, 1'b1, frames, checksum, resets);
    register_state = REGISTERS_IDLE;
  endtask

  task automatic arm_register_reads(input int index);
    int source_line;
    longint start;
    source_line = current_source_line;
    start = complete_frames;
    if (!armed) begin
      fail("read_output_registers_after_frame before the first core reset");
    end
    register_state = REGISTERS_ARMED;
    fork
      armed_register_reads(index, source_line, start);
    join_none
  endtask

  function automatic string frame_done_message(input string place, input logic [31:0] read_data, input logic [31:0] mask,
                                                input logic [31:0] value);
    if ((read_data[16] !== value[16]) && mask[16]) begin
      return $sformatf("%s: FRAME_DONE %b, expected %b (STATUS %08h)", place, read_data[16], value[16], read_data);
    end
    return $sformatf("%s: STATUS %08h under mask %08h, expected %08h", place, read_data, mask, value & mask);
  endfunction

  // A STATUS read in the first access after a complete frame's last HD pixel, as the armed
  // output register reads, must see FRAME_DONE set with OUT_FRAMES.
  task automatic armed_status_read(input logic [31:0] mask, input logic [31:0] value, input int source_line,
                                   input longint start);
    logic [31:0] read_data;
    bit error;
    int waits;
    string place;
    wait (complete_frames > start);
    register_state = REGISTERS_READING;
    place = $sformatf("armed STATUS read of scenario line %0d", source_line);
    if (pclk_rise_ns + pclk_period_ns - $realtime < 0.002) begin
      fail($sformatf("%s: a pclk edge falls within 2 ps of the frame's end", place));
    end
    #0.001;
    apb_cycle(1'b0, ADDRESS_STATUS, 32'h0, read_data, error, waits);
    $display("output frame ended at %0.3f ns, %s ended at %0.3f ns: STATUS %08h", complete_ns, place, $realtime,
             read_data);
    if (error !== 1'b0) begin
      fail($sformatf("%s: PSLVERR %0d", place, error));
    end
    if ((read_data & mask) !== (value & mask)) begin
      fail(frame_done_message(place, read_data, mask, value));
    end
    check_frame_done_seen(read_data, place);
    register_state = REGISTERS_IDLE;
  endtask

  task automatic arm_status_read(input logic [31:0] mask, input logic [31:0] value);
    if (!armed) begin
      fail("status_after_frame before the first core reset");
    end
    register_state = REGISTERS_ARMED;
    fork
      armed_status_read(mask, value, current_source_line, complete_frames);
    join_none
  endtask

  // A write of 1 to bit 16, set up a given number of cycles after the first HD pixel of the
  // last line of the next output frame, and a STATUS read after that frame's end. A write that
  // completed before the frame's last HD pixel must leave the bit set, and one set up after it
  // must clear it. A write that overlaps the pixel may do either, because the ports do not show
  // the cycle in which it lands. The register file's unit testbench checks that cycle.
  task automatic armed_frame_done_clear(input int delay, input int source_line, input int start_lines,
                                        input longint start_frames);
    logic [31:0] read_data;
    bit error;
    int waits;
    real setup_ns;
    real ready_ns;
    longint frames_before;
    bit expected;
    bit expected_known;
    string place;
    string landing;
    wait (last_lines_started > start_lines);
    register_state = REGISTERS_READING;
    place = $sformatf("clear_at_frame_end of scenario line %0d", source_line);
    repeat (delay) clk_step();
    if (pclk_rise_ns + pclk_period_ns - $realtime < 0.002) begin
      #0.003;
    end
    #0.001;
    setup_ns = $realtime;
    frames_before = complete_frames;
    apb_cycle(1'b1, ADDRESS_STATUS, FRAME_DONE, read_data, error, waits);
    ready_ns = pclk_rise_ns;
    if (error !== 1'b0) begin
      fail($sformatf("%s: the write of 1 to STATUS[16] gave PSLVERR %0d", place, error));
    end
    note_status_write(ADDRESS_STATUS, FRAME_DONE, error, frames_before);
    wait (complete_frames > start_frames);
    if (pclk_rise_ns + pclk_period_ns - $realtime < 0.002) begin
      #0.003;
    end
    #0.001;
    apb_cycle(1'b0, ADDRESS_STATUS, 32'h0, read_data, error, waits);
    if (error !== 1'b0) begin
      fail($sformatf("%s: the STATUS read gave PSLVERR %0d", place, error));
    end
    expected_known = 1'b1;
    if (ready_ns <= complete_ns) begin
      expected = 1'b1;
      landing = "the write completed before the frame's last HD pixel";
    end else if (setup_ns > complete_ns) begin
      expected = 1'b0;
      landing = "the write was set up after the frame's last HD pixel";
    end else begin
      expected_known = 1'b0;
      expected = read_data[16];
      landing = "the write overlapped the frame's last HD pixel";
      frame_done_overlaps++;
    end
    $display("%s: delay %0d, %s, FRAME_DONE reads %b", place, delay, landing, read_data[16]);
    if (expected_known && read_data[16] !== expected) begin
      fail($sformatf("%s: FRAME_DONE %b after the frame, expected %b because %s", place, read_data[16], expected,
                     landing));
    end
    check_frame_done_seen(read_data, place);
    if (read_data[16] === 1'b1) begin
      frame_done_clears_before++;
    end else begin
      frame_done_clears_after++;
    end
    register_state = REGISTERS_IDLE;
  endtask

  task automatic arm_frame_done_clear(input int delay);
    if (!armed) begin
      fail("clear_at_frame_end before the first core reset");
    end
    register_state = REGISTERS_ARMED;
    fork
      armed_frame_done_clear(delay, current_source_line, last_lines_started, complete_frames);
    join_none
  endtask

  task automatic wait_register_reads();
    wait (register_state == REGISTERS_IDLE);
  endtask

  task automatic wait_idle(input longint limit);
    logic [31:0] read_data;
    longint start;
    bit done_seen;
    quiet_video();
    start = cycle;
    done_seen = 1'b0;
    forever begin
      apb_read(ADDRESS_STATUS, 32'h0, 32'h0, 1'b0, read_data);
      check_frame_done_seen(read_data, "wait_idle");
      if (done_seen && read_data[16] !== 1'b1) begin
        fail($sformatf("wait_idle: FRAME_DONE fell while STATUS was polled (STATUS %08h)", read_data));
      end
      done_seen = read_data[16] === 1'b1;
      if (read_data[0]) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("STATUS.IDLE still 0 after %0d cycles (STATUS %08h)", cycle - start, read_data));
      end
    end
  endtask

  // Reset sweep: a core, APB or combined reset of the minimum length falls in every core
  // clock cycle of an APB transfer, and each transfer that the reset meets and the first
  // accesses after it are checked against the rules for resets.
  bit sweep_fallen = 1'b0;
  bit sweep_released = 1'b0;
  longint sweep_fall_count = 0;
  longint sweep_release_count = 0;

  // rising pclk edges since the mark, when called between edges
  function automatic longint edges_after(input longint mark);
    return pclk_count - mark;
  endfunction

  task automatic sweep_step(input int kind, input int step);
    bit core;
    bit apb;
    bit write;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_data;
    logic [31:0] value;
    bit error;
    bit completed;
    bit completed_before_fall;
    bit probed;
    int waits;
    int edge_count;
    longint start_edge;
    real offset;
    string name;
    core = kind != 1;
    apb = kind != 0;
    name = $sformatf("%s reset sweep step %0d", kind == 0 ? "core" : (kind == 1 ? "APB" : "both"), step);
    write = step % 2 == 0;
    old_value = 32'((step * 37 + kind * 11 + 1) & 16'hFFFF);
    new_value = old_value ^ 32'h5AA5;

    // known state
    apb_write(ADDRESS_DETAIL_GAIN, old_value, 1'b0);
    apb_read(ADDRESS_DETAIL_GAIN, old_value, 32'hFFFF, 1'b0, read_data);

    // the transfer, with the reset falling 'offset' after its setup starts
    offset = real'(step) * period_ns;
    sweep_fallen = 1'b0;
    sweep_released = 1'b0;
    fork
      begin
        #(offset);
        if (core) rst_n = 1'b0;
        if (apb) presetn = 1'b0;
        sweep_fall_count = pclk_count;
        sweep_fallen = 1'b1;
        #(8.0 * pclk_period_ns);
        rst_n = 1'b1;
        presetn = 1'b1;
        sweep_release_count = pclk_count;
        sweep_released = 1'b1;
      end
    join_none
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = ADDRESS_DETAIL_GAIN;
    apb_pwdata = write ? new_value : 32'h0;
    completed = 1'b0;
    completed_before_fall = 1'b0;
    read_data = '0;
    error = 1'b0;
    edge_count = 0;
    forever begin
      pclk_step();
      edge_count++;
      if (edge_count > 1 && $isunknown(apb_sampled_ready)) begin
        fail($sformatf("%s: PREADY %b in the access phase", name, apb_sampled_ready));
      end
      if (edge_count > 1 && apb_sampled_ready === 1'b1) begin
        check_apb_response(write, ADDRESS_DETAIL_GAIN);
        completed = 1'b1;
        completed_before_fall = !sweep_fallen || edges_after(sweep_fall_count) == 0;
        read_data = apb_sampled_data;
        error = apb_sampled_error;
        break;
      end
      if (apb && sweep_fallen) begin
        break;
      end
      if (edge_count == 1) begin
        apb_penable = 1'b1;
      end
      if (core && sweep_fallen && edges_after(sweep_fall_count) >= 4) begin
        fail($sformatf("%s: transfer still open four pclk cycles after rst_n fell", name));
      end
      if (edge_count > APB_WAIT_LIMIT) begin
        fail($sformatf("%s: transfer never completed", name));
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (completed) begin
      if (completed_before_fall && error) begin
        fail($sformatf("%s: PSLVERR before the reset", name));
      end
      if (!write && !error && (read_data & 32'hFFFF) !== old_value) begin
        fail($sformatf("%s: read %08h, expected %08h", name, read_data, old_value));
      end
      if (!write && error && read_data !== 0) begin
        fail($sformatf("%s: refused read returned %08h", name, read_data));
      end
    end

    // during the reset
    probed = 1'b0;
    while (!sweep_released) begin
      if (core && !apb && sweep_fallen && !probed && edges_after(sweep_fall_count) >= 4 &&
          edges_after(sweep_fall_count) <= 5) begin
        apb_at_edge = 1'b1;
        apb_transfer(1'b0, ADDRESS_DETAIL_GAIN, 32'h0, value, error, waits);
        if (waits != 1 || !error || value !== 0) begin
          fail($sformatf("%s: access during rst_n took %0d wait states, PSLVERR %0d, data %08h", name,
                         waits - 1, error, value));
        end
        probed = 1'b1;
        continue;
      end
      // An access offered during an APB reset must be ignored: PREADY stays low and the
      // write never lands. It is withdrawn before the release.
      if (apb && !core && sweep_fallen) begin
        case (edges_after(sweep_fall_count))
          4: begin
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = 1'b1;
            apb_paddr = ADDRESS_DETAIL_GAIN;
            apb_pwdata = old_value ^ 32'h0F0F;
            probed = 1'b1;
          end
          5: apb_penable = probed;
          7: begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
          end
          default: ;
        endcase
      end
      pclk_step();
      if (apb && sweep_fallen && !sweep_released && edges_after(sweep_fall_count) >= 4 &&
          edges_after(sweep_fall_count) <= 8 && apb_sampled_ready !== 1'b0) begin
        fail($sformatf("%s: PREADY %b during presetn", name, apb_sampled_ready));
      end
    end
    if (core != apb && !probed) begin
      fail($sformatf("%s: no access was tried during the reset", name));
    end

    // first accesses after the reset, from the first pclk cycle on
    apb_at_edge = 1'b1;
    apb_transfer(1'b0, ADDRESS_ID, 32'h0, value, error, waits);
    if (!(error == 1'b0 && value === ID_VALUE) && !(core && error == 1'b1 && value === 0)) begin
      fail($sformatf("%s: first access after the reset gave PSLVERR %0d, data %08h", name, error, value));
    end
    forever begin
      start_edge = edges_after(sweep_release_count);
      apb_transfer(1'b0, ADDRESS_DETAIL_GAIN, 32'h0, value, error, waits);
      if (!error) begin
        break;
      end
      if (!core || start_edge > 2) begin
        fail($sformatf("%s: access starting %0d pclk cycles after the reset refused", name, start_edge + 1));
      end
    end
    value = value & 32'hFFFF;
    if (core && value !== 0) begin
      fail($sformatf("%s: DETAIL_GAIN %08h after a core reset", name, value));
    end
    if (!core) begin
      if (completed && completed_before_fall && write && value !== new_value) begin
        fail($sformatf("%s: finished write lost (%08h)", name, value));
      end
      if (value !== old_value && !(write && value === new_value)) begin
        fail($sformatf("%s: DETAIL_GAIN %08h, expected %08h or the write", name, value, old_value));
      end
    end
  endtask

  // The sweep runs at the specified APB clock and again at a fast one, which moves the
  // transfer's phases against the core clock.
  task automatic sweep_resets();
    int steps;
    real periods[2] = '{10.0, 1.5};
    foreach (periods[index]) begin
      pclk_period_ns = periods[index];
      steps = int'($ceil(7.0 * pclk_period_ns / period_ns));
      scenario_reset(1'b1, 1'b1, 16, 1'b0);
      repeat (6) pclk_step();
      apb_at_edge = 1'b1;
      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step < steps; step++) begin
          sweep_step(kind, step);
        end
      end
      $display("reset sweep at a pclk period of %0.1f ns: %0d steps for each of core, APB and both",
               pclk_period_ns, steps);
    end
    pclk_period_ns = 10.0;
    repeat (2) pclk_step();
  endtask

  // command loop
  task automatic run_command(input int index);
    int op;
    longint argument[5];
    logic [31:0] read_data;
    longint first_cycle;
    longint last_cycle;
    longint frames_before;
    op = command_op[index];
    argument = command_argument[index];
    if (!(op inside {OP_IDLE, OP_LINE, OP_FRAME, OP_WORKLOAD})) begin
      wait_register_reads();
    end
    current_source_line = command_source_line[index];
    case (op)
      OP_PCLK: begin
        if (argument[0] < 100) begin
          fail("pclk_ps below 100");
        end
        pclk_period_ns = real'(argument[0]) / 1000.0;
      end
      OP_APB_WRITE: begin
        quiet_video();
        frames_before = complete_frames;
        apb_write(12'(argument[0]), 32'(argument[1]), argument[2] != 0);
        note_status_write(12'(argument[0]), 32'(argument[1]), argument[2] != 0, frames_before);
        if (12'(argument[0]) == ADDRESS_FRAME_SIZE && argument[2] == 0) begin
          output_height = int'((argument[1] >> 16) & 64'h1FFF);
        end
      end
      OP_APB_READ: begin
        quiet_video();
        apb_read(12'(argument[0]), 32'(argument[1]), 32'(argument[2]), argument[3] != 0, read_data);
        if (12'(argument[0]) == ADDRESS_STATUS && argument[3] == 0) begin
          check_frame_done_seen(read_data, $sformatf("STATUS read of scenario line %0d", current_source_line));
        end
      end
      OP_STATUS: begin
        quiet_video();
        apb_read(ADDRESS_STATUS, 32'(argument[1]), 32'(argument[0]), 1'b0, read_data);
        check_frame_done_seen(read_data, $sformatf("STATUS read of scenario line %0d", current_source_line));
      end
      OP_LOAD_TABLE: begin
        quiet_video();
        load_table(command_text[index]);
      end
      OP_CHECK_TABLE: begin
        quiet_video();
        check_table(command_text[index], int'(argument[1]));
      end
      OP_IDLE: idle_cycles(argument[0]);
      OP_LINE: begin
        send_line(int'(argument[1]), int'(argument[2]), line_count[index], line_tlast_at[index], line_sof[index],
                  line_tuser_at[index], line_gap_at[index], line_gap_cycles[index], first_cycle,
                  last_cycle);
      end
      OP_FRAME: begin
        send_frame(int'(argument[0]), int'(argument[1]), int'(argument[2]), int'(argument[3]),
                   int'(argument[4]), 1'b0);
      end
      OP_WORKLOAD: begin
        run_workload(int'(argument[0]), int'(argument[1]), int'(argument[2]), int'(argument[3]),
                     int'(argument[4]));
      end
      OP_WAIT_IDLE: wait_idle(argument[0]);
      OP_RESET_CORE: scenario_reset(1'b1, 1'b0, int'(argument[0]), 1'b1);
      OP_RESET_APB: scenario_reset(1'b0, 1'b1, int'(argument[0]), 1'b1);
      OP_RESET_BOTH: scenario_reset(1'b1, 1'b1, int'(argument[0]), 1'b1);
      OP_READ_REGISTERS: begin
        quiet_video();
        read_output_registers(int'(argument[0]));
      end
      OP_READ_REGISTERS_AFTER_FRAME: arm_register_reads(int'(argument[0]));
      OP_STATUS_AFTER_FRAME: arm_status_read(32'(argument[0]), 32'(argument[1]));
      OP_CLEAR_AT_FRAME_END: arm_frame_done_clear(int'(argument[0]));
      default: fail("unknown command");
    endcase
  endtask

  // case folder
  // The cases lie beside the folder of this file, so that a patched copy of the tree, run from
  // the project's root, reads its own cases.
  function automatic string case_folder();
    string source;
    int cut;
    source = `__FILE__;
    cut = source.len() - 13;
    if (cut <= 0 || source.substr(cut, source.len() - 1) != "tb/dmap_tb.sv") begin
      return "tests/cases/";
    end
    return {source.substr(0, cut - 1), "tests/cases/"};
  endfunction

  // The cases of a run, and where each one's commands, transfers and register reads end
  string case_names[$];
  int case_command_end[$];
  int case_expected_end[$];
  int case_register_end[$];

  task automatic load_case(input string cases, input string name);
    int frame_base;
    frame_base = case_sofs_base;
    load_scenario({cases, name, "/scenario.txt"});
    load_expected({cases, name, "/expected.hex"}, frame_base);
    load_registers({cases, name, "/registers.txt"});
    case_names.push_back(name);
    case_command_end.push_back(command_op.size());
    case_expected_end.push_back(expected_word.size());
    case_register_end.push_back(register_reads);
  endtask

  // Ends one case: the video goes quiet, armed reads finish, and the case's own counts must hold.
  int line_resets_before = 0;
  int held_resets_before = 0;
  int refused_before = 0;
  int clears_before_before = 0;
  int clears_after_before = 0;
  int overlaps_before = 0;

  task automatic finish_case(input int index);
    string name;
    name = case_names[index];
    quiet_video();
    idle_cycles(16);
    current_source_line = 0;
    if (register_state == REGISTERS_ARMED) begin
      fail("armed output register reads never started: no complete frame followed them");
    end
    wait_register_reads();

    if (expected_index != case_expected_end[index]) begin
      fail($sformatf("missing output in case %s: %0d of %0d expected transfers received, next in frame %0d line %0d column %0d",
                     name, expected_index, case_expected_end[index], expected_frame[expected_index],
                     expected_line[expected_index], expected_column[expected_index]));
    end
    if (register_reads_done != case_register_end[index]) begin
      fail($sformatf("%0d of %0d output register reads were made by the end of case %s", register_reads_done,
                     case_register_end[index], name));
    end
    $display("case %s: core resets in the middle of an output line: %0d", name, output_line_resets - line_resets_before);
    if (name == "reset_core" && output_line_resets == line_resets_before) begin
      fail("no core reset fell in the middle of an output line");
    end
    $display("case %s: core resets while the output held a line's TLAST: %0d", name, held_line_resets - held_resets_before);
    $display("case %s: accesses in the first pclk cycle after a core reset, refused at once: %0d", name,
             first_accesses_refused - refused_before);
    if (name == "reset_core_hblank" && (held_line_resets == held_resets_before || first_accesses_refused == refused_before)) begin
      fail("no core reset fell while the output held a line's TLAST, with an access in the first pclk cycle after it");
    end
    $display("case %s: writes of 1 to FRAME_DONE at a frame's end: %0d left it set, %0d cleared it, %0d overlapped the frame's last HD pixel",
             name, frame_done_clears_before - clears_before_before, frame_done_clears_after - clears_after_before,
             frame_done_overlaps - overlaps_before);
    if (name == "frame_done" && (frame_done_clears_before == clears_before_before || frame_done_clears_after == clears_after_before)) begin
      fail("no write of 1 to FRAME_DONE landed on each side of a frame's store");
    end
    line_resets_before = output_line_resets;
    held_resets_before = held_line_resets;
    refused_before = first_accesses_refused;
    clears_before_before = frame_done_clears_before;
    clears_after_before = frame_done_clears_after;
    overlaps_before = frame_done_overlaps;
  endtask

  // +test=NAME runs one case, and +then=NAME[,NAME] more after it in the same simulation.
  // Each case starts with its own reset of both domains, at the pclk period of 10 ns.
  initial begin
    string test;
    string more;
    string cases;
    string names[$];
    real limit_ns;
    int first;
    cases = case_folder();
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME given");
    end
    names.push_back(test);
    if ($value$plusargs("then=%s", more)) begin
      first = 0;
      for (int position = 0; position <= more.len(); position++) begin
        if (position == more.len() || more.getc(position) == ",") begin
          if (position == first) begin
            fail($sformatf("empty case name in +then=%s", more));
          end
          names.push_back(more.substr(first, position - 1));
          first = position + 1;
        end
      end
    end
    foreach (names[index]) begin
      $display("test %s, clk period %0.3f ns", names[index], period_ns);
      load_case(cases, names[index]);
    end
    crc_self_test();

    // watchdog
    limit_ns = 2.0 * watchdog_ns + 20000.0 * names.size();
    if ($test$plusargs("sweep_resets")) begin
      limit_ns += 3.0 * ($ceil(70.0 / period_ns) * 600.0 + $ceil(10.5 / period_ns) * 90.0);
    end
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: the run took longer than %0.0f ns", limit_ns));
      end
    join_none

    if ($test$plusargs("sweep_resets")) begin
      sweep_resets();
    end
    first = 0;
    foreach (case_names[index]) begin
      if (index > 0) begin
        $display("case %s from cycle %0d", case_names[index], cycle);
        pclk_period_ns = 10.0;
      end
      for (int command = first; command < case_command_end[index]; command++) begin
        run_command(command);
      end
      first = case_command_end[index];
      finish_case(index);
    end

    $display("transfers: %0d received, %0d matched, %0d dropped around core resets", received_count,
             expected_index, dropped_count);
    $display("output register reads: %0d, of which %0d also matched the bench's own CRC", register_reads_done,
             register_reads_own);
    $display("FRAME_DONE compared with OUT_FRAMES at the ports: %0d reads", frame_done_pairs);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
