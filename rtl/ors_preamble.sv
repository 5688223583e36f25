// ----------------------------------------------------------------------------
// ors_preamble.sv
// Preamble correlator, peak search and overlap rule
// ----------------------------------------------------------------------------

module ors_preamble (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_threshold,
  input  logic [7:0]  cfg_overlap_fraction,
  input  logic [31:0] time_count_q,
  input  logic        sample_valid,
  input  logic [63:0] sample_data,
  output logic        sample_ready,
  output logic        det_valid,
  output logic [6:0]  det_lag,
  output logic [31:0] det_stamp,
  output logic [15:0] det_peak,
  output logic        det_overlap
);

  localparam int HISTORY         = 64;
  localparam int WINDOW_SAMPLES  = 960;
  localparam int DATA_SAMPLES    = 896;
  localparam int FLOOR_RISE      = 10;

  // --------------------------------------------------------------------------
  // Step sequencer
  // --------------------------------------------------------------------------

  // Step 0 is the sample_valid cycle, steps 1 to 6 follow. The FIFO pops only
  // in step 6 or while idle, so sample_data stays put through step 1.
  logic       busy;
  logic [2:0] step;
  logic       step0;
  logic       step1;
  logic       step2;
  logic       step3;
  logic       step4;
  logic       step5;
  logic       step6;
  logic       busy_next;
  logic [2:0] step_next;

  assign step0 = sample_valid;

  assign busy_next = sample_valid || (busy && !step6);
  assign step_next = sample_valid ? 3'd1 : step + 3'd1;

  // The step flags are decoded from the next step into their own flops, so
  // every step-dependent select starts at a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      step         <= 3'd0;
      step1        <= 1'b0;
      step2        <= 1'b0;
      step3        <= 1'b0;
      step4        <= 1'b0;
      step5        <= 1'b0;
      step6        <= 1'b0;
      sample_ready <= 1'b0;
    end else begin
      busy         <= busy_next;
      step         <= busy_next ? step_next : 3'd0;
      step1        <= busy_next && (step_next == 3'd1);
      step2        <= busy_next && (step_next == 3'd2);
      step3        <= busy_next && (step_next == 3'd3);
      step4        <= busy_next && (step_next == 3'd4);
      step5        <= busy_next && (step_next == 3'd5);
      step6        <= busy_next && (step_next == 3'd6);
      sample_ready <= !busy_next || (step_next == 3'd6);
    end
  end

  // --------------------------------------------------------------------------
  // Channel magnitude
  // --------------------------------------------------------------------------

  logic [15:0] pair_word [2];
  logic [7:0]  abs_real [2];
  logic [7:0]  abs_imag [2];
  logic [7:0]  larger [2];
  logic [6:0]  smaller_half [2];
  logic [9:0]  magnitude;
  logic        abs_clk;
  logic        magnitude_clk;

  // Each channel's larger component and half the smaller one are registered
  // first, so the sum of a pair and the running magnitude fit one cycle.
  always_comb begin
    pair_word[0] = step0 ? sample_data[15:0]  : sample_data[47:32];
    pair_word[1] = step0 ? sample_data[31:16] : sample_data[63:48];
    for (int pair = 0; pair < 2; pair++) begin
      abs_real[pair] = pair_word[pair][7]  ? 8'd0 - pair_word[pair][7:0]  : pair_word[pair][7:0];
      abs_imag[pair] = pair_word[pair][15] ? 8'd0 - pair_word[pair][15:8] : pair_word[pair][15:8];
    end
  end

  ors_clock_gate u_abs_gate (
    .clk_in  (clk),
    .enable  (step0 || step1),
    .scan_en (scan_en),
    .clk_out (abs_clk)
  );

  always_ff @(posedge abs_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 2; pair++) begin
        larger[pair]       <= 8'd0;
        smaller_half[pair] <= 7'd0;
      end
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if (abs_real[pair] > abs_imag[pair]) begin
          larger[pair]       <= abs_real[pair];
          smaller_half[pair] <= abs_imag[pair][7:1];
        end else begin
          larger[pair]       <= abs_imag[pair];
          smaller_half[pair] <= abs_real[pair][7:1];
        end
      end
    end
  end

  ors_clock_gate u_magnitude_gate (
    .clk_in  (clk),
    .enable  (step1 || step2),
    .scan_en (scan_en),
    .clk_out (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= 10'd0;
    end else begin
      magnitude <= (step1 ? 10'd0 : magnitude)
                 + {2'b00, larger[0]} + {3'b000, smaller_half[0]}
                 + {2'b00, larger[1]} + {3'b000, smaller_half[1]};
    end
  end

  // --------------------------------------------------------------------------
  // Magnitude history
  // --------------------------------------------------------------------------

  // Ages 0-7 hold the newest bit of an open window, whose stronger half may
  // be rewritten in step 4, so they are kept apart from the older ages.
  logic [9:0] history [HISTORY];
  logic [9:0] history_low [4];
  logic [9:0] history_high [4];
  logic [9:0] history_far [HISTORY - 8];
  logic [9:0] removed [4];
  logic [9:0] removed_next [4];
  logic [9:0]  low_residual [4];
  logic [9:0]  low_removed [4];
  logic [10:0] low_above [4];
  logic [9:0]  high_residual [4];
  logic [9:0]  high_removed [4];
  logic [10:0] high_above [4];
  logic [9:0]  floor_sample;
  logic       fix_low;
  logic       fix_high;
  logic       history_far_clk;
  logic       history_low_clk;
  logic       history_high_clk;

  always_comb begin
    for (int age = 0; age < 4; age++) begin
      history[age]     = history_low[age];
      history[age + 4] = history_high[age];
    end
    for (int age = 8; age < HISTORY; age++) begin
      history[age] = history_far[age - 8];
    end
  end

  ors_clock_gate u_history_far_gate (
    .clk_in  (clk),
    .enable  (step3),
    .scan_en (scan_en),
    .clk_out (history_far_clk)
  );

  ors_clock_gate u_history_low_gate (
    .clk_in  (clk),
    .enable  (step3 || (step4 && fix_low)),
    .scan_en (scan_en),
    .clk_out (history_low_clk)
  );

  ors_clock_gate u_history_high_gate (
    .clk_in  (clk),
    .enable  (step3 || (step4 && fix_high)),
    .scan_en (scan_en),
    .clk_out (history_high_clk)
  );

  always_ff @(posedge history_far_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age < HISTORY - 8; age++) begin
        history_far[age] <= 10'd0;
      end
    end else begin
      history_far[0] <= history_high[3];
      for (int age = 1; age < HISTORY - 8; age++) begin
        history_far[age] <= history_far[age - 1];
      end
    end
  end

  always_ff @(posedge history_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age < 4; age++) begin
        history_low[age] <= 10'd0;
      end
    end else if (step3) begin
      history_low[0] <= magnitude;
      for (int age = 1; age < 4; age++) begin
        history_low[age] <= history_low[age - 1];
      end
    end else begin
      for (int age = 0; age < 4; age++) begin
        history_low[age] <= low_residual[age];
      end
    end
  end

  always_ff @(posedge history_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age < 4; age++) begin
        history_high[age] <= 10'd0;
      end
    end else if (step3) begin
      history_high[0] <= history_low[3];
      for (int age = 1; age < 4; age++) begin
        history_high[age] <= history_high[age - 1];
      end
    end else begin
      for (int age = 0; age < 4; age++) begin
        history_high[age] <= high_residual[age];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Running sums
  // --------------------------------------------------------------------------

  // Pulse slots sit at ages 24-27, 32-35, 52-55 and 60-63 after the shift, so
  // each slot takes the sample one age younger and drops the one leaving it.
  logic        [13:0] pulse_sum;
  logic        [15:0] total_sum;
  logic        [9:0]  pulse_entering;
  logic        [9:0]  pulse_leaving;
  logic        [15:0] total_less_oldest;
  logic        [15:0] total_next;
  logic signed [16:0] score;
  logic               pulse_clk;
  logic               total_less_clk;
  logic               total_clk;

  always_comb begin
    case ({step3, step2, step1})
      3'b001:  pulse_entering = history[51];
      3'b010:  pulse_entering = history[31];
      3'b100:  pulse_entering = history[23];
      default: pulse_entering = history[59];
    endcase
    case ({step3, step2, step1})
      3'b001:  pulse_leaving = history[55];
      3'b010:  pulse_leaving = history[35];
      3'b100:  pulse_leaving = history[27];
      default: pulse_leaving = history[63];
    endcase
  end

  ors_clock_gate u_pulse_gate (
    .clk_in  (clk),
    .enable  (step0 || step1 || step2 || step3),
    .scan_en (scan_en),
    .clk_out (pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_sum <= 14'd0;
    end else begin
      pulse_sum <= pulse_sum + {4'd0, pulse_entering} - {4'd0, pulse_leaving};
    end
  end

  // The earlier pulse pair (ages 52-55 and 60-63) takes the taps of steps 0
  // and 1; the later pair is the rest of the pulse sum.
  logic [12:0] earlier_pair;
  logic [13:0] later_pair;
  logic        pair_clk;

  ors_clock_gate u_pair_gate (
    .clk_in  (clk),
    .enable  (step0 || step1),
    .scan_en (scan_en),
    .clk_out (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      earlier_pair <= 13'd0;
    end else begin
      earlier_pair <= earlier_pair + {3'd0, pulse_entering} - {3'd0, pulse_leaving};
    end
  end

  assign later_pair = pulse_sum - {1'b0, earlier_pair};

  // Quiet ages 0-23 and 37-50: the new sample and age 36 enter in step 3 as
  // ages 23 and 50 leave, and the residual's removed amounts are taken off in
  // step 4.
  logic [15:0] quiet_sum;
  logic [11:0] removed_total;
  logic        quiet_clk;

  assign removed_total = {2'd0, removed_next[0]} + {2'd0, removed_next[1]}
                       + {2'd0, removed_next[2]} + {2'd0, removed_next[3]};

  ors_clock_gate u_quiet_gate (
    .clk_in  (clk),
    .enable  (step3 || step4),
    .scan_en (scan_en),
    .clk_out (quiet_clk)
  );

  always_ff @(posedge quiet_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_sum <= 16'd0;
    end else if (step3) begin
      quiet_sum <= quiet_sum + {6'd0, magnitude} - {6'd0, history[23]}
                 + {6'd0, history[36]} - {6'd0, history[50]};
    end else begin
      quiet_sum <= quiet_sum - {4'd0, removed_total};
    end
  end

  // The oldest sample is taken off in step 2, and the new one is added by the
  // score in step 4. The total is rewritten in step 6 as 4 x pulse - score,
  // which equals the total less the removed amounts.
  ors_clock_gate u_total_less_gate (
    .clk_in  (clk),
    .enable  (step2),
    .scan_en (scan_en),
    .clk_out (total_less_clk)
  );

  always_ff @(posedge total_less_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_less_oldest <= 16'd0;
    end else begin
      total_less_oldest <= total_sum - {6'd0, history[HISTORY - 1]};
    end
  end

  assign total_next = {pulse_sum, 2'b00} - score[15:0];

  ors_clock_gate u_total_gate (
    .clk_in  (clk),
    .enable  (step6),
    .scan_en (scan_en),
    .clk_out (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_sum <= 16'd0;
    end else begin
      total_sum <= total_next;
    end
  end

  // --------------------------------------------------------------------------
  // Open window and half-bit sums
  // --------------------------------------------------------------------------

  logic        searching;
  logic [5:0]  search_count;
  logic        search_overlap;
  logic        search_limited;
  logic        search_end;
  logic [15:0] before_peak;
  logic [15:0] after_peak;
  logic        separated;
  logic        absorbed;
  logic        above_guard;
  logic        candidate_strict;
  logic [6:0]  since_candidate;
  logic [31:0] arrival_stamp;
  logic [31:0] candidate_stamp;
  logic [15:0] window_limit;
  logic [16:0] strict_limit;
  logic [16:0] overlap_limit;
  logic        search_last;
  logic        above_limit;
  logic        strict_span;
  logic [16:0] normal_limit;
  logic        above_threshold;
  logic        above_candidate;
  logic        blocked;
  logic        crossing;
  logic        take;
  logic        strict_next;
  logic        stamp_clk;
  logic        candidate_clk;
  logic        detect_clk;

  logic        window_open;
  logic [9:0]  window_position;
  logic [9:0]  window_level;
  logic [15:0] window_peak;
  logic [6:0]  window_corrected;
  logic        window_overlap;
  logic        window_absorbed;
  logic [11:0] first_half;
  logic [11:0] second_half;
  logic        bit_complete;
  logic [9:0]  position_next;
  logic        open_next;
  logic        window_closing;
  logic        data_sample;
  logic signed [12:0] first_lead;
  logic signed [12:0] weak_room;
  logic signed [12:0] strong_room;
  logic        first_stronger;
  logic        first_below_weak;
  logic        first_below_strong;
  logic        second_below_weak;
  logic        second_below_strong;
  logic        bit_ending;
  logic [11:0] weak_limit;
  logic [11:0] strong_limit;
  logic        fix_allowed;
  logic        detect_now;
  logic [6:0]  lag;
  logic [9:0]  candidate_level;
  logic [9:0]  candidate_clean;
  logic [13:0] clean_pulse;
  logic [15:0] candidate_peak;
  logic        window_clk;
  logic        half_clk;

  assign position_next  = window_position + 10'd1;
  assign open_next      = window_open && (position_next < 10'(WINDOW_SAMPLES));
  assign data_sample    = open_next && (position_next < 10'(DATA_SAMPLES));
  assign window_closing = step3 && window_open && !open_next;

  assign first_stronger      = first_lead > $signed({3'b000, magnitude});
  assign second_below_weak   = $signed({3'b000, magnitude}) < weak_room;
  assign second_below_strong = $signed({3'b000, magnitude}) < strong_room;
  assign fix_allowed         = bit_ending
                            && (first_stronger ? (second_below_weak && first_below_strong)
                                               : (first_below_weak && second_below_strong));

  // Bit end and half-sum bounds
  // The window registers change only in step 3 or on a detection, and the
  // half sums only in steps 4 and 5, so these terms are registered in every
  // cycle and are current again by the next step 3. The second half is compared
  // with the new magnitude through its distance to each bound.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_ending         <= 1'b0;
      weak_limit         <= 12'd0;
      strong_limit       <= 12'd0;
      first_below_weak   <= 1'b0;
      first_below_strong <= 1'b0;
      first_lead         <= 13'sd0;
      weak_room          <= 13'sd0;
      strong_room        <= 13'sd0;
    end else begin
      bit_ending         <= data_sample && (position_next[2:0] == 3'd7) && bit_complete;
      weak_limit         <= {1'b0, window_level, 1'b0} + {2'b00, window_level};
      strong_limit       <= {window_level, 2'b00} + {2'b00, window_level};
      first_below_weak   <= first_half < weak_limit;
      first_below_strong <= first_half < strong_limit;
      first_lead         <= $signed({1'b0, first_half}) - $signed({1'b0, second_half});
      weak_room          <= $signed({1'b0, weak_limit}) - $signed({1'b0, second_half});
      strong_room        <= $signed({1'b0, strong_limit}) - $signed({1'b0, second_half});
    end
  end

  ors_clock_gate u_window_gate (
    .clk_in  (clk),
    .enable  (step3 || detect_now),
    .scan_en (scan_en),
    .clk_out (window_clk)
  );

  // One window is tracked, and a later confirmation takes its place.
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open      <= 1'b0;
      window_position  <= 10'd0;
      window_level     <= 10'd0;
      window_peak      <= 16'd0;
      window_corrected <= 7'd0;
      window_overlap   <= 1'b0;
      window_absorbed  <= 1'b0;
      bit_complete     <= 1'b0;
      fix_low          <= 1'b0;
      fix_high         <= 1'b0;
    end else if (detect_now) begin
      window_open      <= 1'b1;
      window_position  <= {3'd0, lag};
      window_level     <= candidate_level;
      window_peak      <= candidate_peak;
      window_corrected <= (lag + 7'd8) & 7'h78;
      window_overlap   <= search_overlap;
      window_absorbed  <= absorbed;
      bit_complete     <= 1'b0;
    end else begin
      if (window_open) begin
        window_position <= position_next;
      end
      window_open <= open_next;
      if (data_sample && (position_next[2:0] == 3'd0)) begin
        bit_complete <= 1'b1;
      end
      fix_low  <= fix_allowed && !first_stronger;
      fix_high <= fix_allowed && first_stronger;
    end
  end

  // The half-bit sums take the sample after the window position has
  // advanced, so the position decode comes straight from its register. The
  // low six bits are added in step 4 and the high six bits with the carry in
  // step 5. The magnitude is held through step 5, and the sums are next read
  // in the step 3 of the following sample.
  logic first_carry;
  logic second_carry;

  ors_clock_gate u_half_gate (
    .clk_in  (clk),
    .enable  ((step4 || step5) && window_open && (window_position < 10'(DATA_SAMPLES))),
    .scan_en (scan_en),
    .clk_out (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half   <= 12'd0;
      second_half  <= 12'd0;
      first_carry  <= 1'b0;
      second_carry <= 1'b0;
    end else if (step4) begin
      if (window_position[2:0] == 3'd0) begin
        {first_carry, first_half[5:0]} <= {1'b0, magnitude[5:0]};
        {second_carry, second_half[5:0]} <= 7'd0;
      end else if (!window_position[2]) begin
        {first_carry, first_half[5:0]} <= {1'b0, first_half[5:0]} + {1'b0, magnitude[5:0]};
      end else begin
        {second_carry, second_half[5:0]} <= {1'b0, second_half[5:0]} + {1'b0, magnitude[5:0]};
      end
    end else begin
      if (window_position[2:0] == 3'd0) begin
        first_half[11:6]  <= {2'b00, magnitude[9:6]};
        second_half[11:6] <= 6'd0;
      end else if (!window_position[2]) begin
        first_half[11:6]  <= first_half[11:6] + {2'b00, magnitude[9:6]} + {5'd0, first_carry};
      end else begin
        second_half[11:6] <= second_half[11:6] + {2'b00, magnitude[9:6]} + {5'd0, second_carry};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Span energy and noise floor
  // --------------------------------------------------------------------------

  // The total at the end of every 64-sample block is kept for two blocks, and
  // the lowest block total, rising by 1/1024 of the gap each block, tracks the
  // noise. The steady energy is the larger of that floor and 64 x the lowest
  // magnitude of the last block, which follows a tone at once, since data
  // always leaves quiet halves. A detection clears both block totals, and a
  // block that ends while the span still reaches uncorrected window data
  // counts as zero, since they hold the window's own reply. A closing window
  // raises both to the span just closed, and up to the next block end the
  // earlier total follows the rising span total, because the window's residual
  // reduced the data of other replies in the blocks before.
  logic [5:0]  block_count;
  logic        block_end;
  logic [15:0] block_total;
  logic [15:0] earlier_total;
  logic [15:0] noise_floor;
  logic        floor_valid;
  logic [9:0]  block_low;
  logic [9:0]  low_magnitude;
  logic [15:0] steady;
  logic [15:0] floor_gap;
  logic [15:0] closing_total;
  logic [15:0] refresh_total;
  logic        refresh;

  assign block_end     = step6 && (block_count == 6'd63);
  assign floor_gap     = total_next - noise_floor;
  assign closing_total = (total_sum > block_total) ? total_sum : block_total;
  assign refresh_total = (total_next > block_total) ? total_next : block_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count   <= 6'd0;
      block_total   <= 16'd0;
      earlier_total <= 16'd0;
      noise_floor   <= 16'd0;
      floor_valid   <= 1'b0;
      block_low     <= 10'h3FF;
      low_magnitude <= 10'd0;
      steady        <= 16'd0;
      refresh       <= 1'b0;
    end else begin
      steady <= (noise_floor > {low_magnitude, 6'd0}) ? noise_floor : {low_magnitude, 6'd0};
      if (block_end) begin
        low_magnitude <= block_low;
        block_low     <= 10'h3FF;
      end else if (step3 && (magnitude < block_low)) begin
        block_low <= magnitude;
      end
      if (step6) begin
        block_count <= block_count + 6'd1;
      end
      if (block_end) begin
        floor_valid <= 1'b1;
        if (!floor_valid || (total_next < noise_floor)) begin
          noise_floor <= total_next;
        end else begin
          noise_floor <= noise_floor + (floor_gap >> FLOOR_RISE) + 16'd1;
        end
      end
      if (detect_now) begin
        earlier_total <= 16'd0;
        block_total   <= 16'd0;
      end else if (block_end && refresh && !window_open) begin
        earlier_total <= refresh_total;
        block_total   <= refresh_total;
      end else if (block_end) begin
        earlier_total <= block_total;
        block_total   <= strict_span ? 16'd0 : total_next;
      end else if (window_closing) begin
        earlier_total <= (earlier_total > closing_total) ? earlier_total : closing_total;
        block_total   <= closing_total;
      end else if (step3 && refresh && !window_open && (total_sum > earlier_total)) begin
        earlier_total <= total_sum;
      end
      if (block_end) begin
        refresh <= 1'b0;
      end else if (window_closing) begin
        refresh <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Residual of the stronger half
  // --------------------------------------------------------------------------

  logic       removed_clk;

  // Both halves are reduced, and the fix flags pick the result at the end,
  // to keep the flags off the front of the subtractors. An entry is taken
  // down by at most the level and never below the steady energy per sample,
  // so the corrected samples keep the noise and any steady interference.
  assign floor_sample = steady[15:6];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      low_above[index]  = {1'b0, history_low[index]} - {1'b0, floor_sample};
      high_above[index] = {1'b0, history_high[index]} - {1'b0, floor_sample};
      if (low_above[index][10]) begin
        low_removed[index] = 10'd0;
      end else if (low_above[index][9:0] > window_level) begin
        low_removed[index] = window_level;
      end else begin
        low_removed[index] = low_above[index][9:0];
      end
      if (high_above[index][10]) begin
        high_removed[index] = 10'd0;
      end else if (high_above[index][9:0] > window_level) begin
        high_removed[index] = window_level;
      end else begin
        high_removed[index] = high_above[index][9:0];
      end
      low_residual[index]  = history_low[index] - low_removed[index];
      high_residual[index] = history_high[index] - high_removed[index];
      if (fix_high) begin
        removed_next[index] = high_removed[index];
      end else if (fix_low) begin
        removed_next[index] = low_removed[index];
      end else begin
        removed_next[index] = 10'd0;
      end
    end
  end

  ors_clock_gate u_removed_gate (
    .clk_in  (clk),
    .enable  (step4),
    .scan_en (scan_en),
    .clk_out (removed_clk)
  );

  always_ff @(posedge removed_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        removed[index] <= 10'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        removed[index] <= removed_next[index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Correlation score
  // --------------------------------------------------------------------------

  logic signed [16:0] score_base;
  logic               score_base_clk;
  logic               score_clk;

  ors_clock_gate u_score_base_gate (
    .clk_in  (clk),
    .enable  (step4),
    .scan_en (scan_en),
    .clk_out (score_base_clk)
  );

  always_ff @(posedge score_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_base <= 17'sd0;
    end else begin
      score_base <= $signed({1'b0, pulse_sum, 2'b00}) - $signed({1'b0, total_less_oldest})
                  - $signed({7'd0, magnitude});
    end
  end

  ors_clock_gate u_score_gate (
    .clk_in  (clk),
    .enable  (step5),
    .scan_en (scan_en),
    .clk_out (score_clk)
  );

  always_ff @(posedge score_clk or negedge rst_n) begin
    if (!rst_n) begin
      score <= 17'sd0;
    end else begin
      score <= score_base
             + $signed({7'd0, removed[0]}) + $signed({7'd0, removed[1]})
             + $signed({7'd0, removed[2]}) + $signed({7'd0, removed[3]});
    end
  end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------

  // Search end and limit tests
  // The search, candidate and window registers change only in step 3 or
  // step 6, so these terms are registered in every cycle and are current
  // again by the next step 6. The limits are settled long before any search
  // can end, which is at least 64 samples after the detection that set them.
  // A window absorbed a second reply when its search held a score four or more
  // samples from the peak above half of it before the peak or above three
  // quarters of it after, or when the peak is under 42 x its level less the
  // steady energy, since the quiet slots then hold a second reply. Such a
  // window takes the higher limit throughout.
  assign normal_limit  = window_absorbed ? strict_limit : {1'b0, window_limit};
  assign overlap_limit = candidate_strict ? strict_limit : normal_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_last    <= 1'b0;
      strict_limit   <= 17'd0;
      above_limit    <= 1'b0;
      absorbed       <= 1'b0;
      strict_span    <= 1'b0;
    end else begin
      search_last    <= searching && (search_count == 6'd63);
      strict_limit   <= {1'b0, window_peak} + {2'b00, window_peak[15:1]};
      above_limit    <= {1'b0, candidate_peak} > overlap_limit;
      absorbed       <= (before_peak > {1'b0, candidate_peak[15:1]})
                     || ({1'b0, after_peak} > {1'b0, candidate_peak} - {3'd0, candidate_peak[15:2]})
                     || ({1'b0, candidate_peak} < {2'b00, candidate_clean, 5'd0}
                                                 + {4'd0, candidate_clean, 3'd0}
                                                 + {6'd0, candidate_clean, 1'b0});
      strict_span    <= window_open && (window_position < {3'd0, window_corrected} + 10'd63);
    end
  end

  // Energy guard
  // Data of replies already in the span scores at most about the energy of
  // the block before last, less the steady energy, and up to twice the drop
  // more as that data leaves the span. A crossing must exceed 1.25 times that
  // excess outside a window, twice it inside one, where the residual also
  // takes part of other replies' energy, plus twice the drop. The terms use
  // the total of the previous sample and are registered in steps 4 and 5.
  logic [16:0] energy_excess;
  logic [16:0] energy_drop;
  logic [17:0] guard_inside;
  logic [17:0] guard_outside;
  logic [17:0] guard_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_excess <= 17'd0;
      energy_drop   <= 17'd0;
      guard_inside  <= 18'd0;
      guard_outside <= 18'd0;
    end else begin
      if (step4) begin
        energy_excess <= (earlier_total > steady) ? {1'b0, earlier_total - steady} : 17'd0;
        energy_drop   <= (earlier_total > total_sum) ? {1'b0, earlier_total - total_sum} : 17'd0;
      end
      if (step5) begin
        guard_inside  <= {energy_excess, 1'b0} + {energy_drop, 1'b0};
        guard_outside <= {1'b0, energy_excess} + {3'd0, energy_excess[16:2]} + {energy_drop, 1'b0};
      end
    end
  end

  // Preamble shape and pulse energy
  // Outside every window a crossing also passes where the span holds a
  // preamble and nothing else: its quiet ages 0-23 and 37-50 hold less than
  // twice its level above the floor, and each pulse pair holds a quarter of
  // its pulse energy above the floor; or where the pulse slots hold more than
  // 5/8 of the earlier span energy above the steady energy, which data of that
  // span cannot put into them, and the span energy has dropped by at most a
  // quarter of that excess. Both are registered in step 5, after the residual.
  logic [16:0] quiet_bound;
  logic [16:0] pair_bound;
  logic        preamble_shape;
  logic        pulse_energy;

  assign quiet_bound = {1'b0, floor_sample, 5'd0} + {4'd0, floor_sample, 2'd0} + {5'd0, floor_sample, 1'b0}
                     + {6'd0, clean_pulse[13:4], 1'b0};
  assign pair_bound  = {3'd0, clean_pulse} + {2'd0, steady[15:3], 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_shape <= 1'b0;
      pulse_energy   <= 1'b0;
    end else if (step5) begin
      preamble_shape <= ({1'b0, quiet_sum} < quiet_bound)
                     && ({1'b0, later_pair, 2'b00} >= pair_bound)
                     && ({2'd0, earlier_pair, 2'b00} >= pair_bound);
      pulse_energy   <= ({3'd0, clean_pulse, 3'b000} > {3'd0, energy_excess} + {1'b0, energy_excess, 2'b00})
                     && ({energy_drop, 2'b00} <= {2'd0, energy_excess});
    end
  end

  assign guard_limit      = (window_open || detect_now) ? guard_inside : guard_outside;
  assign search_end       = search_last;
  assign above_threshold  = score > $signed({1'b0, cfg_threshold});
  assign above_guard      = !score[16] && ({2'b00, score[15:0]} > guard_limit);
  assign above_candidate  = score > $signed({1'b0, candidate_peak});
  assign separated        = since_candidate >= 7'd3;
  assign detect_now       = step6 && cfg_enable && search_end && (!search_limited || above_limit);
  assign blocked          = detect_now ? search_overlap : (window_open && window_overlap);
  assign crossing         = step6 && cfg_enable && (!searching || search_end) && !blocked
                         && above_threshold
                         && (above_guard || (!(window_open || detect_now)
                                             && (preamble_shape || pulse_energy)));
  assign take             = crossing || (step6 && cfg_enable && searching && !search_end && above_candidate);
  assign lag              = since_candidate;
  assign strict_next      = detect_now || strict_span;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching        <= 1'b0;
      search_count     <= 6'd0;
      search_overlap   <= 1'b0;
      search_limited   <= 1'b0;
      candidate_strict <= 1'b0;
      since_candidate  <= 7'd0;
      before_peak      <= 16'd0;
      after_peak       <= 16'd0;
    end else if (step6) begin
      if (crossing) begin
        searching      <= 1'b1;
        search_count   <= 6'd0;
        search_overlap <= window_open || detect_now;
        search_limited <= window_open || detect_now;
        before_peak    <= 16'd0;
        after_peak     <= 16'd0;
      end else if (search_end || !cfg_enable) begin
        searching      <= 1'b0;
      end else if (searching) begin
        search_count   <= search_count + 6'd1;
        // runner-up scores four or more samples before and after the candidate
        if (above_candidate) begin
          if (separated && (candidate_peak > before_peak)) begin
            before_peak <= candidate_peak;
          end
          after_peak <= 16'd0;
        end else if (separated && (score > $signed({1'b0, after_peak}))) begin
          after_peak <= score[15:0];
        end
      end
      if (take) begin
        candidate_strict <= strict_next;
        since_candidate  <= 7'd0;
      end else if (since_candidate != 7'h7F) begin
        since_candidate  <= since_candidate + 7'd1;
      end
    end
  end

  ors_clock_gate u_stamp_gate (
    .clk_in  (clk),
    .enable  (step0),
    .scan_en (scan_en),
    .clk_out (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_stamp <= 32'd0;
    end else begin
      arrival_stamp <= time_count_q;
    end
  end

  assign clean_pulse = (pulse_sum > steady[15:2]) ? pulse_sum - steady[15:2] : 14'd0;

  ors_clock_gate u_candidate_gate (
    .clk_in  (clk),
    .enable  (take),
    .scan_en (scan_en),
    .clk_out (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_peak  <= 16'd0;
      candidate_level <= 10'd0;
      candidate_clean <= 10'd0;
      candidate_stamp <= 32'd0;
    end else begin
      candidate_peak  <= score[15:0];
      candidate_level <= pulse_sum[13:4];
      candidate_clean <= clean_pulse[13:4];
      candidate_stamp <= arrival_stamp;
    end
  end

  // --------------------------------------------------------------------------
  // Detection outputs
  // --------------------------------------------------------------------------

  ors_clock_gate u_detect_gate (
    .clk_in  (clk),
    .enable  (detect_now),
    .scan_en (scan_en),
    .clk_out (detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_lag     <= 7'd0;
      det_stamp   <= 32'd0;
      det_peak    <= 16'd0;
      det_overlap <= 1'b0;
    end else begin
      det_lag     <= lag;
      det_stamp   <= candidate_stamp;
      det_peak    <= candidate_peak;
      det_overlap <= search_overlap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= detect_now;
    end
  end

  // --------------------------------------------------------------------------
  // Overlap limit
  // --------------------------------------------------------------------------

  // Shift-and-add over the eight fraction bits, most significant first. Each
  // partial product is registered a cycle ahead of its add, and the upper half
  // of the sum follows the lower half by a cycle, so the sum ends ten cycles
  // after the detection, long before the next search can end.
  logic        multiply_busy;
  logic        multiply_adding;
  logic        multiply_finishing;
  logic [2:0]  multiply_bit;
  logic [15:0] multiply_term;
  logic [11:0] multiply_low;
  logic [11:0] multiply_high;
  logic        multiply_carry;
  logic        multiply_shifted;
  logic [3:0]  multiply_term_high;
  logic        multiply_clk;
  logic        multiply_low_clk;

  assign window_limit = {multiply_high, multiply_low[11:8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_busy      <= 1'b0;
      multiply_adding    <= 1'b0;
      multiply_finishing <= 1'b0;
      multiply_bit       <= 3'd0;
    end else begin
      multiply_adding    <= multiply_busy;
      multiply_finishing <= multiply_adding;
      if (detect_now) begin
        multiply_busy <= 1'b1;
        multiply_bit  <= 3'd7;
      end else if (multiply_busy) begin
        multiply_busy <= (multiply_bit != 3'd0);
        multiply_bit  <= multiply_bit - 3'd1;
      end
    end
  end

  ors_clock_gate u_multiply_gate (
    .clk_in  (clk),
    .enable  (detect_now || multiply_busy || multiply_adding || multiply_finishing),
    .scan_en (scan_en),
    .clk_out (multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_term  <= 16'd0;
      multiply_high  <= 12'd0;
    end else if (detect_now) begin
      multiply_term  <= 16'd0;
      multiply_high  <= 12'd0;
    end else begin
      multiply_term  <= (multiply_busy && cfg_overlap_fraction[multiply_bit]) ? window_peak : 16'd0;
      multiply_high  <= {multiply_high[10:0], multiply_shifted} + {8'd0, multiply_term_high}
                      + {11'd0, multiply_carry};
    end
  end

  ors_clock_gate u_multiply_low_gate (
    .clk_in  (clk),
    .enable  (detect_now || multiply_busy || multiply_adding),
    .scan_en (scan_en),
    .clk_out (multiply_low_clk)
  );

  always_ff @(posedge multiply_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_low       <= 12'd0;
      multiply_carry     <= 1'b0;
      multiply_shifted   <= 1'b0;
      multiply_term_high <= 4'd0;
    end else if (detect_now) begin
      multiply_low       <= 12'd0;
      multiply_carry     <= 1'b0;
      multiply_shifted   <= 1'b0;
      multiply_term_high <= 4'd0;
    end else begin
      {multiply_carry, multiply_low} <= {1'b0, multiply_low[10:0], 1'b0} + {1'b0, multiply_term[11:0]};
      multiply_shifted   <= multiply_low[11];
      multiply_term_high <= multiply_term[15:12];
    end
  end

endmodule
