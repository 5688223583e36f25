// ----------------------------------------------------------------------------
// ors_axi_tb.sv
// Bus interface and register block against the map
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ors_axi_tb;

  localparam int CLK_HALF      = 5;
  localparam int CORE_RESET    = 38;
  localparam int AXI_RESET     = 4;
  localparam int READ_LATENCY  = 3;
  localparam int AXI_FIRST_ACCEPT = 4;
  localparam int WRITE_LATENCY = 3;
  localparam int MAP_SIZE      = 20;
  localparam int SEQUENCE_MAX  = 4096;
  localparam int OP_WRITE      = 0;
  localparam int OP_READ       = 1;
  localparam int OP_EVENT      = 2;
  localparam int OP_WRITE_READ = 3;
  localparam int OP_STATUS     = 4;
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // Both clocks come from one process so that their rising edges coincide
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #CLK_HALF;
      clk     = 1'b1;
      axi_clk = 1'b1;
      #CLK_HALF;
      clk     = 1'b0;
      #CLK_HALF;
      clk     = 1'b1;
      axi_clk = 1'b0;
      #CLK_HALF;
      clk     = 1'b0;
    end
  end

  logic core_rst_early_n;
  logic core_rst_n;
  logic axi_rst_axi_n;
  logic single_reset;
  logic axi_core_early_n;

  // +single_reset feeds the bus interface the late reset only, which must
  // make the in-reset acceptance check fail
  assign axi_core_early_n = single_reset ? core_rst_n : core_rst_early_n;

  ors_reset_sync u_rst_core_early (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_early_n)
  );

  ors_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (core_rst_early_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  ors_reset_sync u_rst_axi (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (1'b0),
    .rst_n_out (axi_rst_axi_n)
  );

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic [7:0]  awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [7:0]  araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  logic        req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  logic        cfg_enable;
  logic [15:0] cfg_threshold;
  logic [7:0]  cfg_overlap_fraction;
  logic [15:0] cfg_sweep_stop;
  logic [15:0] cfg_stream2_fraction;
  logic [31:0] cfg_energy_floor;
  logic [6:0]  status;
  logic [8:0]  events;
  logic [31:0] cycles_last;
  logic [31:0] cycles_max;
  logic        cycles_max_clear;

  ors_axi u_axi (
    .axi_clk          (axi_clk),
    .rst_n            (axi_rst_axi_n),
    .scan_en          (1'b0),
    .core_rst_early_n (axi_core_early_n),
    .core_rst_n       (core_rst_n),
    .s_axi_awaddr     (awaddr),
    .s_axi_awvalid    (awvalid),
    .s_axi_awready    (awready),
    .s_axi_wdata      (wdata),
    .s_axi_wstrb      (wstrb),
    .s_axi_wvalid     (wvalid),
    .s_axi_wready     (wready),
    .s_axi_bresp      (bresp),
    .s_axi_bvalid     (bvalid),
    .s_axi_bready     (bready),
    .s_axi_araddr     (araddr),
    .s_axi_arvalid    (arvalid),
    .s_axi_arready    (arready),
    .s_axi_rdata      (rdata),
    .s_axi_rresp      (rresp),
    .s_axi_rvalid     (rvalid),
    .s_axi_rready     (rready),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error)
  );

  ors_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (1'b0),
    .req                  (req),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .req_wstrb            (req_wstrb),
    .ack                  (ack),
    .ack_rdata            (ack_rdata),
    .ack_error            (ack_error),
    .cfg_enable           (cfg_enable),
    .cfg_threshold        (cfg_threshold),
    .cfg_overlap_fraction (cfg_overlap_fraction),
    .cfg_sweep_stop       (cfg_sweep_stop),
    .cfg_stream2_fraction (cfg_stream2_fraction),
    .cfg_energy_floor     (cfg_energy_floor),
    .bank_state           (status[3:0]),
    .queue_level          (status[5:4]),
    .vote_waiting         (status[6]),
    .ev_window_opened     (events[0]),
    .ev_overlap           (events[1]),
    .ev_dropped           (events[2]),
    .ev_aborted           (events[3]),
    .ev_message_out       (events[4]),
    .ev_vote_recovered    (events[5]),
    .ev_decode_failed     (events[6]),
    .ev_fifo_overflow     (events[7]),
    .ev_full_sweep        (events[8]),
    .window_cycles_last   (cycles_last),
    .window_cycles_max    (cycles_max),
    .cycles_max_clear     (cycles_max_clear)
  );

  // --------------------------------------------------------------------------
  // Watchdog and bookkeeping
  // --------------------------------------------------------------------------

  int errors;
  int checks;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, text);
  endtask

  initial begin
    #20ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  logic       bvalid_last;
  logic       rvalid_last;
  logic       bready_last;
  logic       rready_last;
  logic [1:0] bresp_last;
  logic [1:0] rresp_last;
  logic [31:0] rdata_last;
  int         aw_accepted;
  int         ar_accepted;
  int         w_accepted;

  always @(posedge axi_clk) begin
    // no address is taken while the register block is in reset
    if (awvalid && awready && !core_rst_n) fail("AW accepted while the register block is in reset");
    if (arvalid && arready && !core_rst_n) fail("AR accepted while the register block is in reset");
    if (!axi_rst_axi_n && (awready || wready || arready || bvalid || rvalid)) fail("ready or valid during AXI reset");
    if (axi_rst_axi_n && bvalid_last && !bready_last && (!bvalid || bresp != bresp_last)) fail("B response not held");
    if (axi_rst_axi_n && rvalid_last && !rready_last && (!rvalid || rresp != rresp_last || rdata != rdata_last)) fail("R response not held");
    if (rvalid && rresp == SLVERR && rdata != 0) fail("SLVERR read with nonzero data");
    if (awvalid && awready) aw_accepted++;
    if (arvalid && arready) ar_accepted++;
    if (wvalid && wready) w_accepted++;
    bvalid_last <= bvalid;
    rvalid_last <= rvalid;
    bready_last <= bready;
    rready_last <= rready;
    bresp_last  <= bresp;
    rresp_last  <= rresp;
    rdata_last  <= rdata;
  end

  // --------------------------------------------------------------------------
  // Bus master
  // --------------------------------------------------------------------------

  int response_delay;

  task automatic idle_bus();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
    awaddr  = 8'h00;
    araddr  = 8'h00;
    wdata   = 32'd0;
    wstrb   = 4'h0;
  endtask

  task automatic send_aw(input logic [7:0] addr, input int delay);
    repeat (delay) @(posedge axi_clk);
    #1;
    awaddr  = addr;
    awvalid = 1'b1;
    do @(posedge axi_clk); while (!awready);
    #1;
    awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(posedge axi_clk);
    #1;
    wdata  = data;
    wstrb  = strobe;
    wvalid = 1'b1;
    do @(posedge axi_clk); while (!wready);
    #1;
    wvalid = 1'b0;
  endtask

  task automatic send_ar(input logic [7:0] addr, input int delay);
    repeat (delay) @(posedge axi_clk);
    #1;
    araddr  = addr;
    arvalid = 1'b1;
    do @(posedge axi_clk); while (!arready);
    #1;
    arvalid = 1'b0;
  endtask

  task automatic take_b(output logic [1:0] resp);
    repeat (response_delay) @(posedge axi_clk);
    #1;
    bready = 1'b1;
    do @(posedge axi_clk); while (!bvalid);
    resp = bresp;
    #1;
    bready = 1'b0;
  endtask

  task automatic take_r(output logic [1:0] resp, output logic [31:0] data);
    repeat (response_delay) @(posedge axi_clk);
    #1;
    rready = 1'b1;
    do @(posedge axi_clk); while (!rvalid);
    resp = rresp;
    data = rdata;
    #1;
    rready = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int w_delay, output logic [1:0] resp);
    fork
      send_aw(addr, 0);
      send_w(data, strobe, w_delay);
    join
    take_b(resp);
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [1:0] resp, output logic [31:0] data);
    send_ar(addr, 0);
    take_r(resp, data);
  endtask

  task automatic axi_write_read(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] write_resp, output logic [1:0] read_resp,
                                output logic [31:0] read_data);
    fork
      send_aw(addr, 0);
      send_w(data, strobe, 0);
      send_ar(addr, 0);
      take_b(write_resp);
      take_r(read_resp, read_data);
    join
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [1:0] resp_expected,
                             input logic [31:0] data_expected, input string text);
    logic [1:0]  resp;
    logic [31:0] data;
    axi_read(addr, resp, data);
    checks++;
    if (resp !== resp_expected || data !== data_expected)
      fail($sformatf("%s: read %02h gave %0d/%08h, expected %0d/%08h", text, addr, resp, data, resp_expected, data_expected));
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] resp_expected, input string text);
    logic [1:0] resp;
    axi_write(addr, data, strobe, 0, resp);
    checks++;
    if (resp !== resp_expected) fail($sformatf("%s: write %02h gave %0d, expected %0d", text, addr, resp, resp_expected));
  endtask

  task automatic pulse_events(input logic [8:0] mask);
    @(posedge clk);
    #1;
    events = mask;
    @(posedge clk);
    #1;
    events = 9'd0;
    repeat (3) @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    #1;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  logic [7:0]  map_addr   [MAP_SIZE];
  logic [3:0]  map_access [MAP_SIZE];
  logic [31:0] map_reset  [MAP_SIZE];
  logic [31:0] map_mask   [MAP_SIZE];
  string       directory;

  task automatic load_map();
    int file;
    int count;
    file = $fopen({directory, "/regs_map.txt"}, "r");
    if (file == 0) begin
      $display("cannot open %s/regs_map.txt", directory);
      $display("BENCH FAIL");
      $finish;
    end
    for (int index = 0; index < MAP_SIZE; index++) begin
      count = $fscanf(file, "%h %h %h %h\n", map_addr[index], map_access[index], map_reset[index], map_mask[index]);
      if (count != 4) begin
        $display("map file short at entry %0d", index);
        $display("BENCH FAIL");
        $finish;
      end
    end
    $fclose(file);
  endtask

  function automatic logic is_mapped(input logic [7:0] addr);
    for (int index = 0; index < MAP_SIZE; index++) begin
      if (map_addr[index] == {addr[7:2], 2'b00}) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_reset_values(input string text);
    for (int index = 0; index < MAP_SIZE; index++) begin
      expect_read(map_addr[index], OKAY, map_reset[index], text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Edges from the handshake that completes a request to the first edge
  // at which its response can be taken
  task automatic test_latency();
    int cycles;
    fork
      send_ar(8'h00, 0);
      begin
        wait (arvalid);
        cycles = 0;
        do begin
          @(posedge axi_clk);
          cycles++;
        end while (!(arvalid && arready));
        cycles = 0;
        do begin
          @(posedge axi_clk);
          cycles++;
        end while (!rvalid);
      end
    join
    rready = 1'b1;
    @(posedge axi_clk);
    #1;
    rready = 1'b0;
    checks++;
    if (cycles != READ_LATENCY) fail($sformatf("read latency %0d", cycles));
    fork
      send_aw(8'h04, 0);
      send_w(32'h1, 4'hF, 0);
      begin
        do @(posedge axi_clk); while (!(wvalid && wready));
        cycles = 0;
        do begin
          @(posedge axi_clk);
          cycles++;
        end while (!bvalid);
      end
    join
    bready = 1'b1;
    @(posedge axi_clk);
    #1;
    bready = 1'b0;
    checks++;
    if (cycles != WRITE_LATENCY) fail($sformatf("write latency %0d", cycles));
  endtask

  task automatic test_map_access();
    logic [31:0] expected;
    check_reset_values("reset value");
    for (int index = 0; index < MAP_SIZE; index++) begin
      expect_write(map_addr[index], 32'hFFFF_FFFF, 4'hF, OKAY, "write ones");
      expected = (map_access[index] == 1) ? map_mask[index] : ((map_access[index] == 2) ? 32'd0 : map_reset[index]);
      expect_read(map_addr[index], OKAY, expected, "after ones");
      expect_write(map_addr[index], 32'h0000_0000, 4'hF, OKAY, "write zeros");
      expected = (map_access[index] == 1) ? 32'd0 : ((map_access[index] == 2) ? 32'd0 : map_reset[index]);
      expect_read(map_addr[index], OKAY, expected, "after zeros");
    end
    expect_read(8'h03, OKAY, 32'h4F52_5301, "unaligned read");
    for (int addr = 0; addr < 256; addr++) begin
      if (!is_mapped(8'(addr))) begin
        expect_write(8'(addr), 32'h1234_5678, 4'hF, SLVERR, "unmapped write");
        expect_read(8'(addr), SLVERR, 32'd0, "unmapped read");
      end
    end
  endtask

  task automatic test_sequence();
    int          file;
    int          count;
    int          operations;
    int          kind;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  write_expected;
    logic [1:0]  read_expected;
    logic [31:0] data_expected;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] read_data;
    file = $fopen({directory, "/regs_sequence.txt"}, "r");
    if (file == 0) begin
      fail("cannot open the sequence file");
      return;
    end
    operations = 0;
    while (operations < SEQUENCE_MAX) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h\n", kind, addr, data, strobe, write_expected, read_expected, data_expected);
      if (count != 7) break;
      operations++;
      response_delay = operations % 3;
      case (kind)
        OP_WRITE: begin
          axi_write(addr, data, strobe, operations % 4, write_resp);
          checks++;
          if (write_resp !== write_expected) fail($sformatf("sequence %0d write %02h resp %0d", operations, addr, write_resp));
        end
        OP_READ: begin
          expect_read(addr, read_expected, data_expected, $sformatf("sequence %0d", operations));
        end
        OP_EVENT: begin
          pulse_events(data[8:0]);
        end
        OP_WRITE_READ: begin
          axi_write_read(addr, data, strobe, write_resp, read_resp, read_data);
          checks++;
          if (write_resp !== write_expected || read_resp !== read_expected || read_data !== data_expected)
            fail($sformatf("sequence %0d write and read %02h gave %0d %0d %08h", operations, addr, write_resp, read_resp, read_data));
        end
        default: begin
          status = data[6:0];
        end
      endcase
    end
    $fclose(file);
    response_delay = 0;
    if (operations < 100) fail("sequence file too short");
    $display("sequence operations %0d", operations);
  endtask

  // Sweep the event pulse around a counter clear and compare the count with
  // the order seen inside the register block.
  task automatic test_clear_and_event();
    int          clear_cycle;
    int          event_cycle;
    int          cycle;
    int          coincident;
    logic [1:0]  resp;
    logic [31:0] data;
    coincident = 0;
    for (int offset = 0; offset < 12; offset++) begin
      pulse_events(9'h001);
      clear_cycle = -1;
      event_cycle = -1;
      cycle = 0;
      fork
        axi_write(8'h20, 32'h0000_0001, 4'hF, 0, resp);
        begin
          repeat (offset) @(posedge clk);
          #1;
          events[0] = 1'b1;
          @(posedge clk);
          #1;
          events[0] = 1'b0;
        end
        begin
          repeat (40) begin
            @(posedge clk);
            if (u_regs.clear[0]) clear_cycle = cycle;
            if (u_regs.event_q[0]) event_cycle = cycle;
            cycle++;
          end
        end
      join
      axi_read(8'h24, resp, data);
      checks++;
      if (event_cycle == clear_cycle) coincident++;
      if (data !== ((event_cycle >= clear_cycle) ? 32'd1 : 32'd0))
        fail($sformatf("clear/event offset %0d: clear %0d event %0d count %0d", offset, clear_cycle, event_cycle, data));
    end
    if (coincident == 0) fail("clear and event never met in one cycle");
  endtask

  task automatic test_counters();
    logic [1:0]  resp;
    logic [31:0] data;
    expect_write(8'h20, 32'h0000_03FF, 4'hF, OKAY, "clear all");
    for (int index = 0; index < 9; index++) begin
      for (int repeat_count = 0; repeat_count <= index; repeat_count++) pulse_events(9'(1 << index));
    end
    for (int index = 0; index < 9; index++) begin
      expect_read(8'(8'h24 + 4 * index), OKAY, 32'(index + 1), "counter count");
    end

    // wrap
    u_regs.g_counter[4].count = 32'hFFFF_FFFE;
    pulse_events(9'h010);
    expect_read(8'h34, OKAY, 32'hFFFF_FFFF, "counter before wrap");
    pulse_events(9'h010);
    expect_read(8'h34, OKAY, 32'h0000_0000, "counter wrap");

    // clear with a partial strobe: lane 0 off keeps counters 0 to 7
    expect_write(8'h20, 32'h0000_01FF, 4'hE, OKAY, "clear lane 1");
    expect_read(8'h24, OKAY, 32'd1, "lane 0 clear masked");
    expect_read(8'h44, OKAY, 32'd0, "lane 1 clear");

    // window cycles pass straight through; bit 9 gives one clear pulse
    cycles_last = 32'h0001_2345;
    cycles_max  = 32'h0002_3456;
    expect_read(8'h48, OKAY, 32'h0001_2345, "cycles last");
    expect_read(8'h4C, OKAY, 32'h0002_3456, "cycles max");
    fork
      axi_write(8'h20, 32'h0000_0200, 4'hF, 0, resp);
      begin
        int pulses;
        pulses = 0;
        repeat (60) begin
          @(posedge clk);
          if (cycles_max_clear) pulses++;
        end
        checks++;
        if (pulses != 1) fail($sformatf("cycles_max_clear pulses %0d", pulses));
      end
    join
    cycles_last = 32'd0;
    cycles_max  = 32'd0;
    data = 0;
    test_clear_and_event();
  endtask

  // Core reset asserted at every cycle offset of a write (W held back by a
  // few cycles, so offsets fall between AW and W) and of a read.
  task automatic test_core_reset_write(input int w_delay);
    logic [1:0] resp;
    logic [1:0] read_resp;
    logic [31:0] read_data;
    logic       seen;
    int         okay_count;
    int         error_count;
    okay_count = 0;
    error_count = 0;
    for (int offset = 0; offset < 24; offset++) begin
      expect_write(8'h08, 32'h0000_0055, 4'hF, OKAY, "preset threshold");
      seen = 1'b0;
      fork
        axi_write(8'h08, 32'h0000_1234, 4'hF, w_delay, resp);
        begin
          repeat (offset) @(posedge clk);
          core_reset(CORE_RESET);
        end
        begin
          repeat (offset + 8) begin
            @(posedge clk);
            if (cfg_threshold == 16'h1234) seen = 1'b1;
          end
        end
      join
      checks++;
      if (resp == OKAY && !seen) fail($sformatf("core reset offset %0d: write OKAY but never applied", offset));
      if (resp != OKAY && resp != SLVERR) fail("bad write response");
      // wait for release, then access in the first cycle after it ends
      wait (rst_n);
      axi_read(8'h08, read_resp, read_data);
      checks++;
      if (read_resp !== OKAY || read_data !== 32'h0000_0200)
        fail($sformatf("core reset offset %0d: first read after reset %0d/%08h", offset, read_resp, read_data));
      if (resp == OKAY) okay_count++;
      else error_count++;
    end
    checks++;
    if (okay_count == 0 || error_count == 0) fail($sformatf("write offsets gave %0d OKAY and %0d SLVERR", okay_count, error_count));
  endtask

  task automatic test_core_reset_read();
    logic [1:0]  resp;
    logic [31:0] data;
    logic [1:0]  write_resp;
    int          okay_count;
    int          error_count;
    okay_count = 0;
    error_count = 0;
    for (int offset = 0; offset < 20; offset++) begin
      expect_write(8'h0C, 32'h0000_0011, 4'hF, OKAY, "preset overlap");
      fork
        axi_read(8'h0C, resp, data);
        begin
          repeat (offset) @(posedge clk);
          core_reset(CORE_RESET);
        end
      join
      checks++;
      if (!((resp === OKAY && data === 32'h11) || (resp === SLVERR && data === 32'd0)))
        fail($sformatf("core reset read offset %0d: %0d/%08h", offset, resp, data));
      if (resp === OKAY) okay_count++;
      else error_count++;
      wait (rst_n);
      axi_write(8'h0C, 32'h0000_0022, 4'h1, 0, write_resp);
      checks++;
      if (write_resp !== OKAY) fail("first write after core reset");
      expect_read(8'h0C, OKAY, 32'h22, "read after core reset");
    end
    checks++;
    if (okay_count == 0 || error_count == 0) fail($sformatf("read offsets gave %0d OKAY and %0d SLVERR", okay_count, error_count));
  endtask

  // Addresses presented at every clk offset after the reset pin falls, so
  // that some arrive while the reset is on its way to the register block
  task automatic test_core_reset_address_timing();
    logic [1:0]  resp;
    logic [31:0] data;
    for (int delay = 0; delay < 10; delay++) begin
      expect_write(8'h04, 32'h0000_0000, 4'hF, OKAY, "clear enable");
      fork
        core_reset(CORE_RESET);
        begin
          repeat (delay) @(posedge clk);
          axi_read(8'h04, resp, data);
        end
      join
      checks++;
      if (!((resp === OKAY && (data === 32'd0 || data === 32'd1)) || (resp === SLVERR && data === 32'd0)))
        fail($sformatf("read presented %0d cycles into reset: %0d/%08h", delay, resp, data));
      wait (rst_n);
      for (int kind = 0; kind < 2; kind++) begin
        expect_write(8'h04, 32'h0000_0000, 4'hF, OKAY, "clear enable");
        fork
          core_reset(CORE_RESET);
          begin
            repeat (delay) @(posedge clk);
            axi_write(8'h04, 32'h0000_0001, 4'hF, kind, resp);
          end
        join
        wait (rst_n);
        checks++;
        if (resp !== OKAY && resp !== SLVERR) fail("bad write response");
      end
    end
  endtask

  // The address is taken, then the core reset comes and W follows it late.
  task automatic test_core_reset_between_aw_w();
    logic [1:0] resp;
    int         accepted_before;
    for (int gap = 0; gap < 60; gap += 7) begin
      accepted_before = aw_accepted;
      fork
        begin
          time presented;
          send_aw(8'h10, 0);
          repeat (gap) @(posedge axi_clk);
          presented = $time;
          send_w(32'h0000_BEEF, 4'hF, 0);
          checks++;
          if ($time - presented > 3 * 4 * CLK_HALF) fail($sformatf("W after a core reset waited %0t", $time - presented));
          take_b(resp);
        end
        begin
          @(posedge axi_clk);
          wait (aw_accepted > accepted_before);
          checks++;
          if (w_accepted != accepted_before) fail("W taken before its address");
          core_reset(CORE_RESET);
        end
      join
      checks++;
      if (resp !== SLVERR) fail($sformatf("AW, core reset, W after %0d: resp %0d", gap, resp));
      wait (rst_n);
      expect_read(8'h10, OKAY, 32'h10, "sweep stop after reset");
      expect_write(8'h10, 32'h0000_0033, 4'hF, OKAY, "write after case");
      expect_read(8'h10, OKAY, 32'h33, "aligned after case");
    end
  endtask

  // Address and read address taken together, then a core reset
  task automatic test_core_reset_write_read();
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] read_data;
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          fork
            send_aw(8'h14, 0);
            send_ar(8'h14, 0);
            send_w(32'h0000_0777, 4'hF, 3);
          join
          fork
            take_b(write_resp);
            take_r(read_resp, read_data);
          join
        end
        begin
          repeat (offset) @(posedge clk);
          core_reset(CORE_RESET);
        end
      join
      checks++;
      if (read_resp === OKAY && (write_resp !== OKAY || read_data !== 32'h777))
        fail($sformatf("write and read with core reset offset %0d: %0d %0d %08h", offset, write_resp, read_resp, read_data));
      if (read_resp === SLVERR && read_data !== 0) fail("SLVERR with data");
      wait (rst_n);
      expect_read(8'h14, OKAY, 32'h400, "stream2 after reset");
    end
  endtask

  // AXI reset alone: configuration and counters keep their values
  task automatic test_axi_reset();
    logic [1:0] resp;
    logic [31:0] data;
    expect_write(8'h18, 32'hCAFE_0001, 4'hF, OKAY, "floor before AXI reset");
    pulse_events(9'h002);
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          fork
            send_aw(8'h08, 0);
            send_w(32'h0000_4444, 4'h3, 1);
          join_any
        end
        begin
          repeat (offset) @(posedge axi_clk);
          #1;
          axi_rst_n = 1'b0;
          @(posedge axi_clk);
        end
      join
      disable fork;
      #1;
      idle_bus();
      axi_rst_n = 1'b0;
      repeat (AXI_RESET) @(posedge axi_clk);
      #1;
      axi_rst_n = 1'b1;
      // first cycle after the AXI reset ends
      fork
        axi_read(8'h18, resp, data);
        begin
          int edges;
          edges = 0;
          do begin
            @(posedge axi_clk);
            edges++;
          end while (!(arvalid && arready));
          checks++;
          if (edges != AXI_FIRST_ACCEPT) fail($sformatf("first address after AXI reset at edge %0d", edges));
        end
      join
      checks++;
      if (resp !== OKAY || data !== 32'hCAFE_0001) fail($sformatf("floor after AXI reset %0d/%08h", resp, data));
      expect_write(8'h08, 32'h0000_0200, 4'hF, OKAY, "threshold restore");
    end
    expect_read(8'h28, OKAY, 32'd1, "counter kept over AXI reset");
  endtask

  initial begin
    errors = 0;
    checks = 0;
    response_delay = 0;
    aw_accepted = 0;
    ar_accepted = 0;
    w_accepted = 0;
    events = 9'd0;
    status = 7'd0;
    cycles_last = 32'd0;
    cycles_max = 32'd0;
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/control";
    single_reset = $test$plusargs("single_reset");
    load_map();
    idle_bus();

    // Pins start high so that the synchronized resets fall after time 0. A
    // two-state simulator starts them low, and flops on a gated clock would
    // then never see the edge of their asynchronous clear.
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checks++;
    if ((^{awready, wready, arready, bvalid, bresp, rvalid, rresp, rdata, req, ack, ack_error,
                    cfg_enable, cfg_threshold, cfg_overlap_fraction, cfg_sweep_stop, cfg_stream2_fraction,
                    cfg_energy_floor, cycles_max_clear}) === 1'bx)
      fail($sformatf("unknown control output after reset %b%b%b%b%b%b%b %h %b%b%b", awready, wready, arready, bvalid, bresp, rvalid, rresp, rdata, req, ack, ack_error));

    test_latency();
    test_map_access();
    $display("map access done, errors %0d", errors);
    rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    #1;
    rst_n = 1'b1;
    test_sequence();
    $display("sequence done, errors %0d", errors);
    test_counters();
    $display("counters done, errors %0d", errors);
    test_core_reset_write(0);
    test_core_reset_write(5);
    test_core_reset_read();
    test_core_reset_between_aw_w();
    test_core_reset_address_timing();
    test_core_reset_write_read();
    $display("core reset done, errors %0d", errors);
    test_axi_reset();
    $display("AXI reset done, errors %0d", errors);

    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0 && checks > 1000) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
