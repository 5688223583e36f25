// ----------------------------------------------------------------------------
// ors.sv
// Overlapped-reply separator top level
// ----------------------------------------------------------------------------

module ors #(
  parameter int MAC_LANES = 1
) (
  input  logic         smp_clk,
  input  logic         smp_rst_n,
  input  logic         smp_valid,
  input  logic [63:0]  smp_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         clk,
  input  logic         rst_n,
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [159:0] msg_data,
  input  logic [31:0]  time_count,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // --------------------------------------------------------------------------
  // Scan ports
  // --------------------------------------------------------------------------

  // The chains are stitched after placement, so scan_in stays unread here.
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_rst_early_n;
  logic core_rst_n;
  logic smp_rst_core_n;
  logic smp_rst_smp_n;
  logic core_rst_smp_n;
  logic axi_rst_axi_n;
  logic fifo_smp_rst_n;
  logic fifo_core_rst_n;

  // The core reset passes two synchronizers in series. The bus interface
  // sees the first one, so its readies fall before the register block
  // enters reset, and rise only after the second one releases it.
  ors_reset_sync u_rst_core_early (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_early_n)
  );

  ors_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (core_rst_early_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ors_reset_sync u_rst_smp_core (
    .clk       (clk),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_core_n)
  );

  ors_reset_sync u_rst_smp_smp (
    .clk       (smp_clk),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_smp_n)
  );

  ors_reset_sync u_rst_core_smp (
    .clk       (smp_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_smp_n)
  );

  ors_reset_sync u_rst_axi (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_axi_n)
  );

  assign fifo_smp_rst_n  = smp_rst_smp_n & core_rst_smp_n;
  assign fifo_core_rst_n = core_rst_n & smp_rst_core_n;

  // --------------------------------------------------------------------------
  // Time count input register
  // --------------------------------------------------------------------------

  logic [31:0] time_count_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_count_q <= 32'd0;
    end else begin
      time_count_q <= time_count;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration, status and events
  // --------------------------------------------------------------------------

  logic        cfg_enable;
  logic [15:0] cfg_threshold;
  logic [7:0]  cfg_overlap_fraction;
  logic [15:0] cfg_sweep_stop;
  logic [15:0] cfg_stream2_fraction;
  logic [31:0] cfg_energy_floor;
  logic [3:0]  bank_state;
  logic [1:0]  queue_level;
  logic        vote_busy;
  logic        vote_waiting;
  logic        ev_window_opened;
  logic        ev_overlap;
  logic        ev_dropped;
  logic        ev_aborted;
  logic        ev_message_out;
  logic        ev_vote_recovered;
  logic        ev_decode_failed;
  logic        ev_fifo_overflow;
  logic        ev_full_sweep;
  logic [31:0] window_cycles_last;
  logic [31:0] window_cycles_max;
  logic        cycles_max_clear;

  // --------------------------------------------------------------------------
  // Sample input and preamble detector
  // --------------------------------------------------------------------------

  logic        sample_ready;
  logic        sample_valid;
  logic [63:0] sample_data;
  logic        det_valid;
  logic [6:0]  det_lag;
  logic [31:0] det_stamp;
  logic        det_overlap;

  ors_sample_in u_sample_in (
    .smp_clk         (smp_clk),
    .smp_side_rst_n  (fifo_smp_rst_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .clk             (clk),
    .core_side_rst_n (fifo_core_rst_n),
    .scan_en         (scan_en),
    .sample_ready    (sample_ready),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .overflow_event  (ev_fifo_overflow)
  );

  // The peak level is kept inside the detector for the overlap rule only.
  /* verilator lint_off PINCONNECTEMPTY */
  ors_preamble u_preamble (
    .clk                  (clk),
    .rst_n                (fifo_core_rst_n),
    .scan_en              (scan_en),
    .cfg_enable           (cfg_enable),
    .cfg_threshold        (cfg_threshold),
    .cfg_overlap_fraction (cfg_overlap_fraction),
    .time_count_q         (time_count_q),
    .sample_valid         (sample_valid),
    .sample_data          (sample_data),
    .sample_ready         (sample_ready),
    .det_valid            (det_valid),
    .det_lag              (det_lag),
    .det_stamp            (det_stamp),
    .det_peak             (),
    .det_overlap          (det_overlap)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Window control and banks
  // --------------------------------------------------------------------------

  logic [1:0]       seq_take;
  logic [1:0]       seq_release;
  logic [1:0]       bank_wr_en;
  logic [9:0]       wr_pos;
  logic [1:0]       win_ready;
  logic [1:0][9:0]  win_start;
  logic [1:0][31:0] win_stamp;
  logic [1:0]       win_overlap;
  logic             win_order;
  logic [1:0]       rd_en;
  logic [9:0]       rd_pos;
  logic [1:0]       bank_rd_valid;
  logic [1:0][63:0] bank_rd_data;

  ors_window u_window (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sample_valid     (sample_valid),
    .det_valid        (det_valid),
    .det_lag          (det_lag),
    .det_stamp        (det_stamp),
    .det_overlap      (det_overlap),
    .smp_abort        (~smp_rst_core_n),
    .seq_take         (seq_take),
    .seq_release      (seq_release),
    .bank_wr_en       (bank_wr_en),
    .wr_pos           (wr_pos),
    .win_ready        (win_ready),
    .win_start        (win_start),
    .win_stamp        (win_stamp),
    .win_overlap      (win_overlap),
    .win_order        (win_order),
    .ev_window_opened (ev_window_opened),
    .ev_overlap       (ev_overlap),
    .ev_dropped       (ev_dropped),
    .ev_aborted       (ev_aborted),
    .bank_state       (bank_state)
  );

  ors_bank u_bank0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_en    (bank_wr_en[0]),
    .wr_pos   (wr_pos),
    .wr_data  (sample_data),
    .rd_en    (rd_en[0]),
    .rd_pos   (rd_pos),
    .rd_valid (bank_rd_valid[0]),
    .rd_data  (bank_rd_data[0])
  );

  ors_bank u_bank1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_en    (bank_wr_en[1]),
    .wr_pos   (wr_pos),
    .wr_data  (sample_data),
    .rd_en    (rd_en[1]),
    .rd_pos   (rd_pos),
    .rd_valid (bank_rd_valid[1]),
    .rd_data  (bank_rd_data[1])
  );

  // --------------------------------------------------------------------------
  // Sequencer and MAC array
  // --------------------------------------------------------------------------

  logic              mac_mode;
  logic              mac_clear;
  logic              jac_start;
  logic              jac_done;
  logic [2:0]        sweeps_used;
  logic [4:0]        block_exponent;
  logic              vec_start;
  logic              vec_done;
  logic              dec_start;
  logic              vote_start;
  logic [31:0]       vote_stamp;
  logic              vote_overlap;
  logic [3:0][27:0]  cov_diag;
  logic [5:0][27:0]  cov_off_re;
  logic [5:0][27:0]  cov_off_im;
  logic              app_valid;
  logic [15:0]       app_y1_re;
  logic [15:0]       app_y1_im;
  logic [15:0]       app_y2_re;
  logic [15:0]       app_y2_im;
  logic [7:0]        app_raw1_re;
  logic [7:0]        app_raw1_im;
  logic [7:0]        app_raw2_re;
  logic [7:0]        app_raw2_im;
  logic [3:0][17:0]  w1_re;
  logic [3:0][17:0]  w1_im;
  logic [3:0][17:0]  w2_re;
  logic [3:0][17:0]  w2_im;
  logic [1:0]        raw1_index;
  logic [1:0]        raw2_index;
  logic              stream2_enable;

  ors_seq #(
    .MAC_LANES (MAC_LANES)
  ) u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .win_ready          (win_ready),
    .win_order          (win_order),
    .win_start          (win_start),
    .win_stamp          (win_stamp),
    .win_overlap        (win_overlap),
    .seq_take           (seq_take),
    .seq_release        (seq_release),
    .rd_en              (rd_en),
    .rd_pos             (rd_pos),
    .mac_mode           (mac_mode),
    .mac_clear          (mac_clear),
    .jac_start          (jac_start),
    .jac_done           (jac_done),
    .sweeps_used        (sweeps_used),
    .vec_start          (vec_start),
    .vec_done           (vec_done),
    .vote_busy          (vote_busy),
    .dec_start          (dec_start),
    .vote_start         (vote_start),
    .vote_stamp         (vote_stamp),
    .vote_overlap       (vote_overlap),
    .ev_full_sweep      (ev_full_sweep),
    .window_cycles_last (window_cycles_last),
    .window_cycles_max  (window_cycles_max),
    .cycles_max_clear   (cycles_max_clear)
  );

  ors_mac_array #(
    .MAC_LANES (MAC_LANES)
  ) u_mac (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .mac_mode      (mac_mode),
    .mac_clear     (mac_clear),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_data  (bank_rd_data),
    .w1_re         (w1_re),
    .w1_im         (w1_im),
    .w2_re         (w2_re),
    .w2_im         (w2_im),
    .raw1_index    (raw1_index),
    .raw2_index    (raw2_index),
    .cov_diag      (cov_diag),
    .cov_off_re    (cov_off_re),
    .cov_off_im    (cov_off_im),
    .app_valid     (app_valid),
    .app_y1_re     (app_y1_re),
    .app_y1_im     (app_y1_im),
    .app_y2_re     (app_y2_re),
    .app_y2_im     (app_y2_im),
    .app_raw1_re   (app_raw1_re),
    .app_raw1_im   (app_raw1_im),
    .app_raw2_re   (app_raw2_re),
    .app_raw2_im   (app_raw2_im)
  );

  // --------------------------------------------------------------------------
  // Jacobi engine and vector unit
  // --------------------------------------------------------------------------

  logic [3:0][17:0]  lambda;
  logic [15:0][17:0] v_re;
  logic [15:0][17:0] v_im;

  ors_jacobi u_jacobi (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (jac_start),
    .cov_diag       (cov_diag),
    .cov_off_re     (cov_off_re),
    .cov_off_im     (cov_off_im),
    .cfg_sweep_stop (cfg_sweep_stop),
    .jac_done       (jac_done),
    .lambda         (lambda),
    .v_re           (v_re),
    .v_im           (v_im),
    .sweeps_used    (sweeps_used),
    .block_exponent (block_exponent)
  );

  // The two largest eigenvalues have no consumer outside the vector unit.
  /* verilator lint_off PINCONNECTEMPTY */
  ors_vector u_vector (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .start                (vec_start),
    .lambda               (lambda),
    .v_re                 (v_re),
    .v_im                 (v_im),
    .cov_diag             (cov_diag),
    .cfg_stream2_fraction (cfg_stream2_fraction),
    .vec_done             (vec_done),
    .w1_re                (w1_re),
    .w1_im                (w1_im),
    .w2_re                (w2_re),
    .w2_im                (w2_im),
    .lambda1              (),
    .lambda2              (),
    .stream2_enable       (stream2_enable),
    .raw1_index           (raw1_index),
    .raw2_index           (raw2_index)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // PPM decoders
  // --------------------------------------------------------------------------

  // Decoder inputs: stream 1, stream 2 or the second raw channel, and the
  // strongest raw channel. Raw samples are sign-extended and shifted left 4,
  // the streams' scale of 16 per input LSB.
  logic [2:0][15:0]  decoder_re;
  logic [2:0][15:0]  decoder_im;
  logic [15:0]       raw1_re_wide;
  logic [15:0]       raw1_im_wide;
  logic [15:0]       raw2_re_wide;
  logic [15:0]       raw2_im_wide;
  logic              dec_done;
  logic [2:0][111:0] cand;
  logic [2:0]        crc_ok;
  logic [31:0]       energy1;

  assign raw1_re_wide = {{4{app_raw1_re[7]}}, app_raw1_re, 4'd0};
  assign raw1_im_wide = {{4{app_raw1_im[7]}}, app_raw1_im, 4'd0};
  assign raw2_re_wide = {{4{app_raw2_re[7]}}, app_raw2_re, 4'd0};
  assign raw2_im_wide = {{4{app_raw2_im[7]}}, app_raw2_im, 4'd0};

  assign decoder_re[0] = app_y1_re;
  assign decoder_im[0] = app_y1_im;
  assign decoder_re[1] = stream2_enable ? app_y2_re : raw2_re_wide;
  assign decoder_im[1] = stream2_enable ? app_y2_im : raw2_im_wide;
  assign decoder_re[2] = raw1_re_wide;
  assign decoder_im[2] = raw1_im_wide;

  // The decoders share dec_start and in_valid and finish together, so only
  // decoder 0 reports done, and only decoder 1's energy is used.
  /* verilator lint_off PINCONNECTEMPTY */
  ors_ppm u_ppm0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .dec_start (dec_start),
    .in_valid  (app_valid),
    .in_re     (decoder_re[0]),
    .in_im     (decoder_im[0]),
    .dec_done  (dec_done),
    .cand      (cand[0]),
    .crc_ok    (crc_ok[0]),
    .energy    ()
  );

  ors_ppm u_ppm1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .dec_start (dec_start),
    .in_valid  (app_valid),
    .in_re     (decoder_re[1]),
    .in_im     (decoder_im[1]),
    .dec_done  (),
    .cand      (cand[1]),
    .crc_ok    (crc_ok[1]),
    .energy    (energy1)
  );

  ors_ppm u_ppm2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .dec_start (dec_start),
    .in_valid  (app_valid),
    .in_re     (decoder_re[2]),
    .in_im     (decoder_im[2]),
    .dec_done  (),
    .cand      (cand[2]),
    .crc_ok    (crc_ok[2]),
    .energy    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Vote and output queue
  // --------------------------------------------------------------------------

  logic         push_valid;
  logic [159:0] push_data;
  logic         push_ready;

  ors_vote u_vote (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_energy_floor    (cfg_energy_floor),
    .dec_done            (dec_done),
    .vote_start          (vote_start),
    .vote_stamp          (vote_stamp),
    .vote_overlap        (vote_overlap),
    .vote_stream2_enable (stream2_enable),
    .vote_sweeps         (sweeps_used),
    .vote_raw1_index     (raw1_index),
    .vote_block_exponent (block_exponent),
    .cand0               (cand[0]),
    .cand1               (cand[1]),
    .cand2               (cand[2]),
    .crc_ok0             (crc_ok[0]),
    .crc_ok1             (crc_ok[1]),
    .crc_ok2             (crc_ok[2]),
    .energy1             (energy1),
    .push_valid          (push_valid),
    .push_data           (push_data),
    .push_ready          (push_ready),
    .vote_busy           (vote_busy),
    .ev_message_out      (ev_message_out),
    .ev_vote_recovered   (ev_vote_recovered),
    .ev_decode_failed    (ev_decode_failed)
  );

  ors_msg_out u_msg_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .push_ready  (push_ready),
    .msg_valid   (msg_valid),
    .msg_data    (msg_data),
    .msg_ready   (msg_ready),
    .queue_level (queue_level)
  );

  // Vote holds a message the full queue cannot take
  assign vote_waiting = push_valid & ~push_ready;

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------

  logic        req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  ors_axi u_axi (
    .axi_clk          (axi_clk),
    .rst_n            (axi_rst_axi_n),
    .scan_en          (scan_en),
    .core_rst_early_n (core_rst_early_n),
    .core_rst_n       (core_rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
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
    .scan_en              (scan_en),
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
    .bank_state           (bank_state),
    .queue_level          (queue_level),
    .vote_waiting         (vote_waiting),
    .ev_window_opened     (ev_window_opened),
    .ev_overlap           (ev_overlap),
    .ev_dropped           (ev_dropped),
    .ev_aborted           (ev_aborted),
    .ev_message_out       (ev_message_out),
    .ev_vote_recovered    (ev_vote_recovered),
    .ev_decode_failed     (ev_decode_failed),
    .ev_fifo_overflow     (ev_fifo_overflow),
    .ev_full_sweep        (ev_full_sweep),
    .window_cycles_last   (window_cycles_last),
    .window_cycles_max    (window_cycles_max),
    .cycles_max_clear     (cycles_max_clear)
  );

endmodule
