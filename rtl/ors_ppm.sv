// ----------------------------------------------------------------------------
// ors_ppm.sv
// PPM bit slicer with serial CRC-24
// ----------------------------------------------------------------------------

module ors_ppm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dec_start,
  input  logic         in_valid,
  input  logic [15:0]  in_re,
  input  logic [15:0]  in_im,
  output logic         dec_done,
  output logic [111:0] cand,
  output logic         crc_ok,
  output logic [31:0]  energy
);

  localparam logic [23:0] GENERATOR   = 24'hFFF409;
  localparam logic [9:0]  LAST_SAMPLE = 10'd895;

  // --------------------------------------------------------------------------
  // Stage 1: component levels
  // --------------------------------------------------------------------------

  // A component is taken as in >>> 4 (a raw sample or a stream in input LSB),
  // folded with the ones' complement and saturated to 255. The fold gives
  // floor(|v|), so noise just below zero reads 0 and no carry chain is needed.
  function automatic logic [7:0] component_level(input logic [11:0] scaled);
    logic [10:0] folded;
    folded = scaled[10:0] ^ {11{scaled[11]}};
    component_level = (|folded[10:8]) ? 8'd255 : folded[7:0];
  endfunction

  logic [7:0] level_re;
  logic [7:0] level_im;
  logic       level_valid;

  // The low nibbles lie below one input LSB.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] dropped_bits;
  assign dropped_bits = {in_re[3:0], in_im[3:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_re <= component_level(in_re[15:4]);
    level_im <= component_level(in_im[15:4]);
  end

  // --------------------------------------------------------------------------
  // Stage 2: magnitude
  // --------------------------------------------------------------------------

  logic [7:0] larger;
  logic [6:0] smaller_half;
  logic [8:0] magnitude;
  logic       magnitude_valid;

  assign larger       = (level_re >= level_im) ? level_re : level_im;
  assign smaller_half = (level_re >= level_im) ? level_im[7:1] : level_re[7:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= level_valid & ~dec_start;
    end
  end

  always_ff @(posedge clk) begin
    magnitude <= {1'b0, larger} + {2'b0, smaller_half};
  end

  // --------------------------------------------------------------------------
  // Stage 3: half-bit difference, energy, bit decision
  // --------------------------------------------------------------------------

  logic        active;
  logic        sample_take;
  logic        bit_take;
  logic        last_take;
  logic [9:0]  sample_count;
  logic [2:0]  phase;
  logic [11:0] difference;
  logic [11:0] difference_base;
  logic [11:0] difference_next;
  logic [18:0] energy_sum;
  logic        decided_bit;

  assign phase       = sample_count[2:0];
  assign sample_take = magnitude_valid & active;
  assign bit_take    = sample_take & (phase == 3'd7);
  assign last_take   = sample_take & (sample_count == LAST_SAMPLE);

  assign difference_base = (phase == 3'd0) ? 12'd0 : difference;
  assign difference_next = phase[2] ? (difference_base - {3'd0, magnitude})
                                    : (difference_base + {3'd0, magnitude});
  assign decided_bit     = ~difference_next[11] & (difference_next != 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (dec_start) begin
      active <= 1'b1;
    end else if (last_take) begin
      active <= 1'b0;
    end
  end

  // sample clock
  logic sample_clk;

  ors_clock_gate u_sample_gate (
    .clk_in  (clk),
    .enable  (dec_start | sample_take),
    .scan_en (scan_en),
    .clk_out (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (dec_start) begin
      sample_count <= 10'd0;
      energy_sum   <= 19'd0;
    end else begin
      sample_count <= sample_count + 10'd1;
      energy_sum   <= energy_sum + {10'd0, magnitude};
    end
    difference <= difference_next;
  end

  // --------------------------------------------------------------------------
  // Candidate shift register and CRC
  // --------------------------------------------------------------------------

  logic         bit_clk;
  logic [111:0] shift;
  logic [23:0]  remainder;

  ors_clock_gate u_bit_gate (
    .clk_in  (clk),
    .enable  (dec_start | bit_take),
    .scan_en (scan_en),
    .clk_out (bit_clk)
  );

  // The shift register is not cleared, because 112 new bits replace it.
  always_ff @(posedge bit_clk) begin
    shift <= {shift[110:0], decided_bit};
    if (dec_start) begin
      remainder <= 24'd0;
    end else begin
      remainder <= {remainder[22:0], decided_bit} ^ (remainder[23] ? GENERATOR : 24'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  logic finish;
  logic format_ok;

  // DF 17 or 18 has ones, so the all-zero message already fails here.
  assign format_ok = (shift[111:107] == 5'd17) | (shift[111:107] == 5'd18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish   <= 1'b0;
      dec_done <= 1'b0;
      crc_ok   <= 1'b0;
    end else begin
      finish   <= last_take & ~dec_start;
      dec_done <= finish & ~dec_start;
      if (dec_start) begin
        crc_ok <= 1'b0;
      end else if (finish) begin
        crc_ok <= (remainder == 24'd0) & format_ok;
      end
    end
  end

  // Energy is reported in steps of 16 input LSB, the unit of ENERGY_FLOOR.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] energy_fraction;
  assign energy_fraction = energy_sum[3:0];
  /* verilator lint_on UNUSEDSIGNAL */

  assign cand   = shift;
  assign energy = {17'd0, energy_sum[18:4]};

endmodule
