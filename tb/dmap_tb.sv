// Top-level testbench of dmap: runs tests/cases/<test>/scenario.txt and checks it against expected.hex and registers.txt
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

  always @(posedge pclk) begin
    pclk_count <= pclk_count + 1;
    pclk_rise_ns = $realtime;
    apb_sampled_ready <= apb_pready;
    apb_sampled_error <= apb_pslverr;
    apb_sampled_data <= apb_prdata;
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
        core_reset_thresholds.push_back(sofs);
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
  endtask

  // expected output
  logic [21:0] expected_word[$];
  int expected_frame[$];
  int expected_line[$];
  int expected_column[$];
  int frame_expected_count[int];

  task automatic load_expected(input string path);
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
          frame = int'(value);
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
    end
    if (!crc_open) begin
      return 1'b0;
    end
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
    if (word != expected_word[expected_index]) begin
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
        if (word != last_word) begin
          fail($sformatf("m_axis_tdata changed from %05h to %05h at cycle %0d, during a core reset",
                         last_word[19:0], m_axis_tdata, cycle));
        end
      end else begin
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
        end else if (have_last && word != last_word) begin
          fail($sformatf("output changed from %06h to %06h while m_axis_tvalid was low", last_word, word));
        end
      end
      last_valid = m_axis_tvalid && core_low_edges == 0;
    end
  end

  // video source
  logic [35:0] idle_data = 36'h5_3C2A_9B17;
  bit apb_at_edge = 1'b0;

  task automatic idle_cycles(input longint count);
    for (longint index = 0; index < count; index++) begin
      clk_step();
      idle_data = {idle_data[34:0], idle_data[35] ^ idle_data[24]};
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = idle_data;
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
  // The transfer's setup starts at once: the next pclk edge takes it.
  task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit error, output int waits);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    pclk_step();
    apb_penable = 1'b1;
    waits = 0;
    do begin
      pclk_step();
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of %03h: no PREADY after %0d cycles", write ? "write" : "read", address,
                       APB_WAIT_LIMIT));
      end
    end while (apb_sampled_ready !== 1'b1);
    read_data = apb_sampled_data;
    error = apb_sampled_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
    if (!apb_at_edge) begin
      pclk_step();
    end
    apb_cycle(write, address, data, read_data, error, waits);
    apb_at_edge = 1'b1;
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
    if ((read_data & mask) !== (expected_data & mask)) begin
      fail($sformatf("APB read %03h: %08h under mask %08h, expected %08h", address, read_data, mask,
                     expected_data & mask));
    end
  endtask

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

  task automatic wait_register_reads();
    wait (register_state == REGISTERS_IDLE);
  endtask

  task automatic wait_idle(input longint limit);
    logic [31:0] read_data;
    longint start;
    quiet_video();
    start = cycle;
    forever begin
      apb_read(ADDRESS_STATUS, 32'h0, 32'h0, 1'b0, read_data);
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
      if (edge_count > 1 && apb_sampled_ready === 1'b1) begin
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
      if (!write && !error && (read_data & 32'hFFFF) != old_value) begin
        fail($sformatf("%s: read %08h, expected %08h", name, read_data, old_value));
      end
      if (!write && error && read_data != 0) begin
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
        if (waits != 1 || !error || value != 0) begin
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
          edges_after(sweep_fall_count) <= 8 && apb_sampled_ready === 1'b1) begin
        fail($sformatf("%s: PREADY high during presetn", name));
      end
    end
    if (core != apb && !probed) begin
      fail($sformatf("%s: no access was tried during the reset", name));
    end

    // first accesses after the reset, from the first pclk cycle on
    apb_at_edge = 1'b1;
    apb_transfer(1'b0, ADDRESS_ID, 32'h0, value, error, waits);
    if (!(error == 1'b0 && value == ID_VALUE) && !(core && error == 1'b1 && value == 0)) begin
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
    if (core && value != 0) begin
      fail($sformatf("%s: DETAIL_GAIN %08h after a core reset", name, value));
    end
    if (!core) begin
      if (completed && completed_before_fall && write && value != new_value) begin
        fail($sformatf("%s: finished write lost (%08h)", name, value));
      end
      if (value != old_value && !(write && value == new_value)) begin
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
        apb_write(12'(argument[0]), 32'(argument[1]), argument[2] != 0);
        if (12'(argument[0]) == ADDRESS_FRAME_SIZE && argument[2] == 0) begin
          output_height = int'((argument[1] >> 16) & 64'h1FFF);
        end
      end
      OP_APB_READ: begin
        quiet_video();
        apb_read(12'(argument[0]), 32'(argument[1]), 32'(argument[2]), argument[3] != 0, read_data);
      end
      OP_STATUS: begin
        quiet_video();
        apb_read(ADDRESS_STATUS, 32'(argument[1]), 32'(argument[0]), 1'b0, read_data);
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

  initial begin
    string test;
    string cases;
    real limit_ns;
    cases = case_folder();
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME given");
    end
    $display("test %s, clk period %0.3f ns", test, period_ns);
    load_scenario({cases, test, "/scenario.txt"});
    load_expected({cases, test, "/expected.hex"});
    load_registers({cases, test, "/registers.txt"});
    crc_self_test();

    // watchdog
    limit_ns = 2.0 * watchdog_ns + 20000.0;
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
    foreach (command_op[index]) begin
      run_command(index);
    end
    quiet_video();
    idle_cycles(16);
    current_source_line = 0;
    if (register_state == REGISTERS_ARMED) begin
      fail("armed output register reads never started: no complete frame followed them");
    end
    wait_register_reads();

    // transfer count
    if (expected_index != expected_word.size()) begin
      fail($sformatf("missing output: %0d of %0d expected transfers received, next in frame %0d line %0d column %0d",
                     expected_index, expected_word.size(), expected_frame[expected_index],
                     expected_line[expected_index], expected_column[expected_index]));
    end
    $display("transfers: %0d received, %0d matched, %0d dropped around core resets", received_count,
             expected_index, dropped_count);
    $display("core resets in the middle of an output line: %0d", output_line_resets);
    $display("output register reads: %0d, of which %0d also matched the bench's own CRC", register_reads_done,
             register_reads_own);
    if (register_reads_done != register_reads) begin
      fail($sformatf("%0d of %0d output register reads were made", register_reads_done, register_reads));
    end
    if (test == "reset_core" && output_line_resets == 0) begin
      fail("no core reset fell in the middle of an output line");
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
