// ----------------------------------------------------------------------------
// ors_tb.sv
// Self-checking top-level testbench of the ORS block
// ----------------------------------------------------------------------------

module ors_tb;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int SAMPLE_WORDS  = 262144;
  localparam int SEGMENT_LINES = 4096;
  localparam int SCRIPT_LINES  = 16384;
  localparam int EXPECT_LINES  = 2048;
  localparam int STAMP_LINES   = 262144;
  localparam int SAMPLE_LEAD   = 16;      // smp_clk edges before sample 0
  localparam int MAX_ERRORS    = 20;

  localparam int RESULT_ABORTED = 4;
  localparam int RESULT_TIMEOUT = 5;
  localparam int AXI_TIMEOUT    = 4000;   // axi_clk cycles

  localparam logic [7:0] ADDR_STATUS        = 8'h1C;
  localparam logic [7:0] ADDR_MESSAGES_OUT  = 8'h34;
  localparam logic [7:0] ADDR_FULL_SWEEP    = 8'h44;
  localparam logic [7:0] ADDR_CYCLES_MAX    = 8'h4C;

  localparam logic [31:0] OP_END          = 32'h00;
  localparam logic [31:0] OP_HEADER       = 32'h01;
  localparam logic [31:0] OP_STAMP        = 32'h02;
  localparam logic [31:0] OP_WAIT_SAMPLE  = 32'h03;
  localparam logic [31:0] OP_WAIT_CLK     = 32'h04;
  localparam logic [31:0] OP_WAIT_PS      = 32'h05;
  localparam logic [31:0] OP_NOTE         = 32'h06;
  localparam logic [31:0] OP_CLK_STOP     = 32'h07;
  localparam logic [31:0] OP_WRITE        = 32'h10;
  localparam logic [31:0] OP_WRITE_NB     = 32'h11;
  localparam logic [31:0] OP_WRITE_WAIT   = 32'h12;
  localparam logic [31:0] OP_READ         = 32'h13;
  localparam logic [31:0] OP_READ_NB      = 32'h14;
  localparam logic [31:0] OP_READ_WAIT    = 32'h15;
  localparam logic [31:0] OP_RESET        = 32'h20;
  localparam logic [31:0] OP_RESET_NB     = 32'h21;
  localparam logic [31:0] OP_RESET_WAIT   = 32'h22;
  localparam logic [31:0] OP_READY        = 32'h30;
  localparam logic [31:0] OP_CHECK_REG    = 32'h40;
  localparam logic [31:0] OP_WAIT_IDLE    = 32'h41;
  localparam logic [31:0] OP_SINK_CUT     = 32'h42;
  localparam logic [31:0] OP_SINK_MARK    = 32'h43;
  localparam logic [31:0] OP_SINK_COUNT   = 32'h44;
  localparam logic [31:0] OP_POLL         = 32'h45;
  localparam logic [31:0] OP_FIGURE       = 32'h50;

  // --------------------------------------------------------------------------
  // Block ports
  // --------------------------------------------------------------------------

  logic          smp_clk;
  logic          smp_rst_n;
  logic          smp_valid;
  logic [63:0]   smp_data;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          clk;
  logic          rst_n;
  logic          msg_valid;
  logic          msg_ready;
  logic [159:0]  msg_data;
  logic [31:0]   time_count;
  logic          axi_clk;
  logic          axi_rst_n;
  logic [7:0]    s_axi_awaddr;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [7:0]    s_axi_araddr;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rvalid;
  logic          s_axi_rready;

  ors dut (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk           (clk),
    .rst_n         (rst_n),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg_data      (msg_data),
    .time_count    (time_count),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  bit [63:0]  sample_words [0:SAMPLE_WORDS-1];
  bit [95:0]  segments     [0:SEGMENT_LINES-1];
  bit [159:0] script       [0:SCRIPT_LINES-1];
  bit [167:0] expected     [0:EXPECT_LINES-1];
  bit [31:0]  stamp_ref    [0:STAMP_LINES-1];

  string test_name;
  string case_prefix;
  bit    alive;
  int    seed;
  int    errors;
  bit    finished;

  initial begin
    test_name = "workload";
    seed = 0;
    errors = 0;
    finished = 0;
    alive = 0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      case_prefix = $sformatf("tests/cases/%s_s%0d", test_name, seed);
    else
      case_prefix = $sformatf("tests/cases/%s", test_name);
    $readmemh({case_prefix, "_samples.hex"}, sample_words);
    $readmemh({case_prefix, "_segments.hex"}, segments);
    $readmemh({case_prefix, "_script.hex"}, script);
    $readmemh({case_prefix, "_expect.hex"}, expected);
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    // end away from clock edges so no model prints after the verdict
    @(negedge clk);
    #1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string what);
    errors = errors + 1;
    $display("ERROR %0.3f us %s: %s", $realtime / 1000.0, test_name, what);
    if (errors >= MAX_ERRORS && !finished)
      finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // axi_clk toggles on every rising clk edge in the same statement, so both
  // clocks rise in one time step without a delta between them.

  real clk_period_ns;
  int  clk_period_ps;
  int  clk_low_ps;
  int  clk_high_ps;
  bit  clk_hold;

  initial begin
    clk_period_ns = 13.333;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk_low_ps = clk_period_ps / 2;
    clk_high_ps = clk_period_ps - clk_low_ps;
    clk = 1'b0;
    axi_clk = 1'b0;
    clk_hold = 0;
    forever begin
      #(clk_low_ps / 1000.0);
      if (clk_hold)
        wait (!clk_hold);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // sample clock, first rising edge at 41.273 ns, asynchronous phase
  initial begin
    smp_clk = 1'b0;
    #41.273;
    forever begin
      smp_clk = 1'b1;
      #62.5;
      smp_clk = 1'b0;
      #62.5;
    end
  end

  // --------------------------------------------------------------------------
  // Time count
  // --------------------------------------------------------------------------

  int unsigned clk_edges;

  initial begin
    clk_edges = 0;
    time_count = 32'h0;
  end

  always @(posedge clk) begin
    time_count <= time_count + 32'd1;
    clk_edges <= clk_edges + 1;
  end

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------

  int smp_edges;
  int sample_index;
  int segment_pointer;

  initial begin
    smp_edges = 0;
    sample_index = -SAMPLE_LEAD;
    segment_pointer = 0;
    smp_valid = 1'b0;
    smp_data = 64'h0;
  end

  function automatic logic [63:0] stream_word(input int index);
    bit [95:0] segment;
    int start;
    int count;
    segment = segments[segment_pointer];
    start = segment[95:64];
    count = segment[63:32];
    while (count != 0 && index >= start + count && segment_pointer < SEGMENT_LINES - 1) begin
      segment_pointer = segment_pointer + 1;
      segment = segments[segment_pointer];
      start = segment[95:64];
      count = segment[63:32];
    end
    if (count != 0 && index >= start && index < start + count)
      return sample_words[segment[31:0] + index - start];
    return 64'h0;
  endfunction

  always @(negedge smp_clk) begin
    sample_index = smp_edges - SAMPLE_LEAD;
    if (sample_index >= 0) begin
      smp_valid <= 1'b1;
      smp_data <= stream_word(sample_index);
    end
  end

  always @(posedge smp_clk) begin
    if (sample_index >= 0 && sample_index < STAMP_LINES)
      stamp_ref[sample_index] = time_count;
    smp_edges = smp_edges + 1;
  end

  // --------------------------------------------------------------------------
  // Message sink
  // --------------------------------------------------------------------------

  int          ready_mode;
  int          ready_level;
  int          expect_count;
  int          expect_pointer;
  int          received;
  int          received_mark;
  int          stamp_low;
  int          stamp_high;
  bit          sink_holding;
  logic [159:0] sink_held;

  initial begin
    ready_mode = 0;
    ready_level = 0;
    expect_count = 0;
    expect_pointer = 0;
    received = 0;
    received_mark = 0;
    stamp_low = 0;
    stamp_high = 0;
    sink_holding = 0;
    sink_held = '0;
    msg_ready = 1'b1;
  end

  // same per-cycle draw as the model's ready_hash
  function automatic int ready_draw(input int unsigned cycle);
    logic [31:0] value;
    value = cycle * 32'h9E3779B1 + 32'h5EED * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return int'(value[7:0]);
  endfunction

  function automatic bit required(input int index);
    return expected[index][160];
  endfunction

  task automatic skip_to(input int index, input string why);
    while (expect_pointer < index && expect_pointer < expect_count) begin
      if (required(expect_pointer))
        fail($sformatf("%s: expected message %0d (%028h) not received", why, expect_pointer,
                       expected[expect_pointer][127:16]));
      expect_pointer = expect_pointer + 1;
    end
  endtask

  task automatic check_message(input logic [159:0] word);
    int found;
    int peak;
    int delta;
    found = -1;
    for (int index = expect_pointer; index < expect_count; index++) begin
      if (expected[index][127:16] == word[159:48] && expected[index][15:0] == word[15:0]) begin
        found = index;
        break;
      end
    end
    received = received + 1;
    if (found < 0) begin
      fail($sformatf("unexpected message %028h stamp %08h quality %04h", word[159:48],
                     word[47:16], word[15:0]));
      return;
    end
    skip_to(found, "out of order");
    peak = expected[found][159:128];
    delta = int'(word[47:16] - stamp_ref[peak]);
    if (delta < stamp_low || delta > stamp_high)
      fail($sformatf("message %0d stamp %08h is %0d cycles after sample %0d, allowed %0d to %0d",
                     found, word[47:16], delta, peak, stamp_low, stamp_high));
    expect_pointer = found + 1;
  endtask

  // msg_valid and msg_data are stable at the falling edge, and msg_ready is set
  // here for the next rising edge, where a transfer happens when both are high.
  always @(negedge clk) begin
    if (!alive)
      sink_holding = 0;
    if (sink_holding && rst_n && (!msg_valid || msg_data !== sink_held))
      fail("msg_data or msg_valid changed while msg_ready was low");
    case (ready_mode)
      0: msg_ready = 1'b1;
      1: msg_ready = 1'b0;
      default: msg_ready = ready_draw(clk_edges) < ready_level;
    endcase
    if (alive && msg_valid && msg_ready)
      check_message(msg_data);
    sink_holding = msg_valid && !msg_ready;
    sink_held = msg_data;
  end

  // --------------------------------------------------------------------------
  // Reset monitors
  // --------------------------------------------------------------------------
  // Ready outputs must be low once a reset has passed its synchronizer and the
  // registered outputs behind it.

  int core_low_edges;
  int axi_low_edges;

  initial begin
    core_low_edges = 0;
    axi_low_edges = 0;
  end

  always @(posedge clk)
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;

  always @(posedge axi_clk)
    axi_low_edges <= axi_rst_n ? 0 : axi_low_edges + 1;

  always @(negedge clk) begin
    if (core_low_edges >= 6 && (s_axi_awready || s_axi_arready))
      fail("AXI address ready high during core reset");
    if (core_low_edges >= 4 && msg_valid)
      fail("msg_valid high during core reset");
    if (axi_low_edges >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready ||
                               s_axi_bvalid || s_axi_rvalid))
      fail("AXI ready or response valid high during AXI reset");
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  int          write_requested;
  int          write_completed;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_gap;
  int          write_response_delay;
  int          write_result;

  int          read_requested;
  int          read_completed;
  logic [7:0]  read_address;
  int          read_result;
  logic [31:0] read_data;

  initial begin
    write_requested = 0;
    write_completed = 0;
    read_requested = 0;
    read_completed = 0;
    write_gap = 0;
    write_response_delay = 0;
    s_axi_awaddr = 8'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 8'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  end

  // write channel
  always begin
    bit address_done;
    bit data_done;
    bit address_move;
    bit data_move;
    bit response_move;
    int gap;
    int delay;
    int cycles;
    wait (write_requested != write_completed);
    @(negedge axi_clk);
    address_done = 0;
    data_done = 0;
    gap = write_gap;
    delay = write_response_delay;
    cycles = 0;
    write_result = RESULT_TIMEOUT;
    s_axi_awaddr = write_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_wvalid = (gap == 0);
    while (1) begin
      address_move = s_axi_awvalid && s_axi_awready;
      data_move = s_axi_wvalid && s_axi_wready;
      response_move = s_axi_bvalid && s_axi_bready;
      if (response_move)
        write_result = int'(s_axi_bresp);
      @(negedge axi_clk);
      cycles = cycles + 1;
      if (!axi_rst_n) begin
        write_result = RESULT_ABORTED;
        break;
      end
      if (response_move)
        break;
      if (address_move) begin
        s_axi_awvalid = 1'b0;
        address_done = 1;
      end
      if (data_move) begin
        s_axi_wvalid = 1'b0;
        data_done = 1;
      end
      if (address_done && !data_done && !s_axi_wvalid) begin
        if (gap <= 1)
          s_axi_wvalid = 1'b1;
        gap = gap - 1;
      end
      if (address_done && data_done) begin
        if (delay <= 0)
          s_axi_bready = 1'b1;
        delay = delay - 1;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %02h hangs", write_address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_completed = write_completed + 1;
  end

  // read channel
  always begin
    bit address_move;
    bit data_move;
    int cycles;
    wait (read_requested != read_completed);
    @(negedge axi_clk);
    cycles = 0;
    read_result = RESULT_TIMEOUT;
    read_data = 32'h0;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    while (1) begin
      address_move = s_axi_arvalid && s_axi_arready;
      data_move = s_axi_rvalid && s_axi_rready;
      if (data_move) begin
        read_result = int'(s_axi_rresp);
        read_data = s_axi_rdata;
      end
      @(negedge axi_clk);
      cycles = cycles + 1;
      if (!axi_rst_n) begin
        read_result = RESULT_ABORTED;
        break;
      end
      if (data_move)
        break;
      if (address_move) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %02h hangs", read_address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_completed = read_completed + 1;
  end

  // responses that nobody asked for, and responses withdrawn early; checked at
  // the rising edge, where the bench's ready outputs are stable
  bit          response_held;
  logic [1:0]  response_value;

  initial response_held = 0;

  always @(posedge axi_clk) begin
    if (alive && response_held && axi_rst_n && (!s_axi_bvalid || s_axi_bresp !== response_value))
      fail("BVALID or BRESP changed before BREADY");
    response_held = s_axi_bvalid && !s_axi_bready && axi_rst_n;
    response_value = s_axi_bresp;
  end

  always @(negedge axi_clk) begin
    if (alive && s_axi_bvalid && axi_rst_n && write_requested == write_completed)
      fail("BVALID without a write in flight");
    if (alive && s_axi_rvalid && axi_rst_n && read_requested == read_completed)
      fail("RVALID without a read in flight");
  end

  task automatic start_write(input logic [7:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input int gap, input int delay);
    wait (write_requested == write_completed);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_gap = gap;
    write_response_delay = delay;
    write_requested = write_requested + 1;
  endtask

  task automatic start_read(input logic [7:0] address);
    wait (read_requested == read_completed);
    read_address = address;
    read_requested = read_requested + 1;
  endtask

  task automatic finish_write(input int allowed, input logic [7:0] address);
    wait (write_requested == write_completed);
    if (!allowed[write_result])
      fail($sformatf("write to %02h ended with result %0d, allowed set %02h", address,
                     write_result, allowed));
  endtask

  task automatic finish_read(input logic [7:0] address, input int allowed, input logic [31:0] value,
                             input logic [31:0] mask, input logic [31:0] other);
    wait (read_requested == read_completed);
    if (!allowed[read_result])
      fail($sformatf("read of %02h ended with result %0d, allowed set %02h", address,
                     read_result, allowed));
    else if (read_result == 2 && read_data != 32'h0)
      fail($sformatf("read of %02h gave SLVERR with data %08h", address, read_data));
    else if (read_result == 0 && (read_data & mask) != (value & mask) &&
             !(allowed[8] && (read_data & mask) == (other & mask)))
      fail($sformatf("read of %02h gave %08h, expected %08h mask %08h", address, read_data,
                     value, mask));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    start_read(address);
    wait (read_requested == read_completed);
    if (read_result != 0)
      fail($sformatf("read of %02h ended with result %0d", address, read_result));
    value = read_data;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Power-on reset falls after time zero so every asynchronous clear sees an
  // edge, as it would from a reset that is asserted while the clocks start.
  initial begin
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    #20;
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #980;
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #100;
    alive = 1;
  end

  // resets started by the script without waiting
  int reset_requested;
  int reset_completed;
  int reset_mask;
  int reset_length_ps;

  initial begin
    reset_requested = 0;
    reset_completed = 0;
  end

  always begin
    wait (reset_requested != reset_completed);
    pulse_reset(reset_mask, reset_length_ps);
    reset_completed = reset_completed + 1;
  end

  task automatic pulse_reset(input int mask, input int length_ps);
    if (mask[0]) rst_n = 1'b0;
    if (mask[1]) smp_rst_n = 1'b0;
    if (mask[2]) axi_rst_n = 1'b0;
    #(length_ps / 1000.0);
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Script
  // --------------------------------------------------------------------------

  int watchdog_us;

  initial begin
    watchdog_us = 30000;
    #1;
    if (script[0][159:128] == OP_HEADER)
      watchdog_us = script[0][127:96];
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0d us", watchdog_us));
    finish_run();
  end

  initial begin : interpreter
    logic [31:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    logic [31:0] other;
    int pc;
    int polls;
    int misses;
    real first_miss_us;
    logic [31:0] first_miss;
    #0.5;
    // missing case files leave the script empty, which must not pass
    if (script[0][159:128] != OP_HEADER) begin
      fail($sformatf("no case script %s_script.hex", case_prefix));
      finish_run();
    end
    for (pc = 0; pc < SCRIPT_LINES; pc++) begin
      {op, a, b, c, d} = script[pc];
      case (op)
        OP_END: begin
          break;
        end
        OP_HEADER: begin
          expect_count = b;
          time_count = c;
        end
        OP_STAMP: begin
          stamp_low = a;
          stamp_high = b;
        end
        OP_WAIT_SAMPLE: begin
          if (sample_index > int'(a))
            fail($sformatf("script late: sample %0d passed before step %0d", a, pc));
          wait (sample_index >= int'(a));
        end
        OP_WAIT_CLK: begin
          repeat (a) @(posedge clk);
        end
        OP_WAIT_PS: begin
          #(a / 1000.0);
        end
        OP_CLK_STOP: begin
          clk_hold = 1;
          #(a / 1000.0);
          clk_hold = 0;
        end
        OP_NOTE: begin
          $display("NOTE %0.3f us step %0d: %0d", $realtime / 1000.0, pc, a);
        end
        OP_WRITE, OP_WRITE_NB: begin
          start_write(a[15:8], b, a[3:0], int'(d[15:0]), int'(d[31:16]));
          if (op == OP_WRITE)
            finish_write(c, a[15:8]);
        end
        OP_WRITE_WAIT: begin
          finish_write(a, write_address);
        end
        OP_READ, OP_READ_NB: begin
          start_read(a[15:8]);
          if (op == OP_READ)
            finish_read(a[15:8], d, b, c, 32'h0);
        end
        OP_READ_WAIT: begin
          finish_read(read_address, d, b, c, a);
        end
        OP_RESET: begin
          pulse_reset(a, b);
        end
        OP_RESET_NB: begin
          wait (reset_requested == reset_completed);
          reset_mask = a;
          reset_length_ps = b;
          reset_requested = reset_requested + 1;
        end
        OP_RESET_WAIT: begin
          wait (reset_requested == reset_completed);
        end
        OP_READY: begin
          ready_mode = a;
          ready_level = b;
        end
        OP_CHECK_REG: begin
          read_register(a[7:0], value);
          if (value < b || value > c)
            fail($sformatf("register %02h reads %0d, expected %0d to %0d", a[7:0], value, b, c));
        end
        OP_WAIT_IDLE: begin
          polls = 0;
          value = 32'hFFFF_FFFF;
          while (value[6:0] != 7'h0) begin
            read_register(ADDR_STATUS, value);
            polls = polls + 1;
            if (polls * 40 * 26.666 > a * 1000.0) begin
              fail($sformatf("block not idle after %0d us, STATUS %02h", a, value));
              break;
            end
            if (value[6:0] != 7'h0)
              repeat (40) @(posedge axi_clk);
          end
        end
        OP_POLL: begin
          polls = 0;
          misses = 0;
          while (sample_index < int'(d)) begin
            read_register(a[15:8], value);
            polls = polls + 1;
            if ((value & c) != (b & c)) begin
              if (misses == 0) begin
                first_miss_us = $realtime / 1000.0;
                first_miss = value;
              end
              misses = misses + 1;
            end
          end
          if (misses != 0)
            fail($sformatf("register %02h reads %08h at %0.3f us, expected %08h mask %08h %s",
                           a[15:8], first_miss, first_miss_us, b, c,
                           $sformatf("(%0d of %0d reads)", misses, polls)));
        end
        OP_SINK_CUT: begin
          skip_to(a, "missing");
        end
        OP_SINK_MARK: begin
          received_mark = received;
        end
        OP_SINK_COUNT: begin
          read_register(ADDR_MESSAGES_OUT, value);
          if (value != received - received_mark)
            fail($sformatf("MESSAGES_OUT reads %0d, sink received %0d", value,
                           received - received_mark));
        end
        OP_FIGURE: begin
          read_register(ADDR_CYCLES_MAX, value);
          $display("FIGURE window_cycles %0d", value);
          if (value > a)
            fail($sformatf("window_cycles %0d above the goal %0d", value, a));
          if (value < b || value > c)
            fail($sformatf("window_cycles %0d, model gives %0d to %0d", value, b, c));
          read_register(ADDR_FULL_SWEEP, other);
          if (other == 0)
            fail("no window ran all six sweeps");
        end
        default: begin
          fail($sformatf("unknown script step %0d op %0h", pc, op));
        end
      endcase
    end
    skip_to(expect_count, "end of run");
    finish_run();
  end

endmodule
