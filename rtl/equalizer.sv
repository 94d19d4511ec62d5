// Equalizer: four bins a cycle, Z = sat13(rshift(W * Y, F - 8)) on the way into the
// inverse engine's pass 0. The words are registered first, the carry-save products take
// the second stage, the third adds them and drops whole bytes of the F - 8 bits, and the
// last drops the rest with rounding and saturates to 13 bits. Without valid weights every
// output is zero, as with W = 0.
module equalizer (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_slot,
  input  logic [4:0]  in_unit,
  input  logic [1:0]  in_step,
  input  logic [63:0] fe_word0,
  input  logic [63:0] fe_word1,
  input  logic [63:0] est_word0,
  input  logic [63:0] est_word1,
  input  logic [4:0]  weight_f,
  input  logic        weights_valid,

  output logic        out_valid,
  output logic        out_slot,
  output logic [4:0]  out_unit,
  output logic [1:0]  out_step,
  output logic [63:0] out_word0,
  output logic [63:0] out_word1
);

  typedef struct packed {
    logic       slot;
    logic [4:0] unit;
    logic [1:0] step;
  } tag_t;

  // Coarse part of rshift: drop a multiple of 8 bits and keep the last bit dropped for
  // rounding. A result beyond 20 bits saturates whatever the fine shift, so it is clamped.
  function automatic logic [20:0] coarse(input logic signed [32:0] value, input logic [1:0] bytes);
    logic signed [32:0] shifted;
    logic               round_bit;
    shifted = value >>> (8 * bytes);
    round_bit = bytes != 2'd0 && value[6'(8 * bytes) - 6'd1];
    if (shifted > 33'sd524287) begin
      return {20'sd524287, round_bit};
    end else if (shifted < -33'sd524288) begin
      return {-20'sd524288, round_bit};
    end
    return {shifted[19:0], round_bit};
  endfunction

  // Fine part: the last 0 to 7 bits with rounding, then 13-bit saturation. The rounding
  // bit can only push a floor of 4094 or -4097 across a limit, so the limits are tested
  // on the floor alone.
  function automatic logic [15:0] fine(input logic [20:0] coarse_value, input logic [2:0] shift);
    logic signed [19:0] value;
    logic signed [19:0] floor_value;
    logic               round_bit;
    logic [12:0]        rounded;
    value = coarse_value[20:1];
    floor_value = value >>> shift;
    round_bit = shift == 3'd0 ? coarse_value[0] : value[5'(shift) - 5'd1];
    rounded = floor_value[12:0] + 13'(round_bit);
    if (floor_value >= 20'sd4095) begin
      return 16'sd4095;
    end else if (floor_value < -20'sd4096) begin
      return -16'sd4096;
    end
    return {{3{rounded[12]}}, rounded};
  endfunction

  // Reset stage and clock gate
  logic       reset_n;
  logic [3:0] valid_line;
  logic       datapath_clk;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[2:0], in_valid};
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(in_valid || |valid_line),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // Stage 1: input registers, the words come straight from the SRAM wrappers
  tag_t [3:0]  tag_line;
  logic [63:0] spectrum [2];
  logic [63:0] weight [2];
  logic [4:0]  shift_line [3];
  logic        apply_line [3];

  always_ff @(posedge datapath_clk) begin
    tag_line[0] <= {in_slot, in_unit, in_step};
    spectrum[0] <= fe_word0;
    spectrum[1] <= fe_word1;
    weight[0] <= est_word0;
    weight[1] <= est_word1;
    // F is at least 10 by the weight rule, so F - 8 never wraps.
    shift_line[0] <= weight_f - 5'd8;
    apply_line[0] <= weights_valid;
    for (int stage = 1; stage < 4; stage++) begin
      tag_line[stage] <= tag_line[stage-1];
    end
    for (int stage = 1; stage < 3; stage++) begin
      shift_line[stage] <= shift_line[stage-1];
      apply_line[stage] <= apply_line[stage-1];
    end
  end

  // Stages 2 and 3: W * Y, bin f and f+128 in the low and high half of each word
  logic [20:0] near_re [4];
  logic [20:0] near_im [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0]        y_value;
    logic [31:0]        w_value;
    logic [7:0]         wr_one;
    logic [7:0]         wr_two;
    logic [7:0]         wr_neg;
    logic [7:0]         wi_one;
    logic [7:0]         wi_two;
    logic [7:0]         wi_neg;
    logic signed [32:0] product_re;
    logic signed [32:0] product_im;

    assign y_value = spectrum[lane/2][32*(lane%2)+:32];
    assign w_value = weight[lane/2][32*(lane%2)+:32];

    cmul_booth #(.WIDTH(16)) u_wr_booth (
      .value(w_value[15:0]),
      .one(wr_one),
      .two(wr_two),
      .negative(wr_neg)
    );

    cmul_booth #(.WIDTH(16)) u_wi_booth (
      .value(w_value[31:16]),
      .one(wi_one),
      .two(wi_two),
      .negative(wi_neg)
    );

    cmul #(
      .A_WIDTH(16),
      .DIGITS(8),
      .ROUND(0),
      .DROP(0)
    ) u_cmul (
      .clk(datapath_clk),
      .a_re(y_value[15:0]),
      .a_im(y_value[31:16]),
      .b_re_one(wr_one),
      .b_re_two(wr_two),
      .b_re_neg(wr_neg),
      .b_im_one(wi_one),
      .b_im_two(wi_two),
      .b_im_neg(wi_neg),
      .p_re(product_re),
      .p_im(product_im)
    );

    always_ff @(posedge datapath_clk) begin
      near_re[lane] <= coarse(product_re, shift_line[1][4:3]);
      near_im[lane] <= coarse(product_im, shift_line[1][4:3]);
    end
  end

  // Stage 4: fine shift and saturation
  logic [31:0] equalized [4];

  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (apply_line[2]) begin
        equalized[lane] <= {fine(near_im[lane], shift_line[2][2:0]), fine(near_re[lane], shift_line[2][2:0])};
      end else begin
        equalized[lane] <= 32'd0;
      end
    end
  end

  assign out_word0 = {equalized[1], equalized[0]};
  assign out_word1 = {equalized[3], equalized[2]};

  assign out_valid = valid_line[3];
  assign out_slot = tag_line[3].slot;
  assign out_unit = tag_line[3].unit;
  assign out_step = tag_line[3].step;

endmodule
