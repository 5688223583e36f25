// ----------------------------------------------------------------------------
// ors_regs.sv
// Configuration registers, status and event counters
// ----------------------------------------------------------------------------

module ors_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        cfg_enable,
  output logic [15:0] cfg_threshold,
  output logic [7:0]  cfg_overlap_fraction,
  output logic [15:0] cfg_sweep_stop,
  output logic [15:0] cfg_stream2_fraction,
  output logic [31:0] cfg_energy_floor,
  input  logic [3:0]  bank_state,
  input  logic [1:0]  queue_level,
  input  logic        vote_waiting,
  input  logic        ev_window_opened,
  input  logic        ev_overlap,
  input  logic        ev_dropped,
  input  logic        ev_aborted,
  input  logic        ev_message_out,
  input  logic        ev_vote_recovered,
  input  logic        ev_decode_failed,
  input  logic        ev_fifo_overflow,
  input  logic        ev_full_sweep,
  input  logic [31:0] window_cycles_last,
  input  logic [31:0] window_cycles_max,
  output logic        cycles_max_clear
);

  localparam int          COUNTERS        = 9;
  localparam logic [31:0] ID_VALUE        = 32'h4F52_5301;
  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL    = 8'h04;
  localparam logic [7:0]  ADDR_THRESHOLD  = 8'h08;
  localparam logic [7:0]  ADDR_OVERLAP    = 8'h0C;
  localparam logic [7:0]  ADDR_SWEEP_STOP = 8'h10;
  localparam logic [7:0]  ADDR_STREAM2    = 8'h14;
  localparam logic [7:0]  ADDR_FLOOR      = 8'h18;
  localparam logic [7:0]  ADDR_STATUS     = 8'h1C;
  localparam logic [7:0]  ADDR_CLEAR      = 8'h20;
  localparam logic [7:0]  ADDR_COUNTER0   = 8'h24;
  localparam logic [7:0]  ADDR_CYC_LAST   = 8'h48;
  localparam logic [7:0]  ADDR_CYC_MAX    = 8'h4C;

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  // The request comes from axi_clk flops; the clocks are related, so req is
  // sampled directly. One access per rising req, acknowledged a cycle later.
  logic        start;
  logic        start_write;
  logic [9:0]  clear_lanes;
  logic [7:0]  word_addr;

  // The two low address bits are ignored
  assign word_addr   = {req_addr[7:2], 2'b00};
  assign start       = req & ~ack;
  assign start_write = start & req_write;

  assign clear_lanes = {{2{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  // Byte lanes of the wide registers, one clock gate each
  localparam int BYTES = 11;
  localparam logic [8*BYTES-1:0] BYTE_ADDR  = {ADDR_FLOOR, ADDR_FLOOR, ADDR_FLOOR, ADDR_FLOOR,
                                               ADDR_STREAM2, ADDR_STREAM2,
                                               ADDR_SWEEP_STOP, ADDR_SWEEP_STOP,
                                               ADDR_OVERLAP,
                                               ADDR_THRESHOLD, ADDR_THRESHOLD};
  localparam logic [2*BYTES-1:0] BYTE_LANE  = {2'd3, 2'd2, 2'd1, 2'd0,
                                               2'd1, 2'd0,
                                               2'd1, 2'd0,
                                               2'd0,
                                               2'd1, 2'd0};
  localparam logic [8*BYTES-1:0] BYTE_RESET = {8'h00, 8'h00, 8'h10, 8'h00,
                                               8'h04, 8'h00,
                                               8'h00, 8'h10,
                                               8'h80,
                                               8'h02, 8'h00};

  logic                  write_control;
  logic [BYTES-1:0][7:0] config_byte;

  assign write_control = start_write & (word_addr == ADDR_CONTROL) & req_wstrb[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
    end else if (write_control) begin
      cfg_enable <= req_wdata[0];
    end
  end

  for (genvar index = 0; index < BYTES; index++) begin : g_byte
    logic       byte_write;
    logic       byte_clk;
    logic [7:0] value;

    assign byte_write = start_write & (word_addr == BYTE_ADDR[8*index +: 8]) & req_wstrb[BYTE_LANE[2*index +: 2]];

    ors_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (byte_write),
      .scan_en (scan_en),
      .clk_out (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= BYTE_RESET[8*index +: 8];
      end else begin
        value <= req_wdata[8*BYTE_LANE[2*index +: 2] +: 8];
      end
    end

    assign config_byte[index] = value;
  end

  assign cfg_threshold        = {config_byte[1], config_byte[0]};
  assign cfg_overlap_fraction = config_byte[2];
  assign cfg_sweep_stop       = {config_byte[4], config_byte[3]};
  assign cfg_stream2_fraction = {config_byte[6], config_byte[5]};
  assign cfg_energy_floor     = {config_byte[10], config_byte[9], config_byte[8], config_byte[7]};

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Events are registered once here because their sources are spread over
  // the whole block. A clear and an event in one cycle leaves the count at 1.
  logic [COUNTERS-1:0]       event_in;
  logic [COUNTERS-1:0]       event_q;
  logic [COUNTERS:0]         clear;
  logic [COUNTERS-1:0]       counter_clk;
  logic [COUNTERS-1:0][31:0] counter;

  assign event_in = {ev_full_sweep,
                     ev_fifo_overflow,
                     ev_decode_failed,
                     ev_vote_recovered,
                     ev_message_out,
                     ev_aborted,
                     ev_dropped,
                     ev_overlap,
                     ev_window_opened};

  assign clear = {10{start_write & (word_addr == ADDR_CLEAR)}} & req_wdata[9:0] & clear_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q          <= '0;
      cycles_max_clear <= 1'b0;
    end else begin
      event_q          <= event_in;
      cycles_max_clear <= clear[COUNTERS];
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    ors_clock_gate u_counter_gate (
      .clk_in  (clk),
      .enable  (event_q[index] | clear[index]),
      .scan_en (scan_en),
      .clk_out (counter_clk[index])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear[index]) begin
        count <= {31'd0, event_q[index]};
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_miss;
  logic        mapped_counter;
  logic [3:0]  counter_index;
  logic        ack_clk;

  assign counter_index  = 4'(word_addr[5:2] - 4'd9);
  assign mapped_counter = (word_addr >= ADDR_COUNTER0) & (word_addr < ADDR_CYC_LAST);

  // A write to a read-only register is ignored and answered OKAY, so the
  // same decode gives the error for reads and writes.
  always_comb begin
    read_value = 32'd0;
    read_miss  = 1'b0;
    if (mapped_counter) begin
      read_value = counter[counter_index];
    end else begin
      case (word_addr)
        ADDR_ID:         read_value = ID_VALUE;
        ADDR_CONTROL:    read_value = {31'd0, cfg_enable};
        ADDR_THRESHOLD:  read_value = {16'd0, cfg_threshold};
        ADDR_OVERLAP:    read_value = {24'd0, cfg_overlap_fraction};
        ADDR_SWEEP_STOP: read_value = {16'd0, cfg_sweep_stop};
        ADDR_STREAM2:    read_value = {16'd0, cfg_stream2_fraction};
        ADDR_FLOOR:      read_value = cfg_energy_floor;
        ADDR_STATUS:     read_value = {25'd0, vote_waiting, queue_level, bank_state};
        ADDR_CLEAR:      read_value = 32'd0;
        ADDR_CYC_LAST:   read_value = window_cycles_last;
        ADDR_CYC_MAX:    read_value = window_cycles_max;
        default:         read_miss  = 1'b1;
      endcase
    end
  end

  ors_clock_gate u_ack_gate (
    .clk_in  (clk),
    .enable  (start),
    .scan_en (scan_en),
    .clk_out (ack_clk)
  );

  always_ff @(posedge ack_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata <= 32'd0;
      ack_error <= 1'b0;
    end else begin
      ack_rdata <= req_write ? 32'd0 : read_value;
      ack_error <= read_miss;
    end
  end

endmodule
